name,figure,value
lane,bench_input_mbps,400
lane,bench_lane_bits_per_cycle,3.39
lane,cell_area_um2,289535
lane,core_area_um2,608621
lane,die_area_um2,622479
lane,excepted_endpoints,8
lane,exceptions,6
lane,hold_slack_ns,0.108524
lane,max_delays_ns,8.474
lane,period_ns,8.474
lane,power_mw,7.78879
lane,setup_slack_ns,0.711712
lane,synth_cells,12719
lane,timed_endpoints,12758
lane,wire_length_um,795211
