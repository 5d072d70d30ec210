set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift through the chains with BIST off. test_mode reaches the clock gates and scan_en the scan
# flip-flops without a register, so their case analysis holds inside the partition.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $constraint_dir common.sdc]
