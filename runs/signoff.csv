name,figure,value
chip,bench_input_mbps,400
chip,bench_lane_bits_per_cycle,3.39
chip,cell_area_um2,192945
chip,core_area_um2,2.50877e+06
chip,die_area_um2,5.21666e+06
chip,excepted_endpoints,242
chip,exceptions,18
chip,hold_slack_ns,0.08295
chip,max_delays_ns,8.474
chip,period_ns,8.474
chip,power_mw,38.8482
chip,setup_slack_ns,0.421043
chip,synth_cells,6490
chip,timed_endpoints,9064
chip,wire_length_um,1.15423e+06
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
