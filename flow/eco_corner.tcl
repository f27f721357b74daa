# Timing session of the clock ECO at one corner and mode, driven on stdin

source $::env(PARASITICS_SCRIPT)
source [file join $::env(SCRIPTS_DIR) load_design.tcl]
source [file join $::env(SCRIPTS_DIR) clock_figures.tcl]
set kind $::env(ECO_KIND)
set block [ord::get_db_block]
# A flat session (the top with its partitions' netlists) measures as a
# clocks session, its figures named apart
set prefix [expr {$kind eq "flat" ? "flat_" : ""}]
if {$kind eq "flat"} {
  set kind clocks
}

# Answers go to stdout between a start and an end line, everything else the
# session prints stays outside them
proc answer {text} {
  puts "<<eco"
  puts $text
  puts "eco>>"
  flush stdout
}

# A session linked from netlists and Liberty alone has no cell outlines, so
# its cells are swapped in the timer
proc swap {inst_name master_name} {
  if {$::block eq "NULL" || [$::block findInst $inst_name] eq "NULL" || [[ord::get_db] findMaster $master_name] eq "NULL"} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq "" || $lib_cell eq ""} {
      return "error no $inst_name or $master_name"
    }
    replace_cell $cell $lib_cell
    return ok
  }
  set inst [$::block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {[$inst getMaster] ne $master} {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      return "error $inst_name did not take $master_name"
    }
    $inst setDoNotTouch $dont_touch
  }
  return ok
}

proc db_name {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

# Clock figures, nominal as the clock check takes them
if {$kind eq "clocks"} {
  unset_timing_derate
  set measured {}
  # Each clock from its own port, or from cclk's where the top generates it
  foreach clock {cclk hclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set reference_port [expr {[llength [get_ports -quiet $clock]] > 0 ? $clock : "cclk"}]
    set reference_clock [expr {$reference_port eq $clock ? $clock : "cclk"}]
    dict set measured $clock [list $reference_port [clock_arrival [get_ports $reference_port] $reference_clock]]
  }
  lassign [clock_network] clock_pins
  set generators [generator_pins]

  # Sinks of each clock, found once: registers and macros, and partition pins
  set sinks {}
  set block_pins {}
  foreach pin [clock_sink_pins $clock_pins] {
    if {[get_full_name $pin] in $generators} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach clock [dict keys $measured] {
      if {[clock_arrival $pin $clock] eq ""} {
        continue
      }
      if {$master eq "fcu_port"} {
        dict lappend block_pins $clock $pin
      } else {
        dict lappend sinks $clock [list $pin [string match fake* $master]]
      }
    }
  }
}

# Least setup slack from the scan inputs, with the derates of the level's
# constraints, which the clock figures leave out
proc scan_input_slack {} {
  source [file join [file dirname $::env(SDC_IN)] $::env(TOP)_derates.sdc]
  set path_end [lindex [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay max -group_path_count 1 -sort_by_slack] 0]
  unset_timing_derate
  if {$path_end eq ""} {
    return [list -1e9 "no path from the scan inputs"]
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

# Figures of the session as a dict: name -> {value where}. With `exact` the
# arrivals are the clock check's own, else the fast ones.
proc figures {exact} {
  set arrival [expr {$exact ? "clock_arrival" : "edge_arrival"}]
  set result {}
  if {$::kind eq "clocks"} {
    foreach clock [dict keys $::measured] {
      if {![dict exists $::sinks $clock]} {
        continue
      }
      set reference [lindex [dict get $::measured $clock] 1]
      set latest ""
      set late_time -1e9
      set early_register 1e9
      set late_register -1e9
      foreach sink [dict get $::sinks $clock] {
        lassign $sink pin is_macro
        set time [expr {[$arrival $pin $clock] - $reference}]
        if {$time > $late_time} {
          set late_time $time
          set latest $pin
        }
        if {!$is_macro} {
          set early_register [expr {min($early_register, $time)}]
          set late_register [expr {max($late_register, $time)}]
        }
      }
      dict set result $::prefix${clock}_insertion [list $late_time [get_full_name $latest]]
      dict set result $::prefix${clock}_skew [list [expr {$late_register - $early_register}] registers]
    }
    # Trunk to the partition pins of the top, and the lag at each: hclk pin
    # arrival less cclk's
    foreach clock [dict keys $::block_pins] {
      set reference [lindex [dict get $::measured $clock] 1]
      set trunk [tcl::mathfunc::max {*}[lmap pin [dict get $::block_pins $clock] {expr {[$arrival $pin $clock] - $reference}}]]
      dict set result ${clock}_trunk [list $trunk "partition pins"]
    }
    if {[dict exists $::block_pins hclk]} {
      foreach pin [dict get $::block_pins hclk] {
        set partition [get_full_name [get_cells -of_objects $pin]]
        dict set hclk_at $partition [$arrival $pin hclk]
      }
      foreach pin [dict get $::block_pins cclk] {
        set partition [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $hclk_at $partition]} {
          dict set result pin_lag_$partition [list [expr {[dict get $hclk_at $partition] - [$arrival $pin cclk]}] $partition]
        }
      }
    }
    # The crossing pairs come from a search of the paths, which takes most
    # of a measurement, so the fast figures take the pairs found last. A
    # swap can make another startpoint an endpoint's nearest, so those take
    # the four nearest of each endpoint.
    if {[dict exists $::measured cclk] && [dict exists $::measured hclk]} {
      if {$exact} {
        set lags [crossing_lags [crossing_pairs] $arrival]
      } else {
        if {![info exists ::pairs]} {
          set ::pairs [crossing_pairs 4]
        }
        set lags [crossing_lags $::pairs $arrival]
      }
      if {[llength $lags] > 0} {
        lassign [lindex $lags 0] lag hclk_pin cclk_pin
        dict set result ${::prefix}lag_least [list $lag "$hclk_pin against $cclk_pin"]
        lassign [lindex $lags end] lag hclk_pin cclk_pin
        dict set result ${::prefix}lag_most [list $lag "$hclk_pin against $cclk_pin"]
      }
    }
    # Flat: the bound on the static scan inputs in functional mode, from
    # each scan input to its first scan register, which runs the width of
    # the unit to the far partition. A clock swap does not move it, so the
    # fast figures take the last exact one.
    if {$::prefix ne "" && [llength [get_ports -quiet {scan_in[*]}]] > 0} {
      if {$exact || ![info exists ::scan_input]} {
        set ::scan_input [scan_input_slack]
      }
      dict set result ${::prefix}scan_input $::scan_input
    }
  } else {
    set delay [expr {$::kind eq "setup" ? "max" : "min"}]
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
    set where [expr {$path_end eq "" ? "none" : [get_full_name [get_property $path_end endpoint]]}]
    dict set result $::kind [list $slack $where]
  }
  return $result
}

# Registers of the pairs with the least and the most lag: their clock
# pins' cells, as the database names them
proc lag_ends {count} {
  set ::pairs [crossing_pairs 4]
  set lags [crossing_lags $::pairs edge_arrival]
  set ends [concat [lrange $lags 0 [expr {$count - 1}]] [lrange $lags end-[expr {$count - 1}] end]]
  set cells {}
  foreach end $ends {
    foreach pin [lrange $end 3 4] {
      lappend cells [db_name $pin]
    }
  }
  return [lsort -unique $cells]
}

answer ready
while {[gets stdin line] >= 0} {
  set command [lindex $line 0]
  switch -- $command {
    swap {
      set results {}
      foreach {inst_name master_name} [lindex $line 1] {
        set status [swap $inst_name $master_name]
        if {$status ne "ok"} {
          lappend results $status
        }
      }
      answer [expr {[llength $results] ? [join $results "; "] : "ok"}]
    }
    measure {
      answer [figures 0]
    }
    exact {
      answer [figures 1]
    }
    forget {
      # Figures kept between exact measurements are taken again
      unset -nocomplain ::scan_input
      answer ok
    }
    lag_ends {
      answer [expr {$kind eq "clocks" ? [lag_ends [lindex $line 1]] : {}}]
    }
    write_parasitics {
      file copy -force $::layout_spef [lindex $line 1]
      answer ok
    }
    quit {
      break
    }
    default {
      answer "error unknown command $command"
    }
  }
}
