--- a/tests/formal/spp_tile_regs_formal.sv
+++ b/tests/formal/spp_tile_regs_formal.sv
@@ -21,12 +21,13 @@
   end
 
   // Form the value that the counter loads at an open gate
+  // From release 1.3 the packet CRC counter holds at all ones.
   always_comb begin
     if (rst) begin
       next_value = '0;
     end else if (write && counter_hit) begin
       next_value = access_data;
-    end else if (count_event) begin
+    end else if (count_event && value != '1) begin
       next_value = value + 32'd1;
     end else begin
       next_value = value;
