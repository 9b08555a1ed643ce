# Clock tree of the tile

# Build the tree from strong SLVT buffers. The 5% derates of both corners apply to the whole
# insertion delay, which SLVT cuts from about 280 to 250 ps at SS. Smaller buffers at the root
# and the leaves left the ungated flops 170 ps after the gated ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair
# Hold inside the tile reads 4 to 6 ps worse in flat timing, so the margin is 6 ps.
set hold_repair {-hold_margin 6}
