// Clock OR

module qde_clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  OR2x6_ASAP7_75t_SL u_cell (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
