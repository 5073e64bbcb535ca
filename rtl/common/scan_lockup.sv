module scan_lockup (
  input  logic clock,
  input  logic in,
  output logic out
);

  // transparent while the clock is low, so the next stage sees the bit half a cycle late and hold is met
  // whatever the skew between the two ends
  DLLx1_ASAP7_75t_R u_cell (
    .CLK(clock),
    .D(in),
    .Q(out)
  );

endmodule
