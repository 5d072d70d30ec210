source [file dirname [info script]]/setup.tcl

# Functional and timing ECOs start from the routed database, which the flow does not reach yet.
error "ECO stage not written yet"
