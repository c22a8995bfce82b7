// Flit reference model
package ll_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [2047:0] flit_t;
  typedef bit [255:0] beat_t;

  localparam bit [1:0] KIND_IDLE = 2'd0;
  localparam bit [1:0] KIND_PAYLOAD = 2'd1;
  localparam bit [1:0] KIND_INIT = 2'd2;
  localparam bit [1:0] KIND_NULL = 2'd3;

  localparam bit [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam bit [31:0] SKP_GROUP = 32'hAAAAAAAA;
  localparam bit [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam bit [63:0] TX_SKP_WORD = 64'h000000E1_AAAAAAAA;

  localparam int SLOTS_SHARED = 11;
  localparam int REPLAY_SLOTS = 32;

  localparam int CFG_VC_REMAP = 16'h1000;
  localparam int CFG_REPLAY_TIMEOUT = 16'h1001;

  typedef enum int {LINK_RESET, LINK_ACK, LINK_ACTIVE} link_state_t;

  // Quiet time and replay timeout after reset, in core cycles
  int quiet_cycles;
  int reset_timeout;
  bit release_1_1_counts;

  // Take both counts for a core period, or return 0 for a period without them
  // Under +release_1_1_counts release 1.1's counts judge any period.
  function automatic bit take_counts(real period);
    release_1_1_counts = $test$plusargs("release_1_1_counts");
    if (release_1_1_counts) quiet_cycles = 1024;
    else if (period > 0.94325 && period < 0.94335) quiet_cycles = 1024;
    else if (period > 0.83325 && period < 0.83335) quiet_cycles = 1153;
    else return 0;
    reset_timeout = quiet_cycles;
    return 1;
  endfunction

  typedef struct packed {
    bit [3:0] reserved_top;
    bit [3:0] mclass;
    bit [11:0] spid;
    bit [11:0] dpid;
    bit [3:0][7:0] freed;
    bit [1:0] reserved_vc;
    bit [1:0] vc;
    bit [9:0] ack;
    bit [9:0] seq;
    bit [3:0] nak_count;
    bit reserved_kind;
    bit init_done;
    bit [1:0] kind;
  } header_t;

  // FEC corrections of one flit
  typedef struct packed {
    bit uncorrectable;
    bit [2:0] valid;
    bit [2:0][7:0] position;
    bit [2:0][7:0] value;
  } fec_result_t;

  bit [63:0] crc_table [256];
  bit [7:0] gf_exp [512];
  int gf_log [256];
  bit codec_ready;

  // Build the CRC and field tables once
  function automatic void codec_init();
    bit [63:0] t;
    bit [8:0] x;
    if (codec_ready) return;
    for (int b = 0; b < 256; b++) begin
      t = 64'(b) << 56;
      for (int i = 0; i < 8; i++) t = t[63] ? ((t << 1) ^ CRC_POLY) : (t << 1);
      crc_table[b] = t;
    end
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    for (int i = 255; i < 512; i++) gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
    codec_ready = 1;
  endfunction

  function automatic bit [7:0] get_byte(flit_t f, int j);
    return f[8*j +: 8];
  endfunction

  function automatic flit_t put_byte(flit_t f, int j, bit [7:0] value);
    f[8*j +: 8] = value;
    return f;
  endfunction

  function automatic header_t header_of(flit_t f);
    return header_t'(f[95:0]);
  endfunction

  function automatic flit_t put_header(flit_t f, header_t h);
    f[95:0] = h;
    return f;
  endfunction

  function automatic beat_t beat_of(flit_t f, int b);
    return f[256*b +: 256];
  endfunction

  // Lane word L of beat b: symbol k is flit byte 32b+4k+L
  function automatic bit [63:0] lane_word(flit_t f, int b, int lane);
    bit [63:0] w;
    for (int k = 0; k < 8; k++) w[8*k +: 8] = f[8*(32*b + 4*k + lane) +: 8];
    return w;
  endfunction

  function automatic flit_t put_lane_word(flit_t f, int b, int lane, bit [63:0] w);
    for (int k = 0; k < 8; k++) f[8*(32*b + 4*k + lane) +: 8] = w[8*k +: 8];
    return f;
  endfunction

  // What a lane receiver does with an ordered-set word, from symbols 0 and 4 alone
  typedef enum int {OS_ENDS_LOW, OS_ENDS_HIGH, OS_CONTINUES} os_action_t;

  function automatic os_action_t os_word_action(bit [63:0] word);
    if (word[7:0] == SKP_END_SYMBOL) return OS_ENDS_LOW;
    if (word[39:32] == SKP_END_SYMBOL) return OS_ENDS_HIGH;
    return OS_CONTINUES;
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0) return 0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  // CRC-64 over bytes 0 to 241
  function automatic bit [63:0] crc_of(flit_t f);
    bit [63:0] crc;
    crc = '1;
    codec_init();
    for (int j = 0; j < 242; j++) crc = (crc << 8) ^ crc_table[crc[63:56] ^ f[8*j +: 8]];
    return crc;
  endfunction

  function automatic bit [63:0] crc_field(flit_t f);
    bit [63:0] c;
    for (int k = 0; k < 8; k++) c[63 - 8*k -: 8] = f[8*(242 + k) +: 8];
    return c;
  endfunction

  function automatic flit_t put_crc(flit_t f, bit [63:0] c);
    for (int k = 0; k < 8; k++) f[8*(242 + k) +: 8] = c[63 - 8*k -: 8];
    return f;
  endfunction

  function automatic int interleave_count(int i);
    return (i == 0) ? 84 : 83;
  endfunction

  // Check bytes of the three interleaves into bytes 250 to 255
  function automatic flit_t put_fec(flit_t f);
    bit [7:0] a;
    bit [7:0] b;
    bit [7:0] c1;
    int n;
    int p;
    codec_init();
    for (int i = 0; i < 3; i++) begin
      a = 0;
      b = 0;
      n = interleave_count(i);
      for (int m = 0; m < n; m++) begin
        p = n + 1 - m;
        a ^= f[8*(3*m + i) +: 8];
        b ^= gf_mul(f[8*(3*m + i) +: 8], gf_exp[p]);
      end
      c1 = gf_div(a ^ b, 8'h03);
      f[8*(250 + 2*i) +: 8] = c1;
      f[8*(251 + 2*i) +: 8] = a ^ c1;
    end
    return f;
  endfunction

  function automatic flit_t encode(flit_t f);
    return put_fec(put_crc(f, crc_of(f)));
  endfunction

  // Flit byte index of position p in interleave i
  function automatic int byte_at(int i, int p);
    int n;
    n = interleave_count(i);
    if (p == 1) return 250 + 2*i;
    if (p == 0) return 251 + 2*i;
    return 3*(n + 1 - p) + i;
  endfunction

  // Syndromes and single-symbol correction of each interleave
  function automatic fec_result_t fec_decode(flit_t f);
    fec_result_t r;
    bit [7:0] s0;
    bit [7:0] s1;
    int n;
    int p;
    codec_init();
    r = '0;
    for (int i = 0; i < 3; i++) begin
      n = interleave_count(i);
      s0 = 0;
      s1 = 0;
      for (p = 0; p <= n + 1; p++) begin
        s0 ^= f[8*byte_at(i, p) +: 8];
        s1 ^= gf_mul(f[8*byte_at(i, p) +: 8], gf_exp[p]);
      end
      if (s0 == 0 && s1 == 0) continue;
      if (s0 == 0 || s1 == 0) begin
        r.uncorrectable = 1;
        continue;
      end
      p = (gf_log[s1] - gf_log[s0] + 255) % 255;
      if (p > n + 1) begin
        r.uncorrectable = 1;
        continue;
      end
      r.valid[i] = 1;
      r.position[i] = 8'(byte_at(i, p));
      r.value[i] = s0;
    end
    return r;
  endfunction

  function automatic flit_t apply_fec(flit_t f, fec_result_t r);
    for (int i = 0; i < 3; i++)
      if (r.valid[i]) f[8*r.position[i] +: 8] ^= r.value[i];
    return f;
  endfunction

  // Verdict on a received flit, with the corrected bytes
  function automatic bit flit_good(flit_t raw, output flit_t fixed);
    fec_result_t r;
    r = fec_decode(raw);
    fixed = apply_fec(raw, r);
    if (r.uncorrectable) return 0;
    return crc_of(fixed) == crc_field(fixed);
  endfunction

  // Transmit lane spacing: three flits between two SKP runs
  localparam int RUN_SPACING_FLITS = 3;

  typedef enum int {LANES_FLIT, LANES_COPY, LANES_PAD, LANES_SKP} lane_choice_t;

  // What the lanes send at a flit boundary, from the flits since the last run
  // Beats counts the words of the ready flit and all behind it in the FIFO.
  function automatic lane_choice_t lane_choice(int flits_since_run, bit flit_ready, int beats, bit flushing,
                                               bit skp_due = 0);
    if (flits_since_run < RUN_SPACING_FLITS) begin
      if (flit_ready && !flushing && beats >= 8 * (RUN_SPACING_FLITS - flits_since_run) - 6) return LANES_FLIT;
      if (flit_ready && !flushing) return LANES_COPY;
      if (flits_since_run > 0) return LANES_PAD;
      return LANES_SKP;
    end
    if (flit_ready && !flushing && !skp_due) return LANES_FLIT;
    return LANES_SKP;
  endfunction

  // Pad flit: the SKP word on every lane and beat, sent with txN_os low
  function automatic flit_t pad_flit();
    flit_t f;
    for (int b = 0; b < 8; b++)
      for (int lane = 0; lane < 4; lane++) f = put_lane_word(f, b, lane, TX_SKP_WORD);
    return f;
  endfunction

  function automatic bit is_pad_word(bit [3:0][63:0] data);
    for (int lane = 0; lane < 4; lane++) if (data[lane] != TX_SKP_WORD) return 0;
    return 1;
  endfunction

  function automatic int seq_diff(bit [9:0] a, bit [9:0] b);
    return int'(10'(a - b));
  endfunction

  function automatic string kind_name(bit [1:0] k);
    case (k)
      KIND_IDLE: return "idle";
      KIND_PAYLOAD: return "payload";
      KIND_INIT: return "init";
      default: return "null";
    endcase
  endfunction

  function automatic string header_text(header_t h);
    return $sformatf("%s seq %0d ack %0d nak %0d vc %0d freed %0d/%0d/%0d/%0d dpid %03x mclass %0d%s",
                     kind_name(h.kind), h.seq, h.ack, h.nak_count, h.vc, h.freed[0], h.freed[1],
                     h.freed[2], h.freed[3], h.dpid, h.mclass, h.init_done ? " done" : "");
  endfunction

  // Credit rule: one reserved credit per VC and SLOTS_SHARED shared
  function automatic bit credit_ok(int outstanding [4], int vc);
    int shared_use;
    if (outstanding[vc] == 0) return 1;
    shared_use = 0;
    for (int v = 0; v < 4; v++) if (outstanding[v] > 1) shared_use += outstanding[v] - 1;
    return shared_use < SLOTS_SHARED;
  endfunction

  function automatic int shared_use_of(int outstanding [4]);
    int shared_use;
    shared_use = 0;
    for (int v = 0; v < 4; v++) if (outstanding[v] > 1) shared_use += outstanding[v] - 1;
    return shared_use;
  endfunction

  // Route table, VC remap and replay timeout
  class route_model;
    bit [7:0] entry [4096];
    bit written [256];
    bit [31:0] vc_remap;
    int replay_timeout;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (written[w]) written[w] = 0;
      foreach (entry[d]) entry[d] = 0;
      vc_remap = 32'hE4E4E4E4;
      if (reset_timeout == 0) $fatal(1, "replay timeout reset value not taken for the core period");
      replay_timeout = reset_timeout;
    endfunction

    function void write(int address, bit [31:0] data);
      int word;
      if (address < 4096) begin
        word = address >> 4;
        if (!written[word]) for (int k = 0; k < 16; k++) entry[16*word + k] = 0;
        written[word] = 1;
        entry[address] = data[7:0];
      end else if (address == CFG_VC_REMAP) begin
        vc_remap = data;
      end else if (address == CFG_REPLAY_TIMEOUT) begin
        replay_timeout = int'(data[15:0]);
      end
    endfunction

    function bit [7:0] lookup(bit [11:0] dpid);
      if (!written[dpid[11:4]]) return 0;
      return entry[dpid];
    endfunction

    function bit [1:0] out_vc(bit [3:0] mclass);
      return vc_remap[2*mclass +: 2];
    endfunction
  endclass

  // Outcome of one received flit at one link end
  typedef struct packed {
    bit accepted;
    bit ahead;
    bit duplicate;
    bit nak;
    bit cleared;
    bit to_active;
    bit apply_counts;
    bit dropped;
  } rx_result_t;

  // Receive rules of one link end
  class link_rx;
    link_state_t state;
    bit quiet;
    bit [9:0] expected;
    bit [3:0] nak_count;
    bit nak_sent;

    function new();
      state = LINK_RESET;
      quiet = 0;
      clear();
    endfunction

    function void clear();
      expected = 0;
      nak_count = 0;
      nak_sent = 0;
    endfunction

    function void copy_from(link_rx other);
      state = other.state;
      quiet = other.quiet;
      expected = other.expected;
      nak_count = other.nak_count;
      nak_sent = other.nak_sent;
    endfunction

    function bit same_as(link_rx other);
      return state == other.state && quiet == other.quiet && expected == other.expected &&
             nak_count == other.nak_count && nak_sent == other.nak_sent;
    endfunction

    local function void nak_step(ref rx_result_t r);
      if (!nak_sent) begin
        nak_count++;
        nak_sent = 1;
        r.nak = 1;
      end
    endfunction

    // Apply one flit; nak_inactive and hold_ack choose readings the table leaves open
    function rx_result_t receive(bit good, header_t h, bit nak_inactive = 0, bit hold_ack = 0);
      rx_result_t r;
      int diff;
      r = '0;

      // Drop every flit in the quiet time after a core reset
      if (state == LINK_RESET && quiet) begin
        r.dropped = 1;
        return r;
      end

      if (!good) begin
        r.dropped = 1;
        if (state == LINK_ACTIVE || nak_inactive) nak_step(r);
        return r;
      end
      if (h.kind == KIND_INIT) begin
        r.dropped = 1;
        case (state)
          LINK_RESET: begin
            if (h.init_done) begin
              state = LINK_ACTIVE;
              r.to_active = 1;
            end else begin
              state = LINK_ACK;
              clear();
              r.cleared = 1;
            end
          end
          LINK_ACK: begin
            if (h.init_done && !hold_ack) begin
              state = LINK_ACTIVE;
              r.to_active = 1;
            end else begin
              clear();
              r.cleared = 1;
            end
          end
          default: begin
            if (!h.init_done) begin
              state = LINK_ACK;
              clear();
              r.cleared = 1;
            end
          end
        endcase
        return r;
      end
      if (state == LINK_RESET) begin
        r.dropped = 1;
        return r;
      end
      if (state == LINK_ACK && hold_ack) begin
        r.dropped = 1;
        return r;
      end
      if (state == LINK_ACK) begin
        state = LINK_ACTIVE;
        r.to_active = 1;
      end
      r.apply_counts = 1;
      if (h.kind == KIND_IDLE) begin
        r.dropped = 1;
        return r;
      end
      diff = seq_diff(h.seq, expected);
      if (diff == 0) begin
        r.accepted = 1;
        expected++;
        nak_sent = 0;
      end else if (diff <= 511) begin
        r.ahead = 1;
        r.dropped = 1;
        nak_step(r);
      end else begin
        r.duplicate = 1;
        r.dropped = 1;
      end
      return r;
    endfunction
  endclass

endpackage
