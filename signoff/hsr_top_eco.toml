include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_bumps.toml"]

# The top after the power-virus ECO (flow/hsr_top/ir_eco.tcl): straps, vias and spread root
# buffers on the frozen final top, with the ECO'd partition in its slots. An including file
# cannot set [files] or the partition's [[macro]] again, so the rest of hsr_top_common.toml is
# repeated here and must follow it.
design = "design.json"

[vars]
eco = "build/hsr_top_eco"
partition_eco = "build/hsr_partition_eco"

[files]
synth = "build/hsr_top/synth.v"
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

# The ECO may move only the clock buffers of gated clocks that it spreads in the hot spots that
# scripts/hot_spots.py finds in the top's virus run. Its timing repair adds and resizes hold
# buffers, which the placement item allows. Sign-off leaves fill out of the placement item.
[frozen]
start = "build/hsr_top/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
reason = "the ECO spreads the clock buffers of gated clocks that share a rail in the power virus's hot spots about the centre channel"
except = [
  "clkbuf_leaf_0__09939_",
  "clkbuf_0__09937_",
  "clkbuf_leaf_3__09932_",
  "clkbuf_leaf_4__09932_",
  "clkbuf_leaf_0__09937_",
  "clkbuf_leaf_2__09937_",
  "clkbuf_leaf_0__09936_",
  "clkbuf_leaf_2__09936_",
  "clkbuf_0__09950_",
  "clkbuf_0__09952_",
  "clkbuf_0__09947_",
  "clkbuf_0__09951_",
  "clkbuf_0__09949_",
  "clkbuf_0__09970_",
  "clkbuf_0__09971_",
  "clkbuf_leaf_3__09934_",
  "clkbuf_leaf_2__09935_",
  "clkbuf_leaf_4__09950_",
  "clkbuf_leaf_4__09946_",
  "clkbuf_leaf_3__09947_",
  "clkbuf_leaf_3__09951_",
  "clkbuf_leaf_3__09949_",
  "clkbuf_leaf_4__09949_",
  "clkbuf_leaf_3__09970_",
  "clkbuf_leaf_3__09971_",
  "clkbuf_leaf_4__09971_",
  "clkbuf_leaf_3__09968_",
  "clkbuf_leaf_4__09968_",
  "clkbuf_leaf_4__09969_",
  "clkbuf_leaf_0__09941_",
  "clkbuf_leaf_2__09941_",
  "clkbuf_leaf_3__09941_",
  "clkbuf_leaf_4__09941_",
  "clkbuf_leaf_0__09943_",
  "clkbuf_leaf_1__09943_",
  "clkbuf_leaf_2__09943_",
  "clkbuf_leaf_3__09943_",
  "clkbuf_leaf_4__09966_",
  "clkbuf_leaf_2__09967_",
]

# Power and drop with the power virus's activity, as in hsr_top_virus.toml. make signoff
# replaces the figure below with that of the ECO'd partition's own virus run on the same layout
# (scripts/macro_power_config.py); here it is run SPE10b's.
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.hsr_partition = 49.035
