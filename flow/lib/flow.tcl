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
  # With several corners the timer notes that commands without a scene take the first
  # one (STA-1556). Once the tree is built, the mean clock arrival times the design
  # while the file is read, and the fast XNOR2 and XOR2 views lack an arc group that
  # the timer passes by (STA-1122). Neither concerns the constraints.
  set warnings [lsearch -all -inline -not $warnings {*STA-1556*}]
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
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
  set counts [dict create logic 0 sequential 0 buffer 0 tap 0 macro 0 fill 0]
  set area [dict create logic 0.0 sequential 0.0 buffer 0.0 tap 0.0 macro 0.0 fill 0.0]
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match FILLER* $name]} {
      set kind fill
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
  dict for {kind value} [dict remove $area fill] {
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

# CORNERS AND MODES
# Stages that repair hold time the slow and the fast corner together. Each corner is a
# scene of the first mode, and every further mode gets a scene a corner of its own.
proc flow_read_corners {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [dict get $::env(CORNER_LIBS) $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads every mode's constraints, again once the tree is built, and returns the scenes.
proc flow_read_modes {modes corners} {
  set scenes $corners
  set first 1
  foreach {mode sdc} $modes {
    # a mode needs its scenes before its constraints, whose mean clock arrival is timed
    if {!$first} {
      set_mode $mode
      foreach corner $corners {
        if {[sta::find_scene ${mode}_$corner] eq "NULL"} {
          define_scene ${mode}_$corner -mode $mode \
            -liberty [concat [dict get $::env(CORNER_LIBS) $corner] $::env(MACRO_LIBS)]
        }
        lappend scenes ${mode}_$corner
      }
    }
    flow_read_sdc $sdc $mode
    set first 0
  }
  set_mode [lindex $modes 0]
  return $scenes
}

proc flow_report_scenes {scenes base} {
  set file [open $base.summary.txt w]
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $base.$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $base.$scene.hold.rpt
    set setup [flow_scene_slacks $scene max]
    set hold [flow_scene_slacks $scene min]
    set line [format "%-14s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" \
      $scene {*}$setup {*}$hold]
    puts $file $line
    puts $line
  }
  close $file
}

# Worst and total slack of one scene, in ps
proc flow_scene_slacks {scene delay} {
  set handle [sta::find_scene $scene]
  set worst [expr {1e12 * [sta::worst_slack_scene $handle $delay]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $delay]}]
  return [list $worst $total]
}

# CLOCK TREE
# Latest clock arrival at each register, grouped by the clock gate that the register
# hangs from, so that a gated branch that runs early or late stands out.
proc flow_report_clock {report} {
  set sources {}
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      set group macros
    } else {
      set group [flow_clock_source [get_nets -of_objects $pin] sources]
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
  }
  set out [open $report w]
  set means {}
  dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$group ni {ungated macros}} {
      lappend means $mean
    }
    puts $out [format "%-60s %6d %7.1f %7.1f %7.1f" $group [llength $arrivals] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  set all [lsort -real [concat {*}[dict values [dict remove $groups macros]]]]
  set free [expr {[tcl::mathop::+ {*}[dict get $groups ungated]] / [llength [dict get $groups ungated]]}]
  set means [lsort -real $means]
  set summary [format "clock: registers %.1f to %.1f ps, ungated mean %.1f ps, gated means %.1f to %.1f ps" \
    [lindex $all 0] [lindex $all end] $free [lindex $means 0] [lindex $means end]]
  puts $out $summary
  close $out
  puts $summary
}

# Walks from a clock net back to the gate or the port that drives it.
proc flow_clock_source {net memo} {
  upvar $memo sources
  set name [get_full_name $net]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set source ungated
  } else {
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set source [get_full_name $cell]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set source [flow_clock_source [get_nets -of_objects [lindex $input 0]] sources]
    }
  }
  dict set sources $name $source
  return $source
}

# GLOBAL ROUTE
# Routes in full and keeps the router's congestion table. A table that is missing or
# shows overflow stops the run.
proc flow_global_route {report {allowed 0}} {
  utl::teeStringBegin
  global_route -verbose
  set log [utl::teeStringEnd]
  set start [string first "Final congestion report" $log]
  if {$start < 0} {
    error "global route: no congestion report"
  }
  set table [string range $log $start end]
  if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> \
      resource demand usage horizontal vertical overflow]} {
    error "global route: no total line in the congestion report"
  }
  set file [open $report w]
  puts -nonewline $file $table
  close $file
  puts "global route: usage $usage %, overflow $overflow"
  if {$overflow > $allowed} {
    error "global route: overflow of $overflow, see $report"
  }
  return $overflow
}

# DETAILED ROUTE
# Counts the violations in the router's report. A missing report stops the run.
proc flow_count_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own. buffer_ports leaves out the inputs
# under case analysis, which then get one by hand. Repairs would take the buffers out
# again or merge them into trees, so they are kept untouched.
proc flow_buffer_ports {buffer_master} {
  buffer_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    if {![flow_port_buffered $bterm]} {
      regsub -all {[][]} [$bterm getName] _ name
      insert_buffer -buffer_cell $buffer_master -net [$net getName] \
        -buffer_name port_buffer_$name -net_name port_net_$name
      incr added
    }
    set_dont_touch [get_cells [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]]
  }
  return $added
}

# A port is buffered when its net has a single cell pin, on a buffer.
proc flow_port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

proc flow_check_port_buffers {report} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND} && ![flow_port_buffered $bterm]} {
      lappend bare [$bterm getName]
    }
  }
  set file [open $report w]
  puts $file [join $bare \n]
  close $file
  if {[llength $bare] > 0} {
    error "[llength $bare] ports meet logic without a buffer, see $report"
  }
}
