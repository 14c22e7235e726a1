# Clock tree report

# Read the libraries of both corners, the routed database and the functional constraints
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(CLOCK_REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

# Annotate the parasitics that sign-off extracted, or estimate them from placement where none are given
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF_SLOW)] && $::env(CLOCK_REPORT_SPEF_SLOW) ne ""} {
  foreach corner {slow fast} {
    set file $::env(CLOCK_REPORT_SPEF_[string toupper $corner])
    puts "Clock report: reading $file for the $corner corner"
    read_spef -corner $corner $file
  }
  set source "extracted"
} else {
  puts "Clock report: no SPEF given, estimating parasitics from placement"
  estimate_parasitics -placement
  set source "estimated"
}
sta::worst_slack_cmd max

# Measure the rising clock arrival at a pin in ps, midway between early and late, as {clock {corner time}}
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [$path arrival]
      }
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found {*}$key [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Find the timing pin of a database pin
proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Collect the arrivals at the register clock pins of each clock, leaving out the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
set times {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_masters} continue
  dict for {clock corners} [arrivals $pin] {
    dict for {corner time} $corners {
      dict lappend times [list $clock $corner] $time
    }
  }
}

# Report insertion delay and skew of each clock at each corner
puts [format "\nClock report: register clocks, parasitics %s, arrivals midway between early and late" $source]
puts [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "skew ps"]
foreach key [lsort [dict keys $times]] {
  lassign $key clock corner
  set values [dict get $times $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-6s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# Collect the flip-flops that drive a macro's inputs through at most three gates or buffers
proc feeding_flops {macro} {
  set flops {}
  set seen {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front $iterm
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      if {[set net [$iterm getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        dict set flops [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next $input
        }
      }
    }
    set front $next
  }
  return [dict values $flops]
}

# Report each macro's clock lead over the flip-flops that feed it: against the earliest of them, which sets the
# hold margin, and against their mean
puts "\nClock report: macro clock lead over the feeding flip-flops"
puts [format "%-24s %-6s %-6s %6s %10s %10s %10s" macro pin corner flops "macro ps" "lead ps" "mean lead"]
foreach macro [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
  set flop_times {}
  set flops [feeding_flops $macro]
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {![$iterm isClocked]} continue
      dict for {clock corners} [arrivals [timing_pin $iterm]] {
        dict for {corner time} $corners {
          dict lappend flop_times $corner $time
        }
      }
    }
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set macro_times {}
    dict for {clock corners} [arrivals [timing_pin $iterm]] {
      set macro_times $corners
    }
    foreach corner {slow fast} {
      if {![dict exists $macro_times $corner] || ![dict exists $flop_times $corner]} {
        puts [format "%-24s %-6s %-6s no clock arrival" [$macro getName] [[$iterm getMTerm] getName] $corner]
        continue
      }
      set values [dict get $flop_times $corner]
      set macro_time [dict get $macro_times $corner]
      puts [format "%-24s %-6s %-6s %6d %10.1f %10.1f %10.1f" [$macro getName] [[$iterm getMTerm] getName] $corner \
        [llength $flops] $macro_time [expr {[tcl::mathfunc::min {*}$values] - $macro_time}] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $macro_time}]]
    }
  }
}
