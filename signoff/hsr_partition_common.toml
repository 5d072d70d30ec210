design = "designs/hsr_partition.json"

[files]
synth = "build/hsr_partition/synth.v"
def = "build/hsr_partition/final.def"
gds = "build/hsr_partition/final.gds"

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

# Every port meets a partition register and the top owns the wires between the partitions and
# the spine registers. The Waverly-HSR timing constraints note, section Partition port budgets,
# derives the split.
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
