// Testbench top that records the activity of the slice from the start of a power window.
module power_dump;

  ess_slice_tb u_bench ();

  // The dump runs on to the end of the test and is cut at the end of the window afterwards, because Verilator
  // ignores $dumpoff.
  initial begin
    string dump_file;
    real   from_ns;
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_from_ns=%f", from_ns)) begin
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, u_bench.dut);
      $display("power_dump: recording %s from %0.3f ns", dump_file, $realtime);
    end
  end

endmodule

// SCAN CELLS
// The platform models these with UDPs, which Verilator cannot read. The netlist maps every threshold
// voltage onto the RVT names.
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Lockup latch, open while CLK is low
module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule
