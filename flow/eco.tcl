# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set setup_margin 5.0
set hold_margin 5.0

# Extract the routed wires with the platform's rules and annotate both corners, as sign-off does. The flow's
# estimates left hold 0.25 ps short at the fast corner in run r05.
proc annotate {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
annotate before

# Report the slack, the worst of both corners
proc report_slack {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
}
report_slack before

# Swap a cell's master and note it for the routed database
set ::swaps [dict create]
proc swap {inst master} {
  $inst swapMaster $master
  dict set ::swaps [$inst getName] [$master getName]
}

# Find the failing endpoints of one side
proc failing {side margin} {
  find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1
}

# List the gates of a path between its launching and its capturing register, with their pins on the path. The
# path's pins also run through the launching clock tree, and their order is not taken for granted: only what lies
# between the two registers is data.
proc data_cells {end} {
  set pins [[$end path] pins]
  set registers {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set inst [sta::sta_to_db_inst [[lindex $pins $i] instance]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $i
    }
  }
  set cells {}
  if {[llength $registers] < 2} {
    return $cells
  }
  foreach pin [lrange $pins [expr {[lindex $registers 0] + 1}] [expr {[lindex $registers end] - 1}]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [drives_clock $inst]} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

# Tell whether a cell drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Give the clock pin of the register that launches a path, or nothing for a path from a port
proc launch_pin {end} {
  set capture [sta::sta_to_db_inst [[$end pin] instance]]
  foreach pin [[$end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq $capture} continue
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] &&
        [[sta::sta_to_db_pin $pin] isClocked]} {
      return $pin
    }
  }
  return ""
}

# Swap the logic of each failing setup path to SLVT. The flavours share footprint and pins, so the wires stay.
proc faster_master {master} {
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set ends [failing max $setup_margin]
  if {![llength $ends]} break

  # Collect every cell first, since a swap invalidates the timing paths in hand
  set cells {}
  foreach end $ends {
    foreach entry [data_cells $end] {
      lassign $entry inst pin
      if {[faster_master [$inst getMaster]] ni {"" NULL}} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $cells] {
    swap $inst [faster_master [$inst getMaster]]
  }
  puts "ECO: setup round [expr {$round + 1}], [llength $ends] endpoints under $setup_margin ps, [dict size $cells] cells to SLVT"
  incr swapped [dict size $cells]
  if {![dict size $cells]} break
}
puts "ECO: $swapped cells swapped to SLVT"

# Slow the gates of each path that misses hold by one flavour, up to twice, which also keeps the wires. A gate is
# slowed only where the setup paths through it keep 30 ps, and a round that leaves either side worse is undone.
# Slowing every launching flip-flop as well turned 12 endpoints under 5 ps into 83 misses on run r05's database.
proc slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return ""
  }
  return [[ord::get_db] findMaster $slower]
}
proc setup_slack_from {pin} {
  set ends [find_timing_paths -from $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}
proc setup_slack_through {pin} {
  if {[sta::pin_direction $pin] eq "input"} {
    return [setup_slack_from $pin]
  }
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}
set slowed 0
for {set round 0} {$round < 2} {incr round} {

  # Collect every gate first, since a swap invalidates the timing paths in hand
  set candidates {}
  foreach end [failing min $hold_margin] {
    foreach entry [data_cells $end] {
      lassign $entry inst pin
      if {[slower_master [$inst getMaster]] ni {"" NULL} && [sta::pin_direction $pin] eq "output"} {
        dict set candidates [$inst getName] [list $inst $pin]
      }
    }
    set launch [launch_pin $end]
    if {$launch ne ""} {
      set inst [sta::sta_to_db_inst [$launch instance]]
      if {[slower_master [$inst getMaster]] ni {"" NULL}} {
        dict set launches [$inst getName] [list $inst $launch]
      }
    }
  }

  # A launching flip-flop is slowed too where its setup paths keep 30 ps and its own inputs 15 ps of hold, since a
  # slower flip-flop also needs more hold. This reaches the scan links, which have no gate to slow.
  if {[info exists launches]} {
    dict for {name entry} $launches {
      lassign $entry inst clock_pin
      set inputs [lmap pin [get_pins -of_objects [$clock_pin instance]] {
        if {[sta::pin_direction $pin] ne "input" || $pin eq $clock_pin} continue
        set pin
      }]
      set hold_in [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
      if {[llength $hold_in] && 1e12 * [[lindex $hold_in 0] slack] < 15.0} continue
      if {[setup_slack_from $clock_pin] > 30.0} {
        dict set candidates $name [list $inst $clock_pin]
      }
    }
    unset launches
  }
  set cells {}
  dict for {name entry} $candidates {
    lassign $entry inst pin
    if {![drives_clock $inst] && [setup_slack_through $pin] > 30.0} {
      lappend cells [list $inst [$inst getMaster]]
    }
  }
  if {![llength $cells]} break

  # Keep the round only if neither side got worse
  set hold_before [sta::worst_slack_cmd min]
  set misses_before [llength [failing min 0]]
  set setup_before [sta::worst_slack_cmd max]
  foreach entry $cells {
    lassign $entry inst master
    swap $inst [slower_master $master]
  }
  set hold_after [sta::worst_slack_cmd min]
  set misses_after [llength [failing min 0]]
  set setup_after [sta::worst_slack_cmd max]
  if {$hold_after < $hold_before || $misses_after > $misses_before ||
      $setup_after < min($setup_before, 0.0)} {
    foreach entry $cells {
      lassign $entry inst master
      swap $inst $master
    }
    puts [format "ECO: hold round %d undone: hold %.2f to %.2f ps, misses %d to %d, setup %.2f to %.2f ps" \
      [expr {$round + 1}] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}] $misses_before $misses_after \
      [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}]]
    break
  }
  incr slowed [llength $cells]
}
puts "ECO: $slowed cells slowed by a flavour for hold"
set ends [failing max 0]
if {[llength $ends]} {
  puts "ECO: the hold swaps left [llength $ends] setup endpoints under 0 ps"
}

# Swap the drivers of nets over the slew limit to SLVT, which gives the same footprint a stronger output. Run r06
# left 33 pins up to 0.347 ns at SS against 0.32, on nets whose drivers the repair had sized on estimated wires.
# The analysis holds slew 5% inside the limit, and a swap that leaves hold or setup worse below its margin is undone.
proc slew_misses {} {
  set report $::env(RESULTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} {
      lappend pins $name
    }
  }
  close $file
  return $pins
}

# Hold slew 5% inside the kit's limit of 320 ps for this analysis only
set_max_transition [expr {0.95 * 320.0}] [current_design]
set strengthened 0
for {set round 0} {$round < 2} {incr round} {
  set misses [slew_misses]
  if {![llength $misses]} break
  set cells {}
  foreach name $misses {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[drives_clock $inst] || [faster_master [$inst getMaster]] in {"" NULL}} continue
    dict set cells [$inst getName] [list $inst [$inst getMaster]]
  }
  if {![dict size $cells]} break

  # Keep each driver's swap only if neither side got worse below its margin. Each driver is judged alone, so that a
  # hold buffer whose faster flavour would cut its own hold path does not take the other swaps back with it.
  set kept 0
  dict for {name entry} $cells {
    lassign $entry inst master
    set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
    set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
    swap $inst [faster_master $master]
    set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
    set setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]
    if {($hold_after < $hold_before && $hold_after < $hold_margin) ||
        ($setup_after < $setup_before && $setup_after < $setup_margin)} {
      swap $inst $master
      puts [format "ECO: slew swap of %s undone: hold %.2f to %.2f ps, setup %.2f to %.2f ps" $name \
        $hold_before $hold_after $setup_before $setup_after]
    } else {
      incr kept
    }
  }
  puts "ECO: slew round [expr {$round + 1}], [llength $misses] pins over 304 ps, $kept of [dict size $cells] drivers to SLVT"
  incr strengthened $kept
  if {!$kept} break
}
puts "ECO: $strengthened drivers swapped to SLVT for slew, [llength [slew_misses]] pins still over 304 ps"

# List what still misses hold. Delay cells would need their nets routed again, and a detailed route of a few
# changed nets on this database rerouted the whole die (over a million violations in its first pass, 37 GB), so the
# stage makes no change that needs new wires.
set ends [failing min 0]
puts "ECO: [llength $ends] endpoints still miss hold"
foreach end [lrange $ends 0 19] {
  puts [format "ECO: hold %.2f ps at %s" [expr {1e12 * [$end slack]}] [get_full_name [$end pin]]]
}
report_slack after

# Write the swaps, not this database. Extraction rewrites the wires in memory, and a database written after it lost
# the router's patches: 45,572 markers in a 30 um window of run r06, where the router's own output had 51.
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $::swaps {
  puts $file [list $name $master]
}
close $file
puts "ECO: [dict size $::swaps] swaps written"

# Apply them to the routed database in a session of its own
exec >@stdout 2>@stderr openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/flow/eco_apply.tcl
