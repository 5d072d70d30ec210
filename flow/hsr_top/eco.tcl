source [file dirname [info script]]/setup.tcl

# ECOs start from the routed top, which the flow does not reach yet.
error "ECO stage of the top not written yet"
