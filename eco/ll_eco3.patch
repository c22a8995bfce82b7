diff -ruN a/rtl/ll_tx.sv b/rtl/ll_tx.sv
--- a/rtl/ll_tx.sv
+++ b/rtl/ll_tx.sv
@@ -126,6 +126,10 @@
   logic            idle_allowed;
   logic            header_owed;
   logic            l1_idle_sent;
+  logic            l1_timed_out;
+  logic            l1_settled;
+  logic            l1_quiet;
+  logic            timer_hold;
 
   // scheduler decisions
   logic [1:0]      sched_next;
@@ -271,27 +275,51 @@
   end
 
   // run the replay timer while flits are unacknowledged
+  // From the cycle in which the transmitter reports itself drained for L1
+  // until L1 exit no replay starts, so flits held for replay in L1 are
+  // resent only after exit. The timer stops from then on, and from its
+  // first expiry in the request, so that a short timeout cannot start a
+  // new replay before the last one has drained.
+  assign l1_quiet = l1_hold & (tx_drained | l1_lanes_idle);
+  assign timer_hold = l1_quiet | (l1_hold & l1_timed_out);
   assign timer_expire = link_up & (replay_timeout != 16'd0) & (timer >= replay_timeout);
   assign timer_restart = ~link_up | (base == next_seq) | (ack_apply & (partner_ack != base)) | replay_start | timer_expire;
 
   always_ff @(posedge clk) begin
     if (reset || link_clear || timer_restart) begin
       timer <= '0;
-    end else begin
+    end else if (!timer_hold) begin
       timer <= timer + 16'd1;
     end
   end
 
-  // stop idle flits once L1 is requested and every flit is acknowledged
+  // let an L1 entry go ahead with flits held for replay
+  // A partner that entered L1 first may owe the Acks of the last flits until
+  // its exit, so once the replay timer has expired while L1 is requested,
+  // and its replay has gone, the transmitter counts as settled with those
+  // flits still held. With the timer stopped it counts as settled at once.
+  // Before ACTIVE no Ack can come, and flits held then are replayed as null
+  // flits once the link is ACTIVE again.
+  always_ff @(posedge clk) begin
+    if (reset || link_clear || !l1_hold) begin
+      l1_timed_out <= 1'b0;
+    end else if (timer_expire) begin
+      l1_timed_out <= 1'b1;
+    end
+  end
+
+  assign l1_settled = (base == next_seq) | l1_timed_out | ~link_up | (replay_timeout == 16'd0);
+
+  // stop idle flits once L1 is requested and the transmitter is settled
   // A numbered flit received after the last header sent still owes the
-  // partner one idle flit, or its L1 entry would wait for an Ack forever.
-  // That flit goes once for each request: a partner that keeps sending owes
-  // a new Ack with every flit, and each idle flit would keep the FIFO busy.
-  // Later Acks go in the first header after L1 exit. Once the lanes are in
-  // electrical idle the owed flit is built only after L1 exit, since a
-  // header built earlier would leave with stale counts. The link control
-  // requests electrical idle in the cycle after tx_drained, so the flit
-  // waits from that cycle on.
+  // partner one idle flit, so that its L1 entry need not wait for the
+  // replay timer. That flit goes once for each request: a partner that
+  // keeps sending is owed a new Ack with every flit, and each idle flit
+  // would keep the FIFO busy. Later Acks go in the first header after L1
+  // exit. Once the lanes are in electrical idle the owed flit is built only
+  // after L1 exit, since a header built earlier would leave with stale
+  // counts. The link control requests electrical idle in the cycle after
+  // tx_drained, so the flit waits from that cycle on.
   always_ff @(posedge clk) begin
     if (reset || link_clear) begin
       header_owed <= 1'b0;
@@ -303,12 +331,12 @@
   always_ff @(posedge clk) begin
     if (reset || link_clear || !l1_hold) begin
       l1_idle_sent <= 1'b0;
-    end else if (sched == SCHED_HOLD && !grant_valid && !sched_replay && base == next_seq) begin
+    end else if (sched == SCHED_HOLD && !grant_valid && !sched_replay && l1_settled) begin
       l1_idle_sent <= 1'b1;
     end
   end
 
-  assign idle_allowed = ~l1_hold | (base != next_seq)
+  assign idle_allowed = ~l1_hold | ~l1_settled
                         | (header_owed & ~l1_idle_sent & ~l1_lanes_idle & ~tx_drained);
 
   // choose the next replayed, idle or init flit
@@ -323,7 +351,7 @@
     case (sched)
       SCHED_FREE: begin
         if (grant_count == 2'd0 && !grant_valid) begin
-          if (replay_pending && link_up) begin
+          if (replay_pending && link_up && !l1_quiet) begin
             sched_next = SCHED_HOLD;
             sched_replay_next = 1'b1;
           end else if (idle_allowed && room_idle) begin
@@ -498,7 +526,7 @@
     if (reset) begin
       tx_drained <= 1'b0;
     end else begin
-      tx_drained <= (base == next_seq) & (grant_count == 2'd0) & ~grant_valid & (sched == SCHED_FREE)
+      tx_drained <= l1_settled & (grant_count == 2'd0) & ~grant_valid & (sched == SCHED_FREE)
                     & (sched_next == SCHED_FREE)
                     & ~replay_pending & (pending == 6'd0) & ~tx_valid_1 & ~tx_valid_2
                     & (free_beats == 6'd32);
diff -ruN a/tb/ll_partner_pkg.sv b/tb/ll_partner_pkg.sv
--- a/tb/ll_partner_pkg.sv
+++ b/tb/ll_partner_pkg.sv
@@ -224,6 +224,11 @@
     real caught_up_since = -1.0;
     bit rx_disturbed;
     real realign_after;
+    real hold_until = -1.0;
+
+    // First header built once the watch is set
+    bit first_header_watch;
+    header_t first_header;
 
     // Port transmit reference
     bit [9:0] port_next;
@@ -320,6 +325,12 @@
     real timer_margin_min = 1.0e12;
     real timer_margin_max = -1.0e12;
     int timer_margin_count;
+    real l1_request_time = -1.0e12;
+    real timer_resume_time = -1.0e12;
+    bit timer_resume_entered;
+    int resume_replays;
+    real exit_replay_time = -1.0;
+    real resume_margin_min = 1.0e12;
 
     // Transmit line cycles per payload flit; SKP words beyond one per 31 flits count as lost
     function real tx_figure();
@@ -613,6 +624,10 @@
         h.seq = r.seq;
         h.vc = r.vc;
       end
+      if (first_header_watch) begin
+        first_header = h;
+        first_header_watch = 0;
+      end
       f = (r != null) ? r.body : '0;
       f[63:0] = h[63:0];
       f = encode(f);
@@ -934,6 +949,48 @@
       force_set = force_now;
     endfunction
 
+    // Stop after the flit on the pins, holding back its last word on every lane
+    // The lanes send the held words at their first edges from hold_until on.
+    // Flits queued behind it are dropped with their sets. Where a lane has
+    // less than two words of it left, the next flit is kept as well. Returns
+    // the last flit kept, whose header is the partner's last one.
+    function wire_flit fall_idle();
+      int cut;
+      int start [4];
+      bit room;
+      stream_on = 0;
+      hold_until = 1.0e12;
+      room = 0;
+      for (cut = 0; cut < inflight.size() && !room; cut++) begin
+        if (inflight[cut].lanes_started != 0) continue;
+        room = 1;
+        for (int lane = 0; lane < 4; lane++) begin
+          start[lane] = group_index(lane, inflight[cut].id);
+          while (start[lane] > 0 && lane_q[lane][start[lane] - 1].skp) start[lane]--;
+          if (start[lane] < 4) room = 0;
+        end
+      end
+      cut--;
+      if (!room || cut == 0) fail("bench partner has no flit left to hold back");
+
+      // Drop the flits behind the cut
+      for (int lane = 0; lane < 4; lane++)
+        while (lane_q[lane].size() > start[lane]) void'(lane_q[lane].pop_back());
+      while (inflight.size() > cut) begin
+        if (inflight[$].rec != null) fail("bench partner would drop a numbered flit");
+        void'(inflight.pop_back());
+        sent_flits--;
+      end
+      trace($sformatf("partner stops after %s, its last word held", header_text(inflight[$].header)));
+      return inflight[$];
+    endfunction
+
+    function int group_index(int lane, int id);
+      for (int i = 0; i < lane_q[lane].size(); i++)
+        if (lane_q[lane][i].flit_id == 32'(id) && lane_q[lane][i].first) return i;
+      return -1;
+    endfunction
+
     // Partner flits still on their way to the port's pins
     function int init_done_in_flight();
       int n;
@@ -993,7 +1050,7 @@
         push_group(lane, 32'($urandom), 0, 0, 0, 0);
         half_word = 0;
       end
-      if (gap[lane] > 0 || lane_q[lane].size() < 2) begin
+      if (gap[lane] > 0 || lane_q[lane].size() < 2 || t < hold_until && lane_q[lane].size() <= 2) begin
         if (gap[lane] > 0) begin
           gap[lane]--;
           delay[lane]++;
@@ -1467,6 +1524,7 @@
       bit [9:0] s;
       real restart;
       real margin;
+      bit resumed;
       string timer_early;
       s = h.seq;
       latest = partner_view(t, view) ? view.ack : 10'd0;
@@ -1475,6 +1533,10 @@
         restart = base_since(s);
         if (port_replay_lb > restart) restart = port_replay_lb;
 
+        // Count a flit held through L1 from the exit
+        resumed = timer_resume_entered && resume_restart() > restart;
+        if (resumed) restart = resume_restart();
+
         // Take the earlier restart when the timer may have started this replay instead of the Nak
         foreach (triggers[i]) begin
           if (!ok && triggers[i].t < t && seq_diff(s, triggers[i].ack) <= seq_diff(latest, triggers[i].ack)) begin
@@ -1492,6 +1554,14 @@
           ok = 1;
         end else if (shadow.replay_timeout > 0) begin
           oldest = partner_view(t - 40.0, view, 1) ? view.ack : 10'd0;
+
+          // Take the exit as the restart when the base was held through L1
+          // The replay that the held flit's timer starts can go from a later
+          // base, as the partner's first Ack after exit arrives meanwhile.
+          if (timer_resume_entered && resume_restart() < restart && base_since(oldest) < resume_restart()) begin
+            restart = resume_restart() > port_replay_lb ? resume_restart() : port_replay_lb;
+            resumed = 1;
+          end
           if (seq_diff(s, oldest) <= seq_diff(latest, oldest)) begin
             margin = (t - tx_period) - timer_replay_earliest(restart);
             if (margin >= -TX_ROUNDING) begin
@@ -1500,9 +1570,11 @@
               timer_margin_count++;
               if (margin < timer_margin_min) timer_margin_min = margin;
               if (margin > timer_margin_max) timer_margin_max = margin;
+              if (resumed) resume_replays++;
+              if (resumed && margin < resume_margin_min) resume_margin_min = margin;
               port_replay_lb = restart + (shadow.replay_timeout + 1) * core_period;
             end else begin
-              timer_early = $sformatf(", %0.3f ns before the timer allows", -margin);
+              timer_early = $sformatf(", %0.3f ns before the timer allows, restarted by %0.3f ns", -margin, restart);
             end
           end
         end
@@ -1513,6 +1585,7 @@
         port_replaying = 1;
         port_replay_start = t;
         port_replays++;
+        if (exit_replay_time < 0.0) exit_replay_time = t;
         trace($sformatf("port replay from seq %0d to %0d", s, port_next - 10'd1));
       end
       p = port_store[s];
@@ -1586,6 +1659,28 @@
       return first;
     endfunction
 
+    // Port's replay timer around L1
+    // The timer stops at its first expiry in an L1 request, or once the port
+    // is drained for L1, and counts from zero when the port is back in normal
+    // operation (pm_l1_ack falling, or pm_l1_req falling before it rose).
+    function void l1_requested(real t);
+      l1_request_time = t;
+    endfunction
+
+    function void l1_left(real t, bit entered);
+      timer_resume_time = t;
+      timer_resume_entered = entered;
+      exit_replay_time = -1.0;
+      trace($sformatf("port back in normal operation%s: its replay timer may count from zero", entered ? " after L1" : ""));
+    endfunction
+
+    // Exit from L1 as a restart of the port's timer
+    // The timer is zero in the cycle in which pm_l1_ack falls, where after a
+    // restart in cycle c it is zero from cycle c + 1.
+    function real resume_restart();
+      return timer_resume_time - core_period;
+    endfunction
+
     // Earliest launch of a timer replay's first word on txN_data after a timer restart
     // The timer expires T + 1 cycles after its restart, and the replay enters
     // the transmit path four cycles later, where a granted flit enters it in
@@ -1622,6 +1717,12 @@
       if (shadow.replay_timeout == 0) return;
       since = base_since(view.ack, 1);
       if (port_replay_start > since) since = port_replay_start;
+
+      // Count from the end of an L1 request in which the timer stopped
+      // A request made after the timeout ran out excuses nothing.
+      if (timer_resume_time > since && l1_request_time < since + shadow.replay_timeout * core_period + 400.0 &&
+          (timer_resume_entered || since + (shadow.replay_timeout + 1) * core_period <= timer_resume_time))
+        since = timer_resume_time;
       if (t > since + shadow.replay_timeout * core_period + 400.0)
         fail($sformatf("port left seq %0d unacknowledged for %0.1f ns without a replay", view.ack, t - since));
     endfunction
diff -ruN a/tb/ll_port_tb.sv b/tb/ll_port_tb.sv
--- a/tb/ll_port_tb.sv
+++ b/tb/ll_port_tb.sv
@@ -18,6 +18,7 @@
   real lane_period [4];
   bit [3:0] lane_run;
   real lane_phase [4];
+  real lane_rise [4];
 
   // SerDes side
   logic [63:0] rx_data [4];
@@ -123,6 +124,8 @@
       end
     end
 
+    always @(posedge rx_lclk[lane]) lane_rise[lane] = $realtime;
+
     // Partner drives one lane
     always @(posedge rx_lclk[lane]) begin
       lane_out_t word;
@@ -2316,6 +2319,376 @@
     keep_busy(40);
   endtask
 
+  // L1 entry while the partner sits in L1 owing the Ack of the last port flit
+  // The partner entered L1 first. It stops sending in the eight cycles after
+  // a lone grant, its last header acknowledging every earlier port flit, and
+  // accepts the granted flit without answering it until L1 exit. The port
+  // must then enter L1 with the flit held for replay, once its replay timer
+  // has expired during the request and the replay has gone, and never grant
+  // while L1 is requested. With the timer stopped it enters L1 as soon as
+  // the flit has left, without a replay.
+  // The figures are kept apart for the timeout at its reset value (index 0),
+  // stopped (1) and each short timeout (2 on).
+  localparam int PARTNER_IDLE_ATTEMPTS = 40;
+  int short_timeouts [2] = '{20, 40};
+  bit l1_grant_watch;
+  real held_ack_rise = -1.0;
+  real held_ack_fall = -1.0;
+  real held_ack_low [4] = '{4{1.0e12}};
+  real held_ack_high [4];
+  int held_idle_low [4] = '{4{100}};
+  int held_idle_high [4] = '{4{-100}};
+  int held_rounds [4];
+  int held_retries [4];
+  int held_replays [4];
+  real held_bound [4];
+  real exit_replay_low [4] = '{4{1.0e12}};
+  real exit_replay_high [4] = '{4{-1.0e12}};
+
+  always @(posedge pm_l1_ack) held_ack_rise = $realtime;
+  always @(negedge pm_l1_ack) held_ack_fall = $realtime;
+
+  // Tell the partner when the port's replay timer may stop and run again
+  always @(posedge pm_l1_req) link.l1_requested($realtime);
+  always @(negedge pm_l1_req) if (!pm_l1_ack) link.l1_left($realtime, 0);
+  always @(negedge pm_l1_ack) link.l1_left($realtime, 1);
+
+  // Index of the figures for the replay timeout in force
+  function automatic int held_class();
+    if (shadow.replay_timeout == 0) return 1;
+    foreach (short_timeouts[i]) if (shadow.replay_timeout == short_timeouts[i]) return 2 + i;
+    return 0;
+  endfunction
+
+  always @(posedge core_clk)
+    if (l1_grant_watch && eg_gnt != 0 && (pm_l1_req || pm_l1_ack))
+      fail($sformatf("eg_gnt %04x with pm_l1_req %0d and pm_l1_ack %0d, after the last grant that the L1 request allows",
+                     eg_gnt, pm_l1_req, pm_l1_ack));
+
+  // Latest pm_l1_ack with n flits held for replay
+  // Counted from the later of the cycle in which pm_l1_req is first high and
+  // the partner's last word at rxN_data: the replay timeout, 45 core cycles
+  // and 8n + 58 tx_clk cycles. A stopped timer counts as a timeout of 0.
+  function automatic real held_l1_bound(int held);
+    return real'(shadow.replay_timeout + 45) * core_period + real'(8 * held + 58) * tx_period;
+  endfunction
+
+  // Latest of the four lanes' first edges at or after a time
+  function automatic real last_lane_edge(real from);
+    real last;
+    real edge_time;
+    last = -1.0;
+    for (int lane = 0; lane < 4; lane++) begin
+      edge_time = lane_rise[lane] + $ceil((from - lane_rise[lane]) / lane_period[lane]) * lane_period[lane];
+      if (edge_time > last) last = edge_time;
+    end
+    return last;
+  endfunction
+
+  // Release of the partner's held words that puts the last of them in core cycle g+offset
+  // Each lane sends its word at its first edge from the release on. A
+  // release just after an edge of one lane sends that lane's word a whole
+  // period later, so the candidates are now and just after each lane edge.
+  // Returns -1 when no release from now on reaches the cycle.
+  function automatic real partner_release(real grant_edge, int offset);
+    real low;
+    real high;
+    real candidate;
+    real last;
+    low = grant_edge + offset * core_period + 0.02;
+    high = grant_edge + (offset + 1) * core_period - 0.02;
+    candidate = $realtime + 0.005;
+    last = last_lane_edge(candidate);
+    if (last >= low && last <= high) return candidate;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (candidate = lane_rise[lane] + 0.005; candidate < high; candidate += lane_period[lane]) begin
+        if (candidate <= $realtime) continue;
+        last = last_lane_edge(candidate);
+        if (last >= low && last <= high) return candidate;
+      end
+    end
+    return -1.0;
+  endfunction
+
+  // One L1 entry after the partner's: its last word in cycle g+idle, pm_l1_req high from cycle g+request
+  // The partner pauses before the last word of its last flit (rxN_valid low)
+  // until the grant has come, so that this word can be placed in any cycle
+  // after it. When the phase of the lane clocks at the grant cannot put it
+  // in cycle g+idle, the attempt is given up before pm_l1_req rises and the
+  // flit goes out as usual. A second source requests from cycle g+1, so
+  // that a grant in L1 would show. With lost set the partner loses every
+  // port flit until L1 exit and no second request is made, so the flit
+  // comes back by the replay timer.
+  task automatic l1_after_partner(int idle, int request, bit lost, output bit met);
+    wire_flit last_flit;
+    bit stopped;
+    int figures;
+    real stay;
+    grant_rec granted;
+    real grant_edge;
+    real release_at;
+    real request_edge;
+    real from_time;
+    real bound;
+    real waited;
+    real start;
+    real exit_time;
+    int source;
+    int payloads;
+    int replays;
+    int exit_replays;
+    int offset;
+    string what;
+    string from;
+    string line;
+    stopped = shadow.replay_timeout == 0;
+    figures = held_class();
+    if (stopped && lost) fail("a port flit lost with the replay timer stopped would never come back");
+    what = $sformatf("partner idle %0d cycles after eg_gnt, pm_l1_req %0d after", idle, request);
+    if (stopped) what = {what, ", replay timer stopped"};
+    if (lost) what = {what, ", port flit lost"};
+    drain(6000.0, {"before L1 after the partner's, ", what});
+
+    // Stop the partner once each lane holds only the last word of its last flit
+    last_flit = link.fall_idle();
+    while (link.max_queue() > 2) cycles(1);
+    if (last_flit.header.kind != KIND_IDLE || last_flit.header.ack != link.port_next)
+      fail($sformatf("bench partner's last header %s does not acknowledge every port flit (next %0d)",
+                     header_text(last_flit.header), link.port_next));
+
+    // Grant one port flit, a random number of cycles on
+    // Rounds take nearly the same time, so the phase of the lane clocks at
+    // the grant would change little from one attempt to the next.
+    cycles($urandom_range(15));
+    source = $urandom_range(15);
+    payloads = link.port_payloads;
+    replays = link.port_replays;
+    xbar.queue_flits(1, 4'hF, 1 << source);
+    start = $realtime;
+    do begin
+      @(posedge core_clk);
+      #0.001;
+      if ($realtime - start > 200.0) fail("lone request not granted 200 ns after it was queued");
+    end while (eg_gnt == 0);
+    grant_edge = core_edge_seen;
+
+    // Send the held words into cycle g+idle, or give the attempt up when no release reaches it
+    release_at = partner_release(grant_edge, idle);
+    if (release_at < 0.0) begin
+      link.hold_until = -1.0;
+      link.stream_on = 1;
+      met = 0;
+      trace($sformatf("partner's last word cannot fall in cycle g+%0d: attempt given up before pm_l1_req", idle));
+      return;
+    end
+    link.hold_until = release_at;
+    if (lost) link.rx_block_until = 1.0e12;
+
+    // Raise pm_l1_req in cycle g+request and the second request in cycle g+1
+    #0.049;
+    for (int cycle = 0; cycle <= 2; cycle++) begin
+      if (cycle > 0) begin
+        @(posedge core_clk);
+        #0.05;
+      end
+      if (cycle == request) begin
+        pm_l1_req = 1;
+        request_edge = core_edge_seen;
+      end
+      if (cycle == 1) begin
+        if (grant_q.size() == 0 || grant_q[$].grant_time < grant_edge + 0.5 * core_period)
+          fail("bench crossbar did not log the lone grant");
+        granted = grant_q[$];
+        l1_grant_watch = 1;
+        if (!lost) xbar.queue_flits(1, 4'hF, 1 << ((source + 1 + $urandom_range(14)) % 16));
+      end
+    end
+
+    // Wait for the partner's last word, then for pm_l1_ack
+    while (last_flit.lanes_done != 4'hF) cycles(1);
+    offset = int'($floor((last_flit.done_time - grant_edge) / core_period));
+    met = offset == idle;
+    if (request_edge > last_flit.done_time) begin
+      from_time = request_edge;
+      from = "pm_l1_req";
+    end else begin
+      from_time = last_flit.done_time;
+      from = "the partner's last word";
+    end
+    bound = held_l1_bound(1);
+    held_ack_rise = -1.0;
+    while (!pm_l1_ack) begin
+      cycles(1);
+      if ($realtime - from_time > bound + 4.0 * core_period)
+        fail($sformatf("L1 after the partner's, %s: pm_l1_ack low %0.1f core cycles after %s (bound %0.1f); the port sent %0d new flits and %0d replays, tx_elecidle %b",
+                       what, ($realtime - from_time) / core_period, from, bound / core_period,
+                       link.port_payloads - payloads, link.port_replays - replays, tx_elecidle));
+    end
+
+    // Judge the entry
+    waited = (held_ack_rise - from_time) / core_period;
+    if (held_ack_rise - from_time > bound + TX_ROUNDING)
+      fail($sformatf("L1 after the partner's, %s: pm_l1_ack %0.1f core cycles after %s, beyond the bound of %0.1f",
+                     what, waited, from, bound / core_period));
+    if (tx_elecidle != 4'hF) fail($sformatf("L1 after the partner's, %s: pm_l1_ack before the tx lanes went idle", what));
+    if (link.port_payloads - payloads != 1)
+      fail($sformatf("L1 after the partner's, %s: the port sent %0d new flits before L1, one was granted", what,
+                     link.port_payloads - payloads));
+    if (stopped && link.port_replays != replays)
+      fail($sformatf("L1 after the partner's, %s: the port replayed its flit %0d times before L1 with its replay timer stopped",
+                     what, link.port_replays - replays));
+    if (link.port_replays - replays > 1)
+      fail($sformatf("L1 after the partner's, %s: the port replayed its flit %0d times before L1, once is allowed",
+                     what, link.port_replays - replays));
+    if (!stopped && link.port_replays == replays)
+      fail($sformatf("L1 after the partner's, %s: the port entered L1 with its flit unacknowledged and no timer replay",
+                     what));
+    if (granted.delivered && lost)
+      fail($sformatf("L1 after the partner's, %s: the partner accepted the port flit that it was to lose", what));
+    if (!granted.delivered && !lost)
+      fail($sformatf("L1 after the partner's, %s: the partner did not accept the port flit in L1", what));
+    if (waited < held_ack_low[figures]) held_ack_low[figures] = waited;
+    if (waited > held_ack_high[figures]) held_ack_high[figures] = waited;
+    if (offset < held_idle_low[figures]) held_idle_low[figures] = offset;
+    if (offset > held_idle_high[figures]) held_idle_high[figures] = offset;
+    held_replays[figures] += link.port_replays - replays;
+    held_bound[figures] = bound / core_period;
+    held_rounds[figures]++;
+
+    // Stay in L1 with the partner, then leave together
+    // Stay for many timeouts when the timeout is short. A timer left running
+    // in L1 would then replay at once after exit, which the partner flags.
+    stay = figures >= 2 ? 500.0 : 100.0;
+    wait_ns(stay);
+    if (!pm_l1_ack) fail($sformatf("L1 after the partner's, %s: pm_l1_ack fell with pm_l1_req high", what));
+    link.disturb($realtime);
+    link.hold_until = -1.0;
+    if (lost) link.rx_block_until = $realtime;
+    link.first_header_watch = 1;
+    link.stream_on = 1;
+    pm_l1_req = 0;
+    l1_exit_time = $realtime;
+    exit_time = $realtime;
+    exit_replays = link.port_replays;
+    link.settle($realtime + 60.0);
+    wait_for_ack(0, 500.0);
+    l1_grant_watch = 0;
+
+    // Check the Ack in the partner's first header after exit
+    while (link.first_header_watch) begin
+      cycles(1);
+      if ($realtime - exit_time > 200.0)
+        fail($sformatf("L1 after the partner's, %s: partner built no flit in the 200 ns after exit", what));
+    end
+    if (!lost && (!granted.numbered || link.first_header.ack != granted.seq + 10'd1))
+      fail($sformatf("L1 after the partner's, %s: the partner's first header after exit, %s, does not acknowledge port flit seq %0d",
+                     what, header_text(link.first_header), granted.seq));
+
+    // Deliver the flit once, by a replay when it was lost
+    drain(8000.0, {"after L1 after the partner's, ", what});
+    if (!granted.delivered) fail($sformatf("L1 after the partner's, %s: the port flit never reached the partner", what));
+    if (lost && link.port_replays == exit_replays)
+      fail($sformatf("L1 after the partner's, %s: the lost flit came back without a replay", what));
+    line = $sformatf("L1 after the partner's, %s: last word in cycle g+%0d, pm_l1_ack %0.1f core cycles after %s (bound %0.1f), %0d replay before L1",
+                     what, offset, waited, from, bound / core_period, exit_replays - replays);
+    if (link.port_replays != exit_replays) begin
+      waited = (link.exit_replay_time - held_ack_fall) / core_period;
+      if (waited < exit_replay_low[figures]) exit_replay_low[figures] = waited;
+      if (waited > exit_replay_high[figures]) exit_replay_high[figures] = waited;
+      line = {line, $sformatf(", %0d replays after exit, the first %0.1f core cycles after pm_l1_ack fell",
+                              link.port_replays - exit_replays, waited)};
+    end
+    if (lost) line = {line, $sformatf(", replayed %0.1f ns after exit", link.port_replay_start - exit_time)};
+    else line = {line, $sformatf(", ack %0d in the partner's first header after exit", link.first_header.ack)};
+    trace(line);
+
+    // Request L1 again: with the flit acknowledged nothing is left to wait for
+    pm_l1_req = 1;
+    start = $realtime;
+    while (!pm_l1_ack) begin
+      cycles(1);
+      if ($realtime - start > 3.0 * core_period + l1_drain_bound())
+        fail($sformatf("L1 after the partner's, %s: pm_l1_ack low %0.1f core cycles after a new pm_l1_req with the link idle, so a port flit is still unacknowledged",
+                       what, ($realtime - start) / core_period));
+    end
+    link.disturb($realtime);
+    pm_l1_req = 0;
+    l1_exit_time = $realtime;
+    link.settle($realtime + 60.0);
+    wait_for_ack(0, 500.0);
+    check_clean({"L1 after the partner's, ", what});
+  endtask
+
+  // Repeat an L1 entry after the partner's until its last word meets the cycle
+  task automatic l1_after_partner_met(int idle, int request, bit lost);
+    bit met;
+    int attempts;
+    attempts = 0;
+    do begin
+      attempts++;
+      l1_after_partner(idle, request, lost, met);
+    end while (!met && attempts < PARTNER_IDLE_ATTEMPTS);
+    if (!met)
+      fail($sformatf("partner's last word never fell in cycle g+%0d in %0d attempts (pm_l1_req %0d cycles after eg_gnt)",
+                     idle, attempts, request));
+    held_retries[held_class()] += attempts - 1;
+  endtask
+
+  task automatic test_l1_partner_idle(bit link_up);
+    int stopped_idle [3] = '{0, 4, 8};
+    int short_idle [3] = '{0, 4, 8};
+    int timeout;
+    string line;
+    if (!link_up) bring_up(16);
+    if (shadow.replay_timeout == 0) fail("replay timer stopped, so an L1 entry with a flit held has no bound");
+    say("L1 requested after the partner entered L1 owing the Ack of a lone port flit: partner idle 0 to 8 cycles after eg_gnt, pm_l1_req 0 to 2 cycles after it");
+    for (int idle = 0; idle <= 8; idle++)
+      for (int request = 0; request <= 2; request++) l1_after_partner_met(idle, request, 0);
+    say("port flit lost by the partner in L1, so the replay timer brings it after exit");
+    l1_after_partner_met(4, 1, 1);
+    timeout = shadow.replay_timeout;
+
+    // Stop the replay timer
+    say("replay timer stopped: L1 entered without waiting for the Ack, the partner's first header after exit acknowledges the flit");
+    link.queue_config(CFG_REPLAY_TIMEOUT, 0, 1);
+    drain(3000.0, "replay timer stopped");
+    foreach (stopped_idle[i])
+      for (int request = 0; request <= 2; request++) l1_after_partner_met(stopped_idle[i], request, 0);
+
+    // Shorten the replay timeout
+    // The timer stops at its first expiry in the request, so one replay goes
+    // and the port enters L1 however short the timeout.
+    foreach (short_timeouts[k]) begin
+      say($sformatf("REPLAY_TIMEOUT %0d: one timer replay, then L1 with the flit held; after exit the timer counts from zero",
+                    short_timeouts[k]));
+      link.queue_config(CFG_REPLAY_TIMEOUT, 32'(short_timeouts[k]), 3);
+      drain(3000.0, $sformatf("replay timeout %0d", short_timeouts[k]));
+      if (shadow.replay_timeout != short_timeouts[k])
+        fail($sformatf("REPLAY_TIMEOUT write of %0d not taken", short_timeouts[k]));
+      foreach (short_idle[i]) l1_after_partner_met(short_idle[i], 1, 0);
+      l1_after_partner_met(4, 1, 1);
+    end
+
+    // Restore the reset value
+    link.queue_config(CFG_REPLAY_TIMEOUT, 32'(reset_timeout), 2);
+    drain(3000.0, "replay timeout back at its reset value");
+    if (shadow.replay_timeout != reset_timeout) fail("REPLAY_TIMEOUT not back at its reset value");
+
+    say($sformatf("%0d L1 entries after the partner's (%0d further attempts to meet their cycle, 1 with the flit lost): partner's last word %0d to %0d cycles after eg_gnt, pm_l1_req 0 to 2; pm_l1_ack %0.1f to %0.1f core cycles after the later of the two, bound %0.1f (REPLAY_TIMEOUT %0d, 45 core and 66 tx_clk cycles); %0d replays before L1; with the timer stopped %0d entries (%0d further attempts), last word %0d to %0d cycles after eg_gnt, pm_l1_ack %0.1f to %0.1f core cycles, bound %0.1f (REPLAY_TIMEOUT 0), %0d replays before L1, Ack in the partner's first header after exit",
+                  held_rounds[0], held_retries[0], held_idle_low[0], held_idle_high[0], held_ack_low[0], held_ack_high[0],
+                  held_bound[0], timeout, held_replays[0], held_rounds[1], held_retries[1], held_idle_low[1],
+                  held_idle_high[1], held_ack_low[1], held_ack_high[1], held_bound[1], held_replays[1]));
+    line = "short replay timeouts:";
+    foreach (short_timeouts[k])
+      line = {line, $sformatf(" REPLAY_TIMEOUT %0d, %0d entries (%0d further attempts, 1 with the flit lost), last word %0d to %0d cycles after eg_gnt, pm_l1_req 1, pm_l1_ack %0.1f to %0.1f core cycles, bound %0.1f, %0d replays before L1, first replay after exit %0.1f to %0.1f core cycles after pm_l1_ack fell;",
+                              short_timeouts[k], held_rounds[2 + k], held_retries[2 + k], held_idle_low[2 + k],
+                              held_idle_high[2 + k], held_ack_low[2 + k], held_ack_high[2 + k], held_bound[2 + k],
+                              held_replays[2 + k], exit_replay_low[2 + k], exit_replay_high[2 + k])};
+    say($sformatf("%s %0d timer replays counted from an exit, earliest margin %0.3f ns; each flit delivered once",
+                  line, link.resume_replays, link.resume_margin_min));
+    keep_busy(40);
+  endtask
+
   // Lanes and the transmit clock at opposite ends of the SerDes tolerance
   task automatic test_clock_offsets();
     say("lanes at +300 ppm, transmit clock at -300 ppm");
@@ -2401,6 +2774,7 @@
         test_l1();
         test_l1_traffic(1);
         test_l1_tx_reset(1);
+        test_l1_partner_idle(1);
       end
       "slip": begin
         watchdog_ns = 60000.0;
@@ -2416,6 +2790,10 @@
         watchdog_ns = 80000.0;
         test_l1_tx_reset(0);
       end
+      "l1_partner_idle": begin
+        watchdog_ns = 150000.0;
+        test_l1_partner_idle(0);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_pass();
