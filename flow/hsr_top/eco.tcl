set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/routed.odb
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file dirname [info script]]/input_guard.tcl

# BEFORE
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/eco_before

# SNAPSHOT
# Fill comes in the final stage, so the routed database has none to remove.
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

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco_cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# DANGLING BUFFERS
# Repair at placement leaves a few chains of buffers whose first input has no driver and
# whose last output drives nothing, which the netlist check reports as undriven. They carry
# no signal, so they go with their nets, starting from the undriven end.
proc eco_net_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set dangling 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [eco_net_driven $input]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach net [list $input $output] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr dangling
    set found 1
  }
}
puts "dangling buffers removed: $dangling"

# HOLD REPAIR
# A small margin keeps the repair to the ends that miss or nearly miss. On the routed top
# the 24 misses took 30 buffers at a margin of -0.1 ps and ended at 9.0 ps or more, where
# margins of 5 and 10 ps took 1,689 and 2,967 buffers. With the spares in the base (T14) a
# margin of -0.1 ps left one end at -0.1 ps after the second round, so the margin is 1 ps.
set start [clock seconds]
set hold_margin 1.0

# SETUP REPAIR
# Hold buffers that the tree stage put in front of an early-clocked register can leave a
# path a fraction of a picosecond short at SS on the routed wires (T14: 0.5 ps, four hold
# buffers ahead of u_warp_arbiter.pull[4]). The first round repairs setup with a small
# margin before it repairs hold.
set setup_margin 5

# Rerouting moves a few hold ends again, which a second round mends.
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin

  # LEGALIZE
  # Only new and resized cells may move. Every other placed cell is locked for the
  # legalizer and released again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED CELLS AND NETS
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [eco_cell_state $inst]} {
      dict set changed_cells $name [[$inst getMaster] getName]
    }
  }
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend changed_nets $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set file [open $reports/eco_changes.rpt [expr {$round == 1 ? "w" : "a"}]]
  puts $file "cells added, resized or moved: [dict size $changed_cells]"
  dict for {name master} $changed_cells {
    puts $file "$name $master"
  }
  puts $file "nets rerouted: [llength $changed_nets]"
  puts $file [join [lsort $changed_nets] \n]
  close $file
  puts "ECO: [dict size $changed_cells] cells added, resized or moved, [llength $changed_nets] nets rerouted"

  global_route -end_incremental
  global_connect
  flow_check_supply $reports/eco_supply.rpt

  # DETAILED ROUTE
  lassign [split $signal_layers -] bottom_layer top_layer
  file delete $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set violations [flow_count_violations $reports/eco_drc.rpt]
  puts "ECO took [expr {[clock seconds] - $start}] s, $violations routing violations left"
  flow_write_stage eco
  if {$violations > 0} {
    error "$violations routing violations, see $reports/eco_drc.rpt"
  }

  # AFTER
  # Extraction comes after the database is written, since it drops the router's patches.
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  flow_report_scenes $scenes $reports/eco
  top_report_hierarchy $analysis_corners $reports/eco_hierarchy.txt
  report_clock_latency -digits 1 > $reports/eco_latency.rpt
  report_clock_skew -digits 1 > $reports/eco_skew.rpt
  flow_report_cells $reports/eco_cells.rpt

  set misses {}
  foreach scene $scenes {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [flow_scene_slacks $scene $delay] 0]
      if {$worst < 0} {
        lappend misses [format "%s %s %.1f ps" $scene $check $worst]
      }
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  if {$round == $eco_rounds} {
    error "timing misses after the ECO: [join $misses {, }], see $reports/eco.summary.txt"
  }
  puts "round $round left [join $misses {, }]; the ECO runs again from the routed result"
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [eco_cell_state $inst]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}
