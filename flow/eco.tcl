# ECO on the routed database: cells on clock paths swapped to another cell
#
# Reads DB_IN, applies the level's table (ECO_TABLE) and writes DB_OUT. Each
# entry of ::eco_tap_pads is {tap count cell}: the `count` pads nearest the
# tap on its input chain become `cell`, which is a threshold flavour (R, L or
# SL) of the pad's own cell or a cell's full name. Each entry of ::eco_cells,
# where the table sets it, is {instance cell}: that instance becomes `cell`,
# given the same way. A flavour keeps the
# outline and pins, so no wire moves. A cell of another outline is placed
# anew with every other cell held where it stands, the fill around it is
# placed again, and only its own nets are routed again; the router's report
# goes to DRC_OUT. The stage fails on a missing tap, a chain shorter than the
# count, a missing cell or a refused swap.

read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_tap_pads {}
set ::eco_cells {}
source $::env(ECO_TABLE)

# The cell of another threshold flavour: the name ends in _R, _L or _SL
proc flavour_of {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master_name -> stem]} {
    utl::error FLW 971 "ECO: $master_name has no threshold flavour in its name"
  }
  return ${stem}_$flavour
}

# The master a cell takes: a threshold flavour of its own cell or a full name
proc target_master {from cell} {
  set to_name [expr {$cell in {R L SL} ? [flavour_of $from $cell] : $cell}]
  set to [[ord::get_db] findMaster $to_name]
  if {$to eq "NULL"} {
    utl::error FLW 974 "ECO: no cell $to_name"
  }
  return $to
}

# The buffer that drives an instance's input A, if it is one
proc pad_ahead {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pad [$driver getInst]
  if {![string match BUF* [[$pad getMaster] getName]]} {
    return ""
  }
  return $pad
}

set swaps {}
foreach {tap_name count cell} $::eco_tap_pads {
  set tap [$block findInst $tap_name]
  if {$tap eq "NULL"} {
    utl::error FLW 972 "ECO: no tap $tap_name"
  }
  set node $tap
  for {set step 0} {$step < $count} {incr step} {
    set pad [pad_ahead $node]
    if {$pad eq ""} {
      utl::error FLW 973 "ECO: $tap_name has $step pads ahead of it, not $count"
    }
    set from [[$pad getMaster] getName]
    set to [target_master $from $cell]
    lappend swaps $pad $to
    utl::info FLW 977 "ECO: [$pad getName], pad [expr {$step + 1}] ahead of $tap_name, $from to [$to getName]"
    set node $pad
  }
}

foreach {inst_name cell} $::eco_cells {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $inst_name"
  }
  set from [[$inst getMaster] getName]
  set to [target_master $from $cell]
  if {$to eq [$inst getMaster]} {
    utl::error FLW 981 "ECO: $inst_name is $from already"
  }
  lappend swaps $inst $to
  utl::info FLW 977 "ECO: $inst_name, $from to [$to getName]"
}

# Cells of another outline need a place and new wires
set moved {}
foreach {pad to} $swaps {
  if {[[$pad getMaster] getWidth] != [$to getWidth] || [[$pad getMaster] getHeight] != [$to getHeight]} {
    lappend moved $pad
  }
}
if {[llength $moved] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

set swapped 0
foreach {pad to} $swaps {
  if {[$pad getMaster] eq $to} {
    continue
  }
  set dont_touch [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  if {![$pad swapMaster $to]} {
    utl::error FLW 976 "ECO: [$pad getName] did not take [$to getName]"
  }
  $pad setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $moved] > 0} {
  # Fill within 4 um of each moved cell goes, every other cell is held
  set margin [ord::microns_to_dbu 4.0]
  set fill_masters {}
  foreach moved_inst $moved {
    set box [$moved_inst getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMax] > [$box xMin] - $margin && [$other xMin] < [$box xMax] + $margin && \
          [$other yMax] > [$box yMin] - $margin && [$other yMin] < [$box yMax] + $margin} {
        if {[lsearch -exact $fill_masters [$master getName]] < 0} {
          lappend fill_masters [$master getName]
        }
        odb::dbInst_destroy $inst
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # One-site filler among them, so that any gap can be filled, and each
  # fill cell in every threshold flavour, since rows of mixed flavours need
  # fill of their own implant
  if {[lsearch -glob $fill_masters FILLERxp5_*] < 0} {
    lappend fill_masters FILLERxp5_ASAP7_75t_R
  }
  foreach master_name $fill_masters {
    foreach flavour {R L SL} {
      set other [flavour_of $master_name $flavour]
      if {[lsearch -exact $fill_masters $other] < 0 && [$db findMaster $other] ne "NULL"} {
        lappend fill_masters $other
      }
    }
  }
  filler_placement $fill_masters
  foreach moved_inst $moved {
    lassign [$moved_inst getLocation] x y
    utl::info FLW 979 "ECO: [$moved_inst getName] placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    foreach iterm [$moved_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DRC_OUT) -verbose 1
}
if {[llength $moved] == 0} {
  # No routing ran: the report says so and holds no violation
  set report [open $::env(DRC_OUT) w]
  puts $report "# ECO: no cell was placed or routed again"
  close $report
}
utl::info FLW 978 "ECO: $swapped cells swapped, [llength $moved] placed and routed again"
write_db $::env(DB_OUT)
