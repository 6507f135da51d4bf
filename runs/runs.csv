run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place_01,stitch,,,,0.100,,,,stitching stopped: a synchronizer's second stage has another name
place_02,place,20.0,0.0,18.6,0.100,,6746.2,39371,first full placement of the RTL (LANES 8)
place_03,place,25.6,0.0,18.3,0.100,,6917.9,39725,updated RTL; cell counts for the LANES decision
lanes_4,synth,,,,,,4321,30605,LANES decision: 4-lane synthesis for comparison (runs/lanes.rst)
place_04,place,13.1,0.0,,0.100,,6827.7,40545,"placement guided by the data flow: host column, west and east ends of the band (runs/place_04.rst)"
place_05,place,11.3,0.0,,0.100,,7095.1,42833,row logic of each slice between its spine walls (runs/place_04.rst)
route_01,fill,35.0,0.0,-14.9,0,1,7300.0,44388,hand-built clock tree first routed: insertion 367 ps and skew 95 ps; hold fails at FF (runs/route_01.rst)
route_02,fill,23.5,0.0,-10.3,0,1,7496.6,46611,larger upper-tree buffers and hold repair on the global route; slower (runs/route_01.rst)
route_03,eco,21.8,0.0,7.9,0,2,7497.4,46836,slice regions and routed ECO; a short stopped extraction (runs/route_01.rst)
route_04,fill,17.9,0.0,6.4,0,1,7572.6,47491,wider slice regions; skew 103 ps (runs/route_01.rst)
route_05,fill,13.4,0.0,9.1,0,1,7661.1,48210,taps shared out by weight: skew 60 ps and insertion 358 ps (runs/route_05.rst)
route_06,fill,11.7,0.0,7.3,0,1,7542.8,47527,upper tree back to x16f and x12f; signed off as signoff_01 (runs/route_05.rst)
route_07,fill,12.6,0.0,5.3,0,1,,,no buffer for the free registers: insertion 343 ps (runs/route_05.rst)
route_08,fill,24.5,0.0,9.8,0,1,7615.6,47880,hub as two buffers: insertion 344 ps and skew 67 ps (runs/route_05.rst)
route_09,fill,28.4,0.0,8.8,0,1,7630.3,48490,a buffer on every port: insertion 348 ps and skew 69 ps (runs/signoff_01.rst)
signoff_01,signoff,44.1,0.0,7.3,0,1,7542.8,47527,"whole sign-off of route_06: FAIL on structure, electrical, routing and record (runs/signoff_01.rst)"
route_10,gds,28.4,0.0,8.8,0,1,7630.3,48490,flow of commit 1dd9e11 rebuilt from synthesis: the same figures as route_09 in 8.5 minutes
route_11,gds,28.8,0.0,5.4,0,0,7599.2,47843,control-store halves apart and the clock rule's nets routed first: no router marker and no clock-rule exception (runs/route_11.rst)
signoff_02,signoff,41.5,0.0,8.7,0,1,7630.3,48490,whole sign-off of route_10 with --record: FAIL only on the record's pending row and the router marker that route_11 clears (runs/signoff_02.rst)
route_12,gds,26.8,0.0,7.3,0,0,7682.8,48680,stream ports gated by the synchronized core reset (RTL for review case R20); flow of route_11 rebuilt from synthesis (runs/route_12.rst)
signoff_03,signoff,33.6,0.0,7.1,0,0,7682.8,48680,whole sign-off of route_12 with --record: FAIL only on the record's own pending row (runs/signoff_03.rst)
signoff_04,signoff,33.6,0.0,7.1,0,0,7682.8,48680,"whole sign-off of route_12: SIGNOFF PASS, 29 checks passed (runs/signoff_04.rst)"
route_13,gds,13.2,0.0,5.5,0,0,7506.9,47286,die 283.50 x 226.80 um (1.25:1) with the core unchanged; baseline for the hold buffers: 3420 (runs/route_15.rst)
route_14,gds,44.9,0.0,5.9,0,0,7379.0,44980,SRAMs clocked from their taps and scan chains grouped by clock leaf: 906 hold buffers; logic broken at three chain ends (runs/route_15.rst)
signoff_05,signoff,,,,,,,,whole sign-off of route_14 with --record: stopped after equiv (13 registers differ) and gatesim failed (runs/route_15.rst)
route_15,gds,51.1,0.0,6.1,0,0,7384.2,44874,chain ends kept off cells that drive logic; reorder checks every logic input's driver (runs/route_15.rst)
signoff_06,signoff,70.6,0.0,7.9,0,0,7384.2,44874,"whole sign-off of route_15 with --record: SIGNOFF PASS, 28 checks passed (runs/signoff_06.rst)"
release_1.0,signoff,70.6,0.0,7.9,0,0,7384.2,44874,"make signoff and make handoff from a clean checkout of aa30555: route_15 rebuilt exactly, SIGNOFF PASS with record 16 of 16, all project and hand-off checks pass (runs/release_1.0.rst)"
eco_01,route,,,,,,,,release 1.1 ECO trials of the first patch on route_15 (read multiplexer rebuilt): 398 gates copied; the route of the touched nets left 91 to 602 markers (runs/eco_01.rst)
signoff_07,signoff,70.6,0.0,7.9,0,0,7384.2,44874,route_15 rebuilt in an empty build folder (same final.def) and signed off again with the lock judged: SIGNOFF PASS 29 passed (runs/signoff_07.rst)
eco_02,gds,22.8,0.0,6.9,,0,7422.0,45138,release 1.1 ECO of the second patch on route_15: 202 gates and 49 flops added; route of the touched nets left 57 markers so the whole design was routed again in detail; repair added 45 cells after the fill was taken out (runs/eco_02.rst)
signoff_08,signoff,33.9,0.0,6.7,,0,7422.0,45138,whole sign-off of eco_02 with --record: SIGNOFF FAIL on goals (nets rerouted 34117 of at most 1100); every other check and the own checks pass (runs/signoff_08.rst)
eco_03,gds,14.2,0.0,6.5,,0,7419.3,45111,release 1.1 ECO with the new cells placed by a star model of their wire length: route of the touched nets left 1 marker and the clear stage mended it; repair added 18 cells; rebuilt alike (runs/eco_03.rst)
signoff_09,signoff,30.4,0.0,5.0,,0,7419.3,45111,whole sign-off of eco_03 with --record: SIGNOFF OPEN 28 passed; goals open on nets rerouted (3101 of at most 1100); own checks pass (runs/signoff_09.rst)
eco_04a,route,,,,,1,,,trial on eco_03: untouched nets set dont_touch through the route; 2765 nets of release 1.0 changed (runs/eco_04.rst)
eco_04b,route,,,,,2,,,trial on eco_03: untouched nets routed as first nets; 1785 nets of release 1.0 changed (runs/eco_04.rst)
eco_04c,route,,,,,57,,,trial on eco_03: detailed route stopped after its first iteration; 2026 nets of release 1.0 changed (runs/eco_04.rst)
eco_04d,route,,,,,4,,,trial on eco_03: nets that only gained pins keep their wires; 2471 nets of release 1.0 changed (runs/eco_04.rst)
eco_04e,route,,,,,2,,,trial on eco_03: eco_04d with first nets; 2057 nets of release 1.0 changed (runs/eco_04.rst)
eco_04f,route,,,,,4,,,trial: scan hops chosen by wire cost and eco_04d; 2359 nets of release 1.0 changed (runs/eco_04.rst)
eco_04g,route,,,,,3136,,,trial: eco_04f with moved nets given back their wires; diverged and stopped in its second round (runs/eco_04.rst)
eco_04h,route,,,,,83,,,trial on eco_03: new cells kept out of the band x 64 to 96 um; 3150 nets of release 1.0 changed (runs/eco_04.rst)
release_1.1,signoff,30.4,0.0,5.0,,0,7419.3,45111,make signoff and make handoff from a clean checkout of 3f8f297 with the lock beside it: SIGNOFF PASS rawang_dsp and SIGNOFF OPEN rawang_dsp-eco on nets rerouted (3101 of at most 1100); layouts rebuilt as the same files; own and hand-off checks pass (runs/release_1.1.rst)
eco_05,gds,14.5,0.0,7.2,,0,7419.9,45118,release 1.2 ECO on eco_03: point search of 44 points and 53 copied cells (second search after an equivalence counterexample); route of 135 touched nets left 3 markers and the clear stage mended them; repair added 3 cells; 1534 nets rerouted against the bound of 1124 (runs/eco_05.rst)
eco_06,route,,,,,233,,,"trial on eco_05: untouched nets near the touched ones held as obstructions; 11 pins without access, then with nets beside new cells free 233 violations and the router stalled in its rule check; stopped (runs/eco_06.rst)"
eco_07,gds,11.1,0.0,6.5,,0,7419.9,45118,release 1.2 ECO as eco_05 with the point search made deterministic: same edit size; 3 markers after the route cleared in two rounds; repair added 3 cells; 1665 nets rerouted against the bound of 1124 (runs/eco_07.rst)
release_1.2a,signoff,,,,,0,,,make signoff from a clean checkout of cd54222 with the lock beside it: 1.0 and 1.1 rebuilt as the same files; SIGNOFF PASS rawang_dsp and SIGNOFF OPEN rawang_dsp-eco on its pending goal; 1.2 not rebuilt alike (point search order) and its sign-off stopped; 3 h 06 min (runs/release_1.2.rst)
signoff_10,signoff,31.4,0.0,5.0,,0,7419.9,45118,whole sign-off of eco_07 with --record: SIGNOFF OPEN 28 passed; goals open on nets rerouted (1665 of at most 1124); own checks pass (runs/signoff_10.rst)
eco_08,gds,15.5,0.0,6.8,,0,7420.1,45120,"release 1.2 ECO as eco_07 with a new route stage: touched nets routed in a scratch design with every other net held as special wiring (113 nets freed over new pins, 19 with stubs, 94 near 2 markers) and spliced back with a word-for-word check; 0 markers; repair added 5 cells; 489 nets rerouted against the bound of 1124 (runs/eco_08.rst)"
signoff_11,signoff,31.0,0.0,5.4,,,7420.1,45120,whole sign-off of eco_08 with --record in the working tree; cut off by the machine's shutdown about 54 minutes in with the checks that had ended passing; figures recorded; no verdict (runs/signoff_11.rst)
release_1.2b,signoff,31.0,0.0,5.4,,0,7420.1,45120,make signoff and make handoff from a clean checkout of df2bd95 with the lock beside it: all three layouts rebuilt as the same files; SIGNOFF PASS rawang_dsp-eco12 (nets rerouted 489 of at most 1124) and rawang_dsp; SIGNOFF OPEN rawang_dsp-eco on its pending goal; own and hand-off checks pass; 2 h 12 min (runs/release_1.2.rst)
g1000_00,groute,-72.5,-4381.7,,,,,,failed trial: the 1 GHz build passed release 1.0's RTL to synthesis through an exported file list; placed at -108.1 ps (runs/g1000_01.rst)
g1000_01,groute,-57.0,-761.3,6.0,0,,7402.5,44676,trial: release 1.2's RTL at 1.000 ns with release 1.0's flow; product sum -57.0 ps and m_axis_tready -24.5 ps at global route; skew with SRAM pins 81.1 ps (runs/g1000_01.rst)
g1000_02,groute,-101.8,,,,,,,2.0 RTL with S1 to S6 and a one-hot register read; placed +17.1 ps; register read -101.8 ps at global route (rewrite dropped); stopped in detailed route (runs/g1000_02.rst)
g1000_03a,groute,0.7,0.0,7.4,0,,7803.6,49581,2.0 RTL with release 1.2's register read and setup repair at global route; every func class met (worst +12.4 ps); skew 73.4 ps; latest register 351.1 ps (runs/g1000_02.rst)
g1000_03b,groute,7.1,0.0,8.5,0,,7719.7,48239,as g1000_03a with release 1.2's row address text; placed -61.7 ps; skew 85.4 ps and latest register 365.4 ps at global route (runs/g1000_02.rst)
g1000_04,gds,6.3,0.0,7.4,0,0,7780.8,48879,"2.0 layout with release 1.0's pins copied: every func class met on extracted wires (worst +11.5 ps row address, +13.8 ps product sum); skew 67.1 ps with SRAM pins; latest sink 337.7 ps; 0 router markers (runs/g1000_04.rst)"
signoff_12,signoff,20.7,0.0,6.7,,0,7780.8,48879,first whole sign-off of release 2.0 on g1000_04 with --record: SIGNOFF PASS rawang_dsp_g1000 28 passed; own checks pass after two fixes to the checks themselves (runs/signoff_12.rst)
g1000_04r,gds,,,,,0,,,g1000_04 rebuilt by make g1000-flow-gds from a clean clone of 2f3c18b with empty HOME in 34 min: final.def and final.gds the same files (runs/g1000_04.rst)
release_2.0,signoff,20.7,0.0,6.7,0,0,7780.8,48879,"make signoff and make handoff from a clean checkout of b483695: the layouts of 1.0, 1.1, 1.2 and 2.0 rebuilt as the recorded files; SIGNOFF PASS rawang_dsp_g1000 29 passed with record, 1.2 and 1.0 PASS, 1.1 OPEN on its pending goal as recorded; every own and hand-off check passes; 2 h 52 min and 26 min (runs/release_2.0.rst)"
g900_01,gds,12.0,0.0,8.4,0,0,7437.5,45222,"release 1.3 layout from its RTL with release 1.0's pins, beside g1000_05: flow setup +12.0 ps on extracted wires (perf_count carry), skew 75.5 ps with SRAM pins, latest sink 337.2 ps, 0 router markers (runs/g900_01.rst)"
g1000_05,gds,-40.2,,8.9,0,0,7793.3,49500,"release 2.1 layout: flow WNS from scan_en into hclk registers, no sign-off mode; worst func class product sum -2.3 ps in the flow's timing, +12.9 ps in sign-off; latest sink 345.6 ps (runs/g1000_05.rst)"
signoff_13,signoff,12.9,0.0,8.6,,0,,,"first whole sign-offs of releases 1.3 and 2.1 with --record: SIGNOFF PASS rawang_dsp_g900 (setup +20.7 ps) and rawang_dsp_g1000 (setup +12.9 ps), 28 passed each; own checks pass; 40 min with both layouts (runs/signoff_13.rst)"
release_1.3_2.1,signoff,12.9,0.0,8.6,0,0,,,"make signoff and make handoff from a clean checkout of 648cf10: both layouts rebuilt as the recorded files; SIGNOFF PASS rawang_dsp_g900 and rawang_dsp_g1000, 29 passed each with record; every own and hand-off check passes; 44 min and 22 min beside it (runs/release_1.3_2.1.rst)"
g900_02,gds,12.5,0.0,7.9,0,0,7453.8,45127,"release 1.4 layout: host gates moved into the host column after global placement; route clean; sign-off setup +53.9 ps, hold +7.8 ps (runs/g900_02.rst)"
g1000_06,gds,13.6,0.0,6.5,0,0,7842.8,49468,"release 2.2 layout: host gates in the host region; route clean; ECO rerouted one upper clock net on M5-M7; sign-off setup +28.7 ps, hold +8.8 ps (runs/g1000_06.rst)"
signoff_14,signoff,28.7,0.0,7.8,,0,,,"first whole sign-offs of releases 1.4 and 2.2 with --record in a clean clone: SIGNOFF PASS rawang_dsp_g900 and rawang_dsp_g1000, 28 passed each; 2.2's clock-layer rule check failed once and passed after the ECO fix; hand-off checks pass (runs/signoff_14.rst)"
