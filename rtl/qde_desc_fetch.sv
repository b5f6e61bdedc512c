// Descriptor fetcher

module qde_desc_fetch
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Dispatches from the scheduler
  input  logic         dispatch_valid,
  input  logic [5:0]   dispatch_queue,
  input  logic [15:0]  dispatch_index,
  input  logic [7:0]   dispatch_base_high,
  input  logic         dispatch_inbound,
  input  logic         dispatch_abort,

  // Line commands from the scheduler
  input  logic         line_command_valid,
  input  logic [5:0]   line_command_queue,
  input  logic         line_command_take,
  input  logic         line_command_fetch,
  input  logic         line_command_drop,
  input  logic [1:0]   line_command_slot,
  input  logic [2:0]   line_command_count,
  input  logic         line_command_next,
  input  logic         line_command_ahead,

  // Line read addresses from the scheduler
  input  logic         fetch_request_valid,
  input  logic [5:0]   fetch_request_queue,
  input  logic [63:6]  fetch_request_base,
  input  logic [9:0]   fetch_request_line,

  // Line state to the scheduler
  output logic [63:0]  line_ready,
  output logic [63:0]  line_busy,
  output logic [63:0]  line_final,
  output logic [63:0]  line_next_eof,
  output logic [63:0]  line_left_two,
  output logic [63:0]  line_left_one,
  output logic         line_done,
  output logic         entry_sent,

  // Queue stops to the scheduler
  output logic         stop_valid,
  input  logic         stop_ready,
  output logic [5:0]   stop_queue,

  // Line reads to the tag tracker
  output logic         lrq_valid,
  input  logic         lrq_ready,
  output logic [5:0]   lrq_queue,
  output logic [63:6]  lrq_address,

  // Line returns from the tag tracker
  input  logic         drt_valid,
  output logic         drt_ready,
  input  logic [5:0]   drt_queue,
  input  logic         drt_beat,
  input  logic [255:0] drt_data,
  input  logic [31:0]  drt_ecc,
  input  logic         drt_err,
  input  logic         drt_discard,

  // Outbound entries to the tag tracker
  output logic         oen_valid,
  input  logic         oen_ready,
  output logic [5:0]   oen_queue,
  output logic [15:0]  oen_index,
  output logic [63:4]  oen_desc_address,
  output logic [63:0]  oen_buffer_address,
  output logic [11:0]  oen_length_minus_one,
  output logic         oen_eof,
  output logic         oen_interrupt,
  output logic         oen_abort,

  // Inbound entries to the inbound mover
  output logic         take_done,
  output logic [152:0] take_entry,

  // Error events
  output logic         host_corrected,
  output logic         host_uncorrectable,
  output logic         host_read_error,
  output logic         desc_error
);

  // Outbound entry record of queue, index, descriptor address, buffer address, length, eof, interrupt and abort
  localparam int RECORD_WIDTH = 6 + 16 + 60 + 64 + 12 + 3;

  // Add one to a 24-bit value, with the carry into each group of eight found in parallel
  function automatic logic [23:0] increment_24(input logic [23:0] value);
    logic [2:0]  group_ones;
    logic [23:0] carry;
    for (int g = 0; g < 3; g++) begin
      group_ones[g] = &value[8*g +: 8];
    end
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 8; i++) begin
        carry[8*g + i] = 1'b1;
        for (int j = 0; j < g; j++) begin
          carry[8*g + i] = carry[8*g + i] & group_ones[j];
        end
        for (int j = 0; j < i; j++) begin
          carry[8*g + i] = carry[8*g + i] & value[8*g + j];
        end
      end
    end
    return value ^ carry;
  endfunction

  // Find whether a line read brings an entry that the rows do not already hold
  // An entry of the cursor's line is held once its row is usable or the cursor has passed it, and one of the next line once its row below the slot is usable.
  function automatic logic brings_entry(input logic [3:0] usable, input logic [1:0] slot, input logic [2:0] count, input logic next);
    logic found;
    found = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (3'(r) < count && (next ? !(2'(r) < slot && usable[r]) : (2'(r) >= slot && !usable[r]))) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Per-queue rows and line read
  logic [1:0]  line_slot [64];
  logic [3:0]  row_usable [64];
  logic [3:0]  row_written [64];
  logic [3:0]  line_eof [64];
  logic [63:0] line_rest_held;
  logic [63:0] read_busy;
  logic [63:0] read_drop;
  logic [63:0] read_next;
  logic [63:0] read_behind;
  logic [2:0]  read_count [64];
  logic [63:0] stop_pending;
  logic [63:0] stop_ripe;
  logic [63:0] stop_due;
  logic [63:0] stop_ripe_below;
  logic [63:0] stop_first;
  logic        stop_found;
  logic [5:0]  stop_pick;
  logic        stop_load;

  // Command and line end updates
  logic        command_meets_final;
  logic        command_crossed;

  logic        finish;

  // Line address addition, split over two stages
  logic         address_valid;
  logic [5:0]   address_queue;
  logic [15:6]  address_low;
  logic         address_carry;
  logic [63:16] address_high;
  logic [39:16] address_middle_next;
  logic         address_middle_ones;
  logic [63:40] address_upper_next;
  logic [10:0]  low_sum;
  logic         entry_valid;
  logic [5:0]   entry_queue;
  logic [63:6]  entry_address;

  // Line read table, one entry per line read in flight
  logic [DESC_TAGS-1:0] table_valid;
  logic [DESC_TAGS-1:0] table_sent;
  logic [DESC_TAGS-1:0] table_error;
  logic [5:0]  table_queue [DESC_TAGS];
  logic [63:6] table_address [DESC_TAGS];
  logic        table_free_found;
  logic [3:0]  table_free_index;
  logic        table_send_found;
  logic [3:0]  table_send_index;
  logic        lrq_load;

  // Receive stage
  logic         receive_valid;
  logic [5:0]   receive_queue;
  logic         receive_beat;
  logic [255:0] receive_data;
  logic [31:0]  receive_ecc;
  logic         receive_error;
  logic         receive_discard;
  logic         receive_advance;
  logic         receive_valid_next;
  logic         place_valid_next;
  logic         drt_fire;
  logic [65:0]  decoded [4];
  logic [3:0]   receive_match_index;
  logic         receive_fetching;

  // Place stage, two corrected entries written as two prefetch rows
  logic         place_valid;
  logic [5:0]   place_queue;
  logic         place_beat;
  logic [77:0]  place_entry [2];
  logic [1:0]   place_corrected;
  logic [1:0]   place_bad;
  logic [1:0]   place_uncorrectable;
  logic         place_error;
  logic         place_discard;
  logic         place_fetching;
  logic [3:0]   place_index;
  logic [63:0]  place_target;
  logic [63:0]  keep_row;
  logic [63:0]  line_bad_row;
  logic [55:6]  place_line;
  logic [1:0]   place_row;
  logic         place_keep;
  logic         place_kept_low;
  logic [1:0]   place_used;
  logic         place_half;
  logic         place_live;
  logic         beat_bad;
  logic         line_bad;
  logic         place_row_write;
  logic         place_step;
  logic         place_end;
  logic         place_final;
  logic [127:0] row_data;

  // Prefetch buffer port
  logic         dispatch_read;
  logic         dispatch_take;
  logic         prefetch_enable;
  logic [7:0]   prefetch_address;
  logic [127:0] prefetch_read_data;

  // Lookup stage, where the row of a dispatched entry returns
  logic         lookup_valid;
  logic [5:0]   lookup_queue;
  logic [15:0]  lookup_index;
  logic [7:0]   lookup_base_high;
  logic         lookup_inbound;
  logic         lookup_abort;
  logic [RECORD_WIDTH-1:0] lookup_record;

  // Outbound entry queue, head drives oen
  logic         out_head_valid;
  logic         out_tail_valid;
  logic [RECORD_WIDTH-1:0] out_head;
  logic [RECORD_WIDTH-1:0] out_tail;
  logic         out_push;
  logic         out_pop;

  // Note a line end on the commanded queue
  assign command_meets_final = finish && place_queue == line_command_queue;

  // Finish a line when its second beat is placed
  assign finish = place_end && place_final;

  // Find whether takes since the scheduler's read decision have left the line it named
  // The scheduler names a read-ahead line from its own fetch cursor, which can trail the fetcher's slot by a take or two, including one in this cycle.
  assign command_crossed = line_slot[line_command_queue] + 2'(dispatch_take && dispatch_queue == line_command_queue) < line_command_slot;

  // Write the rows and the line read state, and tell the scheduler about the rows at each fetch cursor
  // Each queue applies its own command from its own flops, so no lookup of the commanded queue sits on this path.
  // The line state to the scheduler is registered from the next rows and slot, so it matches the row flops in every cycle and the scheduler's lookups start at a flop.
  // A take that leaves two usable rows reads ahead, and one that leaves one tries again if that read could not be issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 64; q++) begin
        line_slot[q] <= 2'd0;
        row_usable[q] <= 4'd0;
        row_written[q] <= 4'd0;
        line_eof[q] <= 4'd0;
        read_count[q] <= 3'd0;
      end
      read_busy <= 64'd0;
      read_drop <= 64'd0;
      read_next <= 64'd0;
      read_behind <= 64'd0;
      stop_pending <= 64'd0;
      line_ready <= 64'd0;
      line_busy <= 64'd0;
      line_final <= 64'd0;
      line_left_two <= 64'd0;
      line_left_one <= 64'd0;
      line_next_eof <= 64'd0;
      line_rest_held <= 64'd0;
    end else begin
      for (int q = 0; q < 64; q++) begin
        automatic logic       command_here = line_command_valid && line_command_queue == 6'(q);
        automatic logic       dispatch_here = dispatch_take && dispatch_queue == 6'(q);
        automatic logic       take_here = (command_here && line_command_take) || dispatch_here;
        automatic logic       crossed = line_slot[q] + 2'(dispatch_here) < line_command_slot;
        automatic logic       finish_here = finish && place_target[q];
        automatic logic       write_here = place_valid && place_live && keep_row[q] && !dispatch_read && place_target[q];
        automatic logic [3:0] usable = row_usable[q];
        automatic logic [3:0] written = row_written[q];
        automatic logic [1:0] slot = line_slot[q];
        automatic logic       next = read_next[q];
        automatic logic       behind = read_behind[q];
        automatic logic [3:0] eof = line_eof[q];
        automatic logic       busy = read_busy[q];
        automatic logic       stop = stop_pending[q];

        // Take the row at the cursor, and note when the cursor leaves the line of the read in flight
        if (take_here) begin
          usable[slot] = 1'b0;
          if (slot == 2'd3) begin
            behind = !next;
            next = 1'b0;
          end
          slot = slot + 2'd1;
        end

        // Collect the rows of the read and release them at its end
        if (write_here) begin
          written[place_row] = 1'b1;
          eof[place_row] = place_entry[place_half][1];
        end
        if (finish_here) begin
          if (place_live && !line_bad_row[q]) begin
            usable = usable | written;
          end
          written = 4'd0;
          busy = 1'b0;
          read_drop[q] <= 1'b0;
        end

        // Hold the stop of a failed read until the cursor reaches its first missing entry
        if (finish_here && place_live && line_bad_row[q]) begin
          stop = 1'b1;
        end else if (stop_load && stop_first[q]) begin
          stop = 1'b0;
        end

        // Start a read, or drop the rows
        if (command_here && line_command_fetch) begin
          busy = 1'b1;
          read_drop[q] <= 1'b0;
          read_count[q] <= line_command_count;
          written = 4'd0;
          if (line_command_ahead) begin
            next = line_command_next && !crossed;
            behind = !line_command_next && crossed;
          end else begin
            slot = line_command_slot;
            next = 1'b0;
            behind = 1'b0;
          end
        end else if (command_here && line_command_drop) begin
          // A base or size change spoils the rows and cancels a stop still waiting, and a read in flight is thrown away on return.
          usable = 4'd0;
          written = 4'd0;
          stop = 1'b0;
          if (read_busy[q] && !finish_here) begin
            read_drop[q] <= 1'b1;
          end else begin
            busy = 1'b0;
            read_drop[q] <= 1'b0;
          end
        end

        row_usable[q] <= usable;
        row_written[q] <= written;
        line_slot[q] <= slot;
        read_next[q] <= next;
        read_behind[q] <= behind;
        line_eof[q] <= eof;
        read_busy[q] <= busy;
        stop_pending[q] <= stop;

        // Line state at the next cursor
        line_ready[q] <= usable[slot];
        line_busy[q] <= busy || stop;
        line_final[q] <= usable[slot] && !usable[slot + 2'd1];
        line_left_two[q] <= usable[slot] && usable[slot + 2'd1] && usable[slot + 2'd2] && !usable[slot + 2'd3];
        line_left_one[q] <= usable[slot] && usable[slot + 2'd1] && !usable[slot + 2'd2];
        line_next_eof[q] <= eof[slot];
        line_rest_held[q] <= &(usable | ((4'd1 << slot) - 4'd1));
      end
    end
  end

  // Check line commands against the rows
  always_comb begin
    if (rst_n) begin
      for (int q = 0; q < 64; q++) begin
        assert (line_ready[q] == row_usable[q][line_slot[q]] && line_busy[q] == (read_busy[q] || stop_pending[q]) && line_next_eof[q] == line_eof[q][line_slot[q]]) else $error("line state differs from the rows");
        assert (line_final[q] == (row_usable[q][line_slot[q]] && !row_usable[q][line_slot[q] + 2'd1])) else $error("line state differs from the rows");
        assert (line_rest_held[q] == &(row_usable[q] | ((4'd1 << line_slot[q]) - 4'd1))) else $error("line state differs from the rows");
      end
      if (line_command_valid && line_command_take) begin
        assert (row_usable[line_command_queue][line_slot[line_command_queue]]) else $error("take from a row that is not usable");
      end
      if (line_command_valid && line_command_fetch && !line_command_take) begin
        assert (!read_busy[line_command_queue]) else $error("second read of a line in flight");
      end
      if (line_command_valid && line_command_fetch && line_command_ahead) begin
        assert (line_command_next || !command_crossed) else $error("read of a line that the fetch cursor has left");
        assert (brings_entry(row_usable[line_command_queue] & ~((dispatch_take && dispatch_queue == line_command_queue) ? 4'b0001 << line_slot[line_command_queue] : 4'd0),
                             line_slot[line_command_queue] + 2'(dispatch_take && dispatch_queue == line_command_queue),
                             line_command_count, line_command_next && !command_crossed)) else $error("read ahead of entries that the rows already hold");
      end
      if (line_command_valid && line_command_fetch && !line_command_ahead) begin
        assert ((row_usable[line_command_queue] & ~(line_command_take ? 4'b0001 << line_slot[line_command_queue] : 4'd0)) == 4'd0) else $error("read at the cursor while rows are usable");
      end
      if (line_command_valid && (line_command_take || line_command_fetch)) begin
        assert (!command_meets_final) else $error("line command meets the end of its own line read");
      end
      if (dispatch_read) begin
        assert (row_usable[dispatch_queue][dispatch_index[1:0]] && line_slot[dispatch_queue] == dispatch_index[1:0]) else $error("dispatch from a row that does not hold the entry");
      end
      if (dispatch_take) begin
        assert (!(line_command_valid && !line_command_ahead && line_command_queue == dispatch_queue) && !(finish && place_queue == dispatch_queue && place_live)) else $error("inbound take meets a line update of its queue");
      end
    end
  end

  // Add the line offset to the ring base
  // The carry into bits 63:16 is resolved over two stages, 24 bits in each.
  assign low_sum = {1'b0, fetch_request_base[15:6]} + {1'b0, fetch_request_line};
  assign address_upper_next = increment_24(address_high[63:40]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      address_valid <= fetch_request_valid;
      entry_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_queue <= fetch_request_queue;
    address_low <= low_sum[9:0];
    address_carry <= low_sum[10];
    address_high <= fetch_request_base[63:16];
    address_middle_next <= increment_24(fetch_request_base[39:16]);
    address_middle_ones <= &fetch_request_base[39:16];
    entry_queue <= address_queue;
    if (!address_carry) begin
      entry_address <= {address_high, address_low};
    end else if (!address_middle_ones) begin
      entry_address <= {address_high[63:40], address_middle_next, address_low};
    end else begin
      entry_address <= {address_upper_next, address_middle_next, address_low};
    end
  end

  // Allocate a table entry for each line read
  always_comb begin
    table_free_found = 1'b0;
    table_free_index = 4'd0;
    table_send_found = 1'b0;
    table_send_index = 4'd0;
    for (int i = DESC_TAGS - 1; i >= 0; i--) begin
      if (!table_valid[i]) begin
        table_free_found = 1'b1;
        table_free_index = 4'(i);
      end
      if (table_valid[i] && !table_sent[i]) begin
        table_send_found = 1'b1;
        table_send_index = 4'(i);
      end
    end
  end

  assign lrq_load = (!lrq_valid || lrq_ready) && table_send_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_sent <= '0;
      table_error <= '0;
    end else begin
      if (entry_valid) begin
        table_valid[table_free_index] <= 1'b1;
        table_sent[table_free_index] <= 1'b0;
        table_error[table_free_index] <= 1'b0;
      end
      if (lrq_load) begin
        table_sent[table_send_index] <= 1'b1;
      end
      if (place_end && !place_final) begin
        table_error[place_index] <= beat_bad;
      end
      if (finish) begin
        table_valid[place_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      table_queue[table_free_index] <= entry_queue;
      table_address[table_free_index] <= entry_address;
    end
  end

  // Check the table size
  always_comb begin
    if (rst_n) begin
      if (entry_valid) begin
        assert (table_free_found) else $error("line read table overflow");
      end
    end
  end

  // Send line reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrq_valid <= 1'b0;
      lrq_queue <= 6'd0;
      lrq_address <= 58'd0;
    end else if (lrq_load) begin
      lrq_valid <= 1'b1;
      lrq_queue <= table_queue[table_send_index];
      lrq_address <= table_address[table_send_index];
    end else if (lrq_ready) begin
      lrq_valid <= 1'b0;
    end
  end

  // Accept a beat when the receive stage will be empty or will move on
  // Both beats of a line are taken back to back, so the fabric is not held between them.
  assign drt_fire = drt_valid && drt_ready;
  assign receive_advance = receive_valid && (!place_valid || place_end);
  assign receive_valid_next = (receive_valid && !receive_advance) || drt_fire;
  assign place_valid_next = (place_valid && !place_end) || receive_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      drt_ready <= 1'b0;
    end else begin
      receive_valid <= receive_valid_next;
      drt_ready <= !receive_valid_next || !place_valid_next;
    end
  end

  always_comb begin
    if (rst_n) begin
      if (drt_fire) begin
        assert (!receive_valid || receive_advance) else $error("return beat overruns the receive stage");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drt_fire) begin
      receive_queue <= drt_queue;
      receive_beat <= drt_beat;
      receive_data <= drt_data;
      receive_ecc <= drt_ecc;
      receive_error <= drt_err;
      receive_discard <= drt_discard;
    end
  end

  // Check and correct the four words
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decoded[k] = secded_decode(receive_data[64*k +: 64], receive_ecc[8*k +: 8]);
    end
  end

  // Find the line read of the beat
  always_comb begin
    receive_match_index = 4'd0;
    for (int i = 0; i < DESC_TAGS; i++) begin
      if (table_valid[i] && table_sent[i] && table_queue[i] == receive_queue) begin
        receive_match_index = 4'(i);
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      if (receive_valid) begin
        assert (table_valid[receive_match_index] && table_sent[receive_match_index] && table_queue[receive_match_index] == receive_queue) else $error("return beat without a line read");
      end
    end
  end

  // Note whether the line is still wanted, including a drop arriving now
  assign receive_fetching = read_busy[receive_queue] && !read_drop[receive_queue] && !(line_command_valid && line_command_drop && line_command_queue == receive_queue);

  // Load the place stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_half <= 1'b0;
      place_fetching <= 1'b0;
    end else if (receive_advance) begin
      place_valid <= 1'b1;
      place_half <= 1'b0;
      place_fetching <= receive_fetching;
    end else begin
      if (place_end) begin
        place_valid <= 1'b0;
        place_half <= 1'b0;
      end else if (place_step) begin
        place_half <= 1'b1;
      end
      if (line_command_valid && line_command_drop && line_command_queue == place_queue) begin
        place_fetching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (receive_advance) begin
      place_queue <= receive_queue;
      place_beat <= receive_beat;
      place_error <= receive_error;
      place_discard <= receive_discard;
      place_index <= receive_match_index;
      place_target <= 64'd1 << receive_queue;
      place_line <= table_address[receive_match_index][55:6];
      for (int e = 0; e < 2; e++) begin
        place_entry[e] <= {decoded[2*e][63:0], decoded[2*e+1][11:0], decoded[2*e+1][16], decoded[2*e+1][17]};
        place_corrected[e] <= decoded[2*e][64] || decoded[2*e+1][64];
        place_uncorrectable[e] <= decoded[2*e][65] || decoded[2*e+1][65];
        place_bad[e] <= decoded[2*e][65] || decoded[2*e+1][65] || receive_error;
      end
    end
  end

  // Decide whether the entry now placed may take its row
  // An entry goes in only below the snapshot, among the four entries from the fetch cursor on, and into a row that does not hold it yet.
  // The read's line is the cursor's, the next one, or one the cursor has left, so the entry index against the cursor comes from that flag and the row against the slot.
  // A next line's entry also needs the rest of the cursor's line held, so the usable rows keep running from the slot without a gap.
  // Every queue judges the row from its own flops, so the row update needs no lookup of the placed queue.
  assign place_row = {place_beat, place_half};

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      keep_row[q] = {1'b0, place_row} < read_count[q] && !read_behind[q] && (read_next[q] ? (place_row < line_slot[q] && line_rest_held[q]) : place_row >= line_slot[q]) && !row_usable[q][place_row] && !row_written[q][place_row];
      line_bad_row[q] = (place_live && ((keep_row[q] && place_bad[1]) || (place_kept_low && place_bad[0]))) || table_error[place_index];
    end
  end

  assign place_keep = |(keep_row & place_target);

  always_ff @(posedge clk) begin
    if (place_step && !place_half) begin
      place_kept_low <= place_keep;
    end
  end

  // Judge the beat by the entries it writes
  // Entries left out are read again before use, so their errors set no DESC_ERROR. The host error bits
  // still report every word of the beat.
  assign place_used = {place_keep, place_kept_low};
  assign place_live = !place_discard && place_fetching;
  assign place_final = place_beat;
  assign beat_bad = place_live && |(place_used & place_bad);
  assign line_bad = beat_bad || table_error[place_index];

  // Write the two rows when the buffer port is free
  // Dispatch reads win the port, so a row is never rewritten before the read of its dispatched entry.
  // An inbound take moves its line on when its row is read, because the next take is decided from the line state before the stage has moved the fetch cursor.
  assign dispatch_read = dispatch_valid && !dispatch_abort;
  assign dispatch_take = dispatch_read && dispatch_inbound;
  assign place_row_write = place_valid && place_live && place_keep && !dispatch_read;
  assign place_step = place_valid && (!place_live || !dispatch_read);
  assign place_end = place_step && (place_half || !place_live);
  assign row_data = {place_entry[place_half], place_line};

  // Drive the prefetch buffer
  assign prefetch_enable = dispatch_read || place_row_write;
  assign prefetch_address = dispatch_read ? {dispatch_queue, dispatch_index[1:0]} : {place_queue, place_beat, place_half};

  qde_prefetch_ram u_prefetch (
    .clk        (clk),
    .enable     (prefetch_enable),
    .write      (!dispatch_read),
    .address    (prefetch_address),
    .write_data (row_data),
    .read_data  (prefetch_read_data)
  );

  // Report errors of the beat and the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_corrected <= 1'b0;
      host_uncorrectable <= 1'b0;
      host_read_error <= 1'b0;
      desc_error <= 1'b0;
      line_done <= 1'b0;
    end else begin
      host_corrected <= place_end && !place_error && |place_corrected;
      host_uncorrectable <= place_end && !place_error && |place_uncorrectable;
      host_read_error <= place_end && place_error;
      desc_error <= finish && place_live && line_bad;
      line_done <= finish;
    end
  end

  // Find a queue whose failed read has come due
  // The usable rows before a failed read's first entry are still served, so the stop waits until the cursor's row is empty.
  // The empty row is registered to keep the row state off the pick, and the pick is masked with the pending stops again because a drop may cancel one in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_due <= 64'd0;
    end else begin
      stop_due <= stop_pending & ~line_ready;
    end
  end

  assign stop_ripe = stop_due & stop_pending;

  // Pick the lowest ripe queue as a one-hot word
  always_comb begin
    stop_ripe_below = stop_ripe << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      stop_ripe_below = stop_ripe_below | (stop_ripe_below << step);
    end
    stop_first = stop_ripe & ~stop_ripe_below;
    stop_found = |stop_ripe;
    stop_pick = 6'd0;
    for (int q = 0; q < 64; q++) begin
      stop_pick = stop_pick | ({6{stop_first[q]}} & 6'(q));
    end
  end

  assign stop_load = stop_found && (!stop_valid || stop_ready);

  // Ask the scheduler to stop a queue with a bad line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_valid <= 1'b0;
      stop_queue <= 6'd0;
    end else if (stop_load) begin
      stop_valid <= 1'b1;
      stop_queue <= stop_pick;
    end else if (stop_ready) begin
      stop_valid <= 1'b0;
    end
  end

  // Read the row of a dispatched entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_queue <= dispatch_queue;
    lookup_index <= dispatch_index;
    lookup_base_high <= dispatch_base_high;
    lookup_inbound <= dispatch_inbound;
    lookup_abort <= dispatch_abort;
  end

  // Build the entry from the row
  assign lookup_record = lookup_abort
    ? {lookup_queue, 16'd0, 60'd0, 64'd0, 12'd0, 1'b1, 1'b0, 1'b1}
    : {lookup_queue, lookup_index, lookup_base_high, prefetch_read_data[49:0], lookup_index[1:0], prefetch_read_data[127:64], prefetch_read_data[63:52], prefetch_read_data[51], prefetch_read_data[50], 1'b0};

  // Answer the inbound mover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_done <= 1'b0;
    end else begin
      take_done <= lookup_valid && lookup_inbound;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_inbound) begin
      take_entry <= {lookup_record[RECORD_WIDTH-23 -: 60], lookup_record[RECORD_WIDTH-83 -: 64], lookup_record[RECORD_WIDTH-147 -: 12], lookup_record[1], lookup_index};
    end
  end

  // Queue outbound entries for the tag tracker
  // The scheduler counts entries in flight, so this two-entry queue never overflows.
  assign out_push = lookup_valid && !lookup_inbound;
  assign out_pop = out_head_valid && oen_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_valid <= 1'b0;
      out_tail_valid <= 1'b0;
      entry_sent <= 1'b0;
    end else begin
      entry_sent <= out_pop;
      if (out_pop) begin
        out_head_valid <= out_tail_valid || out_push;
        out_tail_valid <= out_tail_valid && out_push;
      end else if (out_push) begin
        out_head_valid <= 1'b1;
        out_tail_valid <= out_head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
    end else if (out_pop) begin
      out_head <= out_tail_valid ? out_tail : lookup_record;
    end else if (out_push && !out_head_valid) begin
      out_head <= lookup_record;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && (out_pop ? out_tail_valid : out_head_valid)) begin
      out_tail <= lookup_record;
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (!(out_push && out_tail_valid && !out_pop)) else $error("outbound entry queue overflow");
    end
  end

  assign oen_valid = out_head_valid;
  assign oen_queue = out_head[RECORD_WIDTH-1 -: 6];
  assign oen_index = out_head[RECORD_WIDTH-7 -: 16];
  assign oen_desc_address = out_head[RECORD_WIDTH-23 -: 60];
  assign oen_buffer_address = out_head[RECORD_WIDTH-83 -: 64];
  assign oen_length_minus_one = out_head[RECORD_WIDTH-147 -: 12];
  assign oen_eof = out_head[2];
  assign oen_interrupt = out_head[1];
  assign oen_abort = out_head[0];

endmodule
