`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real LINK_PERIOD = 16.0;
  localparam real LINK_OFFSET = 3.301;       // keeps link edges off the core edges
  localparam int SETTLE_CYCLES = 20;         // own-domain cycles after a reset release before checking
  localparam int CORE_RESET_CYCLES = 12;
  localparam int LINK_RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 700;          // core cycles, longer than the window clear after reset
  localparam int TAIL_CYCLES = 200;          // core cycles after the last reply
  localparam int REPLY_WAIT = 400;           // link cycles
  localparam int MIN_CORE_SAMPLES = 800;
  localparam int MIN_LINK_SAMPLES = 400;
  localparam int PRINT_LIMIT = 10;
  localparam logic [7:0] READ_TAG = 8'hA7;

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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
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

  // ERRORS
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= PRINT_LIMIT)
      $display("ERROR %0.3f ns: %0s", $realtime, message);
  endfunction

  // UNKNOWN CHECKS
  // Each domain is judged from the 20th of its own rising edges after its
  // reset pin is released. The value seen at an edge is the one the
  // outputs held through the cycle before it.
  bit core_released = 1'b0;
  bit link_released = 1'b0;
  int core_settle = 0;
  int link_settle = 0;
  int core_samples = 0;
  int link_samples = 0;

  always @(posedge core_clk) begin
    if (core_released && core_settle < SETTLE_CYCLES)
      core_settle++;
    if (core_settle == SETTLE_CYCLES) begin
      core_samples++;
      if ($isunknown(echo_valid))
        report_error($sformatf("echo_valid is %b", echo_valid));
      if ($isunknown(echo_start))
        report_error($sformatf("echo_start is %b", echo_start));
      if ($isunknown(echo_mark))
        report_error($sformatf("echo_mark is %b", echo_mark));
    end
  end

  always @(posedge link_clk) begin
    if (link_released && link_settle < SETTLE_CYCLES)
      link_settle++;
    if (link_settle == SETTLE_CYCLES) begin
      link_samples++;
      if ($isunknown(link_ready))
        report_error($sformatf("link_ready is %b", link_ready));
      if ($isunknown(reply_valid))
        report_error($sformatf("reply_valid is %b", reply_valid));
      if ($isunknown(reply_last))
        report_error($sformatf("reply_last is %b", reply_last));
    end
  end

  // LINK DRIVER
  // Handshakes are judged at the falling edge, where link_ready and
  // reply_valid have settled since the last rising edge.
  task automatic send_word(input logic last, input logic [31:0] data);
    int waited;
    @(negedge link_clk);
    link_valid = 1'b1;
    link_last = last;
    link_data = data;
    waited = 0;
    while (link_ready !== 1'b1) begin
      @(negedge link_clk);
      waited++;
      if (waited == REPLY_WAIT) begin
        report_error("link_ready stayed low for a word");
        break;
      end
    end
    @(negedge link_clk);
    link_valid = 1'b0;
    link_last = 1'b0;
    link_data = '0;
  endtask

  task automatic send_read(input logic [7:0] tag, input logic [7:0] address);
    send_word(1'b0, {4'h4, tag, 2'b00, 6'b000000, 12'd1});
    send_word(1'b1, {24'h000000, address});
  endtask

  // REPLY MONITOR
  logic [32:0] replies [0:7];
  int reply_count = 0;

  always @(negedge link_clk) begin
    if (reply_valid === 1'b1 && reply_ready === 1'b1) begin
      if (reply_count < 8)
        replies[reply_count] = {reply_last, reply_data};
      reply_count++;
    end
  end

  task automatic check_reply(input int index, input logic [32:0] expected, input logic [32:0] mask,
                             input string what);
    if ((replies[index] & mask) !== (expected & mask))
      report_error($sformatf("%0s: reply word %0d is %h, expected %h under mask %h",
                             what, index, replies[index], expected, mask));
  endtask

  // SEQUENCE
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_valid = 1'b0;
    link_last = 1'b0;
    link_data = '0;
    reply_ready = 1'b1;

    // resets
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (LINK_RESET_CYCLES) @(posedge link_clk);
    #(LINK_PERIOD / 4.0);
    link_rst_n = 1'b1;
    link_released = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    core_released = 1'b1;

    // idle, then two register reads
    repeat (IDLE_CYCLES) @(posedge core_clk);
    send_read(READ_TAG, 8'h00);
    send_read(READ_TAG + 8'd1, 8'h01);
    for (int waited = 0; waited < REPLY_WAIT && reply_count < 4; waited++)
      @(posedge link_clk);
    repeat (TAIL_CYCLES) @(posedge core_clk);

    // ID reads 15A2 in its upper half, STATUS shows ready and not busy
    if (reply_count != 4)
      report_error($sformatf("%0d reply words, expected 4", reply_count));
    else begin
      check_reply(0, {1'b0, 4'h8, READ_TAG, 20'h00000}, {1'b1, 32'hFFFF_FFFF}, "ID read header");
      check_reply(1, {1'b1, 16'h15A2, 16'h0000}, {1'b1, 32'hFFFF_0000}, "ID read data");
      check_reply(2, {1'b0, 4'h8, READ_TAG + 8'd1, 20'h00000}, {1'b1, 32'hFFFF_FFFF}, "STATUS read header");
      check_reply(3, {1'b1, 32'h0000_0001}, {1'b1, 32'hFFFF_FFFF}, "STATUS read data");
    end
    if (core_samples < MIN_CORE_SAMPLES)
      report_error($sformatf("only %0d core samples checked", core_samples));
    if (link_samples < MIN_LINK_SAMPLES)
      report_error($sformatf("only %0d link samples checked", link_samples));

    $display("checked %0d core edges and %0d link edges, %0d reply words", core_samples, link_samples,
             reply_count);
    if (error_count == 0) begin
      $display("CHECK PASS");
    end else begin
      if (error_count > PRINT_LIMIT)
        $display("%0d further errors not shown", error_count - PRINT_LIMIT);
      $display("CHECK FAIL %0s", first_error);
    end
    $finish;
  end

endmodule
