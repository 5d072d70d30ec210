source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design $design
flow_read_sdc $::env(FUNC_SDC)

# OUTLINE AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# MACROS
# No macro turns by 90 degrees. Every fakeram has its pins on its west edge, so MY
# turns them east. The bucket SRAMs stand at the two ends, the staging SRAMs hang
# from the north edge on both sides of the merge logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro pins lie on a 0.288 um pitch from 0.06 um, so an origin on a multiple of 0.048 um
# puts each of them on an M4 track.
proc below_on_grid {top height} {
  return [expr {floor(($top - $height) / 0.048) * 0.048}]
}

set buckets [macros_of $bucket_master]
set stagings [macros_of $staging_master]
if {[llength $buckets] != 2 || [llength $stagings] != 2} {
  error "expected two $bucket_master and two $staging_master, found $buckets and $stagings"
}
set bucket_master_db [[ord::get_db] findMaster $bucket_master]
set bucket_width [expr {double([$bucket_master_db getWidth]) / $dbu}]
set bucket_height [expr {double([$bucket_master_db getHeight]) / $dbu}]
set staging_master_db [[ord::get_db] findMaster $staging_master]
set staging_width [expr {double([$staging_master_db getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master_db getHeight]) / $dbu}]

set bucket_y [below_on_grid $core_top $bucket_height]
place_macro -macro_name [lindex $buckets 0] -orientation MY -exact \
  -location [list $core_left $bucket_y]
place_macro -macro_name [lindex $buckets 1] -orientation R0 -exact \
  -location [list [expr {$core_right - $bucket_width}] $bucket_y]

set staging_y [below_on_grid $core_top $staging_height]
set west_x [expr {round(($centre - $staging_gap / 2 - $staging_width) / 0.054) * 0.054}]
set east_x [expr {round(($centre + $staging_gap / 2) / 0.054) * 0.054}]
place_macro -macro_name [lindex $stagings 0] -orientation MY -exact -location [list $west_x $staging_y]
place_macro -macro_name [lindex $stagings 1] -orientation R0 -exact -location [list $east_x $staging_y]

foreach name [concat $buckets $stagings] {
  [$block findInst $name] setPlacementStatus FIRM
}
puts "macros checked: [flow_check_macros]"

# PINS
# Every pin is on the south edge, which faces the spine, on M5 tracks that keep clear of
# the M5 supply straps. Groups run west to east in the order below, clk at the centre.
set pin_pitch 0.336
set group_gap 2.4
set west_groups {
  {config_flush config_timeout*}
  {ingress0_valid ingress0_data*}
  {ingress1_valid ingress1_data*}
  {ingress2_valid ingress2_data*}
  {ingress3_valid ingress3_data*}
  {ingress_credit*}
}
set east_groups {
  {egress_pull egress_pull_port}
  {egress_avail egress_avail_last}
  {egress_beat_valid egress_beat_port egress_beat_last egress_beat_mask*}
  {egress_beat_key*}
  {egress_beat_data*}
  {rst_n reset_done}
  {mbist_mode mbist_start mbist_done mbist_fail}
  {scan_en test_mode scan_in* scan_out*}
}

proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {[llength $bits] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc pin_track {x direction} {
  global strap_offset strap_pitch strap_keepout
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  while {1} {
    set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_keepout && $phase < $strap_pitch - $strap_keepout} {
      return $x
    }
    set x [expr {$x + $direction * 0.048}]
  }
}

proc place_south_pin {name x} {
  global pin_layer
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.1] -pin_size {0.024 0.2}
}

set clk_x [pin_track $centre 1]
place_south_pin clk $clk_x

set placed {clk}
set x [expr {$clk_x - $group_gap}]
foreach group [lreverse $west_groups] {
  foreach name [lreverse [pins_of $group]] {
    set x [pin_track $x -1]
    place_south_pin $name $x
    lappend placed $name
    set x [expr {$x - $pin_pitch}]
  }
  set x [expr {$x - $group_gap}]
}
set west_end $x
set x [expr {$clk_x + $group_gap}]
foreach group $east_groups {
  foreach name [pins_of $group] {
    set x [pin_track $x 1]
    place_south_pin $name $x
    lappend placed $name
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $group_gap}]
}
puts [format "pins: %d from x %.2f to %.2f" [llength $placed] $west_end $x]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[lsort -unique $placed] ne $ports || [llength $placed] != [llength $ports]} {
  error "pin groups do not cover every port exactly once"
}
if {$west_end < $core_left + $bucket_width + $macro_halo_x ||
    $x > $core_right - $bucket_width - $macro_halo_x} {
  error "pins reach under the bucket SRAMs"
}

# The netlist as synthesized, before taps and scan flops
flow_report_cells $reports/synth_cells_by_kind.rpt

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SCAN FLOPS
# The constraints are checked on the netlist as synthesized, since SI stays open until
# the chains are stitched after global placement.
flow_check_constraints $reports/floorplan_constraints.rpt
puts "scan flops: [scan_swap_flops scan_en {u_reset_stage.*}]"

# POWER
source [file dirname [info script]]/power.tcl
flow_check_supply $reports/floorplan_supply.rpt

flow_write_stage floorplan
