# After the top's global placement

source [file join $::env(FLOW_DIR) scan_stitch.tcl]

# The test ports sit on the west edge and run to all four partitions, up to
# 800 um away. The floorplan keeps every port net that only meets blocks
# unbuffered, which suits the PHY buses but not these, so they are released
# here and get a buffer next to their driver, which repair can then size and
# follow with more.
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*] scan_en test_mode}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  $net setDoNotTouch 0
  lassign [$bterm getFirstPinLocation] found x y
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -location [list [expr {[ord::dbu_to_microns $x] + 2.0}] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_port -net_name ${name}_port]

  # A scan input that feeds one partition pin gets strong repeaters every
  # 120 um along the channel to it, as the chain ends below do
  set sink ""
  foreach iterm [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set sink $iterm
    }
  }
  if {$sink eq "" || ![string match scan_in* [get_full_name $port]]} {
    continue
  }
  lassign [$sink getAvgXY] found sink_x sink_y
  set channel_y [expr {[[[$sink getInst] getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
  set held [list $buffer]
  set stage 0
  for {set step_x [expr {$x + [ord::microns_to_dbu 120.0]}]} {$step_x < $sink_x - [ord::microns_to_dbu 60.0]} {set step_x [expr {$step_x + [ord::microns_to_dbu 120.0]}]} {
    lappend held [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$sink getNet] getName] \
      -location [list [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $channel_y]] \
      -buffer_name ${name}_repeat_$stage -net_name ${name}_repeat_$stage]
    incr stage
  }
  foreach cell $held {
    set_dont_touch $cell
  }
}

# A partition's chain end runs up to 800 um west to its scan_out pin. Left to
# repair, such a net got a string of small buffers that took 2 ns, and a slow
# edge at the partition pin. It gets a driver beside the partition pin and
# strong repeaters every 120 um along the channel instead.
set repeat_step [ord::microns_to_dbu 120.0]
foreach port [get_ports {scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  $net setDoNotTouch 0
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set from_block [[[$driver getInst] getMaster] isBlock]
  if {$from_block} {
    set y [[[$driver getInst] getBBox] yMax]
    set y [expr {$y + [ord::microns_to_dbu 1.0]}]
  }
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffer [insert_buffer -buffer_cell [expr {$from_block ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}] -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_port -net_name ${name}_port]
  if {!$from_block} {
    continue
  }
  set held [list $buffer]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set stage 0
  for {set step_x [expr {$x - $repeat_step}]} {$step_x > $port_x + $repeat_step / 2} {set step_x [expr {$step_x - $repeat_step}]} {
    set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$bterm getNet] getName] \
      -location [list [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_repeat_$stage -net_name ${name}_repeat_$stage]
    lappend held $repeater
    incr stage
  }
  foreach cell $held {
    set_dont_touch $cell
  }
}
