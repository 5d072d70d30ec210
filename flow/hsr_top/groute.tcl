set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The first route only gives the repair its parasitics, so a few gcell edges short of
# a track or two are let through here. The route that the detailed router follows,
# after the repair, must have none.
set start [clock seconds]
flow_global_route $reports/groute_first_congestion.rpt 10
estimate_parasitics -global_routing
flow_report_scenes $scenes $reports/groute_before_repair

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/groute_taps.rpt
global_connect
flow_check_supply $reports/groute_supply.rpt

# The final routes and guides come from a full route of the repaired placement.
flow_global_route $reports/groute_congestion.rpt
puts "global route stage took [expr {[clock seconds] - $start}] s"
flow_write_stage groute

# REPORTS
estimate_parasitics -global_routing
flow_report_scenes $scenes $reports/groute
top_report_hierarchy $analysis_corners $reports/groute_hierarchy.txt
report_clock_latency -digits 1 > $reports/groute_latency.rpt
report_clock_skew -digits 1 > $reports/groute_skew.rpt
flow_report_cells $reports/groute_cells.rpt
