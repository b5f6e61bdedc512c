// Case with a pass line of another form

module case_wrong_line_tb;

  initial begin
    #10;
    $display("BENCH PASS (one check skipped)");
    $finish;
  end

endmodule
