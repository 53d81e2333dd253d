// Packet intake: parser, descriptor pacing, configuration words, registers and replies.
module isar_intake
  import isar_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,        // core reset only
  input  logic        core_side_rst_n,   // link or core reset

  input  logic        head_valid,
  input  logic        head_last,
  input  logic [31:0] head_data,
  output logic        head_pop,

  input  logic [2:0]  reply_level,
  output logic        reply_write,
  output logic [63:0] reply_entry,       // {word 0, word 1}

  input  logic [3:0]  cfg_has_credit,
  output logic [3:0]  send_valid,
  output logic        send_start,
  output logic [11:0] send_addr,
  output logic [31:0] send_data,

  input  logic        windows_ready,
  input  logic        pulse_busy,
  output logic        pulse_take
);

  // PACKET FORMAT
  localparam logic [3:0] KIND_DESCRIPTOR = 4'd1;
  localparam logic [3:0] KIND_GRID = 4'd2;
  localparam logic [3:0] KIND_MOTION = 4'd3;
  localparam logic [3:0] KIND_READ = 4'd4;

  localparam logic [3:0] REPLY_DATA = 4'h8;
  localparam logic [3:0] REPLY_ERROR = 4'hE;

  localparam logic [7:0] ERROR_KIND = 8'd1;
  localparam logic [7:0] ERROR_SHORT = 8'd2;
  localparam logic [7:0] ERROR_LONG = 8'd3;
  localparam logic [7:0] ERROR_RANGE = 8'd4;

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_STATUS = 8'h01;
  localparam logic [7:0] REGISTER_PULSE_COUNT = 8'h02;
  localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h03;
  localparam logic [7:0] REGISTER_TARGET_ENABLE = 8'h04;
  localparam logic [7:0] REGISTER_LATE_COUNT = 8'h05;

  localparam logic [31:0] DEVICE_ID = 32'h15A2_0000 + 32'(LINE_POINTS);
  localparam logic [12:0] GRID_SAMPLES = 13'(GRID_X * GRID_Y);
  localparam logic [12:0] MOTION_REGISTERS = 13'd5;
  localparam int SPACING_BITS = $clog2(PULSE_SPACING);
  localparam logic [SPACING_BITS-1:0] SPACING_RELOAD = SPACING_BITS'(PULSE_SPACING - 1);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_START,     // word 1: grid index, motion register or read address
    WAIT_PAYLOAD,
    DROP_REST       // through link_last
  } state_t;

  // PACKET STATE
  state_t            state;
  state_t            state_next;
  logic [31:0]       header;          // header of the packet in progress
  logic [11:0]       remaining;       // payload words still expected
  logic [10:0]       index;           // grid sample or motion register of the next word

  // CORE STATE
  logic [SPACING_BITS-1:0] spacing;   // cycles until the next descriptor may go
  logic [31:0]       pulse_count;
  logic [31:0]       error_count;
  logic              error_seen;      // counted one cycle late to keep the parser path short
  logic [3:0]        target_enable;
  logic [15:0]       late_count;      // holds at 0xFFFF
  logic              late_counted;    // the descriptor at the head is already in late_count
  logic              late_step;       // counted one cycle late, like the other counters

  // DECODE
  logic [3:0]        head_kind;
  logic [11:0]       head_length;
  logic              kind_known;
  logic              length_legal;
  logic [3:0]        packet_kind;
  logic [1:0]        packet_target;
  logic [11:0]       packet_count;
  logic [12:0]       grid_end;
  logic [12:0]       motion_end;
  logic              start_legal;
  logic [3:0]        reply_load;
  logic              reply_space;
  logic              pulse_allowed;
  logic              target_credit;
  logic [31:0]       register_value;
  logic [31:0]       offending_header;
  logic              descriptor_held;

  // CONTROL
  logic              take;
  logic              send_word;
  logic              load_header;
  logic              load_start;
  logic              advance;
  logic              error;
  logic [7:0]        error_code;
  logic              read_done;

  // HEADER CHECKS
  assign head_kind = head_data[31:28];
  assign head_length = head_data[11:0];
  assign kind_known = (head_kind >= KIND_DESCRIPTOR) && (head_kind <= KIND_READ);

  always_comb begin
    case (head_kind)
      KIND_DESCRIPTOR: length_legal = head_length == 12'd0;
      KIND_GRID: length_legal = head_length >= 12'd2;
      KIND_MOTION: length_legal = head_length >= 12'd2;
      KIND_READ: length_legal = head_length == 12'd1;
      default: length_legal = 1'b0;
    endcase
  end

  // WORD 1 CHECKS
  assign packet_kind = header[31:28];
  assign packet_target = header[19:18];
  assign packet_count = header[11:0] - 12'd1;

  assign grid_end = {2'b00, head_data[10:0]} + {1'b0, packet_count};
  assign motion_end = {10'd0, head_data[2:0]} + {1'b0, packet_count};

  // Kinds that never reach word 1 keep the decode of release 1.0, so that
  // only the read path changes.
  always_comb begin
    case (packet_kind)
      KIND_GRID: start_legal = grid_end <= GRID_SAMPLES;
      KIND_MOTION: start_legal = motion_end <= MOTION_REGISTERS;
      KIND_READ: start_legal = head_data[7:0] <= REGISTER_LATE_COUNT;
      default: start_legal = head_data[7:0] <= REGISTER_TARGET_ENABLE;
    endcase
  end

  // ADMISSION
  // A header is taken only if its reply, should it have one, is sure of an
  // entry. The reply still in the write register counts as held.
  assign reply_load = {1'b0, reply_level} + {3'b000, reply_write};
  assign reply_space = reply_load < 4'd4;
  assign pulse_allowed = windows_ready & (spacing == '0) & (&cfg_has_credit);
  assign target_credit = cfg_has_credit[packet_target];

  // LATE DESCRIPTORS
  // A well-formed descriptor that is the next header and can't be taken.
  assign descriptor_held = (state == WAIT_HEADER) && head_valid && (head_kind == KIND_DESCRIPTOR)
                           && (head_length == 12'd0) && head_last && !(reply_space && pulse_allowed);

  // PARSER
  always_comb begin
    state_next = state;
    head_pop = 1'b0;
    take = 1'b0;
    send_word = 1'b0;
    load_header = 1'b0;
    load_start = 1'b0;
    advance = 1'b0;
    error = 1'b0;
    error_code = ERROR_KIND;
    read_done = 1'b0;

    case (state)
      WAIT_HEADER: begin
        if (head_valid && reply_space) begin
          if (!kind_known) begin
            head_pop = 1'b1;
            error = 1'b1;
            error_code = ERROR_KIND;
            state_next = head_last ? WAIT_HEADER : DROP_REST;
          end else if (!length_legal) begin
            head_pop = 1'b1;
            error = 1'b1;
            error_code = ERROR_RANGE;
            state_next = head_last ? WAIT_HEADER : DROP_REST;
          end else if (head_kind == KIND_DESCRIPTOR) begin
            if (!head_last) begin
              head_pop = 1'b1;
              error = 1'b1;
              error_code = ERROR_LONG;
              state_next = DROP_REST;
            end else if (pulse_allowed) begin
              head_pop = 1'b1;
              take = 1'b1;
            end
          end else if (head_last) begin
            head_pop = 1'b1;
            error = 1'b1;
            error_code = ERROR_SHORT;
          end else begin
            head_pop = 1'b1;
            load_header = 1'b1;
            state_next = WAIT_START;
          end
        end
      end

      WAIT_START: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (!start_legal) begin
            error = 1'b1;
            error_code = ERROR_RANGE;
            state_next = head_last ? WAIT_HEADER : DROP_REST;
          end else if (packet_kind == KIND_READ) begin
            if (head_last) begin
              read_done = 1'b1;
              state_next = WAIT_HEADER;
            end else begin
              error = 1'b1;
              error_code = ERROR_LONG;
              state_next = DROP_REST;
            end
          end else if (head_last) begin
            error = 1'b1;
            error_code = ERROR_SHORT;
            state_next = WAIT_HEADER;
          end else begin
            load_start = 1'b1;
            state_next = WAIT_PAYLOAD;
          end
        end
      end

      WAIT_PAYLOAD: begin
        if (head_valid && target_credit) begin
          head_pop = 1'b1;
          send_word = 1'b1;
          advance = 1'b1;
          if (remaining == 12'd1) begin
            error = !head_last;
            error_code = ERROR_LONG;
            state_next = head_last ? WAIT_HEADER : DROP_REST;
          end else if (head_last) begin
            error = 1'b1;
            error_code = ERROR_SHORT;
            state_next = WAIT_HEADER;
          end
        end
      end

      default: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = WAIT_HEADER;
          end
        end
      end
    endcase
  end

  // CONFIGURATION WORDS
  assign send_valid = take ? 4'b1111 : (send_word ? 4'b0001 << packet_target : 4'b0000);
  assign send_start = take;
  assign send_addr = (packet_kind == KIND_GRID) ? {1'b0, index} : {1'b1, 8'h00, index[2:0]};
  assign send_data = head_data;

  // Packet state
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      state <= WAIT_HEADER;
      header <= '0;
      remaining <= '0;
      index <= '0;
      late_counted <= 1'b0;
    end else begin
      state <= state_next;
      late_counted <= (late_counted | descriptor_held) & !head_pop;
      if (load_header) begin
        header <= head_data;
      end
      if (load_start) begin
        remaining <= packet_count;
        index <= head_data[10:0];
      end else if (advance) begin
        remaining <= remaining - 12'd1;
        index <= index + 11'd1;
      end
    end
  end

  // REGISTERS
  always_comb begin
    case (head_data[7:0])
      REGISTER_ID: register_value = DEVICE_ID;
      REGISTER_STATUS: register_value = {30'd0, pulse_busy, windows_ready};
      REGISTER_PULSE_COUNT: register_value = pulse_count;
      REGISTER_ERROR_COUNT: register_value = error_count;
      REGISTER_TARGET_ENABLE: register_value = {28'd0, target_enable};
      default: register_value = {16'd0, late_count};
    endcase
  end

  // Pacing, counters and enables survive a link reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_take <= 1'b0;
      spacing <= '0;
      pulse_count <= '0;
      error_seen <= 1'b0;
      error_count <= '0;
      target_enable <= '0;
      late_step <= 1'b0;
      late_count <= '0;
    end else begin
      pulse_take <= take;
      if (take) begin
        spacing <= SPACING_RELOAD;
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      if (pulse_take) begin
        pulse_count <= pulse_count + 32'd1;
      end
      error_seen <= error;
      if (error_seen) begin
        error_count <= error_count + 32'd1;
      end
      if (send_word && packet_kind == KIND_MOTION && index[2:0] == 3'd0) begin
        target_enable[packet_target] <= head_data[0];
      end
      late_step <= descriptor_held && !late_counted;
      if (late_step && late_count != 16'hFFFF) begin
        late_count <= late_count + 16'd1;
      end
    end
  end

  // REPLY BUILDER
  assign offending_header = (state == WAIT_HEADER) ? head_data : header;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      reply_write <= 1'b0;
    end else begin
      reply_write <= error | read_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (error) begin
      reply_entry <= {REPLY_ERROR, offending_header[27:20], 12'h000, error_code, offending_header};
    end else if (read_done) begin
      reply_entry <= {REPLY_DATA, header[27:20], 12'h000, 8'h00, register_value};
    end
  end

endmodule
