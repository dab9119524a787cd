--- a/rtl/cw_lane_intake.sv
+++ b/rtl/cw_lane_intake.sv
@@ -53,10 +53,11 @@
   logic [15:0] same_cycle [16];
 
   // Classify each arriving cell. A cell with sop takes a slot before its queue enable is known.
+  // Only a one-cell packet can carry a setting, so multi-cell packets may hold any descriptor.
   always_comb begin
     for (int lane = 0; lane < 8; lane++) begin
       arrive[lane] = arr_valid[lane] && arr_ready[lane];
-      is_config[lane] = arr_desc[lane*64+56 +: 8] == CONFIG_TYPE;
+      is_config[lane] = (arr_desc[lane*64+56 +: 8] == CONFIG_TYPE) && arr_sop[lane] && arr_eop[lane];
       occupy[lane] = arrive[lane] && !is_config[lane] && (arr_sop[lane] || (packet_open[lane] && packet_keep[lane]));
       take[lane] = head_take[lane] && head_valid[lane];
     end
