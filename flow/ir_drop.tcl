# Static IR drop at placement

source $::env(PROJECT_DIR)/flow/supply.tcl

# Read the feed points, macro powers and drop limit of the sign-off configuration
set settings [exec python3 -c {
import sys, tomllib
from pathlib import Path

def tables(path):
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        yield from tables(Path(sys.argv[2]) / name)
    yield config

for config in tables(Path(sys.argv[1])):
    power = config.get("power", {})
    for net, points in power.get("sources", {}).items():
        print("source", net, " ".join(f"{layer} {x} {y}" for layer, x, y in points))
    for master, milliwatts in power.get("macro_mw", {}).items():
        print("macro", master, milliwatts)
    if "ir_drop_pct" in config.get("limits", {}):
        print("limit", config["limits"]["ir_drop_pct"])
} $::env(IR_SIGNOFF_CONFIG) $::env(PROJECT_DIR)]

set sources [dict create]
set macro_mw [dict create]
set limit_pct 5
foreach line [split $settings "\n"] {
  switch [lindex $line 0] {
    source { dict set sources [lindex $line 1] [lrange $line 2 end] }
    macro { dict set macro_mw [lindex $line 1] [lindex $line 2] }
    limit { set limit_pct [lindex $line 1] }
  }
}
if {[dict size $sources] == 0} {
  utl::error FLW 901 "No \[power\] sources in $::env(IR_SIGNOFF_CONFIG)."
}

# Give M8 and M9 the sign-off's 0.4 ohm a square at their 0.04 um minimum width. The platform gives them no
# resistance, which stops the analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Supply of the typical corner, at which the sign-off takes power and drop
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Toggle every net once in ten cycles, in place of the workload's activity
set_power_activity -global -activity 0.1

# Add each macro's full-load power to its Liberty power. The solver adds a power set with set_inst_power to the
# one that it computes from Liberty, so only the full-load figure is given here.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set added_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    psm::set_inst_power $inst $scene [expr {[dict get $macro_mw $master] * 1e-3}]
    set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
  }
}
set liberty_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
utl::info FLW 903 [format "IR power: %.1f mW from Liberty, %.1f mW of macro full load added." $liberty_mw $added_mw]

# Feed each rail at the sign-off's points, each a square as wide as the M9 strap under it
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_ir_drop.rpt w]
dict for {net_name points} $sources {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set source_file $::env(REPORTS_DIR)/3_ir_sources_$net_name.txt
  set stream [open $source_file w]
  set volts [expr {[$net getSigType] eq "GROUND" ? 0 : $supply_volts}]
  foreach {layer x y} $points {
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set size 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
        set size [expr {double($x1 - $x0) / $dbu}]
      }
    }
    if {$layer ne "M9" || $size == 0} {
      utl::error FLW 902 "Source $layer ($x, $y) of $net_name lies on no M9 strap of $net_name."
    }
    puts $stream "$x,$y,$size,$volts"
  }
  close $stream

  set voltage_file $::env(REPORTS_DIR)/3_ir_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

  # Report the worst instance terminal
  set stream [open $voltage_file]
  gets $stream
  set worst_mv -1
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name term layer x y node_volts
    set drop_mv [expr {abs($volts - $node_volts) * 1e3}]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst "$inst_name ($x, $y)"
    }
  }
  close $stream
  set drop_pct [expr {$worst_mv / ($supply_volts * 10)}]
  set line [format "%s %.2f %% (limit %s), %.1f mV at %s" $net_name $drop_pct $limit_pct $worst_mv $worst]
  puts $report $line
  if {$drop_pct > $limit_pct} {
    utl::warn FLW 904 "IR drop $line"
  } else {
    utl::info FLW 905 "IR drop $line"
  }
}
close $report
