# Routing settings of the top

# Hold repair after global route
# The top's hold repair had already reached its buffer limit at the clock tree, and repair
# here made about 40 passes a minute over 7,400 endpoints, so the top is routed with the
# hold misses that the clock-tree stage left, and sign-off measures them.
set route_hold_repair 0
set hold_repair {-hold_margin 6}

# Detailed route iterations
# The top started at 18,384 violations in its first pass, so the router stops after 24
# iterations and the database goes on with whatever is left.
set route_end_iteration 24
