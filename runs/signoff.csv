name,figure,value
mailbox_engine,bench_cycles,25626
mailbox_engine,bench_cycles_per_line,3.88
mailbox_engine,bench_snoop_latency_cycles,4
mailbox_engine,bench_startup_cycles,1075
mailbox_engine,bench_window_end_ns,29388
mailbox_engine,bench_window_start_ns,15276
mailbox_engine,cell_area_um2,10993.4
mailbox_engine,core_area_um2,28237.6
mailbox_engine,die_area_um2,29728.7
mailbox_engine,excepted_endpoints,14899
mailbox_engine,exceptions,5
mailbox_engine,hold_slack_ns,-0.007345
mailbox_engine,max_delays_ns,1.176
mailbox_engine,period_ns,1.176
mailbox_engine,power_mw,33.478
mailbox_engine,setup_slack_ns,-0.035612
mailbox_engine,synth_cells,50043
mailbox_engine,timed_endpoints,49017
mailbox_engine,wire_length_um,601270
