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
