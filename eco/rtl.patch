--- a/rtl/alf_input.sv
+++ b/rtl/alf_input.sv
@@ -155,6 +155,18 @@
   end
 
   // Stripe header, pending until the next stripe starts
+  // From release 1.1 a header whose H is not a multiple of 8 from 16 to 8192, or whose off is not
+  // a multiple of 4, is ignored like a packet of unknown type.
+  logic [13:0] header_height;
+  logic [6:0]  header_offset;
+  logic        header_height_ok;
+  logic        header_ok;
+
+  assign header_height = head_data[17:4];
+  assign header_offset = head_data[24:18];
+  assign header_height_ok = (header_height[2:0] == 3'd0) & (header_height >= 14'd16) & (header_height <= 14'd8192);
+  assign header_ok = header_height_ok & (header_offset[1:0] == 2'd0);
+
   logic [13:0] pending_height;
   logic [6:0]  pending_offset;
   logic [13:0] height;
@@ -169,9 +181,9 @@
       height_plus4 <= RESET_HEIGHT + 14'd4;
       column_base <= -9'd4;
     end else begin
-      if (parse_config && head_first && (head_data[3:0] == PACKET_HEADER)) begin
-        pending_height <= head_data[17:4];
-        pending_offset <= head_data[24:18];
+      if (parse_config && head_first && (head_data[3:0] == PACKET_HEADER) && header_ok) begin
+        pending_height <= header_height;
+        pending_offset <= header_offset;
       end
       if (pipe_en && stripe_start) begin
         height <= pending_height;
