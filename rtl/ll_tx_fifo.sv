// Transmit FIFO

module ll_tx_fifo
  import ll_pkg::*;
(
  // core side
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic             wr_first,
  input  logic [255:0]     wr_data,
  output logic [5:0]       free_beats,
  input  logic             elecidle_req,
  output logic             elecidle_ack,

  // transmit side
  input  logic             rd_clk,
  input  logic             rd_reset,
  output logic [3:0][63:0] lane_word,
  output logic             lane_skp,
  output logic             lane_idle
);

  localparam int DEPTH = 32;
  localparam int FLIT_BEATS = 8;
  localparam int START_BEATS = 2;

  typedef logic [4:0] addr_t;
  typedef logic [5:0] position_t;

  function automatic position_t to_gray(position_t position);
    return position ^ (position >> 1);
  endfunction

  function automatic position_t from_gray(position_t gray);
    position_t position;
    position[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      position[i] = position[i+1] ^ gray[i];
    end
    return position;
  endfunction

  position_t  wr_gray;
  position_t  rd_gray;
  logic       rd_flushing;
  logic [3:0] head_flag;

  // core side

  logic       reader_reset_seen;
  logic       reader_flush_seen;
  position_t  rd_gray_sync;
  position_t  rd_seen_position;

  position_t  wr_position;
  position_t  wr_position_next;
  logic       wr_joint_reset;
  logic       write;
  logic [6:0] used;
  logic [6:0] used_next;
  logic       accept;

  logic         stage_valid;
  logic         stage_first;
  logic [255:0] stage_data;
  logic         data_clk;

  ll_sync #(.WIDTH(1)) u_rd_reset_sync (.clk(wr_clk), .d(rd_reset), .q(reader_reset_seen));
  ll_sync #(.WIDTH(1)) u_rd_flush_sync (.clk(wr_clk), .d(rd_flushing), .q(reader_flush_seen));
  ll_sync #(.WIDTH(6)) u_rd_gray_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_sync));

  // count the beats held, the staged one included
  assign wr_joint_reset = wr_reset & reader_reset_seen;

  // decode the read pointer a cycle late, which only makes the count safer
  always_ff @(posedge wr_clk) begin
    rd_seen_position <= from_gray(rd_gray_sync);
  end

  assign write = stage_valid;
  assign used = {1'b0, wr_position - rd_seen_position} + {6'd0, stage_valid};

  // stage the beat
  // Beats that arrive while either side flushes are dropped, and free_beats
  // reads 0 meanwhile, so the transmitter stops granting.
  assign accept = wr_valid & ~wr_reset & ~reader_flush_seen & (used < 7'(DEPTH));

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
    stage_first <= wr_first;
    stage_data <= wr_data;
  end

  // step the write pointer
  assign wr_position_next = wr_position + position_t'(write);

  always_ff @(posedge wr_clk) begin
    if (wr_joint_reset) begin
      wr_position <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_position <= wr_position_next;
      wr_gray <= to_gray(wr_position_next);
    end
  end

  // report the free beats, never more than there are
  assign used_next = {1'b0, wr_position_next - rd_seen_position} + {6'd0, accept};

  always_ff @(posedge wr_clk) begin
    if (wr_reset || reader_flush_seen || used_next > 7'(DEPTH)) begin
      free_beats <= '0;
    end else begin
      free_beats <= 6'(7'(DEPTH) - used_next);
    end
  end

  // gate the slices' clock with the staged beat
  // stage_valid is set one cycle before the edge that writes the beat, so it
  // serves as the gate's early enable.
  ll_clock_gate u_gate (
    .clk(wr_clk),
    .enable(stage_valid),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // transmit side

  logic       writer_reset_seen;
  logic       writer_ready;
  position_t  wr_gray_sync;
  position_t  wr_seen_position;
  logic       elecidle_seen;
  logic       elecidle_level;

  position_t  rd_position;
  position_t  rd_position_next;
  logic       rd_joint_reset;
  logic       flush_active;
  position_t  available;
  logic       memory_nonempty;
  logic       flit_ready;

  logic       in_flit;
  logic [2:0] beat_count;
  logic [5:0] skp_count;
  logic       idle_state;
  logic       idle_next;
  logic       boundary;
  logic       start_flit;
  logic       send_beat;
  logic       skip;
  logic       step;

  ll_sync #(.WIDTH(1)) u_wr_reset_sync (.clk(rd_clk), .d(wr_reset), .q(writer_reset_seen));
  ll_sync #(.WIDTH(6)) u_wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_sync));
  ll_sync #(.WIDTH(1)) u_elecidle_sync (.clk(rd_clk), .d(elecidle_req), .q(elecidle_seen));
  ll_sync #(.WIDTH(1)) u_elecidle_ack_sync (.clk(wr_clk), .d(elecidle_level), .q(elecidle_ack));

  // hold the flush one cycle past the writer's release
  always_ff @(posedge rd_clk) begin
    writer_ready <= ~writer_reset_seen;
  end

  // decode the write pointer a cycle late, which only delays a flit
  always_ff @(posedge rd_clk) begin
    wr_seen_position <= from_gray(wr_gray_sync);
  end

  // look at the head of the FIFO
  assign rd_joint_reset = rd_reset & writer_reset_seen;
  assign flush_active = rd_flushing | rd_reset;
  assign available = wr_seen_position - rd_position;
  assign memory_nonempty = rd_gray != wr_gray_sync;
  assign flit_ready = (&head_flag) & (available >= position_t'(START_BEATS));

  // choose what the lanes send
  // A flit starts at a flagged beat once two of its beats are present. The
  // writer sends a flit's beats on consecutive core cycles, faster than the
  // lanes read them, so the rest always arrives in time. A flush
  // waits for the end of a flit, then drops every beat up to the write pointer.
  assign boundary = ~in_flit;
  assign start_flit = boundary & ~flush_active & ~idle_state & flit_ready
                      & (skp_count != 6'(SKP_FLIT_INTERVAL));
  assign send_beat = start_flit | (in_flit & ~rd_reset);
  assign skip = boundary & ~start_flit & memory_nonempty
                & (flush_active ? ~rd_joint_reset : ~(&head_flag));
  // A writer reset inside a flit leaves its last beats unwritten. The lanes
  // then finish the flit without stepping, and the far end drops it.
  assign step = (send_beat & memory_nonempty) | skip;
  assign rd_position_next = rd_position + 1'b1;

  // go idle only between flits and with no whole flit waiting
  always_comb begin
    idle_next = idle_state;
    if (boundary && !flush_active) begin
      if (idle_state) begin
        idle_next = elecidle_seen;
      end else begin
        idle_next = elecidle_seen & ~flit_ready;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_flushing <= rd_reset | writer_reset_seen | ~writer_ready | (rd_flushing & memory_nonempty);
  end

  // step the read pointer
  // In a reset of both sides the reader copies the writer's pointer, which
  // the writer is setting to zero.
  always_ff @(posedge rd_clk) begin
    if (rd_joint_reset) begin
      rd_position <= from_gray(wr_gray_sync);
      rd_gray <= wr_gray_sync;
    end else if (step) begin
      rd_position <= rd_position_next;
      rd_gray <= to_gray(rd_position_next);
    end
  end

  // track the flit and the SKP interval
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      in_flit <= 1'b0;
      beat_count <= '0;
      skp_count <= '0;
      idle_state <= 1'b1;
    end else begin
      if (send_beat) begin
        beat_count <= beat_count + 1'b1;
        in_flit <= beat_count != 3'(FLIT_BEATS - 1);
      end
      if (start_flit) begin
        skp_count <= skp_count + 1'b1;
      end else if (!send_beat && !idle_next) begin
        skp_count <= '0;
      end
      idle_state <= idle_next;
    end
  end

  // register the lane controls
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      lane_skp <= 1'b0;
      lane_idle <= 1'b1;
      elecidle_level <= 1'b0;
    end else begin
      lane_skp <= ~send_beat & ~idle_next;
      lane_idle <= idle_next;
      elecidle_level <= idle_state & elecidle_seen;
    end
  end

  // lane slices
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    logic [64:0] entry [DEPTH];
    logic [64:0] head;

    logic [63:0] lane_symbols;

    // take every fourth byte of the beat, so symbol k is beat byte 4k + lane
    for (genvar symbol = 0; symbol < 8; symbol++) begin : g_symbol
      assign lane_symbols[8*symbol +: 8] = stage_data[8*(4*symbol + lane) +: 8];
    end

    // store the lane's symbols and its own copy of the flag
    always_ff @(posedge data_clk) begin
      if (write) begin
        entry[addr_t'(wr_position)] <= {stage_first, lane_symbols};
      end
    end

    // read the head
    // The word register loads in every cycle and is sent only with a beat.
    assign head = entry[addr_t'(rd_position)];
    assign head_flag[lane] = head[64];

    always_ff @(posedge rd_clk) begin
      lane_word[lane] <= head[63:0];
    end
  end

  // check the pointers and the pops
  assert property (@(posedge wr_clk) !$past(wr_reset && reader_reset_seen) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1);
  assert property (@(posedge rd_clk) !$past(rd_reset && writer_reset_seen) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1);
  assert property (@(posedge wr_clk) disable iff (wr_reset) !(wr_valid && !reader_flush_seen && used >= 7'(DEPTH)));
  assert property (@(posedge rd_clk) disable iff (rd_reset) !(step && !memory_nonempty));

endmodule
