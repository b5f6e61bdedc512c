// Inbound staging drain

module qde_in_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_flush,
  output logic         rd_en,
  output logic [6:0]   rd_row,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_poison,
  output logic         rd_meta_en,
  output logic [6:0]   rd_meta_row,
  input  logic [13:0]  rd_meta,
  output logic         rd_release,
  input  logic [7:0]   rd_commit_gray,
  output logic         take_valid,
  input  logic         take_ready,
  output logic [5:0]   take_queue,
  input  logic         take_done,
  input  logic         take_none,
  input  logic [152:0] take_entry,
  output logic         inw_valid,
  input  logic         inw_ready,
  output logic [63:5]  inw_addr,
  output logic [31:0]  inw_strb,
  output logic [255:0] inw_data,
  output logic [31:0]  inw_ecc,
  output logic         inw_done,
  output logic         inw_silent,
  output logic         icp_valid,
  input  logic         icp_ready,
  output logic [5:0]   icp_queue,
  output logic [63:4]  icp_desc_addr,
  output logic [15:0]  icp_index,
  output logic [12:0]  icp_bytes,
  output logic [1:0]   icp_status,
  output logic         icp_eof,
  output logic         icp_int,
  output logic         rx_dropped,
  output logic [5:0]   drop_queue,
  output logic         rx_frame_error
);

  import qde_pkg::*;

  // Frame states
  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_PLACE = 2'd1;
  localparam logic [1:0] FRAME_DROP = 2'd2;

  // Held byte updates
  localparam logic [1:0] HELD_KEEP = 2'd0;
  localparam logic [1:0] HELD_CLEAR = 2'd1;
  localparam logic [1:0] HELD_LOAD = 2'd2;

  // Taken entry, with the byte rotation of the row it starts in
  // The row's byte 0 falls one beat below the buffer's first beat when the buffer offset is below the row offset.
  typedef struct packed {
    logic        none;
    logic        stale;
    logic [5:0]  owner_queue;
    logic [63:4] desc_addr;
    logic [15:0] index;
    logic        interrupt_flag;
    logic [11:0] length_minus_one;
    logic [63:5] buffer_beat;
    logic        below;
    logic [4:0]  rotation;
  } entry_t;

  // Valid bytes of a row (abort rows carry none)
  function automatic logic [5:0] row_bytes(input logic eof, input logic err, input logic [4:0] count);
    logic [5:0] bytes;
    bytes = 6'd32;
    if (eof && err) begin
      bytes = 6'd0;
    end else if (eof && count != 5'd0) begin
      bytes = {1'b0, count};
    end
    return bytes;
  endfunction

  // Convert a Gray pointer to binary
  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Rotate byte lanes up by shift
  function automatic logic [255:0] rotate_row(input logic [255:0] row, input logic [4:0] shift);
    logic [255:0] stage;
    stage = row;
    if (shift[0]) begin
      stage = {stage[247:0], stage[255:248]};
    end
    if (shift[1]) begin
      stage = {stage[239:0], stage[255:240]};
    end
    if (shift[2]) begin
      stage = {stage[223:0], stage[255:224]};
    end
    if (shift[3]) begin
      stage = {stage[191:0], stage[255:192]};
    end
    if (shift[4]) begin
      stage = {stage[127:0], stage[255:128]};
    end
    return stage;
  endfunction

  function automatic logic [31:0] rotate_lanes(input logic [31:0] lanes, input logic [4:0] shift);
    logic [31:0] stage;
    stage = lanes;
    if (shift[0]) begin
      stage = {stage[30:0], stage[31]};
    end
    if (shift[1]) begin
      stage = {stage[29:0], stage[31:30]};
    end
    if (shift[2]) begin
      stage = {stage[27:0], stage[31:28]};
    end
    if (shift[3]) begin
      stage = {stage[23:0], stage[31:24]};
    end
    if (shift[4]) begin
      stage = {stage[15:0], stage[31:16]};
    end
    return stage;
  endfunction

  // Row side data read ahead of the rows
  logic [7:0]   meta_ptr;
  logic [7:0]   meta_gray;
  logic [7:0]   meta_ptr_next;
  logic         meta_waiting;
  logic         meta_issue;
  logic         meta_returning;
  logic         meta_capture;
  logic [15:0]  meta_select;
  logic [4:0]   meta_write;
  logic [4:0]   meta_scan;
  logic [4:0]   meta_head;
  logic [4:0]   meta_write_next;
  logic [4:0]   meta_scan_next;
  logic [4:0]   meta_scan_step [3];
  logic [2:0]   scan_stored_step;
  logic [2:0]   pair_stored_step;
  logic [4:0]   meta_head_next;
  logic [4:0]   meta_count;
  logic [5:0]   meta_claimed;
  logic [13:0]  meta_store [16];
  logic [5:0]   meta_bytes [16];
  logic [6:0]   meta_sum [16];
  logic [1:0]   meta_next [16];
  logic [15:0]  sum_select;
  logic [5:0]   captured_bytes;
  logic [5:0]   last_bytes;
  logic         head_meta_stored;

  // Row reads and row slots
  logic [7:0]   read_ptr;
  logic [7:0]   read_ptr_next;
  logic         rows_waiting;
  logic         returning;
  logic [7:0]   commit_ptr;
  logic [7:0]   rows_ready;
  logic [2:0]   slot_write;
  logic [2:0]   slot_head;
  logic [2:0]   slot_write_next;
  logic [2:0]   slot_head_next;
  logic [2:0]   slot_count;
  logic [3:0]   slot_claimed;
  logic         issue;
  logic         capture;
  logic [3:0]   capture_select;
  logic [255:0] slot_data [4];
  logic [3:0]   slot_poison [4];

  // Scanner
  logic [1:0]   scan_state;
  logic [1:0]   scan_state_row;
  logic [12:0]  scan_room;
  logic [12:0]  scan_room_row;
  logic [12:0]  scan_room_answered;
  logic [5:0]   scan_shortfall;
  logic         scan_covered;
  logic [5:0]   scan_queue;
  logic [5:0]   scan_queue_row;
  logic         scan_begun;
  logic         scan_advance;
  logic         scan_stored;
  logic         scan_avail;
  logic [13:0]  scan_meta;
  logic         scan_sof;
  logic         scan_eof;
  logic [5:0]   scan_bytes;
  logic         scan_start;
  logic         scan_need;
  logic         pair_stored;
  logic [1:0]   pair_next;
  logic [6:0]   pair_sum;
  logic         pair_need;
  logic         scan_pair;
  logic [12:0]  single_room;
  logic [12:0]  pair_room;
  logic         scan_step_eof;
  logic         take_wait;
  logic         take_stale;
  logic         take_busy;
  logic         take_answer;
  logic         answer_stale;
  logic [63:0]  take_buffer;
  logic [4:0]   take_offset;

  // Entry queue
  entry_t       entry_store [2];
  entry_t       entry_head;
  entry_t       entry_new;
  logic [1:0]   entry_count;
  logic         entry_write;
  logic         entry_read;
  logic         entry_valid;
  logic         entry_push;
  logic         entry_pop;

  // Placement
  logic [1:0]   place_state;
  logic [1:0]   place_state_row;
  logic [1:0]   next_place_state;
  logic         active;
  logic         next_active;
  logic [12:0]  written;
  logic [12:0]  next_written;
  logic [11:0]  left_minus_one;
  logic [11:0]  next_left_minus_one;
  logic         poisoned;
  logic         next_poisoned;
  logic [5:0]   row_pos;
  logic [5:0]   next_row_pos;
  logic [4:0]   row_left_minus_one;
  logic [4:0]   next_row_left_minus_one;
  logic         row_begun;
  logic         next_row_begun;
  logic [8:0]   current_offset;
  logic [8:0]   next_current_offset;
  logic         head_in_slot;
  logic         head_avail;
  logic [255:0] head_data;
  logic [3:0]   head_poison;
  logic [13:0]  head_meta;
  logic         head_sof;
  logic         head_eof;
  logic         head_abort;
  logic [5:0]   head_bytes;
  logic [4:0]   head_last;
  logic         row_start;
  logic [4:0]   remaining_minus_one;
  logic [5:0]   remaining;
  logic [11:0]  room_minus_one;
  logic         row_fits;
  logic         entry_fills;
  logic         entry_ends;
  logic [6:0]   entry_sum;
  logic [5:0]   entry_last;
  logic [8:0]   offset;
  logic [8:0]   next_offset;
  logic [31:0]  segment_lanes;
  logic [31:0]  wrap_lanes;
  logic [31:0]  byte_poison;
  logic         segment_poison;
  logic         place_free;
  logic         place_emit;
  logic         place_pop;
  logic         place_release;
  logic         place_frame_error;
  logic         item_segment;
  logic         item_done;
  logic [1:0]   item_status;
  logic [12:0]  item_bytes;
  logic         item_eof;

  // Placed item
  logic         placed_valid;
  logic [255:0] placed_data;
  logic [31:0]  placed_low;
  logic [31:0]  placed_high;
  logic [31:0]  placed_poison;
  logic         placed_carries;
  logic [63:14] placed_base_high;
  logic [10:0]  placed_row_low;
  logic [10:0]  placed_next_low;
  logic         placed_done;
  logic [1:0]   placed_status;
  logic [12:0]  placed_bytes;
  logic         placed_eof;
  logic [5:0]   placed_queue;
  logic [63:4]  placed_desc_addr;
  logic [15:0]  placed_index;
  logic         placed_interrupt;

  // Write beat assembly
  logic         held_valid;
  logic [63:5]  held_beat;
  logic [255:0] held_data;
  logic [31:0]  held_strb;
  logic [31:0]  held_poison;
  logic         tail_step;
  logic         next_tail_step;
  logic         row_in_sight;
  logic [31:0]  low_part;
  logic [31:0]  merged_strb;
  logic         has_high;
  logic         has_merged;
  logic         inw_free;
  logic         icp_free;
  logic         done_free;
  logic         out_emit;
  logic         out_done;
  logic         out_consume;
  logic [1:0]   held_op;
  logic [31:0]  emit_strb;
  logic         emit_silent;
  logic [31:0]  emit_from_item;
  logic [255:0] emit_data;
  logic [31:0]  emit_poison;
  logic [3:0]   word_poison;
  logic [63:5]  emit_addr;
  logic [63:5]  row_beat;
  logic [63:5]  next_beat;
  logic [63:14] base_above;
  logic [63:14] base_below;
  logic [63:14] row_high;
  logic [63:14] next_high;

  // Read the side data of committed rows ahead of the rows
  // The commit pointer is compared in Gray code straight from its synchronizer, so no decode stage
  // precedes the read. The scanner works from this side data, up to sixteen rows ahead of the head.
  assign meta_waiting = rd_commit_gray != meta_gray;
  assign meta_count = meta_write - meta_head;
  assign meta_claimed = {1'b0, meta_count} + {5'd0, rd_meta_en} + {5'd0, meta_returning};
  assign meta_issue = !link_flush && meta_waiting && meta_claimed < 6'd16;
  assign meta_ptr_next = meta_ptr + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_meta_en <= 1'b0;
      rd_meta_row <= 7'd0;
      meta_ptr <= 8'd0;
      meta_gray <= 8'd0;
      meta_returning <= 1'b0;
    end else if (link_flush) begin
      rd_meta_en <= 1'b0;
      meta_ptr <= 8'd0;
      meta_gray <= 8'd0;
      meta_returning <= 1'b0;
    end else begin
      rd_meta_en <= meta_issue;
      meta_returning <= rd_meta_en;
      if (meta_issue) begin
        rd_meta_row <= meta_ptr[6:0];
        meta_ptr <= meta_ptr_next;
        meta_gray <= meta_ptr_next ^ (meta_ptr_next >> 1);
      end
    end
  end

  // Issue row reads
  // A row is read once its side data has been read, or in the same cycle.
  assign rows_waiting = read_ptr != meta_ptr || meta_issue;
  assign slot_count = slot_write - slot_head;
  assign slot_claimed = {1'b0, slot_count} + {3'd0, rd_en} + {3'd0, returning};
  assign issue = !link_flush && rows_waiting && slot_claimed < 4'd4;
  assign read_ptr_next = read_ptr + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_row <= 7'd0;
      read_ptr <= 8'd0;
      returning <= 1'b0;
    end else if (link_flush) begin
      rd_en <= 1'b0;
      read_ptr <= 8'd0;
      returning <= 1'b0;
    end else begin
      rd_en <= issue;
      returning <= rd_en;
      if (issue) begin
        rd_row <= read_ptr[6:0];
        read_ptr <= read_ptr_next;
      end
    end
  end

  // Capture returned rows
  // The slot is chosen a cycle ahead, so each slot's enable comes from a flop. A slot written during a
  // flush holds nothing that is read, because the flush empties every slot.
  assign capture = returning && !link_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_select <= 4'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        capture_select[k] <= rd_en && slot_write_next[1:0] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (capture_select[k]) begin
        slot_data[k] <= rd_data;
        slot_poison[k] <= rd_poison;
      end
    end
  end

  // Capture returned side data
  assign meta_capture = meta_returning && !link_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_select <= 16'b0;
      sum_select <= 16'b0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        meta_select[k] <= rd_meta_en && meta_write_next[3:0] == 4'(k);
        sum_select[k] <= rd_meta_en && meta_write_next[3:0] == 4'(k + 1);
      end
    end
  end

  // Keep each row's byte count, and with the row before it the bytes of both and the flags of the later
  // one, so that the scanner reads a pair's figures from flops instead of adding them on its own path.
  assign captured_bytes = row_bytes(rd_meta[1], rd_meta[13], rd_meta[6:2]);

  always_ff @(posedge clk) begin
    if (meta_capture) begin
      last_bytes <= captured_bytes;
    end
    for (int k = 0; k < 16; k++) begin
      if (meta_select[k]) begin
        meta_store[k] <= rd_meta;
        meta_bytes[k] <= captured_bytes;
      end
      if (sum_select[k]) begin
        meta_sum[k] <= {1'b0, last_bytes} + {1'b0, captured_bytes};
        meta_next[k] <= rd_meta[1:0];
      end
    end
  end

  // Track the slot pointers
  // Whether the head and scanned rows are held here is kept in flops, because it selects many bits.
  assign slot_write_next = slot_write + {2'd0, capture};
  assign slot_head_next = slot_head + {2'd0, place_release};
  assign meta_write_next = meta_write + {4'd0, meta_capture};
  assign meta_head_next = meta_head + {4'd0, place_release};

  // Prepare the scanner's next position and its flags for a step of 0, 1 or 2 rows, so that the late
  // step decision only selects among them
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      meta_scan_step[step] = meta_scan + 5'(step);
      scan_stored_step[step] = meta_scan_step[step] != meta_write_next;
      pair_stored_step[step] = 5'(meta_write_next - meta_scan_step[step]) >= 5'd2;
    end
  end

  assign meta_scan_next = !scan_advance ? meta_scan_step[0] : scan_pair ? meta_scan_step[2] : meta_scan_step[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 3'd0;
      slot_head <= 3'd0;
      head_in_slot <= 1'b0;
      meta_write <= 5'd0;
      meta_head <= 5'd0;
      meta_scan <= 5'd0;
      head_meta_stored <= 1'b0;
      scan_stored <= 1'b0;
      pair_stored <= 1'b0;
    end else if (link_flush) begin
      slot_write <= 3'd0;
      slot_head <= 3'd0;
      head_in_slot <= 1'b0;
      meta_write <= 5'd0;
      meta_head <= 5'd0;
      meta_scan <= 5'd0;
      head_meta_stored <= 1'b0;
      scan_stored <= 1'b0;
      pair_stored <= 1'b0;
    end else begin
      slot_write <= slot_write_next;
      slot_head <= slot_head_next;
      head_in_slot <= slot_head_next != slot_write_next;
      meta_write <= meta_write_next;
      meta_head <= meta_head_next;
      meta_scan <= meta_scan_next;
      head_meta_stored <= meta_head_next != meta_write_next;
      scan_stored <= !scan_advance ? scan_stored_step[0] : scan_pair ? scan_stored_step[2] : scan_stored_step[1];
      pair_stored <= !scan_advance ? pair_stored_step[0] : scan_pair ? pair_stored_step[2] : pair_stored_step[1];
    end
  end

  // Select the scanned row
  // Side data returning this cycle is used straight from the staging when no older row waits.
  assign scan_avail = !link_flush && (scan_stored || meta_returning);
  assign scan_meta = scan_stored ? meta_store[meta_scan[3:0]] : rd_meta;
  assign scan_sof = scan_meta[0];
  assign scan_eof = scan_meta[1];
  assign scan_bytes = scan_stored ? meta_bytes[meta_scan[3:0]] : row_bytes(scan_meta[1], scan_meta[13], scan_meta[6:2]);

  // Decide whether the row needs another entry
  assign scan_start = scan_sof && !scan_begun;
  assign scan_state_row = scan_start ? FRAME_PLACE : scan_state;
  assign scan_room_row = scan_start ? 13'd0 : scan_room;
  assign scan_queue_row = scan_start ? scan_meta[12:7] : scan_queue;
  assign scan_need = scan_room_row < {7'd0, scan_bytes};

  // Look at the following row too
  // A frame's middle rows need no entry while the room lasts, so the scanner steps over two of them in
  // one cycle. This lets it move ahead of the head again after it has waited for a take.
  assign pair_sum = meta_sum[meta_scan[3:0]];
  assign pair_next = meta_next[meta_scan[3:0]];
  assign pair_need = scan_room < {6'd0, pair_sum};
  assign scan_pair = pair_stored && !scan_start && scan_state == FRAME_PLACE && !scan_eof && !pair_next[0] && !pair_need;
  assign single_room = scan_room_row - {7'd0, scan_bytes};
  assign pair_room = scan_room - {6'd0, pair_sum};
  assign scan_step_eof = scan_pair ? pair_next[1] : scan_eof;

  // Match take answers
  // A take still open when the link side flushes is answered stale: its entry completes with RESET.
  assign take_busy = take_valid || take_wait;
  assign take_answer = (take_done || take_none) && (take_wait || (take_valid && take_ready));
  assign answer_stale = take_stale || link_flush;

  // Check whether the answer covers the waiting row
  // Fewer than 32 bytes of the waiting row are uncovered, so the shortfall fits in six bits and no adder
  // sits on the path from the answer.
  assign scan_shortfall = scan_bytes - 6'd1 - scan_room[5:0];
  assign scan_covered = take_entry[28:23] != 6'd0 || take_entry[22:17] >= scan_shortfall;
  assign scan_room_answered = scan_room + {1'b0, take_entry[28:17]} + 13'd1;

  // Step past the row once it is covered, dropped or stray
  always_comb begin
    if (link_flush) begin
      scan_advance = 1'b0;
    end else if (take_answer && !answer_stale) begin
      scan_advance = take_none || scan_covered;
    end else begin
      scan_advance = scan_avail && (scan_state_row != FRAME_PLACE || !scan_need);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= FRAME_IDLE;
      scan_room <= 13'd0;
      scan_queue <= 6'd0;
      scan_begun <= 1'b0;
      take_valid <= 1'b0;
      take_queue <= 6'd0;
      take_wait <= 1'b0;
      take_stale <= 1'b0;
      rx_dropped <= 1'b0;
      drop_queue <= 6'd0;
    end else begin
      rx_dropped <= 1'b0;

      // Track the take handshake
      if (take_valid && take_ready) begin
        take_valid <= 1'b0;
      end
      if (take_answer) begin
        take_wait <= 1'b0;
      end else if (take_valid && take_ready) begin
        take_wait <= 1'b1;
      end
      if (take_answer) begin
        take_stale <= 1'b0;
      end else if (link_flush && take_busy) begin
        take_stale <= 1'b1;
      end

      // Scan rows
      if (link_flush) begin
        scan_state <= FRAME_IDLE;
        scan_room <= 13'd0;
        scan_begun <= 1'b0;
      end else if (take_answer && !answer_stale && take_none) begin
        rx_dropped <= 1'b1;
        drop_queue <= take_queue;
        scan_room <= 13'd0;
        scan_begun <= 1'b0;
        scan_state <= scan_eof ? FRAME_IDLE : FRAME_DROP;
      end else if (take_answer && !answer_stale) begin
        // Move on at once when the answer covers the row, as the placement may use it in this cycle
        if (scan_covered) begin
          scan_begun <= 1'b0;
          scan_room <= scan_room_answered - {7'd0, scan_bytes};
          scan_state <= scan_eof ? FRAME_IDLE : FRAME_PLACE;
        end else begin
          scan_room <= scan_room_answered;
        end
      end else if (scan_avail) begin
        case (scan_state_row)
          FRAME_IDLE: begin
            rx_dropped <= 1'b1;
            drop_queue <= scan_meta[12:7];
          end
          FRAME_DROP: begin
            scan_begun <= 1'b0;
            if (scan_eof) begin
              scan_state <= FRAME_IDLE;
            end
          end
          default: begin
            scan_queue <= scan_queue_row;
            if (!scan_need) begin
              scan_begun <= 1'b0;
              scan_room <= scan_pair ? pair_room : single_room;
              scan_state <= scan_step_eof ? FRAME_IDLE : FRAME_PLACE;
            end else begin
              scan_begun <= 1'b1;
              scan_room <= scan_room_row;
              scan_state <= FRAME_PLACE;
              if (!take_busy && entry_count != 2'd2) begin
                take_valid <= 1'b1;
                take_queue <= scan_queue_row;
              end
            end
          end
        endcase
      end
    end
  end

  // Build the entry from the take answer
  // The entry starts at byte scan_room of the waiting row, so the row's byte 0 sits that far below the buffer.
  assign take_buffer = take_entry[92:29];
  assign take_offset = scan_room[4:0];

  always_comb begin
    entry_new.none = take_none;
    entry_new.stale = answer_stale;
    entry_new.owner_queue = take_queue;
    entry_new.desc_addr = take_entry[152:93];
    entry_new.index = take_entry[15:0];
    entry_new.interrupt_flag = take_entry[16];
    entry_new.length_minus_one = take_entry[28:17];
    entry_new.buffer_beat = take_buffer[63:5];
    entry_new.below = take_buffer[4:0] < take_offset;
    entry_new.rotation = take_buffer[4:0] - take_offset;
  end

  // Queue taken entries
  // An answer that finds the queue empty is used by the placement in the cycle it arrives. Every answer
  // is stored, and one used at once is passed over by the read index.
  assign entry_push = take_answer && (take_done || !answer_stale);
  assign entry_valid = entry_count != 2'd0 || entry_push;
  assign entry_head = (entry_count == 2'd0) ? entry_new : entry_store[entry_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      if (entry_push && !entry_pop) begin
        entry_count <= entry_count + 2'd1;
      end else if (entry_pop && !entry_push) begin
        entry_count <= entry_count - 2'd1;
      end
      if (entry_push) begin
        entry_write <= !entry_write;
      end
      if (entry_pop) begin
        entry_read <= !entry_read;
      end
    end
  end

  // The free slot takes every cycle's answer, and keeps it when a push advances the write index.
  always_ff @(posedge clk) begin
    if (entry_count != 2'd2) begin
      entry_store[entry_write] <= entry_new;
    end
  end

  // Select the head row
  assign head_avail = !link_flush && (head_in_slot || returning);
  assign head_data = head_in_slot ? slot_data[slot_head[1:0]] : rd_data;
  assign head_poison = head_in_slot ? slot_poison[slot_head[1:0]] : rd_poison;
  assign head_meta = head_meta_stored ? meta_store[meta_head[3:0]] : rd_meta;
  assign head_sof = head_meta[0];
  assign head_eof = head_meta[1];
  assign head_abort = head_meta[1] && head_meta[13];
  assign head_bytes = row_bytes(head_meta[1], head_meta[13], head_meta[6:2]);
  assign head_last = (head_meta[1] && head_meta[6:2] != 5'd0) ? head_meta[6:2] - 5'd1 : 5'd31;

  // Size the segment
  // Counts are kept minus one and the rest of a begun row in a register, so that no adder precedes the
  // compare.
  assign row_start = head_sof && !row_begun;
  assign place_state_row = row_start ? FRAME_PLACE : place_state;
  assign remaining_minus_one = row_begun ? row_left_minus_one : head_last;
  assign remaining = {1'b0, remaining_minus_one} + 6'd1;
  assign room_minus_one = active ? left_minus_one : entry_head.length_minus_one;
  assign row_fits = {7'd0, remaining_minus_one} <= room_minus_one;
  assign entry_fills = room_minus_one <= {7'd0, remaining_minus_one};
  assign entry_ends = entry_fills || (head_eof && row_fits);
  assign entry_sum = {1'b0, row_pos} + {1'b0, room_minus_one[5:0]};
  assign entry_last = (room_minus_one[11:6] != 6'd0 || entry_sum[6]) ? 6'd63 : entry_sum[5:0];
  assign offset = active ? current_offset : {9{entry_head.below}};
  assign next_offset = active ? current_offset + 9'd1 : {8'd0, !entry_head.below};

  // Mark the bytes of the segment and those that wrap into the next beat
  // The segment ends at the row's last byte or the entry's, whichever comes first, so both bounds apply.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      segment_lanes[i] = (6'(i) >= row_pos) && (6'(i) < head_bytes) && (6'(i) <= entry_last);
      byte_poison[i] = head_poison[i / 8];
    end
  end

  assign wrap_lanes = ~(32'hffff_ffff >> entry_head.rotation);
  assign segment_poison = (segment_lanes & byte_poison) != 32'b0;

  // Choose the placement step
  assign place_free = !placed_valid || out_consume;

  always_comb begin
    place_emit = 1'b0;
    place_pop = 1'b0;
    place_release = 1'b0;
    place_frame_error = 1'b0;
    item_segment = 1'b0;
    item_done = 1'b0;
    item_status = STATUS_OK;
    item_bytes = written;
    item_eof = 1'b0;
    next_active = active;
    next_written = written;
    next_left_minus_one = left_minus_one;
    next_poisoned = poisoned;
    next_row_pos = row_pos;
    next_row_left_minus_one = row_left_minus_one;
    next_row_begun = row_begun;
    next_place_state = place_state;
    next_current_offset = current_offset;

    if (place_free && link_flush) begin
      next_row_pos = 6'd0;
      next_row_begun = 1'b0;
      next_place_state = FRAME_IDLE;
      if (entry_valid && !entry_head.none) begin
        place_emit = 1'b1;
        place_pop = 1'b1;
        item_done = 1'b1;
        item_status = STATUS_RESET;
        next_active = 1'b0;
        next_written = 13'd0;
        next_poisoned = 1'b0;
      end else if (entry_valid) begin
        place_pop = 1'b1;
      end
    end else if (place_free && entry_valid && entry_head.stale && !active) begin
      place_emit = 1'b1;
      place_pop = 1'b1;
      item_done = 1'b1;
      item_status = STATUS_RESET;
    end else if (place_free && head_avail) begin
      if (row_start && active) begin
        // Close the entry of a frame that lost its end
        place_emit = 1'b1;
        place_pop = 1'b1;
        place_frame_error = 1'b1;
        item_done = 1'b1;
        item_status = STATUS_FRAME_ERROR;
        item_eof = 1'b1;
        next_active = 1'b0;
        next_written = 13'd0;
        next_poisoned = 1'b0;
        next_row_begun = 1'b1;
        next_row_left_minus_one = head_last;
        next_place_state = FRAME_PLACE;
      end else if (place_state_row == FRAME_IDLE) begin
        place_release = 1'b1;
      end else if (place_state_row == FRAME_DROP) begin
        place_release = 1'b1;
        place_frame_error = head_abort;
        next_row_pos = 6'd0;
        next_row_begun = 1'b0;
        next_place_state = head_eof ? FRAME_IDLE : FRAME_DROP;
      end else if (head_abort) begin
        // Close the partly filled entry of an aborted frame
        place_frame_error = 1'b1;
        place_release = 1'b1;
        next_row_pos = 6'd0;
        next_row_begun = 1'b0;
        next_place_state = FRAME_IDLE;
        if (active) begin
          place_emit = 1'b1;
          place_pop = 1'b1;
          item_done = 1'b1;
          item_status = STATUS_FRAME_ERROR;
          item_eof = 1'b1;
          next_active = 1'b0;
          next_written = 13'd0;
          next_poisoned = 1'b0;
        end
      end else if (!active && entry_valid && entry_head.none) begin
        place_pop = 1'b1;
        place_release = 1'b1;
        next_row_pos = 6'd0;
        next_row_begun = 1'b0;
        next_place_state = head_eof ? FRAME_IDLE : FRAME_DROP;
      end else if (active || entry_valid) begin
        // Place one segment
        place_emit = 1'b1;
        item_segment = 1'b1;
        item_done = entry_ends;
        item_bytes = row_fits ? written + {7'd0, remaining} : {1'b0, entry_head.length_minus_one} + 13'd1;
        item_eof = head_eof && row_fits;
        item_status = (poisoned || segment_poison) ? STATUS_DATA_ERROR : STATUS_OK;
        if (entry_ends) begin
          place_pop = 1'b1;
          next_active = 1'b0;
          next_written = 13'd0;
          next_poisoned = 1'b0;
        end else begin
          next_active = 1'b1;
          next_written = written + {7'd0, remaining};
          next_left_minus_one = room_minus_one - {6'd0, remaining};
          next_poisoned = poisoned || segment_poison;
        end
        if (row_fits) begin
          place_release = 1'b1;
          next_row_pos = 6'd0;
          next_row_begun = 1'b0;
          next_place_state = head_eof ? FRAME_IDLE : FRAME_PLACE;
          next_current_offset = next_offset;
        end else begin
          next_row_pos = entry_last + 6'd1;
          next_row_left_minus_one = remaining_minus_one - room_minus_one[4:0] - 5'd1;
          next_row_begun = 1'b1;
          next_place_state = FRAME_PLACE;
        end
      end
    end
  end

  assign entry_pop = place_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      written <= 13'd0;
      left_minus_one <= 12'd0;
      poisoned <= 1'b0;
      row_pos <= 6'd0;
      row_left_minus_one <= 5'd0;
      row_begun <= 1'b0;
      place_state <= FRAME_IDLE;
      current_offset <= 9'd0;
      rd_release <= 1'b0;
      rx_frame_error <= 1'b0;
    end else begin
      active <= next_active;
      written <= next_written;
      left_minus_one <= next_left_minus_one;
      poisoned <= next_poisoned;
      row_pos <= next_row_pos;
      row_left_minus_one <= next_row_left_minus_one;
      row_begun <= next_row_begun;
      place_state <= next_place_state;
      current_offset <= next_current_offset;
      rd_release <= place_release;
      rx_frame_error <= place_frame_error;
    end
  end

  // Register the placed item
  // The fields load whenever the register is free, whether or not an item is placed, to keep the
  // placement decision off their enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
      placed_carries <= 1'b0;
    end else if (place_free) begin
      placed_valid <= place_emit;
      placed_carries <= place_emit && item_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (place_free) begin
      placed_data <= rotate_row(head_data, entry_head.rotation);
      placed_low <= rotate_lanes(segment_lanes & ~wrap_lanes, entry_head.rotation);
      placed_high <= rotate_lanes(segment_lanes & wrap_lanes, entry_head.rotation);
      placed_poison <= rotate_lanes(byte_poison, entry_head.rotation);
      placed_base_high <= entry_head.buffer_beat[63:14];
      placed_row_low <= {2'b00, entry_head.buffer_beat[13:5]} + {{2{offset[8]}}, offset};
      placed_next_low <= {2'b00, entry_head.buffer_beat[13:5]} + {{2{next_offset[8]}}, next_offset};
      placed_done <= item_done;
      placed_status <= item_status;
      placed_bytes <= item_bytes;
      placed_eof <= item_eof;
      placed_queue <= entry_head.owner_queue;
      placed_desc_addr <= entry_head.desc_addr;
      placed_index <= entry_head.index;
      placed_interrupt <= entry_head.interrupt_flag;
    end
  end

  // Look for a row on its way
  // At the link rate a row's pointer is seen before the previous row leaves the placement, so an empty
  // pipeline means that the link has paused.
  assign row_in_sight = meta_waiting || rows_waiting || rd_en || returning || slot_count != 3'd0;

  // Merge with the held bytes
  // A closing item carries no bytes, so its lane masks are ignored.
  assign low_part = placed_carries ? placed_low : 32'b0;
  assign merged_strb = held_strb | low_part;
  assign has_high = placed_carries && placed_high != 32'b0;
  assign has_merged = merged_strb != 32'b0;

  // Decide the write beat
  // A done beat waits until the completion record slot is free, so its record can be pushed on acceptance.
  // An entry whose last item reaches into the next beat sends that beat in a second step.
  assign inw_free = !inw_valid || inw_ready;
  assign icp_free = !icp_valid || icp_ready;
  assign done_free = inw_free && icp_free && !(inw_valid && inw_done);

  always_comb begin
    out_emit = 1'b0;
    out_done = 1'b0;
    out_consume = 1'b0;
    held_op = HELD_KEEP;
    next_tail_step = tail_step;
    if (placed_valid) begin
      if (tail_step) begin
        if (done_free) begin
          out_emit = 1'b1;
          out_done = 1'b1;
          out_consume = 1'b1;
          next_tail_step = 1'b0;
        end
      end else if (has_high && placed_done && has_merged) begin
        if (inw_free) begin
          out_emit = 1'b1;
          held_op = HELD_CLEAR;
          next_tail_step = 1'b1;
        end
      end else if (has_high && placed_done) begin
        next_tail_step = 1'b1;
      end else if (has_high && has_merged) begin
        if (inw_free) begin
          out_emit = 1'b1;
          out_consume = 1'b1;
          held_op = HELD_LOAD;
        end
      end else if (has_high) begin
        out_consume = 1'b1;
        held_op = HELD_LOAD;
      end else if (placed_done) begin
        if (done_free) begin
          out_emit = 1'b1;
          out_done = 1'b1;
          out_consume = 1'b1;
          held_op = HELD_CLEAR;
        end
      end else if (inw_free) begin
        out_emit = 1'b1;
        out_consume = 1'b1;
        held_op = HELD_CLEAR;
      end
    end else if (held_valid && !row_in_sight && inw_free) begin
      // Send a partial beat when the next row is late, to bound the transit of its bytes
      out_emit = 1'b1;
      held_op = HELD_CLEAR;
    end
  end

  // Step the upper beat bits
  // The offset within an entry is small, so its low nine bits are added in the placement and the upper
  // bits move by at most one. Each carry is written as a reduction, so that it forms a tree, not a chain.
  always_comb begin
    for (int i = 0; i < 50; i++) begin
      logic [49:0] lower;
      lower = (50'd1 << i) - 50'd1;
      base_above[14 + i] = placed_base_high[14 + i] ^ ((placed_base_high | ~lower) == {50{1'b1}});
      base_below[14 + i] = placed_base_high[14 + i] ^ ((placed_base_high & lower) == 50'd0);
    end
  end

  // Form the beat addresses
  assign row_high = (placed_row_low[10:9] == 2'b01) ? base_above
                  : (placed_row_low[10:9] == 2'b11) ? base_below
                  : placed_base_high;
  assign next_high = (placed_next_low[10:9] == 2'b01) ? base_above
                   : (placed_next_low[10:9] == 2'b11) ? base_below
                   : placed_base_high;
  assign row_beat = {row_high, placed_row_low[8:0]};
  assign next_beat = {next_high, placed_next_low[8:0]};

  // Assemble the write beat
  assign emit_addr = tail_step ? next_beat : (placed_valid ? row_beat : held_beat);
  assign emit_strb = tail_step ? placed_high : merged_strb;
  assign emit_from_item = tail_step ? placed_high : low_part;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (emit_from_item[lane]) begin
        emit_data[8*lane +: 8] = placed_data[8*lane +: 8];
        emit_poison[lane] = placed_poison[lane];
      end else if (held_strb[lane]) begin
        emit_data[8*lane +: 8] = held_data[8*lane +: 8];
        emit_poison[lane] = held_poison[lane];
      end else begin
        emit_data[8*lane +: 8] = 8'h00;
        emit_poison[lane] = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      word_poison[k] = emit_poison[8*k +: 8] != 8'h00;
    end
  end

  // Hold the bytes of the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_strb <= 32'b0;
      tail_step <= 1'b0;
    end else begin
      tail_step <= next_tail_step;
      if (held_op == HELD_CLEAR) begin
        held_valid <= 1'b0;
        held_strb <= 32'b0;
      end else if (held_op == HELD_LOAD) begin
        held_valid <= 1'b1;
        held_strb <= placed_high;
      end
    end
  end

  // Every consumed item either clears the held bytes or replaces them, so the data follows each consume.
  always_ff @(posedge clk) begin
    if (out_consume) begin
      held_beat <= next_beat;
      held_data <= placed_data;
      held_poison <= placed_poison;
    end
  end

  // Drive the write beat
  // An entry closed by an abort, or by a frame that lost its end, may have no byte left to write. Its
  // closing beat is marked silent, so the port reports it in order without a transfer. Only an entry
  // closed by a link reset before its first byte shows a beat with no byte enabled.
  assign emit_silent = out_done && emit_strb == 32'b0 && !(placed_status == STATUS_RESET && placed_bytes == 13'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inw_valid <= 1'b0;
      inw_done <= 1'b0;
      inw_silent <= 1'b0;
    end else if (inw_free) begin
      inw_valid <= out_emit;
      inw_done <= out_done;
      inw_silent <= out_emit && emit_silent;
    end
  end

  always_ff @(posedge clk) begin
    if (inw_free) begin
      inw_addr <= emit_addr;
      inw_strb <= emit_strb;
      inw_data <= emit_data;
      inw_ecc <= secded_encode_beat(emit_data, word_poison);
    end
  end

  // Push the completion record when the last beat is handed over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icp_valid <= 1'b0;
    end else if (inw_valid && inw_ready && inw_done) begin
      icp_valid <= 1'b1;
    end else if (icp_ready) begin
      icp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_emit && out_done) begin
      icp_queue <= placed_queue;
      icp_desc_addr <= placed_desc_addr;
      icp_index <= placed_index;
      icp_bytes <= placed_bytes;
      icp_status <= placed_status;
      icp_eof <= placed_eof;
      icp_int <= placed_interrupt;
    end
  end

  // Check the pipeline invariants
  assign commit_ptr = from_gray(rd_commit_gray);
  assign rows_ready = commit_ptr - meta_ptr;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_done || take_none) || take_wait || (take_valid && take_ready))
        else $error("qde_in_drain: take answer without a take");
      assert (!(placed_valid && held_valid) || held_beat == row_beat)
        else $error("qde_in_drain: held bytes belong to another beat");
      assert (!(inw_valid && inw_ready && inw_done && icp_valid && !icp_ready))
        else $error("qde_in_drain: completion record overrun");
      assert (link_flush || 5'(meta_scan - meta_head) <= 5'(meta_write - meta_head))
        else $error("qde_in_drain: scanner behind the head row");
      assert (link_flush || 8'(meta_ptr - read_ptr) <= 8'd16)
        else $error("qde_in_drain: row read ahead of its side data");
      assert (link_flush || rows_ready <= 8'd128)
        else $error("qde_in_drain: commit pointer behind the read pointer");
      assert (!(entry_push && entry_count == 2'd2))
        else $error("qde_in_drain: entry queue overrun");
      assert (!(placed_valid && !tail_step && !has_high && !placed_done) || merged_strb[31])
        else $error("qde_in_drain: open beat left unfinished");
    end
  end

endmodule
