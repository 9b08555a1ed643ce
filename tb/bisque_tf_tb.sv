// Bisque-TF top-level testbench

module bisque_tf_tb;
  import bisque_tf_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CROSSINGS = 256;
  localparam int FILLER = 5;
  localparam int REFERENCE_CROSSING = 64;
  localparam real APB_HALF_PERIOD = 5.0;

  // Ports
  logic          clk;
  logic          rst_n;
  logic [1023:0] tower_data;
  logic [15:0]   tower_valid;
  logic [15:0]   tower_first;
  logic [31:0]   cand_data;
  logic          cand_valid;
  logic          cand_first;
  logic          apb_pclk;
  logic          apb_presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [83:0]   scan_in;
  logic [83:0]   scan_out;
  logic          scan_en;
  logic          test_mode;

  int core_edge;
  logic monitor_enable;

  bisque_tf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tower_data (tower_data),
    .tower_valid(tower_valid),
    .tower_first(tower_first),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  stream_driver u_streams (
    .clk        (clk),
    .tower_data (tower_data),
    .tower_valid(tower_valid),
    .tower_first(tower_first)
  );

  frame_monitor u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (monitor_enable),
    .cand_data (cand_data),
    .cand_valid(cand_valid),
    .cand_first(cand_first)
  );

  apb_master u_apb (
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Clocks
  real period_ns;
  real clk_low_ns;
  real clk_high_ns;

  initial begin
    period_ns = 0.941;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns given, using %0.3f ns", period_ns);
    clk_low_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #2.7;
    forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
  end

  initial begin
    core_edge = 0;
    monitor_enable = 1'b0;
  end

  // Test mode held off
  initial begin
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // Reporting
  int errors;
  string test_name;

  initial errors = 0;

  function automatic void fail(string text);
    if (errors < 40)
      $display("BENCH FAIL: edge %0d (%0.1f ns): %s", core_edge, $realtime, text);
    errors++;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns, edge %0d] %s", $realtime, core_edge, text);
  endfunction

  function automatic int total_errors();
    return errors + u_frames.errors + u_apb.errors + u_streams.errors + frame_check.errors;
  endfunction

  task automatic finish_bench();
    expect_no_new_frames();
    $display("FIGURE cycles %0d", core_edge);
    if (total_errors() == 0) begin
      $display("%s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #150us;
    fail("watchdog expired");
    finish_bench();
  end

  // Case data
  int case_crossings;
  string case_name;
  bit has_alt;
  logic [31:0]  meta_mem[0:3];
  logic [127:0] tower_mem[0:MAX_CROSSINGS*TILES*ROWS-1];
  logic [31:0]  config_mem[0:512];
  logic [31:0]  config_alt_mem[0:512];
  logic [31:0]  frame_mem[0:MAX_CROSSINGS*FRAME_WORDS-1];
  logic [31:0]  frame_alt_mem[0:MAX_CROSSINGS*FRAME_WORDS-1];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    case_name = name;
    case_crossings = 0;
    has_alt = 0;
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    if (!file_exists({dir, "meta.hex"}) || !file_exists({dir, "towers.hex"}) ||
        !file_exists({dir, "config.hex"}) || !file_exists({dir, "frames.hex"})) begin
      fail({"case ", name, " is missing or incomplete"});
      return;
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    $readmemh({dir, "towers.hex"}, tower_mem);
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "frames.hex"}, frame_mem);
    if (file_exists({dir, "config_alt.hex"}) && file_exists({dir, "frames_alt.hex"})) begin
      $readmemh({dir, "config_alt.hex"}, config_alt_mem);
      $readmemh({dir, "frames_alt.hex"}, frame_alt_mem);
      has_alt = 1;
    end
    case_crossings = int'(meta_mem[0]);
    if (case_crossings < 1 || case_crossings > MAX_CROSSINGS) begin
      fail($sformatf("case %s gives %0d crossings", name, case_crossings));
      case_crossings = 0;
      return;
    end
    frame_check.expected.delete();
    frame_check.expected_alt.delete();
    for (int i = 0; i < case_crossings * FRAME_WORDS; i++) begin
      frame_check.expected.push_back(frame_mem[i]);
      frame_check.expected_alt.push_back(has_alt ? frame_alt_mem[i] : frame_mem[i]);
    end
    note($sformatf("case %s: %0d crossings%s", name, case_crossings, pick(has_alt, ", second configuration", "")));
  endtask

  function automatic logic [63:0] word_data(int x, int s, int w);
    logic [127:0] row;
    if (w >= WORDS || x < 0 || case_crossings == 0)
      return {mix(x, s, w), mix(w, s, x)};
    row = tower_mem[((x * TILES) + s / 2) * ROWS + 2 * (w / 2) + s % 2];
    return (w % 2 == 1) ? row[127:64] : row[63:0];
  endfunction

  // Registers as the bench wrote them
  logic [31:0] sched_shadow;
  logic [31:0] isolation_shadow;
  logic [31:0] stream_shadow[STREAMS];
  logic [31:0] table_shadow[512];
  bit table_known[512];

  function automatic void reset_shadows();
    sched_shadow = SCHED_RESET;
    isolation_shadow = '0;
    for (int s = 0; s < STREAMS; s++)
      stream_shadow[s] = '0;
  endfunction

  initial begin
    reset_shadows();
    for (int i = 0; i < 512; i++) begin
      table_known[i] = 0;
      table_shadow[i] = '0;
    end
  end

  // APB access
  int apb_from;
  int apb_to;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    apb_from = core_edge;
    ticket = u_apb.post(write, address, wdata);
    wait (u_apb.done >= ticket);
    apb_to = core_edge;
    rdata = u_apb.result_rdata[ticket];
    error = u_apb.result_error[ticket];
    aborted = u_apb.result_aborted[ticket];
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    if (address[11:2] == ADDR_SCHED[11:2])
      sched_shadow = data & 32'h0000_1F1F;
    else if (address[11:2] == ADDR_ISOLATION[11:2])
      isolation_shadow = data & 32'h0000_FFFF;
    else if (address[11:6] == ADDR_STREAM[11:6])
      stream_shadow[address[5:2]] = data & 32'h0000_011F;
    else if (address[11] == 1'b1) begin
      table_shadow[address[10:2]] = data;
      table_known[address[10:2]] = 1;
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, address, data, rdata, error, aborted);
    if (aborted || error)
      fail($sformatf("write of %08h to %03h ended with %s", data, address, pick(aborted, "no pready", "PSLVERR")));
    else
      shadow_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, 32'h0, data, error, aborted);
    if (aborted || error)
      fail($sformatf("read of %03h ended with %s", address, pick(aborted, "no pready", "PSLVERR")));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (aborted || !error)
      fail($sformatf("%s %s at %03h completed without PSLVERR", what, pick(write, "write", "read"), address));
  endtask

  function automatic logic [11:0] table_address(int index);
    return (index < 256) ? ADDR_EM_TABLE + 12'(4 * index) : ADDR_HAD_TABLE + 12'(4 * (index - 256));
  endfunction

  // Load both tables and the isolation coefficients of the case. The writes
  // are queued together so that they run back to back.
  task automatic load_tables(bit alt);
    int tickets[$];
    int indices[$];
    for (int i = 0; i < 512; i++) begin
      logic [31:0] value = alt ? config_alt_mem[1 + i] : config_mem[1 + i];
      if (!table_known[i] || table_shadow[i] !== value) begin
        tickets.push_back(u_apb.post(1, table_address(i), value));
        indices.push_back(i);
      end
    end
    note($sformatf("loading %0d table entries of case %s%s", tickets.size(), case_name, pick(alt, " (second set)", "")));
    if (tickets.size() > 0)
      wait (u_apb.done >= tickets[$]);
    foreach (tickets[k]) begin
      int i = indices[k];
      if (u_apb.result_error[tickets[k]] || u_apb.result_aborted[tickets[k]])
        fail($sformatf("table write to %03h failed", table_address(i)));
      else
        shadow_write(table_address(i), alt ? config_alt_mem[1 + i] : config_mem[1 + i]);
    end
    program_isolation(alt ? config_alt_mem[0] : config_mem[0]);
  endtask

  // Traffic
  stream_plan plan;
  int grid_case[int];

  initial plan = new();

  function automatic int start_edge(int j);
    return plan.start_edge(j);
  endfunction

  function automatic int marker_at(int s, int j);
    return plan.marker_at(s, j);
  endfunction

  function automatic int first_crossing_after(int edge_at);
    return plan.first_crossing_after(edge_at);
  endfunction

  function automatic void set_variant(int s, int j, int kind);
    plan.set_variant(s, j, kind);
  endfunction

  function automatic void add_stream_crossing(int s, int j, int x);
    int edges[$];
    bit firsts[$];
    int words[$];
    bit marker_words[$];
    int count = plan.schedule(s, j, edges, firsts, words, marker_words);
    for (int k = 0; k < count; k++)
      u_streams.push(s, edges[k], word_data(x, s, words[k]), firsts[k],
                     marker_words[k] ? -2 : x, marker_words[k] ? words[k] - 8 : words[k]);
  endfunction

  function automatic void add_crossings(int j_from, int j_to, int case_first);
    for (int j = j_from; j <= j_to; j++)
      grid_case[j] = modulo(case_first + j - j_from, case_crossings > 0 ? case_crossings : 1);
    for (int s = 0; s < STREAMS; s++)
      for (int j = j_from; j <= j_to; j++)
        add_stream_crossing(s, j, grid_case[j]);
  endfunction

  // Words on every cycle, a marker on every twelfth
  function automatic void add_dense(int s, int edge_from, int edge_to, int x);
    u_streams.contract_check = 0;
    for (int e = edge_from; e <= edge_to; e++) begin
      int w = (e - edge_from) % WORDS;
      u_streams.push(s, e, word_data(x, s, w), w == 0, x, w);
    end
    u_streams.contract_check = 1;
  endfunction

  task automatic wait_edge(int edge_at);
    while (core_edge < edge_at)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (u_streams.last_scheduled() >= core_edge - 1)
      @(posedge clk);
  endtask

  // Stream configuration as software derives it
  //
  // SELECT picks counter B for markers that fall within 7 cycles of the
  // stream-0 marker, and OFFSET follows from the link's known latency.
  function automatic bit select_for(int s, int phase);
    return (s != 0) && (phase < 7 || phase > 19);
  endfunction

  task automatic program_streams(bit use_phase_registers, logic [31:0] phase_values[STREAMS]);
    string text = "";
    for (int s = 0; s < STREAMS; s++) begin
      int phase = use_phase_registers ? int'(phase_values[s][4:0]) : plan.grid_phase(s, REFERENCE_CROSSING);
      bit use_b = select_for(s, phase);
      logic [31:0] value = 32'(plan.offset_for(s, use_b, REFERENCE_CROSSING)) | (32'(use_b) << 8);
      text = {text, $sformatf(" %0d:%0d/%s%0d", s, phase, pick(use_b, "B", "A"), value[4:0])};
      if (value !== stream_shadow[s])
        apb_write(ADDR_STREAM + 12'(4 * s), value);
    end
    note({pick(use_phase_registers, "PHASE read, counter and OFFSET set:", "phase, counter and OFFSET:"), text});
  endtask

  task automatic program_sched(int delay, int read_phase);
    logic [31:0] value = 32'(delay) | (32'(read_phase) << 8);
    if (delay > 20)
      fail($sformatf("no DELAY up to 20 covers the stream latencies (read phase %0d)", read_phase));
    if (value !== sched_shadow)
      apb_write(ADDR_SCHED, value);
  endtask

  task automatic program_isolation(logic [31:0] value);
    if (value !== isolation_shadow)
      apb_write(ADDR_ISOLATION, value);
  endtask

  // Configure for the current stream phases, the way software would
  task automatic configure(int read_phase);
    logic [31:0] unused[STREAMS];
    foreach (unused[s])
      unused[s] = '0;
    program_streams(0, unused);
    program_sched(plan.needed_delay(read_phase), read_phase);
  endtask

  // Model of the alignment, stepped on every edge
  alignment_model model;
  alignment_model hypotheses[$];

  initial model = new("main");

  // Clear RUN in every copy of the model, then let the traffic drain
  task automatic clear_run_in_hypotheses();
    foreach (hypotheses[i])
      hypotheses[i].begin_clear(core_edge);
    apb_write(ADDR_CTRL, 32'h0);
    foreach (hypotheses[i])
      hypotheses[i].end_clear(core_edge);
    u_streams.drop_after(core_edge + 30);
    wait_quiet();
    wait_edge(core_edge + LATENCY_LIMIT + 30);
  endtask

  // The driver and the monitor count edges the same way, each in its own
  // block, so that no block reads a counter that another block has updated.
  always @(posedge clk) begin
    model.step(core_edge, tower_valid, tower_first, u_streams.case_tag, u_streams.word_tag);
    foreach (hypotheses[i])
      hypotheses[i].step(core_edge, tower_valid, tower_first, u_streams.case_tag, u_streams.word_tag);
    core_edge = core_edge + 1;
  end

  function automatic void sync_model(alignment_model m);
    m.delay = int'(sched_shadow[4:0]);
    m.read_phase = int'(sched_shadow[12:8]);
    for (int s = 0; s < STREAMS; s++) begin
      m.offset[s] = int'(stream_shadow[s][4:0]);
      m.select[s] = stream_shadow[s][8];
    end
  endfunction

  // Frame checking
  frame_checker frame_check;

  initial frame_check = new();

  function automatic int match_frames(alignment_model m, int read_from, int frame_from, bit report,
                                      bit allow_unknown, output int matched, output int checked);
    frame_check.now_edge = core_edge;
    return frame_check.match(m, read_from, u_frames.frames, frame_from, report, allow_unknown, matched, checked);
  endfunction

  // Sticky error registers against the model
  task automatic check_sticky(alignment_model m, logic [7:0] skid_expected, logic [7:0] skid_maybe, bit clear);
    logic [31:0] error_value;
    logic [31:0] skid_value;
    logic [31:0] marker_value;
    logic [31:0] words_value;
    apb_read(ADDR_ERROR, error_value);
    apb_read(ADDR_ERROR_SKID, skid_value);
    apb_read(ADDR_ERROR_MARKER, marker_value);
    apb_read(ADDR_ERROR_WORDS, words_value);
    note($sformatf("ERROR %08h, ERROR_SKID %08h, ERROR_MARKER %08h, ERROR_WORDS %08h",
                   error_value, skid_value, marker_value, words_value));
    // A bit that the model set must read 1; a bit that it may have set
    // while RUN was falling may read either way.
    if (error_value[31:1] != 0 || (m.timer_error && !error_value[0]) ||
        (error_value[0] && !m.timer_error && !m.timer_maybe))
      fail($sformatf("ERROR reads %08h, expected TIMER = %0d", error_value, m.timer_error));
    if (skid_value[31:8] != 0 || (skid_expected & ~skid_value[7:0]) != 0 ||
        (skid_value[7:0] & ~(skid_expected | skid_maybe)) != 0)
      fail($sformatf("ERROR_SKID reads %08h, expected %02h", skid_value, skid_expected));
    if (marker_value[31:16] != 0 || (m.marker_error & ~marker_value[15:0]) != 0 ||
        (marker_value[15:0] & ~(m.marker_error | m.marker_maybe)) != 0)
      fail($sformatf("ERROR_MARKER reads %08h, expected %04h", marker_value, m.marker_error));
    if (words_value[31:16] != 0 || (m.words_error & ~words_value[15:0]) != 0 ||
        (words_value[15:0] & ~(m.words_error | m.words_maybe)) != 0)
      fail($sformatf("ERROR_WORDS reads %08h, expected %04h", words_value, m.words_error));
    if (clear) begin
      if (error_value != 0)
        apb_write(ADDR_ERROR, error_value);
      if (skid_value != 0)
        apb_write(ADDR_ERROR_SKID, skid_value);
      if (marker_value != 0)
        apb_write(ADDR_ERROR_MARKER, marker_value);
      if (words_value != 0)
        apb_write(ADDR_ERROR_WORDS, words_value);
      m.clear_sticky();
    end
  endtask

  task automatic expect_sticky_clear();
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
    apb_expect(ADDR_ERROR_SKID, 32'h0, "ERROR_SKID after clearing");
    apb_expect(ADDR_ERROR_MARKER, 32'h0, "ERROR_MARKER after clearing");
    apb_expect(ADDR_ERROR_WORDS, 32'h0, "ERROR_WORDS after clearing");
  endtask

  // PHASE[s] against the marker positions the model saw
  task automatic check_phase(int s, output logic [31:0] value);
    int from_edge;
    from_edge = core_edge;
    apb_read(ADDR_PHASE + 12'(4 * s), value);
    if (value[31:9] != 0 || value[7:5] != 0)
      fail($sformatf("PHASE[%0d] reads %08h with unlisted bits set", s, value));
    if (!model.phase_matches(s, value, from_edge - 4, core_edge))
      fail($sformatf("PHASE[%0d] reads %08h between edges %0d and %0d, model history%s", s, value,
                     from_edge, core_edge, model.phase_text(s)));
  endtask

  // Frames outside runs
  int frames_accounted;

  initial frames_accounted = 0;

  function automatic void expect_no_new_frames();
    if (u_frames.frames.size() > frames_accounted)
      fail($sformatf("%0d frames left outside a run, the first ending at edge %0d",
                     u_frames.frames.size() - frames_accounted, u_frames.frames[frames_accounted].last_edge));
    frames_accounted = u_frames.frames.size();
  endfunction

  // Runs
  int run_reads;
  int run_frames;
  int run_first;
  int run_last;
  int run_case_next;

  // Set RUN while the streams are quiet
  task automatic begin_run();
    wait_quiet();
    expect_no_new_frames();
    sync_model(model);
    run_reads = model.reads.size();
    run_frames = u_frames.frames.size();
    apb_write(ADDR_CTRL, 32'h1);
    model.run_at = core_edge + 1;
    wait_edge(core_edge + 2);
    model.run_at = -1;
  endtask

  // Queue crossings on every stream, starting a few cycles from now
  task automatic add_traffic(int crossings, int case_first);
    run_first = first_crossing_after(core_edge + 6);
    run_last = run_first + crossings - 1;
    add_crossings(run_first, run_last, case_first);
    run_case_next = modulo(case_first + crossings, case_crossings > 0 ? case_crossings : 1);
  endtask

  task automatic extend_traffic(int crossings);
    add_crossings(run_last + 1, run_last + crossings, run_case_next);
    run_last += crossings;
    run_case_next = modulo(run_case_next + crossings, case_crossings > 0 ? case_crossings : 1);
  endtask

  task automatic extend_traffic_from(int case_first, int crossings);
    run_case_next = case_first;
    extend_traffic(crossings);
  endtask

  // Keep the streams running for a few more crossings
  task automatic keep_traffic();
    if (start_edge(run_last) < core_edge + 20)
      fail("bench: traffic ran out");
    else if (start_edge(run_last) < core_edge + 6 * 27)
      extend_traffic(FILLER + 2);
  endtask

  // More crossings that all carry one case crossing
  task automatic extend_traffic_with(int x, int crossings);
    for (int j = run_last + 1; j <= run_last + crossings; j++)
      grid_case[j] = x;
    for (int s = 0; s < STREAMS; s++)
      for (int j = run_last + 1; j <= run_last + crossings; j++)
        add_stream_crossing(s, j, x);
    run_last += crossings;
  endtask

  // Wait until the read of run crossing n (counted from 0) has begun
  task automatic wait_read_of(int n);
    wait_edge(start_edge(run_first + n + model.delay) + model.read_phase + 4);
  endtask

  // Clear RUN in live traffic, drain and check frames and sticky bits
  task automatic end_run(int expect_checked, bit allow_unknown, logic [7:0] skid_expected,
                         logic [7:0] skid_maybe, bit clear_sticky);
    int matched;
    int checked;
    keep_traffic();
    model.begin_clear(core_edge);
    apb_write(ADDR_CTRL, 32'h0);
    model.end_clear(core_edge);
    if (core_edge > start_edge(run_last) - 2)
      fail("bench: traffic ended before RUN was cleared");
    u_streams.drop_after(core_edge + 30);
    wait_quiet();
    wait_edge(core_edge + LATENCY_LIMIT + 30);
    void'(match_frames(model, run_reads, run_frames, 1, allow_unknown, matched, checked));
    frames_accounted = u_frames.frames.size();
    note($sformatf("run over: %0d frames matched, %0d checked bit-exact", matched, checked));
    if (checked < expect_checked)
      fail($sformatf("only %0d frames checked bit-exact, %0d expected", checked, expect_checked));
    check_sticky(model, skid_expected, skid_maybe, clear_sticky);
  endtask

  // Resets
  int reset_release_edge;

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.core_reset(core_edge + 1);
  endtask

  // Release the core reset; the core leaves reset four edges after the edge
  // that samples rst_n high.
  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_release_edge = core_edge + 1;
    reset_shadows();
  endtask

  task automatic wait_core_out_of_reset();
    wait_edge(reset_release_edge + 4);
    #(period_ns * 0.1);
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  task automatic bench_start();
    repeat (12) @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b1;
    wait_edge(16);
    monitor_enable = 1'b1;
    wait_edge(40);
    core_reset_release();
    wait_core_out_of_reset();
    note($sformatf("out of reset, clk period %0.3f ns", period_ns));
  endtask

  // Stream phase arrangements
  function automatic void set_phases_spread(int seed, int lead_stream, int lead16);
    plan.phase16[0] = 0;
    for (int s = 1; s < STREAMS; s++)
      plan.phase16[s] = int'(mix(s, seed, 7) % 425) + (s % 3) * 425;
    if (lead_stream > 0)
      plan.phase16[lead_stream] = -lead16;
  endfunction


  // Frames of a run that a core reset ended
  task automatic check_run_frames(int expect_checked, bit allow_unknown);
    int matched;
    int checked;
    void'(match_frames(model, run_reads, run_frames, 1, allow_unknown, matched, checked));
    frames_accounted = u_frames.frames.size();
    note($sformatf("run over: %0d frames matched, %0d checked bit-exact", matched, checked));
    if (checked < expect_checked)
      fail($sformatf("only %0d frames checked bit-exact, %0d expected", checked, expect_checked));
  endtask

  // Sustained workload
  task automatic test_workload();
    int first_frame;
    int frames;
    int periods;
    real interval;
    load_case("workload");
    if (case_crossings == 0)
      return;
    load_tables(0);

    // Spread phases and latencies, one stream leading stream 0
    set_phases_spread(11, 5, 200);
    plan.gaps_on = 1;
    configure(6);
    note({"stream phases in cycles:", plan.phase_list()});
    note($sformatf("DELAY %0d, PHASE %0d", sched_shadow[4:0], sched_shadow[12:8]));

    begin_run();
    first_frame = u_frames.frames.size();
    add_traffic(49 + model.delay + FILLER, 0);
    wait_read_of(48);
    end_run(49, 0, 8'h00, 8'h00, 0);

    // Frame interval over whole 16-crossing periods
    frames = u_frames.frames.size() - first_frame;
    periods = (frames - 1) / 16;
    if (periods < 2) begin
      fail($sformatf("only %0d frames, two 16-crossing periods needed", frames));
      return;
    end
    for (int k = first_frame; k < first_frame + 16 * periods; k++) begin
      int gap = u_frames.frames[k + 1].first_edge - u_frames.frames[k].first_edge;
      if (gap != 26 && gap != 27)
        fail($sformatf("frames %0d cycles apart at edge %0d", gap, u_frames.frames[k].first_edge));
    end
    interval = $itor(u_frames.frames[first_frame + 16 * periods].first_edge - u_frames.frames[first_frame].first_edge)
               * period_ns / $itor(16 * periods);
    note($sformatf("%0d frames, mean interval over %0d periods %0.4f ns", frames, periods, interval));
    $display("FIGURE frame_interval_ns %0.4f", interval);
    $display("FIGURE latency_cycles %0d", frame_check.latency);
  endtask

  // PHASE lowered to new_phase in live traffic. The first crossing start that
  // sees the new value would read too soon after the read before it, so that
  // read is skipped and every other frame is checked. The edge at which SCHED
  // changes in the core cannot be seen from the APB side, so one copy of the
  // model is kept for every edge of the transfer, and the frames must fit one
  // of them exactly. Only the starts inside the transfer can lose their read.
  task automatic lower_phase_in_run(int case_first, int new_phase, int crossings);
    int window_from;
    int window_to;
    int skipped_before;
    int matched;
    int checked;
    int consistent;
    int best;
    int best_checked;
    int fewest;
    string edges = "";

    add_traffic(crossings + model.delay + FILLER, case_first);
    wait_read_of(3);

    // One copy of the model for every edge at which the write may land
    skipped_before = model.skipped.size();
    hypotheses.delete();
    for (int e = core_edge; e < core_edge + 120; e++) begin
      alignment_model h;
      h = new model;
      h.name = $sformatf("PHASE at %0d", e);
      h.phase_at = e;
      h.phase_next = new_phase;
      hypotheses.push_back(h);
    end
    apb_write(ADDR_SCHED, {sched_shadow[31:13], 5'(new_phase), sched_shadow[7:0]});
    window_from = apb_from;
    window_to = apb_to;
    for (int i = hypotheses.size() - 1; i >= 0; i--)
      if (hypotheses[i].phase_at < window_from || hypotheses[i].phase_at > window_to + 1)
        hypotheses.delete(i);
    note($sformatf("PHASE lowered to %0d between edges %0d and %0d", new_phase, window_from, window_to));

    // Clear RUN after the last checked read
    wait_read_of(crossings - 1);
    keep_traffic();
    clear_run_in_hypotheses();

    // Keep the copies that every frame bears out, each with one read skipped
    consistent = 0;
    best = 0;
    fewest = 1 << 30;
    foreach (hypotheses[i]) begin
      int mismatches;
      mismatches = match_frames(hypotheses[i], run_reads, run_frames, 0, 0, matched, checked);
      if (checked < crossings - 1)
        mismatches++;
      if (hypotheses[i].skipped.size() - skipped_before != 1)
        mismatches++;
      if (mismatches < fewest) begin
        fewest = mismatches;
        best = i;
      end
      if (mismatches == 0) begin
        consistent++;
        edges = {edges, $sformatf(" %0d", hypotheses[i].phase_at)};
        if (consistent == 1) begin
          best = i;
          best_checked = checked;
        end
      end
    end
    if (consistent == 0) begin
      fail($sformatf("frames after PHASE was lowered to %0d fit no edge from %0d to %0d", new_phase,
                     window_from, window_to + 1));
      note($sformatf("closest fit, PHASE at edge %0d:", hypotheses[best].phase_at));
      void'(match_frames(hypotheses[best], run_reads, run_frames, 1, 0, matched, checked));
    end else begin
      read_t r = hypotheses[best].skipped[skipped_before];
      note($sformatf("frames fit PHASE at edges%s, %0d frames checked bit-exact", edges, best_checked));
      note($sformatf("read of slot %0d skipped for the start at edge %0d, %0d cycles after the previous read began",
                     r.slot, r.start_edge, r.spacing));
    end
    frames_accounted = u_frames.frames.size();

    // Go on with the copy that fits
    model = hypotheses[best];
    model.phase_at = -1;
    hypotheses.delete();
    check_sticky(model, 8'h00, 8'h00, 0);
  endtask

  // Phase sweep
  task automatic test_phase_sweep();
    int read_phases[4] = '{0, 7, 14, 3};
    int case_next = 0;
    load_case("random");
    if (case_crossings == 0)
      return;
    load_tables(0);
    plan.gaps_on = 1;

    for (int g = 0; g < 4; g++) begin
      logic [31:0] phase_values[STREAMS];

      // Move every stream by a quarter crossing
      plan.phase16[0] = 0;
      for (int s = 1; s < STREAMS; s++)
        plan.phase16[s] = (s * 113 + g * 106) % 425 + (s % 3) * 425;
      if (g == 1)
        plan.phase16[5] = -8;
      if (g == 2)
        plan.phase16[9] = -300;
      note($sformatf("arrangement %0d, stream phases in cycles:%s", g, plan.phase_list()));

      // Arrangement 2 ends at PHASE 3, so its DELAY must suit PHASE 3
      program_sched(plan.needed_delay(g == 2 ? 3 : read_phases[g]), read_phases[g]);

      // Read PHASE with the old stream settings
      begin_run();
      add_traffic(model.delay + 8, case_next);
      case_next += 40;
      wait_read_of(0);
      for (int s = 0; s < STREAMS; s++) begin
        check_phase(s, phase_values[s]);
        keep_traffic();
      end
      end_run(0, 1, 8'h00, 8'h00, 1);

      // Set SELECT and OFFSET from PHASE and check frames
      program_streams(1, phase_values);
      begin_run();

      // Lower PHASE from 14 to 3 in arrangement 2, which puts the next read 15 or 16 cycles after the last
      if (g == 2) begin
        lower_phase_in_run(case_next, 3, 10);
        case_next += 10 + model.delay + FILLER;
      end else begin
        add_traffic(8 + model.delay + FILLER, case_next);
        case_next += 8 + model.delay + FILLER;
        wait_read_of(7);
        end_run(8, 0, 8'h00, 8'h00, 0);
      end
    end
    late_rows_at_phase0(case_next);
  endtask

  // Both streams of tiles 1 to 7 give their twelfth word at the crossing start
  // that reads their slot, the latest that DELAY allows, so that the read at
  // PHASE 0 takes the buffer before both rows can be written.
  task automatic late_rows_at_phase0(int case_first);
    logic [31:0] unused[STREAMS];
    foreach (unused[s])
      unused[s] = '0;
    plan.gaps_on = 0;
    for (int delay = 1; delay <= 3; delay++) begin
      plan.phase16[0] = 0;
      plan.phase16[1] = 0;
      for (int s = 2; s < STREAMS; s++)
        plan.phase16[s] = 16 * ((425 * delay) / 16 - 22);
      note($sformatf("DELAY %0d at PHASE 0, stream phases in cycles:%s", delay, plan.phase_list()));
      program_streams(0, unused);
      program_sched(delay, 0);
      begin_run();
      add_traffic(8 + delay + FILLER, case_first + 20 * delay);
      wait_read_of(7);
      end_run(8, 0, 8'h00, 8'h00, 0);
    end
    plan.gaps_on = 1;
  endtask

  // Clear RUN at points spread over a crossing. DELAY is 1, so rows of the
  // crossing next in line are still on their way into the buffers when RUN
  // falls. A frame may leave only for a read that began before, and it must
  // be right.
  task automatic clear_run_trials(int read_phase, int trials);
    int matched;
    int checked;
    int failed_before;
    int failed_trials = 0;
    program_sched(1, read_phase);
    note($sformatf("%0d clears at PHASE %0d, stream phases in cycles:%s", trials, read_phase, plan.phase_list()));
    for (int i = 0; i < trials; i++) begin
      failed_before = total_errors();

      // Shift the run against the APB clock so that the clears land on every cycle of the crossing
      wait_edge(core_edge + modulo(5 * i, 23));
      begin_run();
      add_traffic(4 + FILLER, modulo(7 * i, case_crossings));

      // Start the transfer 40 to 14 cycles before the fourth crossing start
      wait_edge(start_edge(run_first + 3) - 40 + modulo(11 * i, 27));
      model.begin_clear(core_edge);
      apb_write(ADDR_CTRL, 32'h0);
      model.end_clear(core_edge);
      u_streams.drop_after(core_edge + 30);
      wait_quiet();
      wait_edge(core_edge + LATENCY_LIMIT + 30);

      void'(match_frames(model, run_reads, run_frames, 1, 0, matched, checked));
      frames_accounted = u_frames.frames.size();
      if (checked < 1)
        fail($sformatf("clear %0d: only %0d frames checked bit-exact", i, checked));
      if (total_errors() != failed_before) begin
        failed_trials++;
        note($sformatf("clear %0d: RUN cleared between edges %0d and %0d, crossing 3 started at edge %0d",
                       i, apb_from, apb_to, start_edge(run_first + 3)));
      end
    end
    note($sformatf("%0d of %0d clears at PHASE %0d failed", failed_trials, trials, read_phase));
  endtask

  task automatic test_run_clear();
    load_case("random");
    if (case_crossings == 0)
      return;
    load_tables(0);
    plan.gaps_on = 0;

    // Latest twelfth words two cycles before the next stream-0 marker
    plan.phase16[0] = 0;
    for (int s = 1; s < STREAMS; s++)
      plan.phase16[s] = 32;
    configure(14);
    clear_run_trials(14, 60);

    // Odd rows complete at the crossing start, even rows two cycles before
    for (int s = 1; s < STREAMS; s++)
      plan.phase16[s] = (s % 2 == 1) ? 64 : 32;
    configure(0);
    clear_run_trials(0, 80);

    // Both rows of tiles 1 to 7 complete at the crossing start
    for (int s = 2; s < STREAMS; s++)
      plan.phase16[s] = 64;
    configure(0);
    clear_run_trials(0, 60);
  endtask

  // Stream contract broken
  task automatic test_overrun();
    int j0;
    int delay;
    logic [31:0] sticky_before[4];
    load_case("random");
    if (case_crossings == 0)
      return;

    // The tables stay unloaded, so frames are checked for presence only
    frame_check.data_check = 0;
    set_phases_spread(23, 0, 0);
    plan.gaps_on = 1;
    configure(5);
    begin_run();
    delay = model.delay;

    // Words on every cycle on both streams of tile 3, more than 12 words,
    // an early marker and an early stream-0 marker
    j0 = first_crossing_after(core_edge + 10);
    for (int j = j0 + delay + 1; j <= j0 + delay + 4; j++) begin
      set_variant(6, j, VARIANT_SKIP);
      set_variant(7, j, VARIANT_SKIP);
    end
    set_variant(9, j0 + delay + 1, VARIANT_EXTRA_WORD);
    set_variant(12, j0 + delay + 2, VARIANT_SHORT);
    set_variant(0, j0 + delay + 3, VARIANT_EARLY_MARKER);
    run_first = j0;
    run_last = j0 + delay + 12;
    add_crossings(run_first, run_last, 0);
    run_case_next = delay + 13;
    add_dense(6, marker_at(6, j0 + delay + 1), marker_at(6, j0 + delay + 5) - 3, 1);
    add_dense(7, marker_at(7, j0 + delay + 1), marker_at(7, j0 + delay + 5) - 3, 2);
    wait_edge(start_edge(j0 + delay + 9));
    end_run(0, 1, 8'h08, 8'h51, 0);

    // Writing 0 leaves every bit as it is
    apb_read(ADDR_ERROR, sticky_before[0]);
    apb_read(ADDR_ERROR_SKID, sticky_before[1]);
    apb_read(ADDR_ERROR_MARKER, sticky_before[2]);
    apb_read(ADDR_ERROR_WORDS, sticky_before[3]);
    if (sticky_before[0][0] !== 1'b1 || sticky_before[1][3] !== 1'b1 || sticky_before[3][9] !== 1'b1 || sticky_before[3][12] !== 1'b1)
      fail("the contract breaches did not set TIMER, ERROR_SKID[3], ERROR_WORDS[9] and ERROR_WORDS[12]");
    for (int k = 0; k < 4; k++)
      apb_write(ADDR_ERROR + 12'(4 * k), 32'h0);
    apb_expect(ADDR_ERROR, sticky_before[0], "ERROR after writing 0");
    apb_expect(ADDR_ERROR_SKID, sticky_before[1], "ERROR_SKID after writing 0");
    apb_expect(ADDR_ERROR_MARKER, sticky_before[2], "ERROR_MARKER after writing 0");
    apb_expect(ADDR_ERROR_WORDS, sticky_before[3], "ERROR_WORDS after writing 0");

    // Writing 1 clears only that bit
    apb_write(ADDR_ERROR_WORDS, 32'h0000_0200);
    apb_expect(ADDR_ERROR_WORDS, sticky_before[3] & ~32'h0000_0200, "ERROR_WORDS after clearing bit 9");
    apb_write(ADDR_ERROR_SKID, 32'h0000_0008);
    apb_expect(ADDR_ERROR_SKID, sticky_before[1] & ~32'h0000_0008, "ERROR_SKID after clearing bit 3");

    // Writing ones clears everything
    for (int k = 0; k < 4; k++)
      apb_write(ADDR_ERROR + 12'(4 * k), 32'hFFFF_FFFF);
    expect_sticky_clear();
    model.clear_sticky();

    // A clean run afterwards sets nothing
    configure(5);
    begin_run();
    add_traffic(6 + model.delay + FILLER, 20);
    wait_read_of(5);
    end_run(0, 1, 8'h00, 8'h00, 0);
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] old_entry;
    logic [31:0] value;
    bit error;
    bit aborted;
    int fall_edge;
    load_case("random");
    if (case_crossings == 0)
      return;
    load_tables(0);
    set_phases_spread(31, 3, 150);
    plan.gaps_on = 1;
    configure(4);
    begin_run();
    add_traffic(12 + model.delay + 4, 0);
    wait_read_of(6);
    wait_edge(core_edge + 11);

    // Reset with frames in flight and traffic running on
    note("core reset");
    core_reset_assert();
    fall_edge = core_edge;
    u_streams.drop_after(core_edge + 60);

    // Transfers during the reset end with PSLVERR and do nothing
    wait_edge(fall_edge + 12);
    old_entry = table_shadow[17];
    apb_access(1, table_address(17), old_entry ^ 32'h00F0_0F0F, value, error, aborted);
    if (aborted || !error)
      fail("table write during core reset did not end with PSLVERR");
    apb_access(0, ADDR_SCHED, 32'h0, value, error, aborted);
    if (aborted || !error)
      fail("SCHED read during core reset did not end with PSLVERR");
    apb_access(1, ADDR_ISOLATION, 32'h0000_3C5A, value, error, aborted);
    if (aborted || !error)
      fail("ISOLATION write during core reset did not end with PSLVERR");
    wait_edge(fall_edge + 150);
    core_reset_release();

    // Markers on every stream in the first cycles out of reset
    for (int s = 0; s < STREAMS; s++) begin
      u_streams.push(s, reset_release_edge + 4, word_data(0, s, 0), 1, -3, 0);
      u_streams.push(s, reset_release_edge + 6, word_data(0, s, 0), 1, -3, 0);
    end
    wait_core_out_of_reset();

    // An access in the first cycle after the reset
    apb_expect(table_address(17), old_entry, "table entry written during the core reset");

    // Registers back at reset values, tables kept
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after core reset");
    apb_expect(ADDR_SCHED, SCHED_RESET, "SCHED after core reset");
    apb_expect(ADDR_ISOLATION, 32'h0, "ISOLATION after core reset");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after core reset");
    apb_expect(ADDR_ERROR_SKID, 32'h0, "ERROR_SKID after core reset");
    apb_expect(ADDR_ERROR_MARKER, 32'h0, "ERROR_MARKER after core reset");
    apb_expect(ADDR_ERROR_WORDS, 32'h0, "ERROR_WORDS after core reset");
    for (int s = 0; s < STREAMS; s++)
      apb_expect(ADDR_STREAM + 12'(4 * s), 32'h0, $sformatf("STREAM[%0d] after core reset", s));
    for (int s = 0; s < STREAMS; s += 5)
      apb_expect(ADDR_PHASE + 12'(4 * s), 32'h0, $sformatf("PHASE[%0d] after core reset", s));
    apb_expect(table_address(0), table_shadow[0], "EM entry 0 after core reset");
    apb_expect(table_address(511), table_shadow[511], "HAD entry 255 after core reset");

    // No frame may have left since the reset
    check_run_frames(5, 0);

    // Restart and check frames again
    program_isolation(config_mem[0]);
    set_phases_spread(37, 0, 0);
    configure(9);
    begin_run();
    add_traffic(8 + model.delay + FILLER, 40);
    wait_read_of(7);
    end_run(8, 0, 8'h00, 8'h00, 0);
  endtask

  // Core reset acting at the edge that would load a frame's first word
  task automatic test_core_reset_frame_start();
    read_t target;
    int load_edge;
    load_case("random");
    if (case_crossings == 0)
      return;
    if (frame_check.latency < 0) begin
      fail("bench: no frame latency measured before the reset at a frame start");
      return;
    end
    set_phases_spread(43, 0, 0);
    plan.gaps_on = 1;
    configure(2);
    begin_run();
    add_traffic(8 + model.delay + FILLER, 60);

    // Pick a read whose frame is sent
    wait_read_of(4);
    target = model.reads[$];
    if (!target.valid) begin
      fail($sformatf("bench: the read at edge %0d sends no frame", target.read_edge));
      return;
    end
    load_edge = target.read_edge + frame_check.latency - FRAME_WORDS;
    note($sformatf("core reset to act at edge %0d, which loads the first word of the frame read at edge %0d",
                   load_edge, target.read_edge));

    // Time rst_n so that the synchronised reset acts at the load edge
    wait_edge(load_edge - 5);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.core_reset(core_edge + 1);
    u_streams.drop_after(core_edge + 60);

    // Watch the frame port on the falling edges around the load
    while (core_edge <= load_edge + 3) begin
      @(negedge clk);
      if (!cand_valid && cand_data !== 32'h0)
        fail($sformatf("cand_data %08h with cand_valid low after edge %0d, the core reset acting at edge %0d %s",
                       cand_data, core_edge - 1, load_edge,
                       "(Bisque-TF interface, Frame: outside a frame cand_data is zero)"));
      if (core_edge - 1 == load_edge && cand_first)
        fail("bench: the core reset acted after the frame had begun");
    end
    wait_edge(load_edge + 12);
    core_reset_release();
    wait_core_out_of_reset();
    wait_quiet();
    wait_edge(core_edge + LATENCY_LIMIT);
    check_run_frames(2, 0);
  endtask

  // Table write meeting a core reset in every core cycle of its transfer
  task automatic test_core_reset_table_write();
    int index = 256 + 122;
    logic [31:0] old_value = 32'h0000_0400;
    logic [31:0] new_value = 32'h0005_0555;
    logic [31:0] data;
    logic [31:0] check;
    bit error;
    bit aborted;
    int refused = 0;
    int completed = 0;
    apb_write(table_address(index), old_value);

    for (int step = 0; step < 40; step++) begin
      real delay_ns = 12.0 + 0.4 * step;
      fork
        apb_access(1, table_address(index), new_value, data, error, aborted);
        begin
          @(u_apb.setup_started);
          #(delay_ns);
          rst_n = 1'b0;
          model.core_reset(core_edge + 1);
          repeat (12) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          reset_release_edge = core_edge + 1;
        end
      join
      reset_shadows();
      wait_core_out_of_reset();

      // Read back in the first cycle out of reset
      apb_read(table_address(index), check);
      if (aborted)
        fail($sformatf("table write with a core reset %0.1f ns after its setup edge did not complete", delay_ns));
      else if (error && check !== old_value)
        fail($sformatf("table write with a core reset %0.1f ns after its setup edge ended with PSLVERR but HAD entry 122 reads %08h, expected %08h %s",
                       delay_ns, check, old_value, "(Bisque-TF interface, Resets: a transfer refused in a core reset has no effect)"));
      else if (!error && check !== new_value)
        fail($sformatf("table write with a core reset %0.1f ns after its setup edge ended OKAY but HAD entry 122 reads %08h, expected %08h",
                       delay_ns, check, new_value));
      if (error)
        refused++;
      else
        completed++;
      if (check !== old_value)
        apb_write(table_address(index), old_value);
    end
    note($sformatf("table writes under a core reset: %0d ended with PSLVERR, %0d ended OKAY", refused, completed));
    if (refused == 0 || completed == 0)
      fail("bench: the core resets did not cover both outcomes of the table write");
  endtask

  // Table write cut by an APB reset that falls delay_ns after the setup edge
  task automatic write_cut_by_apb_reset(int index, logic [31:0] value, real delay_ns, output bit took_effect,
                                        output bit completed);
    logic [31:0] old_value = table_shadow[index];
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_access(1, table_address(index), value, data, error, aborted);
      begin
        @(u_apb.setup_started);
        #(delay_ns);
        apb_presetn = 1'b0;
        repeat (10) @(posedge apb_pclk);
        #3.1;
        apb_presetn = 1'b1;
      end
    join
    completed = !aborted && !error;

    // Read back in the first cycle after the reset
    apb_read(table_address(index), data);
    took_effect = (data === value);
    if (data !== value && data !== old_value)
      fail($sformatf("table entry %0d reads %08h after a cut write, neither old %08h nor new %08h",
                     index, data, old_value, value));
    if (completed && !took_effect)
      fail($sformatf("table write completed without PSLVERR but entry %0d kept %08h", index, data));
    if (!aborted && error)
      fail("table write cut by an APB reset ended with PSLVERR");
    if (took_effect)
      apb_write(table_address(index), old_value);
  endtask

  // APB reset in mid-traffic
  task automatic test_apb_reset();
    real low;
    real high;
    real cutoff_ns;
    bit took_effect;
    bit completed;
    int abandoned;
    int index = 200;
    logic [31:0] new_value;
    load_case("random");
    if (case_crossings == 0)
      return;
    load_tables(0);
    new_value = table_shadow[index] ^ 32'h0003_0001;

    // Latest APB reset that still stops an idle table write
    low = 0.0;
    high = 60.0;
    write_cut_by_apb_reset(index, new_value, low, took_effect, completed);
    if (took_effect)
      fail("table write took effect although the APB reset fell at its setup edge");
    write_cut_by_apb_reset(index, new_value, high, took_effect, completed);
    if (!took_effect)
      fail("table write had no effect although the APB reset fell 60 ns after its setup edge");
    while (high - low > 0.5) begin
      real middle = (low + high) / 2.0;
      write_cut_by_apb_reset(index, new_value, middle, took_effect, completed);
      if (took_effect)
        high = middle;
      else
        low = middle;
    end
    cutoff_ns = low;
    note($sformatf("an APB reset up to %0.2f ns after the setup edge stops an idle table write", cutoff_ns));

    // Run with traffic
    set_phases_spread(41, 0, 0);
    plan.gaps_on = 1;
    configure(2);
    begin_run();
    add_traffic(160, 0);
    wait_read_of(5);

    // APB reset alone, frames continue unbroken
    note("APB reset");
    apb_reset_pulse(10);
    apb_expect(ADDR_SCHED, sched_shadow, "SCHED after APB reset");
    apb_expect(ADDR_STREAM + 12'(4 * 7), stream_shadow[7], "STREAM[7] after APB reset");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after APB reset");

    // A table write that waits for a free cycle is abandoned by the reset.
    // Without a wait the same write would be done by then, so at least one
    // of five phases against the calibration reads must show no effect.
    abandoned = 0;
    for (int k = 0; k < 5; k++) begin
      int begin_edge = core_edge;
      while ((modulo(int'($realtime * 1000.0), 25000) / 5000) != k)
        @(posedge apb_pclk);
      write_cut_by_apb_reset(index, new_value, cutoff_ns + 2.0, took_effect, completed);
      note($sformatf("busy write at phase %0d: %s", k, pick(took_effect, "took effect", "abandoned")));
      if (took_effect) begin
        if (frame_check.unchecked_to < 0)
          frame_check.unchecked_from = begin_edge - LATENCY_LIMIT;
        frame_check.unchecked_to = core_edge + 2;
      end else begin
        abandoned++;
      end
    end
    if (abandoned == 0)
      fail("no table write waiting for a free cycle was abandoned by the APB reset");

    wait_edge(core_edge + 8 * 27);
    end_run(20, 0, 8'h00, 8'h00, 0);
  endtask

  // Core reset during each phase of an APB transfer
  task automatic handshake_trial(int kind, int phase, int reset_cycles, int index);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] check;
    bit error;
    bit aborted;
    string what;

    // Known starting state
    if (kind == 2)
      apb_write(ADDR_SCHED, 32'h0000_0A05);
    old_value = table_shadow[index];
    new_value = old_value ^ (32'h0101_0101 << phase);
    fork
      case (kind)
        0: apb_access(1, table_address(index), new_value, data, error, aborted);
        1: apb_access(0, table_address(index), 32'h0, data, error, aborted);
        default: apb_access(1, ADDR_ISOLATION, 32'h0000_5AA5, data, error, aborted);
      endcase
      begin
        @(u_apb.setup_started);
        #(10.0 * phase + 4.0);
        rst_n = 1'b0;
        model.core_reset(core_edge + 1);
        repeat (reset_cycles) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        reset_release_edge = core_edge + 1;
      end
    join
    reset_shadows();
    what = pick(kind == 0, "table write", pick(kind == 1, "table read", "ISOLATION write"));
    note($sformatf("%s with core reset in cycle %0d of the transfer: %s", what, phase,
                   pick(aborted, "no pready", pick(error, "PSLVERR", "OKAY"))));
    if (aborted)
      fail($sformatf("%s did not complete", what));
    wait_core_out_of_reset();

    // The next transfer, in the first cycle out of reset
    case (kind)
      0: begin
        apb_read(table_address(index), check);
        if (!error && check !== new_value)
          fail($sformatf("table write ended OKAY but entry %0d reads %08h, expected %08h", index, check, new_value));
        if (error && check !== old_value)
          fail($sformatf("table write ended with PSLVERR but entry %0d reads %08h, expected %08h", index, check, old_value));
        if (check === new_value) begin
          table_shadow[index] = new_value;
        end
      end
      1: begin
        if (!error && data !== old_value)
          fail($sformatf("table read ended OKAY with %08h, entry %0d holds %08h", data, index, old_value));
        apb_expect(table_address(index), old_value, "table entry after a read cut by core reset");
      end
      default: begin
        apb_read(ADDR_ISOLATION, check);
        if (error && check !== 32'h0)
          fail($sformatf("ISOLATION write ended with PSLVERR but ISOLATION reads %08h", check));
        if (!error && check !== 32'h0 && check !== 32'h0000_5AA5)
          fail($sformatf("ISOLATION reads %08h after a write cut by core reset", check));
        apb_expect(ADDR_SCHED, SCHED_RESET, "SCHED after the core reset");
      end
    endcase
  endtask

  task automatic test_handshake_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;

    // Known table entries
    for (int i = 0; i < 8; i++)
      apb_write(table_address(40 + i), 32'h1234_0400 + 32'(i));
    apb_write(table_address(300), 32'hFFF0_0800);

    // Length of an undisturbed table write
    apb_access(1, table_address(300), 32'hFFF0_0801, data, error, aborted);
    cycles = u_apb.result_cycles[u_apb.done];
    if (error || aborted)
      fail("undisturbed table write failed");
    else
      shadow_write(table_address(300), 32'hFFF0_0801);
    note($sformatf("a table write takes %0d apb_pclk cycles from setup to completion", cycles));

    for (int phase = 0; phase < cycles; phase++) begin
      handshake_trial(0, phase, 10, 40 + phase % 8);
      handshake_trial(1, phase, 40, 300);
      handshake_trial(2, phase, 24, 0);
    end
  endtask

  // Tables written while crossings are calibrated
  task automatic test_tables();
    int filler = -1;
    int tickets[$];
    int indices[$];
    int real_crossings;
    load_case("tables");
    if (case_crossings == 0)
      return;
    if (!has_alt) begin
      fail("case tables has no second table set");
      return;
    end
    load_tables(0);

    // A crossing whose frame is the same under both sets fills the time
    // that the writes take, so that every frame can still be checked.
    for (int x = 0; x < case_crossings && filler < 0; x++)
      if (frame_check.frame_equal_sets(x))
        filler = x;
    if (filler < 0) begin
      fail("case tables has no crossing that both table sets calibrate alike");
      return;
    end
    real_crossings = case_crossings;

    set_phases_spread(53, 11, 120);
    plan.gaps_on = 1;
    configure(4);
    begin_run();
    add_traffic(real_crossings + 2 * model.delay, 0);

    // Rewrite every differing entry while the last crossings are calibrated
    wait_read_of(real_crossings - 1);
    frame_check.switch_from = core_edge;
    for (int i = 0; i < 512; i++)
      if (config_alt_mem[1 + i] !== table_shadow[i]) begin
        tickets.push_back(u_apb.post(1, table_address(i), config_alt_mem[1 + i]));
        indices.push_back(i);
      end
    note($sformatf("writing %0d entries of the second table set in live traffic", tickets.size()));
    while (u_apb.done < tickets[$]) begin
      if (start_edge(run_last) < core_edge + 300)
        extend_traffic_with(filler, 20);
      wait_edge(core_edge + 50);
    end
    frame_check.switch_to = core_edge;
    foreach (tickets[k]) begin
      if (u_apb.result_error[tickets[k]] || u_apb.result_aborted[tickets[k]])
        fail($sformatf("table write to %03h failed", table_address(indices[k])));
      else
        shadow_write(table_address(indices[k]), config_alt_mem[1 + indices[k]]);
    end
    note($sformatf("second set written between edges %0d and %0d", frame_check.switch_from, frame_check.switch_to));

    // Every crossing again, now under the second set
    extend_traffic_from(0, real_crossings + model.delay + FILLER);
    wait_read_of(run_last - run_first - model.delay - FILLER);
    end_run(2 * real_crossings - 4, 0, 8'h00, 8'h00, 0);
    note($sformatf("%0d frames calibrated during the writes were not compared", frame_check.window_unchecked));
    frame_check.switch_from = 32'h7FFF_FFFF;
    frame_check.switch_to = 32'h7FFF_FFFF;
  endtask

  // Ties of every kind, then extreme crossings
  task automatic test_ties();
    load_case("ties");
    if (case_crossings == 0)
      return;
    if (!has_alt) begin
      fail("case ties has no second ISOLATION value");
      return;
    end
    load_tables(0);
    set_phases_spread(61, 14, 60);
    plan.gaps_on = 1;
    configure(10);
    begin_run();
    add_traffic(case_crossings + model.delay + FILLER, 8);
    wait_read_of(case_crossings - 1);

    // Change K0 and K1 in live traffic and run every crossing again. The
    // crossings in flight at the change are ones that the two settings tell apart.
    extend_traffic(case_crossings + model.delay + FILLER);
    frame_check.switch_whole = 1;
    frame_check.switch_from = core_edge;
    program_isolation(config_alt_mem[0]);
    frame_check.switch_to = core_edge;
    note($sformatf("ISOLATION changed to %08h between edges %0d and %0d", config_alt_mem[0],
                   frame_check.switch_from, frame_check.switch_to));
    wait_read_of(run_last - run_first - model.delay - FILLER);
    end_run(2 * case_crossings, 0, 8'h00, 8'h00, 0);
    note($sformatf("%0d frames read during the change, which the two settings tell apart, matched one setting whole",
                   frame_check.window_either));
    frame_check.switch_whole = 0;
    frame_check.switch_from = 32'h7FFF_FFFF;
    frame_check.switch_to = 32'h7FFF_FFFF;

    load_case("extremes");
    if (case_crossings == 0)
      return;
    load_tables(0);
    set_phases_spread(67, 2, 300);
    configure(1);
    begin_run();
    add_traffic(case_crossings + model.delay + FILLER, 0);
    wait_read_of(case_crossings - 1);
    end_run(case_crossings, 0, 8'h00, 8'h00, 0);
  endtask

  // RUN set in live traffic; true if the leading stream missed crossing 0
  task automatic live_run_attempt(int attempt, int bucket, int lead_stream, output bit exercised);
    int window_from;
    int window_to;
    int frame_from;
    int matched;
    int checked;
    int consistent;
    int reached;
    int best;
    int fewest;
    string edges = "";

    // Traffic running before RUN is set
    add_traffic(model.delay + 22, 17 * attempt + 3);
    wait_edge(start_edge(run_first + 2));
    expect_no_new_frames();
    frame_from = u_frames.frames.size();

    // Start the write in one fifth of the crossing
    while (modulo((core_edge - start_edge(run_first)) * 16, 425) * 5 / 425 != bucket)
      @(posedge apb_pclk);

    // One hypothesis for every edge at which RUN may take effect
    hypotheses.delete();
    for (int r = core_edge; r < core_edge + 120; r++) begin
      alignment_model h;
      h = new($sformatf("run at %0d", r));
      sync_model(h);
      h.run_at = r;
      hypotheses.push_back(h);
    end
    apb_write(ADDR_CTRL, 32'h1);
    window_from = apb_from;
    window_to = apb_to;
    for (int i = hypotheses.size() - 1; i >= 0; i--)
      if (hypotheses[i].run_at < window_from || hypotheses[i].run_at > window_to + 1)
        hypotheses.delete(i);

    // Clear RUN after enough crossings
    wait_edge(start_edge(run_first + 14 + model.delay) + model.read_phase + 4);
    clear_run_in_hypotheses();

    // Keep the hypotheses that the frames bear out
    consistent = 0;
    reached = 0;
    best = 0;
    fewest = 1 << 30;
    foreach (hypotheses[i]) begin
      int mismatches;
      mismatches = match_frames(hypotheses[i], 0, frame_from, 0, 0, matched, checked);
      if (checked < 6)
        mismatches++;
      if (mismatches < fewest) begin
        fewest = mismatches;
        best = i;
      end
      if (mismatches == 0) begin
        read_t first;
        first = hypotheses[i].reads[0];
        consistent++;
        edges = {edges, $sformatf(" %0d", hypotheses[i].run_edge)};
        if (!first.valid && first.missing == (16'h1 << lead_stream))
          reached++;
      end
    end
    note($sformatf("attempt %0d: stream 0 markers at edges %0d %0d %0d, stream %0d markers at %0d %0d %0d",
                   attempt, start_edge(run_first + 2), start_edge(run_first + 3), start_edge(run_first + 4),
                   lead_stream, marker_at(lead_stream, run_first + 3), marker_at(lead_stream, run_first + 4),
                   marker_at(lead_stream, run_first + 5)));
    note($sformatf("attempt %0d: RUN written between edges %0d and %0d, frames fit RUN at edges%s",
                   attempt, window_from, window_to, edges));
    if (consistent == 0) begin
      fail("frames after RUN in live traffic fit no edge at which RUN could have taken effect");
      if (hypotheses.size() > 0) begin
        note($sformatf("closest fit, RUN at edge %0d:", hypotheses[best].run_edge));
        void'(match_frames(hypotheses[best], 0, frame_from, 1, 0, matched, checked));
      end
    end
    frames_accounted = u_frames.frames.size();
    exercised = (consistent > 0 && reached == consistent);
    if (consistent > 0) begin
      model.timer_error = hypotheses[0].timer_error;
      model.marker_error = hypotheses[0].marker_error;
      model.words_error = hypotheses[0].words_error;
    end
    hypotheses.delete();
    check_sticky(model, 8'h00, 8'h00, 0);
  endtask

  // Marker faults
  task automatic test_markers();
    int j0;
    int delay;
    bit exercised;
    int buckets[5] = '{0, 2, 4, 1, 3};
    load_case("random");
    if (case_crossings == 0)
      return;
    load_tables(0);
    plan.gaps_on = 1;

    // Lost stream-0 marker, 13 words and an early marker
    set_phases_spread(71, 0, 0);
    configure(5);
    begin_run();
    delay = model.delay;
    j0 = first_crossing_after(core_edge + 10);
    set_variant(9, j0 + 3, VARIANT_EXTRA_WORD);
    set_variant(0, j0 + 5, VARIANT_NO_MARKER);
    set_variant(12, j0 + 8, VARIANT_SHORT);
    run_first = j0;
    run_last = j0 + 12 + delay + FILLER - 1;
    add_crossings(run_first, run_last, 0);
    run_case_next = 12 + delay + FILLER;
    wait_read_of(11);
    end_run(9, 1, 8'h00, 8'h00, 1);
    expect_sticky_clear();

    // Marker in the cycle of or before a counter-A step
    set_phases_spread(73, 0, 0);
    plan.phase16[5] = -8;
    configure(5);
    apb_write(ADDR_STREAM + 12'(4 * 5), 32'h0);
    begin_run();
    add_traffic(8 + model.delay + FILLER, 30);
    wait_read_of(7);
    if (model.marker_error[5] !== 1'b1)
      fail("bench: stream 5 markers never met a counter step");
    end_run(0, 1, 8'h00, 8'h00, 1);

    // RUN set in live traffic while stream 9 leads stream 0 by 40 cycles.
    // Wherever RUN falls, stream 9 has already passed the first crossing
    // that stream 0 opens, so that crossing must not leave a frame.
    set_phases_spread(79, 9, 40 * 16);
    configure(5);
    exercised = 0;
    for (int attempt = 0; attempt < 3 && !exercised; attempt++)
      live_run_attempt(attempt, buckets[attempt], 9, exercised);
    if (!exercised)
      fail("no attempt showed the crossing that the leading stream missed");
  endtask

  // Stream-0 markers that the scheduler ignores, late after a timer start and
  // before the twelfth word
  task automatic test_ignored_markers();
    int kinds[2] = '{VARIANT_LATE_MARKER, VARIANT_EARLY_MARKER};
    int j0;
    int marker_edge;
    logic [31:0] words_value;
    load_case("random");
    if (case_crossings == 0)
      return;
    for (int s = 0; s < STREAMS; s++)
      plan.phase16[s] = 0;
    plan.gaps_on = 1;
    configure(0);
    note($sformatf("DELAY %0d, PHASE %0d", sched_shadow[4:0], sched_shadow[12:8]));

    foreach (kinds[k]) begin
      begin_run();
      j0 = first_crossing_after(core_edge + 10);
      set_variant(0, j0 + 4, kinds[k]);
      if (kinds[k] == VARIANT_LATE_MARKER) begin
        set_variant(0, j0 + 5, VARIANT_SKIP);
        marker_edge = marker_at(0, j0 + 4) + 13;
      end else begin
        marker_edge = marker_at(0, j0 + 4) + 16;
      end
      run_first = j0;
      run_last = j0 + 10 + model.delay + FILLER - 1;
      add_crossings(run_first, run_last, 70);
      run_case_next = 80 + model.delay + FILLER;
      wait_read_of(9);
      end_run(6, 1, 8'h00, 8'h00, 0);

      // The dropped words set ERROR_WORDS[0] in either case
      apb_read(ADDR_ERROR_WORDS, words_value);
      if (words_value[0] !== 1'b1)
        fail($sformatf("stream 0's words after its ignored marker at edge %0d left ERROR_WORDS[0] clear %s",
                       marker_edge, pick(kinds[k] == VARIANT_LATE_MARKER,
                       "(Bisque-TF specification, Lost and displaced markers: they are dropped as words beyond the twelfth)",
                       "(Bisque-TF interface, Words: a marker before the twelfth word sets ERROR_WORDS[s])")));

      // Clear every sticky bit for the next case
      for (int r = 0; r < 4; r++)
        apb_write(ADDR_ERROR + 12'(4 * r), 32'hFFFF_FFFF);
      model.clear_sticky();
    end
    expect_sticky_clear();
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] phase_values[STREAMS];
    logic [11:0] unmapped[10] = '{12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h044 | 12'h200, 12'h0BC | 12'h100};
    int indices[10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    int j0;
    load_case("random");
    frame_check.data_check = 0;

    // Reset values
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_expect(ADDR_SCHED, SCHED_RESET, "SCHED reset value");
    apb_expect(ADDR_ISOLATION, 32'h0, "ISOLATION reset value");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR reset value");
    apb_expect(ADDR_ERROR_SKID, 32'h0, "ERROR_SKID reset value");
    apb_expect(ADDR_ERROR_MARKER, 32'h0, "ERROR_MARKER reset value");
    apb_expect(ADDR_ERROR_WORDS, 32'h0, "ERROR_WORDS reset value");
    for (int s = 0; s < STREAMS; s++) begin
      apb_expect(ADDR_STREAM + 12'(4 * s), 32'h0, $sformatf("STREAM[%0d] reset value", s));
      apb_expect(ADDR_PHASE + 12'(4 * s), 32'h0, $sformatf("PHASE[%0d] reset value", s));
    end

    // Read and write, unlisted bits read zero
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
    apb_write(ADDR_SCHED, 32'hFFFF_FFFF);
    apb_expect(ADDR_SCHED, 32'h0000_1F1F, "SCHED after writing ones");
    apb_write(ADDR_SCHED, 32'h0000_0A05);
    apb_expect(ADDR_SCHED, 32'h0000_0A05, "SCHED");
    apb_write(ADDR_ISOLATION, 32'hFFFF_FFFF);
    apb_expect(ADDR_ISOLATION, 32'h0000_FFFF, "ISOLATION after writing ones");
    apb_write(ADDR_ISOLATION, 32'h1234_A55A);
    apb_expect(ADDR_ISOLATION, 32'h0000_A55A, "ISOLATION");
    for (int s = 0; s < STREAMS; s++)
      apb_write(ADDR_STREAM + 12'(4 * s), 32'hABCD_E000 | 32'(s + 4) | (32'(s % 2) << 8));
    apb_write(ADDR_STREAM + 12'(4 * 15), 32'hFFFF_FFFF);
    for (int s = 0; s < STREAMS; s++)
      apb_expect(ADDR_STREAM + 12'(4 * s), (s == 15) ? 32'h0000_011F : 32'(s + 4) | (32'(s % 2) << 8),
                 $sformatf("STREAM[%0d]", s));

    // Address bits 1:0 are ignored
    apb_write(ADDR_ISOLATION | 12'h3, 32'h0000_0F0E);
    apb_expect(ADDR_ISOLATION, 32'h0000_0F0E, "ISOLATION written at byte address 00B");
    apb_expect(ADDR_SCHED | 12'h2, 32'h0000_0A05, "SCHED read at byte address 006");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(1, unmapped[i], "unmapped");
      apb_expect_error(0, unmapped[i], "unmapped");
    end
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_SCHED, 32'h0000_0A05, "SCHED after unmapped writes");
    apb_expect(ADDR_ISOLATION, 32'h0000_0F0E, "ISOLATION after unmapped writes");
    apb_expect(ADDR_STREAM + 12'(4 * 1), 32'h0000_0105, "STREAM[1] after unmapped writes");
    apb_expect(ADDR_STREAM + 12'(4 * 15), 32'h0000_011F, "STREAM[15] after unmapped writes");

    // Table read-back, EM and HAD apart
    foreach (indices[i]) begin
      apb_write(table_address(indices[i]), 32'hA500_0000 ^ (32'(indices[i]) * 32'h0001_0101));
      apb_write(table_address(256 + indices[i]), 32'h5A00_0000 ^ (32'(indices[i]) * 32'h0101_0001));
    end
    foreach (indices[i]) begin
      apb_expect(table_address(indices[i]), 32'hA500_0000 ^ (32'(indices[i]) * 32'h0001_0101),
                 $sformatf("EM entry %0d", indices[i]));
      apb_expect(table_address(256 + indices[i]), 32'h5A00_0000 ^ (32'(indices[i]) * 32'h0101_0001),
                 $sformatf("HAD entry %0d", indices[i]));
    end
    apb_write(table_address(64), 32'h0000_0000);
    apb_expect(table_address(64), 32'h0000_0000, "EM entry 64 overwritten");
    apb_expect(table_address(320), 32'h5A00_0000 ^ (32'(64) * 32'h0101_0001), "HAD entry 64 after EM 64 changed");

    // Sticky bits: markers at a counter step, 13 words, a dense tile and the timer
    if (case_crossings == 0)
      return;
    set_phases_spread(83, 0, 0);
    plan.phase16[6] = 8;
    plan.gaps_on = 1;
    configure(5);
    apb_write(ADDR_STREAM + 12'(4 * 6), 32'h0);
    begin_run();
    j0 = first_crossing_after(core_edge + 10);
    set_variant(9, j0 + 2, VARIANT_EXTRA_WORD);
    for (int j = j0 + model.delay + 1; j <= j0 + model.delay + 3; j++) begin
      set_variant(10, j, VARIANT_SKIP);
      set_variant(11, j, VARIANT_SKIP);
    end
    run_first = j0;
    run_last = j0 + model.delay + 5;
    add_crossings(run_first, run_last, 0);
    add_dense(10, marker_at(10, j0 + model.delay + 1), marker_at(10, j0 + model.delay + 4) - 3, 1);
    add_dense(11, marker_at(11, j0 + model.delay + 1), marker_at(11, j0 + model.delay + 4) - 3, 2);
    wait_edge(start_edge(j0 + 3));
    for (int s = 0; s < STREAMS; s += 3)
      check_phase(s, phase_values[s]);

    // Let the timer make starts, then stop
    wait_quiet();
    wait_edge(core_edge + 80);
    if (!model.timer_error)
      fail("bench: the timer made no start");
    model.begin_clear(core_edge);
    apb_write(ADDR_CTRL, 32'h0);
    model.end_clear(core_edge);
    wait_edge(core_edge + LATENCY_LIMIT + 30);
    check_run_frames(0, 1);
    check_sticky(model, 8'h20, 8'h00, 0);

    // Read-only PHASE ignores writes
    apb_read(ADDR_PHASE + 12'(4 * 6), value);
    apb_write(ADDR_PHASE + 12'(4 * 6), ~value);
    apb_expect(ADDR_PHASE + 12'(4 * 6), value, "PHASE[6] after a write");

    // W1C: 0 keeps a bit, 1 clears only its own bit
    apb_write(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_ERROR, 32'h1, "ERROR after writing 0");
    apb_write(ADDR_ERROR_WORDS, 32'h0000_0001);
    apb_expect(ADDR_ERROR_WORDS, {16'h0, model.words_error}, "ERROR_WORDS after writing 1 to a clear bit");
    apb_write(ADDR_ERROR_MARKER, 32'h0000_0040);
    apb_expect(ADDR_ERROR_MARKER, {16'h0, model.marker_error & ~16'h0040}, "ERROR_MARKER after clearing bit 6");
    apb_write(ADDR_ERROR_SKID, 32'h0000_00DF);
    apb_expect(ADDR_ERROR_SKID, 32'h0000_0020, "ERROR_SKID after writing 1 to the other bits");
    for (int k = 0; k < 4; k++)
      apb_write(ADDR_ERROR + 12'(4 * k), 32'hFFFF_FFFF);
    expect_sticky_clear();
    model.clear_sticky();
  endtask


  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    note($sformatf("test %s", test_name));
    bench_start();
    case (test_name)
      "workload":        test_workload();
      "phase_sweep":     test_phase_sweep();
      "overrun":         test_overrun();
      "core_reset": begin
        test_core_reset();
        test_core_reset_frame_start();
        test_core_reset_table_write();
      end
      "apb_reset":       test_apb_reset();
      "handshake_reset": test_handshake_reset();
      "tables":          test_tables();
      "ties":            test_ties();
      "markers": begin
        test_markers();
        test_ignored_markers();
      end
      "registers":       test_registers();
      "run_clear":       test_run_clear();
      default:           fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
