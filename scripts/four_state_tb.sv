// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real LINK_PERIOD = 1.28;
  localparam real FABRIC_PERIOD = 4.0;
  localparam int RESET_CYCLES = 12;
  localparam int WATCH_CYCLES = 300;

  logic core_pll_clk = 1'b0;
  logic link_pll_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] occ_sel = 3'b000;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  logic         hst_rd_valid;
  logic         hst_rd_ready = 1'b1;
  logic [63:0]  hst_rd_addr;
  logic [2:0]   hst_rd_beats;
  logic [5:0]   hst_rd_tag;
  logic         hst_rsp_valid = 1'b0;
  logic         hst_rsp_ready;
  logic [5:0]   hst_rsp_tag = 'x;
  logic [255:0] hst_rsp_data = 'x;
  logic [31:0]  hst_rsp_ecc = 'x;
  logic         hst_rsp_last = 'x;
  logic         hst_rsp_err = 'x;
  logic         hst_wr_valid;
  logic         hst_wr_ready = 1'b1;
  logic [63:0]  hst_wr_addr;
  logic [31:0]  hst_wr_strb;
  logic [255:0] hst_wr_data;
  logic [31:0]  hst_wr_ecc;

  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic [31:0]  lnk_tx_ecc;
  logic         lnk_tx_sof;
  logic         lnk_tx_eof;
  logic [4:0]   lnk_tx_bytes;
  logic [5:0]   lnk_tx_queue;
  logic         lnk_tx_err;
  logic         lnk_tx_credit = 1'b0;
  logic         lnk_rx_valid = 1'b0;
  logic [255:0] lnk_rx_data = 'x;
  logic [31:0]  lnk_rx_ecc = 'x;
  logic         lnk_rx_sof = 'x;
  logic         lnk_rx_eof = 'x;
  logic [4:0]   lnk_rx_bytes = 'x;
  logic [5:0]   lnk_rx_queue = 'x;
  logic         lnk_rx_err = 'x;
  logic         lnk_rx_credit;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = 'x;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  qde dut (
    .core_pll_clk  (core_pll_clk),
    .link_pll_clk  (link_pll_clk),
    .ahb_hclk      (ahb_hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_sel       (occ_sel),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hst_rd_valid  (hst_rd_valid),
    .hst_rd_ready  (hst_rd_ready),
    .hst_rd_addr   (hst_rd_addr),
    .hst_rd_beats  (hst_rd_beats),
    .hst_rd_tag    (hst_rd_tag),
    .hst_rsp_valid (hst_rsp_valid),
    .hst_rsp_ready (hst_rsp_ready),
    .hst_rsp_tag   (hst_rsp_tag),
    .hst_rsp_data  (hst_rsp_data),
    .hst_rsp_ecc   (hst_rsp_ecc),
    .hst_rsp_last  (hst_rsp_last),
    .hst_rsp_err   (hst_rsp_err),
    .hst_wr_valid  (hst_wr_valid),
    .hst_wr_ready  (hst_wr_ready),
    .hst_wr_addr   (hst_wr_addr),
    .hst_wr_strb   (hst_wr_strb),
    .hst_wr_data   (hst_wr_data),
    .hst_wr_ecc    (hst_wr_ecc),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_ecc    (lnk_tx_ecc),
    .lnk_tx_sof    (lnk_tx_sof),
    .lnk_tx_eof    (lnk_tx_eof),
    .lnk_tx_bytes  (lnk_tx_bytes),
    .lnk_tx_queue  (lnk_tx_queue),
    .lnk_tx_err    (lnk_tx_err),
    .lnk_tx_credit (lnk_tx_credit),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_ecc    (lnk_rx_ecc),
    .lnk_rx_sof    (lnk_rx_sof),
    .lnk_rx_eof    (lnk_rx_eof),
    .lnk_rx_bytes  (lnk_rx_bytes),
    .lnk_rx_queue  (lnk_rx_queue),
    .lnk_rx_err    (lnk_rx_err),
    .lnk_rx_credit (lnk_rx_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Run the clocks with unrelated phases
  always #(CORE_PERIOD / 2.0) core_pll_clk = !core_pll_clk;

  initial begin
    #0.31;
    forever #(LINK_PERIOD / 2.0) link_pll_clk = !link_pll_clk;
  end

  initial begin
    #1.7;
    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = !ahb_hclk;
  end

  // Watch each domain from the first release of its reset pin
  logic core_watched = 1'b0;
  logic link_watched = 1'b0;
  logic fabric_watched = 1'b0;
  string unknown_name [0:31];
  int    unknown_count [0:31];
  real   first_unknown [0:31];
  int    unknown_outputs = 0;
  int   samples = 0;
  int   bus_samples = 0;

  // Record one unknown output
  task automatic note_unknown(input string name, input logic [255:0] value);
    int index;
    if ($isunknown(value)) begin
      index = 0;
      while (index < unknown_outputs && unknown_name[index] != name) begin
        index++;
      end
      if (index == unknown_outputs) begin
        unknown_outputs++;
        unknown_name[index] = name;
        unknown_count[index] = 0;
        first_unknown[index] = $realtime;
        $display("  unknown %0s at %0.3f ns", name, $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  // Check the core domain's outputs mid-cycle
  always @(negedge core_pll_clk) begin
    if (core_watched) begin
      samples++;
      note_unknown("hst_rd_valid", hst_rd_valid);
      note_unknown("hst_rsp_ready", hst_rsp_ready);
      note_unknown("hst_wr_valid", hst_wr_valid);
      if (hst_rd_valid === 1'b1) begin
        bus_samples++;
        note_unknown("hst_rd_addr", hst_rd_addr);
        note_unknown("hst_rd_beats", hst_rd_beats);
        note_unknown("hst_rd_tag", hst_rd_tag);
      end
      if (hst_wr_valid === 1'b1) begin
        bus_samples++;
        note_unknown("hst_wr_addr", hst_wr_addr);
        note_unknown("hst_wr_strb", hst_wr_strb);
        note_unknown("hst_wr_data", hst_wr_data);
        note_unknown("hst_wr_ecc", hst_wr_ecc);
      end
    end
  end

  // Check the link domain's outputs mid-cycle
  always @(negedge link_pll_clk) begin
    if (link_watched) begin
      samples++;
      note_unknown("lnk_tx_valid", lnk_tx_valid);
      note_unknown("lnk_tx_sof", lnk_tx_sof);
      note_unknown("lnk_tx_eof", lnk_tx_eof);
      note_unknown("lnk_tx_err", lnk_tx_err);
      note_unknown("lnk_rx_credit", lnk_rx_credit);
      if (lnk_tx_valid === 1'b1) begin
        bus_samples++;
        note_unknown("lnk_tx_data", lnk_tx_data);
        note_unknown("lnk_tx_ecc", lnk_tx_ecc);
        note_unknown("lnk_tx_bytes", lnk_tx_bytes);
        note_unknown("lnk_tx_queue", lnk_tx_queue);
      end
    end
  end

  // Check the fabric domain's outputs and the scan outputs mid-cycle
  always @(negedge ahb_hclk) begin
    if (fabric_watched) begin
      samples++;
      note_unknown("ahb_hreadyout", ahb_hreadyout);
      note_unknown("ahb_hresp", ahb_hresp);
      note_unknown("scan_out", scan_out);
    end
  end

  // Hold one domain's reset pin low for some cycles of its clock
  task automatic pulse_reset(input int domain);
    case (domain)
      0: begin
        $display("Core reset alone at %0.3f ns", $realtime);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      1: begin
        $display("Link reset alone at %0.3f ns", $realtime);
        link_rst_n = 1'b0;
        #(RESET_CYCLES * LINK_PERIOD);
        link_rst_n = 1'b1;
      end
      default: begin
        $display("Fabric reset alone at %0.3f ns", $realtime);
        ahb_hresetn = 1'b0;
        #(RESET_CYCLES * FABRIC_PERIOD);
        ahb_hresetn = 1'b1;
      end
    endcase
  endtask

  // Read one register over AHB-Lite and check the answer is known
  task automatic read_register(input logic [11:0] address);
    int waited;
    @(posedge ahb_hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge ahb_hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(posedge ahb_hclk);
      #0.2;
      waited++;
    end
    bus_samples++;
    if (ahb_hreadyout !== 1'b1) begin
      note_unknown("ahb_hreadyout (read never ended)", 1'bx);
    end else begin
      $display("  read 0x%03h: hrdata %08h, hresp %b after %0d wait cycles", address, ahb_hrdata, ahb_hresp, waited);
      note_unknown("ahb_hrdata", ahb_hrdata);
    end
  endtask

  // Apply every reset from an unknown start, then each alone
  initial begin
    $display("Every register starts unknown; all three reset pins low");
    #(RESET_CYCLES * FABRIC_PERIOD);
    core_rst_n = 1'b1;
    core_watched = 1'b1;
    $display("Core reset pin released at %0.3f ns", $realtime);
    #(7.3);
    link_rst_n = 1'b1;
    link_watched = 1'b1;
    $display("Link reset pin released at %0.3f ns", $realtime);
    #(11.9);
    ahb_hresetn = 1'b1;
    fabric_watched = 1'b1;
    $display("Fabric reset pin released at %0.3f ns", $realtime);
    #(WATCH_CYCLES * FABRIC_PERIOD);

    $display("Registers read after the resets");
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h008);

    for (int domain = 0; domain < 3; domain++) begin
      pulse_reset(domain);
      #(WATCH_CYCLES * FABRIC_PERIOD);
    end
    read_register(12'h004);

    // Report each unknown output
    $display("Output samples checked: %0d control, %0d bus", samples, bus_samples);
    if (unknown_outputs == 0 && samples > 0) begin
      $display("FOUR-STATE PASS: no control output unknown after reset");
    end else begin
      for (int index = 0; index < unknown_outputs; index++) begin
        $display("  %-34s unknown in %6d samples, first at %0.3f ns", unknown_name[index], unknown_count[index], first_unknown[index]);
      end
      $display("FOUR-STATE FAIL: %0d outputs unknown after reset", unknown_outputs);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(20000.0);
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
