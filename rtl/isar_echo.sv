// Top level of the ISAR echo generator: resets, link side, four targets and the echo datapath.
module isar_echo (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  input  logic        link_valid,
  input  logic        link_last,
  input  logic [31:0] link_data,
  output logic        link_ready,

  output logic        reply_valid,
  output logic        reply_last,
  output logic [31:0] reply_data,
  input  logic        reply_ready,

  output logic        echo_valid,
  output logic        echo_start,
  output logic [31:0] echo_data,
  output logic        echo_mark
);

  // RESETS
  logic core_rst_sync_n;   // core logic and partitions
  logic link_rst_sync_n;   // link framing and reply serializer
  logic link_side_rst_n;   // link sides of both FIFOs
  logic core_side_rst_n;   // core sides of both FIFOs and the packet state

  isar_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  isar_reset_sync u_link_reset_sync (
    .clk      (link_clk),
    .rst_in_n (link_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_rst_sync_n)
  );

  // Each FIFO side takes both pins: its own domain's at once, the other
  // domain's at an edge of its own clock.
  isar_side_reset u_link_side_reset_sync (
    .clk        (link_clk),
    .own_rst_n  (link_rst_n),
    .other_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (link_side_rst_n)
  );

  isar_side_reset u_core_side_reset_sync (
    .clk        (core_clk),
    .own_rst_n  (core_rst_n),
    .other_rst_n(link_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_side_rst_n)
  );

  // LINK CROSSINGS
  logic        head_valid;
  logic        head_last;
  logic [31:0] head_data;
  logic        head_pop;
  logic [2:0]  reply_level;
  logic        reply_write;
  logic [63:0] reply_entry;

  isar_link_fifo u_link_fifo (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .link_side_rst_n(link_side_rst_n),
    .link_valid     (link_valid),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_ready     (link_ready),
    .core_clk       (core_clk),
    .core_side_rst_n(core_side_rst_n),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_pop       (head_pop)
  );

  isar_reply_fifo u_reply_fifo (
    .core_clk       (core_clk),
    .core_side_rst_n(core_side_rst_n),
    .write_valid    (reply_write),
    .write_entry    (reply_entry),
    .write_level    (reply_level),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .link_side_rst_n(link_side_rst_n),
    .reply_valid    (reply_valid),
    .reply_last     (reply_last),
    .reply_data     (reply_data),
    .reply_ready    (reply_ready)
  );

  // INTAKE
  logic [3:0]  cfg_has_credit;
  logic [3:0]  send_valid;
  logic        send_start;
  logic [11:0] send_addr;
  logic [31:0] send_data;
  logic        windows_ready;
  logic        pulse_busy;
  logic        pulse_take;

  isar_intake u_intake (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_side_rst_n(core_side_rst_n),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .reply_level    (reply_level),
    .reply_write    (reply_write),
    .reply_entry    (reply_entry),
    .cfg_has_credit (cfg_has_credit),
    .send_valid     (send_valid),
    .send_start     (send_start),
    .send_addr      (send_addr),
    .send_data      (send_data),
    .windows_ready  (windows_ready),
    .pulse_busy     (pulse_busy),
    .pulse_take     (pulse_take)
  );

  // CONFIGURATION LINKS
  logic [3:0]  cfg_valid;
  logic [3:0]  cfg_start;
  logic [11:0] cfg_addr [4];
  logic [31:0] cfg_data [4];
  logic [3:0]  cfg_credit;

  for (genvar i = 0; i < 4; i++) begin : g_cfg
    isar_cfg_sender u_cfg_sender (
      .core_clk  (core_clk),
      .rst_n     (core_rst_sync_n),
      .send_valid(send_valid[i]),
      .send_start(send_start),
      .send_addr (send_addr),
      .send_data (send_data),
      .has_credit(cfg_has_credit[i]),
      .cfg_valid (cfg_valid[i]),
      .cfg_start (cfg_start[i]),
      .cfg_addr  (cfg_addr[i]),
      .cfg_data  (cfg_data[i]),
      .cfg_credit(cfg_credit[i])
    );
  end

  // TARGETS
  logic [3:0]   line_valid;
  logic [3:0]   line_first;
  logic [127:0] line_data;
  logic [43:0]  line_delay;
  logic [3:0]   line_credit;

  isar_target u_target0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_start  (cfg_start[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .cfg_credit (cfg_credit[0]),
    .line_valid (line_valid[0]),
    .line_first (line_first[0]),
    .line_data  (line_data[31:0]),
    .line_delay (line_delay[10:0]),
    .line_credit(line_credit[0])
  );

  isar_target u_target1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:6]),
    .scan_out   (scan_out[11:6]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_start  (cfg_start[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .cfg_credit (cfg_credit[1]),
    .line_valid (line_valid[1]),
    .line_first (line_first[1]),
    .line_data  (line_data[63:32]),
    .line_delay (line_delay[21:11]),
    .line_credit(line_credit[1])
  );

  isar_target u_target2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:12]),
    .scan_out   (scan_out[17:12]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_start  (cfg_start[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .cfg_credit (cfg_credit[2]),
    .line_valid (line_valid[2]),
    .line_first (line_first[2]),
    .line_data  (line_data[95:64]),
    .line_delay (line_delay[32:22]),
    .line_credit(line_credit[2])
  );

  isar_target u_target3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:18]),
    .scan_out   (scan_out[23:18]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_start  (cfg_start[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .cfg_credit (cfg_credit[3]),
    .line_valid (line_valid[3]),
    .line_first (line_first[3]),
    .line_data  (line_data[127:96]),
    .line_delay (line_delay[43:33]),
    .line_credit(line_credit[3])
  );

  // ECHO DATAPATH
  isar_echo_datapath u_datapath (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .pulse_take   (pulse_take),
    .windows_ready(windows_ready),
    .pulse_busy   (pulse_busy),
    .line_valid   (line_valid),
    .line_first   (line_first),
    .line_data    (line_data),
    .line_delay   (line_delay),
    .line_credit  (line_credit),
    .echo_valid   (echo_valid),
    .echo_start   (echo_start),
    .echo_data    (echo_data),
    .echo_mark    (echo_mark)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[31:24] = '0;

endmodule
