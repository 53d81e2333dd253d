// Configuration link receiver with its credited buffer and the pulse-start hold.
module isar_cfg_receiver
  import isar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_start,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_credit,

  input  logic        hold_release,   // line of the held pulse is complete
  output logic        word_valid,
  output logic        word_start,
  output logic [11:0] word_addr,
  output logic [31:0] word_data
);

  localparam int ENTRY_BITS = 45;
  localparam int POINTER_BITS = $clog2(CFG_CREDITS);

  // PORT REGISTERS
  logic                  in_valid;
  logic [ENTRY_BITS-1:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {cfg_start, cfg_addr, cfg_data};
  end

  // RECEIVE BUFFER
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [ENTRY_BITS-1:0]   entry [CFG_CREDITS];

  for (genvar i = 0; i < CFG_CREDITS; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    isar_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_word;
    end

    assign entry[i] = stored;
  end

  // POP AND HOLD
  // Words behind a pulse start stay in the buffer, and their credits with
  // them, until that pulse has read the grid and its motion.
  logic                  hold;
  logic                  pop;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_start;

  assign head = entry[read_pointer];
  assign head_start = head[ENTRY_BITS-1];
  assign pop = fill != '0 && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      hold <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(in_valid) - (POINTER_BITS + 1)'(pop);
      if (pop && head_start) begin
        hold <= 1'b1;
      end else if (hold_release) begin
        hold <= 1'b0;
      end
    end
  end

  // APPLY STAGE AND CREDIT
  // The credit port register also marks the word in the apply stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_credit <= 1'b0;
      word_start <= 1'b0;
    end else begin
      cfg_credit <= pop;
      word_start <= pop && head_start;
    end
  end

  assign word_valid = cfg_credit;

  always_ff @(posedge clk) begin
    word_addr <= head[43:32];
    word_data <= head[31:0];
  end

endmodule
