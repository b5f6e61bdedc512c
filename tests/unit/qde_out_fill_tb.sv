// Outbound fill testbench

`timescale 1ps / 1ps

module qde_out_fill_tb;
  import qde_pkg::*;

  localparam int CORE_PERIOD = 1000;
  localparam int LINK_PERIOD = 1280;

  // Clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LINK_PERIOD / 2) link_clk = !link_clk;

  // Resets
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic cross_core_rst_n = 1'b0;
  logic cross_link_rst_n = 1'b0;
  logic link_flush;
  logic core_flush;

  assign link_flush = !cross_core_rst_n;
  assign core_flush = !cross_link_rst_n;

  // Fill port
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [255:0] ret_data = '0;
  logic [31:0]  ret_ecc = '0;
  logic         ret_err = 1'b0;
  logic [4:0]   ret_tag = '0;
  logic         ret_discard = 1'b0;
  logic         ret_first = 1'b0;
  logic         ret_last = 1'b0;
  logic [OUT_POS_BITS-1:0] ret_pos = '0;
  logic [4:0]   ret_lo = '0;
  logic [4:0]   ret_hi = '0;
  logic         ret_frame_end = 1'b0;

  logic [3:0]       wr_en;
  logic [3:0][OUT_ROW_BITS-1:0] wr_row;
  logic [3:0][63:0] wr_data;
  logic [3:0][63:0] wr_mask;
  logic [3:0]       wr_poison;
  logic             wr_commit;
  logic [OUT_POINTER_BITS-1:0] wr_read_ptr;
  logic             host_corrected;
  logic             host_uncorrectable;
  logic             host_read_error;

  // Staging read side
  logic         rd_en;
  logic [OUT_ROW_BITS-1:0] rd_row;
  logic [255:0] rd_data;
  logic [3:0]   rd_poison;
  logic         rd_release;
  logic [OUT_POINTER_BITS-1:0] rd_commit_gray;
  logic [0:0]   rd_meta;

  // Record queues
  logic        record_in_valid = 1'b0;
  logic        record_in_ready;
  logic [19:0] record_in_data = '0;
  logic        entry_valid;
  logic        entry_ready;
  logic [19:0] entry_record;
  logic        accept_valid;
  logic        accept_ready;
  logic [1:0]  accept_status;
  logic        status_valid;
  logic        status_ready = 1'b0;
  logic [1:0]  status_data;

  // Link port
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic [31:0]  lnk_tx_ecc;
  logic         lnk_tx_sof;
  logic         lnk_tx_eof;
  logic [4:0]   lnk_tx_bytes;
  logic [5:0]   lnk_tx_queue;
  logic         lnk_tx_err;
  logic         lnk_tx_credit = 1'b0;

  qde_out_fill u_fill (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .link_flush         (link_flush),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_data           (ret_data),
    .ret_ecc            (ret_ecc),
    .ret_err            (ret_err),
    .ret_tag            (ret_tag),
    .ret_discard        (ret_discard),
    .ret_first          (ret_first),
    .ret_last           (ret_last),
    .ret_pos            (ret_pos),
    .ret_lo             (ret_lo),
    .ret_hi             (ret_hi),
    .ret_frame_end      (ret_frame_end),
    .wr_en              (wr_en),
    .wr_row             (wr_row),
    .wr_data            (wr_data),
    .wr_mask            (wr_mask),
    .wr_poison          (wr_poison),
    .wr_commit          (wr_commit),
    .host_corrected     (host_corrected),
    .host_uncorrectable (host_uncorrectable),
    .host_read_error    (host_read_error)
  );

  qde_staging #(.META_WIDTH(1), .ROWS(OUT_STAGE_ROWS)) u_stage (
    .wclk           (core_clk),
    .wrst_n         (cross_core_rst_n),
    .wr_en          (wr_en),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_poison      (wr_poison),
    .wr_meta_en     (1'b0),
    .wr_meta_row    ('0),
    .wr_meta        (1'b0),
    .wr_commit      (wr_commit),
    .wr_read_ptr    (wr_read_ptr),
    .rclk           (link_clk),
    .rrst_n         (cross_link_rst_n),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .rd_meta_en     (1'b0),
    .rd_meta_row    ('0),
    .rd_meta        (rd_meta),
    .rd_release     (rd_release),
    .rd_commit_gray (rd_commit_gray)
  );

  qde_async_fifo #(.WIDTH(20), .DEPTH(32)) u_records (
    .in_clk    (core_clk),
    .in_rst_n  (cross_core_rst_n),
    .in_valid  (record_in_valid),
    .in_ready  (record_in_ready),
    .in_data   (record_in_data),
    .out_clk   (link_clk),
    .out_rst_n (cross_link_rst_n),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_record)
  );

  qde_async_fifo #(.WIDTH(2), .DEPTH(16)) u_accepts (
    .in_clk    (link_clk),
    .in_rst_n  (cross_link_rst_n),
    .in_valid  (accept_valid),
    .in_ready  (accept_ready),
    .in_data   (accept_status),
    .out_clk   (core_clk),
    .out_rst_n (cross_core_rst_n),
    .out_valid (status_valid),
    .out_ready (status_ready),
    .out_data  (status_data)
  );

  qde_link_tx u_tx (
    .clk            (link_clk),
    .rst_n          (link_rst_n),
    .core_flush     (core_flush),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_record   (entry_record),
    .accept_valid   (accept_valid),
    .accept_ready   (accept_ready),
    .accept_status  (accept_status),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .rd_release     (rd_release),
    .rd_commit_gray (rd_commit_gray),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_ecc     (lnk_tx_ecc),
    .lnk_tx_sof     (lnk_tx_sof),
    .lnk_tx_eof     (lnk_tx_eof),
    .lnk_tx_bytes   (lnk_tx_bytes),
    .lnk_tx_queue   (lnk_tx_queue),
    .lnk_tx_err     (lnk_tx_err),
    .lnk_tx_credit  (lnk_tx_credit)
  );

  // Workload records
  typedef struct {
    logic [255:0] data;
    logic [31:0]  ecc;
    logic         err;
    logic         corrected;
    logic         uncorrectable;
  } host_beat_t;

  typedef struct {
    int     first_beat;
    int     beats;
    longint lane0;
    int     lo;
    int     hi;
    logic   frame_end;
    longint rows_end;
  } read_t;

  typedef struct {
    logic        has_record;
    logic [19:0] record;
    logic        has_read;
    int          read;
  } issue_t;

  typedef struct {
    int     read;
    longint ready_cycle;
    logic   discard;
    int     tag;
  } flight_t;

  typedef struct {
    longint     row;
    logic       sof;
    logic       eof;
    logic [4:0] bytes;
    logic [5:0] queue;
    logic       err;
  } link_beat_t;

  host_beat_t beat_store [$];
  read_t      read_store [$];
  issue_t     issue_queue [$];
  flight_t    pool [$];
  link_beat_t link_expect [$];
  logic [1:0] status_expect [$];
  logic [19:0] record_queue [$];

  byte unsigned packed_value [longint];
  bit           packed_poison [longint];
  longint       row_arrival [longint];

  // Test settings, changed per phase
  int  latency_min = 20;
  int  latency_max = 20;
  int  latency_alternate = 0;
  int  return_order = 0;
  int  gap_percent = 0;
  int  credit_percent = 100;
  int  status_ready_percent = 100;
  int  single_percent = 0;
  int  double_percent = 0;
  int  err_percent = 0;
  int  read_delay [$];
  bit  err_entries [$];

  // Running state
  longint core_cycle = 0;
  longint pack_next = 0;
  longint released_rows = 0;

  // Outbound staging ring
  localparam longint RING_BYTES = 32 * OUT_STAGE_ROWS;
  localparam longint RING_COUNT = 2 * OUT_STAGE_ROWS;
  longint flop_rows_committed = 0;
  longint flop_poison_committed = 0;
  longint commit_row_abs = 0;
  int     errors = 0;
  int     reset_epoch = 0;
  int     tags_busy = 0;
  logic [31:0] tag_free = '1;
  bit     ports_held = 1'b0;
  bit     returns_held = 1'b0;

  // Statistics
  longint stat_writes [4];
  longint stat_stalls = 0;
  longint stat_beats_in = 0;
  longint stat_link_beats = 0;
  longint stat_link_first = -1;
  longint stat_link_last = 0;
  longint stat_transit_max = 0;
  longint stat_transit_first_max = 0;
  longint stat_transit_sum = 0;
  longint stat_transit_count = 0;
  longint stat_discard_damaged = 0;
  longint expect_corrected = 0;
  longint expect_uncorrectable = 0;
  longint expect_read_error = 0;
  longint seen_corrected = 0;
  longint seen_uncorrectable = 0;
  longint seen_read_error = 0;
  longint link_cycle = 0;
  bit     transit_phase = 1'b0;

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic longint align_row(input longint position);
    return ((position + 31) / 32) * 32;
  endfunction

  // Poison of a packed word from the bytes it holds
  function automatic bit word_poison(input longint word);
    bit result;
    result = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (packed_poison.exists(word * 8 + i)) begin
        result = result | packed_poison[word * 8 + i];
      end
    end
    return result;
  endfunction

  function automatic bit word_known(input longint word);
    bit result;
    result = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result = result | packed_value.exists(word * 8 + i);
    end
    return result;
  endfunction

  // Build the host beats of one read
  function automatic int make_beats(input byte unsigned payload [], input longint start, input int offset,
                                    input int first_host_beat, input int count, input int lo, input int hi);
    int first;
    first = beat_store.size();
    for (int beat = 0; beat < count; beat++) begin
      host_beat_t host;
      logic [3:0] single_word;
      logic [3:0] double_word;
      int         beat_lo;
      int         beat_hi;
      beat_lo = (beat == 0) ? lo : 0;
      beat_hi = (beat == count - 1) ? hi : 31;
      for (int lane = 0; lane < 32; lane++) begin
        int index;
        index = 32 * (first_host_beat + beat) + lane - offset;
        if (index >= 0 && index < payload.size()) begin
          host.data[8*lane +: 8] = payload[index];
        end else begin
          host.data[8*lane +: 8] = 8'($urandom);
        end
      end
      for (int word = 0; word < 4; word++) begin
        host.ecc[8*word +: 8] = secded_encode(host.data[64*word +: 64]);
        single_word[word] = 1'b0;
        double_word[word] = 1'b0;
        if (int'($urandom_range(99)) < double_percent) begin
          int first_bit;
          int second_bit;
          first_bit = $urandom_range(63);
          second_bit = (first_bit + 1 + $urandom_range(62)) % 64;
          host.data[64*word + first_bit] = !host.data[64*word + first_bit];
          host.data[64*word + second_bit] = !host.data[64*word + second_bit];
          double_word[word] = 1'b1;
        end else if (int'($urandom_range(99)) < single_percent) begin
          int flip;
          flip = $urandom_range(71);
          if (flip < 64) begin
            host.data[64*word + flip] = !host.data[64*word + flip];
          end else begin
            host.ecc[8*word + flip - 64] = !host.ecc[8*word + flip - 64];
          end
          single_word[word] = 1'b1;
        end
      end
      host.err = int'($urandom_range(99)) < err_percent;

      // Expect events from every word of the beat
      host.corrected = single_word != 4'd0;
      host.uncorrectable = double_word != 4'd0;

      for (int lane = beat_lo; lane <= beat_hi; lane++) begin
        int index;
        index = 32 * (first_host_beat + beat) + lane - offset;
        if (host.err || double_word[lane / 8]) begin
          packed_poison[start + index] = 1'b1;
        end
      end
      beat_store.push_back(host);
    end
    return first;
  endfunction

  // Queue one frame of entries, with its expected beats and entry statuses
  task automatic add_frame(input int lengths [$], input int offsets [$], input int queue, input bit aborted);
    longint frame_start;
    longint position;
    longint entry_start [$];
    int     entry_length [$];
    frame_start = align_row(pack_next);
    position = frame_start;
    for (int entry = 0; entry < lengths.size(); entry++) begin
      int           length;
      int           offset;
      int           host_beats;
      int           left;
      int           host_beat;
      int           err_saved;
      bit           last_entry;
      byte unsigned payload [];
      length = lengths[entry];
      offset = offsets[entry];
      last_entry = entry == lengths.size() - 1;
      payload = new[length];
      for (int i = 0; i < length; i++) begin
        payload[i] = 8'($urandom);
        packed_value[position + i] = payload[i];
      end
      host_beats = (offset + length + 31) / 32;
      left = host_beats;
      err_saved = err_percent;
      if (entry < err_entries.size()) begin
        err_percent = err_entries[entry] ? 100 : 0;
      end
      host_beat = 0;
      while (left > 0) begin
        int     count;
        int     lo;
        int     hi;
        read_t  read;
        issue_t item;
        count = (left > 5) ? 5 : left;
        lo = (host_beat == 0) ? offset : 0;
        hi = (left == count) ? (offset + length - 1) % 32 : 31;
        read.first_beat = make_beats(payload, position, offset, host_beat, count, lo, hi);
        read.beats = count;
        read.lane0 = position + 32 * host_beat - offset;
        read.lo = lo;
        read.hi = hi;
        read.frame_end = last_entry && (left == count) && !aborted;
        read.rows_end = (read.lane0 + 32 * (count - 1) + hi + 1 + 31) / 32;
        item.has_record = host_beat == 0;
        item.record = {1'b0, last_entry && !aborted, 6'(queue), 12'(length - 1)};
        item.has_read = 1'b1;
        item.read = read_store.size();
        read_store.push_back(read);
        issue_queue.push_back(item);
        left -= count;
        host_beat += count;
      end
      err_percent = err_saved;
      entry_start.push_back(position);
      entry_length.push_back(length);
      position += length;
    end

    // Abort with a pad read over the rest of a partial row
    if (aborted) begin
      issue_t item;
      item.has_record = 1'b1;
      item.record = {1'b1, 1'b1, 6'(queue), 12'd0};
      item.has_read = 1'b0;
      item.read = 0;
      if (position % 32 != 0) begin
        read_t      read;
        host_beat_t host;
        host.data = '0;
        host.ecc = '0;
        host.err = 1'b0;
        host.corrected = 1'b0;
        host.uncorrectable = 1'b0;
        read.first_beat = beat_store.size();
        beat_store.push_back(host);
        read.beats = 1;
        read.lane0 = position - position % 32;
        read.lo = int'(position % 32);
        read.hi = 31;
        read.frame_end = 1'b1;
        read.rows_end = read.lane0 / 32 + 1;
        for (longint i = position; i < read.lane0 + 32; i++) begin
          packed_value[i] = 8'd0;
        end
        item.has_read = 1'b1;
        item.read = read_store.size();
        read_store.push_back(read);
      end
      issue_queue.push_back(item);
    end

    // Expected link beats
    begin
      longint total;
      longint rows;
      total = position - frame_start;
      if (!aborted) begin
        rows = (total + 31) / 32;
        for (longint row = 0; row < rows; row++) begin
          link_beat_t beat;
          beat.row = frame_start / 32 + row;
          beat.sof = row == 0;
          beat.eof = row == rows - 1;
          beat.bytes = beat.eof ? 5'(total % 32) : 5'd0;
          beat.queue = 6'(queue);
          beat.err = 1'b0;
          link_expect.push_back(beat);
        end
      end else begin
        // Every placed byte leaves before the abort beat, the padded last row too
        rows = (total + 31) / 32;
        for (longint row = 0; row < rows; row++) begin
          link_beat_t beat;
          beat.row = frame_start / 32 + row;
          beat.sof = row == 0;
          beat.eof = 1'b0;
          beat.bytes = 5'd0;
          beat.queue = 6'(queue);
          beat.err = 1'b0;
          link_expect.push_back(beat);
        end
        begin
          link_beat_t beat;
          beat.row = -1;
          beat.sof = rows == 0;
          beat.eof = 1'b1;
          beat.bytes = 5'd0;
          beat.queue = 6'(queue);
          beat.err = 1'b1;
          link_expect.push_back(beat);
        end
      end
    end

    // Expected entry statuses
    for (int entry = 0; entry < entry_start.size(); entry++) begin
      bit bad;
      bad = 1'b0;
      for (longint word = entry_start[entry] / 8; word <= (entry_start[entry] + entry_length[entry] - 1) / 8; word++) begin
        bad = bad | word_poison(word);
      end
      status_expect.push_back(bad ? STATUS_DATA_ERROR : STATUS_OK);
    end
    pack_next = align_row(position);
  endtask

  // Issue reads in packed order, within the free staging rows and the tags
  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (!ports_held && issue_queue.size() != 0 && cross_core_rst_n) begin
        issue_t item;
        bit     fits;
        item = issue_queue[0];
        fits = 1'b1;
        if (item.has_read) begin
          fits = tags_busy < 32 && (read_store[item.read].rows_end - released_rows) <= OUT_STAGE_ROWS;
        end
        if (fits) begin
          void'(issue_queue.pop_front());
          if (item.has_record) begin
            record_queue.push_back(item.record);
          end
          if (item.has_read) begin
            flight_t flight;
            int      tag;
            tag = 0;
            while (!tag_free[tag]) begin
              tag++;
            end
            tag_free[tag] = 1'b0;
            tags_busy++;
            flight.read = item.read;
            flight.ready_cycle = core_cycle + $urandom_range(latency_max, latency_min);
            if (latency_alternate > 0 && item.read % 2 == 0) begin
              flight.ready_cycle += latency_alternate;
            end
            if (read_delay.size() != 0) begin
              flight.ready_cycle += longint'(read_delay.pop_front());
            end
            flight.discard = 1'b0;
            flight.tag = tag;
            pool.push_back(flight);
          end
        end
      end
    end
  end

  // Follow the read pointer seen by the writer
  logic [OUT_POINTER_BITS-1:0] read_ptr_seen = '0;

  always @(posedge core_clk) begin
    if (!cross_core_rst_n) begin
      read_ptr_seen <= '0;
    end else begin
      released_rows = released_rows + (longint'(wr_read_ptr) - longint'(read_ptr_seen) + RING_COUNT) % RING_COUNT;
      read_ptr_seen <= wr_read_ptr;
    end
  end

  // Push entry records
  always @(posedge core_clk) begin
    if (!cross_core_rst_n) begin
      record_in_valid <= 1'b0;
    end else begin
      if (record_in_valid && record_in_ready) begin
        void'(record_queue.pop_front());
      end
      if (record_in_valid && record_in_ready) begin
        record_in_valid <= record_queue.size() > 0;
        if (record_queue.size() > 0) begin
          record_in_data <= record_queue[0];
        end
      end else if (!record_in_valid && record_queue.size() > 0) begin
        record_in_valid <= 1'b1;
        record_in_data <= record_queue[0];
      end
    end
  end

  // Sample the ready in the middle of each cycle
  // The driver changes the return port a tenth of a cycle after each edge, because a value set in the edge's
  // own time step can reach the fill's registers at that edge. By then the fill shows the ready of the next
  // cycle, so the driver judges each transfer by the ready sampled before the edge.
  logic ret_ready_before;

  always @(negedge core_clk) begin
    ret_ready_before = ret_ready;
  end

  // Return reads, all beats of a read together
  initial begin
    forever begin
      int pick;
      int epoch;
      pick = -1;
      for (int i = 0; i < pool.size() && !returns_held; i++) begin
        if (pool[i].ready_cycle <= core_cycle) begin
          if (pick < 0 || return_order == 2 || (return_order == 1 && $urandom_range(1) == 1)) begin
            pick = i;
          end
        end
      end
      if (pick < 0) begin
        ret_valid <= 1'b0;
        @(posedge core_clk) #0.1;
        continue;
      end
      epoch = reset_epoch;
      begin
        flight_t flight;
        read_t   read;
        flight = pool[pick];
        read = read_store[flight.read];
        for (int beat = 0; beat < read.beats; beat++) begin
          host_beat_t host;
          while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
            ret_valid <= 1'b0;
            @(posedge core_clk) #0.1;
          end
          if (epoch != reset_epoch) begin
            break;
          end
          host = beat_store[read.first_beat + beat];
          ret_valid <= 1'b1;
          ret_data <= host.data;
          ret_ecc <= host.ecc;
          ret_err <= host.err;
          ret_tag <= 5'(flight.tag);
          ret_first <= beat == 0;
          ret_last <= beat == read.beats - 1;
          ret_pos <= OUT_POS_BITS'((read.lane0 % RING_BYTES + RING_BYTES) % RING_BYTES + 32 * beat);
          ret_lo <= (beat == 0) ? 5'(read.lo) : 5'd0;
          ret_hi <= (beat == read.beats - 1) ? 5'(read.hi) : 5'd31;
          ret_frame_end <= read.frame_end;
          ret_discard <= pool[pick].discard;
          @(posedge core_clk) #0.1;
          while (!ret_ready_before && epoch == reset_epoch) begin
            stat_stalls++;
            @(posedge core_clk) #0.1;
          end
          if (epoch != reset_epoch) begin
            break;
          end
          stat_beats_in++;

          // Count the host events of every accepted beat, discarded returns too
          expect_corrected += host.corrected;
          expect_uncorrectable += host.uncorrectable;
          expect_read_error += host.err;
          if ((pool[pick].discard || link_flush) && (host.corrected || host.uncorrectable || host.err)) begin
            stat_discard_damaged++;
          end
          if (!pool[pick].discard && !link_flush) begin
            longint first_position;
            longint last_position;
            first_position = read.lane0 + 32 * beat + ((beat == 0) ? read.lo : 0);
            last_position = read.lane0 + 32 * beat + ((beat == read.beats - 1) ? read.hi : 31);
            for (longint row = first_position / 32; row <= last_position / 32; row++) begin
              row_arrival[row] = $time;
            end
          end
        end
        ret_valid <= 1'b0;
        if (epoch == reset_epoch) begin
          tag_free[flight.tag] = 1'b1;
          tags_busy--;
          pool.delete(pick);
        end
      end
    end
  end

  // Watch the spilled words
  longint stat_spill_cycles = 0;
  int     stat_spill_most = 0;

  always @(posedge core_clk) begin
    int spilled;
    spilled = $countones(u_fill.spill_valid);
    if (spilled != 0) begin
      stat_spill_cycles++;
    end
    if (spilled > stat_spill_most) begin
      stat_spill_most = spilled;
    end
  end

  // Count host error events
  always @(posedge core_clk) begin
    seen_corrected += host_corrected;
    seen_uncorrectable += host_uncorrectable;
    seen_read_error += host_read_error;
  end

  // Check every macro write and commit
  // A write may carry part of a word under a byte mask. Every byte of a row is written at most once, and
  // a row commits only when each payload byte in it has been written. The poison of a write covers the
  // bytes of its word written so far, so the last write leaves the poison of the whole word.
  logic [31:0] row_bytes [OUT_STAGE_ROWS];

  initial begin
    for (int row = 0; row < OUT_STAGE_ROWS; row++) begin
      row_bytes[row] = '0;
    end
  end

  // Read a committed word back from the staging
  function automatic logic [63:0] staged_word(input int word, input int row);
    if (row >= 128) begin
      return u_stage.g_flop_rows.flop_row[row - 128][64*word +: 64];
    end
    case (word)
      0: return u_stage.g_macro[0].u_regfile.u_macro.mem[row];
      1: return u_stage.g_macro[1].u_regfile.u_macro.mem[row];
      2: return u_stage.g_macro[2].u_regfile.u_macro.mem[row];
      default: return u_stage.g_macro[3].u_regfile.u_macro.mem[row];
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (cross_core_rst_n && core_rst_n) begin
      if (wr_commit) begin
        int ring;
        ring = int'(commit_row_abs % OUT_STAGE_ROWS);
        if (ring >= 128) begin
          flop_rows_committed++;
        end
        for (int i = 0; i < 32; i++) begin
          if (packed_value.exists(commit_row_abs * 32 + longint'(i)) && !row_bytes[ring][i]) begin
            fail($sformatf("row %0d committed without byte %0d", commit_row_abs, i));
          end
        end
        for (int word = 0; word < 4; word++) begin
          longint packed_word;
          packed_word = commit_row_abs * 4 + longint'(word);
          if (word_known(packed_word)) begin
            logic [63:0] stored;
            stored = staged_word(word, ring);
            if (ring >= 128 && word_poison(packed_word)) begin
              flop_poison_committed++;
            end
            if (u_stage.poison[word][ring] != word_poison(packed_word)) begin
              fail($sformatf("row %0d word %0d committed with poison %0d expected %0d", commit_row_abs, word,
                             u_stage.poison[word][ring], word_poison(packed_word)));
            end
            for (int i = 0; i < 8; i++) begin
              longint position;
              position = packed_word * 8 + longint'(i);
              if (packed_value.exists(position) && !packed_poison.exists(position)
                  && stored[8*i +: 8] != packed_value[position]) begin
                fail($sformatf("row %0d byte %0d committed as %02x expected %02x", commit_row_abs, word * 8 + i,
                               stored[8*i +: 8], packed_value[position]));
              end
            end
          end
        end
        row_bytes[ring] = '0;
        commit_row_abs++;
      end
      for (int word = 0; word < 4; word++) begin
        if (wr_en[word]) begin
          longint row;
          longint base;
          bit     so_far;
          stat_writes[word]++;
          base = commit_row_abs;
          row = base + (longint'(wr_row[word]) - base % OUT_STAGE_ROWS + OUT_STAGE_ROWS) % OUT_STAGE_ROWS;
          so_far = 1'b0;
          for (int i = 0; i < 8; i++) begin
            longint position;
            position = row * 32 + longint'(word * 8 + i);
            if (wr_mask[word][8*i +: 8] != 8'h00 && wr_mask[word][8*i +: 8] != 8'hff) begin
              fail($sformatf("row %0d word %0d mask splits byte %0d", row, word, i));
            end
            if (wr_mask[word][8*i]) begin
              if (row_bytes[wr_row[word]][word * 8 + i]) begin
                fail($sformatf("row %0d byte %0d written twice", row, word * 8 + i));
              end
              row_bytes[wr_row[word]][word * 8 + i] = 1'b1;
              if (packed_value.exists(position) && !packed_poison.exists(position)
                  && wr_data[word][8*i +: 8] != packed_value[position]) begin
                fail($sformatf("row %0d byte %0d written %02x expected %02x", row, word * 8 + i,
                               wr_data[word][8*i +: 8], packed_value[position]));
              end
            end
            if (row_bytes[wr_row[word]][word * 8 + i] && packed_poison.exists(position)) begin
              so_far = 1'b1;
            end
          end
          if (wr_poison[word] != so_far) begin
            fail($sformatf("row %0d word %0d poison %0d expected %0d", row, word, wr_poison[word], so_far));
          end
        end
      end
    end
  end

  // Grant transmit credits, up to the link layer's buffer
  int credits_out = 0;

  always @(posedge link_clk) begin
    bit grant;
    link_cycle++;
    if (!link_rst_n) begin
      credits_out = 0;
    end
    if (lnk_tx_valid) begin
      credits_out--;
    end
    grant = link_rst_n && credits_out < 48 && int'($urandom_range(99)) < credit_percent;
    if (grant) begin
      credits_out++;
    end
    lnk_tx_credit <= grant;
  end

  // Check link beats
  bit     frame_open_seen = 1'b0;
  logic [5:0] open_queue_seen = '0;
  bit     expect_flush_abort = 1'b0;
  longint frame_arrival = 0;

  always @(posedge link_clk) begin
    if (lnk_tx_valid) begin
      longint launch;
      launch = $time - LINK_PERIOD;
      stat_link_beats++;
      if (stat_link_first < 0) begin
        stat_link_first = link_cycle;
      end
      stat_link_last = link_cycle;
      if (expect_flush_abort) begin
        if (lnk_tx_err) begin
          if (!(lnk_tx_eof && !lnk_tx_sof && lnk_tx_queue == open_queue_seen)) begin
            fail("abort beat after the core reset has the wrong fields");
          end
          expect_flush_abort = 1'b0;
        end else if (lnk_tx_eof || lnk_tx_sof) begin
          fail("frame beat after the core reset");
          expect_flush_abort = 1'b0;
        end
      end else if (link_expect.size() == 0) begin
        fail("unexpected link beat");
      end else begin
        link_beat_t beat;
        int         bytes;
        beat = link_expect.pop_front();
        if (lnk_tx_sof != beat.sof || lnk_tx_eof != beat.eof || lnk_tx_err != beat.err
            || lnk_tx_queue != beat.queue || lnk_tx_bytes != beat.bytes) begin
          fail($sformatf("link beat row %0d sof %0d eof %0d err %0d queue %0d bytes %0d, expected %0d %0d %0d %0d %0d",
                         beat.row, lnk_tx_sof, lnk_tx_eof, lnk_tx_err, lnk_tx_queue, lnk_tx_bytes,
                         beat.sof, beat.eof, beat.err, beat.queue, beat.bytes));
        end
        if (beat.err) begin
          if (lnk_tx_data != '0 || lnk_tx_ecc != '0) begin
            fail("abort beat carries data");
          end
        end else begin
          bytes = (beat.bytes == 5'd0) ? 32 : int'(beat.bytes);
          for (int i = 0; i < bytes; i++) begin
            longint position;
            position = beat.row * 32 + i;
            if (packed_value.exists(position) && !packed_poison.exists(position)
                && lnk_tx_data[8*i +: 8] != packed_value[position]) begin
              fail($sformatf("link row %0d byte %0d is %02x expected %02x", beat.row, i, lnk_tx_data[8*i +: 8],
                             packed_value[position]));
            end
          end
          for (int word = 0; word < 4; word++) begin
            logic [7:0] check;
            if (word * 8 < bytes) begin
              check = secded_encode(lnk_tx_data[64*word +: 64]) ^ (word_poison(beat.row * 4 + word) ? 8'h03 : 8'h00);
              if (lnk_tx_ecc[8*word +: 8] != check) begin
                fail($sformatf("link row %0d word %0d check byte %02x expected %02x", beat.row, word,
                               lnk_tx_ecc[8*word +: 8], check));
              end
            end else if (lnk_tx_data[64*word +: 64] != '0 || lnk_tx_ecc[8*word +: 8] != '0) begin
              fail($sformatf("link row %0d padding word %0d not clear", beat.row, word));
            end
          end
          if (beat.sof) begin
            frame_arrival = 0;
          end
          if (row_arrival.exists(beat.row) && row_arrival[beat.row] > frame_arrival) begin
            frame_arrival = row_arrival[beat.row];
          end
          if (frame_arrival > 0) begin
            longint transit;
            transit = launch - frame_arrival;
            stat_transit_sum += transit;
            stat_transit_count++;
            if (transit > stat_transit_max) begin
              stat_transit_max = transit;
            end
            if (beat.sof && transit > stat_transit_first_max) begin
              stat_transit_first_max = transit;
            end
          end
        end
      end
      if (lnk_tx_sof && !lnk_tx_eof) begin
        frame_open_seen = 1'b1;
        open_queue_seen = lnk_tx_queue;
      end
      if (lnk_tx_eof) begin
        frame_open_seen = 1'b0;
      end
    end
  end

  // Check entry statuses
  always @(posedge core_clk) begin
    if (cross_core_rst_n) begin
      if (status_valid && status_ready) begin
        if (status_expect.size() == 0) begin
          fail("unexpected entry status");
        end else begin
          logic [1:0] expected;
          expected = status_expect.pop_front();
          if (status_data != expected) begin
            fail($sformatf("entry status %0d expected %0d", status_data, expected));
          end
        end
      end
      status_ready <= int'($urandom_range(99)) < status_ready_percent;
    end
  end

  // Wait until a phase has drained
  task automatic run_until_done(input string name, input int limit, input bit quiet = 1'b0);
    int cycles;
    cycles = 0;
    while ((issue_queue.size() != 0 || pool.size() != 0 || link_expect.size() != 0 || status_expect.size() != 0
            || record_queue.size() != 0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (40) @(posedge core_clk);
    if (cycles >= limit) begin
      fail($sformatf("%s did not drain: %0d issues, %0d reads, %0d beats, %0d statuses left", name,
                     issue_queue.size(), pool.size(), link_expect.size(), status_expect.size()));
    end
    if (seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable
        || seen_read_error != expect_read_error) begin
      fail($sformatf("%s host events %0d/%0d/%0d expected %0d/%0d/%0d", name, seen_corrected,
                     seen_uncorrectable, seen_read_error, expect_corrected, expect_uncorrectable,
                     expect_read_error));
    end
    if (!quiet) begin
      $display("%-28s done in %6d cycles, errors so far %0d", name, cycles, errors);
    end
  endtask

  task automatic clear_statistics();
    for (int word = 0; word < 4; word++) begin
      stat_writes[word] = 0;
    end
    stat_stalls = 0;
    stat_beats_in = 0;
    stat_link_beats = 0;
    stat_link_first = -1;
    stat_link_last = 0;
    stat_transit_max = 0;
    stat_transit_first_max = 0;
    stat_spill_cycles = 0;
    stat_spill_most = 0;
    stat_transit_sum = 0;
    stat_transit_count = 0;
  endtask

  // Report writes and stalls per entry
  // Writes on the busiest macro may reach ten per 256-byte entry, plus the given allowance for other
  // entries in the run.
  task automatic report_rate(input int entries, input int allowance);
    longint worst_writes;
    worst_writes = 0;
    for (int word = 0; word < 4; word++) begin
      if (stat_writes[word] > worst_writes) begin
        worst_writes = stat_writes[word];
      end
    end
    $display("  spilled words on %0d cycles, at most %0d", stat_spill_cycles, stat_spill_most);
    $display("  macro writes %0d %0d %0d %0d for %0d entries, input beats %0d, stall cycles %0d", stat_writes[0],
             stat_writes[1], stat_writes[2], stat_writes[3], entries, stat_beats_in, stat_stalls);
    $display("  per entry: macro writes %.2f %.2f %.2f %.2f, input beats %.2f, stall cycles %.2f",
             real'(stat_writes[0]) / entries, real'(stat_writes[1]) / entries, real'(stat_writes[2]) / entries,
             real'(stat_writes[3]) / entries, real'(stat_beats_in) / entries, real'(stat_stalls) / entries);
    if (worst_writes > longint'(10 * entries + allowance)) begin
      fail("more than 10 writes per 256-byte entry on a macro");
    end
  endtask

  // Restart the ring after a crossing reset
  task automatic restart_ring();
    pack_next = ((pack_next + RING_BYTES - 1) / RING_BYTES) * RING_BYTES;
    released_rows = pack_next / 32;
    commit_row_abs = pack_next / 32;
    for (int row = 0; row < OUT_STAGE_ROWS; row++) begin
      row_bytes[row] = '0;
    end
  endtask

  // Random frame with entries of the given size range
  task automatic random_frame(input int count, input int length_min, input int length_max, input bit aborted);
    int lengths [$];
    int offsets [$];
    for (int i = 0; i < count; i++) begin
      lengths.push_back($urandom_range(length_max, length_min));
      offsets.push_back($urandom_range(31));
    end
    add_frame(lengths, offsets, $urandom_range(63), aborted);
  endtask

  // Phases
  initial begin
    int lengths [$];
    int offsets [$];
    clear_statistics();
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
        $display("seed %0d", seed);
      end
    end
    repeat (5) @(posedge link_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cross_core_rst_n = 1'b1;
    cross_link_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // Unaligned 256-byte entry behind a 260-byte one, five and four beats, reads in reverse
    $display("phase: unaligned 256-byte entry, reads returned in reverse");
    latency_min = 1;
    latency_max = 1;
    return_order = 2;
    returns_held = 1'b1;
    lengths = '{260, 256};
    offsets = '{0, 1};
    add_frame(lengths, offsets, 5, 1'b0);
    repeat (20) @(posedge core_clk);
    returns_held = 1'b0;
    run_until_done("reverse order", 5000);

    // Three reads share a row, the middle one returns last
    $display("phase: row shared by three reads, in every order");
    for (int order = 0; order < 3; order++) begin
      return_order = order;
      returns_held = 1'b1;
      lengths = '{260, 330, 100};
      offsets = '{0, 20, 5};
      add_frame(lengths, offsets, 6, 1'b0);
      repeat (20) @(posedge core_clk);
      returns_held = 1'b0;
      run_until_done("shared row", 5000);
    end
    for (int i = 0; i < 30; i++) begin
      return_order = 1;
      returns_held = 1'b1;
      lengths = '{260, 330, 100};
      offsets = '{0, 20, 5};
      add_frame(lengths, offsets, 6, 1'b0);
      repeat (20) @(posedge core_clk);
      returns_held = 1'b0;
      run_until_done("shared row", 5000, 1'b1);
    end

    // One word shared by three reads, in every order
    $display("phase: word shared by three reads, in every order");
    for (int order = 0; order < 6; order++) begin
      int rank [3];
      case (order)
        0: rank = '{0, 1, 2};
        1: rank = '{0, 2, 1};
        2: rank = '{1, 0, 2};
        3: rank = '{1, 2, 0};
        4: rank = '{2, 0, 1};
        default: rank = '{2, 1, 0};
      endcase
      return_order = 0;
      for (int read = 0; read < 3; read++) begin
        read_delay.push_back(30 * rank[read]);
      end
      lengths = '{13, 2, 11};
      offsets = '{0, 7, 3};
      add_frame(lengths, offsets, 11, 1'b0);
      run_until_done("three-piece word", 5000, order != 5);
    end

    // Poisoned piece of a shared word, written first or last
    $display("phase: poisoned piece of a shared word, either order");
    for (int order = 0; order < 4; order++) begin
      err_entries = '{order % 2 == 0, order % 2 == 1};
      read_delay.push_back((order < 2) ? 0 : 30);
      read_delay.push_back((order < 2) ? 30 : 0);
      lengths = '{5, 6};
      offsets = '{3, 0};
      add_frame(lengths, offsets, 12, 1'b0);
      err_entries.delete();
      run_until_done("poisoned piece", 5000, order != 3);
    end

    // Spilled tail word joined by a later piece while the piece between them is missing
    // The first entry's last beat spans five words, so its tail word spills. The third entry returns
    // right behind it and shares that word, while the one-byte second entry returns last.
    $display("phase: spilled word joined across a missing piece");
    return_order = 0;
    for (int i = 0; i < 4; i++) begin
      read_delay.push_back(0);
      read_delay.push_back(60);
      read_delay.push_back(0);
      lengths = '{61, 1, 2};
      offsets = '{3, 9, 20};
      add_frame(lengths, offsets, 14, 1'b0);
      run_until_done("spill join", 5000, i != 3);
    end

    // One-byte entries fill a word, in random order
    $display("phase: one-byte entries");
    return_order = 1;
    for (int i = 0; i < 20; i++) begin
      lengths.delete();
      offsets.delete();
      for (int entry = 0; entry < 19; entry++) begin
        lengths.push_back(1);
        offsets.push_back($urandom_range(31));
      end
      add_frame(lengths, offsets, 13, 1'b0);
    end
    run_until_done("one-byte entries", 20000);

    // Entries back to back in one frame, out of order
    $display("phase: entries back to back in one frame");
    latency_min = 5;
    latency_max = 80;
    return_order = 1;
    gap_percent = 10;
    for (int i = 0; i < 20; i++) begin
      random_frame(8, 1, 700, 1'b0);
    end
    run_until_done("back to back", 100000);

    // Frames ending mid-row
    $display("phase: frames ending mid-row");
    lengths = '{100};
    offsets = '{7};
    add_frame(lengths, offsets, 1, 1'b0);
    lengths = '{33, 2};
    offsets = '{31, 0};
    add_frame(lengths, offsets, 2, 1'b0);
    lengths = '{1};
    offsets = '{17};
    add_frame(lengths, offsets, 3, 1'b0);
    lengths = '{70, 70, 70};
    offsets = '{3, 30, 9};
    add_frame(lengths, offsets, 4, 1'b0);
    run_until_done("mid-row ends", 20000);

    // Check bit errors and read errors
    $display("phase: single and double bit errors, read errors");
    single_percent = 10;
    double_percent = 4;
    err_percent = 3;
    for (int i = 0; i < 30; i++) begin
      random_frame($urandom_range(6, 1), 1, 400, 1'b0);
    end
    run_until_done("bit errors", 100000);
    single_percent = 0;
    double_percent = 0;
    err_percent = 0;

    // Many small entries share words
    $display("phase: small entries");
    for (int i = 0; i < 40; i++) begin
      random_frame($urandom_range(12, 1), 1, 20, 1'b0);
    end
    run_until_done("small entries", 100000);

    // Aborted frames
    $display("phase: aborted frames");
    for (int i = 0; i < 20; i++) begin
      random_frame($urandom_range(4, 1), 1, 300, 1'b1);
      random_frame($urandom_range(3, 1), 1, 300, 1'b0);
    end
    lengths = '{64};
    offsets = '{0};
    add_frame(lengths, offsets, 9, 1'b1);
    run_until_done("aborted frames", 100000);

    // Sustained unaligned 256-byte entries
    $display("phase: sustained 256-byte entries");
    latency_min = 100;
    latency_max = 100;
    return_order = 0;
    gap_percent = 0;
    clear_statistics();
    for (int i = 0; i < 50; i++) begin
      lengths = '{256, 256, 256, 256};
      offsets = '{3, 8, 31, 0};
      add_frame(lengths, offsets, i % 64, 1'b0);
    end
    run_until_done("sustained", 100000);
    begin
      real rate;
      real stalls_per_entry;
      longint worst_writes;
      worst_writes = 0;
      for (int word = 0; word < 4; word++) begin
        if (stat_writes[word] > worst_writes) begin
          worst_writes = stat_writes[word];
        end
      end
      rate = 100.0 * real'(stat_link_beats) / real'(stat_link_last - stat_link_first + 1);
      stalls_per_entry = real'(stat_stalls) / 200.0;
      $display("  spilled words on %0d cycles, at most %0d", stat_spill_cycles, stat_spill_most);
      $display("  link beats %0d over %0d link cycles: %.1f%%", stat_link_beats,
               stat_link_last - stat_link_first + 1, rate);
      $display("  macro writes per entry %.2f %.2f %.2f %.2f, input beats per entry %.2f, stall cycles per entry %.2f",
               real'(stat_writes[0]) / 200.0, real'(stat_writes[1]) / 200.0, real'(stat_writes[2]) / 200.0,
               real'(stat_writes[3]) / 200.0, real'(stat_beats_in) / 200.0, stalls_per_entry);
      if (real'(worst_writes) / 200.0 > 10.0) begin
        fail("more than 10 writes per entry on a macro");
      end
      if ((real'(stat_beats_in) + real'(stat_stalls)) / 200.0 > 10.0) begin
        fail("more than 10 input cycles per entry");
      end
      if (rate < 99.0) begin
        fail($sformatf("sustained link rate %.1f%%", rate));
      end
    end

    // Back-to-back returns with no latency spread
    $display("phase: saturated input, 256-byte entries");
    latency_min = 400;
    latency_max = 400;
    clear_statistics();
    for (int i = 0; i < 8; i++) begin
      lengths = '{256, 256, 256, 256};
      offsets = '{1, 17, 5, 30};
      add_frame(lengths, offsets, 7, 1'b0);
    end
    run_until_done("saturated input", 100000);
    report_rate(32, 0);
    if ((stat_beats_in + stat_stalls) > 320) begin
      fail("more than 10 input cycles per entry when saturated");
    end

    // Saturated input with reads out of order
    $display("phase: saturated input, reads out of order");
    return_order = 1;
    clear_statistics();
    for (int i = 0; i < 16; i++) begin
      lengths = '{256, 256, 256, 256};
      offsets = '{1, 17, 5, 30};
      add_frame(lengths, offsets, 8, 1'b0);
    end
    run_until_done("saturated out of order", 100000);
    report_rate(64, 0);
    if ((stat_beats_in + stat_stalls) > 640) begin
      fail("more than 10 input cycles per entry when saturated out of order");
    end

    // Worst alignment for the macro writes
    // Each frame starts with a 31-byte entry, so that every 256-byte entry behind it starts one byte short
    // of a row and shares words with both neighbours. Host offsets 0 to 6 then need the most macro writes,
    // ten on one macro for each entry whose shared words are not joined.
    $display("phase: 256-byte entries at packed offset 31");
    gap_percent = 0;
    for (int pass = 0; pass < 3; pass++) begin
      string name;
      real   rate;
      latency_min = (pass == 0) ? 100 : 400;
      latency_max = latency_min;
      return_order = (pass == 2) ? 1 : 0;
      name = (pass == 0) ? "offset 31 sustained" : (pass == 1) ? "offset 31 saturated" : "offset 31 out of order";
      clear_statistics();
      for (int frame = 0; frame < 4; frame++) begin
        lengths.delete();
        offsets.delete();
        lengths.push_back(31);
        offsets.push_back(0);
        for (int entry = 0; entry < 15; entry++) begin
          lengths.push_back(256);
          offsets.push_back(entry % 7);
        end
        add_frame(lengths, offsets, 20 + frame, 1'b0);
      end
      run_until_done(name, 100000);
      report_rate(60, 2 * 4);
      if (stat_beats_in + stat_stalls > 10 * 60 + 2 * 4) begin
        fail("more than 10 input cycles per 256-byte entry");
      end
      if (pass == 0) begin
        rate = 100.0 * real'(stat_link_beats) / real'(stat_link_last - stat_link_first + 1);
        $display("  link beats %0d over %0d link cycles: %.1f%%", stat_link_beats,
                 stat_link_last - stat_link_first + 1, rate);
        if (rate < 99.0) begin
          fail($sformatf("sustained link rate %.1f%%", rate));
        end
      end
    end

    // Every other read held back, small entries straddling words
    $display("phase: alternate reads held back");
    latency_min = 2;
    latency_max = 2;
    latency_alternate = 400;
    return_order = 0;
    clear_statistics();
    for (int i = 0; i < 6; i++) begin
      lengths.delete();
      offsets.delete();
      for (int entry = 0; entry < 40; entry++) begin
        lengths.push_back(9);
        offsets.push_back(5);
      end
      add_frame(lengths, offsets, 10, 1'b0);
    end
    run_until_done("alternate held back", 100000);
    $display("  spilled words on %0d cycles, at most %0d", stat_spill_cycles, stat_spill_most);
    latency_alternate = 0;

    // Random mix
    $display("phase: random mix");
    latency_min = 1;
    latency_max = 150;
    return_order = 1;
    gap_percent = 20;
    credit_percent = 70;
    status_ready_percent = 60;
    single_percent = 2;
    double_percent = 1;
    err_percent = 1;
    for (int i = 0; i < 150; i++) begin
      random_frame($urandom_range(6, 1), 1, ($urandom_range(3) == 0) ? 2000 : 300, $urandom_range(9) == 0);
    end
    clear_statistics();
    run_until_done("random mix", 400000);
    $display("  spilled words on %0d cycles, at most %0d", stat_spill_cycles, stat_spill_most);
    single_percent = 0;
    double_percent = 0;
    err_percent = 0;
    credit_percent = 100;
    status_ready_percent = 100;

    // Link side reset in mid-traffic
    $display("phase: link reset in mid-traffic");
    single_percent = 10;
    double_percent = 4;
    err_percent = 3;
    for (int i = 0; i < 30; i++) begin
      random_frame($urandom_range(6, 1), 1, 500, 1'b0);
    end
    single_percent = 0;
    double_percent = 0;
    err_percent = 0;
    repeat (300) @(posedge core_clk);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    cross_link_rst_n = 1'b0;
    @(negedge link_clk);
    @(negedge core_clk);
    cross_core_rst_n = 1'b0;
    for (int i = 0; i < pool.size(); i++) begin
      pool[i].discard = 1'b1;
    end
    issue_queue.delete();
    record_queue.delete();
    link_expect.delete();
    status_expect.delete();
    frame_open_seen = 1'b0;
    restart_ring();
    repeat (20) @(posedge core_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    cross_link_rst_n = 1'b1;
    @(negedge core_clk);
    cross_core_rst_n = 1'b1;
    for (int i = 0; i < 30; i++) begin
      random_frame($urandom_range(6, 1), 1, 500, 1'b0);
    end
    run_until_done("after link reset", 200000);
    $display("  damaged beats discarded after the flush %0d", stat_discard_damaged);
    if (stat_discard_damaged == 0) begin
      fail("no damaged beat was discarded after the link reset");
    end

    // Core side reset in mid-frame
    $display("phase: core reset in mid-frame");
    credit_percent = 30;
    latency_min = 5;
    latency_max = 40;
    lengths = '{3000};
    offsets = '{0};
    add_frame(lengths, offsets, 33, 1'b0);
    while (!frame_open_seen) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cross_core_rst_n = 1'b0;
    ports_held = 1'b1;
    reset_epoch++;
    pool.delete();
    tag_free = '1;
    tags_busy = 0;
    ret_valid <= 1'b0;
    @(negedge link_clk);
    cross_link_rst_n = 1'b0;
    expect_flush_abort = frame_open_seen;
    issue_queue.delete();
    record_queue.delete();
    link_expect.delete();
    status_expect.delete();
    restart_ring();
    repeat (60) @(posedge core_clk);
    if (expect_flush_abort) begin
      fail("no abort beat while the core was in reset");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cross_core_rst_n = 1'b1;
    ports_held = 1'b0;
    @(negedge link_clk);
    cross_link_rst_n = 1'b1;
    credit_percent = 100;
    for (int i = 0; i < 10; i++) begin
      random_frame($urandom_range(6, 1), 1, 500, 1'b0);
    end
    run_until_done("after core reset", 200000);

    // Transit of isolated frames
    $display("phase: transit");
    latency_min = 10;
    latency_max = 10;
    clear_statistics();
    transit_phase = 1'b1;
    for (int i = 0; i < 40; i++) begin
      lengths = '{$urandom_range(96, 1)};
      offsets = '{$urandom_range(31)};
      add_frame(lengths, offsets, 2, 1'b0);
      run_until_done("transit frame", 2000, 1'b1);
    end
    $display("  transit from fill input to link port: first beats max %0d ps, all beats max %0d ps, mean %0d ps over %0d beats",
             stat_transit_first_max, stat_transit_max, stat_transit_sum / stat_transit_count, stat_transit_count);
    if (stat_transit_first_max > 11200 || stat_transit_max > 12000) begin
      fail("transit between the fill input and the link port above 11.2 ns (first beat) or 12 ns");
    end

    // Require traffic through the flop rows, poisoned words among it
    $display("flop rows committed %0d, poisoned words in them %0d", flop_rows_committed, flop_poison_committed);
    if (flop_rows_committed == 0 || flop_poison_committed == 0) begin
      fail("no committed flop row, or no poisoned word in one");
    end

    if (errors == 0) begin
      $display("PASS qde_out_fill_tb");
    end else begin
      $display("FAIL qde_out_fill_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
