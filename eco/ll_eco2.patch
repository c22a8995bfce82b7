diff -ruN a/rtl/ll_elastic_buf.sv b/rtl/ll_elastic_buf.sv
--- a/rtl/ll_elastic_buf.sv
+++ b/rtl/ll_elastic_buf.sv
@@ -104,7 +104,10 @@
 
   // step the write pointer
   // It starts again only when both sides are in reset, so its Gray bus never
-  // jumps while the reader uses it.
+  // jumps while the reader uses it. The lane reset is asserted
+  // asynchronously, so the edge that it meets can step some of these
+  // flip-flops and not others. The Gray code changes one bit in a step, so
+  // it holds either position, and the reset takes the rest from it again.
   always_ff @(posedge wr_clk) begin
     if (wr_joint_reset) begin
       wr_addr <= '0;
@@ -116,6 +119,10 @@
       wr_lap <= wr_lap_step;
       wr_gray <= position_gray(wr_lap_step, wr_addr_step);
       wr_full_code <= position_gray(~wr_lap_step, wr_addr_step);
+    end else if (wr_reset) begin
+      wr_addr <= gray_addr(wr_gray);
+      wr_lap <= gray_lap(wr_gray);
+      wr_full_code <= position_gray(~gray_lap(wr_gray), gray_addr(wr_gray));
     end
   end
 
diff -ruN a/rtl/ll_tx.sv b/rtl/ll_tx.sv
--- a/rtl/ll_tx.sv
+++ b/rtl/ll_tx.sv
@@ -125,6 +125,7 @@
   logic            replay_start;
   logic            idle_allowed;
   logic            header_owed;
+  logic            l1_idle_sent;
 
   // scheduler decisions
   logic [1:0]      sched_next;
@@ -284,10 +285,13 @@
   // stop idle flits once L1 is requested and every flit is acknowledged
   // A numbered flit received after the last header sent still owes the
   // partner one idle flit, or its L1 entry would wait for an Ack forever.
-  // Once the lanes are in electrical idle that flit is built only after L1
-  // exit, since a header built earlier would leave with stale counts. The
-  // link control requests electrical idle in the cycle after tx_drained, so
-  // the flit waits from that cycle on.
+  // That flit goes once for each request: a partner that keeps sending owes
+  // a new Ack with every flit, and each idle flit would keep the FIFO busy.
+  // Later Acks go in the first header after L1 exit. Once the lanes are in
+  // electrical idle the owed flit is built only after L1 exit, since a
+  // header built earlier would leave with stale counts. The link control
+  // requests electrical idle in the cycle after tx_drained, so the flit
+  // waits from that cycle on.
   always_ff @(posedge clk) begin
     if (reset || link_clear) begin
       header_owed <= 1'b0;
@@ -296,7 +300,16 @@
     end
   end
 
-  assign idle_allowed = ~l1_hold | (base != next_seq) | (header_owed & ~l1_lanes_idle & ~tx_drained);
+  always_ff @(posedge clk) begin
+    if (reset || link_clear || !l1_hold) begin
+      l1_idle_sent <= 1'b0;
+    end else if (sched == SCHED_HOLD && !grant_valid && !sched_replay && base == next_seq) begin
+      l1_idle_sent <= 1'b1;
+    end
+  end
+
+  assign idle_allowed = ~l1_hold | (base != next_seq)
+                        | (header_owed & ~l1_idle_sent & ~l1_lanes_idle & ~tx_drained);
 
   // choose the next replayed, idle or init flit
   // The scheduler leaves FREE only with no grant outstanding, and grant_ok
diff -ruN a/rtl/ll_tx_fifo.sv b/rtl/ll_tx_fifo.sv
--- a/rtl/ll_tx_fifo.sv
+++ b/rtl/ll_tx_fifo.sv
@@ -252,7 +252,11 @@
 
   // step the read pointer
   // In a reset of both sides the reader copies the writer's pointer, which
-  // the writer is setting to zero.
+  // the writer is setting to zero. The transmit reset is asserted
+  // asynchronously, so the edge that it meets can step some of these
+  // flip-flops and not others. The Gray code steps from its own value and
+  // changes one bit, so it holds either position, and the reset takes the
+  // position from it again, which also ends a copy.
   always_ff @(posedge rd_clk) begin
     if (rd_joint_reset) begin
       rd_position <= from_gray(wr_gray_sync);
@@ -260,13 +264,13 @@
     end else begin
       if (copy_now) begin
         rd_position <= rd_position - 6'(FLIT_BEATS - 1);
-      end else if (in_copy && rd_reset) begin
-        rd_position <= from_gray(rd_gray);
+      end else if (rd_reset) begin
+        rd_position <= from_gray(rd_gray) + position_t'(step_gray);
       end else if (step_position) begin
         rd_position <= rd_position_next;
       end
       if (step_gray) begin
-        rd_gray <= to_gray(rd_position_next);
+        rd_gray <= to_gray(from_gray(rd_gray) + 1'b1);
       end
     end
   end
@@ -308,12 +312,14 @@
   end
 
   // register the lane controls
+  // A transmit reset holds the lanes in electrical idle, so the level that
+  // acknowledges it stays high through the reset, and pm_l1_ack with it.
   always_ff @(posedge rd_clk) begin
     if (rd_reset) begin
       lane_skp <= 1'b0;
       lane_pad <= 1'b0;
       lane_idle <= 1'b1;
-      elecidle_level <= 1'b0;
+      elecidle_level <= 1'b1;
     end else begin
       lane_skp <= (~send_slot & ~idle_next) | pad_beat;
       lane_pad <= pad_beat;
diff -ruN a/tb/ll_pointer_reset_tb.sv b/tb/ll_pointer_reset_tb.sv
--- a/tb/ll_pointer_reset_tb.sv
+++ b/tb/ll_pointer_reset_tb.sv
@@ -0,0 +1,505 @@
+// Pointer reset race bench
+module ll_pointer_reset_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // Elastic-buffer depth of the design as built (ll_port's EB_DEPTH)
+  localparam int EB_DEPTH = 8;
+  localparam int TRIALS = 200;
+
+  real core_period = 0.9433;
+  real lane_period = 0.9997;
+  real tx_period = 1.0;
+  int seed;
+  string part;
+  bit finished;
+
+  function automatic void fail(string reason);
+    if (finished) return;
+    finished = 1;
+    $display("[%10.3f ns] ERROR %s", $realtime, reason);
+    $display("BENCH FAIL %s", reason);
+    $finish;
+  endfunction
+
+  function automatic void say(string text);
+    if (!finished) $display("[%10.3f ns] %s", $realtime, text);
+  endfunction
+
+  // Clocks
+
+  logic lane_clk = 0;
+  logic core_clk = 0;
+  logic tx_clk = 0;
+
+  initial begin
+    #0.31;
+    forever #(lane_period / 2.0) lane_clk = ~lane_clk;
+  end
+
+  initial begin
+    #0.2;
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    #0.37;
+    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
+  end
+
+  // Resets, the lane and transmit ones through the port's synchronizer
+
+  logic lane_rst_n = 0;
+  logic tx_rst_n = 0;
+  logic core_reset = 1;
+  logic lane_reset;
+  logic tx_reset;
+
+  ll_reset_sync u_lane_reset (.clk(lane_clk), .rst_n(lane_rst_n), .reset(lane_reset));
+  ll_reset_sync u_tx_reset (.clk(tx_clk), .rst_n(tx_rst_n), .reset(tx_reset));
+
+  // Elastic buffer
+
+  logic        eb_wr_valid = 0;
+  logic [63:0] eb_wr_word = 0;
+  logic        eb_wr_marker = 0;
+  logic        eb_pop;
+  logic [63:0] eb_word;
+  logic        eb_marker;
+  logic        eb_nonempty;
+  logic        eb_ready;
+  logic        eb_overflow;
+
+  ll_elastic_buf #(.DEPTH(EB_DEPTH)) u_eb (
+    .wr_clk(lane_clk), .wr_reset(lane_reset), .wr_valid(eb_wr_valid), .wr_word(eb_wr_word),
+    .wr_marker(eb_wr_marker), .rd_clk(core_clk), .rd_reset(core_reset), .rd_pop(eb_pop), .rd_word(eb_word),
+    .rd_marker(eb_marker), .rd_nonempty(eb_nonempty), .rd_lane_ready(eb_ready), .rd_overflow(eb_overflow)
+  );
+
+  // The reader is faster than the lane and pops every word, so the buffer never fills
+  assign eb_pop = eb_nonempty;
+
+  // Transmit FIFO
+
+  logic             fifo_wr_valid = 0;
+  logic             fifo_wr_first = 0;
+  logic [255:0]     fifo_wr_data = 0;
+  logic [5:0]       fifo_free;
+  logic             fifo_elecidle_ack;
+  logic [3:0][63:0] fifo_lane_word;
+  logic             fifo_lane_skp;
+  logic             fifo_lane_pad;
+  logic             fifo_lane_idle;
+
+  ll_tx_fifo u_fifo (
+    .wr_clk(core_clk), .wr_reset(core_reset), .scan_en(1'b0), .wr_valid(fifo_wr_valid),
+    .wr_first(fifo_wr_first), .wr_data(fifo_wr_data), .free_beats(fifo_free), .elecidle_req(1'b0),
+    .elecidle_ack(fifo_elecidle_ack), .rd_clk(tx_clk), .rd_reset(tx_reset), .lane_word(fifo_lane_word),
+    .lane_skp(fifo_lane_skp), .lane_pad(fifo_lane_pad), .lane_idle(fifo_lane_idle)
+  );
+
+  // Lane words for the elastic buffer
+  // Each valid word carries its own number. Markers come 10 to 30 words
+  // apart, more than EB_DEPTH words, as the far end's SKP runs give them.
+  int eb_seq;
+  int eb_marker_gap = 12;
+  bit eb_markers [int];
+  real eb_presented [int];
+
+  always @(posedge lane_clk) begin
+    if ($urandom_range(99) < 90) begin
+      eb_seq++;
+      eb_marker_gap--;
+      eb_wr_valid <= 1;
+      eb_wr_word <= {32'hE1B0_0000, 32'(eb_seq)};
+      eb_wr_marker <= eb_marker_gap == 0;
+      eb_markers[eb_seq] = eb_marker_gap == 0;
+      eb_presented[eb_seq] = $realtime + lane_period;
+      if (eb_marker_gap == 0) eb_marker_gap = $urandom_range(30, 10);
+    end else begin
+      eb_wr_valid <= 0;
+      eb_wr_word <= $urandom;
+      eb_wr_marker <= $urandom;
+    end
+  end
+
+  // Words at the elastic buffer's output
+  // After the lane reset ends, the words that come out must be later than
+  // every word presented before the reset, in order and without a gap.
+  bit eb_judging;
+  int eb_seq_at_reset;
+  int eb_last_out = -1;
+  int eb_words_out;
+
+  always @(negedge core_clk) begin
+    int seq;
+    if (eb_nonempty && eb_pop && !core_reset) begin
+      seq = int'(eb_word[31:0]);
+      if (eb_word[63:32] != 32'hE1B0_0000) fail($sformatf("elastic buffer put out a word never written: %016x", eb_word));
+      if (!eb_markers.exists(seq) || eb_marker != eb_markers[seq])
+        fail($sformatf("elastic buffer word %0d came out with marker %0b", seq, eb_marker));
+      if (eb_judging) begin
+        if (seq <= eb_seq_at_reset)
+          fail($sformatf("elastic buffer word %0d, presented before the lane reset (last %0d), came out after it",
+                         seq, eb_seq_at_reset));
+        if (eb_last_out > eb_seq_at_reset && seq != eb_last_out + 1)
+          fail($sformatf("elastic buffer word %0d came out after word %0d", seq, eb_last_out));
+      end
+      eb_last_out = seq;
+      eb_words_out++;
+    end
+    if (eb_overflow && !core_reset) fail("elastic buffer reported an overflow that its reader could not cause");
+  end
+
+  // One step of a Gray pointer changes one bit
+  // The pointers are sampled between edges, so a value deposited just after
+  // an edge is compared with the one before that edge.
+  logic [3:0] eb_wr_gray_seen;
+  logic [3:0] eb_rd_gray_seen;
+  logic [5:0] fifo_wr_gray_seen;
+  logic [5:0] fifo_rd_gray_seen;
+  bit gray_judging;
+  int gray_steps;
+
+  always @(negedge lane_clk) begin
+    if (gray_judging && $countones(u_eb.wr_gray ^ eb_wr_gray_seen) > 1)
+      fail($sformatf("elastic buffer wr_gray stepped from %b to %b", eb_wr_gray_seen, u_eb.wr_gray));
+    gray_steps += u_eb.wr_gray != eb_wr_gray_seen;
+    eb_wr_gray_seen = u_eb.wr_gray;
+  end
+
+  always @(negedge core_clk) begin
+    if (gray_judging && $countones(u_eb.rd_gray ^ eb_rd_gray_seen) > 1)
+      fail($sformatf("elastic buffer rd_gray stepped from %b to %b", eb_rd_gray_seen, u_eb.rd_gray));
+    if (gray_judging && $countones(u_fifo.wr_gray ^ fifo_wr_gray_seen) > 1)
+      fail($sformatf("transmit FIFO wr_gray stepped from %b to %b", fifo_wr_gray_seen, u_fifo.wr_gray));
+    eb_rd_gray_seen = u_eb.rd_gray;
+    fifo_wr_gray_seen = u_fifo.wr_gray;
+  end
+
+  always @(negedge tx_clk) begin
+    if (gray_judging && $countones(u_fifo.rd_gray ^ fifo_rd_gray_seen) > 1)
+      fail($sformatf("transmit FIFO rd_gray stepped from %b to %b", fifo_rd_gray_seen, u_fifo.rd_gray));
+    gray_steps += u_fifo.rd_gray != fifo_rd_gray_seen;
+    fifo_rd_gray_seen = u_fifo.rd_gray;
+  end
+
+  // Whole flits into the transmit FIFO
+  // Lane word L of beat b of flit n holds n, b and L. A flit starts only with
+  // room for eight beats, counting the beat written in the cycle before,
+  // which the free count shows a cycle late. Gaps between flits let the
+  // lanes send copies and pads as well as flits at line rate.
+  int fifo_next_id = 1;
+  int fifo_beat = 8;
+  int fifo_gap;
+  int fifo_gap_max;
+  bit fifo_wrote;
+
+  function automatic logic [255:0] flit_beat(int id, int beat);
+    logic [255:0] data;
+    logic [63:0] word;
+    for (int lane = 0; lane < 4; lane++) begin
+      word = {8'hF1, 24'(id), 16'(beat), 8'(lane), 8'h5A};
+      for (int symbol = 0; symbol < 8; symbol++) data[8*(4*symbol + lane) +: 8] = word[8*symbol +: 8];
+    end
+    return data;
+  endfunction
+
+  always @(posedge core_clk) begin
+    bit start;
+    start = 0;
+    if (!core_reset && fifo_beat == 8) begin
+      if (fifo_gap > 0) fifo_gap--;
+      else start = int'(fifo_free) >= 8 + int'(fifo_wrote);
+    end
+    if (start) fifo_beat = 0;
+    if (fifo_beat < 8) begin
+      fifo_wr_valid <= 1;
+      fifo_wr_first <= fifo_beat == 0;
+      fifo_wr_data <= flit_beat(fifo_next_id, fifo_beat);
+      fifo_beat++;
+      if (fifo_beat == 8) begin
+        fifo_next_id++;
+        fifo_gap = $urandom_range(fifo_gap_max);
+      end
+      fifo_wrote = 1;
+    end else begin
+      fifo_wr_valid <= 0;
+      fifo_wr_first <= 0;
+      fifo_wr_data <= {8{$urandom}};
+      fifo_wrote = 0;
+    end
+  end
+
+  // Flits on the transmit lanes
+  // After the transmit reset ends, every flit must come whole, and the flits
+  // started after the release must follow each other in order from the
+  // first of them, a copy repeating the flit before it.
+  bit fifo_judging;
+  int fifo_first_new;
+  int fifo_expected;
+  int fifo_last_flit = -1;
+  int fifo_flit_beats;
+  int fifo_flit_id;
+  int fifo_flits_out;
+  int fifo_copies;
+
+  always @(negedge tx_clk) begin
+    int id [4];
+    int beat [4];
+    bit data_word;
+    data_word = !fifo_lane_idle && !fifo_lane_skp && !tx_reset;
+    if (!data_word) begin
+      if (fifo_judging && fifo_flit_beats != 0)
+        fail($sformatf("transmit lanes cut flit %0d after %0d words", fifo_flit_id, fifo_flit_beats));
+      fifo_flit_beats = 0;
+    end else begin
+      for (int lane = 0; lane < 4; lane++) begin
+        id[lane] = int'(fifo_lane_word[lane][55:32]);
+        beat[lane] = int'(fifo_lane_word[lane][31:16]);
+        if (fifo_judging && (fifo_lane_word[lane][63:56] != 8'hF1 || fifo_lane_word[lane][15:0] != {8'(lane), 8'h5A}))
+          fail($sformatf("transmit lane %0d sent a word never written: %016x", lane, fifo_lane_word[lane]));
+      end
+      if (fifo_judging && (id[1] != id[0] || id[2] != id[0] || id[3] != id[0] || beat[1] != beat[0] ||
+                           beat[2] != beat[0] || beat[3] != beat[0]))
+        fail($sformatf("transmit lanes disagree: flits %0d/%0d/%0d/%0d beats %0d/%0d/%0d/%0d", id[0], id[1], id[2],
+                       id[3], beat[0], beat[1], beat[2], beat[3]));
+      if (fifo_flit_beats == 0) fifo_flit_id = id[0];
+      if (fifo_judging && (id[0] != fifo_flit_id || beat[0] != fifo_flit_beats))
+        fail($sformatf("transmit lanes sent beat %0d of flit %0d as word %0d of flit %0d", beat[0], id[0],
+                       fifo_flit_beats, fifo_flit_id));
+      fifo_flit_beats++;
+      if (fifo_flit_beats == 8) begin
+        fifo_flit_beats = 0;
+        if (fifo_judging) begin
+          if (fifo_flit_id == fifo_last_flit && fifo_last_flit >= fifo_first_new) begin
+            fifo_copies++;
+          end else if (fifo_flit_id != fifo_expected) begin
+            fail($sformatf("transmit lanes sent flit %0d where flit %0d was due (first flit written after the reset %0d)",
+                           fifo_flit_id, fifo_expected, fifo_first_new));
+          end else begin
+            fifo_expected++;
+          end
+        end
+        fifo_last_flit = fifo_flit_id;
+        fifo_flits_out++;
+      end
+    end
+  end
+
+  // Mix the old and new value of a register, bit by bit
+  function automatic logic [63:0] mix(logic [63:0] old_value, logic [63:0] new_value, logic [63:0] take_new);
+    return (old_value & ~take_new) | (new_value & take_new);
+  endfunction
+
+  function automatic logic [63:0] draw();
+    return {$urandom, $urandom};
+  endfunction
+
+  // Lane reset at an edge that steps the writer
+  // The reset is asserted just after the edge. Each flip-flop of the
+  // writer's pointer then holds at random its value from before the edge,
+  // as if it had seen the reset, or its new one.
+  int eb_mixed;
+
+  task automatic eb_trial(int trial);
+    logic [2:0] old_addr;
+    logic old_lap;
+    logic [3:0] old_gray;
+    logic [3:0] old_full;
+    logic [2:0] new_addr;
+    logic new_lap;
+    logic [3:0] new_gray;
+    logic [3:0] new_full;
+    real hold;
+    real release_time;
+    real due;
+    int target;
+    int cycles;
+
+    // Wait for a stepping edge
+    repeat ($urandom_range(40, 4)) @(posedge lane_clk);
+    cycles = 0;
+    do begin
+      @(negedge lane_clk);
+      old_addr = u_eb.wr_addr;
+      old_lap = u_eb.wr_lap;
+      old_gray = u_eb.wr_gray;
+      old_full = u_eb.wr_full_code;
+      @(posedge lane_clk);
+      #0.01;
+      cycles++;
+      if (cycles > 100) fail("elastic buffer writer did not step for 100 lane cycles");
+    end while (u_eb.wr_addr == old_addr && u_eb.wr_lap == old_lap);
+    new_addr = u_eb.wr_addr;
+    new_lap = u_eb.wr_lap;
+    new_gray = u_eb.wr_gray;
+    new_full = u_eb.wr_full_code;
+
+    // Assert the lane reset and deposit the race's outcome
+    lane_rst_n = 0;
+    eb_seq_at_reset = eb_seq;
+    eb_judging = 0;
+    u_eb.wr_addr = 3'(mix(64'(old_addr), 64'(new_addr), draw()));
+    u_eb.wr_lap = 1'(mix(64'(old_lap), 64'(new_lap), draw()));
+    u_eb.wr_gray = 4'(mix(64'(old_gray), 64'(new_gray), draw()));
+    u_eb.wr_full_code = 4'(mix(64'(old_full), 64'(new_full), draw()));
+    if ({u_eb.wr_addr, u_eb.wr_lap, u_eb.wr_gray, u_eb.wr_full_code} != {old_addr, old_lap, old_gray, old_full} &&
+        {u_eb.wr_addr, u_eb.wr_lap, u_eb.wr_gray, u_eb.wr_full_code} != {new_addr, new_lap, new_gray, new_full})
+      eb_mixed++;
+    if (trial < 3)
+      say($sformatf("elastic buffer trial %0d: lane reset at the step from address %0d lap %0d gray %b to address %0d lap %0d gray %b, left at address %0d lap %0d gray %b",
+                    trial, old_addr, old_lap, old_gray, new_addr, new_lap, new_gray, u_eb.wr_addr, u_eb.wr_lap,
+                    u_eb.wr_gray));
+
+    // Hold 16 to 40 lane cycles, then release
+    hold = real'(16 + $urandom_range(24)) * lane_period + real'($urandom_range(999)) / 1000.0;
+    #(hold);
+    lane_rst_n = 1;
+    release_time = $realtime;
+    eb_judging = 1;
+
+    // Every word presented after the writer is back must come out
+    // The writer stores words again 2 lane cycles, 5 core cycles and 3 lane
+    // cycles after the release, and a word presented a lane cycle after
+    // that is surely taken.
+    due = release_time + 6.0 * lane_period + 5.0 * core_period;
+    #(due + 2.0 * lane_period - $realtime);
+    target = eb_seq;
+    while (eb_last_out < target) begin
+      @(posedge core_clk);
+      if ($realtime > due + 200.0)
+        fail($sformatf("elastic buffer: word %0d presented %0.1f ns after the lane reset ended never came out (last out %0d)",
+                       target, eb_presented[target] - release_time, eb_last_out));
+    end
+    for (int s = eb_seq_at_reset + 1; s <= target; s++)
+      if (eb_presented[s] >= due && s < first_out_after(eb_seq_at_reset))
+        fail($sformatf("elastic buffer lost word %0d, presented %0.1f ns after the lane reset ended (first word out %0d)",
+                       s, eb_presented[s] - release_time, first_out_after(eb_seq_at_reset)));
+  endtask
+
+  // First word out after a reset, kept by the output monitor
+  int eb_first_after [int];
+
+  function automatic int first_out_after(int seq_at_reset);
+    return eb_first_after.exists(seq_at_reset) ? eb_first_after[seq_at_reset] : 1 << 30;
+  endfunction
+
+  always @(negedge core_clk)
+    if (eb_judging && eb_nonempty && eb_pop && !eb_first_after.exists(eb_seq_at_reset))
+      eb_first_after[eb_seq_at_reset] = int'(eb_word[31:0]);
+
+  // Transmit reset at an edge that steps the reader
+  int fifo_mixed;
+
+  task automatic fifo_trial(int trial);
+    logic [5:0] old_position;
+    logic [5:0] old_gray;
+    logic [5:0] new_position;
+    logic [5:0] new_gray;
+    real hold;
+    real start;
+    int cycles;
+    int seen;
+    fifo_gap_max = trial % 3 == 0 ? 0 : trial % 3 == 1 ? 12 : 40;
+
+    // Wait for a stepping edge
+    repeat ($urandom_range(60, 8)) @(posedge tx_clk);
+    cycles = 0;
+    do begin
+      @(negedge tx_clk);
+      old_position = u_fifo.rd_position;
+      old_gray = u_fifo.rd_gray;
+      @(posedge tx_clk);
+      #0.01;
+      cycles++;
+      if (cycles > 200) fail("transmit FIFO reader did not step for 200 tx_clk cycles");
+    end while (u_fifo.rd_position == old_position && u_fifo.rd_gray == old_gray);
+    new_position = u_fifo.rd_position;
+    new_gray = u_fifo.rd_gray;
+
+    // Assert the transmit reset and deposit the race's outcome
+    tx_rst_n = 0;
+    fifo_judging = 0;
+    u_fifo.rd_position = 6'(mix(64'(old_position), 64'(new_position), draw()));
+    u_fifo.rd_gray = 6'(mix(64'(old_gray), 64'(new_gray), draw()));
+    if ({u_fifo.rd_position, u_fifo.rd_gray} != {old_position, old_gray} &&
+        {u_fifo.rd_position, u_fifo.rd_gray} != {new_position, new_gray})
+      fifo_mixed++;
+    if (trial < 3)
+      say($sformatf("transmit FIFO trial %0d: reset at the step from position %0d to %0d, left at position %0d gray %b",
+                    trial, old_position, new_position, u_fifo.rd_position, u_fifo.rd_gray));
+
+    // Hold 16 to 40 tx_clk cycles, then release
+    hold = real'(16 + $urandom_range(24)) * tx_period + real'($urandom_range(999)) / 1000.0;
+    #(hold);
+    @(posedge core_clk);
+    #0.05;
+    tx_rst_n = 1;
+    fifo_first_new = fifo_next_id + (fifo_beat < 8 ? 1 : 0);
+    fifo_expected = fifo_first_new;
+    fifo_flit_beats = 0;
+    fifo_judging = 1;
+
+    // Six whole flits must follow
+    start = $realtime;
+    seen = fifo_expected;
+    while (fifo_expected < seen + 6) begin
+      @(posedge tx_clk);
+      if ($realtime - start > 1500.0)
+        fail($sformatf("transmit FIFO: %0d of 6 flits written after the reset reached the lanes in 1500 ns",
+                       fifo_expected - seen));
+    end
+  endtask
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9433;
+    void'($urandom(seed));
+    say($sformatf("pointer reset bench seed %0d: elastic buffer of %0d words, transmit FIFO, %0d trials each", seed,
+                  EB_DEPTH, TRIALS));
+
+    // Power on with every side in reset
+    #40.0;
+    @(posedge core_clk);
+    #0.05;
+    core_reset = 0;
+    #($urandom_range(3000) / 1000.0);
+    lane_rst_n = 1;
+    tx_rst_n = 1;
+    #100.0;
+    gray_judging = 1;
+    eb_seq_at_reset = 0;
+    eb_judging = 1;
+
+    // Both races, side by side, or one of them with +part=eb or +part=fifo
+    if (!$value$plusargs("part=%s", part)) part = "both";
+    fork
+      if (part != "fifo") begin
+        for (int trial = 0; trial < TRIALS; trial++) begin
+          eb_trial(trial);
+          if (trial % 50 == 49)
+            say($sformatf("elastic buffer: %0d lane resets, %0d of them with a partial step, %0d words out", trial + 1,
+                          eb_mixed, eb_words_out));
+        end
+      end
+      if (part != "eb") begin
+        for (int trial = 0; trial < TRIALS; trial++) begin
+          fifo_trial(trial);
+          if (trial % 50 == 49)
+            say($sformatf("transmit FIFO: %0d transmit resets, %0d of them with a partial step, %0d flits out (%0d copies)",
+                          trial + 1, fifo_mixed, fifo_flits_out, fifo_copies));
+        end
+      end
+    join
+    say($sformatf("%0d Gray pointer steps checked", gray_steps));
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #200000.0;
+    fail("watchdog expired at 200000 ns");
+  end
+
+endmodule
diff -ruN a/tb/ll_port_tb.sv b/tb/ll_port_tb.sv
--- a/tb/ll_port_tb.sv
+++ b/tb/ll_port_tb.sv
@@ -2032,6 +2032,290 @@
     drain(6000.0, $sformatf("after the lane reset in L1, round %0d", round));
   endtask
 
+  // Port flits at the pins while an L1 entry is judged
+  // The monitor completes a flit at a tx_clk edge, so its header is taken
+  // at the falling edge after it.
+  bit l1_watch;
+  header_t l1_headers [$];
+  real l1_header_times [$];
+  int l1_flits_seen;
+
+  always @(negedge tx_clk) begin
+    if (lane_mon != null && lane_mon.new_flits != l1_flits_seen) begin
+      l1_flits_seen = lane_mon.new_flits;
+      if (l1_watch) begin
+        l1_headers.push_back(lane_mon.new_header);
+        l1_header_times.push_back(lane_mon.flit_start);
+      end
+    end
+  end
+
+  // Partner payloads on every VC, as fast as its credits allow
+  bit feeding;
+
+  task automatic feed_partner();
+    while (feeding) begin
+      for (int v = 0; v < 4; v++)
+        if (link.msg_q[v].size() == 0) link.queue_payload(valid_destination(), 4'($urandom), v);
+      @(posedge core_clk);
+    end
+    for (int v = 0; v < 4; v++) link.msg_q[v].delete();
+  endtask
+
+  // Time a partner payload of this link generation left the pins, or -1
+  function automatic real partner_done_time(bit [9:0] seq);
+    for (int i = rx_open.size() - 1; i >= 0; i--)
+      if (rx_open[i].generation == partner_generation && rx_open[i].seq == seq && rx_open[i].done_times.size() > 0)
+        return rx_open[i].done_times[0];
+    return -1.0;
+  endfunction
+
+  // Port idle flits surely built after a time
+  // A header carries the count of partner flits accepted when it was built,
+  // and the port accepts a flit no earlier than decide_min() after its last
+  // word at the pins. A header that acknowledges a flit whose last word left
+  // the pins later than decide_min() before the limit was therefore built
+  // after the limit. Idle flits whose counts do not prove it are not counted.
+  function automatic int idle_flits_after(real limit, output string list);
+    bit [9:0] acks [$];
+    real done;
+    real first;
+    real last;
+    list = "";
+    foreach (l1_headers[i]) begin
+      if (l1_headers[i].kind != KIND_IDLE || l1_headers[i].ack inside {acks}) continue;
+      done = partner_done_time(l1_headers[i].ack - 10'd1);
+      if (done < 0.0 || done + decide_min() <= limit) continue;
+      acks.push_back(l1_headers[i].ack);
+      if (acks.size() == 1) first = l1_header_times[i];
+      last = l1_header_times[i];
+      if (acks.size() <= 4) list = {list, $sformatf(" ack %0d at %0.1f ns,", l1_headers[i].ack, l1_header_times[i])};
+    end
+    if (acks.size() > 4)
+      list = {list, $sformatf(" ... ack %0d at %0.1f ns, one every %0.1f core cycles", acks[$], last,
+                              (last - first) / real'(acks.size() - 1) / core_period)};
+    return acks.size();
+  endfunction
+
+  // Latest pm_l1_ack after the transmitter knows that L1 may be entered
+  // Counted from the cycle in which the transmitter has the Ack of its last
+  // numbered flit, or the registered request when none is in flight:
+  // - 18 core cycles: the flit under way and the one idle flit that carries
+  //   an owed Ack, at most nine cycles each,
+  // - 35 tx_clk cycles: that flit's first word on txN_data, the bound of a
+  //   granted flit, which covers the 24 beats that may wait ahead of it, a
+  //   copy and a SKP word,
+  // - 24 tx_clk cycles: its eight words and up to two copies,
+  // - 7 core cycles: the read pointer through its synchronizer, its decode,
+  //   the free count, the drained flag and the electrical idle request,
+  // - 4 tx_clk cycles: that request through its synchronizer and the lane
+  //   register,
+  // - 6 core cycles: the lanes' idle level back through its synchronizer,
+  //   and the link control's two registers.
+  // With the 3 lane and 12 core cycles from the Ack's last word at the pins
+  // to the transmitter (state_max()), this is 113 core cycles at 0.9433 ns.
+  function automatic real l1_drain_bound();
+    return 31.0 * core_period + 63.0 * tx_period;
+  endfunction
+
+  real l1_ack_low = 1.0e12;
+  real l1_ack_high;
+  real l1_ref_low = 1.0e12;
+  real l1_ref_high;
+  real l1_answer_low = 1.0e12;
+  real l1_answer_high;
+  int l1_rounds;
+  int l1_idle_most;
+
+  // One L1 entry under incoming payloads, with or without port flits in flight
+  // The partner's payloads start with the request. The first header after
+  // L1 exit must carry the Ack and freed counts of every one of them.
+  task automatic l1_under_traffic(int flits, int offset, bit spaced);
+    real request_time;
+    real from_time;
+    real answer;
+    real taken;
+    real bound;
+    real waited;
+    int idles;
+    string list;
+    string what;
+    string from;
+    header_t h;
+    what = flits == 0 ? "no port flit in flight" :
+           $sformatf("%0d port flits, pm_l1_req %0d cycles after the first grant", flits, offset);
+    what = {what, spaced ? ", partner payloads every second flit" : ", partner payloads back to back"};
+    drain(6000.0, {"before L1 with ", what});
+    link.idle_after_numbered = spaced;
+    l1_headers.delete();
+    l1_header_times.delete();
+
+    // Grant the port flits, then raise the request offset cycles after the first grant
+    if (flits > 0) begin
+      xbar.start_delay = 2;
+      xbar.queue_flits(flits, 4'hF, 1 << $urandom_range(15));
+      do begin
+        @(posedge core_clk);
+        #0.05;
+      end while (eg_gnt == 0);
+      repeat (offset) @(posedge core_clk);
+      #0.05;
+    end else begin
+      @(posedge core_clk);
+      #0.05;
+    end
+    l1_watch = 1;
+    pm_l1_req = 1;
+    request_time = $realtime;
+    feeding = 1;
+    fork
+      feed_partner();
+    join_none
+
+    // Wait for pm_l1_ack, noting when the Ack of the last port flit left the partner's pins
+    // Every granted flit has reached the partner once the crossbar holds no
+    // grant, and no grant comes later than three cycles after the request.
+    from_time = flits == 0 ? request_time : -1.0;
+    while (!pm_l1_ack && $realtime - request_time < 2000.0) begin
+      @(posedge core_clk);
+      if (from_time < 0.0 && $realtime - request_time > 4.0 * core_period && grant_q.size() == 0 &&
+          xbar.streams.size() == 0)
+        from_time = ack_first_sent(link.port_next);
+    end
+    feeding = 0;
+    l1_watch = 0;
+    if (from_time < 0.0)
+      fail($sformatf("L1 with %s: the port's flits were not acknowledged 2000 ns after pm_l1_req", what));
+
+    // Judge the idle flits and the time to pm_l1_ack
+    // The transmitter has the Ack at stage 8 of the partner flit that carries
+    // it, within state_max() of its last word, and a registered request in
+    // two cycles.
+    from = flits == 0 ? "pm_l1_req rose" : "the Ack of the port's last flit reached rxN_data";
+    taken = flits == 0 ? request_time + 2.0 * core_period : from_time + state_max();
+    bound = (taken - from_time + l1_drain_bound()) / core_period;
+    idles = idle_flits_after(taken, list);
+    if (idles > l1_idle_most) l1_idle_most = idles;
+    if (!pm_l1_ack)
+      fail($sformatf("L1 with %s: pm_l1_ack low %0.1f core cycles after %s (bound %0.1f); the port built %0d idle flits after it:%s",
+                     what, ($realtime - from_time) / core_period, from, bound, idles, list));
+    if (idles > 1)
+      fail($sformatf("L1 with %s: the port built %0d idle flits after %s, one is allowed:%s", what, idles, from, list));
+    waited = ($realtime - from_time) / core_period;
+    if (waited > bound + 1.0)
+      fail($sformatf("L1 with %s: pm_l1_ack %0.1f core cycles after %s, beyond the bound of %0.1f", what, waited, from,
+                     bound));
+    if (tx_elecidle != 4'hF) fail($sformatf("L1 with %s: pm_l1_ack before the tx lanes went idle", what));
+    if (flits == 0) begin
+      if (waited < l1_ref_low) l1_ref_low = waited;
+      if (waited > l1_ref_high) l1_ref_high = waited;
+    end else begin
+      if (waited < l1_ack_low) l1_ack_low = waited;
+      if (waited > l1_ack_high) l1_ack_high = waited;
+      answer = (from_time - request_time) / core_period;
+      if (answer < l1_answer_low) l1_answer_low = answer;
+      if (answer > l1_answer_high) l1_answer_high = answer;
+    end
+    trace($sformatf("L1 with %s: pm_l1_ack %0.1f core cycles after %s, %0.1f after pm_l1_req, %0d idle flits after it",
+                    what, waited, from, ($realtime - request_time) / core_period, idles));
+    l1_rounds++;
+
+    // Let the partner's last payloads arrive, then leave L1
+    while (link.payload_in_flight() > 0) @(posedge core_clk);
+    wait_ns(300.0);
+    link.idle_after_numbered = 0;
+    xbar.start_delay = -1;
+    link.disturb($realtime);
+    pm_l1_req = 0;
+    l1_exit_time = $realtime;
+    link.settle($realtime + 60.0);
+    wait_for_ack(0, 500.0);
+    while (!lane_mon.exit_header_seen) begin
+      cycles(1);
+      if ($realtime - l1_exit_time > 800.0) fail("no flit on the tx lanes 800 ns after L1 exit");
+    end
+    h = lane_mon.exit_header;
+    if (h.ack != link.next_seq || h.freed != link.sent_vc)
+      fail($sformatf("L1 with %s: first header after L1 exit %s, expected ack %0d freed %0d/%0d/%0d/%0d", what,
+                     header_text(h), link.next_seq, link.sent_vc[0], link.sent_vc[1], link.sent_vc[2],
+                     link.sent_vc[3]));
+
+    // Carry traffic again
+    keep_busy(20);
+    drain(8000.0, {"after L1 with ", what});
+    check_clean({"L1 with ", what});
+  endtask
+
+  task automatic test_l1_traffic(bit link_up);
+    if (!link_up) bring_up(16);
+    for (int spaced = 0; spaced < 2; spaced++) begin
+      say($sformatf("L1 requested with no port flit in flight, partner payloads %s",
+                    spaced ? "every second flit" : "back to back"));
+      for (int n = 0; n < 3; n++) l1_under_traffic(0, 0, spaced);
+      say($sformatf("L1 requested 0 to 12 cycles after a grant, partner payloads %s",
+                    spaced ? "every second flit" : "back to back"));
+      for (int offset = 0; offset <= 12; offset++) l1_under_traffic(2 + offset % 2, offset, spaced);
+    end
+    say($sformatf("%0d L1 entries under incoming payloads: the Ack of the port's last flit at rxN_data %0.1f to %0.1f core cycles after pm_l1_req, pm_l1_ack %0.1f to %0.1f cycles after it (bound %0.1f), and %0.1f to %0.1f after pm_l1_req with no port flit in flight (bound %0.1f); at most %0d idle flit after every Ack",
+                  l1_rounds, l1_answer_low, l1_answer_high, l1_ack_low, l1_ack_high,
+                  (state_max() + l1_drain_bound()) / core_period, l1_ref_low, l1_ref_high,
+                  2.0 + l1_drain_bound() / core_period, l1_idle_most));
+    keep_busy(40);
+  endtask
+
+  // Fall of pm_l1_ack while it is watched
+  bit l1_ack_watch;
+  real l1_ack_fall = -1.0;
+
+  always @(negedge pm_l1_ack) if (l1_ack_watch) l1_ack_fall = $realtime;
+
+  // Transmit reset while the port is in L1
+  // pm_l1_ack reports the lanes in electrical idle, which a transmit reset
+  // keeps, so it must stay high through the reset and after it while
+  // pm_l1_req is high. The reset is swept from its minimum length to 36
+  // tx_clk cycles and over the phase of tx_clk.
+  task automatic test_l1_tx_reset(bit link_up);
+    real low;
+    real hold;
+    real phase;
+    real fall;
+    if (!link_up) bring_up(16);
+    low = 16.0 * (tx_period > core_period ? tx_period : core_period) + 0.01;
+    for (int length = 16; length <= 36; length++) begin
+      hold = real'(length) * tx_period;
+      if (hold < low) hold = low;
+      phase = 0.05 + 0.9 * real'(length % 7) / 7.0 + real'($urandom_range(100)) / 1000.0;
+      keep_busy(20);
+      drain(6000.0, "before L1 with a transmit reset");
+      pm_l1_req = 1;
+      wait_for_ack(1, 2000.0);
+      wait_ns(20.0 + real'($urandom_range(40)));
+      @(posedge tx_clk);
+      #(phase);
+      say($sformatf("transmit reset of %0.2f ns in L1, %0.2f ns after a tx_clk edge", hold, phase));
+      l1_ack_fall = -1.0;
+      l1_ack_watch = 1;
+      fall = $realtime;
+      pulse_reset("tx", hold);
+      wait_ns(200.0);
+      l1_ack_watch = 0;
+      if (l1_ack_fall >= 0.0)
+        fail($sformatf("pm_l1_ack fell %0.3f ns after rst_tx_n fell, with pm_l1_req high", l1_ack_fall - fall));
+      if (tx_elecidle != 4'hF) fail("tx lanes left electrical idle after a transmit reset in L1");
+
+      // Leave L1 and carry traffic
+      link.disturb($realtime);
+      pm_l1_req = 0;
+      l1_exit_time = $realtime;
+      link.settle($realtime + 60.0);
+      wait_for_ack(0, 500.0);
+      keep_busy(20);
+      drain(8000.0, "after L1 with a transmit reset");
+      check_clean("transmit reset in L1");
+    end
+    keep_busy(40);
+  endtask
+
   // Lanes and the transmit clock at opposite ends of the SerDes tolerance
   task automatic test_clock_offsets();
     say("lanes at +300 ppm, transmit clock at -300 ppm");
@@ -2113,8 +2397,10 @@
         test_skew_beyond();
       end
       "l1": begin
-        watchdog_ns = 80000.0;
+        watchdog_ns = 280000.0;
         test_l1();
+        test_l1_traffic(1);
+        test_l1_tx_reset(1);
       end
       "slip": begin
         watchdog_ns = 60000.0;
@@ -2122,6 +2408,14 @@
         lag_lane = 0;
         test_slip();
       end
+      "l1_traffic": begin
+        watchdog_ns = 120000.0;
+        test_l1_traffic(0);
+      end
+      "l1_tx_reset": begin
+        watchdog_ns = 80000.0;
+        test_l1_tx_reset(0);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_pass();
