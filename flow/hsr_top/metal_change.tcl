# TIMER NOTES
# After the BIST start change the partitions' mbist_mode and mbist_start pins carry one sample
# of the mbist_mode pin, each through the same number of registers, and the timer notes that a
# timing model cannot know that they switch as one (STA-3792). Each pin's arcs are timed on their
# own, as for scan_en and test_mode, so the note is silenced.
suppress_message STA 3792

# NETLIST QUERIES
proc eco_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] [eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc eco_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc eco_is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Follows a net back through buffers and inverters to a register. Returns the register's
# name and the number of inversions, the register's QN output counting as one, or an
# empty list where logic of another kind comes first.
proc eco_source_register {net} {
  set inversions 0
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[eco_is_register $inst]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      return [list [$inst getName] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[lindex [eco_inputs $inst] 0] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[lindex [eco_inputs $inst] 0] getNet]
    } else {
      return {}
    }
  }
}

# The gate that drives a net through buffers only, or NULL for a port
proc eco_gate {net} {
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex [eco_inputs $inst] 0] getNet]
  }
}

# Cells of the next-state cones of the given registers, back to registers and ports
proc eco_cone {flops} {
  set cells {}
  set frontier [lmap flop $flops {[$flop findITerm D] getNet}]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set driver [eco_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[eco_is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach iterm [eco_inputs $inst] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  return $cells
}

# The cone's cells whose every load lies in the cone or is one of the registers
proc eco_own_logic {cells flops} {
  set own $cells
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $own {
      set loads {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[[$out getNet] getITerms]
          if {[llength [[$out getNet] getBTerms]] > 0} {
            set loads [list NULL]
          }
        }
      }
      foreach load $loads {
        if {$load eq "NULL"} {
          dict unset own $name
          set changed 1
          break
        }
        set load_inst [$load getInst]
        if {$load_inst eq $inst || [$load isOutputSignal]} {
          continue
        }
        if {![dict exists $own [$load_inst getName]] && [lsearch -exact $flops $load_inst] < 0} {
          dict unset own $name
          set changed 1
          break
        }
      }
    }
  }
  return $own
}

# Nets reached from a net through buffers, itself included
proc eco_buffered_nets {net} {
  set nets [list $net]
  set result {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [eco_output $inst]
      }
    }
  }
  return $result
}

# Value of a net in functional mode with the core out of reset: the reset synchronizer's

# SPARES
# Each spare is the free one nearest the logic that it joins.
proc eco_flops_centre {flops} {
  set sx 0.0
  set sy 0.0
  foreach flop $flops {
    lassign [eco_centre $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

# The free spare of one of the kinds nearest a point
set used {}
proc eco_take_spare {kinds x y} {
  global used
  set best NULL
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind ni $kinds ||
        [dict exists $used [$inst getName]]} {
      continue
    }
    lassign [eco_centre $inst] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no spare [join $kinds { or }] left"
  }
  dict set used [$best getName] 1
  return $best
}

proc eco_pins_centre {iterms} {
  return [eco_flops_centre [lmap iterm $iterms {$iterm getInst}]]
}

# Frees a spare's inputs from its tie net, and returns the tie nets it left
proc eco_free_spare {inst} {
  set left {}
  $inst setDoNotTouch 0
  foreach iterm [eco_inputs $inst] {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    dict set left [[$iterm getMTerm] getName] $net
    $iterm disconnect
  }
  return $left
}

# Wires a spare as a driver from one net to another: a buffer or an inverter on its input,
# an XOR2 or a NOR2 on input A with B left on its tie, so that it passes or inverts A.
proc eco_wire_driver {inst from to} {
  set tied [eco_free_spare $inst]
  [$inst findITerm A] connect $from
  if {[dict exists $tied B]} {
    [$inst findITerm B] connect [dict get $tied B]
  }
  [$inst findITerm Y] connect $to
}

# START STATE
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Records every cell and every net's pins before an edit, in the files of the change
proc metal_record_start {change} {
  global build cells_before pins_before
  set block [ord::get_db_block]
  set cells_before {}
  set file [open $build/${change}_cells_before.txt w]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [eco_cell_state $inst]
    puts $file [list [$inst getName] {*}[eco_cell_state $inst]]
  }
  close $file
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# NETS TO ROUTE
# Every net whose pins changed loses its wires and is routed again; the rest are held.
# Returns the changed nets, and stops if a cell moved or changed.
proc metal_release_changed {change} {
  global build cells_before pins_before
  set block [ord::get_db_block]
  set changed {}
  set wire_before 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        incr wire_before [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set file [open $build/${change}_wire_before.txt w]
  puts $file [eco_um $wire_before]
  close $file
  foreach inst [$block getInsts] {
    if {[eco_cell_state $inst] ne [dict get $cells_before [$inst getName]]} {
      error "cell [$inst getName] moved or changed"
    }
  }
  puts "nets to route: [llength $changed]"
  set file [open $build/${change}_nets.txt w]
  puts $file [join [lsort $changed] \n]
  close $file
  return [lsort $changed]
}

# TIMING OF THE CHANGED PATHS
# Worst setup at SS and hold at FF at the given pins, on extracted wires
proc metal_slacks {pins} {
  set result {}
  foreach {scene delay} {SS max FF min} {
    utl::teeStringBegin
    report_checks -to $pins -path_delay $delay -scenes $scene -digits 1
    set text [utl::teeStringEnd]
    # one path for each path group; the worst of them counts
    set slacks [lmap {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {set value}]
    if {[llength $slacks] == 0} {
      error "no slack at $scene to [get_full_name [lindex $pins 0]] and the rest"
    }
    lappend result [tcl::mathfunc::min {*}$slacks]
  }
  return $result
}

# The D pins of the registers whose names match a pattern
proc metal_register_pins {pattern} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
  if {[llength $pins] == 0} {
    error "no register matches $pattern"
  }
  return $pins
}

# Follows a net back through buffers and inverters. Returns the first other driver's instance
# and the count of inversions, a register's QN output counting as one, or NULL and the count
# for a port.
proc eco_trace {net} {
  set inversions 0
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[eco_is_register $inst]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      return [list $inst $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[lindex [eco_inputs $inst] 0] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[lindex [eco_inputs $inst] 0] getNet]
    } else {
      return [list $inst $inversions]
    }
  }
}
