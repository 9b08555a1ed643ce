# Routing settings of the tile

# Setup and hold repair after global route
# After detailed routing the exchange outputs missed their budget by up to 8.7 ps at SS (run
# tile-signoff-6), so setup repair keeps 10 ps in hand. A hold margin of 10 ps put five hold
# cells on row_valid's path and left it 30.6 ps short of setup (run tile-next-1), so hold
# keeps 6 ps.
set setup_repair {-setup_margin 10}
set route_hold_repair 1
set hold_repair {-hold_margin 6}

# Hold repair of the exchange inputs
# Their hold fell 7.7 ps from the estimate at global route to the routed tile, to -2.3 ps at FF
# in sign-off (run tile-slack-1), while a 12 ps margin on every endpoint left 1,198 endpoints
# to repair and broke setup on the row inputs by 18.3 ps (run tile-route-11). Hold repair
# therefore times these inputs 8 ps earlier than their budget of -30 ps, which their setup room
# of about 200 ps allows, and the budget is set back after it.
set hold_repair_inputs {{west_tower_in west_claim_in east_tower_in east_claim_in} -38 -30}

# Detailed route iterations
set route_end_iteration 64
