set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set start [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
set violations [flow_count_violations $reports/route_drc.rpt]
puts "detailed route took [expr {[clock seconds] - $start}] s, $violations violations left"
flow_write_stage routed
if {$violations > 0} {
  error "$violations routing violations, see $reports/route_drc.rpt"
}

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
flow_report_scenes $scenes $reports/route
top_report_hierarchy $analysis_corners $reports/route_hierarchy.txt
report_clock_latency -digits 1 > $reports/route_latency.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
flow_report_cells $reports/route_cells.rpt
