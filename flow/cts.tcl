# Macro clocks and port budgets after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the signal inputs of an instance
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Find the timing pin of a database pin
proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Measure the rising clock arrival at a pin of one corner in ps, midway between early and late
proc clock_arrival {iterm corner} {
  set vertex [lindex [[timing_pin $iterm] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "Clock tree: no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Collect the flip-flops that drive a macro's inputs through at most three gates or buffers
proc feeding_flops {macro} {
  set flops {}
  set seen {}
  set front [signal_inputs $macro]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      if {[set net [$iterm getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        dict set flops [$inst getName] $inst
      } else {
        lappend next {*}[signal_inputs $inst]
      }
    }
    set front $next
  }
  return [dict values $flops]
}

# Give the clock pin of a flip-flop
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  error "Clock tree: [$inst getName] has no clock pin"
}

# List the tree's buffer outputs above a clock pin, nearest first, up to the root buffer
proc tree_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} break
    lappend drivers $driver
    set net [[lindex $inputs 0] getNet]
  }
  return $drivers
}

# Measure every macro's lead at the fast corner: the earliest feeding flip-flop's clock against the macro's own
proc measure_leads {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach name [dict keys $::macro_branches] {
    set flop_clock [tcl::mathfunc::min {*}[lmap pin [dict get $::macro_branches $name flop_pins] {
      clock_arrival $pin fast
    }]]
    set macro_clock [clock_arrival [lindex [dict get $::macro_branches $name pins] 0] fast]
    dict set ::macro_branches $name lead [expr {$flop_clock - $macro_clock}]
  }
}

# Hang the branch buffer of a macro on the tree net that one of the tree's buffers drives
proc hang_branch {name level} {
  set buffer [dict get $::macro_branches $name buffer]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[lindex [dict get $::macro_branches $name drivers] $level] getNet]
  dict set ::macro_branches $name level $level
}

# Find the clock gate above a register, or nothing for a register on the free tree
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Measure the mean fast-corner arrival of the gated and of the free registers of clk
proc gated_and_free {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gated {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [clock_pin $inst]
    if {[$pin getNet] eq "NULL" || [catch {clock_arrival $pin fast} arrival]} continue
    if {[clock_gate_above $pin] ne ""} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [llength $gated] \
    [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [llength $free]]
}

# Delay the tree of the clock gates by a chain of buffers at its root, so that the gated registers arrive with the
# free ones. The tree builder balances them only coarsely, and left the gated registers about 50 ps early at the
# fast corner, which gave thousands of hold buffers on the paths from the line and filter registers.
set_propagated_clock [all_clocks]
set roots {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set drivers [tree_drivers [clock_pin $inst]]
    if {[llength $drivers]} {
      dict incr roots [[[lindex $drivers end] getInst] getName]
    }
  }
}
if {[dict size $roots]} {
  set gate_root [$block findInst [lindex [lsort -integer -stride 2 -index 1 -decreasing $roots] 0]]
  set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign [gated_and_free] gated_mean gated_count free_mean free_count
  puts [format "Clock tree: %d gated registers at %.1f ps, %d free at %.1f ps, fast corner" \
    $gated_count $gated_mean $free_count $free_mean]
  set chain_count [expr {int(round(($free_mean - $gated_mean) / 14.0))}]
  set input [lindex [signal_inputs $gate_root] 0]
  set root_net [$input getNet]
  lassign [$gate_root getLocation] x y
  for {set i 0} {$i < $chain_count} {incr i} {
    set buffer [odb::dbInst_create $block $chain_master gate_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block gate_delay_net_$i]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set root_net $net
  }
  if {$chain_count > 0} {
    $input disconnect
    $input connect $root_net
    lassign [gated_and_free] gated_mean gated_count free_mean free_count
    puts [format "Clock tree: %d buffers ahead of %s, gated registers now at %.1f ps, free at %.1f ps" \
      $chain_count [$gate_root getName] $gated_mean $free_mean]
  }
}

# Give each macro its own branch: a buffer beside its clock pins, driven from the level of the tree above its
# feeding flip-flops that makes the macro's clock arrive 60 to 80 ps before theirs at the fast corner. The macros
# need 50 ps of hold on every input, and this lead covers it without hold buffers on the wide input buses.
set lead_low 60.0
set lead_high 80.0
set lead_target 70.0
set branch_masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set ::macro_branches {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set name [$macro getName]
  set label [string map {. _} $name]
  if {![dict exists $::macro_branches $name]} {
    set flops [feeding_flops $macro]
    if {![llength $flops]} {
      error "Clock tree: no flip-flop feeds $name"
    }
    set earliest ""
    set flop_arrival 1e30
    foreach flop $flops {
      set arrival [clock_arrival [clock_pin $flop] fast]
      if {$arrival < $flop_arrival} {
        set flop_arrival $arrival
        set earliest $flop
      }
    }
    set drivers [tree_drivers [clock_pin $earliest]]

    # Place the buffer just outside the macro's pin edge, level with the clock pin
    set master [[ord::get_db] findMaster [lindex $branch_masters 0]]
    lassign [$iterm getAvgXY] found x y
    set box [$macro getBBox]
    set offset [expr {round(2.0 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$label]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clk_$label]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net

    # Start on the level whose output arrives nearest the target, allowing about 25 ps for the branch
    set start 0
    set best_error 1e30
    for {set level 0} {$level < [llength $drivers]} {incr level} {
      set predicted [expr {$flop_arrival - [clock_arrival [lindex $drivers $level] fast] - 25.0}]
      if {abs($predicted - $lead_target) < $best_error} {
        set start $level
        set best_error [expr {abs($predicted - $lead_target)}]
      }
    }
    dict set ::macro_branches $name [dict create pins {} buffer $buffer drivers $drivers \
      flop_pins [lmap flop $flops { clock_pin $flop }] level $start tried {}]
  }
  $iterm connect [$block findNet macro_clk_$label]
  dict with ::macro_branches $name {
    lappend pins $iterm
  }
}
foreach name [dict keys $::macro_branches] {
  hang_branch $name [dict get $::macro_branches $name level]
}

# Move a branch one level up or down while its lead is outside the window
for {set round 0} {$round < 5} {incr round} {
  measure_leads
  set moved 0
  foreach name [dict keys $::macro_branches] {
    dict with ::macro_branches $name {
      dict set tried $level $lead
      set next $level
      if {$lead < $lead_low} {
        set next [expr {$level + 1}]
      } elseif {$lead > $lead_high} {
        set next [expr {$level - 1}]
      }
    }
    set tried [dict get $::macro_branches $name tried]
    if {$next >= 0 && $next < [llength [dict get $::macro_branches $name drivers]] && ![dict exists $tried $next]} {
      hang_branch $name $next
      incr moved
    }
  }
  if {!$moved} break
}

# Settle on the lowest level that gives at least the low end of the window, then slow its buffer while the lead
# is above the window, since the levels of the tree lie about 25 ps apart
foreach name [dict keys $::macro_branches] {
  set choice ""
  dict for {level lead} [dict get $::macro_branches $name tried] {
    if {$lead >= $lead_low && ($choice eq "" || $level < $choice)} {
      set choice $level
    }
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -integer [dict keys [dict get $::macro_branches $name tried]]] end]
  }
  hang_branch $name $choice
  dict set ::macro_branches $name size 0
}
foreach master_name [lrange $branch_masters 1 end] {
  measure_leads
  set resized 0
  foreach name [dict keys $::macro_branches] {
    dict with ::macro_branches $name {
      if {$lead > $lead_high} {
        set previous [[$buffer getMaster] getName]
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        incr resized
      }
    }
  }
  if {!$resized} break
}
measure_leads

# Try the level below with the fastest buffer where the slowest still leads by too much
set lowered {}
foreach name [dict keys $::macro_branches] {
  dict with ::macro_branches $name {
    if {$lead > $lead_high && $level > 0} {
      dict set lowered $name [list $level [[$buffer getMaster] getName] $lead]
      $buffer swapMaster [[ord::get_db] findMaster [lindex $branch_masters 0]]
    }
  }
  if {[dict exists $lowered $name]} {
    hang_branch $name [expr {[dict get $::macro_branches $name level] - 1}]
  }
}
if {[dict size $lowered]} {
  measure_leads
  dict for {name previous} $lowered {
    lassign $previous level master_name lead
    if {abs([dict get $::macro_branches $name lead] - $lead_target) > abs($lead - $lead_target)} {
      [dict get $::macro_branches $name buffer] swapMaster [[ord::get_db] findMaster $master_name]
      hang_branch $name $level
    }
  }
  measure_leads
}

# Report each branch
foreach name [dict keys $::macro_branches] {
  dict with ::macro_branches $name {
    puts [format "Clock tree: %-22s %-20s on %-26s lead %5.1f ps at the fast corner" $name \
      [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] $lead]
    if {$lead < $lead_low || $lead > $lead_high} {
      puts "Clock tree: lead of $name outside $lead_low to $lead_high ps"
    }
  }
}

# Strengthen the leaf buffers of the widest leaves. Leaves of 50 um across left 6 clock pins at 62.7 ps of slew at
# the typical corner in run r05, over the limit of 60, and BUFx12 is the strongest buffer that the tree uses.
set strong_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set widened 0
foreach net [$block getNets] {
  if {[set driver [$net getFirstOutput]] eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
  set sinks [lmap iterm [$net getITerms] { if {![$iterm isClocked]} continue; set iterm }]
  if {![llength $sinks]} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 40.0} {
    $driver_inst swapMaster $strong_leaf
    incr widened
  }
}
puts "Clock tree: $widened leaf buffers over 40 um of sinks swapped to [$strong_leaf getName]"

# Give the clock and the rising slow-corner arrival of a clock pin in ps
proc slow_arrival {iterm} {
  set vertex [lindex [[timing_pin $iterm] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock] && $corner eq "slow"} {
      set found [list $clock [expr {1e12 * [$path arrival]}]]
    }
  }
  $paths finish
  return $found
}

# Collect the registers on port paths: those that capture from an input and those that launch to an output
proc port_register_pins {} {
  set pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    dict set pins [sta::sta_to_db_pin [[$end target_clk_path] pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set pins [sta::sta_to_db_pin $pin] 1
  }
  return [dict keys $pins]
}

# Bring the port flip-flops whose clock arrives far from the mean of their clock's port registers nearer to it.
# Sign-off holds these registers within 50 ps of their mean at every corner, and the tree builder balances them
# only with the rest of the tree. A flip-flop moves to a leaf of the same gate nearby that arrives nearer the mean,
# and an early one that finds none gets a buffer of its own ahead of its clock pin.
set port_window 25.0
set leaf_reach [expr {round(30.0 * $dbu)}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd max
set by_clock {}
foreach iterm [port_register_pins] {
  lassign [slow_arrival $iterm] clock arrival
  if {$clock ne ""} {
    dict lappend by_clock $clock [list $iterm $arrival]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[set driver [$net getFirstOutput]] eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] { if {![$iterm isClocked]} continue; set iterm }]
  if {[llength $sinks] < 2} continue
  lappend leaves [list $net $driver_inst [clock_gate_above [lindex $sinks 0]] [llength $sinks] \
    [lindex [slow_arrival [lindex $sinks 0]] 1]]
}
set delayed {}
dict for {clock entries} $by_clock {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
  foreach entry $entries {
    lassign $entry iterm arrival
    set inst [$iterm getInst]
    if {abs($arrival - $mean) <= $port_window || [string match ICG* [[$inst getMaster] getName]]} continue
    set gate [clock_gate_above $iterm]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($arrival - $mean) - 10.0}]
    foreach leaf $leaves {
      lassign $leaf net driver_inst leaf_gate sink_count leaf_arrival
      if {$leaf_gate ne $gate || $net eq [$iterm getNet] || $sink_count >= 16} continue
      lassign [$driver_inst getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_reach} continue
      if {abs($leaf_arrival - $mean) < $best_error} {
        set best $net
        set best_arrival $leaf_arrival
        set best_error [expr {abs($leaf_arrival - $mean)}]
      }
    }
    if {$best ne ""} {
      puts [format "Clock tree: %s moved from %.1f ps to the leaf %s at %.1f ps (port mean %.1f ps)" \
        [$inst getName] $arrival [$best getName] $best_arrival $mean]
      $iterm disconnect
      $iterm connect $best
    } elseif {$arrival < $mean} {
      lappend delayed [list $iterm $mean]
    } else {
      puts [format "Clock tree: %s at %.1f ps has no leaf nearer the port mean %.1f ps" [$inst getName] $arrival $mean]
    }
  }
}

# Delay the early ones one buffer at a time, up to three
for {set stage 0} {$stage < 3 && [llength $delayed]} {incr stage} {
  foreach entry $delayed {
    lassign $entry iterm mean
    set inst [$iterm getInst]
    set label [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]
    set buffer [odb::dbInst_create $block $delay_master port_clkbuf_${stage}_$label]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block port_clk_${stage}_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set early {}
  foreach entry $delayed {
    lassign $entry iterm mean
    set arrival [lindex [slow_arrival $iterm] 1]
    puts [format "Clock tree: %s delayed %d buffers to %.1f ps (port mean %.1f ps)" \
      [[$iterm getInst] getName] [expr {$stage + 1}] $arrival $mean]
    if {$mean - $arrival > $port_window} {
      lappend early $entry
    }
  }
  set delayed $early
}

# Report the spread left
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {clock entries} $by_clock {
  set times [lmap entry $entries { lindex [slow_arrival [lindex $entry 0]] 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Clock tree: port registers of %s from %.1f to %.1f ps around a mean of %.1f ps at the slow corner" \
    $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Collect the clock pins of the flip-flops below a clock net, through buffers and clock gates
proc flops_below {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$master isSequential] && [$iterm isClocked]} {
          lappend pins $iterm
        }
      }
    }
    set front $next
  }
  return $pins
}

# Hang the clk input of the test clock multiplexer where the pclk registers, which shift mode clocks from clk through
# it, arrive with the clk registers. The tree builder balanced that input as a sink of its own with a chain of delay
# buffers, which put the pclk tree's own insertion on top and left shift hold 356 ps short at the slow corner.
set mux [$block findInst u_pclk_mux.u_mux]
set shift_input [$mux findITerm B1]
set pclk_flops [flops_below [[$mux findITerm Y] getNet]]
estimate_parasitics -placement
sta::worst_slack_cmd max
set pclk_tree [expr {[tcl::mathop::+ {*}[lmap pin $pclk_flops { clock_arrival $pin fast }]] / [llength $pclk_flops] -
  [clock_arrival [$mux findITerm A1] fast]}]
lassign [gated_and_free] gated_mean gated_count free_mean free_count
set target [expr {$free_mean - $pclk_tree}]
set old_drivers [tree_drivers $shift_input]
set best_net [$shift_input getNet]
set best_error [expr {abs([clock_arrival $shift_input fast] - $target)}]
foreach driver $old_drivers {
  set error [expr {abs([clock_arrival $driver fast] - $target)}]
  if {$error < $best_error} {
    set best_net [$driver getNet]
    set best_error $error
  }
}
set root_net [[lindex [signal_inputs [[lindex $old_drivers end] getInst]] 0] getNet]
if {[llength $old_drivers] && abs([clock_arrival [lindex [$root_net getITerms] 0] fast] - $target) < $best_error} {
  set best_net $root_net
}
if {$best_net ne [$shift_input getNet]} {
  $shift_input disconnect
  $shift_input connect $best_net

  # Take away the delay buffers that now drive nothing
  set removed 0
  foreach driver $old_drivers {
    set net [$driver getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
    set inst [$driver getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "Clock tree: test clock multiplexer's clk input moved to %s, %d delay buffers removed" \
    [$best_net getName] $removed]
}
puts [format "Clock tree: in shift mode the pclk registers arrive at about %.1f ps, the free clk registers at %.1f ps,\
  fast corner" [expr {[clock_arrival $shift_input fast] + $pclk_tree}] $free_mean]

# Read the constraints again, so that the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair against those budgets
repair_timing_helper
detailed_placement

# Join the tree and repair buffers to the supply nets
global_connect
