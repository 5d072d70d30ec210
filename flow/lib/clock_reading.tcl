# CLOCK TREE READING
# Walks the tree of one clock port in the database and times it at the one corner that the
# session has loaded. Every clock gate gets a row with its size, its registers, its distance
# from their median and the arrivals at its input, its output and its registers.

# Cells that pass the clock on unchanged
proc reading_is_buffer {master_name} {
  return [regexp {^(BUF|HB|CKINV|INV)} $master_name]
}

# Centre of an instance, in um
proc reading_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc reading_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {0.5 * ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]])}]
}

proc reading_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising arrival at a pin of an instance, in ps, midway between the early and the late one
# as sign-off takes it for the mean clock arrival
proc reading_arrival {inst pin} {
  set pin [get_pins [$inst getName]/$pin]
  return [expr {0.5 * ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise])}]
}

# Depth-first walk from a net. Each sink that is not a buffer is recorded as a list of the
# sink instance, its pin, the clock gate above it (or "free") and the number of buffers
# and gates between the port and the sink.
proc reading_walk {net gate depth sinks_name gates_name} {
  upvar $sinks_name sinks
  upvar $gates_name gates
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[reading_is_buffer $master]} {
      set output [reading_output $inst]
      if {$output ne "NULL"} {
        reading_walk $output $gate [expr {$depth + 1}] sinks gates
      }
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set gates [$inst getName] [list $inst $depth]
      set output [reading_output $inst]
      if {$output ne "NULL"} {
        reading_walk $output [$inst getName] [expr {$depth + 1}] sinks gates
      }
    } else {
      lappend sinks [list $inst [[$iterm getMTerm] getName] $gate $depth]
    }
  }
}

proc reading_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_reading {port report} {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  reading_walk [[$block findBTerm $port] getNet] free 0 sinks gates

  # registers by gate, macros apart
  set groups {}
  set macro_arrivals {}
  set latest_macro {}
  foreach sink $sinks {
    lassign $sink inst pin gate depth
    set arrival [reading_arrival $inst $pin]
    if {[[$inst getMaster] isBlock]} {
      if {$macro_arrivals eq {} || $arrival > [tcl::mathfunc::max {*}$macro_arrivals]} {
        set latest_macro [list $inst $pin]
      }
      lappend macro_arrivals $arrival
      continue
    }
    dict lappend groups $gate [list $inst $arrival $depth]
  }

  set out [open $report w]
  puts $out [format "%-62s %-14s %5s %6s %6s %5s %7s %7s %7s %7s %7s" gate size regs dist spread depth \
    at_clk at_gclk reg_min reg_mean reg_max]
  set all {}
  set gated {}
  set sizes {}
  dict for {gate members} $groups {
    set xs {}
    set ys {}
    set arrivals {}
    set depths {}
    foreach member $members {
      lassign $member inst arrival depth
      lassign [reading_centre $inst] x y
      lappend xs $x
      lappend ys $y
      lappend arrivals $arrival
      lappend depths $depth
    }
    set median_x [reading_median $xs]
    set median_y [reading_median $ys]
    set spread 0.0
    foreach x $xs y $ys {
      set spread [expr {max($spread, abs($x - $median_x) + abs($y - $median_y))}]
    }
    set sorted [lsort -real $arrivals]
    lappend all {*}$arrivals
    if {$gate eq "free"} {
      set line [format "%-62s %-14s %5d %6s %6.1f %5s %7s %7s %7.1f %7.1f %7.1f" free - [llength $members] - \
        $spread [reading_median $depths] - - [lindex $sorted 0] [reading_mean $arrivals] [lindex $sorted end]]
    } else {
      lappend gated {*}$arrivals
      lassign [dict get $gates $gate] inst depth
      set master [[$inst getMaster] getName]
      regsub {_ASAP7_75t_.*} $master {} size
      dict incr sizes $size
      lassign [reading_centre $inst] gate_x gate_y
      set distance [expr {abs($gate_x - $median_x) + abs($gate_y - $median_y)}]
      set line [format "%-62s %-14s %5d %6.1f %6.1f %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $gate $size \
        [llength $members] $distance $spread $depth [reading_arrival $inst CLK] [reading_arrival $inst GCLK] \
        [lindex $sorted 0] [reading_mean $arrivals] [lindex $sorted end]]
    }
    puts $out $line
  }

  # the stages of the latest register's path
  set latest {}
  set latest_arrival -1e9
  dict for {gate members} $groups {
    foreach member $members {
      if {[lindex $member 1] > $latest_arrival} {
        set latest_arrival [lindex $member 1]
        set latest [lindex $member 0]
      }
    }
  }
  puts $out "stages to the latest register:"
  foreach stage [reading_stages $latest CLK] {
    puts $out "  $stage"
  }
  if {$latest_macro ne {}} {
    puts $out "stages to the latest macro clock pin:"
    foreach stage [reading_stages {*}$latest_macro] {
      puts $out "  $stage"
    }
  }

  set sorted [lsort -real $all]
  set summary [format "registers %d: insertion min %.1f, mean %.1f, max %.1f ps, spread %.1f ps; gated %d at mean %.1f ps; clock gates %d (%s)" \
    [llength $all] [lindex $sorted 0] [reading_mean $all] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $gated] [reading_mean $gated] \
    [dict size $gates] [join [lmap {size count} $sizes {format "%s %d" $size $count}] ", "]]
  if {[llength $macro_arrivals]} {
    append summary [format "; macros %d at %.1f to %.1f ps" [llength $macro_arrivals] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  puts $out $summary
  close $out
  puts $summary
}

# Cells from the port to a register, with the arrival at each one's clock input
proc reading_stages {inst pin} {
  set stages {}
  while {1} {
    set iterm [$inst findITerm $pin]
    lappend stages [format "%-60s %-26s %7.1f ps" [$inst getName] [[$inst getMaster] getName] [reading_arrival $inst $pin]]
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  }
  return [lreverse $stages]
}
