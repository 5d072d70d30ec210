set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# MODE
# BIST owns the SRAMs at speed, with scan and test mode off.
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir common.sdc]
