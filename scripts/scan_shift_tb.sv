// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 200;
  localparam int MAX_CYCLES = 20000;
  localparam real SCAN_PERIOD = 10.0;

  logic core_pll_clk = 1'b0;
  logic link_pll_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs held quiet, resets released
  qde dut (
    .core_pll_clk  (core_pll_clk),
    .link_pll_clk  (link_pll_clk),
    .ahb_hclk      (ahb_hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .link_rst_n    (1'b1),
    .ahb_hresetn   (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_sel       (3'b000),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hst_rd_valid  (),
    .hst_rd_ready  (1'b0),
    .hst_rd_addr   (),
    .hst_rd_beats  (),
    .hst_rd_tag    (),
    .hst_rsp_valid (1'b0),
    .hst_rsp_ready (),
    .hst_rsp_tag   (6'd0),
    .hst_rsp_data  (256'd0),
    .hst_rsp_ecc   (32'd0),
    .hst_rsp_last  (1'b0),
    .hst_rsp_err   (1'b0),
    .hst_wr_valid  (),
    .hst_wr_ready  (1'b0),
    .hst_wr_addr   (),
    .hst_wr_strb   (),
    .hst_wr_data   (),
    .hst_wr_ecc    (),
    .lnk_tx_valid  (),
    .lnk_tx_data   (),
    .lnk_tx_ecc    (),
    .lnk_tx_sof    (),
    .lnk_tx_eof    (),
    .lnk_tx_bytes  (),
    .lnk_tx_queue  (),
    .lnk_tx_err    (),
    .lnk_tx_credit (1'b0),
    .lnk_rx_valid  (1'b0),
    .lnk_rx_data   (256'd0),
    .lnk_rx_ecc    (32'd0),
    .lnk_rx_sof    (1'b0),
    .lnk_rx_eof    (1'b0),
    .lnk_rx_bytes  (5'd0),
    .lnk_rx_queue  (6'd0),
    .lnk_rx_err    (1'b0),
    .lnk_rx_credit (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  // Run the PLL clocks, which the controllers must keep off their outputs while shifting
  always #0.5 core_pll_clk = !core_pll_clk;

  initial begin
    #0.31;
    forever #0.64 link_pll_clk = !link_pll_clk;
  end

  initial begin
    #1.7;
    forever #2.0 ahb_hclk = !ahb_hclk;
  end

  int   length [CHAINS];
  int   inverting [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Read the traced chain lengths
  task automatic read_chains(input string file_name);
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int found;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %0s", file_name);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while (!$feof(file)) begin
      found = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverting);
      if (found == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting;
      end
    end
    $fclose(file);
  endtask

  // Find the delay at which the output repeats the input, if any
  function automatic int measured_delay(input int chain, input int cycles, input int expected_inversion);
    int mismatches;
    for (int delay = 1; delay <= cycles - COMPARED / 2; delay++) begin
      mismatches = 0;
      for (int cycle = delay - 1; cycle < cycles && mismatches == 0; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ expected_inversion[0])) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  string chain_file;
  int    cycles;
  int    longest;
  int    seed;
  int    failures;
  int    mismatches;
  int    unknown;
  int    delay;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no traced length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed) & 1;
      end
    end

    // Let the controllers take scan_en high before the first scan clock
    #100.0;
    $display("Shifting %0d cycles of scan_clk through %0d chains (longest %0d flops)", cycles, CHAINS, longest);

    // Apply each bit ahead of a rising edge, and read the outputs half a period after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 500 == 499) begin
        $display("  %0d cycles at %0.0f ns", cycle + 1, $realtime);
      end
    end

    // Compare each chain's output with its input, delayed by its traced length
    failures = 0;
    $display("| chain | traced | inverting | measured | compared | mismatches | unknown | ok   |");
    $display("|-------|--------|-----------|----------|----------|------------|---------|------|");
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        // Compare with 0 and 1, because Icarus misreads $isunknown on an array element
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
          unknown++;
        end
        if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ inverting[chain][0])) begin
          mismatches++;
        end
      end
      delay = measured_delay(chain, cycles, inverting[chain]);
      if (mismatches != 0 || delay != length[chain]) begin
        failures++;
      end
      $display("| %5d | %6d | %-9s | %8d | %8d | %10d | %7d | %-4s |", chain, length[chain],
               inverting[chain] ? "yes" : "no", delay, cycles - length[chain] + 1, mismatches, unknown,
               (mismatches == 0 && delay == length[chain]) ? "ok" : "FAIL");
    end
    if (failures == 0) begin
      $display("SCAN PASS: all %0d chains shift their patterns through at their traced lengths", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift their patterns through", failures, CHAINS);
    end
    $finish;
  end

endmodule
