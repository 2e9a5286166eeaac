run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
pnr_scratch_a,ddbf33d,detail_place,-0.699,-1256.28,-0.948,619,,1374075,40743,throwaway netlist; banks at y 500; func core_clk at ideal clocks
pnr_scratch_a_cts,bfc3e44,cts_trial,,,,,,,,tree C: insertion 2.795 ns; skew 0.393 ns rising sinks; 0.900 all
pnr_scratch_b,bfc3e44,detail_place,-0.657,-1165.27,-0.971,181,,1373852,40836,throwaway netlist; banks at y 440; func core_clk at ideal clocks
pnr_scratch_b_cts,bfc3e44,cts_trial,,,,,,,,insertion 2.702 ns; skew 0.332 ns rising sinks; 0.890 all
synth_trial_qd8,846998a,synth,-3.016,-408.19,,,,1401893,42029,queue depth 8; sdram_sched from the working tree; worst at the pci_par pad input; cells without pads and SRAMs, area with SRAMs
synth_trial_qd4,846998a,synth,-3.011,-285.71,,,,1373039,39896,queue depth 4 in a copy of the package
synth_trial_qd12,846998a,synth,-3.015,-219.30,,,,1438948,44333,queue depth 12 in a copy of the package
synth_early_placed_trial,6944e4c,early,,,,,,,,early sign-off on build/pnr/real_d/8_detail.def (earlier netlist); sdc 33/33 constrained 26/26 exceptions 3/3; SIGNOFF PARTIAL
synth_equiv_placed,228a766,equiv,,,,,,,,placed scan netlist of build/pnr/8_detail.def equal to the RTL with test_mode held at 0
synth_early_placed,228a766,early,,,,,,,,early sign-off on build/pnr/8_detail.def; sdc 33/33 constrained 26/26 exceptions 3/3; SIGNOFF PARTIAL
