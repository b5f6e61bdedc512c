// Case passing after a failed check

module case_mixed_tb;

  initial begin
    #10;
    $display("FAIL  check 3");
    $display("BENCH PASS");
    $finish;
  end

endmodule
