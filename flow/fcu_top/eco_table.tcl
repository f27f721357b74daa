# Clock cells swapped on the routed top (flow/eco.tcl). Each entry of
# ::eco_tap_pads names a tap or trunk leaf, how many pads on its input chain
# to swap, nearest first, and the threshold flavour or the cell they take;
# each entry of ::eco_cells names an instance and its flavour or cell.
#
# What the entries set. hclk must lag cclk by 0 to 40 ps at every crossing
# register, flat, at SS, TT and FF. The partitions' constraints assume a lag
# at their hclk pin of 128 to 150 ps at SS, 89 to 113 at TT and 70 to 89 at
# FF. Each partition hangs on a cclk trunk leaf (cclk_trunk_leafN, an
# INVx13) and an hclk trunk leaf (hclk_trunk_leafN, an INVx13, with a BUFx2
# pad ahead of it at u_port0, u_port2 and u_port3), so the two leaves and the
# pad set the lag at one partition and nothing else.
#
# How they were chosen (probe pl02). Run rc10 built the top again against
# the partition's views with the SLVT write data copies. Timed flat with the
# sign-off parasitics of that build's top and of the partition (run s16,
# whose wires the copies' swap leaves as they were), with run rc9's entries
# on the three hclk pads and on u_port2's cclk leaf, the pin lags were
# 140.1 / 136.1 / 149.3 / 152.3 ps at SS and the crossing lags ran from
# -8.3 ps (u_port0 at FF) to 34.6 ps (u_port3 at SS). For each partition,
# each flavour of its cclk leaf was tried with each flavour of its hclk pad
# (BUFx2, BUFx3, BUFx4f) or, at u_port1, of its hclk leaf (INVx13, INVx11,
# INVx8), timing the pin lag and the lag of the pairs that set each
# partition's least and most lag at any corner. The entries keep every pin
# lag inside its window and give each partition the widest lag margin left:
#
#   partition  pin lag SS / TT / FF   crossing lag SS, TT, FF
#   u_port0    143.2 / 100.6 / 78.6   8.9..28.2, 1.4..24.8, -1.2..29.6
#   u_port1    141.1 / 105.2 / 83.9   10.6..29.9, 8.2..31.6, 4.6..35.4
#   u_port2    148.8 / 104.2 / 81.6   14.1..33.4, 4.8..28.2, 1.5..32.4
#   u_port3    145.7 / 101.6 / 78.5   12.2..31.5, 2.8..26.2, -1.1..29.7
#
# At u_port0 and u_port3 the lag at FF stays about 1 ps below 0: the
# partition's own lag spreads over 18.4 ps at SS and 29.6 ps at FF (its
# phase sample against its write data copies), and a flavour step that lifts
# the least lag at FF by 1 ps lifts the most lag at SS by about 3 ps. The
# mixes that close the FF end there put the pin lag at SS over 150 ps
# (u_port0 at 152.3 ps with an LVT pad and an RVT leaf).
set ::eco_tap_pads {
  hclk_trunk_leaf3 1 L
  hclk_trunk_leaf2 1 BUFx4f_ASAP7_75t_SL
}
set ::eco_cells {
  cclk_trunk_leaf0 R
  cclk_trunk_leaf1 L
  hclk_trunk_leaf1 R
  cclk_trunk_leaf2 R
  cclk_trunk_leaf3 R
}

# The hclk reset hand-over. The hclk reset register u_hclk_reset.hclk_rst
# takes its input from the falling-edge cclk register u_hclk_reset.hold, and
# hclk must lag cclk there by 0 to 40 ps too. In the top that run rc10
# built, its tap (cclk_tap3) has five RVT pads and the lag reads 23.2 / 15.2
# / 11.8 ps at SS / TT / FF, so no pad is swapped there; the flow's own
# timing of the half-cycle path into the hold register passes (cclk setup
# +24.2 ps at SS). Earlier builds needed SLVT pads on that tap (runs e01,
# rc9), since their trees gave the tap six pads, or five placed otherwise.
