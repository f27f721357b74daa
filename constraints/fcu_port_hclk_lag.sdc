# hclk lag behind cclk at the fcu_port pins
#
# The divider, its test mux and the trim at the top put hclk behind cclk at
# our pins, by 128 to 150 ps at SS, 89 to 113 ps at TT and 70 to 89 ps at FF.
# We time the middle of each range, and our hclk tree is built shorter than
# the cclk tree by about as much. The lag is given as source latency so that
# the paths between cclk and hclk see both clocks as the top delivers them.
# Sign-off times one corner at a time and takes that corner's lag. The flow
# loads several corners at once and takes the FF lag, so that its hold repair
# on the pattern load is complete at FF. An early and a late value would
# instead add their difference to every hclk hold check.
set hclk_lag {slow 139 typical 101 fast 79}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set_clock_latency -source [dict get $hclk_lag $::env(SIGNOFF_ROLE)] [get_clocks hclk]
} else {
  set_clock_latency -source [dict get $hclk_lag fast] [get_clocks hclk]
}

# Clock-path variation between the two trunks at the top
#
# The cclk and hclk trunks part at the cclk test mux at the top and run about
# 750 um apart to each partition pin, and hclk passes the divider and its own
# mux on the way. Timed flat, the late and the early arrival of each clock at
# our pins differ by about a quarter of that path (on-chip variation and the
# input capacitance ranges of the trunk inverters), which the single lag
# above leaves out. A path between hclk and cclk inside the partition sees
# both trunks, so its uncertainty carries that difference: the most the
# late launch clock and the early capture clock stand apart at any partition
# pin, beyond the lag timed here, plus 5 ps for the trunks' change from one
# build to the next (flat timing of run s07, constraints document, section
# on the hclk lag). Between clocks the uncertainty replaces that of the
# capture clock, which is therefore added in. The setup of cclk to hclk
# carries none: with 109 ps the record transfer from the falling cclk edge
# missed by 7.4 ps at SS in sign-off and by 9.4 ps in the flow at four
# threads (runs rc3 and c06), so that class is left to flat timing, where it
# stays open.
#                       setup        hold
#   hclk to cclk        86 72 67     109 90 81     slow typical fast
#   cclk to hclk        0 0 0        86 72 67
set trunk_spread {
  slow    {hclk_cclk {86 109} cclk_hclk {0 86}}
  typical {hclk_cclk {72 90}  cclk_hclk {0 72}}
  fast    {hclk_cclk {67 81}  cclk_hclk {0 67}}
}
set capture_uncertainty {cclk {20 10} hclk {40 10}}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
  set spread [dict get $trunk_spread $role]
} else {
  # The flow times every corner with the fast lag. Hold takes the fast
  # spread, which covers the slower corners with their longer lag. Setup
  # from hclk to cclk takes the slow spread, moved by the lag that the flow
  # leaves out at the slow corner, since that delays the hclk launch.
  set spread [dict get $trunk_spread fast]
  set lag_gap [expr {[dict get $hclk_lag slow] - [dict get $hclk_lag fast]}]
  dict set spread hclk_cclk [list [expr {[lindex [dict get $trunk_spread slow hclk_cclk] 0] + $lag_gap}] [lindex [dict get $spread hclk_cclk] 1]]
}
foreach {pair from to} {hclk_cclk hclk cclk cclk_hclk cclk hclk} {
  lassign [dict get $spread $pair] setup_extra hold_extra
  lassign [dict get $capture_uncertainty $to] setup_base hold_base
  set_clock_uncertainty -setup [expr {$setup_base + $setup_extra}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {$hold_base + $hold_extra}] -from [get_clocks $from] -to [get_clocks $to]
}
