# Clock tree figures of one corner and mode: insertion, skew, hclk lag and clock-path slew

# Clock-path slew limits that the SDC sets, noted as it is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach arg $args {
      if {[string is double -strict $arg]} {
        lappend ::clock_path_limits $arg
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] load_design.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
set mode $::env(MODE)

# Nominal figures for the corner: OCV derates are a timing margin, not part of the tree
unset_timing_derate

# Limits in ps. The cclk split is the revised plan's: 340 from the cclk pin
# to the partition pin, 300 inside the partition.
set limit_insertion {cclk 650 hclk 760 rxclk 380}
set limit_partition_cclk 300
set limit_trunk_cclk 340
set limit_skew_partition 60
set limit_skew_hierarchy 120
set least_lag 0
set most_lag 40

set failures {}
proc judge {ok text} {
  if {$ok} {
    puts "  $text"
  } else {
    puts "  $text  FAIL"
    lappend ::failures $text
  }
}

puts "clock tree of $design_name, corner $corner, mode $mode"
puts "design: $design_files"
puts "constraints: $mode_sdc"
puts "parasitics: $parasitics"

# The clocks of interest, each measured from a port
set partition_level [expr {[llength [get_ports -quiet hclk]] > 0}]
set measured {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {$mode eq "func" && ![regexp {^(cclk|hclk|rxclk[0-9]*)$} $clock]} {
    continue
  }
  if {$mode eq "shift" && $clock ne "scanclk"} {
    continue
  }
  set reference_port [expr {[llength [get_ports -quiet $clock]] > 0 ? $clock : "cclk"}]
  set reference_clock [expr {$reference_port eq $clock ? $clock : "cclk"}]
  set reference_arrival [clock_arrival [get_ports $reference_port] $reference_clock]
  dict set measured $clock [list $reference_port $reference_arrival]
}
if {[dict size $measured] == 0} {
  puts "no clock of mode $mode found"
  puts FAIL
  exit 1
}

# Clock network pins and the cells on it
lassign [clock_network] clock_pins tree_cells
puts "clock network: [llength $clock_pins] pins, $tree_cells buffers and inverters"
judge [expr {$tree_cells > 0}] "clock tree built: $tree_cells buffers and inverters"

# Sink arrivals per clock, generated clock roots apart
set generators [generator_pins]
set sinks [sink_arrivals [clock_sink_pins $clock_pins] $generators $measured]

# Insertion and skew per clock and region
foreach clock [dict keys $measured] {
  lassign [dict get $measured $clock] reference_port
  if {![dict exists $sinks $clock]} {
    judge 0 "$clock: no sinks"
    continue
  }
  set clock_sinks [dict get $sinks $clock]
  set registers [lsearch -all -inline -index 2 $clock_sinks register]
  set macros [lsearch -all -inline -index 2 $clock_sinks macro]
  set blocks [lsearch -all -inline -index 2 $clock_sinks block]
  puts "$clock from port $reference_port: [llength $registers] registers, [llength $macros] macro pins, [llength $blocks] partition pins"
  foreach generator [lsearch -all -inline -index 2 $clock_sinks generator] {
    puts [format "  clock generation register %s at %.1f ps, left out of the sinks" [lindex $generator 0] [lindex $generator 4]]
  }

  set base [regsub {[0-9]+$} $clock ""]
  set with_macros [concat $registers $macros]
  if {[llength $with_macros] > 0} {
    set latest [lindex [lsort -real -index 4 $with_macros] end]
    set insertion [format %.1f [lindex $latest 4]]
    if {$mode eq "shift"} {
      puts "  insertion $insertion ps at [lindex $latest 0]"
    } elseif {$partition_level && $base eq "cclk"} {
      judge [expr {$insertion <= $limit_partition_cclk}] "insertion $insertion ps (partition tree at most $limit_partition_cclk) at [lindex $latest 0]"
    } elseif {$partition_level && $base eq "hclk"} {
      puts "  insertion $insertion ps from the partition pin at [lindex $latest 0]"
    } else {
      set limit [dict get $limit_insertion $base]
      judge [expr {$insertion <= $limit}] "insertion $insertion ps (at most $limit) at [lindex $latest 0]"
    }
  }
  if {[llength $blocks] > 0} {
    set latest [lindex [lsort -real -index 4 $blocks] end]
    set trunk [format %.1f [lindex $latest 4]]
    if {$mode eq "func" && $base eq "cclk"} {
      judge [expr {$trunk <= $limit_trunk_cclk}] "trunk $trunk ps to [lindex $latest 0] (at most $limit_trunk_cclk)"
    } else {
      puts "  trunk $trunk ps to [lindex $latest 0]"
    }
  }

  # Skew over registers; macro pins are reported beside it
  foreach region [lsort -unique [lmap sink $registers {lindex $sink 1}]] {
    set members [lsort -real -index 4 [lsearch -all -inline -index 1 $registers $region]]
    set early [lindex $members 0]
    set late [lindex $members end]
    set skew [format %.1f [expr {[lindex $late 4] - [lindex $early 4]}]]
    set text "skew $skew ps in [expr {$region eq "own" ? $design_name : $region}] ([lindex $early 0] [format %.1f [lindex $early 4]] to [lindex $late 0] [format %.1f [lindex $late 4]])"
    if {$mode eq "shift"} {
      puts "  $text"
    } elseif {$partition_level || $region ne "own"} {
      judge [expr {$skew <= $limit_skew_partition}] "$text, at most $limit_skew_partition"
    } elseif {$base in {cclk hclk}} {
      judge [expr {$skew <= $limit_skew_hierarchy}] "$text, at most $limit_skew_hierarchy"
    } else {
      puts "  $text"
    }
  }
  if {[llength $macros] > 0 && [llength $registers] > 0} {
    set low [lindex [lsort -real -index 4 $macros] 0 4]
    set high [lindex [lsort -real -index 4 $macros] end 4]
    puts [format "  macro clock pins %.1f to %.1f ps" $low $high]
  }
  set regions [lsort -unique [lmap sink $registers {lindex $sink 1}]]
  if {$mode eq "func" && $base in {cclk hclk} && [llength $regions] > 1} {
    set members [lsort -real -index 4 $registers]
    set skew [format %.1f [expr {[lindex $members end 4] - [lindex $members 0 4]}]]
    judge [expr {$skew <= $limit_skew_hierarchy}] "skew $skew ps across the hierarchy ([lindex $members 0 0] to [lindex $members end 0]), at most $limit_skew_hierarchy"
  }
}

# Lag of hclk behind cclk at the registers of each crossing path
if {$mode eq "func" && [dict exists $measured cclk] && [dict exists $measured hclk]} {
  set lags [crossing_lags [crossing_pairs]]
  if {[llength $lags] == 0} {
    judge 0 "hclk lag: no crossing paths between cclk and hclk found"
  } else {
    set least [lindex $lags 0]
    set most [lindex $lags end]
    puts "hclk lag behind cclk at [llength $lags] crossing paths[expr {$partition_level ? ", with the top's share taken from the SDC's hclk source latency" : ""}]"
    judge [expr {[lindex $least 0] >= $least_lag}] [format "least lag %.1f ps (at least %d) at %s against %s" [lindex $least 0] $least_lag [lindex $least 1] [lindex $least 2]]
    judge [expr {[lindex $most 0] <= $most_lag}] [format "most lag %.1f ps (at most %d) at %s against %s" [lindex $most 0] $most_lag [lindex $most 1] [lindex $most 2]]
  }
}

# Slew at every pin of the clock network
set worst_slew 0.0
set worst_pin ""
set over 0
set limit_slew [expr {[llength $clock_path_limits] ? [tcl::mathfunc::min {*}$clock_path_limits] : ""}]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit_slew ne "" && $slew > $limit_slew} {
    incr over
  }
}
if {$limit_slew eq ""} {
  puts [format "clock-path slew: worst %.1f ps at %s; the SDC sets no clock-path limit" $worst_slew $worst_pin]
} else {
  judge [expr {$over == 0}] [format "clock-path slew: worst %.1f ps at %s, %d pins over the SDC's %s ps" $worst_slew $worst_pin $over $limit_slew]
}

if {[llength $failures] > 0} {
  puts FAIL
  exit 1
}
puts PASS
