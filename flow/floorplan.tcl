# Outline and macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length to the M4 track pitch, which the macros' pins lie on
proc on_track {value {direction floor}} {
  set pitch 0.048
  set steps [expr {round($value / $pitch * 1000) / 1000.0}]
  return [expr {[tcl::mathfunc::$direction $steps] * $pitch}]
}

# Measure the synthesized cells and macros. A flip-flop that scan swaps after this hook counts at its scan
# twin's area, so that the report gives the utilization once the chains are in.
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} [$master getName] -> variant] &&
      ![string match {*_sync.*} [$inst getName]]} {
    set master [$db findMaster SDFH$variant]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hold the outline frozen with the RTL: whole rows of core at the frozen aspect, four rows of margin all round.
# A later netlist changes the utilization, never the die, the pins or the grid.
set row_height 0.27
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_height [expr {$::env(FLOORPLAN_CORE_ROWS) * $row_height}]
set core_width [expr {$core_height * $aspect}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$margin_y * $aspect}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Hand the outline to the flow's initialize_floorplan, which runs after this hook
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts [format "Floorplan: %.0f um2 of cells and macros, core %.2f x %.2f um, %.1f%% utilization" \
  $area $core_width $core_height [expr {100 * $area / $core_width / $core_height}]]

# Collect the macros of one kind by master and instance prefix, ordered by the rest of the name
proc find_bank {master prefix count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp "^${prefix}(\[a-z0-9\]+)\[./\]" [$inst getName] -> key]} continue
    lappend found [list $key $inst]
  }
  if {[llength $found] != $count} {
    error "Floorplan: found [llength $found] $master macros named $prefix*, expected $count"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Fix one macro with its lower-left corner at x y, both on track
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-28s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Give a macro's width and height in microns
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place pairs of macros that face each other across a channel, spread evenly over a span
proc place_pairs {insts left right y channel} {
  set pairs [expr {[llength $insts] / 2}]
  set step [expr {($right - $left) / $pairs}]
  foreach {west east} $insts {
    set width [lindex [size_of $west] 0]
    set centre [expr {$left + $step / 2}]
    place_fixed $west [on_track [expr {$centre - $channel / 2 - $width}]] $y MY
    place_fixed $east [on_track [expr {$centre + $channel / 2}] ceil] $y R0
    set left [expr {$left + $step}]
  }
}

# Find the macros
set lbufs [concat [find_bank fakeram7_256x256 u_lbuf_y 3] [find_bank fakeram7_256x256 u_lbuf_c 3]]
set dcts [find_bank fakeregfile_64x64 u_dct_bank 4]
set hists [find_bank fakeregfile_64x64 u_hist_bank 4]
set delays [find_bank fakeram7_128x64 u_dly_bank 2]

# Line buffers flush with the north edge from the east end, three facing pairs, luma to the west
lassign [size_of [lindex $lbufs 0]] lbuf_width lbuf_height
set lbuf_channel 15.0
set back_gap 1.0
set pair_width [expr {2 * $lbuf_width + $lbuf_channel + $back_gap}]
set lbuf_west [expr {$core_right - 3 * $pair_width + $back_gap}]
set lbuf_y [on_track [expr {$core_top - $lbuf_height}]]
set x $lbuf_west
foreach {west east} $lbufs {
  place_fixed $west [on_track $x] $lbuf_y MY
  place_fixed $east [on_track [expr {$x + $lbuf_width + $lbuf_channel}]] $lbuf_y R0
  set x [expr {$x + $pair_width}]
}

# Delay banks stacked on the south edge west of the line buffers, pins east toward the filters across a channel
set bank_channel 10.0
lassign [size_of [lindex $delays 0]] delay_width delay_height
set delay_x [on_track [expr {$lbuf_west - $bank_channel - $delay_width}]]
set delay_y [on_track $core_bottom ceil]
foreach inst $delays {
  place_fixed $inst $delay_x $delay_y MY
  set delay_y [on_track [expr {$delay_y + $delay_height + $back_gap}] ceil]
}

# Leave the west band to the registers and BIST, and the north-west corner to the pixel input
set west_band 30.0
set input_zone 20.0
set bank_height [lindex [size_of [lindex $dcts 0]] 1]

# DCT banks on the north edge, histogram banks on the south edge, in facing pairs
place_pairs $dcts [expr {$core_left + $west_band + $input_zone}] [expr {$lbuf_west - $bank_channel}] \
  [on_track [expr {$core_top - $bank_height}]] $bank_channel
place_pairs $hists [expr {$core_left + $west_band}] [expr {$delay_x - $bank_channel}] \
  [on_track $core_bottom ceil] $bank_channel
