// Transmit lane

module ll_tx_lane
  import ll_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] lane_word,
  input  logic        lane_skp,
  input  logic        lane_idle,
  output logic [63:0] tx_data,
  output logic        tx_os,
  output logic        tx_elecidle
);

  // one SKP group, then the SKP_END group
  localparam logic [63:0] SKP_WORD = {24'h000000, SKP_END_SYMBOL, {4{SKP_SYMBOL}}};

  // register the lane outputs
  always_ff @(posedge clk) begin
    if (reset || lane_idle) begin
      tx_data <= '0;
      tx_os <= 1'b0;
      tx_elecidle <= 1'b1;
    end else if (lane_skp) begin
      tx_data <= SKP_WORD;
      tx_os <= 1'b1;
      tx_elecidle <= 1'b0;
    end else begin
      tx_data <= lane_word;
      tx_os <= 1'b0;
      tx_elecidle <= 1'b0;
    end
  end

endmodule
