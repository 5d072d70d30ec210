set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file dirname [info script]]/input_guard.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# HOT SPOTS
# Windows of the power virus's drop map at the top's own cells (x1 y1 x2 y2 in um), as
# scripts/hot_spots.py found them in the virus run of this database.
set hot_windows {}
set file [open $::env(ECO_HOT_SPOTS)]
foreach line [split [string trim [read $file]] \n] {
  lappend hot_windows [lrange $line 0 3]
}
close $file
if {[llength $hot_windows] == 0} {
  error "no hot spot in $::env(ECO_HOT_SPOTS)"
}
puts "hot spots: [join $hot_windows {, }]"
set spread_dx 2.7                   ;# a new strap pitch between roots on one rail
set spread_dy 0.54                  ;# two rows, so that no rail is shared
set spread_padding 1                ;# sites
set reroute_margin 0.1              ;# um around each new shape

# START
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/ir_eco_before

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco_cell_state $inst]
}
global_route -start_incremental

# FREE AREA
# New metal stays off the partitions and their halo, whose abstract blocks M1 to M6.
proc eco_um {value} {
  return [expr {round($value * $::dbu)}]
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [eco_um $partition_halo]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Pieces of the span from..to, across a band from low to high, that no blocked box covers
proc eco_free {from to low high horizontal} {
  set pieces [list [list $from $to]]
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$horizontal} {
      lassign [list $x1 $x2 $y1 $y2] cut_from cut_to band_low band_high
    } else {
      lassign [list $y1 $y2 $x1 $x2] cut_from cut_to band_low band_high
    }
    if {$high <= $band_low || $low >= $band_high} {
      continue
    }
    set left {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $cut_from || $a >= $cut_to} {
        lappend left $piece
        continue
      }
      if {$a < $cut_from} {
        lappend left [list $a $cut_from]
      }
      if {$b > $cut_to} {
        lappend left [list $cut_to $b]
      }
    }
    set pieces $left
  }
  return [lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0] >= [eco_um 2.0] ? $piece : [continue]}}]
}

# GRID OF THE START DATABASE
# Straps are told apart by layer and width: vertical M5 of 0.12 um, horizontal M6 of
# 0.288 um and vertical M7 of 0.544 um. Each entry is the centre and the extent.
proc eco_straps {net layer width} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$layer eq "M6"} {
        if {[$box getDY] == [eco_um $width] && [$box getDX] > [eco_um 2.0]} {
          lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      } elseif {[$box getDX] == [eco_um $width] && [$box getDY] > [eco_um 2.0]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

proc eco_rails {net} {
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDY] == [eco_um 0.018]} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  return $rails
}

# Straps centred between each two neighbours whose centre falls inside low..high, on
# the layer's track step from the lower one
proc eco_midpoints {straps low high step} {
  set centres [lsort -integer -unique [lmap strap $straps {lindex $strap 0}]]
  set middles {}
  foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
    set middle [expr {$lower + (($upper - $lower) / 2 / $step) * $step}]
    if {$middle >= $low && $middle <= $high && $upper - $lower > 2 * $step} {
      lappend middles $middle
    }
  }
  return $middles
}

# Vias and the small patches beside them, by their centre, lowest layer first. pdngen
# adds an M3 patch where two via pads would form a cross, so it is copied with the vias.
proc eco_via_index {net} {
  set index {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict lappend index $x,$y [list [[$via getBottomLayer] getNumber] via $via]
      } elseif {[$box getDX] < [eco_um 1.0] && [$box getDY] < [eco_um 1.0]} {
        set layer [$box getTechLayer]
        dict lappend index $x,$y [list [$layer getNumber] patch [list $layer \
          [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] \
          [expr {[$box yMax] - $y}] [$box getWireShapeType]]]
      }
    }
  }
  return $index
}

proc eco_stack {index x y} {
  if {![dict exists $index $x,$y]} {
    return {}
  }
  return [lmap entry [lsort -integer -index 0 [dict get $index $x,$y]] {lrange $entry 1 2}]
}

proc eco_via_count {stack} {
  return [llength [lsearch -all -index 0 $stack via]]
}

# First crossing of the given lines whose stack holds the given number of vias
proc eco_template {index points count} {
  foreach point $points {
    lassign $point x y
    set stack [eco_stack $index $x $y]
    if {[eco_via_count $stack] == $count} {
      return $stack
    }
  }
  return {}
}

# NEW SHAPES
# Every new shape is kept by layer for the nets that must be routed again. A via
# counts on both layers that it joins.
# Shapes are filed in bins of 2 um, so that the search for nets near them stays short.
set shape_bin [eco_um 2.0]
set new_shapes {}
proc eco_note {layer x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::shape_bin}]} {$i <= $x2 / $::shape_bin} {incr i} {
    for {set j [expr {$y1 / $::shape_bin}]} {$j <= $y2 / $::shape_bin} {incr j} {
      dict lappend ::new_shapes $layer,$i,$j [list $x1 $y1 $x2 $y2]
    }
  }
}

proc eco_put_stack {swire stack x y} {
  foreach item $stack {
    lassign $item kind object
    if {$kind eq "via"} {
      set box [odb::dbSBox_create $swire $object $x $y STRIPE]
      foreach layer [list [$object getBottomLayer] [$object getTopLayer]] {
        eco_note [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    } else {
      lassign $object layer x1 y1 x2 y2 type
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $type
      eco_note [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }
  return [eco_via_count $stack]
}

proc eco_put_strap {swire layer x1 y1 x2 y2} {
  odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  eco_note $layer $x1 $y1 $x2 $y2
}

# STRAPS AND VIAS
# In each window a pair of M5 straps goes midway between each two existing pairs, and a
# pair of M6 straps midway between each two M6 pairs, both within the free area. Each
# new strap is joined to every strap of its net that it crosses, and each new M5 strap
# to every rail of its net, with vias copied from a crossing of the same kind on the
# same net, so that every new cut repeats one that the deck has already passed.
set half5 [eco_um 0.06]
set half6 [eco_um 0.144]
set step5 [eco_um 0.048]
set step6 [eco_um 0.064]
set added_vias 0
set strap_log {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m5 [eco_straps $net M5 0.12]
  set m6 [eco_straps $net M6 0.288]
  set m7 [eco_straps $net M7 0.544]
  set rails [eco_rails $net]
  set index [eco_via_index $net]

  # crossings in the spine within the first window
  lassign [lmap value [lindex $hot_windows 0] {eco_um $value}] x1 y1 x2 y2
  set near_m5 [lmap strap $m5 {expr {[lindex $strap 0] > $x1 && [lindex $strap 0] < $x2 ? [lindex $strap 0] : [continue]}}]
  set near_m6 [lmap strap $m6 {expr {[lindex $strap 0] > $y1 - [eco_um 20.0] && [lindex $strap 0] < $y2 ? [lindex $strap 0] : [continue]}}]
  set near_m7 [lmap strap $m7 {expr {[lindex $strap 0] > $x1 && [lindex $strap 0] < $x2 ? [lindex $strap 0] : [continue]}}]
  set near_rails [lmap rail $rails {expr {[lindex $rail 0] > $y1 && [lindex $rail 0] < $y2 ? [lindex $rail 0] : [continue]}}]
  set rail_points {}
  set m6_points {}
  set m7_points {}
  foreach x $near_m5 {
    foreach y $near_rails {
      lappend rail_points [list $x $y]
    }
    foreach y $near_m6 {
      lappend m6_points [list $x $y]
    }
  }
  foreach x $near_m7 {
    foreach y $near_m6 {
      lappend m7_points [list $x $y]
    }
  }
  set rail_stack [eco_template $index $rail_points 3]
  set m5_stack [eco_template $index $m6_points 1]
  set m6_stack [eco_template $index $m7_points 1]
  if {$rail_stack eq {} || $m5_stack eq {} || $m6_stack eq {}} {
    error "$name: no rail to M5, M5 to M6 or M6 to M7 crossing to copy vias from"
  }
  puts "$name vias copied: rail [lmap item $rail_stack {lindex $item 0}], M5 to M6 [llength $m5_stack], M6 to M7 [llength $m6_stack]"

  set swire [odb::dbSWire_create $net ROUTED]
  set joined {}
  foreach window $hot_windows {
    lassign [lmap value $window {eco_um $value}] x1 y1 x2 y2

    set new_m5 {}
    foreach x [eco_midpoints $m5 $x1 $x2 $step5] {
      foreach piece [eco_free $y1 $y2 [expr {$x - $half5}] [expr {$x + $half5}] 0] {
        lassign $piece from to
        eco_put_strap $swire M5 [expr {$x - $half5}] $from [expr {$x + $half5}] $to
        lappend new_m5 [list $x $from $to]
        lappend strap_log [format "%s M5 x %.3f, y %.3f to %.3f" $name [expr {$x / double($dbu)}] \
          [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
      }
    }

    set new_m6 {}
    foreach y [eco_midpoints [lmap strap $m6 {expr {[lindex $strap 2] > $x1 && [lindex $strap 1] < $x2 ? $strap : [continue]}}] \
        $y1 $y2 $step6] {
      foreach piece [eco_free $x1 $x2 [expr {$y - $half6}] [expr {$y + $half6}] 1] {
        lassign $piece from to
        eco_put_strap $swire M6 $from [expr {$y - $half6}] $to [expr {$y + $half6}]
        lappend new_m6 [list $y $from $to]
        lappend strap_log [format "%s M6 y %.3f, x %.3f to %.3f" $name [expr {$y / double($dbu)}] \
          [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
      }
    }

    # M5 to the rails and to every M6 strap, old or new
    foreach strap $new_m5 {
      lassign $strap x from to
      foreach rail $rails {
        lassign $rail y left right
        if {$y > $from + $half5 && $y < $to - $half5 && $left < $x - $half5 && $right > $x + $half5} {
          incr added_vias [eco_put_stack $swire $rail_stack $x $y]
        }
      }
    }
    foreach strap $new_m5 {
      lassign $strap x from to
      foreach strap6 [concat $m6 $new_m6] {
        lassign $strap6 y left right
        if {$y - $half6 >= $from && $y + $half6 <= $to && $left <= $x - $half5 && $right >= $x + $half5 &&
            ![dict exists $joined $x,$y]} {
          incr added_vias [eco_put_stack $swire $m5_stack $x $y]
          dict set joined $x,$y 1
        }
      }
    }
    foreach strap6 $new_m6 {
      lassign $strap6 y left right
      foreach strap $m5 {
        lassign $strap x from to
        if {$x - $half5 >= $left && $x + $half5 <= $right && $from <= $y - $half6 && $to >= $y + $half6 &&
            ![dict exists $joined $x,$y]} {
          incr added_vias [eco_put_stack $swire $m5_stack $x $y]
          dict set joined $x,$y 1
        }
      }
      foreach strap $m7 {
        lassign $strap x from to
        set half7 [eco_um 0.272]
        if {$x - $half7 >= $left && $x + $half7 <= $right && $from <= $y - $half6 && $to >= $y + $half6} {
          incr added_vias [eco_put_stack $swire $m6_stack $x $y]
        }
      }
    }
  }
}
puts [join $strap_log \n]
puts "straps: [llength $strap_log] added with $added_vias vias"

# SPREAD ROOT BUFFERS
# A clock buffer of a gated clock keeps its place unless another one sits on the same
# rail within spread_dx. Those in conflict go to the nearest free point of a grid of
# spread_dx by spread_dy inside their window and outside the partitions' halo, and only
# they are legalised, with a site of padding on each side. The ungated tree stays,
# because it sets the partitions' clock arrival and with it the skew across the hierarchy.
proc eco_gated {inst} {
  while {1} {
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq {} || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {$master ni $::clock_buffers} {
      return 0
    }
  }
}

proc eco_crowded {x y placed} {
  foreach point $placed {
    lassign $point u v
    if {abs($u - $x) < [eco_um $::spread_dx] && abs($v - $y) < [eco_um $::spread_dy]} {
      return 1
    }
  }
  return 0
}

proc eco_blocked {x y} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - [eco_um 1.0] && $x < $x2 + [eco_um 1.0] && $y > $y1 - [eco_um 0.27] && $y < $y2} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set site_width [eco_um 0.054]
set start_origin {}
set moved {}
foreach window $hot_windows {
  lassign [lmap value $window {eco_um $value}] x1 y1 x2 y2
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![eco_gated $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend buffers [list [$inst getName] $inst $x $y]
    }
  }
  set placed {}
  foreach entry [lsort -index 0 $buffers] {
    lassign $entry name inst x y
    if {![eco_crowded $x $y $placed]} {
      lappend placed [list $x $y]
      continue
    }
    set best {}
    for {set i -5} {$i <= 5} {incr i} {
      for {set j -8} {$j <= 8} {incr j} {
        set u [expr {$x + $i * [eco_um $spread_dx]}]
        set v [expr {$y + $j * [eco_um $spread_dy]}]
        if {$u < $x1 || $u > $x2 || $v < $y1 || $v > $y2 || [eco_blocked $u $v] || [eco_crowded $u $v $placed]} {
          continue
        }
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $u $v]
        }
      }
    }
    if {$best eq {}} {
      error "no free place for clock buffer $name"
    }
    lassign $best distance u v
    dict set start_origin $name [$inst getOrigin]
    set left [expr {[$core xMin] + (($u - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $left $v
    lappend placed [list $u $v]
    lappend moved $inst
  }
}

# LEGALISE THE MOVED BUFFERS
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $moved {$inst getName}]] \
    -left $spread_padding -right $spread_padding
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved [lmap inst $moved {expr {[$inst getOrigin] ne [dict get $start_origin [$inst getName]] ? $inst : [continue]}}]
puts "clock buffers moved: [llength $moved]"

# NETS TO ROUTE AGAIN
# The moved buffers' nets, and every signal net with a wire or via pad on the layer of
# a new shape within reroute_margin of it.
proc eco_near {layer box margin} {
  for {set i [expr {([$box xMin] - $margin) / $::shape_bin}]} {$i <= ([$box xMax] + $margin) / $::shape_bin} {incr i} {
    for {set j [expr {([$box yMin] - $margin) / $::shape_bin}]} {$j <= ([$box yMax] + $margin) / $::shape_bin} {incr j} {
      if {![dict exists $::new_shapes $layer,$i,$j]} {
        continue
      }
      foreach shape [dict get $::new_shapes $layer,$i,$j] {
        lassign $shape x1 y1 x2 y2
        if {[$box xMin] < $x2 + $margin && [$box xMax] > $x1 - $margin &&
            [$box yMin] < $y2 + $margin && [$box yMax] > $y1 - $margin} {
          return 1
        }
      }
    }
  }
  return 0
}

set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set margin [eco_um $reroute_margin]
set reach [lmap window $hot_windows {lmap value $window {eco_um $value}}]
set item [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set bound [$wire getBBox]
  set inside 0
  foreach window $reach {
    lassign $window x1 y1 x2 y2
    if {[$bound xMin] < $x2 + $margin && [$bound xMax] > $x1 - $margin &&
        [$bound yMin] < $y2 + $margin && [$bound yMax] > $y1 - $margin} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set hit 0
  while {!$hit && [$walker next $item]} {
    if {[$item isVia]} {
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$item getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[eco_near $layer $item $margin]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [dict size $touched]"

# ROUTE THE CHANGES
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
file delete $reports/ir_eco_route_drc.rpt
detailed_route -output_drc $reports/ir_eco_route_drc.rpt {*}$route_args
puts "after the ECO's route: [flow_count_violations $reports/ir_eco_route_drc.rpt] violations"

# TIMING REPAIR
# On extracted wires, in every mode at both corners, as the base flow's timing ECO does.
# Only new and resized cells are legalised, and their nets are routed again.
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/ir_eco_route
set repair_cells {}
foreach inst [$block getInsts] {
  dict set repair_cells [$inst getName] [eco_cell_state $inst]
}
set repair_pins {}
foreach net [$block getNets] {
  dict set repair_pins [$net getName] [eco_net_pins $net]
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin -0.1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $repair_cells $name] &&
      [dict get $repair_cells $name] eq [eco_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repair_cells $name] || [dict get $repair_cells $name] ne [eco_cell_state $inst]} {
    dict set repaired $name 1
  }
}
set repair_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $repair_pins $name] || [dict get $repair_pins $name] ne [eco_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $repaired [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    incr repair_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {$repair_nets > 0} {
  file delete $reports/ir_eco_repair_drc.rpt
  detailed_route -output_drc $reports/ir_eco_repair_drc.rpt {*}$route_args
}
puts "timing repair: [dict size $repaired] cells added, resized or moved, $repair_nets nets routed again"

# FILL AND CHECKS
filler_placement $fill_masters
global_connect
check_placement -verbose
flow_check_supply $reports/ir_eco_supply.rpt
flow_check_port_buffers $reports/ir_eco_ports.rpt
file delete $reports/ir_eco_drc.rpt
drt::check_drc -output_file $reports/ir_eco_drc.rpt
set violations [flow_count_violations $reports/ir_eco_drc.rpt]

# OUTPUTS
# Written before the extraction, as in the base flow's timing ECO, and renamed only once
# every check has passed.
set base $build/eco
write_db $base.odb.tmp
write_def $base.def.tmp
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $base.v.tmp

# CHANGES
set file [open $reports/ir_eco_changes.rpt w]
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $cells_before $name] ne [eco_cell_state $inst]} {
    lassign [dict get $cells_before $name] old_master x y
    lassign [eco_cell_state $inst] new_master u v
    lappend changed [format "%s %s %s, %.3f %.3f to %.3f %.3f" $name $old_master $new_master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$u / double($dbu)}] [expr {$v / double($dbu)}]]
  }
}
puts $file "cells added: [llength $added]"
puts $file [join $added \n]
puts $file "cells moved or resized: [llength $changed]"
puts $file [join $changed \n]
puts $file "straps added: [llength $strap_log], vias added: $added_vias"
puts $file [join $strap_log \n]
puts $file "nets routed again: [dict size $touched] for the straps and moves, $repair_nets after the repair"
close $file
puts "ECO: [llength $added] cells added, [llength $changed] moved or resized, [llength $strap_log] straps, $added_vias vias"

# TIMING AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/ir_eco
top_report_hierarchy $analysis_corners $reports/ir_eco_hierarchy.txt
flow_report_cells $reports/ir_eco_cells.rpt

set misses {}
foreach scene $scenes {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [flow_scene_slacks $scene $delay] 0]
    if {$worst < 0} {
      lappend misses [format "%s %s %.1f ps" $scene $check $worst]
    }
  }
}
if {$violations > 0} {
  error "$violations routing violations, see $reports/ir_eco_drc.rpt"
}
if {[llength $misses] > 0} {
  error "timing misses after the ECO: [join $misses {, }], see $reports/ir_eco.summary.txt"
}
foreach kind {odb def v} {
  file rename -force $base.$kind.tmp $base.$kind
}
