diff -ruN a/rtl/ll_port.sv b/rtl/ll_port.sv
--- a/rtl/ll_port.sv
+++ b/rtl/ll_port.sv
@@ -295,6 +295,7 @@
   logic elecidle_ack;
   logic [3:0][63:0] txlane_word;
   logic txlane_skp;
+  logic txlane_pad;
   logic txlane_idle;
 
   ll_tx_fifo u_txfifo (
@@ -302,30 +303,30 @@
     .wr_valid(fifo_wr_valid), .wr_first(fifo_wr_first), .wr_data(fifo_wr_data),
     .free_beats(free_beats), .elecidle_req(elecidle_req), .elecidle_ack(elecidle_ack),
     .rd_clk(tx_clk), .rd_reset(tx_reset),
-    .lane_word(txlane_word), .lane_skp(txlane_skp), .lane_idle(txlane_idle)
+    .lane_word(txlane_word), .lane_skp(txlane_skp), .lane_pad(txlane_pad), .lane_idle(txlane_idle)
   );
 
   ll_tx_lane u_txlane0 (
     .clk(tx_clk), .reset(tx_reset),
-    .lane_word(txlane_word[0]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
+    .lane_word(txlane_word[0]), .lane_skp(txlane_skp), .lane_pad(txlane_pad), .lane_idle(txlane_idle),
     .tx_data(tx0_data), .tx_os(tx0_os), .tx_elecidle(tx0_elecidle)
   );
 
   ll_tx_lane u_txlane1 (
     .clk(tx_clk), .reset(tx_reset),
-    .lane_word(txlane_word[1]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
+    .lane_word(txlane_word[1]), .lane_skp(txlane_skp), .lane_pad(txlane_pad), .lane_idle(txlane_idle),
     .tx_data(tx1_data), .tx_os(tx1_os), .tx_elecidle(tx1_elecidle)
   );
 
   ll_tx_lane u_txlane2 (
     .clk(tx_clk), .reset(tx_reset),
-    .lane_word(txlane_word[2]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
+    .lane_word(txlane_word[2]), .lane_skp(txlane_skp), .lane_pad(txlane_pad), .lane_idle(txlane_idle),
     .tx_data(tx2_data), .tx_os(tx2_os), .tx_elecidle(tx2_elecidle)
   );
 
   ll_tx_lane u_txlane3 (
     .clk(tx_clk), .reset(tx_reset),
-    .lane_word(txlane_word[3]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
+    .lane_word(txlane_word[3]), .lane_skp(txlane_skp), .lane_pad(txlane_pad), .lane_idle(txlane_idle),
     .tx_data(tx3_data), .tx_os(tx3_os), .tx_elecidle(tx3_elecidle)
   );
 
diff -ruN a/rtl/ll_tx.sv b/rtl/ll_tx.sv
--- a/rtl/ll_tx.sv
+++ b/rtl/ll_tx.sv
@@ -285,7 +285,9 @@
   // A numbered flit received after the last header sent still owes the
   // partner one idle flit, or its L1 entry would wait for an Ack forever.
   // Once the lanes are in electrical idle that flit is built only after L1
-  // exit, since a header built earlier would leave with stale counts.
+  // exit, since a header built earlier would leave with stale counts. The
+  // link control requests electrical idle in the cycle after tx_drained, so
+  // the flit waits from that cycle on.
   always_ff @(posedge clk) begin
     if (reset || link_clear) begin
       header_owed <= 1'b0;
@@ -294,7 +296,7 @@
     end
   end
 
-  assign idle_allowed = ~l1_hold | (base != next_seq) | (header_owed & ~l1_lanes_idle);
+  assign idle_allowed = ~l1_hold | (base != next_seq) | (header_owed & ~l1_lanes_idle & ~tx_drained);
 
   // choose the next replayed, idle or init flit
   // The scheduler leaves FREE only with no grant outstanding, and grant_ok
@@ -478,12 +480,13 @@
     end
   end
 
-  // report an empty transmit path for L1
+  // report an empty transmit path for L1, in a cycle that starts no flit
   always_ff @(posedge clk) begin
     if (reset) begin
       tx_drained <= 1'b0;
     end else begin
       tx_drained <= (base == next_seq) & (grant_count == 2'd0) & ~grant_valid & (sched == SCHED_FREE)
+                    & (sched_next == SCHED_FREE)
                     & ~replay_pending & (pending == 6'd0) & ~tx_valid_1 & ~tx_valid_2
                     & (free_beats == 6'd32);
     end
diff -ruN a/rtl/ll_tx_fifo.sv b/rtl/ll_tx_fifo.sv
--- a/rtl/ll_tx_fifo.sv
+++ b/rtl/ll_tx_fifo.sv
@@ -19,12 +19,15 @@
   input  logic             rd_reset,
   output logic [3:0][63:0] lane_word,
   output logic             lane_skp,
+  output logic             lane_pad,
   output logic             lane_idle
 );
 
   localparam int DEPTH = 32;
   localparam int FLIT_BEATS = 8;
   localparam int START_BEATS = 2;
+  localparam int RUN_FLITS = 3;
+  localparam int RUN_START_BEATS = 4;
 
   typedef logic [4:0] addr_t;
   typedef logic [5:0] position_t;
@@ -157,7 +160,17 @@
   logic       start_flit;
   logic       send_beat;
   logic       skip;
-  logic       step;
+  logic       in_copy;
+  logic       in_pad;
+  logic       flit_short;
+  logic       next_ready;
+  logic       run_allowed;
+  logic       copy_now;
+  logic       start_pad;
+  logic       pad_beat;
+  logic       send_slot;
+  logic       step_position;
+  logic       step_gray;
 
   ll_sync #(.WIDTH(1)) u_wr_reset_sync (.clk(rd_clk), .d(wr_reset), .q(writer_reset_seen));
   ll_sync #(.WIDTH(6)) u_wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_sync));
@@ -188,13 +201,37 @@
   // waits for the end of a flit, then drops every beat up to the write pointer.
   assign boundary = ~in_flit;
   assign start_flit = boundary & ~flush_active & ~idle_state & flit_ready
-                      & (skp_count != 6'(SKP_FLIT_INTERVAL));
-  assign send_beat = start_flit | (in_flit & ~rd_reset);
+                      & (skp_count != 6'(SKP_FLIT_INTERVAL))
+                      & ((skp_count != 6'd0) | (available >= 6'(RUN_START_BEATS)));
+  assign send_beat = start_flit | (in_flit & ~in_pad & ~rd_reset);
   assign skip = boundary & ~start_flit & memory_nonempty
                 & (flush_active ? ~rd_joint_reset : ~(&head_flag));
+
+  // keep three flits between SKP runs
+  // The first flit after a run starts with four beats present, so that the
+  // next one, at full rate, is there by its last beat. In the last beat of the first or second flit after a run, the lanes look
+  // for the start of the next flit. If it is not there, they send the flit
+  // again at once: the read position goes back to its first beat, and the
+  // Gray pointer, which has passed it, waits for the copy to end. The writer
+  // is then less than a flit ahead, so it cannot reach the copied entries.
+  // Copies go on while electrical idle is requested, since the request can
+  // be withdrawn before the boundary. With no flit to send at a boundary,
+  // and too few sent since the run, the lanes send a pad flit, which the
+  // far end drops.
+  assign next_ready = available >= 6'(1 + START_BEATS);
+  assign copy_now = in_flit & ~in_pad & ~flit_short & ~rd_reset & ~flush_active
+                    & (beat_count == 3'(FLIT_BEATS - 1)) & ~next_ready
+                    & (skp_count != 6'd0) & (skp_count < 6'(RUN_FLITS));
+  assign run_allowed = idle_state | (skp_count == 6'd0) | (skp_count >= 6'(RUN_FLITS));
+  assign start_pad = boundary & ~start_flit & ~idle_next & ~run_allowed;
+  assign pad_beat = start_pad | (in_flit & in_pad & ~rd_reset);
+  assign send_slot = send_beat | pad_beat;
+
   // A writer reset inside a flit leaves its last beats unwritten. The lanes
-  // then finish the flit without stepping, and the far end drops it.
-  assign step = (send_beat & memory_nonempty) | skip;
+  // then finish the flit without stepping, and the far end drops it. A copy
+  // steps the read position alone.
+  assign step_position = (send_beat & (memory_nonempty | in_copy)) | skip;
+  assign step_gray = (send_beat & ~in_copy & memory_nonempty) | skip;
   assign rd_position_next = rd_position + 1'b1;
 
   // go idle only between flits and with no whole flit waiting
@@ -220,27 +257,50 @@
     if (rd_joint_reset) begin
       rd_position <= from_gray(wr_gray_sync);
       rd_gray <= wr_gray_sync;
-    end else if (step) begin
-      rd_position <= rd_position_next;
-      rd_gray <= to_gray(rd_position_next);
+    end else begin
+      if (copy_now) begin
+        rd_position <= rd_position - 6'(FLIT_BEATS - 1);
+      end else if (in_copy && rd_reset) begin
+        rd_position <= from_gray(rd_gray);
+      end else if (step_position) begin
+        rd_position <= rd_position_next;
+      end
+      if (step_gray) begin
+        rd_gray <= to_gray(rd_position_next);
+      end
     end
   end
 
-  // track the flit and the SKP interval
+  // track the flit, its copies and the SKP interval
   always_ff @(posedge rd_clk) begin
     if (rd_reset) begin
       in_flit <= 1'b0;
+      in_copy <= 1'b0;
+      in_pad <= 1'b0;
+      flit_short <= 1'b0;
       beat_count <= '0;
       skp_count <= '0;
       idle_state <= 1'b1;
     end else begin
-      if (send_beat) begin
+      if (send_slot) begin
         beat_count <= beat_count + 1'b1;
-        in_flit <= beat_count != 3'(FLIT_BEATS - 1);
+        in_flit <= (beat_count != 3'(FLIT_BEATS - 1)) | copy_now;
+      end
+      if (start_flit || start_pad || copy_now) begin
+        in_copy <= copy_now;
+        in_pad <= start_pad;
+      end else if (send_slot && beat_count == 3'(FLIT_BEATS - 1)) begin
+        in_copy <= 1'b0;
+        in_pad <= 1'b0;
       end
       if (start_flit) begin
+        flit_short <= ~memory_nonempty;
+      end else if (send_beat && !in_copy && !memory_nonempty) begin
+        flit_short <= 1'b1;
+      end
+      if (start_flit || start_pad || copy_now) begin
         skp_count <= skp_count + 1'b1;
-      end else if (!send_beat && !idle_next) begin
+      end else if (!send_slot && !idle_next) begin
         skp_count <= '0;
       end
       idle_state <= idle_next;
@@ -251,10 +311,12 @@
   always_ff @(posedge rd_clk) begin
     if (rd_reset) begin
       lane_skp <= 1'b0;
+      lane_pad <= 1'b0;
       lane_idle <= 1'b1;
       elecidle_level <= 1'b0;
     end else begin
-      lane_skp <= ~send_beat & ~idle_next;
+      lane_skp <= (~send_slot & ~idle_next) | pad_beat;
+      lane_pad <= pad_beat;
       lane_idle <= idle_next;
       elecidle_level <= idle_state & elecidle_seen;
     end
@@ -293,6 +355,8 @@
   assert property (@(posedge wr_clk) !$past(wr_reset && reader_reset_seen) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1);
   assert property (@(posedge rd_clk) !$past(rd_reset && writer_reset_seen) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1);
   assert property (@(posedge wr_clk) disable iff (wr_reset) !(wr_valid && !reader_flush_seen && used >= 7'(DEPTH)));
-  assert property (@(posedge rd_clk) disable iff (rd_reset) !(step && !memory_nonempty));
+  assert property (@(posedge rd_clk) disable iff (rd_reset) !(step_gray && !memory_nonempty));
+  assert property (@(posedge rd_clk) disable iff (rd_reset) in_flit || rd_position == from_gray(rd_gray));
+  assert property (@(posedge rd_clk) disable iff (rd_reset) in_copy |-> available < 6'(DEPTH - 2 * FLIT_BEATS));
 
 endmodule
diff -ruN a/rtl/ll_tx_lane.sv b/rtl/ll_tx_lane.sv
--- a/rtl/ll_tx_lane.sv
+++ b/rtl/ll_tx_lane.sv
@@ -7,6 +7,7 @@
   input  logic        reset,
   input  logic [63:0] lane_word,
   input  logic        lane_skp,
+  input  logic        lane_pad,
   input  logic        lane_idle,
   output logic [63:0] tx_data,
   output logic        tx_os,
@@ -14,6 +15,7 @@
 );
 
   // one SKP group, then the SKP_END group
+  // A pad word has the same symbols as data, with tx_os low.
   localparam logic [63:0] SKP_WORD = {24'h000000, SKP_END_SYMBOL, {4{SKP_SYMBOL}}};
 
   // register the lane outputs
@@ -24,7 +26,7 @@
       tx_elecidle <= 1'b1;
     end else if (lane_skp) begin
       tx_data <= SKP_WORD;
-      tx_os <= 1'b1;
+      tx_os <= ~lane_pad;
       tx_elecidle <= 1'b0;
     end else begin
       tx_data <= lane_word;
