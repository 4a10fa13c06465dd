name,figure,value
mailbox_engine,bench_cycles,25638
mailbox_engine,bench_cycles_per_line,3.86
mailbox_engine,bench_request_own_cycles,53
mailbox_engine,bench_request_own_median_cycles,32
mailbox_engine,bench_snoop_latency_cycles,4
mailbox_engine,bench_startup_cycles,1075
mailbox_engine,bench_window_end_ns,29388
mailbox_engine,bench_window_start_ns,15276
mailbox_engine,cell_area_um2,10540
mailbox_engine,core_area_um2,28336.5
mailbox_engine,die_area_um2,29831.6
mailbox_engine,die_aspect,1.40333
mailbox_engine,excepted_endpoints,14922
mailbox_engine,exceptions,5
mailbox_engine,hold_slack_ns,0.001316
mailbox_engine,max_delays_ns,1.176
mailbox_engine,period_ns,1.176
mailbox_engine,power_mw,32.6965
mailbox_engine,setup_slack_ns,0.008381
mailbox_engine,synth_cells,51579
mailbox_engine,timed_endpoints,50682
mailbox_engine,wire_length_um,615873
