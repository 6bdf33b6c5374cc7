// One flop behind a clock gate and one on the bare clock
module gating_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clk)
  );
  sg13g2_dfrbpq_1 \gated_q$_DFF_PN0_  (
    .CLK(gated_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \bare_q$_DFF_PN0_  (
    .CLK(clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'b1)
  );
endmodule
