include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml", "signoff/bumps.toml"]

[power]
mode = "shift"
workload = "test=shift"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# the wrappers hold every macro off while scan_en is high and clk stands still in the shift
# window (make macro-power), so each draws the idle power at the grade's 1.2 GHz, 0.24 mW,
# less the Liberty's 0.13 mW of leakage
macro_mw.fakeram_256x128 = 0.11
macro_mw.fakeram_256x64 = 0.11
