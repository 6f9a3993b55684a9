run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow (tracks),router DRC,cell area (um2),cells,timing source,record,result
place,3_2_place,+38.0,0,-8.0,,,7460.8,40319,placement estimate slow,,first-round placement at HIDDEN 6
tree_leaf_srams,5_1_grt,+64.2,0,+10.0,0,,8158.7,49113,global-route estimate three corners,cts_sram_clocks.rst,SRAM clock pins on register leaf nets; hold met on estimates
route_pin_access,5_2_route,,,,0,,8134.6,48765,,route_macro_pins.rst,stopped: DRT-0073 no access point for 740 fakeram pins off the M4 tracks
fill_implants,6_final,,,,0,0,8134.6,48765,,route_macro_pins.rst,stopped: DPL-0050 no filler for SLVT implant rows
leaf_srams_extracted,6_final,+65.4,0,-86.8,0,0,8092.5,48579,extracted slow,cts_sram_clocks.rst,leaves carrying an SRAM clock pin 130 ps late
sram_clock_buffers,6_1_eco,+39.9,0,+5.2,0,0,8053.2,48190,extracted three corners,cts_sram_clocks.rst,one BUFx12 per SRAM clock pin; ECO mends hold
end_fed_grid,3_2_place,+47.1,0,-8.1,,,7459.7,40300,placement estimate slow,power_grid_end_feed.rst,supply pins moved to the M7 strap ends: drop 5.75% at 1.2 mW per SRAM
signoff_ndr,6_1_eco,,,,0,0,8044.7,48216,,signoff_first.rst,sign-off could not read the DEF: clock rule without M8 and M9 (ODB-0387)
signoff_port_buffers,6_1_eco,+63.2,0,+2.9,0,0,8045.3,48193,sign-off slack,signoff_first.rst,slack and clocks pass; 34 ports without a buffer
signoff_full_grid_v1,6_1_eco,+58.1,0,+2.5,0,0,8079.0,47988,sign-off all checks,signoff_first.rst,IR 5.56% and M7.W.2 (49) fail; structure fails on ahb_htrans[0]
grid_v2,6_1_eco,+39.4,0,+7.7,0,0,8101.7,48947,extracted three corners,power_grid_end_feed.rst,track SRAMs in the corners; M5 2.7 and M7 0.64/3.6 um; drop estimate 2.44%
signoff_final,6_1_eco,+50.5,0,+5.1,0,0,8101.7,48947,sign-off all checks,signoff_final.rst,SIGNOFF PASS: 28 passed; IR 2.33%; DRC 0; flow estimate +39.4 / +7.7 ps and 2.44%
hidden7_trial,6_1_eco,+70.2,0,+5.8,0,0,8492.1,51094,extracted three corners,sizing_hidden.rst,HIDDEN 7 through the ECO stage with the grid of that time: 51094 cells against 48947 at HIDDEN 6
signoff_clean_checkout,6_1_eco,+50.5,0,+5.1,0,0,8101.7,48947,sign-off all checks,signoff_clean_checkout.rst,make signoff from a clean checkout: SIGNOFF PASS 29 passed with record; own checks pass; figures equal to signoff_final
drc_seeds,6_1_eco,,,,,,,,sign-off drc only,drc_windows.rst,"six more draws of windows: 0 violations in each; 167 of the 256 windows checked together"
signoff_ties_bench,6_1_eco,+50.5,0,+5.1,0,0,8101.7,48947,sign-off all checks,signoff_clean_checkout.rst,"bench with the ties run (ten runs): SIGNOFF PASS 29 passed, gatesim 20 of 20, record within 2%; own checks pass"
signoff_bridge_reads,6_1_eco,+50.5,0,+5.1,0,0,8101.7,48947,sign-off all checks,signoff_clean_checkout.rst,"bench with SRAM reads after cut accesses: SIGNOFF PASS 29 passed, gatesim 20 of 20; own checks pass"
integration_trial,6_1_eco,,,,,,7821.1,44264,views at a top and flat with SPEF at SS TT FF,integration_trial.rst,"abstract check passes; every port group of the models within 2.3 ps of flat timing (outputs less the flat CRPR credit) in both modes; views of the signoff_scan_order layout"
signoff_scan_order,6_1_eco,+53.0,0,+2.4,0,0,7821.1,44264,sign-off all checks,hold_scan_order.rst,"files of commit 8680d4e; scan chains ordered by clock leaf after the tree, ECO on extracted wires: SIGNOFF PASS 29 passed with --record; hold buffers 8074 -> 3695; wire 344608 um; power 74.53 mW"
release_1_0,6_1_eco,+53.0,0,+2.4,0,0,7821.1,44264,sign-off --release all checks,release_1_0.rst,"make signoff on a clean clone of d1cc753: SIGNOFF PASS 30 passed with --release, record 20 of 20 within 2%; every own check passes; layout and views identical to signoff_scan_order; 38.9 min"
drc_seeds_release,6_1_eco,,,,,,,,sign-off drc only,drc_windows.rst,"22 more draws of windows on the release layout (seeds 1-16, 41-46): 0 violations in each; 206 of the 256 windows checked together with the default draw; 50 listed as unchecked"
spares_release,6_1_eco,+49.3,0,+7.5,0,0,7981.1,45966,sign-off all checks,spares_release.rst,"files of the spare stage: 40 groups, 856 spare cells after global placement; SIGNOFF PASS 29 passed with --record; spare census pass, worst distance 29.4 um against 30; hold buffers 3695 -> 4200; wire 344562 um; power 74.78 mW"
spare_eco_trial,6_1_eco,+40.9,0,+7.6,0,0,,45966,flow timer per corner and sign-off frozen equiv routing,spare_eco_trial.rst,"metal-only change that keeps the function on a copy of spares_release: two spare inverters ahead of one load; 0 cells moved, 4 nets rerouted on V1-M4, 0 router violations; spare census with 2 in use pass; frozen, equiv, routing PASS; frozen fails on a spare moved one site"
release_1_1,6_1_eco,+49.3,0,+7.5,0,0,7981.1,45966,sign-off --release all checks,release_1_1.rst,"make signoff on a clean clone of 1a0f74c with a bare environment: SIGNOFF PASS 30 passed with --release, record 20 of 20 within 2%; every own check passes, the spare census and the proof of the final netlist among them; layout and views identical to spares_release; 29.5 min"
ci_release_1_1,3_2_place,,,,,,,,CI .ci/run,release_1_1.rst,"clean clone of 8126b2a, bare environment and empty HOME: 19 passed, 0 failed, 12.8 min, with three DRC draws running beside it"
release_1_0_rebuild,6_1_eco,+53.0,0,+2.4,0,0,7821.1,44264,sign-off --release all checks,release_1_0.rst,"make signoff on a clean clone checked out at d1cc753, bare environment, after release 1.1: SIGNOFF PASS 30 passed with --release, record 20 of 20; every own check passes; final DEF identical to that of release_1_0; 27.9 min"
drc_seeds_release_1_1,6_1_eco,,,,,,,,sign-off drc only,drc_windows.rst,"26 more draws of windows on the release 1.1 layout (seeds 1-26): 0 violations in each; 207 of the 256 windows checked together with the default draw; 49 listed as unchecked"
eco_station_mask,7_1_metal,+49.3,0,+7.4,,0,7981.1,45966,sign-off frozen electrical slack,eco_station_mask.rst,"STATION_MASK in metal only on 55 spares of release 1.1: 119 nets with new pins, 122 with changed wires on V1-M4, V4-M7 unchanged, +2648.9 um wire, 0 router violations, 0 cells added, removed, moved or resized"
release_1_2,7_1_metal,+49.3,0,+7.4,0,0,7981.1,45966,sign-off --release all checks,release_1_2.rst,"make signoff on a clean clone of 966cc87, bare environment: SIGNOFF FAIL 30 passed, failed equiv (104 registers undecided, tool: row open, check-open-points proves them); record 20 of 20; base identical to release_1_1; own checks pass but the equivalence checker (no answer) and the integration trial at SS (0.2 ps over); 38.8 min"
ci_release_1_2,3_2_place,,,,,,,,CI .ci/run,release_1_2.rst,"clean clone of 966cc87, bare environment and empty HOME: 20 passed, 0 failed, 20.7 min beside the release run"
drc_seeds_release_1_2,7_1_metal,,,,,,,,sign-off drc only,drc_windows.rst,"default draw and seeds 1-2 on the release 1.2 layout: 0 violations; 118 of 256 windows; 55 of the 90 windows with changed wires checked, 35 listed unchecked"
release_1_2_r2,7_1_metal,+49.3,0,+7.4,0,0,7981.1,45966,sign-off --release all checks,release_1_2.rst,"make signoff on a clean clone of 0d24129: reference synthesized like release 1.1, patience 48: SIGNOFF FAIL 30 passed, failed equiv (2 registers undecided, tool: row added in f39c9d4, check-open-points proves both); record 20 of 20; own checks pass but the equivalence checker on the final netlist (no answer); integration trial passes; 58.7 min"
ci_release_1_2_r2,3_2_place,,,,,,,,CI .ci/run,release_1_2.rst,"clean clone of f39c9d4, bare environment and empty HOME: 20 passed, 0 failed, 15.5 min"
drc_seeds_release_1_2_r2,7_1_metal,,,,,,,,sign-off drc only,drc_windows.rst,"default draw and seeds 1-8 on the release 1.2 layout: 0 violations in each; 175 of 256 windows; 77 of the 90 windows with changed wires checked, 13 listed unchecked"
equiv_like_full_p1,7_1_metal,,,,,,,,sign-off equiv only,release_1_2.rst,"--only equiv with a copy of the ECO's configuration at patience 1, reference synthesized in two runs (435 of 435 operators as in release 1.1): 82 registers undecided, 654 s"
equiv_like_full_p16,7_1_metal,,,,,,,,sign-off equiv only,release_1_2.rst,"the same at patience 16: PASS, 12005 of 12005 registers proved, 1013 s"
equiv_like_full,7_1_metal,,,,,,,,sign-off equiv only,release_1_2.rst,"--only equiv with signoff/tmc_top_eco.toml (patience 48) on the two-run reference: PASS, 1025 s"
own_equiv_release_1_2,7_1_metal,,,,,,,,equivalence checker,release_1_2.rst,"final netlist against the release 1.2 RTL, 92 unused spare flops left out: no answer with one hint folder (745 s, 1215 s) and with both at a 900 s budget (638 s); proved equal with both hint folders, both resets and 1800 s, 60 s, twice"
release_1_2_r3,7_1_metal,+49.3,0,+7.4,0,0,7981.1,45966,sign-off --release all checks,release_1_2.rst,"make signoff on a clean clone of 827cb14: reference synthesized in two runs, no pending row: SIGNOFF PASS 31 passed; frozen 12 of 12, cells added/removed/resized/moved 0; equiv 12005 of 12005 registers; record 20 of 20; every own check passes; 31.5 min"
ci_release_1_2_r3,3_2_place,,,,,,,,CI .ci/run,release_1_2.rst,"clean clone of 07f00c4, bare environment and empty HOME: 20 passed, 0 failed, 8.3 min beside three DRC draws; sign-off's lock check not applicable in that run"
drc_seeds_release_1_2_r3,7_1_metal,,,,,,,,sign-off drc only,drc_windows.rst,"default draw of release_1_2_r3 and seeds 1-32 on the release 1.2 layout: 0 violations in each; 212 of 256 windows; 85 of the 90 windows with changed wires checked, 5 listed unchecked"
ci_release_1_2_r3_head,3_2_place,,,,,,,,CI .ci/run,release_1_2.rst,"clean clone of fc456ea, bare environment and empty HOME: 20 passed, 0 failed, 8.1 min; sign-off step 5 passed, the lock among them"
clock_study,6_1_eco,+49.3,0,+7.4,,,7981.1,45966,own clock study (flow/clock_study.py) and sign-off power and clocks,clock_study.rst,"release 1.2 base rebuilt at abcf350: of 2434 buffered hold ends 1417 part at the root (129 ps of clock path after it) and 608 at trunk 1; 982 between the array's stage gates; skew 33.9 ps SS (own) / 34.7 ps (sign-off); mean arrival 264.2 / 242.3 ps; clock power 2.544 mW"
base20,6_1_eco,+42.8,0,+7.7,0,0,8002.7,,flow timer per corner,clock_tree_2_0.rst,"RTL of release 1.2 with the tree of release 1.2 on new pins: 3722 hold buffers, D chains 1804; skew 25.9 ps, mean 287.3 ps (own script, SS)"
c32,6_1_eco,+31.5,0,+10.2,0,0,8230.6,,flow timer per corner,clock_tree_2_0.rst,"attempt 1: 489 clock gate copies by cluster (32 registers, 25 um): 3191 hold buffers, D chains 939, root class 1417 to 260 ends; skew 58.1 ps SS"
t4,6_1_eco,+43.2,0,+8.1,0,0,8116.4,,flow timer per corner,clock_tree_2_0.rst,"attempt 2: own trunk to 16 taps, builder below the taps: 3576 hold buffers, skew 73.0 ps, mean 333.1 ps, slew at a register 180.8 ps; dropped"
k48c,6_1_eco,+60.2,0,-0.5,0,0,8028.2,,flow timer per corner,clock_tree_2_0.rst,"attempt 3: copies (48 registers, 32 um, sized), hold repaired only on extracted wires: 1903 hold buffers, D chains 608; skew 33.1 ps, mean 258.4 ps"
s1,6_1_eco,+51.8,0,+3.7,0,0,7964.4,,flow timer per corner,clock_tree_2_0.rst,"release configuration on the pins of release 1.2 with scan order by tree walk, ECO margin 1 ps: 2102 hold buffers, SI chains 76; skew 44.7 ps"
release_2_0,6_1_eco,+56.0,0,+6.8,0,0,7962.3,44559,sign-off --release all checks,release_2_0.rst,"make signoff on a clean clone of c923b8c, bare environment: SIGNOFF PASS 31 passed; frozen 4 of 4 against release 1.2; record 20 of 20; every own check passes; hold buffers 2061; skew 40.8 ps and clock power 3.066 mW miss their targets; 17.6 min"
ci_release_2_0,3_2_place,,,,,,,,CI .ci/run,release_2_0.rst,"clean clone of c923b8c, bare environment and empty HOME: 20 passed, 0 failed, 8.7 min beside the release run"
drc_seeds_release_2_0,6_1_eco,,,,,,,,sign-off drc only,drc_windows.rst,"default draw of release_2_0 and seeds 1-12 on the release 2.0 layout: 0 violations in each; 186 of 256 windows checked, 70 listed as never drawn"
ci_release_2_0_head,3_2_place,,,,,,,,CI .ci/run,release_2_0.rst,"clean clone of 0c557c6 (records and docs after c923b8c), bare environment and empty HOME: 20 passed, 0 failed, 7.4 min"
gating_2_0,6_1_eco,+56.0,0,+6.8,,,7962.3,44559,sign-off power only,gating_study.rst,"gating study of the release 2.0 layout: clock network 3.066 mW (trunk 1.996, 471 gate cells 0.282); every gate saves against an ungated branch; stage gates save less than their cells over one gate per unit"
r21a,6_1_eco,+17.5,0,+6.1,0,0,7916.6,,flow timer per corner,clock_tree_2_1.rst,"attempt 1: unit gates with the tree of release 2.0: 1995 hold buffers, D chains 363; clock 2.932 mW; skew 37.0 ps, arrival 214.0 ps"
r21f,6_1_eco,+48.2,0,+5.6,0,0,7774.5,,flow timer per corner,clock_tree_2_1.rst,"attempt 2: copies of the two unit gates only, ICGx1 on single loads, setup margin 45 ps: 1365 hold buffers; clock 2.388 mW; skew 46.6 ps, arrival 241.6 ps"
r21k,6_1_eco,+48.7,0,+0.7,0,0,7733.7,,flow timer per corner,clock_tree_2_1.rst,"attempt 3: BUFx12 roots built in, BUFx24 main root, gates centred, slew bound 60 ps: 1176 hold buffers; clock 2.215 mW; skew 29.5 ps, arrival 238.3 ps"
r21m,6_1_eco,+46.4,0,+3.8,0,0,7758.8,,flow timer per corner,clock_tree_2_1.rst,"kept: r21k with BUFx16f roots: 1370 hold buffers; clock 2.252 mW, power 74.51 mW; skew 37.3 ps, arrival 222.9 ps"
record_2_1,6_1_eco,+52.7,0,+0.8,0,0,7758.8,42764,sign-off all checks --record,release_2_1.rst,"signoff run --record on the r21m layout in the working tree: SIGNOFF PASS 30 passed; runs/signoff.csv renewed"
release_2_1,6_1_eco,+52.7,0,+0.8,0,0,7758.8,42764,sign-off --release all checks,release_2_1.rst,"make signoff on a clean clone of 3bb1c87, bare environment: SIGNOFF PASS 31 passed; frozen 4 of 4 against release 1.2; record 20 of 20; every own check passes; hold buffers 1370; clock 2.252 mW, power 74.51 mW, skew 37.3 ps, arrival 222.9 ps; 19.1 min"
ci_release_2_1,3_2_place,,,,,,,,CI .ci/run,release_2_1.rst,"clean clone of 3bb1c87, bare environment and empty HOME: 20 passed, 0 failed, 10.9 min beside the release run"
drc_seeds_release_2_1,6_1_eco,,,,,,,,sign-off drc only,drc_windows.rst,"default draw of release_2_1 and seeds 1-24 on the release 2.1 layout: 0 violations in each; 203 of 256 windows checked, 53 listed as never drawn; the window counter failed on one clip of seed 11 placed on a window already counted"
ci_release_2_1_head,3_2_place,,,,,,,,CI .ci/run,release_2_1.rst,"clean clone of 1fe435a (records and docs after 3bb1c87), bare environment and empty HOME: 20 passed, 0 failed, 9.0 min"
hold_gap_2_1,6_1_eco,,,+0.8,,,7758.8,42764,own sessions at FF,hold_gap.rst,"release_2_1 layout: the flow's hold session +3.79 ps against sign-off's +0.85 ps on cfg_wdata_q[39] to wd_in[39]; the router's extraction gives about 2.5 ps of the gap and the router's timer about 0.4 ps; libraries and trimmed stack none"
h8_slack_before,6_1_eco,+54.8,0,-1.7,,,8646.4,47906,sign-off slack only,hold_gap.rst,"derivative, hold passes on the router's extraction: FAIL slack, 4 of 27610 ends miss at FF (trk_data[35] -1.65 ps) where the flow read +0.5 ps"
h8_slack,6_1_eco,+54.8,0,+1.3,,,8654.7,48023,sign-off slack only,hold_gap.rst,"derivative, hold passes on the open extractor's parasitics: PASS slack 42 of 42, hold +1.34 ps at FF (trk_data[44]), flow read +1.1 ps; hold cells 1506 to 1633"
rebuild_2_1_hold_flow,6_1_eco,,,,,,,,cmp,hold_gap.rst,"make THREADS=4 eco-metal handoff with the derivative's hold change: 6_1_eco.def, the base, the metal-only change of release 1.2 and every hand-off view identical to run release_2_1"
spare_eco_trial_2_1,6_1_eco,+46.4,0,+3.8,0,0,,42764,flow timer per corner and sign-off frozen equiv routing,spare_eco_trial.rst,"the trial on the release 2.1 layout, net chosen by rule (_02337_, lut_a[18] QN, load _54797_/A): spares spare_g06_INVx1_0/1; 0 cells moved, 4 nets rerouted on V1-M3, 0 router violations; spare census with 2 in use pass; frozen, equiv (12004 registers), routing PASS; frozen fails on spare_g06_AND2x2_0 moved one site"
spare_eco_trial_h8,6_1_eco,+47.8,0,+2.1,0,0,,48023,flow timer per corner and sign-off frozen equiv routing,spare_eco_trial.rst,"the trial on the derivative's layout (_008138_, load _061970_/A): spares spare_g28_INVx1_0/1; 0 cells moved, 4 nets rerouted on V1-M4, 0 router violations; spare census with 2 in use pass; frozen, equiv (13111 registers), routing PASS; frozen fails on spare_g28_AND2x2_0 moved one site"
signoff_1_2_rtl,7_1_metal,,,,,,,,sign-off design rtl equiv,release_1_2.rst,"signoff/tmc_top_eco.toml with designs/tmc_top_1_2.json on the rebuilt layout of release 1.2: design 14 of 14, rtl 7 of 7 (445 compare points on random cycles), equiv 6 of 6 (12005 registers); the RTL reader took eco/rtl_1_2"
h8_first_layout,6_1_eco,+48.0,0,+0.5,0,0,8646.4,47906,flow estimate three corners,derivative_h8.rst,"first layout of the derivative at 3781872: outline 335.88 x 83.97 um from its first synthesis (42798 cells, 13072 registers), 19 macros; M6 pitch 21.6 um gave a placed drop of 4.42% VDD, 23.04 um 2.97%; global route overflow 0; ECO hold read by the router's extraction"
h8_partial,6_1_eco,+54.8,0,-1.7,,,8646.4,47906,sign-off without bench checks,derivative_h8.rst,"SIGNOFF FAIL tmc_top_h8: 19 passed, failed slack (hold FF -1.65 ps, trk_data[35], 4 ends); IR 2.33%, skew 34.4 ps; integration trial failed on scan_in[1] in shift mode (functional model 6.3 ps pessimistic at FF)"
h8_partial2,6_1_eco,+54.8,0,+1.3,,0,8654.7,48023,sign-off without bench checks,derivative_h8.rst,"after hold on sign-off's extractor: SIGNOFF PARTIAL 22 passed incl. slack, ir (2.33% VDD, 1.95% VSS), power 83.74 mW (SRAMs 76.43, clock 3.17), drc default draw (62 of 306 windows), lvs, routing; every own check passes at LEVEL=tmc_top_h8 with the shift-mode models"
h8_record,6_1_eco,+54.8,0,+1.3,,,8654.7,48023,sign-off --record,derivative_h8.rst,"--record on bench, power, slack, size, routing, placement, exceptions, constrained, goals: 18 figures of tmc_top_h8 written to signoff.csv; goals 5 of 5 with the die area goal"
h8_function2,,,,,,,,,sign-off lock design bench coverage mutants,derivative_h8.rst,"derivative's cases with the ties rule and --cover-residuals: lines 99.58%, branches 98.8%, mutants 29 of 30 and 20 of 20; survivor 25 (stub ingest valid-bit clear, as at 6)"
release_3_0_r1,6_1_eco,,,,,,,,make signoff,release_3_0.rst,"clean clone of f99df19: tmc_top SIGNOFF PASS 31 passed, own checks pass, final DEF of release_2_1; stopped in the derivative's part, which make signoff had built at HIDDEN 6 (HIDDEN exported by the outer make); fixed in b71c11a"
ci_release_3_0,3_2_place,,,,,,,,CI .ci/run,release_3_0.rst,"clean clone of 399fe44, bare environment and empty HOME: 25 passed, 0 failed, 14.5 min beside the first release run and a DRC draw"
release_3_0,6_1_eco,+54.8,0,+1.3,0,0,8654.7,48023,sign-off --release both parts,release_3_0.rst,"make signoff on a clean clone of b71c11a, bare environment: SIGNOFF PASS tmc_top 31 passed (final DEF of release_2_1) and SIGNOFF PASS tmc_top_h8 30 passed; lock, record 20 of 20 each; every own check of both parts passes; 33.3 min; figures here are the derivative's"
drc_seeds_h8,6_1_eco,,,,,0,,48023,sign-off drc --seed 1 to 24,drc_windows.rst,"derivative's final layout (identical to release_3_0): 24 draws clean; with the default draw 242 of 306 windows"
ci_release_3_0_head,3_2_place,,,,,,,,CI .ci/run,release_3_0.rst,"clean clone of c1d8fbd (release commit b71c11a and records), bare environment and empty HOME: 25 passed, 0 failed, 9.5 min beside two DRC draws"
core_reset_bench,,,,,,,,,locked testbench and bridge unit testbench,core_reset.rst,"repaired RTL (9b78109): 12 of 12 runs and 4 of 4 seeds pass; with the copy's assertion synchronized into STATUS as well, bridge_reset and mask_review failed (STATUS read 0 before the copy was set), and with cuts at the second data-phase cycle station_mask failed (ERROR after 3 wait states)"
core_reset_h8_layout,6_1_eco,+54.8,0,+1.3,0,0,8621.7,48037,sign-off --record,core_reset.rst,"derivative laid out from the repaired RTL at c3e65ff: 26 passed; failed crossings (the copy's gated second stage, fixed by gated_by) and rebuilt (views not yet committed); mutants 29 of 30, 19 of 20 (survivor: the copy's first seen flop stuck at 1); own checks: equiv refused a gate copy whose enable came through one inverter (fixed in tools/equiv.sh) and the floorplan check took seen[1:0] for scan flops (fixed)"
core_reset_layout,6_1_eco,+58.0,0,+4.9,0,0,7800.0,42522,sign-off --record,core_reset.rst,"tmc_top laid out from the repaired RTL: SIGNOFF PASS 30 passed (record written); mutants 28 of 30, 19 of 20; every own check passes; the first run of sign-off beside the derivative's was killed for memory and was run again alone"
reset_waits,,,,,,,,,make reset-waits,core_reset.rst,"610,560 cases: next core access after a cut waits up to +4 over the interface table on the repaired RTL, +2 on release 3.0's; no hang, no wrong data, no write landed in part"
release_3_1,6_1_eco,+58.0,0,+4.9,0,0,7800.0,42522,sign-off --release both parts,release_3_1.rst,"make signoff on a clean clone of b955a2e, bare environment: SIGNOFF PASS tmc_top 31 passed and SIGNOFF PASS tmc_top_h8 30 passed; lock, record 20 of 20 and rebuilt (4 of 4, 7 of 7) each; every own check of both parts passes (23 each); 67.4 min beside a DRC draw; figures here are tmc_top's"
drc_seed1_3_1,6_1_eco,,,,,0,,42522,sign-off drc --seed 1,release_3_1.rst,"tmc_top's working layout (identical to release_3_1): clean; seeds 2 to 6 and the derivative's stopped to keep memory for the release run"
ci_release_3_1,3_2_place,,,,,,,,CI .ci/run,release_3_1.rst,"clean clone of 6fc5803 (release commit b955a2e and one interface sentence), bare environment and empty HOME: 30 passed, 0 failed, 27.9 min"
goals_3_1,6_1_eco,,,,,,,,sign-off clocks and goals,clock_balance.rst,"release 3.1 layouts against the new skew goals: tmc_top fails clock_skew_ns 0.044499 (at most 0.0373), tmc_top_h8 fails 0.036872 (at most 0.0344)"
balance_24_top,6_1_eco,+47.8,0,+2.4,0,0,7829.5,43220,flow eco slow; sign-off clocks,clock_balance.rst,"balance window 24 ps: 52 delay buffers, 9 cells sized; sign-off skew SS/TT/FF 27.4/26.8/28.1 ps"
balance_24_h8,6_1_eco,+70.7,0,+2.0,0,0,8613.2,47851,flow eco slow; sign-off clocks,clock_balance.rst,"tmc_top_h8, window 24 ps: 34 delay buffers, 32 cells sized; sign-off skew SS/TT/FF 26.7/21.9/21.5 ps"
balance_20_top,6_1_eco,+49.4,0,+2.6,0,0,7832.3,43230,flow eco slow; sign-off clocks,clock_balance.rst,"window 20 ps (release setting): 89 delay buffers, 18 cells sized; sign-off skew SS/TT/FF 22.3/24.6/26.9 ps; the DEF equals that of the release working run"
balance_20_h8,6_1_eco,+65.8,0,+2.2,0,0,8624.6,47954,flow eco slow; sign-off clocks,clock_balance.rst,"tmc_top_h8, window 20 ps: 34 delay buffers, 66 cells sized (200 tries); sign-off skew SS/TT/FF 22.9/20.7/22.7 ps; sign-off --record then failed hold FF by 0.4 ps on trk_data[31]"
record_3_2_top,6_1_eco,+54.4,0,+2.3,0,0,7832.3,43230,sign-off --record,clock_balance.rst,"tmc_top with the balance: SIGNOFF PASS 30 passed (record written)"
record_3_2_h8,6_1_eco,+78.6,0,+0.6,0,0,8627.0,47997,sign-off --record,clock_balance.rst,"tmc_top_h8 with the last hold pass at 1 ps: SIGNOFF PASS 29 passed (record written)"
ci_3_2,3_2_place,,,,,,,,CI .ci/run,release_3_2.rst,"clean clone of 6c99a2d, bare environment and empty HOME: 30 passed, 0 failed, 37.6 min beside the derivative's sign-off"
release_3_2,6_1_eco,+54.4,0,+2.3,0,0,7832.3,43230,sign-off --release both parts,release_3_2.rst,"make signoff on a clean clone of e0325dd, bare environment, 75.3 min: SIGNOFF PASS tmc_top 30 passed (lock not applicable: no locked limits beside the clone) and SIGNOFF PASS tmc_top_h8 30 passed (lock 3 of 3); record 20 of 20, rebuilt 4 of 4 and 7 of 7, goals 6 of 6 each; 46 own checks pass; DEFs equal the working runs'; figures here are tmc_top's"
release_3_2_top_again,6_1_eco,+54.4,0,+2.3,0,0,7832.3,43230,sign-off --release,release_3_2.rst,"tmc_top's sign-off again on the release build with the locked limits beside the clone: SIGNOFF PASS tmc_top 31 passed, lock 3 of 3, frozen 4 of 4"
clock_pin_slew,6_1_eco,,,,,,,,flow extraction SS/TT/FF,clock_pin_slew.rst,"make clock-pin-slew on the release_3_2 layouts: worst clock gate pin 74.8 ps SS / 61.8 ps TT on tmc_top (50.5 TT / 63.2 SS on tmc_top_h8), register pins 58.0 / 46.1 (60.1 / 41.6); sign-off's clock_slew_ps counts register pins alone"
ci_clock_pin_slew,3_2_place,,,,,,,,CI .ci/run,,"clean clone of d21456d (adds make clock-pin-slew, documents only besides), bare environment and empty HOME: 30 passed, 0 failed, 29.1 min"
