include = ["signoff/hsr_partition.limits.toml", "signoff/hsr_partition_common.toml"]

# Power and drop with the sustained workload's activity.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
