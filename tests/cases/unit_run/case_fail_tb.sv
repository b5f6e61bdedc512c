// Failing case

module case_fail_tb;

  int errors = 0;

  initial begin
    #10;
    if (2 + 2 != 5) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
