// Passing case

module case_pass_tb;

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("BENCH FAIL (no seed)");
      $finish;
    end
    #10;
    $display("seed %0d", seed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
