# READ THE KIT
proc flow_read_kit {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [dict get $::env(CORNER_LIBS) $corner] {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
# A warning while an SDC is read means that a command or an object match failed, and the
# constraint is then silently missing, so the run stops on it.
proc flow_read_sdc {file {mode {}}} {
  utl::teeStringBegin
  if {$mode eq {}} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $log]
  if {[llength $warnings] > 0} {
    error "constraints $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc flow_check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set file [open $report w]
  puts -nonewline $file $log
  close $file
  set problems [llength [regexp -all -inline -line {^.*Warning.*$} $log]]
  if {$problems > 0} {
    error "constraint check: $problems warnings in $report"
  }
}

# SAVE A STAGE
proc flow_write_stage {name} {
  set base $::env(BUILD_DIR)/$name
  write_db $base.odb.tmp
  write_def $base.def.tmp
  file rename -force $base.odb.tmp $base.odb
  file rename -force $base.def.tmp $base.def
}

# CHECKS ON THE LAYOUT
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] &&
          [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        error "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# Every supply pin of every instance must sit on VDD or VSS, and both nets must
# pass the grid check.
proc flow_check_supply {report} {
  set block [ord::get_db_block]
  set open 0
  set out [open $report w]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        puts $out "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr open
      }
    }
  }
  close $out
  if {$open > 0} {
    error "$open supply pins are not connected, see $report"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report.$net
  }
}

# Each cell must have a tap within the given distance in its own row, which covers
# both of its wells.
proc flow_check_taps {tap_master limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set row [$box yMin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$master getName] eq $tap_master} {
      dict lappend taps $row $x
    } else {
      lappend cells [list [$inst getName] $row $x]
    }
  }
  set far 0
  set worst 0.0
  set out [open $report w]
  foreach cell $cells {
    lassign $cell name row x
    set best 1e9
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        set distance [expr {abs($tap - $x) / double($dbu)}]
        if {$distance < $best} {
          set best $distance
        }
      }
    }
    if {$best > $worst} {
      set worst $best
    }
    if {$best > $limit} {
      puts $out "$name [format %.2f $best]"
      incr far
    }
  }
  close $out
  puts [format "taps: %d cells checked, farthest %.2f um from a tap" [llength $cells] $worst]
  if {$far > 0} {
    error "$far cells lie farther than $limit um from a tap, see $report"
  }
}

# REPORTS
proc flow_report_timing {mode base} {
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $base.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.rpt
  # the timer answers in seconds
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $wns $tns $hold]
  set file [open $base.summary.txt w]
  puts $file $summary
  close $file
  puts $summary
}

proc flow_report_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 sequential 0 buffer 0 tap 0 macro 0]
  set area [dict create logic 0.0 sequential 0.0 buffer 0.0 tap 0.0 macro 0.0]
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      set kind sequential
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  dict for {kind value} $area {
    set used [expr {$used + $value}]
  }
  set file [open $report w]
  dict for {kind count} $counts {
    puts $file [format "%-10s %7d %10.1f um2" $kind $count [dict get $area $kind]]
  }
  dict for {flavour count} $flavours {
    puts $file [format "flavour %-2s %7d" $flavour $count]
  }
  puts $file [format "core %.1f um2, utilization %.1f %%" $core_area [expr {100.0 * $used / $core_area}]]
  close $file
  set file [open $report]
  puts -nonewline [read $file]
  close $file
}
