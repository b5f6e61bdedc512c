// Case with no verdict

module case_silent_tb;

  initial begin
    #10;
    $finish;
  end

endmodule
