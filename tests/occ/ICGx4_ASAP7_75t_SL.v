// Clock gate model for the pulse simulation

// The kit's own model is built on a UDP, which Verilator cannot read. This one keeps the
// kit cell's pins and its latch, which is open while CLK is low.
module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Follow the enables while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
