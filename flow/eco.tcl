# Clock ECO on the routed database: clock cells found by their role take the
# flavour or cell that timing at every corner prefers (roles in ECO_ROLES)

set flow_dir [file dirname [file normalize [info script]]]
set scripts_dir [file join [file dirname $flow_dir] scripts]
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Timing sessions unless the roles name others: kind, corner, mode
set ::eco_sessions {
  clocks SS func
  clocks TT func
  clocks FF func
  setup SS func
  hold FF func
  hold FF shift
}
set ::eco_targets {}
set ::eco_roles {}
set ::eco_passes 3
set ::eco_rounds 4
set ::eco_anneal_trials 1500
set ::eco_anneal_below 3.0
set ::eco_partitions {}

# A target of one figure at several corners in functional mode
proc target_at_corners {figure relation limit {corners {SS TT FF}}} {
  foreach corner $corners {
    lappend ::eco_targets [list $figure $corner func $relation $limit]
  }
}
# The hclk lag window at the crossing registers, at every corner
proc lag_window {least most} {
  target_at_corners lag_least >= $least
  target_at_corners lag_most <= $most
}

# Slack guards: setup at SS and hold at FF in each mode keep at least the
# lower of these and their values before the ECO
proc slack_guards {setup hold shift_hold} {
  lappend ::eco_targets [list setup SS func holds $setup] [list hold FF func holds $hold] [list hold FF shift holds $shift_hold]
}
source $::env(ECO_ROLES)
set report_lines {}
proc note {text} {
  lappend ::report_lines $text
  utl::info FLW 977 "ECO: $text"
}

# A step of the search, for the report and the log's detail
proc step {text} {
  lappend ::report_lines $text
  utl::info FLW 989 "ECO: $text"
}

# Cell names

# The cell of another threshold flavour: the name ends in _R, _L or _SL
proc flavour_of {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master_name -> stem]} {
    utl::error FLW 971 "ECO: $master_name has no threshold flavour in its name"
  }
  return ${stem}_$flavour
}

# The master a cell takes: a threshold flavour of its own cell or a full name
proc target_master {from option} {
  set to_name [expr {$option in {R L SL} ? [flavour_of $from $option] : $option}]
  set to [[ord::get_db] findMaster $to_name]
  if {$to eq "NULL"} {
    utl::error FLW 974 "ECO: no cell $to_name"
  }
  return $to
}

# Glob on instance names with brackets taken literally; the database
# escapes some brackets and not others
proc name_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]]
}

# Connectivity queries

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {iterm} {
  if {$iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Cells on the clock path of a sink, nearest first, up to the port
proc clock_path {inst} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of [clock_input $inst]]
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set inst $driver
  }
  return $path
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc insts_matching {pattern {registers_only 1}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {$registers_only && ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[name_matches $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 980 "ECO: no instance matches $pattern"
  }
  return $found
}

# The cells a role names. Queries:
#   registers PATTERN        the registers themselves
#   leaf PATTERN             the cell that drives each register's clock pin
#   gate PATTERN             the clock gate above the registers
#   gate_driver PATTERN      the cell that drives that gate's clock
#   below_gate PATTERN       the cells between that gate and the leaves
#   sink PATTERN PIN LEVELS  the LEVELS cells above that pin of each
#                            matching instance, such as a memory's clock
#   beside_sink PATTERN PIN  the other buffers and inverters on the branch
#                            that feeds the buffer of that pin, such as the
#                            leaves of the registers beside a memory
#   root PORT                the delay chain behind the port, up to the
#                            first cell that drives more than one load
#   top PORT LEVELS          the buffers and inverters of the first LEVELS
#                            levels of the port's tree
#   cells PATTERN            any instance by name, such as the project's own
#                            trunk leaves
#   chain PORTS MASTERS      the buffers of each matching port's repeater
#                            chain (each the only load of the net before
#                            it) whose cell matches MASTERS
#   pads_ahead PATTERN N     up to N buffers ahead of each matching cell on
#                            its input chain, nearest first, each driving
#                            that chain alone
#   lag_ends COUNT           the leaves of the registers in the COUNT pairs
#                            of least and most hclk lag at each corner, as
#                            the timing sessions measure them now
# The first five match registers alone.
proc role_cells {query {may_be_empty 0}} {
  set kind [lindex $query 0]
  set cells {}
  switch -- $kind {
    registers {
      set cells [insts_matching [lindex $query 1]]
    }
    beside_sink {
      lassign $query kind pattern pin
      foreach inst [insts_matching $pattern 0] {
        set driver [driver_of [$inst findITerm $pin]]
        set branch [expr {$driver eq "" ? "" : [driver_of [clock_input $driver]]}]
        if {$branch eq ""} {
          continue
        }
        foreach load [loads_of $branch] {
          if {$load ne $driver && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            lappend cells $load
          }
        }
      }
    }
    cells {
      set cells [insts_matching [lindex $query 1] 0]
    }
    chain {
      lassign $query kind pattern masters
      foreach bterm [$::block getBTerms] {
        if {![name_matches $pattern [$bterm getName]]} {
          continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
          if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            break
          }
          set load [lindex $loads 0]
          if {[string match $masters [[$load getMaster] getName]]} {
            lappend cells $load
          }
          set net NULL
          foreach iterm [$load getITerms] {
            if {[$iterm isOutputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
      }
    }
    pads_ahead {
      lassign $query kind pattern count
      foreach inst [insts_matching $pattern 0] {
        for {set ahead 0} {$ahead < $count} {incr ahead} {
          set pad [driver_of [clock_input $inst]]
          if {$pad eq "" || ![string match BUF* [[$pad getMaster] getName]] || [llength [loads_of $pad]] != 1} {
            break
          }
          lappend cells $pad
          set inst $pad
        }
      }
    }
    sink {
      lassign $query kind pattern pin levels
      foreach inst [insts_matching $pattern 0] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          utl::error FLW 981 "ECO: [$inst getName] has no pin $pin"
        }
        set driver [driver_of $iterm]
        if {$driver ne ""} {
          lappend cells $driver {*}[lrange [clock_path $driver] 0 [expr {$levels - 2}]]
        }
      }
    }
    leaf {
      foreach inst [insts_matching [lindex $query 1]] {
        lappend cells [lindex [clock_path $inst] 0]
      }
    }
    gate - gate_driver - below_gate {
      foreach inst [insts_matching [lindex $query 1]] {
        set path [clock_path $inst]
        set at [lsearch -exact [lmap cell $path {is_gate $cell}] 1]
        if {$at < 0} {
          utl::error FLW 982 "ECO: no clock gate above [$inst getName]"
        }
        switch -- $kind {
          gate {lappend cells [lindex $path $at]}
          gate_driver {lappend cells [lindex $path [expr {$at + 1}]]}
          below_gate {lappend cells {*}[lrange $path 1 [expr {$at - 1}]]}
        }
      }
    }
    root {
      set net [[$::block findBTerm [lindex $query 1]] getNet]
      while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1} {
          break
        }
        set load [lindex $loads 0]
        lappend cells $load
        set next ""
        foreach iterm [$load getITerms] {
          if {[$iterm isOutputSignal]} {
            set next [$iterm getNet]
          }
        }
        if {$next eq "" || $next eq "NULL"} {
          break
        }
        set net $next
      }
    }
    top {
      lassign $query kind port levels
      set nets [list [[$::block findBTerm $port] getNet]]
      for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
              continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
    lag_ends {
      foreach name [lsort -unique [session_answers "lag_ends [lindex $query 1]" clocks]] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
          lappend cells [lindex [clock_path $inst] 0]
        }
      }
    }
    default {
      utl::error FLW 983 "ECO: unknown role query $kind"
    }
  }
  set cells [lsort -unique [lsearch -all -inline -not -exact $cells ""]]
  if {[llength $cells] == 0 && !$may_be_empty} {
    utl::error FLW 984 "ECO: no cell for the role query $query"
  }
  return $cells
}

# Timing sessions

# Each session runs on one thread and extracts into a folder of its own
proc start_session {kind corner mode} {
  set log [file join $::env(ECO_DIR) session_${kind}_${corner}_${mode}.log]
  set ::env(PARASITICS_DIR) [file join $::env(ECO_DIR) parasitics_${kind}_${corner}_${mode}]
  set threads $::env(NUM_CORES)
  set ::env(NUM_CORES) 1
  set channel [open "|[list [info nameofexecutable] -exit -no_splash -threads 1 [file join $::flow_dir eco_corner.tcl] 2>@1]" r+]
  fconfigure $channel -buffering line
  set ::env(NUM_CORES) $threads
  lappend ::sessions [dict create channel $channel kind $kind corner $corner mode $mode log [open $log w]]
}

# Sessions of the database; flat sessions (the top with its partitions'
# netlists) take the top's netlist and extraction as the database stands,
# joined to each partition's netlist and its extraction (ECO_PORT_DB)
proc start_sessions {db_file} {
  set ::sessions {}
  set ::env(SCRIPTS_DIR) $::scripts_dir
  foreach {kind corner mode} $::eco_sessions {
    if {$kind eq "flat"} {
      continue
    }
    set ::env(DESIGN_IN) $db_file
    set ::env(SDC_IN) [dict get $::env(ECO_SDC) $mode]
    set ::env(CORNER) $corner
    set ::env(ECO_KIND) $kind
    start_session $kind $corner $mode
  }
  ask ""
  set flat [lmap {kind corner mode} $::eco_sessions {expr {$kind eq "flat" ? [list $corner $mode] : [continue]}}]
  if {[llength $flat] == 0} {
    return
  }
  set stem [file join $::env(ECO_DIR) [file rootname [file tail $db_file]]]
  set ::env(DB_IN) $db_file
  set ::env(VERILOG_OUT) $stem.v
  exec [info nameofexecutable] -exit -no_splash [file join $::flow_dir export_verilog.tcl] > ${stem}_verilog.log 2>@1
  foreach session $::sessions {
    if {[dict get $session kind] eq "clocks"} {
      set corner [dict get $session corner]
      session_answers "write_parasitics ${stem}_$corner.spef" clocks_$corner
    }
  }
  # The partition's own extraction, once a stage, by the same rules
  if {![file exists [file join $::env(ECO_DIR) partition_FF.spef]]} {
    set script [open [file join $::env(ECO_DIR) partition_parasitics.tcl] w]
    puts $script [list source $::env(PARASITICS_SCRIPT)]
    puts $script [list read_db $::env(ECO_PORT_DB)]
    # The session has no timing libraries, so only the extraction's file
    # is taken, not what the proc reads back
    set folder [file join $::env(ECO_DIR) partition_parasitics]
    foreach {corner mode} [join $flat] {
      puts $script "catch {layout_parasitics $corner [list $folder]}"
      puts $script [list file copy -force [file join $folder fcu_port_$corner.spef] [file join $::env(ECO_DIR) partition_$corner.spef]]
    }
    close $script
    exec [info nameofexecutable] -exit -no_splash [file join $::env(ECO_DIR) partition_parasitics.tcl] > [file join $::env(ECO_DIR) partition_parasitics.log] 2>@1
  }
  set saved $::sessions
  set ::sessions {}
  set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
  unset -nocomplain ::env(EXTRA_LIBS)
  foreach item $flat {
    lassign $item corner mode
    set port_spef [file join $::env(ECO_DIR) partition_$corner.spef]
    exec python3 [file join $::scripts_dir abutted_spef.py] $stem.v $::env(ECO_PORT_NETLIST) --top-spef ${stem}_$corner.spef \
      --out ${stem}_joins_$corner.spef > ${stem}_joins_$corner.log 2>@1
    set ::env(DESIGN_IN) [list $stem.v $::env(ECO_PORT_NETLIST)]
    set ::env(TOP) [$::block getName]
    # The joins hold the nets that the top's extraction left without a
    # D_NET, which may be none
    set joins [expr {[catch {exec grep -q {^\*D_NET} ${stem}_joins_$corner.spef}] ? {} : [list ${stem}_joins_$corner.spef]}]
    set ::env(SPEFS) [list ${stem}_$corner.spef {*}$joins {*}[lmap partition $::eco_partitions {expr {"$partition=$port_spef"}}]]
    set ::env(SPEF_FIRST) 1
    set ::env(SDC_IN) [dict get $::env(ECO_SDC) flat_$mode]
    set ::env(CORNER) $corner
    set ::env(ECO_KIND) flat
    start_session flat $corner $mode
  }
  unset ::env(SPEFS) ::env(SPEF_FIRST)
  if {$extra_libs ne ""} {
    set ::env(EXTRA_LIBS) $extra_libs
  }
  ask ""
  set ::sessions [concat $saved $::sessions]
}

# Send a command to the sessions of a kind (every session without one) and
# collect their answers, each session working at the same time: a list of
# {session answer}
proc ask {command {kind ""}} {
  set chosen {}
  foreach session $::sessions {
    if {$kind eq "" || [dict get $session kind] eq $kind || "[dict get $session kind]_[dict get $session corner]" eq $kind} {
      lappend chosen $session
      if {$command ne ""} {
        puts [dict get $session channel] $command
      }
    }
  }
  set answers {}
  foreach session $chosen {
    set channel [dict get $session channel]
    set inside 0
    set text {}
    while {1} {
      if {[gets $channel line] < 0} {
        utl::error FLW 985 "ECO: the timing session [dict get $session kind] [dict get $session corner] [dict get $session mode] stopped, see its log in $::env(ECO_DIR)"
      }
      if {$line eq "<<eco"} {
        set inside 1
      } elseif {$line eq "eco>>"} {
        break
      } elseif {$inside} {
        append text $line
      } else {
        puts [dict get $session log] $line
      }
    }
    if {[string match error* $text]} {
      utl::error FLW 986 "ECO: $text"
    }
    lappend answers [list $session $text]
  }
  return $answers
}

proc session_answers {command kind} {
  set answers {}
  foreach item [ask $command $kind] {
    lappend answers {*}[lindex $item 1]
  }
  return $answers
}

# Figures of every session: {corner mode name} -> {value where}
proc measure {{command measure}} {
  set figures {}
  foreach item [ask $command] {
    lassign $item session answer
    dict for {name value} $answer {
      dict set figures [list [dict get $session corner] [dict get $session mode] $name] $value
    }
  }
  return $figures
}

proc stop_sessions {} {
  foreach session $::sessions {
    puts [dict get $session channel] quit
    catch {close [dict get $session channel]}
    close [dict get $session log]
  }
  set ::sessions {}
}

proc swap_in_sessions {pairs} {
  ask [list swap $pairs]
}

# Margin of each target: {target margin open}. A target `holds LIMIT` keeps
# a figure at the lower of LIMIT and its value before the ECO, to within
# 0.05 ps, the timer's rounding from one session to the next.
proc margins {figures} {
  set result {}
  foreach target $::eco_targets {
    lassign $target name corner mode relation limit open
    set key [list $corner $mode $name]
    if {![dict exists $figures $key]} {
      utl::error FLW 987 "ECO: no figure $name at $corner $mode"
    }
    set value [lindex [dict get $figures $key] 0]
    switch -- $relation {
      <= {set margin [expr {$limit - $value}]}
      >= {set margin [expr {$value - $limit}]}
      holds {set margin [expr {$value - min($limit, [lindex [dict get $::before $key] 0]) + 0.05}]}
    }
    lappend result [list $target $margin [expr {$open ne ""}]]
  }
  return $result
}

# A score to compare: the shortfall summed over the targets that are not
# open, then the shortfall summed over the open ones, then the least margin
# of those that are neither open nor slack guards, then the sum of all
# margins, each counted up to 10 ps. An open target is one that the stage
# may miss, but it still works to bring it as close as the others allow.
proc score {figures} {
  set shortfall 0.0
  set open_shortfall 0.0
  set least 1e9
  set sum 0.0
  foreach item [margins $figures] {
    lassign $item target margin open
    # A slack guard's shortfall weighs ten times, so that no clock figure
    # is bought with setup or hold
    set weight [expr {[lindex $target 3] eq "holds" ? 10.0 : 1.0}]
    if {$open} {
      set open_shortfall [expr {$open_shortfall + min($margin, 0.0)}]
    } else {
      set shortfall [expr {$shortfall + $weight * min($margin, 0.0)}]
    }
    if {!$open && [lindex $target 3] ne "holds"} {
      set least [expr {min($least, $margin)}]
    }
    set sum [expr {$sum + min($margin, 10.0)}]
  }
  return [list $least $sum $shortfall $open_shortfall]
}

proc better {score other} {
  lassign $score least sum shortfall open_shortfall
  lassign $other other_least other_sum other_shortfall other_open_shortfall
  if {abs($shortfall - $other_shortfall) > 0.05} {
    return [expr {$shortfall > $other_shortfall}]
  }
  if {abs($open_shortfall - $other_open_shortfall) > 0.05} {
    return [expr {$open_shortfall > $other_open_shortfall}]
  }
  if {abs($least - $other_least) > 0.05} {
    return [expr {$least > $other_least}]
  }
  return [expr {$sum > $other_sum + 0.05}]
}

proc score_text {score} {
  lassign $score least sum shortfall open_shortfall
  return [format "shortfall %.1f ps, open %.1f ps, least margin %.1f ps" $shortfall $open_shortfall $least]
}

proc format_figures {figures key} {
  if {![dict exists $figures $key]} {
    return "-"
  }
  return [format %.1f [lindex [dict get $figures $key] 0]]
}

# Roles and the search

# Cells of each role on the database at hand: ::fixed (cell -> master),
# ::candidates (cell -> {master now, masters to try}) and ::role_of (cell ->
# role names, over every resolution, with ::masters_before). Without
# `outlines` a candidate tries only masters of its own outline. A fixed role
# finds its cells on the first resolution; later its query may find none,
# since its cells may have taken the master that it asks for.
set role_of {}
set masters_before {}
set resolutions 0
proc resolve_roles {outlines} {
  set ::fixed {}
  set ::candidates {}
  foreach role $::eco_roles {
    lassign $role use name query options
    set cells [role_cells $query [expr {$use eq "fixed" && $::resolutions > 0}]]
    foreach cell $cells {
      set master [$cell getMaster]
      if {![dict exists $::role_of [$cell getName]]} {
        dict set ::masters_before [$cell getName] [$master getName]
        dict set ::role_of [$cell getName] {}
      }
      if {$name ni [dict get $::role_of [$cell getName]]} {
        dict lappend ::role_of [$cell getName] $name
      }
      if {$use eq "fixed"} {
        dict set ::fixed [$cell getName] [[target_master [$master getName] $options] getName]
        continue
      }
      if {[dict exists $::candidates [$cell getName]]} {
        continue
      }
      set masters {}
      foreach option $options {
        set to [target_master [$master getName] $option]
        if {$outlines || ([$to getWidth] == [$master getWidth] && [$to getHeight] == [$master getHeight])} {
          lappend masters [$to getName]
        }
      }
      dict set ::candidates [$cell getName] [list [$master getName] [lsort -unique $masters]]
    }
  }
  foreach name [dict keys $::fixed] {
    dict unset ::candidates $name
  }
  incr ::resolutions
}

# Each candidate in turn takes the option that raises the score most, in
# passes until a pass changes nothing; the roles are resolved again before
# each pass, so that the leaves at the lag ends follow the swaps. A swap
# that the score does not need is dropped at the end. Returns cell -> master.
proc search {outlines round} {
  set start_time [clock seconds]
  set figures [measure]
  set best [score $figures]
  note "round $round as built: [score_text $best]"
  set chosen {}
  set trials 0
  for {set pass 1} {$pass <= $::eco_passes} {incr pass} {
    set saved $chosen
    resolve_roles $outlines
    set chosen $saved
    set changed 0
    dict for {name entry} $::candidates {
      lassign $entry built masters
      set current [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : $built}]
      dict set chosen $name $current
      set pick $current
      set pick_score $best
      foreach master $masters {
        if {$master eq $current} {
          continue
        }
        swap_in_sessions [list $name $master]
        set trial [score [measure]]
        incr trials
        if {[better $trial $pick_score]} {
          set pick $master
          set pick_score $trial
        }
      }
      swap_in_sessions [list $name $pick]
      if {$pick ne $current} {
        dict set chosen $name $pick
        set best $pick_score
        set changed 1
        step "round $round pass $pass: $name $current to $pick, [score_text $best]"
      }
    }
    if {!$changed} {
      break
    }
  }
  if {[lindex $best 2] < 0 || [lindex $best 3] < 0 || [lindex $best 0] < $::eco_anneal_below} {
    lassign [anneal $chosen $best] chosen best trials_annealed
    incr trials $trials_annealed
  }
  set built_masters {}
  dict for {name entry} $::candidates {
    dict set built_masters $name [lindex $entry 0]
  }
  dict for {name master} $chosen {
    if {![dict exists $built_masters $name] || $master eq [dict get $built_masters $name]} {
      continue
    }
    swap_in_sessions [list $name [dict get $built_masters $name]]
    set trial [score [measure]]
    incr trials
    if {![better $best $trial]} {
      dict set chosen $name [dict get $built_masters $name]
      set best $trial
      step "round $round: $name kept as built, its swap gained nothing"
    } else {
      swap_in_sessions [list $name $master]
    }
  }
  note "round $round: $trials trials in [expr {[clock seconds] - $start_time}] s, [score_text $best]"
  set swaps {}
  dict for {name master} $chosen {
    if {[dict exists $built_masters $name] && $master ne [dict get $built_masters $name]} {
      dict set swaps $name $master
    }
  }
  set ::round_score $best
  return $swaps
}

# One number for annealing: the shortfall weighs most, then the open
# targets' shortfall, then the least margin up to 10 ps, then the sum
proc energy {score} {
  lassign $score least sum shortfall open_shortfall
  return [expr {5.0 * $shortfall + 2.0 * $open_shortfall + min($least, 10.0) + 0.02 * $sum}]
}

# Where the passes stop short of a target or close to one, single swaps no
# longer help but a pair may (a faster branch to a memory and slower leaves
# of the registers beside it). Random swaps are tried, a worse one kept now and then, and the
# best combination seen is returned: {chosen score trials}.
proc anneal {chosen best} {
  expr {srand(7 + $::round)}
  set names [dict keys $::candidates]
  set current $chosen
  set current_energy [energy $best]
  set best_chosen $chosen
  set temperature 2.0
  for {set trial 0} {$trial < $::eco_anneal_trials} {incr trial} {
    set name [lindex $names [expr {int(rand() * [llength $names])}]]
    set masters [lindex [dict get $::candidates $name] 1]
    set master [lindex $masters [expr {int(rand() * [llength $masters])}]]
    set was [dict get $current $name]
    if {$master eq $was} {
      continue
    }
    swap_in_sessions [list $name $master]
    set score [score [measure]]
    set trial_energy [energy $score]
    if {$trial_energy >= $current_energy || rand() < exp(($trial_energy - $current_energy) / $temperature)} {
      dict set current $name $master
      set current_energy $trial_energy
      if {[better $score $best]} {
        set best $score
        set best_chosen $current
      }
    } else {
      swap_in_sessions [list $name $was]
    }
    set temperature [expr {$temperature * 0.995}]
  }
  set back {}
  dict for {name master} $best_chosen {
    if {[dict get $current $name] ne $master} {
      lappend back $name $master
    }
  }
  swap_in_sessions $back
  note "annealing: $::eco_anneal_trials trials, [score_text $best]"
  return [list $best_chosen $best $::eco_anneal_trials]
}

# Swaps on the database. A cell of another outline is placed again beside
# where it stands, with every other cell held, and its nets routed again.
# Returns the count of cells placed again.
proc apply_swaps {swaps} {
  set block $::block
  set db $::db
  set moved {}
  dict for {name master_name} $swaps {
    set inst [$block findInst $name]
    set to [$db findMaster $master_name]
    if {[[$inst getMaster] getWidth] != [$to getWidth] || [[$inst getMaster] getHeight] != [$to getHeight]} {
      lappend moved $inst
    }
  }
  if {[llength $moved] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
  }
  dict for {name master_name} $swaps {
    set inst [$block findInst $name]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [$db findMaster $master_name]]} {
      utl::error FLW 976 "ECO: $name did not take $master_name"
    }
    $inst setDoNotTouch $dont_touch
  }
  if {[llength $moved] > 0} {
    # Fill within 4 um of each moved cell goes, every other cell is held
    set margin [ord::microns_to_dbu 4.0]
    set fill_masters {}
    foreach moved_inst $moved {
      set box [$moved_inst getBBox]
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
          continue
        }
        set other [$inst getBBox]
        if {[$other xMax] > [$box xMin] - $margin && [$other xMin] < [$box xMax] + $margin && \
            [$other yMax] > [$box yMin] - $margin && [$other yMin] < [$box yMax] + $margin} {
          if {[lsearch -exact $fill_masters [$master getName]] < 0} {
            lappend fill_masters [$master getName]
          }
          odb::dbInst_destroy $inst
        }
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    # One-site filler among them, so that any gap can be filled, and each
    # fill cell in every threshold flavour, since rows of mixed flavours need
    # fill of their own implant
    if {[lsearch -glob $fill_masters FILLERxp5_*] < 0} {
      lappend fill_masters FILLERxp5_ASAP7_75t_R
    }
    foreach master_name $fill_masters {
      foreach flavour {R L SL} {
        set other [flavour_of $master_name $flavour]
        if {[lsearch -exact $fill_masters $other] < 0 && [$db findMaster $other] ne "NULL"} {
          lappend fill_masters $other
        }
      }
    }
    filler_placement $fill_masters
    foreach moved_inst $moved {
      lassign [$moved_inst getLocation] x y
      utl::info FLW 979 "ECO: [$moved_inst getName] placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      foreach iterm [$moved_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc [file join $::env(ECO_DIR) drc_round_$::round.rpt] -verbose 1
  }
  return [llength $moved]
}

# Round 1 on the routed database. Cells of another outline are placed and
# routed again after a round, which moves their wires, so a further round
# searches the layout that results, as does one after a round that ended
# short of a target; the last one tries threshold flavours only, which move
# no wire.

file delete -force $::env(ECO_DIR)
file mkdir $::env(ECO_DIR)
set round 1
start_sessions $::env(DB_IN)
set before [measure exact]
resolve_roles 1
foreach role $eco_roles {
  set name [lindex $role 1]
  set count [llength [lmap {cell roles} $role_of {expr {$name in $roles ? $cell : [continue]}}]]
  note "role '$name' ([lindex $role 2]): $count cells"
}
swap_in_sessions $fixed
ask forget
set swaps [dict merge $fixed [search 1 1]]
stop_sessions
set placed [apply_swaps $swaps]
set swapped [dict size $swaps]
set total_placed $placed
for {set round 2} {($placed > 0 || [lindex $round_score 2] < 0) && $round <= $eco_rounds} {incr round} {
  set round_db [file join $::env(ECO_DIR) round_$round.odb]
  write_db $round_db
  start_sessions $round_db
  set swaps [search [expr {$round < $eco_rounds}] $round]
  stop_sessions
  set placed [apply_swaps $swaps]
  incr total_placed $placed
  incr swapped [dict size $swaps]
}
# The router's reports of every round, in one
set drc_report [open $::env(DRC_OUT) w]
if {$total_placed == 0} {
  puts $drc_report "# ECO: no cell was placed or routed again"
}
foreach round_report [lsort [glob -nocomplain -directory $::env(ECO_DIR) drc_round_*.rpt]] {
  set channel [open $round_report]
  puts -nonewline $drc_report [read $channel]
  close $channel
}
close $drc_report
utl::info FLW 978 "ECO: $swapped swaps, $total_placed cells placed and routed again"

# The new layout measured again, from its own extraction

set candidate_db [file join $::env(ECO_DIR) balanced_candidate.odb]
write_db $candidate_db
start_sessions $candidate_db
set after [measure exact]
stop_sessions

set report [open $::env(ECO_REPORT) w]
puts $report "Clock ECO of [$block getName]: $::env(DB_IN) to $::env(DB_OUT)"
puts $report "roles: $::env(ECO_ROLES)"
puts $report ""
puts $report [format "%-34s %-52s %-24s %s" role cell before after]
foreach role $eco_roles {
  set name [lindex $role 1]
  set changes {}
  foreach {cell roles} $role_of {
    if {$name ni $roles} {
      continue
    }
    set master [[[$block findInst $cell] getMaster] getName]
    set was [expr {[dict exists $masters_before $cell] ? [dict get $masters_before $cell] : $master}]
    dict lappend changes [list $was $master] $cell
  }
  dict for {change cells} $changes {
    lassign $change was master
    if {[llength $cells] > 4} {
      puts $report [format "%-34s %-52s %-24s %s" $name "[llength $cells] cells ([lindex [lsort $cells] 0] ...)" $was $master]
    } else {
      foreach cell [lsort $cells] {
        puts $report [format "%-34s %-52s %-24s %s" $name $cell $was $master]
      }
    }
  }
}
puts $report ""
puts $report [format "%-16s %-6s %-6s %9s %9s  %-12s %s" figure corner mode before after target "where (after)"]
set missed {}
foreach item [margins $after] {
  lassign $item target margin open
  lassign $target name corner mode relation limit reason
  set key [list $corner $mode $name]
  set limit_text [expr {$relation eq "holds" ? "keeps [format %.1f [expr {min($limit, [lindex [dict get $before $key] 0])}]]" : "$relation $limit"}]
  set verdict [expr {$margin >= 0 ? "" : ($open ? "  OPEN: $reason" : "  MISSED")}]
  puts $report [format "%-16s %-6s %-6s %9s %9s  %-12s %s%s" $name $corner $mode [format_figures $before $key] [format_figures $after $key] $limit_text [lindex [dict get $after $key] 1] $verdict]
  if {$margin < 0 && !$open} {
    lappend missed "$name at $corner $mode"
  }
}
puts $report ""
foreach line $report_lines {
  puts $report $line
}
close $report

if {[llength $missed] > 0} {
  utl::error FLW 988 "ECO: missed [join $missed {, }]; see $::env(ECO_REPORT)"
}
file rename -force $candidate_db $::env(DB_OUT)
utl::info FLW 978 "ECO: every target met or open, least margin [format %.1f [lindex [score $after] 0]] ps"
