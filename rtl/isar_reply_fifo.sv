// Core-to-link FIFO of four two-word replies and the link-side reply serializer.
module isar_reply_fifo (
  input  logic        core_clk,
  input  logic        core_side_rst_n,   // link or core reset
  input  logic        write_valid,
  input  logic [63:0] write_entry,       // {word 0, word 1}
  output logic [2:0]  write_level,       // entries held, as seen by the writer

  input  logic        link_clk,
  input  logic        link_rst_n,        // link reset only
  input  logic        link_side_rst_n,   // link or core reset
  output logic        reply_valid,
  output logic        reply_last,
  output logic [31:0] reply_data,
  input  logic        reply_ready
);

  localparam int ADDR_BITS = 2;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic [63:0]        entries [DEPTH];   // no reset
  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_core;
  logic [ADDR_BITS:0] read_bin_core;
  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_link;
  logic               entry_valid;
  logic               slot_free;
  logic               pop;
  logic [31:0]        second_word;       // word 1 of the reply on offer

  // CORE SIDE
  assign write_bin_next = write_bin + {{ADDR_BITS{1'b0}}, write_valid};

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      entries[write_bin[ADDR_BITS-1:0]] <= write_entry;
    end
  end

  // Write pointer
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Both pointers cross in three flops, so that a pointer cleared by one
  // side's own reset reaches the other side no earlier than that reset does.
  isar_sync3 #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk     (core_clk),
    .rst_n   (core_side_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_core)
  );

  // Gray to binary
  always_comb begin
    read_bin_core[ADDR_BITS] = read_gray_core[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      read_bin_core[i] = read_bin_core[i+1] ^ read_gray_core[i];
    end
  end

  assign write_level = write_bin - read_bin_core;

  // LINK SIDE
  isar_sync3 #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk     (link_clk),
    .rst_n   (link_side_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_link)
  );

  assign entry_valid = read_gray != write_gray_link;

  // The offered word may move on when nothing is offered or it is taken now
  assign slot_free = !reply_valid | reply_ready;
  assign pop = slot_free & !(reply_valid & !reply_last) & entry_valid;
  assign read_bin_next = read_bin + {{ADDR_BITS{1'b0}}, pop};

  // Read pointer
  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // SERIALIZER
  // Reset by the link reset only, so that a word on offer survives a core
  // reset. The whole reply is copied out at the pop for the same reason.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reply_valid <= 1'b0;
      reply_last <= 1'b0;
      reply_data <= '0;
      second_word <= '0;
    end else if (slot_free) begin
      if (reply_valid & !reply_last) begin
        reply_last <= 1'b1;
        reply_data <= second_word;
      end else if (pop) begin
        reply_valid <= 1'b1;
        reply_last <= 1'b0;
        reply_data <= entries[read_bin[ADDR_BITS-1:0]][63:32];
        second_word <= entries[read_bin[ADDR_BITS-1:0]][31:0];
      end else begin
        reply_valid <= 1'b0;
        reply_last <= 1'b0;
      end
    end
  end

endmodule
