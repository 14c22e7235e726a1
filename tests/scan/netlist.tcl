# Netlist and scan chain description of a database

source [file join [file dirname [info script]] ../../flow/scan_chains.tcl]

# Leave out cells without signal pins, such as taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Scan: wrote $::env(SCAN_NETLIST)"
