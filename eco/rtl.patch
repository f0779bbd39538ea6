--- a/rtl/trr_config.sv
+++ b/rtl/trr_config.sv
@@ -26,6 +26,7 @@
   localparam logic [6:0] ADDRESS_LINE_PITCH = 7'h02;
   localparam logic [6:0] ADDRESS_ALONG_CLAMP = 7'h03;
   localparam logic [6:0] ADDRESS_CROSS_CLAMP = 7'h04;
+  localparam logic [6:0] ADDRESS_LINE_COUNT = 7'h05;
   localparam logic [6:0] ADDRESS_ZONE_OFFSET = 7'h08;
   localparam int QUEUE_DEPTH = 4;
 
@@ -38,6 +39,7 @@
   logic        hit_line_pitch;
   logic        hit_along_clamp;
   logic        hit_cross_clamp;
+  logic        hit_line_count;
   logic [ZONES-1:0] hit_zone;
   logic        known_address;
   logic        write;
@@ -52,12 +54,13 @@
   assign hit_line_pitch = command_address == ADDRESS_LINE_PITCH;
   assign hit_along_clamp = command_address == ADDRESS_ALONG_CLAMP;
   assign hit_cross_clamp = command_address == ADDRESS_CROSS_CLAMP;
+  assign hit_line_count = command_address == ADDRESS_LINE_COUNT;
 
   for (genvar zone = 0; zone < ZONES; zone++) begin : g_hit_zone
     assign hit_zone[zone] = command_address == ADDRESS_ZONE_OFFSET + 7'(zone);
   end
 
-  assign known_address = hit_control | hit_status | hit_line_pitch | hit_along_clamp | hit_cross_clamp | (|hit_zone);
+  assign known_address = hit_control | hit_status | hit_line_pitch | hit_along_clamp | hit_cross_clamp | hit_line_count | (|hit_zone);
   assign write = command_valid & !command_read;
   assign request = command_valid & command_read;
 
@@ -145,6 +148,18 @@
     end
   end
 
+  // LINE COUNT
+  // Reset to all ones, so that the first line start steps it to zero before
+  // any readback can answer.
+  logic [23:0] line_count;
+
+  always_ff @(posedge clk) begin
+    if (reset_ctrl)
+      line_count <= 24'hFFFFFF;
+    else if (transfer)
+      line_count <= line_count + 24'd1;
+  end
+
   // READBACK QUEUE
   // Requests of one gap are answered from phase 1 of the next line, one per
   // advance cycle, and new commands wait until the queue is empty again.
@@ -196,6 +211,8 @@
       answer_value[9:0] = cfg_along_clamp;
     if (answer_address == ADDRESS_CROSS_CLAMP)
       answer_value[9:0] = cfg_cross_clamp;
+    if (answer_address == ADDRESS_LINE_COUNT)
+      answer_value = line_count;
     for (int zone = 0; zone < ZONES; zone++) begin
       if (answer_address == ADDRESS_ZONE_OFFSET + 7'(zone))
         answer_value[15:0] = cfg_zone_offset[16*zone +: 16];
