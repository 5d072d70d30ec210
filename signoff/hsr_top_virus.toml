include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_bumps.toml", "signoff/hsr_top_common.toml"]

# Power and drop with the power virus's activity: BIST in every partition with test_mode
# high, so that every SRAM is accessed each cycle and every clock gate is open. It is run
# with --only power,ir on the same layout as the main sign-off, and sets the IR ECO's start.
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# Each partition draws its own virus power, from the partition's power check with
# hsr_partition_virus.toml, and not the sustained workload's figure that a hardened block
# brings by default. make signoff replaces the figure below with that of the partition's run on
# the same layout (here run SPV10, layout P10).
macro_mw.hsr_partition = 48.995
