// Tag tracker and host port testbench

`timescale 1ns / 1ps

module qde_tag_tracker_tb;
  import qde_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_flush = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fabric pins
  logic         hst_rd_valid;
  logic         hst_rd_ready;
  logic [63:0]  hst_rd_addr;
  logic [2:0]   hst_rd_beats;
  logic [5:0]   hst_rd_tag;
  logic         hst_rsp_valid;
  logic         hst_rsp_ready;
  logic [5:0]   hst_rsp_tag;
  logic [255:0] hst_rsp_data;
  logic [31:0]  hst_rsp_ecc;
  logic         hst_rsp_last;
  logic         hst_rsp_err;
  logic         hst_wr_valid;
  logic [63:0]  hst_wr_addr;
  logic [31:0]  hst_wr_strb;
  logic [255:0] hst_wr_data;
  logic [31:0]  hst_wr_ecc;

  // Host port to tag tracker
  logic         lrd_valid;
  logic         lrd_ready;
  logic [63:6]  lrd_address;
  logic [5:0]   lrd_tag;
  logic         drd_valid;
  logic         drd_ready;
  logic [63:5]  drd_address;
  logic [2:0]   drd_beats;
  logic [5:0]   drd_tag;
  logic         rsp_valid;
  logic         rsp_ready;
  logic         rsp_hold;
  logic [5:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic [31:0]  rsp_ecc;
  logic         rsp_last;
  logic         rsp_err;
  logic         inw_ready;
  logic         inw_done_accepted;
  logic         cwr_ready;
  logic         cwr_accepted;

  // Tag tracker neighbours
  logic         lrq_valid;
  logic         lrq_ready;
  logic [5:0]   lrq_queue;
  logic [63:6]  lrq_address;
  logic         drt_valid;
  logic         drt_ready;
  logic [5:0]   drt_queue;
  logic         drt_beat;
  logic [255:0] drt_data;
  logic [31:0]  drt_ecc;
  logic         drt_err;
  logic         drt_discard;
  logic         oen_valid;
  logic         oen_ready;
  logic [5:0]   oen_queue;
  logic [15:0]  oen_index;
  logic [63:4]  oen_desc_address;
  logic [63:0]  oen_buffer_address;
  logic [11:0]  oen_length_minus_one;
  logic         oen_eof;
  logic         oen_interrupt;
  logic         oen_abort;
  logic [OUT_POINTER_BITS-1:0] stage_read_ptr;
  logic [OUT_POINTER_BITS-1:0] stage_read_next;
  logic [OUT_POINTER_BITS-1:0] stage_commit_next;
  logic         rec_valid;
  logic         rec_ready;
  logic [19:0]  rec_data;
  logic         obq_valid;
  logic         obq_ready;
  logic [5:0]   obq_queue;
  logic [15:0]  obq_index;
  logic [63:4]  obq_desc_address;
  logic [11:0]  obq_length_minus_one;
  logic         obq_interrupt;
  logic         obq_reset;
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic [31:0]  ret_ecc;
  logic         ret_err;
  logic [4:0]   ret_tag;
  logic         ret_discard;
  logic         ret_first;
  logic         ret_last;
  logic [OUT_POS_BITS-1:0] ret_pos;
  logic [4:0]   ret_lo;
  logic [4:0]   ret_hi;
  logic         ret_frame_end;

  qde_host_port u_host (
    .clk               (clk),
    .rst_n             (rst_n),
    .hst_rd_valid      (hst_rd_valid),
    .hst_rd_ready      (hst_rd_ready),
    .hst_rd_addr       (hst_rd_addr),
    .hst_rd_beats      (hst_rd_beats),
    .hst_rd_tag        (hst_rd_tag),
    .hst_rsp_valid     (hst_rsp_valid),
    .hst_rsp_ready     (hst_rsp_ready),
    .hst_rsp_tag       (hst_rsp_tag),
    .hst_rsp_data      (hst_rsp_data),
    .hst_rsp_ecc       (hst_rsp_ecc),
    .hst_rsp_last      (hst_rsp_last),
    .hst_rsp_err       (hst_rsp_err),
    .hst_wr_valid      (hst_wr_valid),
    .hst_wr_ready      (1'b1),
    .hst_wr_addr       (hst_wr_addr),
    .hst_wr_strb       (hst_wr_strb),
    .hst_wr_data       (hst_wr_data),
    .hst_wr_ecc        (hst_wr_ecc),
    .lrd_valid         (lrd_valid),
    .lrd_ready         (lrd_ready),
    .lrd_address       (lrd_address),
    .lrd_tag           (lrd_tag),
    .drd_valid         (drd_valid),
    .drd_ready         (drd_ready),
    .drd_address       (drd_address),
    .drd_beats         (drd_beats),
    .drd_tag           (drd_tag),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_hold          (rsp_hold),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .rsp_ecc           (rsp_ecc),
    .rsp_last          (rsp_last),
    .rsp_err           (rsp_err),
    .inw_valid         (1'b0),
    .inw_ready         (inw_ready),
    .inw_addr          ('0),
    .inw_strb          ('0),
    .inw_data          ('0),
    .inw_ecc           ('0),
    .inw_done          (1'b0),
    .inw_silent        (1'b0),
    .inw_done_accepted (inw_done_accepted),
    .cwr_valid         (1'b0),
    .cwr_ready         (cwr_ready),
    .cwr_addr          ('0),
    .cwr_strb          ('0),
    .cwr_data          ('0),
    .cwr_ecc           ('0),
    .cwr_accepted      (cwr_accepted)
  );

  qde_tag_tracker dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_flush           (link_flush),
    .lrq_valid            (lrq_valid),
    .lrq_ready            (lrq_ready),
    .lrq_queue            (lrq_queue),
    .lrq_address          (lrq_address),
    .drt_valid            (drt_valid),
    .drt_ready            (drt_ready),
    .drt_queue            (drt_queue),
    .drt_beat             (drt_beat),
    .drt_data             (drt_data),
    .drt_ecc              (drt_ecc),
    .drt_err              (drt_err),
    .drt_discard          (drt_discard),
    .oen_valid            (oen_valid),
    .oen_ready            (oen_ready),
    .oen_queue            (oen_queue),
    .oen_index            (oen_index),
    .oen_desc_address     (oen_desc_address),
    .oen_buffer_address   (oen_buffer_address),
    .oen_length_minus_one (oen_length_minus_one),
    .oen_eof              (oen_eof),
    .oen_interrupt        (oen_interrupt),
    .oen_abort            (oen_abort),
    .stage_read_ptr       (stage_read_ptr),
    .stage_read_next      (stage_read_next),
    .stage_commit_next    (stage_commit_next),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_data             (rec_data),
    .obq_valid            (obq_valid),
    .obq_ready            (obq_ready),
    .obq_queue            (obq_queue),
    .obq_index            (obq_index),
    .obq_desc_address     (obq_desc_address),
    .obq_length_minus_one (obq_length_minus_one),
    .obq_interrupt        (obq_interrupt),
    .obq_reset            (obq_reset),
    .lrd_valid            (lrd_valid),
    .lrd_ready            (lrd_ready),
    .lrd_address          (lrd_address),
    .lrd_tag              (lrd_tag),
    .drd_valid            (drd_valid),
    .drd_ready            (drd_ready),
    .drd_address          (drd_address),
    .drd_beats            (drd_beats),
    .drd_tag              (drd_tag),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_hold             (rsp_hold),
    .rsp_tag              (rsp_tag),
    .rsp_data             (rsp_data),
    .rsp_ecc              (rsp_ecc),
    .rsp_last             (rsp_last),
    .rsp_err              (rsp_err),
    .ret_valid            (ret_valid),
    .ret_ready            (ret_ready),
    .ret_data             (ret_data),
    .ret_ecc              (ret_ecc),
    .ret_err              (ret_err),
    .ret_tag              (ret_tag),
    .ret_discard          (ret_discard),
    .ret_first            (ret_first),
    .ret_last             (ret_last),
    .ret_pos              (ret_pos),
    .ret_lo               (ret_lo),
    .ret_hi               (ret_hi),
    .ret_frame_end        (ret_frame_end)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Host memory contents
  function automatic logic [7:0] host_byte(input longint address);
    logic [63:0] a;
    a = 64'(address);
    return a[7:0] ^ a[15:8] ^ (a[23:16] * 8'd3) ^ 8'h5a ^ (a[31:24] * 8'd7);
  endfunction

  function automatic logic [255:0] host_beat(input longint beat_address);
    logic [255:0] beat;
    for (int lane = 0; lane < 32; lane++) begin
      beat[8*lane +: 8] = host_byte(beat_address * 32 + lane);
    end
    return beat;
  endfunction

  // Knobs set by each phase
  int rd_ready_pct = 100;
  int rsp_gap_pct = 0;
  int ret_ready_pct = 100;
  int drt_ready_pct = 100;
  int rec_ready_pct = 100;
  int obq_ready_pct = 100;
  int latency_min = 20;
  int latency_max = 20;
  int release_pct = 100;
  bit release_hold = 1'b0;
  int error_pct = 0;

  // Expected read of an entry
  typedef struct {
    longint beat_address;
    int     beats;
    longint host_first;
    longint pack_first;
    int     bytes;
    int     lane_first;
    int     lane_last;
    bit     frame_end;
    int     epoch;
  } read_t;

  // Entry driven into the tracker
  typedef struct {
    int     queue;
    int     index;
    longint desc;
    longint buffer;
    int     length;
    bit     eof;
    bit     interrupt;
    bit     abort;
  } entry_t;

  // Completion entry expected from the tracker
  typedef struct {
    entry_t entry;
    int     reset_rule;
    int     epoch;
  } obq_expect_t;

  // Pad beat expected after an abort
  typedef struct {
    longint pack;
    int     epoch;
  } pad_t;

  entry_t      entry_queue_tb[$];
  read_t       read_expect[$];
  read_t       read_stale[$];
  int          record_expect[$];
  int          record_epoch[$];
  obq_expect_t obq_expect[$];
  pad_t        pad_expect[$];

  // Model of the packing, advanced as entries are sent
  int     epoch = 0;
  longint model_pos = 0;
  bit     model_frame_open = 1'b0;
  bit     model_dropping = 1'b0;
  longint flush_start = -1;
  longint flush_end = -1;

  // Staging occupancy model, in absolute rows of this epoch
  int     row_need [longint];
  longint rows_released = 0;
  bit     written [longint];
  logic [OUT_POINTER_BITS-1:0] read_ptr_pipe [4];

  // Outbound staging ring
  localparam longint RING_BYTES = 32 * OUT_STAGE_ROWS;

  // Counters for the report
  int reads_seen = 0;
  int beats_checked = 0;
  int lines_checked = 0;
  int pads_seen = 0;
  int discards_seen = 0;
  int max_outstanding = 0;
  int tags_used [64];
  longint tag_freed_at [64];
  longint min_reuse_gap = 1000;
  longint most_rows_reserved = 0;

  // Link rate pacing of data reads
  // A read spends its own bytes and, at a frame end, the rest of its last row. The rate phase lets a
  // read fall behind by PACE_SLACK bytes, a little over a cycle of link time.
  localparam int PACE_RATE = 25;
  localparam int PACE_BURST = 512;
  localparam int PACE_SLACK = 32;

  bit     pace_logging = 1'b0;
  longint pace_cycles[$];
  int     pace_bytes[$];
  int     pace_most_outstanding = 0;

  // Rows queued ahead of the link when a data beat is taken
  // HOLD_LIMIT is the tracker's 13 rows plus the four cycles that the read pointer takes to come back and
  // the row of a beat that crosses two.
  localparam int HOLD_LIMIT = 18;

  bit     hold_logging = 1'b0;
  bit     returns_in_order = 1'b0;
  longint hold_most_ahead = 0;
  longint hold_beats = 0;

  // Reserve packed bytes in the staging model
  function automatic void reserve_bytes(input longint first, input longint count);
    for (longint p = first; p < first + count; p++) begin
      longint row;
      row = p / 32;
      if (!row_need.exists(row)) begin
        row_need[row] = 0;
      end
      row_need[row] = row_need[row] + 1;
    end
  endfunction

  // Model one entry as the tracker should see it
  task automatic model_entry(input entry_t e);
    obq_expect_t expect_entry;
    if (model_dropping || link_flush) begin
      if (!e.abort) begin
        expect_entry.entry = e;
        expect_entry.reset_rule = 1;
        expect_entry.epoch = epoch;
        obq_expect.push_back(expect_entry);
      end
      model_frame_open = !e.abort && !e.eof;
      model_dropping = model_frame_open;
      return;
    end
    if (e.abort) begin
      if (model_frame_open) begin
        record_expect.push_back({1'b1, 1'b1, 6'(e.queue), 12'd0});
        record_epoch.push_back(epoch);
        if (model_pos % 32 != 0) begin
          pad_t pad;
          pad.pack = model_pos;
          pad.epoch = epoch;
          pad_expect.push_back(pad);
          reserve_bytes(model_pos, 32 - model_pos % 32);
          model_pos = model_pos + 32 - model_pos % 32;
        end
      end
      model_frame_open = 1'b0;
      return;
    end
    record_expect.push_back({1'b0, e.eof, 6'(e.queue), 12'(e.length - 1)});
    record_epoch.push_back(epoch);
    expect_entry.entry = e;
    expect_entry.reset_rule = 0;
    expect_entry.epoch = epoch;
    obq_expect.push_back(expect_entry);
    begin
      longint first_beat;
      longint last_beat;
      int beats_left;
      longint beat;
      first_beat = e.buffer / 32;
      last_beat = (e.buffer + e.length - 1) / 32;
      beats_left = int'(last_beat - first_beat + 1);
      beat = first_beat;
      while (beats_left > 0) begin
        read_t r;
        longint host_end;
        r.beat_address = beat;
        r.beats = beats_left > 5 ? 5 : beats_left;
        r.host_first = (beat == first_beat) ? e.buffer : beat * 32;
        host_end = (beat + r.beats) * 32;
        if (host_end > e.buffer + e.length) begin
          host_end = e.buffer + e.length;
        end
        r.bytes = int'(host_end - r.host_first);
        r.pack_first = model_pos + (r.host_first - e.buffer);
        r.lane_first = int'(r.host_first % 32);
        r.lane_last = int'((host_end - 1) % 32);
        r.frame_end = e.eof && (beats_left <= 5);
        r.epoch = epoch;
        read_expect.push_back(r);
        reserve_bytes(r.pack_first, r.bytes);
        beat = beat + r.beats;
        beats_left = beats_left - r.beats;
      end
    end
    model_pos = model_pos + e.length;
    if (e.eof) begin
      model_pos = (model_pos + 31) / 32 * 32;
    end
    model_frame_open = !e.eof;
  endtask

  // Drive outbound entries
  int oen_gap_pct = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      oen_valid <= 1'b0;
    end else begin
      if (oen_valid && oen_ready) begin
        entry_t e;
        e = entry_queue_tb.pop_front();
        model_entry(e);
      end
      if ((entry_queue_tb.size() != 0) && !((oen_valid && oen_ready) && entry_queue_tb.size() == 0) && ($urandom_range(99) >= oen_gap_pct)) begin
        entry_t e;
        e = entry_queue_tb[0];
        oen_valid <= 1'b1;
        oen_queue <= 6'(e.queue);
        oen_index <= 16'(e.index);
        oen_desc_address <= 60'(e.desc >> 4);
        oen_buffer_address <= 64'(e.buffer);
        oen_length_minus_one <= 12'(e.length - 1);
        oen_eof <= e.eof;
        oen_interrupt <= e.interrupt;
        oen_abort <= e.abort;
      end else begin
        oen_valid <= 1'b0;
      end
    end
  end

  // Descriptor line requests
  typedef struct {
    int     queue;
    longint line;
  } line_t;

  line_t line_send[$];
  line_t line_expect[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      lrq_valid <= 1'b0;
    end else begin
      if (lrq_valid && lrq_ready) begin
        line_expect.push_back(line_send.pop_front());
      end
      if (line_send.size() != 0 && !(lrq_valid && lrq_ready && line_send.size() == 0)) begin
        lrq_valid <= 1'b1;
        lrq_queue <= 6'(line_send[0].queue);
        lrq_address <= 58'(line_send[0].line);
      end else begin
        lrq_valid <= 1'b0;
      end
    end
  end

  // Fabric: accept read requests
  typedef struct {
    bit     line;
    int     tag;
    longint beat_address;
    int     beats;
    longint due;
    int     epoch;
    bit     stale;
    int     queue;
    read_t  info;
  } fabric_read_t;

  fabric_read_t outstanding [64];
  bit           tag_out [64];
  int           outstanding_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hst_rd_ready <= 1'b0;
    end else begin
      hst_rd_ready <= $urandom_range(99) < rd_ready_pct;
      if (hst_rd_valid && hst_rd_ready) begin
        fabric_read_t f;
        f.tag = int'(hst_rd_tag);
        f.beat_address = longint'(hst_rd_addr[63:5]);
        f.beats = int'(hst_rd_beats) + 1;
        f.due = cycle + longint'($urandom_range(latency_max, latency_min));
        f.stale = 1'b0;
        f.epoch = epoch;
        if (hst_rd_addr[4:0] != 5'd0) begin
          fail("read address not beat aligned");
        end
        if (tag_out[f.tag]) begin
          fail($sformatf("tag %0d reissued while outstanding", f.tag));
        end
        if (f.tag >= 32) begin
          f.line = 1'b1;
          if (f.tag >= 32 + DESC_TAGS) begin
            fail($sformatf("descriptor tag %0d out of range", f.tag));
          end
          if (f.beats != 2) begin
            fail("descriptor line read is not two beats");
          end
          if (line_expect.size() == 0) begin
            fail("unexpected descriptor line read");
          end else begin
            line_t l;
            l = line_expect.pop_front();
            if (f.beat_address != l.line * 2) begin
              fail("descriptor line read address");
            end
            f.queue = l.queue;
          end
        end else begin
          f.line = 1'b0;
          if (f.tag >= NUM_TAGS) begin
            fail("data tag out of range");
          end
          if (read_stale.size() != 0 && read_stale[0].beat_address == f.beat_address && read_stale[0].beats == f.beats) begin
            f.info = read_stale.pop_front();
            f.stale = 1'b1;
          end else if (read_expect.size() == 0) begin
            fail($sformatf("unexpected data read at beat %0h", f.beat_address));
          end else begin
            longint rows_end;
            f.info = read_expect.pop_front();
            if (pace_logging) begin
              pace_bytes.push_back(f.info.bytes + (f.info.frame_end ? (32 - (f.info.pack_first + f.info.bytes) % 32) % 32 : 0));
            end
            if (f.info.beat_address != f.beat_address || f.info.beats != f.beats) begin
              fail($sformatf("read split: got %0h/%0d, expected %0h/%0d", f.beat_address, f.beats, f.info.beat_address, f.info.beats));
            end
            rows_end = (f.info.pack_first + f.info.bytes + 31) / 32;
            if (rows_end - rows_released > OUT_STAGE_ROWS) begin
              fail($sformatf("read reserves row %0d with %0d released", rows_end, rows_released));
            end
            if (rows_end - rows_released > most_rows_reserved) begin
              most_rows_reserved = rows_end - rows_released;
            end
          end
          reads_seen++;
        end
        if (tags_used[f.tag] != 0 && cycle - tag_freed_at[f.tag] < min_reuse_gap) begin
          min_reuse_gap = cycle - tag_freed_at[f.tag];
        end
        outstanding[f.tag] = f;
        tag_out[f.tag] = 1'b1;
        tags_used[f.tag]++;
        outstanding_count++;
        if (outstanding_count > max_outstanding) begin
          max_outstanding = outstanding_count;
        end
      end
    end
  end

  // Fabric: return beats, reads completing out of order
  typedef struct {
    bit     line;
    int     tag;
    int     beat;
    int     beats;
    longint beat_address;
    bit     err;
    bit     stale;
    longint delivered;
    int     queue;
    read_t  info;
  } beat_t;

  beat_t delivered[$];
  int    current_tag = -1;
  int    current_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hst_rsp_valid <= 1'b0;
      current_tag = -1;
    end else begin
      if (hst_rsp_valid && hst_rsp_ready) begin
        beat_t b;
        fabric_read_t f;
        f = outstanding[current_tag];
        b.line = f.line;
        b.tag = current_tag;
        b.beat = current_beat;
        b.beats = f.beats;
        b.beat_address = f.beat_address + current_beat;
        b.err = hst_rsp_err;
        b.stale = f.stale || (f.epoch != epoch);
        b.delivered = cycle;
        b.info = f.info;
        b.queue = f.queue;
        delivered.push_back(b);
        if (hold_logging && !f.line) begin
          longint ahead;
          ahead = (f.info.pack_first + 32 * current_beat) / 32 + 1 - rows_released;
          hold_beats++;
          if (ahead > hold_most_ahead) begin
            hold_most_ahead = ahead;
          end
        end
        current_beat++;
        if (current_beat == f.beats) begin
          tag_freed_at[current_tag] = cycle;
          tag_out[current_tag] = 1'b0;
          outstanding_count--;
          current_tag = -1;
        end
      end
      if (current_tag < 0) begin
        int candidates[$];
        candidates.delete();
        for (int t = 0; t < 64; t++) begin
          if (tag_out[t] && outstanding[t].due <= cycle) begin
            candidates.push_back(t);
          end
        end
        if (candidates.size() != 0) begin
          current_tag = candidates[$urandom_range(candidates.size() - 1)];
          if (returns_in_order) begin
            foreach (candidates[k]) begin
              if (outstanding[candidates[k]].due < outstanding[current_tag].due) begin
                current_tag = candidates[k];
              end
            end
          end
          current_beat = 0;
        end
      end
      if (current_tag >= 0 && ($urandom_range(99) >= rsp_gap_pct || (hst_rsp_valid && !hst_rsp_ready))) begin
        fabric_read_t f;
        f = outstanding[current_tag];
        hst_rsp_valid <= 1'b1;
        hst_rsp_tag <= 6'(current_tag);
        hst_rsp_data <= host_beat(f.beat_address + current_beat);
        hst_rsp_ecc <= secded_encode_beat(host_beat(f.beat_address + current_beat), 4'b0);
        hst_rsp_last <= current_beat == f.beats - 1;
        if (!(hst_rsp_valid && !hst_rsp_ready)) begin
          hst_rsp_err <= $urandom_range(99) < error_pct;
        end
      end else begin
        hst_rsp_valid <= 1'b0;
      end
    end
  end

  // Map a ring position to its absolute packed position in the current window
  function automatic longint absolute_pos(input int ring);
    longint base;
    longint p;
    base = rows_released * 32;
    p = base - (base % RING_BYTES) + longint'(ring);
    if (p < base) begin
      p = p + RING_BYTES;
    end
    return p;
  endfunction

  // Check a data byte written into the staging model
  task automatic write_byte(input longint p, input logic [7:0] value, input logic [7:0] expect_value);
    if (written.exists(p)) begin
      fail($sformatf("packed byte %0d written twice", p));
    end
    written[p] = 1'b1;
    if (value != expect_value) begin
      fail($sformatf("packed byte %0d data %0h, expected %0h", p, value, expect_value));
    end
    if (!row_need.exists(p / 32)) begin
      fail($sformatf("packed byte %0d outside any reservation", p));
    end else begin
      row_need[p / 32] = row_need[p / 32] - 1;
    end
  endtask

  // Out-fill side: check annotated beats
  always @(posedge clk) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= $urandom_range(99) < ret_ready_pct;
      if (ret_valid && ret_ready) begin
        bit is_pad;
        is_pad = 1'b0;
        if (pad_expect.size() != 0 && ret_first && ret_last && ret_frame_end && ret_hi == 5'd31 && ret_data == '0) begin
          if (pad_expect[0].epoch == epoch && !ret_discard) begin
            longint p;
            p = pad_expect[0].pack;
            if (ret_lo == 5'(p % 32) && ret_pos == OUT_POS_BITS'((p / 32 * 32) % RING_BYTES)) begin
              is_pad = 1'b1;
              void'(pad_expect.pop_front());
              pads_seen++;
              for (longint q = p; q < (p / 32 + 1) * 32; q++) begin
                write_byte(q, 8'd0, 8'd0);
              end
            end
          end
        end
        if (!is_pad) begin
          beat_t b;
          if (delivered.size() == 0) begin
            fail("annotated beat with nothing delivered");
          end else begin
            b = delivered.pop_front();
            if (b.line) begin
              fail("descriptor beat came out on the fill side");
            end
            if (int'(ret_tag) != b.tag || ret_first != (b.beat == 0) || ret_last != (b.beat == b.beats - 1)) begin
              fail($sformatf("beat tag/first/last %0d/%0d/%0d, expected %0d/%0d", ret_tag, ret_first, ret_last, b.tag, b.beat));
            end
            if (ret_data != host_beat(b.beat_address) || ret_err != b.err) begin
              fail("beat data or error flag");
            end
            if (ret_ecc != secded_encode_beat(host_beat(b.beat_address), 4'b0)) begin
              fail("beat check bytes");
            end
            if (b.stale) begin
              if (!ret_discard && cycle > flush_start) begin
                fail("flushed read returned without discard");
              end
              if (ret_discard) begin
                discards_seen++;
              end
            end else if (ret_discard && !(b.delivered < flush_start && cycle >= flush_start)) begin
              // A beat taken before a flush and still inside the tracker is discarded with the flush
              fail("current read returned with discard");
            end
            if (!b.stale && !ret_discard) begin
              int lo;
              int hi;
              lo = (b.beat == 0) ? b.info.lane_first : 0;
              hi = (b.beat == b.beats - 1) ? b.info.lane_last : 31;
              if (int'(ret_lo) != lo || int'(ret_hi) != hi) begin
                fail($sformatf("beat lanes %0d..%0d, expected %0d..%0d", ret_lo, ret_hi, lo, hi));
              end
              if (ret_frame_end != b.info.frame_end) begin
                fail("frame end flag");
              end
              for (int lane = lo; lane <= hi; lane++) begin
                longint host;
                longint p;
                host = b.beat_address * 32 + lane;
                p = absolute_pos(int'((longint'(ret_pos) + lane) % RING_BYTES));
                if (p != b.info.pack_first + (host - b.info.host_first)) begin
                  fail($sformatf("host byte %0h packed at %0d, expected %0d", host, p, b.info.pack_first + (host - b.info.host_first)));
                  break;
                end
                write_byte(p, ret_data[8*lane +: 8], host_byte(host));
              end
              beats_checked++;
            end
          end
        end
      end
    end
  end

  // Descriptor side: check line beats
  always @(posedge clk) begin
    if (!rst_n) begin
      drt_ready <= 1'b0;
    end else begin
      drt_ready <= $urandom_range(99) < drt_ready_pct;
      if (drt_valid && drt_ready) begin
        beat_t b;
        if (delivered.size() == 0) begin
          fail("descriptor beat with nothing delivered");
        end else begin
          b = delivered.pop_front();
          if (!b.line) begin
            fail("data beat came out on the descriptor side");
          end
          if (int'(drt_beat) != b.beat || int'(drt_queue) != b.queue || drt_discard) begin
            fail("descriptor beat number, queue or discard");
          end
          if (drt_data != host_beat(b.beat_address) || drt_err != b.err) begin
            fail("descriptor beat data");
          end
          lines_checked++;
        end
      end
    end
  end

  // Link side: check entry records
  always @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= $urandom_range(99) < rec_ready_pct;
      if (rec_valid && rec_ready) begin
        while (record_expect.size() != 0 && record_epoch[0] != epoch) begin
          void'(record_expect.pop_front());
          void'(record_epoch.pop_front());
        end
        if (record_expect.size() == 0) begin
          fail("unexpected entry record");
        end else begin
          int r;
          r = record_expect.pop_front();
          void'(record_epoch.pop_front());
          if (rec_data != 20'(r)) begin
            fail($sformatf("entry record %05h, expected %05h", rec_data, r));
          end
        end
      end
      if (link_flush && link_flush_q && rec_valid) begin
        fail("record offered during a flush");
      end
      link_flush_q <= link_flush;
    end
  end

  // Completion side: check entries
  int obq_resets = 0;
  logic link_flush_q = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      obq_ready <= 1'b0;
    end else begin
      obq_ready <= $urandom_range(99) < obq_ready_pct;
      if (obq_valid && obq_ready) begin
        if (obq_expect.size() == 0) begin
          fail("unexpected completion entry");
        end else begin
          obq_expect_t x;
          x = obq_expect.pop_front();
          if (int'(obq_queue) != x.entry.queue || int'(obq_index) != x.entry.index || obq_desc_address != 60'(x.entry.desc >> 4)
              || int'(obq_length_minus_one) != x.entry.length - 1 || obq_interrupt != x.entry.interrupt) begin
            fail("completion entry fields");
          end
          if (x.reset_rule == 1 && !obq_reset) begin
            fail("dropped entry not marked reset");
          end
          if (x.reset_rule == 0 && obq_reset && x.epoch == epoch) begin
            fail("entry marked reset without a flush");
          end
          if (x.epoch != epoch && !link_flush && cycle > flush_end + 1 && !obq_reset) begin
            fail("entry from before the flush completes without reset");
          end
          if (obq_reset) begin
            obq_resets++;
          end
        end
      end
    end
  end

  // Staging side: commit and release finished rows, and feed the read pointer back late
  longint rows_committed = 0;

  always @(posedge clk) begin
    if (!rst_n || link_flush) begin
      for (int i = 0; i < 4; i++) begin
        read_ptr_pipe[i] <= '0;
      end
      stage_commit_next <= '0;
    end else begin
      longint closed_rows;
      closed_rows = model_pos / 32;
      if (rows_committed < rows_released) begin
        rows_committed = rows_released;
      end
      if (rows_committed < closed_rows && row_need.exists(rows_committed) && row_need[rows_committed] == 0) begin
        rows_committed++;
      end
      stage_commit_next <= OUT_POINTER_BITS'(rows_committed % (2 * OUT_STAGE_ROWS));
      if (!release_hold && rows_released < closed_rows && $urandom_range(99) < release_pct) begin
        if (!row_need.exists(rows_released) || row_need[rows_released] == 0) begin
          row_need.delete(rows_released);
          rows_released++;
        end
      end
      read_ptr_pipe[0] <= OUT_POINTER_BITS'(rows_released % (2 * OUT_STAGE_ROWS));
      for (int i = 1; i < 4; i++) begin
        read_ptr_pipe[i] <= read_ptr_pipe[i - 1];
      end
    end
  end

  // Give the read pointer a cycle ahead, as the staging does
  assign stage_read_next = (!rst_n || link_flush) ? '0 : read_ptr_pipe[3];

  always @(posedge clk) begin
    stage_read_ptr <= stage_read_next;
  end

  // Hold a request until the fabric takes it
  logic         rd_waiting = 1'b0;
  logic [72:0]  rd_waiting_request;

  always @(posedge clk) begin
    if (rst_n && rd_waiting && (!hst_rd_valid || {hst_rd_addr, hst_rd_beats, hst_rd_tag} != rd_waiting_request)) begin
      fail("read request changed before it was accepted");
    end
    rd_waiting <= rst_n && hst_rd_valid && !hst_rd_ready;
    rd_waiting_request <= {hst_rd_addr, hst_rd_beats, hst_rd_tag};
  end

  // Reset checks on the fabric pins
  always @(posedge clk) begin
    if (!rst_n && cycle > 2) begin
      if (hst_rd_valid || hst_rsp_ready || hst_wr_valid) begin
        fail("fabric port active in reset");
      end
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Log every issued data read
  always @(posedge clk) begin
    if (rst_n && pace_logging) begin
      if (drd_valid && drd_ready) begin
        pace_cycles.push_back(cycle);
      end
      if (outstanding_count > pace_most_outstanding) begin
        pace_most_outstanding = outstanding_count;
      end
    end
  end

  // Helpers for the phases
  int next_index [64];

  // Queue twelve long frames of 300 bytes, then sixteen frames of random length that may stay open
  task automatic queue_long_and_open();
    for (int n = 0; n < 12; n++) begin
      entry_queue_tb.push_back(make_entry(4, 64'h0000_0006_0000_0000 + n * 4096 + 5, 300, 1'b1));
    end
    for (int n = 0; n < 16; n++) begin
      entry_queue_tb.push_back(make_entry(4, 64'h0000_0006_4000_0000 + n * 4096 + $urandom_range(31), $urandom_range(400, 33), $urandom_range(1) == 0));
    end
  endtask

  function automatic entry_t make_entry(input int queue, input longint buffer, input int length, input bit eof);
    entry_t e;
    e.queue = queue;
    e.index = next_index[queue];
    e.desc = 64'h0000_1000_0000_0000 + longint'(queue) * 65536 + longint'(next_index[queue] % 256) * 16;
    e.buffer = buffer;
    e.length = length;
    e.eof = eof;
    e.interrupt = ($urandom_range(3) == 0);
    e.abort = 1'b0;
    next_index[queue] = next_index[queue] + 1;
    return e;
  endfunction

  function automatic entry_t make_abort(input int queue);
    entry_t e;
    e.queue = queue;
    e.index = 0;
    e.desc = 0;
    e.buffer = 0;
    e.length = 1;
    e.eof = 1'b1;
    e.interrupt = 1'b0;
    e.abort = 1'b1;
    return e;
  endfunction

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (entry_queue_tb.size() == 0 && read_expect.size() == 0 && outstanding_count == 0 && delivered.size() == 0
          && !oen_valid && !hst_rsp_valid && !ret_valid && !drt_valid && line_send.size() == 0 && line_expect.size() == 0
          && obq_expect.size() == 0 && (release_hold || rows_released == model_pos / 32)) begin
        quiet++;
        if (quiet > 20) begin
          return;
        end
      end else begin
        quiet = 0;
      end
    end
    fail($sformatf("no progress: %0d entries, %0d reads, %0d outstanding, %0d delivered, %0d completions to come",
      entry_queue_tb.size(), read_expect.size(), outstanding_count, delivered.size(), obq_expect.size()));
  endtask

  task automatic check_all_written();
    foreach (row_need[row]) begin
      if (row_need[row] != 0) begin
        fail($sformatf("row %0d still misses %0d bytes", row, row_need[row]));
      end
    end
  endtask

  task automatic set_knobs(input int rd, input int gap, input int ret, input int rec, input int obq, input int lat_min, input int lat_max, input int rel);
    rd_ready_pct = rd;
    rsp_gap_pct = gap;
    ret_ready_pct = ret;
    drt_ready_pct = ret;
    rec_ready_pct = rec;
    obq_ready_pct = obq;
    latency_min = lat_min;
    latency_max = lat_max;
    release_pct = rel;
  endtask

  // Phases
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    oen_valid = 1'b0;
    lrq_valid = 1'b0;
    hst_rsp_valid = 1'b0;
    stage_read_ptr = '0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Splits at every offset
    $display("phase splits: 256 and 258 bytes at offsets 0..31");
    set_knobs(100, 0, 100, 100, 100, 20, 20, 100);
    for (int offset = 0; offset < 32; offset++) begin
      entry_queue_tb.push_back(make_entry(1, 64'h0000_0004_0000_0000 + offset * 4096 + offset, 256, 1'b1));
      entry_queue_tb.push_back(make_entry(1, 64'h0000_0004_8000_0000 + offset * 4096 + offset, 258, 1'b1));
    end
    wait_idle(20000);
    check_all_written();
    $display("  reads %0d, beats %0d", reads_seen, beats_checked);

    // Frame packing with random sizes and offsets
    $display("phase packing: multi-entry frames, random lengths");
    set_knobs(80, 10, 80, 70, 80, 10, 60, 60);
    for (int frame = 0; frame < 60; frame++) begin
      int entries;
      entries = $urandom_range(4, 1);
      for (int k = 0; k < entries; k++) begin
        int length;
        length = ($urandom_range(3) == 0) ? $urandom_range(4096, 1) : $urandom_range(300, 1);
        entry_queue_tb.push_back(make_entry($urandom_range(63), 64'h0000_0002_0000_0000 + longint'($urandom()) * 64 + $urandom_range(31), length, k == entries - 1));
      end
    end
    wait_idle(200000);
    check_all_written();
    $display("  reads %0d, beats %0d", reads_seen, beats_checked);

    // Out-of-order returns, tag exhaustion and line reads
    $display("phase random: long latency, all tags, line reads, stalls");
    set_knobs(70, 20, 70, 80, 70, 40, 200, 80);
    for (int i = 0; i < 32; i++) begin
      tags_used[i] = 0;
    end
    for (int n = 0; n < 300; n++) begin
      entry_queue_tb.push_back(make_entry($urandom_range(63), 64'h0000_0003_0000_0000 + longint'($urandom()) * 32 + $urandom_range(31),
        $urandom_range(400, 1), $urandom_range(2) == 0));
      if (n % 5 == 0) begin
        line_t l;
        l.queue = $urandom_range(63);
        l.line = longint'($urandom());
        line_send.push_back(l);
      end
    end
    entry_queue_tb.push_back(make_entry(7, 64'h0000_0003_1000_0000, 64, 1'b1));
    wait_idle(200000);
    check_all_written();
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (tags_used[i] < 2) begin
        fail($sformatf("data tag %0d used %0d times", i, tags_used[i]));
      end
    end
    if (max_outstanding < NUM_TAGS) begin
      fail($sformatf("only %0d reads outstanding at most", max_outstanding));
    end

    $display("  reads %0d, beats %0d, lines %0d, most outstanding %0d", reads_seen, beats_checked, lines_checked, max_outstanding);

    // Rows limit the reads
    $display("phase rows: staging full, then released");
    set_knobs(100, 0, 100, 100, 100, 5, 30, 100);
    release_hold = 1'b1;
    most_rows_reserved = 0;
    for (int n = 0; n < 24; n++) begin
      entry_queue_tb.push_back(make_entry(3, 64'h0000_0005_0000_0000 + n * 8192 + n, 1000, n % 3 == 2));
    end
    repeat (600) @(posedge clk);
    if (read_expect.size() == 0) begin
      fail("reads did not stop at a full staging");
    end

    // Require the reservation to reach the last read's worth of rows of the ring
    $display("  most rows reserved %0d of %0d", most_rows_reserved, OUT_STAGE_ROWS);
    if (most_rows_reserved <= OUT_STAGE_ROWS - 6) begin
      fail("reads stopped short of a full staging");
    end
    release_hold = 1'b0;
    wait_idle(100000);
    check_all_written();
    $display("  reads %0d", reads_seen);

    // Reads paced to the link
    // Returns come in order, so that the hold on returns never stops the reads
    $display("phase rate: reads paced to the link");
    set_knobs(100, 0, 100, 100, 100, 20, 20, 100);
    returns_in_order = 1'b1;
    wait_idle(1000);
    begin
      longint span;
      longint lead;
      longint least_lead;
      longint most_excess;
      longint total;

      // Queue long frames, open frames and short frames
      queue_long_and_open();
      for (int n = 0; n < 16; n++) begin
        entry_queue_tb.push_back(make_entry(4, 64'h0000_0006_6000_0000 + n * 4096 + $urandom_range(31), $urandom_range(60, 20), 1'b1));
      end

      // Log the reads until the tracker is idle
      pace_cycles.delete();
      pace_bytes.delete();
      pace_most_outstanding = 0;
      most_rows_reserved = 0;
      pace_logging = 1'b1;
      wait_idle(20000);
      pace_logging = 1'b0;
      returns_in_order = 1'b0;
      check_all_written();
      if (pace_cycles.size() != pace_bytes.size() || pace_cycles.size() < 2) begin
        fail($sformatf("%0d reads issued against %0d taken by the fabric", pace_cycles.size(), pace_bytes.size()));
      end else begin
        // Check the bytes of every run of reads against the link rate and burst
        most_excess = -1000000;
        for (int last = 1; last < pace_cycles.size(); last++) begin
          total = 0;
          for (int first = last - 1; first >= 0; first--) begin
            total += pace_bytes[first];
            span = pace_cycles[last] - pace_cycles[first];
            if (total - PACE_RATE * span > most_excess) begin
              most_excess = total - PACE_RATE * span;
            end
          end
        end

        // Check that the reads kept up with the link rate from the first one
        least_lead = 1000000;
        total = 0;
        for (int k = 1; k < pace_cycles.size(); k++) begin
          total += pace_bytes[k - 1];
          lead = total - PACE_RATE * (pace_cycles[k] - pace_cycles[0]);
          if (lead < least_lead) begin
            least_lead = lead;
          end
        end
        span = pace_cycles[pace_cycles.size() - 1] - pace_cycles[0];
        $display("  %0d reads, %0d link bytes before the last in %0d cycles (%0.2f bytes a cycle)", pace_cycles.size(), total, span, real'(total) / real'(span));
        $display("  link bytes ahead of %0d a cycle: most %0d (limit %0d), least %0d (limit %0d)",
          PACE_RATE, most_excess, PACE_BURST, least_lead, -PACE_SLACK);
        $display("  most reads outstanding %0d of %0d, most rows reserved %0d of %0d", pace_most_outstanding, NUM_TAGS, most_rows_reserved, OUT_STAGE_ROWS);
        if (most_excess > PACE_BURST) begin
          fail($sformatf("reads ran %0d link bytes ahead of the link rate, more than the %0d-byte burst", most_excess, PACE_BURST));
        end
        if (least_lead < -PACE_SLACK) begin
          fail($sformatf("reads fell %0d link bytes behind the link rate", -least_lead));
        end
        if (pace_most_outstanding >= NUM_TAGS || most_rows_reserved > OUT_STAGE_ROWS - 6) begin
          fail("tags or staging rows ran out, so the rate bound does not apply");
        end
      end
    end

    // Returns held to the link
    // Rows are released at about the link's 25 bytes a core cycle while the fabric returns a beat every cycle
    // in the order of the requests, so the tracker must refuse data beats to keep the queue short.
    $display("phase hold: returns held to the link");
    set_knobs(100, 0, 100, 100, 100, 40, 40, 78);
    returns_in_order = 1'b1;
    wait_idle(1000);
    queue_long_and_open();
    for (int n = 0; n < 8; n++) begin
      entry_queue_tb.push_back(make_entry(4, 64'h0000_0006_6000_0000 + n * 8192 + $urandom_range(31), 4096, 1'b1));
    end
    hold_most_ahead = 0;
    hold_beats = 0;
    hold_logging = 1'b1;
    wait_idle(40000);
    hold_logging = 1'b0;
    returns_in_order = 1'b0;
    check_all_written();
    $display("  %0d data beats, at most %0d rows ahead of the released rows when taken (limit %0d)", hold_beats,
             hold_most_ahead, HOLD_LIMIT);
    if (hold_beats == 0) begin
      fail("no data beat taken");
    end
    if (hold_most_ahead > HOLD_LIMIT) begin
      fail($sformatf("a data beat was taken with %0d rows ahead of it", hold_most_ahead));
    end

    // Reuse of a freed tag with every tag busy
    $display("phase reuse: freed tags go straight back out");
    set_knobs(100, 0, 100, 100, 100, 100, 100, 100);
    min_reuse_gap = 1000;
    for (int n = 0; n < 48; n++) begin
      entry_queue_tb.push_back(make_entry(5, 64'h0000_0006_8000_0000 + n * 4096, 32, 1'b1));
    end
    wait_idle(20000);
    check_all_written();
    $display("  shortest tag reuse %0d cycles from last beat to new request", min_reuse_gap);
    if (min_reuse_gap > 3) begin
      fail("freed tags are not reused at once");
    end

    // Abort of an open frame
    $display("phase abort: pad beat and abort record");
    set_knobs(90, 10, 90, 90, 90, 10, 40, 90);
    begin
      int pads_before;
      pads_before = pads_seen;
      entry_queue_tb.push_back(make_entry(9, 64'h0000_0007_0000_0000 + 3, 100, 1'b0));
      entry_queue_tb.push_back(make_abort(9));
      entry_queue_tb.push_back(make_abort(9));
      entry_queue_tb.push_back(make_entry(9, 64'h0000_0007_1000_0000, 64, 1'b0));
      entry_queue_tb.push_back(make_abort(9));
      entry_queue_tb.push_back(make_entry(10, 64'h0000_0007_2000_0000 + 17, 40, 1'b1));
      wait_idle(20000);
      check_all_written();
      if (pads_seen != pads_before + 1) begin
        fail("pad beats after aborts");
      end
    end

    // Link flush with reads outstanding and a frame open
    $display("phase flush: discard, reset completions, drop the open frame");
    set_knobs(100, 0, 100, 100, 100, 300, 400, 100);
    begin
      int resets_before;
      int discards_before;
      resets_before = obq_resets;
      discards_before = discards_seen;
      obq_ready_pct = 0;
      entry_queue_tb.push_back(make_entry(12, 64'h0000_0008_0000_0000 + 9, 700, 1'b0));
      while (entry_queue_tb.size() != 0 || read_expect.size() != 0) begin
        @(posedge clk);
      end
      repeat (10) @(posedge clk);
      @(negedge clk);
      link_flush = 1'b1;
      flush_start = cycle;
      epoch++;
      model_pos = 0;
      model_dropping = model_frame_open;
      rows_released = 0;
      rows_committed = 0;
      row_need.delete();
      written.delete();
      foreach (read_expect[i]) begin
        read_stale.push_back(read_expect[i]);
      end
      read_expect.delete();
      repeat (3) @(posedge clk);
      entry_queue_tb.push_back(make_entry(12, 64'h0000_0008_2000_0000, 32, 1'b0));
      repeat (30) @(posedge clk);
      @(negedge clk);
      link_flush = 1'b0;
      flush_end = cycle;
      repeat (5) @(posedge clk);
      obq_ready_pct = 100;
      entry_queue_tb.push_back(make_entry(12, 64'h0000_0008_3000_0000 + 4, 90, 1'b0));
      entry_queue_tb.push_back(make_entry(12, 64'h0000_0008_3100_0000 + 4, 90, 1'b1));
      entry_queue_tb.push_back(make_entry(14, 64'h0000_0008_4000_0000 + 6, 333, 1'b0));
      entry_queue_tb.push_back(make_entry(14, 64'h0000_0008_5000_0000 + 30, 77, 1'b1));
      set_knobs(100, 0, 100, 100, 100, 10, 30, 100);
      wait_idle(20000);
      check_all_written();
      if (obq_resets != resets_before + 4) begin
        fail($sformatf("flush gave %0d reset entries, expected 4", obq_resets - resets_before));
      end
      if (discards_seen == discards_before) begin
        fail("no discarded beats after the flush");
      end
      $display("  reset entries %0d, discarded beats %0d", obq_resets - resets_before, discards_seen - discards_before);
    end

    // Flush while reads wait for rows
    $display("phase flush while blocked on rows");
    set_knobs(100, 0, 100, 100, 100, 10, 30, 100);
    release_hold = 1'b1;
    for (int n = 0; n < 12; n++) begin
      entry_queue_tb.push_back(make_entry(15, 64'h0000_0009_0000_0000 + n * 8192 + 3, 900, n == 11));
    end
    repeat (400) @(posedge clk);
    @(negedge clk);
    link_flush = 1'b1;
    flush_start = cycle;
    epoch++;
    model_pos = 0;
    model_dropping = model_frame_open;
    rows_released = 0;
    rows_committed = 0;
    row_need.delete();
    written.delete();
    foreach (read_expect[i]) begin
      read_stale.push_back(read_expect[i]);
    end
    read_expect.delete();
    release_hold = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    link_flush = 1'b0;
    flush_end = cycle;
    repeat (5) @(posedge clk);
    read_stale.delete();
    entry_queue_tb.push_back(make_entry(16, 64'h0000_0009_8000_0000 + 11, 600, 1'b1));
    wait_idle(20000);
    check_all_written();

    // Flush while a read waits for a tag, with returns still coming
    $display("phase flush while a read waits for a tag");
    set_knobs(100, 0, 100, 100, 100, 200, 260, 100);
    begin
      int waited;
      waited = 0;
      for (int n = 0; n < 24; n++) begin
        entry_queue_tb.push_back(make_entry(17, 64'h0000_0009_c000_0000 + n * 8192 + 5, 256, n == 23));
      end
      while (waited < 2000 && !(dut.next_valid && !dut.next_pad && !dut.tag_available)) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 2000) begin
        fail("no read waited for a tag");
      end
    end
    @(negedge clk);
    link_flush = 1'b1;
    flush_start = cycle;
    epoch++;
    model_pos = 0;
    model_dropping = model_frame_open;
    rows_released = 0;
    rows_committed = 0;
    row_need.delete();
    written.delete();
    foreach (read_expect[i]) begin
      read_stale.push_back(read_expect[i]);
    end
    read_expect.delete();

    // Require that no read leaves the tracker while the discarded returns free their tags
    begin
      int issued;
      issued = 0;
      for (int n = 0; n < 300; n++) begin
        @(posedge clk);
        issued += int'(dut.read_load);
      end
      if (issued != 0) begin
        fail($sformatf("%0d reads issued during the flush", issued));
      end
    end
    @(negedge clk);
    link_flush = 1'b0;
    flush_end = cycle;
    repeat (5) @(posedge clk);
    read_stale.delete();
    set_knobs(100, 0, 100, 100, 100, 10, 30, 100);
    entry_queue_tb.push_back(make_entry(18, 64'h0000_0009_e000_0000 + 7, 300, 1'b1));
    wait_idle(20000);
    check_all_written();

    // Random traffic after the flushes
    $display("phase tail: random traffic");
    set_knobs(60, 30, 60, 60, 60, 1, 120, 50);
    error_pct = 10;
    for (int n = 0; n < 200; n++) begin
      entry_queue_tb.push_back(make_entry($urandom_range(63), 64'h0000_000a_0000_0000 + longint'($urandom()) * 32 + $urandom_range(31),
        $urandom_range(700, 1), $urandom_range(3) == 0));
      if (n % 7 == 0) begin
        line_t l;
        l.queue = $urandom_range(63);
        l.line = longint'($urandom());
        line_send.push_back(l);
      end
    end
    entry_queue_tb.push_back(make_entry(7, 64'h0000_000b_0000_0000, 64, 1'b1));
    wait_idle(200000);
    check_all_written();

    $display("reads %0d, beats %0d, lines %0d, pads %0d, discards %0d", reads_seen, beats_checked, lines_checked, pads_seen, discards_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
