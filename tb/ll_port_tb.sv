// Longitude-LL port testbench
module ll_port_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;
  import ll_score_pkg::*;
  import ll_partner_pkg::*;
  import ll_crossbar_pkg::*;
  import ll_lanes_pkg::*;

  // Clocks and resets
  logic core_clk = 0;
  logic tx_clk = 0;
  logic [3:0] rx_lclk = 0;
  logic rst_core_n = 0;
  logic rst_tx_n = 0;
  logic [3:0] rst_rx_n = 0;
  real lane_period [4];
  bit [3:0] lane_run;
  real lane_phase [4];

  // SerDes side
  logic [63:0] rx_data [4];
  logic [3:0] rx_valid = 0;
  logic [3:0] rx_os = 0;
  logic [63:0] tx_data [4];
  logic [3:0] tx_os;
  logic [3:0] tx_elecidle;

  // Crossbar side
  logic xb_port_ready;
  logic pm_l1_req = 0;
  logic pm_l1_ack;
  logic [11:0] cfg_port_id = 0;
  logic ig_valid;
  logic ig_ready = 0;
  logic [255:0] ig_data;
  logic ig_first;
  logic ig_last;
  logic [3:0] ig_dest;
  logic [1:0] ig_vc;
  logic [3:0] ig_credit = 0;
  logic [15:0] eg_req = 0;
  logic [31:0] eg_req_vc = 0;
  logic [15:0] eg_gnt;
  logic eg_valid = 0;
  logic [255:0] eg_data = 0;
  logic eg_first = 0;
  logic eg_last = 0;
  logic eg_abort = 0;
  logic scan_en = 0;
  logic [15:0] scan_out;

  ll_port dut (
    .rx_lclk0(rx_lclk[0]), .rst_rx0_n(rst_rx_n[0]), .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]),
    .rx0_os(rx_os[0]), .tx0_data(tx_data[0]), .tx0_os(tx_os[0]), .tx0_elecidle(tx_elecidle[0]),
    .rx_lclk1(rx_lclk[1]), .rst_rx1_n(rst_rx_n[1]), .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]),
    .rx1_os(rx_os[1]), .tx1_data(tx_data[1]), .tx1_os(tx_os[1]), .tx1_elecidle(tx_elecidle[1]),
    .rx_lclk2(rx_lclk[2]), .rst_rx2_n(rst_rx_n[2]), .rx2_data(rx_data[2]), .rx2_valid(rx_valid[2]),
    .rx2_os(rx_os[2]), .tx2_data(tx_data[2]), .tx2_os(tx_os[2]), .tx2_elecidle(tx_elecidle[2]),
    .rx_lclk3(rx_lclk[3]), .rst_rx3_n(rst_rx_n[3]), .rx3_data(rx_data[3]), .rx3_valid(rx_valid[3]),
    .rx3_os(rx_os[3]), .tx3_data(tx_data[3]), .tx3_os(tx_os[3]), .tx3_elecidle(tx_elecidle[3]),
    .tx_clk(tx_clk), .rst_tx_n(rst_tx_n),
    .core_clk(core_clk), .rst_core_n(rst_core_n), .xb_port_ready(xb_port_ready),
    .pm_l1_req(pm_l1_req), .pm_l1_ack(pm_l1_ack), .cfg_port_id(cfg_port_id),
    .ig_valid(ig_valid), .ig_ready(ig_ready), .ig_data(ig_data), .ig_first(ig_first), .ig_last(ig_last),
    .ig_dest(ig_dest), .ig_vc(ig_vc), .ig_credit(ig_credit),
    .eg_req(eg_req), .eg_req_vc(eg_req_vc), .eg_gnt(eg_gnt), .eg_valid(eg_valid), .eg_data(eg_data),
    .eg_first(eg_first), .eg_last(eg_last), .eg_abort(eg_abort),
    .scan_en(scan_en), .scan_in(16'h0000), .scan_out(scan_out)
  );

  partner link;
  crossbar xbar;
  string test;
  int seed;
  real watchdog_ns = 20000.0;
  bit judging;
  bit tx_judging;
  real tx_reset_end = -1000.0;
  real tx_reset_start;
  real l1_exit_time = -1000.0;
  int skew_words = -1;
  // Elastic-buffer depth of the design as built (the bench overrides no parameter)
  localparam int EB_DEPTH = 8;
  int tolerance_words = EB_DEPTH - 6;
  real lane_lag = -1.0;
  int lag_lane = 3;

  // Clocks

  initial begin
    real next_edge;
    next_edge = 0.2;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 0.37;
    forever begin
      #(next_edge - $realtime);
      tx_clk = ~tx_clk;
      next_edge += tx_period / 2.0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      real next_edge;
      forever begin
        wait (lane_run[lane]);
        next_edge = $realtime + lane_phase[lane];
        while (lane_run[lane] || rx_lclk[lane]) begin
          #(next_edge - $realtime);
          rx_lclk[lane] = ~rx_lclk[lane];
          next_edge += lane_period[lane] / 2.0;
        end
      end
    end

    // Partner drives one lane
    always @(posedge rx_lclk[lane]) begin
      lane_out_t word;
      word = link.lane_edge(lane, $realtime);
      rx_data[lane] <= word.data;
      rx_valid[lane] <= word.valid;
      rx_os[lane] <= word.os;
    end
  end

  // Partner receives the transmit lanes, behind the lane monitor
  tx_lane_monitor lane_mon;
  real core_reset_rise = -1000.0;
  always @(posedge rst_core_n) core_reset_rise = $realtime;

  function automatic string lane_state();
    if (!rst_tx_n) return "transmit reset";
    if (!rst_core_n || $realtime < core_reset_rise + 200.0) return "core reset";
    if (pm_l1_req && !pm_l1_ack) return "L1 entry";
    if (pm_l1_ack) return "L1 exit";
    if ($realtime < l1_exit_time + 300.0) return "after L1 exit";
    if ($realtime < tx_reset_end + 300.0) return "after transmit reset";
    if (!port_rx.exact() || port_rx.state() != LINK_ACTIVE) return "init";
    if (xbar.eg_queued() == 0 && link.queued() == 0) return "idle";
    return "traffic";
  endfunction

  always @(posedge tx_clk) begin
    lane_mon.judging = tx_judging;
    lane_mon.state = lane_state();
    lane_mon.pads_open = !rst_core_n || $realtime < core_reset_rise + 200.0;
    lane_mon.step({tx_data[3], tx_data[2], tx_data[1], tx_data[0]}, tx_os, tx_elecidle, $realtime);
    link.lane_copy = lane_mon.copy_now;
    link.lane_pad = lane_mon.pad_now;
    link.idle_allowed = !rst_tx_n || $realtime < tx_reset_end + 60.0 * tx_period || pm_l1_req ||
                        pm_l1_ack || $realtime < l1_exit_time + 60.0 * tx_period;
    if (tx_judging && !rst_tx_n && $realtime > tx_reset_start + 4.0 * tx_period && tx_elecidle != 4'hF)
      fail("tx lanes not in electrical idle during transmit reset");
    link.tx_cycle({tx_data[3], tx_data[2], tx_data[1], tx_data[0]}, tx_os, tx_elecidle, $realtime);
  end

  // Crossbar at each core edge

  always @(posedge core_clk) begin
    xb_sense_t sense;
    xb_drive_t drive;
    sense.xb_port_ready = xb_port_ready;
    sense.ig_valid = ig_valid;
    sense.ig_data = ig_data;
    sense.ig_first = ig_first;
    sense.ig_last = ig_last;
    sense.ig_dest = ig_dest;
    sense.ig_vc = ig_vc;
    sense.eg_gnt = eg_gnt;
    sense.pm_l1_req = pm_l1_req;
    if (judging) begin
      if (pm_l1_ack && pm_l1_req && tx_elecidle != 4'hF) fail("pm_l1_ack high while the tx lanes are not idle");
      if (pm_l1_ack && !pm_l1_req && $realtime > l1_exit_time + 200.0)
        fail("pm_l1_ack high without pm_l1_req");
      if (!rst_core_n && xb_port_ready && core_low_cycles > 6)
        fail("xb_port_ready high 6 cycles into a core reset");
    end
    drive = xbar.step(sense, judging, $realtime);
    ig_ready <= drive.ig_ready;
    ig_credit <= drive.ig_credit;
    eg_req <= drive.eg_req;
    eg_req_vc <= drive.eg_req_vc;
    eg_valid <= drive.eg_valid;
    eg_data <= drive.eg_data;
    eg_first <= drive.eg_first;
    eg_last <= drive.eg_last;
    eg_abort <= drive.eg_abort;
  end

  int core_low_cycles;
  always @(posedge core_clk) core_low_cycles <= rst_core_n ? 0 : core_low_cycles + 1;

  // Start the quiet time at the edge that raised xb_port_ready
  bit ready_low_seen;
  always @(posedge core_clk) begin
    if (!xb_port_ready) begin
      ready_low_seen <= 1;
    end else if (ready_low_seen) begin
      ready_low_seen <= 0;
      link.port_quiet($realtime - core_period, slowest_lane());
    end
    if (judging && ig_valid && $realtime >= link.port_quiet_start && $realtime < link.port_quiet_end)
      fail("ig_valid during the quiet time after a core reset");
    if (judging) judge_grants();
  end

  // Time the first grant after each core reset
  int activations_judged;
  int activations_skipped;

  function automatic void judge_grants();
    real t;
    real start;
    real first;
    // The first grant after ACTIVE comes by cycle a+11 when a request is held from a+9
    while (link.activations.size() > 0 && link.activations[0] + link.settle_guard + 20.0 <= $realtime) begin
      start = link.activations.pop_front() + state_max();
      if (xbar.step_time[0] > start - state_max())
        fail($sformatf("crossbar steps from %0.3f ns on are no longer kept to time the first grant", start - state_max()));
      first = xbar.first_grant_after(start - state_max());
      if (first >= 0.0 && first <= start + 12.0 * core_period + 0.1) begin
        activations_judged++;
        continue;
      end
      if (!port_rx.always_active(start - state_max(), start - state_max() + 20.0) ||
          !xbar.requests_held(start + 9.0 * core_period, start + 11.0 * core_period) ||
          $realtime - l1_exit_time < 400.0 || pm_l1_req) begin
        activations_skipped++;
        continue;
      end
      activations_judged++;
      if (first < 0.0 || first > start + 12.0 * core_period + 0.1)
        fail($sformatf("first grant after the link state became ACTIVE (by %0.3f ns) came %s", start,
                       first < 0.0 ? "not at all" : $sformatf("at %0.3f ns, after cycle a+11", first - core_period)));
    end
  endfunction

  function automatic real quiet_ns();
    return quiet_cycles * core_period;
  endfunction

  // Sequencing tasks

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  function automatic real slowest_lane();
    real p;
    p = lane_period[0];
    for (int lane = 1; lane < 4; lane++) if (lane_period[lane] > p) p = lane_period[lane];
    return p;
  endfunction

  function automatic real slowest_period();
    real p;
    p = core_period;
    if (tx_period > p) p = tx_period;
    for (int lane = 0; lane < 4; lane++) if (lane_period[lane] > p) p = lane_period[lane];
    return p;
  endfunction

  // Receive latency window follows the lane periods in use
  // Three lane cycles capture, re-pack and write the last word. The crossing
  // and the head load take 3 or 4 core cycles with the phase, and the pipeline 10.
  function automatic void set_lane_periods();
    lane_period_min = lane_period[0];
    lane_period_max = lane_period[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_period[lane] < lane_period_min) lane_period_min = lane_period[lane];
      if (lane_period[lane] > lane_period_max) lane_period_max = lane_period[lane];
    end
    xbar.latency_lo = 3.0 * lane_period_min + 13.0 * core_period - 0.02;
    xbar.latency_hi = 3.0 * lane_period_max + 14.0 * core_period + 0.02;
  endfunction

  // Lane period from an offset in ppm against 1.0 GHz
  function automatic real ppm_period(real ppm);
    return 1.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic start_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = 0.05 + real'($urandom_range(900)) / 1000.0;
      if (lane_lag >= 0.0) lane_phase[lane] = (lane == lag_lane) ? 0.05 + lane_lag : 0.05;
      lane_run[lane] = 1;
    end
  endtask

  task automatic wait_link_up(real limit);
    real start;
    start = $realtime;
    if (xbar.eg_queued() == 0) xbar.queue_flits(2, 4'hF);
    limit += quiet_ns();
    while (!(link.active() && port_rx.exact() && port_rx.state() == LINK_ACTIVE && xb_port_ready)) begin
      cycles(8);
      if ($realtime - start > limit) fail($sformatf("link not up after %0.0f ns", limit));
    end
    cycles(40);
    say("link up");
  endtask

  // Everything sent has arrived, been acknowledged and returned its credit
  function automatic bit quiet();
    if (link.queued() > 0 || link.unacked() > 0 || xbar.eg_queued() > 0 || grant_q.size() > 0) return 0;
    if (link.port_next != link.rx.expected) return 0;
    if (link.pending_free.size() > 0) return 0;
    for (int v = 0; v < 4; v++) if (link.outstanding(v) != 0) return 0;
    for (int v = 0; v < 4; v++) if (xbar.occupancy[v] != 0 || xbar.pending_return[v] != 0) return 0;
    if (xbar.in_flit) return 0;
    if (undelivered(0) > 0) return 0;
    return 1;
  endfunction

  task automatic drain(real limit, string what);
    real start;
    start = $realtime;
    while (!quiet()) begin
      cycles(16);
      if ($realtime - start > limit) begin
        say($sformatf("partner queued %0d unacked %0d; crossbar queued %0d grants %0d; port next %0d partner expects %0d",
                      link.queued(), link.unacked(), xbar.eg_queued(), grant_q.size(), link.port_next,
                      link.rx.expected));
        for (int v = 0; v < 4; v++)
          say($sformatf("vc %0d: partner outstanding %0d, crossbar occupancy %0d credit %0d", v,
                        link.outstanding(v), xbar.occupancy[v], xbar.credit[v]));
        void'(undelivered(1));
        fail($sformatf("traffic did not drain after %0.0f ns (%s)", limit, what));
      end
    end
    cycles(60);
    prune_open();
    say($sformatf("drained: %s", what));
  endtask

  // Route table for a set of destinations, through configuration writes
  bit [11:0] routed_ids [$];

  task automatic configure_routes(int count);
    bit [11:0] id;
    bit [31:0] entry;
    routed_ids.delete();
    while (routed_ids.size() < count) begin
      id = (routed_ids.size() > 0 && $urandom_range(3) == 0) ?
           {routed_ids[$urandom_range(routed_ids.size() - 1)][11:4], 4'($urandom)} : 12'($urandom);
      if (id == port_id || id inside {routed_ids}) continue;
      routed_ids.push_back(id);
      entry = {27'($urandom), 4'($urandom), 1'b1};
      link.queue_config(16'(id), entry, $urandom_range(3));
    end
  endtask

  task automatic queue_partner(int count, bit [3:0] vc_mask);
    int vc;
    bit [3:0] mclass;
    for (int n = 0; n < count; n++) begin
      do vc = $urandom_range(3); while (!vc_mask[vc]);
      mclass = 4'($urandom);
      if (link.fixed_vc >= 0) mclass = {mclass[3:2], 2'(link.fixed_vc)};
      link.queue_payload(routed_ids[$urandom_range(routed_ids.size() - 1)], mclass, vc);
    end
  endtask

  // Reset every domain at once for the given time
  task automatic power_on(real hold, bit stream = 1);
    rst_core_n = 0;
    rst_tx_n = 0;
    rst_rx_n = 0;
    start_lanes();
    link.stream_on = stream;

    // Hold scan_en at 0 throughout, as the chip does in function
    wait_ns(hold * 0.5);
    judging = 1;
    tx_judging = 1;
    link.mon_on = 1;
    link.need_skp = 1;
    wait_ns(hold * 0.5);
    fork
      begin
        #($urandom_range(3000) / 1000.0);
        rst_core_n = 1;
        link.port_reset($realtime);
      end
      begin
        #($urandom_range(3000) / 1000.0);
        rst_tx_n = 1;
        tx_reset_end = $realtime;
      end
      begin
        #($urandom_range(3000) / 1000.0);
        rst_rx_n = 4'hF;
      end
    join
    link.settle($realtime + 40.0);
    grant_checks = 1;
  endtask

  task automatic bring_up(int routes);
    power_on(40.0);
    wait_link_up(3000.0);
    configure_routes(routes);
    drain(3000.0, "route table written");
  endtask

  // One domain's reset alone, for a given time
  task automatic pulse_reset(string which, real hold);
    real t;
    t = $realtime;
    case (which)
      "core": begin
        rst_core_n = 0;
        port_core_reset(t);
        link.port_reset(t);
        link.cut_ok_until = t + hold + 40.0;
        wait_ns(hold);
        rst_core_n = 1;
        link.settle($realtime + 60.0);
        grant_checks = 1;
      end
      "tx": begin
        rst_tx_n = 0;
        tx_reset_start = t;
        link.cut_ok_until = t + hold + 20.0;
        link.tx_gap_until = t + hold + 400.0;
        wait_ns(hold);
        rst_tx_n = 1;
        tx_reset_end = $realtime;
      end
      default: begin
        int lane;
        lane = which.atoi();
        rst_rx_n[lane] = 0;
        link.disturb(t);
        wait_ns(hold);
        rst_rx_n[lane] = 1;
        link.realign_at_pins(lane, $realtime);
      end
    endcase
  endtask

  task automatic finish_pass();
    drain(6000.0, "end of test");
    quiet_partner();
    spend_all_credits("end of test");
    if (undelivered(1) > 0) fail("flits acknowledged by the port never reached the crossbar");
    say("lone requests with every grant condition met");
    for (int n = 0; n < 6; n++) begin
      wait_ns(200.0 + real'($urandom_range(20)));
      xbar.queue_flits(1, 4'hF);
      drain(3000.0, "lone request");
    end
    if (xbar.grant_latency_checked == 0) fail("no request was timed against the grant bound");
    say($sformatf("partner sent %0d flits (%0d payload, %0d corrected, %0d bad, %0d replays, %0d Naks, %0d SKP sets)",
                  link.sent_flits, link.sent_payloads, link.corrections_sent, link.bad_sent,
                  link.partner_replays, link.partner_naks, link.skp_sets));
    say($sformatf("%0d held flits judged for their output VC order", xbar.order_checked));
    say($sformatf("%0d port headers checked against the receive reference, %0d for freed counts",
                  link.headers_checked, link.freed_checked));
    say($sformatf("receive latency %0.2f to %0.2f ns over %0d flits (window %0.2f to %0.2f ns)", xbar.latency_min,
                  xbar.latency_max, xbar.latency_checked, xbar.latency_lo, xbar.latency_hi));
    report_latency();
    say($sformatf("%0d lone requests granted %0d to %0d cycles after eg_req rose; %0d grants held against the link state; %0d first grants after ACTIVE timed (%0d without a held request)",
                  xbar.grant_latency_checked, xbar.grant_latency_low, xbar.grant_latency_high, grants_judged,
                  activations_judged, activations_skipped));
    if (link.realign_count > 0)
      say($sformatf("%0d lane resets realigned from a marker %0.2f to %0.2f ns after the release", link.realign_count,
                    link.realign_margin_min, link.realign_margin_max));
    say($sformatf("port sent %0d flits (%0d new, %0d replays, %0d by timer, %0d Naks seen); crossbar %0d grants, %0d aborts (%0d followed at once), %0d cancels, %0d ig flits",
                  link.port_flits, link.port_payloads, link.port_replays, link.timer_replays_seen,
                  link.port_naks_seen, xbar.grants, xbar.aborts, xbar.tight_after_abort, xbar.cancels, xbar.ig_flits));
    say(lane_mon.summary());
    report_phases();
    if (lane_mon.violations > 0) fail($sformatf("tx lane rules broken %0d times, first: %s", lane_mon.violations, lane_mon.first_violation));
    $display("BENCH PASS");
    $finish;
  endtask

  // Port latencies in core cycles, from what the pins show
  // The link control decides at stage 7, three cycles before ig_valid at stage 10.
  task automatic report_latency();
    if (xbar.latency_checked > 0)
      say($sformatf("last word on rxN_data to ig_valid %0.1f to %0.1f core cycles, so to the link control %0.1f to %0.1f",
                    xbar.latency_min / core_period, xbar.latency_max / core_period,
                    xbar.latency_min / core_period - 3.0, xbar.latency_max / core_period - 3.0));
    if (link.tx_latency_count > 0)
      say($sformatf("eg_gnt to first word on txN_data %0.2f to %0.2f ns (%0.1f to %0.1f core cycles) over %0d flits, %0.2f to %0.2f ns from the first beat on eg_*; %0d flits held by electrical idle",
                    link.tx_latency_min, link.tx_latency_max, link.tx_latency_min / core_period,
                    link.tx_latency_max / core_period, link.tx_latency_count, link.tx_own_min, link.tx_own_max,
                    link.tx_latency_held));
    if (link.timer_margin_count > 0)
      say($sformatf("%0d timer replays reached txN_data %0.2f to %0.2f ns after the earliest time the timer allows",
                    link.timer_margin_count, link.timer_margin_min, link.timer_margin_max));
    if (link.quiet_flits > 0) say($sformatf("%0d port flits checked inside quiet times", link.quiet_flits));
  endtask

  task automatic report_throughput();
    real rx_figure;
    real tx_figure;
    rx_figure = link.rx_figure();
    tx_figure = link.tx_figure();
    say($sformatf("receive %0d flits at %0.3f lane cycles each, transmit %0d flits at %0.3f tx cycles each (%0d SKP words in %0d flits)",
                  link.rx_measured, rx_figure, link.tx_measured, tx_figure, link.tx_skp_last - link.tx_skp_first,
                  link.tx_flits_last - link.tx_flits_first));
    if (link.rx_measured < 200 || link.tx_measured < 200)
      fail($sformatf("too few flits measured for the throughput figure (port sent %0d, crossbar granted %0d)",
                     link.port_payloads, xbar.grants));
    $display("FIGURE cycles_per_flit %0.3f", rx_figure > tx_figure ? rx_figure : tx_figure);
  endtask

  task automatic start_measure();
    link.rx_measure = 1;
    link.tx_measure = 1;
    link.rx_mark_first = -1;
    link.tx_mark_first = -1;
    link.rx_measured = 0;
    link.tx_measured = 0;
  endtask

  task automatic stop_measure();
    link.rx_measure = 0;
    link.tx_measure = 0;
  endtask

  // Tests

  task automatic test_workload(int count, bit [3:0] rx_vcs, bit [3:0] tx_vcs);
    bring_up(24);
    say($sformatf("sustained traffic: %0d flits each way", count));
    queue_partner(count, rx_vcs);
    xbar.queue_flits(count, tx_vcs);
    start_measure();
    drain(20000.0, "sustained traffic");
    stop_measure();
    report_throughput();
  endtask

  task automatic test_fec();
    int fields [$];
    bring_up(16);
    link.rx_permille_bad = 15;
    xbar.queue_flits(300, 4'hF);
    say("correctable errors in every header field and the body");
    for (int field = 0; field < FIELD_COUNT; field++) fields.push_back(field);
    foreach (fields[i]) begin
      error_plan_t plan;
      plan.kind = ERR_FIX;
      plan.field = fields[i];
      plan.numbered_only = 1;
      link.planned.push_back(plan);
      plan.numbered_only = 0;
      link.planned.push_back(plan);
    end
    queue_partner(80, 4'hF);
    drain(8000.0, "correctable errors");

    // Correct each byte position once, so every column of every beat is patched on ig_data
    for (int pass = 0; pass < 2; pass++) begin
      say($sformatf("a correctable error at each byte 0 to 249 of forwarded flits, crossbar ready %0d per mille",
                    pass == 0 ? 1000 : 600));
      xbar.ready_permille = pass == 0 ? 1000 : 600;
      for (int j = 0; j < 250; j++) begin
        error_plan_t plan;
        plan.kind = ERR_FIX;
        plan.field = FIELD_COUNT + j;
        plan.numbered_only = 1;
        link.planned.push_back(plan);
      end
      queue_partner(250, 4'hF);
      drain(8000.0, "a correction at every byte");
    end
    xbar.ready_permille = 1000;
    say("uncorrectable errors in every header field and the body");
    foreach (fields[i]) begin
      error_plan_t plan;
      plan.kind = ERR_UNFIXABLE;
      plan.field = fields[i];
      plan.numbered_only = i % 2;
      link.planned.push_back(plan);
    end
    queue_partner(60, 4'hF);
    drain(8000.0, "uncorrectable errors");
    say("CRC failures in every header field and the body");
    foreach (fields[i]) begin
      error_plan_t plan;
      plan.kind = ERR_CRC;
      plan.field = fields[i];
      plan.numbered_only = i % 2;
      link.planned.push_back(plan);
    end
    queue_partner(60, 4'hF);
    drain(8000.0, "CRC failures");
    say("ordered-set words that end no set, each lane and each bit of symbol 4 in turn");
    // Start each with every credit back, so payloads are lost, and resend them soon
    link.timeout_ns = 300.0;
    for (int n = 0; n < 32; n++) begin
      drain(4000.0, "before an ordered-set word that ends no set");
      queue_partner(40, 4'hF);
      link.foreign_bit = n / 4;
      link.foreign_lane = n % 4;
      while (link.foreign_lane >= 0) cycles(4);
      while (link.losing) cycles(4);
    end
    drain(12000.0, "ordered-set words that end no set");
    link.timeout_ns = 1500.0;
    say($sformatf("%0d sets with a word that ends none, %0d partner flits lost with them", link.foreign_sets,
                  link.lost_flits));
    say("random correctable errors, sets ending in either half of a word");
    link.permille_fix = 150;
    link.odd_sets_ok = 1;
    link.skp_vary = 1;
    queue_partner(120, 4'hF);
    xbar.queue_flits(120, 4'hF);
  endtask

  task automatic test_replay();
    int replays;
    int naks;
    real start;
    bring_up(16);
    say("flits dropped, corrupted and lost in both directions");
    link.permille_unfixable = 20;
    link.permille_crc = 20;
    link.permille_drop = 15;
    link.rx_permille_bad = 20;
    link.rx_permille_lost = 10;
    link.free_delay_max = 60.0;
    xbar.ready_permille = 700;
    queue_partner(400, 4'hF);
    xbar.queue_flits(400, 4'hF);
    drain(20000.0, "errors in both directions");
    link.permille_unfixable = 0;
    link.permille_crc = 0;
    link.permille_drop = 0;
    link.rx_permille_bad = 0;
    link.rx_permille_lost = 0;
    say("partner and crossbar slow to free their buffers");
    link.free_delay_min = 300.0;
    link.free_delay_max = 500.0;
    xbar.drain_min = 100.0;
    xbar.drain_max = 300.0;
    queue_partner(120, 4'h3);
    xbar.queue_flits(120, 4'h6);
    drain(20000.0, "credit-limited traffic");
    link.free_delay_min = 2.0;
    link.free_delay_max = 10.0;
    xbar.drain_min = 4.0;
    xbar.drain_max = 20.0;
    say("replay timer at 300 cycles");
    link.queue_config(CFG_REPLAY_TIMEOUT, 300, 0);
    drain(3000.0, "timeout written");
    replays = link.port_replays;
    for (int n = 0; n < 3; n++) begin
      xbar.queue_flits(6, 4'hF);
      while (grant_q.size() == 0) cycles(1);
      link.rx_drop_numbered = 6;
      drain(4000.0, "tail lost, replayed by the timer");
    end
    if (link.port_replays - replays < 3 || link.timer_replays_seen == 0)
      fail($sformatf("%0d replays after lost tails, %0d by the timer", link.port_replays - replays,
                     link.timer_replays_seen));
    say("partner headers lost until the port's timer replay is under way, then an Ack ahead of it");
    replays = link.timer_replays_seen;
    xbar.queue_flits(24, 4'hF);
    while (grant_q.size() == 0) cycles(1);
    link.permille_crc = 1000;
    wait_ns(350.0);
    link.permille_crc = 0;
    drain(4000.0, "Ack during a timer replay");
    if (link.timer_replays_seen == replays) fail("no timer replay while the partner's headers were lost");
    say("replay timer stopped");
    link.queue_config(CFG_REPLAY_TIMEOUT, 0, 1);
    drain(3000.0, "timeout cleared");
    xbar.queue_flits(3, 4'hF);
    while (grant_q.size() == 0) cycles(1);
    link.rx_drop_numbered = 3;
    wait_ns(2500.0);
    if (link.rx.expected == link.port_next) fail("lost flits came back although the timer is stopped");

    // Spoil port flits until the partner has sent a Nak
    naks = link.partner_naks;
    start = $realtime;
    link.rx_permille_bad = 1000;
    while (link.partner_naks == naks) begin
      cycles(1);
      if ($realtime - start > 1000.0) fail("partner sent no Nak with every port flit spoilt for 1000 ns");
    end
    link.rx_permille_bad = 0;
    say($sformatf("partner Nak %0.1f ns into the spoilt flits", $realtime - start));
    drain(3000.0, "Nak after the timer stopped");
    link.queue_config(CFG_REPLAY_TIMEOUT, 1024, 2);
    say("sequence numbers wrap past 1023");
    while (link.partner_wraps == 0 || link.port_wraps == 0) begin
      if (link.queued() < 20) queue_partner(40, 4'hF);
      if (xbar.eg_queued() < 20) xbar.queue_flits(40, 4'hF);
      cycles(64);
    end
    queue_partner(80, 4'hF);
    xbar.queue_flits(80, 4'hF);
  endtask

  task automatic test_config();
    bit [11:0] x;
    bit [11:0] y;
    power_on(40.0);
    wait_link_up(3000.0);
    x = port_id ^ 12'h5A5;
    routed_ids.delete();
    routed_ids.push_back(x);
    say("a flit to an unwritten entry right after reset");
    link.queue_payload(x, 4'd1, 1);
    say("write entry X, then a flit to X, then a flit to another entry of the same word");
    y = {x[11:4], x[3:0] ^ 4'h3};
    link.queue_config(16'(x), 32'h0000_0013, 1);
    link.queue_payload(x, 4'd2, 1);
    link.queue_payload(y, 4'd3, 1);
    link.queue_config(16'(y), 32'h0000_0007, 1);
    link.queue_payload(y, 4'd3, 1);
    link.queue_payload(x, 4'd0, 1);
    say("rewrite entry X as invalid, then a flit to X");
    link.queue_config(16'(x), 32'h0000_0010, 1);
    link.queue_payload(x, 4'd1, 1);
    link.queue_config(16'(x), 32'h0000_001F, 1);
    link.queue_payload(x, 4'd1, 1);
    say("VC_REMAP racing the next flit");
    link.queue_config(CFG_VC_REMAP, 32'h1B1B_1B1B, 2);
    for (int c = 0; c < 4; c++) link.queue_payload(x, 4'(c), 2);
    link.queue_config(CFG_VC_REMAP, 32'hE4E4_E4E4, 2);
    link.queue_payload(y, 4'd5, 2);
    say("writes to unused addresses");
    link.queue_config(16'h1002, 32'hFFFF_FFFF, 3);
    link.queue_config(16'h2000, 32'hFFFF_FFFF, 3);
    link.queue_config(16'hFFFF, 32'hFFFF_FFFF, 3);
    link.queue_payload(x, 4'd6, 3);
    drain(4000.0, "configuration races");
    configure_routes(20);
    drain(4000.0, "route table written");
    say("configuration writes mixed into traffic on every VC");
    for (int n = 0; n < 40; n++) begin
      bit [11:0] id;
      id = routed_ids[$urandom_range(routed_ids.size() - 1)];
      link.queue_config(16'(id), {27'($urandom), 4'($urandom), 1'($urandom_range(3) != 0)}, n % 4);
      link.queue_payload(id, 4'($urandom), n % 4);
      link.queue_payload({id[11:4], 4'($urandom)}, 4'($urandom), n % 4);
    end
    queue_partner(80, 4'hF);
    xbar.queue_flits(100, 4'hF);
    drain(8000.0, "configuration in traffic");
    say("configuration write and lookup of one entry in consecutive flits, both orders");
    for (int n = 0; n < 48; n++) begin
      bit [11:0] id;
      bit [11:0] other;
      id = routed_ids[$urandom_range(routed_ids.size() - 1)];
      other = {id[11:4], id[3:0] ^ 4'(1 + $urandom_range(14))};
      case (n % 3)
        0: begin
          link.queue_config(16'(id), {27'($urandom), 4'($urandom), 1'($urandom_range(3) != 0)}, 0);
          link.queue_payload(id, 4'($urandom), 0);
        end
        1: begin
          link.queue_payload(id, 4'($urandom), 0);
          link.queue_config(16'(id), {27'($urandom), 4'($urandom), 1'($urandom_range(3) != 0)}, 0);
        end
        default: begin
          link.queue_config(16'(id), {27'($urandom), 4'($urandom), 1'b1}, 0);
          link.queue_config(16'(other), {27'($urandom), 4'($urandom), 1'b1}, 0);
          link.queue_payload(id, 4'($urandom), 0);
          link.queue_payload(other, 4'($urandom), 0);
        end
      endcase
      while (link.queued() > 0) cycles(4);
    end
    drain(8000.0, "write and lookup in consecutive flits");
    say($sformatf("%0d pairs of consecutive flits on one route-table word", link.adjacent_pairs));
    if (link.adjacent_pairs < 40) fail("too few consecutive flits met on one route-table word");
    // Give the crossbar 128 flits of space per VC from this reset on
    // The port's 8-bit credit counters then reach bit 7, which the 6 credits
    // of the other phases never do (port interface, Crossbar credits).
    say("core reset with 128 crossbar credits per VC, then a flit to an entry written before it");
    xbar.capacity = 128;
    pulse_reset("core", 30.0);
    link.queue_payload(x, 4'd1, 1);
    wait_link_up(4000.0);
    drain(4000.0, "flit after reset");
    stale_ack_reset();
    configure_routes(8);
    queue_partner(40, 4'hF);
    xbar.queue_flits(40, 4'hF);
  endtask

  // Core reset while the partner's last Ack is small, then the port's first flit lost
  // The Ack that the port last took is still in its link state when the link
  // comes up again, and the port's first grants reach it before any partner
  // header of the new link state. An Ack is applied only from a good header
  // (specification, Sequence numbers, Ack and Nak), so the partner's Nak must
  // bring seq 0 back, however close the old Ack lies to the new numbers.
  task automatic stale_ack_reset();
    say($sformatf("core reset with the partner's last Ack at %0d, then the port's first flit lost", link.port_next));
    if (link.port_next == 0 || link.port_next > 8)
      fail($sformatf("partner's Ack %0d is no small old Ack", link.port_next));
    pulse_reset("core", 30.0);
    xbar.queue_flits(8, 4'hF);
    link.rx_drop_numbered = 1;
    wait_link_up(4000.0);
    drain(6000.0, "first flit after the reset lost and replayed");
    if (link.rx_drop_numbered != 0) fail("partner lost no port flit after the reset");
  endtask

  // Keep traffic flowing in both directions
  task automatic keep_busy(int count);
    if (link.queued() < count / 2) queue_partner(count, 4'hF);
    if (xbar.eg_queued() < count / 2) xbar.queue_flits(count, 4'hF);
  endtask

  task automatic test_resets();
    string names [6] = '{"0", "1", "2", "3", "tx", "core"};
    bring_up(16);
    foreach (names[i]) begin
      keep_busy(60);
      wait_ns(300.0);
      say($sformatf("reset %s alone in mid-traffic", names[i]));
      pulse_reset(names[i], 25.0 + $urandom_range(20));
      if (names[i] == "core") begin
        wait_link_up(4000.0);
        configure_routes(16);
      end
      keep_busy(60);
      wait_ns(600.0);
      drain(8000.0, $sformatf("after reset %s", names[i]));
    end
    for (int delay = 14; delay <= 38; delay++) reset_after_nak(delay);
    say("resets aimed at the phases of the transmit lanes");
    directed_resets(25.0, 20);
    keep_busy(60);
  endtask

  // Request L1 before ACTIVE
  // An init flit under way, a full transmit FIFO and the handshake with the
  // transmit lanes take about 60 ns, so 150 ns is allowed.
  task automatic l1_in_quiet_time();
    real start;
    wait_ns(100.0);
    pm_l1_req = 1;
    start = $realtime;
    wait_for_ack(1, 150.0);
    if (tx_elecidle != 4'hF) fail("pm_l1_ack before the tx lanes went idle");
    trace($sformatf("pm_l1_ack %0.1f ns after pm_l1_req in the quiet time", $realtime - start));
    if ($realtime - start > l1_quiet_ack_max) l1_quiet_ack_max = $realtime - start;
    wait_ns(100.0);
    pm_l1_req = 0;
    l1_exit_time = $realtime;
    wait_for_ack(0, 500.0);
    if ($realtime > link.port_quiet_end) fail("bench left L1 after the quiet time ended");
  endtask

  real l1_quiet_ack_max;

  // Core reset while the replay that a Nak asked for is pending or running
  task automatic reset_after_nak(int delay);
    int naks;
    real start;
    say($sformatf("core reset %0d cycles after a Nak reaches the port", delay));
    keep_busy(40);
    start = $realtime;
    while (grant_q.size() == 0) begin
      cycles(1);
      if ($realtime - start > 2000.0) fail("no grant 2 us into traffic");
    end

    // Spoil port flits until the partner has sent a Nak
    // The lanes may send a SKP run in these cycles, so one fixed window can
    // miss every flit.
    naks = link.partner_naks;
    link.rx_permille_bad = 1000;
    wait_ns(10.0);
    while (link.partner_naks == naks) begin
      cycles(1);
      if ($realtime - start > 4000.0) fail("partner sent no Nak with every port flit spoilt");
    end
    link.rx_permille_bad = 0;
    while (link.triggers.size() == 0) begin
      cycles(1);
      if ($realtime - start > 6000.0) fail("the partner's Nak never reached the port");
    end
    cycles(delay);
    pulse_reset("core", 30.0);
    l1_in_quiet_time();
    wait_link_up(4000.0);
    configure_routes(12);
    drain(8000.0, "after the reset behind a Nak");
  endtask

  task automatic test_reset_min();
    real low;
    low = 16.0 * slowest_period() + 0.01;
    say($sformatf("every reset at its minimum length %0.2f ns from power-on", low));
    power_on(low);
    wait_link_up(3000.0);
    configure_routes(12);
    drain(3000.0, "route table written");
    for (int offset = 0; offset < 4; offset++) begin
      string names [3];
      names = '{"core", "tx", $sformatf("%0d", offset)};
      foreach (names[i]) begin
        keep_busy(40);
        wait_ns(150.0);
        align_reset(names[i], offset);
        say($sformatf("reset %s at minimum length, %0d cycles into a transfer", names[i], offset));
        pulse_reset(names[i], low);
        if (names[i] == "core") begin
          wait_link_up(4000.0);
          configure_routes(12);
        end
        drain(8000.0, $sformatf("after reset %s", names[i]));
      end
    end
    say("every reset together at minimum length in mid-traffic");
    keep_busy(40);
    wait_ns(200.0);
    port_core_reset($realtime);
    link.port_reset($realtime);
    link.cut_ok_until = $realtime + low + 40.0;
    link.tx_gap_until = $realtime + low + 400.0;
    rst_core_n = 0;
    rst_tx_n = 0;
    tx_reset_start = $realtime;
    rst_rx_n = 0;
    wait_ns(low);
    rst_core_n = 1;
    rst_tx_n = 1;
    rst_rx_n = 4'hF;
    tx_reset_end = $realtime;
    link.settle($realtime + 60.0);
    grant_checks = 1;
    wait_link_up(4000.0);
    configure_routes(12);
    say("resets at minimum length aimed at the phases of the transmit lanes");
    directed_resets(low, 0);
    keep_busy(40);
  endtask

  // Stop every error and fault the partner injects
  task automatic quiet_partner();
    link.permille_fix = 0;
    link.permille_unfixable = 0;
    link.permille_crc = 0;
    link.permille_drop = 0;
    link.rx_permille_bad = 0;
    link.rx_permille_lost = 0;
    link.odd_sets_ok = 0;
    link.fixed_vc = -1;
    xbar.abort_permille = 0;
    drain(6000.0, "faults off");
  endtask

  // Every flit sent is accepted once and every credit is back
  task automatic check_clean(string what);
    if (link.port_flits_undelivered() > 0)
      fail($sformatf("%0d port flits numbered since the handshake never reached the partner (%s)",
                     link.port_flits_undelivered(), what));
    for (int v = 0; v < 4; v++) begin
      if (link.outstanding(v) != 0)
        fail($sformatf("partner still misses %0d credits of VC %0d (%s)", link.outstanding(v), v, what));
      if (xbar.credit[v] != xbar.capacity)
        fail($sformatf("port holds %0d of the crossbar's %0d credits of VC %0d (%s)", xbar.credit[v],
                       xbar.capacity, v, what));
    end
    say($sformatf("every flit accepted once and every credit back: %s", what));
  endtask

  // Phases of the transmit lanes that resets meet
  int phase_hits [string];
  int directed_hits [string];
  string directed_keys [$];
  real core_fall_time = -1000.0;
  real tx_fall_time = -1000.0;
  bit directed_off;

  function automatic void count_phases(string which, bit [3:0] phases);
    string key;
    for (int p = 0; p < 4; p++) begin
      if (!phases[p]) continue;
      key = {which, " reset, ", phase_name(4'(1 << p))};
      phase_hits[key] = phase_hits.exists(key) ? phase_hits[key] + 1 : 1;
      trace($sformatf("%s reset met the transmit lanes in phase %s", which, phase_name(4'(1 << p))));
    end
  endfunction

  function automatic int hits_of(string key);
    return phase_hits.exists(key) ? phase_hits[key] : 0;
  endfunction

  // A transmit reset stops the reader at the next edge, which is then three
  // words ahead of the word that the monitor has just seen.
  always @(negedge rst_tx_n) begin
    bit [3:0] phases;
    bit core_running;
    phases = lane_mon.phases_ahead(3);
    core_running = xb_port_ready;
    tx_fall_time = $realtime;
    #0.001;
    if (tx_judging && core_running) begin
      if (core_fall_time == tx_fall_time) count_phases("both", phases);
      else if (rst_core_n) count_phases("tx", phases);
    end
  end

  // A core reset reaches the reader two core cycles after xb_port_ready
  // falls and three tx_clk cycles later through the synchronizer and the
  // flush flag. The word that the reader then chooses is on the pins, and
  // seen by the monitor, at the sixth tx_clk edge after the core side's reset.
  always @(negedge rst_core_n) begin
    real arrival;
    core_fall_time = $realtime;
    if (judging && xb_port_ready && rst_tx_n) begin
      wait (!xb_port_ready);
      arrival = $realtime + 2.0 * core_period + 5.0 * tx_period;
      #(arrival - $realtime);
      @(posedge tx_clk);
      #0.001;
      if (rst_tx_n && tx_fall_time < core_fall_time) count_phases("core", lane_mon.word_phases);
    end
  end

  // Clock edges at the pins, for aiming core resets
  real core_edge_seen = -1000.0;
  real tx_edge_seen = -1000.0;
  always @(posedge core_clk) core_edge_seen = $realtime;
  always @(posedge tx_clk) tx_edge_seen = $realtime;

  // Word that a core reset falling now first reaches
  // The synchronizer takes rst_core_n at the next core_clk edge and the core
  // is reset four edges later. The reader sees the flush from the third
  // tx_clk edge after that, three words ahead of the monitor. The word is
  // counted from the start of the unit on the pins, as the count of phases
  // above judges it, and follows from both periods. An edge within 20 ps of
  // the one it is compared with gives -1, and the aim waits a word.
  function automatic int core_reset_reach();
    real first_edge;
    real core_reset_edge;
    real tx_edges;
    real fraction;
    first_edge = core_edge_seen + core_period;
    if ($realtime - core_edge_seen < 0.02 || first_edge - $realtime < 0.02) return -1;
    core_reset_edge = first_edge + 4.0 * core_period;
    tx_edges = (core_reset_edge - tx_edge_seen) / tx_period;
    fraction = tx_edges - $floor(tx_edges);
    if (fraction < 0.02 || fraction > 0.98) return -1;
    return lane_mon.beat + 5 + int'($floor(tx_edges));
  endfunction

  // Where to aim a reset, from what the pins have shown
  // A transmit reset stops the reader three words ahead of the monitor. A
  // core reset reaches it nine or ten words after rst_core_n falls, so it is
  // aimed at the unit before the phase (a lone flit after a run, which the
  // lanes copy, the last flit before the interval run, or the first pad). It
  // falls once the word that it reaches lies between the target and the
  // limit: word 14 for a copy, to stay short of the boundary, word 16 for
  // the boundary, the slot after the second flit, and word 15 otherwise.
  function automatic bit lanes_aim(string kind, bit [3:0] phase, int target, bit provoke);
    bit in_flit;
    bit in_unit;
    int reach;
    int limit;
    in_flit = !lane_mon.in_run && lane_mon.beat == target && !lane_mon.pad_started;
    in_unit = !lane_mon.in_run && lane_mon.beat >= 1;
    if (provoke || kind == "core") begin
      reach = core_reset_reach();
      limit = phase == PHASE_BOUNDARY ? 16 : phase == PHASE_COPY ? 14 : 15;
      if (reach < target || reach > limit || !in_unit) return 0;
    end
    if (provoke) return !lane_mon.pad_started && lane_mon.flits_since_run == 31;
    if (phase == PHASE_PAD && kind == "core")
      return lane_mon.pad_started && lane_mon.flits_since_run == 1 && rst_core_n && xb_port_ready;
    if (phase == PHASE_PAD) return lane_mon.pad_started && lane_mon.beat == target && rst_core_n && xb_port_ready;
    if (kind == "core") begin
      if (lane_mon.pad_started) return 0;
      if (phase == PHASE_FIRST) return lane_mon.flits_since_run == 31;
      if (phase == PHASE_COPY) return lane_mon.flits_since_run == 0 && lane_mon.unit_numbered();
      return lane_mon.flits_since_run == 0;
    end
    if (phase == PHASE_COPY) return in_flit && lane_mon.unit_copy;
    if (phase == PHASE_FIRST) return in_flit && lane_mon.flits_since_run == 0;
    return in_flit && lane_mon.flits_since_run <= 1;
  endfunction

  // A copy is aimed at lone payload flits, one queued every 200 cycles
  task automatic wait_aim(string kind, bit [3:0] phase, int target, bit provoke, int limit, output bit found);
    found = 0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (phase == PHASE_COPY && cycle % 200 == 0 && xbar.eg_queued() == 0) xbar.queue_flits(1, 4'hF);
      @(posedge tx_clk);
      #0.05;
      if (lanes_aim(kind, phase, target, provoke)) begin
        found = 1;
        return;
      end
    end
  endtask

  // Word at which to aim
  // For a transmit reset this is the word of the unit on the pins. For a core
  // reset it is the first word that the reset may reach, counted from the
  // start of the unit on the pins. The unit after a lone flit is its copy,
  // the interval run is one SKP word, and pads follow each other.
  function automatic int aim_target(string kind, bit [3:0] phase);
    if (kind == "core") begin
      case (phase)
        PHASE_COPY: return 9 + $urandom_range(4);
        PHASE_PAD: return 9;
        PHASE_FIRST: return 10 + $urandom_range(4);
        default: return 15 + $urandom_range(1);
      endcase
    end
    case (phase)
      PHASE_FIRST: return 1 + $urandom_range(3);
      PHASE_BOUNDARY: return 5 + $urandom_range(1);
      default: return 1 + $urandom_range(4);
    endcase
  endfunction

  // Transmit and core resets together
  task automatic pulse_both(real hold);
    real t;
    t = $realtime;
    port_core_reset(t);
    link.port_reset(t);
    link.cut_ok_until = t + hold + 40.0;
    link.tx_gap_until = t + hold + 400.0;
    tx_reset_start = t;
    rst_tx_n = 0;
    rst_core_n = 0;
    wait_ns(hold);
    rst_core_n = 1;
    rst_tx_n = 1;
    tx_reset_end = $realtime;
    link.settle($realtime + 60.0);
    grant_checks = 1;
  endtask

  // One reset aimed at a phase, then recovery and delivery checked
  // A pad follows only a flush, so for a pad a core reset of minimum length
  // first meets the first flit after the interval run, and the reset under
  // test then meets one of the pads behind it with the core out of reset.
  // A core reset can reach the second pad only when it falls as soon as
  // xb_port_ready is back, while the first pad is on the pins.
  task automatic aimed_reset(string kind, bit [3:0] phase, real hold);
    real low;
    bit found;
    bit core_touched;
    string what;
    low = 16.0 * slowest_period() + 0.01;
    what = $sformatf("%s reset aimed at phase %s", kind, phase_name(phase));
    core_touched = kind != "tx";

    // Set the traffic for the phase
    if (phase == PHASE_PAD || (kind == "core" && phase == PHASE_FIRST)) begin
      keep_busy(40);
      xbar.queue_flits(160, 4'hF);
      wait_ns(100.0);
    end else begin
      drain(8000.0, {"link idle before the ", what});
    end

    // Start the flush that sends pads
    if (phase == PHASE_PAD) begin
      wait_aim(kind, phase, 10 + $urandom_range(3), 1, 4000, found);
      if (found) begin
        pulse_reset("core", low);
        core_touched = 1;
        wait_aim(kind, phase, aim_target(kind, phase), 0, 60, found);
      end
    end else begin
      wait_aim(kind, phase, aim_target(kind, phase), 0, 4000, found);
    end

    // Reset at the aim, unless the bench is told to hold it back
    if (found) begin
      trace({"aimed ", what});
      if (kind == "core") trace($sformatf("core reset reaches word %0d from the start of the unit on the pins", core_reset_reach()));
      if (directed_off) wait_ns(hold);
      else if (kind == "tx") pulse_reset("tx", hold);
      else if (kind == "core") pulse_reset("core", hold);
      else pulse_both(hold);
    end else begin
      core_touched = core_touched && phase == PHASE_PAD;
      trace({"no aim found for the ", what});
    end

    // Recover and deliver everything
    if (core_touched) begin
      wait_link_up(4000.0);
      configure_routes(12);
    end
    keep_busy(40);
    drain(8000.0, {"after the ", what});
    check_clean(what);
  endtask

  // Every reset, alone and together, aimed at each phase of the transmit lanes
  task automatic directed_resets(real hold, int spread);
    string kinds [3] = '{"tx", "core", "both"};
    bit [3:0] phases [4] = '{PHASE_COPY, PHASE_PAD, PHASE_FIRST, PHASE_BOUNDARY};
    string key;
    int earlier;
    int attempts;
    directed_off = $test$plusargs("directed_reset_off");
    foreach (phases[p]) begin
      foreach (kinds[k]) begin
        key = {kinds[k], " reset, ", phase_name(phases[p])};
        if (!directed_hits.exists(key)) begin
          directed_hits[key] = 0;
          directed_keys.push_back(key);
        end
        attempts = 0;
        while (attempts < 12) begin
          attempts++;
          earlier = hits_of(key);
          aimed_reset(kinds[k], phases[p], hold + real'($urandom_range(spread)));
          if (hits_of(key) > earlier) begin
            directed_hits[key]++;
            break;
          end
        end
        say($sformatf("%s: %0s after %0d attempts", key, directed_hits[key] > 0 ? "met" : "never met", attempts));
        if (directed_hits[key] == 0) report_phases();
      end
    end
  endtask

  // Hits of every phase, and a miss of any directed one fails the run
  task automatic report_phases();
    foreach (phase_hits[key]) say($sformatf("phase hits: %0s %0d", key, phase_hits[key]));
    foreach (directed_hits[key]) say($sformatf("directed hits: %0s %0d", key, directed_hits[key]));
    foreach (directed_keys[i])
      if (directed_hits[directed_keys[i]] == 0)
        fail($sformatf("directed phase never met: %s", directed_keys[i]));
  endtask

  // Core reset with flits that the partner sent before it still in the channel
  // The channel is made deep enough that these flits outlast a reset of minimum
  // length, which a quiet time shorter than the round trip would let through.
  task automatic test_reset_in_flight();
    int delays [3] = '{0, 5, 11};
    real low;
    real start;
    int in_flight;
    low = 16.0 * slowest_period() + 0.01;
    configure_routes(16);
    drain(3000.0, "route table written");
    link.channel_groups = 120;
    keep_busy(40);
    drain(8000.0, "deep channel");
    foreach (delays[i]) begin
      say($sformatf("core reset, then another %0d ns after the partner accepts the port's first flit", delays[i]));
      xbar.queue_flits(24, 4'hF);
      pulse_reset("core", low);
      start = $realtime;
      while (link.first_accept_time < start) begin
        cycles(1);
        if ($realtime - start > 4000.0 + quiet_ns()) fail("partner accepted no port flit after the core reset");
      end
      wait_ns(delays[i]);
      in_flight = link.init_done_in_flight();
      say($sformatf("core reset with %0d init flits with init_done 1 in the channel", in_flight));
      if (in_flight == 0) fail("bench channel holds no init flit with init_done 1 at the reset");
      pulse_reset("core", low);
      wait_link_up(4000.0);
      configure_routes(12);
      keep_busy(60);
      drain(8000.0, "after the reset behind the handshake");
      check_clean("init flits in flight");
    end
    for (int round = 0; round < 2; round++) begin
      queue_partner(80, 4'hF);
      xbar.queue_flits(40, 4'hF);
      start = $realtime;
      while (link.payload_in_flight() < 4) begin
        cycles(1);
        if ($realtime - start > 2000.0) fail("bench channel holds no payload flit");
      end
      in_flight = link.payload_in_flight();
      say($sformatf("core reset with %0d payload flits in the channel", in_flight));
      pulse_reset("core", round == 0 ? low : 40.0);
      wait_link_up(4000.0);
      configure_routes(12);
      keep_busy(60);
      drain(8000.0, "after the reset with payload in flight");
      check_clean("payload flits in flight");
    end
    link.channel_groups = 24;
    keep_busy(40);
  endtask

  // Start a reset a given number of destination cycles after a word crosses
  task automatic align_reset(string which, int offset);
    case (which)
      "core": begin
        @(posedge rx_lclk[0]);
        repeat (offset) @(posedge core_clk);
      end
      "tx": begin
        wait (eg_valid);
        repeat (offset + 1) @(posedge tx_clk);
      end
      default: begin
        @(posedge rx_lclk[which.atoi()]);
        repeat (offset) @(posedge core_clk);
      end
    endcase
    #0.1;
  endtask

  // Partner and channel at the round-trip limit of the quiet time
  // The partner's flits wait in a channel deep enough that its answer to a
  // port flit reaches rxN_data just inside 909 ns after that flit left
  // txN_data. A second core reset inside the first one's quiet time, with the
  // partner in ACK, leaves init flits with init_done 1 in the channel that
  // the partner sent before it saw the reset.
  localparam real ROUND_TRIP_LIMIT = 909.0;
  localparam int LIMIT_GROUPS = 1770;

  task automatic quiet_limit();
    real low;
    real start;
    int in_flight;
    int replays;
    peer_header_t view;
    low = 16.0 * slowest_period() + 0.01;
    say($sformatf("partner and channel at the round-trip limit of %0.0f ns", ROUND_TRIP_LIMIT));
    link.channel_groups = LIMIT_GROUPS;
    drain(8000.0, "channel at the round-trip limit");

    // Put the partner in ACK with a core reset
    pulse_reset("core", low);
    start = $realtime;
    while (link.rx.state != LINK_ACK) begin
      cycles(1);
      if ($realtime - start > 500.0) fail("partner not in ACK 500 ns after the core reset");
    end
    wait_ns(150.0);
    if (!xb_port_ready || $realtime > link.port_quiet_end - 200.0)
      fail("second core reset not inside the first one's quiet time");

    // Reset again with init_done 1 in flight
    in_flight = link.init_done_in_flight();
    say($sformatf("core reset at minimum length with %0d init flits with init_done 1 in the channel", in_flight));
    if (in_flight == 0) fail("bench channel holds no init flit with init_done 1 at the reset");
    pulse_reset("core", low);
    link.watch_answer(0, $realtime);
    wait_link_up(4000.0);
    say($sformatf("partner answered the port's first init flit after %0.1f ns, %0.1f ns before the quiet time ended; port left RESET %0.1f ns after xb_port_ready rose",
                  link.answer_done - link.answer_sent, link.port_quiet_end - link.answer_done,
                  link.port_up_time - link.port_quiet_start));
    check_round_trip();

    // Send a lone flit with the replay timeout at its reset value
    drain(8000.0, "link up at the round-trip limit");
    start = $realtime;
    while (!partner_view($realtime - state_max(), view) || view.ack != link.port_next) begin
      cycles(1);
      if ($realtime - start > 3000.0) fail("port flits still unacknowledged 3 us after the drain");
    end
    cycles(10);
    replays = link.port_replays;
    link.watch_answer(1, $realtime);
    xbar.queue_flits(1, 4'hF);
    start = $realtime;
    while (link.answer_done < 0.0 || $realtime < link.answer_done + state_max() + 10.0 * core_period) begin
      cycles(1);
      if ($realtime - start > 3000.0) fail("no Ack for the lone flit after 3 us");
    end
    if (link.port_replays != replays)
      fail($sformatf("port replayed its lone flit %0.1f ns after sending it, with its Ack at rxN_data %0.1f ns after it",
                     link.port_replay_start - link.answer_sent, link.answer_done - link.answer_sent));
    say($sformatf("lone flit acknowledged without a replay, the Ack at rxN_data %0.1f ns after the flit left txN_data (timeout %0.1f ns)",
                  link.answer_done - link.answer_sent, shadow.replay_timeout * core_period));
    check_round_trip();
    drain(6000.0, "lone flit at the round-trip limit");
    link.answer_watch = 0;
    link.channel_groups = 24;
    configure_routes(12);
    drain(8000.0, "after the round-trip limit");
  endtask

  // The watched answer came just inside the round-trip limit
  function automatic void check_round_trip();
    real round_trip;
    round_trip = link.answer_done - link.answer_sent;
    if (link.answer_done < 0.0 || round_trip > ROUND_TRIP_LIMIT || round_trip < ROUND_TRIP_LIMIT - 16.0)
      fail($sformatf("bench partner answered after %0.1f ns, not within 16 ns inside the limit", round_trip));
  endfunction

  task automatic test_init();
    say("partner silent until 400 ns after the port's quiet time");
    fork
      power_on(40.0, 0);
      begin
        wait_ns(400.0 + quiet_ns());
        link.stream_on = 1;
      end
    join
    wait_link_up(3000.0);
    configure_routes(12);
    drain(3000.0, "route table written");
    if (release_1_1_counts) say("quiet-limit case left out by +release_1_1_counts");
    else quiet_limit();
    say("partner reset while the crossbar holds the port's ingress buffer");
    keep_busy(60);
    xbar.ready_permille = 0;
    wait_ns(300.0);
    grant_checks = 0;
    link.reset_link($realtime);
    wait_ns(600.0);
    xbar.ready_permille = 1000;
    wait_link_up(4000.0);
    keep_busy(60);
    wait_ns(500.0);
    drain(8000.0, "after the partner's reset");
    say("partner reset in mid-traffic");
    keep_busy(60);
    wait_ns(300.0);
    grant_checks = 0;
    link.reset_link($realtime);
    wait_link_up(4000.0);
    keep_busy(60);
    drain(8000.0, "after the partner's reset");
    say("core reset in mid-traffic");
    keep_busy(60);
    wait_ns(300.0);
    pulse_reset("core", 40.0);
    wait_link_up(4000.0);
    configure_routes(12);
    drain(8000.0, "after the core reset");
    fill_ingress(3);
    keep_busy(60);
  endtask

  // Fill the ingress buffer to the last partner credit
  task automatic fill_ingress(int rounds);
    for (int round = 0; round < rounds; round++) spend_all_credits($sformatf("round %0d", round));
  endtask

  // Destination with a valid route entry, written if none is left
  function automatic bit [11:0] valid_destination();
    bit [11:0] valid [$];
    foreach (routed_ids[i]) if (shadow.lookup(routed_ids[i]) & 8'h01) valid.push_back(routed_ids[i]);
    if (valid.size() == 0) return port_id;
    return valid[$urandom_range(valid.size() - 1)];
  endfunction

  // Spend the 4 reserved and 11 shared credits while the crossbar holds ig_*
  // Payloads go out one VC after another, so the outstanding counts end at
  // 4/4/4/3. The last payload follows an idle flit that still holds its slot,
  // so it needs the sixteenth slot: a slot that any earlier dropped flit
  // failed to free leaves it none, and the port then counts it freed at once.
  task automatic spend_all_credits(string what);
    int held;
    int vc;
    real start;
    if (valid_destination() == port_id) begin
      configure_routes(4);
      drain(3000.0, "routes for the credit check");
    end
    say($sformatf("crossbar holds ig_* while the partner spends all %0d credits (%s)", SLOTS_SHARED + 4, what));
    xbar.ready_permille = 0;
    for (int n = 0; n < SLOTS_SHARED + 4; n++) begin
      vc = n % 4;
      if (n == SLOTS_SHARED + 2) link.idle_after_numbered = 1;
      link.queue_payload(valid_destination(), 4'($urandom), vc);
      if (n < SLOTS_SHARED + 2) wait_ns(30.0 + real'($urandom_range(20)));
    end
    start = $realtime;
    while (link.queued() > 0) begin
      cycles(8);
      if ($realtime - start > 2000.0) fail($sformatf("partner could not spend its credits (%s)", what));
    end
    wait_ns(300.0);
    link.idle_after_numbered = 0;
    held = 0;
    for (int v = 0; v < 4; v++) held += link.outstanding(v);
    if (held != SLOTS_SHARED + 4 || link.unacked() != 0)
      fail($sformatf("port holds %0d of %0d credits with %0d flits unacknowledged while ig_* is held (%s)", held,
                     SLOTS_SHARED + 4, link.unacked(), what));
    watch_output_order(what);
    xbar.ready_permille = 1000;
    drain(6000.0, $sformatf("ingress buffer full, %s", what));
    if (xbar.order_watch) fail($sformatf("held flits left ig_* out of their output VCs (%s)", what));
    check_clean(what);
  endtask

  // Judge the output VC order of the flits held while ig_* was stopped
  // Round robin over the output VCs is the rule of the port interface (Where
  // requests meet, ig_* output). It is judged only when the crossbar holds a
  // credit for every held flit, so that no VC drops out for want of one.
  task automatic watch_output_order(string what);
    int held [4];
    int used;
    held = '{0, 0, 0, 0};
    foreach (rx_open[i])
      if (rx_open[i].forwarded() && rx_open[i].acked && !rx_open[i].delivered && !rx_open[i].may_be_lost)
        held[rx_open[i].out_vc]++;
    used = 0;
    for (int v = 0; v < 4; v++) used += held[v] > 0;
    for (int v = 0; v < 4; v++) begin
      if (held[v] > xbar.credit[v]) begin
        say($sformatf("output VC order not judged: %0d flits held on VC %0d, %0d crossbar credits (%s)", held[v], v,
                      xbar.credit[v], what));
        return;
      end
    end
    if (used < 2) begin
      say($sformatf("output VC order not judged: the held flits use one VC (%s)", what));
      return;
    end
    say($sformatf("output VC order judged over %0d/%0d/%0d/%0d held flits (%s)", held[0], held[1], held[2], held[3],
                  what));
    xbar.watch_order(held);
  endtask

  task automatic test_abort();
    int delays [2] = '{2, 6};
    int next_source;
    bring_up(16);
    say("source resets at every beat of a flit, next flit as early as the aborted slot allows");
    foreach (delays[i]) begin
      xbar.start_delay = delays[i];
      for (int b = 0; b < 8; b++) begin
        // Queue the aborted flit on the source that the round robin reaches first
        next_source = (xbar.last_granted + 1) % 16;
        xbar.queue_flits(1, 4'hF, 1 << next_source, b);
        xbar.queue_flits(1, 4'hF, 1 << ((next_source + 1) % 16));
        xbar.queue_flits(1, 4'hF, 1 << ((next_source + 2) % 16));
        drain(4000.0, $sformatf("abort in place of beat %0d, first beats %0d cycles after grant", b, delays[i]));
      end
    end
    xbar.start_delay = -1;
    say($sformatf("%0d of 16 aborted flits were followed in the first cycle allowed", xbar.tight_after_abort));
    if (xbar.tight_after_abort == 0) fail("no flit followed an abort in the first cycle allowed");
    say("null flits from the partner");
    for (int n = 0; n < 8; n++) begin
      link.queue_null(n % 4);
      queue_partner(2, 4'hF);
    end
    drain(4000.0, "null flits");
    say("random aborts in traffic");
    xbar.abort_permille = 100;
    xbar.queue_flits(200, 4'hF);
    queue_partner(100, 4'hF);
  endtask

  task automatic test_skew();
    int skew;
    bit [9:0] stuck_base;
    int stuck_flits;
    bring_up(16);
    skew = skew_words >= 0 ? skew_words : tolerance_words;
    say($sformatf("lane 0 held back %0d words and %0.1f of a lane cycle, the tolerance of EB_DEPTH %0d", skew,
                  lane_lag, EB_DEPTH));
    link.gap[0] += skew;
    keep_busy(100);
    wait_ns(1500.0);
    drain(8000.0, $sformatf("skew %0d words", skew));
    for (int lane = 1; lane < 4; lane++) link.gap[lane] += skew;
    keep_busy(40);
    drain(8000.0, "lane 0 level again");

    // Hold back each other lane in turn, so lane 0 runs early
    for (int lane = 1; lane < 4; lane++) begin
      say($sformatf("lane %0d held back %0d words", lane, skew));
      link.gap[lane] += skew;
      keep_busy(100);
      wait_ns(1000.0);
      drain(8000.0, $sformatf("lane %0d held back", lane));
      for (int other = 0; other < 4; other++) if (other != lane) link.gap[other] += skew;
      keep_busy(40);
      drain(8000.0, $sformatf("lane %0d level again", lane));
    end
    say("lane 1 slips by one word: the port must find the markers apart and align again");
    keep_busy(60);
    wait_ns(200.0);
    slip_lanes(1, 1);
    drain(10000.0, "after the slip");
    say("every lane pauses for one word at once, at every word of a flit");
    for (int n = 0; n < 40; n++) begin
      keep_busy(40);
      for (int lane = 0; lane < 4; lane++) link.gap[lane] += 1;
      repeat (3 + $urandom_range(13)) @(posedge rx_lclk[0]);
    end
    drain(10000.0, "after the pauses");
    keep_busy(60);
  endtask

  // Hold lane 0 one word beyond the tolerance
  // Reception is not guaranteed then, so only the scoreboard judges the
  // flits that arrive. Once the lanes are level, the flits after the first
  // set must be received and every lost one replayed.
  task automatic test_skew_beyond();
    int skew;
    int most;
    int delivered;
    skew = skew_words >= 0 ? skew_words : tolerance_words;
    link.skp_vary = 0;
    link.odd_sets_ok = 0;
    drain(8000.0, "before the skew beyond the tolerance");

    // Level the words that varied sets added
    most = 0;
    for (int lane = 0; lane < 4; lane++) if (link.extra_words[lane] > most) most = link.extra_words[lane];
    for (int lane = 0; lane < 4; lane++) begin
      link.gap[lane] += most - link.extra_words[lane];
      link.extra_words[lane] = most;
    end
    link.gap[0] += skew;
    keep_busy(60);
    drain(8000.0, $sformatf("lane 0 held back %0d words", skew));

    // Run traffic one word beyond the tolerance
    say($sformatf("lane 0 held back %0d words: reception is not guaranteed", skew + 1));
    grant_checks = 1;
    link.disturb($realtime);
    link.gap[0] += 1;
    delivered = xbar.ig_flits;
    keep_busy(60);
    wait_ns(1500.0);
    say($sformatf("%0d flits delivered on ig_* with lane 0 too far behind", xbar.ig_flits - delivered));

    // Reset the core in that state
    say("core reset with lane 0 still too far behind");
    pulse_reset("core", 30.0);
    link.disturb($realtime);
    keep_busy(40);
    wait_ns(quiet_ns() + 1300.0);

    // Level the lanes and expect reception from the next set
    // An overflow under way clears within 13.3 ns of its first lost word, so
    // the set forced 20 ns after the lanes are level must be received.
    link.gap[1] += skew + 1;
    link.gap[2] += skew + 1;
    link.gap[3] += skew + 1;
    wait_ns(20.0 + (skew + 1) * slowest_lane());
    link.settle($realtime);
    say("lanes level again: the flits after the next set must be received");
    wait_link_up(4000.0);
    configure_routes(16);
    keep_busy(60);
    drain(8000.0, "lost flits replayed after the skew");
  endtask

  // Slip lanes by a word each
  // Deskew meets the lanes again at the first set after the slips, or at the
  // next one when a slip hit a set or its marker. The flits after the first
  // set sent after the slips must be received. The set is not forced, since
  // sets one flit apart can keep deskew searching.
  task automatic slip_lanes(int first, int first_words, int second = -1, int second_words = 0);
    link.slip(first, first_words, $realtime);
    if (second >= 0) begin
      repeat ($urandom_range(12)) @(posedge rx_lclk[second]);
      link.slip(second, second_words, $realtime);
    end
    link.settle($realtime, 0);
  endtask

  // Lanes 0 and 2, each to two words behind and back, then two words apart
  // A slip moves a lane's data a word against the others. The skew stays within
  // EB_DEPTH - 6 words and 0.9 of a lane cycle, so the port must align again at
  // a set and lose only the flits before it.
  task automatic test_slip();
    int lanes [2] = '{0, 2};
    int steps [4] = '{1, 1, -1, -1};
    bring_up(16);
    foreach (lanes[i]) begin
      foreach (steps[k]) begin
        keep_busy(60);
        wait_ns(100.0 + real'($urandom_range(200)));
        say($sformatf("lane %0d %s a word", lanes[i], steps[k] > 0 ? "gains" : "loses"));
        slip_lanes(lanes[i], steps[k]);
        drain(8000.0, $sformatf("after a slip of lane %0d", lanes[i]));
      end
    end
    for (int round = 0; round < 2; round++) begin
      keep_busy(60);
      wait_ns(100.0 + real'($urandom_range(200)));
      say("lane 0 gains a word and lane 2 loses one, two words apart");
      slip_lanes(0, 1, 2, -1);
      drain(8000.0, "lanes 0 and 2 apart");
      keep_busy(60);
      wait_ns(100.0 + real'($urandom_range(200)));
      say("lane 2 gains a word and lane 0 loses one, level again");
      slip_lanes(2, 1, 0, -1);
      drain(8000.0, "lanes 0 and 2 level");
    end
    // Lanes two words apart, a set lost on one of them and the next set two flits later
    // Deskew must meet the lanes at that next set, which lies more than EB_DEPTH words on.
    for (int round = 0; round < 6; round++) begin
      keep_busy(60);
      wait_ns(100.0 + real'($urandom_range(200)));
      say("lane 0 a word behind, lane 2 loses a set, and the next set follows two flits later");
      link.slip(0, 1, $realtime);
      while (!link.lose_set(2, $realtime)) cycles(1);
      link.set_interval = 2;
      link.settle($realtime, 0);
      drain(8000.0, "after a lost set");
      keep_busy(60);
      wait_ns(100.0 + real'($urandom_range(200)));
      say("lane 2 gains a word and lane 0 loses one, level again");
      slip_lanes(2, 1, 0, -1);
      drain(8000.0, "lanes 0 and 2 level");
    end
    keep_busy(60);
  endtask

  task automatic wait_for_ack(bit level, real limit);
    real start;
    start = $realtime;
    while (pm_l1_ack != level) begin
      cycles(1);
      if ($realtime - start > limit) fail($sformatf("pm_l1_ack not %0d after %0.0f ns", level, limit));
    end
  endtask

  task automatic test_l1();
    bring_up(16);
    say("L1 request withdrawn in mid-traffic");
    keep_busy(100);
    wait_ns(200.0);
    pm_l1_req = 1;
    cycles(12);
    if (pm_l1_ack) fail("pm_l1_ack 12 cycles after pm_l1_req in mid-traffic");
    pm_l1_req = 0;
    l1_exit_time = $realtime;
    keep_busy(100);
    drain(6000.0, "traffic before L1");
    say("L1 entry");
    pm_l1_req = 1;
    wait_for_ack(1, 2000.0);
    if (tx_elecidle != 4'hF) fail("pm_l1_ack before the tx lanes went idle");
    link.stream_on = 0;
    while (link.max_queue() > 0) cycles(1);
    wait_ns(20.0);
    lane_run = 0;
    $display("FIGURE l1_start_ns %0.0f", $realtime);
    say("lane clocks stopped");
    wait_ns(2200.0);
    $display("FIGURE l1_end_ns %0.0f", $realtime);
    say("L1 exit");
    link.disturb($realtime);
    start_lanes();
    link.stream_on = 1;
    wait_ns(30.0);
    pm_l1_req = 0;
    l1_exit_time = $realtime;
    link.settle($realtime + 60.0);
    wait_for_ack(0, 500.0);
    keep_busy(100);
    drain(6000.0, "after L1");
    for (int round = 0; round < 4; round++) lane_reset_in_l1(round);
    say("L1 requested in the quiet time after a core reset");
    keep_busy(40);
    wait_ns(200.0);
    pulse_reset("core", 30.0);
    l1_in_quiet_time();
    say($sformatf("pm_l1_ack %0.1f ns after pm_l1_req, with the link state RESET", l1_quiet_ack_max));
    wait_link_up(4000.0);
    configure_routes(12);
    keep_busy(60);
    drain(6000.0, "after L1 in the quiet time");
    payloads_in_l1();
    l1_request_sweep();
    l1_withdraw_sweep();
  endtask

  // L1 requested around the start of the idle flit that carries an owed Ack
  // The request rises from 40 core cycles before the partner queues its last
  // numbered flit to 23 after it builds it, so the transmitter's drain for L1
  // meets the Ack decision at stage 7 and the scheduler's next start in every
  // order.
  // The first header after each L1 exit must carry the Ack and freed counts
  // of every flit received.
  int sweep_stale;

  task automatic l1_request_sweep();
    real arrival;
    real rise;
    real offset;
    real offset_low = 1.0e6;
    real offset_high = -1.0e6;
    header_t h;
    say("L1 request swept over the Ack of the partner's last numbered flit");
    for (int delay = -40; delay < 24; delay++) begin
      drain(6000.0, "before an L1 request of the sweep");
      arrival = -1.0;

      // Raise the request, then queue the flit, or the other way round
      if (delay < 0) begin
        pm_l1_req = 1;
        rise = $realtime;
        cycles(-delay);
        queue_partner(1, 4'hF);
        while (link.payload_in_flight() == 0) cycles(1);
      end else begin
        queue_partner(1, 4'hF);
        while (link.payload_in_flight() == 0) cycles(1);
      end

      // Note when the flit's last word leaves the pins
      fork
        begin
          while (link.payload_in_flight() > 0) @(posedge rx_lclk[0]);
          arrival = $realtime;
        end
      join_none
      if (delay >= 0) begin
        cycles(delay);
        pm_l1_req = 1;
        rise = $realtime;
      end
      wait_for_ack(1, 3000.0);
      while (arrival < 0.0) cycles(1);
      wait_ns(300.0);
      link.disturb($realtime);
      pm_l1_req = 0;
      l1_exit_time = $realtime;
      link.settle($realtime + 60.0);
      wait_for_ack(0, 500.0);
      while (!lane_mon.exit_header_seen) begin
        cycles(1);
        if ($realtime - l1_exit_time > 800.0) fail("no flit on the tx lanes 800 ns after L1 exit");
      end
      h = lane_mon.exit_header;
      offset = (rise - arrival) / core_period;
      if (offset < offset_low) offset_low = offset;
      if (offset > offset_high) offset_high = offset;
      trace($sformatf("pm_l1_req %0.1f core cycles after the last word, first header after exit %s", offset,
                      header_text(h)));
      if (h.ack != link.next_seq || h.freed != link.sent_vc) begin
        sweep_stale++;
        fail($sformatf("first header after L1 exit (%0.3f ns), pm_l1_req rising %0.1f core cycles after the last word of seq %0d left the pins: %s, expected ack %0d freed %0d/%0d/%0d/%0d",
                       lane_mon.exit_header_time, offset, 10'(link.next_seq - 1), header_text(h), link.next_seq,
                       link.sent_vc[0], link.sent_vc[1], link.sent_vc[2], link.sent_vc[3]));
      end
    end
    say($sformatf("64 L1 requests from %0.1f to %0.1f core cycles after the partner's last numbered flit, %0d first headers after exit stale",
                  offset_low, offset_high, sweep_stale));
  endtask

  // L1 request withdrawn around the drain for L1
  // The drained point can come while the lanes send a copy of the flit that
  // carries the Ack, and a withdrawn request then gives an electrical idle
  // request of one or a few core cycles. The request falls WITHDRAW_FIRST to
  // WITHDRAW_LAST core cycles after the last word of the newest flit with
  // the Ack, so that it meets each flit boundary of the copies. The count
  // restarts at every flit, because a copy of an idle flit looks like a new
  // flit at the pins. A hit is a round in which the lanes went idle after the
  // request fell, which shows that the offsets reach past the drained point.
  localparam int WITHDRAW_FIRST = 0;
  localparam int WITHDRAW_LAST = 8;
  localparam int WITHDRAW_PHASES = 12;
  int withdraw_rounds;
  int withdraw_hits;
  int withdraw_never_idle;
  int withdraw_idle;
  int withdraw_acked;
  int withdraw_unaimed;

  task automatic l1_withdraw_sweep();
    real idle_rise;
    real drop;
    real anchor_end;
    string outcome;
    bit idle_at_drop;
    bit acked;
    bit anchored;
    int seen;
    int count;
    say("L1 request withdrawn around the drain for L1");
    for (int phase = 0; phase < WITHDRAW_PHASES; phase++) begin
      for (int offset = WITHDRAW_FIRST; offset <= WITHDRAW_LAST; offset++) begin
        // Drain, then move the start against tx_clk at each pass
        drain(6000.0, "before a withdrawn L1 request");
        wait_ns(0.17 * phase);

        // Send one payload, then request L1 as the port receives it
        queue_partner(1, 4'hF);
        while (link.payload_in_flight() == 0) cycles(1);
        seen = lane_mon.new_flits;
        while (link.payload_in_flight() > 0) @(posedge rx_lclk[0]);
        cycles(12);
        pm_l1_req = 1;

        // Count core cycles from the newest flit that carries the Ack
        anchored = 0;
        count = 0;
        while (!anchored || count < offset) begin
          @(posedge core_clk);
          count++;
          if (lane_mon.new_flits != seen) begin
            seen = lane_mon.new_flits;
            if (lane_mon.new_header.ack == link.next_seq) begin
              anchored = 1;
              count = 0;
            end
          end
          if (tx_elecidle != 0) break;
        end
        if (!anchored) withdraw_unaimed++;

        // Withdraw the request
        idle_at_drop = tx_elecidle != 0;
        drop = $realtime;
        anchor_end = lane_mon.new_end;
        link.disturb($realtime);
        pm_l1_req = 0;
        l1_exit_time = $realtime;
        link.settle($realtime + 60.0);
        acked = 0;
        idle_rise = -1.0;
        repeat (120) begin
          @(negedge tx_clk);
          if (tx_elecidle != 0 && idle_rise < 0.0) idle_rise = $realtime;
          if (pm_l1_ack) acked = 1;
        end
        wait_for_ack(0, 500.0);
        withdraw_rounds++;

        // Count the outcome at the ports
        if (acked) begin
          withdraw_acked++;
          outcome = "pm_l1_ack";
        end else if (idle_at_drop || !anchored) begin
          withdraw_idle++;
          outcome = "lanes already idle";
        end else if (idle_rise >= 0.0) begin
          withdraw_hits++;
          outcome = $sformatf("hit, lanes idle at %0.3f ns", idle_rise);
        end else begin
          withdraw_never_idle++;
          outcome = "lanes never idle";
        end
        trace($sformatf("pm_l1_req fell at %0.3f ns, %0d core cycles after the flit that ended at %0.3f ns: %s",
                        drop, offset, anchor_end, outcome));
      end
    end
    drain(6000.0, "after the withdrawn L1 requests");
    say($sformatf("%0d L1 requests withdrawn %0d to %0d core cycles after a flit with the Ack: %0d hits (lanes idle after the withdrawal), %0d with the lanes never idle, %0d with the lanes already idle (%0d of them before a flit with the Ack), %0d acknowledged",
                  withdraw_rounds, WITHDRAW_FIRST, WITHDRAW_LAST, withdraw_hits, withdraw_never_idle, withdraw_idle,
                  withdraw_unaimed, withdraw_acked));
    if (withdraw_hits == 0) fail("no withdrawn L1 request fell between the drained point and electrical idle");
  endtask

  // Payloads received while L1 is held, then the first headers after L1 exit
  // The receive side works while the lane clocks run, and every transmitted
  // header carries the current Ack and freed counts (specification, Flit and
  // beat, and L1), so the headers after L1 exit must count these payloads.
  task automatic payloads_in_l1();
    say("payloads received while L1 is held, then L1 exit");
    pm_l1_req = 1;
    wait_for_ack(1, 2000.0);
    queue_partner(8, 4'hF);
    wait_ns(400.0);
    link.disturb($realtime);
    pm_l1_req = 0;
    l1_exit_time = $realtime;
    link.settle($realtime + 60.0);
    wait_for_ack(0, 500.0);
    drain(6000.0, "after payloads in L1");
  endtask

  // Reset lane 0 while the lane clocks are stopped in L1
  // The reset is low for more than 16 core cycles with no lane clock, which
  // its minimum length allows, and rises as the clocks restart. The lane's
  // synchronized reset therefore ends two lane cycles after that edge, as in
  // the first step of the specification's table of realignment after a lane
  // reset, and deskew must align at the first set whose marker reaches the
  // pins 8 ns or more after the release. The partner holds its words until
  // then, so the marker comes as early as the rule allows.
  // The flit after that marker is an idle flit with a CRC error. The receive
  // side works in L1, so the port must Nak it, and the headers after L1 exit
  // show the Nak.
  task automatic lane_reset_in_l1(int round);
    real release_time;
    int realigned;
    error_plan_t plan;
    say($sformatf("lane 0 reset in L1 with the lane clocks stopped, released as they restart (round %0d)", round));
    pm_l1_req = 1;
    wait_for_ack(1, 2000.0);
    link.stream_on = 0;
    while (link.max_queue() > 0) cycles(1);
    wait_ns(20.0);
    lane_run = 0;
    wait_ns(50.0);

    // Reset and release lane 0, then restart the clocks
    link.disturb($realtime);
    realigned = link.realign_count;
    rst_rx_n[0] = 0;
    wait_ns(20.0);
    rst_rx_n[0] = 1;
    release_time = $realtime;
    start_lanes();
    link.realign_at_pins(0, release_time);
    plan.kind = ERR_CRC;
    plan.field = FIELD_ANY;
    plan.numbered_only = 0;
    link.planned.push_back(plan);
    wait_ns(7.0);
    link.stream_on = 1;
    wait_ns(300.0);
    if (link.realign_count == realigned) fail("no marker reached lane 0 after its reset in L1");

    // Leave L1, then clear the Nak with an accepted flit
    link.disturb($realtime);
    pm_l1_req = 0;
    l1_exit_time = $realtime;
    link.settle($realtime + 60.0);
    wait_for_ack(0, 500.0);
    queue_partner(4, 4'hF);
    drain(6000.0, $sformatf("after the lane reset in L1, round %0d", round));
  endtask

  // Lanes and the transmit clock at opposite ends of the SerDes tolerance
  task automatic test_clock_offsets();
    say("lanes at +300 ppm, transmit clock at -300 ppm");
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = ppm_period(300.0);
    set_lane_periods();
    tx_period = ppm_period(-300.0);
    link.skp_vary = 1;
    link.gap[1] += 1;
    queue_partner(300, 4'hF);
    xbar.queue_flits(300, 4'hF);
    drain(12000.0, "traffic at +300 ppm");
    say("lanes at -300 ppm, transmit clock at +300 ppm");
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = ppm_period(-300.0);
    set_lane_periods();
    tx_period = ppm_period(300.0);
    queue_partner(300, 4'hF);
    xbar.queue_flits(300, 4'hF);
    drain(12000.0, "traffic at -300 ppm");
    link.odd_sets_ok = 1;
    queue_partner(100, 4'hF);
    xbar.queue_flits(100, 4'hF);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9433;
    if (!take_counts(core_period))
      fail($sformatf("no quiet time or replay timeout is specified for a core period of %0.4f ns", core_period));
    scoreboard_init();
    link = new();
    xbar = new();
    lane_mon = new("port");
    lane_mon.lenient = $test$plusargs("lanes_lenient");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($value$plusargs("skew=%d", skew_words));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = ppm_period(300.0);
    tx_period = 1.0;
    port_id = 12'($urandom);
    cfg_port_id = port_id;
    say($sformatf("test %s seed %0d core period %0.4f ns port id %03x", test, seed, core_period, port_id));
    say($sformatf("quiet time and replay timeout after reset %0d core cycles (%0.1f ns)", quiet_cycles, quiet_ns()));
    if (release_1_1_counts) say("release 1.1's counts judged at every period by +release_1_1_counts");
    self_test();
    set_lane_periods();
    case (test)
      "workload": test_workload(640, 4'hF, 4'hF);
      "one_vc": begin
        link.fixed_vc = 1;
        test_workload(320, 4'h2, 4'h4);
      end
      "fec": begin
        watchdog_ns = 60000.0;
        test_fec();
      end
      "replay": begin
        watchdog_ns = 40000.0;
        test_replay();
      end
      "config": test_config();
      "resets": begin
        watchdog_ns = 200000.0;
        test_resets();
      end
      "reset_min": begin
        watchdog_ns = 150000.0;
        test_reset_min();
        test_reset_in_flight();
      end
      "init": test_init();
      "abort": test_abort();
      "skew": begin
        watchdog_ns = 60000.0;
        lane_lag = 0.9;
        lag_lane = 0;
        test_skew();
        test_clock_offsets();
        test_skew_beyond();
      end
      "l1": begin
        watchdog_ns = 80000.0;
        test_l1();
      end
      "slip": begin
        watchdog_ns = 60000.0;
        lane_lag = 0.9;
        lag_lane = 0;
        test_slip();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_pass();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
  end

  // Codec against vectors computed outside the bench
  task automatic self_test();
    flit_t f;
    flit_t fixed;
    fec_result_t r;
    for (int v = 0; v < ll_flit_vectors::COUNT; v++) begin
      f = ll_flit_vectors::pattern(v);
      f = encode(f);
      if (crc_field(f) != ll_flit_vectors::CRC[v] || f[2047:2000] != ll_flit_vectors::CHECK[v])
        fail($sformatf("codec differs from vector %0d: crc %016x check %012x", v, crc_field(f), f[2047:2000]));
    end
    f = encode(ll_flit_vectors::pattern(1));
    for (int j = 0; j < 256; j++) begin
      fixed = f;
      fixed[8*j +: 8] ^= 8'h5A;
      if (!flit_good(fixed, fixed) || fixed != f) fail($sformatf("codec cannot correct byte %0d", j));
    end
    fixed = f;
    fixed[8*3 +: 8] ^= 8'h11;
    fixed[8*6 +: 8] ^= 8'h11;
    r = fec_decode(fixed);
    if (!r.uncorrectable) fail("codec takes a double error for a single one");
    say("codec matches the reference vectors");
    check_pad_flit();
  endtask

endmodule
