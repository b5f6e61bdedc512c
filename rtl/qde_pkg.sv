// Abakan-QDE package

package qde_pkg;

  // Sizes
  localparam int NUM_TAGS = 32;
  localparam int DESC_TAGS = 16;
  localparam int DESC_TAG_BASE = 32;
  localparam int NUM_QUEUES = 64;
  localparam int STAGE_ROWS = 128;
  localparam int OUT_STAGE_ROWS = 144;
  localparam int OUT_ROW_BITS = $clog2(OUT_STAGE_ROWS);
  localparam int OUT_POINTER_BITS = $clog2(2 * OUT_STAGE_ROWS);
  localparam int OUT_POS_BITS = OUT_ROW_BITS + 5;
  localparam int MAX_READ_BEATS = 5;
  localparam int INTERRUPT_SPACING = 128;

  // Entry status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DATA_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_FRAME_ERROR = 2'd3;

  // Register field selects on the scheduler command path
  localparam logic [2:0] FIELD_BASE_LO = 3'd0;
  localparam logic [2:0] FIELD_BASE_HI = 3'd1;
  localparam logic [2:0] FIELD_CFG = 3'd2;
  localparam logic [2:0] FIELD_CURSORS = 3'd3;
  localparam logic [2:0] FIELD_DOORBELL = 3'd4;

  // Check bit masks of the (72,64) code
  // Bit j of mask i is set when data bit j sits at a codeword position with bit i set.
  // Both tables are flat vectors, listed from the highest index down, for simulators without array parameters.
  localparam logic [447:0] SECDED_MASK = {
    64'hfe00000000000000,
    64'h01fffffffc000000,
    64'h01fffe0003fff800,
    64'h01fe01fe03fc07f0,
    64'hf1e1e1e1e3c3c78e,
    64'hcd9999999b33366d,
    64'hab55555556aaad5b
  };

  // Compute the check byte of one word
  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & SECDED_MASK[64*i +: 64]);
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // Codeword position of each data bit
  localparam logic [447:0] SECDED_POSITION = {
    7'd71, 7'd70, 7'd69, 7'd68, 7'd67, 7'd66, 7'd65, 7'd63,
    7'd62, 7'd61, 7'd60, 7'd59, 7'd58, 7'd57, 7'd56, 7'd55,
    7'd54, 7'd53, 7'd52, 7'd51, 7'd50, 7'd49, 7'd48, 7'd47,
    7'd46, 7'd45, 7'd44, 7'd43, 7'd42, 7'd41, 7'd40, 7'd39,
    7'd38, 7'd37, 7'd36, 7'd35, 7'd34, 7'd33, 7'd31, 7'd30,
    7'd29, 7'd28, 7'd27, 7'd26, 7'd25, 7'd24, 7'd23, 7'd22,
    7'd21, 7'd20, 7'd19, 7'd18, 7'd17, 7'd15, 7'd14, 7'd13,
    7'd12, 7'd11, 7'd10, 7'd9, 7'd7, 7'd6, 7'd5, 7'd3
  };

  // Check and correct one word
  // Returns the corrected data; single is set for a corrected error, double for an uncorrectable one.
  function automatic logic [65:0] secded_decode(input logic [63:0] data, input logic [7:0] check);
    logic [6:0] syndrome;
    logic parity;
    logic single;
    logic double;
    logic [63:0] corrected;
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = ^(data & SECDED_MASK[64*i +: 64]) ^ check[i];
    end
    parity = ^data ^ ^check;
    single = parity;
    double = !parity && (syndrome != 7'd0);
    corrected = data;
    for (int j = 0; j < 64; j++) begin
      if (parity && syndrome == SECDED_POSITION[7*j +: 7]) begin
        corrected[j] = !data[j];
      end
    end
    return {double, single, corrected};
  endfunction

  // Check bytes of a 256-bit beat, with poisoned words spoiled
  function automatic logic [31:0] secded_encode_beat(input logic [255:0] data, input logic [3:0] poison);
    logic [31:0] check;
    for (int k = 0; k < 4; k++) begin
      check[8*k +: 8] = secded_encode(data[64*k +: 64]) ^ (poison[k] ? 8'h03 : 8'h00);
    end
    return check;
  endfunction

endpackage
