run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place_01,global placement,,,,,,,"fences failed: lane 1 spread over its bounding box, GPL-0301, DPL-0017"
place_02,detailed placement,0.044,0.000,-0.017,0.207,,7290,"no scan, ideal clocks, lanes 48.1% and 48.1%"
place_02,clock tree,0.024,0.000,0.018,,,7935,"4298 hold buffers, setup skew 174 ps"
place_03,detailed placement,0.067,0.000,-0.012,0.202,,7966,"16 scan chains, ideal clocks, lanes 52.5% and 52.5%"
place_03,clock tree,0.020,0.000,-0.026,,,9145,"11579 hold buffers, hold TNS -0.19 ns, setup skew 222 ps"
synth_01,synthesis,,,,,,7300,"57,558 cells with the 6 macros, LANES = 2, SLVT 34.6%"
full_01,global placement,,,,,,,"diverged (GPL-0305) once scan_en was tied to all 8,626 SE pins before placement"
full_02,detailed placement,-0.044,-2.951,,,,8444,"scan flops stitched in 16 chains of 539 and 540, lanes 52.5% and 52.5%"
full_02,clock tree,-0.001,-0.001,-0.026,,,,"11,579 hold buffers, most on chain links"
full_02,global route,0.002,0.000,0.014,0,,9090,"no overflow, 70,087 cells, SLVT 23.0%"
full_02,detailed route,,,,,0,,"29,561 markers at the first pass to 0 after six passes, 1 h 42 min at 8 threads, 24.8 GB"
full_02,sign-off,-0.054,-0.205,0.006,,0,9090,"SIGNOFF FAIL: slew on 73 D pins, 4 scan inputs without port buffer, clock slew 125 ps at TT; IR 1.55% VDD, 2.68% VSS"
full_03,clock tree (margin 20),0.000,0.000,0.016,,,8832,"run 03a: register skew 27.0 ps at SS, 7,780 hold buffers, 6,094 of them on scan inputs"
full_03,clock tree,0.000,0.000,0.003,,,8360,"register skew 26.9 ps at SS and 34.9 ps at FF, 1,304 hold buffers, 59,431 cells"
full_03,global route,0.006,0.000,0.008,0,,,"no overflow, 23.69% of the resources, 115 hold buffers"
full_03,detailed route,,,,,0,,"29,909 markers at the first pass to 0 after eight passes, 1 h 39 min at 8 threads, 24.4 GB"
full_03,ECO,-0.024,-0.065,-0.007,,,,"stopped: its detailed route reached 1.9 million markers at 80% of the first pass"
full_03,sign-off,-0.024,-0.065,-0.001,,0,8377,"SIGNOFF FAIL: 4 chains broken by the restitch, slew on 81 pins, clock slew 92.6 ps at TT; skew 81.7 ps, IR 1.56% VDD, 2.69% VSS"
full_04,clock tree,,,,,,,"register skew 25.1 ps at SS on placement parasitics, 1,612 hold buffers, chain heads kept"
full_04,global route,0.031,0.000,0.010,0,,,"no overflow, 23.87% of the resources, 145 hold buffers"
full_04,detailed route,,,,,0,,"29,723 markers at the first pass to 0"
full_04,sign-off,0.012,0.000,-0.004,,0,8414,"SIGNOFF FAIL: hold -3.9 ps on 2 scan inputs, 2 port buffers, clock slew 96 ps at TT, port skew 59.4 ps; IR 1.69% VDD, 2.68% VSS"
eco_empty_04,ECO without edits,0.012,0.000,-0.004,,0,,"run 04's routed database: no guide moved, detailed route 29,723 to 0 markers as in the route stage, 1 h 38 min at 8 threads; stopped on its last report line"
grt_04,global route,0.026,0.000,-0.005,,,,"run 04's global route measured and padded again: leaf-group spread 80 to 52 ps, pin skew 81 to 72 ps, worst clock-pin slew 114 ps at SS; 110 clock stages, 580 scan hold buffers"
full_06,placement,0.069,0.000,,,,,"64 registers cloned into 140 copies, 211 buffers dissolved; chains of 547 and 548"
full_06,clock tree,0.000,0.000,0.003,,,,"272 leaf buffers centred, skew 24.9 ps at SS after 205 stages, 1,652 hold buffers, 11 port buffers added, 613 trunk nets 2W2S"
full_06,global route,0.025,0.000,0.007,0,,,"no overflow; clock pin skew 159 ps and slew 335 ps at SS from leaves round the lane store; 45 clock stages, 528 scan hold buffers"
full_06,detailed route,,,,,2789,,"stopped after pass 5: 2,733 RECTONLY markers on M5 from the double-width trunk rule"
full_07,clock tree,0.000,0.000,0.003,,,,"22 straddling leaves split, 267 leaf buffers centred, skew 24.9 ps at SS after 225 stages, 1,669 hold buffers, 633 trunk nets 2S"
full_07,global route (padding),-0.004,,-0.006,,,,"padding at global route took pin skew 51.4 to 76.3 ps; stopped and rerun without it"
full_07,global route,0.030,0.000,0.010,0,,,"pin skew 51.4 ps and worst clock-pin slew 65.6 ps at SS on global-route parasitics; 542 scan hold buffers"
full_07,detailed route,,,,,0,,"29,607 markers at the first pass to 0 after six passes, 1 h 05 min at 14 threads, 26.2 GB"
full_07,ECO,0.0125,0.000,0.0048,,,,"3 slew misses in repair_design on wire load models (EST-0027; the extraction had none), 2 buffers added; its whole-design detailed route stopped for time"
full_07,sign-off,0.0125,0.000,0.0048,,0,8526,"SIGNOFF PASS from the route stage's database: clock slew 26.8 ps at TT, port skew 29.6 ps, register skew 57.5 ps, IR 1.60% VDD, 2.71% VSS, 71.9 mW"
full_08,make signoff,0.0125,0.000,0.0048,,16670,8526,"first make signoff to its end (140 min, commit 15fb49b): SIGNOFF FAIL in routing, drc and lvs, since the ECO wrote its session database after extraction had ordered the wires (patches and 4 M2 end extensions lost); own checks pass"
full_09,make signoff,0.0125,0.000,0.0048,,0,8526,"release 1.0: one make signoff from a clean checkout of 1dcc4e9 to its end in 140 min, ECO handed on the route stage database; SIGNOFF PASS (28), own checks pass; signoff run --release SIGNOFF PASS (29, record included)"
full_10,make signoff,0.0125,0.000,0.0048,,0,8526,"release 1.0 rebuilt from a clean checkout of e14c02f into an empty build folder in 121 min; SIGNOFF PASS (28), own checks pass; final netlist equal to run 09's; the start database of ECO 1"
eco1_01,eco1 sign-off,0.0125,0.000,0.0048,,2,8532,"ECO 1 on run 09's database, other nets held as special wires: 70 cells added, 172 nets rerouted, route 290 s, 0 router markers; SIGNOFF FAIL in routing (11 corner-spacing violations) and drc (2 M3.S.6 markers)"
eco1_02,eco1 sign-off,0.0125,0.000,0.0048,,0,8532,"ECO 1 on run 10's database, 866 nets near the patch left regular: route 1,166 s, 0 router markers, 223 nets rerouted; SIGNOFF FAIL in routing (8 corner-spacing and end-of-line violations) and goals (nets_rerouted over the bound of 200 then set)"
full_11,make signoff,0.0125,0.000,0.0048,,0,8532,"release 1.1 run from a clean checkout of 0af58b3 on run 10's build: release 1.0 SIGNOFF PASS (28); ECO 1 with a whole-die route of 51 min, 70 cells added, 609 nets rerouted, SIGNOFF FAIL only in rebuilt (FF view from eco1_02); both sets of own checks pass"
place_12,global route,0.0306,0.000,0.0082,0,,8703,"spare trial on run 10's synthesis: 56 groups, 728 cells, 99.6 um2; setup at placement 68.92 ps (68.95 without spares), at global route 30.56 ps (30.49); groups overhung the keep-out at global placement until legalized, fixed by clamping before the release run"
full_12,make signoff,0.0088,0.000,0.0040,,0,8619,"release 1.2: one make signoff from a clean checkout of bd6549c into an empty build folder, 256 min: base with 56 spare groups (728 cells) SIGNOFF FAIL only in rebuilt (release 1.0 views), ECO stage repaired setup -5.8 ps to +8.8 ps; ECO 1 SIGNOFF FAIL only in rebuilt (release 1.1 views), 70 cells added, 139 nets rerouted, route 43 min; all own checks pass, spare-check included; its views committed in 9d4e923 and abd8e29, whose sign-off on this build passed"
eco2_01,make signoff,0.0088,0.000,0.0040,,0,8625,"ECO 2 trial on run 12's build: 8 spare gates of groups g51 and g46 reconnected, 0 cells added, removed, resized or moved, 19 nets rerouted, whole-die route 41 and 42.5 min (byte-identical databases), changed pins at least +439.3 ps setup SS and +36.9 ps hold FF; make signoff kept the base and ECO 1 stages: base PASS (28), ECO 1 PASS (30, run again after its sign-off was stopped for memory), ECO 2 FAIL only in rebuilt (views not yet committed); all own checks pass on the three databases"
full_13,make signoff,0.0088,0.000,0.0040,,0,8625,"release 1.3: one make signoff from a clean checkout of fe2964f into an empty build folder, 259.7 min: base SIGNOFF PASS (28), ECO 1 SIGNOFF PASS (29), ECO 2 SIGNOFF PASS (29; 0 cells added, removed, resized or moved, 19 nets rerouted, route 42 min), rebuilt 3 of 3 in each; all own checks pass on the three databases; --release PASS on all three (29, 30, 30)"
full_14,make signoff,0.0088,0.000,0.0040,,0,8625,"release 1.4: same databases built again, SS views with the extracted parasitics; part 1 make signoff of cf3a30c into an empty build folder (base FAIL only in rebuilt on release 1.3's SS view, stopped after ECO 2's final database and views), part 2 make signoff of 051c556 on that build, 36.7 min: base SIGNOFF PASS (28), ECO 1 (29), ECO 2 (29), rebuilt 3 of 3 each; all own checks pass; SLVT 26.29% / 26.26% / 26.26%; lib-spef-check fails release 1.3's SS views 87 of 87 and passes the new ones"
