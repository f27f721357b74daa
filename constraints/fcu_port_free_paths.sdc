# fcu_port paths with test_mode and scan_en free

set here [file dirname [info script]]
source [file join $here fcu_port_derates.sdc]
source [file join $here fcu_port_interface.sdc]
source [file join $here fcu_port_scan_ports.sdc]
source [file join $here fcu_port_crossings.sdc]
source [file join $here fcu_port_pattern_load.sdc]
source [file join $here fcu_port_resets.sdc]

# Scan enable from the tester
set_input_delay {*}$tester -min 0 [get_ports scan_en]
set_input_delay {*}$tester -max 2000 [get_ports scan_en]

# test_mode is set before a mode starts and held, so no path from it is timed.
set_false_path -from [get_ports test_mode]

# Paths that scanclk launches into functional data are never used, since a
# chain shifts only while scan_en is 1 and then every flop takes its scan input.
source [file join $here fcu_functional_ends.sdc]
set_false_path -from [get_clocks scanclk] -to $functional_ends


source [file join $here fcu_port_scan_ends.sdc]
