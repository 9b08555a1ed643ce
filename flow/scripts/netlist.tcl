# Netlist with supply pins

source flow/scripts/common.tcl
read_db $build/final.odb
file mkdir $::env(HANDOFF)
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $::env(HANDOFF)/${design}_pg.v
