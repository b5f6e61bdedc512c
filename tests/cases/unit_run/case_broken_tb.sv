// Case that does not compile

module case_broken_tb;

  initial begin
    $display("BENCH PASS")
    $finish;
  end

endmodule
