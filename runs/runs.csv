run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
arc_slice-1,2026-12-22,arc_slice,synth,-1959.3,-9914849.1,,,,12500.2,79967,087fdcb,first synthesis at full size of the working tree at 087fdcb; ideal clocks and fan-out wires
arc_slice-1,2026-12-22,arc_slice,place,-820.5,-3776653.9,15.8,,,15215.1,94884,087fdcb,placed at SS with scan flops and ideal clocks; four repair passes; worst paths in bucket_sched and result_collect
arc_slice-2,2026-12-22,arc_slice,synth,-553.8,-2272565.7,,,,13265.3,85053,85794aa,ideal clocks and fan-out wires; 21742 flops and 524 clock gates; 62774 logic cells
arc_slice-2,2026-12-22,arc_slice,floorplan,,,,,,14850.3,,85794aa,core 288.954 x 134.460 um at 61.9% starting utilization after the scan swap
arc_slice-2,2026-12-22,arc_slice,place,-388.4,-1639704.9,22.7,,,15618.3,96363,85794aa,SS with scan flops and clock gates and ideal clocks; SLVT 14.7% of cells; worst paths in result_collect and bucket_sched
arc_slice-2,2026-12-22,arc_slice,cts_trial,-432.9,,-29.6,,,,,85794aa,insertion delay 325.3 ps at SS and 199.1 ps at FF; hold at FF before any hold repair
