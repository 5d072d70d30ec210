# TIMING AND ABSTRACT VIEWS
# One corner a session, since with several corners loaded every view takes the slow
# clock-to-output. The database is routed, so the clock is propagated through its tree
# and the wires are extracted.
proc flow_write_views {design database sdc corner out_dir} {
  read_db $database
  set ::clock_tree_built 1
  flow_read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set name ${design}_[string tolower $corner]
  write_timing_model -library_name $name $out_dir/$name.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
}
