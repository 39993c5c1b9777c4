name,figure,value
chip,bench_input_mbps,400
chip,bench_lane_bits_per_cycle,3.39
chip,cell_area_um2,188010
chip,core_area_um2,2.50877e+06
chip,die_area_um2,5.21666e+06
chip,excepted_endpoints,242
chip,exceptions,18
chip,hold_slack_ns,0.109181
chip,max_delays_ns,8.474
chip,period_ns,8.474
chip,power_mw,39.0635
chip,setup_slack_ns,0.485521
chip,synth_cells,6497
chip,timed_endpoints,9064
chip,wire_length_um,1.12529e+06
chip_140,bench_floor_bits_per_cycle,1.22
chip_140,bench_input_mbps,400
chip_140,bench_lane_bits_per_cycle,2.857
chip_140,cell_area_um2,192524
chip_140,core_area_um2,2.50877e+06
chip_140,die_area_um2,5.21666e+06
chip_140,excepted_endpoints,243
chip_140,exceptions,19
chip_140,hold_slack_ns,0.102785
chip_140,max_delays_ns,97.142
chip_140,period_ns,7.142
chip_140,power_mw,45.1302
chip_140,setup_slack_ns,0.205894
chip_140,synth_cells,6539
chip_140,timed_endpoints,9064
chip_140,wire_length_um,1.14799e+06
chip_140b,bench_floor_bits_per_cycle,1.165
chip_140b,bench_input_mbps,400
chip_140b,bench_lane_bits_per_cycle,2.857
chip_140b,cell_area_um2,199755
chip_140b,core_area_um2,2.50877e+06
chip_140b,die_area_um2,5.21666e+06
chip_140b,excepted_endpoints,239
chip_140b,exceptions,19
chip_140b,hold_slack_ns,0.110457
chip_140b,max_delays_ns,97.142
chip_140b,period_ns,7.142
chip_140b,power_mw,46.1661
chip_140b,setup_slack_ns,0.31957
chip_140b,synth_cells,6560
chip_140b,timed_endpoints,9172
chip_140b,wire_length_um,1.16044e+06
chip_eco1,bench_input_mbps,400
chip_eco1,bench_lane_bits_per_cycle,3.39
chip_eco1,cell_area_um2,188019
chip_eco1,core_area_um2,2.50877e+06
chip_eco1,die_area_um2,5.21666e+06
chip_eco1,excepted_endpoints,243
chip_eco1,exceptions,19
chip_eco1,hold_slack_ns,0.109181
chip_eco1,max_delays_ns,98.474
chip_eco1,period_ns,8.474
chip_eco1,power_mw,39.0635
chip_eco1,setup_slack_ns,0.336772
chip_eco1,synth_cells,6526
chip_eco1,timed_endpoints,9064
chip_eco1,wire_length_um,1.12539e+06
lane,bench_input_mbps,400
lane,bench_lane_bits_per_cycle,3.39
lane,cell_area_um2,289567
lane,core_area_um2,608621
lane,die_area_um2,622479
lane,excepted_endpoints,8
lane,exceptions,6
lane,hold_slack_ns,0.081329
lane,max_delays_ns,8.474
lane,period_ns,8.474
lane,power_mw,7.85111
lane,setup_slack_ns,0.863906
lane,synth_cells,12692
lane,timed_endpoints,12782
lane,wire_length_um,793126
lane_140,bench_input_mbps,400
lane_140,bench_lane_bits_per_cycle,2.857
lane_140,cell_area_um2,291790
lane_140,core_area_um2,608621
lane_140,die_area_um2,622479
lane_140,excepted_endpoints,8
lane_140,exceptions,6
lane_140,hold_slack_ns,0.102093
lane_140,max_delays_ns,7.142
lane_140,period_ns,7.142
lane_140,power_mw,9.34509
lane_140,setup_slack_ns,0.046686
lane_140,synth_cells,12734
lane_140,timed_endpoints,12782
lane_140,wire_length_um,796502
lane_140b,bench_floor_bits_per_cycle,1.165
lane_140b,bench_input_mbps,400
lane_140b,bench_lane_bits_per_cycle,2.857
lane_140b,cell_area_um2,328410
lane_140b,core_area_um2,608621
lane_140b,die_area_um2,622479
lane_140b,excepted_endpoints,8
lane_140b,exceptions,6
lane_140b,hold_slack_ns,0.04755
lane_140b,max_delays_ns,7.142
lane_140b,period_ns,7.142
lane_140b,power_mw,9.7226
lane_140b,setup_slack_ns,0.049854
lane_140b,synth_cells,14267
lane_140b,timed_endpoints,14314
lane_140b,wire_length_um,858412
