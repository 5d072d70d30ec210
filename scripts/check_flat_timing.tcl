# DESIGN
# Linked flat, with the partitions' cells named under their instances.
foreach lef $flat_lefs {
  read_lef $lef
}
foreach lib $flat_libs {
  read_liberty $lib
}
foreach netlist $flat_netlists {
  read_verilog $netlist
}
link_design $flat_top

# PARASITICS
foreach spef $flat_spefs {
  read_spef $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
cd $flat_root
source $flat_sdc

# The top's constraints name no SRAM, so the partition's derate on them is repeated here.
set sram_cells [get_lib_cells $flat_sram_cells]
if {[llength $sram_cells] == 0} {
  error "no SRAM cell matches $flat_sram_cells"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set results [open $flat_results w]

proc result {args} {
  puts $::results [join $args " "]
}

# ANNOTATION
# Drivers without loads (unused outputs of adders and latches) have no parasitics and
# need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set kind ""
set counts [dict create unannotated 0 partial 0]
set listed [dict create unannotated -1 partial -1]
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partial"}]
    dict set listed $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$kind eq ""} {
    error "cannot read the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects [sta::get_port_pin_error driver $name]]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    dict incr counts $kind
    if {[dict get $counts $kind] <= 5} {
      result ${kind}_example $name
    }
  }
}
foreach kind {unannotated partial} {
  result ${kind}_drivers [dict get $listed $kind]
  result ${kind}_loaded [dict get $counts $kind]
}

# SLACK
foreach {check side} {setup max hold min} {
  result ${check}_wns [worst_slack -$side]
  result ${check}_tns [total_negative_slack -$side]
  result ${check}_violations [sta::endpoint_violation_count $side]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $flat_paths.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flat_paths.hold.rpt

# CLOCK ARRIVAL
# The arrival of each clock's rising edge at every register, midway between early and
# late, as the constraints take the mean.
set arrivals [open $flat_paths.arrivals.tsv w]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found 0
  foreach {-> clock rise fall} [regexp -all -inline {\((\S+) \^\) r (\S+) f (\S+)} $text] {
    foreach edge [list $rise $fall] {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $edge -> early late]} {
        puts $arrivals "$clock\t$name\t[expr {($early + $late) / 2.0}]"
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    incr unclocked
    if {$unclocked <= 5} {
      result unclocked_example $name
    }
  }
}
close $arrivals
result unclocked_registers $unclocked

# CLOCK-PATH SLEW
# Only where a constraint file sets a clock-path limit. The timer does not apply that limit
# here, so the same value is set on the whole design and only violators on clock pins count.
if {$flat_clock_slew ne ""} {
  set_max_transition $flat_clock_slew [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000000
  set text [sta::redirect_string_end]
  set worst 0.0
  set over 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name - slew -]} {
      continue
    }
    if {[sta::is_clock [sta::get_port_pin_error pin $name]]} {
      incr over
      set worst [expr {max($worst, $slew)}]
    }
  }
  result clock_slew_over $over $worst
}

close $results
puts "FLAT TIMING DONE"
