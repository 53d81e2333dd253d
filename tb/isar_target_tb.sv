// Partition testbench for the gather hold behind a line that is drained late.
`timescale 1ns / 1ps

module isar_target_tb;
  import isar_pkg::*;

  localparam real PERIOD = 8.51;
  localparam int GRID_WORDS = GRID_X * GRID_Y;
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 300;        // credits withheld after both pulse starts are taken
  localparam int CREDIT_SPACING = 5;       // cycles between credits while the late line drains
  localparam int QUIET_CYCLES = 200;
  localparam int WAIT_LIMIT = 20000;

  // MOTION OF THE TARGET
  localparam logic [31:0] CONTROL = 32'h0000_0001;
  localparam logic [31:0] ASPECT = {16'h0300, 16'h1C40};
  localparam logic [31:0] RANGE = 32'h0000_6480;
  localparam logic [31:0] RANGE_RATE = 32'h0000_0155;
  localparam logic [31:0] PHASE = {16'h0A00, 16'h2345};

  // DUT PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  logic        cfg_valid;
  logic        cfg_start;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_credit;
  logic        line_valid;
  logic        line_first;
  logic [31:0] line_data;
  logic [10:0] line_delay;
  logic        line_credit;

  isar_target dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cfg_valid   (cfg_valid),
    .cfg_start   (cfg_start),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_credit  (cfg_credit),
    .line_valid  (line_valid),
    .line_first  (line_first),
    .line_data   (line_data),
    .line_delay  (line_delay),
    .line_credit (line_credit)
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // RUN STATE
  bit          reference_run;
  logic [31:0] reference_data [2][LINE_POINTS];
  logic [10:0] reference_delay [2];
  int          cfg_credits;
  int          credit_spacing;   // 0 withholds every credit
  int          credit_timer;
  int          receiver_fill;
  int          words_received;
  int          line_count;
  int          word_index;
  int          cycle;
  int          line_start_cycle [2];
  logic [31:0] junk_state = 32'h243F_6A88;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CONFIGURATION LINK SENDER
  // Idle cycles carry changing words so that a receiver which ignores cfg_valid is seen.
  task automatic drive_idle();
    junk_state = next_random(junk_state);
    cfg_valid = 1'b0;
    cfg_start = junk_state[31];
    cfg_addr = junk_state[27:16];
    cfg_data = junk_state;
  endtask

  task automatic send_word(input logic start, input logic [11:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    while (cfg_credits == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        $fatal(1, "no configuration credit within %0d cycles", WAIT_LIMIT);
    end
    cfg_valid = 1'b1;
    cfg_start = start;
    cfg_addr = address;
    cfg_data = data;
    cfg_credits--;
    @(negedge core_clk);
    drive_idle();
  endtask

  task automatic send_pulse_start();
    send_word(1'b1, 12'h000, 32'h0);
  endtask

  // The same seed gives both runs the same grid.
  task automatic load_configuration();
    logic [31:0] sample;
    sample = 32'h9E37_79B9;
    for (int index = 0; index < GRID_WORDS; index++) begin
      sample = next_random(sample);
      send_word(1'b0, {1'b0, 11'(index)}, sample);
    end
    send_word(1'b0, 12'h800, CONTROL);
    send_word(1'b0, 12'h801, ASPECT);
    send_word(1'b0, 12'h802, RANGE);
    send_word(1'b0, 12'h803, RANGE_RATE);
    send_word(1'b0, 12'h804, PHASE);
  endtask

  // WAITS
  task automatic wait_line_words(input int total);
    int waited;
    waited = 0;
    while (words_received < total) begin
      @(negedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        $fatal(1, "%0d of %0d line words received after %0d cycles", words_received, total, WAIT_LIMIT);
    end
  endtask

  task automatic wait_credits_back();
    int waited;
    waited = 0;
    while (cfg_credits < CFG_CREDITS) begin
      @(negedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT)
        $fatal(1, "%0d of %0d configuration credits back after %0d cycles", cfg_credits, CFG_CREDITS, WAIT_LIMIT);
    end
  endtask

  // Resets are asserted and released a quarter period after a rising edge.
  task automatic reset_partition();
    @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // LINE RECEIVER AND CHECKER
  // Outputs are sampled on falling edges, half a cycle clear of the edges that drive them.
  task automatic take_line_word();
    logic [31:0] expected;

    if (line_first === 1'b1) begin
      if (line_count > 0 && word_index != LINE_POINTS)
        $error("line %0d started after %0d of %0d words of line %0d", line_count + 1, word_index, LINE_POINTS, line_count);
      if (line_count == 2)
        $error("a third line, two pulse starts were sent");
      line_count++;
      word_index = 0;
      line_start_cycle[line_count - 1] = cycle;
      if ($isunknown(line_delay))
        $error("line %0d: line_delay unknown (%h)", line_count, line_delay);
      if (reference_run)
        reference_delay[line_count - 1] = line_delay;
      else if (line_delay !== reference_delay[line_count - 1])
        $error("line %0d: line_delay %0d, %0d when drained at once",
               line_count, $signed(line_delay), $signed(reference_delay[line_count - 1]));
    end else begin
      if (line_count == 0)
        $error("line word without line_first before the first line");
      if (word_index == LINE_POINTS)
        $error("line %0d has more than %0d words", line_count, LINE_POINTS);
    end

    if ($isunknown(line_data))
      $error("line %0d word %0d unknown (%h)", line_count, word_index, line_data);
    if (reference_run) begin
      reference_data[line_count - 1][word_index] = line_data;
    end else begin
      expected = reference_data[line_count - 1][word_index];
      if (line_data !== expected)
        $error("line %0d word %0d: %08h, %08h when drained at once", line_count, word_index, line_data, expected);
    end
    word_index++;
    words_received++;
  endtask

  // The fill is written only here and only with nonblocking assignments, so the assertion below
  // sees the fill from before this edge's word.
  always @(negedge core_clk) begin
    int available;
    bit pop;

    line_credit = 1'b0;
    cycle++;
    if (!core_rst_n) begin
      cycle = 0;
      receiver_fill <= 0;
      credit_timer = 0;
      cfg_credits = CFG_CREDITS;
      words_received = 0;
      line_count = 0;
      word_index = 0;
    end else begin
      if ($isunknown({cfg_credit, line_valid}))
        $error("cfg_credit or line_valid unknown (%b, %b)", cfg_credit, line_valid);

      // configuration credits
      if (cfg_credit === 1'b1) begin
        cfg_credits++;
        if (cfg_credits > CFG_CREDITS)
          $error("more configuration credits returned than words sent");
      end

      // line words
      available = receiver_fill;
      if (line_valid === 1'b1) begin
        take_line_word();
        available++;
      end

      // pop and credit
      credit_timer++;
      pop = available > 0 && credit_spacing > 0 && credit_timer >= credit_spacing;
      if (pop) begin
        line_credit = 1'b1;
        credit_timer = 0;
      end
      receiver_fill <= available - int'(pop);
    end
  end

  a_line_credit: assert property (@(negedge core_clk) disable iff (!core_rst_n)
                                  line_valid |-> receiver_fill < LINE_CREDITS)
    else $error("line word sent while the receiver held %0d words, no credit was free", receiver_fill);

  // RUN CHECKS
  task automatic check_two_lines();
    repeat (QUIET_CYCLES) @(negedge core_clk);
    if (line_count != 2 || word_index != LINE_POINTS)
      $error("%0d lines and %0d words of the last, 2 lines of %0d words expected", line_count, word_index, LINE_POINTS);
  endtask

  // A reference whose two lines are alike, or whose words repeat, could not show a lost,
  // repeated or mixed word.
  task automatic check_reference();
    for (int k = 0; k < LINE_POINTS; k++) begin
      for (int j = 0; j < k; j++) begin
        if (reference_data[0][k] == reference_data[0][j] || reference_data[1][k] == reference_data[1][j])
          $fatal(1, "reference lines repeat a word (words %0d and %0d)", j, k);
      end
      for (int j = 0; j < LINE_POINTS; j++) begin
        if (reference_data[0][k] == reference_data[1][j])
          $fatal(1, "reference line 1 word %0d equals line 2 word %0d", k, j);
      end
    end
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    line_credit = 1'b0;
    drive_idle();

    // REFERENCE RUN
    // The reference comes from this partition, with every line drained at once and each pulse
    // start sent only after the previous line has arrived whole, so that neither hold is used.
    // The arithmetic itself is checked against the model by the top-level testbench.
    reference_run = 1'b1;
    credit_spacing = 1;
    reset_partition();
    load_configuration();
    send_pulse_start();
    wait_line_words(LINE_POINTS);
    send_pulse_start();
    wait_line_words(2 * LINE_POINTS);
    check_two_lines();
    check_reference();
    $display("reference: two lines of %0d words at delays %0d and %0d",
             LINE_POINTS, $signed(reference_delay[0]), $signed(reference_delay[1]));

    // LATE DRAIN RUN
    // Both pulse starts go out back to back with every line credit withheld. The second is taken
    // once the first gather has ended, while all but LINE_CREDITS words of the first line are
    // still in the line buffer, so its gather must wait for the slow drain.
    reference_run = 1'b0;
    credit_spacing = 0;
    reset_partition();
    load_configuration();
    send_pulse_start();
    send_pulse_start();
    wait_credits_back();
    wait_line_words(LINE_CREDITS);
    repeat (HOLD_CYCLES) @(negedge core_clk);
    if (words_received != LINE_CREDITS)
      $error("%0d line words received with credits withheld, %0d expected", words_received, LINE_CREDITS);
    $display("late drain: both pulse starts taken and credits released at cycle %0d with %0d words of line 1 sent",
             cycle, words_received);
    credit_spacing = CREDIT_SPACING;
    wait_line_words(2 * LINE_POINTS);
    check_two_lines();
    $display("late drain: lines started at cycles %0d and %0d, both equal to the reference",
             line_start_cycle[0], line_start_cycle[1]);

    $display("PARTITION PASS");
    $finish;
  end

endmodule
