name,figure,value
fcu_port,bench_cclk_per_flit,1.99
fcu_port,bench_lanes,16
fcu_port,bench_line_rate_from_ns,252098
fcu_port,bench_line_rate_to_ns,255794
fcu_port,cell_area_um2,6852.12
fcu_port,core_area_um2,37048.8
fcu_port,die_area_um2,37886.8
fcu_port,excepted_endpoints,28657
fcu_port,exceptions,19
fcu_port,hold_slack_ns,0.010053
fcu_port,max_delays_ns,3.666
fcu_port,multicycles,3
fcu_port,period_ns,0.66665
fcu_port,power_mw,221.488
fcu_port,setup_slack_ns,0.015002
fcu_port,synth_cells,30375
fcu_port,timed_endpoints,27571
fcu_port,wire_length_um,696472
fcu_top,bench_cclk_per_flit,1.99
fcu_top,bench_lanes,16
fcu_top,bench_line_rate_from_ns,252098
fcu_top,bench_line_rate_to_ns,255794
fcu_top,cclk_per_flit_x16,1.99
fcu_top,cell_area_um2,2822.62
fcu_top,core_area_um2,244123
fcu_top,die_area_um2,244123
fcu_top,excepted_endpoints,16841
fcu_top,exceptions,19
fcu_top,hold_slack_ns,0.003345
fcu_top,max_delays_ns,3.333
fcu_top,period_ns,0.66665
fcu_top,power_mw,901.889
fcu_top,setup_slack_ns,0.011533
fcu_top,synth_cells,8486
fcu_top,timed_endpoints,16644
fcu_top,wire_length_um,610346
