// Lane elastic buffer

module ll_elastic_buf #(
  parameter int DEPTH = 12
) (
  // lane side
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_valid,
  input  logic [63:0] wr_word,
  input  logic        wr_marker,

  // core side
  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_pop,
  output logic [63:0] rd_word,
  output logic        rd_marker,
  output logic        rd_nonempty,
  output logic        rd_lane_ready,
  output logic        rd_overflow
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int CODE_OFFSET = ((1 << POINTER_BITS) - 2 * DEPTH) / 2;

  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [POINTER_BITS-1:0] gray_t;

  // map positions to the cyclic Gray code and back
  // The code is the middle 2*DEPTH entries of the reflected code of the next
  // power of two, so the wrap from the last entry to the first changes one bit.
  function automatic gray_t position_gray(logic lap, addr_t addr);
    gray_t index;
    index = gray_t'(CODE_OFFSET) + (lap ? gray_t'(DEPTH) : gray_t'(0)) + gray_t'(addr);
    return index ^ (index >> 1);
  endfunction

  function automatic gray_t gray_index(gray_t gray);
    gray_t index;
    index[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index - gray_t'(CODE_OFFSET);
  endfunction

  function automatic logic gray_lap(gray_t gray);
    return gray_index(gray) >= gray_t'(DEPTH);
  endfunction

  function automatic addr_t gray_addr(gray_t gray);
    gray_t index;
    index = gray_index(gray);
    if (index >= gray_t'(DEPTH)) begin
      index = index - gray_t'(DEPTH);
    end
    return addr_t'(index);
  endfunction

  logic [64:0] entry [DEPTH];
  gray_t       wr_gray;
  gray_t       rd_gray;
  logic        rd_flushing;

  // lane side

  logic  reader_reset_seen;
  logic  reader_flush_seen;
  gray_t rd_gray_sync;

  addr_t wr_addr;
  logic  wr_lap;
  gray_t wr_full_code;
  addr_t wr_addr_step;
  logic  wr_lap_step;

  logic  wr_joint_reset;
  logic  wr_full;
  logic  wr_accept;
  logic  wr_keep;
  logic  wr_seeking;
  logic  wr_write;
  logic  wr_lost;
  logic  wr_lost_last;
  logic  overflow_toggle;

  ll_sync #(.WIDTH(1)) u_rd_reset_sync (.clk(wr_clk), .d(rd_reset), .q(reader_reset_seen));
  ll_sync #(.WIDTH(1)) u_rd_flush_sync (.clk(wr_clk), .d(rd_flushing), .q(reader_flush_seen));
  ll_sync #(.WIDTH(POINTER_BITS)) u_rd_gray_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_sync));

  // decide the write
  // The writer drops words while the reader flushes, so a flush always ends.
  assign wr_joint_reset = wr_reset & reader_reset_seen;
  assign wr_full = rd_gray_sync == wr_full_code;
  assign wr_accept = wr_valid & ~wr_reset & ~reader_flush_seen;
  assign wr_keep = ~wr_seeking | wr_marker;
  assign wr_write = wr_accept & wr_keep & ~wr_full;
  assign wr_lost = wr_accept & wr_keep & wr_full;

  assign wr_addr_step = (wr_addr == addr_t'(DEPTH - 1)) ? '0 : wr_addr + 1'b1;
  assign wr_lap_step = wr_lap ^ (wr_addr == addr_t'(DEPTH - 1));

  // step the write pointer
  // It starts again only when both sides are in reset, so its Gray bus never
  // jumps while the reader uses it.
  always_ff @(posedge wr_clk) begin
    if (wr_joint_reset) begin
      wr_addr <= '0;
      wr_lap <= 1'b0;
      wr_gray <= position_gray(1'b0, '0);
      wr_full_code <= position_gray(1'b1, '0);
    end else if (wr_write) begin
      wr_addr <= wr_addr_step;
      wr_lap <= wr_lap_step;
      wr_gray <= position_gray(wr_lap_step, wr_addr_step);
      wr_full_code <= position_gray(~wr_lap_step, wr_addr_step);
    end
  end

  // store the word and its marker
  always_ff @(posedge wr_clk) begin
    if (wr_write) begin
      entry[wr_addr] <= {wr_marker, wr_word};
    end
  end

  // seek the next marker after a lost word
  // Deskew drops every word up to the next marker after an overflow anyway.
  // Dropping them here instead lets the reader empty the buffer before that
  // marker arrives, so the lanes meet again within the skew tolerance.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_seeking <= 1'b0;
    end else if (wr_lost) begin
      wr_seeking <= 1'b1;
    end else if (wr_write && wr_marker) begin
      wr_seeking <= 1'b0;
    end
  end

  // flag a lost word once for each run of losses
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_lost_last <= 1'b0;
    end else begin
      wr_lost_last <= wr_lost;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_joint_reset) begin
      overflow_toggle <= 1'b0;
    end else if (wr_lost && !wr_lost_last) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // core side

  logic  writer_reset_seen;
  logic  writer_ready;
  gray_t wr_gray_sync;
  logic  overflow_sync;
  logic  overflow_seen;
  gray_t rd_full_code;
  logic  memory_full;
  logic  full_seen;

  addr_t rd_addr;
  logic  rd_lap;
  addr_t rd_addr_step;
  logic  rd_lap_step;

  logic  rd_joint_reset;
  logic  flush_active;
  logic  memory_nonempty;
  logic  head_free;
  logic  load;
  logic  discard;

  ll_sync #(.WIDTH(1)) u_wr_reset_sync (.clk(rd_clk), .d(wr_reset), .q(writer_reset_seen));
  ll_sync #(.WIDTH(POINTER_BITS)) u_wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_sync));
  ll_sync #(.WIDTH(1)) u_overflow_sync (.clk(rd_clk), .d(overflow_toggle), .q(overflow_sync));

  // hold the lane not ready one cycle past the writer's release
  // The extra cycle lets a pointer that the writer set in its last reset cycle
  // settle through its synchronizer first.
  always_ff @(posedge rd_clk) begin
    writer_ready <= ~writer_reset_seen;
  end

  // decide the read
  assign rd_joint_reset = rd_reset & writer_reset_seen;
  assign flush_active = rd_flushing | rd_reset;
  assign memory_nonempty = rd_gray != wr_gray_sync;
  assign memory_full = rd_full_code == wr_gray_sync;
  assign head_free = ~rd_nonempty | rd_pop;
  assign load = ~flush_active & memory_nonempty & head_free;
  assign discard = flush_active & ~rd_joint_reset & memory_nonempty;

  assign rd_addr_step = (rd_addr == addr_t'(DEPTH - 1)) ? '0 : rd_addr + 1'b1;
  assign rd_lap_step = rd_lap ^ (rd_addr == addr_t'(DEPTH - 1));

  // flush until the reader has caught up with a settled write pointer
  always_ff @(posedge rd_clk) begin
    rd_flushing <= rd_reset | writer_reset_seen | ~writer_ready | (rd_flushing & memory_nonempty);
  end

  // step the read pointer
  // In a reset of both sides the reader copies the writer's pointer, which
  // the writer is setting to its start.
  always_ff @(posedge rd_clk) begin
    if (rd_joint_reset) begin
      rd_addr <= gray_addr(wr_gray_sync);
      rd_lap <= gray_lap(wr_gray_sync);
      rd_gray <= wr_gray_sync;
      rd_full_code <= position_gray(~gray_lap(wr_gray_sync), gray_addr(wr_gray_sync));
    end else if (load || discard) begin
      rd_addr <= rd_addr_step;
      rd_lap <= rd_lap_step;
      rd_gray <= position_gray(rd_lap_step, rd_addr_step);
      rd_full_code <= position_gray(~rd_lap_step, rd_addr_step);
    end
  end

  // keep the head word in a register
  always_ff @(posedge rd_clk) begin
    if (flush_active) begin
      rd_nonempty <= 1'b0;
    end else if (load) begin
      rd_nonempty <= 1'b1;
    end else if (rd_pop) begin
      rd_nonempty <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      {rd_marker, rd_word} <= entry[rd_addr];
    end
  end

  assign rd_lane_ready = ~rd_flushing;

  // turn each overflow toggle into one pulse
  // A memory seen full from this side means that the writer is full too and
  // loses its next word. Reporting it here starts the search about three
  // cycles before the writer's toggle arrives.
  always_ff @(posedge rd_clk) begin
    overflow_seen <= overflow_sync;
    full_seen <= memory_full;
    rd_overflow <= ~flush_active & ((overflow_sync ^ overflow_seen) | (memory_full & ~full_seen));
  end

  // check one bit per pointer step
  assert property (@(posedge wr_clk) !$past(wr_reset && reader_reset_seen) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1);
  assert property (@(posedge rd_clk) !$past(rd_reset && writer_reset_seen) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
