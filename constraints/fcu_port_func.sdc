# fcu_port functional mode

# Test inputs held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here fcu_port_clocks.sdc]
source [file join $here fcu_port_drivers.sdc]
source [file join $here fcu_port_hclk_lag.sdc]
source [file join $here fcu_port_derates.sdc]
source [file join $here fcu_port_interface.sdc]
source [file join $here fcu_port_crossings.sdc]
source [file join $here fcu_port_pattern_load.sdc]
source [file join $here fcu_port_resets.sdc]

# The scan ports are static in functional use, since scan_en is 0 and no
# flop takes its scan input. They are bounded like asynchronous pins so that
# their wires stay buffered, and have no hold check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check from the static scan inputs
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan outputs, bounded as above
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check to the static scan outputs
set_false_path -hold -to [get_ports {scan_out[*]}]

# The library times the scan input with scan_en held at 0 as well
source [file join $here fcu_port_scan_ends.sdc]
