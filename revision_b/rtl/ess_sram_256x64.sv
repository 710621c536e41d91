// Wrapper of one 256x64 index buffer macro, clocked only in the cycles it is selected.
module ess_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  // CLOCK GATE
  // The macro takes the same clock energy on every edge, selected or not, and the index buffer selects
  // it in about one cycle of seventeen at full load. A cycle without select leaves the macro as it was,
  // so the gate changes no read data.
  logic macro_clk;

  ess_clock_gate u_gate (
    .clk         (clk),
    .enable      (select & ~scan_en),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Scan shift must never select or write the macro
  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write & ~scan_en),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (select & ~scan_en)
  );

endmodule
