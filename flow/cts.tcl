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

# Follow a clock net up through the tree's buffers to its source
proc tree_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

# Collect the tree's leaf buffers, those that drive flip-flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaves [list [$driver getInst] [tree_source $net]]
      break
    }
  }
}

# Hang each macro clock pin on the input of the nearest leaf buffer of its own clock. The macro is then clocked
# one buffer ahead of the flip-flops beside it, which gives its inputs the hold margin that the macros need.
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set source [tree_source [$block findNet $net_name]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer leaf_source
    if {$leaf_source ne $source} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock tree: no leaf buffer of $source for [[$iterm getInst] getName]"
  }
  set parent [[lindex [signal_inputs $best] 0] getNet]
  $iterm connect $parent
  puts [format "Clock tree: %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$parent getName] [expr {$best_distance / $dbu}] [$best getName]]
}

# Read the constraints again, so that the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair against those budgets
repair_timing_helper
detailed_placement

# Join the tree and repair buffers to the supply nets
global_connect
