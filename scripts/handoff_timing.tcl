# Hand-off timing views of one level, mode and corner in the timer

# STEP=write reads the committed mode constraints and writes them out as one
# SDC. STEP=read reads the shipped views back, as the chip team will, and
# holds the worst slack to the figures that the write step measured.
set step $::env(STEP)
set corner $::env(CORNER)

# Every warning of a read fails the view, since the timer warns and goes on
# where a name does not resolve or a file is cut short. The committed
# constraints are no view, so their warnings are only shown. An exception
# that ends on a hardened block's pin with no check in its model only warns,
# and is kept as the constraints have it.
proc block_pin {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] == 1 && [get_property [get_cells -of_objects $pin] ref_name] in $::env(BLOCKS)}
}

proc read_quietly {view command {strict 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL $view: $message"
    exit 1
  }
  set warnings {}
  foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $output] {
    if {[regexp {^Warning 1551: .* '([^']+)' is not a valid endpoint} $line -> name] && [block_pin $name]} {
      puts "note $view: $line"
    } else {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    puts "[expr {$strict ? {FAIL} : {note}}] $view: [llength $warnings] warnings"
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    if {$strict} {
      exit 1
    }
  }
  return $message
}

# Libraries
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
foreach lib $::env(VIEW_LIBS) {
  read_quietly $lib [list read_liberty $lib]
  puts "read $lib"
}

# Netlist
read_quietly $::env(NETLIST) [list read_verilog $::env(NETLIST)]
if {![read_quietly $::env(NETLIST) [list link_design $::env(TOP)]]} {
  puts "FAIL $::env(NETLIST): $::env(TOP) does not link"
  exit 1
}
puts "read $::env(NETLIST): [llength [get_cells *]] instances in $::env(TOP)"

# A level's own timing model must have the netlist's ports
set model [get_lib_cells -quiet */$::env(TOP)]
if {[llength $model] > 0} {
  set model_name [get_full_name $model]
  set mismatched {}
  set ports [get_ports *]
  foreach port $ports {
    set pin [get_lib_pins -quiet $model_name/[get_full_name $port]]
    if {[llength $pin] == 0 || [get_property $pin direction] ne [get_property $port direction]} {
      lappend mismatched [get_full_name $port]
    }
  }
  if {[llength $mismatched] > 0} {
    puts "FAIL $model_name: [llength $mismatched] of [llength $ports] ports missing or of another direction: [lrange $mismatched 0 9]"
    exit 1
  }
  puts "model $model_name: every one of [llength $ports] ports has its pin"
}

# Parasitics. A driver without them is accepted only where its net carries no
# wire in the layout: a port that lies on a partition pin by abutment, or a
# pin that drives nothing.
source [file join [file dirname [info script]] annotation.tcl]
read_quietly $::env(SPEF) [list read_spef $::env(SPEF)]
set annotation [driver_annotation $::env(BLOCKS)]
if {[dict size $annotation] == 0} {
  puts "FAIL $::env(SPEF): no annotation report"
  exit 1
}
dict with annotation {}
if {$partial > 0 || [llength $wired] > 0} {
  puts "FAIL $::env(SPEF): $partial drivers partly annotated, [llength $wired] unannotated on wired nets"
  foreach name [lrange $wired 0 9] {
    puts "  $name"
  }
  exit 1
}
puts "read $::env(SPEF): $unannotated drivers without parasitics, none of them on a wired net"

# Constraints
if {$step eq "write"} {
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1

  # write_sdc drops derates on library cells, so the ones that the mode sets
  # are kept here and written after it.
  set cell_derates {}
  rename set_timing_derate handoff_set_timing_derate
  proc set_timing_derate {args} {
    global cell_derates
    set options [lsearch -all -inline -regexp $args {^(-[a-z_]+|[0-9.]+)$}]
    set objects [join [lsearch -all -inline -not -regexp $args {^(-[a-z_]+|[0-9.]+)$}]]
    if {[llength $objects] > 0} {
      set names [lmap object $objects {get_full_name $object}]
      lappend cell_derates "set_timing_derate $options \[get_lib_cells {$names}\]"
    }
    uplevel 1 [list handoff_set_timing_derate {*}$args]
  }
  read_quietly $::env(SDC_IN) [list read_sdc $::env(SDC_IN)] 0
  rename set_timing_derate {}
  rename handoff_set_timing_derate set_timing_derate

  # Sign-off times the routed design with every clock propagated, so the
  # shipped SDC says so.
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  set file [open $::env(SDC_OUT) a]
  puts $file "# Derates on library cells, which write_sdc leaves out"
  foreach line $cell_derates {
    puts $file $line
  }
  close $file
  puts "wrote $::env(SDC_OUT) from $::env(SDC_IN), SIGNOFF_ROLE $::env(SIGNOFF_ROLE), [llength $cell_derates] library cell derates added"
} else {
  read_quietly $::env(SDC_IN) [list read_sdc $::env(SDC_IN)]
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    puts "FAIL $::env(SDC_IN): no clock defined"
    exit 1
  }
  puts "read $::env(SDC_IN): clocks [lsort [lmap clock $clocks {get_name $clock}]]"
  set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  sta::report_path_ends [lrange $worst 0 0]
}

# Worst slack, in ps
set setup [format %.3f [worst_slack -max]]
set hold [format %.3f [worst_slack -min]]
puts "worst slack: setup $setup hold $hold"
if {$step eq "write"} {
  set file [open $::env(FIGURES) w]
  puts $file "$setup $hold"
  close $file
} else {
  set file [open $::env(FIGURES)]
  lassign [read $file] written_setup written_hold
  close $file
  if {abs($setup - $written_setup) > 0.01 || abs($hold - $written_hold) > 0.01} {
    puts "FAIL $::env(SDC_IN): worst slack $setup / $hold ps, with the committed constraints $written_setup / $written_hold ps"
    exit 1
  }
  puts "worst slack equals the committed constraints' ($written_setup / $written_hold ps)"
}
