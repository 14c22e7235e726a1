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

# Find the failing endpoints of one side
proc failing {side margin} {
  find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1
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
  set round_swaps 0
  foreach end $ends {
    set launched 0
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set launched 1
        continue
      }
      if {!$launched || [$master isBlock] || [set faster [faster_master $master]] in {"" NULL}} continue
      $inst swapMaster $faster
      incr round_swaps
    }
  }
  puts "ECO: setup round [expr {$round + 1}], [llength $ends] endpoints under $setup_margin ps, $round_swaps cells to SLVT"
  incr swapped $round_swaps
  if {!$round_swaps} break
}
puts "ECO: $swapped cells swapped to SLVT"

# Slow the cells of each path that misses hold by one flavour, up to twice, which also keeps the wires. A
# launching flip-flop is slowed only where its own setup paths have 30 ps to spare.
proc slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return ""
  }
  return [[ord::get_db] findMaster $slower]
}
proc setup_slack_from {clock_pin} {
  set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}
set slowed 0
for {set round 0} {$round < 2} {incr round} {
  set round_swaps 0
  foreach end [failing min $hold_margin] {
    set launch ""
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {$launch eq ""} {
          set launch $inst
          set launch_clock $pin
        }
        continue
      }
      if {$launch eq "" || [$master isBlock] || [set slower [slower_master $master]] in {"" NULL}} continue
      $inst swapMaster $slower
      incr round_swaps
    }
    if {$launch ne "" && [set slower [slower_master [$launch getMaster]]] ni {"" NULL} &&
        [setup_slack_from $launch_clock] > 30.0} {
      $launch swapMaster $slower
      incr round_swaps
    }
  }
  incr slowed $round_swaps
  if {!$round_swaps} break
}
puts "ECO: $slowed cells slowed by a flavour for hold"
set ends [failing max 0]
if {[llength $ends]} {
  puts "ECO: the hold swaps left [llength $ends] setup endpoints under 0 ps"
}

# List what still misses hold. Delay cells would need their nets routed again, and a detailed route of a few
# changed nets on this database rerouted the whole die (over a million violations in its first pass, 37 GB), so the
# stage makes no change that needs new wires.
set ends [failing min 0]
puts "ECO: [llength $ends] endpoints still miss hold"
foreach end [lrange $ends 0 19] {
  puts [format "ECO: hold %.2f ps at %s" [expr {1e12 * [$end slack]}] [get_full_name [$end pin]]]
}
report_slack after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
