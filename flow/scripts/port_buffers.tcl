# Port buffers

# Buffer every switching port. The tile's wrap feedthrough already meets a buffer at each
# end, and a second pair broke its 60 ps budget, so its nets are held. buffer_ports skips
# ports under case analysis, so scan_en and test_mode get theirs from insert_buffer.
set held [get_nets -quiet {wrap_*}]
if {[llength $held]} {
  set_dont_touch $held
}
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
if {[llength $held]} {
  unset_dont_touch $held
}
