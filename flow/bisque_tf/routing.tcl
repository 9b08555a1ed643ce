# Routing settings of the top

# Hold repair after global route
# With the tiles and memories clocked at their planned offsets, the tree stage leaves few hold
# misses, and global routing changes the rest. The margin covers the 10 ps by which the routed
# top's hold at FF fell below its global-route estimate (run top-route-5).
set setup_repair {}
# The repair stops after 500 iterations: on the first global route of top-route-7 its hold TNS
# stayed at -12.3 ps from iteration 310 on, while it went on adding a buffer an iteration.
set route_hold_repair 1
set hold_repair {-hold_margin 10 -max_iterations 500}

# Detailed route iterations
# The top started at 18,384 violations in its first pass, so the router stops after 24
# iterations and the database goes on with whatever is left.
set route_end_iteration 24
