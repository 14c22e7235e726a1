# Macro clock pins

# Take the macros' clock pins off their nets before the tree is built. Left on, they get a tree of their own,
# clocked far ahead of the flip-flops, whose buffers land over the macros where no row is free.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# Estimate clock wires with the resistance of M5, since the tree routes on M4 and above and the platform's
# clock estimate of 51 ohm/um fits the lowest layers
set_wire_rc -clock -layer M5

# Let the legalization of the tree's buffers reach 1,000 sites sideways. The tree builder puts a buffer whose sinks
# lie in the channels on both sides of a line-buffer pair over the macros' abutting backs, 84 um above the nearest
# row below and 41 um from the nearest channel row, beyond the default reach of 500 sites (DPL-0036 in run r06).
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [linsert $args 0 -max_displacement {1000 100}]
    }
    ::stock_detailed_placement {*}$args
  }
}
