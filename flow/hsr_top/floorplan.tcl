source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design $design
flow_read_sdc $constraints_dir/func.sdc
set_dont_use $dont_use

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# Partition origins step on 0.432 um, the least common multiple of the site
# width and the M3 and M5 pitches, so the partition pins stay on the top's tracks.
set column_grid 0.432
set column_pitch [expr {floor(($partition_width + $channel_max) / $column_grid + 1e-6) * $column_grid}]
set channel_width [expr {$column_pitch - $partition_width}]
set band_height [expr {ceil($partition_height / $row_height - 1e-6) * $row_height}]
set spine_height [expr {$spine_rows * $row_height}]
set spine_bottom $band_height
set spine_top [expr {$band_height + $spine_height}]
set die_width [expr {($partition_columns - 1) * $column_pitch + $partition_width}]
set die_height [expr {2 * $band_height + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# North row 0..3 west to east in the master orientation, pins on the south
# edge; south row 4..7 mirrored so that its pins also face the spine.
for {set column 0} {$column < $partition_columns} {incr column} {
  set x [expr {$column * $column_pitch}]
  place_macro -macro_name u_partition_$column -exact \
    -location [list $x $spine_top] -orientation $north_orientation
  place_macro -macro_name u_partition_[expr {$column + $partition_columns}] -exact \
    -location [list $x [expr {$spine_bottom - $partition_height}]] -orientation $south_orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max(0.0, [$box xMin] / double($dbu) - $partition_halo)}]
  set y1 [expr {max(0.0, [$box yMin] / double($dbu) - $partition_halo)}]
  set x2 [expr {min($die_width, [$box xMax] / double($dbu) + $partition_halo)}]
  set y2 [expr {min($die_height, [$box yMax] / double($dbu) + $partition_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# POWER
source [file dirname [info script]]/power.tcl

# PINS
proc channel_span {channel margin} {
  upvar partition_width partition_width column_pitch column_pitch
  set x1 [expr {$channel * $column_pitch + $partition_width + $margin}]
  set x2 [expr {($channel + 1) * $column_pitch - $margin}]
  return [format "%.3f-%.3f" $x1 $x2]
}
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set pin_margin 0.3
set centre_channel [expr {$partition_columns / 2 - 1}]
# The BIST ports meet the BIST control at the centre of the spine, and are timed at the
# full clock rate, so they leave by the centre channel rather than the west edge.
set_io_pin_constraint -region top:[channel_span $centre_channel $pin_margin] \
  -pin_names [port_names {clk rst_n hit* mbist_*}]
set_io_pin_constraint -region bottom:[channel_span $centre_channel $pin_margin] \
  -pin_names [port_names {warp*}]
set_io_pin_constraint -region left:[format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  -pin_names [port_names {reg_* scan_en test_mode}]

# Chains 4i..4i+3 belong to partition i and leave by the nearest channel
# mouth that the centre ports leave free.
for {set partition 0} {$partition < 2 * $partition_columns} {incr partition} {
  set column [expr {$partition % $partition_columns}]
  set channel [expr {$column < $partition_columns / 2 ? 0 : $partition_columns - 2}]
  set edge [expr {$partition < $partition_columns ? "top" : "bottom"}]
  set chains {}
  for {set chain [expr {4 * $partition}]} {$chain < 4 * $partition + 4} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region $edge:[channel_span $channel $pin_margin] -pin_names $chains
}

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -min_distance 1 -min_distance_in_tracks

# OUTPUT
flow_check_macros
flow_write_stage floorplan
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um, partition %.3f x %.3f um" \
  $die_width $die_height $spine_height $channel_width $partition_width $partition_height]
