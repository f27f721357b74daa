# Before the top's clock tree

source [file join $::env(FLOW_DIR) cts_before.tcl]

# The partitions are blocks too, so the common step has taken their clock
# pins off the tree with the memories'. Left so, they would join the leaf net
# of the nearest top register after the tree, which for cclk is a small leaf
# at the divider, 800 um from u_port0. They are put back here, each behind a
# strong buffer just outside the pin. A placed partition has no tree yet and
# its cclk pin carries over 800 fF, which the buffer takes off the top's tree.
set block [ord::get_db_block]
set memory_clock_pins {}
set partition_clock_pins 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name registers
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "fcu_port"} {
    lappend memory_clock_pins $entry
    continue
  }
  set clock_net [[[$block findInst [lindex $registers 0]] findITerm CLK] getNet]
  set iterm [$inst findITerm $pin_name]
  $iterm connect $clock_net

  lassign [$iterm getAvgXY] found pin_x pin_y
  set top_edge [[$inst getBBox] yMax]
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $top_edge] + 1.0}]]
  set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [list $inst_name/$pin_name] \
    -location $location -buffer_name ${inst_name}_${pin_name}_driver -net_name ${inst_name}_${pin_name}_pin]
  set_dont_touch $buffer
  incr partition_clock_pins
}
set ::macro_clock_pins $memory_clock_pins
utl::info FLW 941 "clock tree: $partition_clock_pins partition clock pins back on the tree behind a buffer"

# cclk root cluster
#
# The plan delivers cclk and hclk to each partition on a matched pair of
# trunks, with hclk one divider delay behind, so the divider must be clocked
# at the cclk root and not at a leaf. The top's own cclk registers (the reset
# synchronizer, the divider and the hclk reset stretch) take the root too, so
# that the divider's reset input comes from a register clocked with it. Their
# clock pins leave the tree builder here and join the test mux output after
# the tree, which then carries only the partitions' cclk pins.
set cclk_mux [$block findInst u_cclk_mux.u_select]
set cclk_root [[$cclk_mux findITerm Y] getNet]
set ::root_clock_pins {}
foreach iterm [$cclk_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend ::root_clock_pins [$inst getName]
  }
}
foreach name $::root_clock_pins {
  [[$block findInst $name] findITerm CLK] disconnect
}

# In shift both test muxes must pass scanclk at the same time, or every chain
# step between the root registers and the hclk tree needs hold repair. The
# hclk mux's test input leaves the scanclk tree here and joins the cclk mux's
# after it.
set hclk_test [[$block findInst u_hclk_mux.u_select] findITerm B1]
$hclk_test disconnect

# The placer keeps these registers beside the divider and the hclk test mux,
# near the sequencer pins, while the cclk test mux follows the cclk pin to
# the east edge. The cclk test mux moves to the divider, so that both trees
# start at the same place. The cclk pin's run to it is buffered as the first
# stage of the cclk tree, ahead of the divider, so it adds nothing to the lag.
set divider [$block findInst u_hclk_div.clk_half\$_DFF_P_]
lassign [$divider getLocation] root_x root_y
set row_height [ord::microns_to_dbu 0.27]
$cclk_mux setLocation [expr {$root_x + [ord::microns_to_dbu 2.0]}] [expr {$root_y + $row_height}]
[$block findInst u_cclk_mux.u_select_inv] setLocation [expr {$root_x + [ord::microns_to_dbu 3.5]}] [expr {$root_y + $row_height}]

# The forwarded hclk gets a driver of its own beside the seq_hclk pin, so
# that the pin's wire and load do not slow the hclk test mux, which also
# drives the root of the hclk tree and sets the divider delay.
set hclk_mux [$block findInst u_hclk_mux.u_select]
set forwarded [$block findBTerm seq_hclk]
set port_net [$forwarded getNet]
set hclk_root [odb::dbNet_create $block hclk_root]
$hclk_root setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $hclk_root
  $inst setDoNotTouch $held
}
set port_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] seq_hclk_driver]
[$port_driver findITerm A] connect $hclk_root
[$port_driver findITerm Y] connect $port_net
lassign [$forwarded getFirstPinLocation] found port_x port_y
$port_driver setLocation $port_x [expr {$port_y - [ord::microns_to_dbu 4.0]}]
$port_driver setPlacementStatus PLACED
$port_driver setDoNotTouch 1

detailed_placement
utl::info FLW 942 "clock tree: [llength $::root_clock_pins] registers held for the cclk root, cclk test mux moved to the divider"
