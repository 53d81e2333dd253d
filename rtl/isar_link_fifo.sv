// Link-to-core FIFO of 16 words with Gray pointers and the link framing filter.
module isar_link_fifo (
  input  logic        link_clk,
  input  logic        link_rst_n,        // link reset only
  input  logic        link_side_rst_n,   // link or core reset
  input  logic        link_valid,
  input  logic        link_last,
  input  logic [31:0] link_data,
  output logic        link_ready,

  input  logic        core_clk,
  input  logic        core_side_rst_n,   // link or core reset
  output logic        head_valid,
  output logic        head_last,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  localparam int ADDR_BITS = 4;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic [32:0]          entries [DEPTH];   // {last, data}, no reset
  logic                 accept;
  logic                 write;
  logic                 inside_packet;
  logic                 packet_open;
  logic                 core_side_up;
  logic [ADDR_BITS:0]   write_bin;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   write_bin_next;
  logic [ADDR_BITS:0]   write_gray_next;
  logic [ADDR_BITS:0]   read_gray_link;
  logic                 full_next;
  logic [ADDR_BITS:0]   read_bin;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   read_bin_next;
  logic [ADDR_BITS:0]   write_gray_core;
  logic                 core_side_running;

  // LINK SIDE
  assign accept = link_valid & link_ready;

  // A core reset flushes the header of an open packet, so its remaining
  // words are accepted and dropped through link_last.
  assign write = accept & (!inside_packet | packet_open);

  assign write_bin_next = write_bin + {{ADDR_BITS{1'b0}}, write};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next = write_gray_next == {~read_gray_link[ADDR_BITS:ADDR_BITS-1], read_gray_link[ADDR_BITS-2:0]};

  // Framing seen at the port, kept through a core reset
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      inside_packet <= 1'b0;
    end else if (accept) begin
      inside_packet <= !link_last;
    end
  end

  // Packet whose header went into the FIFO
  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      packet_open <= 1'b0;
    end else if (write) begin
      packet_open <= !link_last;
    end
  end

  // The entries are the port registers of link_data and link_last. Writing
  // them and the pointer at the transfer edge itself, with no flop in front,
  // saves a link cycle on the crossing.
  always_ff @(posedge link_clk) begin
    if (write) begin
      entries[write_bin[ADDR_BITS-1:0]] <= {link_last, link_data};
    end
  end

  // Write pointer and ready
  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      link_ready <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      link_ready <= core_side_up & !full_next;
    end
  end

  // Pointers carry one extra bit to tell full from empty, and cross in Gray
  // code after "Sequential Logic Timing, CDC and Reset", sections
  // "Metastability and Synchronizers" and "CDC: First Determine if
  // Transferring Level, Event, or Data". They take three flops, so that a
  // pointer cleared by one side's own reset reaches the other side no earlier
  // than that reset does (isar_sync3).
  isar_sync3 #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk     (link_clk),
    .rst_n   (link_side_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_link)
  );

  // Core side out of reset, seen on the link side
  isar_sync2 #(
    .WIDTH(1)
  ) u_core_side_up_sync (
    .clk     (link_clk),
    .rst_n   (link_side_rst_n),
    .async_in(core_side_running),
    .sync_out(core_side_up)
  );

  // CORE SIDE
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_side_running <= 1'b0;
    end else begin
      core_side_running <= 1'b1;
    end
  end

  isar_sync3 #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk     (core_clk),
    .rst_n   (core_side_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_core)
  );

  assign head_valid = read_gray != write_gray_core;
  assign head_last = entries[read_bin[ADDR_BITS-1:0]][32];
  assign head_data = entries[read_bin[ADDR_BITS-1:0]][31:0];

  assign read_bin_next = read_bin + {{ADDR_BITS{1'b0}}, head_pop & head_valid};

  // Read pointer
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
