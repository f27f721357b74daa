# Partition abstract: timing view of one corner, and at the slow corner the LEF.
# With SPEF_IN set, the view reads those parasitics (sign-off's extraction of
# the final partition) and no LEF is written.

set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
# Views from the placed database keep ideal clocks and placement estimates.
# From a routed one, clocks are propagated and timing reads the extraction
# back as SPEF, since it sees no extraction otherwise.
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set spef_in [expr {[info exists ::env(SPEF_IN)] ? $::env(SPEF_IN) : ""}]
if {$spef_in ne ""} {
  read_spef $spef_in
} elseif {$::env(EXTRACTED)} {
  # Sign-off's extraction, written as fcu_port_CORNER.spef
  source [file dirname [info script]]/parasitics.tcl
  layout_parasitics $corner $::env(OUT_DIR)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name fcu_port_$corner -cell_name fcu_port $::env(OUT_DIR)/fcu_port_$corner.lib

if {$corner eq "SS" && $spef_in eq ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/fcu_port.lef
}
