// Port stand-in with one control output never reset

module ll_port (
  input  logic        rx_lclk0, rx_lclk1, rx_lclk2, rx_lclk3,
  input  logic        rst_rx0_n, rst_rx1_n, rst_rx2_n, rst_rx3_n,
  input  logic [63:0] rx0_data, rx1_data, rx2_data, rx3_data,
  input  logic        rx0_valid, rx1_valid, rx2_valid, rx3_valid,
  input  logic        rx0_os, rx1_os, rx2_os, rx3_os,
  output logic [63:0] tx0_data, tx1_data, tx2_data, tx3_data,
  output logic        tx0_os, tx1_os, tx2_os, tx3_os,
  output logic        tx0_elecidle, tx1_elecidle, tx2_elecidle, tx3_elecidle,
  input  logic        tx_clk,
  input  logic        rst_tx_n,
  input  logic        core_clk,
  input  logic        rst_core_n,
  output logic        xb_port_ready,
  input  logic        pm_l1_req,
  output logic        pm_l1_ack,
  input  logic [11:0] cfg_port_id,
  output logic        ig_valid,
  input  logic        ig_ready,
  output logic [255:0] ig_data,
  output logic        ig_first,
  output logic        ig_last,
  output logic [3:0]  ig_dest,
  output logic [1:0]  ig_vc,
  input  logic [3:0]  ig_credit,
  input  logic [15:0] eg_req,
  input  logic [31:0] eg_req_vc,
  output logic [15:0] eg_gnt,
  input  logic        eg_valid,
  input  logic [255:0] eg_data,
  input  logic        eg_first,
  input  logic        eg_last,
  input  logic        eg_abort,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // transmit lanes idle in reset
  always_ff @(posedge tx_clk) begin
    {tx0_elecidle, tx1_elecidle, tx2_elecidle, tx3_elecidle} <= {4{~rst_tx_n}};
    {tx0_os, tx1_os, tx2_os, tx3_os} <= '0;
    {tx0_data, tx1_data, tx2_data, tx3_data} <= '0;
  end

  // core outputs, all reset but the L1 acknowledge
  always_ff @(posedge core_clk) begin
    xb_port_ready <= rst_core_n;
    {ig_valid, ig_first, ig_last, ig_dest, ig_vc, eg_gnt} <= '0;
    if (pm_l1_req) pm_l1_ack <= 1'b1;
  end

  assign ig_data = '0;
  assign scan_out = '0;

endmodule
