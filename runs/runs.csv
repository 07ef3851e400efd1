run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
arc_slice-1,2026-12-22,arc_slice,synth,-1959.3,-9914849.1,,,,12500.2,79967,087fdcb,first synthesis at full size of the working tree at 087fdcb; ideal clocks and fan-out wires
arc_slice-1,2026-12-22,arc_slice,place,-820.5,-3776653.9,15.8,,,15215.1,94884,087fdcb,placed at SS with scan flops and ideal clocks; four repair passes; worst paths in bucket_sched and result_collect
arc_slice-2,2026-12-22,arc_slice,synth,-553.8,-2272565.7,,,,13265.3,85053,85794aa,ideal clocks and fan-out wires; 21742 flops and 524 clock gates; 62774 logic cells
arc_slice-2,2026-12-22,arc_slice,floorplan,,,,,,14850.3,,85794aa,core 288.954 x 134.460 um at 61.9% starting utilization after the scan swap
arc_slice-2,2026-12-22,arc_slice,place,-388.4,-1639704.9,22.7,,,15618.3,96363,85794aa,SS with scan flops and clock gates and ideal clocks; SLVT 14.7% of cells; worst paths in result_collect and bucket_sched
arc_slice-2,2026-12-22,arc_slice,cts_trial,-432.9,,-29.6,,,,,85794aa,insertion delay 325.3 ps at SS and 199.1 ps at FF; hold at FF before any hold repair
arc_top-1,2026-12-22,arc_top,synth,-266.3,-49083.3,,,,118160.0,10601,85794aa,slice as a hardened block from its SS view; ideal clocks and fan-out wires
arc_top-1,2026-12-22,arc_top,place,-543.8,-211491.4,18.7,0.098,,,,85794aa,SS with scan flops and clock gates and ideal clocks; worst paths from scan_en into the slices and to the spine's scan enables
arc_top-2,2026-12-22,arc_top,place,-482.7,-51934.0,15.6,0.098,,,,cd9b77e,test nets on M6 and M7; scan_en to spine registers -96.0 ps on 934 endpoints; register paths all met
arc_top-3,2026-12-22,arc_top,synth,-338.6,-59043.2,,,,111910.3,10585,46400eb,clean export; slice as a hardened block from its SS view; ideal clocks and fan-out wires
arc_top-3,2026-12-22,arc_top,floorplan,,,,,,,,46400eb,die 579.960 x 364.230 um (1.592:1) from a slice abstract of 283.986 x 132.030 um; 4394 flops swapped to scan
arc_top-3,2026-12-22,arc_top,place,-495.1,-5332.4,18.5,0.100,,2478.6,12635,46400eb,SS with scan and clock gates and ideal clocks; SLVT 13.8%; misses only on scan and reset paths across the die; register paths all met
arc_slice-3,2026-12-22,arc_slice,synth,-447.3,-1112655.4,,,,12225.6,82337,f1cba3d,RTL of 7e29fc7; high effort; 17158 flops and 411 clock gates; 64755 logic cells
arc_slice-3,2026-12-22,arc_slice,floorplan,,,,,,13476.4,,f1cba3d,core 281.826 x 129.870 um at 62.0% starting utilization after the scan swap; 184 port registers in the pin region
arc_slice-3,2026-12-22,arc_slice,place,-228.7,-822977.9,22.8,0,,14087.4,90942,f1cba3d,repair priced for period; SLVT 15.2% of cells; worst paths in bucket_sched; global route leaves free tracks on every edge
arc_slice-3,2026-12-22,arc_slice,cts_trial,-321.2,,-25.6,,,,,f1cba3d,insertion delay 334.9 ps at SS and 206.9 ps at FF; hold at FF before any hold repair
arc_top-3i,2026-12-22,arc_top,place,6.9,-400.7,13.7,,,2537.1,13270,3a2ee56,top flow of 3a2ee56 on the checkout of 46400eb with the interim LEF-only slice abstract; slice pins untimed; misses only on the four reset paths to m_axis
arc_top-4,2026-12-22,arc_top,synth,-442.2,,,,,112983.0,10708,71f919c,clean export; slice as a hardened block from its SS view; ideal clocks and fan-out wires
arc_top-4,2026-12-22,arc_top,floorplan,,,,,,,,71f919c,die 581.148 x 365.310 um (1.591:1) from a slice abstract of 284.580 x 132.570 um; 4394 flops swapped to scan
arc_top-4,2026-12-22,arc_top,place,-604.1,-8092.2,16.2,0.099,,2413.7,12409,71f919c,reset paths to the outputs on M6 and M7; fabric_clk met; core misses from scan_en into the slices (their view) and scan_en to spine registers
arc_slice-3a,2026-12-22,arc_slice,place,-200.5,-844572.9,21.4,,,14311.9,92562,184caeb,clean export; worst paths from scan_en into the test enables of the clock gates; delay cells in setup repair
arc_slice-3a,2026-12-22,arc_slice,cts_trial,-564.2,,-33.3,,,,,184caeb,insertion delay 320.9 ps at SS and 198.9 ps at FF; scan_en to a clock gate's test enable through two HB1xp67
arc_slice-3b,2026-12-22,arc_slice,place,14.0,0.0,18.1,,,14231.8,91565,184caeb,RTL and flow of 184caeb with the set-up and constraints of a388288 (scan_en and test_mode low in func; delay cells barred)
arc_slice-4,2026-12-22,arc_slice,synth,-188.8,,,,,11973.9,83768,38d77ba,clean export; 15929 flops and 407 clock gates; 67419 logic cells; estimate misses by 23 ps
arc_slice-4,2026-12-22,arc_slice,floorplan,,,,,,13135.2,,38d77ba,core 279.990 x 128.790 um at 62.0% starting utilization after the scan swap; 184 port registers in the pin region
arc_slice-4,2026-12-22,arc_slice,place,16.1,0.0,15.3,0,,13522.9,87876,38d77ba,SS with scan flops and clock gates and ideal clocks; SLVT 18.8% of cells; chains of 1991 and 1992 flops; floorplan check passes
arc_slice-4,2026-12-22,arc_slice,cts_trial,-174.2,,-26.3,,,,,38d77ba,insertion delay 312.7 ps at SS and 194.2 ps at FF; worst setup path rst_n to the root clock gate's enable
arc_top-5,2026-12-22,arc_top,synth,-256.2,-69700.2,,,,109140.4,10543,dfb4019,clean export; slice as a hardened block from its SS view; ideal clocks and fan-out wires
arc_top-5,2026-12-22,arc_top,floorplan,,,,,,,,dfb4019,die 576.288 x 362.070 um (1.592:1) from a slice abstract of 282.150 x 130.950 um; 4394 flops swapped to scan
arc_top-5,2026-12-22,arc_top,place,-69.1,-1025.9,15.0,0.099,,2384.3,12369,dfb4019,scan_en and test_mode held by case analysis; fabric_clk met; misses only on scan port paths across the die and fabric_rst_n to m_axis_tvalid
arc_slice-4,2026-12-22,arc_slice,cts_hold,-174.1,,2.2,,,,,93c8e1d,trial tree of arc_slice-4 with hold repair at FF: 2544 hold buffers for 1153 endpoints; hold at SS +4.8 ps
arc_slice-4,2026-12-22,arc_slice,cts_hold,-174.2,,3.2,,,,,49bf23f,trial tree of arc_slice-4 (RTL of 38d77ba) with hold repair at FF on functional and scan paths: 2547 hold buffers for 1199 endpoints; hold at SS +4.8 ps
arc_slice-5,2026-12-22,arc_slice,synth,-153.6,,,,,12069.5,84726,2125042,clean export; 15930 flops and 407 clock gates; 68376 logic cells; estimate misses by 20 ps
arc_slice-5,2026-12-22,arc_slice,floorplan,,,,,,13230.8,,2125042,core 280.530 x 129.060 um at 62.0% starting utilization after the scan swap
arc_slice-5,2026-12-22,arc_slice,place,12.4,0.0,20.3,0,,13548.0,89087,2125042,SS with scan flops and clock gates and ideal clocks; SLVT 15.2% of cells; chains of 1991 and 1992 flops
arc_slice-5,2026-12-22,arc_slice,cts_hold,-180.5,,0.3,,,,,2125042,insertion delay 324.2 ps at SS and 201.2 ps at FF; 2270 hold buffers; worst setup path rst_n to the root clock gate's enable
