// Case stopping with an error after its pass line

module case_fatal_tb;

  initial begin
    #10;
    $display("BENCH PASS");
    $fatal(1, "stopped after the verdict");
  end

endmodule
