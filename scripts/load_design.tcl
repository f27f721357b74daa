# Libraries, design, constraints and parasitics of one corner, for the timing checks

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "corner must be SS, TT or FF, not $corner"
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM

# Standard cells of the three Vt, then macros and partition views
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
set view_libs {}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    set file [string map [list %CORNER% $corner] $lib]
    read_liberty $file
    lappend view_libs [file normalize $file]
  }
}
# Cells of the partition views, which stand for a partition in a database
set view_cells {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {[file normalize [$library filename]] in $view_libs} {
    lappend view_cells {*}[lmap cell [get_lib_cells -quiet [$library name]/*] {get_name $cell}]
  }
}
$libraries finish

# Design: a database, a DEF with its LEFs, or netlists linked at TOP
set design_files $::env(DESIGN_IN)
set first [lindex $design_files 0]
set placed 0
switch -glob -- $first {
  *.odb {
    read_db $first
    set placed 1
  }
  *.def {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
      read_lef $lef
    }
    foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
      read_lef $platform_dir/lef/$macro.lef
    }
    if {[info exists ::env(EXTRA_LEFS)]} {
      foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
      }
    }
    read_def $first
    set placed 1
  }
  default {
    foreach netlist $design_files {
      read_verilog $netlist
    }
    link_design $::env(TOP)
  }
}
set design_name [current_design]

# Parasitics: SPEF per level where given (PATH=FILE, a bare FILE for the top)
source [file join [file dirname [info script]] annotation.tcl]
set spef_files [expr {[info exists ::env(SPEFS)] ? $::env(SPEFS) : {}}]
proc read_parasitics {spef_files} {
  foreach item $spef_files {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance file]} {
      read_spef -path $instance $file
    } else {
      read_spef $item
    }
  }
}

# With SPEF_FIRST=1 the SPEF is read before the constraints and again after
# them, as sign-off does. The SDC then picks the register at the mean clock
# arrival for its port budgets with the wires in place, not without them.
if {[info exists ::env(SPEF_FIRST)] && $::env(SPEF_FIRST) && [llength $spef_files] > 0} {
  read_parasitics $spef_files
}

# The hclk lag at the partition pins follows the corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set mode_sdc $::env(SDC_IN)
# Port budgets count from the built tree unless clocks stay ideal
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]
read_sdc $mode_sdc

# Parasitics after the constraints (a second time with SPEF_FIRST), else the
# layout's own extraction where a session has defined it, else estimates
# from placement, else none
if {[info exists ::env(REQUIRE_SPEF)] && $::env(REQUIRE_SPEF) && [llength $spef_files] == 0} {
  puts "FAIL: no sign-off parasitics for a routed database"
  exit 1
}
if {[llength $spef_files] > 0} {
  read_parasitics $spef_files
  set annotation [driver_annotation $view_cells]
  if {[dict size $annotation] == 0} {
    puts "FAIL: no parasitic annotation report"
    exit 1
  }
  dict with annotation {}
  # A partly annotated driver keeps its wire capacitance but loses the
  # resistance to its loads, so its wire delay and the slew at its loads are
  # lost. In flat timing this is a top port on a partition pin that is not
  # joined to the partition's network (see scripts/abutted_spef.py).
  if {$partial > 0} {
    puts "FAIL: $partial drivers only partly annotated, not joined to their loads by resistors"
    exit 1
  }
  # An unannotated driver of a wired net is timed with no wire at all, as
  # where a partition copy's SPEF is missing from a flat session
  if {[llength $wired] > 0} {
    set regions {}
    foreach name $wired {
      dict incr regions [expr {[regexp {^([^/]+)/.+/} $name -> region] ? $region : "top"}]
    }
    puts "FAIL: $unannotated drivers without parasitics, [llength $wired] of them on wired nets ([join [lmap {region count} $regions {string cat "$count in $region"}] {, }])"
    foreach name [lrange $wired 0 9] {
      puts "  $name"
    }
    exit 1
  }
  set kinds [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $unwired] {string cat "$count $kind"}]
  set parasitics "SPEF ([llength $spef_files] files), $unannotated drivers without parasitics, none on a wired net ([join $kinds {, }]), $partial partly"
} elseif {$placed && [info procs layout_parasitics] ne ""} {
  set layout_spef [layout_parasitics $corner {*}[expr {[info exists ::env(PARASITICS_DIR)] ? [list $::env(PARASITICS_DIR)] : {}}]]
  set parasitics "extraction of the layout ($layout_spef)"
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  set parasitics "none (ideal wires)"
}

# Ideal clocks only for a database without a tree
if {![info exists ::env(IDEAL_CLOCKS)] || !$::env(IDEAL_CLOCKS)} {
  set_propagated_clock [all_clocks]
  set clock_model propagated
} else {
  set clock_model ideal
}
