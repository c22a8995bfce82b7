// Longitude-LL shared definitions

package ll_pkg;

  // flit geometry
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_FLIT = 8;
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;

  // flit types
  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_PAYLOAD = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_NULL = 2'd3;

  // header fields, bit positions in beat 0
  localparam int HDR_TYPE_LSB = 0;
  localparam int HDR_INIT_DONE = 2;
  localparam int HDR_NAK_LSB = 4;
  localparam int HDR_SEQ_LSB = 8;
  localparam int HDR_ACK_LSB = 18;
  localparam int HDR_VC_LSB = 28;
  localparam int HDR_FREED_LSB = 32;
  localparam int HDR_DPID_LSB = 64;
  localparam int HDR_SPID_LSB = 76;
  localparam int HDR_MCLASS_LSB = 88;
  localparam int HDR_CFG_ADDR_LSB = 96;
  localparam int HDR_CFG_DATA_LSB = 128;

  // field widths
  localparam int SEQ_BITS = 10;
  localparam int NAK_BITS = 4;
  localparam int FREED_BITS = 8;
  localparam int PORT_ID_BITS = 12;

  // protected byte ranges
  localparam int CRC_FIRST_BYTE = 242;
  localparam int FEC_FIRST_BYTE = 250;

  // CRC-64 (ECMA-182 polynomial, no reflection, no final inversion)
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // GF(2^8) with x^8+x^4+x^3+x^2+1, alpha = 0x02
  localparam logic [8:0] GF_POLY = 9'h11D;

  // Codeword symbols of one interleave that come before beat 7, floor(32*7/3).
  // The weighted sum that is gathered beat by beat is S1 times alpha^(74-n-1).
  localparam int FEC_LAST_BASE = 74;

  // data bytes of each codeword

  function automatic int fec_data_count(int interleave);
    return interleave == 0 ? 84 : 83;
  endfunction

  // multiply a CRC remainder by x
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'd0);
  endfunction

  // x^exponent mod P
  function automatic logic [63:0] crc_power(int exponent);
    logic [63:0] value;
    value = 64'd1;
    for (int step = 0; step < exponent; step++) begin
      value = crc_times_x(value);
    end
    return value;
  endfunction

  // Column q of the beat matrix: beat bit q times x^64 mod P. Beat byte j
  // is the coefficient of x^(8*(31-j)), most significant bit highest.
  function automatic logic [255:0][63:0] crc_beat_columns();
    logic [255:0][63:0] columns;
    logic [63:0] power;
    power = crc_power(64);
    for (int degree = 0; degree < 256; degree++) begin
      columns[8 * (31 - degree / 8) + degree % 8] = power;
      power = crc_times_x(power);
    end
    return columns;
  endfunction

  localparam logic [255:0][63:0] CRC_BEAT_COLUMNS = crc_beat_columns();

  // (beat * x^64) mod P, the remainder that one beat adds
  function automatic logic [63:0] crc_beat(logic [255:0] beat);
    logic [63:0] remainder;
    remainder = 64'd0;
    for (int q = 0; q < 256; q++) begin
      remainder ^= CRC_BEAT_COLUMNS[q] & {64{beat[q]}};
    end
    return remainder;
  endfunction

  // CRC register as flit bytes, bits 63:56 first
  function automatic logic [63:0] crc_to_bytes(logic [63:0] value);
    logic [63:0] bytes;
    for (int j = 0; j < 8; j++) begin
      bytes[8 * j +: 8] = value[8 * (7 - j) +: 8];
    end
    return bytes;
  endfunction

  // GF(2^8) product
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [8:0] shifted;
    logic [7:0] product;
    shifted = {1'b0, a};
    product = 8'd0;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product ^= shifted[7:0];
      end
      shifted = {shifted[7:0], 1'b0};
      if (shifted[8]) begin
        shifted ^= GF_POLY;
      end
    end
    return product;
  endfunction

  // alpha^exponent, any integer exponent
  function automatic logic [7:0] gf_power(int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced += 255;
    end
    value = 8'd1;
    for (int step = 0; step < reduced; step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // (log(value) + offset) mod 255; entry 0 is unused and reads 0
  function automatic logic [255:0][7:0] gf_log_table(int offset);
    logic [255:0][7:0] table_value;
    logic [7:0] value;
    table_value = '0;
    value = 8'd1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[value] = 8'((exponent + offset) % 255);
      value = gf_mul(value, 8'h02);
    end
    return table_value;
  endfunction

  // weights of the FEC sums
  function automatic logic [10:0][7:0] fec_class_weights();
    logic [10:0][7:0] weights;
    for (int a = 0; a < 11; a++) begin
      weights[a] = gf_power(-a);
    end
    return weights;
  endfunction

  localparam logic [10:0][7:0] FEC_CLASS_WEIGHTS = fec_class_weights();
  localparam logic [7:0] GF_ALPHA_INVERSE = gf_power(-1);
  localparam logic [7:0] FEC_STEP_SHORT = gf_power(10);
  localparam logic [7:0] FEC_STEP_LONG = gf_power(11);

  // Beat phase is the interleave of beat byte 0, (2*beat) mod 3. The FEC
  // sums of a beat are formed per byte class j mod 3 and then rotated by
  // the phase; byte 3a+c carries weight alpha^-a, and classes that wrap into
  // the next codeword symbol take one more alpha^-1.
  function automatic logic [2:0][7:0] fec_plain_sums(logic [255:0] beat, logic [31:0] keep, logic [1:0] phase);
    logic [2:0][7:0] by_class;
    logic [2:0][7:0] sums;
    by_class = '0;
    for (int j = 0; j < 32; j++) begin
      by_class[j % 3] ^= beat[8 * j +: 8] & {8{keep[j]}};
    end
    case (phase)
      2'd1: sums = {by_class[1], by_class[0], by_class[2]};
      2'd2: sums = {by_class[0], by_class[2], by_class[1]};
      default: sums = by_class;
    endcase
    return sums;
  endfunction

  function automatic logic [2:0][7:0] fec_weighted_sums(logic [255:0] beat, logic [31:0] keep, logic [1:0] phase);
    logic [2:0][7:0] by_class;
    logic [2:0][7:0] sums;
    by_class = '0;
    for (int j = 0; j < 32; j++) begin
      by_class[j % 3] ^= gf_mul(beat[8 * j +: 8] & {8{keep[j]}}, FEC_CLASS_WEIGHTS[j / 3]);
    end
    case (phase)
      2'd1: sums = {by_class[1], by_class[0], gf_mul(by_class[2], GF_ALPHA_INVERSE)};
      2'd2: sums = {by_class[0], gf_mul(by_class[2], GF_ALPHA_INVERSE), gf_mul(by_class[1], GF_ALPHA_INVERSE)};
      default: sums = by_class;
    endcase
    return sums;
  endfunction

  // Horner step of the weighted sum: the next beat starts 10 symbols later
  // in phase 2 and 11 otherwise
  function automatic logic [7:0] fec_step(logic [7:0] sum, logic [1:0] phase);
    return phase == 2'd2 ? gf_mul(sum, FEC_STEP_SHORT) : gf_mul(sum, FEC_STEP_LONG);
  endfunction

  function automatic logic [1:0] fec_next_phase(logic [1:0] phase);
    return phase == 2'd0 ? 2'd2 : phase - 2'd1;
  endfunction

  // credits offered to the partner
  localparam int RESERVED_CREDITS_PER_VC = 1;
  localparam int SHARED_CREDITS = 11;
  localparam int INGRESS_SLOTS = 16;

  // replay store
  localparam int REPLAY_SLOTS = 32;

  // configuration registers
  localparam logic [15:0] CFG_VC_REMAP = 16'h1000;
  localparam logic [15:0] CFG_REPLAY_TIMEOUT = 16'h1001;
  localparam logic [31:0] VC_REMAP_RESET = 32'hE4E4_E4E4;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;

  // SKP ordered set symbols
  localparam logic [7:0] SKP_SYMBOL = 8'hAA;
  localparam logic [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam int SKP_FLIT_INTERVAL = 32;

endpackage
