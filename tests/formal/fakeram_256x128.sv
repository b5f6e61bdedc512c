// Prefetch macro stand-in

// The read port is left undriven, and the proof script turns it into a free value in every cycle.
// The miter gives both copies the same value and proves that both drive the same pins, so the two
// macros hold the same words without being modelled.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

endmodule
