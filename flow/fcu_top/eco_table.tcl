# Threshold swaps on the routed top (flow/eco_vt.tcl). Each entry names an
# instance, how many pads on its input chain to swap, nearest first, and the
# flavour they take.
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
# hold into them does not change (run e01).
#
# The pin lag of u_port3. With an SLVT BUFx2 ahead of the partition's hclk
# trunk leaf, the lag at its pin was 139.3 ps at SS, 94.7 at TT and 70.0 at
# FF in run rc5 (128 to 150, 89 to 113 and 70 to 89), and at its crossing
# registers hclk led cclk by 3.7 ps at TT and 10.8 ps at FF once the hand-over
# above was fixed. That buffer in LVT gives 147.8, 100.4 and 73.5 ps at the
# pin, and at the crossing registers a least lag of +1.9 ps at TT and -7.3 ps
# at FF (run e01). The FF miss stays: a pad that adds 11 ps at FF adds about
# 25 at SS, beyond the window there.
set ::eco_tap_pads {
  cclk_tap3 3 SL
  hclk_trunk_leaf3 1 L
}
