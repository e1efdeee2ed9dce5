design = "design.json"
patience = 3
# the test controller drives the four scan clocks from one source, 2.5 ns apart in shift and aligned in capture
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# the layout of the current files, all layers laid out anew; its hand-off interface is release 1.4's, whose final DEF
# make release-1.4 rebuilds from the release commit
[files]
synth = "build/flow/synth/dslash_tile.v"
def = "build/flow/final/dslash_tile.def"
gds = "build/flow/final/dslash_tile.gds"

[frozen]
start = "build/release_1_4/build/flow/final/dslash_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout of the current files is laid out anew in all layers, and the top that places 64 tiles takes it with release 1.4's abstract, pin order and outline, which are release 1.3's"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains, group clock multiplexers and the scan_out gates are added in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each functional reset is sampled by a three-stage synchronizer without asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets as data of the scan clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req_pclk", "u_cfg_sync.ack_clk"]
reason = "request and acknowledge of the four-phase configuration copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot_pclk", "u_cfg_sync.status_hold_clk"]
reason = "the configuration snapshot and the status word are held still while the other side loads them behind the synchronized request or acknowledge"

[[allow]]
what = "constant_output"
names = ["res_data[104]", "res_data[105]", "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]", "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "a result vector uses 104 bits of the 128-bit word, and the interface defines the upper 24 as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are 16 bits wide, so the upper half of the write data is ignored by definition"

[[fault]]
patch = "tests/faults/byte_offset_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misaligned_write_taken.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/neighbor_wait_one_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_empty_or.patch"
fails = "bench"

# committed hand-off views, refreshed from the ones just built by make update-views
[[rebuilt]]
committed = "views/dslash_tile.lef"
built = "build/flow/views/dslash_tile.lef"

[[rebuilt]]
committed = "views/dslash_tile_*.lib"
built = "build/flow/views/dslash_tile_*.lib"

[[rebuilt]]
committed = "views/dslash_tile_*.sdc"
built = "build/flow/views/dslash_tile_*.sdc"

[[rebuilt]]
committed = "doc/pin_order.txt"
built = "build/flow/views/pin_order.txt"
