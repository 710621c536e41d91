--- a/rtl/ess_control.sv
+++ b/rtl/ess_control.sv
@@ -110,6 +110,8 @@
   logic [1:0]         core_state;
   logic               response_owed;         // cleared by a reset so that a late completion is not acknowledged
   logic [LANES-1:0]   errors;
+  logic               cfg_stop_on_error;
+  logic               error_stop;            // stop_on_error set and a lane reports an index error
   logic [31:0]        block_count;
   logic [31:0]        transfer_low;          // register read data, or word 0 of a lattice transfer
   logic [95:0]        transfer_high;
@@ -488,6 +490,7 @@
         read_value[0]         = cfg_run;
         read_value[1]         = cfg_input_enable;
         read_value[4 +: LANES] = cfg_lane_enable;
+        read_value[9]         = cfg_stop_on_error;
       end
       CODE_ENERGY_LIMIT: read_value[9:0] = cfg_energy_limit;
       CODE_INDEX_WIDTH:  read_value[6:0] = cfg_index_width;
@@ -560,11 +563,15 @@
   // CONFIGURATION
 
   // Flush goes out one cycle ahead of the other CTRL fields, so the engine never sees it together with a new run.
+  // An error stop clears run as a write of run = 0 would, and wins over a CTRL write applied in the same cycle,
+  // whose other fields still take effect.
   logic config_clk;
 
+  assign error_stop = cfg_stop_on_error & (|index_error);
+
   ess_clock_gate u_gate_config (
     .clk         (clk),
-    .enable      (core_reset | control_apply | act_energy_limit | act_index_width),
+    .enable      (core_reset | control_apply | act_energy_limit | act_index_width | error_stop),
     .test_enable (scan_en),
     .gated_clk   (config_clk)
   );
@@ -576,11 +583,16 @@
       cfg_lane_enable  <= '0;
       cfg_energy_limit <= 10'd896;
       cfg_index_width  <= 7'd112;
+      cfg_stop_on_error <= 1'b0;
     end else begin
       if (control_apply) begin
         cfg_run          <= write_data[0];
         cfg_input_enable <= write_data[1];
         cfg_lane_enable  <= write_data[4 +: LANES];
+        cfg_stop_on_error <= write_data[9];
+      end
+      if (error_stop) begin
+        cfg_run <= 1'b0;
       end
       if (act_energy_limit) begin
         cfg_energy_limit <= write_data[9:0];
