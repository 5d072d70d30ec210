set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/clock_gates.tcl

read_db $build/placed.odb
set scenes [flow_read_modes $modes $analysis_corners]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The tree runs on M5 and M6, whose resistance is well under the platform's figure for
# clock wires.
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers

# CLOCK GATES
# Read before the tree (runs/ record of the partition's clock tree), the gates drove
# 16 to 289 registers each through two buffer levels of their own, so a gated register
# sat five cells from the pin. Split into copies of at most clock_gate_group registers,
# each at its group's median, a gate drives its registers itself.
set start [clock seconds]
lassign [gates_split $clock_gate_group $clock_gate_sizes] gates copies resized
puts "clock gates: $gates in the netlist, $copies copies added, $resized resized"
set clock_net [get_full_name [get_nets -of_objects [get_ports clk]]]
lassign [gates_leaf_buffers $clock_net $clock_gate_group $clock_leaf_buffer] registers leaves
puts "free registers: $registers on $leaves leaf buffers"
detailed_placement
check_placement -verbose

# TREE
clock_tree_synthesis -clk_nets $clock_net -buf_list $clock_buffers -root_buf $clock_root \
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
