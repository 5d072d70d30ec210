include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_bumps.toml", "signoff/hsr_top_common.toml"]

# Power and drop with the four-partition activity, as for the partition in
# hsr_partition_four.toml. A copy's power is set for the master, not per copy, so all eight
# copies draw the busy partition's power, which overstates the four idle ones. make signoff
# replaces the figure below with that of the partition's run on the same layout (here run SPF10,
# layout P10).
[power]
workload = "test=four_partitions"
from_ns = "four_partitions_start_ns"
to_ns = "four_partitions_end_ns"
macro_mw.hsr_partition = 35.009
