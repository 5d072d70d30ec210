set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Shift through the chains, with every clock gate open, the reset synchronizers bypassed and BIST off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $constraint_dir common.sdc]

# Both clocks come from the tester at the same phase in shift, so they are timed as related. Chains that
# pass between clk and reg_clk flip-flops keep their setup and hold checks across the lock-up latches.

# CORE PORTS
set shift_inputs [get_ports {hit*_valid hit*_data* warp*_ready scan_en test_mode scan_in* mbist_mode mbist_start}]
set shift_outputs [get_ports {hit*_ready warp*_valid warp*_data* warp*_key* warp*_mask* warp*_last scan_out* mbist_done mbist_fail}]
set_input_delay {*}$clk_outside -max 4000 $shift_inputs
set_input_delay {*}$clk_outside -min 0 $shift_inputs
set_output_delay {*}$clk_outside -max 4000 $shift_outputs
set_output_delay {*}$clk_outside -min 0 $shift_outputs
