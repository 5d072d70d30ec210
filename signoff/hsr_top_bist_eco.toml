include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_bumps.toml"]

# The BIST start change (flow/hsr_top/bist_eco.tcl): the counter clear change's top with the
# BIST control's mode input moved to the mbist_mode pin by metal and vias alone. Its design
# file names the RTL, bench and model with both changes' patches, and equivalence is with that
# RTL resynthesized. The rest follows hsr_top_counter_eco.toml.
design = "designs/hsr_top_bist_eco.json"

[vars]
eco = "build/hsr_top_bist_eco"
partition_eco = "build/hsr_partition_eco"

[files]
synth = "$eco/synth.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hsr_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hsr_top/mbist.sdc"]

[[macro]]
name = "hsr_partition"
lef = "$partition_eco/hsr_partition.lef"
gds = "$partition_eco/eco.gds"
lib = { SS = "$partition_eco/hsr_partition_ss.lib", TT = "$partition_eco/hsr_partition_tt.lib", FF = "$partition_eco/hsr_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "pin resets, asserted asynchronously and released through hsr_reset_sync in their own clock domain"

# The same synchronizers serve every mode, and func proves their structure.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift", "mbist"]
reason = "in scan_shift hsr_reset_sync passes the pin reset straight to the reset tree for the tester; in mbist the held mbist_mode pin turns the mode registers into copies of the synchronized reset, which the structural rule takes for a second synchronizer"

# Chains are stitched by location, so some end on a register-port flip-flop, whose value then
# shows on scan_out in every mode. The port is read only in scan shift, where the two clocks are
# timed as related.
[[crossing]]
scheme = "other"
from = ["u_register_block.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan chain ends: scan_out carries the last flip-flop of its chain, and is read only in scan shift, where clk and reg_clk are related"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.req_level", "u_register_block.ack_level"]
modes = ["func", "mbist"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-stage hsr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.req_write", "u_register_block.req_addr", "u_register_block.req_wdata", "u_register_block.core_rdata"]
modes = ["func", "mbist"]
reason = "command and read data, held stable by the handshake while the level that qualifies them is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clk and reg_clk flip-flops, open while the clock is low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register is 16 bits or read-only, so the upper half of the write data names no register (the interface note's register map)"

# A metal-only change: every cell of the counter clear change's top, spares, ties, taps and
# fill included, keeps its master and place.
[frozen]
start = "build/hsr_top_counter_eco/eco.def"
keep = ["base_layers", "pins", "outline"]
reason = "the BIST start change moves pins of the BIST control to the mbist_mode pin's net by metal and vias only"

# Power and drop with the power virus's activity, as for the power-virus ECO. make signoff
# replaces the figure below with that of the ECO'd partition's own virus run on the same layout
# (scripts/macro_power_config.py).
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.hsr_partition = 49.035
