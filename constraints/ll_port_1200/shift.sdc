# Longitude-LL port, speed grade ll_port_1200, scan shift mode

source /opt/signoff/sdc.tcl

# Times in ps, loads in fF. Every clock shifts at 100 MHz.

# the grade's functional core period and crossbar budgets, which this
# mode keeps as function does
set core_period 833.3
set crossbar_input 451.0
set crossbar_output 416.0

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_lclk$lane -period 10000.0 [get_ports rx_lclk$lane]
}

# core clock
create_clock -name core_clk -period 10000.0 [get_ports core_clk]

# transmit clock
create_clock -name tx_clk -period 10000.0 [get_ports tx_clk]

# The clock gates are held open by scan_en in this mode. Sign-off and the
# router pass core_clk through them with the tree's delay up to each gate,
# so the gated registers need no clock of their own. A generated clock on a
# gate's output would start there with no latency and hide the hold paths
# into those registers.

# uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# propagated clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high, since the chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]

# port drivers, clocks included, and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get 10% either way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan chains, each on the clock of its domain, from the tester at the pins
set chain_clocks {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 tx_clk}
lappend chain_clocks {*}[lrepeat 11 core_clk]
foreach clock $chain_clocks chain [lsearch -all $chain_clocks *] {
    set_input_delay -clock $clock -max 2000.0 [get_ports scan_in[$chain]]
    set_input_delay -clock $clock -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay -clock $clock -max 2000.0 [get_ports scan_out[$chain]]
    set_output_delay -clock $clock -min 0.0 [get_ports scan_out[$chain]]
}

# SerDes receive, as in function
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_lclk$lane -max 450.0 [get_ports rx${lane}_*]
    set_input_delay -clock rx_lclk$lane -min 0.0 [get_ports rx${lane}_*]
}

# SerDes transmit, as in function
foreach lane {0 1 2 3} {
    set_output_delay -clock tx_clk -max 450.0 [get_ports tx${lane}_*]
    set_output_delay -clock tx_clk -min 0.0 [get_ports tx${lane}_*]
}

# crossbar links and port control, as in function
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {ig_ready ig_credit eg_req eg_req_vc eg_valid eg_data eg_first eg_last eg_abort pm_l1_req cfg_port_id}]
set core_outputs [get_ports {ig_valid ig_data ig_first ig_last ig_dest ig_vc eg_gnt xb_port_ready pm_l1_ack}]
set_input_delay {*}$outside -max $crossbar_input $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $crossbar_output $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# resets, each on the clock of its synchronizer
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_lclk$lane 0.0 [get_ports rst_rx${lane}_n]
}
set_input_delay -clock tx_clk 0.0 [get_ports rst_tx_n]
set_input_delay -clock core_clk 0.0 [get_ports rst_core_n]

# The resets are asynchronous inputs. Each one is bounded to its
# synchronizer, and hold is not checked, since release is resynchronized.
set_max_delay 500.0 -ignore_clock_latency -from [get_ports {rst_rx*_n rst_tx_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rx*_n rst_tx_n rst_core_n}]

# Synchronizer first stages, found by the stage name of the synchronizer.
set first_stages [get_cells -quiet -hierarchical *.stage1*]

# The crossings keep their functional bounds, since the clocks stay
# asynchronous while the chains shift. Hold is meaningless there.
foreach launch {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 core_clk tx_clk} {
    set_max_delay 500.0 -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
    set_false_path -hold -from [get_clocks $launch] -to $first_stages
}

# FIFO words are qualified by their synchronized pointers, as in function.
foreach lane {0 1 2 3} {
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_eb$lane.entry*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_cells u_eb$lane.entry*] -to [get_clocks core_clk]
}
set_max_delay 1000.0 -ignore_clock_latency -from [get_cells u_txfifo.g_slice*.entry*] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells u_txfifo.g_slice*.entry*] -to [get_clocks tx_clk]
