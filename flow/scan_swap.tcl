# Scan flop swap

source [file dirname [info script]]/setup.tcl
open_stage 2_macros

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Replace each flop by its scan twin, keeping its name and nets
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  dict incr counts $master_name
  incr swapped
}
dict for {master count} $counts {
  puts [format "%-18s -> %-18s %6d" $master [dict get $scan_twin $master] $count]
}
puts "swapped $swapped flops for scan flops"

# Leave no plain flop behind
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    error "flop [$inst getName] kept its plain master"
  }
}

save_stage 3_scan_swap
