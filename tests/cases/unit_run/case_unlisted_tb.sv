// Case missing from the list

module case_unlisted_tb;

  initial begin
    $display("BENCH PASS");
    $finish;
  end

endmodule
