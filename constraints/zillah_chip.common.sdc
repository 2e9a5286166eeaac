# Zillah-HBMC clocks and interfaces

# A mode file sets mode and the periods before it sources this file. Read alone,
# this is the layout flow's file: functional periods and budgets, with test_mode
# and the scan enable left free so that shift paths are repaired too.
if {![info exists mode]} { set mode flow }

# Take the speed grade's core period from CORE_PERIOD in the environment
# (sign-off sets it from each mode's vars). Without it the period is the
# 150 MHz grade's, at which synthesis and layout close the chip. Shift keeps
# its own period, but crossings stay bound to the grade's.
set grade_period 6.667
if {[info exists ::env(CORE_PERIOD)]} { set grade_period $::env(CORE_PERIOD) }
if {$mode ne "shift"} { set core_period $grade_period }
if {![info exists pci_period]} { set pci_period 30.0 }
set crossing_bound $grade_period
set board_load 9.5

# Core clock, from its pad
create_clock -name core_clk -period $core_period [get_ports core_clk]

# PCI clock, asynchronous to the core
create_clock -name pci_clk -period $pci_period [get_ports pci_clk]

# Forwarded SDRAM clock on its pad, from the toggle register in sdram_io.
# Shift runs the toggle register as data, so it is a clock only in func and capture.
if {$mode ne "shift"} {
  create_generated_clock -name sd_clk -source [get_ports core_clk] -divide_by 2 [get_ports sd_clk]
}

# Margins and corners
set setup_uncertainty 0.2
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Core clock duty cycle of 45 to 55% at the pin. Every path between a rising
# and a falling core edge gets 5% of the period more uncertainty, setup and
# hold. The timer takes a clock pair's uncertainty in place of the clock's
# own, so the pair values include the margins above. Both edges of sd_clk
# come from core_clk rises, so sd_clk counts as a rising core edge.
if {$mode ne "shift"} {
  set duty_setup [expr {$setup_uncertainty + 0.05 * $core_period}]
  set duty_hold [expr {$hold_uncertainty + 0.05 * $core_period}]
  set_clock_uncertainty -setup $duty_setup -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
  set_clock_uncertainty -hold $duty_hold -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
  set_clock_uncertainty -setup $duty_setup -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
  set_clock_uncertainty -hold $duty_hold -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
  set_clock_uncertainty -setup $duty_setup -from [get_clocks sd_clk] -fall_to [get_clocks core_clk]
  set_clock_uncertainty -hold $duty_hold -from [get_clocks sd_clk] -fall_to [get_clocks core_clk]
  set_clock_uncertainty -setup $duty_setup -fall_from [get_clocks core_clk] -to [get_clocks sd_clk]
  set_clock_uncertainty -hold $duty_hold -fall_from [get_clocks core_clk] -to [get_clocks sd_clk]
}

# Board at every port. Every budget is at the pin, so the board's edge
# arrives there as a transition: the slow edge for setup, the fast one for
# hold, on rise and fall alike. The values are 20 to 80% times, the
# measure of the first library read, which the timer converts to the pads'
# 10 to 90% (derived in doc/plan.rst, Board model).
set board_edge_slow 1.98
set board_edge_fast 0.50
set core_clock_edge_slow 0.30
set core_clock_edge_fast 0.15
set board_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_transition -max $board_edge_slow $board_inputs
set_input_transition -min $board_edge_fast $board_inputs
set_input_transition -max $core_clock_edge_slow [get_ports core_clk]
set_input_transition -min $core_clock_edge_fast [get_ports core_clk]
set_load $board_load [all_outputs]

# Port groups
set pci_inputs [get_ports {pci_ad[*] pci_cbe_n[*] pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_req_n[*]}]
set pci_outputs [get_ports {pci_ad[*] pci_cbe_n[*] pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_gnt_n[*]}]
set sd_inputs [get_ports {sd_dq[*]}]
set sd_outputs [get_ports {sd_ras_n sd_cas_n sd_we_n sd_ba[*] sd_a[*] sd_dqm[*] sd_dq[*]}]

# Functional pin budgets
if {$mode in {flow func}} {
  # PCI at its pins: valid 2 to 11 ns out, 7 ns setup and 0 hold in
  set_input_delay -clock pci_clk -min 0.0 $pci_inputs
  set_input_delay -clock pci_clk -max 23.0 $pci_inputs
  set_output_delay -clock pci_clk -min -2.0 $pci_outputs
  set_output_delay -clock pci_clk -max 19.0 $pci_outputs

  # SDRAM against the forwarded clock at its pin, 1 ns of board flight each way
  set_input_delay -clock sd_clk -min 4.5 $sd_inputs
  set_input_delay -clock sd_clk -max 8.0 $sd_inputs
  set_output_delay -clock sd_clk -min -0.8 $sd_outputs
  set_output_delay -clock sd_clk -max 1.5 $sd_outputs
}

# Tester budgets in scan modes, a quarter of the period each way.
# Chains 0 to 5 are on core_clk and 6, 7 on pci_clk, with chain i entering
# at pci_ad[i] and leaving at pci_ad[i+8]. BIST start, done and fail use
# pci_req_n[1] and pci_gnt_n[1:0] for the core.
proc tester_budget {clock period inputs outputs} {
  set share [expr {0.25 * $period}]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -min 0.0 $inputs
    set_input_delay -clock $clock -max $share $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -min 0.0 $outputs
    set_output_delay -clock $clock -max $share $outputs
  }
}

if {$mode in {shift capture}} {
  set core_scan_in [get_ports {pci_ad[0] pci_ad[1] pci_ad[2] pci_ad[3] pci_ad[4] pci_ad[5]}]
  set core_scan_out [get_ports {pci_ad[8] pci_ad[9] pci_ad[10] pci_ad[11] pci_ad[12] pci_ad[13]}]
  set bist_inputs [get_ports {pci_req_n[1]}]
  set bist_outputs [get_ports {pci_gnt_n[*]}]
  set pci_test_outputs [delete_from_list $pci_outputs [concat $core_scan_out $bist_outputs]]
  tester_budget core_clk $core_period $bist_inputs [concat $core_scan_out $bist_outputs]
  if {$mode eq "shift"} {
    # Shift loads the chains, so the scan inputs count against their chain's clock
    set pci_test_inputs [delete_from_list $pci_inputs [concat $core_scan_in $bist_inputs]]
    tester_budget core_clk $core_period $core_scan_in {}
    tester_budget core_clk $core_period $sd_inputs [concat $sd_outputs [get_ports sd_clk]]
  } else {
    set pci_test_inputs [delete_from_list $pci_inputs $bist_inputs]

    # The tester drives the SDRAM data pins against core_clk, the clock it
    # supplies. Against the forwarded sd_clk, a change at that clock's edge
    # would reach the falling-edge capture registers ahead of their hold
    # edge, which the read window's own input delay (4.5 ns) rules out.
    tester_budget core_clk $core_period $sd_inputs {}
    tester_budget sd_clk [expr {2 * $core_period}] {} $sd_outputs
  }
  tester_budget pci_clk $pci_period $pci_test_inputs $pci_test_outputs
}

if {$mode ne "shift"} {
  # SDRAM outputs load only on the core edge where sd_clk falls, and the SDRAM
  # samples them at the next rise, one core period later, which is the default
  # setup edge. Their hold is checked against the rise one core period before
  # that launch, because no pad register loads on a core edge where sd_clk
  # rises (the pad_phase assertions in sdram_io, with phase equal to
  # sd_clk_toggle).
  set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks sd_clk]
}

if {$mode in {flow func}} {
  # Read data launched at an sd_clk rise is captured by the falling-edge
  # registers 2.5 core cycles later, and each beat stands for a whole sd_clk
  # period. fall_beat loads only on the falling edge inside the sd_clk high
  # phase (its assertion in sdram_io), so setup moves two core periods out
  # and hold stays on the capture edge before.
  set_multicycle_path -setup 3 -end -rise_from [get_clocks sd_clk] -fall_to [get_clocks core_clk]
  set_multicycle_path -hold 1 -end -rise_from [get_clocks sd_clk] -fall_to [get_clocks core_clk]
}

# PCI crossing: Gray pointers, synchronized levels and held FIFO words are
# bounded to one core period in both directions, with no hold relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pci_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pci_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pci_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pci_clk] -to [get_clocks core_clk]

# Asynchronous resets, which reach only their synchronizers, bounded like crossings
if {$mode in {flow func}} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n pci_rst_n}]
  set_false_path -hold -from [get_ports {rst_n pci_rst_n}]
}

# Test pins in the layout flow, timed as the tester drives them
if {$mode eq "flow"} {
  set core_test_inputs [get_ports {pci_req_n[0] pci_req_n[1] pci_ad[0] pci_ad[1] pci_ad[2] pci_ad[3] pci_ad[4] pci_ad[5]}]
  tester_budget core_clk $core_period [get_ports test_mode] {}
  set_input_delay -clock core_clk -add_delay -min 0.0 $core_test_inputs
  set_input_delay -clock core_clk -add_delay -max [expr {0.25 * $core_period}] $core_test_inputs

  # Give the test pins as many core periods of setup into core registers as
  # come nearest the 40 ns of shift (five at 7.5 ns, six at 6.667 ns).
  # test_mode is static and the scan enable changes only between shift
  # cycles. The shift and capture mode files time these pins at their own
  # periods or hold them constant, so this relation serves only the layout's
  # repair, which otherwise spent itself on 5,700 scan enable pins behind
  # test_mode's slow board edge. Hold stays at the launch edge. The BIST
  # start pin keeps one period, because capture mode times it so at its
  # synchronizer, and with six periods here the hold repair of the PCI
  # request register beside it put 1.9 ns of delay on the pad's shared net.
  set test_pin_cycles [expr {round(40.0 / $core_period)}]
  set test_pins [concat [get_ports test_mode] [get_ports {pci_req_n[0] pci_ad[0] pci_ad[1] pci_ad[2] pci_ad[3] pci_ad[4] pci_ad[5]}]]
  set_multicycle_path -setup $test_pin_cycles -from [get_clocks core_clk] -through $test_pins -to [get_clocks core_clk]
  set_multicycle_path -hold [expr {$test_pin_cycles - 1}] -from [get_clocks core_clk] -through $test_pins -to [get_clocks core_clk]

  # PCI pads reach core registers only as scan enable, BIST start and the
  # scan inputs of the core chains, all used in test modes alone, so their
  # PCI budget stops at the core. The tester budget above stays, so that
  # hold repair sees the BIST start pin at its synchronizer as the capture
  # mode times it.
  set_false_path -from [get_clocks pci_clk] -through [concat [get_ports {pci_req_n[*]}] $core_test_inputs] -to [get_clocks core_clk]

  # Core registers reach the PCI pads only through the test multiplexers
  # (scan outputs, BIST done and fail), which the scan mode files time.
  set_false_path -from [get_clocks core_clk] -to $pci_outputs
}
