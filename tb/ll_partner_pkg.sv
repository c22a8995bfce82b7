// Partner link end on the SerDes side
package ll_partner_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;
  import ll_score_pkg::*;

  // Clock edges fall on whole picoseconds, so a bound may be missed by one
  localparam real TX_ROUNDING = 0.005;

  // Four symbols on one lane
  typedef struct packed {
    bit [31:0] symbols;
    bit skp;
    bit first;
    bit last;
    bit [31:0] flit_id;
  } group_t;

  typedef struct packed {
    bit [63:0] data;
    bit valid;
    bit os;
  } lane_out_t;

  // Message waiting for a sequence number
  typedef struct packed {
    bit [1:0] kind;
    bit [1:0] vc;
    bit [11:0] dpid;
    bit [11:0] spid;
    bit [3:0] mclass;
    bit [3:0] reserved;
    bit config_write;
    bit [15:0] address;
    bit [31:0] data;
  } message_t;

  // Error planned for one flit
  typedef enum int {ERR_NONE, ERR_FIX, ERR_UNFIXABLE, ERR_CRC, ERR_DROP} error_kind_t;

  typedef struct {
    error_kind_t kind;
    int field;
    bit numbered_only;
  } error_plan_t;

  // Header fields as byte index and bit mask
  localparam int FIELD_TYPE = 0;
  localparam int FIELD_NAK = 1;
  localparam int FIELD_SEQ = 2;
  localparam int FIELD_ACK = 3;
  localparam int FIELD_VC = 4;
  localparam int FIELD_FREED0 = 5;
  localparam int FIELD_DPID = 9;
  localparam int FIELD_MCLASS = 10;
  localparam int FIELD_BODY = 11;
  localparam int FIELD_CRC = 12;
  localparam int FIELD_CHECK = 13;
  localparam int FIELD_ANY = 14;
  localparam int FIELD_COUNT = 15;

  function automatic string field_name(int field);
    case (field)
      FIELD_TYPE: return "type";
      FIELD_NAK: return "nak_count";
      FIELD_SEQ: return "seq";
      FIELD_ACK: return "ack";
      FIELD_VC: return "vc";
      FIELD_DPID: return "dpid";
      FIELD_MCLASS: return "mclass";
      FIELD_BODY: return "body";
      FIELD_CRC: return "crc";
      FIELD_CHECK: return "check bytes";
      FIELD_ANY: return "any byte";
      default: return field >= FIELD_COUNT ? $sformatf("byte %0d", field - FIELD_COUNT) :
                      $sformatf("freed%0d", field - FIELD_FREED0);
    endcase
  endfunction

  // Pick a byte of a field and an error value that changes it
  function automatic void field_error(int field, output int position, output bit [7:0] value);
    bit [7:0] mask;
    case (field)
      FIELD_TYPE: begin position = 0; mask = 8'h03; end
      FIELD_NAK: begin position = 0; mask = 8'hF0; end
      FIELD_SEQ: begin position = ($urandom_range(1) == 0) ? 1 : 2; mask = (position == 1) ? 8'hFF : 8'h03; end
      FIELD_ACK: begin position = ($urandom_range(1) == 0) ? 2 : 3; mask = (position == 2) ? 8'hFC : 8'h0F; end
      FIELD_VC: begin position = 3; mask = 8'h30; end
      FIELD_DPID: begin position = ($urandom_range(1) == 0) ? 8 : 9; mask = (position == 8) ? 8'hFF : 8'h0F; end
      FIELD_MCLASS: begin position = 11; mask = 8'h0F; end
      FIELD_BODY: begin position = 12 + $urandom_range(229); mask = 8'hFF; end
      FIELD_CRC: begin position = 242 + $urandom_range(7); mask = 8'hFF; end
      FIELD_CHECK: begin position = 250 + $urandom_range(5); mask = 8'hFF; end
      FIELD_ANY: begin position = $urandom_range(255); mask = 8'hFF; end
      default: begin
        position = field >= FIELD_COUNT ? field - FIELD_COUNT : 4 + field - FIELD_FREED0;
        mask = 8'hFF;
      end
    endcase
    do value = 8'($urandom) & mask; while (value == 0);
  endfunction

  // Flit on its way through the partner's lanes
  class wire_flit;
    int id;
    bit [3:0] lanes_done;
    bit good;
    bit certain;
    header_t header;
    rx_rec rec;
    bit [1:0] kind;
    bit measured;
    bit lost;
    bit realign;
    bit after_set;
    bit [3:0] lanes_started;
    real done_time;
  endclass

  typedef struct {
    flit_t f;
    real t;
    bit reset;
  } held_header_t;

  // Port flit as the partner keeps it for checking replays
  class port_sent;
    bit [1:0] kind;
    bit [1:0] vc;
    flit_t flit;
    grant_rec grant;
  endclass

  typedef struct {
    real t;
    bit [9:0] ack;
    bit idle;
  } trigger_t;

  typedef struct {
    real t;
    int vc;
  } pending_free_t;

  class partner;
    // Knobs
    int skp_min = 6;
    int skp_max = 12;
    bit skp_vary;
    bit odd_sets_ok;
    int permille_fix;
    int permille_unfixable;
    int permille_crc;
    int permille_drop;
    error_plan_t planned [$];
    real free_delay_min = 2.0;
    real free_delay_max = 10.0;
    real timeout_ns = 1500.0;
    bit stream_on;
    int rx_permille_bad;
    int rx_permille_lost;
    int rx_drop_numbered;
    bit drop_copies;
    real rx_block_until;
    int fixed_vc = -1;
    int channel_groups = 24;
    bit idle_after_numbered;
    int foreign_lane = -1;
    int foreign_bit;
    int realign_lane = -1;
    real realign_pin_after;
    real realign_release;
    real realign_margin_min = 1.0e12;
    real realign_margin_max;
    int realign_count;
    bit [3:0] lane_in_set;
    bit activation_watch;
    real activations [$];

    // Link state
    link_rx rx;
    bit [9:0] next_seq;
    bit [9:0] base;
    rx_rec store [32];
    bit [3:0] peer_nak_seen;
    bit [3:0][7:0] peer_freed;
    bit [3:0][7:0] sent_vc;
    bit [3:0][7:0] own_freed;
    bit replaying;
    bit replay_pending;
    bit [9:0] replay_ptr;
    bit last_numbered;
    real timer_start;
    pending_free_t pending_free [$];
    message_t msg_q [4][$];
    int rr_vc;

    // Lanes
    group_t lane_q [4][$];
    int gap [4];
    int extra_words [4];
    int delay [4];
    bit half_word;
    int flits_since_set;
    bit set_queued;
    int set_interval = 8;
    bit force_set;
    bit losing;
    bit set_after_disturb;
    int last_word = -1;
    bit last_config;
    int adjacent_pairs;
    int foreign_sets;
    int lost_flits;
    int next_id = 1;
    wire_flit inflight [$];
    wire_flit done [$];
    held_header_t held [$];
    real settle_guard = 40.0;
    bit freed_blind_open;
    int reset_generation = -1;
    int clear_order;
    real caught_up_since = -1.0;
    bit rx_disturbed;
    real realign_after;

    // Port transmit reference
    bit [9:0] port_next;
    bit port_wrapped;
    port_sent port_store [1024];
    bit port_replaying;
    bit [9:0] port_replay_next;
    real port_replay_start;
    real port_replay_lb;
    trigger_t triggers [$];
    bit tx_resync;
    real tx_resync_clear;
    bit tx_resync_inits;
    real init0_time = -1.0;
    bit [9:0] resync_next;
    real tx_gap_until;
    real port_reset_time = -1000.0;
    real port_quiet_start = 1.0e12;
    real port_quiet_end = 1.0e12;
    real quiet_band_early = 1.0e12;
    real quiet_band_late = 1.0e12;
    real first_accept_time = -1.0;
    int quiet_flits;
    bit new_flit_seen;
    bit [3:0] trigger_nak;
    real port_done_time = -1.0;
    real last_done_sent = -1.0;
    real done_dropped_time = -1.0e12;
    string done_dropped;

    // Partner's answer to a watched port flit
    bit answer_watch;
    bit answer_numbered;
    int answer_id = -1;
    real answer_from;
    real answer_sent = -1.0;
    real answer_done = -1.0;
    real port_up_time = -1.0;

    // Transmit monitor
    bit mon_on;
    int mon_beat;
    flit_t mon_flit;
    real mon_t0;
    bit mon_after_run;
    bit after_run;
    bit need_skp;
    int flits_since_skp;
    bit idle_allowed;
    real cut_ok_until;
    bit lane_copy;
    bit lane_pad;

    // Counts and throughput
    int sent_payloads;
    int headers_checked;
    int freed_checked;
    int partner_wraps;
    int port_wraps;
    int sent_flits;
    int port_payloads;
    int port_flits;
    int port_replays;
    int port_naks_seen;
    int partner_naks;
    int partner_replays;
    int timer_replays_seen;
    int corrections_sent;
    int bad_sent;
    int skp_sets;
    longint rx_line_words;
    longint rx_mark_first;
    longint rx_mark_last;
    int rx_measured;
    bit rx_measure;
    longint tx_line_words;
    longint tx_skp_words;
    longint tx_all_flits;
    longint tx_mark_first;
    longint tx_mark_last;
    longint tx_skp_first;
    longint tx_skp_last;
    longint tx_flits_first;
    longint tx_flits_last;
    int tx_measured;
    bit tx_measure;
    real tx_latency_min = 1.0e12;
    real tx_latency_max;
    real tx_own_min = 1.0e12;
    real tx_own_max;
    int tx_latency_count;
    int tx_latency_held;
    real lanes_stopped = -1.0;
    real timer_margin_min = 1.0e12;
    real timer_margin_max = -1.0e12;
    int timer_margin_count;

    // Transmit line cycles per payload flit; SKP words beyond one per 31 flits count as lost
    function real tx_figure();
      longint flits;
      longint skp;
      longint allowed;
      if (tx_measured == 0) return 0.0;
      flits = tx_flits_last - tx_flits_first;
      skp = tx_skp_last - tx_skp_first;
      allowed = (flits + 30) / 31;
      return real'(tx_mark_last - tx_mark_first + (skp > allowed ? skp - allowed : 0)) / real'(tx_measured);
    endfunction

    // Lane 0 cycles other than SKP words per payload flit the partner offered
    function real rx_figure();
      if (rx_measured == 0) return 0.0;
      return real'(rx_mark_last - rx_mark_first) / real'(rx_measured);
    endfunction

    function new();
      rx = new();
      rx.state = LINK_RESET;
      for (int i = 0; i < 1024; i++) port_store[i] = null;
      set_interval = skp_min;
    endfunction

    // Link state

    // Clear the partner's link state
    function void clear_link(real t);
      for (int s = 0; s < 32; s++) begin
        if (store[s] != null && !store[s].acked) store[s].may_be_lost = 1;
        store[s] = null;
      end
      partner_generation++;
      next_seq = 0;
      base = 0;
      replaying = 0;
      replay_pending = 0;
      peer_nak_seen = 0;
      peer_freed = '0;
      sent_vc = '0;
      own_freed = '0;
      pending_free.delete();
      timer_start = t;
      trigger_nak = 0;
      trace("partner link state cleared");
    endfunction

    // Reset the partner alone: it starts the link initialization again
    function void reset_link(real t);
      freed_blind_until = t + 2.0 * header_window;
      rx.state = LINK_RESET;
      rx.clear();
      clear_link(t);
      tx_resync = 1;
      tx_resync_clear = -1.0;
      tx_resync_inits = 0;
      init0_time = -1.0;
      resync_next = 0;
      say("partner link state reset");
    endfunction

    function bit active();
      return rx.state == LINK_ACTIVE;
    endfunction

    function int outstanding(int vc);
      return int'(8'(sent_vc[vc] - peer_freed[vc]));
    endfunction

    function bit can_send(int vc);
      int o [4];
      for (int v = 0; v < 4; v++) o[v] = outstanding(v);
      return credit_ok(o, vc);
    endfunction

    function int queued();
      return msg_q[0].size() + msg_q[1].size() + msg_q[2].size() + msg_q[3].size();
    endfunction

    function int unacked();
      return seq_diff(next_seq, base);
    endfunction

    // Queue a payload message on a link VC
    function void queue_payload(bit [11:0] dpid, bit [3:0] mclass, int vc);
      message_t m;
      m = '0;
      m.kind = KIND_PAYLOAD;
      m.dpid = dpid;
      m.mclass = mclass;
      m.spid = 12'($urandom);
      m.reserved = 4'($urandom);
      m.vc = (fixed_vc >= 0) ? 2'(fixed_vc) : 2'(vc);
      msg_q[m.vc].push_back(m);
    endfunction

    function void queue_config(bit [15:0] address, bit [31:0] data, int vc);
      message_t m;
      m = '0;
      m.kind = KIND_PAYLOAD;
      m.dpid = port_id;
      m.mclass = 4'($urandom);
      m.vc = (fixed_vc >= 0) ? 2'(fixed_vc) : 2'(vc);
      m.config_write = 1;
      m.address = address;
      m.data = data;
      msg_q[m.vc].push_back(m);
    endfunction

    function void queue_null(int vc);
      message_t m;
      m = '0;
      m.kind = KIND_NULL;
      m.vc = 2'(vc);
      msg_q[m.vc].push_back(m);
    endfunction

    // Number a new flit and keep it for replay
    function rx_rec number_new(message_t m, real t);
      rx_rec r;
      bit [7:0] entry;
      r = new();
      r.tag = next_tag++;
      r.order = next_order++;
      r.generation = partner_generation;
      r.seq = next_seq;
      r.vc = m.vc;
      r.kind = m.kind;
      r.config_write = m.kind == KIND_PAYLOAD && m.dpid == port_id;
      if (m.kind == KIND_PAYLOAD) begin
        for (int j = 8; j < 242; j++) body_byte(r, j, 8'($urandom));
        body_byte(r, 8, m.dpid[7:0]);
        body_byte(r, 9, {m.spid[3:0], m.dpid[11:8]});
        body_byte(r, 10, m.spid[11:4]);
        body_byte(r, 11, {m.reserved, m.mclass});
        if (r.config_write) begin
          body_byte(r, 12, m.address[7:0]);
          body_byte(r, 13, m.address[15:8]);
          for (int k = 0; k < 4; k++) body_byte(r, 16 + k, m.data[8*k +: 8]);
          for (int k = 0; k < 4; k++) body_byte(r, 20 + k, 8'(r.tag >> (8*k)));
          shadow.write(int'(m.address), m.data);
        end else begin
          for (int k = 0; k < 4; k++) body_byte(r, 12 + k, 8'(r.tag >> (8*k)));
          entry = shadow.lookup(m.dpid);
          r.routed = entry[0];
          r.dest = entry[4:1];
          r.out_vc = shadow.out_vc(m.mclass);
        end
      end
      store[next_seq[4:0]] = r;
      rx_by_tag[r.tag] = r;
      rx_open.push_back(r);
      sent_vc[m.vc]++;
      next_seq++;
      if (next_seq == 0) partner_wraps++;
      sent_payloads += (m.kind == KIND_PAYLOAD);
      return r;
    endfunction

    // Count consecutive flits that meet on one route-table word, one of them a write
    function void note_word(message_t m);
      int word;
      bit writes;
      writes = m.config_write && m.address < 16'h1000;
      word = writes ? int'(m.address[11:4]) : m.config_write ? -1 : int'(m.dpid[11:4]);
      if (word >= 0 && word == last_word && (writes || last_config)) adjacent_pairs++;
      last_word = word;
      last_config = writes;
    endfunction

    function void body_byte(rx_rec r, int j, bit [7:0] value);
      r.body[8*j +: 8] = value;
    endfunction

    // Take the port's counts from a good header
    function void apply_counts(header_t h, real t);
      int o;
      if (seq_diff(h.ack, base) <= seq_diff(next_seq, base)) begin
        while (base != h.ack) begin
          if (store[base[4:0]] != null) begin
            store[base[4:0]].acked = 1;
            store[base[4:0]] = null;
          end
          base++;
          timer_start = t;
        end
      end else begin
        fail($sformatf("port acknowledged %0d, beyond the partner's next sequence number %0d (base %0d)%s",
                       h.ack, next_seq, base, done_hint(t)));
      end
      for (int v = 0; v < 4; v++) begin
        o = int'(8'(sent_vc[v] - h.freed[v]));
        if (o > 16)
          fail($sformatf("port freed%0d is %0d, more than the %0d flits sent%s", v, h.freed[v], sent_vc[v],
                         done_hint(t)));
      end
      peer_freed = h.freed;
      if (h.nak_count != peer_nak_seen) begin
        peer_nak_seen = h.nak_count;
        replay_pending = 1;
        port_naks_seen++;
      end
    endfunction

    // Name a recent fall of init_done, the usual cause of counts from a cleared link
    function string done_hint(real t);
      return t < done_dropped_time + 300.0 ? done_dropped : "";
    endfunction

    function void free_slots(real t);
      while (pending_free.size() > 0 && pending_free[0].t <= t) begin
        own_freed[pending_free[0].vc]++;
        void'(pending_free.pop_front());
      end
    endfunction

    // Transmit side

    // Choose and build the next flit, then stripe it onto the lanes
    function void produce(real t);
      bit [1:0] kind;
      rx_rec r;
      message_t m;
      int vc;
      bit found;
      flit_t f;
      flit_t raw;
      flit_t fixed;
      header_t h;
      wire_flit w;
      error_plan_t plan;

      if (flits_since_set >= set_interval || force_set && flits_since_set >= 2) begin
        put_set(t);
        last_word = -1;
      end
      r = null;
      kind = KIND_IDLE;
      free_slots(t);
      if (rx.state == LINK_RESET || rx.state == LINK_ACK) begin
        kind = KIND_INIT;
      end else begin
        if (timeout_ns > 0.0 && base != next_seq && t - timer_start >= timeout_ns) begin
          replay_pending = 1;
          trace("partner replay timer expired");
        end
        if (replay_pending) begin
          replay_pending = 0;
          if (base != next_seq) begin
            replaying = 1;
            replay_ptr = base;
            timer_start = t;
            partner_replays++;
          end
        end
        if (replaying && seq_diff(replay_ptr, base) >= seq_diff(next_seq, base)) replay_ptr = base;
        if (replaying && base == next_seq) replaying = 0;
        if (replaying) begin
          r = store[replay_ptr[4:0]];
          kind = r.kind;
          replay_ptr++;
          if (replay_ptr == next_seq) replaying = 0;
        end else if (unacked() < REPLAY_SLOTS && !(idle_after_numbered && last_numbered)) begin
          found = 0;
          for (int k = 0; k < 4 && !found; k++) begin
            vc = (rr_vc + k) % 4;
            if (msg_q[vc].size() > 0 && can_send(vc)) found = 1;
          end
          if (found) begin
            rr_vc = (vc + 1) % 4;
            m = msg_q[vc].pop_front();
            if (unacked() == 0) timer_start = t;
            r = number_new(m, t);
            kind = r.kind;
            note_word(m);
          end
        end
      end

      last_numbered = r != null;
      if (r == null || replaying) last_word = -1;
      h = '0;
      h.kind = kind;
      h.init_done = kind == KIND_INIT && rx.state == LINK_ACK;
      h.nak_count = rx.nak_count;
      h.ack = rx.expected;
      h.freed = own_freed;
      if (r != null) begin
        h.seq = r.seq;
        h.vc = r.vc;
      end
      f = (r != null) ? r.body : '0;
      f[63:0] = h[63:0];
      f = encode(f);

      plan.kind = ERR_NONE;
      plan.field = FIELD_ANY;
      if (planned.size() > 0 && (!planned[0].numbered_only || r != null)) plan = planned.pop_front();
      else if ($urandom_range(999) < permille_fix) plan.kind = ERR_FIX;
      else if ($urandom_range(999) < permille_unfixable) plan.kind = ERR_UNFIXABLE;
      else if ($urandom_range(999) < permille_crc) plan.kind = ERR_CRC;
      else if (r != null && $urandom_range(999) < permille_drop) plan.kind = ERR_DROP;
      raw = corrupt(f, plan);
      w = new();
      w.id = next_id++;
      w.good = flit_good(raw, fixed);
      w.header = header_of(fixed);
      w.certain = !rx_disturbed;
      w.rec = r;
      w.kind = kind;
      w.lost = losing;
      lost_flits += losing;
      w.realign = set_after_disturb;
      w.measured = kind == KIND_PAYLOAD && r != null && r.raw.size() == 0;
      if (plan.kind != ERR_NONE)
        trace($sformatf("partner flit %s seq %0d: %s in %s, %s", kind_name(kind), h.seq,
                        plan.kind.name(), field_name(plan.field), w.good ? "correctable" : "bad"));
      corrections_sent += (plan.kind == ERR_FIX);
      bad_sent += !w.good;
      if (r != null && plan.kind != ERR_DROP) begin
        r.clean.push_back(fixed);
        r.raw.push_back(raw);
        r.good.push_back(w.good);
      end
      if (plan.kind == ERR_DROP) return;
      w.after_set = set_queued;
      set_queued = 0;
      inflight.push_back(w);
      sent_flits++;
      if (verbose > 1) trace($sformatf("partner flit %s%s", header_text(w.header), w.good ? "" : " (bad)"));
      for (int b = 0; b < 8; b++) begin
        for (int lane = 0; lane < 4; lane++) begin
          push_group(lane, lane_word(raw, b, lane) & 64'hFFFFFFFF, 0, b == 0, 0, w.id);
          push_group(lane, lane_word(raw, b, lane) >> 32, 0, 0, b == 7, w.id);
        end
      end
      flits_since_set++;
    endfunction

    // Apply the planned error to an encoded flit
    function flit_t corrupt(flit_t f, error_plan_t plan);
      int position;
      int second;
      bit [7:0] value;
      int spots [3];
      case (plan.kind)
        ERR_FIX: begin
          field_error(plan.field, position, value);
          f[8*position +: 8] ^= value;
          for (int i = 0; i < 3; i++) spots[i] = -1;
          spots[interleave_of(position)] = position;
          for (int n = $urandom_range(2); n > 0; n--) begin
            second = $urandom_range(255);
            if (spots[interleave_of(second)] < 0) begin
              spots[interleave_of(second)] = second;
              f[8*second +: 8] ^= 8'($urandom_range(255, 1));
            end
          end
        end
        ERR_UNFIXABLE: begin
          field_error(plan.field, position, value);
          do second = $urandom_range(255); while (second == position || interleave_of(second) != interleave_of(position));
          f[8*position +: 8] ^= value;
          f[8*second +: 8] ^= value;
        end
        ERR_CRC: begin
          if (plan.field == FIELD_CHECK || plan.field == FIELD_ANY) plan.field = FIELD_BODY;
          field_error(plan.field, position, value);
          f[8*position +: 8] ^= value;
          f = put_fec(f);
        end
        default: ;
      endcase
      return f;
    endfunction

    function int interleave_of(int position);
      if (position >= 250) return (position - 250) / 2;
      return position % 3;
    endfunction

    function void push_group(int lane, bit [31:0] symbols, bit skp, bit first, bit last, int id);
      group_t g;
      g.symbols = symbols;
      g.skp = skp;
      g.first = first;
      g.last = last;
      g.flit_id = 32'(id);
      lane_q[lane].push_back(g);
    endfunction

    // SKP ordered set on all lanes, before beat 0 of the next flit
    function void put_set(real t);
      int count [4];
      int low;
      bit odd;
      odd = odd_sets_ok && $urandom_range(3) == 0;
      set_after_disturb = rx_disturbed || losing;
      if (half_word) begin
        for (int lane = 0; lane < 4; lane++) push_group(lane, 32'($urandom), 0, 0, 0, 0);
        half_word = 0;
        realign_after = t;
      end
      low = extra_words[0];
      for (int lane = 1; lane < 4; lane++) if (extra_words[lane] < low) low = extra_words[lane];
      for (int lane = 0; lane < 4; lane++) begin
        count[lane] = 2;
        if (skp_vary && extra_words[lane] == low && $urandom_range(1) == 1) begin
          count[lane] = 4;
          extra_words[lane]++;
          delay[lane]++;
        end
        if (odd) count[lane] = count[lane] - 1;
      end
      losing = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == foreign_lane && !odd) begin
          for (int k = 2; k < count[lane]; k++) push_group(lane, SKP_GROUP, 1, 0, 0, 0);
          put_foreign_word(lane);
          continue;
        end
        for (int k = 1; k < count[lane]; k++) push_group(lane, SKP_GROUP, 1, 0, 0, 0);
        push_group(lane, {8'($urandom), 8'($urandom), 8'($urandom), SKP_END_SYMBOL}, 1, 0, 0, 0);
      end
      if (odd) begin
        trace($sformatf("partner set of %0d/%0d/%0d/%0d groups ends in a low half", count[0], count[1],
                        count[2], count[3]));
        half_word = 1;
        disturb(t);
      end
      flits_since_set = 0;
      set_queued = 1;
      force_set = 0;
      set_interval = $urandom_range(skp_max, skp_min);
      skp_sets++;
      if (rx_disturbed && realign_after >= 0.0 && t >= realign_after) begin
        rx_disturbed = 0;
        trace("partner flits certain again from this marker");
      end
    endfunction

    // End one lane's set with a word that ends no set
    // Symbols 0 and 4 sit one bit away from SKP_END. The lane then shows no
    // marker at this set, deskew finds the markers apart, and every flit up to
    // the next set is lost before the port sees it.
    function void put_foreign_word(int lane);
      bit [63:0] word;
      word = {$urandom, $urandom};
      word[7:0] = foreign_bit % 2 == 0 ? SKP_GROUP[7:0] : SKP_END_SYMBOL ^ 8'(1 << ((foreign_bit + 3) % 8));
      word[39:32] = SKP_END_SYMBOL ^ 8'(1 << foreign_bit);
      if (os_word_action(word) != OS_CONTINUES) fail("bench partner built an ordered-set word that ends a set");
      push_group(lane, word[31:0], 1, 0, 0, 0);
      push_group(lane, word[63:32], 1, 0, 0, 0);
      trace($sformatf("partner ends the set on lane %0d with %016x", lane, word));
      foreign_lane = -1;
      foreign_sets++;
      losing = 1;
    endfunction

    // The port's core was reset: its receive state restarts in the judged timeline
    function void port_reset(real t);
      held_header_t hh;
      hh.f = '0;
      hh.t = t;
      hh.reset = 1;
      held.push_back(hh);
      port_reset_time = t;
      port_quiet_start = 1.0e12;
      port_quiet_end = 1.0e12;
      quiet_band_early = 1.0e12;
      quiet_band_late = 1.0e12;
      reset_generation = partner_generation;
      foreach (port_store[s]) port_store[s] = null;
      port_next = 0;
      port_wrapped = 0;
      port_replaying = 0;
      triggers.delete();
      disturb(t);
    endfunction

    // The port's core left reset at t: it drops every flit for the quiet time
    // A flit reaches the link control about 14 core cycles after its last word
    // leaves the pins, so a flit done near the end of the quiet time may go
    // either way, and the receive reference follows both readings there.
    function void port_quiet(real t, real lane_period);
      port_quiet_start = t;
      port_quiet_end = t + quiet_cycles * core_period;
      quiet_band_early = port_quiet_end - 4.0 * lane_period - 20.0 * core_period;
      quiet_band_late = port_quiet_end - 4.0 * core_period;
      port_rx.set_quiet(quiet_band_early, quiet_band_late);
      trace($sformatf("port quiet time until %0.3f ns", port_quiet_end));
    endfunction

    // Time the partner's answer to the next port init flit, or to the next new payload flit
    function void watch_answer(bit numbered, real t);
      answer_watch = 1;
      answer_from = t;
      answer_numbered = numbered;
      answer_id = -1;
      answer_sent = -1.0;
      answer_done = -1.0;
      port_up_time = -1.0;
    endfunction

    // The first partner flit built after it took the port flit is the answer
    // Every partner flit at the pins before the answer was sent before the
    // partner saw the port's reset, so the port must not leave RESET on one.
    function void note_answer(header_t h, real t0);
      if (!answer_watch) return;
      if (answer_id < 0 && t0 >= answer_from && h.kind == (answer_numbered ? KIND_PAYLOAD : KIND_INIT)) begin
        answer_id = next_id;
        answer_sent = t0;
        trace($sformatf("partner answers the port's %s flit from flit %0d on", kind_name(h.kind), answer_id));
      end
      if (answer_numbered || port_up_time >= 0.0 || t0 < port_quiet_start) return;
      if (h.kind == KIND_INIT && !h.init_done) return;
      port_up_time = t0;
      trace($sformatf("port out of RESET: %s", header_text(h)));
      if (answer_done < 0.0)
        fail($sformatf("port left RESET on a stale partner flit: it sent %s %0.1f ns after xb_port_ready rose, before the partner's answer to its first init flit reached rxN_data",
                       header_text(h), t0 - port_quiet_start));
      if (t0 < answer_done + decide_min())
        fail($sformatf("port left RESET on a stale partner flit: it sent %s %0.1f ns after xb_port_ready rose, %0.1f ns after the partner's answer to its first init flit reached rxN_data",
                       header_text(h), t0 - port_quiet_start, t0 - answer_done));
    endfunction

    // One lane gains a word (words 1) or loses one (words -1), so its data moves a word against the others
    function void slip(int lane, int words, real t);
      group_t g;
      if (words > 0) begin
        push_front_group(lane, 32'($urandom));
        push_front_group(lane, 32'($urandom));
      end else begin
        while (lane_q[lane].size() < 2) produce(t);
        for (int k = 0; k < 2; k++) begin
          g = lane_q[lane].pop_front();
          mark(g, lane, t);
        end
      end
      disturb(t);
    endfunction

    // Remove the ordered-set words of the next set queued on one lane; 1 when one was found
    function bit lose_set(int lane, real t);
      int first;
      first = -1;
      foreach (lane_q[lane][i]) if (first < 0 && lane_q[lane][i].skp && i % 2 == 0) first = i;
      if (first < 0) return 0;
      while (first < lane_q[lane].size() && lane_q[lane][first].skp) lane_q[lane].delete(first);
      disturb(t);
      return 1;
    endfunction

    function void push_front_group(int lane, bit [31:0] symbols);
      group_t g;
      g = '0;
      g.symbols = symbols;
      lane_q[lane].push_front(g);
    endfunction

    // Flits from now on may be lost until a marker after end_time
    function void disturb(real t);
      rx_disturbed = 1;
      realign_after = -1.0;
      foreach (inflight[i]) inflight[i].certain = 0;
      foreach (done[i]) done[i].certain = 0;
      freed_lower_from = 1.0e12;
      realign_queued_sets();
    endfunction

    // Leave unjudged the flits behind a set still queued for the pins
    // A slip or a lost set acts on the head of a lane's queue, so a set queued
    // before the event can be the first one after it at the pins. Deskew may
    // align again at that set and then drain a backlog, as after a later set.
    function void realign_queued_sets();
      bit behind;
      behind = 0;
      foreach (inflight[i]) begin
        if (inflight[i].after_set && inflight[i].lanes_started != 4'hF) behind = 1;
        if (behind) inflight[i].realign = 1;
      end
      if (behind || set_queued) begin
        set_after_disturb = 1;
        trace("partner set queued before the disturbance: flits behind it not judged for latency");
      end
    endfunction

    // Lane reset released at t: flits from the first marker on that lane 8 ns or more later are certain
    function void realign_at_pins(int lane, real t);
      realign_lane = lane;
      realign_release = t;
      realign_pin_after = t + 8.0;
      realign_after = -1.0;
      force_set = 1;
    endfunction

    function void realigned(int id, real t);
      foreach (inflight[i]) if (inflight[i].id >= id) inflight[i].certain = 1;
      rx_disturbed = 0;
      if (t - realign_release < realign_margin_min) realign_margin_min = t - realign_release;
      if (t - realign_release > realign_margin_max) realign_margin_max = t - realign_release;
      realign_count++;
      trace($sformatf("lane %0d marker %0.2f ns after its reset: flits certain again", realign_lane, t - realign_release));
      realign_lane = -1;
    endfunction

    // Flits after the first set from t on are certain; force that set at once unless told not to
    function void settle(real t, bit force_now = 1);
      realign_after = t;
      force_set = force_now;
    endfunction

    // Partner flits still on their way to the port's pins
    function int init_done_in_flight();
      int n;
      n = 0;
      foreach (inflight[i]) if (inflight[i].kind == KIND_INIT && inflight[i].header.init_done) n++;
      return n;
    endfunction

    function int payload_in_flight();
      int n;
      n = 0;
      foreach (inflight[i]) if (inflight[i].kind == KIND_PAYLOAD && inflight[i].rec != null) n++;
      return n;
    endfunction

    // Port flits numbered since the last clear that the partner never accepted
    function int port_flits_undelivered();
      int n;
      n = 0;
      for (int s = 0; s < int'(port_next); s++)
        if (port_store[s] != null && port_store[s].grant != null && port_store[s].kind == KIND_PAYLOAD &&
            !port_store[s].grant.delivered) n++;
      return n;
    endfunction

    function int max_queue();
      int n;
      n = lane_q[0].size();
      for (int lane = 1; lane < 4; lane++) if (lane_q[lane].size() > n) n = lane_q[lane].size();
      return n;
    endfunction

    // Groups queued on the lane furthest behind, not counting the skew it was given
    function int max_backlog();
      int n;
      int low;
      int b;
      low = delay[0];
      for (int lane = 1; lane < 4; lane++) if (delay[lane] < low) low = delay[lane];
      n = 0;
      for (int lane = 0; lane < 4; lane++) begin
        b = lane_q[lane].size() - 2 * (delay[lane] - low);
        if (b > n) n = b;
      end
      return n;
    endfunction

    // Next word of one lane at its clock edge
    function lane_out_t lane_edge(int lane, real t);
      lane_out_t o;
      group_t g0;
      group_t g1;
      o = '0;
      advance(t);
      while (stream_on && max_backlog() < channel_groups) produce(t);
      if (!stream_on && lane_q[lane].size() == 1) begin
        push_group(lane, 32'($urandom), 0, 0, 0, 0);
        half_word = 0;
      end
      if (gap[lane] > 0 || lane_q[lane].size() < 2) begin
        if (gap[lane] > 0) begin
          gap[lane]--;
          delay[lane]++;
        end
        if (lane == 0) rx_line_words++;
        return o;
      end
      g0 = lane_q[lane].pop_front();
      g1 = lane_q[lane].pop_front();
      if (!g0.skp && g1.skp) fail("bench partner placed an ordered set in mid-word");
      if (lane == realign_lane && !g0.skp && lane_in_set[lane] && g0.first && t >= realign_pin_after)
        realigned(int'(g0.flit_id), t);
      lane_in_set[lane] = g0.skp;
      o.data = {g1.symbols, g0.symbols};
      o.valid = 1;
      o.os = g0.skp;
      if (lane == 0 && !o.os) rx_line_words++;
      mark(g0, lane, t);
      mark(g1, lane, t);
      return o;
    endfunction

    function void mark(group_t g, int lane, real t);
      int index;
      if (g.flit_id == 0) return;
      index = -1;
      foreach (inflight[i]) if (inflight[i].id == int'(g.flit_id)) index = i;
      if (index < 0) return;
      if (g.first) inflight[index].lanes_started[lane] = 1;
      if (g.first && lane == 0 && rx_measure && inflight[index].measured && rx_mark_first < 0)
        rx_mark_first = rx_line_words - 1;
      if (g.last) inflight[index].lanes_done[lane] = 1;
      if (g.last && lane == 0 && rx_measure && inflight[index].measured && rx_mark_first >= 0) begin
        rx_mark_last = rx_line_words;
        rx_measured++;
      end
      while (inflight.size() > 0 && inflight[0].lanes_done == 4'hF) begin
        inflight[0].done_time = t;
        sent_out(inflight[0], t);
        done.push_back(inflight.pop_front());
      end
    endfunction

    // Judge held flits and headers once a disturbance can no longer reach them
    function void advance(real now);
      while (1) begin
        if (done.size() > 0 && done[0].done_time + settle_guard <= now &&
            (held.size() == 0 || done[0].done_time < held[0].t)) begin
          complete(done[0], done[0].done_time);
          void'(done.pop_front());
        end else if (held.size() > 0 && held[0].t + settle_guard <= now &&
                     (done.size() == 0 || held[0].t <= done[0].done_time)) begin
          if (held[0].reset) begin
            judge_grants(held[0].t + 10.0);
            port_rx.reset(held[0].t);
            port_rx.set_quiet(quiet_band_early, quiet_band_late);
            activation_watch = 1;
            port_done_time = -1.0;
            freed_blind_until = held[0].t + header_window;
          end else begin
            check_header(held[0].f, header_of(held[0].f), held[0].t);
          end
          void'(held.pop_front());
        end else begin
          break;
        end
      end
      judge_grants(now - settle_guard - 2.0);
    endfunction

    // A grant with eg_gnt in cycle g needs the link state ACTIVE in cycle g-2
    function void judge_grants(real limit);
      real t;
      while (grants_to_judge.size() > 0 && grants_to_judge[0] <= limit) begin
        t = grants_to_judge.pop_front() - 3.0 * core_period;
        grants_judged++;
        if (!port_rx.active_between(t - state_max(), t - decide_min()))
          fail($sformatf("eg_gnt in the cycle from %0.3f ns, when the partner's flits leave the link state RESET or ACK",
                         t + 2.0 * core_period));
      end
    endfunction

    // A partner flit has left the pins on every lane: what the port may use at once
    function void sent_out(wire_flit w, real t);
      if (answer_id >= 0 && answer_done < 0.0 && w.id >= answer_id) answer_done = t;
      if (verbose > 1) trace($sformatf("partner flit %s at the pins%s", header_text(w.header), w.good ? "" : " (bad)"));
      if (w.lost) return;
      if (tx_resync && init0_time < 0.0 && w.kind == KIND_INIT && !w.header.init_done) init0_time = t;
      note_partner_header(t, w.header, w.good, w.certain);
      // Deskew may align late at a set after a disturbance and then drain a
      // backlog, so flits up to the next set are not judged for latency.
      if (w.rec != null && w.good) w.rec.done_times.push_back(w.realign ? -1.0 : t);
      if (w.good && w.header.kind != KIND_INIT && w.header.nak_count != trigger_nak) begin
        trigger_nak = w.header.nak_count;
        note_trigger(t, w.header);
      end
    endfunction

    // Forwarded flits from before the port's last clear may still wait at the crossbar
    function bit old_flits_held();
      foreach (rx_open[i])
        if (rx_open[i].order < clear_order && rx_open[i].forwarded() && !rx_open[i].delivered) return 1;
      return 0;
    endfunction

    // Predict what the port made of a partner flit
    function void complete(wire_flit w, real t);
      rx_result_t r;
      bit known;
      bit consumed;
      if (w.lost) return;
      if (!w.certain) forget_certain(t);
      port_rx.buffer_may_hold = old_flits_held();
      known = port_rx.flit(t, w.good, w.header, w.certain, r);
      if (activation_watch && port_rx.all_active()) begin
        activations.push_back(port_rx.activation_time());
        activation_watch = 0;
      end
      if (!known || !port_rx.exact()) freed_lower_from = t + 2.0 * header_window;
      if (port_rx.last_cleared_any) begin
        trace("port clears its link state (predicted)");
        if (tx_resync && tx_resync_clear < 0.0) tx_resync_clear = t;
        freed_blind_until = t + header_window;
        freed_blind_open = !port_rx.last_cleared_all;
        if (undelivered(0) > 0) buffer_busy = 1;
        clear_order = next_order;
      end else if (freed_blind_open && port_rx.exact()) begin
        freed_blind_open = 0;
        freed_blind_until = t + header_window;
      end
      if (w.rec == null) return;
      consumed = w.rec.kind == KIND_NULL || w.rec.config_write || !w.rec.routed;
      if (consumed && known && r.accepted) free_event(t, t + 30.0, w.rec.vc, 1, w.rec.generation);
      if (consumed && !known && w.good) free_event(t, t + 30.0, w.rec.vc, 0, w.rec.generation);
    endfunction

    // Receive side: the port's transmit lanes at each tx_clk edge

    function void tx_cycle(bit [3:0][63:0] data, bit [3:0] os, bit [3:0] idle, real t);
      flit_t fixed;
      bit good;
      advance(t);
      if (idle_allowed || idle[0]) lanes_stopped = t;
      if (!mon_on) return;
      if (os != 0 && os != 4'hF) fail($sformatf("tx lanes disagree on txN_os (%b)", os));
      if (idle != 0 && idle != 4'hF) fail($sformatf("tx lanes disagree on txN_elecidle (%b)", idle));
      if (idle[0]) begin
        if (!idle_allowed) fail("tx lanes in electrical idle outside L1 and transmit reset");
        if (data != 0 || os != 0) fail("tx lanes carry data or txN_os in electrical idle");
        if (mon_beat != 0) cut_flit(t);
        need_skp = 1;
        return;
      end
      if (os[0]) begin
        for (int lane = 0; lane < 4; lane++)
          if (data[lane] != TX_SKP_WORD)
            fail($sformatf("tx lane %0d ordered-set word %016x is not the SKP word", lane, data[lane]));
        if (mon_beat != 0) cut_flit(t);
        need_skp = 0;
        flits_since_skp = 0;
        tx_skp_words++;
        after_run = 1;
        return;
      end
      if (need_skp) fail("tx lanes send data without a SKP ordered set first");
      tx_line_words++;
      if (mon_beat == 0) begin
        mon_t0 = t;
        mon_after_run = after_run;
      end
      after_run = 0;
      for (int lane = 0; lane < 4; lane++) mon_flit = put_lane_word(mon_flit, mon_beat, lane, data[lane]);
      mon_beat++;
      if (mon_beat == 8) begin
        mon_beat = 0;
        tx_all_flits++;
        flits_since_skp++;
        if (flits_since_skp > 32) fail("more than 32 flits on the tx lanes without a SKP ordered set");

        // Take a pad as a bad flit
        if (lane_pad) begin
          trace("port pad flit on the tx lanes");
          port_protocol(0, '0, t);
          return;
        end

        // Pass a copy to the receiver unchecked
        // Its flit has passed the port checks already, but line errors strike
        // a copy as they strike any flit.
        if (lane_copy) begin
          if (verbose > 1) trace("port copy of the last flit on the tx lanes");
          good = flit_good(mon_flit, fixed);
          port_protocol(good, header_of(fixed), t, 1);
          return;
        end
        receive_port(mon_flit, mon_t0, t);
      end
    endfunction

    function void cut_flit(real t);
      if (t > cut_ok_until) fail($sformatf("tx lanes cut a flit after beat %0d", mon_beat - 1));
      trace("port flit cut short on the tx lanes");
      mon_beat = 0;
      port_protocol(0, '0, t);
    endfunction

    function bit tx_disturbed(real t);
      return t <= tx_gap_until;
    endfunction

    // Check one whole flit from the port, then act on it as the partner
    function void receive_port(flit_t f, real t0, real t1);
      fec_result_t fr;
      header_t h;
      bit crc_ok;
      bit inverted;
      bit [63:0] crc;
      bit old;
      fr = fec_decode(f);
      h = header_of(f);
      crc = crc_of(f);
      crc_ok = crc == crc_field(f);
      inverted = crc == ~crc_field(f);
      port_flits++;
      new_flit_seen = 0;
      if (verbose > 1) trace($sformatf("port flit %s%s", header_text(h), crc_ok ? "" : " (CRC inverted)"));
      if ((fr.valid != 0 || fr.uncorrectable || !crc_ok && !inverted) && t1 <= cut_ok_until) begin
        trace("port flit garbled while its transmit FIFO was flushed");
        port_protocol(0, '0, t1);
        return;
      end
      if (fr.valid != 0 || fr.uncorrectable) fail($sformatf("port flit FEC check bytes are wrong (%s)", header_text(h)));
      if (!crc_ok && !inverted) fail($sformatf("port flit CRC is wrong (%s)", header_text(h)));
      if (h.reserved_kind || h.reserved_vc) fail($sformatf("port header reserved bits set (%s)", header_text(h)));
      old = t0 < port_reset_time + 30.0;
      if (crc_ok && !old) note_answer(h, t0);

      // Send only init flits with init_done 0 until the quiet time has passed
      if (!old && t0 >= port_quiet_start && t0 < port_quiet_end) begin
        if (!crc_ok || h.kind != KIND_INIT || h.init_done || h.ack != 0 || h.nak_count != 0)
          fail($sformatf("port sent %s%s %0.1f ns into its quiet time, which ends at %0.3f ns", header_text(h),
                         crc_ok ? "" : " with an inverted CRC", t0 - port_quiet_start, port_quiet_end));
        quiet_flits++;
      end
      if (crc_ok && !old) begin
        held_header_t hh;
        hh.f = f;
        hh.t = t0;
        hh.reset = 0;
        held.push_back(hh);
      end
      if (crc_ok && h.kind == KIND_INIT && h.init_done) begin
        last_done_sent = t0;
      end else if (crc_ok && h.kind == KIND_INIT && last_done_sent >= 0.0) begin
        done_dropped = $sformatf(" (the port sent init_done 0 at %0.3f ns after init_done 1 at %0.3f ns)", t0,
                                 last_done_sent);
        done_dropped_time = t0;
        last_done_sent = -1.0;
      end else if (crc_ok) begin
        last_done_sent = -1.0;
      end
      if (tx_resync && crc_ok && h.kind == KIND_INIT) begin
        if (!tx_resync_inits && tx_resync_clear < 0.0) tx_resync_clear = t0;
        tx_resync_inits = 1;
      end else if (tx_resync && tx_resync_inits && crc_ok && h.kind != KIND_NULL) begin
        end_resync(t0);
      end
      if ((h.kind == KIND_PAYLOAD || h.kind == KIND_NULL || !crc_ok) && !old)
        new_flit_seen = check_sequence(f, h, crc_ok, t0);
      if (tx_measure && new_flit_seen && crc_ok) begin
        if (tx_mark_first < 0) begin
          tx_mark_first = tx_line_words - 8;
          tx_skp_first = tx_skp_words;
          tx_flits_first = tx_all_flits - 1;
        end
        tx_mark_last = tx_line_words;
        tx_skp_last = tx_skp_words;
        tx_flits_last = tx_all_flits;
        tx_measured++;
      end
      check_timer(t0);
      port_protocol(crc_ok, h, t1);
    endfunction

    // Header fields of a good port flit
    function void check_header(flit_t f, header_t h, real t);
      bit zero_body;
      if (h.kind == KIND_IDLE || h.kind == KIND_INIT) begin
        if (h.seq != 0) fail($sformatf("port %s flit carries seq %0d", kind_name(h.kind), h.seq));
        zero_body = 1;
        for (int j = 8; j < 242; j++) if (f[8*j +: 8] != 0) zero_body = 0;
        if (!zero_body) fail($sformatf("port %s flit body is not zero", kind_name(h.kind)));
      end
      if (h.kind == KIND_INIT) begin
        if (h.freed != 0) fail($sformatf("port init flit carries freed counts (%s)", header_text(h)));
        if (h.init_done && buffer_busy)
          fail("port sent init_done 1 while its ingress buffer still held flits");
      end

      // Hold init_done once sent: a port in ACK with an empty buffer cannot fill it again without going ACTIVE
      // A partner flit needs well over 20 ns from the pins to a transmitted header, so later flits are left out.
      if (h.kind == KIND_INIT && h.init_done) begin
        port_done_time = t;
      end else if (h.kind == KIND_INIT && port_done_time >= 0.0) begin
        if (!port_rx.active_between(port_done_time - 40.0, t - 20.0))
          fail($sformatf("port sent init_done 0 at %0.3f ns after init_done 1 at %0.3f ns, still in ACK with an empty ingress buffer",
                         t, port_done_time));
        port_done_time = -1.0;
      end else begin
        port_done_time = -1.0;
      end
      headers_checked++;
      if (!port_rx.check_header(t, h))
        fail($sformatf("port header %s matches no receive state the partner's flits allow:%s",
                       header_text(h), port_rx.describe()));
      if (h.kind != KIND_INIT && t > freed_blind_until) begin
        check_freed(t, h, t > freed_lower_from);
        freed_checked++;
      end
    endfunction

    // Sequence numbers, replays and contents of numbered port flits
    function bit check_sequence(flit_t f, header_t h, bit crc_ok, real t);
      bit [9:0] s;
      port_sent p;
      peer_header_t view;
      int behind;
      s = h.seq;
      if (tx_resync) begin
        resync_flit(f, h, crc_ok, t);
        return 0;
      end
      behind = seq_diff(port_next, s);
      if (port_replaying && s == port_next && partner_view(t, view) &&
          seq_diff(view.ack, port_replay_next) >= seq_diff(port_next, port_replay_next)) begin
        trace($sformatf("port ends its replay at seq %0d, acknowledged meanwhile", port_replay_next));
        port_replaying = 0;
      end
      if (s == port_next && !(port_replaying && port_replay_next != port_next)) begin
        new_port_flit(f, h, crc_ok, t);
        return crc_ok;
      end else if (behind >= 1 && behind <= REPLAY_SLOTS) begin
        replay_port_flit(f, h, crc_ok, t);
      end else if (tx_disturbed(t) && seq_diff(s, port_next) < REPLAY_SLOTS) begin
        while (port_next != s) begin
          if (grant_q.size() == 0) fail($sformatf("port sent seq %0d with no flit granted", s));
          p = new();
          p.grant = grant_q.pop_front();
          p.vc = p.grant.vc;
          p.kind = p.grant.abort_beat > 0 ? KIND_NULL : KIND_PAYLOAD;
          p.flit = p.grant.flit;
          p.grant.numbered = 1;
          p.grant.seq = port_next;
          port_store[port_next] = p;
          trace($sformatf("port flit seq %0d lost on the tx lanes", port_next));
          port_next++;
          if (port_next == 0) port_wrapped = 1;
        end
        port_replaying = 0;
        new_port_flit(f, h, crc_ok, t);
        return crc_ok;
      end else begin
        fail($sformatf("port sent %s seq %0d; expected a new flit %0d%s", kind_name(h.kind), s, port_next,
                       port_replaying ? $sformatf(" or replay flit %0d", port_replay_next) : ""));
      end
      return 0;
    endfunction

    function void new_port_flit(flit_t f, header_t h, bit crc_ok, real t);
      grant_rec g;
      port_sent p;
      int cut;
      while (grant_q.size() > 1 && grant_q[0].ambiguous && !same_flit(f, h, grant_q[0])) begin
        grant_q[0].lost = 1;
        void'(grant_q.pop_front());
      end
      if (grant_q.size() == 0) fail($sformatf("port sent new flit seq %0d with no flit granted", h.seq));
      g = grant_q.pop_front();
      foreach (grant_q[i]) grant_q[i].ambiguous = 0;
      if (h.vc != g.vc) fail($sformatf("port flit seq %0d has vc %0d, granted on vc %0d", h.seq, h.vc, g.vc));
      p = new();
      p.grant = g;
      p.vc = g.vc;
      p.flit = g.flit;
      if (g.abort_beat > 0) begin
        if (crc_ok) fail($sformatf("aborted flit seq %0d was sent with a good CRC", h.seq));
        if (h.kind != KIND_PAYLOAD) fail($sformatf("aborted flit seq %0d sent as %s", h.seq, kind_name(h.kind)));
        cut = 32 * g.abort_beat;
        for (int j = 8; j < 242; j++)
          if (f[8*j +: 8] != (j < cut ? g.flit[8*j +: 8] : 8'h00))
            fail($sformatf("aborted flit seq %0d byte %0d is %02x, expected %02x", h.seq, j, f[8*j +: 8],
                           j < cut ? g.flit[8*j +: 8] : 8'h00));
        p.kind = KIND_NULL;
      end else begin
        if (!crc_ok) fail($sformatf("port flit seq %0d has an inverted CRC but was not aborted", h.seq));
        if (h.kind != KIND_PAYLOAD) fail($sformatf("granted flit seq %0d sent as %s", h.seq, kind_name(h.kind)));
        for (int j = 8; j < 242; j++)
          if (f[8*j +: 8] != g.flit[8*j +: 8])
            fail($sformatf("port flit seq %0d byte %0d is %02x, the crossbar sent %02x", h.seq, j,
                           f[8*j +: 8], g.flit[8*j +: 8]));
        p.kind = KIND_PAYLOAD;
      end
      g.numbered = 1;
      g.seq = h.seq;
      port_store[h.seq] = p;
      note_tx_latency(g, t);
      port_next++;
      if (port_next == 0) begin
        port_wraps++;
        port_wrapped = 1;
      end
      port_payloads++;
    endfunction

    // Earliest first word after a flit's first beat on eg_*
    // The first flit after a SKP run waits for four beats in place of two.
    function real tx_own_low(bit after_run);
      return (after_run ? 9.0 : 7.0) * core_period + 4.0 * tx_period;
    endfunction

    // Latest first word after eg_gnt
    function real tx_grant_high();
      return 35.0 * tx_period;
    endfunction

    // Launch edge of a granted flit's first beat on eg_*
    function real first_beat_time(grant_rec g);
      return g.grant_time - core_period + g.start_cycles * core_period;
    endfunction

    // Time a granted flit's first word on txN_data, launch edge to launch edge
    // Electrical idle holds the flits in the FIFO, so a flit granted before
    // the lanes last left it is not held to the upper bound.
    function void note_tx_latency(grant_rec g, real t);
      real latency;
      real own;
      latency = (t - tx_period) - (g.grant_time - core_period);
      own = (t - tx_period) - first_beat_time(g);
      if (own < tx_own_low(mon_after_run) - TX_ROUNDING)
        fail($sformatf("port flit seq %0d reached txN_data %0.3f ns after its first beat on eg_*, before the %0.3f ns allowed%s",
                       port_next, own, tx_own_low(mon_after_run), mon_after_run ? " after a SKP run" : ""));
      if (lanes_stopped < g.grant_time - core_period) begin
        if (latency > tx_grant_high() + TX_ROUNDING)
          fail($sformatf("port flit seq %0d reached txN_data %0.3f ns after eg_gnt, later than the %0.3f ns allowed",
                         port_next, latency, tx_grant_high()));
        tx_latency_count++;
        if (latency < tx_latency_min) tx_latency_min = latency;
        if (latency > tx_latency_max) tx_latency_max = latency;
        if (own < tx_own_min) tx_own_min = own;
        if (own > tx_own_max) tx_own_max = own;
      end else begin
        tx_latency_held++;
      end
      if (verbose > 1)
        trace($sformatf("port flit seq %0d first word %0.3f ns after eg_gnt, %0.3f ns after its first beat%s", port_next,
                        latency, own, mon_after_run ? ", after a SKP run" : ""));
    endfunction

    function bit same_flit(flit_t f, header_t h, grant_rec g);
      if (h.vc != g.vc) return 0;
      for (int j = 8; j < 32; j++) if (f[8*j +: 8] != g.flit[8*j +: 8]) return 0;
      return 1;
    endfunction

    function void replay_port_flit(flit_t f, header_t h, bit crc_ok, real t);
      port_sent p;
      peer_header_t view;
      bit [9:0] latest;
      bit [9:0] oldest;
      bit ok;
      bit [9:0] s;
      real restart;
      real margin;
      string timer_early;
      s = h.seq;
      latest = partner_view(t, view) ? view.ack : 10'd0;
      if (!(port_replaying && s == port_replay_next)) begin
        ok = 0;
        restart = base_since(s);
        if (port_replay_lb > restart) restart = port_replay_lb;

        // Take the earlier restart when the timer may have started this replay instead of the Nak
        foreach (triggers[i]) begin
          if (!ok && triggers[i].t < t && seq_diff(s, triggers[i].ack) <= seq_diff(latest, triggers[i].ack)) begin
            ok = 1;
            port_replay_lb = triggers[i].t;
            if (shadow.replay_timeout > 0 && restart + (shadow.replay_timeout + 1) * core_period < port_replay_lb)
              port_replay_lb = restart + (shadow.replay_timeout + 1) * core_period;
            triggers[i].t = -1.0;
          end
        end
        if (ok) begin
          while (triggers.size() > 0 && triggers[0].t < t - 25.0) void'(triggers.pop_front());
        end else if (port_replaying && seq_diff(s, port_replay_next) < seq_diff(port_next, port_replay_next) &&
                     seq_diff(s, port_replay_next) <= seq_diff(latest, port_replay_next)) begin
          ok = 1;
        end else if (shadow.replay_timeout > 0) begin
          oldest = partner_view(t - 40.0, view, 1) ? view.ack : 10'd0;
          if (seq_diff(s, oldest) <= seq_diff(latest, oldest)) begin
            margin = (t - tx_period) - timer_replay_earliest(restart);
            if (margin >= -TX_ROUNDING) begin
              ok = 1;
              timer_replays_seen++;
              timer_margin_count++;
              if (margin < timer_margin_min) timer_margin_min = margin;
              if (margin > timer_margin_max) timer_margin_max = margin;
              port_replay_lb = restart + (shadow.replay_timeout + 1) * core_period;
            end else begin
              timer_early = $sformatf(", %0.3f ns before the timer allows", -margin);
            end
          end
        end
        if (!ok && tx_disturbed(t)) ok = 1;
        if (!ok)
          fail($sformatf("port replayed from seq %0d without a Nak or timeout (next %0d, partner ack %0d%s)",
                         s, port_next, latest, timer_early));
        port_replaying = 1;
        port_replay_start = t;
        port_replays++;
        trace($sformatf("port replay from seq %0d to %0d", s, port_next - 10'd1));
      end
      p = port_store[s];
      if (p == null) fail($sformatf("port replayed seq %0d, which it never sent", s));
      if (!crc_ok) fail($sformatf("port replayed seq %0d with a bad CRC", s));
      if (h.vc != p.vc) fail($sformatf("replay of seq %0d has vc %0d, first sent on vc %0d", s, h.vc, p.vc));
      if (h.kind != p.kind) fail($sformatf("replay of seq %0d is %s, expected %s", s, kind_name(h.kind), kind_name(p.kind)));
      if (p.kind == KIND_PAYLOAD) begin
        for (int j = 8; j < 242; j++)
          if (f[8*j +: 8] != p.flit[8*j +: 8])
            fail($sformatf("replay of seq %0d byte %0d is %02x, first sent %02x", s, j, f[8*j +: 8], p.flit[8*j +: 8]));
      end else begin
        for (int j = 12; j < 242; j++)
          if (f[8*j +: 8] != 0) fail($sformatf("null replay of seq %0d has a body byte %0d", s, j));
      end
      port_replay_next = s + 10'd1;
      if (port_replay_next == port_next) port_replaying = 0;
    endfunction

    // Numbered flits around a link clear that the partner started
    function void resync_flit(flit_t f, header_t h, bit crc_ok, real t);
      port_sent p;
      if (!tx_resync_inits) return;
      if (h.seq != resync_next || h.kind != KIND_NULL || !crc_ok)
        fail($sformatf("port sent %s seq %0d during link initialization", kind_name(h.kind), h.seq));
      p = new();
      p.kind = KIND_NULL;
      p.vc = h.vc;
      port_store[h.seq] = p;
      resync_next++;
    endfunction

    function void end_resync(real t);
      grant_rec keep [$];
      tx_resync = 0;
      port_next = resync_next;
      port_wrapped = 0;
      port_replaying = 0;
      triggers.delete();
      foreach (grant_q[i]) begin
        if (grant_q[i].grant_time < init0_time) begin
          grant_q[i].lost = 1;
        end else begin
          grant_q[i].ambiguous = grant_q[i].grant_time < init0_time + 40.0;
          keep.push_back(grant_q[i]);
        end
      end
      grant_q = keep;
      foreach (grant_count[v]) grant_count[v] = 0;
      for (int s = 0; s < int'(resync_next); s++) if (port_store[s] != null) grant_count[port_store[s].vc]++;
      foreach (grant_q[i]) grant_count[grant_q[i].vc]++;
      grant_total = int'(resync_next) + grant_q.size();
      grant_checks = 1;
      trace($sformatf("port numbering restarts at %0d", port_next));
    endfunction

    // Earliest last restart of the port's timer while base is at a sequence number
    // Base holds 0 from the clear that starts the port's numbering, and no
    // Ack moves it there before a wrap, so a granted seq 0 is timed from its
    // numbering, however late the partner first sent ack 0. A granted flit is
    // numbered in the cycle after its first beat on eg_*.
    function real base_since(bit [9:0] a, bit certain_only = 0);
      real first;
      if (a == 0 && !port_wrapped && port_store[a] != null && port_store[a].grant != null)
        first = -1.0;
      else
        first = ack_first_sent(a, certain_only);
      if (port_store[a] != null && port_store[a].grant != null &&
          first_beat_time(port_store[a].grant) + core_period > first)
        first = first_beat_time(port_store[a].grant) + core_period;
      return first;
    endfunction

    // Earliest launch of a timer replay's first word on txN_data after a timer restart
    // The timer expires T + 1 cycles after its restart, and the replay enters
    // the transmit path four cycles later, where a granted flit enters it in
    // the cycle after its first beat on eg_*.
    function real timer_replay_earliest(real restart);
      return restart + (shadow.replay_timeout + 4) * core_period + tx_own_low(mon_after_run);
    endfunction

    // The port must replay after a Nak, and within its timeout when flits stay unacknowledged
    function void check_timer(real t);
      peer_header_t view;
      real since;
      if (tx_resync || !active() || idle_allowed || tx_disturbed(t) || partner_generation == reset_generation) begin
        triggers.delete();
        return;
      end
      if (!partner_view(t, view)) return;

      // Keep a Nak that met no unacknowledged flit for 100 ns
      // The port replays the flits that it sends before it takes the Nak.
      while (triggers.size() > 0 && (triggers[0].t < 0.0 || triggers[0].t < t - 600.0 ||
                                     triggers[0].idle && triggers[0].t < t - 100.0))
        void'(triggers.pop_front());
      if (view.ack == port_next) begin
        if (caught_up_since < 0.0) caught_up_since = t;
        if (t - caught_up_since > 100.0)
          while (triggers.size() > 0 && triggers[0].t < t - 100.0) void'(triggers.pop_front());
        return;
      end
      caught_up_since = -1.0;
      if (triggers.size() > 0 && triggers[0].t < t - 500.0)
        fail($sformatf("port did not replay within 500 ns of a Nak (partner ack %0d, port next %0d)",
                       triggers[0].ack, port_next));
      if (shadow.replay_timeout == 0) return;
      since = base_since(view.ack, 1);
      if (port_replay_start > since) since = port_replay_start;
      if (t > since + shadow.replay_timeout * core_period + 400.0)
        fail($sformatf("port left seq %0d unacknowledged for %0.1f ns without a replay", view.ack, t - since));
    endfunction

    // Act on a port flit as the partner's link layer
    function void port_protocol(bit good, header_t h, real t, bit copy = 0);
      rx_result_t r;
      bit [3:0] nak_before;
      if (good && t < rx_block_until) return;

      // Lose the copies of a dropped flit with it
      if (copy && drop_copies) return;
      if (!copy) drop_copies = 0;
      if (!copy && good && (h.kind == KIND_PAYLOAD || h.kind == KIND_NULL) && rx_drop_numbered > 0) begin
        rx_drop_numbered--;
        drop_copies = 1;
        trace($sformatf("partner loses port flit seq %0d", h.seq));
        return;
      end

      // Draw line errors on a copy only while they are set, so runs without them keep their stimulus
      if (good && (!copy || rx_permille_lost > 0) && $urandom_range(999) < rx_permille_lost) return;
      if (good && (!copy || rx_permille_bad > 0) && $urandom_range(999) < rx_permille_bad) good = 0;
      nak_before = rx.nak_count;
      r = rx.receive(good, h, 0);
      if (r.nak) partner_naks++;
      if (r.duplicate) check_duplicate(h);
      if (r.accepted && rx.expected == 10'd1) first_accept_time = t;
      if (r.cleared) begin
        clear_link(t);
        if (!tx_resync) begin
          port_next = 0;
          port_wrapped = 0;
          port_replaying = 0;
          triggers.delete();
        end
      end
      if (r.apply_counts) apply_counts(h, t);
      if (r.accepted) accept_port(h, t);
    endfunction

    // A duplicate must be a copy of a flit already accepted, never a new one
    function void check_duplicate(header_t h);
      port_sent p;
      p = port_store[h.seq];
      if (p != null && p.grant != null && p.kind == KIND_PAYLOAD && !p.grant.delivered)
        fail($sformatf("partner drops new port flit seq %0d as a duplicate: the two ends' numbering has parted",
                       h.seq));
    endfunction

    function void accept_port(header_t h, real t);
      port_sent p;
      pending_free_t pf;
      p = port_store[h.seq];
      if (p != null && p.grant != null && p.kind == KIND_PAYLOAD) begin
        if (p.grant.delivered) fail($sformatf("port flit seq %0d delivered twice", h.seq));
        p.grant.delivered = 1;
      end
      if (h.kind == KIND_NULL) begin
        own_freed[h.vc]++;
      end else begin
        pf.t = t + free_delay_min + (free_delay_max - free_delay_min) * real'($urandom_range(1000)) / 1000.0;
        pf.vc = h.vc;
        pending_free.push_back(pf);
        pending_free.sort(x) with (x.t);
      end
    endfunction

    // A partner header with a new Nak count reached the port
    function void note_trigger(real t, header_t h);
      trigger_t tr;
      tr.t = t;
      tr.ack = h.ack;
      tr.idle = h.ack == port_next;
      triggers.push_back(tr);
    endfunction

  endclass

endpackage
