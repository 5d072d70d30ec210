set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNTER CLEAR
# A write to HIT_COUNT or WARP_COUNT clears that counter. Each counter's next state is
# gated by the register block's reset term, so one AOI21 a counter replaces that term by
# reset or (write strobe and address decode). The write strobe, the two address decodes
# and the reset term are nets of the base netlist, found from the registers that they
# come from. No cell is added, moved or resized: only spares are wired in.
set counters {
  hit u_register_block.hit_count 4
  warp u_register_block.warp_count 5
}
source [file dirname [info script]]/metal_change.tcl


# An AND gate whose inputs come straight from the given registers, each high when the
# register holds the given value. Returns its output net.
proc eco_find_and {wanted} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^AND[0-9]x} $master]} {
      continue
    }
    set inputs [eco_inputs $inst]
    if {[llength $inputs] != [dict size $wanted]} {
      continue
    }
    set seen {}
    foreach iterm $inputs {
      set source [eco_source_register [$iterm getNet]]
      if {$source eq {}} {
        break
      }
      lassign $source register inversions
      # Q high reads 1 through an even count of inversions
      dict set seen $register [expr {$inversions % 2 == 0 ? 1 : 0}]
    }
    if {[dict size $seen] != [dict size $wanted]} {
      continue
    }
    set match 1
    dict for {register value} $wanted {
      if {![dict exists $seen $register] || [dict get $seen $register] != $value} {
        set match 0
      }
    }
    if {$match} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] gates decode [dict keys $wanted] as $wanted"
  }
  return [eco_output [lindex $found 0]]
}

# SIGNALS OF THE BASE NETLIST
# The write strobe is access and write: the synchronized request, no acknowledge yet, and
# req_write. Each decode is an AND of the four address bits.
set register_block u_register_block
set strobe [eco_find_and [dict create \
  $register_block.u_req_sync.sync_stage2\$_SDFF_PP0_ 1 \
  $register_block.ack_level\$_SDFFE_PP0P_ 0 \
  $register_block.req_write\$_DFFE_PP_ 1]]
puts "write strobe: [$strobe getName]"
set decodes {}
foreach {name prefix address} $counters {
  set wanted {}
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set wanted [format {%s.req_addr\[%d\]$_DFFE_PP_} $register_block $bit] [expr {($address >> $bit) & 1}]
  }
  dict set decodes $name [eco_find_and $wanted]
  puts "decode of address $address: [[dict get $decodes $name] getName]"
}

# RESET TERM
# Synthesis gates each bit's next state with the register block's reset in either
# polarity: a run net, high out of reset, or a reset net, high in reset, each buffered
# into a tree. Both are found as the nets that enter the counter's own logic from outside
# it. The counter's own logic is its next-state cone less every cell that also feeds
# something else, so a moved pin changes nothing but the counter.
proc eco_counter_flops {prefix} {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set inst [[ord::get_db_block] findInst "$prefix\[$bit\]\$_SDFF_PP0_"]
    if {$inst eq "NULL"} {
      error "no register $prefix\[$bit\]"
    }
    lappend flops $inst
  }
  return $flops
}
# tree is built from are evaluated.
proc eco_value {net} {
  foreach bterm [$net getBTerms] {
    switch [$bterm getName] {
      test_mode { return 0 }
      rst_n { return 1 }
    }
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver to evaluate"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[eco_is_register $inst]} {
    if {![string match "u_reset_sync.sync_stage2*" [$inst getName]]} {
      error "the reset term comes from register [$inst getName]"
    }
    return [expr {[[$driver getMTerm] getName] eq "QN" ? 0 : 1}]
  }
  set values [lmap iterm [eco_inputs $inst] {eco_value [$iterm getNet]}]
  switch -regexp -matchvar kind $master {
    {^(BUF|HB)} { return [lindex $values 0] }
    {^INV} { return [expr {1 - [lindex $values 0]}] }
    {^AND[0-9]} { return [expr {[lsearch $values 0] < 0 ? 1 : 0}] }
    {^OR[0-9]} { return [expr {[lsearch $values 1] < 0 ? 0 : 1}] }
    {^NAND[0-9]} { return [expr {[lsearch $values 0] < 0 ? 0 : 1}] }
    {^NOR[0-9]} { return [expr {[lsearch $values 1] < 0 ? 1 : 0}] }
  }
  error "cannot evaluate $master [$inst getName] in the reset term"
}

set cones {}
set roots {}
foreach {name prefix address} $counters {
  set flops [eco_counter_flops $prefix]
  set own [eco_own_logic [eco_cone $flops] $flops]
  set entering {}
  dict for {cell inst} $own {
    foreach iterm [eco_inputs $inst] {
      set net [$iterm getNet]
      set gate [eco_gate $net]
      if {$gate eq "NULL" || [eco_is_register $gate] || [dict exists $own [$gate getName]]} {
        continue
      }
      # data: the counter's own bits and the event registers, through inverters
      set source [eco_source_register $net]
      if {$source ne {} && ![string match "u_reset_sync.sync_stage2*" [lindex $source 0]]} {
        continue
      }
      dict lappend entering [$gate getName] $iterm
    }
  }
  dict for {gate iterms} $entering {
    dict set roots $gate 1
  }
  dict set cones $name [list $flops $own $entering]
  puts "$name counter: [dict size $own] cells of its own, logic entering from [join [dict keys $entering] {, }]"
}
# Each entering net is classed by its value out of reset: run (1) or reset (0).
set run_roots {}
set reset_roots {}
dict for {gate value} $roots {
  set inst [$block findInst $gate]
  if {[eco_value [eco_output $inst]] == 1} {
    lappend run_roots $gate
  } else {
    lappend reset_roots $gate
  }
}
if {[llength $reset_roots] == 0} {
  error "no reset term in reset polarity enters the counters"
}
set reset_net [eco_output [$block findInst [lindex [lsort $reset_roots] 0]]]
puts "run term from [join $run_roots {, }]; reset term from [join $reset_roots {, }]"

# PINS TO MOVE
# Run pins move to the counter's new run net, reset pins to its inverse.
set moves {}
foreach {name prefix address} $counters {
  lassign [dict get $cones $name] flops own entering
  set run_pins {}
  set reset_pins {}
  dict for {gate iterms} $entering {
    foreach iterm $iterms {
      if {$gate in $run_roots} {
        lappend run_pins $iterm
      } else {
        lappend reset_pins $iterm
      }
    }
  }
  dict set moves $name [list $run_pins $reset_pins]
  puts "$name counter: [llength $run_pins] run pins, [llength $reset_pins] reset pins"
}

# TIMING BEFORE
extract_parasitics -ext_model_file $extraction_rules -for_timing
set slacks_before {}
dict for {name cone} $cones {
  dict set slacks_before $name [metal_slacks [get_pins [lmap flop [lindex $cone 0] {string cat [$flop getName] /D}]]]
}

# Groups of pins along x, each no wider than span and no larger than size
proc eco_groups {iterms span size} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {list [lindex [eco_centre [$iterm getInst]] 0] $iterm}]]
  set groups {}
  set group {}
  set first 0.0
  foreach entry $sorted {
    lassign $entry x iterm
    if {[llength $group] > 0 && ($x - $first > $span || [llength $group] >= $size)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set first $x
    }
    lappend group $iterm
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# START STATE
metal_record_start counter

# EDIT
# AOI21: run and not (strobe and decode) = not (strobe and decode, or reset). It sits by
# the decode, which comes from the register port's address: the crossing into clk is
# bounded at one period and the address already carries the hold buffers of scan shift.
# A trunk buffer beside it drives one driver for each group of pins: a buffer, or an XOR2
# with B tied, for run pins, and an inverter, or a NOR2 with B tied, for reset pins.
set group_span 20.0                 ;# um
set group_size 10
set report {}
foreach {name prefix address} $counters {
  lassign [dict get $cones $name] flops
  lassign [dict get $moves $name] run_pins reset_pins
  lassign [eco_flops_centre $flops] cx cy
  set decode [dict get $decodes $name]
  lassign [eco_centre [[eco_driver $decode] getInst]] decode_x decode_y
  set gate [eco_take_spare aoi21 $decode_x $decode_y]
  lassign [eco_centre $gate] gx gy
  eco_free_spare $gate
  set run [odb::dbNet_create $block ${prefix}_run]
  [$gate findITerm A1] connect $strobe
  [$gate findITerm A2] connect $decode
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $run
  lappend report [format "%s counter: %s (AOI21) at %.2f %.2f, %.1f um from the decode, %.1f um from the bits' centre" \
    $name [$gate getName] $gx $gy [expr {hypot($gx - $decode_x, $gy - $decode_y)}] [expr {hypot($gx - $cx, $gy - $cy)}]]

  set groups {}
  foreach group [eco_groups $run_pins $group_span $group_size] {
    lappend groups {buf4 buf2 xor2} $group run
  }
  foreach group [eco_groups $reset_pins $group_span $group_size] {
    lappend groups {inv nor2} $group reset
  }
  set trunk $run
  if {[llength $groups] > 3} {
    set buffer [eco_take_spare {buf4 buf2} $gx $gy]
    set trunk [odb::dbNet_create $block ${prefix}_run_trunk]
    eco_wire_driver $buffer $run $trunk
    lassign [eco_centre $buffer] bx by
    lappend report [format "  trunk %s at %.2f %.2f, %.1f um from the AOI21" [$buffer getName] $bx $by \
      [expr {hypot($bx - $gx, $by - $gy)}]]
  }
  set index 0
  foreach {kinds pins polarity} $groups {
    lassign [eco_pins_centre $pins] px py
    set driver [eco_take_spare $kinds $px $py]
    set net [odb::dbNet_create $block ${prefix}_${polarity}_$index]
    eco_wire_driver $driver $trunk $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [eco_centre $driver] dx dy
    lappend report [format "  %s at %.2f %.2f drives %d %s pins about %.2f %.2f, %.1f um away" \
      [$driver getName] $dx $dy [llength $pins] $polarity $px $py [expr {hypot($dx - $px, $dy - $py)}]]
    incr index
  }
}
puts [join $report \n]

set changed [metal_release_changed counter]
set file [open $build/counter_timing_before.txt w]
dict for {name slacks} $slacks_before {
  puts $file [format "%s %.1f %.1f u_register_block.%s_count*" $name {*}$slacks $name]
}
close $file
set file [open $reports/counter_eco_changes.rpt w]
puts $file [join $report \n]
puts $file "nets routed again: [llength $changed]"
puts $file [join $changed \n]
close $file
write_db $build/edited.odb
write_def $build/edited.def
