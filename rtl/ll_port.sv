// Longitude-LL port

module ll_port #(
  parameter int EB_DEPTH = 8
) (
  // lane 0
  input  logic        rx_lclk0,
  input  logic        rst_rx0_n,
  input  logic [63:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_os,
  output logic [63:0] tx0_data,
  output logic        tx0_os,
  output logic        tx0_elecidle,

  // lane 1
  input  logic        rx_lclk1,
  input  logic        rst_rx1_n,
  input  logic [63:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_os,
  output logic [63:0] tx1_data,
  output logic        tx1_os,
  output logic        tx1_elecidle,

  // lane 2
  input  logic        rx_lclk2,
  input  logic        rst_rx2_n,
  input  logic [63:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_os,
  output logic [63:0] tx2_data,
  output logic        tx2_os,
  output logic        tx2_elecidle,

  // lane 3
  input  logic        rx_lclk3,
  input  logic        rst_rx3_n,
  input  logic [63:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_os,
  output logic [63:0] tx3_data,
  output logic        tx3_os,
  output logic        tx3_elecidle,

  // transmit clock
  input  logic        tx_clk,
  input  logic        rst_tx_n,

  // core
  input  logic        core_clk,
  input  logic        rst_core_n,
  output logic        xb_port_ready,
  input  logic        pm_l1_req,
  output logic        pm_l1_ack,
  input  logic [11:0] cfg_port_id,

  // crossbar ingress
  output logic        ig_valid,
  input  logic        ig_ready,
  output logic [255:0] ig_data,
  output logic        ig_first,
  output logic        ig_last,
  output logic [3:0]  ig_dest,
  output logic [1:0]  ig_vc,
  input  logic [3:0]  ig_credit,

  // crossbar egress
  input  logic [15:0] eg_req,
  input  logic [31:0] eg_req_vc,
  output logic [15:0] eg_gnt,
  input  logic        eg_valid,
  input  logic [255:0] eg_data,
  input  logic        eg_first,
  input  logic        eg_last,
  input  logic        eg_abort,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // lane resets
  logic [3:0] rx_reset;

  ll_reset_sync u_rst_rx0 (.clk(rx_lclk0), .rst_n(rst_rx0_n), .reset(rx_reset[0]));
  ll_reset_sync u_rst_rx1 (.clk(rx_lclk1), .rst_n(rst_rx1_n), .reset(rx_reset[1]));
  ll_reset_sync u_rst_rx2 (.clk(rx_lclk2), .rst_n(rst_rx2_n), .reset(rx_reset[2]));
  ll_reset_sync u_rst_rx3 (.clk(rx_lclk3), .rst_n(rst_rx3_n), .reset(rx_reset[3]));

  // transmit reset
  logic tx_reset;

  ll_reset_sync u_rst_tx (.clk(tx_clk), .rst_n(rst_tx_n), .reset(tx_reset));

  // core reset, synchronized on both edges
  logic core_reset_n_sync;
  logic core_reset_request;
  logic [1:0] core_reset_delay;
  logic core_reset;

  ll_sync #(.WIDTH(1)) u_rst_core (.clk(core_clk), .d(rst_core_n), .q(core_reset_n_sync));

  assign core_reset_request = ~core_reset_n_sync;

  // drop xb_port_ready first, then reset the core two cycles later
  always_ff @(posedge core_clk) begin
    xb_port_ready <= ~core_reset_request & ~core_reset;
    core_reset_delay <= {core_reset_delay[0], core_reset_request};
    core_reset <= core_reset_request & core_reset_delay[1];
  end

  // lane receivers and elastic buffers
  logic [3:0] lane_wr_valid;
  logic [3:0][63:0] lane_wr_word;
  logic [3:0] lane_wr_marker;
  logic [3:0][63:0] lane_word;
  logic [3:0] lane_marker;
  logic [3:0] lane_nonempty;
  logic [3:0] lane_ready;
  logic [3:0] lane_overflow;
  logic [3:0] lane_pop;

  ll_lane_rx u_rx0 (
    .clk(rx_lclk0), .reset(rx_reset[0]),
    .rx_data(rx0_data), .rx_valid(rx0_valid), .rx_os(rx0_os),
    .wr_valid(lane_wr_valid[0]), .wr_word(lane_wr_word[0]), .wr_marker(lane_wr_marker[0])
  );

  ll_lane_rx u_rx1 (
    .clk(rx_lclk1), .reset(rx_reset[1]),
    .rx_data(rx1_data), .rx_valid(rx1_valid), .rx_os(rx1_os),
    .wr_valid(lane_wr_valid[1]), .wr_word(lane_wr_word[1]), .wr_marker(lane_wr_marker[1])
  );

  ll_lane_rx u_rx2 (
    .clk(rx_lclk2), .reset(rx_reset[2]),
    .rx_data(rx2_data), .rx_valid(rx2_valid), .rx_os(rx2_os),
    .wr_valid(lane_wr_valid[2]), .wr_word(lane_wr_word[2]), .wr_marker(lane_wr_marker[2])
  );

  ll_lane_rx u_rx3 (
    .clk(rx_lclk3), .reset(rx_reset[3]),
    .rx_data(rx3_data), .rx_valid(rx3_valid), .rx_os(rx3_os),
    .wr_valid(lane_wr_valid[3]), .wr_word(lane_wr_word[3]), .wr_marker(lane_wr_marker[3])
  );

  ll_elastic_buf #(.DEPTH(EB_DEPTH)) u_eb0 (
    .wr_clk(rx_lclk0), .wr_reset(rx_reset[0]),
    .wr_valid(lane_wr_valid[0]), .wr_word(lane_wr_word[0]), .wr_marker(lane_wr_marker[0]),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_pop(lane_pop[0]),
    .rd_word(lane_word[0]), .rd_marker(lane_marker[0]), .rd_nonempty(lane_nonempty[0]),
    .rd_lane_ready(lane_ready[0]), .rd_overflow(lane_overflow[0])
  );

  ll_elastic_buf #(.DEPTH(EB_DEPTH)) u_eb1 (
    .wr_clk(rx_lclk1), .wr_reset(rx_reset[1]),
    .wr_valid(lane_wr_valid[1]), .wr_word(lane_wr_word[1]), .wr_marker(lane_wr_marker[1]),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_pop(lane_pop[1]),
    .rd_word(lane_word[1]), .rd_marker(lane_marker[1]), .rd_nonempty(lane_nonempty[1]),
    .rd_lane_ready(lane_ready[1]), .rd_overflow(lane_overflow[1])
  );

  ll_elastic_buf #(.DEPTH(EB_DEPTH)) u_eb2 (
    .wr_clk(rx_lclk2), .wr_reset(rx_reset[2]),
    .wr_valid(lane_wr_valid[2]), .wr_word(lane_wr_word[2]), .wr_marker(lane_wr_marker[2]),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_pop(lane_pop[2]),
    .rd_word(lane_word[2]), .rd_marker(lane_marker[2]), .rd_nonempty(lane_nonempty[2]),
    .rd_lane_ready(lane_ready[2]), .rd_overflow(lane_overflow[2])
  );

  ll_elastic_buf #(.DEPTH(EB_DEPTH)) u_eb3 (
    .wr_clk(rx_lclk3), .wr_reset(rx_reset[3]),
    .wr_valid(lane_wr_valid[3]), .wr_word(lane_wr_word[3]), .wr_marker(lane_wr_marker[3]),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_pop(lane_pop[3]),
    .rd_word(lane_word[3]), .rd_marker(lane_marker[3]), .rd_nonempty(lane_nonempty[3]),
    .rd_lane_ready(lane_ready[3]), .rd_overflow(lane_overflow[3])
  );

  // deskew
  logic search;
  logic beat_valid;
  logic beat_first;
  logic [255:0] beat_data;

  ll_deskew u_deskew (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en), .search(search),
    .lane_word(lane_word), .lane_marker(lane_marker), .lane_nonempty(lane_nonempty),
    .lane_ready(lane_ready), .lane_overflow(lane_overflow), .lane_pop(lane_pop),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_data(beat_data)
  );

  // flit checker
  logic early_valid;
  logic [159:0] early_hdr;
  logic chk_valid;
  logic chk_good;
  logic [159:0] chk_hdr;
  logic [2:0] chk_corr_valid;
  logic [2:0][7:0] chk_corr_pos;
  logic [2:0][7:0] chk_corr_value;

  ll_flit_check u_check (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_data(beat_data),
    .early_valid(early_valid), .early_hdr(early_hdr),
    .chk_valid(chk_valid), .chk_good(chk_good), .chk_hdr(chk_hdr),
    .chk_corr_valid(chk_corr_valid), .chk_corr_pos(chk_corr_pos), .chk_corr_value(chk_corr_value)
  );

  // route unit
  logic accept;
  logic route_valid;
  logic [3:0] route_port;
  logic [1:0] route_vc;
  logic route_config;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;

  ll_route u_route (
    .clk(core_clk), .reset(core_reset), .cfg_port_id(cfg_port_id),
    .early_valid(early_valid), .early_hdr(early_hdr),
    .chk_valid(chk_valid), .chk_hdr(chk_hdr), .accept(accept),
    .route_valid(route_valid), .route_port(route_port), .route_vc(route_vc), .route_config(route_config),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_data(cfg_data)
  );

  // ingress buffer
  logic link_active;
  logic [3:0][7:0] freed;
  logic buffer_empty;

  logic ingress_valid;

  ll_ingress_buf u_ingress (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_data(beat_data),
    .chk_valid(chk_valid), .chk_good(chk_good), .chk_hdr(chk_hdr),
    .chk_corr_valid(chk_corr_valid), .chk_corr_pos(chk_corr_pos), .chk_corr_value(chk_corr_value),
    .accept(accept), .route_valid(route_valid), .route_port(route_port), .route_vc(route_vc),
    .route_config(route_config), .link_active(link_active),
    .freed(freed), .buffer_empty(buffer_empty),
    .ig_valid(ingress_valid), .ig_ready(ig_ready), .ig_data(ig_data), .ig_first(ig_first),
    .ig_last(ig_last), .ig_dest(ig_dest), .ig_vc(ig_vc), .ig_credit(ig_credit)
  );

  // offer no beat once xb_port_ready has fallen
  // The crossbar stops at the edge that sees xb_port_ready low, while the
  // core reset follows two cycles later.
  assign ig_valid = ingress_valid & xb_port_ready;

  // egress arbiter
  logic [3:0] vc_credit_ok;
  logic grant_ok;
  logic grant_valid;
  logic [1:0] grant_vc;
  logic [3:0] grant_source;

  logic [15:0] arbiter_gnt;

  ll_egress_arb u_arb (
    .clk(core_clk), .reset(core_reset),
    .eg_req(eg_req), .eg_req_vc(eg_req_vc), .eg_gnt(arbiter_gnt),
    .vc_credit_ok(vc_credit_ok), .grant_ok(grant_ok),
    .grant_valid(grant_valid), .grant_vc(grant_vc), .grant_source(grant_source)
  );

  assign eg_gnt = arbiter_gnt & {16{xb_port_ready}};

  // CRC and FEC generator
  logic tx_data_clk;
  logic tx_valid;
  logic tx_first;
  logic tx_last;
  logic [255:0] tx_data;
  logic tx_bad_crc;
  logic fifo_wr_valid;
  logic fifo_wr_first;
  logic [255:0] fifo_wr_data;

  ll_tx_protect u_protect (
    .clk(core_clk), .data_clk(tx_data_clk), .reset(core_reset),
    .tx_valid(tx_valid), .tx_first(tx_first), .tx_last(tx_last), .tx_data(tx_data), .tx_bad_crc(tx_bad_crc),
    .wr_valid(fifo_wr_valid), .wr_first(fifo_wr_first), .wr_data(fifo_wr_data)
  );

  // transmit FIFO and lanes
  logic [5:0] free_beats;
  logic elecidle_req;
  logic elecidle_ack;
  logic [3:0][63:0] txlane_word;
  logic txlane_skp;
  logic txlane_idle;

  ll_tx_fifo u_txfifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .scan_en(scan_en),
    .wr_valid(fifo_wr_valid), .wr_first(fifo_wr_first), .wr_data(fifo_wr_data),
    .free_beats(free_beats), .elecidle_req(elecidle_req), .elecidle_ack(elecidle_ack),
    .rd_clk(tx_clk), .rd_reset(tx_reset),
    .lane_word(txlane_word), .lane_skp(txlane_skp), .lane_idle(txlane_idle)
  );

  ll_tx_lane u_txlane0 (
    .clk(tx_clk), .reset(tx_reset),
    .lane_word(txlane_word[0]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
    .tx_data(tx0_data), .tx_os(tx0_os), .tx_elecidle(tx0_elecidle)
  );

  ll_tx_lane u_txlane1 (
    .clk(tx_clk), .reset(tx_reset),
    .lane_word(txlane_word[1]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
    .tx_data(tx1_data), .tx_os(tx1_os), .tx_elecidle(tx1_elecidle)
  );

  ll_tx_lane u_txlane2 (
    .clk(tx_clk), .reset(tx_reset),
    .lane_word(txlane_word[2]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
    .tx_data(tx2_data), .tx_os(tx2_os), .tx_elecidle(tx2_elecidle)
  );

  ll_tx_lane u_txlane3 (
    .clk(tx_clk), .reset(tx_reset),
    .lane_word(txlane_word[3]), .lane_skp(txlane_skp), .lane_idle(txlane_idle),
    .tx_data(tx3_data), .tx_os(tx3_os), .tx_elecidle(tx3_elecidle)
  );

  // link control and transmitter
  logic link_up;
  logic link_init_done;
  logic [9:0] link_expected;
  logic [3:0] link_nak_count;
  logic link_clear;
  logic partner_valid;
  logic [9:0] partner_ack;
  logic replay_request;
  logic [3:0][7:0] partner_freed;
  logic ack_owed;
  logic [15:0] replay_timeout;
  logic l1_hold;
  logic l1_lanes_idle;
  logic tx_drained;

  ll_link_ctrl u_link (
    .clk(core_clk), .reset(core_reset),
    .chk_valid(chk_valid), .chk_good(chk_good), .chk_hdr(chk_hdr),
    .accept(accept), .link_active(link_active), .buffer_empty(buffer_empty),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .pm_l1_req(pm_l1_req), .pm_l1_ack(pm_l1_ack), .search(search),
    .elecidle_req(elecidle_req), .elecidle_ack(elecidle_ack),
    .link_up(link_up), .init_done(link_init_done), .expected(link_expected), .nak_count(link_nak_count),
    .link_clear(link_clear), .partner_valid(partner_valid), .partner_ack(partner_ack),
    .replay_request(replay_request), .partner_freed(partner_freed), .ack_owed(ack_owed),
    .replay_timeout(replay_timeout), .l1_hold(l1_hold), .l1_lanes_idle(l1_lanes_idle), .tx_drained(tx_drained)
  );

  ll_tx u_tx (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en),
    .grant_valid(grant_valid), .grant_vc(grant_vc), .vc_credit_ok(vc_credit_ok), .grant_ok(grant_ok),
    .eg_valid(eg_valid), .eg_data(eg_data), .eg_first(eg_first), .eg_last(eg_last), .eg_abort(eg_abort),
    .free_beats(free_beats), .freed(freed),
    .link_up(link_up), .init_done(link_init_done), .expected(link_expected), .nak_count(link_nak_count),
    .link_clear(link_clear), .partner_valid(partner_valid), .partner_ack(partner_ack),
    .replay_request(replay_request), .partner_freed(partner_freed), .ack_owed(ack_owed),
    .replay_timeout(replay_timeout), .l1_hold(l1_hold), .l1_lanes_idle(l1_lanes_idle), .tx_drained(tx_drained),
    .tx_data_clk(tx_data_clk), .tx_valid(tx_valid), .tx_first(tx_first), .tx_last(tx_last),
    .tx_data(tx_data), .tx_bad_crc(tx_bad_crc)
  );

endmodule
