source [file dirname [info script]]/setup.tcl

# The top's tree has to meet the partitions' own clock latency at their clk pins,
# within the 100 ps of skew allowed across the hierarchy, so it waits for the
# partition's routed views.
error "clock tree stage of the top not written yet"
