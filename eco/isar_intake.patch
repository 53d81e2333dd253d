--- a/rtl/isar_intake.sv
+++ b/rtl/isar_intake.sv
@@ -45,6 +45,7 @@
   localparam logic [7:0] REGISTER_PULSE_COUNT = 8'h02;
   localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h03;
   localparam logic [7:0] REGISTER_TARGET_ENABLE = 8'h04;
+  localparam logic [7:0] REGISTER_LATE_COUNT = 8'h05;
 
   localparam logic [31:0] DEVICE_ID = 32'h15A2_0000 + 32'(LINE_POINTS);
   localparam logic [12:0] GRID_SAMPLES = 13'(GRID_X * GRID_Y);
@@ -72,6 +73,9 @@
   logic [31:0]       error_count;
   logic              error_seen;      // counted one cycle late to keep the parser path short
   logic [3:0]        target_enable;
+  logic [15:0]       late_count;
+  logic              late_counted;    // the descriptor at the head is already in late_count
+  logic              late_step;       // counted one cycle late, like the other counters
 
   // DECODE
   logic [3:0]        head_kind;
@@ -90,6 +94,7 @@
   logic              target_credit;
   logic [31:0]       register_value;
   logic [31:0]       offending_header;
+  logic              descriptor_held;
 
   // CONTROL
   logic              take;
@@ -124,10 +129,13 @@
   assign grid_end = {2'b00, head_data[10:0]} + {1'b0, packet_count};
   assign motion_end = {10'd0, head_data[2:0]} + {1'b0, packet_count};
 
+  // Kinds that never reach word 1 keep the decode of release 1.0, so that
+  // only the read path changes.
   always_comb begin
     case (packet_kind)
       KIND_GRID: start_legal = grid_end <= GRID_SAMPLES;
       KIND_MOTION: start_legal = motion_end <= MOTION_REGISTERS;
+      KIND_READ: start_legal = head_data[7:0] <= REGISTER_LATE_COUNT;
       default: start_legal = head_data[7:0] <= REGISTER_TARGET_ENABLE;
     endcase
   end
@@ -140,6 +148,11 @@
   assign pulse_allowed = windows_ready & (spacing == '0) & (&cfg_has_credit);
   assign target_credit = cfg_has_credit[packet_target];
 
+  // LATE DESCRIPTORS
+  // A well-formed descriptor that is the next header and can't be taken.
+  assign descriptor_held = (state == WAIT_HEADER) && head_valid && (head_kind == KIND_DESCRIPTOR)
+                           && (head_length == 12'd0) && head_last && !(reply_space && pulse_allowed);
+
   // PARSER
   always_comb begin
     state_next = state;
@@ -256,8 +269,10 @@
       header <= '0;
       remaining <= '0;
       index <= '0;
+      late_counted <= 1'b0;
     end else begin
       state <= state_next;
+      late_counted <= (late_counted | descriptor_held) & !head_pop;
       if (load_header) begin
         header <= head_data;
       end
@@ -278,7 +293,8 @@
       REGISTER_STATUS: register_value = {30'd0, pulse_busy, windows_ready};
       REGISTER_PULSE_COUNT: register_value = pulse_count;
       REGISTER_ERROR_COUNT: register_value = error_count;
-      default: register_value = {28'd0, target_enable};
+      REGISTER_TARGET_ENABLE: register_value = {28'd0, target_enable};
+      default: register_value = {16'd0, late_count};
     endcase
   end
 
@@ -291,6 +307,8 @@
       error_seen <= 1'b0;
       error_count <= '0;
       target_enable <= '0;
+      late_step <= 1'b0;
+      late_count <= '0;
     end else begin
       pulse_take <= take;
       if (take) begin
@@ -308,6 +326,10 @@
       if (send_word && packet_kind == KIND_MOTION && index[2:0] == 3'd0) begin
         target_enable[packet_target] <= head_data[0];
       end
+      late_step <= descriptor_held && !late_counted;
+      if (late_step) begin
+        late_count <= late_count + 16'd1;
+      end
     end
   end
 
