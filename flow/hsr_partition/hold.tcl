# The port budgets count from the register nearest the mean clock arrival. Sign-off picks
# that register with its own timer, and at the fast corner it sat 8.6 ps before the one that
# the flow picks (111.0 against 119.6 ps on layout P8), so input ports met hold in the flow by
# up to 9 ps more than at sign-off, where five of them missed by 1.1 ps. This stage times the
# fast corner with the inputs' hold budget 10 ps tighter and repairs what misses.
set analysis_corners {FF}
source [file dirname [info script]]/setup.tcl

read_db $build/routed.odb
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# INPUT GUARD BAND
set input_guard 10
foreach {mode sdc} $modes {
  set_mode $mode
  set_input_delay -min -$input_guard {*}[at_mean_arrival clk] [all_inputs -no_clocks]
}
set_mode [lindex $modes 0]

# BEFORE
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/hold_before

# SNAPSHOT
proc hold_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc hold_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [hold_cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [hold_net_pins $net]
}

# HOLD REPAIR
# A margin just under zero keeps the repair to the ends that miss.
set start [clock seconds]
global_route -start_incremental
repair_timing -hold -hold_margin -0.1

# LEGALIZE
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [hold_cell_state $inst]} {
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
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [hold_cell_state $inst]} {
    dict set changed_cells $name [[$inst getMaster] getName]
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [hold_net_pins $net]}]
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
set file [open $reports/hold_changes.rpt w]
puts $file "cells added, resized or moved: [dict size $changed_cells]"
dict for {name master} $changed_cells {
  puts $file "$name $master"
}
puts $file "nets rerouted: [llength $changed_nets]"
puts $file [join [lsort $changed_nets] \n]
close $file
puts "hold repair: [dict size $changed_cells] cells added, resized or moved, [llength $changed_nets] nets rerouted"

global_route -end_incremental
global_connect
flow_check_supply $reports/hold_supply.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports/hold_drc.rpt
detailed_route -output_drc $reports/hold_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
set violations [flow_count_violations $reports/hold_drc.rpt]
puts "hold stage took [expr {[clock seconds] - $start}] s, $violations routing violations left"
flow_write_stage hold
if {$violations > 0} {
  error "$violations routing violations, see $reports/hold_drc.rpt"
}

# AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/hold
set misses {}
foreach scene $scenes {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [flow_scene_slacks $scene $delay] 0]
    if {$worst < 0} {
      lappend misses [format "%s %s %.1f ps" $scene $check $worst]
    }
  }
}
if {[llength $misses] > 0} {
  error "timing misses after the hold repair: [join $misses {, }], see $reports/hold.summary.txt"
}
