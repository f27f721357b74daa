# Clock cells swapped on the routed partition (flow/eco.tcl). Each entry of
# ::eco_cells names an instance and the threshold flavour (R, L or SL) or
# the cell it takes. The search below is probe cp02: timing sessions of run
# rc8's routed partition with the parasitics of its sign-off run (s14), each
# cell swapped in the session only. Runs e04 to e07 time the ECO's own
# layout with the parasitics of a sign-off run of it.
#
# Two of the partition's own clock checks missed on that layout:
#
# - The cclk tree reached 315.8 ps at SS (300) at the pattern memories
#   g_part[4] and [5]. Their clock buffers hang on clkbuf_4_1__f_cclk, a
#   BUFx6f that drives 27 fF with a 55 ps slew, 55 um from the two memory
#   buffers; g_part[2], [3], [6] and [7] reached 301.2 to 303.4 ps.
# - The hclk lag at the crossing registers was 20.4 to 48.6 ps at SS against
#   0 to 40. Above 40 were part_data against the write data copies, the
#   record's entry_data against transfer_data (46.8 ps) and part_addr.
#
# A change before routing moves the whole routed tree (run p02), so the
# change is made here, where no other wire moves. A threshold flavour keeps
# the outline and pins; the three buffers of another size are placed again
# beside where they stand and only their nets are routed again.
#
# The entries, by what they do:
#
# - clkbuf_4_1__f_cclk and the two memory buffers below it become BUFx12f:
#   g_part[4] and [5] come about 15 ps earlier.
# - The first cclk root delay cell becomes SLVT: every cclk sink comes
#   7.2 ps earlier at SS (3.9 at TT, 2.3 at FF), which raises every hclk lag
#   by as much.
# - clkbuf_4_0__f_cclk, above g_part[2], [3], [6] and [7], becomes SLVT. In
#   run e04, without it, the new route of its input net left g_part[7] at
#   300.6 ps.
# - The cells that then set the lag's ends, chosen by a search over the
#   flavours of every cell on the clock paths of the crossing registers,
#   with the partition's lag window and flat timing's lags (rc8's flat
#   session, the same pairs in the four partitions) as its bounds: the
#   part_data clock gate becomes SLVT, the record's four entry gates LVT,
#   the copies' two tree roots LVT, three branch buffers of the record's
#   transfer tree, the inverter ahead of the first copies' gate and
#   clkbuf_3_0__f_cclk slower, and seven leaves slower. Three of those leaves
#   (clkbuf_leaf_32_cclk to 34) took back the 6.5 ps that clkbuf_4_0__f_cclk
#   gave their registers, whose lag reached 41.8 ps at SS in run e05.
#   clkbuf_leaf_35_cclk stays as built: slower, it cost the record transfer
#   gate's enable 5.5 ps of setup (run e06).
#
# Run e07, the partition's own clock check with the parasitics of a sign-off
# run of the ECO's layout: cclk tree 298.8 ps at SS (g_part[4]); hclk lag
# 19.5 to 37.9 ps at SS, 12.2 to 34.8 at TT and 7.1 to 36.7 at FF. Setup at
# SS +12.3 ps (the copies into g_part[2]; +12.1 before, at the record
# transfer gate); hold at FF +15.9 ps in func and +9.8 in shift (+15.2 and
# +12.7 before).
set ::eco_cells {
  clkbuf_4_1__f_cclk BUFx12f_ASAP7_75t_SL
  clkbuf_macro_4 BUFx12f_ASAP7_75t_SL
  clkbuf_macro_5 BUFx12f_ASAP7_75t_SL
  clkbuf_4_0__f_cclk SL
  cclk_root_delay_3 SL
  u_pattern.u_writer.u_part_gate.u_icg SL
  u_record.g_entry[0].u_gate.u_icg L
  u_record.g_entry[1].u_gate.u_icg L
  u_record.g_entry[2].u_gate.u_icg L
  u_record.g_entry[3].u_gate.u_icg L
  clkbuf_0__11040_ L
  clkbuf_0__11042_ L
  clkbuf_2_0__f__11037_ R
  clkbuf_2_1__f__11037_ R
  clkbuf_2_2__f__11037_ L
  _40214__8269 R
  clkbuf_3_0__f_cclk L
  clkbuf_leaf_13_cclk R
  clkbuf_leaf_32_cclk L
  clkbuf_leaf_33_cclk L
  clkbuf_leaf_34_cclk L
  clkbuf_leaf_36_cclk R
  clkbuf_leaf_37_cclk L
  clkbuf_leaf_41_cclk R
}

# The pattern memories' write data copies. Flat at SS, in a session of run
# rc9's netlists with the parasitics of its sign-off runs (s16, s17), 376 of
# the 381 failing setup endpoints were the copies' half-cycle paths into the
# memories' wd_in (worst -24.0 ps, median -2.9 ps): the cells above lift the
# memories' clock and lower the copies' and the flat design credits back only
# part of the shared trunk's early-late spread on a path from one edge to the
# other (probe dc01). Each copy is an RVT SDFHx1 that takes 151 ps from
# clock to output at SS into its 10 fF. All 512 copies become SLVT, which
# keeps their outline and pins, so no wire moves, and leaves their clock
# pins as they were. In the same session every copy's path then passes at
# SS, and the hclk lag at the copies stays in the window (partition alone:
# most lag 37.9 / 34.5 / 36.4 ps at SS / TT / FF). Their two clock gates in
# SLVT would gain more, but lift the copies' lag to 46.5 ps at SS.
foreach row {0 1} {
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend ::eco_cells "u_pattern.u_writer.g_row\[$row\].data_copy\[$bit\]\$_DFF_P_" SL
  }
}
