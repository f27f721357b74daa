# Clock ECO of the partition (flow/eco.tcl): the cells by role, the figures
# and their targets
#
# The partition's own clock check asks for a cclk tree of at most 300 ps at
# SS at every sink, the pattern memories' clock pins being the latest, and an
# hclk lag behind cclk of 0 to 40 ps at every crossing register pair at SS, TT
# and FF. A change to the tree before routing moves the whole routed tree, so
# the ECO swaps cells on the routed partition instead.

# Targets: figure, corner, mode, relation, limit and, for a target known to
# stay open, the reason. `holds` keeps a figure at the lower of the limit
# and its value before the ECO. Setup takes the flavours' cost on the half-cycle
# launches into the clock gates' enables (the record transfer gate lost
# 5.5 ps to one slower leaf in run e06), hold the shift chains' margin at FF.
set ::eco_targets {
  {cclk_insertion SS func <= 300}
  {cclk_skew SS func <= 60}
  {hclk_skew SS func <= 60}
}
# Functional hold at FF keeps 5 ps, as shift does: with 10, the search on
# run tx1's layout stopped 0.7 ps over the 300 ps tree for want of 4 ps of
# hold at a part_data input, which sign-off needs only above 0.
slack_guards 10 5 5
lag_window 0 40

# Flat timing reads the same crossing pairs 7.6 to 16.4 ps lower at SS and
# 8.2 to 16.0 ps lower at FF than the partition alone (probe cp02), and its
# least lag at FF is below 0 already (rc10: -1.2 ps at u_port3's phase
# sample, a pending item). The partition's least lag therefore keeps at
# least 13 / 9 / 6 ps at SS / TT / FF (rc10: 19.1 / 11.9 / 6.8).
lappend ::eco_targets {lag_least SS func holds 13} {lag_least TT func holds 9} {lag_least FF func holds 6}

# Roles: fixed (every cell takes the option) or search (each cell takes the
# best of its options), a name, the query and the options (a threshold
# flavour R, L or SL of the cell's own cell, or a full cell name).
#
# - The write data copies stay SLVT. Flat at SS their half-cycle paths into
#   the memories' wd_in failed by up to 24 ps with RVT copies (probe dc01);
#   SLVT keeps their outline and clock pins.
# - The launches of the record's half-cycle paths are faster too: the fail
#   map (segments, row, sequence number, the last segment's flags) into the
#   falling-edge transfer registers in LVT, and the transfer registers into
#   the hclk counters and FIFO in SLVT. Flat timing gives a rising-to-falling
#   cclk path 39 ps less than the partition alone and a falling cclk edge
#   into hclk 96 ps less (probe hc01); on run tx4's layout, with RVT
#   launches, the segments missed flat setup at SS by up to 11.1 ps on 27
#   endpoints. SLVT segments cut the scan shift hold at FF between them to
#   3.5 ps (run tx4b); LVT keeps 10.1 ps.
# - The memories' cclk buffers and the buffer above them set the cclk tree,
#   the pattern memories' and the window memories' read clocks alike. Most
#   cells on those paths are SLVT already, so only a larger cell makes them
#   faster; BUFx12f was the fastest in probe cp02 (a larger one loads the
#   level above too much). A faster branch to a pattern memory clocks the
#   registers beside it earlier too (offset and part_addr against them
#   reached 41.8 ps at SS in run e05), so their leaves take part.
# - The root delay chain moves every cclk sink, and so every hclk lag, by
#   as much (root delay cell L to SLVT: -7.2 / -3.9 / -2.3 ps at SS / TT /
#   FF). The first levels of the cclk and hclk trees move large groups of
#   sinks each, so an earlier cclk can be met by an earlier hclk.
# - The gates and tree roots of the groups that set the lag's ends in probe
#   cp02: part_data (hclk) against the write data copies (cclk), the record's
#   entry_data (hclk) against transfer_data (cclk), and part_addr and the
#   phase sample against registers under the pattern memories' branches.
# - The leaves of the registers of the pairs with least and most lag at each
#   corner, as measured on the layout at hand.
set ::eco_roles {
  {fixed "write data copies" {registers u_pattern.u_writer.g_row[*].data_copy*} SL}
  {fixed "fail map segments" {registers u_compare.g_segment[*].segment*} L}
  {fixed "fail map row" {registers u_compare.map_row*} L}
  {fixed "fail map sequence number" {registers u_compare.map_seq*} L}
  {fixed "last segment's fail flags" {registers u_compare.g_segment[*].g_last.group_failed*} L}
  {fixed "transfer registers, failing" {registers u_record.transfer_failing*} SL}
  {fixed "transfer registers, counted" {registers u_record.transfer_counted*} SL}
  {search "pattern memory clock buffers" {sink u_pattern.g_part[*].u_ram.u_macro clk 2} {R L SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}}
  {search "leaves beside the pattern memories" {beside_sink u_pattern.g_part[*].u_ram.u_macro clk} {R L SL}}
  {search "window memory read clock buffers" {sink u_window.g_col[*].g_bank[*].u_ram.u_macro rclk 2} {R L SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}}
  {search "cclk root delay chain" {root cclk} {R L SL}}
  {search "cclk tree top" {top cclk 8} {R L SL}}
  {search "hclk tree top" {top hclk 3} {R L SL}}
  {search "part data gate" {gate u_pattern.u_writer.part_data*} {R L SL}}
  {search "part data tree" {below_gate u_pattern.u_writer.part_data*} {R L SL}}
  {search "record entry gates" {gate u_record.g_entry[*].entry_data*} {R L SL}}
  {search "copies' gates" {gate u_pattern.u_writer.g_row[*].data_copy*} {R L SL}}
  {search "copies' gate drivers" {gate_driver u_pattern.u_writer.g_row[*].data_copy*} {R L SL}}
  {search "copies' tree roots" {below_gate u_pattern.u_writer.g_row[*].data_copy*} {R L SL}}
  {search "transfer gate" {gate u_record.transfer_data*} {R L SL}}
  {search "transfer tree" {below_gate u_record.transfer_data*} {R L SL}}
  {search "leaves at the lag ends" {lag_ends 5} {R L SL}}
}
