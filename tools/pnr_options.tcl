# Place-and-route options of laypnr

# Keep setup repair closing the ends within reach while the board-limited
# pad inputs leave the clocks missed, instead of spending it on those ends
set_opt_config -close_reachable 1
