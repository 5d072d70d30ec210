source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb
flow_read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
# Stitched by location, so the chains follow the placement that was just made.
set lengths [scan_stitch_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} $scan_buffer 10.8]
puts "scan chain lengths: $lengths"
global_connect
flow_write_stage gplace
estimate_parasitics -placement
flow_report_timing func $reports/gplace_func

# REPAIR AND DETAILED PLACEMENT
puts "port buffers added by hand: [flow_buffer_ports $port_buffer]"
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/place_taps.rpt
flow_check_supply $reports/place_supply.rpt
flow_check_constraints $reports/place_constraints.rpt
puts "placement took [expr {[clock seconds] - $start}] s"

# TIMING
estimate_parasitics -placement
flow_report_timing func $reports/place_func
set_mode mbist
flow_read_sdc $::env(MBIST_SDC) mbist
flow_check_constraints $reports/place_mbist_constraints.rpt
estimate_parasitics -placement
flow_report_timing mbist $reports/place_mbist
flow_report_cells $reports/place_cells.rpt

# SPARES
# After stitching and the constraint checks, so that the chains and the checks see the
# logic alone.
source $flow_dir/lib/spares.tcl
lassign [spares_insert $spare_mix $spare_tie $spare_ties \
  [get_full_name [get_nets -of_objects [get_ports clk]]] $spare_share $spare_reach $spare_dense $spare_dense_weight] \
  clusters spares logic largest
puts [format "spares: %d clusters, %d cells beside %d logic cells, every register within %.1f um" \
  $clusters $spares $logic $largest]
global_connect
detailed_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/place_taps.rpt
flow_check_supply $reports/place_supply.rpt
flow_write_stage placed
write_verilog -remove_cells [list $tap_master] $build/placed.v
