// Staging buffer

module qde_staging #(
  parameter int META_WIDTH = 14,
  parameter int ROWS = 128,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int PTR_BITS = $clog2(2 * ROWS)
) (
  input  logic                      wclk,
  input  logic                      wrst_n,
  input  logic [3:0]                wr_en,
  input  logic [3:0][ROW_BITS-1:0]  wr_row,
  input  logic [3:0][63:0]          wr_data,
  input  logic [3:0][63:0]          wr_mask,
  input  logic [3:0]                wr_poison,
  input  logic                      wr_meta_en,
  input  logic [ROW_BITS-1:0]       wr_meta_row,
  input  logic [META_WIDTH-1:0]     wr_meta,
  input  logic                      wr_commit,
  output logic [PTR_BITS-1:0]       wr_read_ptr,
  output logic [PTR_BITS-1:0]       wr_read_next,
  output logic [PTR_BITS-1:0]       wr_commit_next,

  input  logic                      rclk,
  input  logic                      rrst_n,
  input  logic                      rd_en,
  input  logic [ROW_BITS-1:0]       rd_row,
  output logic [255:0]              rd_data,
  output logic [3:0]                rd_poison,
  input  logic                      rd_meta_en,
  input  logic [ROW_BITS-1:0]       rd_meta_row,
  output logic [META_WIDTH-1:0]     rd_meta,
  input  logic                      rd_release,
  output logic [PTR_BITS-1:0]       rd_commit_gray
);

  // Pointer range
  // A pointer counts two laps of the ring, from POINTER_START up, so that a full ring differs from an
  // empty one. The range sits symmetric about the middle of the codes, so the reflected Gray code also
  // changes one bit when the count wraps from its top back to POINTER_START.
  localparam int MACRO_ROWS = 128;
  localparam int FLOP_ROWS = ROWS - MACRO_ROWS;
  localparam logic [PTR_BITS-1:0] POINTER_START = PTR_BITS'((1 << (PTR_BITS - 1)) - ROWS);
  localparam logic [PTR_BITS-1:0] POINTER_LAST = PTR_BITS'((1 << (PTR_BITS - 1)) + ROWS - 1);

  // Convert between binary and Gray code
  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Step a pointer count
  function automatic logic [PTR_BITS-1:0] step_pointer(input logic [PTR_BITS-1:0] count, input logic step);
    if (!step) begin
      return count;
    end
    return (count == POINTER_LAST) ? POINTER_START : count + PTR_BITS'(1);
  endfunction

  // Check a Gray register step
  function automatic logic single_step(input logic [PTR_BITS-1:0] previous, input logic [PTR_BITS-1:0] following);
    logic [PTR_BITS-1:0] change;
    change = previous ^ following;
    return (change & (change - PTR_BITS'(1))) == '0;
  endfunction

  // Register files, one per word of a row
  logic [3:0]   wr_macro_en;
  logic [255:0] macro_data;
  logic         rd_macro_en;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      wr_macro_en[word] = wr_en[word] && (int'(wr_row[word]) < MACRO_ROWS);
    end
  end

  assign rd_macro_en = rd_en && (int'(rd_row) < MACRO_ROWS);

  for (genvar word = 0; word < 4; word++) begin : g_macro
    qde_regfile u_regfile (
      .write_clk    (wclk),
      .write_enable (wr_macro_en[word]),
      .write_row    (wr_row[word][6:0]),
      .write_data   (wr_data[word]),
      .write_mask   (wr_mask[word]),
      .read_clk     (rclk),
      .read_enable  (rd_macro_en),
      .read_row     (rd_row[6:0]),
      .read_data    (macro_data[64*word +: 64])
    );
  end

  // Rows beyond the macros, in flops
  // They cross like the macro rows: a committed row stays stable until the reader releases it.
  logic from_flops;

  if (FLOP_ROWS > 0) begin : g_flop_rows
    logic [255:0] flop_row [FLOP_ROWS];
    logic [255:0] flop_data;

    always_ff @(posedge wclk) begin
      for (int word = 0; word < 4; word++) begin
        for (int row = 0; row < FLOP_ROWS; row++) begin
          if (wr_en[word] && int'(wr_row[word]) == MACRO_ROWS + row) begin
            flop_row[row][64*word +: 64] <= (wr_data[word] & wr_mask[word])
                                          | (flop_row[row][64*word +: 64] & ~wr_mask[word]);
          end
        end
      end
    end

    // Register the read like the macro output
    always_ff @(posedge rclk) begin
      if (rd_en && int'(rd_row) >= MACRO_ROWS) begin
        flop_data <= flop_row[int'(rd_row) - MACRO_ROWS];
      end
    end

    always_ff @(posedge rclk) begin
      if (!rrst_n) begin
        from_flops <= 1'b0;
      end else if (rd_en) begin
        from_flops <= int'(rd_row) >= MACRO_ROWS;
      end
    end

    assign rd_data = from_flops ? flop_data : macro_data;
  end else begin : g_macro_rows
    assign from_flops = 1'b0;
    assign rd_data = macro_data;
  end

  // Poison and meta storage
  logic [ROWS-1:0]       poison [4];
  logic [META_WIDTH-1:0] meta [ROWS];

  always_ff @(posedge wclk) begin
    for (int word = 0; word < 4; word++) begin
      if (wr_en[word]) begin
        poison[word][wr_row[word]] <= wr_poison[word];
      end
    end
    if (wr_meta_en) begin
      meta[wr_meta_row] <= wr_meta;
    end
  end

  // Commit pointer
  logic [PTR_BITS-1:0] commit_binary;
  logic [PTR_BITS-1:0] commit_gray;
  logic [PTR_BITS-1:0] commit_binary_next;
  logic [PTR_BITS-1:0] commit_gray_next;

  assign commit_binary_next = step_pointer(commit_binary, wr_commit);
  assign commit_gray_next = to_gray(commit_binary_next);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      commit_binary <= POINTER_START;
      commit_gray <= to_gray(POINTER_START);
    end else begin
      commit_binary <= commit_binary_next;
      commit_gray <= commit_gray_next;
    end
  end

  assign wr_commit_next = wrst_n ? commit_binary_next - POINTER_START : '0;

  always_ff @(posedge wclk) begin
    if (wrst_n) begin
      assert (single_step(commit_gray, commit_gray_next))
        else $error("commit pointer Gray code changes by more than one bit");
    end
  end

  // Read pointer as seen by the writer, counted from 0
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_at_writer;

  qde_sync #(.WIDTH(PTR_BITS)) u_read_sync (
    .clk      (wclk),
    .async_in (read_gray),
    .sync_out (read_gray_at_writer)
  );

  assign wr_read_next = wrst_n ? from_gray(read_gray_at_writer) - POINTER_START : '0;

  always_ff @(posedge wclk) begin
    wr_read_ptr <= wr_read_next;
  end

  // Read pointer
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] read_binary_next;
  logic [PTR_BITS-1:0] read_gray_next;

  assign read_binary_next = step_pointer(read_binary, rd_release);
  assign read_gray_next = to_gray(read_binary_next);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_binary <= POINTER_START;
      read_gray <= to_gray(POINTER_START);
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst_n) begin
      assert (single_step(read_gray, read_gray_next))
        else $error("read pointer Gray code changes by more than one bit");
    end
  end

  // Commit pointer as seen by the reader
  logic [PTR_BITS-1:0] commit_gray_at_reader;

  qde_sync #(.WIDTH(PTR_BITS)) u_commit_sync (
    .clk      (rclk),
    .async_in (commit_gray),
    .sync_out (commit_gray_at_reader)
  );

  // Pass the pointer on in Gray code, so the reader compares it without a decode stage
  // It reads as the reset code while the reader is in reset, so that a short reset cannot leave a stale
  // pointer.
  assign rd_commit_gray = rrst_n ? commit_gray_at_reader : to_gray(POINTER_START);

  // Align poison with the macro output
  // A committed row stays stable here until the reader releases it, so these reads need no synchronizer.
  // A reader that reads a row before its commit shows must drop what it gets.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rd_poison <= '0;
    end else if (rd_en) begin
      for (int word = 0; word < 4; word++) begin
        rd_poison[word] <= poison[word][rd_row];
      end
    end
  end

  // Read the side data on its own port, which may run ahead of the row reads
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rd_meta <= '0;
    end else if (rd_meta_en) begin
      rd_meta <= meta[rd_meta_row];
    end
  end

endmodule
