// Inbound link receiver

module qde_link_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stage_rst_n,
  input  logic             lnk_rx_valid,
  input  logic [255:0]     lnk_rx_data,
  input  logic [31:0]      lnk_rx_ecc,
  input  logic             lnk_rx_sof,
  input  logic             lnk_rx_eof,
  input  logic [4:0]       lnk_rx_bytes,
  input  logic [5:0]       lnk_rx_queue,
  input  logic             lnk_rx_err,
  output logic             lnk_rx_credit,
  input  logic             core_flush,
  input  logic             core_ready,
  output logic [3:0]       wr_en,
  output logic [3:0][6:0]  wr_row,
  output logic [3:0][63:0] wr_data,
  output logic [3:0][63:0] wr_mask,
  output logic [3:0]       wr_poison,
  output logic             wr_meta_en,
  output logic [6:0]       wr_meta_row,
  output logic [13:0]      wr_meta,
  output logic             wr_commit,
  input  logic [7:0]       wr_read_ptr,
  output logic             link_corrected,
  output logic             link_uncorrectable
);

  logic         rx_valid;
  logic [255:0] rx_data;
  logic [31:0]  rx_ecc;
  logic         rx_sof;
  logic         rx_eof;
  logic [4:0]   rx_bytes;
  logic [5:0]   rx_queue;
  logic         rx_err;

  logic [65:0]  decoded [4];
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;
  logic         abort;
  logic         blocked;
  logic         hunting;
  logic         keep;

  logic [7:0]   alloc_ptr;
  logic [7:0]   occupied;
  logic [8:0]   committed;
  logic [7:0]   granted;
  logic         grant;

  // Capture port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= lnk_rx_data;
    rx_ecc <= lnk_rx_ecc;
    rx_sof <= lnk_rx_sof;
    rx_eof <= lnk_rx_eof;
    rx_bytes <= lnk_rx_bytes;
    rx_queue <= lnk_rx_queue;
    rx_err <= lnk_rx_err;
  end

  // Check and correct each word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decoded[k] = qde_pkg::secded_decode(rx_data[64*k +: 64], rx_ecc[8*k +: 8]);
      corrected[k] = decoded[k][64];
      uncorrectable[k] = decoded[k][65];
    end
  end

  // An abort beat carries no data, so its check bytes are not judged.
  assign abort = rx_eof && rx_err;

  // Discard until a start of frame after the core is ready
  assign blocked = core_flush || !core_ready || !stage_rst_n;
  assign keep = rx_valid && !blocked && (!hunting || rx_sof);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
    end else if (blocked) begin
      hunting <= 1'b1;
    end else if (rx_valid && rx_sof) begin
      hunting <= 1'b0;
    end
  end

  // Write one row per kept beat
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      wr_en <= 4'b0;
      wr_meta_en <= 1'b0;
      wr_commit <= 1'b0;
      alloc_ptr <= 8'd0;
    end else begin
      wr_en <= {4{keep}};
      wr_meta_en <= keep;
      wr_commit <= keep;
      if (keep) begin
        alloc_ptr <= alloc_ptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      for (int k = 0; k < 4; k++) begin
        wr_row[k] <= alloc_ptr[6:0];
        wr_data[k] <= decoded[k][63:0];
      end
      wr_poison <= uncorrectable & {4{!abort}};
      wr_meta_row <= alloc_ptr[6:0];
      wr_meta <= {rx_err, rx_queue, rx_bytes, rx_eof, rx_sof};
    end
  end

  assign wr_mask = {4{64'hffff_ffff_ffff_ffff}};

  // Report check results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_corrected <= 1'b0;
      link_uncorrectable <= 1'b0;
    end else begin
      link_corrected <= keep && !abort && (corrected != 4'b0);
      link_uncorrectable <= keep && !abort && (uncorrectable != 4'b0);
    end
  end

  // Count rows held and credits given
  // A row counts as occupied from its allocation, one cycle before the write, so that a beat moves from
  // the granted count to the occupied count in one step and a discarded beat frees its credit at once.
  assign occupied = alloc_ptr - wr_read_ptr;
  assign committed = {1'b0, granted} + {1'b0, occupied};
  assign grant = (occupied <= 8'd128) && (committed < 9'd128);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_rx_credit <= 1'b0;
      granted <= 8'd0;
    end else begin
      lnk_rx_credit <= grant;
      granted <= granted + {7'd0, grant} - {7'd0, rx_valid};
    end
  end

  // Check the credit rule of the link layer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rx_valid && granted == 8'd0))
        else $error("qde_link_rx: beat received without a credit");
    end
  end

endmodule
