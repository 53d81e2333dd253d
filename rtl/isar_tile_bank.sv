// One checkerboard tile bank: two macros, bank mux and read-data register.
module isar_tile_bank (
  input  logic        clk,

  input  logic [1:0]  macro_enable,   // one per macro, y[4] selects
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        write_half,
  input  logic [3:0]  select,         // {m1 h1, m1 h0, m0 h1, m0 h0}, zero outside the grid

  output logic [31:0] read_data
);

  // WRITE DATA AND MASK
  // Both samples of a word are interleaved bit by bit, sample bit j at word
  // bit 2j + half, so the data is doubled and the mask picks one half.
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  for (genvar j = 0; j < 32; j++) begin : g_interleave
    assign macro_write_data[2*j] = write_data[j];
    assign macro_write_data[2*j+1] = write_data[j];
    assign macro_write_mask[2*j] = !write_half;
    assign macro_write_mask[2*j+1] = write_half;
  end

  // MACROS
  logic [63:0] macro_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    isar_sram_1p256x64 u_sram (
      .clk          (clk),
      .enable       (macro_enable[m]),
      .write_enable (write),
      .read_enable  (!write),
      .address      (address),
      .write_data   (macro_write_data),
      .write_mask   (macro_write_mask),
      .read_data    (macro_read_data[m])
    );
  end

  // BANK MUX
  // The select is registered beside the macros' own address capture, so the
  // path from macro output to read-data register is one AND-OR level.
  logic [3:0]  select_aligned;
  logic [31:0] bank_data;

  always_ff @(posedge clk) begin
    select_aligned <= select;
  end

  for (genvar j = 0; j < 32; j++) begin : g_mux
    assign bank_data[j] = (macro_read_data[0][2*j] & select_aligned[0])
                        | (macro_read_data[0][2*j+1] & select_aligned[1])
                        | (macro_read_data[1][2*j] & select_aligned[2])
                        | (macro_read_data[1][2*j+1] & select_aligned[3]);
  end

  always_ff @(posedge clk) begin
    read_data <= bank_data;
  end

endmodule
