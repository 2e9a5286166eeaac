# Place-and-route options of laypnr

# Keep setup repair on the ends that it can close, instead of spending it
# on ends that no repair reaches
set_opt_config -close_reachable 1

# Build the clock latency set on register pins as skew in the tree
set ::pnr_cts_options {-latency_as_skew}
