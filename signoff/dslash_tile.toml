include = ["signoff/dslash_tile.limits.toml", "signoff/implementation.toml", "signoff/bumps.toml"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# each bank is read 8 times in 108 cycles (a lane read and a look-ahead read per lane
# and link, over 12 banks), a = 0.074; a link buffer is read every cycle while it
# serves a site and written 72 cycles in 432 while it fills, a = 0.58 on average.
# added power = 0.2 mW + (full - 0.2 mW) a, less the Liberty's 2.7 pJ per access and 0.13 mW
macro_mw.fakeram_256x128 = 0.30
macro_mw.fakeram_256x64 = 0.13
