// Two Longitude-LL ports linked lane to lane
module ll_link_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;
  import ll_score_pkg::*;
  import ll_crossbar_pkg::*;
  import ll_lanes_pkg::*;

  // Lane word on its way from one port's tx pins to the other's rx pins
  typedef struct {
    bit [63:0] data;
    bit os;
    bit valid;
    real sent;
  } line_word_t;

  // Time in ps, as a key
  function automatic longint time_key(real t);
    return longint'(t * 1000.0);
  endfunction

  class lane_channel;
    line_word_t words [$];
    bit lose_run;
    bit losing;
    real lost_run_end = -1.0;
    real latency_min = 1.0e12;
    real latency_max;
    real latency_last;
    int pause_words;
    int drop_words;
    int skp_drops;
    real hold_from = -1.0;
    int hold_words;
    int hold_drops;
    real caught_up = -1.0;
    bit after_set;
    real marker_at [longint];

    function void push(bit [63:0] data, bit os, bit elecidle, real t);
      line_word_t w;
      w.data = elecidle ? 64'd0 : data;
      w.os = os && !elecidle;
      w.valid = !elecidle;
      w.sent = t;
      words.push_back(w);
    endfunction

    // Deliver the next word; the SerDes drops a set that the bench chose to lose
    function line_word_t pop(real t);
      line_word_t w;
      w = '{default: 0};

      // Start a hold at a chosen word, to catch up on data words once it ends
      if (hold_from >= 0.0 && words.size() > 0 && words[0].sent >= hold_from) begin
        pause_words = hold_words;
        drop_words = hold_drops;
        hold_from = -1.0;
      end

      // Deliver nothing while paused, so the lane falls behind by a word each cycle
      if (pause_words > 0) begin
        pause_words--;
        return w;
      end

      // Catch up once the words in front allow it
      if (drop_words > 0 && can_drop()) begin
        repeat (drop_words) void'(words.pop_front());
        drop_words = 0;
        caught_up = t;
      end

      // Take SKP words out of a run, always keeping its last word, so every set and its marker stay
      while (skp_drops > 0 && words.size() >= 3 && skp_word(words[0]) && skp_word(words[1])) begin
        void'(words.pop_front());
        skp_drops--;
        if (skp_drops == 0) caught_up = t;
      end

      if (words.size() < 2) return w;
      w = words.pop_front();
      if (t - w.sent < latency_min) latency_min = t - w.sent;
      if (t - w.sent > latency_max) latency_max = t - w.sent;
      latency_last = t - w.sent;
      if (lose_run && w.valid && w.os) begin
        losing = 1;
        w.valid = 0;
      end else if (losing && w.valid) begin
        losing = 0;
        lose_run = 0;
        lost_run_end = t;
      end

      // Note when each marker reaches the pins, by the time it was sent
      if (w.valid && w.os) begin
        after_set = 1;
      end else if (w.valid && after_set) begin
        after_set = 0;
        marker_at[time_key(w.sent)] = t;
      end
      return w;
    endfunction

    // Data words in front that the lane may drop, past a marker and short of the next set
    function bit can_drop();
      if (words.size() < drop_words + 2 || after_set) return 0;
      for (int k = 0; k < drop_words; k++)
        if (!data_word(words[k])) return 0;
      return 1;
    endfunction

    function bit skp_word(line_word_t w);
      return w.valid && w.os;
    endfunction

    function bit data_word(line_word_t w);
      return w.valid && !w.os;
    endfunction

    // Position of the word sent at time t, or -1
    function int find_sent(real t);
      foreach (words[k])
        if (words[k].sent == t) return k;
      return -1;
    endfunction

    // One lane gains a word against the others, or loses one
    function void slip(int words_moved, real t);
      line_word_t w;
      if (words_moved > 0) begin
        w.data = {$urandom, $urandom};
        w.os = 0;
        w.valid = 1;
        w.sent = t;
        words.push_front(w);
      end else if (words.size() > 2) begin
        void'(words.pop_front());
      end
    endfunction
  endclass

  // Flit granted at one port, to come out of the other port's ingress
  typedef struct {
    int order;
    bit [3:0] dest;
    bit [1:0] out_vc;
    flit_t flit;
    bit granted;
    bit delivered;
    real delivered_time;
  } expected_t;

  // Clocks, resets and pins of ports A (0) and B (1)
  logic core_clk [2];
  logic tx_clk [2];
  logic [3:0] rx_lclk [2];
  logic rst_core_n [2];
  logic rst_tx_n [2];
  logic [3:0] rst_rx_n [2];
  logic [63:0] rx_data [2][4];
  logic [3:0] rx_valid [2];
  logic [3:0] rx_os [2];
  logic [63:0] tx_data [2][4];
  logic [3:0] tx_os [2];
  logic [3:0] tx_elecidle [2];
  logic xb_port_ready [2];
  logic pm_l1_req [2];
  logic pm_l1_ack [2];
  logic [11:0] cfg_port_id [2];
  logic ig_valid [2];
  logic ig_ready [2];
  logic [255:0] ig_data [2];
  logic ig_first [2];
  logic ig_last [2];
  logic [3:0] ig_dest [2];
  logic [1:0] ig_vc [2];
  logic [3:0] ig_credit [2];
  logic [15:0] eg_req [2];
  logic [31:0] eg_req_vc [2];
  logic [15:0] eg_gnt [2];
  logic eg_valid [2];
  logic [255:0] eg_data [2];
  logic eg_first [2];
  logic eg_last [2];
  logic eg_abort [2];
  logic [15:0] scan_out [2];
  logic scan_en = 0;

  ll_port port_a (
    .rx_lclk0(rx_lclk[0][0]), .rst_rx0_n(rst_rx_n[0][0]), .rx0_data(rx_data[0][0]), .rx0_valid(rx_valid[0][0]),
    .rx0_os(rx_os[0][0]), .tx0_data(tx_data[0][0]), .tx0_os(tx_os[0][0]), .tx0_elecidle(tx_elecidle[0][0]),
    .rx_lclk1(rx_lclk[0][1]), .rst_rx1_n(rst_rx_n[0][1]), .rx1_data(rx_data[0][1]), .rx1_valid(rx_valid[0][1]),
    .rx1_os(rx_os[0][1]), .tx1_data(tx_data[0][1]), .tx1_os(tx_os[0][1]), .tx1_elecidle(tx_elecidle[0][1]),
    .rx_lclk2(rx_lclk[0][2]), .rst_rx2_n(rst_rx_n[0][2]), .rx2_data(rx_data[0][2]), .rx2_valid(rx_valid[0][2]),
    .rx2_os(rx_os[0][2]), .tx2_data(tx_data[0][2]), .tx2_os(tx_os[0][2]), .tx2_elecidle(tx_elecidle[0][2]),
    .rx_lclk3(rx_lclk[0][3]), .rst_rx3_n(rst_rx_n[0][3]), .rx3_data(rx_data[0][3]), .rx3_valid(rx_valid[0][3]),
    .rx3_os(rx_os[0][3]), .tx3_data(tx_data[0][3]), .tx3_os(tx_os[0][3]), .tx3_elecidle(tx_elecidle[0][3]),
    .tx_clk(tx_clk[0]), .rst_tx_n(rst_tx_n[0]),
    .core_clk(core_clk[0]), .rst_core_n(rst_core_n[0]), .xb_port_ready(xb_port_ready[0]),
    .pm_l1_req(pm_l1_req[0]), .pm_l1_ack(pm_l1_ack[0]), .cfg_port_id(cfg_port_id[0]),
    .ig_valid(ig_valid[0]), .ig_ready(ig_ready[0]), .ig_data(ig_data[0]), .ig_first(ig_first[0]),
    .ig_last(ig_last[0]), .ig_dest(ig_dest[0]), .ig_vc(ig_vc[0]), .ig_credit(ig_credit[0]),
    .eg_req(eg_req[0]), .eg_req_vc(eg_req_vc[0]), .eg_gnt(eg_gnt[0]), .eg_valid(eg_valid[0]),
    .eg_data(eg_data[0]), .eg_first(eg_first[0]), .eg_last(eg_last[0]), .eg_abort(eg_abort[0]),
    .scan_en(scan_en), .scan_in(16'h0000), .scan_out(scan_out[0])
  );

  ll_port port_b (
    .rx_lclk0(rx_lclk[1][0]), .rst_rx0_n(rst_rx_n[1][0]), .rx0_data(rx_data[1][0]), .rx0_valid(rx_valid[1][0]),
    .rx0_os(rx_os[1][0]), .tx0_data(tx_data[1][0]), .tx0_os(tx_os[1][0]), .tx0_elecidle(tx_elecidle[1][0]),
    .rx_lclk1(rx_lclk[1][1]), .rst_rx1_n(rst_rx_n[1][1]), .rx1_data(rx_data[1][1]), .rx1_valid(rx_valid[1][1]),
    .rx1_os(rx_os[1][1]), .tx1_data(tx_data[1][1]), .tx1_os(tx_os[1][1]), .tx1_elecidle(tx_elecidle[1][1]),
    .rx_lclk2(rx_lclk[1][2]), .rst_rx2_n(rst_rx_n[1][2]), .rx2_data(rx_data[1][2]), .rx2_valid(rx_valid[1][2]),
    .rx2_os(rx_os[1][2]), .tx2_data(tx_data[1][2]), .tx2_os(tx_os[1][2]), .tx2_elecidle(tx_elecidle[1][2]),
    .rx_lclk3(rx_lclk[1][3]), .rst_rx3_n(rst_rx_n[1][3]), .rx3_data(rx_data[1][3]), .rx3_valid(rx_valid[1][3]),
    .rx3_os(rx_os[1][3]), .tx3_data(tx_data[1][3]), .tx3_os(tx_os[1][3]), .tx3_elecidle(tx_elecidle[1][3]),
    .tx_clk(tx_clk[1]), .rst_tx_n(rst_tx_n[1]),
    .core_clk(core_clk[1]), .rst_core_n(rst_core_n[1]), .xb_port_ready(xb_port_ready[1]),
    .pm_l1_req(pm_l1_req[1]), .pm_l1_ack(pm_l1_ack[1]), .cfg_port_id(cfg_port_id[1]),
    .ig_valid(ig_valid[1]), .ig_ready(ig_ready[1]), .ig_data(ig_data[1]), .ig_first(ig_first[1]),
    .ig_last(ig_last[1]), .ig_dest(ig_dest[1]), .ig_vc(ig_vc[1]), .ig_credit(ig_credit[1]),
    .eg_req(eg_req[1]), .eg_req_vc(eg_req_vc[1]), .eg_gnt(eg_gnt[1]), .eg_valid(eg_valid[1]),
    .eg_data(eg_data[1]), .eg_first(eg_first[1]), .eg_last(eg_last[1]), .eg_abort(eg_abort[1]),
    .scan_en(scan_en), .scan_in(16'h0000), .scan_out(scan_out[1])
  );

  string side_name [2] = '{"A", "B"};
  real tx_period_of [2];
  real lane_phase [2][4];
  bit clocks_on;
  crossbar xbar [2];
  tx_lane_monitor lane_mon [2];
  lane_channel channel [2][4];
  bit judging;
  int seed;
  real watchdog_ns = 150000.0;
  localparam int EB_DEPTH = 8;

  // Probes after an overflow on the way into each port
  // A deskew that does not search again after an overflow shows only at some
  // phases of the lanes, so each side gets eight.
  localparam int OVERFLOW_PROBES = 8;

  // Squeezed probes on the way into each port, and the spare words that they use
  localparam int SQUEEZED_PROBES = 6;
  localparam int SPARE_WORDS = 64;

  // What one side sent and what it holds for the other
  class side_book;
    expected_t expected [int];
    int grant_order;
    int next_tag = 1;
    int delivered_count;
    int last_order [4] = '{-1, -1, -1, -1};
    bit [11:0] routed [$];
    bit [7:0] route_entry [4096];

    // First transmission of each tag on the tx lanes
    real first_sent [int];
    real first_sent_end [int];
    real run_before [int];

    // Replays and Naks on the tx lanes
    int resent;
    int naks;
    bit [3:0] nak_seen;
  endclass

  side_book book [2];

  // Elastic-buffer overflows inside each port
  int overflows [2][4];

  // Realignment probes
  int probes_judged;
  int probes_skipped;
  real probe_margin_min = 1.0e12;

  // Clocks

  for (genvar side = 0; side < 2; side++) begin : clocks
    initial begin
      real next_edge;
      core_clk[side] = 0;
      wait (clocks_on);
      next_edge = 0.2 + 0.31 * side;
      forever begin
        #(next_edge - $realtime);
        core_clk[side] = ~core_clk[side];
        next_edge += core_period / 2.0;
      end
    end

    initial begin
      real next_edge;
      tx_clk[side] = 0;
      wait (clocks_on);
      next_edge = 0.37 + 0.23 * side;
      forever begin
        #(next_edge - $realtime);
        tx_clk[side] = ~tx_clk[side];
        next_edge += tx_period_of[side] / 2.0;
      end
    end

    // Each lane clock is recovered from the far side's transmit clock, with its own phase
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      initial begin
        real next_edge;
        rx_lclk[side][lane] = 0;
        wait (clocks_on);
        next_edge = 1.0 + lane_phase[side][lane];
        forever begin
          #(next_edge - $realtime);
          rx_lclk[side][lane] = ~rx_lclk[side][lane];
          next_edge += tx_period_of[1 - side] / 2.0;
        end
      end

      always @(posedge rx_lclk[side][lane]) begin
        line_word_t w;
        w = channel[1 - side][lane].pop($realtime);
        rx_data[side][lane] <= w.data;
        rx_valid[side][lane] <= w.valid;
        rx_os[side][lane] <= w.os;
      end
    end

    // Transmit lanes into the channels, behind the lane monitor
    always @(posedge tx_clk[side]) begin
      int flits_before;
      int tag;
      header_t h;
      flits_before = lane_mon[side].whole_flits;
      lane_mon[side].judging = judging && rst_tx_n[side];
      lane_mon[side].state = side_state(side);
      lane_mon[side].pads_open = 0;
      lane_mon[side].step({tx_data[side][3], tx_data[side][2], tx_data[side][1], tx_data[side][0]}, tx_os[side],
                          tx_elecidle[side], $realtime);
      for (int lane = 0; lane < 4; lane++)
        channel[side][lane].push(tx_data[side][lane], tx_os[side][lane], tx_elecidle[side][lane], $realtime);

      // Note the first transmission of each numbered payload, and count replays and Naks
      if (lane_mon[side].whole_flits != flits_before && !lane_mon[side].pad_now) begin
        h = header_of(lane_mon[side].flit);
        tag = int'(lane_mon[side].flit[8*12 +: 32]);
        if (h.kind == KIND_PAYLOAD && book[side].expected.exists(tag) && !book[side].first_sent.exists(tag)) begin
          book[side].first_sent[tag] = lane_mon[side].flit_start;
          book[side].first_sent_end[tag] = $realtime;
          book[side].run_before[tag] = lane_mon[side].last_run_end;
        end else if (h.kind == KIND_PAYLOAD && book[side].first_sent.exists(tag) && !lane_mon[side].copy_now) begin
          book[side].resent++;
        end
        if (h.nak_count != book[side].nak_seen) begin
          book[side].naks += int'(4'(h.nak_count - book[side].nak_seen));
          book[side].nak_seen = h.nak_count;
        end
      end
    end

    // Crossbar of each port
    always @(posedge core_clk[side]) begin
      xb_sense_t sense;
      xb_drive_t drive;
      int tag;
      sense.xb_port_ready = xb_port_ready[side];
      sense.ig_valid = ig_valid[side];
      sense.ig_data = ig_data[side];
      sense.ig_first = ig_first[side];
      sense.ig_last = ig_last[side];
      sense.ig_dest = ig_dest[side];
      sense.ig_vc = ig_vc[side];
      sense.eg_gnt = eg_gnt[side];
      sense.pm_l1_req = pm_l1_req[side];
      drive = xbar[side].step(sense, judging, $realtime);
      if (judging && eg_gnt[side] != 0) begin
        tag = int'(xbar[side].streams[xbar[side].streams.size() - 1].item.flit[8*12 +: 32]);
        if (book[side].expected.exists(tag)) begin
          book[side].expected[tag].order = book[side].grant_order++;
          book[side].expected[tag].granted = 1;
        end
      end
      while (xbar[side].taken.size() > 0) judge_delivery(side);

      // Count elastic-buffer overflows by hierarchical reference
      // The count shares this process because a process of its own would
      // change the random seeds of the others.
      overflows[side][0] += int'(side == 0 ? port_a.u_eb0.rd_overflow : port_b.u_eb0.rd_overflow);
      overflows[side][1] += int'(side == 0 ? port_a.u_eb1.rd_overflow : port_b.u_eb1.rd_overflow);
      overflows[side][2] += int'(side == 0 ? port_a.u_eb2.rd_overflow : port_b.u_eb2.rd_overflow);
      overflows[side][3] += int'(side == 0 ? port_a.u_eb3.rd_overflow : port_b.u_eb3.rd_overflow);

      ig_ready[side] <= drive.ig_ready;
      ig_credit[side] <= drive.ig_credit;
      eg_req[side] <= drive.eg_req;
      eg_req_vc[side] <= drive.eg_req_vc;
      eg_valid[side] <= drive.eg_valid;
      eg_data[side] <= drive.eg_data;
      eg_first[side] <= drive.eg_first;
      eg_last[side] <= drive.eg_last;
      eg_abort[side] <= drive.eg_abort;
    end
  end

  function automatic string side_state(int side);
    if (!rst_tx_n[side]) return "transmit reset";
    if (!rst_core_n[side]) return "core reset";
    if (pm_l1_req[side] && !pm_l1_ack[side]) return "L1 entry";
    if (pm_l1_ack[side]) return "L1 exit";
    if (xbar[side].eg_queued() == 0) return "idle";
    return "traffic";
  endfunction

  // A flit out of side r's ingress came from side 1 - r
  function automatic void judge_delivery(int r);
    int s;
    int tag;
    flit_t f;
    bit [3:0] dest;
    bit [1:0] vc;
    expected_t e;
    s = 1 - r;
    f = xbar[r].taken.pop_front();
    dest = xbar[r].taken_dest.pop_front();
    vc = xbar[r].taken_vc.pop_front();
    tag = int'(f[8*12 +: 32]);
    if (!book[s].expected.exists(tag))
      fail($sformatf("port %s ig flit with tag %0d that port %s never granted", side_name[r], tag, side_name[s]));
    e = book[s].expected[tag];
    if (e.delivered) fail($sformatf("port %s delivered tag %0d twice", side_name[r], tag));
    if (!e.granted) fail($sformatf("port %s delivered tag %0d before port %s granted it", side_name[r], tag, side_name[s]));
    if (dest != e.dest || vc != e.out_vc)
      fail($sformatf("port %s ig flit tag %0d to port %0d VC %0d, expected port %0d VC %0d", side_name[r], tag, dest,
                     vc, e.dest, e.out_vc));
    if (f[8*242 - 1:8*8] != e.flit[8*242 - 1:8*8])
      fail($sformatf("port %s ig flit tag %0d differs from the flit port %s streamed", side_name[r], tag, side_name[s]));
    if (e.order <= book[s].last_order[vc])
      fail($sformatf("port %s ig flit tag %0d on VC %0d overtook an earlier flit from port %s", side_name[r], tag, vc,
                     side_name[s]));
    book[s].last_order[vc] = e.order;
    book[s].expected[tag].delivered = 1;
    book[s].expected[tag].delivered_time = $realtime;
    book[s].delivered_count++;
  endfunction

  // Sequencing

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk[0]);
  endtask

  function automatic real ppm_period(real ppm);
    return 1.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  // Payload flit from side s to a routed destination of side 1 - s
  function automatic void queue_data(int s, int source = -1);
    flit_t f;
    bit [11:0] dpid;
    bit [3:0] mclass;
    bit [11:0] spid;
    expected_t e;
    int vc;
    int r;
    r = 1 - s;
    for (int j = 0; j < 256; j++) f[8*j +: 8] = 8'($urandom);
    dpid = book[r].routed[$urandom_range(book[r].routed.size() - 1)];
    mclass = 4'($urandom);
    spid = 12'($urandom);
    f[8*8 +: 8] = dpid[7:0];
    f[8*9 +: 8] = {spid[3:0], dpid[11:8]};
    f[8*10 +: 8] = spid[11:4];
    f[8*11 +: 8] = {4'($urandom), mclass};
    f[8*12 +: 32] = 32'(book[s].next_tag);
    e.order = -1;
    e.dest = book[r].route_entry[dpid][4:1];
    e.out_vc = mclass[1:0];
    e.flit = f;
    e.granted = 0;
    e.delivered = 0;
    book[s].expected[book[s].next_tag] = e;
    book[s].next_tag++;
    vc = $urandom_range(3);
    push_source(s, source < 0 ? $urandom_range(15) : source, f, vc);
  endfunction

  function automatic void push_source(int s, int source, flit_t f, int vc);
    source_flit_t sf;
    sf.flit = f;
    sf.vc = 2'(vc);
    sf.abort_beat = -1;
    xbar[s].sources[source].push_back(sf);
  endfunction

  // Route entries of side r, written in-band by side 1 - r
  task automatic configure_routes(int r, int count);
    flit_t f;
    bit [11:0] id;
    bit [7:0] entry;
    while (book[r].routed.size() < count) begin
      id = 12'($urandom);
      if (id == cfg_port_id[r] || book[r].route_entry[id][0]) continue;
      entry = {3'($urandom), 4'($urandom), 1'b1};
      book[r].routed.push_back(id);
      book[r].route_entry[id] = entry;
      for (int j = 0; j < 256; j++) f[8*j +: 8] = 8'($urandom);
      f[8*8 +: 8] = cfg_port_id[r][7:0];
      f[8*9 +: 8] = {4'($urandom), cfg_port_id[r][11:8]};
      f[8*12 +: 16] = 16'(id);
      f[8*16 +: 32] = {24'($urandom), entry};
      push_source(1 - r, 0, f, $urandom_range(3));
    end
  endtask

  function automatic int undelivered(int s);
    int n;
    n = 0;
    return book[s].next_tag - 1 - book[s].delivered_count;
  endfunction

  task automatic drain(real limit, string what);
    real start;
    start = $realtime;
    while (xbar[0].eg_queued() > 0 || xbar[1].eg_queued() > 0 || undelivered(0) > 0 || undelivered(1) > 0) begin
      cycles(16);
      if ($realtime - start > limit)
        fail($sformatf("%s: after %0.0f ns, %0d flits from A and %0d from B undelivered (%0d and %0d still queued)",
                       what, limit, undelivered(0), undelivered(1), xbar[0].eg_queued(), xbar[1].eg_queued()));
    end
    cycles(40);
    say($sformatf("drained: %s (%0d flits A to B, %0d B to A delivered)", what, book[0].delivered_count,
                  book[1].delivered_count));
  endtask

  task automatic traffic(int count_ab, int count_ba);
    for (int n = 0; n < count_ab; n++) queue_data(0);
    for (int n = 0; n < count_ba; n++) queue_data(1);
  endtask

  // One flit from side s every so often, so side 1 - s owes Acks and sends lone idle flits
  bit trickle_on [2];

  for (genvar side = 0; side < 2; side++) begin : trickles
    initial begin
      forever begin
        wait (trickle_on[side]);
        #(40.0 + real'($urandom_range(40)));
        if (trickle_on[side]) queue_data(side);
      end
    end
  end

  // Latest time at which a flit from side s that nothing holds leaves the far ingress
  // The receive path takes at most three lane cycles and 14 core cycles from
  // the last word at the pins to ig_valid, and one core cycle more to take the
  // last beat of a flit nothing holds.
  function automatic real reception_bound(int s, int tag, real latency);
    return book[s].first_sent_end[tag] + latency + 3.0 * tx_period_of[s] + 15.0 * core_period + 8.0 * core_period + 0.5;
  endfunction

  // A probe flit from side s, sent long enough after an event at side r's pins, must arrive at once
  task automatic probe(int s, real event_time, real from_ns, string what, real after_run = -1.0);
    int tag;
    int r;
    real arrival;
    real bound;
    r = 1 - s;
    tag = book[s].next_tag;
    queue_data(s, 0);
    while (!book[s].expected[tag].delivered) begin
      cycles(4);
      if ($realtime - event_time > 20000.0) fail($sformatf("%s: probe tag %0d never delivered", what, tag));
    end
    if (!book[s].first_sent.exists(tag)) fail($sformatf("%s: probe tag %0d delivered but never seen on the tx lanes", what, tag));
    arrival = book[s].first_sent[tag] + channel_latency_min(s);
    bound = reception_bound(s, tag, channel_latency_max(s));
    if (arrival < event_time + from_ns || (after_run >= 0.0 && book[s].run_before[tag] + channel_latency_min(s) < after_run)) begin
      probes_skipped++;
      say($sformatf("%s: probe arrived %0.1f ns after the event, too early to judge", what, arrival - event_time));
      return;
    end
    probes_judged++;
    if (arrival - event_time < probe_margin_min) probe_margin_min = arrival - event_time;
    if (book[s].expected[tag].delivered_time > bound)
      fail($sformatf("%s: probe from port %s reached port %s's pins %0.1f ns after the event and left its ingress at %0.3f ns, %0.1f ns after the bound, so port %s was not aligned",
                     what, side_name[s], side_name[r], arrival - event_time, book[s].expected[tag].delivered_time,
                     book[s].expected[tag].delivered_time - bound, side_name[r]));
    say($sformatf("%s: probe reached port %s %0.1f ns after the event and was received at once", what,
                  side_name[r], arrival - event_time));
  endtask

  function automatic real channel_latency_min(int s);
    real v;
    v = 1.0e12;
    for (int lane = 0; lane < 4; lane++) if (channel[s][lane].latency_min < v) v = channel[s][lane].latency_min;
    return v;
  endfunction

  function automatic real channel_latency_max(int s);
    real v;
    v = 0.0;
    for (int lane = 0; lane < 4; lane++) if (channel[s][lane].latency_max > v) v = channel[s][lane].latency_max;
    return v;
  endfunction

  // Reset lane L of side r for the minimum length, in an idle period with Acks owed, then probe at the bound
  task automatic lane_reset(int r, int lane, real probe_delay);
    real release_time;
    int s;
    s = 1 - r;
    trickle_on[r] = 1;
    #(150.0 + real'($urandom_range(100)));
    say($sformatf("port %s lane %0d reset, probe queued %0.0f ns after the release", side_name[r], lane, probe_delay));
    rst_rx_n[r][lane] = 0;
    #(20.0);
    rst_rx_n[r][lane] = 1;
    release_time = $realtime;
    #(probe_delay);
    probe(s, release_time, 280.0, $sformatf("port %s lane %0d reset", side_name[r], lane));
    trickle_on[r] = 0;
    drain(20000.0, "after a lane reset");
  endtask

  // Slip one lane of the channel into side r by a word, then probe after the next SKP run
  task automatic slip(int r, int lane, int words_moved);
    real t;
    int s;
    s = 1 - r;
    trickle_on[r] = 1;
    #(150.0 + real'($urandom_range(100)));
    say($sformatf("port %s lane %0d %s a word", side_name[r], lane, words_moved > 0 ? "gains" : "loses"));
    channel[s][lane].slip(words_moved, $realtime);
    t = $realtime;
    #(60.0);
    probe(s, t, 0.0, $sformatf("slip of port %s lane %0d", side_name[r], lane), t + 1.0);
    trickle_on[r] = 0;
    drain(20000.0, "after a slip");
  endtask

  // Drop the next SKP run on one lane into side r, then probe after the run that follows
  task automatic lose_set(int r, int lane);
    real t;
    int s;
    s = 1 - r;
    trickle_on[r] = 1;
    #(150.0 + real'($urandom_range(100)));
    say($sformatf("port %s lane %0d loses a SKP set", side_name[r], lane));
    channel[s][lane].lose_run = 1;
    t = $realtime;
    while (channel[s][lane].lose_run) begin
      cycles(1);
      if ($realtime - t > 2000.0) fail("no SKP run came to lose in 2 us");
    end
    #(30.0);
    probe(s, t, 0.0, $sformatf("set lost on port %s lane %0d", side_name[r], lane), channel[s][lane].lost_run_end);
    trickle_on[r] = 0;
    drain(20000.0, "after a lost set");
  endtask

  task automatic wait_l1_ack(int side, bit level, real limit);
    real start;
    start = $realtime;
    while (pm_l1_ack[side] != level) begin
      cycles(1);
      if ($realtime - start > limit) fail($sformatf("port %s pm_l1_ack not %0d after %0.0f ns", side_name[side], level, limit));
    end
  endtask

  function automatic int overflow_count(int r);
    int n;
    n = 0;
    for (int lane = 0; lane < 4; lane++) n += overflows[r][lane];
    return n;
  endfunction

  // Shortest or longest latency of the channel from side s as its lanes stand now
  function automatic real latency_now(int s, bit longest);
    real v;
    v = channel[s][0].latency_last;
    for (int lane = 1; lane < 4; lane++)
      if (longest ? channel[s][lane].latency_last > v : channel[s][lane].latency_last < v) v = channel[s][lane].latency_last;
    return v;
  endfunction

  // Time from the skew's end at the pins after which a set's marker must align deskew
  // The last word under skew reaches the pins before the skew's end and its
  // elastic buffer three lane cycles later. An overflow that this word meets
  // leaves no older word in the buffer one lane cycle and EB_DEPTH + 5 core
  // cycles after that, 16.3 ns in all at the signed-off periods, and deskew
  // aligns at the first set whose marker reaches every lane later still.
  function automatic real overflow_clear_ns(int s);
    return 4.0 * tx_period_of[s] + real'(EB_DEPTH + 5) * core_period;
  endfunction

  // Hold lanes into side r back by some words each, then let them drop as many to catch up
  // SKP words go one run at a time, each run keeping its last word. The skew
  // ends at the lane cycle in which the last held lane delivers its first
  // word level with the others.
  task automatic hold_lanes(int r, int held [4], real hold_ns, bit drop_skp, output real skew_end);
    int s;
    int left;
    real start;
    s = 1 - r;
    for (int lane = 0; lane < 4; lane++) channel[s][lane].pause_words = held[lane];
    #(hold_ns);
    for (int lane = 0; lane < 4; lane++) begin
      if (held[lane] == 0) continue;
      if (drop_skp) channel[s][lane].skp_drops = held[lane];
      else channel[s][lane].drop_words = held[lane];
    end
    start = $realtime;
    do begin
      cycles(1);
      left = 0;
      for (int lane = 0; lane < 4; lane++) left += channel[s][lane].skp_drops + channel[s][lane].drop_words;
      if ($realtime - start > 4000.0)
        fail($sformatf("port %s lanes held %s found no %s words to drop in 4 us", side_name[r], held_text(held),
                       drop_skp ? "SKP" : "data"));
    end while (left > 0);
    skew_end = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (held[lane] > 0 && channel[s][lane].caught_up > skew_end) skew_end = channel[s][lane].caught_up;
  endtask

  function automatic string held_text(int held [4]);
    return $sformatf("%0d/%0d/%0d/%0d", held[0], held[1], held[2], held[3]);
  endfunction

  // Skew at side r's pins as the lanes stand now, in ns
  function automatic real skew_now(int s);
    return latency_now(s, 1) - latency_now(s, 0);
  endfunction

  // Hold lane L into side r beyond the skew tolerance in traffic, and expect every lost flit replayed
  // The lane catches up by dropping SKP words, so a flit lost in this round
  // can only have been lost inside port r.
  task automatic overflow_replay(int r, int lane, int words, real hold_ns);
    int s;
    int held [4];
    int overflows_before;
    int resent_before;
    int naks_before;
    real skew_end;
    s = 1 - r;
    overflows_before = overflow_count(r);
    resent_before = book[s].resent;
    naks_before = book[r].naks;
    say($sformatf("port %s lane %0d held back %0d words in traffic, beyond the tolerance of %0d", side_name[r], lane,
                  words, EB_DEPTH - 6));
    traffic(40, 40);
    trickle_on[0] = 1;
    trickle_on[1] = 1;
    #(100.0 + real'($urandom_range(100)));
    held = '{0, 0, 0, 0};
    held[lane] = words;
    hold_lanes(r, held, hold_ns, 1, skew_end);
    trickle_on[0] = 0;
    trickle_on[1] = 0;
    drain(20000.0, "lost flits replayed after the overflows");
    say($sformatf("port %s: %0d elastic-buffer overflows inside, %0d Naks sent, %0d flits replayed by port %s",
                  side_name[r], overflow_count(r) - overflows_before, book[r].naks - naks_before,
                  book[s].resent - resent_before, side_name[s]));
    if (overflow_count(r) == overflows_before)
      fail($sformatf("precondition: no elastic buffer of port %s overflowed with lane %0d %0d words behind",
                     side_name[r], lane, words));
    if (book[s].resent == resent_before)
      fail($sformatf("port %s replayed no flit across the overflows in port %s", side_name[s], side_name[r]));
  endtask

  // Hold lanes into side r within the skew tolerance in traffic, and expect nothing lost
  // Every flit sent while the skew stands must arrive within the steady bound,
  // with no Nak from port r and no replay by port s. The lanes catch up by
  // dropping SKP words.
  task automatic skew_absorbed(int r, int held [4], real hold_ns);
    int s;
    int first_tag;
    int last_tag;
    int overflows_before;
    int resent_before;
    int naks_before;
    int late;
    real skew;
    real latency_longest;
    real bound;
    s = 1 - r;
    overflows_before = overflow_count(r);
    resent_before = book[s].resent;
    naks_before = book[r].naks;
    first_tag = book[s].next_tag;
    traffic(30, 30);
    trickle_on[0] = 1;
    trickle_on[1] = 1;
    #(100.0 + real'($urandom_range(100)));

    // Hold the lanes and measure the skew once it stands
    for (int lane = 0; lane < 4; lane++) channel[s][lane].pause_words = held[lane];
    repeat (16) begin
      cycles(1);
      if (channel[s][0].pause_words + channel[s][1].pause_words + channel[s][2].pause_words +
          channel[s][3].pause_words == 0) break;
    end
    cycles(4);
    skew = skew_now(s);
    latency_longest = latency_now(s, 1);
    say($sformatf("port %s lanes held %s words in traffic: skew %0.3f ns (%0.2f words), tolerance %0d words",
                  side_name[r], held_text(held), skew, skew / tx_period_of[s], EB_DEPTH - 6));
    if (skew > real'(EB_DEPTH - 6) * tx_period_of[s] + 0.001)
      fail($sformatf("bench: skew %0.3f ns on port %s is beyond the tolerance it means to test", skew, side_name[r]));
    #(hold_ns);
    if (latency_now(s, 1) > latency_longest) latency_longest = latency_now(s, 1);
    for (int lane = 0; lane < 4; lane++) channel[s][lane].skp_drops = held[lane];
    while (channel[s][0].skp_drops + channel[s][1].skp_drops + channel[s][2].skp_drops + channel[s][3].skp_drops > 0)
      cycles(1);
    trickle_on[0] = 0;
    trickle_on[1] = 0;
    last_tag = book[s].next_tag - 1;
    drain(20000.0, "after a skew within the tolerance");

    // Judge every flit from port s of the round at port r
    late = 0;
    for (int tag = first_tag; tag <= last_tag; tag++) begin
      if (!book[s].first_sent_end.exists(tag)) fail($sformatf("flit tag %0d delivered but never seen on the tx lanes", tag));
      bound = reception_bound(s, tag, latency_longest);
      if (book[s].expected[tag].delivered_time > bound) begin
        late++;
        if (late == 1)
          say($sformatf("flit tag %0d left port %s's ingress %0.1f ns after its bound", tag, side_name[r],
                        book[s].expected[tag].delivered_time - bound));
      end
    end
    say($sformatf("port %s: %0d flits judged, %0d late, %0d Naks sent, %0d flits replayed by port %s, %0d elastic-buffer overflows inside",
                  side_name[r], last_tag - first_tag + 1, late, book[r].naks - naks_before,
                  book[s].resent - resent_before, side_name[s], overflow_count(r) - overflows_before));
    if (book[r].naks != naks_before || book[s].resent != resent_before || late > 0)
      fail($sformatf("port %s lost or delayed flits with lanes held %s words, a skew of %0.2f words within the tolerance of %0d",
                     side_name[r], held_text(held), skew / tx_period_of[s], EB_DEPTH - 6));
  endtask

  // Lane holds within the skew tolerance
  // Lanes in order of latency, earliest first, get some words of hold each.
  // Pattern 0 holds every lane up to the closest pair by the tolerance, which
  // gives the largest skew at the pins that stays within it.
  function automatic void tolerance_holds(int s, int pattern, output int held [4]);
    int order [4];
    int steps [4];
    int closest;
    for (int lane = 0; lane < 4; lane++) order[lane] = lane;
    order.sort() with (channel[s][item].latency_last);
    closest = 0;
    for (int k = 1; k < 3; k++)
      if (channel[s][order[k + 1]].latency_last - channel[s][order[k]].latency_last <
          channel[s][order[closest + 1]].latency_last - channel[s][order[closest]].latency_last) closest = k;
    case (pattern)
      0: for (int k = 0; k < 4; k++) steps[k] = k <= closest ? EB_DEPTH - 6 : 0;
      1: steps = '{2, 1, 0, 0};
      default: steps = '{2, 2, 1, 0};
    endcase
    for (int k = 0; k < 4; k++) held[order[k]] = steps[k];
  endfunction

  // Hold lanes into side r beyond the skew tolerance, then probe behind the first set past the overflow bound
  // Only idle flits cross the held channel, so the probe is the next numbered
  // flit that port r expects. The lanes catch up by dropping data words, so
  // the skew ends in mid-flit, where the other lanes may have just overflowed.
  // Just past the tolerance the port gives no guarantee, so an overflow may
  // not come, and the probe is then judged from the skew's end all the same.
  task automatic overflow_probe(int r, int held [4], real hold_ns, bit overflow_needed = 1);
    int s;
    int tag;
    int lane;
    int overflows_before;
    int naks_before;
    int sets;
    int sets_past;
    int backlog;
    real skew_end;
    real clear_at;
    real marker_first;
    real marker_last;
    real bound;
    longint key;
    s = 1 - r;
    lane = 0;
    for (int other = 3; other >= 0; other--) if (held[other] > 0) lane = other;
    trickle_on[r] = 1;
    #(100.0 + real'($urandom_range(100)));
    overflows_before = overflow_count(r);
    naks_before = book[r].naks;
    say($sformatf("port %s lanes held back %s words for %0.0f ns", side_name[r], held_text(held), hold_ns));
    hold_lanes(r, held, hold_ns, 0, skew_end);
    if (overflow_needed && overflow_count(r) == overflows_before)
      fail($sformatf("precondition: no elastic buffer of port %s overflowed with lanes %s words behind",
                     side_name[r], held_text(held)));
    clear_at = skew_end + overflow_clear_ns(s);

    // Queue the probe in the first SKP run whose marker reaches the pins past the bound
    while (!(lane_mon[s].in_run && $realtime + latency_now(s, 0) >= clear_at)) begin
      cycles(1);
      if ($realtime - skew_end > 4000.0) fail($sformatf("port %s sent no SKP run in 4 us after the skew's end", side_name[s]));
    end
    tag = book[s].next_tag;
    queue_data(s, 0);
    while (!book[s].expected[tag].delivered) begin
      cycles(4);
      if ($realtime - skew_end > 20000.0) fail($sformatf("overflow probe tag %0d never delivered", tag));
    end
    trickle_on[r] = 0;

    // Find the set in front of the probe on every lane
    key = time_key(book[s].run_before[tag]);
    marker_first = 1.0e12;
    marker_last = 0.0;
    for (int other = 0; other < 4; other++) begin
      if (!channel[s][other].marker_at.exists(key))
        fail($sformatf("overflow probe tag %0d: the set in front of it never reached port %s lane %0d", tag,
                       side_name[r], other));
      if (channel[s][other].marker_at[key] < marker_first) marker_first = channel[s][other].marker_at[key];
      if (channel[s][other].marker_at[key] > marker_last) marker_last = channel[s][other].marker_at[key];
    end
    if (marker_first < clear_at)
      fail($sformatf("overflow probe tag %0d came behind a set that reached port %s %0.1f ns after the skew's end, inside the bound of %0.1f ns",
                     tag, side_name[r], marker_first - skew_end, clear_at - skew_end));

    // Count the sets since the skew's end and since the bound, that one included
    sets = 0;
    sets_past = 0;
    do begin
      sets++;
      if (channel[s][lane].marker_at[key] >= clear_at) sets_past++;
    end while (channel[s][lane].marker_at.prev(key) && channel[s][lane].marker_at[key] >= skew_end);

    // Judge the probe as the others
    // Just past the tolerance a lane that did not overflow can keep a backlog
    // of up to the skew in words, which deskew drops at one word per core
    // cycle after the mismatch at the first set, so that set may align late.
    bound = reception_bound(s, tag, latency_now(s, 1));
    if (!overflow_needed) begin
      backlog = 0;
      for (int other = 0; other < 4; other++) if (held[other] > backlog) backlog = held[other];
      bound += real'(backlog) * core_period;
    end
    say($sformatf("port %s: %0d elastic-buffer overflows inside, %0d Naks sent, probe behind set %0d after the skew's end and set %0d past the bound (marker %0.1f to %0.1f ns after the end)",
                  side_name[r], overflow_count(r) - overflows_before, book[r].naks - naks_before, sets, sets_past,
                  marker_first - skew_end, marker_last - skew_end));
    probes_judged++;
    if (book[s].expected[tag].delivered_time > bound)
      fail($sformatf("overflow probe from port %s left port %s's ingress at %0.3f ns, %0.1f ns after the bound, so port %s was not aligned at the first set after the overflow",
                     side_name[s], side_name[r], book[s].expected[tag].delivered_time,
                     book[s].expected[tag].delivered_time - bound, side_name[r]));
    say($sformatf("overflow in port %s: probe received at once, %0.1f ns inside the bound", side_name[r],
                  bound - book[s].expected[tag].delivered_time));
    drain(20000.0, "after an overflow probe");
  endtask

  // Overflow the lanes into side r just before a probe, with a one-word SKP run in front of the probe
  // The far end's run in front of a probe is long enough for a reader to
  // empty a full buffer, so the channel first takes on spare words, as a gap
  // on all four lanes, and then drops them from that run. The latest lane is
  // paused inside the last flits before the run, long enough for the other
  // lanes to overflow, and then drops data words until it leads them by the
  // skew tolerance, so that the probe's marker reaches the pins just past the
  // overflow bound. A backlog kept in the overflowed buffers adds to that
  // skew, and an overflow reported late meets the marker.
  task automatic overflow_squeezed(int r, int words);
    int s;
    int lane;
    int tag;
    int attempt;
    int start_index;
    int run_words;
    int run_index;
    int hold_index;
    int lead;
    int ahead;
    int order [4];
    int closest;
    int left;
    int overflows_before;
    bit usable;
    real skew;
    real start_sent;
    real skew_end;
    real clear_at;
    real marker_first;
    real marker_last;
    real bound;
    real start;
    longint key;
    s = 1 - r;
    lead = int'($ceil(overflow_clear_ns(s) / tx_period_of[s])) + 2;
    ahead = EB_DEPTH - 6;

    // Pause the latest lane, and let it and the lanes closest behind it lead the rest by the tolerance
    for (int other = 0; other < 4; other++) order[other] = other;
    order.sort() with (channel[s][item].latency_last);
    lane = order[3];
    closest = 2;
    for (int k = 1; k >= 0; k--)
      if (channel[s][order[k + 1]].latency_last - channel[s][order[k]].latency_last <
          channel[s][order[closest + 1]].latency_last - channel[s][order[closest]].latency_last) closest = k;
    say($sformatf("port %s lane %0d paused %0d words just before a probe, %0d lanes left %0d words ahead, the SKP run cut to one word",
                  side_name[r], lane, words, 3 - closest, ahead));
    trickle_on[r] = 1;
    #(100.0 + real'($urandom_range(100)));

    // Give every lane the same spare words
    for (int other = 0; other < 4; other++) channel[s][other].pause_words = SPARE_WORDS;
    while (channel[s][0].pause_words + channel[s][1].pause_words + channel[s][2].pause_words +
           channel[s][3].pause_words > 0)
      cycles(1);
    #(40.0);

    // Find a probe that follows a run, with room for the hold before the run
    usable = 0;
    for (attempt = 0; attempt < 32 && !usable; attempt++) begin
      tag = book[s].next_tag;
      queue_data(s, 0);
      start = $realtime;
      while (!(lane_mon[s].beat >= 1 && lane_mon[s].flit[8*12 +: 32] == 32'(tag))) begin
        cycles(1);
        if ($realtime - start > 2000.0) fail($sformatf("squeezed probe tag %0d not sent in 2 us", tag));
      end
      start_sent = lane_mon[s].flit_start;
      start_index = channel[s][lane].find_sent(start_sent);
      run_words = 0;
      if (lane_mon[s].flits_since_run == 0 && lane_mon[s].last_run_end == start_sent && start_index > 0)
        while (run_words < start_index && channel[s][lane].skp_word(channel[s][lane].words[start_index - run_words - 1]))
          run_words++;
      run_index = start_index - run_words;
      hold_index = run_index + 1 - lead - words - ahead;
      usable = run_words > 0 && hold_index >= 1;
      for (int k = hold_index - 1; usable && k < run_index; k++)
        if (!channel[s][lane].data_word(channel[s][lane].words[k])) usable = 0;
      if (!usable) begin
        say($sformatf("squeezed probe tag %0d: %0d-word run, hold at word %0d, not usable", tag, run_words, hold_index));
        drain(20000.0, "after an unusable squeezed probe");
      end
    end
    if (!usable) fail($sformatf("port %s: no probe in 32 came straight after a SKP run with room for the hold", side_name[s]));

    // Hold lane L at the chosen word, then drop as many data words
    overflows_before = overflow_count(r);
    for (int k = closest + 1; k < 4; k++) begin
      channel[s][order[k]].hold_words = order[k] == lane ? words : 0;
      channel[s][order[k]].hold_drops = order[k] == lane ? words + ahead : ahead;
      channel[s][order[k]].hold_from = channel[s][lane].words[order[k] == lane ? hold_index : hold_index + words].sent;
    end
    start = $realtime;
    do begin
      cycles(1);
      left = 0;
      for (int k = closest + 1; k < 4; k++)
        if (channel[s][order[k]].hold_from >= 0.0 || channel[s][order[k]].pause_words > 0 || channel[s][order[k]].drop_words > 0) left++;
      if ($realtime - start > 1000.0) fail($sformatf("port %s lane %0d did not catch up in 1 us", side_name[r], lane));
    end while (left > 0);
    skew_end = channel[s][lane].caught_up;
    for (int k = closest + 1; k < 4; k++)
      if (channel[s][order[k]].caught_up > skew_end) skew_end = channel[s][order[k]].caught_up;
    clear_at = skew_end + overflow_clear_ns(s);
    cycles(4);
    skew = skew_now(s);
    if (skew > real'(EB_DEPTH - 6) * tx_period_of[s] + 0.001)
      fail($sformatf("bench: skew %0.3f ns on port %s after the hold is beyond the tolerance", skew, side_name[r]));

    // Cut the probe's run to its last word on every lane
    for (int other = 0; other < 4; other++) channel[s][other].skp_drops = run_words - 1;
    while (!book[s].expected[tag].delivered) begin
      cycles(4);
      if ($realtime - skew_end > 20000.0) fail($sformatf("squeezed probe tag %0d never delivered", tag));
    end
    if (overflow_count(r) == overflows_before)
      fail($sformatf("precondition: no elastic buffer of port %s overflowed with lane %0d paused %0d words",
                     side_name[r], lane, words));

    // Find the set in front of the probe on every lane
    key = time_key(book[s].run_before[tag]);
    marker_first = 1.0e12;
    marker_last = 0.0;
    for (int other = 0; other < 4; other++) begin
      if (!channel[s][other].marker_at.exists(key))
        fail($sformatf("squeezed probe tag %0d: the set in front of it never reached port %s lane %0d", tag,
                       side_name[r], other));
      if (channel[s][other].marker_at[key] < marker_first) marker_first = channel[s][other].marker_at[key];
      if (channel[s][other].marker_at[key] > marker_last) marker_last = channel[s][other].marker_at[key];
    end
    if (marker_first < clear_at)
      fail($sformatf("bench: squeezed probe tag %0d came behind a marker %0.1f ns after the skew's end, inside the bound of %0.1f ns",
                     tag, marker_first - skew_end, clear_at - skew_end));

    // Judge the probe
    bound = reception_bound(s, tag, latency_now(s, 1));
    say($sformatf("port %s: %0d elastic-buffer overflows inside, skew %0.2f words after the hold, run of %0d words cut to 1, marker %0.1f to %0.1f ns after the hold's end (bound %0.1f ns)",
                  side_name[r], overflow_count(r) - overflows_before, skew / tx_period_of[s], run_words,
                  marker_first - skew_end, marker_last - skew_end, clear_at - skew_end));
    probes_judged++;
    if (book[s].expected[tag].delivered_time > bound)
      fail($sformatf("squeezed probe from port %s left port %s's ingress at %0.3f ns, %0.1f ns after the bound, so port %s was not aligned at the first set after the overflow",
                     side_name[s], side_name[r], book[s].expected[tag].delivered_time,
                     book[s].expected[tag].delivered_time - bound, side_name[r]));
    say($sformatf("overflow in port %s: squeezed probe received at once, %0.1f ns inside the bound", side_name[r],
                  bound - book[s].expected[tag].delivered_time));

    // Take the lead and the spare words out again
    for (int k = closest + 1; k < 4; k++) channel[s][order[k]].pause_words = ahead;
    for (int other = 0; other < 4; other++) channel[s][other].skp_drops = SPARE_WORDS - (run_words - 1);
    start = $realtime;
    do begin
      cycles(4);
      left = 0;
      for (int other = 0; other < 4; other++) left += channel[s][other].skp_drops;
      if ($realtime - start > 20000.0) fail($sformatf("port %s: spare words not taken out in 20 us", side_name[r]));
    end while (left > 0);
    trickle_on[r] = 0;
    drain(20000.0, "after a squeezed probe");
  endtask

  // Both ports enter L1, hold it and leave, with traffic around it
  task automatic l1_round(int round);
    say($sformatf("L1 entry and exit, round %0d", round));
    traffic(20, 20);
    #(100.0);
    pm_l1_req[0] = 1;
    if (round % 2 == 1) #(real'($urandom_range(60)));
    pm_l1_req[1] = 1;
    wait_l1_ack(0, 1, 4000.0);
    wait_l1_ack(1, 1, 4000.0);
    if (tx_elecidle[0] != 4'hF || tx_elecidle[1] != 4'hF) fail("pm_l1_ack high with the tx lanes not idle");
    #(400.0);
    pm_l1_req[0] = 0;
    pm_l1_req[1] = 0;
    wait_l1_ack(0, 0, 1000.0);
    wait_l1_ack(1, 0, 1000.0);
    #(300.0);
    probe(0, $realtime - 300.0, 0.0, "A to B after L1 exit");
    probe(1, $realtime, 0.0, "B to A after L1 exit");
    traffic(20, 20);
    drain(20000.0, $sformatf("after L1, round %0d", round));
  endtask

  task automatic power_on();
    // Keep the ports' assertions off until the reset synchronizers have settled
    // A four-state simulator sees their state unknown in the first cycles.
    $assertoff(0, port_a);
    $assertoff(0, port_b);
    for (int side = 0; side < 2; side++) begin
      rst_core_n[side] = 0;
      rst_tx_n[side] = 0;
      rst_rx_n[side] = 0;
      pm_l1_req[side] = 0;
    end
    clocks_on = 1;
    #(40.0);
    judging = 1;
    for (int side = 0; side < 2; side++) begin
      rst_core_n[side] = 1;
      rst_tx_n[side] = 1;
      rst_rx_n[side] = 4'hF;
      #(real'($urandom_range(3000)) / 1000.0);
    end
    cycles(20);
    $asserton(0, port_a);
    $asserton(0, port_b);
  endtask

  initial begin
    real start;
    int held [4];
    int unheld;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9433;
    if (!take_counts(core_period))
      fail($sformatf("no quiet time or replay timeout is specified for a core period of %0.4f ns", core_period));
    scoreboard_init();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($urandom(seed));
    tx_period_of[0] = ppm_period(300.0);
    tx_period_of[1] = ppm_period(-300.0);
    for (int side = 0; side < 2; side++) begin
      xbar[side] = new();
      xbar[side].ingress_logged = 1;
      lane_mon[side] = new($sformatf("port %s", side_name[side]));
      lane_mon[side].lenient = $test$plusargs("lanes_lenient");
      cfg_port_id[side] = 12'($urandom);
      book[side] = new();
      for (int lane = 0; lane < 4; lane++) begin
        channel[side][lane] = new();
        lane_phase[side][lane] = real'($urandom_range(950)) / 1000.0;
      end

      // Give lanes 1 and 3 one phase, so that a skew of exactly the tolerance can be set
      lane_phase[side][3] = lane_phase[side][1];
    end
    if (cfg_port_id[1] == cfg_port_id[0]) cfg_port_id[1] = ~cfg_port_id[0];
    if (port_a.EB_DEPTH != EB_DEPTH || port_b.EB_DEPTH != EB_DEPTH)
      fail($sformatf("ports built with EB_DEPTH %0d and %0d, the bench assumes %0d", port_a.EB_DEPTH, port_b.EB_DEPTH,
                     EB_DEPTH));
    say($sformatf("linked ports: A id %03x tx %0.4f ns, B id %03x tx %0.4f ns, core %0.4f ns, seed %0d",
                  cfg_port_id[0], tx_period_of[0], cfg_port_id[1], tx_period_of[1], core_period, seed));
    check_pad_flit();

    // Bring both ports up and write each route table from the far side
    power_on();
    configure_routes(0, 8);
    configure_routes(1, 8);
    start = $realtime;
    while (xbar[0].eg_queued() > 0 || xbar[1].eg_queued() > 0) begin
      cycles(16);
      if ($realtime - start > 6000.0) fail("link not up: configuration writes not granted after 6 us");
    end
    #(200.0);
    say("link up, route tables written");

    // Traffic both ways, then an idle period
    traffic(150, 150);
    drain(20000.0, "traffic both ways");
    #(1000.0);
    say("idle period over");

    // Lane resets on both ports, probed at the realignment bound
    for (int round = 0; round < 4; round++) lane_reset(round % 2, round, 262.0 + 6.0 * real'(round));

    // Slips and a lost set on the way into each port
    slip(1, 1, 1);
    slip(1, 1, -1);
    slip(0, 2, -1);
    slip(0, 2, 1);
    lose_set(1, 3);
    lose_set(0, 0);

    // L1 entry and exit
    for (int round = 0; round < 2; round++) l1_round(round);

    // One lane held beyond the skew tolerance on the way into each port
    for (int r = 1; r >= 0; r--) begin
      overflow_replay(r, $urandom_range(3), EB_DEPTH, 400.0);
      for (int round = 0; round < OVERFLOW_PROBES; round++) begin
        held = '{0, 0, 0, 0};
        held[$urandom_range(3)] = $urandom_range(EB_DEPTH + 2, EB_DEPTH - 3);
        overflow_probe(r, held, 150.0 + real'($urandom_range(150)));
      end
    end

    // Skew at the tolerance, on one, two and three lanes, then one word past it
    for (int r = 1; r >= 0; r--) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        tolerance_holds(1 - r, pattern, held);
        skew_absorbed(r, held, 200.0 + real'($urandom_range(200)));
      end
      tolerance_holds(1 - r, 0, held);
      for (int lane = 0; lane < 4; lane++) if (held[lane] > 0) held[lane]++;
      overflow_probe(r, held, 150.0 + real'($urandom_range(150)), 0);
    end

    // Several lanes beyond the tolerance by different amounts
    for (int r = 1; r >= 0; r--) begin
      for (int round = 0; round < 2; round++) begin
        held = '{0, 0, 0, 0};
        for (int lane = 0; lane < 4; lane++) held[lane] = $urandom_range(EB_DEPTH + 2, EB_DEPTH - 5);
        unheld = $urandom_range(3);
        held[unheld] = 0;
        held[(unheld + 1 + $urandom_range(2)) % 4] = EB_DEPTH + 2;
        overflow_probe(r, held, 150.0 + real'($urandom_range(150)));
      end
    end

    // An overflow just before a probe behind a one-word run
    for (int r = 1; r >= 0; r--)
      for (int round = 0; round < SQUEEZED_PROBES; round++)
        overflow_squeezed(r, $urandom_range(7, 5));

    // Traffic to the end
    traffic(60, 60);
    drain(20000.0, "end of run");

    for (int side = 0; side < 2; side++) say(lane_mon[side].summary());
    say($sformatf("%0d realignment probes judged (closest %0.1f ns after its event), %0d too early to judge",
                  probes_judged, probe_margin_min, probes_skipped));
    say($sformatf("channel latency A to B %0.2f to %0.2f ns, B to A %0.2f to %0.2f ns", channel_latency_min(0),
                  channel_latency_max(0), channel_latency_min(1), channel_latency_max(1)));
    for (int side = 0; side < 2; side++)
      if (lane_mon[side].violations > 0)
        fail($sformatf("tx lane rules broken %0d times on port %s, first: %s", lane_mon[side].violations,
                       side_name[side], lane_mon[side].first_violation));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
  end

endmodule
