# Functional ECO 2 on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
package require json
set file [open $::env(ECO_CONES)]
set cones [json::json2dict [read $file]]
close $file
set prefix eco2_

# Report the worst slack of both corners
proc report_slack {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}

# Give the nets whose pins the ECO changes, so that only they are rerouted
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Drive loads from a new single-input cell placed at a given cell, fed from the loads' old net or another one
proc insert_driver {master name net_name source iterms origin} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}[$origin getLocation]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  touch $source
  touch $net
  return $inst
}

# Walk back from a net through buffers to the net of the gate that drives it
proc source_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(BUF|HB)} [$master getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Take a port's net inside its input buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the net that a reference of the cones names
proc net_of {reference} {
  switch [dict get $reference kind] {
    new {
      set name $::prefix[dict get $reference net]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set inst [$::block findInst [dict get $reference instance]]
      if {$inst eq "NULL"} {
        error "ECO: no instance [dict get $reference instance]"
      }
      set net [[$inst findITerm [dict get $reference pin]] getNet]
      if {$net eq "NULL"} {
        error "ECO: [dict get $reference instance]/[dict get $reference pin] drives no net"
      }
      return $net
    }
    port {
      return [port_net [dict get $reference port]]
    }
    default {
      error "ECO: reference [dict get $reference kind] is not known"
    }
  }
}

# Tell whether clk reaches a clock net through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

report_slack "before, release database with the flow's estimate"

# Take the fillers out, which the fill stage puts back
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "ECO: $fillers fillers taken out"
remove_fillers

# Start incremental global routing from the routed database
source_env_var_if_exists FASTROUTE_TCL
if {![env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental -allow_congestion

# Create the new cells
set created {}
set cells {}
dict for {name cell} [dict get $cones gates] {
  lappend cells $prefix$name $cell
}
dict for {name cell} [dict get $cones registers] {
  lappend cells $name $cell
}
foreach {name cell} $cells {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master $name]
  lappend created $inst
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {[dict get $reference kind] eq "clock"} {
      continue
    }
    set net [net_of $reference]
    $iterm connect $net
    touch $net
  }
}
puts "ECO: [llength $created] cells created"

# Clear the new registers from an inverter of their own at the reset synchronizer. The cone copy takes the
# synchronized reset deep in its buffer tree, where it arrives 390 ps after rst_n falls at SS, and run r12 then
# dropped m_axis_tvalid 858 ps after rst_n, against 293 ps in release 1.0.
set orphans {}
set clears [dict create]
dict for {name cell} [dict get $cones registers] {
  set iterm [[$block findInst $name] findITerm RESETN]
  if {$iterm eq "NULL"} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
    error "ECO: the clear of $name is not an inverter's output"
  }
  set synchronizer [source_net [[[$driver getInst] findITerm A] getNet]]
  set origin [driver_of $synchronizer]
  if {$origin eq "NULL" || ![[[$origin getInst] getMaster] isSequential]} {
    error "ECO: the clear of $name does not come from a flip-flop through buffers"
  }
  touch [$iterm getNet]
  lappend orphans [[$iterm getNet] getName]
  dict lappend clears [$synchronizer getName] $iterm
}
set count 0
dict for {source iterms} $clears {
  set source [$block findNet $source]
  set origin [[driver_of $source] getInst]
  # Name the inverter apart from its net: a Verilog netlist can't give both one name, and run r14's first try
  # stopped the scan simulation's compile there
  set inverter [insert_driver INVx2_ASAP7_75t_R ${prefix}port_clear_driver$count ${prefix}port_clear$count $source \
    $iterms $origin]
  puts "ECO: [llength $iterms] clears driven by [$inverter getName] beside [$origin getName]"
  incr count
}

# Give each changed input of a kept register or macro its new cone
foreach sink [dict get $cones sinks] {
  set inst [$block findInst [dict get $sink instance]]
  set iterm [$inst findITerm [dict get $sink pin]]
  set old [$iterm getNet]
  set cone_net [net_of [dict get $sink reference]]
  $iterm disconnect
  $iterm connect $cone_net
  touch $cone_net
  if {$old ne "NULL"} {
    touch $old
    lappend orphans [$old getName]
  }
  puts "ECO: [$inst getName]/[dict get $sink pin] now from [$cone_net getName], was [expr {$old eq "NULL" ? "open" : [$old getName]}]"
}

# Drive each changed output's buffer from its new cone
dict for {port reference} [dict get $cones outputs] {
  set net [[$block findBTerm $port] getNet]
  set buffer [[driver_of $net] getInst]
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  set cone_net [net_of $reference]
  $input connect $cone_net
  touch $cone_net
  lappend orphans [$old getName]
  puts "ECO: $port now driven through [$buffer getName] from [$cone_net getName], was [$old getName]"
}
# Remove every gate that no longer has a load, the ECO's own copies too
set created_names {}
foreach inst $created {
  lappend created_names [$inst getName]
}
proc unloaded {net} {
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
set removed {}
set dropped [dict create]
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || ![unloaded $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![unloaded [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      touch $pin_net
      lappend orphans [$pin_net getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    }
  }
  if {[string match $prefix* [$inst getName]]} {
    dict set dropped [$inst getName] 1
    puts "ECO: copy [$inst getName] ([$master getName]) has no load and is dropped"
  } else {
    lappend removed "[$inst getName] [$master getName]"
  }
  odb::dbInst_destroy $inst
  foreach pin_net $outputs {
    dict unset touched [$pin_net getName]
    odb::dbNet_destroy $pin_net
  }
}
set kept {}
foreach name $created_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend kept $inst
  }
}
set created $kept
foreach line $removed {
  puts "ECO: removed $line"
}

# Tap each net of release 1.0 that new cells load through a buffer of its own beside the net's driver, so that the
# release's paths see one more pin. Without taps, run r18's first layout missed setup by 53 ps on the sequencer's
# paths through the delay buffer's job handshake, whose nets the new cones loaded with long wires. The clear
# inverter keeps its direct tap of the reset synchronizer.
set new_names [dict create]
foreach inst $created {
  dict set new_names [$inst getName] 1
}
set tapped [dict create]
foreach inst $created {
  if {[string match ${prefix}port_clear_driver* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} continue
    dict lappend tapped [$net getName] $iterm
  }
}
set count 0
dict for {name iterms} $tapped {
  set net [$block findNet $name]
  set buffer [insert_driver BUFx2_ASAP7_75t_R ${prefix}tap$count ${prefix}tap_net$count $net $iterms \
    [[driver_of $net] getInst]]
  dict set new_names [$buffer getName] 1
  incr count
}
puts "ECO: $count nets of the release tapped by a buffer beside their drivers"

# Place each output's new cells beside its buffer, and the rest at the middle of what they connect
dict for {port reference} [dict get $cones outputs] {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set front [list [net_of $reference]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $new_names [[$driver getInst] getName]]} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    $inst setLocation {*}[$buffer getLocation]
    $inst setPlacementStatus PLACED
    puts "ECO: [$inst getName] placed beside [$buffer getName]"
    if {![[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        lappend xs [lindex [$peer getLocation] 0]
        lappend ys [lindex [$peer getLocation] 1]
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $created {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "ECO: no place found for [$inst getName]"
  }
}

# Hang each new register on the clk leaf of the nearest flip-flop that clk reaches through buffers alone
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![dict exists $new_names [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
dict for {name cell} [dict get $cones registers] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set leaf NULL
  foreach pair [lsort -integer -index 0 $ranked] {
    set net [[[lindex $pair 1] findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated $net]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "ECO: no ungated clk leaf for $name"
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts "ECO: $name clocked from [$leaf getName], [lindex $pair 0] dbu from [[lindex $pair 1] getName]"
}
global_connect

# Legalize the new cells with every other cell locked
proc lock_all {new_names} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}
proc unlock_all {statuses} {
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}
set statuses [lock_all $new_names]
detailed_placement
unlock_all $statuses
foreach inst $created {
  puts "ECO: [$inst getName] at [$inst getLocation]"
}

# Repair the nets that new cells drive, and size the new cells. Every other net is held, the release's nets that new
# gates also load among them, and every other cell but the loads of the new nets: the registers whose D pins take a
# new cone and the output buffers, since repair cannot buffer a net ahead of a held pin. Those stay locked in place,
# so one that repair resizes is counted by sign-off's frozen check.
set sink_names [dict create]
foreach sink [dict get $cones sinks] {
  dict set sink_names [dict get $sink instance] 1
}
dict for {port reference} [dict get $cones outputs] {
  dict set sink_names [[[driver_of [[$block findBTerm $port] getNet]] getInst] getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![dict exists $sink_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $new_names [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
report_slack "after the edit, placement estimate"
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 15
repair_timing -setup -hold -setup_margin 5 -hold_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    $inst rename $prefix[$inst getName]
    dict set new_names [$inst getName] 1
    lappend created $inst
    puts "ECO: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}
set statuses [lock_all $new_names]
detailed_placement
unlock_all $statuses
check_placement -verbose
report_slack "after repair, placement estimate"

# Reroute the nets whose pins changed, and the nets whose pin-level wires cross a new cell, which would short its
# pins. Run r12's first detailed route left 4 such shorts, on M2 wires that cross a port register.
set boxes {}
foreach inst $created {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] \
    [expr {[$box yMax] + 200}]]
}
proc overlaps {x1 y1 x2 y2} {
  foreach box $::boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
      return 1
    }
  }
  return 0
}
set crossing {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set term_box [$net getTermBBox]
  if {![overlaps [expr {[$term_box xMin] - 30000}] [expr {[$term_box yMin] - 30000}] \
      [expr {[$term_box xMax] + 30000}] [expr {[$term_box yMax] + 30000}]]} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set layer [[$path_shape cget -layer] getName]
      if {$layer ni {M1 M2 V1 V2}} continue
      set shape [$path_shape cget -shape]
      if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit && ![dict exists $touched [$net getName]]} {
    lappend crossing [$net getName]
    touch $net
  }
}
puts "ECO: [llength $crossing] nets cross a new cell on M1 or M2: [lsort $crossing]"
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/5_1_eco2_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_eco2_route.guide
if {[env_var_equals ECO_STOP_BEFORE_DRT 1]} {
  exit
}

# Route without the clock nets' non-default rule, and give it back to the wires that stay. Checked against the
# double spacing, run r12's first detailed route read 787 spacing markers between release 1.0's clock wires and the
# rails at their pins, which the router does not rip up in its first passes and which sign-off's rules do not flag.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO: [dict size $rules] nets routed without their non-default rule"
set drc_report $::env(REPORTS_DIR)/5_eco2_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
dict for {name rule} $rules {
  if {![dict exists $touched $name]} {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# Stop on any marker that the router left
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
if {$markers > 0} {
  error "ECO: detailed routing left $markers markers, see $drc_report"
}

# Count the changes. The fill stage that follows puts the fillers back.
puts "ECO: cells_added [llength $created], cells_removed [llength $removed], nets_rerouted [dict size $touched]"
write_db $::env(RESULTS_DIR)/5_2_eco2_route.odb
