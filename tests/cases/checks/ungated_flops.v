module ess_slice(clk, scan_en, enable, d, q);
  input clk;
  wire clk;
  input scan_en;
  wire scan_en;
  input enable;
  wire enable;
  input [7:0] d;
  wire [7:0] d;
  output [7:0] q;
  wire [7:0] q;
  wire gated_clk;
  wire gated_clk_buffered;
  wire \u_bank.clk_local ;
  wire reset;
  ICGx1_ASAP7_75t_L \u_bank.u_gate.u_cell  (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_L clkbuf_0 (
    .A(gated_clk),
    .Y(gated_clk_buffered)
  );
  DFFHQNx1_ASAP7_75t_L \u_bank.data_reg[0]_reg  (
    .CLK(gated_clk_buffered),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_bank.data_reg[1]_reg  (
    .CLK(\u_bank.clk_local ),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[0]_reg  (
    .CLK(clk),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[1]_reg  (
    .CLK(clk),
    .D(d[3]),
    .QN(q[3])
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[2]_reg  (
    .CLK(clk),
    .D(d[4]),
    .QN(q[4])
  );
  SDFHx1_ASAP7_75t_L \pointer_reg[0]_reg  (
    .CLK(clk),
    .D(d[5]),
    .QN(q[5]),
    .SE(scan_en),
    .SI(d[4])
  );
  ASYNC_DFFHx2_ASAP7_75t_L \pointer_reg[1]_reg  (
    .CLK(clk),
    .D(d[6]),
    .QN(q[6]),
    .RESET(reset),
    .SET(reset)
  );
  DFFHQNx1_ASAP7_75t_L _7_ (
    .CLK(clk),
    .D(d[7]),
    .QN(q[7])
  );
  TIELOx1_ASAP7_75t_L _8_ (
    .L(reset)
  );
  assign \u_bank.clk_local  = gated_clk;
endmodule
