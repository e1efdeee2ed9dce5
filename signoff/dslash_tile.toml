include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml", "signoff/bumps.toml"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# macro power at 1.2 GHz (make macro-power): in the workload's peak window of the bench at
# 0.834 ns (the simulator's step rounds the 0.833 ns clock) each bank is clocked in 7.4% of
# the cycles (a = 0.0741) and each link buffer in 58.3% (a = 0.5828). The specification's
# figure, 0.24 mW idle + (E f - 0.24 mW) a with 6 pJ (256x128) or 3 pJ (256x64) an access at
# f = 1.199 GHz, less the Liberty's 0.13 mW and 2.69 pJ an access, adds 0.11 + 3.73 a mW to
# a 256x128 and 0.11 + 0.13 a mW to a 256x64.
macro_mw.fakeram_256x128 = 0.39
macro_mw.fakeram_256x64 = 0.19
