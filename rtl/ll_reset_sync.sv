// Reset synchronizer

module ll_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      reset <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      reset <= stage1;
    end
  end

endmodule
