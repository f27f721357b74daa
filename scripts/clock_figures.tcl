# Clock measurements shared by the clock check and the clock ECO

# Arrival of the rising source edge of a clock at a pin, whichever edge the pin sees
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_min rise_max fall_min fall_max]} {
      if {$rise_max ne "---"} {
        return $rise_max
      }
      if {$fall_max ne "---"} {
        return $fall_max
      }
    }
  }
  return ""
}

# The same from the pin's arrival properties, about a thousand times faster.
# Only for a pin that one clock reaches and whose tree is shorter than half a
# period: the earlier of the rise and fall arrivals is then the rising edge's.
proc edge_arrival {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {min($rise, $fall)}]
}

proc region_of {name} {
  if {[regexp {^(u_port[0-9]+)[./]} $name -> region]} {
    return $region
  }
  return own
}

# Pins of the clock network and the count of buffers and inverters on it
proc clock_network {} {
  set tree_cells 0
  set clock_pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend clock_pins $pin
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr tree_cells
      }
    }
  }
  return [list $clock_pins $tree_cells]
}

# Register clock pins and macro clock pins. The timer counts a macro clock pin
# without a register check (the window's write clock) as no register clock,
# so such pins are taken from the clock network.
proc clock_sink_pins {clock_pins} {
  set sink_pins [all_registers -clock_pins]
  set listed [lmap pin $sink_pins {get_full_name $pin}]
  foreach pin $clock_pins {
    if {[get_property $pin direction] eq "input" && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_full_name $pin] ni $listed} {
      lappend sink_pins $pin
    }
  }
  return $sink_pins
}

# A register that makes a generated clock (the hclk divider) is the root of
# that clock, not a sink of its master
proc generator_pins {} {
  set generators {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set pins [get_property $clock sources]
    for {set level 0} {$level < 8 && [llength $pins] > 0} {incr level} {
      set drivers {}
      foreach pin $pins {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
          set net [get_nets -quiet -of_objects $input]
          if {$net ne ""} {
            lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
          }
        }
      }
      set pins {}
      foreach driver $drivers {
        set register_clocks [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "is_register_clock==1"]
        if {[llength $register_clocks] > 0} {
          lappend generators {*}[lmap pin $register_clocks {get_full_name $pin}]
        } else {
          lappend pins $driver
        }
      }
    }
  }
  return $generators
}

# Sink arrivals per clock: clock -> {name region kind arrival insertion}.
# `measured` maps each clock to its reference port and that port's arrival.
proc sink_arrivals {sink_pins generators measured} {
  set sinks {}
  foreach pin $sink_pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [expr {$master eq "fcu_port" ? "block" : ([string match fake* $master] ? "macro" : "register")}]
    set name [get_full_name $pin]
    if {$name in $generators} {
      set kind generator
    }
    foreach clock [dict keys $measured] {
      set time [clock_arrival $pin $clock]
      if {$time eq ""} {
        continue
      }
      lassign [dict get $measured $clock] reference_port reference_arrival
      dict lappend sinks $clock [list $name [region_of $name] $kind $time [expr {$time - $reference_arrival}]]
    }
  }
  return $sinks
}

proc clock_pin_of {pin clock} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock] && [clock_arrival $candidate $clock] ne ""} {
      return $candidate
    }
  }
  return ""
}

# Clock pin pairs of the crossing paths between cclk and hclk, each the
# endpoint's nearest startpoint (or its `count` nearest), partition pins left
# out: {hclk_pin cclk_pin}
proc crossing_pairs {{count 1}} {
  set pairs {}
  foreach {from to} {hclk cclk cclk hclk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1000000 -endpoint_path_count $count -unique_paths_to_endpoint] {
      set start [clock_pin_of [get_property $path_end startpoint] $from]
      set end [get_property $path_end endpoint_clock_pin]
      if {$start eq "" || $end eq ""} {
        continue
      }
      if {[get_property [get_cells -of_objects $start] ref_name] eq "fcu_port" || [get_property [get_cells -of_objects $end] ref_name] eq "fcu_port"} {
        continue
      }
      lappend pairs [expr {$from eq "hclk" ? [list $start $end] : [list $end $start]}]
    }
  }
  return $pairs
}

# Lag of hclk behind cclk at each pair, least first: {lag hclk_name
# cclk_name hclk_pin cclk_pin}
proc crossing_lags {pairs {arrival clock_arrival}} {
  set lags {}
  foreach pair $pairs {
    lassign $pair hclk_pin cclk_pin
    set lag [expr {[$arrival $hclk_pin hclk] - [$arrival $cclk_pin cclk]}]
    lappend lags [list $lag [get_full_name $hclk_pin] [get_full_name $cclk_pin] $hclk_pin $cclk_pin]
  }
  return [lsort -real -index 0 $lags]
}
