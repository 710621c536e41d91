module ess_slice(clk, a, b, y, q);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  output q;
  wire q;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire [63:0] read_data;
  NAND2x1_ASAP7_75t_SL _5_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  INVx1_ASAP7_75t_SL _6_ (
    .A(_0_),
    .Y(_1_)
  );
  XOR2x2_ASAP7_75t_SL _7_ (
    .A(_1_),
    .B(a),
    .Y(_2_)
  );
  BUFx2_ASAP7_75t_SL _8_ (
    .A(_2_),
    .Y(_3_)
  );
  AND2x2_ASAP7_75t_R _9_ (
    .A(_3_),
    .B(b),
    .Y(_4_)
  );
  INVx1_ASAP7_75t_SL _10_ (
    .A(_4_),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_L \state_reg  (
    .CLK(clk),
    .D(_4_),
    .QN(q)
  );
  fakeram_256x64 \u_index_lo.u_macro  (
    .addr_in({ a, a, a, a, a, a, a, b }),
    .ce_in(a),
    .clk(clk),
    .rd_out(read_data),
    .wd_in({ 64{b} }),
    .we_in(b)
  );
endmodule
