// Ingress buffer

module ll_ingress_buf
  import ll_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            beat_valid,
  input  logic            beat_first,
  input  logic [255:0]    beat_data,
  input  logic            chk_valid,
  input  logic            chk_good,
  input  logic [159:0]    chk_hdr,
  input  logic [2:0]      chk_corr_valid,
  input  logic [2:0][7:0] chk_corr_pos,
  input  logic [2:0][7:0] chk_corr_value,
  input  logic            accept,
  input  logic            route_valid,
  input  logic [3:0]      route_port,
  input  logic [1:0]      route_vc,
  input  logic            route_config,
  input  logic            link_active,
  output logic [3:0][7:0] freed,
  output logic            buffer_empty,
  output logic            ig_valid,
  input  logic            ig_ready,
  output logic [255:0]    ig_data,
  output logic            ig_first,
  output logic            ig_last,
  output logic [3:0]      ig_dest,
  output logic [1:0]      ig_vc,
  input  logic [3:0]      ig_credit
);

  // free list
  logic [15:0] slot_free;
  logic [15:0] slot_free_next;
  logic        any_free;
  logic [3:0]  first_free;

  // beat writes
  logic        writing;
  logic [3:0]  write_slot;
  logic [2:0]  write_beat;
  logic        rf_write_enable;
  logic [6:0]  rf_write_address;

  // flits waiting for their verdict, oldest first
  logic [3:0]       pending_count;
  logic [7:0]       pending_flags;
  logic [1:0]       slotted_count;
  logic [1:0][3:0]  slotted;
  logic [3:0]       pending_count_next;
  logic [7:0]       pending_flags_next;
  logic [1:0]       slotted_count_next;
  logic [1:0][3:0]  slotted_next;
  logic             arrive;
  logic             cut;

  // cycle 7 verdict
  logic [3:0]  verdict_slot;
  logic        verdict_has_slot;
  logic [1:0]  verdict_link_vc;
  logic        commit;
  logic        count_now;
  logic        release_verdict;

  // slot contents
  logic [15:0][3:0]      slot_port;
  logic [15:0][1:0]      slot_link_vc;
  logic [15:0][2:0][7:0] slot_corr_pos;
  logic [15:0][2:0][7:0] slot_corr_value;
  logic [15:0][3:0]      slot_next;
  logic [4:0]            held_count;

  // output VC queues
  logic [3:0][3:0] queue_head;
  logic [3:0][3:0] queue_tail;
  logic [3:0]      queue_nonempty;
  logic [3:0]      append;
  logic [3:0]      pop;
  logic [3:0]      single;

  // crossbar credits
  logic [3:0][7:0] credit;
  logic [3:0]      spend;

  // read engine
  logic [3:0]  eligible;
  logic [1:0]  last_vc;
  logic [1:0]  select_vc;
  logic [3:0]  select_slot;
  logic        streaming;
  logic [3:0]  read_slot;
  logic [1:0]  read_vc;
  logic [2:0]  read_beat;
  logic [2:0]  shown_beat;
  logic        shown_valid;
  logic        output_free;
  logic        read_free;
  logic        read_fire;
  logic        start;
  logic        output_load;
  logic [6:0]  rf_read_address;

  // beat patch
  logic [2:0][7:0] patch_pos;
  logic [2:0][7:0] patch_value;
  logic [255:0]    patch_mask;
  logic [255:0]    rf_read_data;

  // slot release after the last beat
  logic [3:0]  output_slot;
  logic        release_valid;
  logic [3:0]  release_slot;
  logic [1:0]  release_link_vc;

  // pick the lowest free slot
  assign any_free = slot_free != 16'd0;

  always_comb begin
    first_free = 4'd0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        first_free = slot[3:0];
      end
    end
  end

  // write each beat at slot*8 + beat
  // A flit that finds no free slot is not stored. With 15 credits offered it
  // can only be one that is never accepted as a payload.
  assign arrive = beat_valid & beat_first;
  assign rf_write_enable = beat_valid & (beat_first ? any_free : writing);
  assign rf_write_address = beat_first ? {first_free, 3'd0} : {write_slot, write_beat};

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
    end else if (arrive) begin
      writing <= any_free;
    end else if (beat_valid && writing) begin
      writing <= write_beat != 3'd7;
    end
    if (arrive) begin
      write_slot <= first_free;
      write_beat <= 3'd1;
    end else if (beat_valid) begin
      write_beat <= write_beat + 3'd1;
    end
  end

  // A beat 0 that arrives while a flit is still being written cuts that
  // flit short. Free its slot at once, because it can only be dropped and
  // it must not hold a slot that the credits count on.
  assign cut = arrive & writing;

  // keep the flits in arrival order until their verdicts
  // Every flit gets a flag, set when it holds a slot. Slots are kept in a
  // second queue, which holds at most the last whole flit and the one
  // arriving.
  always_comb begin
    pending_flags_next = pending_flags;
    pending_count_next = pending_count;
    slotted_next = slotted;
    slotted_count_next = slotted_count;
    if (cut) begin
      pending_flags_next[pending_count[2:0] - 3'd1] = 1'b0;
      slotted_count_next = slotted_count_next - 2'd1;
    end
    if (chk_valid) begin
      pending_flags_next = pending_flags_next >> 1;
      pending_count_next = pending_count_next - 4'd1;
    end
    if (chk_valid && pending_flags[0]) begin
      slotted_next[0] = slotted[1];
      slotted_count_next = slotted_count_next - 2'd1;
    end
    if (arrive) begin
      pending_flags_next[pending_count_next[2:0]] = any_free;
      pending_count_next = pending_count_next + 4'd1;
    end
    if (arrive && any_free) begin
      slotted_next[slotted_count_next[0]] = first_free;
      slotted_count_next = slotted_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= 4'd0;
      slotted_count <= 2'd0;
    end else begin
      pending_count <= pending_count_next;
      slotted_count <= slotted_count_next;
    end
    pending_flags <= pending_flags_next;
    slotted <= slotted_next;
  end

  // decide the flit's slot at cycle 7
  assign verdict_slot = slotted[0];
  assign verdict_has_slot = pending_flags[0];
  assign verdict_link_vc = chk_hdr[HDR_VC_LSB +: 2];
  assign commit = chk_valid & accept & (chk_hdr[HDR_TYPE_LSB +: 2] == TYPE_PAYLOAD) & route_valid & ~route_config & verdict_has_slot;
  assign count_now = chk_valid & accept & ~commit;
  assign release_verdict = chk_valid & verdict_has_slot & ~commit;

  // store the route and corrections of a committed flit
  always_ff @(posedge clk) begin
    if (commit) begin
      slot_port[verdict_slot] <= route_port;
      slot_link_vc[verdict_slot] <= verdict_link_vc;
      for (int index = 0; index < 3; index++) begin
        slot_corr_pos[verdict_slot][index] <= chk_corr_pos[index];
        slot_corr_value[verdict_slot][index] <= chk_corr_value[index] & {8{chk_corr_valid[index]}};
      end
    end
  end

  // update the free list
  always_comb begin
    slot_free_next = slot_free;
    if (arrive && any_free) begin
      slot_free_next[first_free] = 1'b0;
    end
    if (cut) begin
      slot_free_next[write_slot] = 1'b1;
    end
    if (release_verdict) begin
      slot_free_next[verdict_slot] = 1'b1;
    end
    if (release_valid) begin
      slot_free_next[release_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      slot_free <= slot_free_next;
    end
  end

  // count slots held by accepted flits
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= 5'd0;
    end else if (commit && !release_valid) begin
      held_count <= held_count + 5'd1;
    end else if (release_valid && !commit) begin
      held_count <= held_count - 5'd1;
    end
  end

  assign buffer_empty = held_count == 5'd0;

  // count freed slots for the link header
  assign release_link_vc = slot_link_vc[release_slot];

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      if (reset || !link_active) begin
        freed[vc] <= 8'd0;
      end else begin
        freed[vc] <= freed[vc] + 8'(count_now && verdict_link_vc == vc[1:0]) + 8'(release_valid && release_link_vc == vc[1:0]);
      end
    end
  end

  // queue committed flits by output VC
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      append[vc] = commit & (route_vc == vc[1:0]);
      pop[vc] = start & (select_vc == vc[1:0]);
      single[vc] = queue_head[vc] == queue_tail[vc];
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      if (reset) begin
        queue_nonempty[vc] <= 1'b0;
      end else if (append[vc]) begin
        queue_nonempty[vc] <= 1'b1;
      end else if (pop[vc] && single[vc]) begin
        queue_nonempty[vc] <= 1'b0;
      end
      if (append[vc] && (!queue_nonempty[vc] || (pop[vc] && single[vc]))) begin
        queue_head[vc] <= verdict_slot;
      end else if (pop[vc]) begin
        queue_head[vc] <= slot_next[queue_head[vc]];
      end
      if (append[vc]) begin
        queue_tail[vc] <= verdict_slot;
      end
      if (append[vc] && queue_nonempty[vc]) begin
        slot_next[queue_tail[vc]] <= verdict_slot;
      end
    end
  end

  // count crossbar credits
  always_ff @(posedge clk) begin
    for (int vc = 0; vc < 4; vc++) begin
      if (reset) begin
        credit[vc] <= 8'd0;
      end else if (ig_credit[vc] && !spend[vc]) begin
        credit[vc] <= credit[vc] + 8'd1;
      end else if (spend[vc] && !ig_credit[vc]) begin
        credit[vc] <= credit[vc] - 8'd1;
      end
    end
  end

  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      spend[vc] = ig_valid & ig_ready & ig_first & (ig_vc == vc[1:0]);
    end
  end

  // choose the next VC round robin
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      eligible[vc] = queue_nonempty[vc] & (credit[vc] != 8'd0);
    end
    select_vc = last_vc;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_vc + step[1:0])]) begin
        select_vc = 2'(last_vc + step[1:0]);
      end
    end
  end

  assign select_slot = queue_head[select_vc];

  // read one beat a cycle while the output stage moves
  // The register-file output is the first stage and holds while ren is low.
  assign streaming = read_beat != 3'd0;
  assign output_free = ~ig_valid | ig_ready;
  assign read_free = ~shown_valid | output_free;
  assign read_fire = read_free & (streaming | (eligible != 4'd0));
  assign start = read_fire & ~streaming;
  assign rf_read_address = streaming ? {read_slot, read_beat} : {select_slot, 3'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat <= 3'd0;
      last_vc <= 2'd3;
      shown_valid <= 1'b0;
    end else begin
      if (read_fire) begin
        read_beat <= read_beat + 3'd1;
      end
      if (start) begin
        last_vc <= select_vc;
      end
      if (read_fire) begin
        shown_valid <= 1'b1;
      end else if (output_free) begin
        shown_valid <= 1'b0;
      end
    end
    if (start) begin
      read_slot <= select_slot;
      read_vc <= select_vc;
    end
  end

  // the beat on the register-file output is the one before read_beat
  assign shown_beat = read_beat - 3'd1;

  // patch the corrections into the beat
  assign patch_pos = slot_corr_pos[read_slot];
  assign patch_value = slot_corr_value[read_slot];

  always_comb begin
    patch_mask = '0;
    for (int index = 0; index < 3; index++) begin
      for (int column = 0; column < 32; column++) begin
        if (patch_pos[index] == {shown_beat, column[4:0]}) begin
          patch_mask[8 * column +: 8] = patch_mask[8 * column +: 8] | patch_value[index];
        end
      end
    end
  end

  // load the output stage
  assign output_load = shown_valid & output_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      ig_valid <= 1'b0;
      ig_first <= 1'b0;
      ig_last <= 1'b0;
      ig_dest <= 4'd0;
      ig_vc <= 2'd0;
    end else begin
      if (output_free) begin
        ig_valid <= shown_valid;
      end
      if (output_load) begin
        ig_first <= shown_beat == 3'd0;
        ig_last <= shown_beat == 3'd7;
        ig_dest <= slot_port[read_slot];
        ig_vc <= read_vc;
      end
    end
    if (output_load) begin
      ig_data <= rf_read_data ^ patch_mask;
      output_slot <= read_slot;
    end
  end

  // free the slot once its last beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= ig_valid & ig_ready & ig_last;
    end
    release_slot <= output_slot;
  end

  // four register files, one quarter of every beat each
  ll_rf_ingress u_rf0 (
    .clk(clk),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(beat_data[63:0]),
    .read_enable(read_fire),
    .read_address(rf_read_address),
    .read_data(rf_read_data[63:0])
  );

  ll_rf_ingress u_rf1 (
    .clk(clk),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(beat_data[127:64]),
    .read_enable(read_fire),
    .read_address(rf_read_address),
    .read_data(rf_read_data[127:64])
  );

  ll_rf_ingress u_rf2 (
    .clk(clk),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(beat_data[191:128]),
    .read_enable(read_fire),
    .read_address(rf_read_address),
    .read_data(rf_read_data[191:128])
  );

  ll_rf_ingress u_rf3 (
    .clk(clk),
    .write_enable(rf_write_enable),
    .write_address(rf_write_address),
    .write_data(beat_data[255:192]),
    .read_enable(read_fire),
    .read_address(rf_read_address),
    .read_data(rf_read_data[255:192])
  );

  // beat 0 of a flit committed into an idle buffer leaves three cycles later
  assert property (@(posedge clk) disable iff (reset) $past(!reset && commit && held_count == 5'd0 && credit[route_vc] != 8'd0, 3) |-> ig_valid && ig_first);

  // queues of unchecked flits stay within their depth
  assert property (@(posedge clk) disable iff (reset) !(arrive && !chk_valid && pending_count == 4'd8));
  assert property (@(posedge clk) disable iff (reset) !(arrive && any_free && !cut && !(chk_valid && pending_flags[0]) && slotted_count == 2'd2));
  assert property (@(posedge clk) disable iff (reset) !(chk_valid && pending_count == 4'd0));

  // no more held flits than slots
  assert property (@(posedge clk) disable iff (reset) held_count <= 5'd16);

  // offer a flit only with a crossbar credit, and never overrun the count
  assert property (@(posedge clk) disable iff (reset) !(ig_valid && ig_first && credit[ig_vc] == 8'd0));

  for (genvar vc = 0; vc < 4; vc++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (reset) !(ig_credit[vc] && credit[vc] == 8'd255));
  end

endmodule
