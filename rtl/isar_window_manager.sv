// Three rotating echo windows with per-pulse timing, read-out and zeroing.
module isar_window_manager
  import isar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pulse_take,
  output logic             windows_ready,
  output logic             pulse_busy,

  input  logic             accumulate_read_enable,
  input  logic [1:0]       accumulate_read_window,
  input  logic [8:0]       accumulate_read_address,
  output logic [2:0][31:0] window_data,
  input  logic             accumulate_write_enable,
  input  logic [1:0]       accumulate_write_window,
  input  logic [8:0]       accumulate_write_address,
  input  logic [31:0]      accumulate_write_data,

  output logic             mark,
  output logic             echo_valid,
  output logic             echo_start,
  output logic [31:0]      echo_data
);

  // The read request goes out three cycles before the sample reaches the
  // port: SRAM read, SRAM output register, port register.
  localparam int READ_REQUEST_CYCLE = ECHO_LATENCY - 3;
  localparam int LAST_ECHO_CYCLE = ECHO_LATENCY + WINDOW_SAMPLES - 1;

  // ZEROING AFTER RESET
  logic       clearing;
  logic [8:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      windows_ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 9'd511) begin
        clearing <= 1'b0;
        windows_ready <= 1'b1;
      end
    end
  end

  // PULSE TIMING
  // One cycle counter per window. Pulse n uses window n mod 3, and pulses are
  // at least 512 cycles apart, so a window is free again when its turn comes.
  logic [1:0]       next_window;
  logic [2:0]       active;
  logic [2:0][10:0] cycle;
  logic [2:0]       read_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
      active <= '0;
      cycle <= '0;
    end else begin
      if (pulse_take) begin
        next_window <= (next_window == 2'd2) ? 2'd0 : next_window + 2'd1;
      end
      for (int w = 0; w < 3; w++) begin
        if (pulse_take && next_window == 2'(w)) begin
          active[w] <= 1'b1;
          cycle[w] <= 11'd1;
        end else if (active[w]) begin
          cycle[w] <= cycle[w] + 11'd1;
          if (cycle[w] == 11'(LAST_ECHO_CYCLE)) begin
            active[w] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      read_due[w] = active[w] && cycle[w] == 11'(READ_REQUEST_CYCLE - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 1'b0;
    end else begin
      mark <= pulse_take;
    end
  end

  assign pulse_busy = active != '0;

  // READ-OUT
  logic       reading;
  logic [1:0] read_window;
  logic [8:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_window <= '0;
      read_address <= '0;
    end else if (read_due != '0) begin
      reading <= 1'b1;
      read_window <= read_due[1] ? 2'd1 : read_due[2] ? 2'd2 : 2'd0;
      read_address <= '0;
    end else if (reading) begin
      read_address <= read_address + 1'b1;
      if (read_address == 9'd511) begin
        reading <= 1'b0;
      end
    end
  end

  // Each address is written to zero two cycles after its read, which leaves
  // the window clean for the pulse three ahead.
  logic       data_valid;
  logic       data_start;
  logic [1:0] data_window;
  logic [8:0] data_address;
  logic       register_valid;
  logic       register_start;
  logic [1:0] register_window;
  logic [8:0] register_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_start <= 1'b0;
      data_window <= '0;
      data_address <= '0;
      register_valid <= 1'b0;
      register_start <= 1'b0;
      register_window <= '0;
      register_address <= '0;
    end else begin
      data_valid <= reading;
      data_start <= reading && read_address == '0;
      data_window <= read_window;
      data_address <= read_address;
      register_valid <= data_valid;
      register_start <= data_start;
      register_window <= data_window;
      register_address <= data_address;
    end
  end

  assign echo_valid = register_valid;
  assign echo_start = register_start;
  assign echo_data = window_data[register_window];

  // WINDOW SRAMS
  logic [2:0] read_done;

  for (genvar w = 0; w < 3; w++) begin : g_window
    logic        echo_read;
    logic        accumulate_read;
    logic        zero_write;
    logic        accumulate_write;
    logic        port_read_enable;
    logic [8:0]  port_read_address;
    logic [31:0] port_read_data;
    logic        port_write_enable;
    logic [8:0]  port_write_address;
    logic [31:0] port_write_data;

    assign echo_read = reading && read_window == 2'(w);
    assign accumulate_read = accumulate_read_enable && accumulate_read_window == 2'(w);
    assign zero_write = register_valid && register_window == 2'(w);
    assign accumulate_write = accumulate_write_enable && accumulate_write_window == 2'(w);

    assign port_read_enable = echo_read || accumulate_read;
    assign port_read_address = echo_read ? read_address : accumulate_read_address;
    assign port_write_enable = clearing || zero_write || accumulate_write;
    assign port_write_address = clearing ? clear_address : zero_write ? register_address : accumulate_write_address;
    assign port_write_data = (clearing || zero_write) ? 32'd0 : accumulate_write_data;

    isar_sram_2p512x32 u_window (
      .clk           (clk),
      .read_enable   (port_read_enable),
      .read_address  (port_read_address),
      .read_data     (port_read_data),
      .write_enable  (port_write_enable),
      .write_address (port_write_address),
      .write_data    (port_write_data)
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done[w] <= 1'b0;
      end else begin
        read_done[w] <= port_read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (read_done[w]) begin
        window_data[w] <= port_read_data;
      end
    end

    // CHECKS
    a_one_reader: assert property (@(posedge clk) disable iff (!rst_n)
      !(echo_read && accumulate_read));

    a_one_writer: assert property (@(posedge clk) disable iff (!rst_n)
      !(clearing && zero_write) && !(clearing && accumulate_write) && !(zero_write && accumulate_write));

    a_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(port_read_enable && port_write_enable) || port_read_address != port_write_address);

    a_accumulate_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      !(accumulate_read || accumulate_write) || active[w] && cycle[w] < 11'(READ_REQUEST_CYCLE));
  end

  // PULSE CHECKS
  a_take_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !pulse_take || windows_ready && !active[next_window]);

endmodule
