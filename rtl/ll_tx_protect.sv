// CRC and FEC generator

module ll_tx_protect
  import ll_pkg::*;
(
  input  logic         clk,
  input  logic         data_clk,
  input  logic         reset,

  // flit beats from the transmitter
  input  logic         tx_valid,
  input  logic         tx_first,
  input  logic         tx_last,
  input  logic [255:0] tx_data,
  input  logic         tx_bad_crc,

  // protected beats to the transmit FIFO
  output logic         wr_valid,
  output logic         wr_first,
  output logic [255:0] wr_data
);

  // weight alpha^p of each CRC byte in its interleave
  function automatic logic [7:0][7:0] crc_byte_weights();
    logic [7:0][7:0] weights;
    int flit_byte;
    for (int q = 0; q < 8; q++) begin
      flit_byte = CRC_FIRST_BYTE + q;
      weights[q] = gf_power(fec_data_count(flit_byte % 3) + 1 - flit_byte / 3);
    end
    return weights;
  endfunction

  // scale of the weighted sum back to S1
  function automatic logic [2:0][7:0] weighted_scales();
    logic [2:0][7:0] scales;
    for (int i = 0; i < 3; i++) begin
      scales[i] = gf_power(fec_data_count(i) + 1 - FEC_LAST_BASE);
    end
    return scales;
  endfunction

  // 1 / (1 + alpha)
  function automatic logic [7:0] check_divisor();
    logic [7:0] inverse;
    inverse = 8'd1;
    for (int value = 1; value < 256; value++) begin
      if (gf_mul(8'(value), 8'h03) == 8'd1) begin
        inverse = 8'(value);
      end
    end
    return inverse;
  endfunction

  localparam logic [7:0][7:0] CRC_BYTE_WEIGHTS = crc_byte_weights();
  localparam logic [2:0][7:0] WEIGHTED_SCALES = weighted_scales();
  localparam logic [7:0] CHECK_DIVISOR = check_divisor();

  // cycle 1: input beat folded in
  logic [1:0]      next_phase;
  logic [1:0]      beat_phase;
  logic [63:0]     remainder_in;
  logic [255:0]    crc_input;
  logic [255:0]    crc_aligned;
  logic [31:0]     fec_keep;
  logic [2:0][7:0] beat_plain;
  logic [2:0][7:0] beat_weighted;

  // cycle 2: held beat and closed sums
  logic [255:0]    held_data;
  logic            held_valid;
  logic            held_first;
  logic            held_last;
  logic            flit_bad;
  logic [63:0]     remainder;
  logic [2:0][7:0] plain_sum;
  logic [2:0][7:0] weighted_sum;
  logic [63:0]     crc_field;
  logic [2:0][7:0] plain_total;
  logic [2:0][7:0] weighted_total;
  logic [2:0][7:0] check_high;
  logic [2:0][7:0] check_low;
  logic [255:0]    protected_data;

  // track the beat phase
  assign beat_phase = tx_first ? 2'd0 : next_phase;

  always_ff @(posedge clk) begin
    if (tx_valid) begin
      next_phase <= fec_next_phase(beat_phase);
    end
  end

  // fold the beat into the CRC
  // On the last beat, bytes 0 to 17 move up to bytes 14 to 31, so the same
  // matrix gives the remainder of a message that ends at byte 241.
  assign remainder_in = tx_first ? CRC_INIT : remainder;
  assign crc_input = tx_data ^ {192'd0, crc_to_bytes(remainder_in)};
  assign crc_aligned = tx_last ? {crc_input[143:0], 112'd0} : crc_input;

  // fold the beat into the FEC sums
  assign fec_keep = tx_last ? 32'h0003_FFFF : 32'hFFFF_FFFF;
  assign beat_plain = fec_plain_sums(tx_data, fec_keep, beat_phase);
  assign beat_weighted = fec_weighted_sums(tx_data, fec_keep, beat_phase);

  // Beats of a flit come on consecutive cycles, so the sums need no hold:
  // an idle edge only disturbs them after the last beat has been used.
  always_ff @(posedge data_clk) begin
    held_data <= tx_data;
    remainder <= crc_beat(crc_aligned);
    for (int i = 0; i < 3; i++) begin
      plain_sum[i] <= (tx_first ? 8'd0 : plain_sum[i]) ^ beat_plain[i];
      weighted_sum[i] <= (tx_first ? 8'd0 : fec_step(weighted_sum[i], beat_phase)) ^ beat_weighted[i];
    end
  end

  // note a bad CRC request on any beat of the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= tx_valid;
    end
    held_first <= tx_valid & tx_first;
    held_last <= tx_valid & tx_last;
    if (tx_valid) begin
      flit_bad <= (~tx_first & flit_bad) | tx_bad_crc;
    end
  end

  // write the CRC field
  assign crc_field = crc_to_bytes(remainder ^ {64{flit_bad}});

  // close the codewords over the CRC bytes and solve for the check bytes
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      plain_total[i] = plain_sum[i];
      weighted_total[i] = gf_mul(weighted_sum[i], WEIGHTED_SCALES[i]);
      for (int q = 0; q < 8; q++) begin
        if ((CRC_FIRST_BYTE + q) % 3 == i) begin
          plain_total[i] ^= crc_field[8 * q +: 8];
          weighted_total[i] ^= gf_mul(crc_field[8 * q +: 8], CRC_BYTE_WEIGHTS[q]);
        end
      end
      check_high[i] = gf_mul(plain_total[i] ^ weighted_total[i], CHECK_DIVISOR);
      check_low[i] = plain_total[i] ^ check_high[i];
    end
  end

  // insert CRC and check bytes into beat 7
  assign protected_data = held_last ? {check_low[2], check_high[2], check_low[1], check_high[1],
                                       check_low[0], check_high[0], crc_field, held_data[143:0]}
                                    : held_data;

  always_ff @(posedge data_clk) begin
    wr_data <= protected_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= held_valid;
    end
    wr_first <= held_first;
  end

endmodule
