# SCAN FLOPS
# Replaces every DFFHQNx<n> by SDFHx<n> of the same threshold flavour, under the same name
# and on the same nets, with SE on the scan enable net. SI stays open until stitching.
# The reset stage's flop clears asynchronously, has no scan twin and stays off the
# chains, since in test mode the pin reset controls it. Any other flop is an error.
proc scan_swap_flops {scan_enable {unscanned_pattern {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    set name [$inst getName]
    if {$unscanned_pattern eq {} || ![string match DFFASRHQN* $master] ||
        ![string match $unscanned_pattern $name]} {
      error "flip-flop $name ($master) has no scan twin"
    }
    lappend unscanned $name
  }
  puts "left off the chains: $unscanned"
  return $swapped
}

# STITCHING
# Each chain starts at the flop nearest its scan input and ends at the flop nearest its
# scan output, since the top times both ports at speed in the functional modes. The other
# flops are split by x into one band a chain, with equal counts, and each band is walked
# in columns, up and down. The last QN drives the scan output through a buffer, since it
# already drives functional loads.
proc scan_stitch_chains {scan_inputs scan_outputs buffer_master column_width} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set chains [llength $scan_inputs]
  if {[llength $flops] < 4 * $chains} {
    error "only [llength $flops] scan flops for $chains chains"
  }

  # chain ends at the ports
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_take_nearest $flops [lindex $scan_inputs $chain] {} head]
    lappend heads $head
    set flops [scan_take_nearest $flops [lindex $scan_outputs $chain] *sync_stage1* tail]
    lappend tails $tail
  }

  set flops [lsort -integer -index 1 $flops]
  set step [expr {double([llength $flops]) / $chains}]
  set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {round($chain * $step)}]
    set last [expr {round(($chain + 1) * $step) - 1}]
    set band [lrange $flops $first $last]

    # walk the band in columns
    set x0 [lindex $band 0 1]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set col [expr {($x - $x0) / $column}]
      set key [expr {$col % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $col $key]
    }
    set order [list [lindex $heads $chain]]
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
    lappend order [lindex $tails $chain]

    # connect
    set previous [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]__scan_q]
        [$inst findITerm QN] connect $previous
      }
    }
    set out_net [[$block findBTerm [lindex $scan_outputs $chain]] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_if_unused $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $tails $chain] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  return $lengths
}

# Removes from the list the flop nearest the port, other than those whose name matches
# the pattern, and leaves it in the named variable.
proc scan_take_nearest {flops port exclude result} {
  upvar $result nearest
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {($best < 0 || $distance < $best_distance) &&
        ($exclude eq {} || ![string match $exclude [$inst getName]])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set nearest [lindex $flops $best 0]
  return [lreplace $flops $best $best]
}

# A tie cell that drove a scan output before stitching has nothing left to drive.
proc scan_remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}
