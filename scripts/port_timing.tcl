# Port timing of the block or of its abstract

# Every figure is taken with the port delays at 0 on an ideal clock edge at the clock port, without uncertainty,
# so that it reads as the abstract states it: setup and hold against the clock pin, and clock-to-output.
set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set views $::env(HANDOFF_DIR)
set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
set table [open $::env(PORT_TABLE) w]
suppress_message STA 1212
puts "port timing: $side, mode $mode, $corner corner"

# Read the block as signed off, or the abstract inside a wrapper of the same ports
if {$side eq "block"} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
      # Take the hand-off's copy of the sequential library, whose clock gates pass an edge in shift
      if {$group eq "SEQ"} {
        set lib $::env(HANDOFF_WORK)/[file tail $lib]
      }
      read_liberty $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(PORT_DATABASE)
  read_spef $views/slaney_bnr_$corner.spef

  # Read the mode's constraints without port delays and drivers, which are set below
  set file [open $project/constraints/$mode.sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}]
  set sdc $::env(PORT_WORK)/${mode}_ports.sdc
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
  set ::clock_tree_built 1
  source $sdc
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/slaney_bnr.lef
  read_liberty $views/slaney_bnr_${mode}_$corner.lib
  read_verilog $::env(PORT_WRAPPER)
  link_design slaney_bnr_abstract
  create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 1000}] [get_ports clk]
  if {$mode ne "shift"} {
    create_clock -name pclk -period 10000 [get_ports pclk]
  }
  # Propagate the clocks, as a top does once its tree is built. On an ideal clock OpenSTA takes the block's own
  # tree, which the model gives as its clock tree paths, back out of every arc.
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]
  set_load 4 [get_ports s_axis_tready]
}
set_clock_uncertainty 0 [all_clocks]

# Put every measured port on its clock at 0
set ports {}
foreach {pattern clock} $::env(PORT_LIST) {
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports [list [get_full_name $port] [get_property $port direction] $clock]
  }
}

# Give the setup, hold and clock-to-output figures of each port in ps
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc measure {conditions} {
  global ports table
  foreach entry $ports {
    lassign $entry name direction clock
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      set late [worst max -from [get_ports $name]]
      set early [worst min -from [get_ports $name]]
      set figures [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
    } else {
      set late [worst max -to [get_ports $name]]
      set early [worst min -to [get_ports $name]]
      set figures [list output_max [expr {$late eq "" ? "" : $period - $late}] output_min $early]
    }
    foreach {figure value} $figures {
      set text [expr {$value eq "" ? "none" : [format %.2f $value]}]
      puts $table [join [list $conditions $name $clock $figure $text] \t]
    }
  }
}

# Measure as the abstract was written: no drivers and no derates
if {$side eq "block"} {
  set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_64x64}]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 $macros
  set_timing_derate -late -cell_delay 1.0 $macros
}
measure bare
puts "port timing: measured [llength $ports] ports without drivers and derates"

# Measure the block again as sign-off times it, with the drivers and derates of the mode's constraints
if {$side eq "block"} {
  foreach line [lsearch -all -inline -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}] {
    eval $line
  }
  measure signoff
  puts "port timing: measured [llength $ports] ports with drivers and derates"
}
close $table
