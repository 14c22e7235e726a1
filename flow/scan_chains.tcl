# Scan chain description

# Read the database unless a flow step has one open
set source_name "the database just stitched"
if {![info exists description]} {
  read_db $::env(SCAN_DATABASE)
  set description $::env(SCAN_DESCRIPTION)
  set source_name [file tail $::env(SCAN_DATABASE)]
}
set block [ord::get_db_block]

# Find the scan inputs, scan outputs and flip-flops that a net reaches through buffers, inverters and lock-up
# latches
proc scan_targets {net inversions} {
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend targets [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set step [expr {$inversions + [string match INV* $master]}]
          lappend targets {*}[scan_targets [$output getNet] $step]
        }
      }
    }
  }
  return $targets
}

# Follow each chain from its scan input
set chains {}
set limit [llength [$block getInsts]]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set cells {}
  while 1 {
    set targets {}
    if {$net ne "NULL"} {
      set targets [scan_targets $net 0]
    }
    if {[llength $targets] != 1} {
      set after [expr {$cells eq "" ? "scan_in\[$chain\]" : [lindex $cells end 0]}]
      error "Scan: chain $chain reaches [llength $targets] scan inputs or outputs after $after"
    }
    lassign [lindex $targets 0] kind target path
    incr inversions $path
    if {$kind eq "port"} {
      break
    }
    incr inversions
    lappend cells [list [string map {\\ ""} [$target getName]] [[$target getMaster] getName] $inversions]
    if {[llength $cells] > $limit} {
      error "Scan: chain $chain loops"
    }
    set net [[$target findITerm QN] getNet]
  }
  if {$target ne "scan_out\[$chain\]"} {
    error "Scan: chain $chain runs from scan_in\[$chain\] to $target"
  }
  lappend chains [list $chain $target [llength $cells] $inversions $cells]
}
if {$chains eq ""} {
  error "Scan: no scan inputs"
}

# Write the table of chains, then the order of each
set out [open $description w]
puts $out "# Slaney-BNR scan chains"
puts $out "# Traced from $source_name by flow/scan_chains.tcl"
puts $out "# Shift with scan_mode = 1 and scan_en = 1 on the rising edge of clk."
puts $out "# Polarity same: scan_out shows the bit that entered scan_in length cycles earlier."
puts $out "# Polarity inverted: it shows the complement of that bit."
puts $out "# A lock-up latch where a chain passes between clock trees adds no shift cycle and is not listed."
puts $out ""
puts $out "chains [llength $chains]"
puts $out "# chain scan_in scan_out length inversions polarity"
foreach entry $chains {
  lassign $entry chain port length inversions
  set polarity [expr {$inversions % 2 ? "inverted" : "same"}]
  puts $out "chain $chain scan_in\[$chain\] $port $length $inversions $polarity"
  puts [format "Scan: chain %2d  %-12s %-13s %5d flip-flops, %5d inversions, %s" \
    $chain scan_in\[$chain\] $port $length $inversions $polarity]
}
puts $out ""
puts $out "# order chain position instance cell inversions_to_output"
foreach entry $chains {
  lassign $entry chain port length inversions cells
  set position 0
  foreach cell $cells {
    puts $out "order $chain [incr position] [lindex $cell 0] [lindex $cell 1] [lindex $cell 2]"
  }
}
close $out
puts "Scan: wrote $description"
