# Hand-off views

# One corner and one mode a session. With several corners loaded, the fast view takes the slow clock-to-output,
# and OpenSTA can't take back a mode's constraints once they are read.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set results $::env(HANDOFF_RESULTS)
set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
file mkdir $views $work
suppress_message STA 1212
puts "handoff: $step of mode $mode at the $corner corner ($tag), from $results"

# Read the corner's cell libraries, the versions that the flow and sign-off read
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
    # Drop the when condition of the clock gates' arcs in a run-time copy. OpenSTA passes no edge through an ICG
    # whose SE is held at 1, so in shift every register behind a clock gate would leave the model.
    if {$group eq "SEQ"} {
      set file [open $lib]
      set text [read $file]
      close $file
      set lib $work/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
      close $file
    }
    read_liberty $lib
  }
}

# Read the macros' views, which are typical only, and the routed block
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
puts "handoff: database read"

# Extract parasitics in the functional session, which runs first at each corner, and read them in the others
set spef $views/slaney_bnr_$corner.spef
if {$step eq "model" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "handoff: wrote $spef"
}
read_spef $spef

# Write the mode's constraints as the block was signed off, with every name resolved
set ::clock_tree_built 1
if {$step eq "sdc"} {
  source $project/constraints/$mode.sdc
  write_sdc -no_timestamp $views/slaney_bnr_$mode.sdc
  puts "handoff: wrote $views/slaney_bnr_$mode.sdc"
  exit
}

# Constrain the mode without input drivers and output loads. write_timing_model counts the clock port's driver
# into every arc, which made a top read hold at the block 23 ps better than flat timing did. It also counts the
# output load twice, once in the delay it measures and again in the load table of the arc.
set file [open $project/constraints/$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
if {[lsearch -regexp $kept {set_driving_cell|set_load}] >= 0} {
  error "handoff: constraints/$mode.sdc sets a driver or a load that the view would count"
}
set sdc $work/${mode}_views.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
source $sdc

# Write the timing model
set lib $views/slaney_bnr_${mode}_$corner.lib
write_timing_model -library_name slaney_bnr_${mode}_$corner -cell_name slaney_bnr $lib
puts "handoff: wrote $lib"
if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# Write the views that every corner shares
write_abstract_lef -bloat_occupied_layers $views/slaney_bnr.lef

# Leave cells without signal pins (taps, fill, decaps) out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/slaney_bnr.v
file copy -force $results/6_final.gds $views/slaney_bnr.gds
puts "handoff: wrote LEF, netlist and GDS"
