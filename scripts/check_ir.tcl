# Static IR drop at 1.25 times the workload power

set def_file $::env(CHECK_DEF)
set work_dir $::env(CHECK_DIR)
set power_table $work_dir/power.tsv
source [file join [file dirname [info script]] chip_views.tcl]
set failures 0
file mkdir $work_dir

proc fail {reason} {
  puts "check_ir: FAIL, $reason"
  incr ::failures
}

proc finish {verdict_name} {
  if {$::failures == 0} {
    puts "check_ir: $verdict_name PASS"
    exit 0
  }
  puts "check_ir: $verdict_name FAIL"
  exit 1
}

# The grid solver adds the timer's own power of each cell to the power set
# for it, which would count the workload twice. So the power is found in a
# first session with the typical Liberty, and the grid is solved in a second
# one, started below, that loads no Liberty.
if {![info exists ::env(CHECK_IR_GRID)]} {
  set spef_file $::env(CHECK_SPEF)
  set sdc_file $::env(CHECK_SDC)
  set activity_file $::env(CHECK_ACTIVITY)
  set least_annotated_pct 95.0

  # Read the routed chip at the typical corner, where sign-off takes its power
  puts "check_ir: reading $def_file"
  read_chip_lefs
  read_chip_libs typ
  read_def $def_file
  read_sdc $sdc_file
  if {$spef_file ne "-"} {
    read_spef $spef_file
  } else {
    puts "check_ir: no parasitics given, switching power counts pin loads only"
  }

  # Read the workload's toggle densities (per second) and duties. Each line
  # of the activity file sets one pin or port, named with dots for slashes.
  set activity [dict create]
  if {[file readable $activity_file]} {
    set stream [open $activity_file]
    while {[gets $stream line] >= 0} {
      if {![string match {set "::so::activity(*} $line]} {
        continue
      }
      if {[string is list $line] && [llength $line] == 3 && [regexp {^::so::activity\((.*)\)$} [lindex $line 1] -> object]
          && [llength [lindex $line 2]] == 2 && [string is double -strict [lindex $line 2 0]]
          && [string is double -strict [lindex $line 2 1]]} {
        dict set activity $object [lindex $line 2]
      } else {
        fail "unparsed activity line: $line"
      }
    }
    close $stream
    puts "check_ir: [dict size $activity] pins and ports in $activity_file"
  } else {
    fail "no workload activity at $activity_file"
  }

  # Annotate every cell pin and input port that the workload toggled
  set cell_pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property [get_cells -of_objects $pin] liberty_cell] eq {} || [get_nets -quiet -of_objects $pin] eq {}} {
      continue
    }
    incr cell_pins
    set name [string map {/ .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
  }
  set annotated_pct [expr {$cell_pins > 0 ? 100.0 * $annotated / $cell_pins : 0.0}]
  puts [format "check_ir: workload activity on %d of %d cell pins (%.1f%%)" $annotated $cell_pins $annotated_pct]
  if {$annotated_pct < $least_annotated_pct} {
    fail [format "activity covers %.1f%% of the cell pins, below %.0f%%" $annotated_pct $least_annotated_pct]
  }

  # Write each instance's workload power. The pads draw through their own
  # supply pins next to the sources and are left out.
  set stream [open $power_table w]
  set workload_w 0.0
  set pad_w 0.0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[string match PAD* [[$db_inst getMaster] getType]]} {
      set pad_w [expr {$pad_w + $watts}]
      continue
    }
    set workload_w [expr {$workload_w + $watts}]
    puts $stream "[$db_inst getName]\t$watts"
  }
  close $stream
  puts [format "check_ir: workload power %.2f mW in the core and macros, %.2f mW in the pads" \
    [expr {$workload_w * 1e3}] [expr {$pad_w * 1e3}]]
  if {$workload_w <= 0.0} {
    fail "no power to analyse"
  }

  # Solve the grid in a session of its own
  set ::env(CHECK_IR_GRID) 1
  flush stdout
  if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    incr failures
  }
  finish "IR drop at 1.25 times the workload power"
}

set supply 1.2
set power_scale 1.25
set drop_limit_pct 2.0
set pads_per_rail 4
set rails {VDD {sg13g2_IOPadVdd 1.2} VSS {sg13g2_IOPadVss 0.0}}

puts "check_ir: solving the grid of $def_file"
read_chip_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Feed every instance 1.25 times its workload power. The supply stays at
# 1.2 V, so each instance draws 1.25 times its current.
set scaled_w 0.0
set rows 0
if {[file readable $power_table]} {
  set stream [open $power_table]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    if {[llength [split $line \t]] != 2 || ![string is double -strict $watts] || [$block findInst $name] eq "NULL"} {
      fail "unparsed power line: $line"
      continue
    }
    set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $watts}]
    set scaled_w [expr {$scaled_w + $power_scale * $watts}]
    incr rows
  }
  close $stream
}
puts [format "check_ir: %d instances draw %.2f mW at %.2f times the workload power" $rows [expr {$scaled_w * 1e3}] $power_scale]
if {$rows == 0} {
  fail "no instance power in $power_table"
}

# Analyse each rail fed at the bond pads of its supply pads
foreach {rail setting} $rails {
  lassign $setting pad_master volts
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "$rail: no such net in the layout"
    continue
  }
  set_pdnsim_net_voltage -net $rail -voltage $volts

  # Find the bond pad on this net in front of each supply pad
  set bond_pads {}
  foreach iterm [$net getITerms] {
    if {[string match bondpad* [[[$iterm getInst] getMaster] getName]]} {
      lappend bond_pads [$iterm getInst]
    }
  }
  set sources {}
  set supply_pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    incr supply_pads
    set pad_box [$inst getBBox]
    set found {}
    foreach bond $bond_pads {
      set box [$bond getBBox]
      if {[$box xMax] >= [$pad_box xMin] && [$box xMin] <= [$pad_box xMax] && [$box yMax] >= [$pad_box yMin] && [$box yMin] <= [$pad_box yMax]} {
        set found $bond
      }
    }
    if {$found eq {}} {
      fail "$rail: supply pad [$inst getName] has no bond pad on $rail"
      continue
    }
    set box [$found getBBox]
    lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {[$box getDX] / double($dbu)}] [$inst getName]]
  }
  puts "check_ir: $rail fed at [llength $sources] of $supply_pads supply pads ($pad_master)"
  if {[llength $sources] != $pads_per_rail} {
    fail "$rail: [llength $sources] pad sources where the pad ring has $pads_per_rail supply pads per rail"
    if {[llength $sources] == 0} {
      continue
    }
  }
  set source_file $work_dir/$rail.sources.csv
  set stream [open $source_file w]
  foreach source $sources {
    lassign $source x y size name
    puts "check_ir: $rail source at ($x, $y) um, $size um wide, on the bond pad of $name"
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
  }
  close $stream

  # Solve the rail and read back the voltage at every supply pin
  set voltage_file $work_dir/$rail.voltage.csv
  file delete -force $voltage_file
  if {[catch {analyze_power_grid -net $rail -vsrc $source_file -voltage_file $voltage_file} message]} {
    if {$message eq "PSM-0069"} {
      fail "$rail: parts of the grid have no path to the pad sources, so the solver stopped ($message)"
    } else {
      fail "$rail: the grid analysis stopped ($message)"
    }
    continue
  }
  if {![file readable $voltage_file]} {
    fail "$rail: the grid analysis wrote no voltages"
    continue
  }
  set stream [open $voltage_file]
  gets $stream header
  set pins 0
  set unparsed 0
  set worst_drop -1.0
  set worst_at {}
  set solved [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      incr unparsed
      continue
    }
    lassign $fields inst_name terminal layer x y voltage
    incr pins
    dict set solved $inst_name 1
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_at "$inst_name/$terminal at ($x, $y) um"
    }
  }
  close $stream
  if {$unparsed > 0 || $pins == 0} {
    fail "$rail: $unparsed unparsed lines and $pins pin voltages in $voltage_file"
    continue
  }

  # Check that every cell and macro on the rail has a voltage from the pads
  set cut 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(CORE|BLOCK)} [[$inst getMaster] getType]] && ![dict exists $solved [$inst getName]]} {
      incr cut
    }
  }
  if {$cut > 0} {
    fail "$rail: $cut cells and macros on $rail get no voltage from the pads"
  }

  set drop_pct [expr {100.0 * $worst_drop / $supply}]
  set verdict PASS
  if {$drop_pct > $drop_limit_pct || $cut > 0} {
    set verdict FAIL
  }
  puts [format "check_ir: %s worst drop %.2f mV, %.3f%% of %.1f V (at most %.1f%%) at %s, %s" \
    $rail [expr {$worst_drop * 1e3}] $drop_pct $supply $drop_limit_pct $worst_at $verdict]
  if {$drop_pct > $drop_limit_pct} {
    fail [format "%s drop %.3f%% above %.1f%%" $rail $drop_pct $drop_limit_pct]
  }
  set measured($rail) 1
}

foreach rail [dict keys $rails] {
  if {![info exists measured($rail)]} {
    fail "$rail: no drop measured"
  }
}
finish rails
