// Staging and record queue testbench

`timescale 1ps / 1ps

module qde_staging_tb;

  logic done_macro;
  logic done_flops;
  int   errors_macro;
  int   errors_flops;

  // Run both ring sizes side by side
  qde_staging_run #(.ROWS(128), .NAME("128 rows")) u_macro_ring (
    .done   (done_macro),
    .errors (errors_macro)
  );

  qde_staging_run #(.ROWS(144), .NAME("144 rows")) u_flop_ring (
    .done   (done_flops),
    .errors (errors_flops)
  );

  initial begin
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
        $display("seed %0d", seed);
      end
    end
    wait (done_macro && done_flops);
    if (errors_macro == 0 && errors_flops == 0) begin
      $display("PASS qde_staging_tb");
    end else begin
      $display("FAIL qde_staging_tb: %0d errors", errors_macro + errors_flops);
    end
    $finish;
  end

endmodule

module qde_staging_run #(
  parameter int    ROWS = 128,
  parameter string NAME = ""
) (
  output logic done,
  output int   errors
);

  localparam int META_WIDTH = 14;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int PTR_BITS = $clog2(2 * ROWS);
  localparam int SPAN = 2 * ROWS;
  localparam logic [PTR_BITS-1:0] POINTER_START = PTR_BITS'((1 << (PTR_BITS - 1)) - ROWS);
  localparam logic [PTR_BITS-1:0] POINTER_LAST = PTR_BITS'((1 << (PTR_BITS - 1)) + ROWS - 1);

  // Clocks with periods changed between runs
  int   write_half = 500;
  int   read_half = 640;
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always #(write_half) wclk = !wclk;
  always #(read_half) rclk = !rclk;

  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;

  // Staging ports
  logic [3:0]            wr_en = '0;
  logic [3:0][ROW_BITS-1:0] wr_row = '0;
  logic [3:0][63:0]      wr_data = '0;
  logic [3:0][63:0]      wr_mask = '0;
  logic [3:0]            wr_poison = '0;
  logic                  wr_meta_en = 1'b0;
  logic [ROW_BITS-1:0]   wr_meta_row = '0;
  logic [META_WIDTH-1:0] wr_meta = '0;
  logic                  wr_commit = 1'b0;
  logic [PTR_BITS-1:0]   wr_read_ptr;
  logic                  rd_en = 1'b0;
  logic [ROW_BITS-1:0]   rd_row = '0;
  logic [255:0]          rd_data;
  logic [3:0]            rd_poison;
  logic [META_WIDTH-1:0] rd_meta;
  logic                  rd_release = 1'b0;
  logic [PTR_BITS-1:0]   rd_commit_gray;
  logic [PTR_BITS-1:0]   rd_commit_ptr;

  qde_staging #(.META_WIDTH(META_WIDTH), .ROWS(ROWS)) u_stage (
    .wclk           (wclk),
    .wrst_n         (wrst_n),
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
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .rd_meta_en     (rd_en),
    .rd_meta_row    (rd_row),
    .rd_meta        (rd_meta),
    .rd_release     (rd_release),
    .rd_commit_gray (rd_commit_gray)
  );

  // Decode the synchronized commit pointer, counted from 0
  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  assign rd_commit_ptr = gray_to_binary(rd_commit_gray) - POINTER_START;

  // Distance between two pointer counts around both laps
  function automatic longint distance(input logic [PTR_BITS-1:0] later, input logic [PTR_BITS-1:0] earlier);
    return (longint'(later) - longint'(earlier) + SPAN) % SPAN;
  endfunction

  // Record queues, one each way
  logic        forward_in_valid = 1'b0;
  logic        forward_in_ready;
  logic [19:0] forward_in_data = '0;
  logic        forward_out_valid;
  logic        forward_out_ready = 1'b0;
  logic [19:0] forward_out_data;
  logic        back_in_valid = 1'b0;
  logic        back_in_ready;
  logic [1:0]  back_in_data = '0;
  logic        back_out_valid;
  logic        back_out_ready = 1'b0;
  logic [1:0]  back_out_data;

  qde_async_fifo #(.WIDTH(20), .DEPTH(32)) u_forward (
    .in_clk    (wclk),
    .in_rst_n  (wrst_n),
    .in_valid  (forward_in_valid),
    .in_ready  (forward_in_ready),
    .in_data   (forward_in_data),
    .out_clk   (rclk),
    .out_rst_n (rrst_n),
    .out_valid (forward_out_valid),
    .out_ready (forward_out_ready),
    .out_data  (forward_out_data)
  );

  qde_async_fifo #(.WIDTH(2), .DEPTH(16)) u_back (
    .in_clk    (rclk),
    .in_rst_n  (rrst_n),
    .in_valid  (back_in_valid),
    .in_ready  (back_in_ready),
    .in_data   (back_in_data),
    .out_clk   (wclk),
    .out_rst_n (wrst_n),
    .out_valid (back_out_valid),
    .out_ready (back_out_ready),
    .out_data  (back_out_data)
  );

  // Expected row contents, by absolute row
  logic [255:0]          row_data [longint];
  logic [3:0]            row_poison [longint];
  logic [META_WIDTH-1:0] row_meta [longint];

  int     epoch = 0;
  bit     running = 1'b0;
  int     write_percent = 70;
  int     read_percent = 70;
  int     push_percent = 60;
  int     pop_percent = 60;
  longint rows_written = 0;
  longint rows_read = 0;
  longint full_seen = 0;
  longint records_forward = 0;
  longint records_back = 0;
  longint flop_rows_read = 0;
  longint flop_poison_read = 0;
  longint commit_wraps = 0;
  longint read_wraps = 0;

  initial begin
    errors = 0;
    done = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t in %s: %s", $time, NAME, message);
    end
  endfunction

  // Writer: fill rows word by word, some in two masked halves, then commit
  longint write_base = 0;
  longint commit_count = 0;
  longint released_seen = 0;
  logic [PTR_BITS-1:0] read_ptr_last = '0;

  initial begin
    forever begin
      @(posedge wclk);
      wr_en <= '0;
      wr_meta_en <= 1'b0;
      wr_commit <= 1'b0;
      if (!wrst_n || !running) begin
        read_ptr_last = '0;
        continue;
      end

      // Follow the read pointer, which must never run ahead of the reads
      if (int'(wr_read_ptr) >= SPAN) begin
        fail($sformatf("read pointer count %0d is outside the ring", wr_read_ptr));
      end
      released_seen += distance(wr_read_ptr, read_ptr_last);
      read_ptr_last = wr_read_ptr;
      if (released_seen - write_base > read_count) begin
        fail("writer sees more rows released than were read");
      end

      if (commit_count - (released_seen - write_base) < ROWS && int'($urandom_range(99)) < write_percent) begin
        longint row;
        logic [255:0] data;
        logic [3:0] poison;
        logic [META_WIDTH-1:0] meta;
        int order [4];
        int current_epoch;
        current_epoch = epoch;
        row = write_base + commit_count;
        for (int word = 0; word < 4; word++) begin
          data[64*word +: 64] = {$urandom, $urandom};
          order[word] = word;
        end
        order.shuffle();
        poison = 4'($urandom);
        meta = META_WIDTH'($urandom);
        row_data[row] = data;
        row_poison[row] = poison;
        row_meta[row] = meta;

        // Write the words in random order, several per cycle
        for (int index = 0; index < 4; index++) begin
          int word;
          word = order[index];
          if ($urandom_range(3) == 0) begin
            logic [63:0] split;
            split = {$urandom, $urandom};
            wr_en[word] <= 1'b1;
            wr_row[word] <= ROW_BITS'(commit_count % ROWS);
            wr_data[word] <= (data[64*word +: 64] & ~split) | ({$urandom, $urandom} & split);
            wr_mask[word] <= ~split;
            wr_poison[word] <= 1'b0;
            @(posedge wclk);
            wr_en <= '0;
            if (epoch != current_epoch) begin
              break;
            end
            wr_en[word] <= 1'b1;
            wr_data[word] <= (data[64*word +: 64] & split) | ({$urandom, $urandom} & ~split);
            wr_mask[word] <= split;
            wr_poison[word] <= poison[word];
          end else begin
            wr_en[word] <= 1'b1;
            wr_row[word] <= ROW_BITS'(commit_count % ROWS);
            wr_data[word] <= data[64*word +: 64];
            wr_mask[word] <= '1;
            wr_poison[word] <= poison[word];
          end
          if ($urandom_range(1) == 0 || index == 3) begin
            @(posedge wclk);
            wr_en <= '0;
            if (epoch != current_epoch) begin
              break;
            end
          end
        end
        if (epoch != current_epoch) begin
          continue;
        end
        wr_meta_en <= 1'b1;
        wr_meta_row <= ROW_BITS'(commit_count % ROWS);
        wr_meta <= meta;
        @(posedge wclk);
        wr_meta_en <= 1'b0;
        if (epoch != current_epoch) begin
          continue;
        end
        wr_commit <= 1'b1;
        commit_count++;
        rows_written++;
      end
    end
  end

  // Reader: read committed rows, sometimes a row that is not committed yet, then release
  longint read_count = 0;

  initial begin
    forever begin
      int current_epoch;
      @(posedge rclk);
      rd_en <= 1'b0;
      rd_release <= 1'b0;
      if (!rrst_n || !running) begin
        continue;
      end
      current_epoch = epoch;
      if (distance(rd_commit_ptr, PTR_BITS'(read_count % SPAN)) > commit_count - read_count) begin
        fail("reader sees more rows committed than were written");
      end
      if (rd_commit_ptr != PTR_BITS'(read_count % SPAN) && int'($urandom_range(99)) < read_percent) begin
        longint row;
        row = write_base + read_count;
        rd_en <= 1'b1;
        rd_row <= ROW_BITS'(read_count % ROWS);
        @(posedge rclk);
        rd_en <= 1'b0;
        @(posedge rclk);
        if (epoch != current_epoch) begin
          continue;
        end
        if (rd_data != row_data[row] || rd_poison != row_poison[row] || rd_meta != row_meta[row]) begin
          fail($sformatf("row %0d read back wrong", row));
        end
        if (read_count % ROWS >= 128) begin
          flop_rows_read++;
          if (row_poison[row] != 4'd0) begin
            flop_poison_read++;
          end
        end
        repeat ($urandom_range(2)) @(posedge rclk);
        if (epoch != current_epoch) begin
          continue;
        end
        rd_release <= 1'b1;
        read_count++;
        rows_read++;
      end else if ($urandom_range(3) == 0) begin
        rd_en <= 1'b1;
        rd_row <= ROW_BITS'((read_count + $urandom_range(3)) % ROWS);
      end
    end
  end

  // Check that each Gray pointer steps one bit at most, and count its wraps
  logic [PTR_BITS-1:0] commit_gray_last;
  logic [PTR_BITS-1:0] read_gray_last;

  function automatic int bits_changed(input logic [PTR_BITS-1:0] previous, input logic [PTR_BITS-1:0] following);
    return $countones(previous ^ following);
  endfunction

  always @(posedge wclk) begin
    if (wrst_n) begin
      if (bits_changed(commit_gray_last, u_stage.commit_gray) > 1) begin
        fail($sformatf("commit pointer Gray code went from %0h to %0h", commit_gray_last, u_stage.commit_gray));
      end
      if (gray_to_binary(commit_gray_last) == POINTER_LAST && gray_to_binary(u_stage.commit_gray) == POINTER_START) begin
        commit_wraps++;
      end
    end
    commit_gray_last = u_stage.commit_gray;
  end

  always @(posedge rclk) begin
    if (rrst_n) begin
      if (bits_changed(read_gray_last, u_stage.read_gray) > 1) begin
        fail($sformatf("read pointer Gray code went from %0h to %0h", read_gray_last, u_stage.read_gray));
      end
      if (gray_to_binary(read_gray_last) == POINTER_LAST && gray_to_binary(u_stage.read_gray) == POINTER_START) begin
        read_wraps++;
      end
    end
    read_gray_last = u_stage.read_gray;
  end

  // Record queue traffic, checked in order
  logic [19:0] forward_expect [$];
  logic [1:0]  back_expect [$];

  always @(posedge wclk) begin
    if (!wrst_n || !running) begin
      forward_in_valid <= 1'b0;
      back_out_ready <= 1'b0;
    end else begin
      if (forward_in_valid && forward_in_ready) begin
        forward_expect.push_back(forward_in_data);
      end
      if (forward_in_valid && !forward_in_ready) begin
        full_seen++;
      end
      if (!forward_in_valid || forward_in_ready) begin
        forward_in_valid <= int'($urandom_range(99)) < push_percent;
        forward_in_data <= 20'($urandom);
      end
      if (back_out_valid && back_out_ready) begin
        if (back_expect.size() == 0) begin
          fail("record appeared on the way back");
        end else if (back_out_data != back_expect.pop_front()) begin
          fail("record changed on the way back");
        end
        records_back++;
      end
      back_out_ready <= int'($urandom_range(99)) < pop_percent;
    end
  end

  always @(posedge rclk) begin
    if (!rrst_n || !running) begin
      forward_out_ready <= 1'b0;
      back_in_valid <= 1'b0;
    end else begin
      if (forward_out_valid && forward_out_ready) begin
        if (forward_expect.size() == 0) begin
          fail("record appeared on the way forward");
        end else if (forward_out_data != forward_expect.pop_front()) begin
          fail("record changed on the way forward");
        end
        records_forward++;
      end
      forward_out_ready <= int'($urandom_range(99)) < pop_percent;
      if (back_in_valid && back_in_ready) begin
        back_expect.push_back(back_in_data);
      end
      if (!back_in_valid || back_in_ready) begin
        back_in_valid <= int'($urandom_range(99)) < push_percent;
        back_in_data <= 2'($urandom);
      end
    end
  end

  // Run with one pair of clock periods, then reset both sides in mid-traffic
  task automatic run_clocks(input int write_period, input int read_period, input int cycles);
    longint written_before;
    longint read_before;
    longint forward_before;
    longint back_before;
    write_half = write_period / 2;
    read_half = read_period / 2;
    written_before = rows_written;
    read_before = rows_read;
    forward_before = records_forward;
    back_before = records_back;
    repeat (8) @(posedge rclk);
    repeat (8) @(posedge wclk);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    running = 1'b1;
    repeat (cycles) @(posedge wclk);

    // Cut both sides, as the crossing reset does
    running = 1'b0;
    epoch++;
    @(negedge wclk);
    wrst_n = 1'b0;
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (4) @(posedge rclk);
    repeat (4) @(posedge wclk);
    write_base = write_base + commit_count + 1000;
    commit_count = 0;
    read_count = 0;
    released_seen = write_base;
    forward_expect.delete();
    back_expect.delete();
    $display("%s, clocks %0d ps and %0d ps: %0d rows written, %0d read, %0d and %0d records, queue full on %0d cycles, errors %0d",
             NAME, write_period, read_period, rows_written - written_before, rows_read - read_before,
             records_forward - forward_before, records_back - back_before, full_seen, errors);
    if (rows_read - read_before < 100 || records_forward - forward_before < 100 || records_back - back_before < 100) begin
      fail("too little traffic in a run");
    end
  endtask

  initial begin
    released_seen = 0;
    #1;
    run_clocks(1000, 1280, 20000);
    run_clocks(1000, 1373, 20000);
    run_clocks(1280, 731, 20000);
    write_percent = 100;
    read_percent = 100;
    run_clocks(1000, 1280, 20000);
    pop_percent = 10;
    run_clocks(4000, 1000, 20000);
    pop_percent = 60;
    read_percent = 20;
    run_clocks(1000, 3917, 20000);

    // Require wraps of both pointers, and poisoned rows read from the flop rows
    $display("%s: %0d commit and %0d read pointer wraps, %0d flop rows read, %0d of them poisoned",
             NAME, commit_wraps, read_wraps, flop_rows_read, flop_poison_read);
    if (commit_wraps == 0 || read_wraps == 0) begin
      fail("a pointer never wrapped");
    end
    if (ROWS > 128 && flop_poison_read == 0) begin
      fail("no poisoned flop row was read");
    end
    done = 1'b1;
  end

endmodule
