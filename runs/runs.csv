date,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,cells,notes
2026-12-22,synth_base,synth,-441.7,-198641,,,,10143.6,,98368,stock script (dc2 and dch with &nf -D 943); zero-wire SS timing; worst is the lane read-add-write loop into the accumulator banks
2026-12-22,synth_d600,synth,-441.7,-198641,,,,10143.6,,98368,same with -D 600; netlist identical because ABC already maps for its best delay (1081 ps by its own model)
2026-12-22,synth_cone,synth,-447.4,-212217,,,,10147.4,,98263,macro output cone mapped apart at -D 420; cone's own deep paths set its target so the lane adder stays a chain
2026-12-22,synth_loop,synth,-274.6,-151791,,,,10166.2,,98489,bank read-to-write loop (2488 gates) mapped apart; loop -193 ps and still a carry chain of OAI311/AOI311
2026-12-22,synth_hier,synth,-441.7,-198641,,,,10143.6,,98368,synth without -flatten; netlist identical since the design reaches ABC flat
2026-12-22,synth_loopkeep,synth,-274.6,-129756,,,,10183.3,,98667,loop mapped without dc2 and dch restructuring; loop +110.6 ps
2026-12-22,synth_allkeep,synth,-176.8,-39835,,,,11020.0,,104860,whole design mapped without restructuring; adders and carry-save trees keep their prefix structure; adopted
2026-12-22,place_run1,place (no database),-210.2,-117580,,0.0997,,19162,46,105310,RTL at start; no-restructuring ABC; timing-driven GPL -509.9 ps; repair_timing -repair_tns 20 reached -210.2 ps with 1115 failing endpoints on the FIFO lookup; SLVT 3.5%; a report option error stopped the script before write_db
2026-12-22,place_ci1,place,-139.8,-5979,,0.0997,,19010,45.0,103087,"RTL of 22:50 (lane add split and registered); ci-flow first pass; GPL -441.1 ps; repair_timing -repair_tns 20 left 139 failing endpoints, all tx_beat_valid_reg to u_canceller.fifo.match_est; SLVT 3.4%; make check passed; area includes 6764 um2 of macros"
2026-12-22,place_tns100,place,-139.8,-5979,,0.0997,,19010,45.0,103087,same inputs as place_ci1 with repair_timing -repair_tns 100; identical result (18.5 min); the misses are logic depth in the FIFO lookup
2026-12-22,synth_ci2,synth,-178.2,-9554,,,,11288.6,,107650,RTL of 23:22; no-restructuring script; zero-wire SS; FIFO lookup -82.7 ps through a linear chain of four OR5x1
2026-12-22,synth_balance,synth,-193.9,-5941,,,,11179.8,,106137,same RTL with balance before &nf; FIFO lookup +97.9 ps; worst now the solver (-193.9 ps) and the canceller basis (-61.8 ps); adopted
2026-12-22,place_ci2,place,-168.2,-17469,,0.0997,,19033,45.1,103347,"RTL of 23:22 (regs.sv changed, so ci-flow rebuilt every stage); no-restructuring script without balance; 426 failing endpoints before repair; worst ten all tx_beat_valid_reg to u_canceller.fifo.match_est; SLVT 2.7%; make check passed; signoff --early FAIL in sdc (no port budget for scan ports in func and for every port in shift)"
2026-12-22,place_balance,place,-37.7,-1607,,0.0997,,18911,45.1,101660,"RTL of 23:31 (same as place_ci2); balanced ABC mapping; GPL -244.2 ps; repair_timing -29.8 ps, legalised -37.7 ps; 108 endpoints fail; SLVT 2.0%; make check passed; meets the -47 ps target; area includes 6764 um2 of macros"
2026-12-22,grt_place_trial,global route (placed database),,,,0,,24686,53,155676,earlier two-lane placement; global route only on M2-M7 with adjustments 0.5/0.4/0.15; zero overflow after 2 extra iterations in 129 s; runs/cts_route_trial.rst
2026-12-22,cts_trial,cts,-674.0,-1155370,-95.6,,,25354,54,161195,earlier two-lane placement; SS setup and FF hold after repair (setup on worst endpoint only); clk skew 90.3 ps SS; port banks up to +62.7 ps (65 outside 30 ps); macros 83 to 168 ps late; 4418 hold buffers; 34 min; runs/cts_route_trial.rst
2026-12-22,grt_trial,global route,-769.1,-1527376,-48.0,0,,,,,earlier two-lane placement after cts_trial; before global-route repair; zero overflow in 52 s; 1169593 um; repair and detailed route left running; runs/cts_route_trial.rst
2026-12-23,place_head,place,-11.8,-88.4,,,,18915,45.1,101636,"make ci in a clean clone at commit 2680f1c (receive count enable registered); GPL -259.8 ps; repair_timing -8.6 ps with 13 failing endpoints, legalised -11.8 ps; SLVT 1.8%; make check passed; signoff --early failed sdc only for want of the scan and shift port budgets; with them added it passes (lock N/A in the clone, placement, constrained, exceptions, sdc)"
2026-12-23,cts_probe,cts (tree only),-87.9,-2803,-69.9,,,19067,45,,"placement of place_head; stock macro tree, macro pins left on clk; tree only, no repair; macros -27.5 to +13.9 ps from the register mean; port registers +2.5 to +19.6 ps; 3 min on 8 threads; runs/cts_macro_tree.rst"
2026-12-23,cts_head,cts,-2.7,-16.8,0.0,,,19305,46,104725,"make cts on the placement of place_head; skew 79.9 ps SS; 2300 hold buffers; SLVT 2.2%; area includes 6764 um2 of macros; runs/cts_macro_tree.rst"
2026-12-23,full_head (route),route,-19.2,-262.6,-6.8,0,0,,46,,"make signoff in a clean clone of 3a78c9d; global-route estimate after its repair; detailed route clean after 5 iterations in 107 min on 8 threads; 592315 um, 1060354 vias; runs/route_head.rst"
2026-12-23,full_head,signoff,3.6,0,-21.3,0,29,12395,46.1,104949,"signoff run on the final database, extracted; SIGNOFF FAIL, 22 checks pass; failed ir (5.30%), drc (29 V1.S.3), slack (hold -21.3 ps scan_in[6]), electrical (slew 0.511 ns, 148 pins), record; goals open; area without macros; runs/signoff_full_head.rst"
2026-12-23,pdn_ir,place,-6.5,-79.3,,,,18899,53,,"make place on the 158.1 x 237.1 um die with the new grid (M6 2.7 um, M7 10.8 um, M5 2.7 um over macros, channel straps, rail via landings); placement identical to the old grid; static IR estimate 1.98% VDD, 2.12% VSS against 5.24% and 5.54% on the old grid; area includes macros; runs/pdn_ir.rst"
2026-12-23,closure_1 (place),place,-7.5,-60.8,,,,18881,53,,"make eco from the supply grid stage on fdbc11a, frozen outline 158.1 x 237.1 um, fanout limit 32; area includes macros; runs/closure_1.rst"
2026-12-23,closure_1 (cts),cts,-12.7,-143.7,0.0,,,19332,54,,"BUFx12 leaves, 9 buffers upsized above late port registers (3.9 to 28.7 ps from mean at SS); 2521 hold buffers; insertion 458.3 ps, skew 79.1 ps SS estimate; runs/cts_insertion.rst"
2026-12-23,closure_1 (route),route,-21.1,-307.7,0.0,0,0,19358,54,,"global-route estimate after repair; detailed route clean in 6 iterations, 81.6 min on 11 threads, peak 26.5 GB; 589298 um, 1079657 vias"
2026-12-23,closure_1 (eco),eco,0.0,0,0.0,,,,,,"6_eco: SS start -8.7 ps setup, 6 slew pins; 18 cells changed, 38 nets; its detailed route had 1.9 million violations in iteration 0 and was stopped"
2026-12-23,closure_1_route,signoff,-8.7,-40.7,0.0,0,0,,54.1,105532,"signoff on closure_1 finished straight from detailed routing; fails slack (setup -8.7 ps func SS, 11 endpoints) and electrical (6 slew pins of one net, 0.419 ns); ir 2.62%/2.35%, drc, routing, clocks, lvs, gatesim pass; runs/closure_1.rst"
2026-12-23,e0,route,-21.1,-307.7,0.0,0,,19358,54,,"global route and repair of closure_1's route stage from the same tree, no detailed route; register read paths -2.0 ps; runs/closure_2.rst"
2026-12-23,e1,route,-16.6,-215.5,0.0,0,,19370,54,,"as e0 with a 10 ps setup margin in two rounds, slew and capacitance margins 20% and 10%; register read paths +12.9 ps; runs/closure_2.rst"
2026-12-23,e2,route,-15.2,-269.2,0.0,0,,19376,54,,"as e1 with a 20 ps setup margin; adopted in the route stage; runs/closure_2.rst"
2026-12-23,closure_2 (route),route,-15.2,-269.2,0.0,0,0,19376,54,,"make signoff in a clean clone of 6c92800; global-route estimate after repair; detailed route clean in 6 iterations, 34 min on 10 threads, peak 26.0 GB; 592434 um, 1080667 vias"
2026-12-23,closure_2,signoff,1.9,0,-9.5,0,0,12450,54.1,105693,"SIGNOFF FAIL: slack (hold FF -9.5 ps, one scan input, both modes) and electrical (one slew pin 0.3287 ns); 25 checks pass; own checks pass; lock not compared (clone outside the project folder); runs/closure_2.rst"
2026-12-23,kit_eco (repair),eco,-64.8,-1645.4,-2.7,0,,,64.95,121127,"kit-update ECO on closure_2's routed database: 76,348 barred cells replaced, none left; global-route estimate at the updated RC after repair at SS, FF and TT (func SS setup, func FF hold); base extracted +1.9 ps at the platform's rules and -7.9 ps at the updated ones; detailed route not run; runs/eco.rst"
2026-12-23,closure_3 (eco),eco,0.0,0,0.0,0,0,,54.2,,"stage 6_eco in a clean clone of 22f26c5 on closure_2's route: SS 6 slew buffers and 17 endpoints to the 10 ps margin, FF 176 hold buffers, TT none; new global route and detailed route of every signal net, clean in 5 iterations, 40 min on 10 threads, peak 25.0 GB; 589742 um, 1081229 vias; runs/closure_3.rst"
2026-12-23,closure_3,signoff,-23.4,-204.2,8.6,0,0,,54.2,105875,"SIGNOFF FAIL: slack open (setup -23.4 ps func SS, rx_tvalid through a hold buffer added at FF, 21 endpoints) and electrical (stale pending row); hold, slew, ir, drc, clocks and 26 checks pass; lock compared; runs/closure_3.rst"
2026-12-23,closure_4 (eco),eco,0.0,0,0.0,0,0,,54.2,,"stage 6_eco in a clean clone of bf1d536 on closure_2's route, FF session with the slow corner loaded: SS 6 slew buffers and 17 endpoints to the margin, FF 342 hold buffers, TT none; every signal net rerouted, clean in 5 iterations, 38 min on 10 threads, peak 24.7 GB; 589774 um, 1082296 vias; runs/closure_4.rst"
2026-12-23,closure_4,signoff,-11.8,-124.5,4.6,0,0,12485,54.2,106041,"SIGNOFF FAIL, 27 checks pass: slack (setup -11.8 ps func SS, 17 solver registers from u_acc_bank_p1_s1_b); hold, electrical, ir 2.62%, drc, clocks, lock, mutants 86.7%/90% pass; own checks pass; recorded runs/signoff.csv; runs/closure_4.rst"
2026-12-23,kit_eco_c3 (repair),eco,-68.8,-1881.2,-1.0,0,,,64.99,121316,"make kit-eco on closure_3's 6_eco.odb in a clean clone of 455ed06: 0 barred left, global-route estimate at the updated RC after the SS, FF and TT repairs; detailed route not finished at landing; runs/eco.rst"
2026-12-23,c5 (cts),cts,-12.7,-143.7,0.0,,,19332,54,,"make route in a clean clone of 1ec19aa from an empty folder; same tree as closure_4; worst path u_acc_bank_p1_s1_b rclk to u_solver.word[31]_reg; trials of a BUFx2 or BUFx4 ahead of the word registers' clock pins read +11.5 and +15.7 ps on the word registers; route stopped in its first detailed-route iteration; runs/closure_5.rst"
2026-12-24,closure_5 (cts),cts,-9.0,-33.1,0.0,,,,54,,"tree stage of 52188b6 on c5's placement: five BUFx4 ahead of the 33 word registers' clock pins; 2536 hold buffers; insertion 458.4 ps, skew 79.1 ps SS estimate; runs/closure_5.rst"
2026-12-24,closure_5 (route),route,10.6,0,0.0,0,0,19380,54,,"global-route repair met at both corners (127 hold buffers); detailed route clean after 5 iterations, 91 min on 8 threads of which about 20 paused, peak 25.5 GB; 589805 um, 1081557 vias; SS setup on the flow's extraction +10.6 ps (u_solver.word[21]_reg)"
2026-12-24,kit_eco_c6grt (repair),eco,20.4,0,1.2,,,,65.93,123441,"second kit-update ECO attempt (h_kit2 scripts: replacement by slack, skew buffer at the word registers, repair rounds after legalisation) on closure_5's 6_grt.odb, not its final base; every mode and corner met at the global-route estimate at the updated RC; no detailed route or signoff; runs/eco.rst"
2026-12-24,closure_5,signoff,1.7,0,3.8,0,0,12491.9,54.2,106190,"SIGNOFF PASS thornback, 28 checks pass in both modes at every corner; worst setup rx_tdata[59] at SS; 6_eco: 4 SS cells, 369 FF hold buffers, 740 nets routed globally by increments, every net routed again on kept guides, clean after 5 iterations in 93 min; recorded runs/signoff.csv; runs/closure_5.rst"
2026-12-24,kit_eco_c5 (route),eco,12.1,0,-8.5,0,0,,66.0,123821,"kit-update ECO of record on closure_5's 6_eco.odb in clone c6 at 05e3106: 7057 replacements by slack, 5 skew buffers, SS/FF/TT repair at the global-route estimate met except SS -1.0 ps; detailed route clean in 93 min on 11 threads, peak 27.6 GB; on the routed wires at the updated rules 45 FF and 12 TT hold misses and 7 SS slew pins; signoff thornback_eco FAIL on slack and electrical only"
2026-12-24,kit_eco_c5,signoff,12.1,0,2.2,0,0,16699.7,66.0,123823,"SIGNOFF PASS thornback_eco, 30 checks pass in both modes at every corner on the updated kit; stage 3_swap (6d5a038) on the routed successor: 3 SLVT drivers for slew, 154 RVT cells on hold paths, no wire changed; make kit-eco-check and scan shift pass; recorded runs/signoff.csv (thornback_eco rows); runs/eco.rst"
2026-12-24,closure_6,route,,,,,,,,,"clean-checkout make signoff of 05e3106 from an empty folder; placement differs from c5 by one mirrored cell (DPL-0020); route stage's detailed route killed by the out-of-memory killer at about 08:00 with the successor's sign-off running beside it; restarted at 6d5a038 and killed again at about 09:48 in the third iteration beside signoff --release; no result; runs/closure_6.rst"
2026-12-24,closure_6,signoff,1.7,0,3.8,0,0,12491.9,54.2,106190,"clean-checkout make signoff resumed in clone r6 at 370b8de (no base stamp changed since 05e3106): route stage 85.8 min DR on 8 threads, 6_eco DR 83.3 min; SIGNOFF PASS thornback, 28 checks; targets, scan shift and four-state pass; final DEF the same file as closure_5's, runs/signoff.csv rewritten unchanged; successor build under way at the record; runs/closure_6.rst"
2026-12-24,kit_eco_r6 (route),eco,,,,0,0,,66.0,,"successor of the clean-checkout make signoff in clone r6 (370b8de, no stage stamp changed since 05e3106), built from closure_6's 6_eco.odb; remap and repair beside the base's sign-off; detailed route clean in 75.4 min on 11 threads, peak 27.4 GB, kit_eco_c5's violation count at every iteration; runs/eco.rst"
2026-12-24,closure_6 (bb48e0e),signoff,1.7,0,3.8,0,0,12491.9,54.2,106190,"make signoff SIGNOFF_ARGS=--record at bb48e0e in clone r6, no stage stamp changed: SIGNOFF PASS thornback, 28 checks, 1,594 s; targets, scan shift and four-state pass; runs/signoff.csv unchanged; runs/closure_6.rst"
2026-12-24,kit_eco_r6,signoff,12.1,0,2.2,0,0,16699.7,66.0,123823,"same make signoff at bb48e0e: successor swap stage (SS setup walk 0 endpoints under 10 ps, 3 SLVT slew swaps, 154 cells to RVT for FF hold), SIGNOFF PASS thornback_eco, 30 checks, 1,981 s; make kit-eco-check passes; final DEF the same file as kit_eco_c5's; runs/signoff.csv unchanged; runs/eco.rst"
2026-12-24,release_1_0,signoff,1.7,0,3.8,0,0,12491.9,54.2,106190,"make signoff SIGNOFF_ARGS=--release at bb48e0e in clone r6 from an empty folder on a replaced machine: every base stage built again, route DR 92.5 min and 6_eco DR 98.4 min on 8 threads, final DEF the same file as closure_5's and closure_6's; SIGNOFF PASS thornback, 29 passed with record; runs/signoff.csv unchanged; runs/release_1_0.rst"
2026-12-25,swap_check,eco,12.1,0,2.2,0,0,,66.0,123821,"swap stage with its new checks on copies of kit_eco_r6's 3_route.odb and SPEF: same lines, swap lists and 3_swap.odb as kit_eco_r6, final DEF md5 e714a959; KIT_SWAP_SETUP_KEEP=-1000 passes with the same 154 RVT cells; KIT_SWAP_ROUNDS=0 fails at FF (-8.5 ps, 45 endpoints); setup uncertainty 45 ps with the walk off fails in the final SS session (-2.9 ps); runs/eco.rst"
2026-12-25,views_sdc,views,,,,,,,,,"make views-db with one SDC a mode and corner and the clock gate Liberty without its open-gate condition, on release 1.0's base and successor: 22.6 and 22.4 min on 4 threads; all twelve SDC equal signoff's constraints of the same mode and corner (units, digits and derate order aside); shift SS names u_solver.stage[3][9]_reg/CLK (base) and u_canceller.re_carry_q[21]_reg/CLK (successor) as signoff; doc/integration.rst"
2026-12-25,abort_eco_touched,eco,,,,,,,,,"revision 1.1 gate patch (7 cells, 17 touched nets) on release_1_0's successor 3_swap.odb, detailed route of the touched nets with every other wire kept: 4 threads, 1 h 12 min, 25.0 GB, stopped on DRT-1231 (no access point on _180382_/B, an untouched net); again with that net rerouted on 11 threads: DRT-1231 on u_solver.g_adder[0].adder.padded[28]_reg/D in the 2nd iteration, stopped; runs/abort_eco.rst"
2026-12-25,abort_eco,signoff,13.1,0,2.8,0,0,16700.5,66.0,123830,"full reroute of every signal net on kept guides (11 threads, 1 h 35 min, 27.5 GB, 0 violations after 8 iterations), successor's swap stage (1 SLVT setup, 1 SLVT slew, 11 RVT hold); SIGNOFF FAIL thornback_abort: 28 passed, equiv and rtl fail at capture_abort_reg (gate patch without the reset term), record has no row; frozen cells_added 7, moved 0, removed 0, resized 13, nets_rerouted 44,824; views read back; runs/abort_eco.rst"
2026-12-25,abort_eco_2,signoff,10.2,0,3.0,0,0,16700.6,66.0,123830,"gate patch with the NOR3 reset term (5984183), full reroute on kept guides (11 threads, 89 min, 27.5 GB, 0 violations), swap stage (3 SLVT, 20 RVT); signoff --record: SIGNOFF FAIL thornback_abort, 27 passed; equiv and rtl pass but their pending rows fail as stale, electrical fails fanout 33 of 32 at place30760/Y (the reset net that the NOR3 joined), record had no row and the run wrote 21 rows; frozen cells_added 7, resized 23, nets_rerouted 44,997; own checks and views passed; runs/abort_eco.rst"
2026-12-25,release_1_1,route,,,,0,0,,,,"make signoff SIGNOFF_ARGS=--release at b4d9f2e in clone r7 from an empty folder: base synthesis to tree 37 min, route stage 147.7 min (DR 107.6 min on 8 threads, 25.6 GB, violation counts of closure_6 at every iteration), 6_eco repair 15.7 min, 6_eco reroute 120.3 min (release_1_0's violation counts), base final DEF md5 7a817a6c as in release 1.0; the base's --release and the successor were running at the time of the record; runs/release_1_1.rst"
2026-12-25,release_1_1,route,,,,0,0,,,,"attempt 2, make signoff SIGNOFF_ARGS=--release at 7929daa in clone r7 from an empty folder on a replaced machine (AMD EPYC): base synthesis to tree 19.4 min, route stage 68.1 min (DR 48 min on 8 threads, 25.9 GB, violation counts of closure_6), 6_eco repair 7.1 min, 6_eco reroute 53.6 min (release_1_0's violation counts), base final DEF md5 7a817a6c as in release 1.0 after 2 h 29 min; base --release passed every check through ir, then an environment restart ended the run during the successor's repair; CI of 7929daa beside it passed in 28 min 20 s; runs/release_1_1.rst"
2026-12-26,release_1_1,signoff,,,,0,0,,,,"attempt 3, make signoff SIGNOFF_ARGS=--release at 7929daa in clone r7 from an empty folder on a third machine (Intel Xeon 2.0 GHz): synthesis to tree 29 min, route stage 116.0 min (DR 88 min on 8 threads, 25.8 GB, closure_6's violation counts), 6_eco repair 9.8 min, 6_eco reroute 98.9 min (release_1_0's counts), base final DEF md5 7a817a6c after 4 h 15 min; base --release SIGNOFF PASS thornback 29 passed in 41.0 min (largest process 10.5 GB, machine 26.2 GB with the successor's repair beside), targets, scan shift and four-state PASS; successor remap and repair 44.8 min; the session's stop ended the run during the successor's detailed route; runs/release_1_1.rst"
2026-12-26,ci_function_parts,ci,,,,,,,,,"make ci-function in three parts side by side (own tests, signoff function groups, revision 1.1 copy): 1,846 s -> 1,108 s on five cores beside release_1_1 attempt 4; .ci/run of 65f9cf9 on a clean clone, seven cores, passed in 1,268 s; runs/ci_function_parts.rst"
2026-12-26,release_1_1,signoff,14.9,0,3.0,0,0,16701,66.0,123830,"attempt 4, make signoff SIGNOFF_ARGS=--release at 7929daa in clone r7 from an empty folder (AMD EPYC): exit 0 after 4 h 26 min; base final DEF 7a817a6c (route stage 54.4 min, 6_eco reroute 38.1 min), SIGNOFF PASS thornback 29 passed; successor final DEF e714a959 (route 33.4 min), SIGNOFF PASS thornback_eco 31 passed, kit-eco-check PASS; revision 1.1 final DEF 9c6ae271 (full reroute 32.9 min), SIGNOFF PASS thornback_abort 31 passed, abort-checks PASS; wns, hold, area, utilisation and cells are revision 1.1's; release 1.1 is 7929daa; runs/release_1_1.rst"
2026-12-26,release_1_2 (cts 1),cts,-35.4,-732.1,0.0,,,20028,56,,"clone r8 of 61c4fda (issue 26 repairs, abort in the RTL) from an empty folder; one skew BUFx4 ahead of the word registers; worst acc bank read into u_solver.word[21]; route stage's GRT repair -21.9 ps on 35 endpoints, stopped before detailed route; runs/release_1_2.rst"
2026-12-26,release_1_2 (cts 2),cts,-14.2,-65.2,0.0,,,,56,,"three skew buffers in series (ca1ae89); worst read path into u_solver.issuing_reg without a skew buffer; stopped in the route stage's global route"
2026-12-26,release_1_2 (route),route,,,,0,0,,56,,"issuing_reg behind the skew buffers (bda7a4d); tree -7.1 ps; GRT repair met; detailed route clean in 7 iterations (79.2 min on 8 threads, 26.2 GB); 6_eco SS from -12.9 ps on the flow's extraction, 330 FF hold buffers, reroute clean (73.7 min)"
2026-12-27,release_1_2,signoff,2.4,0,6.7,0,0,13190.3,56.2,112834,"signoff run thornback.toml --release at cc287b1: SIGNOFF PASS thornback, 29 passed (the first run at 456f18b failed gatesim singular seed3 and record); scan shift and four-state pass; make targets fails utilisation 56.2% against 54 +-2 (signoff/pending)"
2026-12-27,release_1_2 (successor),signoff,10.1,0,3.0,0,0,17698.1,68.8,132229,"successor of release_1_2: first detailed route killed by the memory limit beside the base's second sign-off; rerouted alone (59.5 min, 28.3 GB); 45 SS and 101 FF threshold swaps; signoff run thornback_eco.toml --record: SIGNOFF PASS thornback_eco, 30 passed; kit-eco-check PASS; no --release run, no scan shift"
2026-12-27,release_1_2 (release),signoff,2.4,0,6.7,0,0,13190.3,56.2,112834,"signoff run thornback.toml --release at 2259270 on the same database: SIGNOFF PASS thornback, 29 passed; make targets still fails utilisation 56.2%; runs/release_1_2.rst"
2026-12-27,release_1_2 (successor release),signoff,10.1,0,3.0,0,0,17698.1,68.8,132229,"signoff run thornback_eco.toml --release at 2259270: SIGNOFF PASS thornback_eco, 31 passed (fault case included); scan shift PASS; targets.sh on its final database PASS, SLVT 5.4%, utilisation reported; runs/release_1_2.rst"
2026-12-27,mut_seed2,signoff,,,,,,,,,"signoff run thornback.toml --only mutants --seed 2 at 2259270: 29 of 30 (96.7%), control 17 of 20 (85%); survivors 11 (proved), 93, 107, 108 (reasons); runs/mutants_seed2.rst"
