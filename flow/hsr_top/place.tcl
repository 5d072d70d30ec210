source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb
flow_read_sdc $constraints_dir/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Each plain flop becomes its scan twin under the same name and nets. The reset
# synchronizers keep their asynchronous flops, which have no scan twin, and stay
# off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $plain]_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops, [llength $unscanned] left off the chains: $unscanned"
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCHING
# Chain k = 4i + j runs from scan_in[k] through chain j of partition i, then
# through its share of the top flops, to scan_out[k]. The partition's weak scan
# output thus drives a nearby flop, and a flop near the port drives the port.
# Flops are shared out evenly by row half, partition column and x. The clk
# flops follow the partition; the reg_clk flops close the chain as one segment
# behind a lock-up latch.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $net]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[[$driver getInst] findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour walk from a start point; a chain of about 200 flops makes
# the quadratic cost small.
proc walk {items start} {
  set order {}
  lassign $start x y
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign [lindex $item 1] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign [lindex $item 1] x y
    set items [lreplace $items $best $best]
  }
  return $order
}

proc split_even {items parts} {
  set total [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

# A port that synthesis tied off may share its net with other ports, or have
# none. It gets a net of its own, and a tie cell left without loads is removed.
proc own_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && [llength [$old getBTerms]] == 1} {
    return $old
  }
  $bterm disconnect
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $bterm connect $net
  if {$old ne "NULL"} {
    drop_if_unused $old
  }
  return $net
}

proc drop_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [clock_root [$inst findITerm CLK]] root clock_net
    if {$root ni {clk reg_clk}} {
      error "scan flop [$inst getName] is clocked from $root"
    }
    lappend flops [list $inst [centre $inst] $root]
  }
}
set chains_per_partition 4
set halves [split_even [lsort -integer -decreasing -index {1 1} $flops] 2]
set buffer_master [$db findMaster $scan_buffer]
set lockups 0
set lengths {}
for {set half 0} {$half < 2} {incr half} {
  set columns [split_even [lsort -integer -index {1 0} [lindex $halves $half]] $partition_columns]
  for {set column 0} {$column < $partition_columns} {incr column} {
    set partition_number [expr {$half * $partition_columns + $column}]
    set partition [$block findInst u_partition_$partition_number]

    # partition chains in the x order of their scan outputs
    set entries {}
    for {set j 0} {$j < $chains_per_partition} {incr j} {
      lappend entries [list $j [lindex [pin_centre [$partition findITerm "scan_out\[$j\]"]] 0]]
    }
    set entries [lsort -integer -index 1 $entries]
    set shares [split_even [lsort -integer -index {1 0} [lindex $columns $column]] $chains_per_partition]

    for {set n 0} {$n < $chains_per_partition} {incr n} {
      set j [lindex $entries $n 0]
      set chain [expr {$chains_per_partition * $partition_number + $j}]
      set scan_in_net [own_port_net "scan_in\[$chain\]"]
      set scan_out_net [own_port_net "scan_out\[$chain\]"]
      set partition_in [$partition findITerm "scan_in\[$j\]"]
      set partition_out [$partition findITerm "scan_out\[$j\]"]

      # order
      set core_side {}
      set register_side {}
      foreach flop [lindex $shares $n] {
        if {[lindex $flop 2] eq "reg_clk"} {
          lappend register_side $flop
        } else {
          lappend core_side $flop
        }
      }
      set order [walk $core_side [pin_centre $partition_out]]
      set tail [lreverse [walk $register_side [pin_centre [$block findBTerm "scan_out\[$chain\]"]]]]
      set elements {}
      foreach flop [concat $order $tail] {
        lappend elements [list [lindex $flop 0] [lindex $flop 2]]
      }

      # a synchronizer's first stage never ends a segment
      for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index] inst root
        set next_root [lindex $elements [expr {$index + 1}] 1]
        if {$next_root ne $root && [string match *sync_stage1* [$inst getName]]} {
          set elements [lreplace $elements [expr {$index - 1}] $index \
            [lindex $elements $index] [lindex $elements [expr {$index - 1}]]]
        }
      }

      # connect
      foreach iterm [list $partition_in $partition_out] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL"} {
          drop_if_unused $net
        }
      }
      free_net $scan_out_net
      $partition_in connect $scan_in_net
      set previous [odb::dbNet_create $block scan_partition_out_$chain]
      $partition_out connect $previous
      set previous_root clk
      set previous_clock [[$partition findITerm clk] getNet]
      set previous_inst $partition
      foreach element $elements {
        lassign $element inst root
        if {$root ne $previous_root} {
          set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
          [$latch findITerm CLK] connect $previous_clock
          [$latch findITerm D] connect $previous
          set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
          [$latch findITerm Q] connect $previous
          $latch setLocation {*}[$inst getLocation]
          $latch setPlacementStatus PLACED
          incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]__scan_q]
          [$inst findITerm QN] connect $previous
        }
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_inst $inst
      }

      # QN also drives functional loads, so a buffer drives the port.
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $scan_out_net
      $buffer setLocation {*}[$previous_inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend lengths [llength $elements]
    }
  }
}
puts "scan chains: [llength $lengths], top flops per chain [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $lockups lock-up latches"
global_connect

# REPAIR AND LEGALIZE
puts "port buffers added by hand: [flow_buffer_ports $port_buffer]"
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/place_taps.rpt
flow_check_supply $reports/place_supply.rpt

# CONSTRAINT CHECK
# As flow_check_constraints, except that the asynchronous reset pins may lack an
# input delay: the constraints bound them with set_max_delay from the pin.
tee -quiet -file $reports/place_constraints.rpt {check_setup -verbose}
set problems {}
set listing ""
foreach line [split [exec cat $reports/place_constraints.rpt] "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set listing inputs
  } elseif {[regexp {^Warning} $line]} {
    set listing ""
    lappend problems $line
  } elseif {$listing eq "inputs" && [regexp {^\s+(\S+)$} $line -> port]} {
    if {$port ni $asynchronous_inputs} {
      lappend problems "input $port has no input delay"
    }
  } else {
    set listing ""
  }
}
if {[llength $problems] > 0} {
  error "constraint check: [join $problems {; }]"
}

# SPARES
# After stitching and the constraint check, so that the chains and the check see the
# logic alone.
source $flow_dir/lib/spares.tcl
lassign [spares_insert $spare_mix $spare_tie $spare_ties \
  [get_full_name [get_nets -of_objects [get_ports clk]]] $spare_share $spare_reach $spare_dense $spare_dense_weight \
  $spare_dense $spare_anchor_reach] \
  clusters spares logic largest
puts [format "spares: %d clusters, %d cells beside %d logic cells, every register within %.1f um" \
  $clusters $spares $logic $largest]
global_connect
detailed_placement
check_placement -verbose
flow_check_taps $tap_master 30.0 $reports/place_taps.rpt
flow_check_supply $reports/place_supply.rpt
flow_write_stage placed

# TIMING
estimate_parasitics -placement
flow_report_timing func $reports/place_func
set_mode mbist
flow_read_sdc $constraints_dir/mbist.sdc mbist
estimate_parasitics -placement
flow_report_timing mbist $reports/place_mbist
flow_report_cells $reports/place_cells.rpt
