include = ["signoff/hsr_partition.limits.toml", "signoff/hsr_partition_common.toml"]

# Power and drop with the four-partition activity: the sustained workload with its keys on
# partitions 0, 3, 5 and 6 only, so each of them takes twice the sustained share of hits. The
# bench's named copy, u_partition_0, is one of the four. Run with --only power,ir on the same
# layout as the main sign-off.
[power]
workload = "test=four_partitions"
from_ns = "four_partitions_start_ns"
to_ns = "four_partitions_end_ns"
