name,figure,value
tau_tile,bench_cycles,41156
tau_tile,bench_frame_interval_ns,24.9953
tau_tile,bench_latency_cycles,56
tau_tile,cell_area_um2,3681.68
tau_tile,core_area_um2,5252.3
tau_tile,die_area_um2,5419.56
tau_tile,excepted_endpoints,0
tau_tile,exceptions,4
tau_tile,hold_slack_ns,-0.014327
tau_tile,period_ns,0.941
tau_tile,power_mw,2.92845
tau_tile,setup_slack_ns,-0.008657
tau_tile,synth_cells,19374
tau_tile,timed_endpoints,18244
tau_tile,wire_length_um,111978
