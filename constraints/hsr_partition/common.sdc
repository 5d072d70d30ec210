set constraint_dir [file dirname [info script]]

# PORT ENVIRONMENT
# Timing views are written without the driving cells, which would otherwise be counted into every arc.
if {![info exists ::skip_drivers] || !$::skip_drivers} {
    source [file join $constraint_dir drivers.sdc]
}
set_load 10 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# PARTITION PORTS
# Every port meets a partition register, and the top owns the wires, so the same budget holds for every
# port in every mode.
set partition_inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_outside -max 600 $partition_inputs
set_input_delay {*}$clk_outside -min 0 $partition_inputs
set_output_delay {*}$clk_outside -max 600 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
