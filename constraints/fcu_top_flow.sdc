# fcu_top constraints for the layout flow, both modes at once
#
# test_mode and scan_en are left free, so that the trees carry the functional
# clocks and scanclk together and the chains get hold repair as well.

set here [file dirname [info script]]
source [file join $here fcu_top_clocks.sdc]
source [file join $here fcu_top_scan_clock.sdc]

# scanclk and the functional clocks never run together, since the test clock
# muxes here and in the partitions choose one or the other.
# scanclk reaches the hclk tree through the hclk test mux, and the hclk
# declared on the mux output would stop it there, so it is declared on that
# pin as well. The hclk tree's chains then get shift hold repair too. It is
# combinational, since test_mode is free here and scanclk also reaches the
# divider through the cclk mux, which would time its late edge through the
# divider and its early edge around it. Two
# clocks on the mux output stop the tree builder, so the second one comes in
# once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scanclk_hclk -source [get_ports scanclk] -master_clock scanclk -divide_by 1 -combinational -add [get_pins {u_hclk_mux.u_select/Y}]
}

set_clock_groups -physically_exclusive -group [get_clocks -quiet {scanclk scanclk_hclk}] -group [get_clocks {cclk hclk seq_hclk rxclk0 rxclk1 rxclk2 rxclk3 rclk}]

source [file join $here fcu_top_drivers.sdc]
source [file join $here fcu_top_derates.sdc]
source [file join $here fcu_top_interface.sdc]
source [file join $here fcu_top_scan_ports.sdc]
# The flow picks the scan ports' reference register with two corners loaded,
# and sign-off picks its own at each corner, which put the tester's edge at
# FF up to 65 ps earlier than the flow saw it. The flow's scan inputs get
# 100 ps less minimum delay, so that hold repair covers that.
set_input_delay {*}$tester -min -100 [get_ports {scan_in[*]}]
source [file join $here fcu_top_crossings.sdc]
source [file join $here fcu_top_resets.sdc]
source [file join $here fcu_top_scan_ends.sdc]

# Scan enable from the tester
set_input_delay {*}$tester -min 0 [get_ports scan_en]
set_input_delay {*}$tester -max 2000 [get_ports scan_en]

# test_mode is set before a mode starts and held, so no path from it is timed.
set_false_path -from [get_ports test_mode]

# Paths that scanclk launches into functional data are never used, since a
# chain shifts only while scan_en is 1 and then every flop takes its scan input.
source [file join $here fcu_top_functional_ends.sdc]
set_false_path -from [get_clocks -quiet {scanclk scanclk_hclk}] -to $functional_ends
