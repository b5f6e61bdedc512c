// Host fabric port

module qde_host_port (
  input  logic         clk,
  input  logic         rst_n,

  output logic         hst_rd_valid,
  input  logic         hst_rd_ready,
  output logic [63:0]  hst_rd_addr,
  output logic [2:0]   hst_rd_beats,
  output logic [5:0]   hst_rd_tag,

  input  logic         hst_rsp_valid,
  output logic         hst_rsp_ready,
  input  logic [5:0]   hst_rsp_tag,
  input  logic [255:0] hst_rsp_data,
  input  logic [31:0]  hst_rsp_ecc,
  input  logic         hst_rsp_last,
  input  logic         hst_rsp_err,

  output logic         hst_wr_valid,
  input  logic         hst_wr_ready,
  output logic [63:0]  hst_wr_addr,
  output logic [31:0]  hst_wr_strb,
  output logic [255:0] hst_wr_data,
  output logic [31:0]  hst_wr_ecc,

  input  logic         lrd_valid,
  output logic         lrd_ready,
  input  logic [63:6]  lrd_address,
  input  logic [5:0]   lrd_tag,

  input  logic         drd_valid,
  output logic         drd_ready,
  input  logic [63:5]  drd_address,
  input  logic [2:0]   drd_beats,
  input  logic [5:0]   drd_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  input  logic         rsp_hold,
  output logic [5:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_ecc,
  output logic         rsp_last,
  output logic         rsp_err,

  input  logic         inw_valid,
  output logic         inw_ready,
  input  logic [63:5]  inw_addr,
  input  logic [31:0]  inw_strb,
  input  logic [255:0] inw_data,
  input  logic [31:0]  inw_ecc,
  input  logic         inw_done,
  input  logic         inw_silent,
  output logic         inw_done_accepted,

  input  logic         cwr_valid,
  output logic         cwr_ready,
  input  logic [63:5]  cwr_addr,
  input  logic [31:0]  cwr_strb,
  input  logic [255:0] cwr_data,
  input  logic [31:0]  cwr_ecc,
  output logic         cwr_accepted
);

  // Read request skid registers, one per source
  logic         line_skid_valid;
  logic [63:6]  line_skid_address;
  logic [4:0]   line_skid_tag;
  logic         data_skid_valid;
  logic [63:5]  data_skid_address;
  logic [2:0]   data_skid_beats;
  logic [5:0]   data_skid_tag;
  logic         read_prefer_data;

  // Read request port flops
  logic         rd_valid_q;
  logic [63:5]  rd_address_q;
  logic [2:0]   rd_beats_q;
  logic [5:0]   rd_tag_q;

  // Read request candidates
  logic         line_live;
  logic         line_candidate;
  logic [63:5]  line_candidate_address;
  logic [5:0]   line_candidate_tag;
  logic         data_live;
  logic         data_candidate;
  logic [63:5]  data_candidate_address;
  logic [2:0]   data_candidate_beats;
  logic [5:0]   data_candidate_tag;
  logic         rd_open;
  logic         take_line;
  logic         take_data;

  assign line_live = lrd_valid && lrd_ready;
  assign line_candidate = line_skid_valid || line_live;
  assign line_candidate_address = line_skid_valid ? {line_skid_address, 1'b0} : {lrd_address, 1'b0};
  assign line_candidate_tag = line_skid_valid ? {1'b1, line_skid_tag} : lrd_tag;

  assign data_live = drd_valid && drd_ready;
  assign data_candidate = data_skid_valid || data_live;
  assign data_candidate_address = data_skid_valid ? data_skid_address : drd_address;
  assign data_candidate_beats = data_skid_valid ? data_skid_beats : drd_beats;
  assign data_candidate_tag = data_skid_valid ? data_skid_tag : drd_tag;

  // Arbitrate read requests
  assign rd_open = !rd_valid_q || hst_rd_ready;
  assign take_line = rd_open && line_candidate && (!data_candidate || !read_prefer_data);
  assign take_data = rd_open && data_candidate && (!line_candidate || read_prefer_data);

  // Advance the read request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_address_q <= '0;
      rd_beats_q <= '0;
      rd_tag_q <= '0;
      read_prefer_data <= 1'b0;
    end else if (rd_open) begin
      rd_valid_q <= take_line || take_data;
      if (take_line) begin
        rd_address_q <= line_candidate_address;
        rd_beats_q <= 3'd1;
        rd_tag_q <= line_candidate_tag;
        read_prefer_data <= 1'b1;
      end else if (take_data) begin
        rd_address_q <= data_candidate_address;
        rd_beats_q <= data_candidate_beats;
        rd_tag_q <= data_candidate_tag;
        read_prefer_data <= 1'b0;
      end
    end
  end

  // Hold a line request that was not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_skid_valid <= 1'b0;
      lrd_ready <= 1'b0;
    end else begin
      if (take_line) begin
        line_skid_valid <= 1'b0;
      end else if (line_live) begin
        line_skid_valid <= 1'b1;
      end
      lrd_ready <= !(line_live && !take_line) && !(line_skid_valid && !take_line);
    end
  end

  // Hold the low five tag bits only. Line tags lie in the upper half of the tag range, so bit 5 is
  // always set. Synthesis removes a flop that only ever loads a 1, and the proof against the RTL
  // then finds the RTL flop without a partner.
  always_ff @(posedge clk) begin
    if (line_live && !take_line) begin
      line_skid_address <= lrd_address;
      line_skid_tag <= lrd_tag[4:0];
    end
  end

  // Check the line tag range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!lrd_valid || lrd_tag[5])
        else $error("line request tag %0d is below the upper half", lrd_tag);
    end
  end

  // Hold a data request that was not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_skid_valid <= 1'b0;
      drd_ready <= 1'b0;
    end else begin
      if (take_data) begin
        data_skid_valid <= 1'b0;
      end else if (data_live) begin
        data_skid_valid <= 1'b1;
      end
      drd_ready <= !(data_live && !take_data) && !(data_skid_valid && !take_data);
    end
  end

  always_ff @(posedge clk) begin
    if (data_live && !take_data) begin
      data_skid_address <= drd_address;
      data_skid_beats <= drd_beats;
      data_skid_tag <= drd_tag;
    end
  end

  assign hst_rd_valid = rd_valid_q;
  assign hst_rd_addr = {rd_address_q, 5'b0};
  assign hst_rd_beats = rd_beats_q;
  assign hst_rd_tag = rd_tag_q;

  // Return beat registers
  logic         rsp_valid_q;
  logic         rsp_skid_valid;
  logic         rsp_ready_q;
  logic [5:0]   rsp_skid_tag;
  logic [255:0] rsp_skid_data;
  logic [31:0]  rsp_skid_ecc;
  logic         rsp_skid_last;
  logic         rsp_skid_err;
  logic [5:0]   rsp_tag_q;
  logic [255:0] rsp_data_q;
  logic [31:0]  rsp_ecc_q;
  logic         rsp_last_q;
  logic         rsp_err_q;
  logic         rsp_live;
  logic         rsp_open;
  logic         line_open;
  logic         line_next;

  assign rsp_live = hst_rsp_valid && rsp_ready_q;
  assign rsp_open = !rsp_valid_q || rsp_ready;

  // Tell whether the next beat presented belongs to a descriptor line read
  // The fabric presents every beat of a read before any other, so a line beat on the pins, or a line read
  // taken in part, fixes what comes next, and the hold on data returns can let it through.
  assign line_next = rsp_live ? (hst_rsp_tag[5] && !hst_rsp_last) : (line_open || (hst_rsp_valid && hst_rsp_tag[5]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (rsp_live) begin
      line_open <= hst_rsp_tag[5] && !hst_rsp_last;
    end
  end

  // Pass return beats through a skid pair
  // The ready pin comes from its own flop, so one more beat can land after the output stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_skid_valid <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      if (rsp_open) begin
        rsp_valid_q <= rsp_skid_valid || rsp_live;
        rsp_skid_valid <= 1'b0;
      end else if (rsp_live) begin
        rsp_skid_valid <= 1'b1;
      end
      rsp_ready_q <= (rsp_open || !(rsp_skid_valid || rsp_live)) && !(rsp_hold && !line_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_open && (rsp_skid_valid || rsp_live)) begin
      if (rsp_skid_valid) begin
        rsp_tag_q <= rsp_skid_tag;
        rsp_data_q <= rsp_skid_data;
        rsp_ecc_q <= rsp_skid_ecc;
        rsp_last_q <= rsp_skid_last;
        rsp_err_q <= rsp_skid_err;
      end else begin
        rsp_tag_q <= hst_rsp_tag;
        rsp_data_q <= hst_rsp_data;
        rsp_ecc_q <= hst_rsp_ecc;
        rsp_last_q <= hst_rsp_last;
        rsp_err_q <= hst_rsp_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rsp_open && rsp_live) begin
      rsp_skid_tag <= hst_rsp_tag;
      rsp_skid_data <= hst_rsp_data;
      rsp_skid_ecc <= hst_rsp_ecc;
      rsp_skid_last <= hst_rsp_last;
      rsp_skid_err <= hst_rsp_err;
    end
  end

  assign hst_rsp_ready = rsp_ready_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_data = rsp_data_q;
  assign rsp_ecc = rsp_ecc_q;
  assign rsp_last = rsp_last_q;
  assign rsp_err = rsp_err_q;

  // Write skid registers, one per source
  logic         inbound_skid_valid;
  logic [63:5]  inbound_skid_addr;
  logic [31:0]  inbound_skid_strb;
  logic [255:0] inbound_skid_data;
  logic [31:0]  inbound_skid_ecc;
  logic         inbound_skid_done;
  logic         inbound_skid_silent;
  logic         status_skid_valid;
  logic [63:5]  status_skid_addr;
  logic [31:0]  status_skid_strb;
  logic [255:0] status_skid_data;
  logic [31:0]  status_skid_ecc;
  logic [3:0]   status_wait;
  logic         status_due;

  // Write port flops
  logic         wr_valid_q;
  logic [63:5]  wr_addr_q;
  logic [31:0]  wr_strb_q;
  logic [255:0] wr_data_q;
  logic [31:0]  wr_ecc_q;
  logic         wr_from_status_q;
  logic         wr_done_q;
  logic         wr_silent_q;
  logic         wr_shown_q;

  // Write candidates
  logic         inbound_live;
  logic         inbound_candidate;
  logic         status_live;
  logic         status_candidate;
  logic         wr_open;
  logic         wr_accept;
  logic         take_inbound;
  logic         take_status;

  assign inbound_live = inw_valid && inw_ready;
  assign inbound_candidate = inbound_skid_valid || inbound_live;
  assign status_live = cwr_valid && cwr_ready;
  assign status_candidate = status_skid_valid || status_live;

  // Arbitrate write beats
  // A silent beat closes an entry without a transfer. It takes its turn in the port register, so its
  // acceptance is reported after every earlier beat, but it is never shown to the fabric.
  // Data beats go first because a waiting data beat holds the drain. A completion beat that has
  // waited eight cycles goes next, which keeps one beat in nine for status words and messages.
  assign wr_accept = wr_valid_q && (hst_wr_ready || wr_silent_q);
  assign wr_open = !wr_valid_q || hst_wr_ready || wr_silent_q;
  assign status_due = status_wait == 4'd8;
  assign take_inbound = wr_open && inbound_candidate && !(status_candidate && status_due);
  assign take_status = wr_open && status_candidate && (!inbound_candidate || status_due);

  // Count the cycles a completion beat waits
  always_ff @(posedge clk) begin
    if (!rst_n || take_status || !status_candidate) begin
      status_wait <= '0;
    end else if (!status_due) begin
      status_wait <= status_wait + 4'd1;
    end
  end

  // Advance the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_shown_q <= 1'b0;
      wr_addr_q <= '0;
      wr_strb_q <= '0;
      wr_from_status_q <= 1'b0;
      wr_done_q <= 1'b0;
      wr_silent_q <= 1'b0;
    end else if (wr_open) begin
      wr_valid_q <= take_inbound || take_status;
      wr_shown_q <= (take_inbound && !(inbound_skid_valid ? inbound_skid_silent : inw_silent)) || take_status;
      wr_silent_q <= take_inbound && (inbound_skid_valid ? inbound_skid_silent : inw_silent);
      if (take_inbound) begin
        wr_addr_q <= inbound_skid_valid ? inbound_skid_addr : inw_addr;
        wr_strb_q <= inbound_skid_valid ? inbound_skid_strb : inw_strb;
        wr_from_status_q <= 1'b0;
        wr_done_q <= inbound_skid_valid ? inbound_skid_done : inw_done;
      end else if (take_status) begin
        wr_addr_q <= status_skid_valid ? status_skid_addr : cwr_addr;
        wr_strb_q <= status_skid_valid ? status_skid_strb : cwr_strb;
        wr_from_status_q <= 1'b1;
        wr_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_inbound) begin
      wr_data_q <= inbound_skid_valid ? inbound_skid_data : inw_data;
      wr_ecc_q <= inbound_skid_valid ? inbound_skid_ecc : inw_ecc;
    end else if (take_status) begin
      wr_data_q <= status_skid_valid ? status_skid_data : cwr_data;
      wr_ecc_q <= status_skid_valid ? status_skid_ecc : cwr_ecc;
    end
  end

  // Hold an inbound beat that was not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_skid_valid <= 1'b0;
      inw_ready <= 1'b0;
    end else begin
      if (take_inbound) begin
        inbound_skid_valid <= 1'b0;
      end else if (inbound_live) begin
        inbound_skid_valid <= 1'b1;
      end
      inw_ready <= !(inbound_live && !take_inbound) && !(inbound_skid_valid && !take_inbound);
    end
  end

  always_ff @(posedge clk) begin
    if (inbound_live && !take_inbound) begin
      inbound_skid_addr <= inw_addr;
      inbound_skid_strb <= inw_strb;
      inbound_skid_data <= inw_data;
      inbound_skid_ecc <= inw_ecc;
      inbound_skid_done <= inw_done;
      inbound_skid_silent <= inw_silent;
    end
  end

  // Hold a completion beat that was not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_skid_valid <= 1'b0;
      cwr_ready <= 1'b0;
    end else begin
      if (take_status) begin
        status_skid_valid <= 1'b0;
      end else if (status_live) begin
        status_skid_valid <= 1'b1;
      end
      cwr_ready <= !(status_live && !take_status) && !(status_skid_valid && !take_status);
    end
  end

  always_ff @(posedge clk) begin
    if (status_live && !take_status) begin
      status_skid_addr <= cwr_addr;
      status_skid_strb <= cwr_strb;
      status_skid_data <= cwr_data;
      status_skid_ecc <= cwr_ecc;
    end
  end

  // Report accepted beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inw_done_accepted <= 1'b0;
      cwr_accepted <= 1'b0;
    end else begin
      inw_done_accepted <= wr_accept && !wr_from_status_q && wr_done_q;
      cwr_accepted <= wr_accept && wr_from_status_q;
    end
  end

  assign hst_wr_valid = wr_shown_q;
  assign hst_wr_addr = {wr_addr_q, 5'b0};
  assign hst_wr_strb = wr_strb_q;
  assign hst_wr_data = wr_data_q;
  assign hst_wr_ecc = wr_ecc_q;

endmodule
