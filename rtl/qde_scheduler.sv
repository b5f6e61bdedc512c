// Queue scheduler

module qde_scheduler
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Engine control
  input  logic         engine_enable,
  output logic         core_ready,

  // Register path
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [5:0]   cmd_queue,
  input  logic [2:0]   cmd_field,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_resp_valid,
  output logic [31:0]  cmd_resp_rdata,

  // Completion updates
  input  logic         cup_valid,
  output logic         cup_ready,
  input  logic [5:0]   cup_queue,
  input  logic [1:0]   cup_count,

  // Inbound takes
  input  logic         take_valid,
  output logic         take_ready,
  input  logic [5:0]   take_queue,
  output logic         take_none,

  // Dispatches to the fetcher
  output logic         dispatch_valid,
  output logic [5:0]   dispatch_queue,
  output logic [15:0]  dispatch_index,
  output logic [7:0]   dispatch_base_high,
  output logic         dispatch_inbound,
  output logic         dispatch_abort,

  // Line commands to the fetcher
  output logic         line_command_valid,
  output logic [5:0]   line_command_queue,
  output logic         line_command_take,
  output logic         line_command_fetch,
  output logic         line_command_drop,
  output logic [1:0]   line_command_slot,
  output logic [2:0]   line_command_count,
  output logic         line_command_next,
  output logic         line_command_ahead,

  // Line read addresses to the fetcher
  output logic         fetch_request_valid,
  output logic [5:0]   fetch_request_queue,
  output logic [63:6]  fetch_request_base,
  output logic [9:0]   fetch_request_line,

  // Line state from the fetcher
  input  logic [63:0]  line_ready,
  input  logic [63:0]  line_busy,
  input  logic [63:0]  line_final,
  input  logic [63:0]  line_next_eof,
  input  logic [63:0]  line_left_two,
  input  logic [63:0]  line_left_one,
  input  logic         line_done,
  input  logic         entry_sent,

  // Queue stops from the fetcher
  input  logic         stop_valid,
  output logic         stop_ready,
  input  logic [5:0]   stop_queue
);

  // Operation kinds
  localparam logic [2:0] KIND_POLL = 3'd0;
  localparam logic [2:0] KIND_TAKE = 3'd1;
  localparam logic [2:0] KIND_COMPLETE = 3'd2;
  localparam logic [2:0] KIND_STOP = 3'd3;
  localparam logic [2:0] KIND_LINE = 3'd4;
  localparam logic [2:0] KIND_REGISTER = 3'd5;
  localparam logic [2:0] KIND_BOOK = 3'd6;

  // Frame lock states
  localparam logic [1:0] LOCK_FREE = 2'd0;
  localparam logic [1:0] LOCK_HELD = 2'd1;
  localparam logic [1:0] LOCK_ABORT = 2'd2;

  // Outbound entries between dispatch and the tag tracker
  localparam logic [1:0] OUT_DEPTH = 2'd2;

  // Inbound line reads noted for fast takes
  localparam int NOTES = 8;

  // Lowest set bit of eight, with a found flag
  function automatic logic [3:0] first_of_eight(input logic [7:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 3'(i)};
      end
    end
    return result;
  endfunction

  // Add 0 to 3 to a cursor, with the carry into each group of four bits found in parallel
  function automatic logic [15:0] cursor_add(input logic [15:0] value, input logic [1:0] amount);
    logic [2:0]  low;
    logic [15:0] upper;
    logic [3:0]  group_ones;
    logic [13:0] carry;
    low = {1'b0, value[1:0]} + {1'b0, amount};
    upper = {2'b11, value[15:2]};
    for (int g = 0; g < 4; g++) begin
      group_ones[g] = &upper[4*g +: 4];
    end
    for (int i = 0; i < 14; i++) begin
      carry[i] = low[2];
      for (int g = 0; g < i / 4; g++) begin
        carry[i] = carry[i] & group_ones[g];
      end
      for (int j = 4 * (i / 4); j < i; j++) begin
        carry[i] = carry[i] & upper[j];
      end
    end
    return {value[15:2] ^ carry, low[1:0]};
  endfunction

  // Entries from a line start to the producer cursor, at most four
  function automatic logic [2:0] line_entries(input logic [15:0] span);
    return (span[15:2] != 14'd0) ? 3'd4 : span[2:0];
  endfunction

  // Keep SIZE_LOG2 inside 2..12
  function automatic logic [3:0] clamp_size(input logic [3:0] value);
    logic [3:0] result;
    result = value;
    if (value < 4'd2) begin
      result = 4'd2;
    end
    if (value > 4'd12) begin
      result = 4'd12;
    end
    return result;
  endfunction

  // Sweep
  logic [6:0] sweep_address;

  // Queue summaries, written by the store stage
  logic [63:0] pending;
  logic [63:0] posted_ahead;
  logic [63:0] enabled;
  logic [63:0] inbound;

  // Issue stage, the operation reading the table this cycle
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [5:0]  issue_queue;
  logic        issue_word;
  logic        issue_reserve;
  logic        issue_line_op;
  logic        issue_take;
  logic [1:0]  issue_count;
  logic [7:0]  issue_base_high;
  logic [9:0]  issue_line;
  logic        issue_last;
  logic        issue_final;
  logic [15:0] issue_index;
  logic        issue_early;
  logic [15:0] issue_early_entry;
  logic        issue_early_three;

  // Merge stage, where read data returns and the update is applied
  logic        merge_valid;
  logic [2:0]  merge_kind;
  logic [5:0]  merge_queue;
  logic        merge_word;
  logic        merge_reserve;
  logic        merge_line_op;
  logic        merge_take;
  logic [1:0]  merge_count;
  logic [7:0]  merge_base_high;
  logic [9:0]  merge_line;
  logic        merge_last;
  logic        merge_forward;
  logic        merge_final;
  logic [15:0] merge_index;
  logic        merge_early;
  logic [15:0] merge_early_entry;
  logic        merge_early_three;

  // Store stage, where the merged word is written back
  logic        store_valid;
  logic [5:0]  store_queue;
  logic        store_word;
  logic        store_write;
  logic [63:0] store_data;
  logic        store_line_op;
  logic        store_advance;
  logic        store_booked;
  logic        store_take_line;
  logic        store_final;
  logic        store_early;
  logic [15:0] store_early_entry;
  logic [15:0] store_span_before;
  logic [15:0] store_span_booked;
  logic [15:0] store_early_distance;
  logic        store_fetch;
  logic        store_drop;
  logic        store_may_fetch;

  // Register command
  logic        command_busy;
  logic        command_write;
  logic [2:0]  command_field;
  logic [31:0] command_data;
  logic [5:0]  command_target;
  logic        command_need_low;
  logic        command_need_high;
  logic [23:0] command_capture;
  logic        command_instant;

  // Completion update
  logic        complete_held;
  logic [5:0]  complete_target;
  logic [1:0]  complete_count;

  // Queue stop
  logic        stop_held;
  logic [5:0]  stop_target;

  // Inbound take
  logic        intake_held;
  logic [5:0]  intake_target;
  logic        intake_issued;
  logic        intake_waiting;
  logic        intake_retry;

  // Notes of recent inbound line reads: queue, next entry and ring base bits 63:56
  logic [NOTES-1:0] note_valid;
  logic [5:0]  note_queue [NOTES];
  logic [15:0] note_index [NOTES];
  logic [7:0]  note_base_high [NOTES];
  logic [2:0]  note_victim;
  logic [NOTES-1:0] note_take;
  logic [NOTES-1:0] note_store;
  logic [NOTES-1:0] note_merge;
  logic        note_found;
  logic        note_held;
  logic [15:0] note_take_index;
  logic [7:0]  note_take_base_high;
  logic [15:0] note_merge_index;

  // Fast takes, decided from flops
  logic [63:0] take_usable;
  logic [63:0] take_empty;
  logic [5:0]  take_select;
  logic        take_select_usable;
  logic        take_deciding;
  logic        take_line_busy;
  logic        take_queue_busy;
  logic        take_fast;
  logic        take_fast_none;
  logic        take_answered;
  logic [1:0]  take_answer_wait;

  // Fast takes waiting for the stage to advance the fetch cursor
  logic [1:0]  book_valid;
  logic [5:0]  book_queue [2];
  logic [15:0] book_index [2];
  logic [1:0]  book_count [2];
  logic        book_final [2];
  logic        book_early [2];
  logic [15:0] book_early_entry [2];
  logic        book_early_three [2];
  logic        book_head;
  logic        book_tail;
  logic        book_join;
  logic        book_join_leaving;
  logic [63:0] book_mask;

  // Stage dispatch held behind a fast take
  logic        hold_valid;
  logic [5:0]  hold_queue;
  logic [15:0] hold_index;
  logic [7:0]  hold_base_high;
  logic        hold_inbound;

  // Line read queue
  logic [5:0]  line_fifo_queue [4];
  logic [7:0]  line_fifo_base_high [4];
  logic [9:0]  line_fifo_line [4];
  logic [1:0]  line_fifo_head;
  logic [1:0]  line_fifo_tail;
  logic [2:0]  line_fifo_count;

  // Poll eligibility, group winners and candidate
  logic [63:0] eligible;
  logic [63:0] eligible_take;
  logic [63:0] lock_held;
  logic [63:0] pointer_mask;
  logic [7:0]  group_high;
  logic [7:0]  group_any;
  logic [2:0]  member_high [8];
  logic [2:0]  member_any [8];
  logic [7:0]  take_high;
  logic [7:0]  take_any;
  logic        candidate_valid;
  logic [5:0]  candidate_queue;
  logic        candidate_take;

  // Frame lock and credits
  logic [1:0]  lock_state;
  logic [5:0]  lock_owner;
  logic [1:0]  out_used;
  logic [4:0]  line_used;

  // Table port
  logic        port_open;
  logic        store_commit;
  logic [6:0]  issue_address;
  logic [6:0]  store_address;
  logic [63:0] state_read_data;
  logic        state_enable;
  logic        state_write;
  logic [6:0]  state_address;
  logic [63:0] state_write_data;

  // Issue selection
  logic        command_line_op;
  logic        command_conflict;
  logic        intake_conflict;
  logic        candidate_conflict;
  logic        stop_conflict;
  logic        want_stop;
  logic        want_line;
  logic        want_book;
  logic        book_urgent;
  logic        book_now;
  logic        want_command;
  logic        want_take;
  logic        want_poll;
  logic        pick_stop;
  logic        pick_line;
  logic        pick_book;
  logic        pick_command;
  logic        pick_complete;
  logic        pick_take;
  logic        pick_poll;
  logic        pick_any_op;
  logic        command_accept;
  logic        command_busy_next;
  logic        command_immediate;
  logic        accept_need_low;
  logic        accept_need_high;
  logic        complete_accept;
  logic        complete_held_next;
  logic        stop_accept;
  logic        stop_held_next;
  logic        intake_accept;
  logic        intake_held_next;
  logic [63:0] flight_mask;
  logic [63:0] intake_mask;
  logic        out_room;
  logic        line_room;
  logic [63:0] candidate_mask;
  logic [63:0] pickable;
  logic [3:0]  first_high [8];
  logic [3:0]  first_any [8];
  logic [3:0]  pick_group_high;
  logic [3:0]  pick_group_any;
  logic        pick_found;
  logic [2:0]  pick_group;
  logic [2:0]  pick_member;
  logic        pick_take_flag;
  logic        candidate_load;
  logic [7:0]  group_above;
  logic [7:0]  member_above;

  // Merge stage nets
  logic [63:0] merge_old;
  logic [15:0] old_producer;
  logic [15:0] old_fetch;
  logic [15:0] old_completion;
  logic        old_inbound;
  logic        old_enable;
  logic [7:0]  old_base_high;
  logic [15:0] next_fetch;
  logic [15:0] booked_fetch;
  logic [15:0] early_target;
  logic [1:0]  fetch_step;
  logic        queue_pending;
  logic        queue_enabled;
  logic        queue_inbound;
  logic        queue_ready;
  logic        queue_busy;
  logic        queue_final;
  logic        queue_early;
  logic        queue_left_two;
  logic        queue_left_one;
  logic        queue_next_eof;
  logic        merge_finishing;
  logic        lock_open;
  logic        merge_line_room;
  logic        merge_can;
  logic [63:0] merge_new;
  logic        merge_store;
  logic        merge_took;
  logic        merge_booked;
  logic        merge_advance;
  logic        merge_final_take;
  logic        merge_early_take;
  logic        merge_fetch;
  logic        merge_poll_ahead;
  logic        merge_drop;
  logic        merge_none;
  logic        merge_wait;
  logic        merge_stopping;
  logic        merge_respond;
  logic [31:0] merge_rdata;
  logic        merge_capture;
  logic        merge_dispatch;
  logic        outbound_took;
  logic        abort_send;
  logic        outbound_dispatch;

  // Store stage nets
  logic [9:0]  line_mask;
  logic [9:0]  store_line;
  logic [15:0] store_span_ahead;
  logic [15:0] store_span_cursor;
  logic [2:0]  store_count;
  logic        store_posted;
  logic        store_finishing;
  logic        store_refetch;
  logic        store_read_final;
  logic        store_read_early;
  logic        store_ahead;
  logic [15:0] store_read_entry;
  logic        take_early;
  logic        take_early_three;
  logic [2:0]  store_read_distance;
  logic [1:0]  store_read_low;
  logic [15:0] store_read_span;
  logic [3:0]  store_line_end;
  logic        store_early_held;
  logic        store_left_two;
  logic        store_poll_ahead;
  logic [2:0]  store_held;
  logic        store_held_busy;
  logic [2:0]  merge_run;
  logic [2:0]  merge_lead;
  logic        store_run_two;
  logic        store_fetch_any;
  logic        fifo_push;

  // Sweep the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= 7'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Drive the table port
  assign issue_address = {issue_queue, issue_word};
  assign store_address = {store_queue, store_word};
  assign store_commit = store_valid && store_write;
  assign state_enable = !core_ready || issue_valid || store_commit;
  assign state_write = !core_ready || store_commit;
  assign state_address = !core_ready ? sweep_address : (store_commit ? store_address : issue_address);
  assign state_write_data = core_ready ? store_data : 64'd0;

  qde_state_ram u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // Check the port schedule
  always_comb begin
    if (rst_n) begin
      assert (!(issue_valid && store_commit)) else $error("state table read and write in one cycle");
      assert (line_fifo_count <= 3'd4) else $error("line read queue overflow");
    end
  end

  // Find credits
  assign out_room = out_used < OUT_DEPTH;
  assign line_room = line_used < 5'(DESC_TAGS);

  // Find conflicts with line operations in flight
  // The fetcher applies a line command three cycles after the table read, and the next operation samples the line state as it reads the table, so two line operations on one queue are kept four reads apart.
  assign command_line_op = command_write && command_field != FIELD_DOORBELL;
  // A queue with a booked take still to pass the stage has a fetch cursor behind its line, so nothing else that uses the cursor or the line may enter for it.
  assign command_conflict = command_line_op && ((issue_valid && issue_line_op && issue_queue == command_target) || (merge_valid && merge_line_op && merge_queue == command_target) || (store_valid && store_line_op && store_queue == command_target) || book_mask[command_target]);
  assign intake_conflict = (issue_valid && issue_line_op && issue_queue == intake_target) || (merge_valid && merge_line_op && merge_queue == intake_target) || (store_valid && store_line_op && store_queue == intake_target) || book_mask[intake_target];
  assign candidate_conflict = (issue_valid && issue_line_op && issue_queue == candidate_queue) || (merge_valid && merge_line_op && merge_queue == candidate_queue) || (store_valid && store_line_op && store_queue == candidate_queue) || book_mask[candidate_queue];
  assign stop_conflict = (issue_valid && issue_line_op && issue_queue == stop_target) || (merge_valid && merge_line_op && merge_queue == stop_target) || (store_valid && store_line_op && store_queue == stop_target);

  // Pick the next operation
  // A read slot is free unless the operation now in the merge stage writes in it.
  assign port_open = core_ready && !(merge_valid && merge_reserve);
  assign want_stop = stop_held && !stop_conflict;
  assign want_line = line_fifo_count != 3'd0;
  assign want_book = book_valid[book_head];
  assign want_command = command_busy && (command_need_low || command_need_high) && !command_conflict;
  // A held take whose entry sits in a noted line waits for the fast path rather than entering the stage.
  assign want_take = intake_held && !intake_issued && (!intake_waiting || intake_retry) && !intake_conflict && !(engine_enable && take_usable[intake_target] && note_held);
  assign want_poll = candidate_valid && !candidate_conflict;
  // A completion goes ahead of a register command, so that a cursor read sees every completion accepted before it.
  // A booking takes a slot that nothing else wants, so that takes arriving faster than the link rate cannot starve outbound dispatch. It goes ahead when it ends its line, because the next line read waits for it, or when the booking queue is full.
  assign book_urgent = (book_valid == 2'b11) || (book_valid[0] && book_final[0]) || (book_valid[1] && book_final[1]);
  assign book_now = want_book && (book_urgent || !(complete_held || want_command || want_take || want_poll));
  assign pick_stop = port_open && want_stop;
  assign pick_line = port_open && !want_stop && want_line;
  assign pick_book = port_open && !want_stop && !want_line && book_now;
  assign pick_complete = port_open && !want_stop && !want_line && !book_now && complete_held;
  assign pick_command = port_open && !want_stop && !want_line && !book_now && !complete_held && want_command;
  assign pick_take = port_open && !want_stop && !want_line && !book_now && !want_command && !complete_held && want_take;
  assign pick_poll = port_open && !want_stop && !want_line && !book_now && !want_command && !complete_held && !want_take && want_poll;
  assign pick_any_op = pick_stop || pick_line || pick_book || pick_command || pick_complete || pick_take || pick_poll;

  // Load the issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_any_op;
    end
  end

  always_ff @(posedge clk) begin
    issue_count <= pick_book ? book_count[book_head] + 2'(book_join_leaving) : complete_count;
    issue_base_high <= line_fifo_base_high[line_fifo_head];
    issue_line <= line_fifo_line[line_fifo_head];
    issue_take <= candidate_take;
    issue_last <= !(command_need_low && command_need_high);
    issue_final <= book_join_leaving ? line_final[take_select] : book_final[book_head];
    issue_index <= book_index[book_head];
    issue_early <= book_early[book_head] || (book_join_leaving && take_early);
    issue_early_entry <= (book_join_leaving && take_early) ? note_take_index : book_early_entry[book_head];
    issue_early_three <= (book_join_leaving && take_early) ? take_early_three : book_early_three[book_head];
    if (pick_stop) begin
      issue_kind <= KIND_STOP;
      issue_queue <= stop_target;
      issue_word <= 1'b1;
      issue_reserve <= 1'b1;
      issue_line_op <= 1'b1;
    end else if (pick_line) begin
      issue_kind <= KIND_LINE;
      issue_queue <= line_fifo_queue[line_fifo_head];
      issue_word <= 1'b0;
      issue_reserve <= 1'b0;
      issue_line_op <= 1'b0;
    end else if (pick_book) begin
      issue_kind <= KIND_BOOK;
      issue_queue <= book_queue[book_head];
      issue_word <= 1'b1;
      issue_reserve <= 1'b1;
      issue_line_op <= 1'b1;
    end else if (pick_complete) begin
      issue_kind <= KIND_COMPLETE;
      issue_queue <= complete_target;
      issue_word <= 1'b1;
      issue_reserve <= 1'b1;
      issue_line_op <= 1'b0;
    end else if (pick_command) begin
      issue_kind <= KIND_REGISTER;
      issue_queue <= command_target;
      issue_word <= !command_need_low;
      issue_reserve <= command_write;
      issue_line_op <= command_line_op;
    end else if (pick_take) begin
      issue_kind <= KIND_TAKE;
      issue_queue <= intake_target;
      issue_word <= 1'b1;
      issue_reserve <= 1'b1;
      issue_line_op <= 1'b1;
    end else begin
      issue_kind <= KIND_POLL;
      issue_queue <= candidate_queue;
      issue_word <= 1'b1;
      issue_reserve <= candidate_take;
      issue_line_op <= 1'b1;
    end
  end

  // Advance to the merge stage
  // The forward select is found a stage early, because the word being read is the one the merge stage writes next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_forward <= 1'b0;
    end else begin
      merge_valid <= issue_valid;
      merge_forward <= issue_valid && merge_valid && issue_address == {merge_queue, merge_word};
    end
  end

  always_ff @(posedge clk) begin
    merge_kind <= issue_kind;
    merge_queue <= issue_queue;
    merge_word <= issue_word;
    merge_reserve <= issue_reserve;
    merge_line_op <= issue_line_op;
    merge_take <= issue_take;
    merge_count <= issue_count;
    merge_base_high <= issue_base_high;
    merge_line <= issue_line;
    merge_last <= issue_last;
    merge_final <= issue_final;
    merge_index <= issue_index;
    merge_early <= issue_early;
    merge_early_entry <= issue_early_entry;
    merge_early_three <= issue_early_three;
  end

  // Forward the word in the store stage
  // The table is read one cycle before the previous update of the same word is written.
  assign merge_old = merge_forward ? store_data : state_read_data;

  // Split word 1
  assign old_producer = merge_old[15:0];
  assign old_fetch = merge_old[31:16];
  assign old_completion = merge_old[47:32];
  assign old_inbound = merge_old[52];
  assign old_enable = merge_old[53];
  assign old_base_high = merge_old[61:54];
  assign fetch_step = (merge_kind == KIND_BOOK) ? merge_count : 2'd1;
  assign next_fetch = cursor_add(old_fetch, fetch_step);

  // Find the read-ahead entry and the cursor after a booking
  // A booking's cursor is taken from its own index, which the check below holds equal to the word read, so the read-ahead test needs no sum of the read data.
  assign early_target = merge_early_entry + (merge_early_three ? 16'd3 : 16'd2);
  assign booked_fetch = merge_index + 16'(merge_count);

  // Sample the queue's summaries and line as the table is read
  // Decisions use these flops, not the word read, to keep the table read data off the control paths. Line operations on one queue are spaced so that the samples are current.
  always_ff @(posedge clk) begin
    queue_pending <= pending[issue_queue];
    queue_enabled <= enabled[issue_queue];
    queue_inbound <= inbound[issue_queue];
    queue_ready <= line_ready[issue_queue];
    queue_busy <= line_busy[issue_queue];
    queue_final <= line_final[issue_queue];
    queue_early <= line_left_two[issue_queue] || line_left_one[issue_queue];
    queue_left_two <= line_left_two[issue_queue];
    queue_left_one <= line_left_one[issue_queue];
    queue_next_eof <= line_next_eof[issue_queue];
  end

  assign merge_finishing = lock_state == LOCK_HELD && lock_owner == merge_queue;
  assign lock_open = lock_state == LOCK_FREE || merge_finishing;

  // Leave room for a line read that the store stage may add this cycle
  assign merge_line_room = (line_used + 5'(store_valid && store_may_fetch)) < 5'(DESC_TAGS) && line_fifo_count <= 3'd1;
  // The queue that holds the frame lock goes on to its EOF entry after it or the engine is disabled.
  assign merge_can = queue_pending && ((queue_enabled && engine_enable) || merge_finishing);

  // Decide the operation
  always_comb begin
    merge_took = 1'b0;
    merge_booked = 1'b0;
    merge_fetch = 1'b0;
    merge_poll_ahead = 1'b0;
    merge_none = 1'b0;
    merge_wait = 1'b0;
    merge_stopping = 1'b0;
    merge_drop = 1'b0;
    merge_store = 1'b0;
    merge_respond = 1'b0;
    merge_capture = 1'b0;

    case (merge_kind)

      // Take an outbound entry, or read the line that holds it
      KIND_POLL: begin
        if (merge_can && !queue_inbound && queue_ready && merge_take && lock_open && out_room) begin
          merge_took = 1'b1;
        end else if (merge_can && !queue_ready && !queue_busy && merge_line_room) begin
          merge_fetch = 1'b1;
        end else if (merge_can && queue_inbound && (queue_final || queue_left_one) && !queue_busy && merge_line_room) begin
          merge_fetch = 1'b1;
          merge_poll_ahead = 1'b1;
        end
      end

      // Answer an inbound take, or read the line first
      KIND_TAKE: begin
        if (!queue_enabled || !queue_inbound || !queue_pending) begin
          merge_none = 1'b1;
        end else if (engine_enable && queue_ready) begin
          merge_took = 1'b1;
        end else begin
          merge_wait = 1'b1;
          merge_fetch = engine_enable && !queue_ready && !queue_busy && merge_line_room;
        end
      end

      // Advance the fetch cursor past an entry the fast path has handed out
      KIND_BOOK: begin
        merge_booked = 1'b1;
        merge_store = 1'b1;
      end

      KIND_COMPLETE: begin
        merge_store = 1'b1;
      end

      KIND_STOP: begin
        merge_store = 1'b1;
        merge_stopping = 1'b1;
      end

      KIND_REGISTER: begin
        merge_respond = merge_last;
        merge_capture = !merge_word && command_field == FIELD_BASE_HI;
        merge_store = command_write;
        merge_drop = command_line_op;
        merge_stopping = merge_word && command_write && command_field == FIELD_CFG && command_data[8];
      end

      default: begin
        merge_store = 1'b0;
      end

    endcase

    if (merge_took) begin
      merge_store = 1'b1;
    end
  end

  assign merge_advance = merge_took || merge_booked;
  assign merge_final_take = merge_booked ? merge_final : queue_final;
  assign merge_early_take = merge_booked ? merge_early : queue_early;

  // Merge the update into the word
  always_comb begin
    merge_new = merge_old;
    if (merge_advance) begin
      merge_new[31:16] = next_fetch;
    end
    if (merge_kind == KIND_COMPLETE) begin
      merge_new[47:32] = cursor_add(old_completion, merge_count);
    end
    if (merge_kind == KIND_STOP) begin
      merge_new[53] = 1'b0;
    end
    if (merge_kind == KIND_REGISTER && command_write && !merge_word) begin
      if (command_field == FIELD_BASE_LO) begin
        merge_new[25:0] = command_data[31:6];
      end else begin
        merge_new[49:26] = command_data[23:0];
      end
    end
    if (merge_kind == KIND_REGISTER && command_write && merge_word) begin
      case (command_field)
        FIELD_BASE_HI: begin
          merge_new[61:54] = command_data[31:24];
        end
        FIELD_CFG: begin
          merge_new[51:48] = clamp_size(command_data[3:0]);
          merge_new[52] = command_data[8];
          merge_new[53] = command_data[9];
        end
        default: begin
          merge_new[15:0] = command_data[31:16];
        end
      endcase
    end
  end

  // Read the register field
  always_comb begin
    merge_rdata = 32'd0;
    if (!merge_word) begin
      merge_rdata = {merge_old[25:0], 6'd0};
    end else begin
      case (command_field)
        FIELD_BASE_HI: begin
          merge_rdata = {old_base_high, command_capture};
        end
        FIELD_CFG: begin
          merge_rdata = {22'd0, old_enable, old_inbound, 4'd0, merge_old[51:48]};
        end
        FIELD_CURSORS: begin
          merge_rdata = {old_completion, old_producer};
        end
        default: begin
          merge_rdata = 32'd0;
        end
      endcase
    end
  end

  // Check the write reservation and the line's next entry
  always_comb begin
    if (rst_n) begin
      if (merge_valid) begin
        assert (!merge_store || merge_reserve) else $error("table write without a reserved slot");
      end
      if (merge_valid && merge_booked) begin
        assert (old_fetch == merge_index && merge_count != 2'd0 && 16'(old_producer - old_fetch) >= 16'(merge_count)) else $error("booked takes are not the next posted entries");
      end
      if (merge_valid && merge_took && |note_merge) begin
        assert (note_merge_index == old_fetch) else $error("noted line index differs from the fetch cursor");
      end
    end
  end

  // Send a take or an abort to the fetcher
  // A fast take has the prefetch port first. A stage dispatch of the same cycle waits one cycle in the hold register, which is free again by then because stage dispatches are two cycles apart and takes further.
  assign merge_dispatch = merge_valid && merge_took;
  assign outbound_took = merge_dispatch && merge_kind == KIND_POLL;
  assign abort_send = lock_state == LOCK_ABORT && !merge_dispatch && !take_fast && !hold_valid && out_room;
  assign outbound_dispatch = outbound_took || abort_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      dispatch_valid <= take_fast || hold_valid || merge_dispatch || abort_send;
      hold_valid <= take_fast && merge_dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fast) begin
      dispatch_queue <= take_select;
      dispatch_index <= note_take_index;
      dispatch_base_high <= note_take_base_high;
      dispatch_inbound <= 1'b1;
      dispatch_abort <= 1'b0;
    end else if (hold_valid) begin
      dispatch_queue <= hold_queue;
      dispatch_index <= hold_index;
      dispatch_base_high <= hold_base_high;
      dispatch_inbound <= hold_inbound;
      dispatch_abort <= 1'b0;
    end else begin
      dispatch_queue <= merge_dispatch ? merge_queue : lock_owner;
      dispatch_index <= old_fetch;
      dispatch_base_high <= old_base_high;
      dispatch_inbound <= merge_dispatch && merge_kind == KIND_TAKE;
      dispatch_abort <= !merge_dispatch;
    end
  end

  always_ff @(posedge clk) begin
    hold_queue <= merge_queue;
    hold_index <= old_fetch;
    hold_base_high <= old_base_high;
    hold_inbound <= merge_kind == KIND_TAKE;
  end

  // Check the dispatch schedule
  always_comb begin
    if (rst_n) begin
      assert (!(hold_valid && (take_fast || merge_dispatch))) else $error("dispatch held behind a take meets another");
    end
  end

  // Hold the frame lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_state <= LOCK_FREE;
      lock_owner <= 6'd0;
    end else if (outbound_took) begin
      lock_state <= queue_next_eof ? LOCK_FREE : LOCK_HELD;
      lock_owner <= merge_queue;
    end else if (merge_valid && merge_stopping && lock_state == LOCK_HELD && lock_owner == merge_queue) begin
      lock_state <= LOCK_ABORT;
    end else if (abort_send) begin
      lock_state <= LOCK_FREE;
    end
  end

  // Count outbound entries in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_used <= 2'd0;
    end else begin
      out_used <= out_used + 2'(outbound_dispatch) - 2'(entry_sent);
    end
  end

  // Send the line read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request_valid <= 1'b0;
    end else begin
      fetch_request_valid <= merge_valid && merge_kind == KIND_LINE;
    end
  end

  always_ff @(posedge clk) begin
    fetch_request_queue <= merge_queue;
    fetch_request_base <= {merge_base_high, merge_old[49:0]};
    fetch_request_line <= merge_line;
  end

  // Answer registers and inbound takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_resp_valid <= 1'b0;
      take_none <= 1'b0;
    end else begin
      cmd_resp_valid <= (merge_valid && merge_kind == KIND_REGISTER && merge_respond) || command_instant;
      take_none <= (merge_valid && merge_kind == KIND_TAKE && merge_none) || take_fast_none;
    end
  end

  always_ff @(posedge clk) begin
    cmd_resp_rdata <= command_instant ? 32'd0 : merge_rdata;
    if (merge_valid && merge_kind == KIND_REGISTER && merge_capture) begin
      command_capture <= merge_old[49:26];
    end
  end

  // Advance to the store stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_queue <= merge_queue;
    store_word <= merge_word;
    store_write <= merge_store;
    store_data <= merge_new;
    store_line_op <= merge_line_op;
    store_advance <= merge_advance;
    store_booked <= merge_booked;
    store_take_line <= merge_took && merge_kind == KIND_POLL;
    store_final <= merge_final_take;
    store_early <= merge_advance && merge_early_take;
    store_early_entry <= early_target;
    store_span_before <= old_producer - old_fetch;
    store_span_booked <= old_producer - booked_fetch;
    store_early_distance <= early_target - booked_fetch;
    store_held <= !merge_booked ? merge_run : (|note_merge) ? merge_run + merge_lead : 3'd0;
    store_held_busy <= line_busy[merge_queue];
    store_left_two <= queue_left_two;
    store_poll_ahead <= merge_poll_ahead;
    store_run_two <= queue_left_one;
    store_fetch <= merge_fetch;
    store_drop <= merge_drop;
    store_may_fetch <= merge_fetch || (merge_advance && (merge_final_take || merge_early_take));
  end

  // Count the entries that the fetcher holds from a take's cursor on
  // A stage take has not yet reached the rows. A booking's takes have, and the rows run from the fetcher's own cursor, which the note names once a take decided in the last cycle is taken off.
  assign merge_run = !line_ready[merge_queue] ? 3'd0 : line_final[merge_queue] ? 3'd1 : line_left_one[merge_queue] ? 3'd2 : line_left_two[merge_queue] ? 3'd3 : 3'd4;
  assign merge_lead = note_merge_index[2:0] - 3'(take_answer_wait[0] && dispatch_queue == merge_queue) - booked_fetch[2:0];

  // Update the queue summaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 64'd0;
      posted_ahead <= 64'd0;
      enabled <= 64'd0;
      inbound <= 64'd0;
    end else if (store_valid && store_word) begin
      pending[store_queue] <= store_posted;
      posted_ahead[store_queue] <= 16'(store_data[15:0] - store_data[31:16]) > 16'd2;
      enabled[store_queue] <= store_data[53];
      inbound[store_queue] <= store_data[52];
    end
  end

  // Read a line when a take leaves no usable entry and more is posted, or read ahead
  // An inbound take that leaves one or two usable entries reads the line of the first entry past them. A booking names that entry itself, because its fetch cursor can trail the fetcher by later takes.
  // A read-ahead that returns between a take and this stage can leave a usable row at the cursor, and then the take's own read is not needed.
  assign store_posted = store_data[15:0] != store_data[31:16];
  assign store_finishing = lock_state == LOCK_HELD && lock_owner == store_queue;
  assign store_read_entry = store_poll_ahead ? 16'(store_data[31:16] + (store_run_two ? 16'd2 : 16'd1))
                          : store_booked ? store_early_entry : 16'(store_data[31:16] + (store_left_two ? 16'd2 : 16'd1));
  assign store_read_final = store_advance && store_final && store_posted;
  // A take decides its read-ahead from line state that can predate a read ending in its own cycle, or while its booking waits, so the read goes out only if the fetcher does not already hold the rest of the named line.
  // Distances count from the cursor before a stage take and after a booking's takes, as the held entries do.
  assign store_read_distance = store_booked ? store_early_distance[2:0] : (store_left_two ? 3'd3 : 3'd2);
  assign store_read_low = store_booked ? store_early_entry[1:0] : store_data[17:16] + (store_left_two ? 2'd2 : 2'd1);
  assign store_read_span = store_booked ? store_span_booked : store_span_before;
  assign store_line_end = {1'b0, store_read_distance} + 4'd4 - {2'b00, store_read_low};
  assign store_early_held = store_held_busy || {1'b0, store_held} >= store_line_end || (store_read_span[15:3] == 13'd0 && store_held >= store_read_span[2:0]);
  // A stage take has stepped the cursor by one, so the entries posted past it are one fewer than the span before the take.
  assign store_read_early = store_early && store_data[52] && (store_booked ? store_span_booked > store_early_distance : (store_span_before == 16'd0 || store_span_before > (store_left_two ? 16'd3 : 16'd2)));
  assign store_refetch = ((store_read_final && !line_ready[store_queue]) || (store_read_early && !store_early_held)) && ((engine_enable && store_data[53]) || store_finishing) && line_room && line_fifo_count <= 3'd3 && !line_busy[store_queue] && !(line_command_valid && line_command_fetch && line_command_queue == store_queue);
  assign store_fetch_any = store_fetch || store_refetch;
  assign store_ahead = (store_refetch && store_read_early) || (store_fetch && store_poll_ahead);

  // Check the read-ahead test against the cursors written back
  always_comb begin
    if (rst_n) begin
      if (store_valid && store_early) begin
        assert (store_read_early == (store_data[52] && 16'(store_data[15:0] - store_data[31:16]) > 16'(store_read_entry - store_data[31:16]))) else $error("read-ahead test differs from the stored cursors");
      end
    end
  end

  // Count line reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_used <= 5'd0;
    end else begin
      line_used <= line_used + 5'(store_valid && store_fetch_any) - 5'(line_done);
    end
  end

  // Find the line of the fetch cursor
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      line_mask[i] = 4'(i + 2) < store_data[51:48];
    end
  end

  assign store_line = (store_ahead ? store_read_entry[11:2] : store_data[27:18]) & line_mask;
  assign store_span_ahead = store_data[15:0] - {store_read_entry[15:2], 2'b00};
  assign store_span_cursor = store_data[15:0] - {store_data[31:18], 2'b00};
  assign store_count = store_ahead ? line_entries(store_span_ahead) : line_entries(store_span_cursor);

  // Send the line command
  // The fetcher moves an inbound line on at the dispatch itself, so only outbound takes are sent here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_command_valid <= 1'b0;
    end else begin
      line_command_valid <= store_valid && (store_take_line || store_fetch_any || store_drop);
    end
  end

  always_ff @(posedge clk) begin
    line_command_queue <= store_queue;
    line_command_take <= store_take_line;
    line_command_fetch <= store_fetch_any;
    line_command_drop <= store_drop;
    line_command_slot <= store_data[17:16];
    line_command_count <= store_count;
    line_command_next <= store_ahead && store_read_entry[15:2] != store_data[31:18];
    line_command_ahead <= store_ahead;
  end

  // Queue the word-0 read of each line read
  assign fifo_push = store_valid && store_fetch_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_fifo_head <= 2'd0;
      line_fifo_tail <= 2'd0;
      line_fifo_count <= 3'd0;
    end else begin
      line_fifo_count <= line_fifo_count + 3'(fifo_push) - 3'(pick_line);
      if (fifo_push) begin
        line_fifo_tail <= line_fifo_tail + 2'd1;
      end
      if (pick_line) begin
        line_fifo_head <= line_fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      line_fifo_queue[line_fifo_tail] <= store_queue;
      line_fifo_base_high[line_fifo_tail] <= store_data[61:54];
      line_fifo_line[line_fifo_tail] <= store_line;
    end
  end

  // Accept register commands
  assign command_accept = cmd_valid && cmd_ready;
  assign accept_need_low = cmd_field == FIELD_BASE_LO || cmd_field == FIELD_BASE_HI;
  assign accept_need_high = cmd_field == FIELD_BASE_HI || cmd_field == FIELD_CFG || (cmd_field == FIELD_CURSORS && !cmd_write) || (cmd_field == FIELD_DOORBELL && cmd_write);
  assign command_immediate = !accept_need_low && !accept_need_high;
  assign command_busy_next = (command_busy && !(merge_valid && merge_kind == KIND_REGISTER && merge_last)) || (command_accept && !command_immediate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      command_need_low <= 1'b0;
      command_need_high <= 1'b0;
      command_instant <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      command_busy <= command_busy_next;
      command_instant <= command_accept && command_immediate;
      cmd_ready <= core_ready && !command_busy_next && !command_accept;
      if (command_accept) begin
        command_need_low <= accept_need_low;
        command_need_high <= accept_need_high;
      end else if (pick_command && command_need_low) begin
        command_need_low <= 1'b0;
      end else if (pick_command) begin
        command_need_high <= 1'b0;
      end
    end
  end

  // Doorbells name their queue in the write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_field <= 3'd0;
      command_target <= 6'd0;
    end else if (command_accept) begin
      command_write <= cmd_write;
      command_field <= cmd_field;
      command_target <= (cmd_field == FIELD_DOORBELL) ? cmd_wdata[5:0] : cmd_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_data <= cmd_wdata;
    end
  end

  // Accept completion updates
  assign complete_accept = cup_valid && cup_ready;
  assign complete_held_next = (complete_held && !pick_complete) || complete_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_held <= 1'b0;
      cup_ready <= 1'b0;
      complete_target <= 6'd0;
      complete_count <= 2'd0;
    end else begin
      complete_held <= complete_held_next;
      cup_ready <= core_ready && !complete_held_next && !complete_accept;
      if (complete_accept) begin
        complete_target <= cup_queue;
        complete_count <= cup_count;
      end
    end
  end

  // Accept queue stops
  assign stop_accept = stop_valid && stop_ready;
  assign stop_held_next = (stop_held && !pick_stop) || stop_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_held <= 1'b0;
      stop_ready <= 1'b0;
      stop_target <= 6'd0;
    end else begin
      stop_held <= stop_held_next;
      stop_ready <= core_ready && !stop_held_next && !stop_accept;
      if (stop_accept) begin
        stop_target <= stop_queue;
      end
    end
  end

  // Judge takes from flops
  // A valid line holds only entries posted when it was read, so an entry below its snapshot can be handed out before the fetch cursor moves.
  assign take_usable = enabled & inbound & pending & line_ready;
  assign take_empty = ~enabled | ~inbound | ~(pending | book_mask);

  always_comb begin
    book_mask = 64'd0;
    for (int i = 0; i < 2; i++) begin
      if (book_valid[i]) begin
        book_mask[book_queue[i]] = 1'b1;
      end
    end
  end

  // Decide a take in the cycle it arrives, or later while it is held
  // Only an arriving take is answered none from the flops. A held one gets its none from the stage, so the pick logic does not wait on the arriving queue number.
  assign intake_accept = take_valid && take_ready;
  assign take_select = intake_held ? intake_target : take_queue;

  // Look up the held and the arriving queue apart and choose afterwards, so the arriving queue number meets no select first
  assign take_select_usable = intake_held ? take_usable[intake_target] : take_usable[take_queue];
  assign take_deciding = intake_accept || (intake_held && !intake_issued);

  // A line operation in flight may change the line, and any operation in the stage may change the summaries. A read-ahead changes no usable row, so takes of its queue go on past it.
  // A register write that clears the rows holds off takes of its queue from its acceptance on. Otherwise a take could book a read-ahead in the cycle the write is picked, and the read would go out after the clear as a read of the next line.
  assign take_line_busy = (command_busy && command_line_op && command_target == take_select) || (issue_valid && issue_line_op && issue_kind != KIND_BOOK && issue_queue == take_select) || (merge_valid && merge_line_op && merge_kind != KIND_BOOK && merge_queue == take_select) || (store_valid && store_line_op && (!store_booked || (store_fetch_any && !store_ahead)) && store_queue == take_select) || (line_command_valid && !line_command_ahead && line_command_queue == take_select);
  assign take_queue_busy = (issue_valid && issue_queue == take_select) || (merge_valid && merge_queue == take_select) || (store_valid && store_queue == take_select) || book_mask[take_select];

  // Join a take to the newest booking of its queue, so a burst of takes costs one stage update. A booking that leaves for the stage in this cycle carries the joined take with it.
  assign book_join = book_valid[!book_tail] && book_queue[!book_tail] == take_select && book_count[!book_tail] != 2'd3;
  assign book_join_leaving = take_fast && book_join && pick_book && book_head == !book_tail;
  assign take_fast = take_deciding && engine_enable && take_select_usable && note_found && !take_line_busy && (book_join || !book_valid[book_tail]);
  assign take_fast_none = intake_accept && take_empty[take_select] && !take_queue_busy;
  assign take_answered = take_fast || take_fast_none;

  // Hold a take that the flops cannot answer
  assign intake_held_next = (intake_held && !(merge_valid && merge_kind == KIND_TAKE && !merge_wait) && !take_answered) || (intake_accept && !take_answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_held <= 1'b0;
      intake_issued <= 1'b0;
      intake_waiting <= 1'b0;
      intake_target <= 6'd0;
      take_ready <= 1'b0;
      take_answer_wait <= 2'd0;
    end else begin
      intake_held <= intake_held_next;
      take_answer_wait <= {take_answer_wait[0], take_fast};
      take_ready <= core_ready && !intake_held_next && !intake_accept && !take_fast && take_answer_wait == 2'd0;
      if (intake_accept) begin
        intake_target <= take_queue;
        intake_issued <= 1'b0;
        intake_waiting <= 1'b0;
      end else if (pick_take) begin
        intake_issued <= 1'b1;
      end else if (merge_valid && merge_kind == KIND_TAKE) begin
        intake_issued <= 1'b0;
        intake_waiting <= 1'b1;
      end
    end
  end

  // Book fast takes for the stage, in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      book_valid <= 2'b00;
      book_head <= 1'b0;
      book_tail <= 1'b0;
    end else begin
      if (take_fast && !book_join) begin
        book_valid[book_tail] <= 1'b1;
        book_tail <= !book_tail;
      end
      if (pick_book) begin
        book_valid[book_head] <= 1'b0;
        book_head <= !book_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_fast && book_join) begin
      book_count[!book_tail] <= book_count[!book_tail] + 2'd1;
      book_final[!book_tail] <= line_final[take_select];
      if (take_early) begin
        book_early[!book_tail] <= 1'b1;
        book_early_entry[!book_tail] <= note_take_index;
        book_early_three[!book_tail] <= take_early_three;
      end
    end else if (take_fast) begin
      book_queue[book_tail] <= take_select;
      book_index[book_tail] <= note_take_index;
      book_count[book_tail] <= 2'd1;
      book_final[book_tail] <= line_final[take_select];
      book_early[book_tail] <= take_early;
      book_early_entry[book_tail] <= note_take_index;
      book_early_three[book_tail] <= take_early_three;
    end
  end

  // Find the notes of the taken, stored and merged queues
  always_comb begin
    note_take_index = 16'd0;
    note_take_base_high = 8'd0;
    note_merge_index = 16'd0;
    for (int n = 0; n < NOTES; n++) begin
      note_take[n] = note_valid[n] && (intake_held ? note_queue[n] == intake_target : note_queue[n] == take_queue);
      note_store[n] = note_valid[n] && note_queue[n] == store_queue;
      note_merge[n] = note_valid[n] && note_queue[n] == merge_queue;
      note_take_index = note_take_index | ({16{note_take[n]}} & note_index[n]);
      note_take_base_high = note_take_base_high | ({8{note_take[n]}} & note_base_high[n]);
      note_merge_index = note_merge_index | ({16{note_merge[n]}} & note_index[n]);
    end
  end

  assign note_found = |note_take;
  assign take_early = line_left_two[take_select] || line_left_one[take_select];
  assign take_early_three = line_left_two[take_select];

  always_comb begin
    note_held = 1'b0;
    for (int n = 0; n < NOTES; n++) begin
      note_held = note_held || (note_valid[n] && note_queue[n] == intake_target);
    end
  end

  // Note each inbound line read
  // A note follows the fetch cursor: written when a line read is issued at the cursor, stepped by each take. A queue without a note takes through the stage.
  // A read-ahead leaves the notes alone, since a take may already have moved past the cursor it stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid <= '0;
      note_victim <= 3'd0;
    end else if (fifo_push && !store_ahead && |note_store) begin
      for (int n = 0; n < NOTES; n++) begin
        if (note_store[n] && !store_data[52]) begin
          note_valid[n] <= 1'b0;
        end
      end
    end else if (fifo_push && !store_ahead && store_data[52]) begin
      note_valid[note_victim] <= 1'b1;
      note_victim <= note_victim + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NOTES; n++) begin
      if (fifo_push && !store_ahead && (note_store[n] || (!(|note_store) && store_data[52] && note_victim == 3'(n)))) begin
        note_queue[n] <= store_queue;
        note_index[n] <= store_data[31:16];
        note_base_high[n] <= store_data[61:54];
      end else if ((take_fast && note_take[n]) || (merge_dispatch && note_merge[n])) begin
        note_index[n] <= note_index[n] + 16'd1;
      end
    end
  end

  // Check the fast path against the stage
  always_comb begin
    if (rst_n) begin
      if (take_fast) begin
        assert (!(merge_dispatch && merge_queue == take_select) && !(fifo_push && !store_ahead && store_queue == take_select)) else $error("fast take meets a stage update of its queue");
      end
      if (merge_dispatch) begin
        assert (!(fifo_push && store_queue == merge_queue)) else $error("dispatch meets a line read of its queue");
      end
    end
  end

  // Mask queues with a line operation in flight
  always_comb begin
    flight_mask = book_mask;
    if (issue_valid && issue_line_op) begin
      flight_mask[issue_queue] = 1'b1;
    end
    if (merge_valid && merge_line_op) begin
      flight_mask[merge_queue] = 1'b1;
    end
    if (store_valid && store_line_op) begin
      flight_mask[store_queue] = 1'b1;
    end
    if (line_command_valid) begin
      flight_mask[line_command_queue] = 1'b1;
    end
    intake_mask = flight_mask;
    if (candidate_valid) begin
      flight_mask[candidate_queue] = 1'b1;
    end
    if (intake_held) begin
      flight_mask[intake_target] = 1'b1;
    end
  end

  // Retry a waiting inbound take once its line can move
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_retry <= 1'b0;
    end else begin
      intake_retry <= !intake_mask[intake_target] && !line_busy[intake_target] && ((engine_enable && (line_ready[intake_target] || line_room)) || !enabled[intake_target]);
    end
  end

  // Find queues worth a poll
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      lock_held[q] = lock_state == LOCK_HELD && lock_owner == 6'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 64'd0;
      eligible_take <= 64'd0;
    end else begin
      for (int q = 0; q < 64; q++) begin
        eligible_take[q] <= !inbound[q] && line_ready[q] && (lock_state == LOCK_FREE || lock_held[q]) && out_room;
        eligible[q] <= core_ready && pending[q] && ((engine_enable && enabled[q]) || lock_held[q]) && !line_busy[q] && !flight_mask[q] && ((!inbound[q] && line_ready[q] && (lock_state == LOCK_FREE || lock_held[q]) && out_room) || (!line_ready[q] && line_room) || (inbound[q] && (line_final[q] || line_left_one[q]) && posted_ahead[q] && line_room));
      end
    end
  end

  // Find the first eligible queue of each group of eight, at or above the pointer and anywhere
  always_comb begin
    candidate_mask = 64'd0;
    if (candidate_valid) begin
      candidate_mask[candidate_queue] = 1'b1;
    end
  end

  assign pickable = eligible & ~candidate_mask;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      first_high[g] = first_of_eight(pickable[8*g +: 8] & pointer_mask[8*g +: 8]);
      first_any[g] = first_of_eight(pickable[8*g +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_high <= 8'd0;
      group_any <= 8'd0;
      take_high <= 8'd0;
      take_any <= 8'd0;
      for (int g = 0; g < 8; g++) begin
        member_high[g] <= 3'd0;
        member_any[g] <= 3'd0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_high[g] <= first_high[g][3];
        group_any[g] <= first_any[g][3];
        member_high[g] <= first_high[g][2:0];
        member_any[g] <= first_any[g][2:0];
        take_high[g] <= eligible_take[{3'(g), first_high[g][2:0]}];
        take_any[g] <= eligible_take[{3'(g), first_any[g][2:0]}];
      end
    end
  end

  // Pick the group round-robin
  assign pick_group_high = first_of_eight(group_high);
  assign pick_group_any = first_of_eight(group_any);
  assign pick_found = pick_group_high[3] || pick_group_any[3];
  assign pick_group = pick_group_high[3] ? pick_group_high[2:0] : pick_group_any[2:0];
  assign pick_member = pick_group_high[3] ? member_high[pick_group] : member_any[pick_group];
  assign pick_take_flag = pick_group_high[3] ? take_high[pick_group] : take_any[pick_group];

  // Load the candidate only when it is empty
  // The group winners lag the pointer by one cycle. A candidate stays at least one cycle, so the winners are current again by the next load.
  assign candidate_load = !candidate_valid;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_above[g] = 3'(g) > pick_group;
      member_above[g] = 3'(g) > pick_member;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_queue <= 6'd0;
      candidate_take <= 1'b0;
      pointer_mask <= {64{1'b1}};
    end else if (candidate_load) begin
      candidate_valid <= pick_found;
      candidate_queue <= {pick_group, pick_member};
      candidate_take <= pick_take_flag;
      if (pick_found) begin
        for (int g = 0; g < 8; g++) begin
          pointer_mask[8*g +: 8] <= group_above[g] ? 8'hFF : ((3'(g) == pick_group) ? member_above : 8'h00);
        end
      end
    end else if (pick_poll) begin
      candidate_valid <= 1'b0;
    end
  end

endmodule
