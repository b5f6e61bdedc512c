// OR gate model for the pulse simulation

module OR2x6_ASAP7_75t_SL (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;
endmodule
