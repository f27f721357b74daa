# Timing of one stage at one corner, per clock, with utilization and Vt shares

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "placed"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$::env(STAGE) eq "cts"} {
    estimate_parasitics -placement
  } else {
    # Sign-off's extraction, read back as SPEF
    source [file dirname [info script]]/parasitics.tcl
    layout_parasitics SS [file dirname $::env(REPORT_OUT)]/parasitics_$::env(STAGE)
  }
}

set report [open $::env(REPORT_OUT) w]

# Setup and hold per clock, from the lists of endpoints
proc endpoint_slacks {file} {
  set worst ""
  set total 0.0
  set failing 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> required actual slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $channel
  return [format "%s %.1f %d" [expr {$worst eq "" ? "none" : $worst}] $total $failing]
}

puts $report "clock setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set setup_file $::env(REPORT_OUT).$clock.setup
  set hold_file $::env(REPORT_OUT).$clock.hold
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 1000000 -endpoint_path_count 1 > $setup_file
  report_checks -path_delay min -to [get_clocks $clock] -format end -group_path_count 1000000 -endpoint_path_count 1 > $hold_file
  puts $report "$clock [endpoint_slacks $setup_file] [endpoint_slacks $hold_file]"
}

# Area and utilization as the flow counts them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isEndCap] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
  }
}
puts $report [format "cells %d" $cells]
puts $report [format "scan_flops %d" $scan]
puts $report [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $report
