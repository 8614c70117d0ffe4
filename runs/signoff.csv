name,figure,value
lestes_ws,bench_cycles,11777
lestes_ws,bench_issue_rate,2
lestes_ws,bench_return_rate,2
lestes_ws,cell_area_um2,18316.3
lestes_ws,core_area_um2,33192
lestes_ws,die_area_um2,34005.2
lestes_ws,excepted_endpoints,480
lestes_ws,exceptions,18
lestes_ws,hold_slack_ns,0.00566
lestes_ws,max_delays_ns,1.176
lestes_ws,period_ns,1.176
lestes_ws,power_mw,109.608
lestes_ws,setup_slack_ns,0.005923
lestes_ws,synth_cells,137277
lestes_ws,timed_endpoints,59620
lestes_ws,wire_length_um,1.26234e+06
