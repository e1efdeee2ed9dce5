include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml"]

[power]
mode = "shift"
workload = "test=shift"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
