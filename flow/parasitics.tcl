# Wire values and extraction corners

# Nominal resistance (kohm/um) and capacitance (pF/um) by routing layer
set ::layer_rc {
  Metal1 6.9e-4 1.32e-4
  Metal2 4.4e-4 1.68e-4
  Metal3 4.4e-4 1.73e-4
  Metal4 4.4e-4 1.32e-4
  Metal5 4.4e-4 1.51e-4
}

# Nominal values of whole nets per um of routed wire, vias included, for
# estimates that know no layers
set ::wire_rc {
  -signal 1.45e-3 1.55e-4
  -clock 1.94e-3 1.07e-4
}

# Capacitance by corner, scaled from nominal as sign-off scales its own
# extraction. Resistance is not scaled.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set ::spef_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Set the estimates of one corner, with its capacitance scaled
proc set_corner_rc {corner scale} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {kind resistance capacitance} $::wire_rc {
    set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Set nominal estimates at every corner, then scale the slow and fast ones
# that the session defines
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {kind resistance capacitance} $::wire_rc {
  set_wire_rc $kind -resistance $resistance -capacitance $capacitance
}
foreach corner {slow fast} {
  if {[sta::find_scene $corner] ne "NULL"} {
    set_corner_rc $corner [dict get $::capacitance_scale $corner]
  }
}

# Set the kit's via resistance (kohm a cut). Extraction reads these values
# from the database too, so the platform's values must not stand.
foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
  set_layer_rc -via $via -resistance $resistance
}

set ::extraction_rules $::platform_dir/rcx_patterns.rules

# Write a copy of a nominal SPEF file for each corner with its capacitance
# unit scaled, the form in which sign-off writes its own
proc write_corner_parasitics {nominal folder} {
  file mkdir $folder
  foreach {corner name} $::spef_corners {
    set scale [dict get $::capacitance_scale $corner]
    set source [open $nominal]
    set target [open $folder/$name.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
        puts $target "*C_UNIT [expr {$unit * $scale}] PF"
        break
      }
      puts $target $line
    }
    if {![info exists unit]} {
      error "$nominal has no C_UNIT line in pF"
    }
    fcopy $source $target
    close $source
    close $target
    unset unit
  }
  puts "wrote the corner parasitics of $nominal to $folder"
}
