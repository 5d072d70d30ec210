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

# The ECO may move only the clock gates that it spreads in the virus's hot spots, which
# scripts/hot_spots.py finds in the virus run of the partition's final layout. Sign-off leaves
# fill out of the placement item.
[frozen]
start = "build/hsr_partition/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
reason = "the ECO spreads the clock gates that share a rail in the virus's hot spots"
except = [
  "u_row_writer.g_sram[0].g_slot[2].u_data.u_clock_gate.u_icg_copy3",
  "u_row_writer.g_sram[0].g_slot[3].u_data.u_clock_gate.u_icg_copy3",
  "u_row_writer.g_sram[1].g_slot[1].u_data.u_clock_gate.u_icg_copy3",
  "u_row_writer.g_sram[1].g_slot[2].u_data.u_clock_gate.u_icg_copy3",
  "u_sort_merge.u_sorter.u_out.u_clock_gate.u_icg_copy5",
]

# Power and drop with the power virus's activity, as in hsr_partition_virus.toml.
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
