set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift through the chains with BIST off. The partition registers test_mode at its edge, so the
# clock gates behind that register are timed with it free.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $constraint_dir common.sdc]
