# Clocks and crossings of the Gray buses with one late bit
foreach clock {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 tx_clk} {
    create_clock -name $clock -period 1000.0 [get_ports $clock]
}
create_clock -name core_clk -period 943.3 [get_ports core_clk]

# Bound every crossing into a first stage, without hold.
set first_stages [get_cells *.stage1*]
foreach launch {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 core_clk tx_clk} {
    set_max_delay 500.0 -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
    set_false_path -hold -from [get_clocks $launch] -to $first_stages
}
