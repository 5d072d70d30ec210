source [file dirname [info script]]/setup.tcl

# Read from the DEF: the held wires are rebuilt as special wires below, which the
# database written by the edit session does not take.
read_def $build/edited.def
set change $::env(METAL_CHANGE)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HELD WIRES
# The router moves wires of other nets to make way, so every net but the changed ones
# becomes special, its wires and vias turned into special shapes that the router keeps.
set file [open $build/${change}_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

proc held_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [held_net $net]
    incr held
  }
}
set unrouted 0
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires"
  }
}
puts "held: $held nets, $shapes shapes; to route: [dict size $changed] nets"

# ROUTE
global_route
lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports/${change}_route_drc.rpt
detailed_route -output_drc $reports/${change}_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [flow_count_violations $reports/${change}_route_drc.rpt]
puts "after routing the changed nets: $violations violations"
if {$violations > 0} {
  error "$violations routing violations, see $reports/${change}_route_drc.rpt"
}
write_def $build/routed_changes.def
