// Bank mapping, address registers and the two tile banks of the grid.
module isar_bank_read (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              read_valid,
  input  logic              read_phase,
  input  logic signed [7:0] point_x,
  input  logic signed [7:0] point_y,

  input  logic              grid_write,
  input  logic [10:0]       grid_index,   // y * 64 + x
  input  logic [31:0]       grid_data,

  output logic              data_valid,
  output logic              data_phase,
  output logic              data_swap,    // bank 1 holds the sample at ix
  output logic [1:0][31:0]  bank_data
);

  // FOOTPRINT ROW
  logic signed [7:0] row_y;
  logic signed [7:0] right_x;
  logic              swap;
  logic signed [7:0] bank_x [2];
  logic              row_inside;
  logic [1:0]        read_inside;

  assign row_y = point_y + 8'(read_phase);
  assign right_x = point_x + 8'sd1;
  assign swap = point_x[0] ^ row_y[0];
  assign bank_x[0] = swap ? right_x : point_x;
  assign bank_x[1] = swap ? point_x : right_x;
  assign row_inside = row_y[7:5] == 3'd0;

  for (genvar b = 0; b < 2; b++) begin : g_inside
    assign read_inside[b] = read_valid && row_inside && bank_x[b][7:6] == 2'd0;
  end

  // GRID WRITE
  logic [5:0] write_x;
  logic [4:0] write_y;
  logic       write_bank;

  assign write_x = grid_index[5:0];
  assign write_y = grid_index[10:6];
  assign write_bank = write_x[0] ^ write_y[0];

  // ADDRESS REGISTERS
  logic [7:0]  address [2];
  logic [1:0]  macro_enable [2];
  logic [3:0]  select [2];
  logic        write;
  logic [31:0] write_data;
  logic        write_half;

  for (genvar b = 0; b < 2; b++) begin : g_address
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[b] <= '0;
        select[b] <= '0;
      end else begin
        macro_enable[b] <= '0;
        select[b] <= '0;
        if (grid_write) begin
          macro_enable[b][0] <= write_bank == 1'(b) && !write_y[4];
          macro_enable[b][1] <= write_bank == 1'(b) && write_y[4];
        end else begin
          macro_enable[b][0] <= read_inside[b] && !row_y[4];
          macro_enable[b][1] <= read_inside[b] && row_y[4];
          select[b][0] <= read_inside[b] && !row_y[4] && !bank_x[b][1];
          select[b][1] <= read_inside[b] && !row_y[4] && bank_x[b][1];
          select[b][2] <= read_inside[b] && row_y[4] && !bank_x[b][1];
          select[b][3] <= read_inside[b] && row_y[4] && bank_x[b][1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grid_write) begin
        address[b] <= {write_y[3:0], write_x[5:2]};
      end else begin
        address[b] <= {row_y[3:0], bank_x[b][5:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= grid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_write) begin
      write_data <= grid_data;
      write_half <= write_x[1];
    end
  end

  // TILE BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    isar_tile_bank u_bank (
      .clk          (clk),
      .macro_enable (macro_enable[b]),
      .write        (write),
      .address      (address[b]),
      .write_data   (write_data),
      .write_half   (write_half),
      .select       (select[b]),
      .read_data    (bank_data[b])
    );
  end

  // FOOTPRINT TAGS
  // One stage each for the address register, the macro and the read-data register.
  logic [2:0] tag_valid;
  logic [2:0] tag_phase;
  logic [2:0] tag_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_phase <= {tag_phase[1:0], read_phase};
    tag_swap <= {tag_swap[1:0], swap};
  end

  assign data_valid = tag_valid[2];
  assign data_phase = tag_phase[2];
  assign data_swap = tag_swap[2];

endmodule
