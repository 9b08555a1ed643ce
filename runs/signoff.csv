name,figure,value
bisque_tf,bench_cycles,41156
bisque_tf,bench_frame_interval_ns,24.9953
bisque_tf,bench_latency_cycles,56
bisque_tf,cell_area_um2,10993.5
bisque_tf,core_area_um2,101542
bisque_tf,die_area_um2,102301
bisque_tf,excepted_endpoints,324
bisque_tf,exceptions,16
bisque_tf,hold_slack_ns,0.004468
bisque_tf,max_delays_ns,0.941
bisque_tf,period_ns,0.941
bisque_tf,power_mw,68.7706
bisque_tf,setup_slack_ns,0.001887
bisque_tf,synth_cells,45889
bisque_tf,timed_endpoints,71246
bisque_tf,wire_length_um,562377
tau_tile,bench_cycles,41156
tau_tile,bench_frame_interval_ns,24.9953
tau_tile,bench_latency_cycles,56
tau_tile,cell_area_um2,3689.47
tau_tile,core_area_um2,5252.3
tau_tile,die_area_um2,5419.56
tau_tile,excepted_endpoints,0
tau_tile,exceptions,4
tau_tile,hold_slack_ns,0.000671
tau_tile,period_ns,0.941
tau_tile,power_mw,2.92547
tau_tile,setup_slack_ns,0.002878
tau_tile,synth_cells,19374
tau_tile,timed_endpoints,18244
tau_tile,wire_length_um,110265
