--- a/rtl/ess_column_fetch.sv
+++ b/rtl/ess_column_fetch.sv
@@ -6,6 +6,7 @@
   input  logic                          rst,
   input  logic                          scan_en,
   input  logic                          cfg_run,
+  input  logic                          start_enable,         // cfg_run cleared in the cycle of an error stop
 
   input  logic                          lattice_request,
   input  logic                          lattice_write,
@@ -56,7 +57,7 @@
   logic             primed;
 
   // The start decision is the group's cycle -1, which is also the load cycle of slot 0
-  assign group_start = cfg_run & staging_full & (group_last | (~group_active & primed));
+  assign group_start = start_enable & staging_full & (group_last | (~group_active & primed));
   assign group_resume = group_active & (group_cycle == 8'd1);
   assign group_release = group_active & (group_cycle == 8'd2);
 
--- a/rtl/ess_control.sv
+++ b/rtl/ess_control.sv
@@ -33,6 +33,7 @@
 
   output logic               core_reset,
   output logic               cfg_run,
+  output logic               start_enable,          // run as the group start decision reads it
   output logic               cfg_input_enable,
   output logic [LANES-1:0]   cfg_lane_enable,
   output logic [9:0]         cfg_energy_limit,
@@ -569,6 +570,10 @@
 
   assign error_stop = cfg_stop_on_error & (|index_error);
 
+  // A report clears run at the next edge, after the start decision of its own cycle has read run. The decision
+  // therefore reads run with the report of that cycle, so that no group starts in or after the cycle of a report.
+  assign start_enable = cfg_run & ~error_stop;
+
   ess_clock_gate u_gate_config (
     .clk         (clk),
     .enable      (core_reset | control_apply | act_energy_limit | act_index_width | error_stop),
--- a/rtl/ess_slice.sv
+++ b/rtl/ess_slice.sv
@@ -51,6 +51,7 @@
 
   logic             core_reset;
   logic             cfg_run;
+  logic             start_enable;
   logic             cfg_input_enable;
   logic [LANES-1:0] cfg_lane_enable;
   logic [9:0]       cfg_energy_limit;
@@ -102,6 +103,7 @@
     .s_axi_rready       (s_axi_rready),
     .core_reset         (core_reset),
     .cfg_run            (cfg_run),
+    .start_enable       (start_enable),
     .cfg_input_enable   (cfg_input_enable),
     .cfg_lane_enable    (cfg_lane_enable),
     .cfg_energy_limit   (cfg_energy_limit),
@@ -235,6 +237,7 @@
     .rst                (core_reset),
     .scan_en            (scan_en),
     .cfg_run            (cfg_run),
+    .start_enable       (start_enable),
     .lattice_request    (lattice_request),
     .lattice_write      (lattice_write),
     .lattice_macro      (lattice_macro),
