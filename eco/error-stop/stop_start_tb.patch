--- a/tb/README.rst
+++ b/tb/README.rst
@@ -152,6 +152,24 @@
        carried out, which must read 4 or 6. AXI resets of 1 to 6 aclk cycles in mid-group are
        followed by a read in the first cycle after, which must answer OKAY with the group's
        enables, and one while idle by a read of 6.
+   * - ``stop_start``
+     - Stop on error where a report meets a start decision, with ``CTRL`` written as 0x213, 0x223
+       or 0x233. In the ``stop_start_a`` cases (Emax 104, width 22) T(62, 1) is written as 0, and
+       one block in slot 3 of group 0 takes label 3 from level 1 at step 62. Its error is reported
+       in group cycle 255, where the staged group 1 would start back to back. The error is in block
+       3 on lane 0 alone and on lane 1 alone, and in block 6 or 7 on both lanes. In the
+       ``stop_start_b`` cases (Emax 384, width 112) T(62, ρ) is written as 3 where it is 4, and the
+       block in slot 3 walks without error and leaves step 63 with a remainder, which is reported
+       in cycle 259. The last client word of group 1 is held back and offered (``client_valid``
+       high) 3, 4, 5 or 6 cycles before cycle 256 of group 0, so staging fills after the decision
+       of cycle 255 and by cycle 259. The same three lane settings run at each of these offsets. In
+       every pass only group 0 may run, label-exact, with 128 or 256 label words and
+       ``BLOCK_COUNT`` up by 4 or 8. ``CTRL`` must then read run clear, with group 1 staged and the
+       rest in the FIFO. ``+stop_pass=NAME`` runs one of the 20 passes (``a_01``, ``a6_11``,
+       ``b_10_4`` and so on). The run is not one of the twelve in ``design.json``.
+       ``make check-stop-start`` runs it on revision B's sources, and
+       ``make check-stop-start-released`` requires each pass to fail on its own on release 1.5's
+       error-stop sources.
 
 Every run ends with ``BLOCK_COUNT`` and ``ERRORS`` compared with the monitor, and prints
 ``FIGURE cycles``. In every run a ``STATUS`` read that answers OKAY must have ``group_lanes``
--- a/tb/ess_slice_tb.sv
+++ b/tb/ess_slice_tb.sv
@@ -2547,6 +2547,98 @@
     run_tracked(16, 2'b11);
   endtask
 
+  // ERROR STOP AT A START DECISION
+  // Slot 3 reports an error found at step 62 in group cycle 255, where the start of a staged group back to back is
+  // decided, and one found after step 63 in cycle 259, the first cycle in which a start from idle can be decided.
+  // Neither report may let that start go ahead.
+  localparam int STOP_PASSES = 20;
+
+  string stop_pass_only = "";   // +stop_pass=NAME runs that pass alone
+  int    stop_passes_run = 0;
+
+  // With lead set, the last client word of group 1 is held back and offered lead cycles before cycle 256 of group 0,
+  // where group 1 would start back to back. Staging then fills after the decision of cycle 255 and by cycle 259.
+  task automatic stop_start_pass(string folder, logic [1:0] lanes, int lead = 0);
+    string name = {folder.substr(11, folder.len() - 1), "_", $sformatf("%b", lanes)};
+    int size = (lanes == 2'b11) ? 8 : 4;
+    int report = (lead > 0) ? 259 : 255;
+    int first;
+    int groups;
+    string late = "";
+    logic [31:0] count_from;
+    logic [31:0] count_to;
+    if (lead > 0) name = {name, $sformatf("_%0d", lead)};
+    if (stop_pass_only != "" && stop_pass_only != name) return;
+    load_case(folder);
+    load_lattice();
+    set_case_limits();
+    read_value(BLOCK_COUNT, count_from);
+    start_segment(case_blocks);
+    if (lead > 0) client_limit = case_words - 1;
+    monitor_single_lane = lanes == 2'b10;
+    measure_words = 0;
+    first = monitor_groups;
+    write_expect(CTRL, control(1'b1, 1'b1, lanes, 1'b1));
+
+    // Held word
+    // The limit is raised after a rising edge, so that the driver offers the word on the next falling edge whatever
+    // the order of the processes there.
+    if (lead > 0) begin
+      longint offer;
+      wait_group(first, 0);
+      offer = group_first_cycle[first] + 256 - ((size == 8) ? 4 : 5) - lead;
+      if (cycle >= offer - 1) fail($sformatf("bench: %s reached cycle %0d, after the offer was due", name, cycle));
+      while (cycle < offer - 1) tick();
+      @(posedge clk);
+      client_limit = case_words;
+      tick(3);
+      if (client_accepted != case_words || client_last_take != offer + 1)
+        fail($sformatf("bench: %s took the held word at cycle %0d, expected %0d", name, client_last_take, offer + 1));
+    end
+
+    // Groups, label words and BLOCK_COUNT
+    wait_quiet(300);
+    groups = monitor_groups - first;
+    read_value(BLOCK_COUNT, count_to);
+    if (groups > 1)
+      late = $sformatf(" (group 1 started %0d cycles after its back-to-back slot)",
+                       group_first_cycle[first + 1] - group_first_cycle[first] - 256);
+    if (groups != 1 || measure_words != 32 * size || count_to - count_from != size)
+      fail({$sformatf("%s: error reported in group cycle %0d, then %0d groups, %0d label words and BLOCK_COUNT + %0d",
+                      name, report, groups, measure_words, count_to - count_from),
+            $sformatf(" where 1, %0d and + %0d are expected%s", 32 * size, size, late)});
+
+    // Stopped with group 1 staged and the rest in the FIFO, indices from the padding of the last word included
+    read_expect(CTRL, control(1'b0, 1'b1, lanes, 1'b1));
+    expect_status(1'b0, 0, 1'b1, blocks_supplied() - 2 * size);
+    expect_counters();
+    discard_input(lanes);
+    clear_errors();
+    stop_passes_run++;
+    $display("stop_start: %s stopped after group 0 at cycle %0d", name, cycle);
+  endtask
+
+  task automatic test_stop_start();
+    logic [1:0] single [2] = '{2'b01, 2'b10};
+    if ($value$plusargs("stop_pass=%s", stop_pass_only)) ;
+
+    // Error at step 62
+    foreach (single[k]) stop_start_pass("stop_start_a", single[k]);
+    stop_start_pass("stop_start_a6", 2'b11);
+    stop_start_pass("stop_start_a7", 2'b11);
+
+    // Remainder after step 63
+    for (int lead = 3; lead <= 6; lead++) begin
+      foreach (single[k]) stop_start_pass("stop_start_b", single[k], lead);
+      stop_start_pass("stop_start_b6", 2'b11, lead);
+      stop_start_pass("stop_start_b7", 2'b11, lead);
+    end
+
+    if (stop_passes_run != ((stop_pass_only == "") ? STOP_PASSES : 1))
+      fail($sformatf("bench: %0d passes of stop_start ran with +stop_pass=%s", stop_passes_run, stop_pass_only));
+    $display("stop_start: %0d passes", stop_passes_run);
+  endtask
+
   // MAIN
   initial begin
     static int seed;
@@ -2576,6 +2668,7 @@
       "corners":    test_corners();
       "status_lanes": test_status_lanes();
       "status_reset": test_status_reset();
+      "stop_start": test_stop_start();
       default:      fail({"unknown test ", test_name});
     endcase
 
