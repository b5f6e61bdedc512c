// Link receiver testbench

`timescale 1ns/1ps

module qde_link_rx_tb;

  import qde_pkg::*;

  localparam real LINK_PERIOD = 1.28;
  localparam int ROWS = 128;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  ecc;
    logic [255:0] clean;
    logic [3:0]   poison;
    logic         sof;
    logic         eof;
    logic [4:0]   bytes;
    logic [5:0]   queue;
    logic         err;
    logic         corrected;
    logic         uncorrectable;
    int           sent_cycle;
  } beat_t;

  // Clock and pins
  logic             clk;
  logic             rst_n;
  logic             stage_rst_n;
  logic             lnk_rx_valid;
  logic [255:0]     lnk_rx_data;
  logic [31:0]      lnk_rx_ecc;
  logic             lnk_rx_sof;
  logic             lnk_rx_eof;
  logic [4:0]       lnk_rx_bytes;
  logic [5:0]       lnk_rx_queue;
  logic             lnk_rx_err;
  logic             lnk_rx_credit;
  logic             core_flush;
  logic             core_ready;
  logic [3:0]       wr_en;
  logic [3:0][6:0]  wr_row;
  logic [3:0][63:0] wr_data;
  logic [3:0][63:0] wr_mask;
  logic [3:0]       wr_poison;
  logic             wr_meta_en;
  logic [6:0]       wr_meta_row;
  logic [13:0]      wr_meta;
  logic             wr_commit;
  logic [7:0]       wr_read_ptr;
  logic             link_corrected;
  logic             link_uncorrectable;

  qde_link_rx dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage_rst_n        (stage_rst_n),
    .lnk_rx_valid       (lnk_rx_valid),
    .lnk_rx_data        (lnk_rx_data),
    .lnk_rx_ecc         (lnk_rx_ecc),
    .lnk_rx_sof         (lnk_rx_sof),
    .lnk_rx_eof         (lnk_rx_eof),
    .lnk_rx_bytes       (lnk_rx_bytes),
    .lnk_rx_queue       (lnk_rx_queue),
    .lnk_rx_err         (lnk_rx_err),
    .lnk_rx_credit      (lnk_rx_credit),
    .core_flush         (core_flush),
    .core_ready         (core_ready),
    .wr_en              (wr_en),
    .wr_row             (wr_row),
    .wr_data            (wr_data),
    .wr_mask            (wr_mask),
    .wr_poison          (wr_poison),
    .wr_meta_en         (wr_meta_en),
    .wr_meta_row        (wr_meta_row),
    .wr_meta            (wr_meta),
    .wr_commit          (wr_commit),
    .wr_read_ptr        (wr_read_ptr),
    .link_corrected     (link_corrected),
    .link_uncorrectable (link_uncorrectable)
  );

  int errors = 0;
  int cycle = 0;

  // Link layer state
  beat_t tx_queue [$];
  beat_t flight [$];
  beat_t expected [$];
  int    link_credits = 0;
  int    credit_total = 0;
  int    gap_percent = 0;
  bit    link_hold = 0;

  // Staging write side model
  logic [255:0] stage_data [ROWS];
  logic [3:0]   stage_poison [ROWS];
  logic [13:0]  stage_meta [ROWS];
  int           stage_written = 0;
  int           stage_committed = 0;
  int           stage_freed = 0;
  int           free_percent = 100;
  int           free_delay = 4;
  int           commit_cycle [ROWS];

  // Reference of the discard rule
  bit    ref_hunting = 1;
  bit    ref_valid = 0;
  int    kept = 0;
  int    discarded = 0;
  int    expect_corrected = 0;
  int    expect_uncorrectable = 0;
  int    seen_corrected = 0;
  int    seen_uncorrectable = 0;
  int    latency_max = 0;
  int    latency_min = 1000;

  initial begin
    clk = 1'b0;
    forever #(LINK_PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Build one beat with optional errors
  function automatic beat_t make_beat(input bit sof, input bit eof, input int count, input int queue,
                                      input bit err, input int singles, input int doubles);
    beat_t b;
    for (int w = 0; w < 8; w++) b.clean[32*w +: 32] = $urandom;
    b.ecc = secded_encode_beat(b.clean, 4'b0);
    b.data = b.clean;
    b.poison = 4'b0;
    b.corrected = 1'b0;
    b.uncorrectable = 1'b0;
    for (int s = 0; s < singles; s++) begin
      int k;
      int bit_index;
      k = $urandom_range(0, 3);
      if (b.poison[k] || b.data[64*k +: 64] != b.clean[64*k +: 64] || b.ecc[8*k +: 8] != secded_encode(b.clean[64*k +: 64])) continue;
      bit_index = $urandom_range(0, 71);
      if (bit_index < 64) b.data[64*k + bit_index] = !b.data[64*k + bit_index];
      else b.ecc[8*k + bit_index - 64] = !b.ecc[8*k + bit_index - 64];
      b.corrected = 1'b1;
    end
    for (int s = 0; s < doubles; s++) begin
      int k;
      int first;
      int second;
      k = $urandom_range(0, 3);
      if (b.poison[k] || b.data[64*k +: 64] != b.clean[64*k +: 64] || b.ecc[8*k +: 8] != secded_encode(b.clean[64*k +: 64])) continue;
      first = $urandom_range(0, 63);
      second = (first + $urandom_range(1, 63)) % 64;
      b.data[64*k + first] = !b.data[64*k + first];
      b.data[64*k + second] = !b.data[64*k + second];
      b.poison[k] = 1'b1;
      b.uncorrectable = 1'b1;
    end
    b.sof = sof;
    b.eof = eof;
    b.bytes = eof ? 5'(count) : 5'd0;
    b.queue = 6'(queue);
    b.err = err;
    if (eof && err) begin
      // Abort beats carry meaningless data, so break their check bytes on purpose
      b.ecc = ~b.ecc;
      b.poison = 4'b0;
      b.corrected = 1'b0;
      b.uncorrectable = 1'b0;
    end
    return b;
  endfunction

  task automatic queue_frame(input int beats, input int singles, input int doubles, input bit abort);
    int queue;
    queue = $urandom_range(0, 63);
    for (int i = 0; i < beats; i++) begin
      bit last;
      last = (i == beats - 1);
      tx_queue.push_back(make_beat(i == 0, last, last ? $urandom_range(0, 31) : 0, queue, last && abort,
                                   ($urandom_range(0, 99) < singles) ? 1 : 0, ($urandom_range(0, 99) < doubles) ? 1 : 0));
    end
  endtask

  task automatic queue_beat(input bit sof, input bit eof);
    tx_queue.push_back(make_beat(sof, eof, 0, 5, 1'b0, 0, 0));
  endtask

  // Drive the link layer
  // It counts credit pulses and sends a beat only while it holds a credit.
  always @(posedge clk) begin
    bit send;
    if (!rst_n) begin
      link_credits = 0;
      lnk_rx_valid <= 1'b0;
      lnk_rx_data <= 256'b0;
      lnk_rx_ecc <= 32'b0;
      lnk_rx_sof <= 1'b0;
      lnk_rx_eof <= 1'b0;
      lnk_rx_bytes <= 5'd0;
      lnk_rx_queue <= 6'd0;
      lnk_rx_err <= 1'b0;
    end else begin
      link_credits = link_credits + (lnk_rx_credit ? 1 : 0);
      credit_total = credit_total + (lnk_rx_credit ? 1 : 0);
      send = !link_hold && tx_queue.size() != 0 && link_credits > 0 && $urandom_range(0, 99) >= gap_percent;
      lnk_rx_valid <= send;
      if (send) begin
        beat_t b;
        b = tx_queue.pop_front();
        b.sent_cycle = cycle;
        link_credits = link_credits - 1;
        lnk_rx_data <= b.data;
        lnk_rx_ecc <= b.ecc;
        lnk_rx_sof <= b.sof;
        lnk_rx_eof <= b.eof;
        lnk_rx_bytes <= b.bytes;
        lnk_rx_queue <= b.queue;
        lnk_rx_err <= b.err;
        flight.push_back(b);
      end else begin
        lnk_rx_data <= {8{$urandom}};
        lnk_rx_sof <= 1'($urandom);
        lnk_rx_eof <= 1'($urandom);
      end
    end
  end

  // Apply the discard rule to each beat as it leaves the port flop
  always @(posedge clk) begin
    bit front_sof;
    front_sof = 1'b0;
    if (ref_valid && flight.size() != 0) begin
      beat_t b;
      bit blocked;
      b = flight.pop_front();
      front_sof = b.sof;
      blocked = core_flush || !core_ready || !stage_rst_n;
      if (!blocked && (!ref_hunting || b.sof)) begin
        expected.push_back(b);
        kept++;
        expect_corrected += b.corrected ? 1 : 0;
        expect_uncorrectable += b.uncorrectable ? 1 : 0;
      end else begin
        discarded++;
      end
    end else if (ref_valid) begin
      fail("beat lost between pin and port flop");
    end
    if (!rst_n) begin
      ref_hunting = 1;
    end else if (core_flush || !core_ready || !stage_rst_n) begin
      ref_hunting = 1;
    end else if (ref_valid && front_sof) begin
      ref_hunting = 0;
    end
    ref_valid = rst_n && lnk_rx_valid;
    if (!rst_n) flight.delete();
  end

  // Check writes, commits and error pulses
  always @(posedge clk) begin
    if (!stage_rst_n) begin
      // Kept beats still in the pipeline are lost with the staging contents
      stage_written = 0;
      stage_committed = 0;
      stage_freed = 0;
      expected.delete();
    end else begin
      if (wr_en != 4'b0) begin
        beat_t b;
        int row;
        b.sent_cycle = -1;
        row = stage_written % ROWS;
        if (wr_en != 4'hf) fail("partial row write");
        if (!wr_meta_en) fail("row written without its meta");
        for (int k = 0; k < 4; k++) begin
          if (wr_row[k] != 7'(row)) fail($sformatf("word %0d written to row %0d, expected %0d", k, wr_row[k], row));
          if (wr_mask[k] != '1) fail("mask not full");
        end
        if (wr_meta_row != 7'(row)) fail("meta row differs");
        if (stage_written - stage_freed >= ROWS) fail("row written over an occupied row");
        if (expected.size() == 0) begin
          fail("unexpected row write");
        end else begin
          b = expected.pop_front();
          for (int k = 0; k < 4; k++) begin
            if (!(b.eof && b.err) && !b.poison[k] && wr_data[k] != b.clean[64*k +: 64]) begin
              fail($sformatf("word %0d differs from the sent beat", k));
            end
          end
          if (wr_poison != b.poison) fail($sformatf("poison %b, expected %b", wr_poison, b.poison));
          if (wr_meta != {b.err, b.queue, b.bytes, b.eof, b.sof}) fail("meta differs");
        end
        stage_data[row] = wr_data;
        stage_poison[row] = wr_poison;
        stage_meta[row] = wr_meta;
        stage_written++;
        if (b.sent_cycle >= 0) begin
          latency_max = (cycle + 1 - b.sent_cycle > latency_max) ? cycle + 1 - b.sent_cycle : latency_max;
          latency_min = (cycle + 1 - b.sent_cycle < latency_min) ? cycle + 1 - b.sent_cycle : latency_min;
        end
      end else if (wr_meta_en) begin
        fail("meta written without data");
      end

      // A commit may take effect at the edge that writes its row, never before it
      if (wr_commit) begin
        if (stage_committed >= stage_written) fail("commit before its row is written");
        commit_cycle[stage_committed % ROWS] = cycle;
        stage_committed++;
      end
    end
    if (rst_n) begin
      seen_corrected += link_corrected ? 1 : 0;
      seen_uncorrectable += link_uncorrectable ? 1 : 0;
    end
  end

  // Free committed rows after a delay, as the read side would
  always @(posedge clk) begin
    if (stage_rst_n && stage_freed < stage_committed && cycle - commit_cycle[stage_freed % ROWS] >= free_delay &&
        $urandom_range(0, 99) < free_percent) begin
      stage_freed++;
    end
    wr_read_ptr <= stage_rst_n ? 8'(stage_freed) : 8'd0;
  end

  // Wait, then step off the clock edge so that stimulus never races the flops
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((tx_queue.size() != 0 || flight.size() != 0 || lnk_rx_valid) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail("link traffic did not drain");
    wait_cycles(20);
  endtask

  // Check that every credit is accounted for once traffic stops
  task automatic check_credits(input string label);
    int occupied;
    int saved;
    saved = free_percent;
    free_percent = 0;
    wait_cycles(ROWS + 20);
    occupied = stage_written - stage_freed;
    free_percent = saved;
    if (link_credits + occupied != ROWS) begin
      fail($sformatf("%s: link holds %0d credits with %0d rows occupied", label, link_credits, occupied));
    end else begin
      $display("  %s: %0d credits held, %0d rows occupied", label, link_credits, occupied);
    end
  endtask

  task automatic check_expected_empty(input string label);
    if (expected.size() != 0) fail($sformatf("%s: %0d kept beats were never written", label, expected.size()));
    expected.delete();
  endtask

  // Drop traffic and pipeline state of a reset
  task automatic reset_link();
    rst_n = 1'b0;
    stage_rst_n = 1'b0;
    core_flush = 1'b1;
    tx_queue.delete();
    wait_cycles(6);
    expected.delete();
    rst_n = 1'b1;
    wait_cycles(3);
    stage_rst_n = 1'b1;
    wait_cycles(2);
    core_flush = 1'b0;
  endtask

  initial begin
    int mark;
    int sent_cycles;
    rst_n = 1'b0;
    stage_rst_n = 1'b0;
    core_flush = 1'b1;
    core_ready = 1'b0;
    wait_cycles(5);

    // Credits after link reset
    $display("test: credits after link reset");
    rst_n = 1'b1;
    stage_rst_n = 1'b1;
    wait_cycles(2);
    core_flush = 1'b0;
    wait_cycles(10);
    core_ready = 1'b1;
    check_credits("after reset");
    if (credit_total != ROWS) fail($sformatf("%0d credits returned after reset, expected %0d", credit_total, ROWS));

    // First beat in the first cycle a credit is held
    $display("test: first beat after reset");
    reset_link();
    core_ready = 1'b1;
    queue_frame(1, 0, 0, 0);
    queue_frame(3, 0, 0, 0);
    wait_idle(200);
    check_expected_empty("first beat");
    if (kept != 4) fail($sformatf("kept %0d beats, expected 4", kept));

    // Pipeline depth
    $display("test: latency from pin to commit");
    mark = stage_committed;
    latency_max = 0;
    latency_min = 1000;
    queue_frame(4, 0, 0, 0);
    wait_idle(200);
    $display("  pin to commit: %0d to %0d link cycles", latency_min, latency_max);
    if (latency_max != 4 || latency_min != 4) fail("pin to commit is not four link cycles");

    // Sustained traffic with rows freed promptly
    $display("test: sustained rate");
    free_percent = 100;
    free_delay = 4;
    gap_percent = 0;
    mark = stage_written;
    for (int f = 0; f < 100; f++) queue_frame(8, 0, 0, 0);
    sent_cycles = cycle;
    wait_idle(5000);
    sent_cycles = cycle - sent_cycles - 20;
    $display("  %0d beats in %0d link cycles", stage_written - mark, sent_cycles);
    if (stage_written - mark != 800) fail("sustained beats lost");
    if (sent_cycles > 800 + 20) fail("link did not run at one beat per cycle");
    check_expected_empty("sustained");
    check_credits("sustained");

    // Slow reader, so that credits run out
    $display("test: staging full");
    free_percent = 3;
    gap_percent = 10;
    for (int f = 0; f < 60; f++) queue_frame($urandom_range(1, 12), 0, 0, f % 7 == 3);
    wait_cycles(800);
    if (stage_written - stage_freed < ROWS - 2) fail("staging did not fill under a slow reader");
    free_percent = 60;
    wait_idle(20000);
    check_expected_empty("staging full");
    check_credits("staging full");

    // Check byte errors
    $display("test: check byte errors");
    free_percent = 80;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    seen_corrected = 0;
    seen_uncorrectable = 0;
    for (int f = 0; f < 80; f++) queue_frame($urandom_range(1, 6), 40, 25, f % 5 == 0);
    wait_idle(5000);
    check_expected_empty("check byte errors");
    $display("  corrected beats %0d/%0d, uncorrectable beats %0d/%0d", seen_corrected, expect_corrected,
             seen_uncorrectable, expect_uncorrectable);
    if (seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable) fail("error pulses differ");
    if (expect_corrected == 0 || expect_uncorrectable == 0) fail("no errors were injected");

    // Discard while the core is not ready, then until the next start of frame
    $display("test: discard while the core is not ready");
    core_ready = 1'b0;
    wait_cycles(4);
    mark = discarded;
    for (int f = 0; f < 10; f++) queue_frame(5, 0, 0, 0);
    wait_idle(2000);
    if (discarded - mark != 50) fail($sformatf("discarded %0d beats, expected 50", discarded - mark));
    check_credits("core not ready");
    queue_beat(1'b1, 1'b0);
    queue_beat(1'b0, 1'b0);
    wait_idle(200);
    core_ready = 1'b1;
    wait_cycles(4);
    mark = kept;
    queue_beat(1'b0, 1'b0);
    queue_beat(1'b0, 1'b1);
    queue_frame(3, 0, 0, 0);
    wait_idle(200);
    if (kept - mark != 3) fail($sformatf("kept %0d beats after ready, expected 3", kept - mark));
    check_expected_empty("core ready");
    check_credits("core ready");

    // Flush pulse in mid-traffic
    $display("test: core flush in mid-traffic");
    free_percent = 50;
    for (int f = 0; f < 40; f++) queue_frame($urandom_range(1, 10), 0, 0, 0);
    wait_cycles(60);
    core_flush = 1'b1;
    wait_cycles(7);
    core_flush = 1'b0;
    wait_idle(5000);
    check_expected_empty("flush");
    check_credits("flush");

    // Core reset with 100 rows occupied, while the link layer spends its last credits
    $display("test: core reset with occupied rows");
    free_percent = 100;
    wait_cycles(200);
    free_percent = 0;
    for (int f = 0; f < 25; f++) queue_frame(4, 0, 0, 0);
    wait_idle(2000);
    if (stage_written - stage_freed != 100) fail($sformatf("%0d rows occupied, expected 100", stage_written - stage_freed));
    if (link_credits != 28) fail($sformatf("link holds %0d credits, expected 28", link_credits));
    for (int f = 0; f < 10; f++) queue_frame(4, 0, 0, 0);
    wait_cycles(3);
    core_flush = 1'b1;
    core_ready = 1'b0;
    wait_cycles(2);
    stage_rst_n = 1'b0;
    wait_cycles(12);
    stage_rst_n = 1'b1;
    wait_cycles(3);
    core_flush = 1'b0;
    wait_cycles(40);
    core_ready = 1'b1;
    free_percent = 70;
    wait_idle(5000);
    check_expected_empty("core reset");
    check_credits("core reset");
    mark = kept;
    queue_frame(2, 0, 0, 0);
    wait_idle(200);
    if (kept - mark != 2) fail("frame after core reset not kept");
    check_credits("after core reset");

    // Link reset in mid-traffic
    $display("test: link reset in mid-traffic");
    credit_total = 0;
    for (int f = 0; f < 40; f++) queue_frame($urandom_range(1, 10), 0, 0, 0);
    wait_cycles(90);
    reset_link();
    queue_frame(3, 0, 0, 0);
    wait_idle(2000);
    check_expected_empty("link reset");
    check_credits("link reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
