run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
pnr_scratch_a,ddbf33d,detail_place,-0.699,-1256.28,-0.948,619,,1374075,40743,throwaway netlist; banks at y 500; func core_clk at ideal clocks
pnr_scratch_a_cts,bfc3e44,cts_trial,,,,,,,,tree C: insertion 2.795 ns; skew 0.393 ns rising sinks; 0.900 all
pnr_scratch_b,bfc3e44,detail_place,-0.657,-1165.27,-0.971,181,,1373852,40836,throwaway netlist; banks at y 440; func core_clk at ideal clocks
pnr_scratch_b_cts,bfc3e44,cts_trial,,,,,,,,insertion 2.702 ns; skew 0.332 ns rising sinks; 0.890 all
synth_trial_qd8,846998a,synth,-3.016,-408.19,,,,1401893,42029,"queue depth 8; sdram_sched from the working tree; worst at the pci_par pad input; cells without pads and SRAMs, area with SRAMs"
synth_trial_qd4,846998a,synth,-3.011,-285.71,,,,1373039,39896,queue depth 4 in a copy of the package
synth_trial_qd12,846998a,synth,-3.015,-219.30,,,,1438948,44333,queue depth 12 in a copy of the package
synth_early_placed_trial,6944e4c,early,,,,,,,,early sign-off on build/pnr/real_d/8_detail.def (earlier netlist); sdc 33/33 constrained 26/26 exceptions 3/3; SIGNOFF PARTIAL
synth_equiv_placed,228a766,equiv,,,,,,,,placed scan netlist of build/pnr/8_detail.def equal to the RTL with test_mode held at 0
synth_early_placed,228a766,early,,,,,,,,early sign-off on build/pnr/8_detail.def; sdc 33/33 constrained 26/26 exceptions 3/3; SIGNOFF PARTIAL
pnr_real_a,3bbc5d8,detail_place,-1.311,-531.88,-1.075,1683,,964377,55421,synthesis snapshot (44859 cells); flow as handed over; func worst inside the chip at ideal clocks
pnr_real_b,1999ef0,detail_place,-1.356,-545.96,-0.779,7904,,1000825,58428,pad registers held; setup repair; cache channels 150 um; corner with the banks closed
pnr_real_c,1999ef0,detail_place,0.264,-311.68,-0.953,4681,,974959,55474,cache channels back to 120 um
pnr_real_e,1999ef0,detail_place,-0.171,-443.19,-0.951,3050,,972344,55838,mouth blockages 80 um into the channels
pnr_real_f,1999ef0,detail_place,-0.646,-414.39,-1.047,2570,,1001814,56915,D-cache channel 160 um; banks at y 400; Metal2 0.5 Metal3 0.3
pnr_real_g,1999ef0,detail_place,-0.167,-318.23,-0.748,1367,,995369,57299,west band blockage; density 0.45
pnr_real_h,1999ef0,detail_place,0.164,-302.04,,208,,998590,57646,banks at y 330; Metal2 0.45
pnr_real_i,1999ef0,detail_place,-0.039,-298.83,-1.064,269,,936796,53444,make synth netlist (42358 cells); pad registers not legalized before placement; ports -4.956 (pads)
synth_commit_qd8,41f0049,synth,-3.015,-241.58,,,,1408338,42689,committed RTL with sdram_sched; queue depth 8; equivalent to the RTL; early sign-off passes
synth_commit_qd4,41f0049,synth,-3.056,-291.63,,,,1381217,40763,queue depth 4 in a copy of the package
synth_crossings,41f0049,crossings,,,,,,,,"unplaced DEF of the committed netlist; 6 of 11 items pass; handshake glitch, raw resets and the grant pad multiplexer remain"
synth_crossings_b589198,b589198,crossings,,,,,,,,8 of 11 items pass after the handshake registers and reset multiplexer cells; the grant pad multiplexer remains
synth_commit_b589198,b589198,synth,-3.014,-156.00,,,,1411453,42824,reset bypass on multiplexer cells; queue depth 8; equivalent to the RTL
synth_commit_9ee66f9,9ee66f9,synth,-3.015,-335.49,,,,1412958,42910,queue depth 8; 100 pads and 117 clock gates kept; equivalent to the RTL; scan net check still 17 faults
pnr_route_a,d65522a,final,-7.369,-1150.35,-0.110,1,0,1033834,58622,make synth netlist of 43055 cells; flow SDC worst at the pads; inside +0.440; core_clk 2.06 ns from the pad and 0.42 ns skew
pnr_cts_b,d65522a,cts,-7.125,,-0.318,,,,,make synth netlist of 42045 cells; core_clk 2.48 ns from the source on global routes; 1050 hold cells with global route
pnr_route_b,d65522a,final,-7.438,-687.59,-0.109,3,0,1008456,56782,make synth netlist of 42045 cells; inside +0.246 func; core_clk 1.89 ns from the pad and 0.39 ns skew; pci_clk 1.55 and 0.16
pnr_place_b,d65522a,detail_place,0.493,-285.46,-1.070,2,,914889,52766,make synth netlist of 42045 cells; func worst inside the chip at ideal clocks; ports -4.864 func -1.181 shift -2.219 capture (pads)
verify_reset_core_model,2ea7152,bench,,,,,,,,SDRAM model holds the core reset clause; reset_core 3 errors (DQM 00 after the 30 ns window with no burst); 11 of 12 runs pass
verify_workload_warm,2ea7152,bench,,,,,,,,bursts start once the copy loop is warm; write_mbps 113.1 to 125.7; 0 READ bursts in the window
verify_bench,76e7fce,bench,,,,,,,,12 of 12 runs pass on the tree with DQM high outside bursts; write_mbps 125.7; refill_cycles 14; 29.8 s of simulation for all runs
verify_gatesim,6ac11d2,gatesim,,,,,,,,synthesized netlist (41929 cells): 12 of 12 runs pass from three random starts and all ones; final netlist unreadable (scan_lockup_tie is both a cell and a net)
verify_coverage,6ac11d2,coverage,,,,,,,,lines 98.2% (2671 of 2720); branches 96.6% (1217 of 1260); no exclusions
verify_mutants,450847e,mutants,,,,,,,,all 17 of 30 caught (26 needed); control 18 of 20; bufmgr kept as written for a harness fault
verify_mutants_status,57d6d99,mutants,,,,,,,,refill left out (read burst rate fault); all 19 of 30 caught (26 needed); control 18 of 20
verify_bench_read_rate,57d6d99,bench,,,,,,,,sign-off bench: 11 of 12 runs pass; refill fails on 17 target wait states in a 32-word read burst; write_mbps 125.7; 20.7 s of simulation for all runs
verify_bench_read_rate_b,2f1f0a4,bench,,,,,,,,11 of 12 runs pass; refill: 2 of 17 target wait states in a 32-word read burst follow fewer than two data phases (the last phase)
release_layout,f54788a,final,-5.251,,-0.519,0,,1015131,41611,make signoff in a fresh clone; slack from sign-off at 194d71f (pads only; inside met); core_clk 3.154 ns from the pad (falling-edge sinks) and 0.322 ns skew; spares 3.57%; 0 decap gaps; utilization 42.3%
ci_2ae2088,2ae2088,ci,,,,,,,,.ci/run on a fresh clone in 10 minutes; bench and mutants open on the refill run; placed netlist equivalent; early sign-off 3 of 3; floorplan check 19 of 19
signoff_whole_ce0ffba,ce0ffba,signoff,-5.251,,-0.519,,530,1015131,41589,whole sign-off in a fresh clone; LVS 23 of 23; DRC fill spacing (AFil.c1 518; GFil.d 1) and density (M2.j; M2Fil.h 10; M3Fil.h 4; M4Fil.h 1); routing rule check timed out; 88 port pins on TopMetal2; IR VDD 0.53% VSS 0.41%
pad_timing_a,3d2c527,final,-5.517,,-0.029,2,,,,two delay cells at each PCI output enable; 18 of 80 outputs miss hold at fast; port skew and capture output setup met
pad_timing_b,0486e59,final,-5.523,,,2,,,,three delay cells; PCI output hold met; only the read window misses (pending)
release_4dbe2bf,4dbe2bf,signoff,-5.412,,0.026,3,0,1038913,41964,"make signoff --record in a fresh clone; SIGNOFF OPEN (25 passed; open mutants 22 of 30, slack at the read window, electrical at the bidirectional pads); DRC 0 and LVS 23 of 23; own checks pass (clock 3.045 ns and 0.425 ns; IR at 1.25x VDD 0.65% VSS 0.53%; spares 3.47%; 8 of 8 scan chains)"
ci_f0c96e3,f0c96e3,ci,,,,,,,,.ci/run on a fresh clone in 15 minutes; 6 passed; coverage in CI from the freeze
ci_dd3460e,dd3460e,ci,,,,,,,,.ci/run on a fresh clone in 13 minutes after the own checks' shared Liberty reading; 6 passed; every bad input failed
pad_windows_0ae0890,0ae0890,final,-5.412,-199.3,0.026,3,0,,,release layout rebuilt and judged again (slack and electrical); read window setup -5.41 slow against hold from the pad +4.83 fast; PCI pad registers -2.66 to -2.52 against +1.52 to +1.59
proto_618de1f,618de1f,final,-5.901,-606.1,0.068,6,0,,,pads into every PCI target decision; typical corner -0.857 ns at pci_irdy_n to the AD register's clock gate (45 endpoints)
proto_1307918,1307918,groute,,,,13,,,,pads only into the target's end and hold decisions; stopped at 13 overflowed gcells against a limit of 8
proto_f9f6d18,f9f6d18,final,-5.525,-487.4,0.090,1,0,,,Metal3 derate 0.2; 125 endpoints between registers miss by up to 2.09 ns (icache fetch to processor queue)
proto_f001cd1,f001cd1,final,-5.516,-366.3,0.043,5,0,,,setup repair closes reachable ends; 16 endpoints between registers miss by up to 0.29 ns
proto_margin,f001cd1,final,-5.357,-370.1,0.066,1,0,1055135,,setup margin 0.4 ns (not kept); 37 endpoints between registers miss by up to 0.66 ns
proto_area_price,f001cd1,final,-5.363,-370.4,0.064,2,0,1045913,,7 threads; router area price 10 (not kept); between registers +0.098 ns; pad paths +0.015 ns at typical
proto_placement,4dbe123,final,-5.346,-352.5,0.053,1,0,1031494,,7 threads; a third of the endpoints weight placement nets; between registers +0.078 ns; pad paths +0.19 ns at typical
ci_e82b6b9,e82b6b9,ci,,,,,,,,.ci/run on a fresh clone in 14 minutes; 6 passed; mutants 23 of 30; the PCI bus checker's bad sequences 23 of 23 as expected
release_0c29524,0c29524,signoff,-5.346,-352.5,0.053,1,0,1031494,41902,"make signoff --record in a fresh clone in 115 minutes on seven router threads; SIGNOFF OPEN (25 passed; open mutants 23 of 30, slack at the pad inputs only, electrical at the bidirectional pads); between registers +0.078 ns; own checks pass (clock 3.140 ns and 0.436 ns; IR at 1.25x VDD 0.73% VSS 0.56%; spares 3.43%; 8 of 8 chains)"
ci_81e1342,81e1342,ci,,,,,,,,.ci/run on a fresh clone of the release records in 12 minutes; 6 passed
trial_sram_diodes,d4e7edd,final,-5.343,-352.4,0.033,1,0,1046697,,uncommitted trial from the release clock tree; 2792 diodes at the SRAM pins with other cells locked; between registers -0.025 ns at sign-off (2 endpoints); not kept (runs/pnr/antenna_sram_pins.rst)
trial_routed_repair_1,d4e7edd,eco,-5.343,-352.4,0.038,,0,,,uncommitted trial on the diode layout; routed repair aiming at +0.05 ns; between registers +0.001 ns at sign-off; decap check 64 gaps; not kept (runs/pnr/routed_repair.rst)
trial_routed_repair_2,d4e7edd,eco,-5.343,-352.6,0.033,,0,1051454,,uncommitted trial; routed repair aiming at +0.15 ns; decap put back and routed again; between registers -0.095 ns at sign-off; decap check 93 gaps; not kept
antenna_layered_0c29524,0c29524,gds,,,,,,,,layered antenna deck on the release GDS in 63 minutes on one core; no gate over its ratio
ci_0182ea6,0182ea6,ci,,,,,,,,.ci/run on a fresh clone in 17 minutes beside the release run; 6 passed
release_0182ea6,0182ea6,signoff,-5.346,-352.5,0.053,1,0,1031494,41902,make signoff --record in a fresh clone in 114 minutes on seven router threads; the layout of 0c29524 to the byte (same DEF and netlist SHA-256); SIGNOFF OPEN as before (25 passed); own checks pass with the layered antenna check (no gate over its ratio; 67 minutes on one core)
ci_09edd97,09edd97,ci,,,,,,,,.ci/run on a fresh clone in 17 minutes; 7 passed; unit benches 13 of 13; the antenna check failed on its bad input as it must
ci_1bcfc45,1bcfc45,ci,,,,,,,,.ci/run on a fresh clone in 20 minutes (the first six beside another CI run); 7 passed; unit benches 13 of 13 with the new survivor cases
gatesim_testmode_0182ea6,3fcf70e,gatesim,,,,,,,,"signoff run --only gatesim on the layout of 0182ea6 with the first test-mode segment: 23 of 24 items, final/test=reset_pci failed (memory test fail flag; the master model released REQ#, the scan enable, in PCI reset); with REQ# held low after the reset, 24 of 24"
release_3fcf70e,3fcf70e,signoff,-5.346,-352.5,0.053,1,0,1031494,41902,"make signoff --record in a fresh clone in 112 minutes on seven router threads; the layout of 0c29524 to the byte again; SIGNOFF OPEN (25 passed; open mutants, slack, electrical); mutants 24 of 30 with the test-mode pins in reset_pci; own checks pass"
ci_665ec68,665ec68,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME in 16 minutes; 7 passed; bench 16 of 16 with the test-mode segment; unit benches 13 of 13
antenna_probe_0182ea6,b3ff176,antenna,,,,,,,,"signoff run --only antenna on the layout of 0182ea6: pass, 0 nets, note names only the pads (bondpad_70x70, sg13g2_IOPadInOut16mA, sg13g2_IOPadOut16mA) as without ANTENNAGATEAREA; check_antennas -net net21669 -verbose on the same database lists the SRAM pins u_core.u_dcache.u_way0/u_way1.u_macro/A_DIN[32] with their ratios"
gatesim_scanpin_0182ea6,176ae5a,gatesim,,,,,,,,signoff run --only gatesim on the layout of 0182ea6 with the bench driving the scan-enable pin itself in test mode: 24 of 24; make bench 12 of 12; reset_pci fails on mutant 17 (scan outputs 00100000) and on AD[16] driven in test mode (AD fffe00ff)
ci_7e0de40,7e0de40,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME in 17 minutes; 7 passed; bench 16 of 16; mutants 24 of 30; unit benches 13 of 13
clock_edges_e63ca51,e63ca51,clock_check,,,,,,,,"check_clock over both edges at the slow corner; release layout: skew 1.225 ns, insertion 3.077 ns; new board model layout: 1.282 ns with this commit's constraints, 0.787 ns with those it was built with; fails the 0.6 ns limit on all three; the falling-edge sinks trail by the core clock pad's slow falling edge"
eco_newboard_a21be48,a21be48,eco,0.000,0.00,0.078,,0,1008772,57555,"flow/eco.tcl on a copy of the routed chip of the new board model with the constraints it was built with, 3 threads, 47 s; 8 cells sized, 7 hold buffers; flow between registers: slow setup +0.296 to +0.511 ns, fast hold +0.066 to +0.101 ns; signoff --only slack on the final DEF: every slack item passed (func setup -0.031 ns at snoop_match[1] before, +0.295 ns worst between registers after, zero at the lockup latch)"
eco_release_a21be48,a21be48,eco,,,,,0,1031873,60517,"flow/eco.tcl on a copy of the release routed chip with this commit's constraints, 3 threads, 51 s; 35 cells sized, 30 hold buffers; flow between registers: slow setup -0.056 to +0.114 ns, fast hold +0.047 to +0.100 ns; pad paths left: 6515 ends under setup at slow, 90 under hold; sign-off not run"
board_model_a,f5b8bf2,final,-0.031,-0.03,-2.075,275,0,1008712,57548,"first layout on the corrected board model, input edges in 10 to 90% and test pins at the core period, then at five periods; sign-off slack: pad windows met, one path between registers -0.031 ns, capture hold -2.08 ns at sd_dq (tester budget against sd_clk); electrical one SRAM BIST pin 0.618 ns slew; global route had 275 overflowed gcells but detailed routing ended with 0 violations"
board_model_b,29a0fc2,final,-0.009,-0.01,0.056,92,0,1025385,58743,"input edges in 20 to 80%, capture sd_dq against core_clk, falling-edge registers asked 0.4 ns early; sign-off slack: every pad window met (runs/pnr/pad_windows.rst), one path between registers -0.009 ns; electrical one BIST pin slew 0.628 ns; global route 92 overflowed gcells in the west band beside the data cache"
placement_tenth,bb5fa98,final,-0.179,-0.33,0.066,7,0,1015957,58291,"placer's default tenth of timing-driven nets: global route 18 then 7 overflowed gcells; sign-off electrical passed; slack -0.179 ns over 5 endpoints between registers in the data cache, before the ECO stage existed"
pad_band_120,71849a2,groute,,,0.099,1,,,,"pad band 120 um with the falling-edge sinks and the lockup latch asked 0.45 ns early: global route 2 then 1 overflowed gcells, against 23 with the band at 100 um"
integrated_a3,e684687,final,0.215,0.00,0.037,1,0,1027135,59127,"main with the ECO stage, the 120 um band and the falling-edge sinks early, fresh clone, 7 threads; sign-off slack and electrical pass (between registers +0.215 ns at slow, hold +0.037 ns, zero only at the lockup latch); own clock check passes, insertion 2.496 ns, skew over both edges 0.446 ns"
release_1_0,f972975,final,0.040,0.00,0.078,0,0,1021854,57804,"release 1.0: make signoff --record in a fresh clone, 7 router threads, 99 min; SIGNOFF PASS, 30 checks; global route 0 overflowed gcells; ECO 62 cells new, resized or moved, 56 of them hold buffers; sign-off between registers setup +0.040 ns slow (flow +0.478 ns), hold +0.078 ns fast; every own check and the hand-off pass"
release_1_0_bars,f972975,signoff,0.040,0.00,0.078,,0,1021854,57804,"signoff run --release on the layout of release_1_0 in the same clone, 8 jobs, 91 min; SIGNOFF PASS, 31 checks, record 25 of 25 figures within 2%"
ci_cd3fb32,cd3fb32,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 13 min; 7 of 7 steps passed; mutants 28 of 30, unit benches 13 of 13"
eco_perr_a,debf8fc,eco,,,-0.082,,,,,"1.1 ECO trial on the 1.0 routed database, working tree: 12 spare cells, PERR# straight from the pad; PERR# to the event toggle setup +3.650 ns slow, hold -0.082 ns fast on the router's extraction"
eco_perr_b,debf8fc,eco,,,0.560,,,,,"1.1 ECO trial: six spare inverters on the PERR# route, 18 spare cells; PERR# setup +1.532 ns slow, hold +0.560 ns fast"
eco_perr_c,debf8fc,eco,,,0.370,,,,,"1.1 ECO trial: four inverters, 16 spare cells; the global route cured an antenna with a diode, which the frozen check failed as 5 changes of the base layers"
eco_perr_d,debf8fc,eco,,,0.370,,,,,"1.1 ECO trial: the diode barred, two metal jumpers instead; frozen, equiv and rtl pass; electrical fails, state_q[1] drives 9 pins (at most 8)"
eco_perr_e,debf8fc,eco,,,0.310,,0,1021854,57804,"1.1 ECO: the turnaround taken from 1.0's own decode, 14 spare cells; PERR# setup +2.441 / hold +0.310 ns (router), +2.240 / +0.347 ns (sign-off's parasitics); every layout and timing check of sign-off passes; first layer XOR fails on Activ and GatPoly fill, then passes with 1.0's fill"
release_1_1,2a2903b,final,0.040,0.00,0.078,0,0,1021854,57804,"release 1.1: make signoff-eco --record in a fresh clone; 1.0 rebuilt to its recorded netlist and DEF; SIGNOFF PASS on zillah_chip_perr, 31 checks with frozen (0 cells added, removed, moved or resized, 53 nets rerouted); masks Metal1 to Metal5 and Via1 to Via4; own checks pass"
ci_f6c2bdb,f6c2bdb,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 17 min; 9 of 9 steps passed, the patched copy's bench, unit benches and bus checker among them"
ci_caf2359,caf2359,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 16 min; 9 of 9 steps passed"
release_1_1_bars,2a2903b,signoff,0.040,0.00,0.078,,0,1021854,57804,"signoff run signoff/zillah_chip_perr.toml --release on the layout of release_1_1 in the same clone, 8 jobs, 97 min; SIGNOFF PASS, 32 checks, record 25 of 25 figures within 2%"
ci_9ffc4fe,9ffc4fe,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 15 min; 9 of 9 steps passed"
trial150_a,7cb467b,detail_place,-1.176,-123.29,,,,,42675,"CORE_PERIOD=6.667 trial synthesis and placement; worst dcache fence_index to dirty flops (runs/synth/trial_150.rst)"
trial150_b,7cb467b,detail_place,-0.235,-4.01,,,,,42580,"trial with the one-hot fence select (ea9e2a3); register paths above -0.11 ns, rest sd_dq outputs at ideal clocks and test pins"
corr_1_0,f972975,correlation,,,,,,,,"1.0 routed chip, worst 200 setup ends: flow minus sign-off mean +0.224 ns before, -0.019 ns after (runs/pnr/correlation.rst)"
freeze150,bab43ca,eco,0.036,,0.099,,,1044695,59343,"flow of 9adf59b at 6.667 ns; read capture -0.317 ns on the flow's extraction; sign-off --only parasitics,slack,clocks,electrical: slack 51 of 51 (runs/pnr/closure_150.rst)"
s1_pins,bab43ca,eco,0.100,,0.101,,,1033671,58858,"SRAM output registers held at the data pins; clock check skew 0.608 ns, taken out (runs/pnr/closure_150.rst)"
s1_fall055,bab43ca,eco,0.012,,,,,1043632,59521,"as s1_pins with the falling-edge sinks asked 0.55 ns early; insertion 2.86 ns, taken out"
ci_79653e2,79653e2,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 16 min; 8 of 8 steps passed"
release_2_0_first,0342eea,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=--record in a fresh clone; crossings failed at both grades (pad_stage fed two flops, case 6.6); stopped"
release_2_0_second,afe8ca4,eco,-0.142,,0.101,,,1041427,59572,"make signoff SIGNOFF_FLAGS=--record in a fresh clone; SRAM read u_dcache.u_tags.dout[11] at -0.142 ns after the ECO stage; stopped before sign-off"
release_2_0,e1631ae,signoff,0.024,0.00,0.090,,0,1042146,59572,"make signoff SIGNOFF_FLAGS=--record in a fresh clone, 120 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 30 checks each; checks 0 failed; handoff 0 failed (runs/release_2.0.rst)"
ci_9e3389a,9e3389a,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 20 min; 8 of 8 steps passed"
ci_0342eea,0342eea,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 20 min; 8 of 8 steps passed"
ci_afe8ca4,afe8ca4,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 20 min; 8 of 8 steps passed"
ci_8affd5c,8affd5c,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 20 min; 8 of 8 steps passed, unit 14 of 14"
pnr_mends_1,bfbbc8f,eco,-0.152,,0.100,1,0,,,"layout 1 of runs/pnr/closure_mends.rst: RTL of bfbbc8f, flow of 70b9989; worst e_target (branch target) after the ECO stage"
pnr_mends_2,41721aa,global_route,,,,119,,,,"layout 2: stopped, 119 gcells over at the tag channel's mouth"
pnr_mends_3,41721aa,global_route,,,,31,,,,"layout 3: Metal3 adjustment 0.15; stopped at the limit of 8"
pnr_mends_4,41721aa,eco,-0.082,,0.099,31,0,,,"layout 4: ECO in rounds, setup repair in each; round 1 -0.023, round 2 worse"
pnr_mends_5,41721aa,eco,-0.030,,0.100,31,0,,,"layout 5: setup repair in the first round only; SRAM tag read"
pnr_mends_6,41721aa,eco,-0.055,,0.101,14,0,,,"layout 6: SRAM clocks asked 0.15 ns early"
pnr_mends_7,41721aa,eco,0.137,,0.101,1,0,,,"layout 7: SRAM output registers at their pins; skew 0.468; sign-off capture sd_dq setup -0.055 (fast)"
pnr_mends_8,41721aa,eco,-0.082,,0.102,3,0,,,"layout 8: fall sinks 0.35, SRAM clocks 0.10 ns early; way 1 SRAM clock late"
pnr_mends_9,41721aa,eco,0.189,,0.100,1,0,,,"layout 9: SRAM clock request out; skew 0.527; sign-off capture BIST start pin -0.428"
pnr_mends_10,abf8536,eco,0.134,,0.101,1,0,,,"layout 10: BIST start pin at one period in the flow SDC; skew 0.551; sign-off slack 51/51 at both grades"
pnr_mends_11,ebb777c,eco,0.117,,0.101,1,0,,,"layout 11: RTL with the pad reset interlock; DEF e12952d6..., rebuilt byte for byte by the release run; skew 0.551"
ci_819d030,819d030,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 6 min; 8 of 8 steps passed, unit 18 of 18, mutants 27 of 30 and 18 of 20"
release_2_0_b,6de540c,signoff,0.131,0.00,0.095,1,0,1052755,59963,"make signoff SIGNOFF_FLAGS=--record in a fresh clone, 48 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 30 checks each; checks 0 failed; handoff 0 failed; same DEF as pnr_mends_11 (runs/release_2.0.rst)"
release_2_0_b_bars,e407413,signoff_release,0.131,0.00,0.095,,0,,,"signoff run --release on both configurations in the release clone, 35 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 31 checks each, record 25 of 25 items"
ci_c970ac1,c970ac1,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 6 min; 8 of 8 steps passed, unit 18 of 18"
ci_5887b02,5887b02,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 6 min; 8 of 8 steps passed, unit 19 of 19"
pnr_mends2_1,65d03a9,groute,,,,70,,,,"layout 1 of runs/pnr/closure_channel_vias.rst: flow of 65d03a9 with the first form of the 7.13 to 7.15 mends; stopped at global route, 70 gcells over in two strap columns of the data cache channel"
pnr_mends2_2,d851f1e,eco,0.129,,0.101,1,0,,,"layout 2: rail via stacks out of the cache channels' east end; skew 0.476; sign-off slack 51/51 at both grades, grid 11/11, ir 2/2"
pnr_mends2_3,79d468c,eco,0.139,,0.100,1,0,,,"layout 3: RTL with the row-opening guard; skew 0.551; sign-off slack 51/51 at both grades, clocks 24/24, hold +0.098"
release_2_0_c,4b288e1,signoff,0.136,0.00,0.098,1,0,1064487,61369,"make signoff SIGNOFF_FLAGS=--record in a fresh clone, 49 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 30 checks each; checks 0 failed; handoff 0 failed; same DEF as pnr_mends2_3 (runs/release_2.0.rst)"
release_2_0_c_bars,898a1fb,signoff_release,0.136,0.00,0.098,,0,,,"signoff run --release on both configurations in the release clone, 39 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 31 checks each, record 25 of 25 items"
ci_497410a,497410a,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 6 min; 8 of 8 steps passed, unit 19 of 19"
pnr_mends2_4,f97b3e4,eco,0.239,,0.101,1,0,,,"layout 4: direct pick held while five refreshes are owed; cache channel list named once; skew 0.527"
release_2_0_d,fe744eb,signoff,0.238,0.00,0.094,1,0,1059034,60305,"make signoff SIGNOFF_FLAGS=--record in a fresh clone, 46 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 30 checks each; checks 0 failed; handoff 0 failed; same DEF as pnr_mends2_4 (runs/release_2.0.rst)"
release_2_0_d_bars,407dd64,signoff_release,0.238,0.00,0.094,,0,,,"signoff run --release on both configurations in the release clone, 40 min; SIGNOFF PASS zillah_chip_150 and zillah_chip, 31 checks each, record 25 of 25 items"
ci_a3e8d10,a3e8d10,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 6 min; 8 of 8 steps passed, unit 19 of 19"
mutants_trial10,8032cf5,mutants,,,,,,,,"mutant check of the 150 MHz grade alone with the bufmgr keep taken out, signoff 1.6d, 54 s; the run with no mutant on fails the workload bench as in the nine trials before (runs/verify/mutants.rst)"
ci_8032cf5,8032cf5,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME, 5 min; 8 of 8 steps passed, unit 19 of 19, mutants 3 of 3 items"
mutants_by_hand_22c3f08,22c3f08,unit,,,,,,,,"control survivors 99 and 101 of the release draw at fe744eb applied by hand to clones; pci_target_tb fails 89 of 392 checks on 99, dcache_tb fails its copy-back checks on 101 (runs/verify/mutants.rst)"
