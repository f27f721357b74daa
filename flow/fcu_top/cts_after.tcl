# After the top's clock tree

# Root cluster registers behind one buffer on the cclk test mux output, which
# also drives the root of the partitions' cclk tree
set block [ord::get_db_block]
set db [ord::get_db]
set cclk_mux [$block findInst u_cclk_mux.u_select]
set cclk_root [[$cclk_mux findITerm Y] getNet]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] cclk_root_registers]
set root_registers [odb::dbNet_create $block clknet_cclk_root_registers]
$root_registers setSigType CLOCK
[$root_buffer findITerm A] connect $cclk_root
[$root_buffer findITerm Y] connect $root_registers
lassign [$cclk_mux getLocation] mux_x mux_y
$root_buffer setLocation $mux_x [expr {$mux_y - [ord::microns_to_dbu 0.27]}]
$root_buffer setPlacementStatus PLACED
$root_buffer setDoNotTouch 1
foreach name $::root_clock_pins {
  [[$block findInst $name] findITerm CLK] connect $root_registers
}
set cclk_test [[$cclk_mux findITerm B1] getNet]
[[$block findInst u_hclk_mux.u_select] findITerm B1] connect $cclk_test
utl::info FLW 943 "clock tree: [llength $::root_clock_pins] registers on the cclk root behind [$root_buffer getName]"

# Trunk match at the partition pins
#
# Each partition builds its hclk tree shorter by the lag that it expects at
# its pins (PIN_HCLK_LAG, at SS). The two trees here differ in length from
# partition to partition, so the earlier of each pair of pins gets buffers
# ahead of its driver until the lag at the pins is within one buffer of that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late]} {
      return $late
    }
  }
  utl::error FLW 944 "no $clock arrival at $pin"
}

set target $::env(PIN_HCLK_LAG)
set step_cell BUFx2_ASAP7_75t_R
set matched 0
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set inst [$block findInst $partition]
  lassign [[$inst findITerm cclk] getAvgXY] found pin_x pin_y
  set top_edge [[$inst getBBox] yMax]
  for {set step 0} {$step < 16} {incr step} {
    set lag [expr {[slow_arrival $partition/hclk hclk] - [slow_arrival $partition/cclk cclk]}]
    set error [expr {$lag - $target}]
    if {abs($error) < 12.0} {
      break
    }
    set pin [expr {$error > 0 ? "cclk" : "hclk"}]
    set driver [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $top_edge] + 2.0 + 0.27 * ($step % 6)}]]
    $driver setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $step_cell -load_pins [list [$driver getName]/A] -location $location \
      -buffer_name ${partition}_${pin}_match_$step -net_name ${partition}_${pin}_match_$step]
    $driver setDoNotTouch 1
    set_dont_touch $buffer
    incr matched
    estimate_parasitics -placement
  }
  utl::info FLW 945 "clock tree: $partition hclk lag [format %.1f $lag] ps at SS against $target"
}
utl::info FLW 946 "clock tree: $matched trunk match buffers"

source [file join $::env(FLOW_DIR) cts_after.tcl]
