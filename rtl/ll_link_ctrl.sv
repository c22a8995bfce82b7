// Link control

module ll_link_ctrl
  import ll_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // cycle 7 verdict
  input  logic            chk_valid,
  input  logic            chk_good,
  input  logic [159:0]    chk_hdr,
  output logic            accept,
  output logic            link_active,

  // ingress buffer
  input  logic            buffer_empty,

  // configuration writes, cycle 9
  input  logic            cfg_write,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_data,

  // power management
  input  logic            pm_l1_req,
  output logic            pm_l1_ack,
  output logic            search,
  output logic            elecidle_req,
  input  logic            elecidle_ack,

  // counts for the transmitted headers
  output logic            link_up,
  output logic            init_done,
  output logic [9:0]      expected,
  output logic [3:0]      nak_count,

  // partner counts from good headers, cycle 8
  output logic            link_clear,
  output logic            partner_valid,
  output logic [9:0]      partner_ack,
  output logic            replay_request,
  output logic [3:0][7:0] partner_freed,
  output logic            ack_owed,

  // transmitter control
  output logic [15:0]     replay_timeout,
  output logic            l1_hold,
  output logic            l1_lanes_idle,
  input  logic            tx_drained
);

  localparam logic [1:0] STATE_RESET = 2'd0;
  localparam logic [1:0] STATE_ACK = 2'd1;
  localparam logic [1:0] STATE_ACTIVE = 2'd2;

  localparam logic [1:0] POWER_RUN = 2'd0;
  localparam logic [1:0] POWER_DRAIN = 2'd1;
  localparam logic [1:0] POWER_IDLE = 2'd2;
  localparam logic [1:0] POWER_WAKE = 2'd3;

  localparam logic [9:0] QUIET_LAST = 10'd1023;

  logic [9:0]  quiet_count;
  logic        quiet;
  logic [1:0]  link_state;
  logic [1:0]  header_type;
  logic        header_done;
  logic [3:0]  header_nak;
  logic [9:0]  header_seq;
  logic [9:0]  header_ack;
  logic [3:0][7:0] header_freed;

  logic        good;
  logic        bad;
  logic        is_init;
  logic        numbered;
  logic        live;
  logic [9:0]  gap;
  logic        in_order;
  logic        ahead;
  logic        take_counts;
  logic        clear;
  logic        activate;
  logic        nak_event;
  logic        naked;
  logic [3:0]  partner_nak;

  logic        l1_request;
  logic [1:0]  power_state;
  logic        ack_level;

  // count the quiet time after a core reset
  // The flag is registered to keep the counter's zero test out of the
  // verdict path.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= QUIET_LAST;
      quiet <= 1'b1;
    end else if (quiet) begin
      quiet_count <= quiet_count - 10'd1;
      quiet <= quiet_count != 10'd0;
    end
  end

  // decode the patched header
  assign header_type = chk_hdr[HDR_TYPE_LSB +: 2];
  assign header_done = chk_hdr[HDR_INIT_DONE];
  assign header_nak = chk_hdr[HDR_NAK_LSB +: NAK_BITS];
  assign header_seq = chk_hdr[HDR_SEQ_LSB +: SEQ_BITS];
  assign header_ack = chk_hdr[HDR_ACK_LSB +: SEQ_BITS];
  assign header_freed = chk_hdr[HDR_FREED_LSB +: 32];

  // drop every flit in the quiet time
  assign good = chk_valid & chk_good & ~quiet;
  assign bad = chk_valid & ~chk_good & ~quiet;

  assign is_init = header_type == TYPE_INIT;
  assign numbered = (header_type == TYPE_PAYLOAD) | (header_type == TYPE_NULL);
  assign live = link_state != STATE_RESET;

  // place the sequence number against the expected one
  assign gap = header_seq - expected;
  assign in_order = gap == 10'd0;
  assign ahead = ~in_order & ~gap[9];

  // accept in cycle 7
  assign accept = good & numbered & in_order & live;

  // decide the link state change
  assign take_counts = good & ~is_init & live;
  assign clear = good & is_init & ~header_done;
  assign activate = good & ((is_init & header_done & ((link_state == STATE_RESET) | ((link_state == STATE_ACK) & buffer_empty)))
                            | (~is_init & (link_state == STATE_ACK)));

  // Nak once for each expected number
  assign nak_event = ~naked & ((bad & (link_state == STATE_ACTIVE)) | (take_counts & numbered & ahead));

  // The ingress buffer counts freed slots only while this is high, so it
  // follows the state as it changes in this cycle, and a null flit that
  // moves the link to ACTIVE is counted.
  assign link_active = ((link_state == STATE_ACTIVE) & ~clear) | activate;

  // step the link state
  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= STATE_RESET;
      expected <= '0;
      nak_count <= '0;
      naked <= 1'b0;
    end else if (clear) begin
      link_state <= STATE_ACK;
      expected <= '0;
      nak_count <= '0;
      naked <= 1'b0;
    end else begin
      if (activate) begin
        link_state <= STATE_ACTIVE;
      end
      if (accept) begin
        expected <= expected + 10'd1;
      end
      if (nak_event) begin
        nak_count <= nak_count + 4'd1;
      end
      naked <= (naked & ~accept) | nak_event;
    end
  end

  assign link_up = link_state == STATE_ACTIVE;

  // send init_done once the ingress buffer has emptied
  // It holds through a clear in ACK and stays high in ACTIVE, because an
  // init flit with init_done 0 clears a partner that has gone ACTIVE, and
  // the transmitter can still be sending one as the state changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (~clear & ((link_state == STATE_ACTIVE) | activate))
                   | ((link_state == STATE_ACK) & (init_done | buffer_empty));
    end
  end

  // hand the partner counts to the transmitter
  always_ff @(posedge clk) begin
    if (reset) begin
      link_clear <= 1'b0;
      ack_owed <= 1'b0;
      partner_valid <= 1'b0;
      replay_request <= 1'b0;
      partner_nak <= '0;
      partner_freed <= '0;
    end else begin
      link_clear <= clear;
      ack_owed <= take_counts & numbered;
      partner_valid <= take_counts;
      replay_request <= take_counts & (header_nak != partner_nak);
      if (clear) begin
        partner_nak <= '0;
        partner_freed <= '0;
      end else if (take_counts) begin
        partner_nak <= header_nak;
        partner_freed <= header_freed;
      end
    end
    if (take_counts) begin
      partner_ack <= header_ack;
    end
  end

  // take REPLAY_TIMEOUT
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else if (cfg_write && cfg_addr == CFG_REPLAY_TIMEOUT) begin
      replay_timeout <= cfg_data[15:0];
    end
  end

  // step L1 entry and exit
  // elecidle_req crosses to tx_clk, so it comes straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_request <= 1'b0;
      ack_level <= 1'b0;
      power_state <= POWER_RUN;
      elecidle_req <= 1'b0;
      pm_l1_ack <= 1'b0;
      search <= 1'b0;
    end else begin
      l1_request <= pm_l1_req;
      ack_level <= elecidle_ack;
      search <= 1'b0;
      case (power_state)
        POWER_RUN: begin
          if (l1_request) begin
            power_state <= POWER_DRAIN;
          end
        end
        POWER_DRAIN: begin
          if (!l1_request) begin
            power_state <= POWER_RUN;
          end else if (tx_drained) begin
            power_state <= POWER_IDLE;
            elecidle_req <= 1'b1;
          end
        end
        POWER_IDLE: begin
          pm_l1_ack <= ack_level;
          if (!l1_request) begin
            power_state <= POWER_WAKE;
            elecidle_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_level) begin
            power_state <= POWER_RUN;
            pm_l1_ack <= 1'b0;
            search <= 1'b1;
          end
        end
      endcase
    end
  end

  assign l1_hold = power_state != POWER_RUN;
  assign l1_lanes_idle = (power_state == POWER_IDLE) | (power_state == POWER_WAKE);

  // check the state encodings and the Nak rule
  assert property (@(posedge clk) disable iff (reset) link_state != 2'd3);
  assert property (@(posedge clk) disable iff (reset) accept |-> !nak_event);

  // check that the link stays in RESET through the quiet time
  assert property (@(posedge clk) disable iff (reset) quiet |-> link_state == STATE_RESET);

endmodule
