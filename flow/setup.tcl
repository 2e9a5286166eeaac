# Libraries, views and parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir build/pnr
if {[info exists ::env(PNR_BUILD)]} {
  set build_dir $::env(PNR_BUILD)
}

set lef_files [list \
  $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $pdk_refs/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $pdk_refs/sg13g2_sram/lef/$master.lef
}

set corner_libs(slow) [list \
  $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk_refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list \
  $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk_refs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_libs(slow) $pdk_refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $pdk_refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Read timing views, slow corner first
proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage
proc open_stage {name} {
  read_timing_views
  read_db $::build_dir/$name.odb
  read_sdc $::env(PNR_SDC)
  set_timing_parasitics
}

# Set wire values and the cells kept out of optimization
proc set_timing_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Write the database and the DEF of a stage
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved stage $name"
}

# Return the pad instance on a port
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

# Return the net on a pad's core-side pin
proc pad_net {port pin} {
  set net [[[port_pad $port] findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "pad of $port has nothing on $pin"
  }
  return $net
}

# Trace a clock pin back through buffers, inverters and clock gates to its pad
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# Find a net by a name pattern
proc find_net {pattern} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} {
      return $net
    }
  }
  return {}
}
