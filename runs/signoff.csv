name,figure,value
pcs_lane,cell_area_um2,8635.33
pcs_lane,core_area_um2,14293
pcs_lane,die_area_um2,14929.9
pcs_lane,excepted_endpoints,4424
pcs_lane,exceptions,21
pcs_lane,hold_slack_ns,0.00579
pcs_lane,max_delays_ns,8.6568
pcs_lane,multicycles,3
pcs_lane,period_ns,0.8888
pcs_lane,power_mw,29.9665
pcs_lane,setup_slack_ns,0.039967
pcs_lane,synth_cells,53665
pcs_lane,timed_endpoints,32795
pcs_lane,wire_length_um,401195
pcs_top,bench_codeword_cycles,105.89
pcs_top,cell_area_um2,6457.32
pcs_top,core_area_um2,231702
pcs_top,die_area_um2,234090
pcs_top,excepted_endpoints,1630
pcs_top,exceptions,27
pcs_top,hold_slack_ns,0.009468
pcs_top,max_delays_ns,8.6568
pcs_top,multicycles,2
pcs_top,period_ns,0.8888
pcs_top,power_mw,458.558
pcs_top,setup_slack_ns,0.011327
pcs_top,synth_cells,30260
pcs_top,timed_endpoints,42476
pcs_top,wire_length_um,1.11043e+06
