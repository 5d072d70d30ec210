set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the time unit (ps), then the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}

# RULES
# Registers stay one to one with the RTL, with their polarity, so that the equivalence
# check and the sign-off register check can pair them by name.
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# SOURCES
# The SRAMs are Liberty cells here. Their simulation models are never read.
read_slang -top $top {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_timing.txt
report_estimate > $reports/synth_estimate.txt
report_self_check > $reports/synth_self_check.txt

write_netlist $out
