`timescale 1ns / 1ps

module isar_echo_tb;

  localparam int SCRIPT_DEPTH = 1 << 18;
  localparam int ECHO_DEPTH = 1 << 17;
  localparam int REPLY_DEPTH = 1 << 14;
  localparam int ECHO_SAMPLES = 512;
  localparam int MARK_CYCLE = 2;
  localparam int MARK_TO_START = 1022;
  // Cycle 0 starts at the 4th or 5th core edge after the link edge that takes the descriptor,
  // and echo_start comes 1,024 edges after that.
  localparam int CROSSING_FIRST = 1028;
  localparam int CROSSING_LAST = 1029;
  localparam int QUIET_CYCLES = 2000;
  localparam int WAIT_LIMIT = 30000;       // link cycles for any one wait
  localparam int FAIL_GRACE = 600;         // core cycles of further checking after an error
  localparam int PRINT_LIMIT = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam int ZERO_RANGES = 8;
  localparam int FIGURE_DEPTH = 4096;
  localparam int SUSTAIN_SLACK = 500;      // core cycles after a mark for the next transfer
  localparam int PACKET_DEPTH = 4096;      // words of a packet that the host can send again
  localparam int READY_EDGE_LIMIT = 3;     // link edges into a core reset with link_ready still high
  localparam int RELEASE_LINK_EDGES = 3;
  localparam real LINK_PERIOD = 16.0;
  localparam real OTHER_PERIODS = 3.0;     // shortest reset alone, in periods of the other clock

  // Link edges sit 1 ps off the 5 ps grid of the core edges, so no link edge meets a core edge
  // and every edge count below is free of races.
  localparam real LINK_OFFSET = 3.301;

  localparam logic [67:0] SCRIPT_UNSET = {4'hF, 64'h0};
  localparam logic [35:0] WORD_UNSET = {4'hF, 32'h0};

  // DUT PORTS
  logic core_clk;
  logic link_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic link_valid;
  logic link_last;
  logic [31:0] link_data;
  logic link_ready;
  logic reply_valid;
  logic reply_last;
  logic [31:0] reply_data;
  logic reply_ready;
  logic echo_valid;
  logic echo_start;
  logic [31:0] echo_data;
  logic echo_mark;

  isar_echo dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_data(link_data),
    .link_ready(link_ready),
    .reply_valid(reply_valid),
    .reply_last(reply_last),
    .reply_data(reply_data),
    .reply_ready(reply_ready),
    .echo_valid(echo_valid),
    .echo_start(echo_start),
    .echo_data(echo_data),
    .echo_mark(echo_mark)
  );

  // RUN STATE
  string test_name = "";
  string cases_folder = "tests/cases";
  string case_folder = "";
  int seed = 1;
  bit stall_run = 1'b0;
  bit workload_run = 1'b0;
  bit checks_enabled = 1'b0;
  bit raw_resets = 1'b0;
  bit quiet = 1'b0;

  logic [35:0] counts [0:3];
  logic [67:0] script [0:SCRIPT_DEPTH-1];
  logic [35:0] echo_expected [0:ECHO_DEPTH-1];
  logic [35:0] reply_expected [0:REPLY_DEPTH-1];
  int script_lines = 0;
  int expected_echoes = 0;
  int expected_replies = 0;

  // Echoes that op 10 declares zero have no lines in echo.hex.
  int zero_first [0:ZERO_RANGES-1];
  int zero_count [0:ZERO_RANGES-1];
  int zero_ranges = 0;
  int listed_echoes = 0;

  int error_count = 0;
  string first_error = "";
  int grace_cycles = 0;

  // CLOCKS
  real core_period = 8.51;
  bit core_clock_enable = 1'b0;
  int core_edges = 0;
  int link_edges = 0;
  realtime core_rise_time = -1.0;
  realtime link_rise_time = -1.0;

  // RESET PINS
  realtime core_fall_time = -1.0;
  realtime link_fall_time = -1.0;
  int core_fall_link_edge = 0;

  // RELEASE WATCH
  // After the later release link_ready may rise from the 3rd link edge after both the 3rd core
  // edge and the 2nd link edge.
  bit release_watch = 1'b0;
  bit release_settled = 1'b0;
  int release_core_edges = 0;
  int release_link_edges = 0;
  int settled_link_edges = 0;
  int ready_rises = 0;
  int ready_rises_first = 0;

  // TRANSFERS
  bit host_moves = 1'b0;                   // the host counts the word on offer at the next edge
  int port_words = 0;
  realtime host_delay = 0.0;               // 0 samples link_ready at the falling edge
  logic host_ready_sample = 1'b0;
  int host_sample_edge = -1;

  // Every edge is stamped, and the transfer at it judged, before the clock rises, so that
  // these checks never race the logic that the edge drives.
  initial begin
    core_clk = 1'b0;
    wait (core_clock_enable);
    forever begin
      #(core_period / 2.0);
      count_release_core_edge();
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    link_clk = 1'b0;
    #(LINK_OFFSET);
    forever begin
      check_transfer();
      count_release_link_edge();
      link_edges++;
      link_rise_time = $realtime;
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) core_edges = core_edges + 1;

  // ERRORS AND END OF RUN
  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= PRINT_LIMIT)
      $display("ERROR %0.3f ns, core cycle %0d: %0s", $realtime, core_edges, message);
  endfunction

  task automatic finish_fail();
    if (error_count > PRINT_LIMIT)
      $display("%0d further errors not shown", error_count - PRINT_LIMIT);
    $display("BENCH FAIL %0s", first_error);
    $error("BENCH FAIL %0s", first_error);
    $finish;
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    finish_fail();
  endtask

  // A run ends shortly after its first error, so that the following mismatches are still shown.
  always @(negedge core_clk) begin
    if (error_count > 0) begin
      grace_cycles++;
      if (grace_cycles == FAIL_GRACE)
        finish_fail();
    end
  end

  // CASE FILES
  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit name_contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Repeated blocks (op 9) are checked and zero echoes (op 10) collected before the run.
  task automatic check_script();
    int block;
    int zero_total;
    zero_total = 0;
    for (int i = 0; i + 1 < script_lines; i++) begin
      if (script[i][63:60] == 4'd9) begin
        block = int'(script[i][59:44]);
        if (block < 1 || i + block >= script_lines - 1)
          fail_now($sformatf("script line %0d: repeated block runs past the end", i));
        for (int j = i + 1; j <= i + block; j++)
          if (script[j][63:60] inside {4'd9, 4'd10, 4'd15})
            fail_now($sformatf("script line %0d: op %0d inside a repeated block", j, script[j][63:60]));
        if (script[i + block][63:60] == 4'd7)
          fail_now($sformatf("script line %0d: repeated block ends with op 7", i + block));
      end
      if (script[i][63:60] == 4'd10) begin
        if (zero_ranges == ZERO_RANGES)
          fail_now($sformatf("script line %0d: more than %0d ranges of zero echoes", i, ZERO_RANGES));
        zero_first[zero_ranges] = int'(script[i][31:0]);
        zero_count[zero_ranges] = int'(script[i][59:44]);
        if (zero_count[zero_ranges] < 1 || zero_first[zero_ranges] + zero_count[zero_ranges] > expected_echoes
            || (zero_ranges > 0 && zero_first[zero_ranges] < zero_first[zero_ranges - 1] + zero_count[zero_ranges - 1]))
          fail_now($sformatf("script line %0d: zero echoes %0d to %0d out of order or past echo %0d", i,
                             zero_first[zero_ranges], zero_first[zero_ranges] + zero_count[zero_ranges] - 1,
                             expected_echoes - 1));
        zero_total += zero_count[zero_ranges];
        zero_ranges++;
      end
    end
    listed_echoes = expected_echoes - zero_total;
  endtask

  // index of an echo in echo.hex, or -1 for a zero echo
  function automatic int listed_index(input int echo);
    int skipped;
    skipped = 0;
    for (int r = 0; r < zero_ranges; r++) begin
      if (echo >= zero_first[r] && echo < zero_first[r] + zero_count[r])
        return -1;
      if (echo >= zero_first[r] + zero_count[r])
        skipped += zero_count[r];
    end
    return echo - skipped;
  endfunction

  task automatic load_case();
    string path;

    // counts
    for (int i = 0; i < 4; i++)
      counts[i] = WORD_UNSET;
    path = {case_folder, "/counts.hex"};
    if (!file_readable(path))
      fail_now($sformatf("cannot read %0s", path));
    $readmemh(path, counts);
    if (counts[2] === WORD_UNSET || counts[3] !== WORD_UNSET)
      fail_now($sformatf("%0s must hold exactly three numbers", path));
    if ($isunknown({counts[0], counts[1], counts[2]}))
      fail_now($sformatf("%0s holds an unknown digit", path));
    script_lines = int'(counts[0][31:0]);
    expected_echoes = int'(counts[1][31:0]);
    expected_replies = int'(counts[2][31:0]);
    if (script_lines < 1 || script_lines > SCRIPT_DEPTH)
      fail_now($sformatf("script of %0d lines, the bench holds 1 to %0d", script_lines, SCRIPT_DEPTH));
    if (expected_echoes < 0)
      fail_now($sformatf("%0d echoes expected", expected_echoes));
    if (expected_replies < 0 || expected_replies > REPLY_DEPTH)
      fail_now($sformatf("%0d reply words expected, the bench holds %0d", expected_replies, REPLY_DEPTH));

    // script
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = SCRIPT_UNSET;
    path = {case_folder, "/script.hex"};
    if (!file_readable(path))
      fail_now($sformatf("cannot read %0s", path));
    $readmemh(path, script);
    if (script[script_lines - 1] === SCRIPT_UNSET)
      fail_now($sformatf("%0s has fewer than %0d lines", path, script_lines));
    if (script_lines < SCRIPT_DEPTH && script[script_lines] !== SCRIPT_UNSET)
      fail_now($sformatf("%0s has more than %0d lines", path, script_lines));
    if (script[script_lines - 1][63:60] !== 4'hF)
      fail_now($sformatf("%0s does not end with op 15", path));
    check_script();
    if (listed_echoes < 0 || listed_echoes > ECHO_DEPTH / ECHO_SAMPLES)
      fail_now($sformatf("%0d echoes listed in echo.hex, the bench holds %0d", listed_echoes, ECHO_DEPTH / ECHO_SAMPLES));

    // echo samples
    for (int i = 0; i < ECHO_DEPTH; i++)
      echo_expected[i] = WORD_UNSET;
    if (listed_echoes > 0) begin
      path = {case_folder, "/echo.hex"};
      if (!file_readable(path))
        fail_now($sformatf("cannot read %0s", path));
      $readmemh(path, echo_expected);
      if (echo_expected[listed_echoes * ECHO_SAMPLES - 1] === WORD_UNSET)
        fail_now($sformatf("%0s has fewer than %0d samples", path, listed_echoes * ECHO_SAMPLES));
      if (listed_echoes * ECHO_SAMPLES < ECHO_DEPTH
          && echo_expected[listed_echoes * ECHO_SAMPLES] !== WORD_UNSET)
        fail_now($sformatf("%0s has more than %0d samples", path, listed_echoes * ECHO_SAMPLES));
    end

    // reply words
    for (int i = 0; i < REPLY_DEPTH; i++)
      reply_expected[i] = WORD_UNSET;
    if (expected_replies > 0) begin
      path = {case_folder, "/reply.hex"};
      if (!file_readable(path))
        fail_now($sformatf("cannot read %0s", path));
      $readmemh(path, reply_expected);
      if (reply_expected[expected_replies - 1] === WORD_UNSET)
        fail_now($sformatf("%0s has fewer than %0d words", path, expected_replies));
      if (expected_replies < REPLY_DEPTH && reply_expected[expected_replies] !== WORD_UNSET)
        fail_now($sformatf("%0s has more than %0d words", path, expected_replies));
    end
  endtask

  // PULSE BOOKKEEPING
  // Marks wait here for their echoes. A timed descriptor's transfer edge is attached to the
  // first mark that follows it.
  int mark_edge [0:QUEUE_DEPTH-1];
  int mark_timed [0:QUEUE_DEPTH-1];
  int mark_head = 0;
  int mark_count = 0;

  int timed_edge [0:QUEUE_DEPTH-1];
  int timed_line [0:QUEUE_DEPTH-1];
  int timed_head = 0;
  int timed_count = 0;
  int timed_checked = 0;
  int timed_at_first = 0;

  int workload_mark_edge [0:FIGURE_DEPTH-1];
  int workload_descriptor_edge [0:FIGURE_DEPTH-1];
  int workload_marks = 0;
  int workload_descriptors = 0;

  int latency_first = -1;
  bit latency_same = 1'b1;
  int marks_seen = 0;

  function automatic void forget_workload();
    workload_marks = 0;
    workload_descriptors = 0;
  endfunction

  // LINK DRIVER
  int echoes_done = 0;
  int replies_taken = 0;
  int reply_hold_cycles = 0;
  logic [31:0] junk_state = 32'h6A09_E667;
  bit expect_header = 1'b1;
  int words_sent = 0;

  // host packets
  logic [32:0] packet_words [0:PACKET_DEPTH-1];   // {last, data} of the packet in progress
  logic [32:0] resent_words [0:PACKET_DEPTH-1];
  int packet_length = 0;
  bit packet_open = 1'b0;
  bit cut_watch = 1'b0;
  bit resend_pending = 1'b0;
  int packets_resent = 0;

  // armed core reset
  bit armed_reset = 1'b0;
  bit reset_running = 1'b0;
  int armed_line = 0;
  int armed_cycles = 0;
  realtime armed_advance = 0.0;
  realtime armed_delay = 0.0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Idle words carry changing data so that a port which ignores link_valid is seen.
  task automatic drive_idle();
    junk_state = next_random(junk_state);
    link_valid = 1'b0;
    link_last = junk_state[31];
    link_data = junk_state;
  endtask

  task automatic watchdog(input string message);
    report_error({"watchdog: ", message});
    finish_fail();
  endtask

  // With a host delay link_ready is sampled that long after each rising edge, and the sample
  // decides the transfer at the next edge. Without one it is read at the falling edge.
  always @(posedge link_clk) begin
    if (host_delay > 0.0) begin
      #(host_delay);
      host_ready_sample = link_ready;
      host_sample_edge = link_edges;
    end
  end

  function automatic bit host_sees_ready();
    if (host_delay > 0.0)
      return host_ready_sample === 1'b1 && host_sample_edge == link_edges;
    return link_ready === 1'b1;
  endfunction

  function automatic void note_packet_word(input logic last, input logic [31:0] data);
    if (!packet_open)
      packet_length = 0;
    if (packet_length < PACKET_DEPTH)
      packet_words[packet_length] = {last, data};
    packet_length++;
    packet_open = !last;
  endfunction

  // A packet that the host has open when it first sees link_ready low after a core reset that
  // it started in mid-stream is finished as scripted and then sent again whole.
  always @(negedge link_clk) begin
    if (cut_watch && !host_sees_ready()) begin
      cut_watch = 1'b0;
      resend_pending = packet_open;
    end
  end

  task automatic offer_word(input int line, input logic last, input logic [31:0] data, input bit timed);
    int waited;
    link_valid = 1'b1;
    link_last = last;
    link_data = data;
    waited = 0;
    while (!host_sees_ready()) begin
      @(negedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: word %08h not taken within %0d link cycles", line, data, WAIT_LIMIT));
    end
    host_moves = 1'b1;
    if (armed_reset && last)
      fire_armed_reset();

    // transfer edge
    @(posedge link_clk);
    host_moves = 1'b0;
    words_sent++;
    note_packet_word(last, data);
    if (timed) begin
      if (timed_count == QUEUE_DEPTH)
        fail_now("more timed descriptors outstanding than the bench holds");
      timed_edge[(timed_head + timed_count) % QUEUE_DEPTH] = core_edges;
      timed_line[(timed_head + timed_count) % QUEUE_DEPTH] = line;
      timed_count++;
    end
    if (workload_run && expect_header && data[31:28] == 4'h1 && workload_descriptors < FIGURE_DEPTH) begin
      workload_descriptor_edge[workload_descriptors] = core_edges;
      workload_descriptors++;
    end
    expect_header = last;

    @(negedge link_clk);
    drive_idle();
  endtask

  task automatic send_word(input int line, input logic last, input logic [31:0] data, input bit timed);
    int length;
    offer_word(line, last, data, timed);
    if (!resend_pending || packet_open)
      return;

    resend_pending = 1'b0;
    if (packet_length > PACKET_DEPTH)
      fail_now($sformatf("script line %0d: a cut packet of %0d words is longer than the bench can send again",
                         line, packet_length));
    length = packet_length;
    for (int i = 0; i < length; i++)
      resent_words[i] = packet_words[i];
    packets_resent++;
    for (int i = 0; i < length; i++)
      offer_word(line, resent_words[i][32], resent_words[i][31:0], 1'b0);
  endtask

  task automatic wait_link_ready(input int line);
    int waited;
    waited = 0;
    while (!host_sees_ready()) begin
      @(negedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: link_ready not high within %0d link cycles", line, WAIT_LIMIT));
    end
  endtask

  // Counters of the checkers are polled on rising link edges, which never meet the edges that
  // update them, and the driver then goes on from the next falling edge.
  task automatic wait_echoes(input int line, input int target);
    int waited;
    waited = 0;
    while (echoes_done < target) begin
      @(posedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: %0d of %0d echoes seen after %0d link cycles",
                           line, echoes_done, target, WAIT_LIMIT));
    end
    @(negedge link_clk);
  endtask

  task automatic wait_replies(input int line, input int target);
    int waited;
    waited = 0;
    while (replies_taken < target) begin
      @(posedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: %0d of %0d reply words seen after %0d link cycles",
                           line, replies_taken, target, WAIT_LIMIT));
    end
    @(negedge link_clk);
  endtask

  // RESETS
  function automatic void assert_core_reset();
    core_fall_time = $realtime;
    core_fall_link_edge = link_edges;
    release_watch = 1'b0;
    core_rst_n = 1'b0;
    forget_workload();
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    if (link_rst_n === 1'b1)
      start_release_watch();
  endfunction

  function automatic void assert_link_reset();
    link_fall_time = $realtime;
    release_watch = 1'b0;
    link_rst_n = 1'b0;
    packet_open = 1'b0;
    forget_workload();
  endfunction

  function automatic void release_link_reset();
    link_rst_n = 1'b1;
    if (core_rst_n === 1'b1)
      start_release_watch();
  endfunction

  task automatic check_no_reset_running(input int line);
    if (armed_reset || reset_running)
      fail_now($sformatf("script line %0d: a reset while the core reset of script line %0d is %0s",
                         line, armed_line, armed_reset ? "armed" : "asserted"));
  endtask

  // In functional mode a reset pin asserted alone stays low for three periods of the other
  // clock at least, and a shorter request is raised to that.
  task automatic hold_core_reset(input int line, input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
    if (!raw_resets && $realtime - core_fall_time < OTHER_PERIODS * LINK_PERIOD) begin
      $display("script line %0d: core reset of %0d cycles raised to %0.2f ns", line, cycles,
               OTHER_PERIODS * LINK_PERIOD);
      while ($realtime - core_fall_time < OTHER_PERIODS * LINK_PERIOD) begin
        @(posedge core_clk);
        #(core_period / 4.0);
      end
    end
    release_core_reset();
  endtask

  // Resets are asserted and released a quarter period after a rising edge of their own clock.
  task automatic pulse_core_reset(input int line, input int cycles);
    check_no_reset_running(line);
    @(posedge core_clk);
    #(core_period / 4.0);
    assert_core_reset();
    hold_core_reset(line, cycles);
    @(negedge link_clk);
  endtask

  // A reset of zero cycles falls between two core clock edges. Only the raw pin of test mode
  // lets such a reset reach the logic without the synchronizer's two edges.
  task automatic reset_in_pulse(input int line, input int cycles, input int cycle);
    int marks;
    int waited;
    check_no_reset_running(line);
    if (cycle < 3)
      fail_now($sformatf("script line %0d: a reset in a pulse must come in cycle 3 or later", line));
    if (cycles == 0 && !raw_resets)
      fail_now($sformatf("script line %0d: a core reset between two clock edges needs +test_mode", line));

    // cycle 3 starts at the first edge after the echo_mark was sampled
    marks = marks_seen;
    waited = 0;
    while (marks_seen == marks) begin
      @(posedge core_clk);
      waited++;
      if (waited == 2 * WAIT_LIMIT)
        watchdog($sformatf("script line %0d: no echo_mark within %0d core cycles", line, waited));
    end
    repeat (cycle - 3) @(posedge core_clk);

    #(core_period / 4.0);
    assert_core_reset();
    if (cycles == 0) begin
      #(core_period / 2.0);
      release_core_reset();
    end else begin
      hold_core_reset(line, cycles);
    end
    @(negedge link_clk);
  endtask

  // The core reset falls armed_advance ahead of the edge at which the host has decided that a
  // word with link_last moves, and the host goes on sending.
  task automatic fire_armed_reset();
    armed_delay = link_rise_time + LINK_PERIOD - armed_advance - $realtime;
    if (armed_delay <= 0.0)
      fail_now($sformatf("script line %0d: an advance of %0.3f ns reaches past the host's decision",
                         armed_line, armed_advance));
    armed_reset = 1'b0;
    reset_running = 1'b1;
    fork
      begin
        #(armed_delay);
        assert_core_reset();
        cut_watch = 1'b1;
        hold_core_reset(armed_line, armed_cycles);
        reset_running = 1'b0;
      end
    join_none
  endtask

  // The core reset falls advance ahead of the edge that takes the last word of the reply on offer.
  task automatic reset_at_reply(input int line, input int cycles, input int advance_ps);
    int waited;
    realtime advance;
    realtime delay;
    check_no_reset_running(line);
    advance = advance_ps / 1000.0;
    if (advance <= 0.0 || advance >= LINK_PERIOD / 2.0)
      fail_now($sformatf("script line %0d: an advance of %0.3f ns is not inside the low phase", line, advance));
    waited = 0;
    while (!(reply_valid === 1'b1 && reply_last === 1'b1 && reply_ready === 1'b1)) begin
      @(negedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: no reply_last taken within %0d link cycles", line, WAIT_LIMIT));
    end
    delay = link_rise_time + LINK_PERIOD - advance - $realtime;
    #(delay);
    assert_core_reset();
    hold_core_reset(line, cycles);
    @(negedge link_clk);
  endtask

  task automatic pulse_link_reset(input int line, input int cycles);
    check_no_reset_running(line);
    @(posedge link_clk);
    #(LINK_PERIOD / 4.0);
    assert_link_reset();

    // A timed descriptor younger than its crossing can be lost with the link FIFO, so its check is dropped.
    while (timed_count > 0
           && core_edges - timed_edge[(timed_head + timed_count - 1) % QUEUE_DEPTH] < 4)
      timed_count--;
    expect_header = 1'b1;
    repeat (cycles) @(posedge link_clk);
    #(LINK_PERIOD / 4.0);
    if (!raw_resets && $realtime - link_fall_time < OTHER_PERIODS * core_period) begin
      $display("script line %0d: link reset of %0d cycles raised to %0.2f ns", line, cycles,
               OTHER_PERIODS * core_period);
      while ($realtime - link_fall_time < OTHER_PERIODS * core_period) begin
        @(posedge link_clk);
        #(LINK_PERIOD / 4.0);
      end
    end
    release_link_reset();
    @(negedge link_clk);
  endtask

  task automatic run_script();
    logic [67:0] entry;
    logic [3:0] op;
    int arg;
    int line;
    bit ended;
    int block_start;
    int block_end;
    int repeats_left;

    line = 0;
    ended = 1'b0;
    block_start = 0;
    block_end = 0;
    repeats_left = 0;
    while (!ended && line < script_lines) begin
      entry = script[line];
      op = entry[63:60];
      arg = int'(entry[59:44]);
      if ($isunknown(entry[63:0]))
        fail_now($sformatf("script line %0d is not a hex number", line));
      case (op)
        4'd0: begin
          repeat (arg) begin
            @(negedge link_clk);
            drive_idle();
          end
          send_word(line, entry[32], entry[31:0], entry[40]);
        end
        4'd1: pulse_core_reset(line, arg > 0 ? arg : 1);
        4'd2: pulse_link_reset(line, arg > 0 ? arg : 1);
        4'd3: begin
          repeat (arg) begin
            @(negedge link_clk);
            drive_idle();
          end
        end
        4'd4: begin
          if (arg > reply_hold_cycles)
            reply_hold_cycles = arg;
        end
        4'd5: wait_echoes(line, int'(entry[31:0]));
        4'd6: wait_replies(line, int'(entry[31:0]));
        4'd7: begin
          line++;
          if (line >= script_lines || script[line][63:60] !== 4'd0)
            fail_now($sformatf("script line %0d: op 7 is not followed by op 0", line - 1));
          entry = script[line];
          wait_link_ready(line);
          send_word(line, entry[32], entry[31:0], entry[40]);
        end
        4'd8: reset_in_pulse(line, arg, int'(entry[31:0]));
        4'd9: begin
          block_start = line + 1;
          block_end = line + arg;
          repeats_left = int'(entry[31:0]);
          if (repeats_left == 0)
            line = block_end;
        end
        4'd10: ;
        4'd11: begin
          if (arg >= 1000 * LINK_PERIOD / 2.0)
            fail_now($sformatf("script line %0d: host delay of %0d ps reaches the falling edge", line, arg));
          host_delay = arg / 1000.0;
          host_sample_edge = -1;

          // one idle cycle, so that the next word is decided from a sample of the new kind
          @(negedge link_clk);
          drive_idle();
        end
        4'd12: begin
          check_no_reset_running(line);
          armed_reset = 1'b1;
          armed_line = line;
          armed_cycles = arg > 0 ? arg : 1;
          armed_advance = entry[31:0] / 1000.0;
        end
        4'd13: reset_at_reply(line, arg > 0 ? arg : 1, int'(entry[31:0]));
        4'd15: begin
          if (armed_reset)
            fail_now($sformatf("script line %0d: the core reset armed at script line %0d never fell", line, armed_line));
          wait (!reset_running);
          ended = 1'b1;
        end
        default: fail_now($sformatf("script line %0d: unknown op %0d", line, op));
      endcase
      line++;
      if (repeats_left > 0 && line > block_end) begin
        repeats_left--;
        if (repeats_left > 0)
          line = block_start;
      end
    end
    if (!ended)
      fail_now("script ran out without op 15");
  endtask

  // REPLY READY
  logic [31:0] stall_state = 32'h0;
  int stall_burst = 0;

  always @(posedge link_clk) begin
    if (reply_hold_cycles > 0) begin
      reply_ready <= 1'b0;
      reply_hold_cycles--;
    end else if (stall_run) begin
      stall_state = next_random(stall_state);
      if (stall_burst > 0) begin
        reply_ready <= 1'b0;
        stall_burst--;
      end else if (stall_state[7:0] < 8'd5) begin
        reply_ready <= 1'b0;
        stall_burst = 15 + int'(stall_state[12:8]);
      end else begin
        reply_ready <= (stall_state[17:16] != 2'b00);
      end
    end else begin
      reply_ready <= 1'b1;
    end
  end

  // REPLY CHECKER
  // Outputs are sampled on falling edges, half a cycle clear of the edges that drive them.
  bit reply_waiting = 1'b0;
  logic [32:0] reply_held = 33'h0;

  always @(negedge link_clk) begin
    if (checks_enabled) begin
      if ($isunknown({link_ready, reply_valid}))
        report_error($sformatf("link_ready or reply_valid unknown (%b, %b)", link_ready, reply_valid));
      else if (reply_valid && $isunknown({reply_last, reply_data}))
        report_error($sformatf("reply word %0d unknown (last %b data %h)", replies_taken, reply_last, reply_data));
      if (!link_rst_n && link_ready !== 1'b0)
        report_error("link_ready high while link_rst_n is asserted");
      else if (!core_rst_n && raw_resets && link_ready !== 1'b0)
        report_error("link_ready high while core_rst_n is asserted in test mode");
      else if (!core_rst_n && link_edges - core_fall_link_edge >= READY_EDGE_LIMIT && link_ready !== 1'b0)
        report_error($sformatf("link_ready high after link_clk edge %0d of a core reset, low from edge %0d at the latest",
                               link_edges - core_fall_link_edge, READY_EDGE_LIMIT));
      if (!link_rst_n && reply_valid !== 1'b0)
        report_error("reply_valid high while link_rst_n is asserted");
    end

    if (!link_rst_n) begin
      reply_waiting = 1'b0;
    end else if (checks_enabled) begin
      if (reply_waiting && (reply_valid !== 1'b1 || {reply_last, reply_data} !== reply_held))
        report_error($sformatf("reply word %0d (last %0d data %08h) withdrawn or changed before it was taken, %0s",
                               replies_taken, reply_held[32], reply_held[31:0],
                               $sformatf("now valid %b last %b data %08h", reply_valid, reply_last, reply_data)));
      reply_waiting = 1'b0;
      if (reply_valid === 1'b1) begin
        if (quiet)
          report_error($sformatf("reply word %0d offered after the end of the script", replies_taken));
        if (reply_ready === 1'b1) begin
          if (replies_taken >= expected_replies)
            report_error($sformatf("unexpected reply word %0d (last %0d data %08h), %0d expected",
                                   replies_taken, reply_last, reply_data, expected_replies));
          else if ({reply_last, reply_data} !== reply_expected[replies_taken][32:0])
            report_error($sformatf("reply word %0d: expected last %0d data %08h, got last %0d data %08h",
                                   replies_taken, reply_expected[replies_taken][32],
                                   reply_expected[replies_taken][31:0], reply_last, reply_data));
          replies_taken++;
        end else begin
          reply_waiting = 1'b1;
          reply_held = {reply_last, reply_data};
        end
      end
    end
  end

  // PORT TIMING
  // A transfer is judged at each rising link edge from the host's decision and from link_valid
  // and link_ready just before the edge.
  function automatic void check_transfer();
    bit taken;
    if (!checks_enabled)
      return;
    taken = link_valid === 1'b1 && link_ready === 1'b1;
    if (taken)
      port_words++;
    if (taken && !host_moves)
      report_error($sformatf("link edge %0d: word %08h taken at the port, but the host saw link_ready low",
                             link_edges + 1, link_data));
    else if (!taken && host_moves)
      report_error($sformatf("link edge %0d: the host counted word %08h as moved, but link_ready was %b at the edge",
                             link_edges + 1, link_data, link_ready));
  endfunction

  // An output changes only in the time step of a rising edge of its clock, or where a reset pin
  // that reaches it at once falls. In functional mode that is only its own domain's pin.
  function automatic void link_output_changed(input string name);
    if (!checks_enabled || $realtime == link_rise_time || $realtime == link_fall_time)
      return;
    if (raw_resets && $realtime == core_fall_time)
      return;
    report_error($sformatf("%0s changed %0.3f ns after a rising link_clk edge, between two edges",
                           name, $realtime - link_rise_time));
  endfunction

  function automatic void core_output_changed(input string name);
    if (!checks_enabled || $realtime == core_rise_time || $realtime == core_fall_time)
      return;
    report_error($sformatf("%0s changed %0.3f ns after a rising core_clk edge, between two edges",
                           name, $realtime - core_rise_time));
  endfunction

  function automatic void start_release_watch();
    release_watch = !raw_resets;
    release_settled = 1'b0;
    release_core_edges = 0;
    release_link_edges = 0;
    settled_link_edges = 0;
  endfunction

  function automatic void settle_release();
    if (!release_settled && release_core_edges >= 3 && release_link_edges >= 2) begin
      release_settled = 1'b1;
      settled_link_edges = 0;
    end
  endfunction

  function automatic void count_release_core_edge();
    if (release_watch) begin
      release_core_edges++;
      settle_release();
    end
  endfunction

  function automatic void count_release_link_edge();
    if (release_watch) begin
      if (release_settled)
        settled_link_edges++;
      release_link_edges++;
      settle_release();
    end
  endfunction

  function automatic void check_ready_rise();
    release_watch = 1'b0;
    ready_rises++;
    if (!release_settled || settled_link_edges < RELEASE_LINK_EDGES)
      report_error($sformatf("link_ready rose at link_clk edge %0d after the release, %0s", release_link_edges,
                             "before the 3rd link_clk edge after both the 3rd core_clk edge and the 2nd link_clk edge"));
    else if (settled_link_edges == RELEASE_LINK_EDGES)
      ready_rises_first++;
  endfunction

  always @(link_ready) begin
    link_output_changed("link_ready");
    if (link_ready === 1'b1 && release_watch)
      check_ready_rise();
  end

  always @(reply_valid, reply_last, reply_data)
    link_output_changed("reply_valid, reply_last or reply_data");

  always @(echo_valid, echo_start, echo_mark, echo_data)
    core_output_changed("echo_valid, echo_start, echo_mark or echo_data");

  // ECHO CHECKER
  bit echo_active = 1'b0;
  int echo_index = 0;
  int echo_listed = 0;
  int echo_sample = 0;
  int echo_differences = 0;
  int echoes_started = 0;

  task automatic take_mark();
    if (quiet)
      report_error("echo_mark after the end of the script");
    if (mark_count == QUEUE_DEPTH) begin
      report_error("more echo_marks waiting for echoes than the bench holds");
    end else begin
      mark_edge[(mark_head + mark_count) % QUEUE_DEPTH] = core_edges;
      mark_timed[(mark_head + mark_count) % QUEUE_DEPTH] = -1;
      if (timed_count > 0) begin
        mark_timed[(mark_head + mark_count) % QUEUE_DEPTH] = timed_head;
        timed_head = (timed_head + 1) % QUEUE_DEPTH;
        timed_count--;
      end
      mark_count++;
    end
    marks_seen++;
    if (workload_run && workload_marks < FIGURE_DEPTH) begin
      workload_mark_edge[workload_marks] = core_edges;
      workload_marks++;
    end
  endtask

  task automatic begin_echo();
    int distance;
    int timed_slot;
    int crossing;

    echo_index = echoes_started;
    echo_listed = listed_index(echo_index);
    echoes_started++;
    echo_active = 1'b1;
    echo_sample = 0;
    echo_differences = 0;
    if (echo_index >= expected_echoes)
      report_error($sformatf("unexpected echo %0d, %0d expected", echo_index, expected_echoes));
    if (quiet)
      report_error($sformatf("echo %0d after the end of the script", echo_index));
    if (echo_start !== 1'b1)
      report_error($sformatf("echo %0d: echo_valid rose without echo_start", echo_index));

    // mark pairing
    if (mark_count == 0) begin
      report_error($sformatf("echo %0d has no echo_mark", echo_index));
    end else begin
      distance = core_edges - mark_edge[mark_head];
      timed_slot = mark_timed[mark_head];
      mark_head = (mark_head + 1) % QUEUE_DEPTH;
      mark_count--;
      if (distance != MARK_TO_START)
        report_error($sformatf("echo %0d: echo_start %0d core cycles after its echo_mark, expected %0d",
                               echo_index, distance, MARK_TO_START));
      if (latency_first < 0)
        latency_first = distance;
      else if (distance != latency_first)
        latency_same = 1'b0;

      // link edge to echo_start
      if (timed_slot >= 0) begin
        crossing = core_edges - timed_edge[timed_slot];
        timed_checked++;
        if (crossing == CROSSING_FIRST)
          timed_at_first++;
        if (crossing < CROSSING_FIRST || crossing > CROSSING_LAST)
          report_error($sformatf("echo %0d: echo_start %0d core clock edges after the link edge of its %0s, expected %0d or %0d, with its echo_mark %0d edges after that link edge",
                                 echo_index, crossing, $sformatf("timed descriptor (script line %0d)", timed_line[timed_slot]),
                                 CROSSING_FIRST, CROSSING_LAST, crossing - distance));
      end
    end
  endtask

  task automatic check_sample();
    logic [31:0] expected;
    if (echo_index < expected_echoes) begin
      expected = echo_listed < 0 ? 32'h0 : echo_expected[echo_listed * ECHO_SAMPLES + echo_sample][31:0];
      if (echo_data !== expected) begin
        echo_differences++;
        report_error($sformatf("echo %0d sample %0d: expected %08h, got %08h",
                               echo_index, echo_sample, expected, echo_data));
      end
    end
    echo_sample++;
    if (echo_sample == ECHO_SAMPLES) begin
      echo_active = 1'b0;
      echoes_done++;
      if (echo_differences > 0)
        $display("echo %0d: %0d of %0d samples differ", echo_index, echo_differences, ECHO_SAMPLES);
    end
  endtask

  always @(negedge core_clk) begin
    if (checks_enabled) begin
      if ($isunknown({echo_valid, echo_start, echo_mark}))
        report_error($sformatf("echo_valid, echo_start or echo_mark unknown (%b, %b, %b)",
                               echo_valid, echo_start, echo_mark));
      else if (echo_valid && $isunknown(echo_data))
        report_error($sformatf("echo %0d sample %0d unknown (%h)", echo_index, echo_sample, echo_data));

      if (!core_rst_n) begin
        if (echo_valid !== 1'b0 || echo_start !== 1'b0 || echo_mark !== 1'b0)
          report_error("echo output high while core_rst_n is asserted");
        if (echo_active)
          report_error($sformatf("echo %0d cut by a core reset after %0d samples", echo_index, echo_sample));
        echo_active = 1'b0;

        // pulses in flight cancelled
        mark_count = 0;
        timed_count = 0;
      end else begin
        if (echo_mark === 1'b1)
          take_mark();
        if (echo_active) begin
          if (echo_valid !== 1'b1) begin
            report_error($sformatf("echo %0d: echo_valid fell after %0d samples", echo_index, echo_sample));
            echo_active = 1'b0;
          end else begin
            if (echo_start === 1'b1)
              report_error($sformatf("echo %0d: echo_start again at sample %0d", echo_index, echo_sample));
            check_sample();
          end
        end else if (echo_valid === 1'b1) begin
          begin_echo();
          check_sample();
        end else if (echo_start === 1'b1) begin
          report_error("echo_start without echo_valid");
        end
      end
    end
  end

  // FIGURES
  task automatic print_figures();
    int total;
    int intervals;
    real mean;

    total = 0;
    intervals = 0;
    for (int k = 0; k + 1 < workload_marks; k++) begin
      if (k + 1 < workload_descriptors
          && workload_descriptor_edge[k + 1] <= workload_mark_edge[k] + SUSTAIN_SLACK) begin
        total += workload_mark_edge[k + 1] - workload_mark_edge[k];
        intervals++;
      end
    end
    $display("pulse intervals measured: %0d of %0d", intervals, workload_marks > 0 ? workload_marks - 1 : 0);
    if (intervals == 0) begin
      report_error("workload: no sustained pulse interval to measure");
      return;
    end
    mean = real'(total) / real'(intervals);
    if (total % intervals == 0)
      $display("FIGURE pulse_cycles %0d", total / intervals);
    else
      $display("FIGURE pulse_cycles %0.1f", mean);
    if (latency_first >= 0 && latency_same)
      $display("FIGURE echo_latency_cycles %0d", MARK_CYCLE + latency_first);
  endtask

  // MAIN
  initial begin
    int waited;

    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'h0;
    link_valid = 1'b0;
    link_last = 1'b0;
    link_data = 32'h0;
    reply_ready = 1'b1;

    // Every run starts its reset in test mode, so that the raw reset pins reach the logic once.
    // With +test_mode the whole run stays in test mode.
    test_mode = 1'b1;

    if ($value$plusargs("period_ns=%f", core_period) && core_period <= 0.5)
      fail_now($sformatf("core clock period %0.3f ns is not usable", core_period));
    core_clock_enable = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    raw_resets = $test$plusargs("test_mode");
    stall_state = 32'h9E37_79B9 ^ seed;
    if (stall_state == 32'h0)
      stall_state = 32'h1;
    stall_run = name_contains(test_name, "stall");
    workload_run = (test_name == "workload");
    void'($value$plusargs("cases=%s", cases_folder));
    case_folder = {cases_folder, "/", test_name};
    load_case();
    $display("run %0s from %0s: core period %0.3f ns, %0d script lines, %0d echoes (%0d zero), %0d reply words%0s%0s",
             test_name, cases_folder, core_period, script_lines, expected_echoes, expected_echoes - listed_echoes,
             expected_replies,
             stall_run ? $sformatf(", reply stalls from seed %0d", seed) : "",
             raw_resets ? ", test mode" : "");

    // reset release, core first
    #50.0;
    test_mode = raw_resets;
    #50.0;
    release_core_reset();
    #60.0;
    release_link_reset();
    @(negedge link_clk);
    drive_idle();
    checks_enabled = 1'b1;

    run_script();

    // all expected traffic
    waited = 0;
    while (echoes_done < expected_echoes || replies_taken < expected_replies) begin
      @(posedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("end of script: %0d of %0d echoes and %0d of %0d reply words seen after %0d link cycles",
                           echoes_done, expected_echoes, replies_taken, expected_replies, WAIT_LIMIT));
    end

    quiet = 1'b1;
    repeat (QUIET_CYCLES) @(negedge core_clk);

    // closing checks
    if (mark_count > 0)
      report_error($sformatf("%0d echo_marks without an echo, the first at core cycle %0d",
                             mark_count, mark_edge[mark_head]));
    if (timed_count > 0)
      report_error($sformatf("timed descriptor of script line %0d gave no echo_mark", timed_line[timed_head]));
    if (echoes_started != expected_echoes)
      report_error($sformatf("%0d echoes started, %0d expected", echoes_started, expected_echoes));
    $display("done: %0d link words sent, %0d taken at the port, %0d packets sent again, %0d echoes, %0d reply words, %0s, %0d core cycles",
             words_sent, port_words, packets_resent, echoes_done, replies_taken,
             $sformatf("%0d timed crossings checked (%0d at %0d edges)", timed_checked, timed_at_first, CROSSING_FIRST),
             core_edges);
    if (!raw_resets)
      $display("link_ready rose %0d times after a release, %0d of them at the earliest edge", ready_rises, ready_rises_first);
    if (workload_run && error_count == 0)
      print_figures();
    if (error_count > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
