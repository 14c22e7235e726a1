# Reset assertion to the ports

# OpenSTA passes no edge through a flip-flop's clear-to-output arc unless told to, so the bound that
# constraints/func.sdc puts on rst_n reaches no output in the sign-off's timing. Each path is taken
# here with those arcs enabled, against the same constraint.
set corner $::env(RESET_CORNER)
set views $::env(RESET_VIEWS)
set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
puts "reset assertion: $corner corner ($tag), [file tail [file dirname $::env(RESET_DATABASE)]]"

# Read the corner's libraries, the routed block and its parasitics
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
  }
}
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(RESET_DATABASE)
read_spef $views/slaney_bnr_$corner.spef
set ::clock_tree_built 1
source $project/constraints/func.sdc
set sta_preset_clear_arcs_enabled 1

# Take the latest fall of each port that rst_n clears at once (Slaney-BNR interface, Resets)
set table [open $::env(RESET_TABLE) a]
set failed 0
foreach {reset port} {rst_n s_axis_tready rst_n m_axis_tvalid} {
  set ends [find_timing_paths -from [get_ports $reset] -fall_to [get_ports $port] -path_delay max]
  if {[llength $ends] == 0} {
    puts "reset assertion: FAIL no path from $reset to $port"
    puts $table "$corner $reset $port none"
    incr failed
    continue
  }
  set end [lindex $ends 0]
  set arrival [lindex [get_property [lindex [get_property $end points] end] arrival] 0]
  set slack [get_property $end slack]
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  puts [format "reset assertion: %s %s falls %.1f ps after %s, slack %.1f ps" $verdict $port $arrival $reset $slack]
  puts $table [format "%s %s %s %.1f %.1f" $corner $reset $port $arrival $slack]
  if {$slack < 0} {
    incr failed
  }
}
close $table
if {$failed} {
  puts "reset assertion: $failed of 2 ports missed at the $corner corner"
  exit 1
}
puts "reset assertion: 2 of 2 ports within the bound at the $corner corner"
