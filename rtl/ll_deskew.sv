// Lane deskew

module ll_deskew (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             search,

  // elastic buffer heads
  input  logic [3:0][63:0] lane_word,
  input  logic [3:0]       lane_marker,
  input  logic [3:0]       lane_nonempty,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_overflow,
  output logic [3:0]       lane_pop,

  // beat stream
  output logic             beat_valid,
  output logic             beat_first,
  output logic [255:0]     beat_data
);

  logic       searching;
  logic       restart;
  logic [3:0] head_marked;
  logic       all_present;
  logic       all_marked;
  logic       any_marked;
  logic       mismatch;
  logic       emit;
  logic [3:0] drop;
  logic [2:0] beat_index;

  logic       gate_enable;
  logic       data_clk;

  // look at the four heads
  assign restart = search | (|lane_overflow) | ~(&lane_ready);
  assign head_marked = lane_nonempty & lane_marker;
  assign all_present = &lane_nonempty;
  assign all_marked = &head_marked;
  assign any_marked = |head_marked;
  assign mismatch = ~searching & all_present & any_marked & ~all_marked;

  // read a beat in lockstep, or drop words up to each lane's marker
  // A lane that overflows while it holds a marker has waited longer than any
  // skew allows, so the others missed that set, and it drops the marker too.
  assign emit = ~restart & all_present & (all_marked | (~searching & ~any_marked));
  assign drop = lane_nonempty & (~lane_marker | lane_overflow) & {4{searching | restart | mismatch}};
  assign lane_pop = emit ? 4'b1111 : drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b1;
    end else if (searching) begin
      searching <= ~emit;
    end else begin
      searching <= restart | mismatch;
    end
  end

  // mark the beat stream
  // A marker starts a flit, and every eighth beat after it starts the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= emit;
      beat_first <= emit & (all_marked | (beat_index == 3'd0));
      if (emit) begin
        beat_index <= all_marked ? 3'd1 : beat_index + 3'd1;
      end
    end
  end

  // enable the beat register a cycle ahead
  // A head can be present only in the cycle after its lane was ready, so
  // lanes that are all ready now cover every beat of the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= &lane_ready;
    end
  end

  ll_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // stripe the lanes into the beat
  // The register loads on every gated edge and is read only with beat_valid.
  always_ff @(posedge data_clk) begin
    for (int j = 0; j < 32; j++) begin
      beat_data[8*j +: 8] <= lane_word[j % 4][8*(j / 4) +: 8];
    end
  end

  // check the pops
  assert property (@(posedge clk) disable iff (reset) (lane_pop & ~lane_nonempty) == 4'b0000);

endmodule
