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
# The partition stands in for the macros of the kit at this level.
set partition_master hsr_partition
set ::env(MACRO_LEFS) $::env(PARTITION_LEF)
set ::env(MACRO_LIBS) $::env(PARTITION_LIB)
flow_read_kit SS
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# OUTLINE
set site asap7sc7p5t
set row_height 0.27
set partition_columns 4
set channel_max 12.0
# The spine carries about 640 horizontal wires a half, which at 80% need 800
# tracks. Over 141 rows (38.07 um) M6 gives about 570 tracks beside its strap pairs
# and M4 gives 793, so the buses take under a third of M4 and leave the rest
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
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

# PLACEMENT
set place_density 0.6

# BUMPS
set bump_pitch 50.0
set bump_size 16.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
