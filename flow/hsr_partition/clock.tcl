source [file dirname [info script]]/setup.tcl

# The clock tree stage follows placement and is not built yet.
error "clock tree stage not written yet"
