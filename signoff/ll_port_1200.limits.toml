# Longitude-LL port, 1.2 GHz speed grade: the limits of release 1.0 with the
# core clock at 1.2 GHz and the crossbar budgets at the same share of its cycle
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates; the SRAMs have no power model
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# functional clocks: 3% setup uncertainty, 8 ps hold; the SerDes clocks are unchanged
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.0250]

# lane clocks at 1.0 GHz + 300 ppm
[[timing.clock]]
name = "rx_lclk*"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz in every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# SerDes receive, south edge, timed from the lane clock at the pin, in both modes
[[timing.port]]
name = "rx0_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "rx1_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "rx2_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "rx3_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
against = "pin"

# SerDes transmit, south edge, timed from tx_clk at the pin, in both modes
[[timing.port]]
name = "tx0_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "tx1_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "tx2_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "tx3_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.450]
against = "pin"

# crossbar links, north edge, on the shared core clock tree
# 510 and 470 ps of 943.3 ps: 54.1% and 49.8% of the cycle, kept at 833.3 ps
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "xb_*"
modes = ["func"]
output_ns = [0.0, 0.416]

# scan ports, west edge, timed from each chain's clock at the pin
# In shift the tester keeps a fifth of the 10 ns cycle on each side.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"

# In function the scan ports carry nothing, so a token budget holds.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
against = "pin"

# outline: a 3:2 die at 52% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 33730
max = 34420

# sustained line rate: one flit per 8 lane or transmit cycles in each direction
[[goal]]
figure = "bench_cycles_per_flit"
max = 8.0
