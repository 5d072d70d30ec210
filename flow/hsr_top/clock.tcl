set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/placed.odb
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings

# CLOCK WIRES
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREE
# The partition views carry the clock tree path of the partition's registers, so the
# builder balances the top's registers against the registers inside the partitions.
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports/cts.rpt

# The leaf nets to the partitions' clk pins cross the spine's buses and end on M5 pins
# in the pin fields, where the tree's double-spaced rule found one track fewer than it
# needs and global routing overflowed. They take the default rule; each is one buffer
# and two pins about 19 um away.
set plain_rule 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk"] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain_rule
  }
}
puts "partition clock nets with the default rule: $plain_rule"

set ::clock_tree_built 1
flow_read_modes $modes $analysis_corners
estimate_parasitics -placement

# REGISTER PORT CLOCK
# In scan_shift reg_clk and clk are timed as related. With a short reg_clk tree the
# crossing paths of the register port then miss hold, and their padding would eat the
# 1000 ps bound that func keeps on them. Buffers at the root of reg_clk bring its
# registers up to the mean arrival of clk's.
set clk_mean [mean_clock_arrival clk SS]
set port_net [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
set delay_cells 0
while {[mean_clock_arrival reg_clk SS] < $clk_mean - $register_clock_step} {
  if {$delay_cells >= 40} {
    error "reg_clk still [expr {$clk_mean - [mean_clock_arrival reg_clk SS]}] ps before clk after $delay_cells buffers"
  }
  set cell [insert_buffer -buffer_cell $register_clock_buffer -net $port_net \
    -buffer_name reg_clk_delay -net_name reg_clk_delay]
  set_dont_touch $cell
  incr delay_cells
  estimate_parasitics -placement
}
puts [format "reg_clk: %d buffers at the root, registers at %.1f ps against %.1f ps for clk" \
  $delay_cells [mean_clock_arrival reg_clk SS] $clk_mean]

# TIMING REPAIR
# The port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
flow_read_modes $modes $analysis_corners
estimate_parasitics -placement
flow_report_scenes $scenes $reports/cts_before_repair
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/cts_taps.rpt
global_connect
flow_check_supply $reports/cts_supply.rpt
puts "clock tree stage took [expr {[clock seconds] - $start}] s"
flow_write_stage cts

# REPORTS
estimate_parasitics -placement
flow_report_scenes $scenes $reports/cts
top_report_hierarchy $analysis_corners $reports/cts_hierarchy.txt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
flow_report_cells $reports/cts_cells.rpt
