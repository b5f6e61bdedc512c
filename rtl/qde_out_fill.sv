// Outbound staging fill

module qde_out_fill
  import qde_pkg::*;
#(
  parameter int SPILL_SLOTS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_flush,

  input  logic             ret_valid,
  output logic             ret_ready,
  input  logic [255:0]     ret_data,
  input  logic [31:0]      ret_ecc,
  input  logic             ret_err,
  input  logic [4:0]       ret_tag,
  input  logic             ret_discard,
  input  logic             ret_first,
  input  logic             ret_last,
  input  logic [OUT_POS_BITS-1:0] ret_pos,
  input  logic [4:0]       ret_lo,
  input  logic [4:0]       ret_hi,
  input  logic             ret_frame_end,

  output logic [3:0]       wr_en,
  output logic [3:0][OUT_ROW_BITS-1:0] wr_row,
  output logic [3:0][63:0] wr_data,
  output logic [3:0][63:0] wr_mask,
  output logic [3:0]       wr_poison,
  output logic             wr_commit,

  output logic             host_corrected,
  output logic             host_uncorrectable,
  output logic             host_read_error
);

  typedef logic [2:0] load_t;

  // Staging ring, in rows of two banks by parity
  localparam int BANK_ROWS = OUT_STAGE_ROWS / 2;
  localparam int RING_BYTES = 32 * OUT_STAGE_ROWS;

  typedef logic [OUT_ROW_BITS-1:0] row_t;
  typedef logic [OUT_ROW_BITS-2:0] bank_index_t;

  // Count the macro writes of one beat
  // A word that the next beat of the read continues is not written by this beat. A five-word beat that
  // ends its read writes its head and tail words to one macro, so that macro takes two writes.
  function automatic logic [7:0] beat_writes(input logic [1:0] head_macro, input logic [2:0] span,
                                             input logic continues);
    logic [7:0] writes;
    for (int macro = 0; macro < 4; macro++) begin
      logic [2:0] offset;
      offset = {1'b0, 2'(macro) - head_macro};
      if (offset == 3'd0) begin
        writes[2*macro +: 2] = {1'b0, !(span == 3'd0 && continues)} + {1'b0, span == 3'd4 && !continues};
      end else if (offset < span) begin
        writes[2*macro +: 2] = 2'd1;
      end else if (offset == span) begin
        writes[2*macro +: 2] = {1'b0, !continues};
      end else begin
        writes[2*macro +: 2] = 2'd0;
      end
    end
    return writes;
  endfunction

  // Step the spill forecast by one beat
  // One spilled word a cycle leaves, that of the lowest macro which takes no word of the beat. A beat
  // that writes its head macro twice spills its tail word.
  function automatic logic [11:0] spill_step(input logic [11:0] spilled, input logic [7:0] writes);
    logic [11:0] next;
    logic        drained;
    next = spilled;
    drained = 1'b0;
    for (int macro = 0; macro < 4; macro++) begin
      if (!drained && spilled[3*macro +: 3] != 3'd0 && writes[2*macro +: 2] == 2'd0) begin
        next[3*macro +: 3] = next[3*macro +: 3] - 3'd1;
        drained = 1'b1;
      end
      if (writes[2*macro +: 2] == 2'd2) begin
        next[3*macro +: 3] = next[3*macro +: 3] + 3'd1;
      end
    end
    return next;
  endfunction

  // Rotate bytes towards higher lanes
  function automatic logic [255:0] rotate_data(input logic [255:0] data, input logic [4:0] amount);
    logic [255:0] stage;
    stage = data;
    for (int step = 0; step < 5; step++) begin
      if (amount[step]) begin
        stage = (stage << (8 << step)) | (stage >> (256 - (8 << step)));
      end
    end
    return stage;
  endfunction

  // Find whether the given bytes of a packed word came from a bad host word
  // Bytes below the byte shift come from the host word before the one that feeds the rest.
  function automatic logic packed_poison(input logic [3:0] poison, input logic [4:0] shift, input logic [1:0] macro,
                                         input logic [7:0] bytes);
    logic [7:0] upper;
    logic [1:0] source;
    upper = 8'hff << shift[2:0];
    source = macro - shift[4:3];
    return ((bytes & upper) != 8'h00 && poison[source]) || ((bytes & ~upper) != 8'h00 && poison[source - 2'd1]);
  endfunction

  // Locate the payload of an arriving beat
  logic        accept;
  logic        take;
  logic [OUT_POS_BITS:0] in_sum;
  logic [OUT_POS_BITS-1:0] in_start;
  logic [5:0]  in_end;
  logic [2:0]  in_span;
  logic        in_continues;
  logic [7:0]  in_writes;

  assign accept = ret_valid && ret_ready;
  assign take = accept && !ret_discard && !link_flush;
  assign in_sum = {1'b0, ret_pos} + (OUT_POS_BITS + 1)'(ret_lo);

  // Wrap a position that runs past the end of the ring
  assign in_start = (int'(in_sum) >= RING_BYTES) ? OUT_POS_BITS'(int'(in_sum) - RING_BYTES) : in_sum[OUT_POS_BITS-1:0];
  assign in_end = ret_pos[5:0] + {1'b0, ret_hi};
  assign in_span = in_end[5:3] - in_start[5:3];
  assign in_continues = !ret_last && (in_end[2:0] != 3'd7);
  assign in_writes = beat_writes(in_start[4:3], in_span, in_continues);

  // Count the bytes that the beat settles in its two rows
  // The padding after a frame's last byte counts as settled, so the beat's range is stretched to the end
  // of that row. A beat spans at most 32 bytes, so its end is in the same row when its lane is not lower.
  logic       settled_same_row;
  logic [4:0] settled_end;
  logic [5:0] in_head_bytes;
  logic [5:0] in_next_bytes;

  assign settled_same_row = in_end[4:0] >= in_start[4:0];
  assign settled_end = (ret_last && ret_frame_end) ? 5'h1f : in_end[4:0];
  assign in_head_bytes = (settled_same_row ? {1'b0, settled_end} + 6'd1 : 6'd32) - {1'b0, in_start[4:0]};
  assign in_next_bytes = settled_same_row ? 6'd0 : {1'b0, settled_end} + 6'd1;

  // Find the bank rows of the beat
  // The even bank index and both bank selects, split in halves, are found a stage early, which keeps
  // the increment and most of the decode off the bank update path.
  bank_index_t in_even_index;
  bank_index_t in_odd_index;

  assign in_odd_index = in_start[OUT_POS_BITS-1:6];
  assign in_even_index = (in_start[5] && int'(in_odd_index) == BANK_ROWS - 1) ? '0 : in_odd_index + bank_index_t'(in_start[5]);

  // Check and correct each word
  logic [255:0] corrected;
  logic [3:0]   single_error;
  logic [3:0]   double_error;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      {double_error[word], single_error[word], corrected[64*word +: 64]} =
        secded_decode(ret_data[64*word +: 64], ret_ecc[8*word +: 8]);
    end
  end

  // Report host errors
  // Every accepted beat reports, including words outside the payload and a return discarded after a
  // link flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_corrected <= 1'b0;
      host_uncorrectable <= 1'b0;
      host_read_error <= 1'b0;
    end else begin
      host_corrected <= accept && (single_error != 4'd0);
      host_uncorrectable <= accept && (double_error != 4'd0);
      host_read_error <= accept && ret_err;
    end
  end

  // Check stage
  logic         checked_valid;
  logic [255:0] checked_data;
  logic [3:0]   checked_poison;
  logic [4:0]   checked_tag;
  logic         checked_first;
  logic [OUT_POS_BITS-1:0] checked_start;
  logic [5:0]   checked_end;
  logic [2:0]   checked_span;
  logic         checked_continues;
  logic [4:0]   checked_shift;
  logic [7:0]   checked_writes;
  logic [5:0]   checked_head_bytes;
  logic [5:0]   checked_next_bytes;
  bank_index_t  checked_even_index;
  logic [16:0]  checked_even_decode;
  logic [16:0]  checked_odd_decode;

  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    checked_data <= corrected;
    checked_poison <= double_error | {4{ret_err}};
    checked_tag <= ret_tag;
    checked_first <= ret_first;
    checked_start <= in_start;
    checked_end <= in_end;
    checked_span <= in_span;
    checked_continues <= in_continues;
    checked_shift <= ret_pos[4:0];
    checked_writes <= in_writes;
    checked_head_bytes <= in_head_bytes;
    checked_next_bytes <= in_next_bytes;
    checked_even_index <= in_even_index;
    for (int value = 0; value < 8; value++) begin
      checked_even_decode[value] <= in_even_index[2:0] == 3'(value);
      checked_odd_decode[value] <= in_odd_index[2:0] == 3'(value);
    end
    for (int value = 0; value < 9; value++) begin
      checked_even_decode[8 + value] <= in_even_index[6:3] == 4'(value);
      checked_odd_decode[8 + value] <= in_odd_index[6:3] == 4'(value);
    end
  end

  // Rotate bytes to their packed lanes
  // Rotation and merge share one stage of about 14 gate levels, which saves a 256-bit register.
  logic [255:0] rotated_data;

  assign rotated_data = rotate_data(checked_data, checked_shift);

  // Carry of a word split between two beats of one read
  logic        carry_valid;
  logic [2:0]  carry_word;
  logic [63:0] carry_data;
  logic [2:0]  carry_offset;
  logic        carry_poison;
  logic [4:0]  carry_tag;

  // Spilled tail words
  logic [SPILL_SLOTS-1:0] spill_valid;
  logic [1:0]             spill_macro [SPILL_SLOTS];
  row_t                   spill_row [SPILL_SLOTS];
  logic [63:0]            spill_data [SPILL_SLOTS];
  // Bytes 7 to 1 of each spilled mask. Byte 0 is always set and is not held, because synthesis
  // removes a flop that only ever loads a 1 and the proof against the RTL then finds the RTL flop
  // without a partner.
  logic [6:0]             spill_mask [SPILL_SLOTS];
  logic                   spill_poison [SPILL_SLOTS];

  // Shape of the beat
  logic [1:0] head_macro;
  logic [2:0] span;
  logic       single;
  logic       continues;
  row_t       head_row;
  row_t       next_row;
  logic [7:0] low_mask;
  logic [7:0] high_mask;
  logic [7:0] head_own;

  assign head_macro = checked_start[4:3];
  assign span = checked_span;
  assign single = span == 3'd0;
  assign continues = checked_continues;
  assign head_row = checked_start[OUT_POS_BITS-1:5];
  assign low_mask = 8'hff << checked_start[2:0];
  assign high_mask = 8'hff >> (3'd7 - checked_end[2:0]);
  assign head_own = single ? (low_mask & high_mask) : low_mask;

  // Sort the end words
  // A word that the next beat of the read continues goes to the carry. Every other word is written now,
  // whole or as the piece that this read owns of a word shared with a neighbouring read.
  logic head_to_carry;
  logic tail_to_carry;
  logic head_write;
  logic tail_write;
  logic spill_new;

  assign head_to_carry = checked_valid && single && continues;
  assign tail_to_carry = checked_valid && !single && continues;
  assign head_write = checked_valid && !(single && continues);
  assign tail_write = checked_valid && !single && !continues;
  assign spill_new = tail_write && span == 3'd4;

  // Join the head word with the carry or with a spilled piece of the same word
  // A spilled word waits only while its macro is busy. A read that follows at once brings the other
  // piece of that word as its head word, and the two pieces go out as one write.
  logic [SPILL_SLOTS-1:0] spill_hit;
  logic [1:0]             kept_macro;
  logic [63:0]            kept_word;
  logic [63:0]            joined_data;
  logic [7:0]             joined_mask;
  logic [63:0]            low_source;
  logic [2:0]             head_offset;
  logic [7:0]             head_mask;
  logic                   head_poison;

  always_comb begin
    joined_data = spill_data[0];
    joined_mask = 8'h00;
    for (int slot = 0; slot < SPILL_SLOTS; slot++) begin
      spill_hit[slot] = head_write && spill_valid[slot] && spill_macro[slot] == head_macro
                     && spill_row[slot] == head_row;
      if (spill_hit[slot]) begin
        joined_data = spill_data[slot];
        joined_mask = {spill_mask[slot], 1'b1};
      end
    end
    for (int i = 0; i < 8; i++) begin
      low_source[8*i +: 8] = joined_mask[i] ? joined_data[8*i +: 8] : carry_data[8*i +: 8];
    end
  end

  // Pick the word that goes to the carry or to a spill slot
  assign kept_macro = tail_to_carry ? checked_end[4:3] : head_macro;
  assign kept_word = rotated_data[64*kept_macro +: 64];

  // Shape the head write
  assign head_offset = carry_valid ? carry_offset : checked_start[2:0];
  assign head_mask = ((8'hff << head_offset) & (single ? high_mask : 8'hff)) | joined_mask;
  assign head_poison = packed_poison(checked_poison, checked_shift, head_macro, head_own)
                    || (carry_valid && carry_poison);

  // Row tracking, split by row parity
  // A beat settles bytes in at most two neighbouring rows, so each bank takes one update a cycle. A row
  // holds its settled byte count modulo 32 and the poison of its words written in part, both cleared
  // when the row completes, and a full flag that waits for the commit. A later piece of a word carries
  // the poison on, because each macro write replaces the word's poison flop.
  logic [8:0]  even_state [BANK_ROWS];
  logic [8:0]  odd_state [BANK_ROWS];
  bank_index_t even_index;
  bank_index_t odd_index;
  logic [BANK_ROWS-1:0] even_select;
  logic [BANK_ROWS-1:0] odd_select;
  logic [8:0]  even_read;
  logic [8:0]  odd_read;
  logic [3:0]  head_sticky;
  logic [3:0]  next_sticky;

  assign even_index = checked_even_index;
  assign odd_index = head_row[OUT_ROW_BITS-1:1];
  assign next_row = head_row[0] ? {even_index, 1'b0} : {odd_index, 1'b1};

  always_comb begin
    even_read = '0;
    odd_read = '0;
    for (int index = 0; index < BANK_ROWS; index++) begin
      even_select[index] = checked_even_decode[index % 8] && checked_even_decode[8 + index / 8];
      odd_select[index] = checked_odd_decode[index % 8] && checked_odd_decode[8 + index / 8];
      even_read = even_read | ({9{even_select[index]}} & even_state[index]);
      odd_read = odd_read | ({9{odd_select[index]}} & odd_state[index]);
    end
  end

  assign head_sticky = head_row[0] ? odd_read[3:0] : even_read[3:0];
  assign next_sticky = head_row[0] ? even_read[3:0] : odd_read[3:0];

  // Offer this beat's words to the macros
  // Each macro gets at most one word, except the head macro of a five-word beat, whose tail word spills.
  logic [3:0]  offer_valid;
  logic [3:0]  offer_next;
  logic [63:0] offer_data [4];
  logic [7:0]  offer_mask [4];
  logic [3:0]  offer_poison;
  logic [3:0]  head_row_poison;
  logic [3:0]  next_row_poison;
  logic        spill_own;
  logic [3:0]  offer_mismatch;

  always_comb begin
    head_row_poison = '0;
    next_row_poison = '0;
    for (int macro = 0; macro < 4; macro++) begin
      logic [2:0] offset;
      logic       own;
      offset = {1'b0, 2'(macro) - head_macro};
      offer_next[macro] = 2'(macro) < head_macro;
      offer_data[macro] = rotated_data[64*macro +: 64];
      if (offset == 3'd0) begin
        offer_valid[macro] = head_write;
        offer_mask[macro] = head_mask;
        own = head_poison;
        for (int i = 0; i < 8; i++) begin
          if (!low_mask[i]) begin
            offer_data[macro][8*i +: 8] = low_source[8*i +: 8];
          end
        end
      end else if (offset < span) begin
        offer_valid[macro] = checked_valid;
        offer_mask[macro] = 8'hff;
        own = packed_poison(checked_poison, checked_shift, 2'(macro), 8'hff);
      end else begin
        offer_valid[macro] = tail_write && offset == span;
        offer_mask[macro] = high_mask;
        own = packed_poison(checked_poison, checked_shift, 2'(macro), high_mask);
      end
      offer_poison[macro] = own || (offer_next[macro] ? next_sticky[macro] : head_sticky[macro]);
      if (offer_valid[macro] && own) begin
        if (offer_next[macro]) begin
          next_row_poison[macro] = 1'b1;
        end else begin
          head_row_poison[macro] = 1'b1;
        end
      end
      offer_mismatch[macro] = checked_valid
        && ({1'b0, offer_valid[macro]} + {1'b0, spill_new && offset == 3'd0} != checked_writes[2*macro +: 2]);
    end
    spill_own = packed_poison(checked_poison, checked_shift, head_macro, high_mask);
    if (spill_new && spill_own) begin
      next_row_poison[head_macro] = 1'b1;
    end
  end

  // Pick one write per macro
  // A macro free of this beat takes a spilled word instead, one a cycle, that of the lowest macro, so
  // that the ready forecast stays exact.
  logic [SPILL_SLOTS-1:0] spill_drain;
  logic [1:0]             drain_macro;
  row_t                   drain_row;
  logic [63:0]            drain_data;
  logic [7:0]             drain_mask;
  logic                   drain_poison;
  logic [3:0]             write_valid;
  row_t                   write_row [4];
  logic [63:0]            write_data [4];
  logic [7:0]             write_mask [4];
  logic [3:0]             write_poison;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      write_valid[macro] = offer_valid[macro];
      write_row[macro] = offer_next[macro] ? next_row : head_row;
      write_data[macro] = offer_data[macro];
      write_mask[macro] = offer_mask[macro];
      write_poison[macro] = offer_poison[macro];
    end
    spill_drain = '0;
    drain_macro = spill_macro[SPILL_SLOTS - 1];
    drain_row = spill_row[SPILL_SLOTS - 1];
    drain_data = spill_data[SPILL_SLOTS - 1];
    drain_mask = {spill_mask[SPILL_SLOTS - 1], 1'b1};
    drain_poison = spill_poison[SPILL_SLOTS - 1];
    for (int slot = SPILL_SLOTS - 1; slot >= 0; slot--) begin
      if (spill_valid[slot] && !offer_valid[spill_macro[slot]]
          && (spill_drain == '0 || spill_macro[slot] <= drain_macro)) begin
        spill_drain = '0;
        spill_drain[slot] = 1'b1;
        drain_macro = spill_macro[slot];
        drain_row = spill_row[slot];
        drain_data = spill_data[slot];
        drain_mask = {spill_mask[slot], 1'b1};
        drain_poison = spill_poison[slot];
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      if (spill_drain != '0 && drain_macro == 2'(macro)) begin
        write_valid[macro] = 1'b1;
        write_row[macro] = drain_row;
        write_data[macro] = drain_data;
        write_mask[macro] = drain_mask;
        write_poison[macro] = drain_poison;
      end
    end
  end

  // Write the macros
  logic [7:0] wr_byte_mask [4];

  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      wr_en <= '0;
    end else begin
      wr_en <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      wr_row[macro] <= write_row[macro];
      wr_data[macro] <= write_data[macro];
      wr_byte_mask[macro] <= write_mask[macro];
      wr_poison[macro] <= write_poison[macro];
    end
  end

  // Widen the byte mask to bits
  for (genvar macro = 0; macro < 4; macro++) begin : g_mask
    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign wr_mask[macro][8*i +: 8] = {8{wr_byte_mask[macro][i]}};
    end
  end

  // Update the spill slots
  logic [SPILL_SLOTS-1:0] spill_keep;
  logic [SPILL_SLOTS-1:0] spill_load;
  logic                   spill_overflow;

  always_comb begin
    spill_keep = spill_valid & ~spill_drain & ~spill_hit;
    spill_load = '0;
    for (int slot = SPILL_SLOTS - 1; slot >= 0; slot--) begin
      if (!spill_keep[slot]) begin
        spill_load = '0;
        spill_load[slot] = spill_new;
      end
    end
    spill_overflow = spill_new && spill_keep == '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      spill_valid <= '0;
    end else begin
      spill_valid <= spill_keep | spill_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SPILL_SLOTS; slot++) begin
      if (spill_load[slot]) begin
        spill_macro[slot] <= head_macro;
        spill_row[slot] <= next_row;
        spill_data[slot] <= kept_word;
        spill_mask[slot] <= high_mask[7:1];
        spill_poison[slot] <= spill_own || next_sticky[head_macro];
      end
    end
  end

  // Keep the carry
  // Only the first beat of a read can carry its head word, so no earlier bytes of that word are held.
  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      carry_valid <= 1'b0;
    end else if (checked_valid) begin
      carry_valid <= head_to_carry || tail_to_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (head_to_carry) begin
      carry_word <= checked_start[5:3];
      carry_data <= kept_word;
      carry_offset <= checked_start[2:0];
      carry_poison <= head_poison;
      carry_tag <= checked_tag;
    end else if (tail_to_carry) begin
      carry_word <= checked_end[5:3];
      carry_data <= kept_word;
      carry_offset <= 3'd0;
      carry_poison <= packed_poison(checked_poison, checked_shift, checked_end[4:3], high_mask);
      carry_tag <= checked_tag;
    end
  end

  // Update the row banks
  logic [5:0] even_sum;
  logic [5:0] odd_sum;
  logic [3:0] even_mark;
  logic [3:0] odd_mark;
  logic [8:0] even_update;
  logic [8:0] odd_update;
  logic       flush_rows;

  assign even_sum = {1'b0, even_read[8:4]} + (head_row[0] ? checked_next_bytes : checked_head_bytes);
  assign odd_sum = {1'b0, odd_read[8:4]} + (head_row[0] ? checked_head_bytes : checked_next_bytes);
  assign even_mark = head_row[0] ? next_row_poison : head_row_poison;
  assign odd_mark = head_row[0] ? head_row_poison : next_row_poison;
  assign flush_rows = !rst_n || link_flush;
  assign even_update = {even_sum[4:0], even_sum[5] ? 4'd0 : even_read[3:0] | even_mark} & {9{!flush_rows}};
  assign odd_update = {odd_sum[4:0], odd_sum[5] ? 4'd0 : odd_read[3:0] | odd_mark} & {9{!flush_rows}};

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANK_ROWS; index++) begin
      logic even_write;
      logic odd_write;
      even_write = checked_valid && even_select[index];
      odd_write = checked_valid && odd_select[index];
      even_state[index] <= (even_state[index] & {9{!(flush_rows || even_write)}}) | (even_update & {9{even_write}});
      odd_state[index] <= (odd_state[index] & {9{!(flush_rows || odd_write)}}) | (odd_update & {9{odd_write}});
    end
  end

  // Commit full rows in order
  // Bytes are counted when their beat passes. A carried word always misses bytes of the next beat, but a
  // spilled word may end a frame, so a full row also waits for its spilled words. It commits a cycle
  // after that, so that the commit pointer moves one cycle after the row's last macro write.
  logic [OUT_STAGE_ROWS-1:0] row_full;
  logic [OUT_STAGE_ROWS-1:0] row_filled;
  row_t         commit_row;
  logic         commit_blocked;
  logic         commit_now;

  always_comb begin
    for (int index = 0; index < BANK_ROWS; index++) begin
      row_filled[2*index] = checked_valid && even_select[index] && even_sum[5];
      row_filled[2*index + 1] = checked_valid && odd_select[index] && odd_sum[5];
    end
    commit_blocked = 1'b0;
    for (int slot = 0; slot < SPILL_SLOTS; slot++) begin
      if (spill_valid[slot] && spill_row[slot] == commit_row) begin
        commit_blocked = 1'b1;
      end
    end
  end

  assign commit_now = row_full[commit_row] && !commit_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n || link_flush) begin
      row_full <= '0;
      commit_row <= '0;
      wr_commit <= 1'b0;
    end else begin
      for (int row = 0; row < OUT_STAGE_ROWS; row++) begin
        row_full[row] <= (row_full[row] && !(commit_now && commit_row == row_t'(row))) || row_filled[row];
      end
      wr_commit <= commit_now;
      if (commit_now) begin
        commit_row <= (int'(commit_row) == OUT_STAGE_ROWS - 1) ? '0 : commit_row + row_t'(1);
      end
    end
  end

  // Accept a beat only when no spill slot can overflow
  // The ready is registered, so the forecast follows each macro's spilled words through every beat that
  // may still reach the merge: the one there now, the one accepted now and the one that the next ready
  // lets in, which is taken to spill. A spilled word leaves only in a cycle in which its macro takes no
  // word, so the ready also drops while the commit row is full and waits for a spilled word alone.
  // Otherwise back-to-back beats that use every macro keep the word, and the link, waiting.
  logic ready_next;

  always_comb begin
    logic [11:0] spilled;
    load_t       total;
    spilled = '0;
    for (int slot = 0; slot < SPILL_SLOTS; slot++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (spill_valid[slot] && spill_macro[slot] == 2'(macro)) begin
          spilled[3*macro +: 3] = spilled[3*macro +: 3] + 3'd1;
        end
      end
    end
    spilled = spill_step(spilled, checked_valid ? checked_writes : 8'd0);
    spilled = spill_step(spilled, take ? in_writes : 8'd0);
    total = spilled[2:0] + spilled[5:3] + spilled[8:6] + spilled[11:9];
    ready_next = total < 3'(SPILL_SLOTS) && !(commit_blocked && row_full[commit_row]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= link_flush || ready_next;
    end
  end

  // Check the fill
  always_ff @(posedge clk) begin
    if (rst_n && !link_flush) begin
      assert (!checked_valid || span <= 3'd4)
        else $error("beat spans more than five words");
      assert (!(checked_valid && carry_valid) || (carry_word == checked_start[5:3] && carry_tag == checked_tag
                                                  && !checked_first))
        else $error("carry does not continue into the next beat of its read");
      assert (!(checked_valid && !carry_valid) || checked_first || checked_start[2:0] == 3'd0)
        else $error("beat of a read starts inside a word without a carry");
      assert (!head_to_carry || checked_first)
        else $error("head word carried from a later beat of a read");
      assert (!checked_valid || (even_sum <= 6'd32 && odd_sum <= 6'd32))
        else $error("row %0d or %0d takes more than 32 bytes", head_row, next_row);
      assert (!spill_overflow)
        else $error("spill slot overflow");
      for (int macro = 0; macro < 4; macro++) begin
        assert (!offer_mismatch[macro])
          else $error("write count of macro %0d differs from its forecast", macro);
      end
    end
  end

endmodule
