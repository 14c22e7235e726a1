# Timing ECO: swaps onto the routed database

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply each swap that the analysis wrote
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "ECO: $count swaps applied to the routed database"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
