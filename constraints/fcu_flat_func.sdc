# Flat design in functional mode: the top's constraints and the partitions'
# own asynchronous crossings

set here [file dirname [info script]]
source [file join $here fcu_top_func.sdc]

# Each partition's notice queue and link reset bridge cross between its
# recovered clock and cclk through two-stage synchronizers. At the top those
# clocks are rxclk0 to rxclk3, which reach one partition each, so the
# partition's bounds apply to the pair as a whole.
foreach site {0 1 2 3} {
  set_max_delay 666 -ignore_clock_latency -from [get_clocks rxclk$site] -to [get_clocks cclk]
  set_max_delay 666 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rxclk$site]
  set_false_path -hold -from [get_clocks rxclk$site] -to [get_clocks cclk]
  set_false_path -hold -from [get_clocks cclk] -to [get_clocks rxclk$site]
}

# The pattern writers' multicycle to their write data copies, in each partition
set pattern_writer_scopes [list u_port0/ u_port1/ u_port2/ u_port3/]
source [file join $here fcu_port_pattern_load.sdc]
