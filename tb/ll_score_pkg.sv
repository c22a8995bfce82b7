// Bench scoreboard
package ll_score_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;

  real core_period = 0.9433;
  real tx_period = 1.0;
  bit finished;
  int verbose;

  // Latest a port header may lag the partner flits it reflects (ns)
  real header_window = 150.0;

  // Lane periods in use, for latencies counted from the lane pins
  real lane_period_min = 0.9997;
  real lane_period_max = 0.9997;

  // Last lane word at the pins to the link control's decision (stage 7), and to the first cycle of a new link state
  function automatic real decide_min();
    return 3.0 * lane_period_min + 10.0 * core_period - 0.05;
  endfunction

  function automatic real state_max();
    return 3.0 * lane_period_max + 12.0 * core_period + 0.05;
  endfunction

  // Grants judged against the link state once the partner flits before them are known
  real grants_to_judge [$];
  int grants_judged;
  real last_nak_change = -1.0e12;
  bit [3:0] last_nak_seen;

  // Report a failure and end the run
  function automatic void fail(string reason);
    if (finished) return;
    finished = 1;
    $display("[%10.3f ns] ERROR %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void say(string text);
    if (finished) return;
    $display("[%10.3f ns] %s", $realtime, text);
  endfunction

  function automatic void trace(string text);
    if (verbose > 0 && !finished) $display("[%10.3f ns]   %s", $realtime, text);
  endfunction

  // Numbered flit sent by the partner
  class rx_rec;
    int tag;
    int order;
    int generation;
    bit [9:0] seq;
    bit [1:0] vc;
    bit [1:0] kind;
    bit config_write;
    bit routed;
    bit [3:0] dest;
    bit [1:0] out_vc;
    flit_t body;
    flit_t clean [$];
    flit_t raw [$];
    bit good [$];
    real done_times [$];
    bit acked;
    bit delivered;
    bit may_be_lost;

    function bit forwarded();
      return kind == KIND_PAYLOAD && !config_write && routed;
    endfunction
  endclass

  // Flit granted to a crossbar source
  class grant_rec;
    int id;
    int source;
    bit [1:0] vc;
    flit_t flit;
    int abort_beat;
    real grant_time;
    int start_cycles;
    bit cancelled;
    bit ambiguous;
    bit lost;
    bit numbered;
    bit [9:0] seq;
    bit delivered;
  endclass

  // Header the partner sent that the port can use
  typedef struct {
    real t;
    int generation;
    bit [9:0] ack;
    bit [3:0] nak;
    bit [3:0][7:0] freed;
    bit active;
    bit certain;
  } peer_header_t;

  // Slot freed at the port, as seen from outside
  typedef struct {
    real early;
    real late;
    int vc;
    bit certain;
    int generation;
  } free_event_t;

  typedef struct {
    int id;
    real t;
    link_state_t state;
    bit [9:0] expected;
    bit [3:0] nak;
  } rx_snap_t;

  int snap_count;

  rx_rec rx_by_tag [int];
  rx_rec rx_open [$];
  int next_tag = 1;
  int next_order;
  route_model shadow;
  bit [11:0] port_id;
  int partner_generation;

  bit buffer_busy;
  grant_rec grant_q [$];
  int grant_count [4];
  int grant_total;
  bit grant_checks;

  peer_header_t partner_headers [$];

  // One reading of the port's receive state
  class rx_candidate;
    link_rx rx;
    rx_snap_t history [$];

    function new();
      rx = new();
    endfunction

    function rx_candidate clone();
      rx_candidate c;
      c = new();
      c.rx.copy_from(rx);
      c.history = history;
      return c;
    endfunction

    function void snap(real t);
      rx_snap_t s;
      s.id = ++snap_count;
      s.t = t;
      s.state = rx.state;
      s.expected = rx.expected;
      s.nak = rx.nak_count;
      history.push_back(s);
    endfunction

    // Keep the window and the newest snapshot before it
    function void prune(real limit);
      rx_snap_t keep [$];
      real newest_old;
      newest_old = -1.0;
      foreach (history[i]) if (history[i].t < limit && history[i].t > newest_old) newest_old = history[i].t;
      foreach (history[i]) if (history[i].t >= limit || history[i].t == newest_old) keep.push_back(history[i]);
      history = keep;
    endfunction
  endclass

  // Port receive state, predicted from the partner's flits at the pins
  class port_rx_model;
    rx_candidate cands [$];
    rx_candidate staged [$];
    bit last_cleared_all;
    bit last_cleared_any;

    function new();
      reset(0.0);
    endfunction

    // Flits done at the pins before quiet_early are dropped, after quiet_late handled
    real quiet_early;
    real quiet_late;

    function void reset(real t);
      rx_candidate c;
      cands.delete();
      c = new();
      c.rx.quiet = 1;
      c.snap(t);
      cands.push_back(c);
      quiet_early = 1.0e12;
      quiet_late = 1.0e12;
    endfunction

    function void set_quiet(real early, real late);
      quiet_early = early;
      quiet_late = late;
    endfunction

    function bit exact();
      return cands.size() == 1;
    endfunction

    function link_state_t state();
      return cands[0].rx.state;
    endfunction

    // The port may hold ACK while its ingress buffer still holds flits from before the clear
    bit buffer_may_hold;

    local function rx_result_t branch(rx_candidate c, bit good, header_t h);
      rx_candidate alt;
      if (!good && c.rx.state != LINK_ACTIVE) begin
        alt = c.clone();
        void'(alt.rx.receive(0, h, 1));
        staged.push_back(alt);
      end
      if (good && c.rx.state == LINK_ACK && buffer_may_hold) begin
        alt = c.clone();
        void'(alt.rx.receive(good, h, 0, 1));
        staged.push_back(alt);
      end
      staged.push_back(c);
      return c.rx.receive(good, h, 0);
    endfunction

    // Apply one flit at its completion time; returns 1 when the outcome is known
    function bit flit(real t, bit good, header_t h, bit certain, output rx_result_t outcome);
      rx_result_t r;
      bit known;
      bit cleared_all;
      bit cleared_any;
      rx_candidate c;
      outcome = '0;

      // End the quiet time, surely after the band and in either reading inside it
      if (t > quiet_late) begin
        foreach (cands[i]) cands[i].rx.quiet = 0;
      end else if (t >= quiet_early) begin
        int count;
        count = cands.size();
        for (int i = 0; i < count; i++) begin
          if (cands[i].rx.quiet) begin
            c = cands[i].clone();
            c.rx.quiet = 0;
            cands.push_back(c);
          end
        end
      end

      known = certain && cands.size() == 1;
      staged.delete();
      cleared_all = 1;
      cleared_any = 0;
      foreach (cands[i]) begin
        c = cands[i];
        if (!certain) begin
          staged.push_back(c.clone());
          void'(branch(c.clone(), 0, h));
        end
        r = branch(c, good, h);
        if (i == 0) outcome = r;
        cleared_all &= r.cleared;
        cleared_any |= r.cleared;
      end
      merge();
      foreach (cands[i]) begin
        cands[i].snap(t);
        cands[i].prune(t - 3.0 * header_window);
      end
      if (cands.size() > 64) fail("receive reference lost track of the port's link state");
      last_cleared_all = cleared_all;
      last_cleared_any = cleared_any;
      return known;
    endfunction

    local function void merge();
      bit dup;
      cands.delete();
      foreach (staged[i]) begin
        dup = 0;
        foreach (cands[j]) begin
          if (!dup && cands[j].rx.same_as(staged[i].rx)) begin
            dup = 1;
            union_history(cands[j], staged[i]);
          end
        end
        if (!dup) cands.push_back(staged[i]);
      end
      staged.delete();
    endfunction

    // Add the snapshots of a merged reading that the kept one lacks
    local function void union_history(rx_candidate keep, rx_candidate other);
      bit known [int];
      foreach (keep.history[k]) known[keep.history[k].id] = 1;
      foreach (other.history[k]) if (!known.exists(other.history[k].id)) keep.history.push_back(other.history[k]);
    endfunction

    local function bit snap_matches(rx_snap_t s, header_t h);
      if (h.kind == KIND_INIT) begin
        if (s.state == LINK_ACTIVE) return 0;
        if (h.init_done && s.state != LINK_ACK) return 0;
      end else begin
        if (s.state != LINK_ACTIVE) return 0;
      end
      return s.expected == h.ack && s.nak == h.nak_count;
    endfunction

    local function bit candidate_matches(rx_candidate c, real t, header_t h);
      real latest_before;
      latest_before = -1.0;
      foreach (c.history[i]) begin
        if (c.history[i].t >= t) continue;
        if (c.history[i].t >= t - header_window) begin
          if (snap_matches(c.history[i], h)) return 1;
        end else if (c.history[i].t > latest_before) begin
          latest_before = c.history[i].t;
        end
      end
      foreach (c.history[i])
        if (c.history[i].t == latest_before && snap_matches(c.history[i], h)) return 1;
      return 0;
    endfunction

    // Hold a port header against the readings; drop those it rules out
    function bit check_header(real t, header_t h);
      rx_candidate keep [$];
      foreach (cands[i]) if (candidate_matches(cands[i], t, h)) keep.push_back(cands[i]);
      if (keep.size() == 0) return 0;
      cands = keep;
      return 1;
    endfunction

    // Some reading may have been ACTIVE between two times
    function bit active_between(real from, real to);
      real latest;
      foreach (cands[i]) begin
        latest = -1.0e12;
        foreach (cands[i].history[k]) begin
          if (cands[i].history[k].t < from && cands[i].history[k].t > latest) latest = cands[i].history[k].t;
          if (cands[i].history[k].t >= from && cands[i].history[k].t <= to &&
              cands[i].history[k].state == LINK_ACTIVE) return 1;
        end
        foreach (cands[i].history[k])
          if (cands[i].history[k].t == latest && cands[i].history[k].state == LINK_ACTIVE) return 1;
      end
      return 0;
    endfunction

    function bit all_active();
      foreach (cands[i]) if (cands[i].rx.state != LINK_ACTIVE) return 0;
      return 1;
    endfunction

    // Latest flit that made a reading ACTIVE, once every reading is
    function real activation_time();
      real last_down;
      real first_up;
      real latest;
      latest = -1.0;
      foreach (cands[i]) begin
        last_down = -1.0e12;
        foreach (cands[i].history[k])
          if (cands[i].history[k].state != LINK_ACTIVE && cands[i].history[k].t > last_down)
            last_down = cands[i].history[k].t;
        first_up = 1.0e12;
        foreach (cands[i].history[k])
          if (cands[i].history[k].t > last_down && cands[i].history[k].t < first_up) first_up = cands[i].history[k].t;
        if (first_up < 1.0e12 && first_up > latest) latest = first_up;
      end
      return latest;
    endfunction

    // Every reading was ACTIVE from the flits up to one time until another
    function bit always_active(real from, real to);
      real latest;
      foreach (cands[i]) begin
        latest = -1.0e12;
        foreach (cands[i].history[k]) begin
          if (cands[i].history[k].t <= from && cands[i].history[k].t > latest) latest = cands[i].history[k].t;
          if (cands[i].history[k].t > from && cands[i].history[k].t <= to &&
              cands[i].history[k].state != LINK_ACTIVE) return 0;
        end
        foreach (cands[i].history[k])
          if (cands[i].history[k].t == latest && cands[i].history[k].state != LINK_ACTIVE) return 0;
      end
      return 1;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (cands[i]) begin
        text = {text, $sformatf(" [%s exp %0d nak %0d;", cands[i].rx.state.name(),
                                cands[i].rx.expected, cands[i].rx.nak_count)};
        foreach (cands[i].history[k])
          if (k + 6 >= cands[i].history.size())
            text = {text, $sformatf(" %0.1f:%0d/%0d", cands[i].history[k].t,
                                    cands[i].history[k].expected, cands[i].history[k].nak)};
        text = {text, "]"};
      end
      return text;
    endfunction
  endclass

  port_rx_model port_rx;

  // Freed counts the port may send, per link VC
  free_event_t free_events [$];
  int free_settled_lo [4];
  int free_settled_hi [4];
  int free_generation;
  bit [3:0][7:0] last_freed;
  bit last_freed_valid;
  real freed_lower_from;
  real freed_blind_until;

  // Count frees again from zero in a new link generation
  function automatic void free_restart();
    free_event_t keep [$];
    foreach (free_events[i]) if (free_events[i].generation == partner_generation) keep.push_back(free_events[i]);
    free_events = keep;
    foreach (free_settled_lo[v]) begin
      free_settled_lo[v] = 0;
      free_settled_hi[v] = 0;
    end
    last_freed_valid = 0;
    free_generation = partner_generation;
  endfunction

  function automatic void free_event(real early, real late, int vc, bit certain, int generation);
    free_event_t e;
    e.early = early;
    e.late = late;
    e.vc = vc;
    e.certain = certain;
    e.generation = generation;
    free_events.push_back(e);
  endfunction

  // Check the freed counts of a port header sent at t
  function automatic void check_freed(real t, header_t h, bit lower_bound);
    int lo;
    int hi;
    int step;
    if (free_generation != partner_generation) free_restart();
    while (free_events.size() > 0 && free_events[0].late < t - 2.0 * header_window) begin
      if (free_events[0].generation == free_generation) begin
        if (free_events[0].certain) free_settled_lo[free_events[0].vc]++;
        free_settled_hi[free_events[0].vc]++;
      end
      void'(free_events.pop_front());
    end
    for (int v = 0; v < 4; v++) begin
      lo = free_settled_lo[v];
      hi = free_settled_hi[v];
      foreach (free_events[i]) begin
        if (free_events[i].vc != v || free_events[i].generation != free_generation) continue;
        if (free_events[i].early < t) hi++;
        if (free_events[i].certain && free_events[i].late <= t - header_window) lo++;
      end
      if (!lower_bound) lo = 0;
      if (int'(8'(h.freed[v] - 8'(lo))) > hi - lo)
        fail($sformatf("port header freed%0d %0d outside %0d..%0d", v, h.freed[v], lo, hi));
      if (last_freed_valid) begin
        step = int'(8'(h.freed[v] - last_freed[v]));
        if (step > 16) fail($sformatf("port header freed%0d went back from %0d to %0d", v,
                                      last_freed[v], h.freed[v]));
      end
    end
    last_freed = h.freed;
    last_freed_valid = 1;
  endfunction

  // Partner headers that reached the port's pins; certain ones surely reached its logic
  function automatic bit partner_view(real limit, output peer_header_t view, input bit certain_only = 0);
    for (int i = partner_headers.size() - 1; i >= 0; i--) begin
      if (partner_headers[i].generation != partner_generation) return 0;
      if (partner_headers[i].t < limit && partner_headers[i].active &&
          (partner_headers[i].certain || !certain_only)) begin
        view = partner_headers[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void forget_certain(real t);
    foreach (partner_headers[i]) if (partner_headers[i].t == t) partner_headers[i].certain = 0;
  endfunction

  // Time the partner first sent an ack value in this generation
  function automatic real ack_first_sent(bit [9:0] ack, bit certain_only = 0);
    real first;
    first = -1.0;
    for (int i = partner_headers.size() - 1; i >= 0; i--) begin
      if (partner_headers[i].generation != partner_generation) break;
      if (!partner_headers[i].active || certain_only && !partner_headers[i].certain) continue;
      if (partner_headers[i].ack == ack) first = partner_headers[i].t;
      else if (first >= 0.0) break;
    end
    return first;
  endfunction

  function automatic void note_partner_header(real t, header_t h, bit usable, bit certain);
    peer_header_t p;
    if (!usable) return;
    p.t = t;
    p.generation = partner_generation;
    p.ack = h.ack;
    p.nak = h.nak_count;
    p.freed = h.freed;
    p.active = h.kind != KIND_INIT;
    p.certain = certain;
    if (p.active && h.nak_count != last_nak_seen) begin
      last_nak_seen = h.nak_count;
      last_nak_change = t;
    end
    partner_headers.push_back(p);
    while (partner_headers.size() > 400) void'(partner_headers.pop_front());
  endfunction

  // Forget what the port held when its core was reset
  function automatic void port_core_reset(real t);
    shadow.reset();
    foreach (rx_open[i]) if (!rx_open[i].delivered) rx_open[i].may_be_lost = 1;
    foreach (grant_q[i]) grant_q[i].lost = 1;
    grant_q.delete();
    foreach (grant_count[v]) grant_count[v] = 0;
    grant_total = 0;
    grant_checks = 0;
  endfunction

  function automatic void scoreboard_init();
    codec_init();
    shadow = new();
    port_rx = new();
    free_restart();
  endfunction

  // Every forwarded flit that the port acknowledged has reached the crossbar
  function automatic int undelivered(bit report);
    int n;
    n = 0;
    foreach (rx_open[i]) begin
      if (rx_open[i].forwarded() && rx_open[i].acked && !rx_open[i].delivered &&
          !rx_open[i].may_be_lost) begin
        n++;
        if (report && n <= 4)
          say($sformatf("flit tag %0d seq %0d vc %0d not delivered", rx_open[i].tag,
                        rx_open[i].seq, rx_open[i].vc));
      end
    end
    return n;
  endfunction

  function automatic void prune_open();
    while (rx_open.size() > 0 && (rx_open[0].delivered || rx_open[0].may_be_lost ||
                                  rx_open[0].acked && !rx_open[0].forwarded()))
      void'(rx_open.pop_front());
  endfunction

endpackage
