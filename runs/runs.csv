run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement_1,placed,-32.6,-2546.2,,0,,16071,FULL slow corner before the tree; 875 gcell edges over the derated capacity
placement_1b,placed,-21.8,-355.2,,0,,16055,scan flops free for sizing; 846 edges over the derated capacity
placement_1c,placed,-21.4,-637.8,,0,,16053,M5 straps over the SRAMs; 961 edges over the derated capacity
closure_1a,placed,-52.2,-170.2,,0,,15396,FULL slow corner before the closure changes; link_ctrl estimator worst; 1009 edges over the derated capacity
closure_1b,placed,-46.5,-327.2,,0,,15396,FULL slow corner after the closure changes; link_ctrl estimator worst and every other unit at +28.9 ps or better; 1357 edges over the derated capacity
closure_1c,placed,25.6,0.0,,0,,15511,FULL slow corner after the link_ctrl estimator change; util_estimate +123.7 ps and txq_sum_bits +134.9 ps; 483 edges over the derated capacity
cts_1a,cts,18.0,0.0,10.0,,,,LVT tree; SRAM clocks put back on lane branch nets slowed the lane gates: pclk skew 75 ps; 3555 hold buffers
route_1a,grt,7.2,0.0,10.0,0,,16053,core latency 306 to 386 ps over the 360 ps limit; 1246 edges over the adjusted capacity
cts_1c,cts,22.8,0.0,10.0,,,,SLVT tree with SRAM clocks 20 ps early and gates beside their sinks: core 292 to 311 ps
route_1c,routed,17.4,0.0,6.8,0,0,,core 290 to 312 ps routed; HALF 850 ps with the divider balanced on the tree
route_1e,routed,14.5,0.0,8.9,0,0,,divider clocked at the pin: HALF 392 ps
cts_1,cts,9.9,0.0,10.0,,,,registered-ready RTL; core 293 to 309 ps; pclk 285 to 291 ps; 3020 hold buffers
route_1,grt,-61.1,-158.5,10.0,0,,16382,472 edges over the adjusted capacity after repair; centre line 2169 nets on 4777 tracks
route_1,routed,10.1,0.0,10.0,0,0,16382,core 287 to 305 ps; pclk 269 to 296 ps; HALF 389 ps; 81124 cells
eco_1,routed,9.9,0.0,12.3,0,0,16507,HALF and SHIFT hold repaired on the routed design with every mode loaded: 1966 hold buffers and 3 delay cells; 83093 cells
signoff_1,signoff,16.4,0.0,-143.3,0,0,16382,whole run on route_1; 11 checks failed: netlist name clash, HALF and SHIFT hold, port skew at sts_core_edge, gate simulation start-up, record
signoff_2,signoff,16.2,0.0,12.2,0,0,16507,whole run on eco_1; slack positive in every mode and corner; port skew at sts_core_edge in HALF 35.8 ps and record failed
signoff_3,signoff,16.2,0.0,12.2,0,0,16507,whole run with --record on eco_1: SIGNOFF PASS, 28 checks passed
hold_1,cts,21.6,0.0,12.0,,,,"hold repair without padding, PIPE input registers 20 ps early, 12 ps margin: 2590 hold buffers (3020 before)"
hold_1,grt,-8.5,-8.5,-6.1,0,,16264,"hold mended only where ends miss outright: 169 hold buffers (2253 before); 806 edges over the adjusted capacity"
hold_1,routed,12.9,0.0,11.8,0,0,,"eco: 296 hold buffers, 3 delay cells and a design repair with every mode loaded (1966 before); 3055 hold buffers in the layout"
signoff_4,signoff,14.1,0.0,8.6,0,0,16152,"make signoff from a clean checkout of 4828fa5 in 42 min: SIGNOFF PASS, 28 checks passed, own checks passed; 78260 placed cells"
views_1,views,8.7,,12.3,,,,"hand-off views of the Sign-off 3 layout read back in the open timer: every view loads, no unmatched SDC object"
views_2,views,12.0,,10.8,,,,"hand-off views of the Sign-off 4 layout read back: 78276 cells, pins on their edges, no unmatched SDC object"
release_1,signoff,14.1,0.0,8.6,0,0,16152,"signoff --release on the Sign-off 4 build in 36 min: SIGNOFF PASS, 29 checks passed, no release bar failed"
cts_2,routed,15.9,0.0,12.1,0,0,,"test muxes kept whole by the tree builder, test_mode port buffer BUFx12f, ECO slew repair before hold and one delay cell on the routed wires; 2617 hold buffers"
signoff_5,signoff,31.0,0.0,10.2,0,0,16060,"make signoff from a clean checkout of a979227 in 40 min: SIGNOFF PASS, 28 checks passed, own checks passed; 77584 placed cells"
views_3,views,,,,,,,"model against flat timing on the 1.0.1 candidate: within 3.1 ps optimistic and 7.5 ps pessimistic; SHIFT hold gap traced to the budget's reference register"
views_4,views,21.7,,11.5,,,,"hand-off views of the Sign-off 5 layout read back; models within 1.3 ps optimistic and 9.6 ps pessimistic of flat timing"
power_2,routed,4.9,0.0,12.1,0,0,,"clock gating RTL and the power recovery stage: estimate 167.4 mW workload, 57.0 mW cells and tree on the final database (201.1 and 66.4 on 1.0.1)"
signoff_6,signoff,3.9,0.0,9.1,0,0,15704,"make signoff from a clean checkout of 2f5c73d in 43 min: SIGNOFF PASS, 28 checks passed, own checks passed; 166.6 mW, cells and tree 56.2 mW; 74135 placed cells"
views_5,views,5.0,,11.2,,,,"hand-off views of the Sign-off 6 layout read back; models within 2.4 ps optimistic and 1.9 ps pessimistic of flat timing after the model sessions time gate inputs one by one"
release_2,signoff,3.9,0.0,9.1,0,0,15704,"signoff --release on the Sign-off 6 build in 36 min: SIGNOFF PASS, 29 checks passed, no release bar failed"
eco_functional_1,eco,2.9,0.0,9.5,0,0,15787,"functional ECO of release 1.2 (MARKER_ERR) on release 1.1's routed database: 3144 cells added (1226 logic, 34 flops, 1850 fillers), 2050 removed (542 dead gates, 1508 fillers), none resized or moved, 3328 nets rerouted; figures from Sign-off 7"
signoff_7,signoff,2.9,0.0,9.5,0,0,15787,"make signoff from a clean checkout of 7d9f695 in 49 min: release 1.1 rebuilt (final DEF byte for byte Sign-off 6's), the ECO, SIGNOFF PASS with the frozen check, 29 checks passed, own checks passed; 164.8 mW, cells and tree 56.0 mW; 74887 placed cells"
views_6,views,4.1,,11.4,,,,"hand-off views of the Sign-off 7 layout read back; models within 2.4 ps optimistic and 1.9 ps pessimistic of flat timing; port list and LEF pins unchanged from release 1.1, LEF obstructions changed on M2 to M7"
release_3,signoff,2.9,0.0,9.5,0,0,15787,"signoff --release on the Sign-off 7 build in 35 min: SIGNOFF PASS, 30 checks passed with the frozen check, no release bar failed"
views_shift,views,,,,,,,"release 1.2's views read back with the clock gates timed in SHIFT as sign-off times them, one session a mode and corner: SHIFT within 17.2 ps of Sign-off 7 in setup and 2.9 ps in hold, against 1.8 ns before"
scan_chains_1,routed,19.0,0.0,9.0,0,0,,"trial build of release 1.3 with the chains in clock gate order and the spare flops: 634 hops across gated branches against 7796, routed hold buffers 2117 against 3622, scan wiring 48.6 mm against 30.6 mm; sign-off slack on the trial"
spare_cells_2,routed,,,,,,,"trial build of release 1.3: 54 groups, 972 spare cells audited at every stage against their creation, none removed, resized, moved or buffered; scan shift passed on 48 chains"
recover_2,routed,22.2,0.0,9.3,0,0,,"power recovery stage version 2 on the first release 1.3 layout: guard of 20 ps per path, swapped cells keep their wires, passed on four placements; sign-off's quick run FULL setup at SS +22.2 ps, hold at FF +9.3 ps"
grid_1,routed,,,,,0,,"M7 straps at 9.152 um on release 1.3 trial builds: a pair over every SRAM column, drop at the SRAM view's power 1.642% and 1.625% against 2.251% and 2.176% on release 1.2, sign-off drop 1.22 to 1.40%, DRC and LVS clean"
clock_route_1,routed,23.7,0.0,7.0,0,0,,"clock tree routed ahead of the signals on two release 1.3 placements: pclk skew 55.1 to 42.9 ps and 53.7 to 42.7 ps on sign-off's SS parasitics, core skew 46.0 to 40.0 ps, HALF core insertion 445.8 to 420.6 ps; on the second placement a scan net broke the slew limit and FF hold read +7.0 ps"
signoff_8,signoff,24.6,0.0,9.2,0,0,15975,"make signoff from a clean checkout of 2dafbb6 in 46 min: release 1.3 laid out, releases 1.1 and 1.2 rebuilt byte for byte, SIGNOFF PASS with the frozen check, 28 checks passed, own checks passed; 166.3 mW, cells and tree 57.6 mW; 74471 placed cells; pclk skew 38.7 ps, core 37.9 ps; 788 gcell edges over at global route"
views_7,views,21.4,,11.3,,,,"hand-off views of the Sign-off 8 layout read back in every mode and corner, SHIFT within 11.8 ps of sign-off in setup and 1.6 ps in hold; models 6.6 ps optimistic at sts_txq_depth[3] hold, over the 5 ps bound; LEF size and signal pins unchanged from release 1.2, supply pins moved"
release_4,signoff,24.6,0.0,9.2,0,0,15975,"signoff --release on the Sign-off 8 build in 32 min: SIGNOFF PASS, 30 checks passed with the lock, frozen and record checks, no release bar failed"
ci_13,ci,,,,,,,".ci/run on a fresh clone of 58d3b15 with an empty HOME: 7 of 7 steps passed in 18 min, the final DEF byte for byte that of Sign-off 8; an earlier attempt with an emptied environment stopped at synthesis for want of FLOW_HOME"
retrain_1,rtl,,,,,,,"trace of sts_link_up after a retrain commit on release 1.3's RTL: low in cycle 4 with an awake masked lane, never with every masked lane in P1, 80.7 and 141.3 ns with a rate change (the kind of the 119 ns); release 1.4's RTL gives cycle 3"
mutants_3,bench,,,,,,,"sign-off's mutant check at seeds 1 to 4 on release 1.3's RTL: bench of 1.3 26, 26, 25, 22 of 30; bench of tb/ 27, 27, 29, 26 of 30 (control 15, 18, 16, 19 of 20); 14 survivors caught by new tests shown on RTL copies, 23 listed with reasons; hand mutation caught by stall"
eco_metal_1,routed,24.6,0.0,9.2,0,0,15975,"metal-only ECO of release 1.4 on release 1.3's final database: spare_ring_nor2_0 and spare_control_1_ao22_0, 0 cells added, removed, moved, resized, 8 nets rerouted, 132 um on M2 to M4, masks V1 to V3 and M2 to M4 changed; restart setup FULL SS +169.8 to +119.2 ps, hold FF +80.3 to +79.4 ps on sign-off's parasitics"
views_8,views,21.3,,11.3,,,,"views of release 1.4 read back in every mode and corner within 1.1 ps of release 1.3's; LEF byte for byte release 1.3's; models' hold optimism at sts_txq_depth traced to port buffers 44 to 69 um from their pins, 6.6 ps against the 5 ps bound, a top takes 10 ps"
signoff_9,signoff,24.6,0.0,9.2,0,0,15975,"make signoff from a clean checkout of f071394 in 60 min: releases 1.1, 1.2 and 1.3 rebuilt byte for byte, release 1.4's metal-only stage, SIGNOFF PASS on release 1.4's configuration with lock and frozen (0 cells added, removed, moved, resized; 8 nets rerouted), 29 checks passed; release 1.3's bench, coverage, mutants passed; own checks failed on the equivalence tool's proof of the ECO netlist (no answer)"
release_5,signoff,24.6,0.0,9.2,0,0,15975,"signoff --release on release 1.4's configuration with the Sign-off 9 build in 35 min: SIGNOFF PASS, 30 checks passed with the lock, frozen and record checks, no release bar failed; check_own_1_4 passed after f65ee0d"
ci_14,ci,,,,,,,".ci/run on a fresh clone of f65ee0d with an empty HOME: 10 of 10 steps passed in 29.4 min, release 1.3's and release 1.4's final DEFs byte for byte those of Sign-off 9"
views_9,views,20.1,,12.2,,,,"views of release 1.5 redone on the release layout (final DEF 2795d7fe) and read back in every mode and corner; models within 1.76 ps optimistic and 1.73 ps pessimistic of flat timing at every port, sts_txq_depth[3] hold 6.58 (release 1.4) to 1.13 ps at HALF SS; LEF against release 1.4: new size, every pin and strap moved, edges and pin order kept; port buffers within 6.38 um of their pins, 13 PIPE inputs with a hold buffer ahead of theirs at up to 8.50 um, test_mode's a BUFx12f by design"
outline_1,floorplan,,,,,,13289,"outline of release 1.5 from release 1.4's synthesis (make outline): die 219.24 x 109.62 um, core 217.08 x 107.46 um, 56.97% starting utilization against 55.57% in release 1.0's outline"
placement_2,grt,34.6,0.0,1.8,1334,,15990,"release 1.5's final build at global route (commit 0e3752c): read registers in their channels, port buffers fixed as BUFx4 at their pins; 1334 gcell edges over (1148 on M6) against 788 in release 1.3; trials on the same netlist read 707 to 1401, and 586 to 812 on release 1.0's outline"
signoff_10,signoff,21.2,0.0,10.1,,0,12043,"make signoff from a clean checkout of b8e339b in 44 min: release 1.5 laid out, releases 1.1 to 1.4 rebuilt byte for byte side by side, SIGNOFF PASS with lock and the die area goal, 28 checks passed, own checks passed with equivalence, floorplan (56.97%) and port buffers (at most 8.5 um); 164.9 mW, cells and tree 56.5 mW; 73467 placed cells; core insertion 307.5 ps FULL, 385.5 ps HALF; skew 45.0 ps core, 39.5 ps pclk"
release_6,signoff,21.2,0.0,10.1,,0,12043,"signoff --release on release 1.5's configuration with the Sign-off 10 build in 35 min: SIGNOFF PASS, 29 checks passed with the lock and record checks, no release bar failed"
ci_15,ci,,,,,,,".ci/run on a fresh clone of 5e55de4 with an empty HOME: 7 of 7 steps passed in 16.7 min, release 1.5's final DEF byte for byte that of Sign-off 10"
ci_15b,ci,,,,,,,".ci/run on a fresh clone of ba8d45b with an empty HOME: 9 of 9 steps passed in 16.7 min, the port buffer check and its failing case among them, release 1.5's final DEF byte for byte that of Sign-off 10"
tick_rtl_1,rtl,,,,,,,"release 1.6's TICK_LEN in the RTL (268952a): release 1.5's tick kept cycle for cycle at 15.0, spacings at 16.0, 15.5 and 12.30078 in FULL and HALF, the restart at a changed length in cycle ceil(L/S)+1; synthesis 59,746 cells (+315), tick path +108 ps at SS with ideal clocks"
layout_1,signoff,23.2,0.0,10.1,877,0,,"Layout 1 on release 1.5's netlist with the port nets kept from the repairs and the write-mask ties shared (a40e525): no delay cell ahead of a port buffer (13 before), 256 ties for 1,024 pins, sign-off slack and electrical passed (FULL setup +23.2 ps at SS, hold +10.1 ps at FF); release 1.5's final DEF rebuilt byte for byte with both switches at 0"
centre_line_1,grt,,,,1334,,,"Centre line 1 on release 1.5: 2,104 routed nets across the centre line classed (broadcast 853, selects 242, control 348, other 527, clocks 76, scan 58; 1,174 through repair buffers), 2,212 crossings on 2,838 usable tracks (78%), M4 105%; lockstep enable's farthest ren_in 133.84 um, 196.98 um routed way"
speed_trial_1,grt,10.0,0.0,,890,0,16009,"Speed trial 1, not a release: release 1.6 (0ababa4, RTL 7979a84) synthesized and laid out with core_pll at 625 ps; FULL setup at SS +10.0 ps on the global route and +20.1 ps routed in detail with 0 router violations, HALF +54.3 ps; 14.8% SLVT; 167.8 mW workload power before recovery; earlier builds A and B read -28.0 and -8.4 ps"
flow_16a,route,19.9,0.0,12.2,1429,0,,"release 1.6's first build (RTL 7979a84, both layout switches on), final DEF 13c06dc9, rebuilt the same from the placement; sign-off slack and electrical passed (FULL setup +20.0 ps at SS, hold +9.6 ps at FF); 390 TIEHI in all; centre line 2,267 crossings on 2,838 usable tracks (80%)"
views_10,views,20.0,,11.5,,,,"Views 10: release 1.6's hand-off views from final DEF 13c06dc9, read back in every mode and corner, models within 1.60 ps optimistic and 1.82 ps pessimistic of flat timing, LEF pins and straps equal to release 1.5's"
ci_16,ci,,,,,,,".ci/run on a fresh clone of 962677a with an empty HOME: 11 of 11 steps passed in 21.5 min (the centre-line report and its failing cases added), release 1.6's final DEF byte for byte that of Sign-off 11 (13c06dc9)"
release_7,signoff,20.0,0.0,9.6,,0,12039,"signoff --release on release 1.6's configuration with the Sign-off 11 build in 47 min: SIGNOFF PASS, 29 checks passed with the lock and record checks, no release bar failed"
signoff_11,signoff,20.0,0.0,9.6,1429,0,12039,"make signoff from a clean checkout of 7ebb3e8 in 70 min: release 1.6 laid out (13c06dc9), releases 1.1 to 1.5 rebuilt byte for byte in two lanes, SIGNOFF PASS with 28 checks, own checks passed with equivalence, port buffers first on their nets and failing on release 1.5, centre line 80% of usable tracks; 164.7 mW, cells and tree 56.3 mW; 73323 placed; core insertion 331.7 ps FULL, 418.4 ps HALF; skew 37.0 ps core, 33.2 ps pclk"
scan_enable_1,grt,-3.2,,4.5,882,,,"Scan enable 1: the whole scan enable from its port buffer behind FLOW_SCAN_ENABLE_WHOLE (15,566 SE pins on a tree of depth 4, against 8,787 in the trial's build C and 31 in a switch-off build); SHIFT arrival spread 130.8 to 158.9 ps at SS against 1.26 to 1.45 ns split; check_scan_enable and its failures on build C and a split copy of release 1.6; FULL setup 10 to 12 ps lower in both matched pairs, not settled"
spread_1,grt,-5.8,,,,,,"Spread 1: build B's tree (1,872 buffers against 1,154) traced to the tree builder meeting its own slew aim after the logic clock gates moved to their sinks; with only the SRAM gates moved (FLOW_SPREAD_FIX) 988 to 1,167 buffers and 45.9 to 49.0 ps of pclk spread on builds b, c and w; the grt stage's report equals a fresh read once it times a copy of its database (B -8.4 ps, C +10.0 ps)"
closure_2,grt,18.3,0.0,0.6,872,,16031,"Closure 2, release 1.7 at 625 ps behind FLOW_CLOSURE on the trial's netlist: SLVT on paths under 50 ps timed on the tree stage's own global route, on the read registers, the registers behind bus_ready and the bus and status port buffers, and useful skew by one clock buffer on 88 registers and gates; FULL setup at SS on the global route +6.7 and +9.5 to +18.3 and +19.8 ps in two placements, HALF crossings +60.0 and +70.1 ps; SLVT 21.8% and 22.6%; the +35 ps aim not reached, not routed"
bench_1_7,bench,,,,,,,"Bench 1.7: the locked bench at 625 ps, 17 of 18 items (the stall run undecided in the model; passes at 0.64 and 0.62 ns, fails at 0.63 and 0.625), throughput 127.20 bytes/ns at 1.6 GHz and 127.14 at 1.5 GHz; coverage and mutants cannot run at 625 ps and pass on release 1.6's configuration (99.58%, 97.61%; 96.7%, 95.0%)"
layout_1_7,grt,18.9,0.0,0.7,,,,"Layout 1.7: release 1.7's netlist at b8a01fb, 8 threads; FULL setup at SS -3.8 ps without the closure, +18.9 ps with it at the global route and +45.0 ps routed before repair; final database +20.7 ps in the flow's report; final DEF c902f4c4"
layout_1_7_s2,grt,17.7,0.0,1.8,,,,"Layout 1.7, placer seed 2, otherwise the release's build: FULL setup at SS +17.7 ps at the global route and +36.7 ps routed before repair; HALF crossings +80.8 ps"
views_11,views,22.6,,25.4,,,,"Views 11: release 1.7's hand-off views at 625 ps from final DEF c902f4c4, read back in every mode and corner, models within 1.86 ps optimistic and 1.75 ps pessimistic of flat timing, LEF against release 1.6's with 2,347 pins and no pin or strap moved"
signoff_12,signoff,,,,,,,"make signoff from a clean checkout of b8a01fb, stopped: releases 1.1 to 1.6 rebuilt byte for byte, release 1.7's final DEF c902f4c4; sign-off's electrical check failed on two pins that power recovery (its hold repair) left over the 320 ps slew limit (326 ps); the rest passed or was open on the locked stall run, the clock check unfinished"
flow_17d,route,20.7,0.0,12.0,827,0,,"release 1.7's build at d30c8c9 (power recovery version 3: a slew round after the hold repair added one buffer, no pin over the limit); final DEF 736ec6a9; sign-off slack and electrical passed (FULL setup +22.3 ps at SS, hold +9.5 ps at FF)"
views_12,views,22.6,,25.4,,,,"Views 12: release 1.7's hand-off views from the released final DEF 736ec6a9, read back in every mode and corner, models within 1.86 ps optimistic and 1.74 ps pessimistic of flat timing, LEF with 2,347 pins and no pin or strap moved against release 1.6's"
signoff_13,signoff,22.3,0.0,9.5,827,0,12251,"make signoff from a clean checkout of d30c8c9 in about 75 min: release 1.7 laid out (736ec6a9), releases 1.1 to 1.6 rebuilt byte for byte (release 1.2's ECO lane on its third run, the equivalence tool's point list short under load twice); SIGNOFF OPEN, 24 checks passed, open only on the locked stall run, coverage, mutants and gate-level stall; own checks passed; 168.7 mW, cells and tree 60.3 mW; core insertion 316.6 ps FULL, 380.2 ps HALF, skew 56.2 ps; SLVT 16.6%; centre line 76% routed"
ci_17,ci,,,,,,,".ci/run on a fresh clone of 0dc78d4 with an empty HOME: 13 of 13 steps in 22 min (the scan enable check and its failing case added), release 1.7's final DEF byte for byte (736ec6a9); a first run on adff0d5 failed the centre-line report's failing case, whose tree-stage database now holds guides"
release_8,signoff,22.3,0.0,9.5,,0,12251,"signoff --release on the Sign-off 13 build in about 40 min: SIGNOFF FAIL, 25 checks passed with the lock and record checks, failed only bench, coverage, mutants and gatesim on the locked stall run at 625 ps"
trial_1_8a,routed,20.8,0.0,12.1,,0,,"release 1.8's RTL without the ring node's last fix, release 1.7's constraints: FULL SS +18.0 ps after the tree, -31.9 ps at the global route, +20.8 ps routed"
trial_1_8b,eco,-37.0,,,,,,"first reset constraints: stopped in the routed repair, HALF SS setup -37.0 ps at the sts_core_edge flop on a path from core_rst_n through a rate mux flop's clear arc"
trial_1_8c,routed,19.9,0.0,12.1,,0,,"final reset constraints: stopped once in power recovery (SHIFT FF hold 11.2 ps under the 12 ps margin after the slew round); with recovery version 4 routed at +19.9 ps, final DEF 29686d76"
signoff_14,signoff,20.2,0.0,9.9,864,0,12117,"make signoff from a clean checkout of 12d3fa9: release 1.8 laid out (29686d76); SIGNOFF FAIL, 23 checks passed, ir failed (VSS 2.13% at the clock root), open bench, coverage, mutants and gatesim on the stall run; extra bench passed; own checks failed on bench_mutations (a case that no longer applied, rewritten) and clock_report (core skew 61.5 ps at SS)"
bench_1_8,bench,,,,,,,"five new runs fail on release 1.7's RTL and pass on release 1.8's; 17 of 17 in bench_assert; at 1.5 GHz coverage 99.585/97.664% and mutants 96.7/95.0%"
trial_1_8d,routed,20.5,0.0,10.2,,0,,"trial 3 again from the tree stage with FLOW_ROOT_FEED=1 (clock root and rate mux on a VSS stripe): sign-off power, ir, slack and electrical only; static drop VDD 1.29%, VSS 1.38%; HALF SS +64.9 ps"
ci_18,ci,,,,,,,".ci/run on a fresh clone of ac52943 with an empty HOME: 14 of 14 steps in about 60 min (the function step 19 min, the extra bench 5, the flow 26, early sign-off 11 with the reset exceptions' audit), final DEF 29686d76 as in Sign-off 14"
trial_1_8e,routed,20.5,0.0,12.0,,0,,"Feed 1, trial 5: trial 3 again from the tree stage with every clock cell within 1.35 um of its row segment's outermost stripes, roots on a stripe pair, useful skew within 50 ps of the domain's earliest sink; own clock report core skew 51.9 ps at SS; sign-off ir (VDD 0.856%, VSS 0.847%), slack (FULL SS +17.9 ps) and power passed, electrical failed (SE slew 0.328 ns at lane 11's pclk gate)"
trial_1_8f,routed,20.8,0.0,12.0,,0,,"Feed 1, trial 6: and the feed rule applied again to the useful-skew buffers; 1,406 clock cells, the farthest 1.344 um outside; core skew 50.8 ps at SS"
trial_1_8g,routed,21.2,0.0,12.0,,0,,"Feed 1, trial 7: and SE loads over 20 um from their leaf hung on the nearest leaf (59); core skew 50.7 ps at SS, no SE pin over 19.8 um from its leaf; final DEF b0c997ec, as in Sign-off 15"
signoff_15,signoff,22.8,0.0,11.2,,0,12101,"make signoff from a clean checkout of 4ab5ab1: release 1.8 laid out with the tree stage's feed, skew window and scan enable rules of Feed 1 (b0c997ec); SIGNOFF OPEN, 24 checks passed, open bench, coverage, mutants and gatesim on the listed stall run; static drop VDD 0.856%, VSS 0.848%; extra bench passed; all 18 own checks passed (core skew 50.1 ps at SS, pclk 38.1 ps)"
ci_19,ci,,,,,,,".ci/run on a fresh clone of 4ab5ab1 with an empty HOME: 16 of 16 steps in about 43 min, with the clock feed check and its bad input; final DEF b0c997ec as in Sign-off 15"
