# Pad windows

# Report the worst slack of each group of pad paths, setup at the slow
# corner or hold at the fast corner, one corner a session, on the sign-off
# parasitics of that corner. Sign-off's own reports name only the worst
# path into each register, which for the pad registers is often their
# enable loop and not the pad.
# WINDOW_DEF, WINDOW_SPEF, WINDOW_SDC, WINDOW_CORNER (slow or fast).
source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(WINDOW_CORNER)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(WINDOW_DEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

# Collect the data input pins of the cells that match
proc register_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set pci_in {pci_ad[*] pci_cbe_n[*] pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_req_n[*]}
set pci_out {pci_ad[*] pci_cbe_n[*] pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_gnt_n[*]}
set pci_control {pci_frame_n pci_irdy_n pci_trdy_n pci_stop_n}

# Group the pad paths by what they reach
set groups [list \
  "sd_dq to fall_beat" [get_ports {sd_dq[*]}] [register_pins {u_core.u_sdram_io.fall_beat*}] \
  "PCI inputs to their pad registers" [get_ports $pci_in] [register_pins {u_core.u_pci_io.bus_*}] \
  "PAR to the PERR# registers" [get_ports pci_par] [register_pins {u_core.u_pci_io.perr*}] \
  "FRAME#, IRDY#, TRDY#, STOP# into target and master" [get_ports $pci_control] \
    [register_pins {u_core.u_pci_target.* u_core.u_pci_master.* u_core.u_pci_io.*_oe_q* u_core.u_pci_io.*_n_q* u_core.u_pci_io.u_*gate*}] \
  "PERR# to the parity event toggle" [get_ports pci_perr_n] [register_pins {u_core.u_pci_cdc.event_toggle*}] \
  "registers to PCI outputs" [all_registers -clock_pins] [get_ports $pci_out] \
  "memory test flags to pci_gnt_n" [get_cells {u_core.u_mbist.done* u_core.u_mbist.fail*}] [get_ports {pci_gnt_n[*]}]]

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set found 0
foreach {name from to} $groups {
  set worst ""
  set count 0
  foreach path [find_timing_paths -path_delay $delay -from $from -to $to \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$count == 0} {
    puts "pad_windows: $corner: $name: no timed path"
    continue
  }
  incr found
  puts [format "pad_windows: %s: %s: %s %.3f ns over %d endpoints, worst %s" $corner $name $delay $worst $count $where]
}
if {$found == 0} {
  puts "pad_windows: no group has a timed path"
  exit 1
}
