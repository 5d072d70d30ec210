set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

# The ECO times every mode that sign-off times, BIST included.
lappend modes mbist $::env(MBIST_SDC)

read_db $::env(ECO_START)
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# HOT SPOTS
# Windows of the power virus's drop map (x1 y1 x2 y2 in um), as scripts/hot_spots.py found
# them in the virus run of this database.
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
set m6_reach 5.4                    ;# new M6 straps reach this far past a window
set spread_dx 2.7                   ;# clock leaf cells on one rail stay half a strap pitch apart
set spread_dy 0.54                  ;# two rows, so no rail is shared
set spread_padding 1                ;# sites
set spread_reach 5.4                ;# um that a leaf cell may end from its start

# START
extract_parasitics -ext_model_file $rcx_rules -for_timing
flow_report_scenes $scenes $reports/eco_before
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# GRID SHAPES OF THE START DATABASE
# Straps are found by layer and width: vertical M5 straps of 0.216 um and horizontal M6
# straps of 0.288 um. Vias are copied from an existing crossing of the same net, so
# that every new cut repeats one the deck has already passed.
proc eco_um {value} {
  return [expr {round($value * $::dbu)}]
}

proc eco_straps {net layer} {
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$layer eq "M5" && [$box getDX] == [eco_um 0.216] && [$box getDY] > [eco_um 10.0]} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$layer eq "M6" && [$box getDY] == [eco_um 0.288] && [$box getDX] > [eco_um 10.0]} {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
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

# Vias of a net by their centre, bottom layer first. A crossing also holds the small
# patches that pdngen adds where two via pads would form a cross on M3, so they are
# copied along with the vias.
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

proc eco_via_stack {index x y} {
  if {![dict exists $index $x,$y]} {
    return {}
  }
  return [lmap entry [lsort -integer -index 0 [dict get $index $x,$y]] {lrange $entry 1 2}]
}

proc eco_vias {stack} {
  return [llength [lsearch -all -index 0 $stack via]]
}

# Puts a copied stack of vias and patches on a net's special wire, centred on one point
proc eco_put_stack {swire stack x y} {
  foreach item $stack {
    lassign $item kind object
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y STRIPE
    } else {
      lassign $object layer x1 y1 x2 y2 type
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $type
    }
  }
  return [eco_vias $stack]
}

# NEW STRAPS
set added_shapes {}
set added_vias 0
set strap_log {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m5 [eco_straps $net M5]
  set m6 [eco_straps $net M6]
  set rails [eco_rails $net]
  set vias [eco_via_index $net]
  set rail_via {}
  set strap_via {}
  foreach x $m5 {
    foreach rail $rails {
      if {[eco_vias $rail_via] != 3} {
        set rail_via [eco_via_stack $vias $x [lindex $rail 0]]
      }
    }
    foreach y $m6 {
      if {[eco_vias $strap_via] != 1} {
        set strap_via [eco_via_stack $vias $x $y]
      }
    }
  }
  if {[eco_vias $rail_via] != 3 || [eco_vias $strap_via] != 1} {
    error "$name: no crossing of a rail and an M5 strap, or of M5 and M6 straps, to copy vias from"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set half5 [eco_um 0.108]
  set half6 [eco_um 0.144]

  foreach window $hot_windows {
    lassign [lmap value $window {eco_um $value}] x1 y1 x2 y2
    # the M6 straps around the window, or the outermost ones at the partition's edge
    set below [lindex [lmap y $m6 {expr {$y <= $y1 ? $y : [continue]}}] end]
    set above [lindex [lmap y $m6 {expr {$y >= $y2 ? $y : [continue]}}] 0]
    if {$below eq {}} {
      set below [lindex $m6 0]
    }
    if {$above eq {}} {
      set above [lindex $m6 end]
    }

    # M5: a strap midway between each two existing ones, from one M6 strap to another
    set new_m5 {}
    foreach left [lrange $m5 0 end-1] right [lrange $m5 1 end] {
      set middle [expr {($left + $right) / 2}]
      if {$middle < $x1 || $middle > $x2} {
        continue
      }
      # back onto the M5 track grid, one pair offset from the existing straps
      set x [expr {$left + (($middle - $left) / [eco_um 0.048]) * [eco_um 0.048]}]
      lappend new_m5 $x
      odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x - $half5}] [expr {$below - $half6}] \
        [expr {$x + $half5}] [expr {$above + $half6}] STRIPE
      lappend added_shapes [list M5 [expr {$x - $half5}] [expr {$below - $half6}] [expr {$x + $half5}] [expr {$above + $half6}]]
      foreach y $m6 {
        if {$y >= $below && $y <= $above} {
          incr added_vias [eco_put_stack $swire $strap_via $x $y]
        }
      }
      foreach rail $rails {
        lassign $rail y left_end right_end
        if {$y > $below && $y < $above && $left_end < $x && $right_end > $x} {
          incr added_vias [eco_put_stack $swire $rail_via $x $y]
          lappend added_shapes [list M3 [expr {$x - $half5}] [expr {$y - [eco_um 0.03]}] [expr {$x + $half5}] [expr {$y + [eco_um 0.03]}]]
        }
      }
      lappend strap_log [format "%s M5 x %.3f y %.3f to %.3f" $name [expr {$x / double($dbu)}] \
        [expr {$below / double($dbu)}] [expr {$above / double($dbu)}]]
    }

    # M6: a strap midway between each two M6 straps inside the window, across every M5 strap
    set left_x [expr {$x1 - [eco_um $m6_reach]}]
    set right_x [expr {$x2 + [eco_um $m6_reach]}]
    foreach lower [lrange $m6 0 end-1] upper [lrange $m6 1 end] {
      set y [expr {($lower + $upper) / 2}]
      if {$y < $y1 || $y > $y2} {
        continue
      }
      set crossings [lmap x [concat $m5 $new_m5] {expr {$x > $left_x + $half5 && $x < $right_x - $half5 ? $x : [continue]}}]
      set from [expr {[tcl::mathfunc::min {*}$crossings] - $half5}]
      set to [expr {[tcl::mathfunc::max {*}$crossings] + $half5}]
      odb::dbSBox_create $swire [$tech findLayer M6] $from [expr {$y - $half6}] $to [expr {$y + $half6}] STRIPE
      lappend added_shapes [list M6 $from [expr {$y - $half6}] $to [expr {$y + $half6}]]
      foreach x $crossings {
        incr added_vias [eco_put_stack $swire $strap_via $x $y]
      }
      lappend strap_log [format "%s M6 y %.3f x %.3f to %.3f" $name [expr {$y / double($dbu)}] \
        [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
    }
  }
}
puts [join $strap_log \n]
puts "straps: [llength $strap_log] added with $added_vias vias"
puts "copied at a rail: [lmap item $rail_via {lindex $item 0}], at an M6 strap: [lmap item $strap_via {lindex $item 0}]"

# SPREAD LEAF CELLS
# A leaf cell of the clock tree, a clock gate or a free registers' leaf buffer, keeps its
# place unless another one sits on the same rail within spread_dx. Those in conflict go
# to the nearest free point of a grid of spread_dx by spread_dy inside their window, and
# only they are legalised. The buffers above the leaf cells stay, since every register's
# clock arrival and the ports' hold paths depend on them.
proc eco_leaf_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] || ($master eq $::clock_leaf_buffer && [string match *_leaf*_buffer [$inst getName]])}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

proc eco_conflict {x y placed} {
  foreach other $placed {
    lassign $other u v
    if {abs($u - $x) < [eco_um $::spread_dx] && abs($v - $y) < [eco_um $::spread_dy]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set moved {}
set start_origin {}
foreach window $hot_windows {
  lassign [lmap value $window {eco_um $value}] x1 y1 x2 y2
  set buffers {}
  foreach inst [$block getInsts] {
    if {![eco_leaf_cell $inst]} {
      continue
    }
    lassign [eco_center $inst] x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend buffers [list [$inst getName] $inst $x $y]
    }
  }
  set placed {}
  foreach entry [lsort -index 0 $buffers] {
    lassign $entry name inst x y
    if {![eco_conflict $x $y $placed]} {
      lappend placed [list $x $y]
      continue
    }
    set best {}
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -6} {$j <= 6} {incr j} {
        set u [expr {$x + $i * [eco_um $spread_dx]}]
        set v [expr {$y + $j * [eco_um $spread_dy]}]
        if {$u < $x1 || $u > $x2 || $v < $y1 || $v > $y2 || [eco_conflict $u $v $placed]} {
          continue
        }
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $u $v]
        }
      }
    }
    if {$best eq {}} {
      error "no free place for clock leaf cell $name"
    }
    lassign $best distance u v
    dict set start_origin [$inst getName] [$inst getOrigin]
    set width [[$inst getMaster] getWidth]
    set site [eco_um 0.054]
    set left [expr {[$core xMin] + (($u - $width / 2 - [$core xMin]) / $site) * $site}]
    $inst setLocation $left $v
    lappend placed [list $u $v]
    lappend moved $inst
  }
}

# LEGALISE THE MOVED LEAF CELLS
# Every other cell is locked, so the legaliser moves only the leaf cells, and the padding
# keeps their neighbours apart from them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved_names [lmap inst $moved {$inst getName}]
set_placement_padding -instances [get_cells $moved_names] -left $spread_padding -right $spread_padding
detailed_placement

# Where the rows about a hot spot are full the legaliser can carry a gate far from its
# registers. Such a gate goes back to its start and is legalised again without padding.
set carried {}
foreach inst $moved {
  lassign [dict get $start_origin [$inst getName]] x y
  lassign [$inst getOrigin] u v
  if {abs($u - $x) + abs($v - $y) > [eco_um $spread_reach]} {
    $inst setLocation $x $y
    lappend carried $inst
  }
}
if {[llength $carried] > 0} {
  foreach inst $moved {
    if {$inst ni $carried} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $carried {$inst getName}]] -left 0 -right 0
  detailed_placement
}
puts "clock leaf cells carried back: [llength $carried]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A leaf cell that the legaliser put back on its start keeps its wires.
set moved [lmap inst $moved {expr {[$inst getOrigin] ne [dict get $start_origin [$inst getName]] ? $inst : [continue]}}]
puts "clock leaf cells moved: [llength $moved]"

# NETS TO ROUTE AGAIN
# The moved buffers' nets, and every signal net with a wire or via on a layer of a new
# shape that comes within 0.1 um of it.
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set margin [eco_um 0.1]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set bound [$wire getBBox]
  set near {}
  foreach added $added_shapes {
    lassign $added layer x1 y1 x2 y2
    if {[$bound xMin] < $x2 + $margin && [$bound xMax] > $x1 - $margin &&
        [$bound yMin] < $y2 + $margin && [$bound yMax] > $y1 - $margin} {
      lappend near $added
    }
  }
  if {$near eq {}} {
    continue
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set hit 0
  while {!$hit && [$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach added $near {
      lassign $added layer x1 y1 x2 y2
      if {$layer eq "M3"} {
        set on [expr {"M3" in $layers || "M4" in $layers}]
      } else {
        set on [expr {$layer in $layers}]
      }
      if {$on && [$shape xMin] < $x2 + $margin && [$shape xMax] > $x1 - $margin &&
          [$shape yMin] < $y2 + $margin && [$shape yMax] > $y1 - $margin} {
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
file delete $reports/eco_route_drc.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args
set violations [flow_count_violations $reports/eco_route_drc.rpt]
puts "after the ECO's route: $violations violations"

# TIMING REPAIR
# On extracted wires in every mode at both corners. Only the repair's new and resized
# cells are legalised, and their nets are routed again. The hold margin lies just under
# zero so that the repair mends only ends that fail. At zero it also padded every end
# that met hold narrowly, up to 10 ps, and took 405 buffers for three scan inputs that
# failed by 0.8 ps.
extract_parasitics -ext_model_file $rcx_rules -for_timing

# INPUT GUARD BAND
# The port budgets count from the register nearest the mean clock arrival, and moving the
# clock gates moves that arrival: after the first ECO on P10 the input rst_n met hold here
# but missed it at sign-off by 0.15 ps at FF. The ECO therefore repairs hold with the
# inputs' hold budget 10 ps tighter, as the base layout's hold stage does
# (flow/hsr_partition/hold.tcl), and the checks below keep that band.
set input_guard 10
foreach {mode sdc} $modes {
  set_mode $mode
  set_input_delay -min -$input_guard {*}[at_mean_arrival clk] [all_inputs -no_clocks]
}
set_mode [lindex $modes 0]
flow_report_scenes $scenes $reports/eco_guarded

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The repair may add cells but resizes none: a resized cell is legalised away from its
# place, and the frozen check allows only the clock gates that the ECO spreads to move.
# With resizing allowed, 51 cells were resized and 24 of them moved.
global_route -start_incremental
set_dont_touch [get_cells *]
repair_timing -setup
repair_timing -hold -hold_margin -0.01
unset_dont_touch [get_cells *]
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
if {$changed > 0} {
  file delete $reports/eco_repair_drc.rpt
  detailed_route -output_drc $reports/eco_repair_drc.rpt {*}$route_args
}
puts "timing repair added or resized $changed cells"

# FILL AND CHECKS
filler_placement $fill_masters
global_connect
check_placement -verbose
flow_check_supply $reports/eco_supply.rpt
flow_check_port_buffers $reports/eco_ports.rpt
set wiring_faults [check_wiring]
drt::check_drc -output_file $reports/eco_drc.rpt
set violations [flow_count_violations $reports/eco_drc.rpt]

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
set base $build/eco
write_db $base.odb.tmp
write_def $base.def.tmp
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $base.v.tmp

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
flow_report_scenes $scenes $reports/eco
flow_report_clock $reports/eco_clock.rpt
flow_report_cells $reports/eco_cells.rpt
set failing {}
foreach scene $scenes {
  foreach delay {max min} {
    set worst [lindex [flow_scene_slacks $scene $delay] 0]
    if {$worst < 0} {
      lappend failing [format "%s %s %.1f ps" $scene $delay $worst]
    }
  }
}
puts "cells: $cells_before before, [llength [$block getInsts]] after"
dict for {name origin} $start_origin {
  lassign $origin x y
  lassign [[$block findInst $name] getOrigin] u v
  if {$u == $x && $v == $y} {
    continue
  }
  puts [format "moved %s from %.3f %.3f to %.3f %.3f" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$u / double($dbu)}] [expr {$v / double($dbu)}]]
}
if {$violations > 0 || $wiring_faults > 0} {
  error "$violations routing violations and $wiring_faults wiring faults, see $reports/eco_drc.rpt"
}
if {$failing ne {}} {
  error "timing fails: [join $failing {, }]"
}
foreach kind {odb def v} {
  file rename -force $base.$kind.tmp $base.$kind
}
