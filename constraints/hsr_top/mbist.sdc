set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# BIST owns the SRAMs at speed, with scan off and the clock gates and reset synchronizers in their
# functional state.
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir common.sdc]
source [file join $constraint_dir crossing.sdc]
source [file join $constraint_dir core_ports.sdc]
