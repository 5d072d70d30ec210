include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_bumps.toml", "signoff/hsr_top_common.toml"]

# Power and drop with the sustained workload's activity.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
