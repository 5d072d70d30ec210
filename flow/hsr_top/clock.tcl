set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/clock_gates.tcl

read_db $build/placed.odb
set scenes [flow_read_modes $modes $analysis_corners]
set_dont_use $dont_use
flow_tool_repair_settings

# CLOCK WIRES
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
# As in the partition, every clock gate is split into copies of at most clock_gate_group
# registers at their group's median, and the free registers get leaf buffers, so that
# every top register is one leaf cell away from the tree that the builder grows.
set start [clock seconds]
lassign [gates_split $clock_gate_group $clock_gate_sizes $clock_group_span] gates copies resized
puts "clock gates: $gates in the netlist, $copies copies added, $resized resized"
set clock_net [get_full_name [get_nets -of_objects [get_ports clk]]]
lassign [gates_leaf_buffers $clock_net $clock_gate_group $clock_leaf_buffer $clock_group_span] registers leaves
puts "free registers: $registers on $leaves leaf buffers"
detailed_placement
check_placement -verbose

# TRUNK
# A root at the clk pin drives a wide M7 wire down the centre channel to two spine drivers,
# which drive wide M6 wires west and east along the spine. At each partition column a
# partition tap drives the two partitions' clk pins across the spine, and a zone tap the
# top's own leaf cells nearest that column. The widths and the stage count follow the
# least delay derived in the specification, section Clock insertion.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk] getBBox]
set pin_x [expr {0.5 * ([$port_box xMin] + [$port_box xMax]) / $dbu}]
set pin_y [expr {[$port_box yMin] / double($dbu)}]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk"]
set spine_y [expr {0.5 * ([tcl::mathfunc::min {*}[lmap pin $partition_pins {top_pin_y $pin}]] + \
  [tcl::mathfunc::max {*}[lmap pin $partition_pins {top_pin_y $pin}]])}]
set columns [lsort -real -unique [lmap pin $partition_pins {format %.3f [top_pin_x $pin]}]]

proc trunk_cell {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  gates_place $inst $x $y
  return $net
}

set clock_db_net [$block findNet $clock_net]
set sinks [lmap iterm [$clock_db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_net [trunk_cell clk_trunk_root $clock_trunk_buffer $pin_x [expr {$pin_y - 2.0}] $clock_db_net]
set side_nets [dict create]
foreach side {west east} offset {-2.5 2.5} {
  dict set side_nets $side [trunk_cell clk_trunk_$side $clock_trunk_buffer [expr {$pin_x + $offset}] $spine_y $root_net]
}
set zones [dict create]
foreach column $columns {
  set side [expr {$column < $pin_x ? "west" : "east"}]
  set index [lsearch $columns $column]
  trunk_cell clk_partition_tap$index $clock_partition_tap [expr {$column - 2.0}] $spine_y [dict get $side_nets $side]
  set zone_net [trunk_cell clk_zone_tap$index $clock_trunk_buffer [expr {$column + 2.0}] $spine_y [dict get $side_nets $side]]
  dict set zones $index $zone_net
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [gates_centre $inst] x y
  set nearest 0
  foreach column $columns {
    if {abs($x - $column) < abs($x - [lindex $columns $nearest])} {
      set nearest [lsearch $columns $column]
    }
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $partition_master} {
    $iterm connect [$block findNet clk_partition_tap$nearest]
  } else {
    $iterm connect [dict get $zones $nearest]
  }
}
foreach name {clk_trunk_root clk_trunk_west clk_trunk_east} {
  assign_ndr -ndr clock_trunk -net $name
  set_net_routing -layers $clock_trunk_layers [get_nets $name]
}
foreach name [concat {clk_trunk_root clk_trunk_west clk_trunk_east} [lmap index [dict keys $zones] {format clk_partition_tap%d $index}]] {
  set_dont_touch [get_nets $name]
  set_dont_touch [get_cells $name]
}
set zone_nets [lmap index [dict keys $zones] {format clk_zone_tap%d $index}]
detailed_placement
check_placement -verbose

# TREE
# The builder grows a tree below each zone tap; the trunk and the partition taps stay.
clock_tree_synthesis -clk_nets $zone_nets -buf_list $clock_buffers -root_buf $clock_root \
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
# registers up to the mean arrival of clk's. The first one is the port's buffer, which
# stays even where the short clk tree leaves reg_clk late enough without it.
set clk_mean [mean_clock_arrival clk SS]
set port_net [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
set delay_cells 0
while {$delay_cells == 0 || [mean_clock_arrival reg_clk SS] < $clk_mean - $register_clock_step} {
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
