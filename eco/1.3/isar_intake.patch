--- a/rtl/isar_intake.sv
+++ b/rtl/isar_intake.sv
@@ -73,7 +73,7 @@
   logic [31:0]       error_count;
   logic              error_seen;      // counted one cycle late to keep the parser path short
   logic [3:0]        target_enable;
-  logic [15:0]       late_count;
+  logic [15:0]       late_count;      // holds at 0xFFFF
   logic              late_counted;    // the descriptor at the head is already in late_count
   logic              late_step;       // counted one cycle late, like the other counters
 
@@ -327,7 +327,7 @@
         target_enable[packet_target] <= head_data[0];
       end
       late_step <= descriptor_held && !late_counted;
-      if (late_step) begin
+      if (late_step && late_count != 16'hFFFF) begin
         late_count <= late_count + 16'd1;
       end
     end
