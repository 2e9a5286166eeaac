# Place-and-route options of laypnr

# Keep setup repair on the ends that it can close, instead of spending it
# on ends that no repair reaches
set_opt_config -close_reachable 1

# Build the clock latency set on register pins as skew in the tree
set ::pnr_cts_options {-latency_as_skew}

# Keep every cell but the new and resized ones where it stands while the
# ECO repairs the routed chip, never place the die again there, and pad
# only the ends that miss hold, since the repair otherwise pads every end
# that meets it narrowly (1,131 buffers for 8 ends on the routed chip)
set ::eco_repair_options {-skip_cell_moves -skip_placing_again}

# Let the routed repair spend area for slack, since the core has room to
# spare. At the router's default price it left an SRAM read at -0.142 ns
# with twice the cells' area free and changed no cell. At this price it
# changed none either on that database; the release run of 2.0 used it, and
# the flow's own sizing step is what mended the read.
set ::eco_opt_config {-area_per_period 20}
set ::eco_hold_options {-hold_missed_only}
