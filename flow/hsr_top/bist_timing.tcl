set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/metal_change.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# MODE PIN TO THE BIST CONTROL
# mbist_mode is held by case analysis in every mode, so sign-off does not time the pin's new
# path into the BIST control's start logic. A start in the cycle in which the pin changes needs
# it, so the path is timed here in the mbist mode with the case analysis lifted, against the
# pin's 450 ps input budget: setup at SS and hold at FF.
set_mode mbist
unset_case_analysis [get_ports mbist_mode]
set control_pins [get_pins -of_objects [get_cells {u_mbist_control.*}] -filter "name == D"]
if {[llength $control_pins] == 0} {
  error "no register of the BIST control"
}
set report [open $reports/bist_mode_pin.rpt w]
set misses {}
foreach {scene delay check} {mbist_SS max setup mbist_FF min hold} {
  utl::teeStringBegin
  report_checks -from [get_ports mbist_mode] -to $control_pins -path_delay $delay -scenes $scene \
    -digits 1 -fields {slew capacitance fanout}
  set text [utl::teeStringEnd]
  puts $report $text
  set slacks [lmap {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {set value}]
  if {[llength $slacks] == 0} {
    error "no path from mbist_mode to the BIST control at $scene"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  puts $report [format "mbist_mode to the BIST control, %s at %s: %.1f ps" $check $scene $slack]
  puts [format "mbist_mode to the BIST control, %s at %s: %.1f ps" $check $scene $slack]
  if {$slack < 0} {
    lappend misses "$check $slack ps"
  }
}
close $report
if {[llength $misses] > 0} {
  error "the mode pin's path misses: [join $misses {, }]"
}
