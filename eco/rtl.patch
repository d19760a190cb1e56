--- a/rtl/tile/spp_tile_regs.sv
+++ b/rtl/tile/spp_tile_regs.sv
@@ -96,7 +96,10 @@
     end
   end
 
+  // From release 1.3 the five error counters (0 to 4) hold at all ones instead of wrapping, and FLITS_IN (5)
+  // still wraps. A write still loads its value and wins over a count in the same cycle.
   for (genvar k = 0; k < 6; k++) begin : g_counter
+    localparam bit SATURATE = k < 5;
     logic        counter_clk;
     logic [31:0] value;
 
@@ -112,7 +115,7 @@
         value <= '0;
       end else if (write && counter_hit[k]) begin
         value <= access_data;
-      end else if (count_event[k]) begin
+      end else if (count_event[k] && !(SATURATE && value == '1)) begin
         value <= value + 32'd1;
       end
     end
