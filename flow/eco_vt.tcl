# ECO on the routed database: threshold swaps that keep every cell's footprint
#
# Reads DB_IN, applies the level's table (ECO_TABLE) and writes DB_OUT. A
# swap between threshold flavours of one cell keeps its outline and pins, so
# no wire moves and the stage needs no placement or routing. Each entry of
# ::eco_tap_pads is {tap count flavour}: the `count` pads nearest the tap on
# its input chain take the flavour given; a tap may be any instance with an
# input A, a trunk leaf too. The stage fails on a missing tap, a
# chain shorter than the count, a cell with no such flavour or a swap that
# the database refuses.

read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_TABLE)

# The cell of another threshold flavour: the name ends in _R, _L or _SL
proc flavour_of {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master_name -> stem]} {
    utl::error FLW 971 "ECO: $master_name has no threshold flavour in its name"
  }
  return ${stem}_$flavour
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

set swapped 0
foreach {tap_name count flavour} $::eco_tap_pads {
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
    set to_name [flavour_of $from $flavour]
    set to [$db findMaster $to_name]
    if {$to eq "NULL"} {
      utl::error FLW 974 "ECO: no cell $to_name"
    }
    if {[[$pad getMaster] getWidth] != [$to getWidth] || [[$pad getMaster] getHeight] != [$to getHeight]} {
      utl::error FLW 975 "ECO: $to_name has another outline than $from"
    }
    if {$from ne $to_name} {
      set dont_touch [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      if {![$pad swapMaster $to]} {
        utl::error FLW 976 "ECO: [$pad getName] did not take $to_name"
      }
      $pad setDoNotTouch $dont_touch
      incr swapped
    }
    utl::info FLW 977 "ECO: [$pad getName], pad [expr {$step + 1}] ahead of $tap_name, $from to $to_name"
    set node $pad
  }
}
utl::info FLW 978 "ECO: $swapped cells swapped"
write_db $::env(DB_OUT)
