# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Find the macros that bound the pin regions
set lbufs {}
set dcts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x256" && [string match u_lbuf_* [$inst getName]]} {
    lappend lbufs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  if {$master eq "fakeregfile_64x64" && [string match u_dct_bank* [$inst getName]]} {
    lappend dcts [expr {[$box xMin] / double($dbu)}]
  }
}
set lbufs [lsort -real -index 0 $lbufs]

# Name the ports of each interface
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set pixel_in [ports_matching s_axis_*]
set pixel_out [ports_matching m_axis_*]
set west [ports_matching pclk presetn apb_* bist_* scan_*]
set core {clk rst_n}

# Stop on a port that no group holds
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [concat $pixel_in $pixel_out $west $core]} {
    error "Pins: port [$bterm getName] has no place"
  }
}

# Put clk and rst_n on the north edge at the mouth of the westernmost line-buffer channel
set channel_centre [expr {([lindex $lbufs 0 1] + [lindex $lbufs 1 0]) / 2}]
place_pin -pin_name clk -layer M5 -location "$channel_centre $die_top" -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location "[expr {$channel_centre - 1.0}] $die_top" -pin_size {0.024 0.192} \
  -force_to_die_boundary

# Pixel input on the north edge west of the DCT banks, pixel output on the south edge east half
set pixel_in_right [expr {[tcl::mathfunc::min {*}$dcts] - 1.0}]
set_io_pin_constraint -pin_names $pixel_in -region top:30-$pixel_in_right
set_io_pin_constraint -pin_names $pixel_out -region bottom:[expr {$die_right / 2}]-[expr {$die_right - 5.0}]

# APB, BIST and scan on the west edge
set_io_pin_constraint -pin_names $west -region left:*
