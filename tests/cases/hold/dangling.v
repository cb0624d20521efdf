// hold chain that reaches no endpoint: the hold buffer count must fail on it
module vyatka_dfu (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  SDFHx1_ASAP7_75t_R first (.CLK(core_clk),
    .QN(n1),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
  BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_R hold2 (.A(n2),
    .Y(n3));
  SDFHx1_ASAP7_75t_R second (.CLK(core_clk),
    .QN(q),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0));
endmodule
