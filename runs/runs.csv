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
arc_slice-6a,2026-12-22,arc_slice,route,,,,0,866,,,4d156f2+,floorplan of 4d156f2 with 0.54 um between macro backs; detailed route left 866 violations at the accumulator pin channels (10 um) and extraction refused 20 shorts
arc_slice-6b,2026-12-22,arc_slice,route,,,,0,90,,,4d156f2+,accumulator pin channels 14 um; 90 violations left at the pin edge of u_acc.g_bank[3] with the nearest M5 track 0.024 um out
arc_slice-6c,2026-12-22,arc_slice,signoff-slack,3.3,,7.9,0,0,,,61fffe2,first clean route; slack passes; electrical fails on 13 slews up to 2.7 ps over 320 ps at SS
verify-1,2026-12-22,both,verify,,,,,,,,ac86240,"RTL of b499eac with the scripts of da006e0 and ac86240: equivalence proves the synthesized, routed and final slice and the synthesized and final top; scan shift passes the slice's 8 chains (1991 and 1992 flops) and fails at the top on its own 4 of 36 chains (152 clock gates with test enable tied low); xcheck passes"
arc_slice-6d,2026-12-22,arc_slice,signoff-slack,-3.4,,7.7,0,0,,,5120e4f,slew repaired with a 10% margin; setup misses on scan_in[3] to a chain's first SI; two slews 77 ps over on the clock gates' test-enable net
arc_slice-6e,2026-12-22,arc_slice,floorplan,,,,,,13053.0,,81dcc24,core 276.048 x 126.360 um at 61.9% starting utilization; macros moved by whole sites until an M5 track runs at most 0.006 um outside each pin edge
arc_slice-6e,2026-12-22,arc_slice,place,14.1,0.0,20.3,,,13428.6,87649,81dcc24,SS with scan flops and clock gates and ideal clocks; SLVT 9.5% of cells
arc_slice-6e,2026-12-22,arc_slice,cts,7.6,0.0,5.4,,,,91110,81dcc24,tree of 1231 cells with -max_skew 25 ps: latency 312.1 to 331.3 ps at SS; -88.3 ps setup before repair; 2331 hold buffers; hold at FF
arc_slice-6e,2026-12-22,arc_slice,groute,-0.4,-0.4,7.5,0,,,,81dcc24,-81.6 ps on global routes before repair; 184 gcell edges over the 25% adjusted capacity and none over the real one
arc_slice-6e,2026-12-22,arc_slice,droute,10.2,0.0,-6.2,0,0,,,81dcc24,extracted with the platform's rules; hold at FF before the routed rounds
arc_slice-6e,2026-12-22,arc_slice,eco,15.0,0.0,9.4,0,0,14341.9,96844,81dcc24,two routed repair rounds; no unrouted net and no slew or capacitance miss; SLVT 19.5% of cells; 712911 um of wire
arc_slice-6e,2026-12-22,arc_slice,signoff-slack,1.5,,9.3,,,,,81dcc24,signoff --only slack electrical: both pass; the later --only run on layout and logic failed ir at 0.76% and rtl on 683 registers
arc_slice-6,2026-12-22,arc_slice,place,14.4,0.0,5.7,,,13384.0,87616,97ba337,M5 straps at 2.7 um; SS with scan flops and clock gates and ideal clocks; SLVT 9.0% of cells
arc_slice-6,2026-12-22,arc_slice,cts,9.4,0.0,5.7,,,,91108,97ba337,tree of 1367 cells: latency 353.4 to 368.7 ps at SS; -74.1 ps setup before repair; 2079 hold buffers; hold at FF
arc_slice-6,2026-12-22,arc_slice,groute,0.0,0.0,6.6,0,,,,97ba337,-36.1 ps on global routes before repair; 262 gcell edges over the 25% adjusted capacity and none over the real one
arc_slice-6,2026-12-22,arc_slice,droute,-0.2,-0.2,2.1,0,0,,,97ba337,extracted with the platform's rules; hold at SS before the routed rounds
arc_slice-6,2026-12-22,arc_slice,eco,3.1,0.0,8.9,0,0,14527.8,96929,97ba337,two routed repair rounds; no unrouted net and no slew or capacitance miss; SLVT 23.9% of cells; 711576 um of wire
arc_slice-6,2026-12-22,arc_slice,signoff-slack,15.8,,8.7,,,,,97ba337,signoff --only slack electrical ir: all pass; static drop 0.34% (2.39 mV)
arc_top-6,2026-12-22,arc_top,synth,-302.4,-64453.7,,,,112525.3,10557,61928bd,slice as a hardened block from its SS view of 05:05; ideal clocks and fan-out wires; a clean export rebuilt the same final DEF
arc_top-6,2026-12-22,arc_top,floorplan,,,,,,,,61928bd,die 568.404 x 357.210 um (1.591:1) from a slice of 278.208 x 128.520 um; M7 straps every 5.4 um and M8 and M9 every 10.8 um
arc_top-6,2026-12-22,arc_top,place,79.6,0.0,26.2,0.099,,2403.6,12723,61928bd,scan ports at 20% of the core period in func; output reset synchronizer beside its ports; 239 port buffers; fabric_clk +79.7 ps; SLVT 12.8%
arc_top-6,2026-12-22,arc_top,cts,0.9,0.0,7.6,,,,,61928bd,H to the slices; top registers at 609.6 ps against the slices' 609.0 ps at SS; 603 hold cells; hold at FF
arc_top-6,2026-12-22,arc_top,route,14.6,0.0,7.6,0,0,2846.8,17420,61928bd,extracted with the platform's rules; hold at FF; a second detailed route closed 2 M5 spacing violations; the ECO round repaired nothing; SLVT 11.3%
arc_top-6,2026-12-22,arc_top,signoff,14.8,,6.7,,0,2846.8,,61928bd,signoff --only timing layout drc lvs crossings power ir: 17 of 17 pass; static drop 1.65% on VDD without the slices' power
arc_slice-6,2026-12-22,arc_slice,signoff,15.8,,8.7,0,0,14528,,90f61cd,whole sign-off run: SIGNOFF FAIL with 26 checks passed; gatesim fails on the top dispatcher's assertion from random starts; record has no row; goals open; 93.9 mW
measure-1,2026-12-22,both,measure,20.3,,8.7,,,,,d63b934,earlier pair of layouts built from a working tree with flow changes not yet committed (final DEFs a99e050824f3 and 3402250ee35b); scripts as at d63b934: flat timing +20.3 ps setup and +8.7 ps hold with boundary paths met; SLVT 19.08%; correlation 325 of 500 apart up to 222.2 ps; 4 of 5 judged margins short
measure-2,2026-12-22,both,measure,23.4,,8.5,,,,405136,d63b934,"layouts built from a working tree with flow changes not yet committed (final DEFs 9089e3f1a6ec and f2cb9eaf8a87); scripts as at d63b934: flat +23.4 ps setup at SS and +8.5 ps hold at FF, 844 boundary endpoints met; SLVT 23.32%; utilization 61.91%; channels 11.976 um; idle 5.9% (estimate); layer RC misses (M2 R +55.5%); correlation 330 of 500 apart; 3 of 5 judged margins short"
arc_top-6,2026-12-22,arc_top,signoff-ir,,,,,,,,ab2bee8,signoff --only power ir with each slice at its measured 93.9 mW: 453.7 mW; drop 4.22% on VDD and 3.53% on VSS at 50 um bumps; 3.22% and 2.65% at 30 um in a trial
top-ir-1,2026-12-22,arc_top,signoff-ir,,,,,,,,86c7644,signoff --only power ir on the final DEF aa2e0143596f of the build of 86c7644 with each slice at 93.9 mW: 453.64 mW; 4.2631% VDD and 3.8826% VSS at the slices' strap midpoints; ir open
top-ir-2,2026-12-22,arc_top,own-ir,,,,,,,,ebe8ef0,"own check with the slice's pins whole on the final DEF aa2e0143596f: 4.257% VDD and 3.943% VSS, within 0.06 points of the sign-off's 4.263% and 3.883%; macros at their configured figure alone"
top-ir-3,2026-12-22,arc_top,own-ir,,,,,,,,ebe8ef0,own check with the load spread over 5.4 um segments: 1.021% VDD and 0.683% VSS (pass) at fill cells in the spine; worst slice terminals 0.675% and 0.663%
top-ir-4,2026-12-22,arc_top,own-ir,,,,,,,,ebe8ef0,as top-ir-3 with 2.7 um segments: 1.021% VDD and 0.683% VSS (pass); worst slice terminals 0.675% and 0.652%
top-ir-5,2026-12-22,arc_top,own-ir,,,,,,,,ebe8ef0,make measure-bad-ir: the check fails as it must without a power file and with one bump of each rail (113.023% VDD and 110.183% VSS)
top-ir-6,2026-12-22,arc_top,own-ir,,,,,,,,34f616a,"own check with whole pins and each macro's own power added, on the power of top-ir-1: 4.271% VDD and 3.943% VSS (fail), within 0.06 points of the sign-off's 4.263% and 3.883%"
top-ir-7,2026-12-22,arc_top,own-ir,,,,,,,,34f616a,"own check with the load spread and each macro's own power added, on the power of top-ir-1: 1.812% VDD and 1.300% VSS (pass) at the output and input FIFO register files; worst slice terminals 0.679% and 0.663%"
arc_slice-7a,2026-12-22,arc_slice,place,22.6,0.0,6.4,,,13371.7,87377,e67c5c2+,"build measure-3a at 4b9e0d7 in a working tree that was not kept, which no landed commit holds (nearest e67c5c2, whose make layer-rc-fit writes such a fit; the stages read a fitted file from 05fa762 on): layer RC fitted to the routed slice of measure-2; SS with ideal clocks; SLVT 10.40% of cells"
arc_slice-7a,2026-12-22,arc_slice,cts,4.6,0.0,5.5,,,,90947,e67c5c2+,tree of 1186 cells; -83.8 ps setup before repair; 2375 hold buffers; hold at FF; SLVT 12.80%
arc_slice-7a,2026-12-22,arc_slice,groute,0.3,0.0,7.8,0,,,,e67c5c2+,-37.4 ps on global routes before repair
arc_slice-7a,2026-12-22,arc_slice,eco,4.0,0.0,8.3,0,0,14248.5,96244,e67c5c2+,two routed repair rounds; SLVT 18.09%; 3 min 55 s from floorplan to GDS on four threads
arc_slice-7b,2026-12-22,arc_slice,place,12.0,0.0,7.5,,,13347.8,87019,05fa762,"build measure-3b at efecbd9 in a working tree that was not kept, landed as 05fa762 behind LAYER_RC=fitted: layer RC fitted to the routed slices of measure-2 and measure-3a together; SLVT 9.01%"
arc_slice-7b,2026-12-22,arc_slice,cts,15.9,0.0,5.4,,,,91254,05fa762,tree of 1128 cells; -71.9 ps setup before repair; 2829 hold buffers; hold at FF; SLVT 9.94%
arc_slice-7b,2026-12-22,arc_slice,groute,0.0,0.0,8.5,0,,,,05fa762,-60.3 ps on global routes before repair
arc_slice-7b,2026-12-22,arc_slice,eco,3.0,0.0,10.2,0,0,14241.0,96922,05fa762,two routed repair rounds; SLVT 14.43%; 4 min 11 s from floorplan to GDS on four threads
arc_slice-7c,2026-12-22,arc_slice,cts,2.0,0.0,9.8,,,,92295,391975b,"build measure-3c at ac91a4d in a working tree that was not kept, landed as 391975b behind LAYER_RC=fitted: clock-tree margins of 80 ps setup and 10 ps hold; placement as arc_slice-7b; 3345 hold buffers; SLVT 16.89%"
arc_slice-7c,2026-12-22,arc_slice,groute,1.0,0.0,10.0,0,,,,391975b,-49.6 ps on global routes before repair; routing hold margin 10 ps
arc_slice-7c,2026-12-22,arc_slice,eco,2.2,0.0,9.4,0,0,14296.7,97804,391975b,two routed repair rounds; SLVT 15.99%; 3 min 59 s from floorplan to GDS on four threads
arc_top-7,2026-12-22,arc_top,route,26.6,0.0,6.9,0,2,,,391975b,built at ac91a4d (landed as 391975b) with the fitted layer RC on the views of the slice of measure-3c; four threads; route gate fails on 2 end-of-line keep-out violations on M5 at (32.35 159.79)
arc_top-7x,2026-12-22,arc_top,route,34.5,0.0,7.3,0,2,,,391975b+,control built at ac91a4d (landed as 391975b) with the platform's layer RC in the top's stages only; the same 2 violations at the same place
arc_slice-7b,2026-12-22,arc_slice,signoff-slack,-8.3,,8.6,,,,,05fa762,signoff --only slack electrical: electrical passes; setup misses on scan_in[4] to a chain's first SI (2 ends) where the flow read +3.0 ps
arc_slice-7c,2026-12-22,arc_slice,signoff-slack,-4.3,,8.4,0,0,14297,,391975b,make layout-slice: placement macros grid routing electrical pass; setup misses on scan_in[3] to a chain's first SI (1 end) where the flow read +12.6 ps
measure-3,2026-12-22,arc_slice,measure,,,,,,,,391975b,"layer RC fitted to extraction on slices built from a working tree that was not kept at 4b9e0d7, efecbd9 and ac91a4d (3b and 3c landed as 05fa762 and 391975b; 3a's fit never landed, nearest e67c5c2): layer RC within 4.9% (3b) and 3.2% (3c); correlation 392, 274 and 329 of 500 apart up to 149.0 ps; placement setup 83.9 ps against 0 and clock-tree hold 14.5 against 10 ps short (3c)"
arc_slice-8,2026-12-22,arc_slice,eco,2.3,0.0,8.5,0,0,14401.2,98891,391975b,LAYER_RC left at platform; both levels rebuilt from scratch at THREADS=8; final DEF 40754292ec64 identical to the build of 34f616a
arc_top-8,2026-12-22,arc_top,route,32.9,0.0,8.3,0,0,,,391975b,LAYER_RC left at platform on the views of arc_slice-8; THREADS=8; final DEF aa2e0143596f identical to the build of 34f616a
arc_slice-8f,2026-12-22,arc_slice,eco,11.8,0.0,10.2,0,0,14280.2,96259,391975b,LAYER_RC=fitted at THREADS=4 on the slice RTL with parked result words; one routed round; final DEF d4ac23601a29
arc_slice-8f,2026-12-22,arc_slice,signoff-slack,22.2,,8.9,,,,,391975b,signoff --only slack electrical: both pass; worst setup on scan_in[5] to its chain's first SI
top-ir-8,2026-12-22,arc_top,signoff-ir,,,,,,,,64e1256,signoff --only power ir on the final DEF aa2e0143596f with each slice at 109.9 mW: 4.986% VDD and 4.544% VSS at the slices' terminals; ir open
top-ir-9,2026-12-22,arc_top,own-ir,,,,,,,,64e1256,own check with the load spread on the power of top-ir-8: 1.819% VDD and 1.309% VSS (pass) at the output and input FIFO register files; worst slice terminals 0.794% and 0.776%
top-ir-10,2026-12-22,arc_top,own-ir,,,,,,,,64e1256,"own check with whole pins on the power of top-ir-8: 4.995% VDD and 4.615% VSS (fail), against the sign-off's 4.986% and 4.544%"
arc_slice-8,2026-12-22,arc_slice,signoff,13.6,,7.7,0,0,14401,,6d06467,whole sign-off run on the same final DEF (40754292ec64) built from 86c7644: SIGNOFF OPEN with 26 checks passed; mutants 25 of 30 and goals open and listed; 109.9 mW; ir 0.40%
arc_top-8,2026-12-22,arc_top,signoff,35.8,,8.0,,0,2805.6,,6d06467,"whole sign-off run on the same final DEF (aa2e0143596f) built from 86c7644: SIGNOFF OPEN with 25 checks passed; mutants, ir (tool row), levels and goals open and listed; 518.2 mW"
measure-4,2026-12-22,both,measure,24.1,,7.4,,,,412944,ad2ab76,"on the final DEFs 40754292ec64 and aa2e0143596f (build of 86c7644): flat +24.1 ps setup and +7.4 ps FF hold, 844 boundary endpoints met; SLVT 17.13%; utilization 61.92%; idle 4.5% (estimate); layer RC misses (M2 R +55.5%, M5 C +10.9%, M6 C -9.6%); correlation 332 of 500 apart up to 121.3 ps; 4 of 5 margins short"
top-ir-11,2026-12-22,arc_top,signoff-ir,,,,,,,,76f5cf0,sign-off ir check repeated on the final DEF aa2e0143596f (signoff 1.6d): 4.9861% VDD and 4.544% VSS as in top-ir-8; tool row kept
arc_slice-9a,2026-12-22,arc_slice,eco,1.1,0.0,10.1,0,0,14231.2,96712,aba85cd,trial at THREADS=4 with LAYER_RC=platform and scan chains ending at the flops nearest their ports; final DEF 27a125e1fdc7; one slew violation at a delay cell
arc_slice-9a,2026-12-22,arc_slice,signoff-slack,5.5,,9.7,,,,,aba85cd,signoff --only slack electrical: slack passes; electrical fails on one delay cell's slew in shift mode (0.373 ns against 0.32 ns)
arc_slice-9b,2026-12-22,arc_slice,eco,15.6,0.0,9.7,0,0,14459.6,97624,aba85cd,trial at THREADS=4 with LAYER_RC=fitted (values of the earlier RTL) and scan chain ends at their ports; final DEF 8862f599ffa3
arc_slice-9b,2026-12-22,arc_slice,signoff-slack,5.1,,9.0,,,,,aba85cd,signoff --only slack electrical: both pass; worst setup internal (bucket bank stage_pending to table SRAM address); layer RC M2 C -6.5% and M6 C -6.2%; correlation 310 of 500 apart
arc_slice-9c,2026-12-22,arc_slice,eco,5.6,0.0,11.9,0,0,14375.7,99010,aba85cd,as 9b with placement setup margin 110 ps and clock-tree hold margin 15 ps; final DEF 35881ceb7af0; one slew violation at a delay cell
arc_slice-9c,2026-12-22,arc_slice,signoff-slack,3.9,,10.8,,,,,aba85cd,signoff --only slack electrical: slack passes; electrical fails on one delay cell's slew in shift mode (0.336 ns)
arc_slice-9d,2026-12-22,arc_slice,eco,6.2,0.0,17.3,0,0,14685.4,104351,aba85cd,as 9b with placement setup margin 130 ps and clock-tree hold margin 25 ps; 11982 hold buffers at the tree; global routes -24.9 ps after repair; final DEF 092d0655ad9a
arc_slice-9e,2026-12-22,arc_slice,eco,14.3,0.0,14.2,0,0,14386.4,99630,3ee6f2a,as 9b with placement setup margin 130 ps and clock-tree hold margin 15 ps and slew repaired after hold repair; every judged margin covers its loss; final DEF 3536a7133e64
arc_slice-9e,2026-12-22,arc_slice,signoff-slack,20.0,,11.9,,,,,3ee6f2a,signoff --only slack electrical: both pass; layer RC M2 C -5.0% and M6 C -6.0% against the values of the earlier RTL
arc_slice-9f,2026-12-22,arc_slice,route,-50.9,-70.4,17.2,0,,,99183,3ee6f2a,"as 9e with clock-tree hold margin 20 ps; 7836 hold buffers at the tree; global routes -50.9 ps after repair, below the route stage's floor of -30 ps; stopped"
arc_slice-10,2026-12-22,arc_slice,eco,13.6,0.0,12.0,0,0,14546.1,100195,fcdb6e1,default flow with the fitted layer RC fitted again to three slices of the current RTL; THREADS=8; placed SLVT 21.4%; final SLVT 26.1%; clock-tree hold loss 16.3 ps against 15
arc_top-10,2026-12-22,arc_top,route,6.3,0.0,7.7,0,0,,,fcdb6e1,default flow with the fitted layer RC on the views of arc_slice-10; THREADS=8
arc_top-10,2026-12-22,arc_top,signoff-slack,4.2,,5.1,,,,,fcdb6e1,signoff --only slack electrical: both pass; worst setup from m_axis_tready to an output FIFO slot register
arc_slice-9g,2026-12-22,arc_slice,eco,10.6,0.0,8.7,0,0,14499.5,97885,a3432e5,as 9b with the router's crowding factors fitted on 9b's slice at THREADS=4; placed and tree databases equal 9b's; correlation 62 of 500 apart; final DEF 502160d76e32
arc_slice-10,2026-12-22,arc_slice,signoff,19.4,,9.1,0,0,14546,,fcdb6e1,whole sign-off run on the final DEF cc6b09ff1195: SIGNOFF OPEN with 26 checks passed; mutants 25 of 30 and goals open and listed; 110.42 mW; layer RC within 1.7%; correlation 407 of 500 apart
arc_slice-11,2026-12-22,arc_slice,eco,1.2,0.0,13.3,0,0,14582.9,100291,fcdb6e1,arc_slice-10's flow with ESTIMATE_CROWDING=1 (factors fitted on arc_slice-10) at THREADS=8; correlation 62 of 500 apart; final DEF faef8e616368
arc_slice-11,2026-12-22,arc_slice,signoff-slack,1.6,,10.5,,,,,fcdb6e1,signoff --only slack electrical: both pass
arc_top-11,2026-12-22,arc_top,route,35.0,0.0,7.4,0,5,,,fcdb6e1,the top on arc_slice-11's views with the same crowding factors: 5 router violations after detailed route; the flow stops
arc_top-10,2026-12-22,arc_top,signoff,4.2,,5.1,,0,2842.2,,3cfa906,"whole sign-off run on the final DEF 287918560607 with each slice at 110.4 mW: SIGNOFF OPEN with 25 checks passed; mutants, ir (tool row, 5.01% and 4.57%), levels and goals open and listed; 520.2 mW"
measure-5,2026-12-23,both,measure,11.2,,7.6,,,,418618,fcdb6e1,"on the final DEFs cc6b09ff1195 and 287918560607 of arc_slice-10 and arc_top-10: flat +11.2 ps setup and +7.6 ps FF hold, 844 boundary endpoints met; SLVT 25.40%; idle 5.0% (estimate); layer RC within 1.7%; correlation 407 of 500 apart up to 109.4 ps; clock-tree hold 16.3 against 15 ps the only short margin"
top-ir-12,2026-12-23,arc_top,own-ir,,,,,,,,3cfa906,own check on the final DEF 287918560607 with the power of the top's whole run (110.4 mW a slice): spread 1.819% VDD and 1.308% VSS (pass); worst slice terminals 0.798% and 0.779%
top-ir-13,2026-12-23,arc_top,own-ir,,,,,,,,3cfa906,"own check with whole pins on the final DEF 287918560607: 5.017% VDD and 4.636% VSS (fail), within 0.08 points of the sign-off's 5.008% and 4.565%"
top-ir-14,2026-12-23,arc_top,signoff-ir,,,,,,,,3b035de,sign-off ir check tried again on the final DEF 287918560607 (signoff 1.6d): 5.0081% VDD and 4.5649% VSS as in the whole run; tool row kept
arc_slice-12a,2026-12-23,arc_slice,eco,10.1,0.0,13.0,0,0,14579.4,100234,7b4f0dd,trial at THREADS=4: hold repair of routing and routed repair kept above the setup margin; crowding factors read; clock-tree hold loss 16.9 against 15 ps; correlation 64 of 500 apart
arc_slice-12b,2026-12-23,arc_slice,eco,14.2,0.0,11.6,0,0,14544.4,100174,7b4f0dd,trial at THREADS=4: as 12a without crowding factors; clock-tree hold loss 16.3 ps; correlation 374 of 500 apart
arc_slice-12c,2026-12-23,arc_slice,eco,10.3,0.0,13.9,0,0,14538.7,100037,7b4f0dd,trial at THREADS=4: clock-tree hold repair kept above 80 ps of setup too; no crowding factors; every stage margin covers its loss; correlation 360 of 500 apart
arc_slice-12d,2026-12-23,arc_slice,eco,15.0,0.0,13.7,0,0,14533.7,100015,7b4f0dd,trial at THREADS=4: as 12c with crowding factors; every stage margin covers its loss; correlation 95 of 500 apart; final DEF 5059ba67be11
arc_slice-12e,2026-12-23,arc_slice,eco,10.2,0.0,13.8,0,0,14535.4,100018,98460be,trial at THREADS=4: 12d with routing layer adjustment 0.15; margins covered; correlation 106 of 500 apart; not adopted
arc_slice-12f,2026-12-23,arc_slice,eco,15.5,0.0,14.2,0,0,14528.7,99906,98460be,trial at THREADS=4: 12d with routing layer adjustment 0.10; margins covered; correlation 52 of 500 apart; not adopted
arc_slice-13,2026-12-23,arc_slice,eco,15.0,0.0,13.7,0,0,14533.7,100015,98460be,default flow at THREADS=8; equal to 12d; final DEF 5059ba67be11
arc_slice-13,2026-12-23,arc_slice,signoff,17.2,,12.6,0,0,14534,,98460be,whole sign-off run: SIGNOFF OPEN with 27 checks passed; mutants 25 of 30 and goals open and listed; 110.67 mW; ir 0.40%
arc_top-13,2026-12-23,arc_top,route,36.1,0.0,8.4,0,0,,,98460be,default top flow on the views of arc_slice-13 at THREADS=8; final DEF 063a05c741e1
arc_top-14a,2026-12-23,arc_top,route,82.6,0.0,12.7,0,2,,,e84e410,trial at THREADS=8: the slice's stage margins at the top (130; 80 and 15; 10 and 10) with its hold repairs kept above the setup margins; every stage loss covered; 2 router violations (EOL keep-out on M5 between two tie-high nets of the input FIFO register file's write mask) stayed after those nets and then the 93 nets within 10 um were routed again; the flow stops; not adopted
arc_top-14b,2026-12-23,arc_top,route,22.6,0.0,8.3,0,0,,,14737fa,trial at THREADS=4: placement setup margin 130 ps and clock-tree hold margin 15 ps at the top; every stage loss covered (15.4; -1.6 and 9.5; -11.3 and 0.2); 1596 hold buffers at the tree; final DEF 11a6d09880eb; adopted
arc_top-14c,2026-12-23,arc_top,route,38.9,0.0,8.3,0,0,,,14737fa,trial at THREADS=4: placement setup margin 130 ps and clock-tree hold margin 10 ps at the top; every stage loss covered (clock-tree hold 6.1 ps); 971 hold buffers at the tree; not adopted
arc_top-15,2026-12-23,arc_top,route,22.6,0.0,8.3,0,0,,,cc0767c,default top flow at THREADS=8 on the views of arc_slice-13; equal to 14b; final DEF 11a6d09880eb
arc_slice-13,2026-12-23,arc_slice,signoff,17.2,,12.6,0,0,14534,,14737fa,whole sign-off run with --record on the rebuilt final DEF 5059ba67be11: SIGNOFF OPEN with 26 checks passed; mutants 25 of 30 and goals open and listed; 110.67 mW; figures written to runs/signoff.csv
top-ir-15,2026-12-23,arc_top,own-ir,,,,,,,,2d7da17,"own check on the final DEF 11a6d09880eb with the power of the top's whole run: spread 1.819% VDD and 1.311% VSS (pass); whole pins 5.030% and 4.648%, within 0.08 points of the sign-off's 5.0217% and 4.5773%"
arc_top-15,2026-12-23,arc_top,signoff,14.0,,5.5,,0,2875.2,,56aaae6,"whole sign-off run with --record on the final DEF 11a6d09880eb with each slice at 110.7 mW: SIGNOFF OPEN with 25 checks passed; mutants 25 of 30, ir (tool row, 5.02% and 4.58%), levels and goals open and listed; 521.4 mW"
measure-6,2026-12-23,both,measure,24.9,,7.6,,,,417941,56aaae6,"on the final DEFs 5059ba67be11 and 11a6d09880eb of arc_slice-13 and arc_top-15, rebuilt from the committed files on a new machine: flat +24.9 ps setup and +7.6 ps FF hold, 844 boundary endpoints met; SLVT 28.23%; idle 5.1% (estimate); layer RC within 2.5%; correlation 95 of 500 apart up to 81.8 ps; every judged margin covered at both levels"
make-signoff-1,2026-12-23,both,signoff,14.0,,5.5,,0,,,662a1cc,make signoff on a clean clone with an empty build folder at THREADS=8: final DEFs 5059ba67be11 and 11a6d09880eb rebuilt; slice SIGNOFF OPEN 27 passed (+17.2 ps / +12.6 ps); top SIGNOFF OPEN 26 passed (mutants; ir tool row 5.0217% and 4.5773%; levels; goals); equivalence; scan shift and xcheck pass; measurements as measure-6 until the slack correlation miss stopped make before the own ir check; 287 minutes
top-ir-16,2026-12-23,arc_top,signoff-ir,,,,,,,,7cc6d6f,sign-off power and ir checks tried again on the final DEF 11a6d09880eb (signoff 1.6d): 5.0217% VDD and 4.5773% VSS as in the whole run; tool row kept
make-signoff-2,2026-12-23,both,signoff,14.0,,5.5,,0,,,7cc6d6f,"make signoff on a clean clone with an empty build folder at THREADS=8: final DEFs 5059ba67be11 and 11a6d09880eb rebuilt with the top views; slice SIGNOFF OPEN 26 passed and top 25 passed (lock not applicable without the lock folder beside the clone, passed alone afterwards); same figures as make-signoff-1; equivalence, scan shift and xcheck pass; measurements as measure-6 with the slack correlation miss; own ir check 1.819% and 1.311%; 284 minutes"
top-ir-17,2026-12-24,arc_top,signoff-ir,,,,,,,,85adbd6,sign-off power and ir checks tried again (signoff 1.6d) on a replaced machine after the build folder was rebuilt to the same final DEFs 5059ba67be11 and 11a6d09880eb: 5.0217% VDD and 4.5773% VSS; tool row kept
arc_slice-13,2026-12-24,arc_slice,signoff,17.2,,12.6,0,0,14534,,bc4d772,"whole sign-off run on the final DEF 5059ba67be11 with the planted faults: SIGNOFF OPEN with 28 checks passed (faults 10 of 10, record 21 of 21); mutants 25 of 30 and goals open and listed; 110.67 mW; 72 minutes at -j 4"
top-ir-18,2026-12-24,arc_top,signoff-ir,,,,,,,,bc4d772,"ir check of the top's whole sign-off run (signoff 1.6d) on the final DEF 11a6d09880eb: 5.0217% VDD and 4.5773% VSS, the same as top-ir-17; tool row kept"
arc_top-15,2026-12-24,arc_top,signoff,14.0,,5.5,,0,2875.2,,bc4d772,"whole sign-off run on the final DEF 11a6d09880eb with the planted faults, each slice at 110.7 mW: SIGNOFF OPEN with 27 checks passed (faults 5 of 5, record 22 of 22); mutants 25 of 30, ir (tool row, 5.02% and 4.58%), levels and goals open and listed; 521.4 mW; 72 minutes at -j 4"
top-ir-19,2026-12-24,arc_top,signoff-ir,,,,,,,,c3e27e3,"sign-off power and ir checks tried again (signoff 1.6d, 588 s) on the final DEF 11a6d09880eb: 5.0217% VDD and 4.5773% VSS; tool row kept"
top-ir-20,2026-12-24,arc_top,signoff-ir,,,,,,,,6377178,"sign-off power and ir checks tried again (signoff 1.6d, 388 s) on the final DEF 11a6d09880eb: 5.0217% VDD and 4.5773% VSS; tool row kept"
shared-1,2026-12-24,both,final,,,,,,,,b6b8b58,"rebuild from a clean clone with the shared scripts of flow/common, 9.2 minutes at THREADS=8: final DEFs 5059ba67be11 and 11a6d09880eb, netlists, SPEF and views unchanged; GDS without the slice's placement-blockage box; drc and lvs pass at both levels (50688 and 399945 stock markers as before)"
slice-tb-1,2026-12-24,arc_slice,unit-bench,,,,,,,,6ed7f49,"slice unit testbench (tb/unit/run_slice.sh build, +case=workload +trace) on the RTL of 86c7644, first reference tile from the first load word to res_last: 26061 cycles with LANES 1, 18265 with 2, 15239 with 3, 13653 with 4; all four pass"
slice-tb-2,2026-12-24,arc_slice,unit-bench,,,,,,,,6ed7f49,"LANES=4 sh tb/unit/run_slice.sh on the RTL of 86c7644: all eight runs pass (small twice, exact, saturation, sparse, workload 13787 cycles with gaps and stalls, two resets in mid-tile); the only runs that reach the accumulator bypass of updates three cycles apart"
ci-1,2026-12-24,both,ci,,,,,,,,9bf58ad,"make ci on a clean clone with an empty HOME, 20 steps one after another: all passed in 39.0 minutes (recorded at b6de27a)"
ci-2,2026-12-24,both,ci,,,,,,,,120c818,"make ci on a clean clone, bench, coverage and mutant steps on six threads beside the layout steps: all 20 passed in 21.6 minutes (recorded at b6de27a)"
ci-3,2026-12-24,both,ci,,,,,,,,d84d9cb,"make ci on a clean clone with the planted faults: all 22 steps passed in 32.2 minutes on 15 cores; bench, coverage, mutant and fault steps 8.5, 4.9, 15.7 and 3.1 minutes one after another, layout steps 27.7 minutes beside them (recorded at fbae49d)"
ci-4,2026-12-24,both,ci,,,,,,,,cc3f349,"make ci on a clean clone: all 22 steps passed in 27.8 minutes, bench group 27.8 and layout steps 22.2 minutes (recorded at c3e27e3)"
ci-5,2026-12-24,both,ci,,,,,,,,78bc704,"make ci on a clean clone with the shared scripts of flow/common: all 22 steps passed in 25.2 minutes (recorded at 6377178)"
ci-6,2026-12-24,both,ci,,,,,,,,6ed7f49,"make ci on a clean clone with an empty HOME, after the checks were made to fail on unread inputs: all 22 steps passed in 28.6 minutes; final DEFs 5059ba67be11 and 11a6d09880eb as before; the top's repaired route passed the route gate"
verify-2,2026-12-24,arc_top,verify,,,,,,,,6ed7f49,"four-state reset simulation of CI run ci-6 on the RTL of 86c7644: 146732 edges watched, 0 with an unknown control output, 1391 words out; XCHECK PASS"
measure-7,2026-12-24,both,measure,24.9,,7.6,,,,,5464976,"make -k measure-margins measure-flat measure-bad measure-correlation measure-ir MEASURE_STAGE=routed in the build of ci-6 (final DEFs 5059ba67be11 and 11a6d09880eb): margins pass, flat func SS +24.9 ps and FF hold +7.6 ps, eleven bad inputs fail as they must, slack correlation 95 of 500 (listed), own top drop 1.819% and 1.311%; the slack pairs ran again after the port fix of 5464976"
ci-7,2026-12-24,both,ci,,,,,,,,2c11751,"make ci on a clean clone with an empty HOME after the flow style changes: all 22 steps passed in 28.4 minutes; final DEFs 5059ba67be11 and 11a6d09880eb and netlists cda0bdbb66b2 and 4a5402e639bd as in ci-6"
arc_slice-13,2026-12-24,arc_slice,signoff,17.2,,12.6,0,0,14534,,7d51ceb,"whole sign-off run on the final DEF 5059ba67be11 rebuilt by the flow of 7d51ceb, with the planted faults: SIGNOFF OPEN with 28 checks passed (faults 10 of 10, record 21 of 21); mutants 25 of 30 and goals open and listed; 110.67 mW; 66 minutes at -j 4; the same as the run of bc4d772"
arc_top-15,2026-12-24,arc_top,signoff,14.0,,5.5,,0,2875.2,,7d51ceb,"whole sign-off run on the final DEF 11a6d09880eb rebuilt by the flow of 7d51ceb, with the planted faults, each slice at 110.7 mW: SIGNOFF OPEN with 27 checks passed (faults 5 of 5, record 22 of 22); mutants, ir (5.0217% and 4.5773%, as top-ir-20), levels and goals open; 521.44 mW; 79 minutes at -j 4; the same as the run of bc4d772"
ci-8,2026-12-24,both,ci,,,,,,,,cf6c188,"make ci on a clean clone with an empty HOME, with make handoff added and the whole runs of 7d51ceb recorded: all 22 steps passed in 30.8 minutes"
slice-tb-3,2026-12-25,arc_slice,unit-bench,,,,,,,,e5c2e9f,"tb/unit/run_slice.sh with LANES 1 to 4 on the RTL of b6a9d4b and e5c2e9f (9 runs each) and on 0125b84 with the full_bank case (10 runs each), all passed: reach case (seeds 1026 and 1054) 30,255/31,036, 21,249/21,976, 17,877/18,150 and 15,851/16,282 cycles against ceilings of 33,000, 23,000, 19,000 and 17,000; first reference tile 26,061, 18,265, 15,239 and 13,653 as before; on the RTL of 8b95018 the reach case took 176,391 and 176,376 cycles (LANES 3) and failed on the ceiling, and on that of b6a9d4b the full_bank case failed on words 506 and 507"
slice-tb-4,2026-12-25,arc_slice,unit-bench,,,,,,,,b6a9d4b,"the unit testbench with three lanes on 700 generator tiles (seeds 1000-1299, 5000-5399) and the eight reference tiles, three tiles back to back a build, by a script outside the repository, on the RTL of d233e7c and of b6a9d4b with the same cycles: every word exact, 13,525 to 19,658 cycles, 15,472 at the median; the six tiles that fell back to scans before took 17,171 to 18,398"
model-1,2026-12-25,arc_slice,model,,,,,,,,e5c2e9f,"slice cycle model with the table over the whole bank, the spilled flag and the lookup budget: reference and plane figures as listed in section 9 of the record of the cycle model; 700 generator tiles 12,801 to 19,667 cycles, no table failed and no batch cut; a bench of one bucket_bank of b6a9d4b against the model made 54,614 checks with no mismatch, and 54 mismatches with the spilled test taken out of the model"
bound-1,2026-12-25,arc_slice,model,,,,,,,,d233e7c,"batch bound derived from the RTL and held against directed tiles on the unit testbench in a scratch copy, on the RTL of d233e7c (budget of a quarter of the list, no cap): per-bank sum exceeded at the ring level (1,728 cycles forward with three lanes, 1,919 with four), below the summed bound; 32 runs exact"
bound-2,2026-12-25,arc_slice,model,,,,,,,,b6a9d4b,"the directed runs of bound-1 on the RTL of b6a9d4b: largest lone batches 422 backward and 818 forward with three lanes, 875 forward with four, within 1,376 and 1,764; a tile with 256 cells in one bank gave two wrong result words at LANES 1 to 4"
bound-3,2026-12-25,arc_slice,model,,,,,,,,e5c2e9f,"all 54 directed runs on the RTL of e5c2e9f: every one exact, no lone batch above its bound; 14 runs, among them every one with a bank whose slots are all taken, had no batch alone in the slice and were not held to the bound"
arc_slice-14,2026-12-25,arc_slice,route,-0.4,-0.7,11.9,0,0,,,e5c2e9f,"slice on the RTL of e5c2e9f at THREADS=8: global route +24.1 ps, repaired +8.7 ps; 15,984 flops in 8 chains of 1,998"
arc_slice-14,2026-12-25,arc_slice,eco,16.9,0.0,11.1,0,0,13984.4,94959,e5c2e9f,"one ECO round on the routed slice; final DEF 74c6a09e55c9, netlist c10333614231"
arc_top-16,2026-12-25,arc_top,route,25.6,0.0,9.4,0,0,,,e5c2e9f,top on the views of arc_slice-14 with the M5 strip along the input FIFO's pin edge; 0 router violations; the ECO stage kept +25.6 ps and +9.4 ps; final DEF 9d9c3bdceb18; the whole sign-off run on it failed electrical (ten clock-gate SE pins at up to 0.3217 ns against 0.32 ns) and was stopped
verify-3,2026-12-25,both,verify,,,,,,,,e5c2e9f,"on the final netlists of arc_slice-14 and arc_top-16: both levels EQUIVALENT to the RTL of e5c2e9f in functional mode, scan shift through 8 chains of 15,984 flops and 36 chains of 68,330, four-state reset run 147,240 edges watched with 0 unknown control outputs and 1,398 words out"
arc_top-17,2026-12-25,arc_top,route,27.3,0.0,12.1,0,0,,,6ec4aba,"top on the views of arc_slice-14 with the route's repair at 10% slew and capacitance margins; 0 router violations; the ECO stage kept +27.3 ps and +12.1 ps; final DEF 8f6918d54d0e, netlist 44ba7d520bcc; the sign-off's electrical check passed alone (13 of 13)"
arc_slice-14,2026-12-25,arc_slice,signoff,10.1,,10.4,0,0,13984,,101ec2f,"whole sign-off run with --record on the final DEF 74c6a09e55c9, with the planted faults: SIGNOFF FAIL on ir (0.564% VDD, 0.600% VSS against 0.5%, listed since as arc_slice:ir), 26 passed, faults 10 of 10; mutants 25 of 30 and goals (18,180) open; 119.62 mW; bench, coverage, mutants, gatesim, ir and goals ran again at 1da016f with the changed limits case: the same verdicts, 25 of 30 and 17 of 20, lines 99.8% and branches 99.6%"
arc_top-17,2026-12-25,arc_top,signoff,39.6,,10.4,,0,2822.8,,101ec2f,"whole sign-off run with --record on the final DEF 8f6918d54d0e, with the planted faults: SIGNOFF FAIL on levels, the slice's run saying FAIL; 26 passed, faults 5 of 5; mutants, ir and goals open; bench, coverage, mutants, gatesim, ir and goals ran again at 1da016f: mutants 24 of 30 and 19 of 20, lines 99.9% and branches 99.7%; levels alone again: the slice's report says FAIL"
top-ir-21,2026-12-25,arc_top,signoff-ir,,,,,,,,1da016f,"the sign-off's ir check alone with power on the build of arc_top-17, the supply points written again from its final DEF (616 a rail) and each slice at its sign-off power of 119.6 mW: 4.6456% VDD and 4.7086% VSS against 2.5%, 557.38 mW for the top; 4.30% and 4.36% with the slices at 110.7 mW; the 'tool:' row stays open"
top-ir-22,2026-12-25,arc_top,own-ir,,,,,,,,1da016f,"make measure-ir on the build of arc_top-17 with the power of top-ir-21 (slices 478.40 mW in all): VDD 1.452%, VSS 1.832% against 2.5%; the worst slice pins 0.903% and 0.732%"
measure-8,2026-12-25,both,measure,16.7,,10.8,,,,397162,6ec4aba,"make -k measure measure-rc measure-correlation MEASURE_STAGE=routed on the final DEFs 74c6a09e55c9 and 8f6918d54d0e: flat +16.7 ps setup and +10.8 ps FF hold, 844 boundary endpoints met in both modes; SLVT 18.75%; idle 5.6% (estimate); utilization 61.76%; channels 11.988 um; layer RC missed at M6 capacitance +5.4%; slack correlation 44 of 500 apart, up to 74.2 ps; the top's routing setup margin 0.0 ps against a loss of 2.8 ps, the other nine margins covered"
verify-4,2026-12-25,both,verify,,,,,,,,6ec4aba,"on the final netlist of arc_top-17: EQUIVALENT to the RTL of e5c2e9f in functional mode, scan shift through 8 chains of 15,984 flops and 36 chains of 68,330, four-state reset run 147,240 edges watched with 0 unknown control outputs and 1,398 words out"
ci-9,2026-12-25,both,ci,,,,,,,,101ec2f,"make ci on a clean clone with an empty HOME: 22 of 23 steps passed in 40.2 minutes; faults-slice failed, since the lookup budget kept the limits run's small tiles from the bound test and the planted faults forward_bound_skipped and backward_bound_skipped failed backpressure instead; final DEFs 74c6a09e55c9 and 8f6918d54d0e as built here"
ci-10,2026-12-25,both,ci,,,,,,,,1da016f,"make ci on a clean clone with an empty HOME: all 23 steps passed in 35.4 minutes, the slice's unit testbench among them; final DEFs 74c6a09e55c9 and 8f6918d54d0e and netlists c10333614231 and 44ba7d520bcc as built here"
ci-11,2026-12-25,both,ci,,,,,,,,1dc53ac,"make ci on a clean clone with an empty HOME: 22 of 23 steps passed in 39.2 minutes, with the same final DEFs; cases-check failed, since tests/cases/measure/bumps_sparse.toml had not been written again from the new bump map, which 5af82d0 does (make cases-check then passed)"
slice-tb-5,2026-12-25,arc_slice,unit-bench,,,,,,,,8ec2281,"the unit testbench of 2234f95 on the RTL of 8ec2281 at LANES 1 to 4, no gaps or stalls: first reference tile 24,997, 17,101, 14,123 and 12,717 cycles; reach tiles of seeds 1026, 1054, 6537 and 7655 15,203, 15,156, 18,824 and 17,098 with three lanes (6537: 30,922, 22,332 and 16,820 with one, two and four lanes), each within its ceiling; spread tiles 35,129 and 4,128 with three lanes, longest batches 1,038 backward and 811 forward; with one lane the spread tile without originals 9,572 against 8,124 (miss); on the RTL of 41edddb every new check fails (6537 24,854, spread 231,163 and 40,184); in a scratch copy a tile of 512 and 2,048 points drawn with default_rng(78), table unusable, 176,981 cycles and spread tiles with 100 and 200 originals 9,654 and 18,836 (8b95018: 73,802 and 17,820)"
slice-tb-6,2026-12-25,arc_slice,unit-bench,,,,,,,,8ec2281,"tb/unit/sweep_slice.py on the RTL of 8ec2281: the 124 seeds of 0 to 7,999 with a cell 16 or more slots from home 13,530 to 18,824 cycles with three lanes (median 15,250), 12,194 to 16,820 with four, 24,510 to 30,922 with one, 16,388 to 22,332 with two, none over its ceiling; seeds 0 to 199 13,052 to 16,482 with three lanes; every result word exact"
model-2,2026-12-25,arc_slice,model,,,,,,,,553e8d2,"slice cycle model following the RTL of 8ec2281: within -5.2% to +2.2% of the unit testbench on the first reference tile and the four reach tiles at LANES 1 to 4; python3 model/slice_cycles.py --distances 0 7999: 124 tiles with a cell 16 or more slots from home, the farthest 24 slots (seed 7763), no table given up"
arc_slice-15,2026-12-25,arc_slice,eco,18.1,0.0,11.8,0,0,13838.8,93562,8ec2281,"slice on the RTL of 8ec2281 with the M6 pairs centred and the layer RC fitted to arc_slice-14, flow uncommitted: 15,990 flops in chains of 1,998 and 1,999; final DEF c559b9eb5e5b; the sign-off's ir check alone read 0.570% VDD at clkbuf_leaf_94 (253.64, 48.87) against 0.5%, VSS passed; layer RC M5 capacitance +6.7% against its extraction"
arc_slice-16,2026-12-25,arc_slice,eco,13.4,0.0,12.9,0,0,13767.0,94077,a4cb924,slice with M5 pairs every 2.16 um and the layer RC fitted to arc_slice-15 (flow of e4ab2a3): one ECO round; final DEF b07632fa8e7c; every layer within 2.2% of the fitted values
arc_top-18,2026-12-25,arc_top,eco,55.0,0.0,10.9,0,0,,,8ec2281,top on the views of arc_slice-15 with the route's setup margin at 5 ps: routing hold loss 2.2 ps against its margin of 2 ps
arc_top-19,2026-12-25,arc_top,eco,54.5,0.0,11.0,0,0,,,8ec2281,"top on the views of arc_slice-15 with the route's hold margin at 5 ps: final DEF 4e4dc0a275d2, every stage margin covered"
arc_top-20,2026-12-25,arc_top,eco,71.6,0.0,9.2,0,0,,,a4cb924,top on the views of arc_slice-16: final DEF 4bfb00370d65; the tree stage lost 19.7 ps of setup to global routes against no margin
arc_top-21,2026-12-25,arc_top,eco,76.8,0.0,8.5,0,0,,,a4cb924,as arc_top-20 with a tree setup margin of 25 ps: final DEF 762ffd7cf71a; tree setup loss 26.6 ps
arc_top-22,2026-12-25,arc_top,eco,75.3,0.0,6.7,0,0,,,a4cb924,"as arc_top-20 with a tree setup margin of 45 ps: final DEF d18f4a0853e7; tree setup loss 3.9 ps, routing hold loss 6.1 ps against 5 ps"
arc_top-23,2026-12-25,arc_top,eco,77.3,0.0,9.2,0,0,,,5f54e01,"top on the views of arc_slice-16 with 45 ps of tree setup and 10 ps of routing hold margin: final DEF 4edef3bcb28d, 0 router violations, every stage margin covered"
measure-9,2026-12-25,both,measure,22.1,,3.3,,,,394483,c13ab2a,"make -k measure measure-rc measure-correlation MEASURE_STAGE=routed on the final DEFs b07632fa8e7c and 4edef3bcb28d: flat +22.1 ps setup and +3.3 ps FF hold, 844 boundary endpoints met in both modes; SLVT 21.55%; idle 5.2% (estimate); utilization 61.87%; channels 11.952 um; layer RC within 2.2% on every layer; every judged stage margin covered; slack correlation 135 of 500 apart, up to 55.5 ps"
ci-12,2026-12-25,both,ci,,,,,,,,c56545a,"make ci on a clean clone with an empty HOME: 21 of 23 steps passed in 33.4 minutes; cases-check failed, since the sparse bump case was written under Python 3.11 and CI's Python 3.13 breaks a tie between bumps the other way (mended in 827df6d); bench-top failed only on the top's mutant row, under which nothing failed any more (26 of 30 over all modules, 19 of 20 in control), which 619dac8 removes; final DEFs b07632fa8e7c and 4edef3bcb28d as built here"
arc_slice-16,2026-12-25,arc_slice,signoff,17.7,,10.8,0,0,13767,,a4cb924,"whole sign-off run with --record on the final DEF b07632fa8e7c, with the planted faults: SIGNOFF FAIL on faults (9 of 10: backward_bound_skipped failed only the backpressure run, since the limits tiles of 49 or 50 reconstructed points ran as scans), 26 passed, ir among them; mutants 25 of 30 and 17 of 20 and goals (19,094) open; 107.99 mW"
arc_slice-16,2026-12-25,arc_slice,signoff,17.7,,10.8,0,0,13767,,f714835,"whole sign-off run with --record on the final DEF b07632fa8e7c with the limits case of 4289c11: SIGNOFF OPEN with 27 checks passed (faults 10 of 10, ir 0.33% VDD and 0.40% VSS, lines 99.8% and branches 99.6%); mutants 25 of 30 and 17 of 20, a new control survivor the registered own hit of bank 0 stuck at 0; goals open (19,094); 107.99 mW"
ci-13,2026-12-25,both,ci,,,,,,,,619dac8,"make ci on a clean clone with an empty HOME: all 23 steps passed in 33.1 minutes, the top's mutants 26 of 30 and 19 of 20 among them; final DEFs b07632fa8e7c and 4edef3bcb28d and netlists a165f509dd68 and cddad1ad4393 as built here"
top-ir-23,2026-12-25,arc_top,measure-ir,,,,,,,,addb15d,"make measure-ir on the build of arc_top-23 with the power of the top's whole run at f714835 (slices at 108.0 mW): 1.298% VDD at core_clk_sram_5 and 1.456% VSS at the output FIFO's macro against 2.5%, each slice's own share 0.885% and 0.702%; the sign-off's check in that run read 4.2593% and 4.2689%"
arc_top-23,2026-12-25,arc_top,signoff,66.7,,5.4,,0,2869.9,,619dac8,"whole sign-off run with --record on the final DEF 4edef3bcb28d, with the planted faults, each slice at 108.0 mW: SIGNOFF OPEN with 27 checks passed (faults 5 of 5, mutants 26 of 30 and 19 of 20, lines 99.9% and branches 99.7%); ir (4.2593% and 4.2689%, the 'tool:' row), levels (the slice's run OPEN) and goals (19,094) open; 510.98 mW"
ci-14,2026-12-25,both,ci,,,,,,,,e23b7cd,make ci on a clean clone with an empty HOME: all 23 steps passed in 33.0 minutes; final DEFs b07632fa8e7c and 4edef3bcb28d as built here
