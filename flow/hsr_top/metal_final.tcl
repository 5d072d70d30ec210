set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/metal_change.tcl

read_def $build/spliced.def
set change $::env(METAL_CHANGE)
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# FROZEN BASE
# Every cell of the start, spares, ties, taps and fill included, keeps its master, place
# and orientation, and none is added.
set file [open $build/${change}_cells_before.txt]
set before {}
foreach line [split [string trim [read $file]] \n] {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $file
set differences {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend differences "$name added"
  } elseif {[lrange [dict get $before $name] 0 3] ne $state} {
    lappend differences "$name changed"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before]} {
  lappend differences "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $differences] > 0} {
  error "the base layers changed: [join [lrange $differences 0 9] {, }]"
}
puts "cells: [llength [$block getInsts]], each as in the start"

# CHECKS
check_placement -verbose
flow_check_supply $reports/${change}_eco_supply.rpt
file delete $reports/${change}_eco_drc.rpt
drt::check_drc -output_file $reports/${change}_eco_drc.rpt
set violations [flow_count_violations $reports/${change}_eco_drc.rpt]
if {$violations > 0} {
  error "$violations routing violations, see $reports/${change}_eco_drc.rpt"
}

# OUTPUTS
set base $build/eco
write_db $base.odb.tmp
write_def $base.def.tmp
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $base.v.tmp

# TIMING AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
flow_report_scenes $scenes $reports/${change}_eco

# CHANGED PATHS
# Setup at SS and hold at FF at the registers that the change feeds, before (from the edit
# session) and after, and the wire of the routed nets against what they had
set file [open $build/${change}_timing_before.txt]
set before [split [string trim [read $file]] \n]
close $file
set paths [open $reports/${change}_eco_paths.rpt w]
set summary [open $reports/${change}_eco_changes_timing.rpt w]
foreach line $before {
  lassign $line name setup_before hold_before pattern
  set pins [metal_register_pins $pattern]
  set after {}
  foreach {scene delay} {SS max FF min} {
    utl::teeStringBegin
    report_checks -to $pins -path_delay $delay -scenes $scene -digits 1 -fields {slew capacitance fanout}
    set text [utl::teeStringEnd]
    puts $paths $text
    # one path for each path group; the worst of them counts
    set slacks [lmap {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {set value}]
    if {[llength $slacks] == 0} {
      error "no slack to $name at $scene"
    }
    lappend after [tcl::mathfunc::min {*}$slacks]
  }
  puts $summary [format "%s: setup at SS %.1f ps before, %.1f ps after; hold at FF %.1f ps before, %.1f ps after" \
    $name $setup_before [lindex $after 0] $hold_before [lindex $after 1]]
}
close $paths
set file [open $build/${change}_nets.txt]
set wire_after 0
foreach name [split [string trim [read $file]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr wire_after [$wire getLength]
  }
}
close $file
set file [open $build/${change}_wire_before.txt]
set wire_before [string trim [read $file]]
close $file
set dbu [$block getDbUnitsPerMicron]
puts $summary [format "changed nets' wire: %.1f um before, %.1f um after, %.1f um added" $wire_before \
  [expr {$wire_after / double($dbu)}] [expr {$wire_after / double($dbu) - $wire_before}]]
close $summary
puts [exec cat $reports/${change}_eco_changes_timing.rpt]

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
  error "timing misses after the change: [join $misses {, }]"
}
foreach kind {odb def v} {
  file rename -force $base.$kind.tmp $base.$kind
}
