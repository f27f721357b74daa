# fcu_top functional mode

# Test inputs held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scanclk low in functional use. The partition views carry
# the scanclk pin as a clock of the receive registers, since the rxclk test
# mux sits inside them, so the idle clock is stopped here.
set_case_analysis 0 [get_ports scanclk]

set here [file dirname [info script]]
source [file join $here fcu_top_clocks.sdc]
source [file join $here fcu_top_drivers.sdc]
source [file join $here fcu_top_derates.sdc]
source [file join $here fcu_top_interface.sdc]
source [file join $here fcu_top_crossings.sdc]
source [file join $here fcu_top_resets.sdc]
source [file join $here fcu_top_scan_ends.sdc]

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
