# Functional ECO 2 fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_eco2_route.odb
read_sdc $::env(ECO_START_SDC)
set block [ord::get_db_block]

# Fill every empty site, the fillers' old places and the removed cells' places alike. Filling only where the ECO
# had taken fillers out left an n-well without a tap in run r18.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the changes against the start database, fillers aside
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
proc cells {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set names [$inst getName] $inst
    }
  }
  return $names
}
set before [cells [[$start getChip] getBlock]]
set after [cells $block]
set report [open $::env(REPORTS_DIR)/eco2.txt w]
set added {}
set removed {}
dict for {name inst} $after {
  if {![dict exists $before $name]} {
    lappend added "added $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}
dict for {name inst} $before {
  if {![dict exists $after $name]} {
    lappend removed "removed $name [[$inst getMaster] getName]"
  }
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
foreach line [concat [lsort $removed] [lsort $added]] {
  puts $report $line
}
close $report
puts "ECO fill: [llength $added] cells added and [llength $removed] removed against the start"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
