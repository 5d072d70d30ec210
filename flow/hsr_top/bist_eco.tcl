set analysis_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/metal_change.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
set scenes [flow_read_modes $modes $analysis_corners]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# BIST START
# The BIST control takes a start when mbist_mode and mbist_start are high and it is not
# busy. It read the mode from the spine control's centre register, one sample older than
# the start, while the partitions judge the start against the sample taken with it. The
# control's mode input moves to the mbist_mode pin: each input of the control's own logic
# that reads that register moves to the pin's net, or to its inverse where the register's
# value reaches it inverted.
set mode_register [$block findInst {u_spine_control.mbist_mode$_SDFF_PP0_}]
set control_prefix u_mbist_control.
if {$mode_register eq "NULL"} {
  error "no mode register in the spine control"
}
set control_flops {}
foreach inst [$block getInsts] {
  if {[string match "${control_prefix}*" [$inst getName]] && [eco_is_register $inst]} {
    lappend control_flops $inst
  }
}
if {[llength $control_flops] == 0} {
  error "no register of the BIST control"
}
puts "BIST control: [llength $control_flops] registers"

# The pin's copy behind its port buffer, the register's next state
set port [$block findBTerm mbist_mode]
if {$port eq "NULL"} {
  error "no port mbist_mode"
}
set pin_nets [lrange [eco_buffered_nets [$port getNet]] 1 end]
if {[llength $pin_nets] == 0} {
  error "mbist_mode has no port buffer"
}

# Synthesis shares the register's next state, the pin and the run term, with other registers of
# the spine control as the register's value and the run term, in one AND2. A control input that
# reads that AND2 moves to the AND2 that forms the register's next state, which reads the pin.
set next_gate [eco_gate [[$mode_register findITerm D] getNet]]
if {$next_gate eq "NULL" || ![regexp {^AND2x} [[$next_gate getMaster] getName]]} {
  error "the mode register's next state is not an AND2 of the pin and the run term"
}
set run_source {}
foreach iterm [eco_inputs $next_gate] {
  lassign [eco_trace [$iterm getNet]] gate inversions
  if {$gate ne "NULL"} {
    set run_source [list $gate $inversions]
  }
}
if {$run_source eq {}} {
  error "the mode register's next state has no run term"
}
set next_net [eco_output $next_gate]

# Whether a gate is an AND2 of the register's value and the same run term
proc eco_is_mode_and_run {inst} {
  global mode_register run_source
  if {$inst eq "NULL" || ![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  set found {}
  foreach iterm [eco_inputs $inst] {
    lassign [eco_trace [$iterm getNet]] gate inversions
    if {$gate eq $mode_register && $inversions % 2 == 0} {
      lappend found mode
    } elseif {$gate eq [lindex $run_source 0] && $inversions % 2 == [lindex $run_source 1] % 2} {
      lappend found run
    }
  }
  return [expr {[lsort $found] eq {mode run}}]
}

# PINS TO MOVE
# Pins of buffers and inverters are passed over, so that the pins found are those where
# the value is used.
set own [eco_own_logic [eco_cone $control_flops] $control_flops]
set moves {}
dict for {name inst} $own {
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [eco_inputs $inst] {
    lassign [eco_trace [$iterm getNet]] gate inversions
    if {$gate eq $mode_register} {
      lappend moves $iterm [expr {$inversions % 2 ? "pin_inverse" : "pin"}]
    } elseif {[eco_is_mode_and_run $gate]} {
      if {$inversions % 2} {
        error "[$inst getName] reads the register's next state inverted"
      }
      lappend moves $iterm next
    }
  }
}
if {[llength $moves] == 0} {
  error "no input of the BIST control's own logic reads [$mode_register getName]"
}
puts "BIST control: [dict size $own] cells of its own, [expr {[llength $moves] / 2}] inputs to move"

# TIMING BEFORE
extract_parasitics -ext_model_file $extraction_rules -for_timing
set control_pins [metal_register_pins "${control_prefix}*"]
set slacks_before [metal_slacks $control_pins]

# START STATE
metal_record_start bist

# EDIT
# The pin's copy nearest the moved pins
lassign [eco_pins_centre [lmap {iterm target} $moves {set iterm}]] px py
set pin_net NULL
set best 1e30
foreach net $pin_nets {
  lassign [eco_centre [[eco_driver $net] getInst]] x y
  set distance [expr {hypot($x - $px, $y - $py)}]
  if {$distance < $best} {
    set best $distance
    set pin_net $net
  }
}
set report {}
lappend report [format "mode pin: net %s, driven %.1f um from the moved pins' centre at %.2f %.2f" \
  [$pin_net getName] $best $px $py]
lappend report [format "register's next state: net %s of %s" [$next_net getName] [$next_gate getName]]

set inverse NULL
foreach {iterm target} $moves {
  switch $target {
    pin { set net $pin_net }
    next { set net $next_net }
    pin_inverse {
      if {$inverse eq "NULL"} {
        set inverter [eco_take_spare inv $px $py]
        set inverse [odb::dbNet_create $block mbist_mode_inverse]
        eco_wire_driver $inverter $pin_net $inverse
        lassign [eco_centre $inverter] ix iy
        lappend report [format "  inverse from %s (INV) at %.2f %.2f" [$inverter getName] $ix $iy]
      }
      set net $inverse
    }
  }
  lappend report [format "  %s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}
puts [join $report \n]

# The control's logic, back to registers and ports, must no longer read the register.
dict for {name inst} [eco_cone $control_flops] {
  foreach iterm [eco_inputs $inst] {
    set driver [eco_driver [$iterm getNet]]
    if {$driver ne "NULL" && [$driver getInst] eq $mode_register} {
      error "[$inst getName] of the BIST control's logic still reads [$mode_register getName]"
    }
  }
}

set changed [metal_release_changed bist]
set file [open $build/bist_timing_before.txt w]
puts $file [format "control %.1f %.1f %s*" {*}$slacks_before $control_prefix]
close $file
set file [open $reports/bist_eco_changes.rpt w]
puts $file [join $report \n]
puts $file "nets routed again: [llength $changed]"
puts $file [join $changed \n]
close $file
write_db $build/edited.odb
write_def $build/edited.def
