# One rule set serves every corner of the kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $extract_spef

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $extract_netlist
puts "EXTRACTION DONE"
