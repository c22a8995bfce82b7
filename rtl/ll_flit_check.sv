// Flit checker

module ll_flit_check
  import ll_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // beats from deskew
  input  logic            beat_valid,
  input  logic            beat_first,
  input  logic [255:0]    beat_data,

  // corrected header for the route lookup
  output logic            early_valid,
  output logic [159:0]    early_hdr,

  // verdict
  output logic            chk_valid,
  output logic            chk_good,
  output logic [159:0]    chk_hdr,
  output logic [2:0]      chk_corr_valid,
  output logic [2:0][7:0] chk_corr_pos,
  output logic [2:0][7:0] chk_corr_value
);

  // CRC change for an error at codeword position p of one interleave
  // Byte j moves the 256-byte remainder by x^(8*(255-j)+64) per unit of
  // error. Check bytes (p below 2) lie outside the CRC and read 0.
  function automatic logic [127:0][63:0] crc_error_table(int interleave);
    logic [255:0][63:0] byte_terms;
    logic [127:0][63:0] table_value;
    logic [63:0] power;
    int count;
    power = crc_power(64);
    for (int k = 0; k < 256; k++) begin
      byte_terms[255 - k] = power;
      for (int bit_step = 0; bit_step < 8; bit_step++) begin
        power = crc_times_x(power);
      end
    end
    count = fec_data_count(interleave);
    table_value = '0;
    for (int position = 2; position <= count + 1; position++) begin
      table_value[position] = byte_terms[interleave + 3 * (count + 1 - position)];
    end
    return table_value;
  endfunction

  // weights of the check bytes in the scaled weighted sum
  function automatic logic [2:0][1:0][7:0] check_weights();
    logic [2:0][1:0][7:0] weights;
    for (int i = 0; i < 3; i++) begin
      weights[i][1] = gf_power(FEC_LAST_BASE - fec_data_count(i));
      weights[i][0] = gf_power(FEC_LAST_BASE - 1 - fec_data_count(i));
    end
    return weights;
  endfunction

  // The weighted sum is alpha^(74-n-1) times S1, so its log table carries
  // the offset n+1-74.
  function automatic logic [2:0][255:0][7:0] weighted_log_tables();
    logic [2:0][255:0][7:0] tables;
    for (int i = 0; i < 3; i++) begin
      tables[i] = gf_log_table(fec_data_count(i) + 1 - FEC_LAST_BASE);
    end
    return tables;
  endfunction

  // carry-less product of an error byte and a table entry
  function automatic logic [70:0] crc_clmul(logic [7:0] value, logic [63:0] entry);
    logic [70:0] product;
    product = '0;
    for (int k = 0; k < 8; k++) begin
      product ^= {7'd0, entry & {64{value[k]}}} << k;
    end
    return product;
  endfunction

  // reduce a 71-bit product mod P
  function automatic logic [63:0] crc_reduce(logic [70:0] product);
    logic [63:0] reduced;
    logic [63:0] power;
    reduced = product[63:0];
    power = crc_power(64);
    for (int k = 64; k < 71; k++) begin
      reduced ^= power & {64{product[k]}};
      power = crc_times_x(power);
    end
    return reduced;
  endfunction

  // beat phase from the beat index
  function automatic logic [1:0] index_phase(logic [2:0] index);
    return 2'((2 * int'(index)) % 3);
  endfunction

  localparam logic [2:0][127:0][63:0] CRC_ERROR_TABLE = {crc_error_table(2), crc_error_table(1), crc_error_table(0)};
  localparam logic [2:0][1:0][7:0] CHECK_WEIGHTS = check_weights();
  localparam logic [255:0][7:0] LOG_PLAIN = gf_log_table(0);
  localparam logic [2:0][255:0][7:0] LOG_WEIGHTED = weighted_log_tables();
  localparam int HDR_BYTES = 20;

  // beat tracking
  logic            flit_open;
  logic [2:0]      beat_count;
  logic [2:0]      beat_index;
  logic            beat_accept;
  logic            flit_cut;
  logic            flit_done;

  // pipeline control, on the free clock
  logic [6:1]      stage_valid;
  logic [6:1]      stage_full;
  logic            gate_enable;
  logic            data_clk;

  // cycle 1: registered beat
  logic [255:0]    in_data;
  logic            in_valid;
  logic            in_first;
  logic [2:0]      in_index;
  logic            in_last;
  logic [1:0]      in_phase;
  logic [31:0]     in_keep;
  logic [191:0]    in_crc_tail;
  logic [2:0][7:0] in_plain;
  logic [2:0][7:0] in_weighted;
  logic [159:0]    hdr_beat;

  // cycle 2: subtree sums
  logic [63:0]     tree_tail;
  logic [63:0]     tree_head;
  logic [2:0][7:0] tree_plain;
  logic [2:0][7:0] tree_weighted;
  logic            tree_valid;
  logic            tree_first;
  logic [1:0]      tree_phase;
  logic [63:0]     remainder_in;
  logic [63:0]     remainder_next;

  // cycle 3: closed remainder and syndromes
  logic [63:0]     remainder;
  logic [2:0][7:0] plain_sum;
  logic [2:0][7:0] weighted_sum;

  // cycle 4: logs
  logic [2:0][7:0] log_plain;
  logic [2:0][7:0] log_weighted;
  logic [2:0][7:0] error_value;
  logic [2:0]      zero_plain;
  logic [2:0]      zero_weighted;
  logic [63:0]     remainder_hold;
  logic [2:0][8:0] log_difference;
  logic [2:0][7:0] position;
  logic [2:0]      found;

  // cycle 5: positions and values
  logic [2:0][6:0] corr_position;
  logic [2:0][7:0] corr_value;
  logic [2:0]      corr_data;
  logic [2:0]      fec_ok;
  logic [70:0]     correction;
  logic [2:0][7:0] byte_index;

  // cycle 6: correction term
  logic [70:0]     correction_term;
  logic            fec_good;
  logic [63:0]     residue;

  // follow the beats of a flit
  // A beat 0 that arrives while a flit is open cuts that flit short.
  assign beat_accept = beat_valid & (beat_first | flit_open);
  assign beat_index = beat_first ? 3'd0 : beat_count;
  assign flit_cut = beat_valid & beat_first & flit_open;
  assign flit_done = beat_valid & ~beat_first & flit_open & (beat_count == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_open <= 1'b0;
    end else if (beat_accept) begin
      flit_open <= beat_first | (beat_count != 3'd7);
    end
    if (beat_accept) begin
      beat_count <= beat_index + 3'd1;
    end
  end

  // step the flit ends down the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_full <= '0;
      chk_valid <= 1'b0;
      in_valid <= 1'b0;
      tree_valid <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], flit_done | flit_cut};
      stage_full <= {stage_full[5:1], flit_done};
      chk_valid <= stage_valid[6];
      in_valid <= beat_accept;
      tree_valid <= in_valid;
      gate_enable <= beat_accept | in_valid | (|stage_valid[5:2]);
    end
    in_first <= beat_first;
    in_index <= beat_index;
    tree_first <= in_first;
    tree_phase <= in_phase;
  end

  // The enable is registered a cycle ahead of the edge it opens: a beat in
  // cycle 0 opens the edge at the end of cycle 1.
  ll_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // capture every beat
  // This register stays on the free clock because beat_valid is not known
  // a cycle ahead.
  always_ff @(posedge clk) begin
    in_data <= beat_data;
  end

  // split the beat into subtree sums
  // On beat 7 the FEC check bytes (26 to 31) leave the CRC, and enter the
  // syndromes at their own positions 1 and 0.
  assign in_last = in_index == 3'd7;
  assign in_phase = index_phase(in_index);
  assign in_keep = in_last ? 32'h03FF_FFFF : 32'hFFFF_FFFF;
  assign in_crc_tail = {in_data[255:208] & {48{~in_last}}, in_data[207:64]};

  always_comb begin
    in_plain = fec_plain_sums(in_data, in_keep, in_phase);
    in_weighted = fec_weighted_sums(in_data, in_keep, in_phase);
    for (int i = 0; i < 3; i++) begin
      if (in_last) begin
        in_plain[i] ^= in_data[8 * (26 + 2 * i) +: 8] ^ in_data[8 * (27 + 2 * i) +: 8];
        in_weighted[i] ^= gf_mul(in_data[8 * (26 + 2 * i) +: 8], CHECK_WEIGHTS[i][1]);
        in_weighted[i] ^= gf_mul(in_data[8 * (27 + 2 * i) +: 8], CHECK_WEIGHTS[i][0]);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    tree_tail <= crc_beat({in_crc_tail, 64'd0});
    tree_head <= in_data[63:0];
    tree_plain <= in_plain;
    tree_weighted <= in_weighted;
  end

  // keep the header of beat 0
  always_ff @(posedge data_clk) begin
    if (in_valid && in_first) begin
      hdr_beat <= in_data[159:0];
    end
  end

  // fold the beat into the remainder and the syndromes
  // The remainder enters on beat bytes 0 to 7, so one matrix serves the
  // state and the beat.
  assign remainder_in = tree_first ? CRC_INIT : remainder;
  assign remainder_next = crc_beat({192'd0, tree_head ^ crc_to_bytes(remainder_in)}) ^ tree_tail;

  always_ff @(posedge data_clk) begin
    if (tree_valid) begin
      remainder <= remainder_next;
      for (int i = 0; i < 3; i++) begin
        plain_sum[i] <= (tree_first ? 8'd0 : plain_sum[i]) ^ tree_plain[i];
        weighted_sum[i] <= (tree_first ? 8'd0 : fec_step(weighted_sum[i], tree_phase)) ^ tree_weighted[i];
      end
    end
  end

  // look up the logs
  // Registers without a load condition take every open edge. Each of them
  // is read only in the cycle after its flit loads it. Complete flits are
  // at least eight cycles apart, so one hold register carries the
  // remainder to cycle 6, and a cut flit never loads it.
  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 3; i++) begin
      log_plain[i] <= LOG_PLAIN[plain_sum[i]];
      log_weighted[i] <= LOG_WEIGHTED[i][weighted_sum[i]];
      error_value[i] <= plain_sum[i];
      zero_plain[i] <= plain_sum[i] == 8'd0;
      zero_weighted[i] <= weighted_sum[i] == 8'd0;
    end
    if (stage_full[3]) begin
      remainder_hold <= remainder;
    end
  end

  // find the error position, log(S1) - log(S0) mod 255
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      log_difference[i] = {1'b0, log_weighted[i]} - {1'b0, log_plain[i]};
      position[i] = log_difference[i][8] ? log_difference[i][7:0] + 8'd255 : log_difference[i][7:0];
      found[i] = ~zero_plain[i] & ~zero_weighted[i] & (position[i] <= 8'(fec_data_count(i) + 1));
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 3; i++) begin
      corr_position[i] <= position[i][6:0];
      corr_value[i] <= error_value[i];
      corr_data[i] <= found[i] & (position[i] >= 8'd2);
      fec_ok[i] <= (zero_plain[i] & zero_weighted[i]) | found[i];
    end
  end

  // patch the header
  assign early_valid = stage_full[5];

  always_comb begin
    early_hdr = chk_hdr;
    for (int b = 0; b < HDR_BYTES; b++) begin
      if (corr_data[b % 3] && corr_position[b % 3] == 7'(fec_data_count(b % 3) + 1 - b / 3)) begin
        early_hdr[8 * b +: 8] ^= corr_value[b % 3];
      end
    end
  end

  // form the CRC correction term
  // An interleave without error has a zero value and adds nothing.
  always_comb begin
    correction = '0;
    for (int i = 0; i < 3; i++) begin
      correction ^= crc_clmul(corr_value[i], CRC_ERROR_TABLE[i][corr_position[i]]);
      byte_index[i] = 8'(i + 3 * (fec_data_count(i) + 1)) - 8'(3 * corr_position[i]);
    end
  end

  always_ff @(posedge data_clk) begin
    correction_term <= correction;
    fec_good <= &fec_ok;
    if (stage_valid[5]) begin
      chk_corr_valid <= corr_data & {3{stage_full[5]}};
    end
    if (stage_full[5]) begin
      chk_corr_pos <= byte_index;
      chk_corr_value <= corr_value;
    end
  end

  // copy the header at the last beat, patch it in place in cycle 5
  always_ff @(posedge data_clk) begin
    if (stage_full[1]) begin
      chk_hdr <= hdr_beat;
    end else if (stage_full[5]) begin
      chk_hdr <= early_hdr;
    end
  end

  // compare the corrected remainder with zero
  // Bytes 0 to 249 with a correct CRC field leave a zero remainder, so the
  // received CRC field needs no separate compare.
  assign residue = remainder_hold ^ crc_reduce(correction_term);

  always_ff @(posedge data_clk) begin
    if (stage_valid[6]) begin
      chk_good <= stage_full[6] & fec_good & (residue == 64'd0);
    end
  end

endmodule
