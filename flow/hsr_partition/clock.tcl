set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/placed.odb
set scenes [flow_read_modes $modes $analysis_corners]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The tree runs on M5 and M6, whose resistance is well under the platform's figure for
# clock wires.
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers

# TREE
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports/cts.rpt

# TIMING REPAIR
# The port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
flow_read_modes $modes $analysis_corners
estimate_parasitics -placement
flow_report_scenes $scenes $reports/cts_before_repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/cts_taps.rpt
global_connect
flow_check_supply $reports/cts_supply.rpt
puts "clock tree stage took [expr {[clock seconds] - $start}] s"
flow_write_stage cts

# REPORTS
estimate_parasitics -placement
flow_report_scenes $scenes $reports/cts
flow_report_clock $reports/cts_clock.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
flow_report_cells $reports/cts_cells.rpt
