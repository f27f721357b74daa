# Drivers that the parasitics leave out, told apart by whether their net is wired

# A net is wired when it reaches, beyond its driver, a cell pin, a port that
# a cell drives, or a partition pin of a linked netlist. What the layout draws
# no wire for is sorted by kind: a pin that drives nothing, an unused input,
# and a port that lies on a partition pin by abutment (blocks names the
# partitions that stand as timing views).
proc driver_kind {name blocks} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    set net [get_nets -quiet $name]
    set source "input port"
    set driver_name [get_full_name $port]
  } else {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      return wired
    }
    set net [get_nets -quiet -of_objects $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {$master in $blocks} {
      set source "partition output"
    } else {
      set lib_pin [regsub {\[[0-9]+\]$} [get_property $driver lib_pin_name] {}]
      set source "[regsub {_ASAP7_75t_[A-Z]+$} $master {}]/$lib_pin"
    }
    set driver_name [get_full_name $driver]
  }
  if {[llength $net] == 0} {
    return "$source without a net"
  }

  # A partition pin on the net, or the net leaving its partition by a port
  set pins [get_pins -quiet -of_objects $net]
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    lappend pins [[$terms next] pin]
  }
  $terms finish
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      return wired
    }
  }

  # Loads across the hierarchy
  set ends {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[get_full_name $pin] eq $driver_name} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set end port
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
      set end "partition pin"
    } else {
      set end wired
    }
    if {$end eq "wired" || ($end eq "port" && $source ne "partition output")} {
      $connected finish
      return wired
    }
    lappend ends $end
  }
  $connected finish
  if {[llength $ends] == 0} {
    return "$source with no load"
  }
  return "$source on a [lindex $ends 0]"
}

# The annotation after read_spef: counts of unannotated and partly annotated
# drivers, the unannotated drivers of wired nets, and a count per kind of the
# others. Empty where the timer gives no annotation report.
proc driver_annotation {blocks} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    return {}
  }
  set wired {}
  set unwired {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set kind [driver_kind $name $blocks]
    if {$kind eq "wired"} {
      lappend wired $name
    } else {
      dict incr unwired $kind
    }
  }
  dict create unannotated $unannotated partial $partial wired $wired unwired $unwired
}
