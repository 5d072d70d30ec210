# CLOCK GATES BEFORE THE TREE
# Each clock gate of the netlist drives its registers directly until the tree is built.
# A gate with more registers than one cell can drive is split by location into copies
# that share its clock, enable and test enable, every copy drives one compact group and
# stands at the group's median, and each gate is sized for its group. The builder then
# puts no buffer level behind the gates.

# Splits a list of {iterm x y} into count groups by cuts across the longer side.
proc gates_partition {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set low_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low_count / $count))}]
  return [concat [gates_partition [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [gates_partition [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Groups of at most max_group points whose bounding box spans at most max_span um
# (half perimeter); a sparse group is cut again until it is compact.
proc gates_groups {points max_group max_span} {
  set count [expr {([llength $points] + $max_group - 1) / $max_group}]
  if {$count <= 1} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $max_span || [llength $points] < 2} {
      return [list $points]
    }
    set count 2
  }
  set groups {}
  foreach part [gates_partition $points $count] {
    lappend groups {*}[gates_groups $part $max_group $max_span]
  }
  return $groups
}

proc gates_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc gates_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Moves an instance so that its centre lies at x, y (um); legalised later.
proc gates_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# sizes: list of {largest_group master}, smallest first
proc gates_split {max_group sizes {max_span 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] $inst
  }] {ICG*}]
  set copies 0
  set resized 0
  foreach entry $gates {
    set gate [lindex $entry 1]
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
          [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
      }
    }
    set groups [gates_groups $points $max_group $max_span]
    set index 0
    foreach group $groups {
      set master_name [lindex $sizes end 1]
      foreach size $sizes {
        if {[llength $group] <= [lindex $size 0]} {
          set master_name [lindex $size 1]
          break
        }
      }
      set master [$db findMaster $master_name]
      if {$index == 0} {
        set inst $gate
        if {[[$gate getMaster] getName] ne $master_name} {
          $gate swapMaster $master
          incr resized
        }
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      gates_place $inst [gates_median [lmap point $group {lindex $point 1}]] \
        [gates_median [lmap point $group {lindex $point 2}]]
      incr index
    }
  }
  return [list [llength $gates] $copies $resized]
}

# Registers that hang on the clock net itself get leaf buffers in groups of at most
# max_group, each at its group's median, so that every register is one leaf cell, a gate
# or a buffer, away from the net. Macros stay on the net.
proc gates_leaf_buffers {net_name max_group master_name {max_span 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list $iterm [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
  }
  set groups [gates_groups $points $max_group $max_span]
  set index 0
  foreach group $groups {
    set inst [odb::dbInst_create $block $master "${net_name}_leaf${index}_buffer"]
    set leaf [odb::dbNet_create $block "${net_name}_leaf$index"]
    $leaf setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leaf
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    gates_place $inst [gates_median [lmap point $group {lindex $point 1}]] \
      [gates_median [lmap point $group {lindex $point 2}]]
    incr index
  }
  return [list [llength $points] $index]
}
