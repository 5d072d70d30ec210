include = ["signoff/hsr_partition.limits.toml", "signoff/hsr_partition_common.toml"]

# Power and drop with the power virus's activity, as for the top in hsr_top_virus.toml.
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
