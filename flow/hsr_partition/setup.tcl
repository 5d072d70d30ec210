set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/scan.tcl

set design hsr_partition
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Results repeat exactly only at a fixed thread count.
set_thread_count $::env(FLOW_THREADS)

# OUTLINE
# 5122 sites of 0.054 um by 346 rows of 0.27 um, core inset by 10 sites and 2 rows
set site asap7sc7p5t
set die_area {0 0 276.588 93.42}
set core_area {0.54 0.54 276.048 92.88}

# MACROS
set bucket_master fakeram_256x128
set staging_master fakeram7_64x256
set macro_halo_x 2.16               ;# pin side needs room for access and hold buffers
set macro_halo_y 1.08
set staging_gap 50.0                ;# merge logic and the SRAMs' pins between the staging SRAMs

# CELLS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set clock_root BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30               ;# ps
set clock_max_slew 65               ;# ps at the slow corner, under 60 at the typical one
set clock_gate_group 32             ;# registers a gate drives at most
set clock_gate_sizes {{16 ICGx4_ASAP7_75t_L} {32 ICGx8DC_ASAP7_75t_L}}
set clock_leaf_buffer BUFx12f_ASAP7_75t_L  ;# about the delay of an ICGx8DC at 32 registers
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

# POWER
# M5 straps in VDD and VSS pairs, M6 straps across them as the pins for the top. At a
# 10.8 um pitch of 0.12 um straps the drop reached 0.62% at a bucket SRAM and 0.61% at a
# clock buffer; straps of 0.216 um every 5.4 um halve the length of every M2 rail run.
set strap_offset 2.7
set strap_pitch 5.4
set strap_keepout 0.6               ;# signal pins stay this far from a strap pair
set m6_offset 2.7
set m6_pitch 10.8

# SPARES
# Clusters of about 1% of the cells, within reach of every register and gathered
# beside the directory, page reader and merge.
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
set spare_dense {u_directory u_page_reader u_sort_merge.u_merge}
set spare_dense_weight 3.0

# REPAIR
# Routing and extraction moved fast-corner hold by up to 6 ps after the tree, so hold is
# repaired with this margin (ps).
set hold_margin 10

# ROUTING
set signal_layers M2-M6               ;# M1 holds the cell pins and rails; router patches on M1 broke V0 widths
set clock_layers M5-M6              ;# trunks of the tree
set pin_layer M5

# Placement runs at the slow corner and the timing views name their own. From the clock
# tree on, a stage sets analysis_corners before it sources this file, and hold is
# repaired at the fast corner too.
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
} else {
  set corner SS
}
if {[info exists analysis_corners]} {
  flow_read_corners $analysis_corners
  set modes [list func $::env(FUNC_SDC) scan_shift $::env(SCAN_SHIFT_SDC)]
} else {
  flow_read_kit $corner
}
