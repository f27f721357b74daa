name,figure,value
fcu_port,bench_cclk_per_flit,1.99
fcu_port,bench_lanes,16
fcu_port,cell_area_um2,6938.55
fcu_port,core_area_um2,37048.8
fcu_port,die_area_um2,37886.8
fcu_port,excepted_endpoints,26861
fcu_port,exceptions,17
fcu_port,hold_slack_ns,0.012524
fcu_port,max_delays_ns,3.666
fcu_port,period_ns,0.66665
fcu_port,power_mw,189.902
fcu_port,setup_slack_ns,-0.002783
fcu_port,synth_cells,29861
fcu_port,timed_endpoints,26799
fcu_port,wire_length_um,625443
fcu_top,bench_cclk_per_flit,1.99
fcu_top,bench_lanes,16
fcu_top,cclk_per_flit_x16,1.99
fcu_top,cell_area_um2,2729.3
fcu_top,core_area_um2,244123
fcu_top,die_area_um2,244123
fcu_top,excepted_endpoints,16841
fcu_top,exceptions,19
fcu_top,hold_slack_ns,0.002927
fcu_top,max_delays_ns,3.333
fcu_top,period_ns,0.66665
fcu_top,power_mw,774.81
fcu_top,setup_slack_ns,0.089175
fcu_top,synth_cells,8445
fcu_top,timed_endpoints,16644
fcu_top,wire_length_um,615623
