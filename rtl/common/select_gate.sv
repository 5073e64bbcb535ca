module select_gate (
  input  logic select,
  input  logic when_1,
  input  logic when_0,
  output logic out
);

  // out = select ? when_1 : when_0 in one and-or cell, the select and its inverse on the two legs, so that a late
  // select meets a single gate ahead of its register (synthesis maps the same choice to up to three gates)
  logic select_n;

  INVx1_ASAP7_75t_L u_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(when_1),
    .A2(select),
    .B1(when_0),
    .B2(select_n),
    .Y(out)
  );

endmodule
