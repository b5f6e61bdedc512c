// Case failing on one seed

module case_seed_tb;

  int seed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #10;
    if (seed == 2) $display("BENCH FAIL (seed 2)");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
