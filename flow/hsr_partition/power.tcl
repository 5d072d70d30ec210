# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. The M5 and M6 straps run over the SRAMs too,
# which block M1 to M4 only.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro: the M5 straps above
# drop onto them. The bars are 0.096 um tall, four times M4's width, which rule
# M4.W.3 forbids, and a generated via fills the whole crossing with such a pad. The
# kit's VIA45, one row of cuts at each crossing, keeps its M4 pad 0.024 um tall.
define_pdn_grid -name sram -macro -cells [list $bucket_master $staging_master] \
  -orient {R0 MX MY R180} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias {VIA45} -max_rows 1 -max_columns 1

pdngen

# SUPPLY PIN SEGMENTS
# Each M6 strap's pin is split into pieces one M5 strap pitch long. The top's drop
# analysis draws a block's current at the centre of each pin shape, so a pin of one
# shape a strap would feed the whole partition through a few points, where in the
# layout the current enters along every strap.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set segment [expr {round($strap_pitch * $dbu)}]
foreach name {VDD VSS} {
  set port [[ord::get_db_block] findBTerm $name]
  set shapes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set pieces [expr {max(1, ($x2 - $x1) / $segment)}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set left [expr {$x1 + $piece * ($x2 - $x1) / $pieces}]
      set right [expr {$x1 + ($piece + 1) * ($x2 - $x1) / $pieces}]
      set part [odb::dbBPin_create $port]
      odb::dbBox_create $part $layer $left $y1 $right $y2
      $part setPlacementStatus FIRM
    }
  }
}
