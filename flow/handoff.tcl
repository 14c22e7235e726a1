# Hand-off views

# One corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
file mkdir $views

# Read the libraries of the corner and the routed block
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
puts "handoff: $corner corner, database read"

# Constrain as in functional mode, then drop the input drivers, since an abstract must not count them
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
set_drive 0 [all_inputs]

# Extract parasitics at this corner's RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/slaney_bnr_$corner.spef
read_spef $views/slaney_bnr_$corner.spef
puts "handoff: parasitics extracted"

# Timing model of the block
write_timing_model -library_name slaney_bnr_$corner $views/slaney_bnr_$corner.lib
puts "handoff: wrote $views/slaney_bnr_$corner.lib"

# Corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/slaney_bnr.lef
  write_verilog $views/slaney_bnr.v
  write_sdc -no_timestamp $views/slaney_bnr.sdc
  file copy -force $results/6_final.gds $views/slaney_bnr.gds
  puts "handoff: wrote LEF, netlist, SDC and GDS"
}
