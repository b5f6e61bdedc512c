// Entry completion unit

module qde_completion
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_flush,
  input  logic [63:5]  interrupt_address,

  input  logic         obq_valid,
  output logic         obq_ready,
  input  logic [5:0]   obq_queue,
  input  logic [15:0]  obq_index,
  input  logic [63:4]  obq_desc_address,
  input  logic [11:0]  obq_length_minus_one,
  input  logic         obq_interrupt,
  input  logic         obq_reset,

  input  logic         acc_valid,
  output logic         acc_ready,
  input  logic [1:0]   acc_status,

  input  logic         icp_valid,
  output logic         icp_ready,
  input  logic [5:0]   icp_queue,
  input  logic [63:4]  icp_desc_addr,
  input  logic [15:0]  icp_index,
  input  logic [12:0]  icp_bytes,
  input  logic [1:0]   icp_status,
  input  logic         icp_eof,
  input  logic         icp_int,
  input  logic         inw_done_accepted,

  output logic         cwr_valid,
  input  logic         cwr_ready,
  output logic [63:5]  cwr_addr,
  output logic [31:0]  cwr_strb,
  output logic [255:0] cwr_data,
  output logic [31:0]  cwr_ecc,
  input  logic         cwr_accepted,

  output logic         cup_valid,
  input  logic         cup_ready,
  output logic [5:0]   cup_queue,
  output logic [1:0]   cup_count
);

  localparam int OUT_DEPTH = 32;
  localparam int IN_DEPTH = 4;
  localparam int WAIT_DEPTH = 4;
  localparam int TRACK_DEPTH = 4;
  localparam int HELD_SLOTS = 16;

  // Hold a first-half status word at most this long for its partner
  localparam int HOLD_LIMIT = 128;

  // Status word of one entry
  function automatic logic [31:0] status_word(input logic [12:0] bytes, input logic [1:0] status, input logic eof);
    return {1'b1, 10'b0, eof, 2'b0, status, 3'b0, bytes};
  endfunction

  // Lowest set bit of a queue vector
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // Index of a one-hot queue vector
  function automatic logic [5:0] one_hot_index(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{one_hot[i]}} & i[5:0]);
    end
    return index;
  endfunction

  // Outbound queue storage
  logic [5:0]   out_queue [OUT_DEPTH];
  logic [63:5]  out_desc [OUT_DEPTH];
  logic [31:0]  out_upper_half;
  logic [12:0]  out_bytes [OUT_DEPTH];
  logic [1:0]   out_status [OUT_DEPTH];
  logic [31:0]  out_interrupt;
  logic [31:0]  out_pair;
  logic [31:0]  out_waiting;
  logic [4:0]   out_head;
  logic [31:0]  out_head_one_hot;
  logic [4:0]   out_tail;
  logic [5:0]   out_count;
  logic [5:0]   out_waiting_count;
  logic         out_last_valid;
  logic [5:0]   out_last_queue;
  logic [15:0]  out_last_index;

  // Take an outbound entry
  // Entries that arrive during a flush had their records dropped, so they complete as reset.
  logic        out_push;
  logic        out_push_reset;
  logic        out_push_pair;
  logic        acc_accept;
  logic [4:0]  acc_slot;
  logic [1:0]  out_pop;

  assign out_push = obq_valid && obq_ready;
  assign out_push_reset = obq_reset || link_flush;
  assign out_push_pair = out_last_valid && (obq_queue == out_last_queue) && (obq_index == out_last_index + 16'd1) && obq_index[0];
  assign acc_accept = acc_valid && acc_ready;
  assign acc_slot = out_tail - out_waiting_count[4:0];

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= obq_queue;
      out_desc[out_tail] <= obq_desc_address[63:5];
      out_upper_half[out_tail] <= obq_desc_address[4];
      out_bytes[out_tail] <= 13'(obq_length_minus_one) + 13'd1;
      out_interrupt[out_tail] <= obq_interrupt;
      out_pair[out_tail] <= out_push_pair;
    end
  end

  // Record acceptance, or reset status on a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_waiting <= '0;
    end else begin
      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (out_push && out_tail == 5'(i)) begin
          out_waiting[i] <= !out_push_reset;
          out_status[i] <= STATUS_RESET;
        end else if (link_flush) begin
          if (out_waiting[i]) begin
            out_status[i] <= STATUS_RESET;
          end
          out_waiting[i] <= 1'b0;
        end else if (acc_accept && acc_slot == 5'(i)) begin
          out_waiting[i] <= 1'b0;
          out_status[i] <= acc_status;
        end
      end
    end
  end

  // Count outbound entries
  logic [5:0] out_count_next;
  logic [5:0] out_waiting_count_next;

  assign out_count_next = out_count + {5'b0, out_push} - {4'b0, out_pop};

  always_comb begin
    out_waiting_count_next = out_waiting_count;
    if (link_flush) begin
      out_waiting_count_next = '0;
    end else begin
      if (out_push && !out_push_reset) begin
        out_waiting_count_next = out_waiting_count_next + 6'd1;
      end
      if (acc_accept) begin
        out_waiting_count_next = out_waiting_count_next - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
      out_head_one_hot <= 32'd1;
      out_tail <= '0;
      out_count <= '0;
      out_waiting_count <= '0;
      out_last_valid <= 1'b0;
      out_last_queue <= '0;
      out_last_index <= '0;
      obq_ready <= 1'b0;
      acc_ready <= 1'b0;
    end else begin
      out_head <= out_head + {3'b0, out_pop};
      if (out_pop == 2'd1) begin
        out_head_one_hot <= {out_head_one_hot[30:0], out_head_one_hot[31]};
      end else if (out_pop == 2'd2) begin
        out_head_one_hot <= {out_head_one_hot[29:0], out_head_one_hot[31:30]};
      end
      out_count <= out_count_next;
      out_waiting_count <= out_waiting_count_next;
      if (out_push) begin
        out_tail <= out_tail + 5'd1;
        out_last_valid <= 1'b1;
        out_last_queue <= obq_queue;
        out_last_index <= obq_index;
      end
      obq_ready <= out_count_next != 6'(OUT_DEPTH);
      acc_ready <= !link_flush && (out_waiting_count_next != 6'd0);
    end
  end

  // Look at the two oldest outbound entries
  // A one-hot copy of the head pointer selects the decision bits, which keeps them away from
  // the heavily loaded binary pointer that reads the entry fields.
  logic [31:0] out_second_one_hot;
  logic [4:0]  out_second;
  logic        out_first_done;
  logic        out_second_present;
  logic        out_second_pair;
  logic        out_second_done;
  logic        out_first_half;
  logic        out_merge;
  logic        out_go;

  assign out_second = out_head + 5'd1;
  assign out_second_one_hot = {out_head_one_hot[30:0], out_head_one_hot[31]};
  assign out_first_done = (out_count != 6'd0) && ((out_head_one_hot & out_waiting) == 32'd0);
  assign out_second_present = out_count >= 6'd2;
  assign out_second_pair = out_second_present && ((out_second_one_hot & out_pair) != 32'd0);
  assign out_second_done = out_second_present && ((out_second_one_hot & out_waiting) == 32'd0);
  assign out_first_half = (out_head_one_hot & out_upper_half) == 32'd0;
  assign out_merge = out_first_half && out_second_pair && out_second_done;

  // Inbound records waiting for the intake
  // The drain stops at an entry's end while its record is refused, so these slots keep it going when
  // status words and messages hold the write channel. A shift register keeps the head a flop output
  // and leaves the intake's own read muxes at four slots.
  typedef struct packed {
    logic [5:0]  queue;
    logic [63:4] desc;
    logic [15:0] index;
    logic [12:0] bytes;
    logic [1:0]  status;
    logic        eof;
    logic        interrupt;
  } in_record_t;

  in_record_t  wait_record [WAIT_DEPTH];
  in_record_t  wait_arrival;
  in_record_t  wait_head;
  logic [2:0]  wait_count;
  logic [2:0]  wait_count_next;
  logic        wait_push;
  logic        wait_pop;
  logic        in_room;

  assign wait_arrival = {icp_queue, icp_desc_addr, icp_index, icp_bytes, icp_status, icp_eof, icp_int};
  assign wait_head = wait_record[0];
  assign wait_push = icp_valid && icp_ready;
  assign wait_pop = (wait_count != 3'd0) && in_room;
  assign wait_count_next = wait_count + {2'b0, wait_push} - {2'b0, wait_pop};

  // Shift the waiting records toward the head
  always_ff @(posedge clk) begin
    for (int k = 0; k < WAIT_DEPTH; k++) begin
      if (wait_pop) begin
        if (wait_push && 3'(k + 1) == wait_count) begin
          wait_record[k] <= wait_arrival;
        end else if (k + 1 < WAIT_DEPTH) begin
          wait_record[k] <= wait_record[k + 1];
        end
      end else if (wait_push && 3'(k) == wait_count) begin
        wait_record[k] <= wait_arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      icp_ready <= 1'b0;
    end else begin
      wait_count <= wait_count_next;
      icp_ready <= wait_count_next != 3'(WAIT_DEPTH);
    end
  end

  // Inbound record storage
  logic [5:0]   in_queue [IN_DEPTH];
  logic [63:4]  in_desc [IN_DEPTH];
  logic [12:0]  in_bytes [IN_DEPTH];
  logic [1:0]   in_status [IN_DEPTH];
  logic [3:0]   in_eof;
  logic [3:0]   in_interrupt;
  logic [3:0]   in_pair;
  logic [1:0]   in_head;
  logic [1:0]   in_tail;
  logic [2:0]   in_count;
  logic [3:0]   in_done_count;
  logic         in_last_valid;
  logic [5:0]   in_last_queue;
  logic [15:0]  in_last_index;
  logic         in_push;
  logic         in_push_pair;
  logic [1:0]   in_pop;

  assign in_push = wait_pop;
  assign in_push_pair = in_last_valid && (wait_head.queue == in_last_queue) && (wait_head.index == in_last_index + 16'd1) && wait_head.index[0];

  // Take an inbound record
  always_ff @(posedge clk) begin
    if (in_push) begin
      in_queue[in_tail] <= wait_head.queue;
      in_desc[in_tail] <= wait_head.desc;
      in_bytes[in_tail] <= wait_head.bytes;
      in_status[in_tail] <= wait_head.status;
      in_eof[in_tail] <= wait_head.eof;
      in_interrupt[in_tail] <= wait_head.interrupt;
      in_pair[in_tail] <= in_push_pair;
    end
  end

  // Count inbound records and accepted last beats
  // The write channel keeps order, so the n-th accepted last beat belongs to the n-th record.
  logic [2:0] in_count_next;

  assign in_count_next = in_count + {2'b0, in_push} - {1'b0, in_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head <= '0;
      in_tail <= '0;
      in_count <= '0;
      in_done_count <= '0;
      in_last_valid <= 1'b0;
      in_last_queue <= '0;
      in_last_index <= '0;
      in_room <= 1'b0;
    end else begin
      in_head <= in_head + in_pop;
      in_count <= in_count_next;
      in_done_count <= in_done_count + {3'b0, inw_done_accepted} - {2'b0, in_pop};
      if (in_push) begin
        in_tail <= in_tail + 2'd1;
        in_last_valid <= 1'b1;
        in_last_queue <= wait_head.queue;
        in_last_index <= wait_head.index;
      end
      in_room <= in_count_next != 3'(IN_DEPTH);
    end
  end

  // Look at the two oldest inbound records
  logic [1:0]  in_second;
  logic        in_first_done;
  logic        in_second_present;
  logic        in_second_pair;
  logic        in_second_done;
  logic        in_first_half;
  logic        in_merge;
  logic        in_go;

  assign in_second = in_head + 2'd1;
  assign in_first_done = (in_count != 3'd0) && (in_done_count != 4'd0);
  assign in_second_present = in_count >= 3'd2;
  assign in_second_pair = in_second_present && in_pair[in_second];
  assign in_second_done = in_second_present && (in_done_count >= 4'd2);
  assign in_first_half = !in_desc[in_head][4];
  assign in_merge = in_first_half && in_second_pair && in_second_done;

  // Held first-half status words
  // A held word is complete, so it may share a beat with its partner whenever that one completes.
  logic [HELD_SLOTS-1:0] held_valid;
  logic [5:0]            held_queue [HELD_SLOTS];
  logic [63:5]           held_address [HELD_SLOTS];
  logic [12:0]           held_bytes [HELD_SLOTS];
  logic [1:0]            held_status [HELD_SLOTS];
  logic [HELD_SLOTS-1:0] held_eof;
  logic [HELD_SLOTS-1:0] held_interrupt;
  logic [6:0]            held_age [HELD_SLOTS];
  logic [HELD_SLOTS-1:0] held_expired;
  logic [HELD_SLOTS-1:0] held_free;
  logic                  held_room;

  // Match both heads against the held words
  // The match is registered, so it is stale for at least one cycle after its head or the table
  // changes. A head acts only on a fresh match.
  logic [5:0]            out_head_queue;
  logic [63:5]           out_head_address;
  logic [12:0]           out_head_bytes;
  logic [5:0]            in_head_queue;
  logic [63:5]           in_head_address;
  logic [HELD_SLOTS-1:0] out_hit_next;
  logic [HELD_SLOTS-1:0] out_partner_next;
  logic [HELD_SLOTS-1:0] in_hit_next;
  logic [HELD_SLOTS-1:0] in_partner_next;
  logic [HELD_SLOTS-1:0] out_held_hit;
  logic [HELD_SLOTS-1:0] out_held_partner;
  logic [HELD_SLOTS-1:0] in_held_hit;
  logic [HELD_SLOTS-1:0] in_held_partner;
  logic                  out_copy_fresh;
  logic                  out_match_fresh;
  logic                  in_match_fresh;
  logic                  table_change;
  logic                  out_head_change;
  logic                  in_head_change;

  // Copy the outbound head fields
  // The copy lags the head pointer by one cycle, so the outbound match waits one more cycle
  // after the head moves. This keeps the 32-entry read off the match and the write paths.
  always_ff @(posedge clk) begin
    out_head_queue <= out_queue[out_head];
    out_head_address <= out_desc[out_head];
    out_head_bytes <= out_bytes[out_head];
  end

  assign in_head_queue = in_queue[in_head];
  assign in_head_address = in_desc[in_head][63:5];

  always_comb begin
    for (int s = 0; s < HELD_SLOTS; s++) begin
      out_hit_next[s] = held_valid[s] && (held_queue[s] == out_head_queue);
      out_partner_next[s] = out_hit_next[s] && !out_first_half && (held_address[s] == out_head_address);
      in_hit_next[s] = held_valid[s] && (held_queue[s] == in_head_queue);
      in_partner_next[s] = in_hit_next[s] && !in_first_half && (held_address[s] == in_head_address);
      held_expired[s] = held_valid[s] && (held_age[s] == 7'(HOLD_LIMIT - 1));
    end
  end

  always_ff @(posedge clk) begin
    out_held_hit <= out_hit_next;
    out_held_partner <= out_partner_next;
    in_held_hit <= in_hit_next;
    in_held_partner <= in_partner_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_copy_fresh <= 1'b0;
      out_match_fresh <= 1'b0;
      in_match_fresh <= 1'b0;
    end else begin
      out_copy_fresh <= !out_head_change;
      out_match_fresh <= out_copy_fresh && !table_change && !out_head_change;
      in_match_fresh <= !table_change && !in_head_change;
    end
  end

  // Decide what each head does
  // A head of a queue with a held word that is not its partner waits, and the held word goes
  // out alone first, because status words of a queue are written in ring order.
  logic                  out_join;
  logic                  out_blocked;
  logic                  out_park;
  logic                  in_join;
  logic                  in_blocked;
  logic                  in_park;
  logic [HELD_SLOTS-1:0] held_force_next;
  logic [HELD_SLOTS-1:0] held_force;
  logic [HELD_SLOTS-1:0] held_due;
  logic [HELD_SLOTS-1:0] held_pick;

  assign out_join = out_held_partner != '0;
  assign out_blocked = (out_held_hit != '0) && !out_join;
  assign out_park = out_first_half && !out_merge && held_room;
  assign out_go = out_match_fresh && out_first_done && !out_blocked;
  assign in_join = in_held_partner != '0;
  assign in_blocked = (in_held_hit != '0) && !in_join;
  assign in_park = in_first_half && !in_merge && held_room;
  assign in_go = in_match_fresh && in_first_done && !in_blocked;

  assign held_force_next = ((out_match_fresh && out_first_done) ? (out_held_hit & ~out_held_partner) : '0)
                         | ((in_match_fresh && in_first_done) ? (in_held_hit & ~in_held_partner) : '0);
  assign held_due = held_expired | (held_force & held_valid);
  assign held_pick = held_due & ~(held_due - 1'b1);
  assign held_room = held_valid != '1;
  assign held_free = ~held_valid & (held_valid + 1'b1);

  // Force a held word out a cycle after its blocked head completes
  // The flop keeps the completion check off the held word mux. A slot released meanwhile is
  // masked by its valid bit, and its head stays blocked until the word has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_force <= '0;
    end else begin
      held_force <= held_force_next;
    end
  end

  // Interrupt requests and message pacing
  logic [63:0] pending;
  logic [63:0] pending_set;
  logic [5:0]  message_pointer;
  logic        message_candidate_valid;
  logic [5:0]  message_candidate;
  logic [7:0]  message_timer;
  logic        message_in_flight;
  logic [5:0]  message_flight_queue;
  logic        message_go;

  assign message_go = message_candidate_valid && pending[message_candidate] && (message_timer == 8'd0) && !message_in_flight;

  // Pick the next write
  logic        pick_valid;
  logic        pick_message;
  logic [63:5] pick_address;
  logic        pick_lo_valid;
  logic [31:0] pick_lo_word;
  logic        pick_hi_valid;
  logic [31:0] pick_hi_word;
  logic [5:0]  pick_queue;
  logic [1:0]  pick_count;
  logic        pick_interrupt;
  logic        pick_move;
  logic        pick_open;
  logic        prefer_inbound;
  logic        take_message;
  logic        take_held;
  logic        take_out;
  logic        take_in;
  logic        take_entry;
  logic        out_turn;
  logic        in_turn;
  logic        out_writes;
  logic        in_writes;
  logic [2:0]  track_count;

  assign pick_open = !pick_valid || pick_move;
  assign take_message = pick_open && message_go;
  assign take_held = pick_open && !message_go && (held_due != '0);
  assign take_entry = pick_open && !message_go && (held_due == '0);
  assign out_turn = out_go && (!in_go || !prefer_inbound);
  assign in_turn = in_go && (!out_go || prefer_inbound);
  assign take_out = out_turn && (out_park || take_entry);
  assign take_in = in_turn && (in_park || take_entry);
  assign out_writes = take_out && !out_park;
  assign in_writes = take_in && !in_park;
  assign out_pop = take_out ? (out_merge ? 2'd2 : 2'd1) : 2'd0;
  assign in_pop = take_in ? (in_merge ? 2'd2 : 2'd1) : 2'd0;

  // Set a word aside, or release it by a write
  // Setting a word aside needs no write beat, so it goes on while the pick register waits for the port.
  logic [HELD_SLOTS-1:0] held_fill;
  logic [HELD_SLOTS-1:0] held_clear;

  assign held_fill = ((take_out && out_park) || (take_in && in_park)) ? held_free : '0;
  assign held_clear = take_held ? held_pick : (take_out ? out_held_partner : (take_in ? in_held_partner : '0));
  assign table_change = take_held || (take_out && (out_park || out_join)) || (take_in && (in_park || in_join));
  assign out_head_change = take_out || (out_push && out_count == 6'd0);
  assign in_head_change = take_in || (in_push && in_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid | held_fill) & ~held_clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < HELD_SLOTS; s++) begin
      if (held_fill[s]) begin
        held_age[s] <= '0;
        if (take_out) begin
          held_queue[s] <= out_head_queue;
          held_address[s] <= out_head_address;
          held_bytes[s] <= out_head_bytes;
          held_status[s] <= out_status[out_head];
          held_eof[s] <= 1'b0;
          held_interrupt[s] <= out_interrupt[out_head];
        end else begin
          held_queue[s] <= in_head_queue;
          held_address[s] <= in_head_address;
          held_bytes[s] <= in_bytes[in_head];
          held_status[s] <= in_status[in_head];
          held_eof[s] <= in_eof[in_head];
          held_interrupt[s] <= in_interrupt[in_head];
        end
      end else if (held_valid[s] && !held_expired[s]) begin
        held_age[s] <= held_age[s] + 7'd1;
      end
    end
  end

  // Read the held word that leaves
  // The slot is chosen without waiting for the pick decision, which keeps the word mux off that path.
  logic [HELD_SLOTS-1:0] held_leave;
  logic [5:0]            leave_queue;
  logic [63:5]           leave_address;
  logic [31:0]           leave_word;
  logic                  leave_interrupt;

  assign held_leave = (held_due != '0) ? held_pick : (out_turn ? out_held_partner : in_held_partner);

  always_comb begin
    leave_queue = '0;
    leave_address = '0;
    leave_word = '0;
    leave_interrupt = 1'b0;
    for (int s = 0; s < HELD_SLOTS; s++) begin
      if (held_leave[s]) begin
        leave_queue = leave_queue | held_queue[s];
        leave_address = leave_address | held_address[s];
        leave_word = leave_word | status_word(held_bytes[s], held_status[s], held_eof[s]);
        leave_interrupt = leave_interrupt | held_interrupt[s];
      end
    end
  end

  // Build the status words of the picked entries
  logic [31:0] out_first_word;
  logic [31:0] out_second_word;
  logic [31:0] in_first_word;
  logic [31:0] in_second_word;

  assign out_first_word = status_word(out_head_bytes, out_status[out_head], 1'b0);
  assign out_second_word = status_word(out_bytes[out_second], out_status[out_second], 1'b0);
  assign in_first_word = status_word(in_bytes[in_head], in_status[in_head], in_eof[in_head]);
  assign in_second_word = status_word(in_bytes[in_second], in_status[in_second], in_eof[in_second]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      prefer_inbound <= 1'b0;
    end else begin
      if (pick_open) begin
        pick_valid <= take_message || take_held || out_writes || in_writes;
      end
      if (take_out) begin
        prefer_inbound <= 1'b1;
      end else if (take_in) begin
        prefer_inbound <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_message) begin
      pick_message <= 1'b1;
      pick_address <= interrupt_address;
      pick_lo_valid <= 1'b0;
      pick_lo_word <= '0;
      pick_hi_valid <= 1'b0;
      pick_hi_word <= '0;
      pick_queue <= message_candidate;
      pick_count <= 2'd0;
      pick_interrupt <= 1'b0;
    end else if (take_held) begin
      pick_message <= 1'b0;
      pick_address <= leave_address;
      pick_lo_valid <= 1'b1;
      pick_lo_word <= leave_word;
      pick_hi_valid <= 1'b0;
      pick_hi_word <= '0;
      pick_queue <= leave_queue;
      pick_count <= 2'd1;
      pick_interrupt <= leave_interrupt;
    end else if (out_writes) begin
      pick_message <= 1'b0;
      pick_address <= out_head_address;
      pick_lo_valid <= out_first_half || out_join;
      pick_lo_word <= out_join ? leave_word : (out_first_half ? out_first_word : 32'd0);
      pick_hi_valid <= !out_first_half || out_merge;
      pick_hi_word <= out_merge ? out_second_word : (out_first_half ? 32'd0 : out_first_word);
      pick_queue <= out_head_queue;
      pick_count <= out_join ? 2'd2 : out_pop;
      pick_interrupt <= out_interrupt[out_head] || (out_merge && out_interrupt[out_second]) || (out_join && leave_interrupt);
    end else if (in_writes) begin
      pick_message <= 1'b0;
      pick_address <= in_head_address;
      pick_lo_valid <= in_first_half || in_join;
      pick_lo_word <= in_join ? leave_word : (in_first_half ? in_first_word : 32'd0);
      pick_hi_valid <= !in_first_half || in_merge;
      pick_hi_word <= in_merge ? in_second_word : (in_first_half ? 32'd0 : in_first_word);
      pick_queue <= in_head_queue;
      pick_count <= in_join ? 2'd2 : in_pop;
      pick_interrupt <= in_interrupt[in_head] || (in_merge && in_interrupt[in_second]) || (in_join && leave_interrupt);
    end
  end

  // Format the write beat
  logic        write_open;
  logic [63:0] message_word;

  assign write_open = !cwr_valid || cwr_ready;
  assign pick_move = pick_valid && write_open && (track_count != 3'(TRACK_DEPTH));
  assign message_word = {58'b0, pick_queue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cwr_valid <= 1'b0;
    end else if (write_open) begin
      cwr_valid <= pick_move;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      cwr_addr <= pick_address;
      if (pick_message) begin
        cwr_strb <= 32'h0000_00ff;
        cwr_data <= {192'b0, message_word};
        cwr_ecc <= {24'b0, secded_encode(message_word)};
      end else begin
        cwr_strb <= {{4{pick_hi_valid}}, 12'b0, {4{pick_lo_valid}}, 12'b0};
        cwr_data <= {pick_hi_word, 96'b0, pick_lo_word, 96'b0};
        cwr_ecc <= {secded_encode({pick_hi_word, 32'b0}), 8'b0, secded_encode({pick_lo_word, 32'b0}), 8'b0};
      end
    end
  end

  // Track writes until the port accepts them
  logic         track_message [TRACK_DEPTH];
  logic [5:0]   track_queue [TRACK_DEPTH];
  logic [1:0]   track_entries [TRACK_DEPTH];
  logic         track_interrupt [TRACK_DEPTH];
  logic [1:0]   track_head;
  logic [1:0]   track_tail;
  logic [2:0]   track_accepted;
  logic         track_pop;
  logic         cup_open;

  assign cup_open = !cup_valid || cup_ready;
  assign track_pop = (track_accepted != 3'd0) && (track_message[track_head] || cup_open);

  always_ff @(posedge clk) begin
    if (pick_move) begin
      track_message[track_tail] <= pick_message;
      track_queue[track_tail] <= pick_queue;
      track_entries[track_tail] <= pick_count;
      track_interrupt[track_tail] <= pick_interrupt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head <= '0;
      track_tail <= '0;
      track_count <= '0;
      track_accepted <= '0;
    end else begin
      if (pick_move) begin
        track_tail <= track_tail + 2'd1;
      end
      if (track_pop) begin
        track_head <= track_head + 2'd1;
      end
      track_count <= track_count + {2'b0, pick_move} - {2'b0, track_pop};
      track_accepted <= track_accepted + {2'b0, cwr_accepted} - {2'b0, track_pop};
    end
  end

  // Update the completion cursor after the status write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cup_valid <= 1'b0;
      cup_queue <= '0;
      cup_count <= '0;
    end else if (cup_open) begin
      cup_valid <= track_pop && !track_message[track_head];
      if (track_pop && !track_message[track_head]) begin
        cup_queue <= track_queue[track_head];
        cup_count <= track_entries[track_head];
      end
    end
  end

  // Fold interrupt requests per queue
  // A request that meets a message of its queue already on its way folds into that message,
  // because the message is accepted after the request's status write.
  logic        request;
  logic [63:0] message_clear;
  logic [63:0] upper_pending;
  logic [63:0] candidate_one_hot;

  assign request = track_pop && !track_message[track_head] && track_interrupt[track_head];
  assign pending_set = (request && !(message_in_flight && message_flight_queue == track_queue[track_head])) ? (64'd1 << track_queue[track_head]) : 64'd0;
  assign message_clear = take_message ? (64'd1 << message_candidate) : 64'd0;
  assign upper_pending = pending & ~((64'd1 << message_pointer) - 64'd1);
  assign candidate_one_hot = lowest_one((upper_pending != 64'd0) ? upper_pending : pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      message_pointer <= '0;
      message_candidate_valid <= 1'b0;
      message_candidate <= '0;
    end else begin
      pending <= (pending | pending_set) & ~message_clear;
      message_candidate_valid <= pending != 64'd0;
      message_candidate <= one_hot_index(candidate_one_hot);
      if (take_message) begin
        message_pointer <= message_candidate + 6'd1;
      end
    end
  end

  // Space messages from one acceptance to the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_timer <= '0;
      message_in_flight <= 1'b0;
      message_flight_queue <= '0;
    end else begin
      if (track_pop && track_message[track_head]) begin
        message_timer <= 8'(INTERRUPT_SPACING);
      end else if (message_timer != 8'd0) begin
        message_timer <= message_timer - 8'd1;
      end
      if (take_message) begin
        message_in_flight <= 1'b1;
        message_flight_queue <= message_candidate;
      end else if (track_pop && track_message[track_head]) begin
        message_in_flight <= 1'b0;
      end
    end
  end

  // Check record order
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_push && obq_reset && !link_flush && out_waiting_count != 6'd0))
        else $error("reset entry behind entries still waiting for the link");
      assert (!(inw_done_accepted && in_done_count == 4'd15))
        else $error("accepted last beat count overflow");
      assert ($countones(out_held_hit) <= 1 && $countones(in_held_hit) <= 1)
        else $error("two held status words of one queue");
    end
  end

endmodule
