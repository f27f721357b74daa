# Pads swapped on the routed top (flow/eco.tcl). Each entry names an
# instance, how many pads on its input chain to swap, nearest first, and the
# threshold flavour or the cell they take. Every figure here is flat timing
# on run rc5's routed layout with sign-off's parasitics, and after the swap
# on the ECO's own layout with sign-off's parasitics of it.
#
# The hclk reset hand-over. The hclk reset register u_hclk_reset.hclk_rst
# takes its input from the falling-edge cclk register u_hclk_reset.hold, and
# hclk must lag cclk there by 0 to 40 ps, as at the crossing registers in the
# partitions. On run rc5's routed layout, with sign-off's parasitics, the lag
# was -5.0 ps at SS, -7.7 at TT and -8.2 at FF: the tap of the hold register
# and the reset stretch (cclk_tap3) ends its pad chain in six RVT BUFx2.
# Timed flat on that layout, every mix of RVT, LVT and SLVT among those pads
# and the hclk tap's inverter was tried; the three pads nearest the tap in
# SLVT give 34.6, 13.5 and 3.7 ps, the widest margin to both ends at all
# three corners (3.7 ps). The tap's sinks then reach their clock about 35 ps
# earlier at SS; the least setup slack into them is then +33.1 ps at SS, and
# hold into them does not change (run e01). Run rc9 replaced this entry; see
# below.
#
# The pin lag of u_port3. With an SLVT BUFx2 ahead of the partition's hclk
# trunk leaf, the lag at its pin was 139.3 ps at SS, 94.7 at TT and 70.0 at
# FF in run rc5 (128 to 150, 89 to 113 and 70 to 89), and at its crossing
# registers hclk led cclk by 3.7 ps at TT and 10.8 ps at FF once the hand-over
# above was fixed. That buffer in LVT gives 147.8, 100.4 and 73.5 ps at the
# pin, and at the crossing registers a least lag of +1.9 ps at TT and -7.3 ps
# at FF (run e01). The FF miss stays: a pad that adds 11 ps at FF adds about
# 25 at SS, beyond the window there.
#
# The pin lag of u_port0 and u_port2, 154.8 and 157.1 ps at SS in run rc5,
# beyond 150. Every cell on their hclk path is SLVT already, so the BUFx2
# that drives each one's hclk trunk leaf becomes a stronger buffer, placed
# again beside the leaf, with its two nets routed again. Of BUFx3, BUFx4,
# BUFx4f, BUFx5, BUFx6f and BUFx8, BUFx6f is fastest (142.6 and 144.6 ps at
# SS, 75.6 and 72.2 at FF, run e02), and BUFx4f leaves both pins nearer the
# middle of the windows: 145.9 and 147.9 ps at SS, 101.7 and 100.4 at TT,
# 77.4 and 74.1 at FF (run e03), where the least lag at the crossing
# registers at TT is +1.4 ps against -1.0 with BUFx6f.
set ::eco_tap_pads {
  hclk_trunk_leaf3 1 L
  hclk_trunk_leaf0 1 BUFx4f_ASAP7_75t_SL
  hclk_trunk_leaf2 1 BUFx4f_ASAP7_75t_SL
}

# Run rc9 built the top again against the partition's new views (its ECO
# stage). The top's tree then gave cclk_tap3 five pads, not six, and with the
# three nearest in SLVT the hand-over's lag read 60.2 ps at SS, 30.5 at TT and
# 15.8 at FF in a timing session of rc9's top with sign-off's parasitics.
# With every pad RVT it read 22.4, 10.2 and 4.4 ps; with only the nearest in
# SLVT 39.3, 19.1 and 9.6; with only the third nearest (cclk_tap3_pad_26200,
# the name the tree stage gives it in this build) 33.0, 15.9 and 7.5 ps,
# the widest margin to both ends (7.0 ps), which the entry below takes.
#
# The hand-over's data. In the same build the path from u_cclk_reset.rst
# (rising cclk, early tap) to the falling-edge register u_hclk_reset.hold
# missed by 4.2 ps of setup at SS in the flow's own timing, at four and at
# eight threads alike, with the three nearest pads in SLVT: half a cycle,
# with an RVT BUFx2 that timing repair put on the data net. That buffer in
# SLVT gave +12.4 ps with the same extraction, with hold on the path at
# +105.6 ps, and no wire moves. With the pads above, setup into the register
# reads +42.5 ps at SS with sign-off's parasitics and the swap.
#
# The pin lag of u_port2. In rc9's top, built again against the partition's
# new views, hclk lagged cclk at u_port2's pins by 153.7 ps at SS, 106.7 at
# TT and 81.0 at FF (128 to 150, 89 to 113 and 70 to 89), and flat at its
# crossing registers by 23.4 to 41.7 ps at SS (0 to 40). Every cell on its
# hclk path is already SLVT or the BUFx4f above, so its cclk trunk leaf
# cclk_trunk_leaf2, an SLVT INVx13, becomes RVT and clocks the partition
# later: 147.9, 102.4 and 79.2 ps at the pins and 17.6 to 35.9 ps at SS at
# the crossing registers, timed in a session of rc9's top with sign-off's
# parasitics (probe pl01). The least lag at FF there falls from +1.1 to
# -0.7 ps; a threshold step moves it about a third as far as at SS, so no
# flavour meets both the pin window at SS and the crossing window at FF.
set ::eco_cells {
  cclk_tap3_pad_26200 SL
  rebuffer6295 SL
  cclk_trunk_leaf2 R
}
