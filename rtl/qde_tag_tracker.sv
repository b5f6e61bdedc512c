// Read tag tracker

module qde_tag_tracker
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_flush,

  input  logic         lrq_valid,
  output logic         lrq_ready,
  input  logic [5:0]   lrq_queue,
  input  logic [63:6]  lrq_address,

  output logic         drt_valid,
  input  logic         drt_ready,
  output logic [5:0]   drt_queue,
  output logic         drt_beat,
  output logic [255:0] drt_data,
  output logic [31:0]  drt_ecc,
  output logic         drt_err,
  output logic         drt_discard,

  input  logic         oen_valid,
  output logic         oen_ready,
  input  logic [5:0]   oen_queue,
  input  logic [15:0]  oen_index,
  input  logic [63:4]  oen_desc_address,
  input  logic [63:0]  oen_buffer_address,
  input  logic [11:0]  oen_length_minus_one,
  input  logic         oen_eof,
  input  logic         oen_interrupt,
  input  logic         oen_abort,

  input  logic [OUT_POINTER_BITS-1:0] stage_read_ptr,
  input  logic [OUT_POINTER_BITS-1:0] stage_read_next,
  input  logic [OUT_POINTER_BITS-1:0] stage_commit_next,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [19:0]  rec_data,

  output logic         obq_valid,
  input  logic         obq_ready,
  output logic [5:0]   obq_queue,
  output logic [15:0]  obq_index,
  output logic [63:4]  obq_desc_address,
  output logic [11:0]  obq_length_minus_one,
  output logic         obq_interrupt,
  output logic         obq_reset,

  output logic         lrd_valid,
  input  logic         lrd_ready,
  output logic [63:6]  lrd_address,
  output logic [5:0]   lrd_tag,

  output logic         drd_valid,
  input  logic         drd_ready,
  output logic [63:5]  drd_address,
  output logic [2:0]   drd_beats,
  output logic [5:0]   drd_tag,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  output logic         rsp_hold,
  input  logic [5:0]   rsp_tag,
  input  logic [255:0] rsp_data,
  input  logic [31:0]  rsp_ecc,
  input  logic         rsp_last,
  input  logic         rsp_err,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_data,
  output logic [31:0]  ret_ecc,
  output logic         ret_err,
  output logic [4:0]   ret_tag,
  output logic         ret_discard,
  output logic         ret_first,
  output logic         ret_last,
  output logic [OUT_POS_BITS-1:0] ret_pos,
  output logic [4:0]   ret_lo,
  output logic [4:0]   ret_hi,
  output logic         ret_frame_end
);

  // Staging ring
  // The packed position counts bytes over two laps of the ring, so that the reservation can tell a full
  // ring from an empty one. Annotated positions are within one lap, but may run past its end by up to a
  // read, and the fill wraps them.
  localparam int RING_BYTES = 32 * OUT_STAGE_ROWS;
  localparam int RING_COUNT = 2 * OUT_STAGE_ROWS;

  typedef logic [OUT_POINTER_BITS+4:0] pack_t;

  // Advance a packed position by up to a read of bytes
  function automatic pack_t pack_advance(input pack_t position, input logic [7:0] bytes);
    logic [OUT_POINTER_BITS+5:0] sum;
    sum = {1'b0, position} + (OUT_POINTER_BITS + 6)'(bytes);
    if (sum >= (OUT_POINTER_BITS + 6)'(2 * RING_BYTES)) begin
      sum = sum - (OUT_POINTER_BITS + 6)'(2 * RING_BYTES);
    end
    return pack_t'(sum);
  endfunction

  // Step a row count around both laps
  function automatic logic [OUT_POINTER_BITS-1:0] count_step(input logic [OUT_POINTER_BITS-1:0] count,
                                                            input logic step);
    if (step) begin
      return (int'(count) == RING_COUNT - 1) ? '0 : count + OUT_POINTER_BITS'(1);
    end
    return count;
  endfunction

  // Lowest set bit of a vector
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [4:0] one_hot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      index = index | ({5{one_hot[i]}} & i[4:0]);
    end
    return index;
  endfunction

  // Intake queue of two entries
  logic [5:0]   entry_queue [2];
  logic [15:0]  entry_index [2];
  logic [63:4]  entry_desc_address [2];
  logic [63:0]  entry_buffer_address [2];
  logic [11:0]  entry_length [2];
  logic         entry_eof [2];
  logic         entry_interrupt [2];
  logic         entry_abort [2];
  logic [1:0]   entry_count;
  logic         entry_read;
  logic         entry_write;
  logic         entry_push;
  logic         entry_pop;

  assign entry_push = oen_valid && oen_ready;

  always_ff @(posedge clk) begin
    if (entry_push) begin
      entry_queue[entry_write] <= oen_queue;
      entry_index[entry_write] <= oen_index;
      entry_desc_address[entry_write] <= oen_desc_address;
      entry_buffer_address[entry_write] <= oen_buffer_address;
      entry_length[entry_write] <= oen_length_minus_one;
      entry_eof[entry_write] <= oen_eof;
      entry_interrupt[entry_write] <= oen_interrupt;
      entry_abort[entry_write] <= oen_abort;
    end
  end

  logic [1:0] entry_count_next;

  always_comb begin
    entry_count_next = entry_count;
    if (entry_push && !entry_pop) begin
      entry_count_next = entry_count + 2'd1;
    end else if (entry_pop && !entry_push) begin
      entry_count_next = entry_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_read <= 1'b0;
      entry_write <= 1'b0;
      oen_ready <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      if (entry_push) begin
        entry_write <= !entry_write;
      end
      if (entry_pop) begin
        entry_read <= !entry_read;
      end
      oen_ready <= entry_count_next != 2'd2;
    end
  end

  // Head entry
  logic         head_valid;
  logic [5:0]   head_queue;
  logic [63:0]  head_buffer_address;
  logic [11:0]  head_length;
  logic         head_eof;
  logic         head_abort;

  assign head_valid = entry_count != 2'd0;
  assign head_queue = entry_queue[entry_read];
  assign head_buffer_address = entry_buffer_address[entry_read];
  assign head_length = entry_length[entry_read];
  assign head_eof = entry_eof[entry_read];
  assign head_abort = entry_abort[entry_read];

  // Frame state at the intake
  logic frame_open;
  logic drop_frame;
  logic dropping;

  assign dropping = link_flush || drop_frame;

  // Split stage state
  logic         split_valid;
  logic         split_abort;
  logic [63:5]  split_address;
  logic [7:0]   split_left;
  logic         split_last_read;
  logic [7:0]   split_bytes;
  logic [4:0]   split_lo;
  logic [4:0]   split_lane_last;
  logic         split_eof;
  pack_t        pack_pos;

  // Next read stage state
  logic         next_valid;
  logic         next_pad;
  logic [63:5]  next_address;
  logic [2:0]   next_beats;
  logic [OUT_POS_BITS-1:0] next_base;
  logic [4:0]   next_lo;
  logic [4:0]   next_hi;
  logic         next_frame_end;
  logic [OUT_POINTER_BITS-1:0] next_rows_end;
  logic [7:0]   next_link_bytes;

  // Issued read stage state
  logic         read_valid;
  logic [63:5]  read_address;
  logic [2:0]   read_beats;
  logic [4:0]   read_tag;

  // Output registers toward the link and the completion unit
  logic         rec_valid_q;
  logic [19:0]  rec_data_q;
  logic         obq_valid_q;
  logic         rec_open;
  logic         obq_open;

  assign rec_open = !rec_valid_q || rec_ready;
  assign obq_open = !obq_valid_q || obq_ready;

  // Tag state
  logic [31:0]  tag_busy;
  logic [31:0]  tag_discard;
  logic [OUT_POS_BITS-1:0] tag_base [NUM_TAGS];
  logic [4:0]   tag_lo [NUM_TAGS];
  logic [4:0]   tag_hi [NUM_TAGS];
  logic         tag_frame_end [NUM_TAGS];

  // Pad request for an aborted frame
  logic         pad_valid;
  logic [OUT_POS_BITS-1:0] pad_base;
  logic [4:0]   pad_lo;

  // Decide the read split
  logic [2:0]   split_beats;
  logic [4:0]   split_hi;
  pack_t        pos_after;
  logic [OUT_POINTER_BITS-1:0] rows_after;
  logic [OUT_POINTER_BITS-1:0] rows_padded;
  logic         split_frame_end;
  logic         pad_needed;
  logic [OUT_POS_BITS-1:0] pack_ring;
  logic [OUT_POS_BITS-1:0] pack_base;

  assign split_beats = split_last_read ? split_left[2:0] : 3'd5;
  assign split_hi = split_last_read ? split_lane_last : 5'd31;
  assign pos_after = pack_advance(pack_pos, split_bytes);
  assign rows_after = count_step(pos_after[OUT_POINTER_BITS+4:5], pos_after[4:0] != 5'd0);
  assign rows_padded = count_step(pack_pos[OUT_POINTER_BITS+4:5], pad_needed);
  assign split_frame_end = split_last_read && split_eof;
  assign pad_needed = pack_pos[4:0] != 5'd0;

  // Count the link bytes of the read, its last row whole at a frame end
  logic [4:0] split_tail;
  logic [4:0] split_row_fill;
  logic [7:0] split_link_bytes;

  assign split_tail = pack_pos[4:0] + split_bytes[4:0];
  assign split_row_fill = split_frame_end ? 5'd0 - split_tail : 5'd0;
  assign split_link_bytes = split_bytes + {3'b0, split_row_fill};

  // Place the read in the ring
  // The base is the ring position of lane 0 of the first beat, so it lies below the packed position by
  // the start lane and wraps below row 0 to the end of the ring.
  assign pack_ring = (int'(pack_pos) >= RING_BYTES) ? OUT_POS_BITS'(int'(pack_pos) - RING_BYTES)
                                                     : OUT_POS_BITS'(pack_pos);
  assign pack_base = (pack_ring < OUT_POS_BITS'(split_lo))
                   ? OUT_POS_BITS'(int'(pack_ring) + RING_BYTES - int'(split_lo))
                   : pack_ring - OUT_POS_BITS'(split_lo);

  // Check staging rows against the read pointer
  logic [OUT_POINTER_BITS-1:0] read_ptr;
  logic [OUT_POINTER_BITS:0]   rows_ahead;
  logic                        rows_fit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= stage_read_ptr;
    end
  end

  assign rows_ahead = (next_rows_end >= read_ptr)
                    ? (OUT_POINTER_BITS + 1)'(next_rows_end - read_ptr)
                    : (OUT_POINTER_BITS + 1)'(int'(next_rows_end) + RING_COUNT - int'(read_ptr));
  assign rows_fit = int'(rows_ahead) <= OUT_STAGE_ROWS;

  // Pace data reads to the link rate
  // Returns are held to the link below, so reads issued far ahead of the link would only queue at the fabric,
  // where descriptor line reads wait behind them. A read needs a credit of 0 or more and spends its link bytes,
  // and the credit gains 25 bytes a cycle up to PACE_BURST, which lets reads catch up on cycles lost to other
  // causes. Both next values are formed from flops, so the issue decision only selects one.
  localparam int PACE_GAIN = 25;
  localparam int PACE_BURST = 512;

  logic signed [11:0] pace_credit;
  logic signed [12:0] pace_gained;
  logic signed [12:0] pace_spent;
  logic signed [11:0] pace_idle;
  logic signed [11:0] pace_issue;
  logic               pace_open;

  assign pace_gained = 13'(pace_credit) + 13'(PACE_GAIN);
  assign pace_spent = pace_gained - 13'(next_link_bytes);
  assign pace_idle = (pace_gained > 13'(PACE_BURST)) ? 12'(PACE_BURST) : 12'(pace_gained);
  assign pace_issue = (pace_spent > 13'(PACE_BURST)) ? 12'(PACE_BURST) : 12'(pace_spent);
  assign pace_open = !pace_credit[11];

  // Return beat decode
  logic         rsp_accept;
  logic         rsp_for_data;
  logic         rsp_for_desc;
  logic [4:0]   rsp_data_tag;
  logic [3:0]   rsp_desc_tag;
  logic [31:0]  freed_tags;

  assign rsp_accept = rsp_valid && rsp_ready;
  assign rsp_data_tag = rsp_tag[4:0];
  assign rsp_desc_tag = rsp_tag[3:0];
  assign rsp_for_data = !rsp_tag[5] && (32'(rsp_data_tag) < NUM_TAGS);
  assign rsp_for_desc = (rsp_tag[5:4] == 2'b10) && (32'(rsp_desc_tag) < DESC_TAGS);
  assign freed_tags = (rsp_accept && rsp_last && rsp_for_data) ? (32'd1 << rsp_data_tag) : 32'd0;

  // Allocate a data tag
  // The tag freed this cycle is handed out only when no other is free, which keeps the
  // priority logic off the path from the return beat.
  logic        idle_tag_found;
  logic        tag_available;
  logic [31:0] alloc_one_hot;
  logic [4:0]  alloc_tag;

  assign idle_tag_found = tag_busy != 32'hffff_ffff;
  assign tag_available = idle_tag_found || (freed_tags != 32'd0);
  assign alloc_one_hot = idle_tag_found ? lowest_one(~tag_busy) : freed_tags;
  assign alloc_tag = one_hot_index(alloc_one_hot);

  // Move reads down the issue pipeline
  logic read_open;
  logic next_move;
  logic read_load;
  logic pad_load;
  logic next_open;
  logic split_step;
  logic split_finishing;
  logic split_open;

  assign read_open = !read_valid || drd_ready;
  assign next_move = next_valid && !link_flush
                   && (next_pad ? !pad_valid : (read_open && tag_available && rows_fit && pace_open));
  assign read_load = next_move && !next_pad;
  assign pad_load = next_move && next_pad;
  assign next_open = !next_valid || next_move;
  assign split_step = split_valid && next_open && !link_flush;
  assign split_finishing = split_step && (split_abort || split_last_read);
  assign split_open = !split_valid || split_finishing;

  // Spend or gain pacing credit
  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      pace_credit <= 12'(PACE_BURST);
    end else if (read_load) begin
      pace_credit <= pace_issue;
    end else begin
      pace_credit <= pace_idle;
    end
  end

  // Pop the intake head
  logic pop_normal;
  logic pop_abort;
  logic pop_reset;
  logic abort_record;

  assign pop_normal = head_valid && !dropping && !head_abort && split_open && rec_open && obq_open;
  assign abort_record = frame_open && split_open && rec_open;
  assign pop_abort = head_valid && !dropping && head_abort && (!frame_open || abort_record);
  assign pop_reset = head_valid && dropping && (head_abort || obq_open);
  assign entry_pop = pop_normal || pop_abort || pop_reset;

  // Track the frame open at the intake
  logic frame_open_next;

  always_comb begin
    frame_open_next = frame_open;
    if (entry_pop) begin
      frame_open_next = !head_abort && !head_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      drop_frame <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      drop_frame <= dropping && frame_open_next;
    end
  end

  // Load the entry record
  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      rec_valid_q <= 1'b0;
      rec_data_q <= '0;
    end else if (rec_open) begin
      rec_valid_q <= pop_normal || (pop_abort && frame_open);
      if (pop_normal) begin
        rec_data_q <= {1'b0, head_eof, head_queue, head_length};
      end else if (pop_abort) begin
        rec_data_q <= {1'b1, 1'b1, head_queue, 12'd0};
      end
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data = rec_data_q;

  // Load the completion entry
  // An entry held here when the link resets has its record lost, so it turns into a reset entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obq_valid_q <= 1'b0;
      obq_reset <= 1'b0;
    end else if (obq_open) begin
      obq_valid_q <= pop_normal || (pop_reset && !head_abort);
      obq_reset <= pop_reset;
    end else if (link_flush) begin
      obq_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (obq_open && (pop_normal || pop_reset)) begin
      obq_queue <= head_queue;
      obq_index <= entry_index[entry_read];
      obq_desc_address <= entry_desc_address[entry_read];
      obq_length_minus_one <= head_length;
      obq_interrupt <= entry_interrupt[entry_read];
    end
  end

  assign obq_valid = obq_valid_q;

  // Split entries into reads of up to five beats
  // The byte count of the coming read is kept in a register, so that the packed position
  // needs a single add per read.
  logic [12:0] head_span;
  logic        head_one_read;
  logic [7:0]  head_bytes;
  logic        step_last_read;
  logic [7:0]  step_bytes;
  logic [2:0]  tail_beats;

  assign head_span = {8'b0, head_buffer_address[4:0]} + {1'b0, head_length};
  assign head_one_read = head_span[12:5] <= 8'd4;
  assign head_bytes = head_one_read ? (head_length[7:0] + 8'd1) : (8'd160 - {3'b0, head_buffer_address[4:0]});
  assign step_last_read = split_left <= 8'd10;
  assign tail_beats = split_left[2:0] - 3'd6;
  assign step_bytes = step_last_read ? ({tail_beats, 5'b0} + {3'b0, split_lane_last} + 8'd1) : 8'd160;

  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      split_valid <= 1'b0;
      split_abort <= 1'b0;
    end else if (split_open) begin
      split_valid <= pop_normal || (pop_abort && frame_open);
      split_abort <= head_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (split_open && entry_pop) begin
      split_address <= head_buffer_address[63:5];
      split_left <= head_span[12:5] + 8'd1;
      split_last_read <= head_one_read;
      split_bytes <= head_bytes;
      split_lo <= head_buffer_address[4:0];
      split_lane_last <= head_span[4:0];
      split_eof <= head_eof;
    end else if (split_step) begin
      split_address <= split_address + 59'(split_beats);
      split_left <= split_left - {5'b0, split_beats};
      split_last_read <= step_last_read;
      split_bytes <= step_bytes;
      split_lo <= 5'd0;
    end
  end

  // Advance the packed staging position
  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      pack_pos <= '0;
    end else if (split_step) begin
      if (split_abort) begin
        pack_pos <= {rows_padded, 5'b0};
      end else if (split_frame_end) begin
        pack_pos <= {rows_after, 5'b0};
      end else begin
        pack_pos <= pos_after;
      end
    end
  end

  // Load the next read
  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      next_valid <= 1'b0;
    end else if (next_open) begin
      next_valid <= split_step && (!split_abort || pad_needed);
    end
  end

  always_ff @(posedge clk) begin
    if (next_open && split_step) begin
      next_pad <= split_abort;
      next_address <= split_address;
      next_beats <= split_beats - 3'd1;
      next_lo <= split_abort ? pack_pos[4:0] : split_lo;
      next_hi <= split_hi | {5{split_abort}};
      next_base <= split_abort ? {pack_ring[OUT_POS_BITS-1:5], 5'b0} : pack_base;
      next_frame_end <= split_frame_end || split_abort;
      next_rows_end <= rows_after;
      next_link_bytes <= split_link_bytes;
    end
  end

  // Issue the read with its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
      read_beats <= '0;
      read_tag <= '0;
    end else if (read_open) begin
      read_valid <= read_load;
      if (read_load) begin
        read_address <= next_address;
        read_beats <= next_beats;
        read_tag <= alloc_tag;
      end
    end
  end

  assign drd_valid = read_valid;
  assign drd_address = read_address;
  assign drd_beats = read_beats;
  assign drd_tag = {1'b0, read_tag};

  // Record what each tag carries
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (read_load && alloc_one_hot[i]) begin
        tag_base[i] <= next_base;
        tag_lo[i] <= next_lo;
        tag_hi[i] <= next_hi;
        tag_frame_end[i] <= next_frame_end;
      end
    end
  end

  // Mark tags busy and discarded
  // Tags above NUM_TAGS stay busy, so they are never handed out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        tag_busy[i] <= i >= NUM_TAGS;
      end
      tag_discard <= '0;
    end else begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        if (read_load && alloc_one_hot[i]) begin
          tag_busy[i] <= 1'b1;
          tag_discard[i] <= 1'b0;
        end else begin
          if (freed_tags[i]) begin
            tag_busy[i] <= 1'b0;
          end
          if (link_flush && tag_busy[i]) begin
            tag_discard[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Hold the pad request
  always_ff @(posedge clk) begin
    if (pad_load) begin
      pad_base <= next_base;
      pad_lo <= next_lo;
    end
  end

  // Descriptor tags
  logic [DESC_TAGS-1:0] desc_busy;
  logic [5:0]  desc_queue [DESC_TAGS];
  logic [DESC_TAGS-1:0] desc_freed;
  logic [31:0] desc_one_hot;
  logic [4:0]  desc_tag;
  logic        line_accept;
  logic        line_valid;
  logic [63:6] line_address;
  logic [4:0]  line_tag;
  logic        line_valid_next;
  logic [DESC_TAGS-1:0] desc_busy_next;

  assign line_accept = lrq_valid && lrq_ready;
  assign desc_one_hot = lowest_one({(32 - DESC_TAGS)'(0), ~desc_busy});
  assign desc_tag = one_hot_index(desc_one_hot);
  assign desc_freed = (rsp_accept && rsp_last && rsp_for_desc) ? (DESC_TAGS'(1) << rsp_desc_tag) : '0;
  assign desc_busy_next = (desc_busy & ~desc_freed) | (line_accept ? desc_one_hot[DESC_TAGS-1:0] : '0);
  assign line_valid_next = line_accept || (line_valid && !lrd_ready);

  // Take a descriptor line request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_busy <= '0;
      line_valid <= 1'b0;
      line_address <= '0;
      line_tag <= '0;
      lrq_ready <= 1'b0;
    end else begin
      desc_busy <= desc_busy_next;
      line_valid <= line_valid_next;
      if (line_accept) begin
        line_address <= lrq_address;
        line_tag <= desc_tag;
      end
      lrq_ready <= !line_valid_next && (desc_busy_next != '1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DESC_TAGS; i++) begin
      if (line_accept && desc_one_hot[i]) begin
        desc_queue[i] <= lrq_queue;
      end
    end
  end

  assign lrd_valid = line_valid;
  assign lrd_address = line_address;
  assign lrd_tag = 6'(DESC_TAG_BASE) + {1'b0, line_tag};

  // Annotated beat
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  ecc;
    logic         err;
    logic [4:0]   tag;
    logic         discard;
    logic         first;
    logic         last;
    logic [OUT_POS_BITS-1:0] pos;
    logic [4:0]   lo;
    logic [4:0]   hi;
    logic         frame_end;
    logic [5:0]   line_queue;
  } beat_t;

  // Annotate a return beat
  logic [2:0]  beat_index;
  logic        in_read;
  logic        pad_insert;
  logic        rsp_ready_q;
  beat_t       incoming;
  logic        incoming_fill;
  logic        incoming_fetch;

  assign in_read = beat_index != 3'd0;

  always_comb begin
    incoming.data = rsp_data;
    incoming.ecc = rsp_ecc;
    incoming.err = rsp_err;
    incoming.tag = rsp_data_tag;
    incoming.first = !in_read;
    incoming.last = rsp_last;
    incoming.pos = tag_base[rsp_data_tag] + OUT_POS_BITS'({beat_index, 5'b0});
    incoming.lo = in_read ? 5'd0 : tag_lo[rsp_data_tag];
    incoming.hi = rsp_last ? tag_hi[rsp_data_tag] : 5'd31;
    incoming.frame_end = tag_frame_end[rsp_data_tag];
    incoming.line_queue = desc_queue[rsp_desc_tag];
    if (rsp_for_desc) begin
      incoming.discard = !desc_busy[rsp_desc_tag];
    end else begin
      incoming.discard = tag_discard[rsp_data_tag] || !tag_busy[rsp_data_tag] || link_flush;
    end
    incoming_fill = rsp_accept && rsp_for_data;
    incoming_fetch = rsp_accept && rsp_for_desc;
    if (pad_insert) begin
      incoming.data = '0;
      incoming.ecc = '0;
      incoming.err = 1'b0;
      incoming.tag = '0;
      incoming.discard = link_flush;
      incoming.first = 1'b1;
      incoming.last = 1'b1;
      incoming.pos = pad_base;
      incoming.lo = pad_lo;
      incoming.hi = 5'd31;
      incoming.frame_end = 1'b1;
      incoming_fill = 1'b1;
    end
  end

  // Count beats of the read in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (rsp_accept) begin
      if (rsp_last) begin
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // Output register and skid register
  logic  out_fill;
  logic  out_fetch;
  beat_t out_beat;
  logic  skid_fill;
  logic  skid_fetch;
  beat_t skid_beat;
  logic  out_open;
  logic  skid_any;
  logic  skid_any_next;
  logic  pad_valid_next;
  logic  in_read_next;

  assign out_open = !(out_fill || out_fetch) || (out_fill && ret_ready) || (out_fetch && drt_ready);
  assign skid_any = skid_fill || skid_fetch;
  assign skid_any_next = !out_open && (skid_any || incoming_fill || incoming_fetch);

  // Insert the pad beat between reads
  // The ready to the port drops for one cycle so that no return beat meets the pad.
  assign pad_insert = pad_valid && !rsp_ready_q && !skid_any;
  assign pad_valid_next = !link_flush && (pad_load || (pad_valid && !pad_insert));
  assign in_read_next = rsp_accept ? !rsp_last : in_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      pad_valid <= pad_valid_next;
      rsp_ready_q <= !skid_any_next && !(pad_valid_next && !in_read_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_fill <= 1'b0;
      out_fetch <= 1'b0;
      skid_fill <= 1'b0;
      skid_fetch <= 1'b0;
    end else if (out_open) begin
      out_fill <= skid_any ? skid_fill : incoming_fill;
      out_fetch <= skid_any ? skid_fetch : incoming_fetch;
      skid_fill <= 1'b0;
      skid_fetch <= 1'b0;
    end else if (incoming_fill || incoming_fetch) begin
      skid_fill <= incoming_fill;
      skid_fetch <= incoming_fetch;
    end
  end

  // Hold beat contents, marking data beats discarded during a flush
  always_ff @(posedge clk) begin
    if (out_open) begin
      if (skid_any) begin
        out_beat <= skid_beat;
        out_beat.discard <= skid_beat.discard || (link_flush && skid_fill);
      end else if (incoming_fill || incoming_fetch) begin
        out_beat <= incoming;
      end
    end else if (link_flush && out_fill) begin
      out_beat.discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_open && (incoming_fill || incoming_fetch)) begin
      skid_beat <= incoming;
    end else if (link_flush && skid_fill) begin
      skid_beat.discard <= 1'b1;
    end
  end

  // Hold data returns while the link has enough queued
  // Returns come at up to 32 bytes a core cycle against the link's 25, and a beat taken behind more rows than
  // the link sends in the transit limit waits past it. Data beats are refused at the pins while the rows up to the last
  // beat taken reach HOLD_ROWS ahead of the link's read pointer, and only while HOLD_SENDABLE committed rows
  // wait for the link. Rows behind a read still outstanding never drain by themselves, so a hold that counted
  // them could lock against a fabric that is presenting a later read, and the committed rows left at the
  // release keep the link busy while the next beats come through. HOLD_ROWS includes the read pointer's
  // crossing delay, and 14 rows already let a beat wait 16.5 ns.
  localparam int HOLD_ROWS = 13;
  localparam int HOLD_SENDABLE = 8;

  // Tell whether a row, moved on by a few rows, lies fewer than HOLD_ROWS rows ahead of the link's row
  // The row is compared with bounds taken from the link's row alone, for the window and for its images one
  // lap up and down, so the row itself needs no add, wrap or subtraction.
  function automatic logic near_link(input logic [OUT_ROW_BITS-1:0] row, input int offset,
                                     input logic [OUT_ROW_BITS-1:0] link_row);
    int low;
    low = int'(link_row) - offset;
    return (int'(row) >= low && int'(row) < low + HOLD_ROWS)
        || int'(row) >= low + OUT_STAGE_ROWS
        || int'(row) < low + HOLD_ROWS - OUT_STAGE_ROWS;
  endfunction

  logic [OUT_ROW_BITS:0]       taken_end_row;
  logic [OUT_ROW_BITS-1:0]     taken_end_wrapped;
  logic                        taken_clear;
  logic                        taken_load;
  logic [OUT_ROW_BITS-1:0]     taken_row;
  logic [OUT_ROW_BITS-1:0]     taken_row_kept;
  logic [OUT_ROW_BITS-1:0]     link_row_next;
  logic [OUT_POINTER_BITS-1:0] sendable_next;
  logic [OUT_POS_BITS-1:0]     start_pos;
  logic                        near_start;
  logic                        near_kept;
  logic                        near_loaded;
  logic                        hold_next;

  // Take the row past the beat, two rows on when the beat starts inside a row
  assign taken_end_row = (OUT_ROW_BITS + 1)'(incoming.pos[OUT_POS_BITS-1:5])
                       + (OUT_ROW_BITS + 1)'(1 + (incoming.pos[4:0] != 5'd0));
  assign taken_end_wrapped = (int'(taken_end_row) >= OUT_STAGE_ROWS)
                           ? OUT_ROW_BITS'(int'(taken_end_row) - OUT_STAGE_ROWS)
                           : OUT_ROW_BITS'(taken_end_row);
  assign taken_clear = !rst_n || link_flush;
  assign taken_load = incoming_fill && !incoming.discard;
  assign taken_row_kept = taken_clear ? '0 : taken_row;

  always_ff @(posedge clk) begin
    if (taken_clear) begin
      taken_row <= '0;
    end else if (taken_load) begin
      taken_row <= taken_end_wrapped;
    end
  end

  // Decide the hold for the next cycle from the next pointers and taken row
  // The hold drives the port's ready and, through it, the load enables of the return registers, so it
  // comes from a flop. A beat inside a read ends one row past the beat before it, so only the first beat
  // of a read compares its tag's base. Every candidate is compared, and the beat only selects a result.
  assign link_row_next = (int'(stage_read_next) >= OUT_STAGE_ROWS)
                       ? OUT_ROW_BITS'(int'(stage_read_next) - OUT_STAGE_ROWS)
                       : OUT_ROW_BITS'(stage_read_next);
  assign sendable_next = (stage_commit_next >= stage_read_next)
                       ? stage_commit_next - stage_read_next
                       : OUT_POINTER_BITS'(int'(stage_commit_next) + 2 * OUT_STAGE_ROWS
                                           - int'(stage_read_next));
  assign start_pos = pad_insert ? pad_base : tag_base[rsp_data_tag];
  assign near_start = (start_pos[4:0] != 5'd0) ? near_link(start_pos[OUT_POS_BITS-1:5], 2, link_row_next)
                                               : near_link(start_pos[OUT_POS_BITS-1:5], 1, link_row_next);
  assign near_kept = near_link(taken_row_kept, 0, link_row_next);
  assign near_loaded = (in_read && !pad_insert) ? near_link(taken_row, 1, link_row_next) : near_start;
  assign hold_next = !((taken_load && !taken_clear) ? near_loaded : near_kept)
                   && int'(sendable_next) >= HOLD_SENDABLE;

  // Hold at the pins
  // The host port registers the decision into its ready, so every beat that it takes in reaches the staging and
  // counts in the taken row. The port lets descriptor line reads through.
  assign rsp_hold = hold_next;
  assign rsp_ready = rsp_ready_q;

  assign ret_valid = out_fill;
  assign ret_data = out_beat.data;
  assign ret_ecc = out_beat.ecc;
  assign ret_err = out_beat.err;
  assign ret_tag = out_beat.tag;
  assign ret_discard = out_beat.discard;
  assign ret_first = out_beat.first;
  assign ret_last = out_beat.last;
  assign ret_pos = out_beat.pos;
  assign ret_lo = out_beat.lo;
  assign ret_hi = out_beat.hi;
  assign ret_frame_end = out_beat.frame_end;

  assign drt_valid = out_fetch;
  assign drt_queue = out_beat.line_queue;
  assign drt_beat = !out_beat.first;
  assign drt_data = out_beat.data;
  assign drt_ecc = out_beat.ecc;
  assign drt_err = out_beat.err;
  assign drt_discard = out_beat.discard;

  // Check the fabric protocol
  always @(posedge clk) begin
    if (rst_n && rsp_accept) begin
      assert (rsp_for_data || rsp_for_desc)
        else $error("return beat with unknown tag %0d", rsp_tag);
      assert (!rsp_for_data || tag_busy[rsp_data_tag])
        else $error("return beat for idle data tag %0d", rsp_data_tag);
      assert (!rsp_for_desc || desc_busy[rsp_desc_tag])
        else $error("return beat for idle descriptor tag %0d", rsp_tag);
    end
  end

endmodule
