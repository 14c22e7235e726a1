# Slew ECO with new buffers on the routed database

# Read the swapped database without extraction, since a database written after extraction loses the router's
# patches. The nets to mend come from the analysis on the extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_cell BUFx4f_ASAP7_75t_L
set group_size 24

set file [open $::env(RESULTS_DIR)/5_4_eco_slew_nets.txt]
set entries [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file
puts "ECO route: [llength $entries] nets over the slew limit"
if {![llength $entries]} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_route.odb
  exit
}

# Keep every placed cell where it is, so that only the new buffers are legalized
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
remove_fillers
global_route -start_incremental

# Split each net's loads into groups of nearby pins, and drive each group from a buffer at its centre
set touched {}
set count 0
foreach entry $entries {
  set net [$block findNet [lindex $entry 0]]
  if {$net eq "NULL"} {
    error "ECO route: no net [lindex $entry 0]"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -real -index 2 [lsort -real -index 1 $loads]]

  # Drive a long net of few loads from a buffer beside its driver
  if {[llength $loads] <= $group_size} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set pins [lmap load $loads {
      set iterm [lindex $load 0]
      get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    lappend touched [[lindex $loads 0 0] getNet] $net
    incr count
    puts "ECO route: [$net getName], [llength $loads] loads behind one buffer at the driver"
    continue
  }
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] / double($dbu)}]
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    lappend touched [[lindex $group 0 0] getNet]
    incr count
  }
  lappend touched $net
  puts "ECO route: [$net getName], [llength $loads] loads in $groups groups"
}

# Legalize the new buffers, then free the other cells again
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
puts "ECO route: $count buffers inserted"
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_db $::env(RESULTS_DIR)/5_route.odb
