# PARASITICS
# The kit's extraction rules hold one model, so a single extraction gives every corner's file,
# as sign-off's own export does. Sign-off sets its own via resistances first and this
# extraction does not.
proc handoff_write_spef {database files} {
  read_db $database
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach file $files {
    write_spef $file.tmp
    file rename -force $file.tmp $file
  }
}

# CONSTRAINTS
# The mode's file runs on the extracted layout with every corner loaded, so that the mean
# clock arrival names one reference register that suits all corners. The timer then writes
# what the file set, with that register in place of the procedures that chose it.
# A top after the BIST start change drives the partitions' mbist_mode and mbist_start pins from
# one sample of its mbist_mode pin, which the timer notes for the partition's model (STA-3792).
proc handoff_write_sdc {database sdc out} {
  suppress_message STA 3792
  read_db $database
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  flow_read_sdc $sdc
  write_sdc -digits 4 $out.tmp
  file rename -force $out.tmp $out
}
