// Four-state reset testbench

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9433;
  localparam real LANE_PERIOD = 0.9997;
  localparam real TX_PERIOD = 1.0;
  localparam real RESET_LOW = 40.0;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 256;

  logic core_clk = 0;
  logic tx_clk = 0;
  logic [3:0] rx_lclk = 0;
  logic rst_core_n = 0;
  logic rst_tx_n = 0;
  logic [3:0] rst_rx_n = 0;

  wire [63:0] tx_data [4];
  wire [3:0] tx_os;
  wire [3:0] tx_elecidle;
  wire xb_port_ready;
  wire pm_l1_ack;
  wire ig_valid;
  wire [255:0] ig_data;
  wire ig_first;
  wire ig_last;
  wire [3:0] ig_dest;
  wire [1:0] ig_vc;
  wire [15:0] eg_gnt;
  wire [15:0] scan_out;

  // Run every clock at its own period and phase.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(0.1 * (lane + 1));
      forever #(LANE_PERIOD / 2.0) rx_lclk[lane] = ~rx_lclk[lane];
    end
  end

  // Hold every other input at a known value: lanes idle, crossbar silent,
  // scan off.
  ll_port dut (
    .rx_lclk0(rx_lclk[0]), .rst_rx0_n(rst_rx_n[0]), .rx0_data(64'h0123_4567_89ab_cdef), .rx0_valid(1'b0), .rx0_os(1'b0),
    .tx0_data(tx_data[0]), .tx0_os(tx_os[0]), .tx0_elecidle(tx_elecidle[0]),
    .rx_lclk1(rx_lclk[1]), .rst_rx1_n(rst_rx_n[1]), .rx1_data(64'h0123_4567_89ab_cdef), .rx1_valid(1'b0), .rx1_os(1'b0),
    .tx1_data(tx_data[1]), .tx1_os(tx_os[1]), .tx1_elecidle(tx_elecidle[1]),
    .rx_lclk2(rx_lclk[2]), .rst_rx2_n(rst_rx_n[2]), .rx2_data(64'h0123_4567_89ab_cdef), .rx2_valid(1'b0), .rx2_os(1'b0),
    .tx2_data(tx_data[2]), .tx2_os(tx_os[2]), .tx2_elecidle(tx_elecidle[2]),
    .rx_lclk3(rx_lclk[3]), .rst_rx3_n(rst_rx_n[3]), .rx3_data(64'h0123_4567_89ab_cdef), .rx3_valid(1'b0), .rx3_os(1'b0),
    .tx3_data(tx_data[3]), .tx3_os(tx_os[3]), .tx3_elecidle(tx_elecidle[3]),
    .tx_clk(tx_clk), .rst_tx_n(rst_tx_n),
    .core_clk(core_clk), .rst_core_n(rst_core_n), .xb_port_ready(xb_port_ready),
    .pm_l1_req(1'b0), .pm_l1_ack(pm_l1_ack), .cfg_port_id(12'h2a5),
    .ig_valid(ig_valid), .ig_ready(1'b1), .ig_data(ig_data), .ig_first(ig_first), .ig_last(ig_last),
    .ig_dest(ig_dest), .ig_vc(ig_vc), .ig_credit(4'd0),
    .eg_req(16'd0), .eg_req_vc(32'd0), .eg_gnt(eg_gnt), .eg_valid(1'b0), .eg_data(256'd0),
    .eg_first(1'b0), .eg_last(1'b0), .eg_abort(1'b0),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Name each control output once, with the data that its valid qualifies.
  function automatic logic [63:0] control_bits(int index, output string name);
    case (index)
      0: begin name = "xb_port_ready"; return 64'(xb_port_ready); end
      1: begin name = "pm_l1_ack"; return 64'(pm_l1_ack); end
      2: begin name = "ig_valid"; return 64'(ig_valid); end
      3: begin name = "ig_first"; return 64'(ig_first); end
      4: begin name = "ig_last"; return 64'(ig_last); end
      5: begin name = "ig_dest"; return 64'(ig_dest); end
      6: begin name = "ig_vc"; return 64'(ig_vc); end
      7: begin name = "eg_gnt"; return 64'(eg_gnt); end
      8: begin name = "tx0_os"; return 64'(tx_os[0]); end
      9: begin name = "tx1_os"; return 64'(tx_os[1]); end
      10: begin name = "tx2_os"; return 64'(tx_os[2]); end
      11: begin name = "tx3_os"; return 64'(tx_os[3]); end
      12: begin name = "tx0_elecidle"; return 64'(tx_elecidle[0]); end
      13: begin name = "tx1_elecidle"; return 64'(tx_elecidle[1]); end
      14: begin name = "tx2_elecidle"; return 64'(tx_elecidle[2]); end
      15: begin name = "tx3_elecidle"; return 64'(tx_elecidle[3]); end
      default: begin name = ""; return '0; end
    endcase
  endfunction

  localparam int CONTROLS = 16;

  int unknown_cycles [CONTROLS];
  int data_unknown [5];
  int checked;

  // Sample the outputs between core edges, once the resets have settled.
  task automatic check_outputs();
    string name;
    logic [63:0] value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control_bits(index, name);
      if ($isunknown(value)) begin
        if (unknown_cycles[index] == 0) $display("xcheck: %s unknown at %0t", name, $time);
        unknown_cycles[index]++;
      end
    end
    if (ig_valid === 1'b1 && $isunknown(ig_data)) data_unknown[4]++;
    for (int lane = 0; lane < 4; lane++) begin
      if (tx_elecidle[lane] === 1'b0 && $isunknown(tx_data[lane])) data_unknown[lane]++;
    end
    checked++;
  endtask

  initial begin
    automatic int failures = 0;
    string name;

    // apply every reset, then release them apart
    // The design's assertions stay off until the resets have settled,
    // because they see unknown state in the first cycles.
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    $display("xcheck: resets low for %0.1f ns", RESET_LOW);
    #(RESET_LOW);
    rst_rx_n[0] = 1;
    #(0.31) rst_core_n = 1;
    #(0.27) rst_rx_n[2] = 1;
    #(0.19) rst_tx_n = 1;
    #(0.43) rst_rx_n[1] = 1;
    #(0.11) rst_rx_n[3] = 1;
    $display("xcheck: resets released at %0t", $time);

    // let the reset synchronizers and flushes finish
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $asserton(0, dut);
    $display("xcheck: checking %0d core cycles from %0t", CHECK_CYCLES, $time);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    // report each output
    for (int index = 0; index < CONTROLS; index++) begin
      void'(control_bits(index, name));
      if (unknown_cycles[index] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles", name, unknown_cycles[index], checked);
        failures++;
      end else begin
        $display("xcheck: %s known", name);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (data_unknown[lane] > 0) begin
        $display("xcheck: tx%0d_data unknown outside electrical idle in %0d cycles", lane, data_unknown[lane]);
        failures++;
      end
    end
    if (data_unknown[4] > 0) begin
      $display("xcheck: ig_data unknown with ig_valid in %0d cycles", data_unknown[4]);
      failures++;
    end
    $display("xcheck: note: scan_out %s in the last cycle, not judged, since it shows the last flip-flop of each chain",
             $isunknown(scan_out) ? "unknown" : "known");

    if (failures > 0) begin
      $error("xcheck: %0d outputs unknown after reset", failures);
    end else begin
      $display("xcheck: every control output known after reset, %0d cycles checked", checked);
    end
    $finish;
  end

endmodule
