# Reads the clock tree of a stage's database at one corner, with the func constraints.
# Before routing the wires are estimated from the placement as in the clock tree stage,
# after it they are extracted.
source $::env(FLOW_SETUP)
source [file dirname [info script]]/clock_reading.tcl

set database $::env(READING_DB)
read_db $database
set ::clock_tree_built 1
flow_read_sdc $::env(READING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(READING_SPEF)] && $::env(READING_SPEF) ne ""} {
  read_spef $::env(READING_SPEF)
} elseif {$::env(READING_ROUTED)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
clock_reading clk $::env(READING_OUT).txt

# clock power with the default activity
report_power > $::env(READING_OUT).power.txt
