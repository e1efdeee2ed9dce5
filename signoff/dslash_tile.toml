include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
