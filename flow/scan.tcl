# Scan insertion

# The flow sources this file twice. Before placement it swaps the flip-flops for scan flip-flops, and once the
# flip-flops are placed it stitches the chains. execute_dft_plan is not used, since scan_replace fails on this kit.

set block [ord::get_db_block]
set db [ord::get_db]

# Keep every synchronizer out of the chains, so that no chain ends on or passes through a first stage.
# The reset synchronizers have asynchronous flip-flops, for which the kit has no scan twin.
set unscanned_patterns {*_sync.*}

# Remove the cells that drive a net up to its tie cells, as long as they drive nothing else
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
      error "Scan: [$net getName] is driven by $master [$inst getName], not by a constant"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      foreach sink [$input getITerms] {
        incr loads [$sink isInputSignal]
      }
      if {$loads == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Give the net of a port, adding one where the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort the flip-flops into functional, unscanned and scan
set functional {}
set scan_flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  if {[string match scan_lockup* $name]} continue
  set excluded 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend unscanned $name
  } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend functional $inst
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } else {
    error "Scan: $name is a $master, which has no scan twin"
  }
}
puts "Scan: [llength $functional] functional flip-flops, [llength $scan_flops] scan flip-flops,\
  [llength $unscanned] synchronizer flip-flops left out of the chains"
foreach name [lsort $unscanned] {
  puts "Scan:   left out $name"
}

set scan_en [port_net $block scan_en]

# Swap each functional flip-flop for its scan twin of the same drive and threshold, on the same nets and in the
# same place if it has one
foreach inst $functional {
  regexp {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> variant
  set master [$db findMaster SDFH$variant]
  if {$master eq "NULL"} {
    error "Scan: no master SDFH$variant"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  if {$placed} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus PLACED
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  lappend scan_flops $scan_flop
}
if {$functional ne ""} {
  puts "Scan: swapped [llength $functional] flip-flops, scan enable on [llength [$scan_en getITerms]] pins"
}

# Stitch once the flip-flops are placed
set placed [expr {$scan_flops ne "" && [[lindex $scan_flops 0] isPlaced]}]
if {!$placed} {
  return
}
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "Scan: [$inst getName] is stitched already"
  }
}

# Find the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"} {
  error "Scan: found $chains scan inputs and no matching scan outputs"
}

# Find the source of the clock at a clock pin: a port, or the first cell up the net that is neither a buffer, an
# inverter nor a clock gate
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Cut the core into horizontal strips of equal flip-flop counts, south to north, one a chain
set by_height {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend by_height [list $inst $x $y]
}
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $by_height]]
set total [llength $by_height]
set dbu [$block getDbUnitsPerMicron]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_height $first $last]
  set first [expr {$last + 1}]

  # Run east along the lower half of the strip and back west along the upper half, so both ends face the ports
  set middle [expr {[llength $strip] / 2}]
  set eastward [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]

  # Take the flip-flops of clk first and those of any other tree after them, each group in that order. In shift
  # mode the pclk domain is clocked from clk through the test clock multiplexer, behind its own tree, so the chain
  # crosses between trees once, away from scan_in, whose budget counts from the registers of clk.
  set groups [dict create clk {}]
  foreach entry [concat $eastward $westward] {
    dict lappend groups [clock_source [[lindex $entry 0] findITerm CLK]] $entry
  }
  set order [concat {*}[dict values $groups]]

  # Connect scan_in to the first flip-flop and each output to the next scan input
  set net [port_net $block "scan_in\[$chain\]"]
  if {[llength [$net getITerms]] != 0} {
    error "Scan: scan_in\[$chain\] already drives [llength [$net getITerms]] pins"
  }
  set wire 0
  set previous {}
  set previous_source ""
  set lockups 0
  foreach entry $order {
    lassign $entry inst x y

    # Put a lock-up latch where the chain passes to another clock tree. It opens on the low phase of the clock
    # that launched the bit, so the receiving flip-flop keeps half a shift period of hold against the skew
    # between the trees, whichever arrives first.
    set source [clock_source [$inst findITerm CLK]]
    if {$previous ne "" && $source ne $previous_source} {
      regexp {_ASAP7_75t_[A-Z]+$} [[$launch getMaster] getName] suffix
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1$suffix] "scan_lockup${chain}_$lockups"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}$previous
      $lockup setPlacementStatus PLACED
      puts "Scan: chain $chain passes from $previous_source to $source through [$lockup getName]"
      incr lockups
    }
    set previous_source $source
    set launch $inst

    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # Drive scan_out from the last flip-flop through a buffer, in place of the tie-low that the RTL leaves
  set output_net [port_net $block "scan_out\[$chain\]"]
  remove_constant_driver $output_net
  regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] suffix
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2$suffix] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$previous
  $buffer setPlacementStatus PLACED

  set bottom [expr {[lindex $strip 0 2] / double($dbu)}]
  set top [expr {[lindex $strip end 2] / double($dbu)}]
  puts [format "Scan: chain %2d, %d flip-flops, y %.1f to %.1f um, %.0f um from flip-flop to flip-flop, %d lock-up latches" \
    $chain [llength $order] $bottom $top [expr {$wire / double($dbu)}] $lockups]
}

# Write the chain description beside the results
set description $::env(RESULTS_DIR)/scan_chains.txt
source [file join [file dirname [info script]] scan_chains.tcl]
