source [file dirname [info script]]/setup.tcl

# ECOs start from the routed top, build/hsr_top/routed.odb.
error "ECO stage of the top not written yet"
