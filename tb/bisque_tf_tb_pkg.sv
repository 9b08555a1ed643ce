// Bisque-TF testbench package

package bisque_tf_tb_pkg;

  localparam int STREAMS = 16;
  localparam int TILES = 8;
  localparam int SLOTS = 21;
  localparam int WORDS = 12;
  localparam int ROWS = 12;
  localparam int FRAME_WORDS = 6;
  localparam int LATENCY_LIMIT = 72;

  // The latency L of the built RTL at LANES = 8, from the buffers' sample of
  // a crossing's first read to the sample of its sixth frame word (Bisque-TF
  // specification, Pipeline and schedule). Every frame is held to it.
  localparam int LATENCY_CYCLES = 56;
  localparam int HISTORY = 32;

  // Cycles that the bench's own DELAY choice leaves between the last word of
  // a crossing and the read of its slot
  localparam int DATA_MARGIN = 30;

  // A read may begin up to this many edges after the last edge of the APB
  // transfer that clears RUN
  localparam int CLEAR_READ_LAG = 2;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SCHED = 12'h004;
  localparam logic [11:0] ADDR_ISOLATION = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_SKID = 12'h010;
  localparam logic [11:0] ADDR_ERROR_MARKER = 12'h014;
  localparam logic [11:0] ADDR_ERROR_WORDS = 12'h018;
  localparam logic [11:0] ADDR_STREAM = 12'h040;
  localparam logic [11:0] ADDR_PHASE = 12'h080;
  localparam logic [11:0] ADDR_EM_TABLE = 12'h800;
  localparam logic [11:0] ADDR_HAD_TABLE = 12'hC00;

  localparam logic [31:0] SCHED_RESET = 32'h0000_0003;

  function automatic int modulo(int value, int base);
    int result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  function automatic int floor_div(int value, int base);
    return (value - modulo(value, base)) / base;
  endfunction

  // Choose between two texts without padding the shorter one
  function automatic string pick(bit condition, string if_true, string if_false);
    return condition ? if_true : if_false;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15) * 32'h85EB_CA6B ^ (c + 32'h1656_67B1) * 32'hC2B2_AE35;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // Crossing variants of one stream
  localparam int VARIANT_NORMAL = 0;
  localparam int VARIANT_NO_MARKER = 1;
  localparam int VARIANT_EXTRA_WORD = 2;
  localparam int VARIANT_SHORT = 3;
  localparam int VARIANT_SKIP = 4;
  localparam int VARIANT_EARLY_MARKER = 5;
  localparam int VARIANT_LATE_MARKER = 6;

  // Traffic grid and stream settings
  //
  // Grid crossing j starts on stream 0 at edge floor(425 j / 16). Stream s
  // runs phase16[s] sixteenths of a cycle behind stream 0 (negative leads).
  class stream_plan;
    int phase16[STREAMS];
    bit gaps_on;
    int gap_seed;
    int variant[int];
    int streams;

    function new();
      streams = STREAMS;
      gaps_on = 1;
      gap_seed = 1;
      for (int s = 0; s < STREAMS; s++)
        phase16[s] = 0;
    endfunction

    function int start_edge(int j);
      return floor_div(425 * j, 16);
    endfunction

    function int marker_at(int s, int j);
      return floor_div(425 * j + phase16[s], 16);
    endfunction

    // First grid crossing whose markers all come at or after the edge
    function int first_crossing_after(int edge_at);
      int lead = 0;
      int j;
      for (int s = 0; s < streams; s++)
        if (phase16[s] < lead)
          lead = phase16[s];
      j = floor_div(edge_at * 16 - lead, 425) - 1;
      while (marker_at(0, j) < edge_at || floor_div(425 * j + lead, 16) < edge_at)
        j++;
      return j;
    endfunction

    function void set_variant(int s, int j, int kind);
      variant[s * 65536 + j] = kind;
    endfunction

    function int variant_of(int s, int j);
      int key = s * 65536 + j;
      return variant.exists(key) ? variant[key] : VARIANT_NORMAL;
    endfunction

    // Word edges of one crossing of one stream, one word in two cycles with
    // single-cycle gaps that still end two cycles before the next marker
    function int schedule(int s, int j, ref int edges[$], ref bit firsts[$], ref int words[$], ref bit marker_words[$]);
      int kind = variant_of(s, j);
      int t0 = marker_at(s, j);
      int budget = marker_at(s, j + 1) - t0 - 24;
      int count = WORDS;
      int gaps = 0;
      bit [11:0] gap_before = '0;
      int edge_at = t0;
      edges.delete();
      firsts.delete();
      words.delete();
      marker_words.delete();
      if (kind == VARIANT_SKIP)
        return 0;
      if (gaps_on && kind == VARIANT_NORMAL)
        gaps = mix(s, j, gap_seed) % (budget + 1);
      for (int g = 0; g < 40 && gaps > 0; g++) begin
        int w = 1 + mix(s, j, gap_seed + 100 + g) % 11;
        if (!gap_before[w]) begin
          gap_before[w] = 1;
          gaps--;
        end
      end
      // A crossing 13 cycles late runs into the next one, which must be skipped
      if (kind == VARIANT_LATE_MARKER)
        edge_at = t0 + 13;
      if (kind == VARIANT_EXTRA_WORD)
        count = WORDS + 1;
      else if (kind == VARIANT_SHORT)
        count = WORDS - 1;
      for (int w = 0; w < count; w++) begin
        if (w > 0)
          edge_at += 2 + gap_before[w];
        edges.push_back(edge_at);
        words.push_back(w);
        // A stream-0 marker 16 cycles into the crossing, with four more words
        if (kind == VARIANT_EARLY_MARKER && w >= 8) begin
          firsts.push_back(w == 8);
          marker_words.push_back(1);
        end else begin
          firsts.push_back(w == 0 && kind != VARIANT_NO_MARKER);
          marker_words.push_back(0);
        end
      end
      return count;
    endfunction

    // Counter value (in grid crossings) that a marker of (s, j) sees
    function int counter_at(int s, int j, bit use_b);
      int t = marker_at(s, j);
      int lag = use_b ? 13 : 0;
      int i = floor_div((t - lag) * 16, 425) + 2;
      while (start_edge(i) + lag > t)
        i--;
      return i;
    endfunction

    function int grid_phase(int s, int j);
      return marker_at(s, j) - start_edge(counter_at(s, j, 0));
    endfunction

    function int offset_for(int s, bit use_b, int j);
      int value = counter_at(s, j, use_b) - j;
      for (int k = 1; k < streams; k++)
        if (counter_at(s, j + k, use_b) - (j + k) != value)
          $display("note: stream %0d markers sit next to a counter step", s);
      return modulo(value, SLOTS);
    endfunction

    // Smallest DELAY that leaves DATA_MARGIN cycles between the last word
    // of a crossing on the latest stream and the read of its slot
    function int needed_delay(int read_phase);
      int lag = 0;
      for (int s = 0; s < streams; s++)
        if (floor_div(phase16[s], 16) + 1 > lag)
          lag = floor_div(phase16[s], 16) + 1;
      for (int d = 1; d <= 20; d++)
        if (floor_div(425 * d, 16) + read_phase + 3 >= lag + 25 + DATA_MARGIN + 2)
          return d;
      return 21;
    endfunction

    function string phase_list();
      string text = "";
      for (int s = 0; s < streams; s++)
        text = {text, $sformatf(" %0.2f", phase16[s] / 16.0)};
      return text;
    endfunction
  endclass

  // One read of a slot, as the interface's alignment rules predict it
  typedef struct {
    int read_edge;
    int start_edge;
    int start_index;
    int slot;
    bit valid;
    bit known;
    int case_index;
    bit optional;
    int cutoff;
    int spacing;
    logic [15:0] missing;
  } read_t;

  typedef struct {
    int edge_index;
    int value;
    bit known;
    bit seen;
  } phase_t;

  typedef struct {
    int          first_edge;
    int          last_edge;
    logic [31:0] words[FRAME_WORDS];
  } frame_t;

  // Port-level alignment model
  //
  // The model sees the tower ports as the design samples them, one call of
  // step() for every rising edge of clk, and predicts crossing starts, slot
  // reads, frame validity, sticky errors and PHASE values.
  class alignment_model;
    string name;

    int delay;
    int read_phase;
    int offset[STREAMS];
    bit select[STREAMS];

    bit running;
    bit clearing;
    int run_at;
    int run_edge;

    bit started;
    int last_start;
    bit last_by_timer;
    int starts;
    int counter_a;
    int a_history[HISTORY];
    int step_edges[$];

    bit active[STREAMS];
    int count[STREAMS];
    int current_slot[STREAMS];
    int marker_edge[STREAMS];

    bit slot_bit[SLOTS][STREAMS];
    int record_tag[SLOTS][STREAMS];
    int record_count[SLOTS][STREAMS];
    bit record_ok[SLOTS][STREAMS];
    int record_last[SLOTS][STREAMS];

    read_t pending[$];
    read_t reads[$];

    // Reads that PHASE lowered during a run pushed too close to the one before
    int last_read_begin;
    int phase_at;
    int phase_next;
    read_t skipped[$];

    bit timer_error;
    bit timer_maybe;
    bit [15:0] marker_error;
    bit [15:0] marker_maybe;
    bit [15:0] words_error;
    bit [15:0] words_maybe;

    phase_t phases[STREAMS][$];

    function new(string name = "model");
      this.name = name;
      run_at = -1;
      run_edge = -1;
      last_read_begin = -1000;
      phase_at = -1;
      reset_config();
      clear_sticky();
      running = 0;
      clearing = 0;
      for (int s = 0; s < STREAMS; s++)
        phases[s].push_back('{edge_index: -1000, value: 0, known: 1, seen: 0});
    endfunction

    function void reset_config();
      delay = 3;
      read_phase = 0;
      for (int s = 0; s < STREAMS; s++) begin
        offset[s] = 0;
        select[s] = 0;
      end
    endfunction

    function void clear_sticky();
      timer_error = 0;
      timer_maybe = 0;
      marker_error = '0;
      marker_maybe = '0;
      words_error = '0;
      words_maybe = '0;
    endfunction

    function void copy_config(alignment_model other);
      delay = other.delay;
      read_phase = other.read_phase;
      offset = other.offset;
      select = other.select;
    endfunction

    // Set RUN: counters, timer, slot bits and stream states start afresh
    function void set_run(int edge_index);
      running = 1;
      clearing = 0;
      run_edge = edge_index;
      started = 0;
      starts = 0;
      counter_a = SLOTS - 1;
      last_start = 0;
      last_by_timer = 0;
      for (int i = 0; i < HISTORY; i++)
        a_history[i] = SLOTS - 1;
      step_edges.delete();
      pending.delete();
      for (int s = 0; s < STREAMS; s++) begin
        active[s] = 0;
        count[s] = 0;
        marker_edge[s] = -1000;
        push_phase(s, edge_index, phases[s][$].value, 0, 0);
        for (int k = 0; k < SLOTS; k++)
          slot_bit[k][s] = 0;
      end
    endfunction

    // Clear RUN somewhere between two edges of an APB transfer
    function void begin_clear(int edge_index);
      clearing = 1;
      foreach (pending[i])
        pending[i].optional = 1;
    endfunction

    function void end_clear(int edge_index);
      // Keep the reads that may have begun before RUN fell, and drop the rest
      while (pending.size() > 0) begin
        read_t r = pending.pop_front();
        if (r.read_edge <= edge_index + CLEAR_READ_LAG) begin
          r.optional = 1;
          finish_read(r, -1);
        end
      end
      running = 0;
      clearing = 0;
    endfunction

    // Core reset: frames in flight may be lost, registers return to reset
    function void core_reset(int edge_index);
      while (pending.size() > 0) begin
        read_t r = pending.pop_front();
        r.optional = 1;
        finish_read(r, -1);
      end
      foreach (reads[i])
        if (reads[i].cutoff < 0 || reads[i].cutoff > edge_index)
          if (reads[i].read_edge > edge_index - 200)
            reads[i].cutoff = edge_index;
      running = 0;
      clearing = 0;
      last_read_begin = -1000;
      reset_config();
      clear_sticky();
      for (int s = 0; s < STREAMS; s++)
        push_phase(s, edge_index, 0, 1, 0);
    endfunction

    function void push_phase(int s, int edge_index, int value, bit known, bit seen);
      phases[s].push_back('{edge_index: edge_index, value: value, known: known, seen: seen});
      while (phases[s].size() > 8)
        void'(phases[s].pop_front());
    endfunction

    function void flag_timer();
      if (clearing)
        timer_maybe = 1;
      else
        timer_error = 1;
    endfunction

    function void flag_marker(int s);
      if (clearing)
        marker_maybe[s] = 1;
      else
        marker_error[s] = 1;
    endfunction

    function void flag_words(int s);
      if (clearing)
        words_maybe[s] = 1;
      else
        words_error[s] = 1;
    endfunction

    function bit stepped_at(int edge_index);
      foreach (step_edges[i])
        if (step_edges[i] == edge_index)
          return 1;
      return 0;
    endfunction

    // Sample the slot bits at the start of a read and clear them
    function void finish_read(read_t r, int edge_index);
      int tag;
      r.valid = 1;
      r.missing = '0;
      for (int s = 0; s < STREAMS; s++)
        if (!slot_bit[r.slot][s]) begin
          r.valid = 0;
          r.missing[s] = 1;
        end
      tag = record_tag[r.slot][0];
      r.known = r.valid;
      for (int s = 0; s < STREAMS; s++) begin
        if (record_count[r.slot][s] != WORDS || !record_ok[r.slot][s] || record_tag[r.slot][s] != tag)
          r.known = 0;
        if (record_last[r.slot][s] > r.start_edge)
          r.known = 0;
      end
      r.case_index = tag;
      if (edge_index >= 0)
        for (int s = 0; s < STREAMS; s++)
          slot_bit[r.slot][s] = 0;
      reads.push_back(r);
    endfunction

    function void step(int edge_index, logic [15:0] valid, logic [15:0] first,
                       int case_tag[STREAMS], int word_tag[STREAMS]);
      int reading_slot;
      bit start;
      bit by_timer;
      bit displaced;

      if (phase_at >= 0 && edge_index == phase_at)
        read_phase = phase_next;
      if (run_at >= 0 && edge_index == run_at)
        set_run(edge_index);
      if (!running)
        return;

      // Begin reads due at this edge
      reading_slot = -1;
      while (pending.size() > 0 && pending[0].read_edge <= edge_index) begin
        read_t r = pending.pop_front();
        finish_read(r, edge_index);
        reading_slot = r.slot;
      end

      // Find a crossing start
      start = 0;
      by_timer = 0;
      displaced = 0;
      if (valid[0] && first[0]) begin
        if (!started)
          start = 1;
        else if (edge_index - last_start == 26 || edge_index - last_start == 27)
          start = 1;
        else if (last_by_timer && edge_index - last_start == 25)
          start = 1;
        else begin
          flag_timer();
          displaced = 1;
        end
      end
      if (!start && started && edge_index - last_start >= 27) begin
        start = 1;
        by_timer = 1;
        flag_timer();
      end

      // Step counter A and schedule the read
      if (start) begin
        read_t r;
        counter_a = (counter_a + 1) % SLOTS;
        started = 1;
        last_start = edge_index;
        last_by_timer = by_timer;
        step_edges.push_back(edge_index);
        while (step_edges.size() > 4)
          void'(step_edges.pop_front());
        for (int s = 1; s < STREAMS; s++)
          if (!select[s] && marker_edge[s] == edge_index - 1)
            flag_marker(s);
        if (starts >= delay) begin
          r.start_edge = edge_index;
          r.read_edge = edge_index + read_phase + 3;
          r.start_index = starts;
          r.slot = modulo(counter_a - delay, SLOTS);
          r.valid = 0;
          r.known = 0;
          r.case_index = -1;
          r.optional = clearing;
          r.cutoff = -1;

          // Skip a read that would begin fewer than 25 cycles after the last
          r.spacing = edge_index + read_phase - last_read_begin;
          if (r.spacing >= 25) begin
            pending.push_back(r);
            last_read_begin = edge_index + read_phase;
          end else begin
            skipped.push_back(r);
          end
        end
        starts++;
      end
      a_history[modulo(edge_index, HISTORY)] = counter_a;

      // Streams
      for (int s = 0; s < STREAMS; s++) begin
        if (!valid[s])
          continue;

        // A displaced stream-0 marker opens nothing, and the rest of the
        // crossing is dropped as words beyond the twelfth
        if (s == 0 && displaced) begin
          if (active[s] && count[s] < WORDS)
            flag_words(s);
          count[s] = WORDS;
          continue;
        end

        if (first[s]) begin
          int counter;
          int slot;
          if (select[s])
            counter = a_history[modulo(edge_index - 13, HISTORY)];
          else
            counter = counter_a;

          if (select[s]) begin
            if (stepped_at(edge_index - 12) || stepped_at(edge_index - 13) || stepped_at(edge_index - 14))
              flag_marker(s);
          end else if (s != 0) begin
            if (start || stepped_at(edge_index - 1))
              flag_marker(s);
          end

          if (active[s] && count[s] < WORDS)
            flag_words(s);

          slot = modulo(counter - offset[s], SLOTS);
          active[s] = 1;
          count[s] = 1;
          current_slot[s] = slot;
          marker_edge[s] = edge_index;
          record_tag[slot][s] = case_tag[s];
          record_count[slot][s] = 1;
          record_ok[slot][s] = (word_tag[s] == 0);
          record_last[slot][s] = edge_index;
          if (slot != reading_slot)
            slot_bit[slot][s] = 1;

          if (started)
            push_phase(s, edge_index, edge_index - last_start, 1, 1);
          else
            push_phase(s, edge_index, 0, 0, 1);
        end else begin
          int slot;
          if (!active[s])
            continue;
          if (count[s] >= WORDS) begin
            flag_words(s);
            continue;
          end
          count[s]++;
          slot = current_slot[s];
          if (case_tag[s] != record_tag[slot][s] || word_tag[s] != count[s] - 1)
            record_ok[slot][s] = 0;
          record_count[slot][s] = count[s];
          record_last[slot][s] = edge_index;
        end
      end
    endfunction

    // A PHASE read is right when it shows a value that the register held at
    // some edge of the window in which the transfer could have sampled it.
    function bit phase_matches(int s, logic [31:0] value, int from_edge, int to_edge);
      for (int i = 0; i < phases[s].size(); i++) begin
        int held_from = phases[s][i].edge_index;
        int held_to = (i + 1 < phases[s].size()) ? phases[s][i + 1].edge_index : to_edge + 1;
        if (held_to < from_edge || held_from > to_edge)
          continue;
        if (value[8] != phases[s][i].seen)
          continue;
        if (!phases[s][i].known || value[4:0] == phases[s][i].value[4:0])
          return 1;
      end
      return 0;
    endfunction

    function string phase_text(int s);
      string text = "";
      foreach (phases[s][i])
        text = {text, $sformatf(" %0d:%0s%0d%0s", phases[s][i].edge_index,
                                pick(phases[s][i].seen, "+", "-"), phases[s][i].value,
                                pick(phases[s][i].known, "", "?"))};
      return text;
    endfunction
  endclass

  // Frames seen at the port against the reads that a model predicted
  class frame_checker;
    int latency;
    int switch_from;
    int switch_to;
    bit switch_whole;
    int unchecked_from;
    int unchecked_to;
    bit data_check;
    logic [31:0] expected[$];
    logic [31:0] expected_alt[$];
    int errors;
    int now_edge;
    int window_unchecked;
    int window_either;

    function new();
      latency = -1;
      switch_from = 32'h7FFF_FFFF;
      switch_to = 32'h7FFF_FFFF;
      switch_whole = 0;
      unchecked_from = 32'h7FFF_FFFF;
      unchecked_to = -1;
      data_check = 1;
      errors = 0;
      now_edge = 0;
      window_unchecked = 0;
      window_either = 0;
    endfunction

    function void fail(bit report, string text);
      if (report) begin
        if (errors < 40)
          $display("BENCH FAIL: edge %0d: %s", now_edge, text);
        errors++;
      end
    endfunction

    function bit is_optional(read_t r);
      int frame_end = r.read_edge + ((latency >= 0) ? latency : LATENCY_LIMIT);
      return r.optional || (r.cutoff >= 0 && frame_end >= r.cutoff);
    endfunction

    function bit frame_equal(frame_t f, int x, bit alt);
      for (int w = 0; w < FRAME_WORDS; w++)
        if (f.words[w] !== (alt ? expected_alt[x * FRAME_WORDS + w] : expected[x * FRAME_WORDS + w]))
          return 0;
      return 1;
    endfunction

    function bit frame_equal_sets(int x);
      for (int w = 0; w < FRAME_WORDS; w++)
        if (expected[x * FRAME_WORDS + w] !== expected_alt[x * FRAME_WORDS + w])
          return 0;
      return 1;
    endfunction

    function string frame_text(frame_t f, int x, bit alt);
      string text = "";
      for (int w = 0; w < FRAME_WORDS; w++) begin
        logic [31:0] want = alt ? expected_alt[x * FRAME_WORDS + w] : expected[x * FRAME_WORDS + w];
        text = {text, $sformatf("\n    word %0d: %08h expected %08h%s", w, f.words[w], want,
                                pick(f.words[w] === want, "", "  <<"))};
      end
      return text;
    endfunction

    // Match frames[frame_from:] to m.reads[read_from:], frame by frame in
    // order, each at the fixed latency L after its read. Returns the number
    // of mismatches.
    function int match(alignment_model m, int read_from, frame_t frames[$], int frame_from, bit report,
                       bit allow_unknown, output int matched, output int checked);
      int mismatches = 0;
      int ri = read_from;
      bit skipped = 0;
      matched = 0;
      checked = 0;
      for (int fi = frame_from; fi < frames.size(); fi++) begin
        frame_t f = frames[fi];
        read_t r;
        int target;

        // Take L from the first frame of the run
        if (latency < 0) begin
          int k = ri;
          while (k < m.reads.size() && !m.reads[k].valid)
            k++;
          if (k >= m.reads.size()) begin
            fail(report, $sformatf("frame ending at edge %0d comes before any crossing read", f.last_edge));
            mismatches++;
            continue;
          end
          if (!report)
            return mismatches + 1;
          latency = f.last_edge - m.reads[k].read_edge;
          $display("latency L = %0d cycles, from the read at edge %0d to the sixth word at edge %0d",
                   latency, m.reads[k].read_edge, f.last_edge);
          if (latency > LATENCY_LIMIT || latency < FRAME_WORDS) begin
            fail(report, $sformatf("latency L = %0d is outside %0d to %0d", latency, FRAME_WORDS, LATENCY_LIMIT));
            mismatches++;
          end
          if (latency != LATENCY_CYCLES) begin
            fail(report, $sformatf("latency L = %0d differs from the specified %0d", latency, LATENCY_CYCLES));
            mismatches++;
          end
        end

        target = f.last_edge - latency;
        while (ri < m.reads.size() && m.reads[ri].read_edge < target) begin
          if (m.reads[ri].valid) begin
            if (is_optional(m.reads[ri]))
              skipped = 1;
            else begin
              fail(report, $sformatf("missing frame of the crossing read at edge %0d (slot %0d, case crossing %0d)",
                                     m.reads[ri].read_edge, m.reads[ri].slot, m.reads[ri].case_index));
              mismatches++;
            end
          end
          ri++;
        end
        if (ri >= m.reads.size() || m.reads[ri].read_edge != target) begin
          fail(report, $sformatf("frame at edges %0d to %0d matches no crossing read at edge %0d (L = %0d)",
                                 f.first_edge, f.last_edge, target, latency));
          mismatches++;
          continue;
        end
        r = m.reads[ri];
        ri++;
        if (!r.valid) begin
          fail(report, $sformatf("frame sent for the crossing read at edge %0d, although streams %04h never opened slot %0d",
                                 r.read_edge, r.missing, r.slot));
          mismatches++;
          continue;
        end
        if (is_optional(r) && skipped) begin
          fail(report, $sformatf("frame of the crossing read at edge %0d follows a lost frame", r.read_edge));
          mismatches++;
          continue;
        end
        matched++;

        // Compare the words
        if (!data_check || (r.read_edge >= unchecked_from && r.read_edge <= unchecked_to))
          continue;
        if (!r.known) begin
          if (!allow_unknown) begin
            fail(report, $sformatf("crossing read at edge %0d (slot %0d) holds no single case crossing, so it cannot be checked",
                                   r.read_edge, r.slot));
            mismatches++;
          end
          continue;
        end
        // A tile samples ISOLATION at row 0, so a crossing read before the
        // write began has the first setting, although its frame may end later.
        if (f.last_edge < switch_from || (switch_whole && r.read_edge < switch_from)) begin
          if (!frame_equal(f, r.case_index, 0)) begin
            fail(report, $sformatf("frame of case crossing %0d (read at edge %0d) differs:%s",
                                   r.case_index, r.read_edge, frame_text(f, r.case_index, 0)));
            mismatches++;
          end
        end else if (r.read_edge > switch_to) begin
          if (!frame_equal(f, r.case_index, 1)) begin
            fail(report, $sformatf("frame of case crossing %0d (read at edge %0d, after the change) differs from the second configuration:%s",
                                   r.case_index, r.read_edge, frame_text(f, r.case_index, 1)));
            mismatches++;
          end
        end else if (frame_equal_sets(r.case_index)) begin
          if (!frame_equal(f, r.case_index, 0)) begin
            fail(report, $sformatf("frame of case crossing %0d (read at edge %0d, during the change) differs:%s",
                                   r.case_index, r.read_edge, frame_text(f, r.case_index, 0)));
            mismatches++;
          end
        end else if (switch_whole) begin
          // A setting that one register write changes must give the whole
          // frame one setting or the other
          if (!frame_equal(f, r.case_index, 0) && !frame_equal(f, r.case_index, 1)) begin
            fail(report, $sformatf("frame of case crossing %0d (read at edge %0d, during the change) matches neither setting:%s",
                                   r.case_index, r.read_edge, frame_text(f, r.case_index, 1)));
            mismatches++;
          end else if (report) begin
            window_either++;
          end
        end else begin
          // A crossing calibrated while the entries are being written sees a
          // mix of both sets, which neither frame file gives.
          window_unchecked++;
          continue;
        end
        checked++;
      end

      // Frames that are overdue
      while (ri < m.reads.size()) begin
        read_t r = m.reads[ri];
        if (r.valid && !is_optional(r) && (latency < 0 || r.read_edge + latency < now_edge - 2)) begin
          fail(report, $sformatf("missing frame of the crossing read at edge %0d (slot %0d, case crossing %0d)",
                                 r.read_edge, r.slot, r.case_index));
          mismatches++;
        end
        ri++;
      end
      return mismatches;
    endfunction
  endclass

endpackage
