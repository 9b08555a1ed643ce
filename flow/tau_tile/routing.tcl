# Routing settings of the tile

# Hold repair after global route
set route_hold_repair 1
set hold_repair {-hold_margin 6}

# Detailed route iterations
set route_end_iteration 64
