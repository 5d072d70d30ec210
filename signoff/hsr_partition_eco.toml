include = ["signoff/hsr_partition.limits.toml"]

# The partition after the power-virus ECO (flow/hsr_partition/eco.tcl): straps over the
# hot spots and spread clock buffers on the frozen final database. An including file
# cannot set [files] again, so the rest of hsr_partition_common.toml is repeated here
# and must follow it.
design = "designs/hsr_partition.json"

[vars]
eco = "build/hsr_partition_eco"

[files]
synth = "build/hsr_partition/synth.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_partition/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hsr_partition/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hsr_partition/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# The Waverly-HSR timing constraints note, section Partition port budgets, derives the split.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and drives scan_out low"

# The ECO may move only the clock buffers that it spreads. Sign-off leaves fill out of the
# placement item.
[frozen]
start = "build/hsr_partition/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
reason = "the ECO spreads the clock buffers that share a rail in the virus's hot spots"
except = [
  "clkbuf_0__13214_",
  "clkbuf_0__13217_",
  "clkbuf_0__13218_",
  "clkbuf_0__13260_",
  "clkbuf_0__13261_",
  "clkbuf_0__13262_",
  "clkbuf_0__13263_",
  "clkbuf_0__13267_",
  "clkbuf_0__13268_",
  "clkbuf_0__13269_",
  "clkbuf_0__13270_",
  "clkbuf_0__13273_",
  "clkbuf_0__13274_",
  "clkbuf_0__13275_",
  "clkbuf_0__13278_",
  "clkbuf_0__13279_",
  "clkbuf_0__13281_",
  "clkbuf_0__13282_",
  "clkbuf_0__13283_",
  "clkbuf_0__13284_",
  "clkbuf_0__13285_",
  "clkbuf_0__13286_",
  "clkbuf_leaf_2__13262_",
  "clkbuf_leaf_2__13269_",
  "clkbuf_0__13230_",
  "clkbuf_0__13239_",
  "clkbuf_0__13241_",
  "clkbuf_0__13242_",
  "clkbuf_0__13244_",
  "clkbuf_0__13245_",
  "clkbuf_0__13248_",
  "clkbuf_0__13251_",
  "clkbuf_0__13253_",
  "clkbuf_0__13254_",
]

# Power and drop with the power virus's activity, as in hsr_partition_virus.toml.
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
