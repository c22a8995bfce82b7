# Clocks of the skewed clock tree
foreach clock {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 tx_clk} {
    create_clock -name $clock -period 1000.0 [get_ports $clock]
}
create_clock -name core_clk -period 943.3 [get_ports core_clk]
set_propagated_clock [all_clocks]
