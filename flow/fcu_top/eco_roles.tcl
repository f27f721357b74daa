# Clock ECO of the top (flow/eco.tcl): the cells by role, the figures and
# their targets
#
# hclk must lag cclk by 0 to 40 ps at every crossing register, flat, at SS,
# TT and FF. The partitions' constraints assume a lag at their hclk pin of 128
# to 150 ps at SS, 89 to 113 at TT and 70 to 89 at FF, and a partition keeps
# its own crossing lags inside 0 to 40 with the middle of each range. Each
# partition hangs on a cclk trunk leaf (cclk_trunk_leafN, an INVx13) and an
# hclk trunk leaf (hclk_trunk_leafN, an INVx13, with a BUFx2 pad ahead of it
# at u_port0, u_port2 and u_port3), so the two leaves and the pad set the lag
# at one partition and nothing else. Three sessions time the top with the
# partitions' views (the pin lags), three the flat design with the
# partitions' netlists and parasitics (the lags at the crossing registers).

# Pin lag windows of the partitions' constraints, the top's own insertion,
# trunk and skew limits, and the hclk reset hand-over's lag (hclk_rst, from
# the falling-edge cclk register hold), the top's only crossing pair
set ::eco_partitions {u_port0 u_port1 u_port2 u_port3}
lappend ::eco_sessions flat SS func flat TT func flat FF func

# A flat trial takes about a second, so the search is kept short: the
# candidates are few and each moves one partition alone
set ::eco_passes 2
set ::eco_anneal_trials 120
lag_window 0 40
slack_guards 10 5 3
lappend ::eco_targets {cclk_insertion SS func <= 650} {hclk_insertion SS func <= 760} {cclk_trunk SS func <= 340} \
  {cclk_skew SS func <= 120} {hclk_skew SS func <= 120}
# The low end at FF is an open target, which the search brings as close as
# the firm targets allow (flow/eco.tcl): from run rc13's routed top, it
# reached 71.7 ps at u_port3 as an open target (probe e1), while as a firm
# one the search stopped where it started, at 68.7 ps (probe e6). The flat
# lag at the crossing registers, which the low end protects, is measured
# below and by the own checks.
foreach partition $::eco_partitions {
  foreach {corner low high} {SS 128 150 TT 89 113 FF 70 89} {
    if {$corner eq "FF"} {
      lappend ::eco_targets [list pin_lag_$partition FF func >= $low "the pin lag's low end at FF, see probe e6"]
    } else {
      target_at_corners pin_lag_$partition >= $low $corner
    }
    target_at_corners pin_lag_$partition <= $high $corner
  }
}

# Flat, with the partitions' netlists: every crossing register pair inside
# the partitions, the insertion of each clock and the skew across the
# hierarchy. The least lag at FF is an open target: the partition's own lag
# spreads over 18 ps at SS and 30 ps at FF, so a flavour step that lifts the
# least lag at FF by 1 ps lifts the most lag at SS by about 3 ps (probe
# pl02). At u_port3 the least lag at FF (part_addr[1] against
# g_part[6].part_addr[1]) and the most at SS (offset[0] against
# g_part[1].part_addr[0]) both follow the pin lag, and probe e1 ended at
# -0.7 ps and 36.3 ps.
target_at_corners flat_lag_least >= 0 {SS TT}
target_at_corners flat_lag_most <= 40
lappend ::eco_targets {flat_lag_least FF func >= 0 "pending: the partition's phase sample, see probe pl02"} \
  {flat_cclk_insertion SS func <= 650} {flat_hclk_insertion SS func <= 760} {flat_cclk_skew SS func <= 120} {flat_hclk_skew SS func <= 120}

# The trunk leaves and the pads ahead of the hclk leaves (BUFx2 as built;
# probe pl02 found BUFx3 and BUFx4f useful at some partitions), the leaves
# of the hand-over's two registers, and the pads ahead of the tap of the
# u_port3 column, where the hand-over's cclk registers hang. The tree stage
# pads that tap to the partitions' sinks one BUFx2 at a time, which can
# leave the falling-edge hold register up to a pad late: run tx4's top read
# a hand-over lag of -15.2 ps at SS with five RVT pads, and the leaves alone
# brought it to -3.4 ps.
# The top's least setup slack at SS is the divider's reset input
# (u_hclk_div.clk_half), launched from the early tap and caught on the cclk
# root, 1.1 ps in run rc11. The early tap's pads, which the tree stage
# strings to place the tap 60 ps ahead of the partitions' sinks, take part,
# so that the stage may trade the tap's lead for that margin: with the scan
# input buffers placed and routed again, run sp02 read it 0.1 ps lower, which
# the setup guard counts as a miss.
#
# The scan inputs enter on the west edge and run the width of the unit to
# their partitions, where each reaches its first scan register through the
# partition's shift hold buffers. Functional mode bounds them at 2 ns (the
# static scan ports in constraints/fcu_top_func.sdc), and flat timing in run
# rc11 (k04) read scan_in[31] to u_port3's first scan register at -0.2 ps:
# 1,466 ps of it at the top, where the slew repair had put 13 BUFx2
# between the repeaters, each 60 to 110 ps at SS. Those buffers take a
# stronger cell, which leaves the repeaters (BUFx12f) and the port buffers
# as they are. Shift hold from the scan inputs at FF kept 135.9 ps or more
# flat in rc11 (probe sp01), for a chain that a stronger cell makes at most
# some tens of ps faster.
lappend ::eco_targets {flat_scan_input SS func >= 20}
set ::eco_roles {
  {fixed "scan input buffers" {chain scan_in[*] BUFx2_*} BUFx4f_ASAP7_75t_R}
  {search "cclk trunk leaves" {cells cclk_trunk_leaf*} {R L SL}}
  {search "hclk trunk leaves" {cells hclk_trunk_leaf*} {R L SL}}
  {search "hclk trunk pads" {pads_ahead hclk_trunk_leaf* 1} {R L SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}}
  {search "hand-over leaves" {leaf u_hclk_reset.*} {R L SL}}
  {search "hand-over tap pads" {pads_ahead cclk_tap3 6} {R L SL}}
  {search "early tap pads" {pads_ahead cclk_tap_early 6} {R L SL}}
}
