# Shift-mode hold repair after the clock tree

# Load the built tree under the shift mode's own constraints. The flow's constraints clock the pclk registers from
# pclk alone, so they never see shift mode, where the test clock multiplexer clocks those registers from clk behind
# the pclk tree and the APB inputs count from the clk registers. Run r06 missed hold there by 23.6 ps on 11 to 13
# endpoints. The shift constraints cannot be read over the functional ones in one session, because a port's input
# delay with a reference pin cannot be replaced.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1

# Load the fast corner alone. The APB inputs count from the clk register nearest the mean clock arrival, and with
# both corners loaded that is the register nearest both means, which on run r08's routed database clocked 58 ps
# later at SS than the one that sign-off takes a corner at a time. Repaired against it, r08 missed hold in shift by
# 38.0 ps at SS. The delay added at the fast corner grows at the slow one.
set ::env(CORNERS) fast
set constraints [open $::env(RESULTS_DIR)/4_2_shift.sdc w]
puts $constraints "source [file join $::env(PROJECT_DIR) constraints shift.sdc]"
close $constraints
load_design 4_1_cts.odb 4_2_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Collect the pclk registers, below the test clock multiplexer through buffers and clock gates
set block [ord::get_db_block]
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
puts "Shift hold: [dict size $pclk_names] pclk registers, [llength $clk_registers] clk registers"

# Leave the clk registers' own paths to the functional repair, which times them with the same clock. Repaired here
# as well, on run r06's tree, they took 2,202 buffers.
set_false_path -hold -from [concat [all_inputs] $clk_registers] -to $clk_registers
set_false_path -hold -from $clk_registers -to [all_outputs]

# Report the shift-mode hold before repair
puts "Shift hold before repair:"
report_worst_slack -min -digits 2
report_tns -min -digits 2

# Repair hold with the stage's own margin
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the shift-mode hold after repair
puts "Shift hold after repair:"
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 5 -format end

# Write the database in the clock tree's place, where global routing reads it, and keep a named copy
write_db $::env(RESULTS_DIR)/4_cts.odb
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
