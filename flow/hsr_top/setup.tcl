set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/flow.tcl

set design hsr_top
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set constraints_dir constraints/hsr_top

# Results repeat exactly only at a fixed thread count.
set_thread_count $::env(FLOW_THREADS)

# KIT
# The partition stands in for the macros of the kit at this level. Its timing view of
# each corner joins that corner's cell libraries, so that every scene reads its own.
set partition_master hsr_partition
set ::env(MACRO_LEFS) $::env(PARTITION_LEF)
set ::env(MACRO_LIBS) {}
set corner_libs {}
dict for {corner libs} $::env(CORNER_LIBS) {
  dict set corner_libs $corner [concat $libs [dict get $::env(PARTITION_LIBS) $corner]]
}
set ::env(CORNER_LIBS) $corner_libs

# The timer warns once, at the first timing after the mode's case analysis, that the
# tied scan_en and test_mode pins of the partitions may switch gates inside the model
# together (STA-3793). The views hold the arcs of every mode and the case analysis picks
# them, so the note is silenced. Stages that time while the constraints are read would
# otherwise stop on it.
suppress_message STA 3793

# Placement runs at the slow corner. From the clock tree on, a stage sets
# analysis_corners before it sources this file, and hold is repaired at the fast
# corner too.
if {[info exists analysis_corners]} {
  flow_read_corners $analysis_corners
  set modes [list func $constraints_dir/func.sdc scan_shift $constraints_dir/scan_shift.sdc \
    mbist $constraints_dir/mbist.sdc]
} elseif {[info exists ::env(FLOW_CORNER)]} {
  flow_read_kit $::env(FLOW_CORNER)
} else {
  flow_read_kit SS
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TOOL SETTINGS
# What only the tool's own commands can set stands in the tool layer, which names its
# file in FLOW_TOOL_SETTINGS. Without that file the stages keep the tool's defaults.
proc flow_tool_repair_settings {} {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

# OUTLINE
set site asap7sc7p5t
set row_height 0.27
set partition_columns 4
set channel_max 12.0
# The spine carries about 640 horizontal wires a half, which at 80% need 800
# tracks. Over 141 rows (38.07 um) M6 gives about 525 tracks beside its strap pairs
# and M4 gives 793, so the buses take under half of M4 and leave the rest
# to the spine's own logic.
set spine_rows 141
set partition_halo 1.08
set north_orientation R0
set south_orientation MX

# CONSTRAINTS
set asynchronous_inputs {rst_n reg_rst_n}

# CELLS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

# SPARES
# As in the partition, along the spine and gathered beside the register block, flush
# control, spine control and warp arbiter.
set spare_mix {
  inv INVx2_ASAP7_75t_R 3
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 3
  aoi21 AOI21x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 2
  buf4 BUFx4_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_ties 3                    ;# tie cells a cluster, about 16 inputs each
set spare_share 0.01                ;# of the logic cells
set spare_reach 36.0                ;# um, 40 less what legalization may move a cluster
set spare_dense {u_register_block u_flush_control u_spine_control u_warp_arbiter}
set spare_dense_weight 3.0
# These units hold a few hundred of the top's 8,600 registers, so weighting alone left the
# register block with one cluster 20 um from its counters' centre. Each also gets a cluster
# at the centre of its registers unless one is already that close.
set spare_anchor_reach 10.0         ;# um

# PLACEMENT
set place_density 0.6

# CLOCK TREE
set clock_root BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30               ;# ps, top registers against the partitions' own arrival
set clock_max_slew 65               ;# ps at the slow corner, under 60 at the typical one
set register_clock_buffer BUFx4_ASAP7_75t_R
set register_clock_step 30          ;# ps, reg_clk may end this far before clk

# BUMPS
set bump_pitch 50.0
set bump_size 16.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK ACROSS THE HIERARCHY
# The registers inside a partition are seen through its view: the arrival at its clk pin
# plus the view's shortest and longest clock tree path at that pin's slew. Arrivals are
# taken midway between early and late, as the constraints take the mean.
proc top_tree_paths {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set paths {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$lib: no ${kind}_clock_tree_path on clk"
    }
    set head [string first "lu_table_template($template)" $text]
    if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"\)} $text -> index]} {
      error "$lib: no template $template"
    }
    dict set paths $kind [list [split $index ,] [split $values ,]]
  }
  return $paths
}

proc top_interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc top_pin_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> early late]} {
    error "cannot read \"$command\": $text"
  }
  return [list $early $late]
}

proc top_report_hierarchy {corners report} {
  set sinks [::clock_arrival::sinks clk]
  set out [open $report w]
  set summary {}
  foreach corner $corners {
    set paths [top_tree_paths [dict get $::env(PARTITION_LIBS) $corner]]
    set top [dict values [dict get $sinks $corner]]
    set top_min [tcl::mathfunc::min {*}$top]
    set top_max [tcl::mathfunc::max {*}$top]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set low $top_min
    set high $top_max
    set partition_means {}
    puts $out [format "%s: top registers %d, %.1f to %.1f ps, mean %.1f ps" $corner [llength $top] \
      $top_min $top_max $top_mean]
    foreach pin [lsort [get_pins -of_objects [get_cells -filter "ref_name == hsr_partition"] -filter "name == clk"]] {
      set name [get_full_name $pin]
      lassign [top_pin_figure [list report_arrival -scene $corner -digits 3 $name] \
        {\(clk \^\) r ([0-9.]+):([0-9.]+)}] early late
      lassign [top_pin_figure [list report_slews -scenes $corner $name] {\^ ([0-9.]+):([0-9.]+)}] slew_early slew_late
      set arrival [expr {($early + $late) / 2.0}]
      set first [expr {$arrival + [top_interpolate [dict get $paths min] $slew_late]}]
      set last [expr {$arrival + [top_interpolate [dict get $paths max] $slew_late]}]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
      lappend partition_means [expr {($first + $last) / 2.0}]
      puts $out [format "  %-20s pin %6.1f ps, slew %5.1f ps, registers %6.1f to %6.1f ps" $name $arrival \
        $slew_late $first $last]
    }
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
    set line [format "%s: top registers mean %.1f ps, partition registers mean %.1f ps, offset %+.1f ps, skew across the hierarchy %.1f ps (%.1f to %.1f)" \
      $corner $top_mean $partition_mean [expr {$top_mean - $partition_mean}] [expr {$high - $low}] $low $high]
    puts $out $line
    lappend summary $line
  }
  close $out
  puts [join $summary \n]
}
