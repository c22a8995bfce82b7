// Level synchronizer

module ll_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [STAGES-2:0][WIDTH-1:0] stage_later;

  // capture the asynchronous input
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  // let the first stage settle
  always_ff @(posedge clk) begin
    stage_later[0] <= stage1;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_later[i] <= stage_later[i-1];
    end
  end

  assign q = stage_later[STAGES-2];

endmodule
