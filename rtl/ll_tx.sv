// Transmitter

module ll_tx
  import ll_pkg::*;
#(
  parameter int IDLE_ROOM = 24
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // egress arbiter
  input  logic            grant_valid,
  input  logic [1:0]      grant_vc,
  output logic [3:0]      vc_credit_ok,
  output logic            grant_ok,

  // crossbar egress
  input  logic            eg_valid,
  input  logic [255:0]    eg_data,
  input  logic            eg_first,
  input  logic            eg_last,
  input  logic            eg_abort,

  // transmit FIFO space and own freed counts
  input  logic [5:0]      free_beats,
  input  logic [3:0][7:0] freed,

  // link control
  input  logic            link_up,
  input  logic            init_done,
  input  logic [9:0]      expected,
  input  logic [3:0]      nak_count,
  input  logic            link_clear,
  input  logic            partner_valid,
  input  logic [9:0]      partner_ack,
  input  logic            replay_request,
  input  logic [3:0][7:0] partner_freed,
  input  logic            ack_owed,
  input  logic [15:0]     replay_timeout,
  input  logic            l1_hold,
  input  logic            l1_lanes_idle,
  output logic            tx_drained,

  // beats to the CRC and FEC generator
  output logic            tx_data_clk,
  output logic            tx_valid,
  output logic            tx_first,
  output logic            tx_last,
  output logic [255:0]    tx_data,
  output logic            tx_bad_crc
);

  localparam logic [1:0] SCHED_FREE = 2'd0;
  localparam logic [1:0] SCHED_HOLD = 2'd1;
  localparam logic [1:0] SCHED_SEND = 2'd2;

  // input register
  logic            in_valid;
  logic            in_first;
  logic            in_last;
  logic            in_abort;
  logic [255:0]    in_data;

  // granted flits, oldest first
  logic [1:0]      grant_count;
  logic [1:0][1:0] queue_vc;
  logic            flit_active;
  logic            flit_fill;
  logic [2:0]      flit_beat;
  logic [4:0]      flit_slot;

  // sequence numbers
  logic [9:0]      next_seq;
  logic [9:0]      base;
  logic [31:0]     slot_null;

  // scheduler of replayed, idle and init flits
  logic [1:0]      sched;
  logic            sched_replay;
  logic [2:0]      sched_beat;
  logic            replay_pending;
  logic [9:0]      replay_ptr;
  logic            read_valid;
  logic            read_first;
  logic            read_last;
  logic            read_null;
  logic            read_keep;
  logic [9:0]      read_seq;
  logic [4:0]      read_slot;

  // partner credits and FIFO room
  logic [3:0][7:0] sent;
  logic [3:0][7:0] outstanding;
  logic [5:0]      pending;
  logic            tx_valid_1;
  logic            tx_valid_2;
  logic [15:0]     timer;
  logic            gate_enable;

  // granted beat
  logic            granted_beat;
  logic            granted_first;
  logic            granted_last;
  logic            cancel;
  logic            pop;
  logic [2:0]      beat_index;

  // room
  logic [6:0]      committed;
  logic            room_flit;
  logic            room_idle;
  logic            room_grant;

  // Acks and replay
  logic [9:0]      window;
  logic [9:0]      ack_distance;
  logic            ack_apply;
  logic [9:0]      base_new;
  logic            ptr_behind;
  logic            timer_expire;
  logic            timer_restart;
  logic            replay_pending_next;
  logic            replay_consume;
  logic            replay_start;
  logic            idle_allowed;
  logic            header_owed;

  // scheduler decisions
  logic [1:0]      sched_next;
  logic            sched_replay_next;
  logic            issue;
  logic            issue_idle;
  logic            issue_read;
  logic            issue_start;

  // credits
  logic [3:0][1:0] unnumbered;
  logic [1:0]      unnumbered_total;
  logic [9:0]      shared_use;
  logic [10:0]     window_use;

  // output beat
  logic            beat_out;
  logic            out_first;
  logic            out_last;
  logic            out_bad;
  logic [255:0]    body;
  logic [1:0]      out_type;
  logic [9:0]      out_seq;
  logic [1:0]      out_vc;
  logic            out_done;
  logic [63:0]     header;
  logic [255:0]    beat_data;

  // replay store
  logic            store_write;
  logic            store_read;
  logic [4:0]      store_slot;
  logic [7:0]      store_address;
  logic [255:0]    read_data;

  // register the crossbar beat
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= eg_valid;
      in_abort <= eg_abort;
    end
    in_first <= eg_first;
    in_last <= eg_last;
  end

  always_ff @(posedge tx_data_clk) begin
    in_data <= eg_data;
  end

  // place the granted beat in its flit
  // An abort before the first beat cancels the grant. An abort inside the
  // flit is sent as zero beats up to the eighth.
  assign granted_beat = in_valid | (in_abort & flit_active) | flit_fill;
  assign cancel = in_abort & ~flit_active;
  assign granted_first = in_valid & in_first;
  assign beat_index = in_first ? 3'd0 : flit_beat + 3'd1;
  assign granted_last = granted_beat & (beat_index == 3'd7);
  assign pop = granted_last | cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_active <= 1'b0;
      flit_fill <= 1'b0;
    end else if (granted_last) begin
      flit_active <= 1'b0;
      flit_fill <= 1'b0;
    end else begin
      flit_active <= flit_active | granted_first;
      flit_fill <= flit_fill | (in_abort & flit_active);
    end
    if (granted_beat) begin
      flit_beat <= beat_index;
    end
    if (granted_first) begin
      flit_slot <= next_seq[4:0];
    end
  end

  // queue the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= 2'd0;
    end else begin
      grant_count <= grant_count + 2'(grant_valid) - 2'(pop);
    end
    if (pop) begin
      queue_vc[0] <= queue_vc[1];
    end
    if (grant_valid) begin
      queue_vc[grant_count - 2'(pop)] <= grant_vc;
    end
  end

  // number the granted flits
  // A flit that starts while the link is not active is numbered too, but is
  // sent with a bad CRC and replays as a null flit.
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      next_seq <= '0;
    end else if (granted_first) begin
      next_seq <= next_seq + 10'd1;
    end
    if (granted_first) begin
      slot_null[next_seq[4:0]] <= ~link_up;
    end else if (in_abort && flit_active) begin
      slot_null[flit_slot] <= 1'b1;
    end
  end

  // apply the partner's Ack, ignoring stale values
  assign window = next_seq - base;
  assign ack_distance = partner_ack - base;
  assign ack_apply = partner_valid & (ack_distance <= window);
  assign base_new = ack_apply ? partner_ack : base;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      base <= '0;
    end else begin
      base <= base_new;
    end
  end

  // count the room left in the FIFO
  // pending holds the reserved beats not yet past tx_valid. The scheduler's
  // flags are registered, a cycle late, which is safe because two
  // reservations are always more than a cycle apart.
  assign committed = 7'(pending) + 7'(tx_valid_1) + 7'(tx_valid_2);

  assign room_grant = 7'(free_beats) >= committed + 7'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      room_flit <= 1'b0;
      room_idle <= 1'b0;
    end else begin
      room_flit <= 7'(free_beats) >= committed + 7'd8;
      room_idle <= 7'(free_beats) >= committed + 7'(IDLE_ROOM);
    end
  end

  // run the replay timer while flits are unacknowledged
  assign timer_expire = link_up & (replay_timeout != 16'd0) & (timer >= replay_timeout);
  assign timer_restart = ~link_up | (base == next_seq) | (ack_apply & (partner_ack != base)) | replay_start | timer_expire;

  always_ff @(posedge clk) begin
    if (reset || link_clear || timer_restart) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // stop idle flits once L1 is requested and every flit is acknowledged
  // A numbered flit received after the last header sent still owes the
  // partner one idle flit, or its L1 entry would wait for an Ack forever.
  // Once the lanes are in electrical idle that flit is built only after L1
  // exit, since a header built earlier would leave with stale counts.
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      header_owed <= 1'b0;
    end else begin
      header_owed <= ack_owed | (header_owed & ~(beat_out & out_first));
    end
  end

  assign idle_allowed = ~l1_hold | (base != next_seq) | (header_owed & ~l1_lanes_idle);

  // choose the next replayed, idle or init flit
  // The scheduler leaves FREE only with no grant outstanding, and grant_ok
  // falls with it, so a grant already on its way sends it back from HOLD.
  always_comb begin
    sched_next = sched;
    sched_replay_next = sched_replay;
    issue = 1'b0;
    replay_consume = 1'b0;
    replay_start = 1'b0;
    case (sched)
      SCHED_FREE: begin
        if (grant_count == 2'd0 && !grant_valid) begin
          if (replay_pending && link_up) begin
            sched_next = SCHED_HOLD;
            sched_replay_next = 1'b1;
          end else if (idle_allowed && room_idle) begin
            sched_next = SCHED_HOLD;
            sched_replay_next = 1'b0;
          end
        end
      end
      SCHED_HOLD: begin
        if (grant_valid) begin
          sched_next = SCHED_FREE;
        end else if (sched_replay) begin
          replay_consume = 1'b1;
          replay_start = 1'b1;
          sched_next = (base == next_seq) ? SCHED_FREE : SCHED_SEND;
        end else begin
          sched_next = SCHED_SEND;
        end
      end
      default: begin
        if (sched_beat == 3'd0 && sched_replay && replay_ptr == next_seq) begin
          sched_next = SCHED_FREE;
        end else if (sched_beat != 3'd0 || room_flit) begin
          issue = 1'b1;
          if (sched_beat == 3'd7) begin
            if (sched_replay) begin
              replay_consume = replay_pending;
              replay_start = replay_pending;
            end else begin
              sched_next = SCHED_FREE;
            end
          end
        end
      end
    endcase
    if (sched_next == SCHED_FREE) begin
      sched_replay_next = 1'b0;
    end
  end

  assign issue_start = issue & (sched_beat == 3'd0);
  assign issue_idle = issue & ~sched_replay;
  assign issue_read = issue & sched_replay;

  always_ff @(posedge clk) begin
    if (reset) begin
      sched <= SCHED_FREE;
      sched_replay <= 1'b0;
      read_valid <= 1'b0;
      read_keep <= 1'b0;
    end else begin
      sched <= sched_next;
      sched_replay <= sched_replay_next;
      read_valid <= issue_read;
      read_keep <= issue_read & ~((sched_beat == 3'd0) ? slot_null[replay_ptr[4:0]] : read_null);
    end
    if (sched == SCHED_HOLD || issue) begin
      sched_beat <= (sched == SCHED_HOLD) ? 3'd0 : sched_beat + 3'd1;
    end
    if (issue_read) begin
      read_first <= sched_beat == 3'd0;
      read_last <= sched_beat == 3'd7;
    end
    if (issue_read && sched_beat == 3'd0) begin
      read_null <= slot_null[replay_ptr[4:0]];
      read_seq <= replay_ptr;
      read_slot <= replay_ptr[4:0];
    end
  end

  // hold a replay request until the scheduler takes it
  assign replay_pending_next = (replay_pending & ~replay_consume) | replay_request | timer_expire;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= replay_pending_next;
    end
  end

  // step the replay pointer
  // An Ack that passes the pointer moves it to base, so acknowledged flits
  // are not sent again.
  assign ptr_behind = (replay_ptr - partner_ack) > (next_seq - partner_ack);

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      replay_ptr <= '0;
    end else if (replay_start) begin
      replay_ptr <= base;
    end else if (issue_read && sched_beat == 3'd0) begin
      replay_ptr <= replay_ptr + 10'd1;
    end else if (ack_apply && sched_replay && ptr_behind) begin
      replay_ptr <= partner_ack;
    end
  end

  // keep the partner's credits
  // A grant holds its credit from the next cycle. Until its first beat it
  // is counted here, and from then on in sent.
  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      if (reset || link_clear) begin
        sent[vc] <= '0;
      end else if (granted_first && queue_vc[0] == vc[1:0]) begin
        sent[vc] <= sent[vc] + 8'd1;
      end
    end
  end

  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      unnumbered[vc] = 2'(grant_count != 2'd0 && !flit_active && queue_vc[0] == vc[1:0])
                       + 2'(grant_count == 2'd2 && queue_vc[1] == vc[1:0]);
    end
    unnumbered_total = grant_count - 2'(flit_active);
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      outstanding[vc] <= sent[vc] - partner_freed[vc] + 8'(unnumbered[vc]);
    end
  end

  // flag the VCs within the partner's credits
  always_comb begin
    shared_use = '0;
    for (int vc = 0; vc < 4; vc++) begin
      if (outstanding[vc] > 8'd1) begin
        shared_use = shared_use + 10'(outstanding[vc] - 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      if (reset) begin
        vc_credit_ok[vc] <= 1'b0;
      end else begin
        vc_credit_ok[vc] <= (outstanding[vc] == 8'd0) | (shared_use < 10'(SHARED_CREDITS));
      end
    end
  end

  // flag room for one more grant
  assign window_use = 11'(window) + 11'(unnumbered_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_ok <= 1'b0;
    end else begin
      grant_ok <= (sched_next == SCHED_FREE) & ~replay_pending_next & ~link_clear & link_up & ~l1_hold
                  & (grant_count != 2'd2) & (window_use < 11'(REPLAY_SLOTS)) & room_grant;
    end
  end

  // reserve FIFO room for each flit
  assign beat_out = granted_beat | issue_idle | read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending + (grant_valid ? 6'd8 : 6'd0) + (issue_start ? 6'd8 : 6'd0)
                 - (cancel ? 6'd8 : 6'd0) - 6'(tx_valid);
    end
  end

  // report an empty transmit path for L1
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_drained <= 1'b0;
    end else begin
      tx_drained <= (base == next_seq) & (grant_count == 2'd0) & ~grant_valid & (sched == SCHED_FREE)
                    & ~replay_pending & (pending == 6'd0) & ~tx_valid_1 & ~tx_valid_2
                    & (free_beats == 6'd32);
    end
  end

  // build the beat
  // The body is an AND-OR of registered selects, to keep the wide mux short.
  assign body = (in_data & {256{in_valid}}) | (read_data & {256{read_keep}});

  always_comb begin
    if (granted_beat) begin
      out_first = granted_first;
      out_last = granted_last;
      out_type = TYPE_PAYLOAD;
      out_seq = next_seq;
      out_vc = queue_vc[0];
      out_done = 1'b0;
      out_bad = in_abort | flit_fill | (granted_first & ~link_up);
    end else if (read_valid) begin
      out_first = read_first;
      out_last = read_last;
      out_type = read_null ? TYPE_NULL : TYPE_PAYLOAD;
      out_seq = read_seq;
      out_vc = read_data[HDR_VC_LSB +: 2];
      out_done = 1'b0;
      out_bad = read_first & ~link_up;
    end else begin
      out_first = sched_beat == 3'd0;
      out_last = sched_beat == 3'd7;
      out_type = link_up ? TYPE_IDLE : TYPE_INIT;
      out_seq = '0;
      out_vc = '0;
      out_done = ~link_up & init_done;
      out_bad = 1'b0;
    end
  end

  // insert the link header into beat 0
  assign header = {freed, 2'b00, out_vc, expected, out_seq, nak_count, 1'b0, out_done, out_type};
  assign beat_data = out_first ? {body[255:64], header} : body;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_valid_1 <= 1'b0;
      tx_valid_2 <= 1'b0;
    end else begin
      tx_valid <= beat_out;
      tx_valid_1 <= tx_valid;
      tx_valid_2 <= tx_valid_1;
    end
    tx_first <= out_first;
    tx_last <= out_last;
    tx_bad_crc <= beat_out & out_bad;
  end

  always_ff @(posedge tx_data_clk) begin
    tx_data <= beat_data;
  end

  // gate the datapath clock
  // The enable covers every cycle in which a beat can arrive or leave, and
  // the cycle after the last beat for the generator's second stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= grant_valid | (grant_count != 2'd0) | (sched != SCHED_FREE) | beat_out | tx_valid;
    end
  end

  ll_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(tx_data_clk)
  );

  // replay store, one quarter of each beat in each macro
  // The stored beat 0 keeps its header, so a replay takes the VC from it.
  assign store_write = in_valid;
  assign store_slot = in_first ? next_seq[4:0] : flit_slot;
  assign store_read = issue_read & ((sched_beat == 3'd0) | ~read_null);
  assign store_address = store_write ? {store_slot, beat_index}
                       : (sched_beat == 3'd0) ? {replay_ptr[4:0], 3'd0} : {read_slot, sched_beat};

  ll_sram_replay u_replay0 (
    .clk(clk), .enable(store_write | store_read), .write(store_write), .address(store_address),
    .write_data(beat_data[63:0]), .read_data(read_data[63:0])
  );

  ll_sram_replay u_replay1 (
    .clk(clk), .enable(store_write | store_read), .write(store_write), .address(store_address),
    .write_data(beat_data[127:64]), .read_data(read_data[127:64])
  );

  ll_sram_replay u_replay2 (
    .clk(clk), .enable(store_write | store_read), .write(store_write), .address(store_address),
    .write_data(beat_data[191:128]), .read_data(read_data[191:128])
  );

  ll_sram_replay u_replay3 (
    .clk(clk), .enable(store_write | store_read), .write(store_write), .address(store_address),
    .write_data(beat_data[255:192]), .read_data(read_data[255:192])
  );

  // check the pipeline rules
  assert property (@(posedge clk) disable iff (reset) $onehot0({granted_beat, issue_idle, read_valid}));
  assert property (@(posedge clk) disable iff (reset) !(store_write && store_read));
  assert property (@(posedge clk) disable iff (reset) in_valid && in_first |-> !flit_active);
  assert property (@(posedge clk) disable iff (reset) in_valid && !in_first |-> flit_active && !flit_fill);
  assert property (@(posedge clk) disable iff (reset) in_valid && in_last |-> beat_index == 3'd7);
  assert property (@(posedge clk) disable iff (reset) granted_first |-> window < 10'(REPLAY_SLOTS));
  assert property (@(posedge clk) disable iff (reset) grant_valid |-> grant_count != 2'd2 || pop);
  assert property (@(posedge clk) disable iff (reset) cancel |-> grant_count != 2'd0);
  assert property (@(posedge clk) disable iff (reset) pending <= 6'd24);

endmodule
