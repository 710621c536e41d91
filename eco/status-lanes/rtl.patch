--- a/rtl/ess_column_fetch.sv
+++ b/rtl/ess_column_fetch.sv
@@ -35,6 +35,7 @@
   output logic                          window_last,
   output logic [LANES-1:0]              window_lanes,
 
+  output logic [LANES-1:0]              running_lanes,        // lane enables of the group in flight, 0 when stopped
   output logic                          engine_running,
   output logic                          engine_primed
 );
@@ -161,6 +162,7 @@
   end
 
   assign engine_running = group_active | window_active;
+  assign running_lanes = engine_running ? group_lanes : '0;
   assign engine_primed = primed;
 
   // FETCH SEQUENCE
--- a/rtl/ess_control.sv
+++ b/rtl/ess_control.sv
@@ -47,6 +47,7 @@
   input  logic               lattice_done,
   input  logic [127:0]       lattice_read_data,
 
+  input  logic [LANES-1:0]   running_lanes,
   input  logic               engine_running,
   input  logic               engine_primed,
   input  logic               input_empty,
@@ -495,6 +496,7 @@
         read_value[1]     = engine_primed;
         read_value[2]     = input_empty;
         read_value[3]     = staging_full;
+        read_value[4 +: LANES] = running_lanes;
         read_value[24:16] = fifo_level;
       end
       CODE_ERRORS:       read_value[LANES-1:0] = errors;
--- a/rtl/ess_slice.sv
+++ b/rtl/ess_slice.sv
@@ -64,6 +64,7 @@
   logic             lattice_done;
   logic [127:0]     lattice_read_data;
   logic             engine_running;
+  logic [LANES-1:0] running_lanes;
   logic             engine_primed;
   logic             input_empty;
   logic             staging_full;
@@ -113,6 +114,7 @@
     .lattice_write_data (lattice_write_data),
     .lattice_done       (lattice_done),
     .lattice_read_data  (lattice_read_data),
+    .running_lanes      (running_lanes),
     .engine_running     (engine_running),
     .engine_primed      (engine_primed),
     .input_empty        (input_empty),
@@ -256,6 +258,7 @@
     .window_odd         (window_odd),
     .window_last        (window_last),
     .window_lanes       (window_lanes),
+    .running_lanes      (running_lanes),
     .engine_running     (engine_running),
     .engine_primed      (engine_primed)
   );
