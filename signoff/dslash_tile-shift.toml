include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml", "signoff/bumps.toml"]

[power]
mode = "shift"
workload = "test=shift"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# the wrappers hold every macro off while scan_en is high, so each draws its idle
# 0.2 mW less the Liberty's 0.13 mW of leakage
macro_mw.fakeram_256x128 = 0.07
macro_mw.fakeram_256x64 = 0.07
