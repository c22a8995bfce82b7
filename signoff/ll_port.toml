# Longitude-LL port sign-off

include = "signoff/ll_port.limits.toml"
design = "design.json"

# the build folder of the flow, so that a run can judge another build
[vars]
build = "build"

[files]
synth = "$build/synth/ll_port.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own behavioural models. Their timing views
# are the kit's without its placeholder power figures (make views), so that
# their power is the specification's estimate alone, as macro_mw gives it.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lib = "$build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
lib = "$build/views/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = "$build/views/fakeregfile_128x64.lib"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"

# power from the workload run, fed at the chip's bump pads on the M9 straps
# The pads are assumed on a 50 um pitch for each rail, 16 um wide, until the
# switch's bump map is fixed: each point is a strap under a pad.
[power]
workload = "test=workload"
sources.VDD = [["M9", 19.320, 25.0], ["M9", 23.320, 25.0], ["M9", 27.320, 25.0], ["M9", 31.320, 25.0], ["M9", 67.320, 25.0], ["M9", 71.320, 25.0], ["M9", 75.320, 25.0], ["M9", 79.320, 25.0], ["M9", 119.320, 25.0], ["M9", 123.320, 25.0], ["M9", 127.320, 25.0], ["M9", 131.320, 25.0], ["M9", 167.320, 25.0], ["M9", 171.320, 25.0], ["M9", 175.320, 25.0], ["M9", 179.320, 25.0], ["M9", 219.320, 25.0], ["M9", 19.320, 75.0], ["M9", 23.320, 75.0], ["M9", 27.320, 75.0], ["M9", 31.320, 75.0], ["M9", 67.320, 75.0], ["M9", 71.320, 75.0], ["M9", 75.320, 75.0], ["M9", 79.320, 75.0], ["M9", 119.320, 75.0], ["M9", 123.320, 75.0], ["M9", 127.320, 75.0], ["M9", 131.320, 75.0], ["M9", 167.320, 75.0], ["M9", 171.320, 75.0], ["M9", 175.320, 75.0], ["M9", 179.320, 75.0], ["M9", 219.320, 75.0], ["M9", 19.320, 125.0], ["M9", 23.320, 125.0], ["M9", 27.320, 125.0], ["M9", 31.320, 125.0], ["M9", 67.320, 125.0], ["M9", 71.320, 125.0], ["M9", 75.320, 125.0], ["M9", 79.320, 125.0], ["M9", 119.320, 125.0], ["M9", 123.320, 125.0], ["M9", 127.320, 125.0], ["M9", 131.320, 125.0], ["M9", 167.320, 125.0], ["M9", 171.320, 125.0], ["M9", 175.320, 125.0], ["M9", 179.320, 125.0], ["M9", 219.320, 125.0]]
sources.VSS = [["M9", 45.320, 50.0], ["M9", 49.320, 50.0], ["M9", 53.320, 50.0], ["M9", 57.320, 50.0], ["M9", 93.320, 50.0], ["M9", 97.320, 50.0], ["M9", 101.320, 50.0], ["M9", 105.320, 50.0], ["M9", 145.320, 50.0], ["M9", 149.320, 50.0], ["M9", 153.320, 50.0], ["M9", 157.320, 50.0], ["M9", 193.320, 50.0], ["M9", 197.320, 50.0], ["M9", 201.320, 50.0], ["M9", 205.320, 50.0], ["M9", 45.320, 100.0], ["M9", 49.320, 100.0], ["M9", 53.320, 100.0], ["M9", 57.320, 100.0], ["M9", 93.320, 100.0], ["M9", 97.320, 100.0], ["M9", 101.320, 100.0], ["M9", 105.320, 100.0], ["M9", 145.320, 100.0], ["M9", 149.320, 100.0], ["M9", 153.320, 100.0], ["M9", 157.320, 100.0], ["M9", 193.320, 100.0], ["M9", 197.320, 100.0], ["M9", 201.320, 100.0], ["M9", 205.320, 100.0]]

# eg_last is redundant with the transmitter's own beat count
[[allow]]
what = "unread_input"
names = ["eg_last"]
reason = "the transmitter counts the eight consecutive beats of a granted flit itself, so eg_last carries nothing it needs"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.wr_gray", "u_eb*.rd_gray", "u_txfifo.wr_gray", "u_txfifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.overflow_toggle", "u_eb*.rd_flushing", "u_txfifo.rd_flushing", "u_link.elecidle_req", "u_txfifo.elecidle_level"]
reason = "single-bit levels and a toggle (flush, overflow, electrical idle and its acknowledge) into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_rx*_n"]
to = ["u_rst_rx*.reset", "u_rst_rx*.stage*"]
reason = "each lane reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_rst_tx.reset", "u_rst_tx.stage1"]
reason = "the transmit reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1"]
reason = "the core reset passes a two-flop synchronizer at assertion and release, so xb_port_ready falls from a core_clk flip-flop"

[[crossing]]
scheme = "reset"
from = ["core_reset", "u_rst_rx*.reset", "u_rst_tx.reset"]
reason = "each domain's synchronized reset level is synchronized into the other side of its FIFOs to flush them"

[[crossing]]
scheme = "qualified"
from = ["u_eb*.entry"]
to = ["u_eb*.rd_marker", "u_eb*.rd_word"]
reason = "elastic-buffer words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_txfifo.g_slice[*].entry"]
reason = "transmit FIFO words are read only behind the synchronized write pointer"

# port budgets the locked limits leave to the project
# Configuration strap and power management, on the core clock like the crossbar
[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "pm_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.470]

# the crossbar budgets hold in the shift mode too
[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "xb_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

# drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
