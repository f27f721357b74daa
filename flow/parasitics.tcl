# Sign-off's extraction of the loaded layout, read back for timing

# The layout tool's own extract_parasitics reads 6 to 10% more capacitance
# than OpenRCX on the same layout, whatever its options, so the layout is
# written as DEF and extracted in a separate OpenROAD session, as sign-off
# does. ASAP7's rules hold one model, so every corner gets the same SPEF.
# At the top, EXTRA_LEFS must name the partition's abstract.
proc layout_parasitics {corner {out_dir .}} {
  if {$corner ni {SS TT FF}} {
    error "corner must be SS, TT or FF, not $corner"
  }
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set design [[ord::get_db_block] getName]
  file mkdir $out_dir
  set base [file normalize $out_dir/${design}_$corner]

  # Layout as sign-off reads it
  write_def $base.def

  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
    lappend lefs $platform_dir/lef/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
  }

  # The LEF has no cut resistance, so the kit's values (ohms) are set on
  # the technology, where OpenRCX reads them
  set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

  set script [open $base.rcx.tcl w]
  foreach lef $lefs {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $base.def]
  puts $script "foreach {layer ohms} [list $cuts] {\n  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms\n}"
  puts $script [list define_process_corner -ext_model_index 0 $corner]
  puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $script [list write_spef $base.spef]
  close $script

  file delete -force $base.spef
  if {[catch {exec openroad -no_splash -no_init -threads $threads -exit $base.rcx.tcl > $base.rcx.log 2>@1}]
      || ![file exists $base.spef]} {
    error "extraction of $design failed, see $base.rcx.log"
  }
  file delete $base.def

  # Older timers list corners, newer ones scenes
  set several 0
  foreach list_command {sta::corners sta::scenes} {
    if {[info commands $list_command] ne ""} {
      set several [expr {[llength [$list_command]] > 1}]
      break
    }
  }
  if {$several} {
    read_spef -corner $corner $base.spef
  } else {
    read_spef $base.spef
  }
  return $base.spef
}
