# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# CORE GRID
# M9 pairs run under every bump column and at quarter pitches between them. Both
# nets pass under each 16 um pad because the bumps alternate along a column. M8
# and M9 are at the kit's 2 um width limit on M8, and M6 straps come every 6.48 um,
# since the drop at the clock root in the centre channel and at the partitions'
# pins set the grid (see the plan, section Layers, power and IR).
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 4.0}]
set m9_half_pair [expr {$m9_width + $m9_spacing / 2.0}]
set m9_offset [expr {fmod($bump_x0, $m9_pitch) - $m9_half_pair}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 3.24
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP SOURCES
proc m9_centres {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      lappend centres [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($x2 - $x1) / double($dbu)}]]
    }
  }
  return [lsort -unique $centres]
}

set straps(VDD) [m9_centres VDD]
set straps(VSS) [m9_centres VSS]
foreach net {VDD VSS} {
  set sources($net) {}
}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap centre width
      if {abs($centre - $x) + $width / 2.0 <= $bump_size / 2.0} {
        foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        }
        incr found
      }
    }
    if {$found == 0} {
      error "bump at ($x, $y) has no $net strap on M9 under its pad"
    }
  }
}
set stream [open $build/bumps.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[\n  [join $sources($net) ",\n  "]\n\]"
}
close $stream
puts [format "bumps: %d x %d at %.1f um, first at (%.3f, %.3f)" $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]
