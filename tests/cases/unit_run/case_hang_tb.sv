// Case that never finishes

module case_hang_tb;

  logic clk = 1'b0;

  always #1 clk = !clk;

  initial $display("BENCH PASS");

endmodule
