// Staging buffer

module qde_staging #(
  parameter int META_WIDTH = 14
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic [3:0]            wr_en,
  input  logic [3:0][6:0]       wr_row,
  input  logic [3:0][63:0]      wr_data,
  input  logic [3:0][63:0]      wr_mask,
  input  logic [3:0]            wr_poison,
  input  logic                  wr_meta_en,
  input  logic [6:0]            wr_meta_row,
  input  logic [META_WIDTH-1:0] wr_meta,
  input  logic                  wr_commit,
  output logic [7:0]            wr_read_ptr,

  input  logic                  rclk,
  input  logic                  rrst_n,
  input  logic                  rd_en,
  input  logic [6:0]            rd_row,
  output logic [255:0]          rd_data,
  output logic [3:0]            rd_poison,
  input  logic                  rd_meta_en,
  input  logic [6:0]            rd_meta_row,
  output logic [META_WIDTH-1:0] rd_meta,
  input  logic                  rd_release,
  output logic [7:0]            rd_commit_gray
);

  // Convert between binary and Gray code
  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Check a Gray register step
  function automatic logic single_step(input logic [7:0] previous, input logic [7:0] following);
    logic [7:0] change;
    change = previous ^ following;
    return (change & (change - 8'd1)) == 8'd0;
  endfunction

  // Register files, one per word of a row
  for (genvar word = 0; word < 4; word++) begin : g_macro
    qde_regfile u_regfile (
      .write_clk    (wclk),
      .write_enable (wr_en[word]),
      .write_row    (wr_row[word]),
      .write_data   (wr_data[word]),
      .write_mask   (wr_mask[word]),
      .read_clk     (rclk),
      .read_enable  (rd_en),
      .read_row     (rd_row),
      .read_data    (rd_data[64*word +: 64])
    );
  end

  // Poison and meta storage
  logic [127:0]          poison [4];
  logic [META_WIDTH-1:0] meta [128];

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
  logic [7:0] commit_binary;
  logic [7:0] commit_gray;
  logic [7:0] commit_binary_next;
  logic [7:0] commit_gray_next;

  assign commit_binary_next = commit_binary + {7'b0, wr_commit};
  assign commit_gray_next = to_gray(commit_binary_next);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      commit_binary <= '0;
      commit_gray <= '0;
    end else begin
      commit_binary <= commit_binary_next;
      commit_gray <= commit_gray_next;
    end
  end

  always_ff @(posedge wclk) begin
    if (wrst_n) begin
      assert (single_step(commit_gray, commit_gray_next))
        else $error("commit pointer Gray code changes by more than one bit");
    end
  end

  // Read pointer as seen by the writer
  logic [7:0] read_gray;
  logic [7:0] read_gray_at_writer;

  qde_sync #(.WIDTH(8)) u_read_sync (
    .clk      (wclk),
    .async_in (read_gray),
    .sync_out (read_gray_at_writer)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wr_read_ptr <= '0;
    end else begin
      wr_read_ptr <= from_gray(read_gray_at_writer);
    end
  end

  // Read pointer
  logic [7:0] read_binary;
  logic [7:0] read_binary_next;
  logic [7:0] read_gray_next;

  assign read_binary_next = read_binary + {7'b0, rd_release};
  assign read_gray_next = to_gray(read_binary_next);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_binary <= '0;
      read_gray <= '0;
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
  logic [7:0] commit_gray_at_reader;

  qde_sync #(.WIDTH(8)) u_commit_sync (
    .clk      (rclk),
    .async_in (commit_gray),
    .sync_out (commit_gray_at_reader)
  );

  // Pass the pointer on in Gray code, so the reader compares it without a decode stage
  // It reads as 0 while the reader is in reset, so that a short reset cannot leave a stale pointer.
  assign rd_commit_gray = commit_gray_at_reader & {8{rrst_n}};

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
