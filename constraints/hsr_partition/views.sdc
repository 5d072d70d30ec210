set constraint_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# VIEW SETTINGS
# Timing views leave out the driving cells, which would be counted into every arc, and the mode case
# analysis, so that the view holds the arcs of every mode and the top's own case analysis picks them.
set ::skip_drivers 1
source [file join $constraint_dir common.sdc]
