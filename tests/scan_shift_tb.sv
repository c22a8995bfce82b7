// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and inversions of the netlist under test, written by the
  // scan shift script: CHAINS, LENGTH[] and INVERT[].
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_EXTRA = 64;

  logic clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [255:0] ig_data;
  wire [63:0] tx_data [4];
  wire [15:0] eg_gnt;
  wire [3:0] ig_dest;
  wire [1:0] ig_vc;
  wire [3:0] tx_os;
  wire [3:0] tx_elecidle;
  wire xb_port_ready;
  wire pm_l1_ack;
  wire ig_valid;
  wire ig_first;
  wire ig_last;

  // Run every clock from one 100 MHz source, with scan enabled and the
  // functional inputs held at zero.
  always #(PERIOD / 2.0) clk = ~clk;

  ll_port dut (
    .rx_lclk0(clk), .rst_rx0_n(1'b1), .rx0_data(64'd0), .rx0_valid(1'b0), .rx0_os(1'b0),
    .tx0_data(tx_data[0]), .tx0_os(tx_os[0]), .tx0_elecidle(tx_elecidle[0]),
    .rx_lclk1(clk), .rst_rx1_n(1'b1), .rx1_data(64'd0), .rx1_valid(1'b0), .rx1_os(1'b0),
    .tx1_data(tx_data[1]), .tx1_os(tx_os[1]), .tx1_elecidle(tx_elecidle[1]),
    .rx_lclk2(clk), .rst_rx2_n(1'b1), .rx2_data(64'd0), .rx2_valid(1'b0), .rx2_os(1'b0),
    .tx2_data(tx_data[2]), .tx2_os(tx_os[2]), .tx2_elecidle(tx_elecidle[2]),
    .rx_lclk3(clk), .rst_rx3_n(1'b1), .rx3_data(64'd0), .rx3_valid(1'b0), .rx3_os(1'b0),
    .tx3_data(tx_data[3]), .tx3_os(tx_os[3]), .tx3_elecidle(tx_elecidle[3]),
    .tx_clk(clk), .rst_tx_n(1'b1),
    .core_clk(clk), .rst_core_n(1'b1), .xb_port_ready(xb_port_ready),
    .pm_l1_req(1'b0), .pm_l1_ack(pm_l1_ack), .cfg_port_id(12'd0),
    .ig_valid(ig_valid), .ig_ready(1'b0), .ig_data(ig_data), .ig_first(ig_first), .ig_last(ig_last),
    .ig_dest(ig_dest), .ig_vc(ig_vc), .ig_credit(4'd0),
    .eg_req(16'd0), .eg_req_vc(32'd0), .eg_gnt(eg_gnt), .eg_valid(1'b0), .eg_data(256'd0),
    .eg_first(1'b0), .eg_last(1'b0), .eg_abort(1'b0),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  // Find the delay and polarity under which a chain's output repeats its
  // pattern, or -1.
  function automatic int measured_delay(int chain, output bit polarity);
    for (int delay = 1; delay < cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        automatic bit match = 1;
        for (int t = delay; t < cycles && match; t++) begin
          match = seen[chain][t] === (pattern[chain][t - delay] ^ invert[0]);
        end
        if (match) begin
          polarity = invert[0];
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;
    automatic int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = longest + PATTERN_EXTRA;
    $display("scan_shift: %0d chains, longest %0d, %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

    // flush every chain with zeros
    for (int t = 0; t < longest + 16; t++) begin
      @(negedge clk);
      scan_in = '0;
    end
    $display("scan_shift: chains flushed at %0t", $time);

    // shift a random pattern, opening with a one, and record the outputs
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      pattern[chain][0] = 1'b1;
      for (int t = 1; t < cycles; t++) pattern[chain][t] = 1'($urandom);
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end
    $display("scan_shift: pattern shifted at %0t", $time);

    // compare each chain with its length and inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = LENGTH[chain];
      automatic bit invert = INVERT[chain];
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int t = 0; t < cycles; t++) begin
        automatic logic expected = (t < length) ? invert : (pattern[chain][t - length] ^ invert);
        if (seen[chain][t] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = t;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %2d length %4d inversion %0d: pass", chain, length, invert);
      end else begin
        automatic bit polarity;
        automatic int delay = measured_delay(chain, polarity);
        failures++;
        if (delay < 0) begin
          $display("scan_shift: chain %2d length %4d inversion %0d: FAIL, %0d of %0d cycles wrong from cycle %0d, pattern not found at the output",
                   chain, length, invert, wrong, cycles, first_wrong);
        end else begin
          $display("scan_shift: chain %2d length %4d inversion %0d: FAIL, %0d of %0d cycles wrong from cycle %0d, pattern found after %0d cycles with inversion %0d",
                   chain, length, invert, wrong, cycles, first_wrong, delay, polarity);
        end
      end
    end

    if (failures > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
