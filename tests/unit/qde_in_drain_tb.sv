// Inbound path testbench

`timescale 1ns/1ps

module qde_in_drain_tb;

  import qde_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real LINK_PERIOD = 1.28;
  localparam int SWEEP_CYCLES = 128;
  localparam int QUEUES = 64;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  ecc;
    logic [255:0] expect_data;
    logic [3:0]   poison;
    logic         sof;
    logic         eof;
    logic [4:0]   bytes;
    logic [5:0]   queue;
    logic         err;
    bit           frame_first;
    bit           has_last;
    longint       last_address;
    real          sent_time;
  } link_beat_t;

  typedef struct {
    longint buffer;
    int     length;
    int     index;
    longint desc;
    bit     interrupt_flag;
    int     queue;
    bit     strict;
  } entry_t;

  typedef struct {
    int     queue;
    int     index;
    int     bytes;
    int     status;
    bit     eof;
  } completion_t;

  // Clocks and resets
  logic core_clk;
  logic link_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic cross_pin_n;
  logic [1:0] link_sync;
  logic [1:0] link_cross_sync;
  logic [1:0] core_sync;
  logic [1:0] core_cross_sync;
  logic link_domain_rst_n;
  logic link_cross_rst_n;
  logic core_domain_rst_n;
  logic core_cross_rst_n;
  logic core_ready_core;
  logic [1:0] core_ready_sync;
  int   sweep_count;

  // Link pins
  logic             lnk_rx_valid;
  logic [255:0]     lnk_rx_data;
  logic [31:0]      lnk_rx_ecc;
  logic             lnk_rx_sof;
  logic             lnk_rx_eof;
  logic [4:0]       lnk_rx_bytes;
  logic [5:0]       lnk_rx_queue;
  logic             lnk_rx_err;
  logic             lnk_rx_credit;
  logic             link_corrected;
  logic             link_uncorrectable;

  // Staging write side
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

  // Staging read side
  logic             rd_en;
  logic [6:0]       rd_row;
  logic [255:0]     rd_data;
  logic [3:0]       rd_poison;
  logic             rd_meta_en;
  logic [6:0]       rd_meta_row;
  logic [13:0]      rd_meta;
  logic             rd_release;
  logic [7:0]       rd_commit_ptr;
  logic [7:0]       rd_commit_gray;

  // Core side units
  logic             take_valid;
  logic             take_ready;
  logic [5:0]       take_queue;
  logic             take_done;
  logic             take_none;
  logic [152:0]     take_entry;
  logic             inw_valid;
  logic             inw_ready;
  logic [63:5]      inw_addr;
  logic [31:0]      inw_strb;
  logic [255:0]     inw_data;
  logic [31:0]      inw_ecc;
  logic             inw_done;
  logic             inw_silent;
  logic             icp_valid;
  logic             icp_ready;
  logic [5:0]       icp_queue;
  logic [63:4]      icp_desc_addr;
  logic [15:0]      icp_index;
  logic [12:0]      icp_bytes;
  logic [1:0]       icp_status;
  logic             icp_eof;
  logic             icp_int;
  logic             rx_dropped;
  logic [5:0]       drop_queue;
  logic             rx_frame_error;

  qde_link_rx u_link_rx (
    .clk                (link_clk),
    .rst_n              (link_domain_rst_n),
    .stage_rst_n        (link_cross_rst_n),
    .lnk_rx_valid       (lnk_rx_valid),
    .lnk_rx_data        (lnk_rx_data),
    .lnk_rx_ecc         (lnk_rx_ecc),
    .lnk_rx_sof         (lnk_rx_sof),
    .lnk_rx_eof         (lnk_rx_eof),
    .lnk_rx_bytes       (lnk_rx_bytes),
    .lnk_rx_queue       (lnk_rx_queue),
    .lnk_rx_err         (lnk_rx_err),
    .lnk_rx_credit      (lnk_rx_credit),
    .core_flush         (!link_cross_rst_n),
    .core_ready         (core_ready_sync[1]),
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

  qde_staging #(.META_WIDTH(14)) u_stage (
    .wclk           (link_clk),
    .wrst_n         (link_cross_rst_n),
    .wr_en          (wr_en),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_poison      (wr_poison),
    .wr_meta_en     (wr_meta_en),
    .wr_meta_row    (wr_meta_row),
    .wr_meta        (wr_meta),
    .wr_commit      (wr_commit),
    .wr_read_ptr    (wr_read_ptr),
    .rclk           (core_clk),
    .rrst_n         (core_cross_rst_n),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .rd_meta_en     (rd_meta_en),
    .rd_meta_row    (rd_meta_row),
    .rd_meta        (rd_meta),
    .rd_release     (rd_release),
    .rd_commit_gray (rd_commit_gray)
  );

  // Decode the synchronized commit pointer
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  assign rd_commit_ptr = gray_to_binary(rd_commit_gray);

  qde_in_drain dut (
    .clk            (core_clk),
    .rst_n          (core_domain_rst_n),
    .link_flush     (!core_cross_rst_n),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .rd_meta_en     (rd_meta_en),
    .rd_meta_row    (rd_meta_row),
    .rd_meta        (rd_meta),
    .rd_release     (rd_release),
    .rd_commit_gray (rd_commit_gray),
    .take_valid     (take_valid),
    .take_ready     (take_ready),
    .take_queue     (take_queue),
    .take_done      (take_done),
    .take_none      (take_none),
    .take_entry     (take_entry),
    .inw_valid      (inw_valid),
    .inw_ready      (inw_ready),
    .inw_addr       (inw_addr),
    .inw_strb       (inw_strb),
    .inw_data       (inw_data),
    .inw_ecc        (inw_ecc),
    .inw_done       (inw_done),
    .inw_silent     (inw_silent),
    .icp_valid      (icp_valid),
    .icp_ready      (icp_ready),
    .icp_queue      (icp_queue),
    .icp_desc_addr  (icp_desc_addr),
    .icp_index      (icp_index),
    .icp_bytes      (icp_bytes),
    .icp_status     (icp_status),
    .icp_eof        (icp_eof),
    .icp_int        (icp_int),
    .rx_dropped     (rx_dropped),
    .drop_queue     (drop_queue),
    .rx_frame_error (rx_frame_error)
  );

  int errors = 0;

  // Knobs
  int link_gap_percent = 0;
  bit link_hold = 0;
  int take_delay = 2;
  int take_ready_percent = 100;
  int inw_ready_percent = 100;
  int icp_ready_percent = 100;
  bit strict = 1;

  // Posted entries and the scheduler's cursors
  entry_t queue_entries [QUEUES][$];
  bit     queue_enabled [QUEUES];
  int     schedule_cursor [QUEUES];
  int     reference_cursor [QUEUES];
  longint next_buffer = 64'h0000_1000_0000_0000;
  int     next_index = 0;

  // Reference results
  int          expected_takes [$];
  completion_t expected_completions [$];
  int          expected_drops [$];
  int          expected_frame_errors = 0;
  byte         expected_memory [longint];
  bit          expected_poison [longint];
  real         write_time [longint];

  // Reference state
  int     reference_state = 0;
  int     reference_queue = 0;
  bit     reference_open = 0;
  entry_t reference_entry;
  int     reference_written = 0;
  bit     reference_poisoned = 0;

  // Traffic
  link_beat_t tx_queue [$];
  link_beat_t sent_log [$];
  int         link_credits = 0;
  int         link_starved = 0;
  int         link_sent = 0;

  // Entries handed out and their progress
  entry_t given_writes [$];
  entry_t given_records [$];
  int     taken = 0;
  int     completed = 0;
  int     entry_written = 0;
  int     entry_extent = 0;
  int     written_counts [$];
  int     written_extents [$];
  int     empty_closes [$];
  int     empty_close_count = 0;
  int     silent_close_count = 0;
  int     reset_completions = 0;
  int     reset_partial = 0;
  int     write_beats = 0;
  int     partial_beats = 0;
  bit     entry_beat_first = 1;
  int     last_status = 0;
  int     last_bytes = 0;
  int     seen_drops = 0;
  int     seen_frame_errors = 0;

  // Generate clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 1'b0;
    #0.37;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // Synchronize resets, as the reset synchronizers do
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) link_sync <= 2'b0;
    else link_sync <= {link_sync[0], 1'b1};
  end

  assign cross_pin_n = core_rst_n && link_rst_n;

  always @(posedge link_clk or negedge cross_pin_n) begin
    if (!cross_pin_n) link_cross_sync <= 2'b0;
    else link_cross_sync <= {link_cross_sync[0], 1'b1};
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_sync <= 2'b0;
    else core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge core_clk or negedge cross_pin_n) begin
    if (!cross_pin_n) core_cross_sync <= 2'b0;
    else core_cross_sync <= {core_cross_sync[0], 1'b1};
  end

  assign link_domain_rst_n = link_sync[1];
  assign link_cross_rst_n = link_cross_sync[1];
  assign core_domain_rst_n = core_sync[1];
  assign core_cross_rst_n = core_cross_sync[1];

  // Mark the core ready after its state table sweep
  always @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      sweep_count <= 0;
      core_ready_core <= 1'b0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
    end else begin
      core_ready_core <= 1'b1;
    end
  end

  always @(posedge link_clk) begin
    core_ready_sync <= {core_ready_sync[0], core_ready_core};
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // Post receive entries
  task automatic post_entries(input int queue, input int count, input int length_low, input int length_high,
                              input int offset);
    for (int i = 0; i < count; i++) begin
      entry_t e;
      e.length = $urandom_range(length_low, length_high);
      e.buffer = next_buffer + ((offset < 0) ? $urandom_range(0, 31) : offset);
      next_buffer = ((e.buffer + e.length + 64) | 64'h3f) + 1 + 64 * $urandom_range(0, 3);
      e.index = next_index;
      next_index = (next_index + 1) % 65536;
      e.desc = 64'h0000_2000_0000_0000 / 16 + e.index;
      e.interrupt_flag = 1'($urandom);
      e.queue = queue;
      e.strict = 1'b1;
      queue_entries[queue].push_back(e);
    end
  endtask

  task automatic clear_entries();
    for (int q = 0; q < QUEUES; q++) begin
      queue_entries[q].delete();
      schedule_cursor[q] = 0;
      reference_cursor[q] = 0;
      queue_enabled[q] = 1'b1;
    end
  endtask

  // Reference model of the drain
  function automatic bit reference_take(input int queue, output entry_t e);
    expected_takes.push_back(queue);
    if (queue_enabled[queue] && reference_cursor[queue] < queue_entries[queue].size()) begin
      e = queue_entries[queue][reference_cursor[queue]];
      reference_cursor[queue]++;
      return 1'b1;
    end
    expected_drops.push_back(queue);
    return 1'b0;
  endfunction

  function automatic void reference_complete(input int status, input bit eof);
    completion_t c;
    c.queue = reference_entry.queue;
    c.index = reference_entry.index;
    c.bytes = reference_written;
    c.status = status;
    c.eof = eof;
    expected_completions.push_back(c);
    reference_open = 1'b0;
  endfunction

  function automatic void reference_beat(ref link_beat_t b);
    int count;
    b.has_last = 1'b0;
    if (b.sof) begin
      if (reference_open) begin
        reference_complete(STATUS_FRAME_ERROR, 1'b1);
        expected_frame_errors++;
      end
      reference_state = 1;
      reference_queue = b.queue;
    end else if (reference_state == 0) begin
      expected_drops.push_back(b.queue);
      return;
    end
    if (reference_state == 2) begin
      if (b.eof && b.err) expected_frame_errors++;
      if (b.eof) reference_state = 0;
      return;
    end
    // An abort closes the partly filled entry; it takes no entry of its own
    if (b.eof && b.err) begin
      if (reference_open) reference_complete(STATUS_FRAME_ERROR, 1'b1);
      expected_frame_errors++;
      reference_state = 0;
      return;
    end
    count = (b.eof && b.bytes != 0) ? b.bytes : 32;
    for (int i = 0; i < count; i++) begin
      longint address;
      if (!reference_open) begin
        if (!reference_take(reference_queue, reference_entry)) begin
          reference_state = b.eof ? 0 : 2;
          return;
        end
        reference_open = 1'b1;
        reference_written = 0;
        reference_poisoned = 1'b0;
      end
      address = reference_entry.buffer + reference_written;
      expected_memory[address] = b.expect_data[8*i +: 8];
      expected_poison[address] = b.poison[i / 8];
      b.has_last = 1'b1;
      b.last_address = address;
      reference_poisoned |= b.poison[i / 8];
      reference_written++;
      if (reference_written == reference_entry.length) begin
        reference_complete(reference_poisoned ? STATUS_DATA_ERROR : STATUS_OK, b.eof && i == count - 1);
      end
    end
    if (b.eof) begin
      if (reference_open) reference_complete(reference_poisoned ? STATUS_DATA_ERROR : STATUS_OK, 1'b1);
      reference_state = 0;
    end
  endfunction

  function automatic void reference_restart();
    reference_state = 0;
    reference_open = 1'b0;
    expected_takes.delete();
    expected_completions.delete();
    expected_drops.delete();
    expected_frame_errors = 0;
    seen_drops = 0;
    seen_frame_errors = 0;
    for (int q = 0; q < QUEUES; q++) reference_cursor[q] = schedule_cursor[q];
  endfunction

  // Build one link beat, with optional check byte errors
  function automatic link_beat_t make_beat(input bit sof, input bit eof, input int count, input int queue,
                                           input bit err, input int single_percent, input int double_percent);
    link_beat_t b;
    for (int w = 0; w < 8; w++) b.expect_data[32*w +: 32] = $urandom;
    b.data = b.expect_data;
    b.ecc = secded_encode_beat(b.expect_data, 4'b0);
    b.poison = 4'b0;
    for (int k = 0; k < 4; k++) begin
      if ($urandom_range(0, 99) < double_percent) begin
        int first;
        int second;
        first = $urandom_range(0, 63);
        second = (first + $urandom_range(1, 63)) % 64;
        b.data[64*k + first] = !b.data[64*k + first];
        b.data[64*k + second] = !b.data[64*k + second];
        b.poison[k] = 1'b1;
      end else if ($urandom_range(0, 99) < single_percent) begin
        int position;
        position = $urandom_range(0, 71);
        if (position < 64) b.data[64*k + position] = !b.data[64*k + position];
        else b.ecc[8*k + position - 64] = !b.ecc[8*k + position - 64];
      end
    end
    // Poisoned words reach memory as received
    for (int k = 0; k < 4; k++) begin
      if (b.poison[k]) b.expect_data[64*k +: 64] = b.data[64*k +: 64];
    end
    b.sof = sof;
    b.eof = eof;
    b.bytes = eof ? 5'(count % 32) : 5'd0;
    b.queue = 6'(queue);
    b.err = err;
    b.frame_first = sof;
    if (eof && err) begin
      b.ecc = ~b.ecc;
      b.poison = 4'b0;
    end
    return b;
  endfunction

  task automatic send_beat(input link_beat_t b);
    if (strict) reference_beat(b);
    tx_queue.push_back(b);
  endtask

  // Queue a frame of the given length; abort adds an abort beat, cut leaves out the end of frame
  task automatic send_frame(input int queue, input int bytes, input bit abort, input bit cut,
                            input int single_percent, input int double_percent);
    int beats;
    beats = (bytes + 31) / 32;
    for (int i = 0; i < beats; i++) begin
      bit last;
      last = (i == beats - 1) && !abort && !cut;
      send_beat(make_beat(i == 0, last, last ? bytes - 32 * i : 32, queue, 1'b0, single_percent, double_percent));
    end
    if (abort) send_beat(make_beat(beats == 0, 1'b1, 0, queue, 1'b1, 0, 0));
  endtask

  // Queue a frame whose first beat goes ahead of the rest by a pause
  task automatic send_frame_paused(input int queue, input int bytes, input int pause_cycles);
    int beats;
    beats = (bytes + 31) / 32;
    for (int i = 0; i < beats; i++) begin
      bit last;
      last = (i == beats - 1);
      send_beat(make_beat(i == 0, last, last ? bytes - 32 * i : 32, queue, 1'b0, 0, 0));
      if (i == 0) begin
        while (tx_queue.size() != 0) core_cycles(1);
        core_cycles(pause_cycles);
      end
    end
  endtask

  task automatic send_stray(input int queue);
    send_beat(make_beat(1'b0, 1'($urandom), 32, queue, 1'b0, 0, 0));
  endtask

  // Drive the link layer
  always @(posedge link_clk) begin
    bit send;
    if (!link_domain_rst_n) begin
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
      if (!link_hold && tx_queue.size() != 0 && link_credits == 0) link_starved++;
      send = !link_hold && tx_queue.size() != 0 && link_credits > 0 && $urandom_range(0, 99) >= link_gap_percent;
      lnk_rx_valid <= send;
      if (send) begin
        link_beat_t b;
        b = tx_queue.pop_front();
        b.sent_time = $realtime;
        link_credits = link_credits - 1;
        link_sent++;
        lnk_rx_data <= b.data;
        lnk_rx_ecc <= b.ecc;
        lnk_rx_sof <= b.sof;
        lnk_rx_eof <= b.eof;
        lnk_rx_bytes <= b.bytes;
        lnk_rx_queue <= b.queue;
        lnk_rx_err <= b.err;
        if (strict) sent_log.push_back(b);
      end
    end
  end

  // Answer takes as the scheduler would
  int     take_countdown = 0;
  bit     take_pending = 0;
  int     take_pending_queue = 0;

  always @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      take_pending = 0;
      take_ready <= 1'b0;
      take_done <= 1'b0;
      take_none <= 1'b0;
      take_entry <= '0;
    end else begin
      take_done <= 1'b0;
      take_none <= 1'b0;
      if (take_valid && take_ready) begin
        take_pending = 1;
        take_pending_queue = take_queue;
        take_countdown = take_delay;
        if (strict) begin
          if (expected_takes.size() == 0) fail($sformatf("unexpected take for queue %0d", take_queue));
          else if (expected_takes.pop_front() != take_queue) fail($sformatf("take for queue %0d out of order", take_queue));
        end
      end else if (take_pending) begin
        take_countdown--;
        if (take_countdown <= 0) begin
          int q;
          q = take_pending_queue;
          take_pending = 0;
          if (queue_enabled[q] && schedule_cursor[q] < queue_entries[q].size()) begin
            entry_t e;
            e = queue_entries[q][schedule_cursor[q]];
            schedule_cursor[q]++;
            e.strict = strict;
            take_done <= 1'b1;
            take_entry <= {e.desc[59:0], e.buffer[63:0], 12'(e.length - 1), e.interrupt_flag, 16'(e.index)};
            given_writes.push_back(e);
            given_records.push_back(e);
            taken++;
          end else begin
            take_none <= 1'b1;
          end
        end
      end
      take_ready <= !take_pending && $urandom_range(0, 99) < take_ready_percent;
    end
  end

  // Accept write beats and check them against the entry they belong to
  always @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      inw_ready <= 1'b0;
    end else begin
      if (inw_valid && inw_ready) begin
        entry_t e;
        if (given_writes.size() == 0) begin
          fail("write beat without an entry");
        end else begin
          e = given_writes[0];
          if (inw_strb == 32'b0 && !inw_done) fail("empty write beat");
          if (inw_silent && (!inw_done || inw_strb != 32'b0)) fail("silent beat that is not an empty closing beat");
          for (int lane = 0; lane < 32; lane++) begin
            longint address;
            address = {inw_addr, 5'b0} + lane;
            if (inw_strb[lane]) begin
              if (address < e.buffer || address >= e.buffer + e.length) begin
                fail($sformatf("byte written at %h outside entry %0d", address, e.index));
              end
              entry_written++;
              if (int'(address - e.buffer) + 1 > entry_extent) entry_extent = int'(address - e.buffer) + 1;
              if (e.strict) begin
                if (!expected_memory.exists(address)) fail($sformatf("unexpected byte at %h", address));
                else if (expected_memory[address] != inw_data[8*lane +: 8]) fail($sformatf("byte at %h is %h, expected %h", address, inw_data[8*lane +: 8], expected_memory[address]));
                if (write_time.exists(address)) fail($sformatf("byte at %h written twice", address));
                write_time[address] = $realtime;
              end
            end
          end
          // Check bytes: poisoned words must decode as uncorrectable, others as clean
          for (int k = 0; k < 4; k++) begin
            logic [65:0] result;
            bit poisoned;
            poisoned = 1'b0;
            result = secded_decode(inw_data[64*k +: 64], inw_ecc[8*k +: 8]);
            for (int lane = 8 * k; lane < 8 * k + 8; lane++) begin
              longint address;
              address = {inw_addr, 5'b0} + lane;
              if (inw_strb[lane] && e.strict && expected_poison.exists(address)) poisoned |= expected_poison[address];
            end
            if (result[64]) fail("write beat word decodes with a single error");
            if (e.strict && result[65] != poisoned) fail($sformatf("word %0d poison %0b, expected %0b", k, result[65], poisoned));
          end
          // Count beats that are neither full nor at either end of their entry
          if (!entry_beat_first && !inw_done && inw_strb != 32'hffff_ffff) partial_beats++;
          entry_beat_first = inw_done;
          write_beats++;
          if (inw_done) begin
            void'(given_writes.pop_front());
            empty_closes.push_back(inw_silent ? 2 : (inw_strb == 32'b0) ? 1 : 0);
            written_counts.push_back(entry_written);
            written_extents.push_back(entry_extent);
            entry_written = 0;
            entry_extent = 0;
          end
        end
      end
      inw_ready <= $urandom_range(0, 99) < inw_ready_percent;
    end
  end

  // Check completion records
  always @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      icp_ready <= 1'b0;
    end else begin
      if (icp_valid && icp_ready) begin
        if (given_records.size() == 0) begin
          fail("completion without an entry");
        end else begin
          entry_t e;
          e = given_records.pop_front();
          completed++;
          if (given_records.size() < given_writes.size()) fail("completion before its last beat");
          if (icp_queue != 6'(e.queue) || icp_index != 16'(e.index) || icp_desc_addr != e.desc[59:0] ||
              icp_int != e.interrupt_flag) begin
            fail($sformatf("completion for queue %0d index %0d, expected queue %0d index %0d", icp_queue, icp_index,
                           e.queue, e.index));
          end
          if (int'(icp_bytes) > e.length) fail("completion bytes exceed the entry");
          // Every entry holds a gapless prefix of its bytes, as many as it reports
          // A last beat without bytes closes only an entry cut by a reset or an abort. It reaches the fabric
          // only for an entry that a reset cut before its first byte, and is silent otherwise.
          if (empty_closes.size() != 0) begin
            int close;
            close = empty_closes.pop_front();
            if (close == 1) begin
              empty_close_count++;
              if (icp_status != STATUS_RESET || icp_bytes != 13'd0) begin
                fail($sformatf("entry %0d closed by an empty beat with status %0d and %0d bytes", e.index, icp_status,
                               icp_bytes));
              end
            end else if (close == 2) begin
              silent_close_count++;
              if (icp_status != STATUS_FRAME_ERROR && !(icp_status == STATUS_RESET && icp_bytes != 13'd0)) begin
                fail($sformatf("entry %0d closed by a silent beat with status %0d and %0d bytes", e.index, icp_status,
                               icp_bytes));
              end
            end
          end
          if (written_counts.size() != 0) begin
            int count;
            int extent;
            count = written_counts.pop_front();
            extent = written_extents.pop_front();
            if (count != int'(icp_bytes) || extent != count) begin
              fail($sformatf("entry %0d reports %0d bytes, %0d written up to offset %0d", e.index, icp_bytes, count, extent));
            end
          end
          if (icp_status == STATUS_RESET) reset_completions++;
          if (icp_status == STATUS_RESET && icp_bytes != 0) reset_partial++;
          last_status = icp_status;
          last_bytes = icp_bytes;
          if (e.strict) begin
            if (expected_completions.size() == 0) begin
              fail("completion not in the reference");
            end else begin
              completion_t c;
              c = expected_completions.pop_front();
              if (c.index != e.index || int'(icp_bytes) != c.bytes || int'(icp_status) != c.status || icp_eof != c.eof) begin
                fail($sformatf("entry %0d completed with %0d bytes, status %0d, eof %0b; expected %0d, %0d, %0b",
                               e.index, icp_bytes, icp_status, icp_eof, c.bytes, c.status, c.eof));
              end
            end
          end
        end
      end
      icp_ready <= $urandom_range(0, 99) < icp_ready_percent;
    end
  end

  // Count error pulses
  always @(posedge core_clk) begin
    if (core_domain_rst_n && strict) begin
      if (rx_dropped) begin
        seen_drops++;
        if (expected_drops.size() == 0) fail("unexpected drop");
        else if (expected_drops.pop_front() != int'(drop_queue)) fail("drop reported for the wrong queue");
      end
      if (rx_frame_error) seen_frame_errors++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Wait until the link has sent everything and the drain has completed every entry
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((tx_queue.size() != 0 || given_records.size() != 0 || rd_commit_ptr != dut.read_ptr ||
            dut.slot_count != 0 || dut.placed_valid || inw_valid || icp_valid || take_valid || take_pending ||
            lnk_rx_valid || wr_en != 4'b0 || wr_commit) && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(30);
    if (waited >= limit) fail($sformatf("traffic did not drain (%0d beats queued, %0d entries open)", tx_queue.size(),
                                        given_records.size()));
  endtask

  // Compare what the reference expected with what was seen
  task automatic check_reference(input string label);
    int missing;
    missing = 0;
    foreach (expected_memory[address]) begin
      if (!write_time.exists(address)) missing++;
    end
    if (missing != 0) fail($sformatf("%s: %0d expected bytes never written", label, missing));
    if (expected_completions.size() != 0) fail($sformatf("%s: %0d completions missing", label, expected_completions.size()));
    if (expected_takes.size() != 0) fail($sformatf("%s: %0d takes missing", label, expected_takes.size()));
    if (expected_drops.size() != 0) fail($sformatf("%s: %0d drops missing", label, expected_drops.size()));
    if (seen_frame_errors != expected_frame_errors) begin
      fail($sformatf("%s: %0d frame errors, expected %0d", label, seen_frame_errors, expected_frame_errors));
    end
    $display("  %s: %0d bytes, %0d takes, %0d completions (%0d closed by an empty beat, %0d by a silent one), %0d drops, %0d frame errors checked",
             label, expected_memory.size(), taken, completed, empty_close_count, silent_close_count, seen_drops,
             seen_frame_errors);
  endtask

  // Measure transit from the link pins to the write channel
  task automatic report_transit(input string label, output real first_worst, output real other_worst);
    real total;
    int  count;
    first_worst = 0.0;
    other_worst = 0.0;
    total = 0.0;
    count = 0;
    foreach (sent_log[i]) begin
      real transit;
      if (!sent_log[i].has_last || !write_time.exists(sent_log[i].last_address)) continue;
      transit = write_time[sent_log[i].last_address] - sent_log[i].sent_time;
      if (sent_log[i].frame_first) begin
        first_worst = (transit > first_worst) ? transit : first_worst;
      end else begin
        other_worst = (transit > other_worst) ? transit : other_worst;
        total += transit;
        count++;
      end
    end
    $display("  %s: transit worst %0.2f ns on first beats, worst %0.2f ns and mean %0.2f ns on other beats", label,
             first_worst, other_worst, (count != 0) ? total / count : 0.0);
  endtask

  function automatic void clear_memory();
    empty_close_count = 0;
    silent_close_count = 0;
    expected_memory.delete();
    expected_poison.delete();
    write_time.delete();
    sent_log.delete();
    taken = 0;
    completed = 0;
  endfunction

  // Reset one domain or both while traffic runs
  task automatic pulse_reset(input bit core, input bit link, input int cycles);
    strict = 0;
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    if (link) tx_queue.delete();
    if (core) begin
      given_writes.delete();
      given_records.delete();
      written_counts.delete();
      written_extents.delete();
      empty_closes.delete();
      entry_written = 0;
      entry_extent = 0;
      entry_beat_first = 1'b1;
    end
    core_cycles(cycles);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  // Random traffic over eight queues
  // Entries are posted beforehand, because the reference decides each take when the frame is queued
  task automatic random_traffic(input int frames, input int frame_high, input int errors_percent);
    for (int f = 0; f < frames; f++) begin
      int queue;
      int choice;
      queue = $urandom_range(0, 7);
      choice = (f == 0 || f == frames - 1) ? 99 : $urandom_range(0, 99);
      if (choice < 4) begin
        send_frame(queue, 32 * $urandom_range(0, 4), 1'b1, 1'b0, errors_percent, errors_percent / 2);
      end else if (choice < 7) begin
        send_frame(queue, 32 * $urandom_range(1, 4), 1'b0, 1'b1, errors_percent, errors_percent / 2);
      end else if (choice < 9) begin
        send_stray(queue);
      end else begin
        send_frame(queue, $urandom_range(1, frame_high), 1'b0, 1'b0, errors_percent, errors_percent / 2);
      end
    end
  endtask

  real first_worst;
  real other_worst;
  int  mark_cycles;
  int  mark_writes;
  int  mark_partial;
  real mark_time;

  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    void'($value$plusargs("take_delay=%d", take_delay));
    $display("scheduler model answers a take %0d cycles after accepting it", take_delay);
    clear_entries();
    #20;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait (core_ready_sync[1] === 1'b1);
    core_cycles(10);

    // Basic frames, one entry each
    $display("test: basic frames");
    for (int q = 0; q < 4; q++) post_entries(q, 4, 4096, 4096, 0);
    for (int f = 0; f < 8; f++) send_frame(f % 4, 32 * (f + 1) - f, 1'b0, 1'b0, 0, 0);
    drain(5000);
    check_reference("basic");

    // Random frames, entries, errors and back pressure
    $display("test: random traffic");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 7; q++) post_entries(q, 120, 1, 700, -1);
    post_entries(7, 12, 1, 700, -1);
    queue_enabled[6] = 1'b0;
    link_gap_percent = 20;
    take_ready_percent = 60;
    inw_ready_percent = 70;
    icp_ready_percent = 60;
    reference_restart();
    random_traffic(400, 900, 6);
    drain(200000);
    check_reference("random");

    // Tiny entries, so that one row needs many takes
    $display("test: tiny entries");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 400, 1, 6, -1);
    reference_restart();
    random_traffic(60, 100, 4);
    drain(200000);
    check_reference("tiny entries");

    // Transit with a free write channel, first with the take answered before the rest of the frame
    $display("test: transit");
    clear_memory();
    clear_entries();
    link_gap_percent = 0;
    take_ready_percent = 100;
    inw_ready_percent = 100;
    icp_ready_percent = 100;
    for (int q = 0; q < 8; q++) post_entries(q, 10, 4096, 4096, -1);
    reference_restart();
    for (int f = 0; f < 40; f++) begin
      send_frame_paused(f % 8, $urandom_range(200, 600), 30);
      drain(5000);
    end
    check_reference("transit");
    report_transit("frames paused after the first beat", first_worst, other_worst);
    if (other_worst > 16.0) fail("transit above 16 ns");

    // Back to back, the first beats of a frame also wait for the take answer
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 10, 4096, 4096, -1);
    reference_restart();
    for (int f = 0; f < 40; f++) begin
      send_frame(f % 8, $urandom_range(200, 600), 1'b0, 1'b0, 0, 0);
      drain(5000);
    end
    check_reference("transit back to back");
    report_transit("frames back to back", first_worst, other_worst);

    // Sustained rate into large entries
    $display("test: sustained rate");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 8, 4096, 4096, -1);
    reference_restart();
    link_starved = 0;
    mark_time = $realtime;
    mark_cycles = link_sent;
    mark_writes = write_beats;
    mark_partial = partial_beats;
    for (int f = 0; f < 32; f++) send_frame(f % 8, 2048, 1'b0, 1'b0, 0, 0);
    drain(100000);
    check_reference("sustained, 4 KB entries, 2 KB frames");
    $display("  %0d beats, link starved of credits in %0d cycles", link_sent - mark_cycles, link_starved);
    $display("  %0d write beats, %0d of them partial beats inside an entry", write_beats - mark_writes,
             partial_beats - mark_partial);
    if (link_starved != 0) fail("link ran out of credits with large entries");
    if (partial_beats - mark_partial > 4) fail("rows at the link rate were split into partial beats");

    // Rate with entries of 256 bytes, limited by the take round trip
    $display("test: rate with 256-byte entries");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 256, 256, -1);
    reference_restart();
    link_starved = 0;
    mark_time = $realtime;
    mark_cycles = link_sent;
    for (int f = 0; f < 40; f++) send_frame(f % 8, 2048, 1'b0, 1'b0, 0, 0);
    drain(100000);
    check_reference("256-byte entries, 2 KB frames");
    $display("  %0d beats, link starved of credits in %0d of %0d cycles", link_sent - mark_cycles, link_starved,
             int'(($realtime - mark_time) / LINK_PERIOD));

    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 256, 256, -1);
    reference_restart();
    link_starved = 0;
    mark_time = $realtime;
    mark_cycles = link_sent;
    for (int f = 0; f < 300; f++) send_frame(f % 8, 256, 1'b0, 1'b0, 0, 0);
    drain(100000);
    check_reference("256-byte entries, 256-byte frames");
    $display("  %0d beats, link starved of credits in %0d of %0d cycles", link_sent - mark_cycles, link_starved,
             int'(($realtime - mark_time) / LINK_PERIOD));

    // Late rows: the held part of a beat leaves on its own
    $display("test: link pause in mid-frame");
    clear_memory();
    clear_entries();
    post_entries(0, 4, 4096, 4096, 5);
    reference_restart();
    send_beat(make_beat(1'b1, 1'b0, 32, 0, 1'b0, 0, 0));
    core_cycles(40);
    send_beat(make_beat(1'b0, 1'b0, 32, 0, 1'b0, 0, 0));
    core_cycles(60);
    send_beat(make_beat(1'b0, 1'b1, 17, 0, 1'b0, 0, 0));
    drain(5000);
    check_reference("pause");
    report_transit("pause", first_worst, other_worst);
    if (other_worst > 20.0) fail("bytes held while the link paused");

    // Link reset while a take is open, accepted or not
    $display("test: link reset with a take open");
    for (int accepted = 0; accepted < 2; accepted++) begin
      string state_word;
      state_word = accepted ? "accepted" : "pending";
      clear_memory();
      clear_entries();
      post_entries(3, 4, 1000, 1000, -1);
      reference_restart();
      strict = 0;
      take_delay = 80;
      take_ready_percent = accepted ? 100 : 0;
      reset_completions = 0;
      send_frame(3, 100, 1'b0, 1'b0, 0, 0);
      core_cycles(40);
      if (!(take_valid || take_pending)) fail("no take open before the reset");
      pulse_reset(1'b0, 1'b1, 20);
      core_cycles(10);
      take_ready_percent = 100;
      drain(5000);
      take_delay = 2;
      if (taken != 1 || completed != 1 || reset_completions != 1 || last_bytes != 0) begin
        fail($sformatf("take open at the reset: %0d taken, %0d completed, %0d with RESET, %0d bytes", taken, completed,
                       reset_completions, last_bytes));
      end else begin
        $display("  take %s before the reset: its entry completed with RESET and 0 bytes", state_word);
      end
      strict = 1;
    end

    // Link reset in mid-traffic, then a beat in the first cycle after it
    $display("test: link reset in mid-traffic");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 64, 700, -1);
    link_gap_percent = 10;
    inw_ready_percent = 70;
    icp_ready_percent = 60;
    reference_restart();
    strict = 0;
    reset_completions = 0;
    reset_partial = 0;
    random_traffic(120, 900, 0);
    core_cycles(300);
    while (!dut.active) core_cycles(1);
    pulse_reset(1'b0, 1'b1, 20);
    drain(100000);
    if (taken != completed) fail($sformatf("link reset: %0d entries taken, %0d completed", taken, completed));
    if (reset_partial == 0) fail("link reset: no entry completed with RESET in mid-fill");
    $display("  link reset: %0d entries taken and completed, %0d with RESET, %0d of them partly filled", completed,
             reset_completions, reset_partial);
    strict = 1;
    clear_memory();
    reference_restart();
    random_traffic(40, 900, 0);
    drain(100000);
    check_reference("after link reset");

    // Core reset in mid-traffic
    $display("test: core reset in mid-traffic");
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 64, 700, -1);
    reference_restart();
    strict = 0;
    random_traffic(120, 900, 0);
    core_cycles(300);
    pulse_reset(1'b1, 1'b0, 20);
    wait (core_ready_sync[1] === 1'b1);
    drain(100000);
    $display("  core reset: %0d entries completed", completed);
    strict = 1;
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 64, 700, -1);
    reference_restart();
    random_traffic(40, 900, 0);
    drain(100000);
    check_reference("after core reset");

    // Both resets together
    $display("test: both resets");
    strict = 0;
    random_traffic(60, 900, 0);
    core_cycles(200);
    pulse_reset(1'b1, 1'b1, 30);
    wait (core_ready_sync[1] === 1'b1);
    drain(100000);
    strict = 1;
    clear_memory();
    clear_entries();
    for (int q = 0; q < 8; q++) post_entries(q, 40, 64, 700, -1);
    reference_restart();
    random_traffic(40, 900, 0);
    drain(100000);
    check_reference("after both resets");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
