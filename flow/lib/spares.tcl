# SPARE CELLS
# Clusters of tied-off cells that a later metal-only change can wire in. A cluster is
# named spare_CC_KIND_N; its tie cells drive every data input of the cluster.

proc spares_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc spares_is_register {master_name} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]
}

# Every register of the block as {x y weight}. Registers whose name starts with one of
# the dense prefixes weigh dense_weight, so that clusters gather beside them.
proc spares_registers {dense_prefixes dense_weight} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spares_is_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set weight 1.0
    foreach prefix $dense_prefixes {
      if {[string match $prefix* [$inst getName]]} {
        set weight $dense_weight
      }
    }
    lassign [spares_centre $inst] x y
    lappend points [list $x $y $weight]
  }
  return $points
}

proc spares_nearest {x y centres} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spares_farthest {points centres} {
  set far {}
  set far_distance -1
  foreach point $points {
    lassign $point x y
    set distance [lindex [spares_nearest $x $y $centres] 1]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [list $x $y]
    }
  }
  return [list $far $far_distance]
}

# Weighted k-means from a farthest-point start, so the result does not depend on a seed.
proc spares_kmeans {points centres rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $points {
      lassign $point x y weight
      set index [lindex [spares_nearest $x $y $centres] 0]
      lassign [lindex $sums $index] sx sy sw
      lset sums $index [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy sw
      if {$sw > 0} {
        lappend moved [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      } else {
        lappend moved $centre
      }
    }
    set centres $moved
  }
  return $centres
}

# Cluster centres: count clusters by weight, then one more at the farthest register
# until every register lies within reach of one. Each centre moves onto its nearest
# register, which stands on a placeable row.
proc spares_plan {points count reach} {
  set total 0.0
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y weight
    set sx [expr {$sx + $weight * $x}]
    set sy [expr {$sy + $weight * $y}]
    set total [expr {$total + $weight}]
  }
  set centres [list [list [expr {$sx / $total}] [expr {$sy / $total}]]]
  while {[llength $centres] < $count} {
    lappend centres [lindex [spares_farthest $points $centres] 0]
  }
  while 1 {
    set centres [spares_kmeans $points $centres 20]
    set snapped {}
    foreach centre $centres {
      lassign $centre cx cy
      set best {}
      set best_distance 1e30
      foreach point $points {
        lassign $point x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
      lappend snapped $best
    }
    lassign [spares_farthest $points $snapped] far far_distance
    if {$far_distance <= $reach} {
      return $snapped
    }
    lappend centres $far
  }
}

# Places one cluster about (x, y): cells in a small array that legalization then
# settles. Returns the cells added.
proc spares_insert_cluster {index x y mix tie_master tie_count clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format "spare_%02d" $index]
  set cells {}

  set ties {}
  for {set n 0} {$n < $tie_count} {incr n} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$n]
    set net [odb::dbNet_create $block ${prefix}_tied_$n]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    lappend ties $net
    lappend cells $tie
  }

  set next_tie 0
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [lindex $ties [expr {$next_tie % $tie_count}]]
          incr next_tie
        }
      }
      lappend cells $inst
    }
  }

  set column 0
  set row 0
  foreach inst $cells {
    $inst setLocation [expr {round(($x + 1.08 * ($column - 2)) * $dbu)}] [expr {round(($y + 0.27 * ($row - 2)) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr column
    if {$column == 5} {
      set column 0
      incr row
    }
  }
  return $cells
}

# Inserts the clusters and returns {clusters spares largest_distance}. Combinational
# spares and ties are kept from repair; spare flops stay free, since the tree builder
# refuses a flop marked so, and take the ungated clock like any register.
# The centre of each named unit's registers, moved onto its nearest register, for the units
# that have no cluster within anchor_reach of that point
proc spares_anchors {prefixes centres anchor_reach} {
  set anchors {}
  foreach prefix $prefixes {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $prefix* [$inst getName]] && [spares_is_register [[$inst getMaster] getName]]} {
        lappend points [concat [spares_centre $inst] 1.0]
      }
    }
    if {[llength $points] == 0} {
      error "no register of $prefix for a spare cluster"
    }
    set centre [lindex [spares_kmeans $points [list [lrange [lindex $points 0] 0 1]] 1] 0]
    set nearest [lindex [spares_plan_snap $points $centre] 0]
    if {[lindex [spares_nearest {*}$nearest [concat $centres $anchors]] 1] > $anchor_reach} {
      lappend anchors $nearest
    }
  }
  return $anchors
}

proc spares_plan_snap {points centre} {
  lassign $centre cx cy
  set best {}
  set best_distance 1e30
  foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return [list $best $best_distance]
}

proc spares_insert {mix tie_master tie_count clock_net_name share reach dense_prefixes dense_weight \
    {anchor_prefixes {}} {anchor_reach 0}} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  set per_cluster 0
  foreach {kind master_name count} $mix {
    incr per_cluster $count
  }
  set logic 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      incr logic
    }
  }
  set count [expr {max(1, round($share * $logic / $per_cluster))}]
  set points [spares_registers $dense_prefixes $dense_weight]
  set centres [spares_plan $points $count $reach]
  lappend centres {*}[spares_anchors $anchor_prefixes $centres $anchor_reach]
  set index 0
  set spares 0
  foreach centre $centres {
    lassign $centre x y
    foreach inst [spares_insert_cluster $index $x $y $mix $tie_master $tie_count $clock_net] {
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      if {![string match *_tie_* [$inst getName]]} {
        incr spares
      }
    }
    incr index
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tied_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set largest [lindex [spares_farthest $points $centres] 1]
  return [list [llength $centres] $spares $logic $largest]
}
