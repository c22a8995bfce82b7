// Egress arbiter

module ll_egress_arb (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] eg_req,
  input  logic [31:0] eg_req_vc,
  output logic [15:0] eg_gnt,
  input  logic [3:0]  vc_credit_ok,
  input  logic        grant_ok,
  output logic        grant_valid,
  output logic [1:0]  grant_vc,
  output logic [3:0]  grant_source
);

  logic [15:0]      request;
  logic [15:0][1:0] request_vc;
  logic [2:0]       holdoff;
  logic             open;
  logic [15:0]      eligible;
  logic [15:0]      after_last;
  logic [15:0]      upper;
  logic [15:0]      upper_first;
  logic [15:0]      any_first;
  logic [15:0]      winner;
  logic [3:0]       winner_source;
  logic [1:0]       winner_vc;

  // register the crossbar requests
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end else begin
      request <= eg_req;
    end
    request_vc <= eg_req_vc;
  end

  // qualify each request by its VC credit
  assign open = grant_ok & (holdoff == 3'd0);

  always_comb begin
    for (int source = 0; source < 16; source++) begin
      eligible[source] = open & request[source] & vc_credit_ok[request_vc[source]];
    end
  end

  // search upward from the source after the last grant, then wrap
  always_comb begin
    for (int source = 0; source < 16; source++) begin
      after_last[source] = source > int'(grant_source);
    end
  end

  assign upper = eligible & after_last;
  assign upper_first = upper & (~upper + 16'd1);
  assign any_first = eligible & (~eligible + 16'd1);
  assign winner = (upper != 16'd0) ? upper_first : any_first;

  // encode the winner
  always_comb begin
    winner_source = 4'd0;
    winner_vc = 2'd0;
    for (int source = 0; source < 16; source++) begin
      winner_source = winner_source | ({4{winner[source]}} & source[3:0]);
      winner_vc = winner_vc | ({2{winner[source]}} & request_vc[source]);
    end
  end

  // register the grant and hold off for seven cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      eg_gnt <= '0;
      grant_valid <= 1'b0;
      grant_source <= 4'd15;
      holdoff <= 3'd0;
    end else begin
      eg_gnt <= winner;
      grant_valid <= winner != 16'd0;
      if (winner != 16'd0) begin
        grant_source <= winner_source;
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
    if (winner != 16'd0) begin
      grant_vc <= winner_vc;
    end
  end

  // one-hot grant
  assert property (@(posedge clk) disable iff (reset) $onehot0(eg_gnt));

endmodule
