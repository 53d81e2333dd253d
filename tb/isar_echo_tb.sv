`timescale 1ns / 1ps

module isar_echo_tb;

  localparam int SCRIPT_DEPTH = 1 << 18;
  localparam int ECHO_DEPTH = 1 << 17;
  localparam int REPLY_DEPTH = 1 << 14;
  localparam int ECHO_SAMPLES = 512;
  localparam int MARK_CYCLE = 2;
  localparam int MARK_TO_START = 1022;
  localparam int CROSSING_FIRST = 1027;
  localparam int CROSSING_LAST = 1028;
  localparam int QUIET_CYCLES = 2000;
  localparam int WAIT_LIMIT = 30000;       // link cycles for any one wait
  localparam int FAIL_GRACE = 600;         // core cycles of further checking after an error
  localparam int PRINT_LIMIT = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam int FIGURE_DEPTH = 4096;
  localparam int SUSTAIN_SLACK = 500;      // core cycles after a mark for the next transfer
  localparam real LINK_PERIOD = 16.0;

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

  int error_count = 0;
  string first_error = "";
  int grace_cycles = 0;

  // CLOCKS
  real core_period = 8.51;
  bit core_clock_enable = 1'b0;
  int core_edges = 0;

  initial begin
    core_clk = 1'b0;
    wait (core_clock_enable);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 1'b0;
    #(LINK_OFFSET);
    forever begin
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
    if (expected_echoes < 0 || expected_echoes > ECHO_DEPTH / ECHO_SAMPLES)
      fail_now($sformatf("%0d echoes expected, the bench holds %0d", expected_echoes, ECHO_DEPTH / ECHO_SAMPLES));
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

    // echo samples
    for (int i = 0; i < ECHO_DEPTH; i++)
      echo_expected[i] = WORD_UNSET;
    if (expected_echoes > 0) begin
      path = {case_folder, "/echo.hex"};
      if (!file_readable(path))
        fail_now($sformatf("cannot read %0s", path));
      $readmemh(path, echo_expected);
      if (echo_expected[expected_echoes * ECHO_SAMPLES - 1] === WORD_UNSET)
        fail_now($sformatf("%0s has fewer than %0d samples", path, expected_echoes * ECHO_SAMPLES));
      if (expected_echoes * ECHO_SAMPLES < ECHO_DEPTH
          && echo_expected[expected_echoes * ECHO_SAMPLES] !== WORD_UNSET)
        fail_now($sformatf("%0s has more than %0d samples", path, expected_echoes * ECHO_SAMPLES));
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

  task automatic offer_word(input int line, input logic last, input logic [31:0] data, input bit timed);
    int waited;
    link_valid = 1'b1;
    link_last = last;
    link_data = data;
    waited = 0;
    while (link_ready !== 1'b1) begin
      @(negedge link_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        watchdog($sformatf("script line %0d: word %08h not taken within %0d link cycles", line, data, WAIT_LIMIT));
    end

    // transfer edge
    @(posedge link_clk);
    words_sent++;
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

  task automatic wait_link_ready(input int line);
    int waited;
    waited = 0;
    while (link_ready !== 1'b1) begin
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

  // Resets are asserted and released a quarter period after a rising edge of their own clock.
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    forget_workload();
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    @(negedge link_clk);
  endtask

  task automatic pulse_link_reset(input int cycles);
    @(posedge link_clk);
    #(LINK_PERIOD / 4.0);
    link_rst_n = 1'b0;
    forget_workload();

    // A timed descriptor younger than its crossing can be lost with the link FIFO, so its check is dropped.
    while (timed_count > 0
           && core_edges - timed_edge[(timed_head + timed_count - 1) % QUEUE_DEPTH] < 4)
      timed_count--;
    expect_header = 1'b1;
    repeat (cycles) @(posedge link_clk);
    #(LINK_PERIOD / 4.0);
    link_rst_n = 1'b1;
    @(negedge link_clk);
  endtask

  task automatic run_script();
    logic [67:0] entry;
    logic [3:0] op;
    int arg;
    int line;
    bit ended;

    line = 0;
    ended = 1'b0;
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
          offer_word(line, entry[32], entry[31:0], entry[40]);
        end
        4'd1: pulse_core_reset(arg > 0 ? arg : 1);
        4'd2: pulse_link_reset(arg > 0 ? arg : 1);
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
          offer_word(line, entry[32], entry[31:0], entry[40]);
        end
        4'd15: ended = 1'b1;
        default: fail_now($sformatf("script line %0d: unknown op %0d", line, op));
      endcase
      line++;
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
      if ((!link_rst_n || !core_rst_n) && link_ready !== 1'b0)
        report_error("link_ready high while a reset is asserted");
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

  // ECHO CHECKER
  bit echo_active = 1'b0;
  int echo_index = 0;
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
      expected = echo_expected[echo_index * ECHO_SAMPLES + echo_sample][31:0];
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
    case_folder = {"tests/cases/", test_name};
    load_case();
    $display("run %0s: core period %0.3f ns, %0d script lines, %0d echoes, %0d reply words%0s%0s",
             test_name, core_period, script_lines, expected_echoes, expected_replies,
             stall_run ? $sformatf(", reply stalls from seed %0d", seed) : "",
             raw_resets ? ", test mode" : "");

    // reset release, core first
    #50.0;
    test_mode = raw_resets;
    #50.0;
    core_rst_n = 1'b1;
    #60.0;
    link_rst_n = 1'b1;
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
    $display("done: %0d link words sent, %0d echoes, %0d reply words, %0s, %0d core cycles",
             words_sent, echoes_done, replies_taken,
             $sformatf("%0d timed crossings checked (%0d at %0d edges)", timed_checked, timed_at_first, CROSSING_FIRST),
             core_edges);
    if (workload_run && error_count == 0)
      print_figures();
    if (error_count > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
