// Crossbar on the north side
package ll_crossbar_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;
  import ll_score_pkg::*;

  typedef struct {
    flit_t flit;
    bit [1:0] vc;
    int abort_beat;
  } source_flit_t;

  typedef struct {
    real t;
    int vc;
  } drain_t;

  // Granted flit waiting for its beats
  class stream_t;
    grant_rec grant;
    int source;
    source_flit_t item;
    longint start;
  endclass

  // Inputs the port sees in the next core cycle
  typedef struct packed {
    bit ig_ready;
    bit [3:0] ig_credit;
    bit [15:0] eg_req;
    bit [31:0] eg_req_vc;
    bit eg_valid;
    bit [255:0] eg_data;
    bit eg_first;
    bit eg_last;
    bit eg_abort;
  } xb_drive_t;

  // Port outputs seen in the last core cycle
  typedef struct packed {
    bit xb_port_ready;
    bit ig_valid;
    bit [255:0] ig_data;
    bit ig_first;
    bit ig_last;
    bit [3:0] ig_dest;
    bit [1:0] ig_vc;
    bit [15:0] eg_gnt;
    bit pm_l1_req;
  } xb_sense_t;

  class crossbar;
    // Knobs
    int ready_permille = 1000;
    int capacity = 6;
    real drain_min = 4.0;
    real drain_max = 20.0;
    int request_permille = 1000;
    int abort_permille;
    int start_delay = -1;

    // Keep ingress flits for the bench to judge, in place of the partner's records
    bit ingress_logged;
    flit_t taken [$];
    bit [3:0] taken_dest [$];
    bit [1:0] taken_vc [$];

    // Ingress side
    int credit [4];
    int occupancy [4];
    int pending_return [4];
    drain_t drains [$];
    bit in_flit;
    int beat;
    flit_t flit;
    bit [3:0] flit_dest;
    bit [1:0] flit_vc;
    xb_sense_t last;
    xb_drive_t drive;
    bit ready_before;
    bit ready_seen;
    int ig_flits;
    int ig_pending_order [4];
    real offer_time;
    real last_done_time;
    real credit_empty_time [4];
    real latency_lo;
    real latency_hi;
    real latency_max;
    real latency_min = 1.0e12;
    int latency_checked;

    // Output VC order over a held backlog
    int order_left [4];
    int order_last = -1;
    bit order_watch;
    int order_checked;

    // Egress side
    source_flit_t sources [16][$];
    bit [15:0] req_now;
    bit [15:0] req_hist [3];
    bit [31:0] req_vc_hist [3];
    bit pm_hist [8];
    longint cycle;
    longint last_grant_cycle = -100;
    longint eg_free_cycle;
    bit last_stream_aborted;
    int tight_after_abort;
    int last_granted = -1;
    stream_t streams [$];
    int grants;
    int aborts;
    int cancels;
    longint watch_rise = -1;
    int watch_source;
    int grant_latency_checked;
    int grant_latency_low = 100;
    int grant_latency_high;
    real step_time [$];
    bit step_request [$];
    bit step_grant [$];
    longint ready_since;
    longint l1_low_since;
    int next_eg_tag = 1;

    function new();
      for (int v = 0; v < 4; v++) ig_pending_order[v] = -1;
    endfunction

    function int eg_queued();
      int n;
      n = 0;
      for (int s = 0; s < 16; s++) n += sources[s].size();
      return n + streams.size();
    endfunction

    // Give sources flits for this port
    function void queue_flits(int count, bit [3:0] vc_mask, int source_mask = 16'hFFFF, int abort_beat = -1);
      source_flit_t sf;
      int s;
      int vc;
      for (int n = 0; n < count; n++) begin
        do s = $urandom_range(15); while (!source_mask[s]);
        do vc = $urandom_range(3); while (!vc_mask[vc]);
        for (int j = 0; j < 256; j++) sf.flit[8*j +: 8] = 8'($urandom);
        for (int k = 0; k < 4; k++) sf.flit[8*(12 + k) +: 8] = 8'(next_eg_tag >> (8*k));
        next_eg_tag++;
        sf.vc = 2'(vc);
        sf.abort_beat = abort_beat;
        if (abort_beat < 0 && $urandom_range(999) < abort_permille) sf.abort_beat = $urandom_range(7);
        sources[s].push_back(sf);
      end
    endfunction

    // One core cycle: check what the port did, then choose the next inputs
    function xb_drive_t step(xb_sense_t now, bit judging, real t);
      xb_drive_t next;
      next = '0;
      if (judging) begin
        check_ingress(now, t);
        check_grant(now, t);
        check_watch(now, t);
      end
      if (!now.xb_port_ready) port_not_ready(t);
      for (int k = 2; k > 0; k--) begin
        req_hist[k] = req_hist[k - 1];
        req_vc_hist[k] = req_vc_hist[k - 1];
      end
      for (int k = 7; k > 0; k--) pm_hist[k] = pm_hist[k - 1];
      pm_hist[0] = now.pm_l1_req;
      if (!now.xb_port_ready) ready_since = cycle + 1;
      if (now.pm_l1_req) l1_low_since = cycle + 1;

      // Return credits and drain the crossbar's buffers
      while (drains.size() > 0 && drains[0].t <= t) begin
        occupancy[drains[0].vc]--;
        pending_return[drains[0].vc]++;
        void'(drains.pop_front());
      end
      if (now.xb_port_ready) begin
        for (int v = 0; v < 4; v++) begin
          if (pending_return[v] > 0) begin
            next.ig_credit[v] = 1;
            pending_return[v]--;
            credit[v]++;
          end
        end
      end
      next.ig_ready = $urandom_range(999) < ready_permille;

      // Stream the granted flit
      if (streams.size() > 0 && now.xb_port_ready) stream_beat(next);

      // Raise and hold requests
      if (now.xb_port_ready) begin
        for (int s = 0; s < 16; s++)
          if (!req_now[s] && sources[s].size() > 0 && $urandom_range(999) < request_permille) req_now[s] = 1;
      end
      if (!now.xb_port_ready) req_now = 0;
      next.eg_req = req_now;
      for (int s = 0; s < 16; s++) if (req_now[s]) next.eg_req_vc[2*s +: 2] = sources[s][0].vc;
      if (judging) watch_request(next.eg_req, req_hist[0], t);
      req_hist[0] = next.eg_req;
      req_vc_hist[0] = next.eg_req_vc;
      // Keep about 4 us of steps, because the first grant after a reset is
      // judged only once the receive reference is settled, some 500 ns later.
      step_time.push_back(t);
      step_request.push_back(next.eg_req != 0);
      step_grant.push_back(now.eg_gnt != 0);
      if (step_time.size() > 4096) begin
        void'(step_time.pop_front());
        void'(step_request.pop_front());
        void'(step_grant.pop_front());
      end
      last = now;
      ready_before = drive.ig_ready;
      drive = next;
      cycle++;
      return next;
    endfunction

    // Ingress handshake, stall rules and credits
    function void check_ingress(xb_sense_t now, real t);
      bit take;
      if (!now.xb_port_ready) begin
        if (now.ig_valid) fail("ig_valid while xb_port_ready is low");
        return;
      end
      if (last.ig_valid && !ready_before && ready_seen) begin
        if (!now.ig_valid) fail("ig_valid dropped while stalled");
        if (now.ig_data != last.ig_data || now.ig_first != last.ig_first || now.ig_last != last.ig_last ||
            now.ig_dest != last.ig_dest || now.ig_vc != last.ig_vc)
          fail("ig_* changed while stalled");
      end
      ready_seen = 1;
      if (now.ig_valid && now.ig_first && !in_flit && credit[now.ig_vc] < 1)
        fail($sformatf("port offers a flit on VC %0d without a crossbar credit", now.ig_vc));
      if (now.ig_valid && now.ig_first && !in_flit && !(last.ig_valid && last.ig_first && !ready_before))
        offer_time = t - core_period;
      for (int v = 0; v < 4; v++) if (credit[v] < 1) credit_empty_time[v] = t;
      if (in_flit && !now.ig_valid) fail("ig_valid dropped inside a flit");
      take = now.ig_valid && drive.ig_ready;
      if (!take) return;
      if (!in_flit) begin
        if (!now.ig_first) fail("ig beat without ig_first at the start of a flit");
        in_flit = 1;
        beat = 0;
        flit_dest = now.ig_dest;
        flit_vc = now.ig_vc;
        credit[now.ig_vc]--;
      end else begin
        if (now.ig_first) fail("ig_first inside a flit");
        if (now.ig_dest != flit_dest || now.ig_vc != flit_vc) fail("ig_dest or ig_vc changed inside a flit");
      end
      flit[256*beat +: 256] = now.ig_data;
      beat++;
      if (now.ig_last != (beat == 8)) fail($sformatf("ig_last on beat %0d", beat - 1));
      if (beat == 8) begin
        in_flit = 0;
        delivered(t);
        last_done_time = t - core_period;
      end
    endfunction

    // A whole flit reached the crossbar
    function void delivered(real t);
      rx_rec r;
      int tag;
      bit match;
      bit ok;
      if (ingress_logged) begin
        taken.push_back(flit);
        taken_dest.push_back(flit_dest);
        taken_vc.push_back(flit_vc);
        ig_flits++;
        schedule_drain(t);
        return;
      end
      tag = int'(flit[8*12 +: 32]);
      if (!rx_by_tag.exists(tag)) fail($sformatf("ig flit with unknown tag %0d (%s)", tag, header_text(header_of(flit))));
      r = rx_by_tag[tag];
      if (r.delivered) fail($sformatf("ig flit tag %0d seq %0d delivered twice", tag, r.seq));
      if (!r.forwarded())
        fail($sformatf("ig carries flit seq %0d, which the port must drop (%s)", r.seq,
                       r.config_write ? "configuration write" : r.kind == KIND_NULL ? "null" : "invalid route"));
      if (flit_dest != r.dest || flit_vc != r.out_vc)
        fail($sformatf("ig flit seq %0d went to port %0d VC %0d, expected port %0d VC %0d", r.seq, flit_dest,
                       flit_vc, r.dest, r.out_vc));
      match = 0;
      for (int c = 0; c < r.clean.size() && !match; c++) begin
        ok = r.good[c] && flit[249*8+7:0] == r.clean[c][249*8+7:0];
        for (int j = 250; j < 256 && ok; j++)
          if (flit[8*j +: 8] != r.clean[c][8*j +: 8] && flit[8*j +: 8] != r.raw[c][8*j +: 8]) ok = 0;
        match = ok;
      end
      if (!match) fail($sformatf("ig flit seq %0d data differs from every good copy the partner sent", r.seq));
      if (r.order <= ig_pending_order[flit_vc])
        fail($sformatf("ig flit seq %0d overtook an earlier flit on VC %0d", r.seq, flit_vc));
      ig_pending_order[flit_vc] = r.order;
      r.delivered = 1;
      check_latency(r);
      if (order_watch) check_order(flit_vc, r.seq);
      ig_flits++;
      free_event(t, t, r.vc, 1, r.generation);
      if (buffer_busy && undelivered(0) == 0) buffer_busy = 0;
      schedule_drain(t);
    endfunction

    function void schedule_drain(real t);
      drain_t d;
      occupancy[flit_vc]++;
      d.t = t + drain_min + (drain_max - drain_min) * real'($urandom_range(1000)) / 1000.0;
      d.vc = flit_vc;
      drains.push_back(d);
      drains.sort(x) with (x.t);
    endfunction

    // Judge the output VC order of the flits held in the port
    // The port serves the output VCs round robin, so after VC v it takes the
    // first VC after v, counting upward and wrapping, that still holds a flit.
    // The caller arms this only when every held flit has a crossbar credit and
    // no new flit can join, and the first flit is not judged, because it may
    // already have been on ig_* when the crossbar stopped taking beats.
    function void watch_order(int held [4]);
      int total;
      total = 0;
      for (int v = 0; v < 4; v++) begin
        order_left[v] = held[v];
        total += held[v];
      end
      order_last = -1;
      order_watch = total > 1;
    endfunction

    function void check_order(bit [1:0] vc, bit [9:0] seq);
      int expected;
      int total;
      if (order_left[vc] == 0)
        fail($sformatf("ig flit seq %0d on VC %0d, which held no flit when the crossbar resumed", seq, vc));
      if (order_last >= 0) begin
        expected = -1;
        for (int step = 1; step <= 4 && expected < 0; step++)
          if (order_left[(order_last + step) % 4] > 0) expected = (order_last + step) % 4;
        if (vc != expected)
          fail($sformatf("ig flit seq %0d on VC %0d after VC %0d, where round robin gives VC %0d (held %0d/%0d/%0d/%0d)",
                         seq, vc, order_last, expected, order_left[0], order_left[1], order_left[2], order_left[3]));
        order_checked++;
      end
      order_left[vc]--;
      order_last = vc;
      total = 0;
      for (int v = 0; v < 4; v++) total += order_left[v];
      if (total == 0) order_watch = 0;
    endfunction

    // Last lane word at the pins to ig_valid, when nothing else held the flit back
    function void check_latency(rx_rec r);
      real done;
      real latency;
      done = -1.0;
      foreach (r.done_times[i]) if (r.done_times[i] < offer_time) done = r.done_times[i];
      if (done < 0.0 || ready_permille < 1000) return;
      if (offer_time - last_done_time < 1.5 * core_period || credit_empty_time[flit_vc] > done) return;
      latency = offer_time - done;
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency < latency_lo || latency > latency_hi)
        fail($sformatf("flit seq %0d reached ig_valid %0.2f ns after its last lane word, outside %0.2f to %0.2f ns",
                       r.seq, latency, latency_lo, latency_hi));
    endfunction

    // The core is in reset: nothing moves, credits restart from zero
    function void port_not_ready(real t);
      if (in_flit) trace("partial ig flit discarded at core reset");
      in_flit = 0;
      order_watch = 0;
      while (streams.size() > 0) begin
        stream_t st;
        st = streams.pop_back();
        sources[st.source].push_front(st.item);
        st.grant.lost = 1;
        trace($sformatf("egress flit from source %0d cut by core reset, retried", st.source));
      end
      for (int v = 0; v < 4; v++) begin
        credit[v] = 0;
        pending_return[v] = capacity - occupancy[v];
        grant_count[v] = 0;
      end
      foreach (grant_q[i]) grant_q[i].lost = 1;
      grant_q.delete();
      grant_total = 0;
      last_granted = -1;
      eg_free_cycle = 0;
      last_stream_aborted = 0;
    endfunction

    function void stream_beat(ref xb_drive_t next);
      int index;
      stream_t st;
      st = streams[0];
      index = int'(cycle + 1 - st.start);
      if (index < 0) return;
      if (index == st.item.abort_beat) begin
        next.eg_abort = 1;
        void'(streams.pop_front());
        aborts++;
        return;
      end
      next.eg_valid = 1;
      next.eg_data = st.item.flit[256*index +: 256];
      next.eg_first = index == 0;
      next.eg_last = index == 7;
      if (index == 7) void'(streams.pop_front());
    endfunction

    // Grant rules: one-hot, requested, spaced, round robin, credits
    function void check_grant(xb_sense_t now, real t);
      int s;
      int between;
      bit [1:0] vc;
      peer_header_t view;
      int o [4];
      int acked_total;
      grant_rec g;
      stream_t st;
      longint earliest;
      if (now.eg_gnt == 0) return;
      if (!$onehot(now.eg_gnt)) fail($sformatf("eg_gnt %04x is not one-hot", now.eg_gnt));
      if (!now.xb_port_ready) fail("eg_gnt while xb_port_ready is low");
      s = 0;
      for (int k = 0; k < 16; k++) if (now.eg_gnt[k]) s = k;
      if (!req_hist[2][s]) fail($sformatf("eg_gnt to source %0d, which did not request two cycles before", s));
      vc = req_vc_hist[2][2*s +: 2];
      if (cycle - last_grant_cycle < 8)
        fail($sformatf("grants %0d cycles apart", cycle - last_grant_cycle));
      for (int k = 1; k < 16 && last_granted >= 0; k++) begin
        between = (last_granted + k) % 16;
        if (between == s) break;
        if (req_hist[2][between] && req_vc_hist[2][2*between +: 2] == vc)
          fail($sformatf("eg_gnt to source %0d passed over source %0d on the same VC %0d (last granted %0d, requests %04x %04x %04x)",
                         s, between, vc, last_granted, req_hist[2], req_hist[1], req_hist[0]));
      end
      if (pm_hist[0] && pm_hist[1] && pm_hist[2] && pm_hist[3] && pm_hist[4] && pm_hist[5] && pm_hist[6])
        fail("eg_gnt while pm_l1_req has been high for 6 cycles");
      if (!sources[s].size()) fail("bench crossbar: grant to a source with no flit");
      last_grant_cycle = cycle;
      last_granted = s;
      grants++;
      grants_to_judge.push_back(t);
      req_now[s] = 0;
      st = new();
      st.item = sources[s].pop_front();
      if (st.item.vc != vc) fail("bench crossbar: request VC changed while held");
      g = new();
      g.id = grants;
      g.source = s;
      g.vc = vc;
      g.flit = st.item.flit;
      g.abort_beat = st.item.abort_beat;
      g.grant_time = t;
      g.cancelled = st.item.abort_beat == 0;
      // Start no earlier than the cycle after the last flit's eighth beat, aborted or not
      earliest = cycle + 2;
      if (eg_free_cycle > earliest) earliest = eg_free_cycle;
      if (earliest > cycle + 6) fail("bench crossbar: grants too close to stream both flits");
      st.start = earliest + $urandom_range(int'(cycle + 6 - earliest));
      if (start_delay >= 0) st.start = (cycle + start_delay > earliest) ? cycle + start_delay : earliest;
      g.start_cycles = int'(st.start - cycle);
      if (last_stream_aborted && st.start == eg_free_cycle) tight_after_abort++;
      eg_free_cycle = st.start + 8;
      last_stream_aborted = st.item.abort_beat >= 0;
      st.grant = g;
      st.source = s;
      streams.push_back(st);
      trace($sformatf("grant %0d to source %0d vc %0d, first beat %0d cycles later%s", g.id, s, vc,
                      st.start - cycle, g.abort_beat >= 0 ? $sformatf(", abort in place of beat %0d", g.abort_beat) : ""));
      if (g.cancelled) begin
        cancels++;
        return;
      end
      grant_q.push_back(g);
      grant_count[vc]++;
      grant_total++;
      if (!grant_checks) return;
      if (partner_view(t, view)) begin
        for (int v = 0; v < 4; v++) o[v] = int'(8'(8'(grant_count[v]) - view.freed[v]));
        if (shared_use_of(o) > SLOTS_SHARED)
          fail($sformatf("grant on VC %0d exceeds the partner's credits (outstanding %0d/%0d/%0d/%0d)", vc,
                         o[0], o[1], o[2], o[3]));
        acked_total = int'(10'(10'(grant_total) - view.ack));
        if (acked_total > REPLAY_SLOTS)
          fail($sformatf("grant makes %0d flits unacknowledged", acked_total));
      end
    endfunction

    // Every grant condition that the pins show holds for a lone new request
    // The partner has acknowledged and freed every flit the port granted, sent
    // no new Nak count for 100 ns, and no granted flit is still streaming.
    function bit grant_expected(real t);
      peer_header_t view;
      if (!grant_checks || cycle - ready_since < 20 || cycle - l1_low_since < 20) return 0;
      if (cycle - last_grant_cycle < 16 || streams.size() > 0 || eg_free_cycle + 2 > cycle) return 0;
      if (!port_rx.exact() || port_rx.state() != LINK_ACTIVE || t - last_nak_change < 100.0) return 0;
      if (!partner_view(t - 40.0, view, 1)) return 0;
      if (int'(10'(10'(grant_total) - view.ack)) != 0) return 0;
      for (int v = 0; v < 4; v++) if (view.freed[v] != 8'(grant_count[v])) return 0;
      return 1;
    endfunction

    // Start timing a request that rises alone while a grant is expected
    function void watch_request(bit [15:0] requests, bit [15:0] held, real t);
      bit [15:0] rising;
      rising = requests & ~held;
      if (watch_rise >= 0 || rising == 0 || requests != rising || !$onehot(rising)) return;
      if (!grant_expected(t)) return;
      watch_rise = cycle;
      for (int s = 0; s < 16; s++) if (rising[s]) watch_source = s;
    endfunction

    // eg_req high in cycle n must bring eg_gnt in cycle n+2 to n+11
    function void check_watch(xb_sense_t now, real t);
      int late;
      if (watch_rise < 0) return;
      late = int'(cycle - 1 - watch_rise);
      if (!now.xb_port_ready || pm_hist[0]) begin
        watch_rise = -1;
        return;
      end
      if (now.eg_gnt != 0) begin
        grant_latency_checked++;
        if (late < grant_latency_low) grant_latency_low = late;
        if (late > grant_latency_high) grant_latency_high = late;
        if (late < 2) fail($sformatf("eg_gnt %0d cycles after eg_req rose", late));
        watch_rise = -1;
      end else if (late >= 11) begin
        fail($sformatf("request of source %0d not granted 11 cycles after eg_req rose, with every grant condition that the pins show met",
                       watch_source));
      end
    endfunction

    // Steps whose eg_req was held, and the first grant, after a given time
    function real first_grant_after(real from);
      foreach (step_time[i]) if (step_time[i] > from && step_grant[i]) return step_time[i];
      return -1.0;
    endfunction

    function bit requests_held(real from, real to);
      bit seen;
      seen = 0;
      foreach (step_time[i]) begin
        if (step_time[i] >= from - core_period && step_time[i] <= to) begin
          seen = 1;
          if (!step_request[i] && !step_grant[i]) return 0;
        end
      end
      return seen;
    endfunction
  endclass

endpackage
