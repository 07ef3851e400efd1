======================
duboisia-arc documents
======================

duboisia-arc is the attribute recoloring engine of a volumetric-video encoder, built as four
identical slices around a shared top in the ASAP7 kit. Its documents are listed below by
title, the specification first.

==========================================  ==================================================
Title                                       Contents
==========================================  ==================================================
duboisia-arc specification                  design, levels, clocks, memories, throughput,
                                            timing budgets, resets, scan, floorplan, power
                                            grid and targets
duboisia-arc interface specification        ports, packets, registers, output words, the
                                            bit-exact function, output order, slice
                                            interface and resets
duboisia-arc slice micro-architecture       phases, hash table, exact search and its
                                            widening, batching, critical paths
duboisia-arc accumulator and blend units    ports and operation of acc_update, blend_out
                                            and result_drain
duboisia-arc top micro-architecture         top units, FIFOs, staging, dispatch, reorder,
                                            reset handshakes and clock-domain crossings
duboisia-arc design review                  review findings with their fixes and the tests
                                            that cover them
duboisia-arc stage margins                  setup and hold margins of placement, clock tree
                                            and routing from the measured slack losses
duboisia-arc integration notes              hand-off views, pins, port budgets, resets, test
                                            and power of the routed top
==========================================  ==================================================
