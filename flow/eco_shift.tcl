# Shift-mode hold ECO on the routed database

# Load the swapped database under the shift mode's constraints at the fast corner alone, with the wires that the
# timing ECO extracted. The APB inputs count from the register nearest the mean clock arrival, and with both
# corners loaded that register is the one nearest both means. On run r08's routed database it clocked 58 ps later at
# SS than the one that sign-off takes a corner at a time, and a two-corner session read +20.7 ps where sign-off
# found -38.0 ps. The fast corner binds hold, and the delay that it adds grows at the slow one.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::env(CORNERS) fast
set constraints [open $::env(RESULTS_DIR)/5_5_shift.sdc w]
puts $constraints "source [file join $::env(PROJECT_DIR) constraints shift.sdc]"
close $constraints
load_design 5_4_eco.odb 5_5_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Repair to 25 ps. On the same database this session read -23.7 ps of worst hold at FF where sign-off, with its
# own extraction, read -34.1 ps.
set hold_margin 25.0
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef

# Collect the pclk registers, below the test clock multiplexer through buffers and clock gates
set pclk_names {}
set front [list [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[$iterm isClocked]} {
        dict set pclk_names [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  set front $next
}
set clk_registers {}
foreach register [all_registers] {
  if {![dict exists $pclk_names [get_full_name $register]]} {
    lappend clk_registers $register
  }
}
puts "ECO shift: [dict size $pclk_names] pclk registers, [llength $clk_registers] clk registers"

# Leave the clk registers' own paths to the timing ECO, which times them with the same clock
set_false_path -hold -from [concat [all_inputs] $clk_registers] -to $clk_registers
set_false_path -hold -from $clk_registers -to [all_outputs]

# Report the shift-mode hold before repair
puts "ECO shift before repair:"
report_worst_slack -min -digits 2
report_tns -min -digits 2
set misses [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
  -endpoint_path_count 1]
puts "ECO shift: [llength $misses] endpoints under $hold_margin ps"
if {![llength $misses]} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_5_eco_shift.odb
  exit
}

# Keep every placed cell where it is, so that only the hold buffers are legalized
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Repair hold with delay cells near the loads, kept a site clear of their neighbours' pins
repair_timing -hold -hold_margin $hold_margin -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every net of a new or resized cell again, the split nets included
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
  incr added
  puts "ECO shift: $name ($master)"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO shift: $added cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# Find the pins' access points again, as the flow does ahead of global routing. Without this step the detailed route
# on run r08's database stopped twice with DRT-1231 (a pin without an access point) on the SE pin of
# u_core_regs.g_wmat[3].entry[6], once with the nets of the new cells' row neighbours routed again as well.
pin_access

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_shift_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Report the shift-mode hold after repair, on the same extracted wires and estimated new ones
puts "ECO shift after repair:"
report_worst_slack -min -digits 2
report_tns -min -digits 2
write_db $::env(RESULTS_DIR)/5_5_eco_shift.odb
write_db $::env(RESULTS_DIR)/5_route.odb
