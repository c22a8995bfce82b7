// Transmit lane monitor
package ll_lanes_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ll_ref_pkg::*;
  import ll_score_pkg::*;

  // Phases of the lanes that a reset can meet
  localparam bit [3:0] PHASE_COPY = 4'b0001;
  localparam bit [3:0] PHASE_PAD = 4'b0010;
  localparam bit [3:0] PHASE_FIRST = 4'b0100;
  localparam bit [3:0] PHASE_BOUNDARY = 4'b1000;

  function automatic string phase_name(bit [3:0] phase);
    case (phase)
      PHASE_COPY: return "copy";
      PHASE_PAD: return "pad";
      PHASE_FIRST: return "first flit after a run";
      PHASE_BOUNDARY: return "boundary at 1 or 2 flits";
      default: return "none";
    endcase
  endfunction

  // Phases of word index of a unit that started after since flits
  // A boundary is the last beat of the first or second flit after a run, where
  // the lanes look for the next flit, and the slot after it, in which a pad
  // is chosen.
  function automatic bit [3:0] phases_of(bit pad, bit copy, int since, int index);
    bit [3:0] phases;
    if (pad) return index == 0 && since >= 1 && since <= 2 ? PHASE_BOUNDARY : PHASE_PAD;
    phases = copy ? PHASE_COPY : 4'b0000;
    if (since == 0 && index <= 6) phases |= PHASE_FIRST;
    if (since <= 1 && index == 7) phases |= PHASE_BOUNDARY;
    if (since >= 1 && since <= 2 && index == 0 && !copy) phases |= PHASE_BOUNDARY;
    return phases;
  endfunction

  class tx_lane_monitor;
    string name;
    bit lenient;
    bit judging;
    string state = "power-on";

    // Pads are legal only while the bench holds this window open
    bit pads_open;

    // Spacing since the last run
    int flits_since_run;
    bit after_elecidle = 1;
    bit in_run;
    real last_run_end = -1.0;

    // Flit being assembled
    int beat;
    flit_t flit;
    bit pad_started;
    real flit_start;
    flit_t previous;
    bit previous_valid;

    // Phases of the word just seen, and whether the unit so far repeats the last flit
    bit unit_copy;
    bit [3:0] word_phases;

    // First header after each electrical idle
    bit idle_left;
    bit exit_header_seen;
    header_t exit_header;
    real exit_header_time;

    // What the last whole flit was, for the receiver behind the monitor
    bit copy_now;
    bit pad_now;

    // Last flit that was neither a copy nor a pad
    int new_flits;
    header_t new_header;
    real new_end;

    // Counts
    int violations;
    int violations_in [string];
    string first_violation;
    int runs;
    int runs_after_idle;
    int spacing_min = 1000;
    int whole_flits;
    int copies;
    int pads;
    int cuts;

    function new(string name);
      this.name = name;
    endfunction

    // Report a break of the lane rules, or count it in a lenient run
    function void violate(string text, real t);
      string line;
      line = $sformatf("%s tx lanes at %0.3f ns: %s (state %s)", name, t, text, state);
      violations++;
      if (violations_in.exists(state)) violations_in[state]++;
      else violations_in[state] = 1;
      if (violations == 1) first_violation = line;
      if (!lenient) fail(line);
      if (violations <= 3) say($sformatf("lane rule broken: %s", line));
    endfunction

    // One tx_clk cycle of the four lanes
    function void step(bit [3:0][63:0] data, bit [3:0] os, bit [3:0] elecidle, real t);
      copy_now = 0;
      pad_now = 0;
      word_phases = 0;

      // Electrical idle ends the count, and so does a bench not yet judging
      if (elecidle != 0 || !judging) begin
        if (beat != 0 && judging) cuts++;
        beat = 0;
        pad_started = 0;
        in_run = 0;
        flits_since_run = 0;
        after_elecidle = 1;
        previous_valid = 0;
        unit_copy = 0;
        idle_left = 1;
        exit_header_seen = 0;
        return;
      end

      // SKP run
      if (os != 0) begin
        if (!in_run) begin
          if (beat != 0) begin
            cuts++;
            violate($sformatf("SKP word after beat %0d of a flit", beat - 1), t);
          end
          runs++;
          if (after_elecidle) begin
            runs_after_idle++;
          end else begin
            if (flits_since_run < spacing_min) spacing_min = flits_since_run;
            if (lane_choice(flits_since_run, 0, 0, 0) != LANES_SKP)
              violate($sformatf("SKP run after %0d flits, %0d needed since the run that ended at %0.3f ns",
                                flits_since_run, RUN_SPACING_FLITS, last_run_end), t);
          end
          flits_since_run = 0;
        end
        in_run = 1;
        beat = 0;
        pad_started = 0;
        previous_valid = 0;
        unit_copy = 0;
        return;
      end
      if (in_run) last_run_end = t;
      in_run = 0;
      after_elecidle = 0;

      // Data word of a flit or a pad
      if (beat == 0) begin
        flit_start = t;
        pad_started = is_pad_word(data);
      end else if (pad_started != is_pad_word(data)) begin
        violate($sformatf("pad flit broken at beat %0d", beat), t);
        pad_started = 0;
      end
      for (int lane = 0; lane < 4; lane++) flit = put_lane_word(flit, beat, lane, data[lane]);
      track_copy(data);
      word_phases = phases_of(pad_started, unit_copy, flits_since_run, beat);
      beat++;
      if (beat < 8) return;
      beat = 0;
      whole_flits++;
      if (pad_started) begin
        pads++;
        pad_now = 1;
        if (lane_choice(flits_since_run, 0, 0, 1) != LANES_PAD)
          violate($sformatf("pad flit after %0d flits since the last run, where the lanes owe no pad",
                            flits_since_run), t);
        else if (!pads_open)
          violate("pad flit outside a flush of the transmit FIFO", t);
        previous_valid = 0;
      end else begin
        judge_repeat(t);
        if (!copy_now) begin
          new_flits++;
          new_header = header_of(flit);
          new_end = t;
        end
        previous = flit;
        previous_valid = 1;
        if (idle_left) begin
          idle_left = 0;
          exit_header_seen = 1;
          exit_header = header_of(flit);
          exit_header_time = flit_start;
        end
      end
      flits_since_run++;
    endfunction

    // Follow whether the words of this unit so far are those of the last flit
    // Only a numbered flit is surely copied, since an idle flit with unchanged
    // counts goes out again word for word as a new flit.
    function void track_copy(bit [3:0][63:0] data);
      flit_t same;
      if (beat == 0) unit_copy = previous_valid && !pad_started && flits_since_run >= 1 &&
                                 flits_since_run < RUN_SPACING_FLITS && numbered(previous);
      if (!unit_copy) return;
      same = previous;
      for (int lane = 0; lane < 4; lane++) same = put_lane_word(same, beat, lane, data[lane]);
      unit_copy = same == previous;
    endfunction

    function bit numbered(flit_t f);
      header_t h;
      h = header_of(f);
      return h.kind == KIND_PAYLOAD || h.kind == KIND_NULL;
    endfunction

    // The unit on the pins carries a sequence number, once its header is seen
    function bit unit_numbered();
      return !in_run && beat > 0 && !pad_started && numbered(flit);
    endfunction

    // Phases of the transmit FIFO's reader, lead cycles after the word just seen
    // Only the unit now on the pins is known, so a lead past its end gives
    // no phase, except the boundary after the first or second flit.
    function bit [3:0] phases_ahead(int lead);
      int index;
      if (in_run || beat == 0) return 0;
      index = beat - 1 + lead;
      if (index <= 7) return phases_of(pad_started, unit_copy, flits_since_run, index);
      if (index == 8 && !pad_started && flits_since_run <= 1) return PHASE_BOUNDARY;
      return 0;
    endfunction

    // A flit sent again whole within the spacing is a copy, the same eight words
    // A replay carries a fresh header, so only a repeat with an equal header is judged.
    function void judge_repeat(real t);
      header_t h;
      header_t p;
      if (!previous_valid || flits_since_run < 1 || flits_since_run >= RUN_SPACING_FLITS) return;
      h = header_of(flit);
      p = header_of(previous);
      if (flit == previous) begin
        copies++;
        copy_now = 1;
      end else if (h == p && (h.kind == KIND_PAYLOAD || h.kind == KIND_NULL)) begin
        violate($sformatf("copy of %s differs from the flit it repeats", header_text(h)), t);
      end
    endfunction

    function string summary();
      string states;
      states = "";
      foreach (violations_in[where]) states = {states, $sformatf(", %0d in %0s", violations_in[where], where)};
      return $sformatf("%s tx lanes: %0d flits, %0d copies, %0d pads, %0d cut, %0d SKP runs (%0d on leaving electrical idle), fewest flits between runs %0d, %0d rule breaks%0s",
                       name, whole_flits, copies, pads, cuts, runs, runs_after_idle,
                       spacing_min == 1000 ? -1 : spacing_min, violations, states);
    endfunction
  endclass

  // The far end must reject a pad flit: show it once in the run log
  function automatic void check_pad_flit();
    fec_result_t r;
    flit_t fixed;
    flit_t pad;
    bit good;
    string fec;
    string verdict;
    pad = pad_flit();
    r = fec_decode(pad);
    good = flit_good(pad, fixed);
    fec = r.uncorrectable ? "uncorrectable" : r.valid != 0 ? "corrects a symbol" : "clean";
    verdict = good ? "good" : "bad";
    say($sformatf("pad flit: FEC %0s, CRC %016x against field %016x, verdict %0s", fec, crc_of(fixed),
                  crc_field(fixed), verdict));
    if (good) fail("specification fault: a pad flit passes the far end's FEC and CRC check");
  endfunction

endpackage
