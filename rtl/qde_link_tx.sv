// Link transmit

module qde_link_tx
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_flush,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [19:0]  entry_record,

  output logic         accept_valid,
  input  logic         accept_ready,
  output logic [1:0]   accept_status,

  output logic         rd_en,
  output logic [OUT_ROW_BITS-1:0] rd_row,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_poison,
  output logic         rd_release,
  input  logic [OUT_POINTER_BITS-1:0] rd_commit_gray,

  output logic         lnk_tx_valid,
  output logic [255:0] lnk_tx_data,
  output logic [31:0]  lnk_tx_ecc,
  output logic         lnk_tx_sof,
  output logic         lnk_tx_eof,
  output logic [4:0]   lnk_tx_bytes,
  output logic [5:0]   lnk_tx_queue,
  output logic         lnk_tx_err,
  input  logic         lnk_tx_credit
);

  localparam int ITEM_DEPTH = 4;
  localparam int PLAN_DEPTH = 4;
  localparam int SENT_DEPTH = 4;

  // Beat to send
  typedef struct packed {
    logic        frame_abort;
    logic        sof;
    logic        eof;
    logic        row_last;
    logic [4:0]  bytes;
    logic [5:0]  queue_number;
    logic [31:0] end_mask;
  } beat_plan_t;

  // Row sent, waiting for its entry status
  typedef struct packed {
    logic [3:0]  poison;
    logic [31:0] end_mask;
    logic        frame_last;
  } sent_row_t;

  // Staging pointer counts
  // Send rows count in the staging's own pointer range, two laps of the ring centred in the codes, so
  // that their Gray copies compare with the commit pointer directly.
  localparam int POINTER_CENTRE = 1 << (OUT_POINTER_BITS - 1);
  localparam logic [OUT_POINTER_BITS-1:0] POINTER_START = OUT_POINTER_BITS'(POINTER_CENTRE - OUT_STAGE_ROWS);
  localparam logic [OUT_POINTER_BITS-1:0] POINTER_LAST = OUT_POINTER_BITS'(POINTER_CENTRE + OUT_STAGE_ROWS - 1);

  typedef logic [OUT_POINTER_BITS-1:0] count_t;
  typedef logic [OUT_ROW_BITS-1:0] row_t;

  // Convert a Gray pointer to binary
  function automatic count_t from_gray(input count_t gray);
    count_t binary;
    binary[OUT_POINTER_BITS-1] = gray[OUT_POINTER_BITS-1];
    for (int i = OUT_POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic count_t to_gray(input count_t binary);
    return binary ^ (binary >> 1);
  endfunction

  // Move a send row count ahead by up to three rows
  function automatic count_t count_ahead(input count_t count, input logic [1:0] rows);
    if (count > POINTER_LAST - count_t'(rows)) begin
      return count + count_t'(rows) - count_t'(2 * OUT_STAGE_ROWS);
    end
    return count + count_t'(rows);
  endfunction

  // Move a ring row ahead by up to three rows
  function automatic row_t row_ahead_of(input row_t row, input logic [1:0] rows);
    if (int'(row) + int'(rows) >= OUT_STAGE_ROWS) begin
      return row + row_t'(rows) - row_t'(OUT_STAGE_ROWS);
    end
    return row + row_t'(rows);
  endfunction

  // Tell whether a row is within the committed range
  function automatic logic row_committed(input count_t commit_ptr, input count_t row);
    int distance;
    distance = (int'(commit_ptr) - int'(row) + 2 * OUT_STAGE_ROWS) % (2 * OUT_STAGE_ROWS);
    return (distance != 0) && (distance <= OUT_STAGE_ROWS);
  endfunction

  // Any poisoned word from first to last
  function automatic logic poison_between(input logic [3:0] poison, input logic [1:0] first, input logic [1:0] last);
    logic found;
    found = 1'b0;
    for (int word = 0; word < 4; word++) begin
      found = found || (poison[word] && 2'(word) >= first && 2'(word) <= last);
    end
    return found;
  endfunction

  // Land the credit input
  logic       credit_in;
  logic [9:0] credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= lnk_tx_credit;
    end
  end

  // Entry queue, each entry placed in the frame
  logic        item_abort [ITEM_DEPTH];
  logic        item_eof [ITEM_DEPTH];
  logic        item_partial [ITEM_DEPTH];
  logic [5:0]  item_queue_number [ITEM_DEPTH];
  logic [7:0]  item_end_row [ITEM_DEPTH];
  logic [4:0]  item_end_byte [ITEM_DEPTH];
  logic [1:0]  item_read;
  logic [1:0]  item_write;
  logic [2:0]  item_count;
  logic [2:0]  item_count_next;
  logic        item_push;
  logic        item_pop;

  // Place each entry record in the frame
  logic        take;
  logic        record_abort;
  logic        record_eof;
  logic [12:0] entry_end;
  logic [7:0]  place_row;
  logic [4:0]  place_byte;
  logic        frame_open;

  assign take = entry_valid && entry_ready;
  assign record_abort = entry_record[19];
  assign record_eof = entry_record[18];
  assign entry_end = {place_row, place_byte} + {1'b0, entry_record[11:0]};
  assign item_push = take && (!record_abort || frame_open);
  assign item_count_next = item_count + {2'b0, item_push} - {2'b0, item_pop};

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      place_row <= '0;
      place_byte <= '0;
      frame_open <= 1'b0;
      item_read <= '0;
      item_write <= '0;
      item_count <= '0;
      entry_ready <= 1'b0;
    end else begin
      if (take && record_abort) begin
        if (frame_open && place_byte != 5'd0) begin
          place_row <= place_row + 8'd1;
          place_byte <= '0;
        end
        frame_open <= 1'b0;
      end else if (take && record_eof) begin
        place_row <= entry_end[12:5] + 8'd1;
        place_byte <= '0;
        frame_open <= 1'b0;
      end else if (take) begin
        {place_row, place_byte} <= entry_end + 13'd1;
        frame_open <= 1'b1;
      end
      if (item_push) begin
        item_write <= item_write + 2'd1;
      end
      if (item_pop) begin
        item_read <= item_read + 2'd1;
      end
      item_count <= item_count_next;
      entry_ready <= item_count_next < 3'(ITEM_DEPTH);
    end
  end

  logic row_sent;

  always_ff @(posedge clk) begin
    if (row_sent) begin
      item_partial[item_read] <= 1'b0;
    end
    if (item_push) begin
      item_abort[item_write] <= record_abort;
      item_eof[item_write] <= record_eof;
      item_partial[item_write] <= place_byte != 5'd0;
      item_queue_number[item_write] <= entry_record[17:12];
      item_end_row[item_write] <= entry_end[12:5];
      item_end_byte[item_write] <= entry_end[4:0];
    end
  end

  // Beat plan queue
  beat_plan_t plan_queue [PLAN_DEPTH];
  logic       plan_uses_row [PLAN_DEPTH];
  logic       plan_new_uses_row;
  logic [1:0] plan_read;
  logic [1:0] plan_write;
  logic [2:0] plan_count;
  logic       plan_push;
  logic       plan_pop;
  beat_plan_t plan_new;

  // Plan one beat per row
  // An entry that ends inside a row leaves the row open until a later entry fills it or the frame ends.
  // Looking at the second entry lets the row go out in the same cycle when that entry runs past it.
  logic        head_abort;
  logic        head_eof;
  logic        head_partial;
  logic [5:0]  head_queue_number;
  logic [7:0]  head_end_row;
  logic [4:0]  head_end_byte;
  logic        second_abort;
  logic [7:0]  second_end_row;
  logic        second_present;
  logic [7:0]  plan_row;
  logic [31:0] row_mask;
  logic        frame_started;
  logic [5:0]  frame_queue;
  logic [7:0]  plan_row_next;
  logic [31:0] row_mask_next;
  logic        frame_started_next;
  logic [5:0]  frame_queue_next;
  logic [31:0] with_end;

  assign head_abort = item_abort[item_read];
  assign head_eof = item_eof[item_read];
  assign head_partial = item_partial[item_read];
  assign head_queue_number = item_queue_number[item_read];
  assign head_end_row = item_end_row[item_read];
  assign head_end_byte = item_end_byte[item_read];
  assign second_abort = item_abort[item_read + 2'd1];
  assign second_end_row = item_end_row[item_read + 2'd1];
  assign second_present = item_count >= 3'd2;
  assign with_end = row_mask | (32'd1 << head_end_byte);

  always_comb begin
    plan_push = 1'b0;
    item_pop = 1'b0;
    plan_new = '0;
    plan_new_uses_row = 1'b0;
    plan_row_next = plan_row;
    row_mask_next = row_mask;
    frame_started_next = frame_started;
    frame_queue_next = frame_queue;
    row_sent = 1'b0;
    if (item_count != 3'd0 && plan_count < 3'(PLAN_DEPTH)) begin
      // A cut frame sends its open row as a data beat first, so the entries that end in it are accepted
      // only once their bytes are on the link. The abort beat follows in the next plan.
      if (head_abort && head_partial) begin
        plan_push = 1'b1;
        row_sent = 1'b1;
        plan_new_uses_row = 1'b1;
        plan_new.sof = !frame_started;
        plan_new.row_last = 1'b1;
        plan_new.queue_number = frame_queue;
        plan_new.end_mask = row_mask;
        plan_row_next = plan_row + 8'd1;
        row_mask_next = '0;
        frame_started_next = 1'b1;
      end else if (head_abort) begin
        plan_push = 1'b1;
        item_pop = 1'b1;
        plan_new.frame_abort = 1'b1;
        plan_new.sof = !frame_started;
        plan_new.eof = 1'b1;
        plan_new.queue_number = frame_queue;
        row_mask_next = '0;
        frame_started_next = 1'b0;
      end else if (head_end_row == plan_row) begin
        item_pop = 1'b1;
        frame_queue_next = head_queue_number;
        plan_new_uses_row = 1'b1;
        plan_new.sof = !frame_started;
        plan_new.queue_number = head_queue_number;
        plan_new.end_mask = with_end;
        if (head_eof) begin
          plan_push = 1'b1;
          plan_new.eof = 1'b1;
          plan_new.row_last = 1'b1;
          plan_new.bytes = head_end_byte + 5'd1;
          plan_row_next = plan_row + 8'd1;
          row_mask_next = '0;
          frame_started_next = 1'b0;
        end else if (head_end_byte == 5'd31
                     || (second_present && !second_abort && second_end_row != plan_row)) begin
          plan_push = 1'b1;
          plan_row_next = plan_row + 8'd1;
          row_mask_next = '0;
          frame_started_next = 1'b1;
        end else begin
          row_mask_next = with_end;
        end
      end else begin
        plan_push = 1'b1;
        frame_queue_next = head_queue_number;
        plan_new_uses_row = 1'b1;
        plan_new.sof = !frame_started;
        plan_new.queue_number = head_queue_number;
        plan_new.end_mask = row_mask;
        plan_row_next = plan_row + 8'd1;
        row_mask_next = '0;
        frame_started_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      plan_row <= '0;
      row_mask <= '0;
      frame_started <= 1'b0;
      frame_queue <= '0;
    end else begin
      plan_row <= plan_row_next;
      row_mask <= row_mask_next;
      frame_started <= frame_started_next;
      frame_queue <= frame_queue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      plan_read <= '0;
      plan_write <= '0;
      plan_count <= '0;
    end else begin
      if (plan_push) begin
        plan_write <= plan_write + 2'd1;
      end
      if (plan_pop) begin
        plan_read <= plan_read + 2'd1;
      end
      plan_count <= plan_count + {2'b0, plan_push} - {2'b0, plan_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (plan_push) begin
      plan_queue[plan_write] <= plan_new;
      plan_uses_row[plan_write] <= plan_new_uses_row;
    end
  end

  // Sent row queue
  sent_row_t  sent_queue [SENT_DEPTH];
  logic [1:0] sent_read;
  logic [1:0] sent_write;
  logic [2:0] sent_count;
  logic [2:0] sent_count_next;
  logic       sent_push;
  logic       sent_pop;

  // Send the head beat
  // Rows are read ahead of their commit, and a waiting row is read again and again. A read is used only when
  // its row shows as committed in the cycle that sends it. That commit left the writer two synchronizer
  // stages earlier, so the macro write is older than the read that comes out now and the one held from the
  // cycle before. Reads that met a write are dropped here.
  beat_plan_t   head_plan;
  logic         head_uses_row;
  count_t       send_row;
  row_t         send_ring_row;
  count_t       send_gray;
  count_t       following_gray;
  count_t       flight_row;
  logic         data_valid;
  count_t       data_row;
  logic         held_valid;
  count_t       held_row;
  logic [255:0] held_data;
  logic [3:0]   held_poison;
  logic         credit_some;
  logic         credit_more;
  logic         use_current;
  logic         use_held;
  logic [255:0] row_data;
  logic [3:0]   row_poison;
  logic         send;
  logic         flush_abort;
  logic         abort_owed;
  logic         spend;
  logic         link_frame_open;
  logic [5:0]   link_frame_queue;

  // Look at the next rows ahead of the send decision
  count_t     row_ahead [4];
  row_t       ring_row_ahead [4];
  logic [3:0] flight_at;
  logic [1:0] committed_at;
  logic [1:0] held_at;

  always_comb begin
    for (int ahead = 0; ahead < 4; ahead++) begin
      row_ahead[ahead] = count_ahead(send_row, 2'(ahead));
      ring_row_ahead[ahead] = row_ahead_of(send_ring_row, 2'(ahead));
      flight_at[ahead] = rd_en && flight_row == row_ahead[ahead];
    end
    for (int ahead = 0; ahead < 2; ahead++) begin
      held_at[ahead] = data_valid && data_row == row_ahead[ahead];
    end
  end

  // Tell whether the next two rows are committed
  // Outside a flush the commit pointer never falls behind the send row, so equality tests suffice. The
  // staging read side is reset only while the core flush is high, which holds every row here. The tests
  // take the synchronized pointer in Gray code against Gray copies of the two rows, kept in flops.
  assign committed_at[0] = rd_commit_gray != send_gray;
  assign committed_at[1] = committed_at[0] && rd_commit_gray != following_gray;

  assign head_plan = plan_queue[plan_read];
  assign head_uses_row = plan_uses_row[plan_read];
  assign use_current = data_valid && data_row == send_row;
  assign use_held = held_valid && held_row == send_row;
  assign row_data = use_current ? rd_data : held_data;
  assign row_poison = use_current ? rd_poison : held_poison;
  assign send = !core_flush && !abort_owed && plan_count != 3'd0 && credit_some
             && (!head_uses_row || ((use_current || use_held) && committed_at[0] && sent_count != 3'(SENT_DEPTH)));
  assign flush_abort = (core_flush || abort_owed) && link_frame_open && credit_some;
  assign spend = send || flush_abort;
  assign plan_pop = send;
  assign sent_push = send && head_uses_row;

  // Choose the row to read next
  // The read issued now comes out two cycles later. The row expected to be due then is read, or the row
  // after it when the read in flight already covers that one. A waiting row and its successor are read in
  // turn, so both are at hand when the commit shows. The sent-row room ignores this cycle's pop, which
  // keeps the pop logic off this path.
  logic       following_uses_row;
  logic       following_present;
  logic       credit_left;
  logic       sent_room;
  logic       following_ready;
  logic       following_sent;
  logic [1:0] due_ahead;
  logic [1:0] issue_ahead;
  count_t     issue_row;
  row_t       issue_ring_row;

  assign following_uses_row = send ? plan_uses_row[plan_read + 2'd1] : head_uses_row;
  assign following_present = send ? (plan_count >= 3'd2) : (plan_count != 3'd0);
  assign credit_left = credit_in || (spend ? credit_more : credit_some);
  assign sent_room = sent_push ? (sent_count < 3'(SENT_DEPTH - 1)) : (sent_count < 3'(SENT_DEPTH));
  assign following_ready = sent_push ? ((flight_at[1] || held_at[1]) && committed_at[1])
                                     : ((flight_at[0] || held_at[0]) && committed_at[0]);
  assign following_sent = following_present && following_uses_row && credit_left && sent_room && following_ready;
  assign due_ahead = {1'b0, sent_push} + {1'b0, following_sent};
  assign issue_ahead = due_ahead + {1'b0, flight_at[due_ahead]};
  assign issue_row = row_ahead[issue_ahead];
  assign issue_ring_row = ring_row_ahead[issue_ahead];

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      send_row <= POINTER_START;
      send_ring_row <= '0;
      send_gray <= to_gray(POINTER_START);
      following_gray <= to_gray(POINTER_START + count_t'(1));
      rd_en <= 1'b0;
      rd_row <= '0;
      flight_row <= POINTER_START;
      data_valid <= 1'b0;
      data_row <= POINTER_START;
      held_valid <= 1'b0;
      held_row <= POINTER_START;
      rd_release <= 1'b0;
    end else begin
      if (sent_push) begin
        send_row <= row_ahead[1];
        send_ring_row <= ring_row_ahead[1];
        send_gray <= following_gray;
        following_gray <= to_gray(row_ahead[2]);
      end
      rd_en <= plan_count != 3'd0 || committed_at[0];
      rd_row <= issue_ring_row;
      flight_row <= issue_row;
      data_valid <= rd_en;
      data_row <= flight_row;
      held_valid <= data_valid;
      held_row <= data_row;
      rd_release <= sent_push;
    end
  end

  // Hold the previous read
  always_ff @(posedge clk) begin
    if (data_valid) begin
      held_data <= rd_data;
      held_poison <= rd_poison;
    end
  end

  // Count credits
  // The two flags are kept beside the count so that the send decision reads no adder.
  logic [9:0] credit_up;
  logic [9:0] credit_down;

  assign credit_up = credit_count + 10'd1;
  assign credit_down = credit_count - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_some <= 1'b0;
      credit_more <= 1'b0;
    end else if (credit_in && !spend) begin
      credit_count <= credit_up;
      credit_some <= 1'b1;
      credit_more <= credit_some;
    end else if (spend && !credit_in) begin
      credit_count <= credit_down;
      credit_some <= credit_more;
      credit_more <= credit_count > 10'd2;
    end
  end

  // Keep the abort of a flushed frame until a credit sends it
  // The core flush can end before the link layer grants a credit, so the owed abort outlives it and holds
  // back the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_owed <= 1'b0;
    end else begin
      abort_owed <= (core_flush || abort_owed) && link_frame_open && !flush_abort;
    end
  end

  // Track the frame open on the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_frame_open <= 1'b0;
      link_frame_queue <= '0;
    end else if (flush_abort) begin
      link_frame_open <= 1'b0;
    end else if (send) begin
      link_frame_open <= !head_plan.eof;
      link_frame_queue <= head_plan.queue_number;
    end
  end

  // Clear words past the end of the frame
  // Padding words of the last row were never written, so neither their data nor their poison is used.
  logic [1:0]   last_word;
  logic [3:0]   word_used;
  logic [255:0] beat_data;
  logic [3:0]   beat_spoil;

  assign last_word = 2'((head_plan.bytes - 5'd1) >> 3);

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      word_used[word] = !head_plan.frame_abort && (!head_plan.eof || 2'(word) <= last_word);
      beat_data[64*word +: 64] = word_used[word] ? row_data[64*word +: 64] : 64'd0;
      beat_spoil[word] = word_used[word] && row_poison[word];
    end
  end

  // Drive the link port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_valid <= 1'b0;
      lnk_tx_data <= '0;
      lnk_tx_ecc <= '0;
      lnk_tx_sof <= 1'b0;
      lnk_tx_eof <= 1'b0;
      lnk_tx_bytes <= '0;
      lnk_tx_queue <= '0;
      lnk_tx_err <= 1'b0;
    end else begin
      lnk_tx_valid <= send || flush_abort;
      if (send) begin
        lnk_tx_data <= beat_data;
        lnk_tx_ecc <= secded_encode_beat(beat_data, beat_spoil);
        lnk_tx_sof <= head_plan.sof;
        lnk_tx_eof <= head_plan.eof;
        lnk_tx_bytes <= (head_plan.eof && !head_plan.frame_abort) ? head_plan.bytes : 5'd0;
        lnk_tx_queue <= head_plan.queue_number;
        lnk_tx_err <= head_plan.frame_abort;
      end else if (flush_abort) begin
        lnk_tx_data <= '0;
        lnk_tx_ecc <= '0;
        lnk_tx_sof <= 1'b0;
        lnk_tx_eof <= 1'b1;
        lnk_tx_bytes <= '0;
        lnk_tx_queue <= link_frame_queue;
        lnk_tx_err <= 1'b1;
      end
    end
  end

  // Keep sent rows for the entry status
  assign sent_count_next = sent_count + {2'b0, sent_push} - {2'b0, sent_pop};

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      sent_read <= '0;
      sent_write <= '0;
      sent_count <= '0;
    end else begin
      if (sent_push) begin
        sent_write <= sent_write + 2'd1;
      end
      if (sent_pop) begin
        sent_read <= sent_read + 2'd1;
      end
      sent_count <= sent_count_next;
    end
  end

  sent_row_t sent_new;

  assign sent_new.poison = row_poison;
  assign sent_new.end_mask = head_plan.end_mask;
  assign sent_new.frame_last = head_plan.row_last;

  always_ff @(posedge clk) begin
    if (sent_push) begin
      sent_queue[sent_write] <= sent_new;
    end
  end

  // Walk the entry ends of each sent row
  // One entry ends per cycle. The error of an entry gathers the poison of every word from its first byte
  // to its last, across rows.
  sent_row_t   head_sent;
  logic [4:0]  cursor;
  logic        carried_error;
  logic [31:0] remaining;
  logic [31:0] found;
  logic [4:0]  found_index;
  logic [4:0]  after_index;
  logic        more;
  logic        status_step;
  logic        entry_error;
  logic        rest_error;

  assign head_sent = sent_queue[sent_read];
  assign remaining = head_sent.end_mask & (32'hffffffff << cursor);
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 32; index++) begin
      found[index] = remaining[index] && !seen;
      seen = seen || remaining[index];
    end
  end

  assign more = (remaining & ~found) != 32'd0;
  assign after_index = found_index + 5'd1;
  assign status_step = sent_count != 3'd0 && (remaining == 32'd0 || !accept_valid || accept_ready);
  assign sent_pop = status_step && !more;
  assign entry_error = carried_error || poison_between(head_sent.poison, cursor[4:3], found_index[4:3]);

  always_comb begin
    found_index = '0;
    for (int index = 0; index < 32; index++) begin
      if (found[index]) begin
        found_index = 5'(index);
      end
    end
  end

  always_comb begin
    if (remaining == 32'd0) begin
      rest_error = carried_error || poison_between(head_sent.poison, cursor[4:3], 2'd3);
    end else if (found_index == 5'd31) begin
      rest_error = 1'b0;
    end else begin
      rest_error = poison_between(head_sent.poison, after_index[4:3], 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_flush) begin
      cursor <= '0;
      carried_error <= 1'b0;
      accept_valid <= 1'b0;
      accept_status <= STATUS_OK;
    end else begin
      if (status_step) begin
        if (more) begin
          cursor <= after_index;
          carried_error <= 1'b0;
        end else begin
          cursor <= '0;
          carried_error <= !head_sent.frame_last && rest_error;
        end
      end
      if (status_step && remaining != 32'd0) begin
        accept_valid <= 1'b1;
        accept_status <= entry_error ? STATUS_DATA_ERROR : STATUS_OK;
      end else if (accept_ready) begin
        accept_valid <= 1'b0;
      end
    end
  end

  // Check the transmit side
  always_ff @(posedge clk) begin
    if (rst_n && !core_flush) begin
      assert (!(credit_count == 10'h3ff && credit_in))
        else $error("transmit credit count overflow");
      assert (credit_some == (credit_count != 10'd0) && credit_more == (credit_count > 10'd1))
        else $error("credit flags disagree with the count");
      assert (!committed_at[0] || row_committed(from_gray(rd_commit_gray), send_row))
        else $error("commit pointer behind the send row");
      assert (!item_push || item_count < 3'(ITEM_DEPTH))
        else $error("entry queue overflow");
      assert (!(item_count != 3'd0 && !head_abort) || (head_end_row - plan_row) < 8'd129)
        else $error("entry ends behind the planned row");
    end
  end

endmodule
