// Scheduler and fetcher testbench

`timescale 1ns / 1ps

module qde_scheduler_tb;

  import qde_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  // Unit ports
  logic         engine_enable;
  logic         core_ready;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_write;
  logic [5:0]   cmd_queue;
  logic [2:0]   cmd_field;
  logic [31:0]  cmd_wdata;
  logic         cmd_resp_valid;
  logic [31:0]  cmd_resp_rdata;
  logic         cup_valid;
  logic         cup_ready;
  logic [5:0]   cup_queue;
  logic [1:0]   cup_count;
  logic         take_valid;
  logic         take_ready;
  logic [5:0]   take_queue;
  logic         take_none;
  logic         take_done;
  logic [152:0] take_entry;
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
  logic         host_corrected;
  logic         host_uncorrectable;
  logic         host_read_error;
  logic         desc_error;

  // Links between the two units
  logic         dispatch_valid;
  logic [5:0]   dispatch_queue;
  logic [15:0]  dispatch_index;
  logic [7:0]   dispatch_base_high;
  logic         dispatch_inbound;
  logic         dispatch_abort;
  logic         line_command_valid;
  logic [5:0]   line_command_queue;
  logic         line_command_take;
  logic         line_command_fetch;
  logic         line_command_drop;
  logic [1:0]   line_command_slot;
  logic [2:0]   line_command_count;
  logic         line_command_next;
  logic         line_command_ahead;
  logic         fetch_request_valid;
  logic [5:0]   fetch_request_queue;
  logic [63:6]  fetch_request_base;
  logic [9:0]   fetch_request_line;
  logic [63:0]  line_ready;
  logic [63:0]  line_busy;
  logic [63:0]  line_final;
  logic [63:0]  line_next_eof;
  logic [63:0]  line_left_two;
  logic [63:0]  line_left_one;
  logic         line_done;
  logic         entry_sent;
  logic         stop_valid;
  logic         stop_ready;
  logic [5:0]   stop_queue;

  qde_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .engine_enable       (engine_enable),
    .core_ready          (core_ready),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_write           (cmd_write),
    .cmd_queue           (cmd_queue),
    .cmd_field           (cmd_field),
    .cmd_wdata           (cmd_wdata),
    .cmd_resp_valid      (cmd_resp_valid),
    .cmd_resp_rdata      (cmd_resp_rdata),
    .cup_valid           (cup_valid),
    .cup_ready           (cup_ready),
    .cup_queue           (cup_queue),
    .cup_count           (cup_count),
    .take_valid          (take_valid),
    .take_ready          (take_ready),
    .take_queue          (take_queue),
    .take_none           (take_none),
    .dispatch_valid      (dispatch_valid),
    .dispatch_queue      (dispatch_queue),
    .dispatch_index      (dispatch_index),
    .dispatch_base_high  (dispatch_base_high),
    .dispatch_inbound    (dispatch_inbound),
    .dispatch_abort      (dispatch_abort),
    .line_command_valid  (line_command_valid),
    .line_command_queue  (line_command_queue),
    .line_command_take   (line_command_take),
    .line_command_fetch  (line_command_fetch),
    .line_command_drop   (line_command_drop),
    .line_command_slot   (line_command_slot),
    .line_command_count  (line_command_count),
    .line_command_next   (line_command_next),
    .line_command_ahead  (line_command_ahead),
    .fetch_request_valid (fetch_request_valid),
    .fetch_request_queue (fetch_request_queue),
    .fetch_request_base  (fetch_request_base),
    .fetch_request_line  (fetch_request_line),
    .line_ready          (line_ready),
    .line_busy           (line_busy),
    .line_final          (line_final),
    .line_next_eof       (line_next_eof),
    .line_left_two       (line_left_two),
    .line_left_one       (line_left_one),
    .line_done           (line_done),
    .entry_sent          (entry_sent),
    .stop_valid          (stop_valid),
    .stop_ready          (stop_ready),
    .stop_queue          (stop_queue)
  );

  qde_desc_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_queue       (dispatch_queue),
    .dispatch_index       (dispatch_index),
    .dispatch_base_high   (dispatch_base_high),
    .dispatch_inbound     (dispatch_inbound),
    .dispatch_abort       (dispatch_abort),
    .line_command_valid   (line_command_valid),
    .line_command_queue   (line_command_queue),
    .line_command_take    (line_command_take),
    .line_command_fetch   (line_command_fetch),
    .line_command_drop    (line_command_drop),
    .line_command_slot    (line_command_slot),
    .line_command_count   (line_command_count),
    .line_command_next    (line_command_next),
    .line_command_ahead   (line_command_ahead),
    .fetch_request_valid  (fetch_request_valid),
    .fetch_request_queue  (fetch_request_queue),
    .fetch_request_base   (fetch_request_base),
    .fetch_request_line   (fetch_request_line),
    .line_ready           (line_ready),
    .line_busy            (line_busy),
    .line_final           (line_final),
    .line_next_eof        (line_next_eof),
    .line_left_two        (line_left_two),
    .line_left_one        (line_left_one),
    .line_done            (line_done),
    .entry_sent           (entry_sent),
    .stop_valid           (stop_valid),
    .stop_ready           (stop_ready),
    .stop_queue           (stop_queue),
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
    .take_done            (take_done),
    .take_entry           (take_entry),
    .host_corrected       (host_corrected),
    .host_uncorrectable   (host_uncorrectable),
    .host_read_error      (host_read_error),
    .desc_error           (desc_error)
  );

  // Bench state
  longint cycle = 0;
  int     failures = 0;
  bit     measure = 1'b0;
  int     checks = 0;

  // Queue model
  longint      model_base [64];
  int          model_size_log2 [64];
  bit          model_inbound [64];
  bit          model_enable [64];
  int          model_producer [64];
  bit          doorbell_in_flight [64];
  int          model_fetch [64];
  int          model_completion [64];
  int          line_reads [64];
  int          aborts [64];

  // Posted entries, by queue and free-running index
  logic [77:0] expected_entry [longint];

  // Host memory, by 8-byte word address, and injected faults
  logic [63:0] host_memory [longint];
  int          word_fault [longint];
  int          line_fault_queue = -1;
  int          line_fault_kind = 0;

  // Line read model settings
  int line_latency_min = 8;
  int line_latency_max = 30;
  int lrq_ready_percent = 80;
  int oen_ready_percent = 70;
  int cup_delay_max = 6;
  bit cup_enable = 1'b1;

  // Event counters
  int corrected_events = 0;
  int uncorrectable_events = 0;
  int read_error_events = 0;
  int desc_error_events = 0;

  // Report a failed check
  function automatic void fail(input string message);
    failures++;
    $display("FAIL  [%0d] %s", cycle, message);
  endfunction

  function automatic void expect_equal(input longint actual, input longint wanted, input string what);
    checks++;
    if (actual != wanted) begin
      failures++;
      $display("FAIL  [%0d] %s: got 0x%0h, expected 0x%0h", cycle, what, actual, wanted);
    end
  endfunction

  // Count cycles and events
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (host_corrected) begin
      corrected_events <= corrected_events + 1;
    end
    if (host_uncorrectable) begin
      uncorrectable_events <= uncorrectable_events + 1;
    end
    if (host_read_error) begin
      read_error_events <= read_error_events + 1;
    end
    if (desc_error) begin
      desc_error_events <= desc_error_events + 1;
    end
  end

  // Read host memory, stale words hold a recognizable pattern
  function automatic logic [63:0] memory_read(input longint address);
    longint word = address >>> 3;
    if (host_memory.exists(word)) begin
      return host_memory[word];
    end
    return {32'hDEAD0000 | 32'(word[15:0]), 32'(word[31:0])};
  endfunction

  function automatic longint entry_address(input int queue, input int index);
    longint size = longint'(1) << model_size_log2[queue];
    return model_base[queue] + 16 * (longint'(index) % size);
  endfunction

  function automatic longint entry_key(input int queue, input int index);
    return longint'(queue) * 65536 + longint'(index & 16'hFFFF);
  endfunction

  // Write one descriptor entry into host memory
  function automatic void post_entry(input int queue, input int index, input logic [63:0] buffer, input int length, input bit eof, input bit interrupt);
    longint address = entry_address(queue, index);
    logic [63:0] control;
    control = {32'd0, 8'd0, 6'd0, interrupt, eof, 4'hA, 12'(length - 1)};
    host_memory[address >>> 3] = buffer;
    host_memory[(address >>> 3) + 1] = control;
    expected_entry[entry_key(queue, index)] = {buffer, 12'(length - 1), eof, interrupt};
  endfunction

  // Accept line reads and return two beats each
  bit           read_valid [16];
  int           read_queue [16];
  longint       read_address [16];
  longint       read_due [16];
  logic [63:0]  read_words [16][8];
  logic [7:0]   read_checks [16][8];
  bit           read_error [16];
  bit           read_discard [16];
  bit           return_active = 1'b0;
  int           return_slot = 0;
  int           return_beat = 0;
  int           reads_outstanding = 0;
  int           reads_peak = 0;

  int second_beat_stalls = 0;

  always @(posedge clk) begin
    if (drt_valid && !drt_ready && drt_beat && return_beat == 1) begin
      second_beat_stalls++;
    end
  end

  task automatic drive_beat(input int slot, input int beat);
    drt_valid <= 1'b1;
    drt_queue <= 6'(read_queue[slot]);
    drt_beat <= 1'(beat);
    for (int k = 0; k < 4; k++) begin
      drt_data[64*k +: 64] <= read_words[slot][4*beat + k];
      drt_ecc[8*k +: 8] <= read_checks[slot][4*beat + k];
    end
    drt_err <= read_error[slot] && beat == 1;
    drt_discard <= read_discard[slot];
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      drt_valid <= 1'b0;
      lrq_ready <= 1'b0;
      return_active = 1'b0;
      for (int s = 0; s < 16; s++) begin
        read_valid[s] = 1'b0;
      end
      reads_outstanding = 0;
    end else begin

      // Accept a line read and snapshot the line
      if (lrq_valid && lrq_ready) begin
        automatic int slot = -1;
        automatic int queue = int'(lrq_queue);
        automatic longint address = longint'({lrq_address, 6'd0});
        automatic longint size = longint'(1) << model_size_log2[queue];
        for (int s = 15; s >= 0; s--) begin
          if (!read_valid[s]) begin
            slot = s;
          end
          if (read_valid[s] && read_queue[s] == queue) begin
            fail($sformatf("second line read in flight for queue %0d", queue));
          end
        end
        if (address < model_base[queue] || address >= model_base[queue] + 16 * size) begin
          fail($sformatf("line address 0x%0h outside the ring of queue %0d", address, queue));
        end
        line_reads[queue]++;
        reads_outstanding++;
        if (reads_outstanding > reads_peak) begin
          reads_peak = reads_outstanding;
        end
        if (reads_outstanding > DESC_TAGS) begin
          fail("more line reads in flight than descriptor tags");
        end
        read_valid[slot] = 1'b1;
        read_queue[slot] = queue;
        read_address[slot] = address;
        read_due[slot] = cycle + longint'($urandom_range(line_latency_max, line_latency_min));
        read_error[slot] = line_fault_queue == queue && line_fault_kind == 1;
        read_discard[slot] = line_fault_queue == queue && line_fault_kind == 2;
        if (line_fault_queue == queue) begin
          line_fault_queue = -1;
        end
        for (int i = 0; i < 8; i++) begin
          automatic longint word = (address >>> 3) + i;
          read_words[slot][i] = memory_read(address + 8 * i);
          read_checks[slot][i] = secded_encode(read_words[slot][i]);
          if (word_fault.exists(word) && word_fault[word] == 1) begin
            read_words[slot][i][5] = !read_words[slot][i][5];
          end
          if (word_fault.exists(word) && word_fault[word] == 2) begin
            read_checks[slot][i] = read_checks[slot][i] ^ 8'h03;
          end
        end
      end
      lrq_ready <= $urandom_range(99, 0) < lrq_ready_percent;

      // Return beats in any order, the two beats of a line back to back
      if (drt_valid && drt_ready) begin
        if (return_beat == 0) begin
          return_beat = 1;
          drive_beat(return_slot, 1);
        end else begin
          read_valid[return_slot] = 1'b0;
          reads_outstanding--;
          return_active = 1'b0;
          drt_valid <= 1'b0;
        end
      end
      if (!return_active) begin
        automatic int count = 0;
        automatic int chosen = -1;
        for (int s = 0; s < 16; s++) begin
          if (read_valid[s] && read_due[s] <= cycle) begin
            count++;
            if ($urandom_range(count - 1, 0) == 0) begin
              chosen = s;
            end
          end
        end
        if (chosen >= 0) begin
          return_active = 1'b1;
          return_slot = chosen;
          return_beat = 0;
          drive_beat(chosen, 0);
        end
      end
    end
  end

  // Complete dispatched entries in ring order
  int     complete_queue [$];
  longint complete_due [$];
  bit     cup_busy = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cup_valid <= 1'b0;
      cup_busy = 1'b0;
    end else begin
      if (cup_valid && cup_ready) begin
        model_completion[cup_queue] = (model_completion[cup_queue] + int'(cup_count)) & 16'hFFFF;
        cup_busy = 1'b0;
        cup_valid <= 1'b0;
      end
      if (!cup_busy && cup_enable && complete_queue.size() > 0 && complete_due[0] <= cycle) begin
        automatic int queue = complete_queue.pop_front();
        automatic int count = 1;
        void'(complete_due.pop_front());
        if (complete_queue.size() > 0 && complete_queue[0] == queue && complete_due[0] <= cycle && $urandom_range(1, 0) == 1) begin
          void'(complete_queue.pop_front());
          void'(complete_due.pop_front());
          count = 2;
        end
        cup_busy = 1'b1;
        cup_valid <= 1'b1;
        cup_queue <= 6'(queue);
        cup_count <= 2'(count);
      end
    end
  end

  function automatic void queue_completion(input int queue);
    complete_queue.push_back(queue);
    complete_due.push_back(cycle + longint'($urandom_range(cup_delay_max, 0)));
  endfunction

  // Check an entry against the posted one
  function automatic void check_entry(input int queue, input int index, input logic [63:4] desc, input logic [63:0] buffer, input logic [11:0] length, input bit eof, input bit interrupt, input bit check_eof, input string path);
    longint key = entry_key(queue, index);
    logic [77:0] wanted;
    checks++;
    if (index != model_fetch[queue]) begin
      fail($sformatf("%s queue %0d: index %0d, expected %0d", path, queue, index, model_fetch[queue]));
    end
    if (((model_producer[queue] - index) & 16'hFFFF) == 0 || ((model_producer[queue] - index) & 16'hFFFF) > (1 << model_size_log2[queue])) begin
      if (!doorbell_in_flight[queue]) begin
        fail($sformatf("%s queue %0d: index %0d not posted (producer %0d)", path, queue, index, model_producer[queue]));
      end
    end
    if (!expected_entry.exists(key)) begin
      fail($sformatf("%s queue %0d: index %0d has no posted entry", path, queue, index));
      return;
    end
    wanted = expected_entry[key];
    if (buffer != wanted[77:14] || length != wanted[13:2] || interrupt != wanted[0] || (check_eof && eof != wanted[1])) begin
      fail($sformatf("%s queue %0d index %0d: entry %h/%0d/%0d%0d, expected %h/%0d/%0d%0d", path, queue, index, buffer, length, eof, interrupt, wanted[77:14], wanted[13:2], wanted[1], wanted[0]));
    end
    if ({desc, 4'd0} != 64'(entry_address(queue, index))) begin
      fail($sformatf("%s queue %0d index %0d: descriptor address %h, expected %h", path, queue, index, {desc, 4'd0}, entry_address(queue, index)));
    end
    expected_entry.delete(key);
    model_fetch[queue] = (model_fetch[queue] + 1) & 16'hFFFF;
  endfunction

  // Check outbound order, contents and frame contiguity
  int open_frame = -1;
  int out_entries = 0;
  int in_entries = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      oen_ready <= 1'b0;
    end else begin
      if (oen_valid && oen_ready) begin
        if (oen_abort) begin
          if (open_frame != int'(oen_queue)) begin
            fail($sformatf("abort for queue %0d with open frame of %0d", oen_queue, open_frame));
          end
          aborts[oen_queue]++;
          open_frame = -1;
        end else begin
          if (open_frame != -1 && open_frame != int'(oen_queue)) begin
            fail($sformatf("queue %0d entry inside a frame of queue %0d", oen_queue, open_frame));
          end
          if (model_inbound[oen_queue]) begin
            fail($sformatf("outbound entry from inbound queue %0d", oen_queue));
          end
          check_entry(int'(oen_queue), int'(oen_index), oen_desc_address, oen_buffer_address, oen_length_minus_one, oen_eof, oen_interrupt, 1'b1, "outbound");
          open_frame = oen_eof ? -1 : int'(oen_queue);
          out_entries++;
          queue_completion(int'(oen_queue));
        end
      end
      oen_ready <= $urandom_range(99, 0) < oen_ready_percent;
    end
  end

  // Register access, one at a time
  bit command_lock = 1'b0;

  // Tasks drive and sample on the falling edge, so a handshake seen there completes at the next rising edge.
  task automatic register_access(input bit write, input int queue, input logic [2:0] field, input logic [31:0] data, output logic [31:0] result);
    while (command_lock) begin
      @(negedge clk);
    end
    command_lock = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_queue = 6'(queue);
    cmd_field = field;
    cmd_wdata = data;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!cmd_resp_valid) begin
      @(negedge clk);
    end
    result = cmd_resp_rdata;
    command_lock = 1'b0;
  endtask

  task automatic register_write(input int queue, input logic [2:0] field, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, queue, field, data, ignored);
  endtask

  task automatic register_read(input int queue, input logic [2:0] field, output logic [31:0] result);
    register_access(1'b0, queue, field, 32'd0, result);
  endtask

  // Set up a queue
  task automatic configure(input int queue, input longint base, input int size_log2, input bit is_inbound, input bit enable);
    model_base[queue] = base;
    model_size_log2[queue] = size_log2;
    model_inbound[queue] = is_inbound;
    model_enable[queue] = enable;
    register_write(queue, FIELD_BASE_LO, base[31:0]);
    register_write(queue, FIELD_BASE_HI, base[63:32]);
    register_write(queue, FIELD_CFG, {22'd0, enable, is_inbound, 4'd0, 4'(size_log2)});
  endtask

  task automatic set_enable(input int queue, input bit enable);
    model_enable[queue] = enable;
    register_write(queue, FIELD_CFG, {22'd0, enable, model_inbound[queue], 4'd0, 4'(model_size_log2[queue])});
  endtask

  task automatic doorbell(input int queue, input int producer);
    doorbell_in_flight[queue] = 1'b1;
    register_write(0, FIELD_DOORBELL, {16'(producer), 10'd0, 6'(queue)});
    model_producer[queue] = producer & 16'hFFFF;
    doorbell_in_flight[queue] = 1'b0;
  endtask

  // Check the cursors read through the register path
  task automatic check_cursors(input int queue);
    logic [31:0] value;
    int completion_before = model_completion[queue];
    register_read(queue, FIELD_CURSORS, value);
    expect_equal(value[15:0], model_producer[queue], $sformatf("queue %0d producer cursor", queue));
    checks++;
    if (((int'(value[31:16]) - completion_before) & 16'hFFFF) > ((model_completion[queue] - completion_before) & 16'hFFFF)) begin
      fail($sformatf("queue %0d completion cursor %0d outside %0d..%0d", queue, value[31:16], completion_before, model_completion[queue]));
    end
  endtask

  // Check word 1 of a queue in the table
  function automatic void check_table(input int queue);
    logic [63:0] word = u_scheduler.u_state.u_macro.mem[2 * queue + 1];
    expect_equal(word[15:0], model_producer[queue], $sformatf("queue %0d table producer", queue));
    expect_equal(word[31:16], model_fetch[queue], $sformatf("queue %0d table fetch", queue));
    expect_equal(word[47:32], model_completion[queue], $sformatf("queue %0d table completion", queue));
    expect_equal(u_scheduler.pending[queue], word[15:0] != word[31:16], $sformatf("queue %0d pending flag", queue));
  endfunction

  // Wait for a condition with a time limit
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fetch(input int queue, input int target, input int limit);
    int waited = 0;
    while (model_fetch[queue] != (target & 16'hFFFF) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model_fetch[queue] != (target & 16'hFFFF)) begin
      fail($sformatf("queue %0d: fetch %0d after %0d cycles, expected %0d", queue, model_fetch[queue], limit, target));
    end
  endtask

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while ((complete_queue.size() > 0 || cup_busy || reads_outstanding > 0 || oen_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (complete_queue.size() > 0 || cup_busy || reads_outstanding > 0) begin
      fail("engine did not settle");
    end
  endtask

  // Inbound take, as the inbound mover makes it
  // The latency counts the cycles from the one in which take_valid is first high to the one in which the answer is.
  int     last_take_latency = 0;
  int     take_latency_count = 0;
  longint take_latency_sum = 0;
  int     take_latency_max = 0;

  task automatic take(input int queue, output bit none, output logic [152:0] entry);
    longint raised;
    @(negedge clk);
    take_valid = 1'b1;
    take_queue = 6'(queue);
    raised = cycle;
    while (!take_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    take_valid = 1'b0;
    while (!take_done && !take_none) begin
      @(negedge clk);
    end
    if (take_done && take_none) begin
      fail("take answered with both done and none");
    end
    none = take_none;
    entry = take_entry;
    last_take_latency = int'(cycle - raised);
    if (measure) begin
      take_latency_count++;
      take_latency_sum += longint'(last_take_latency);
      if (last_take_latency > take_latency_max) begin
        take_latency_max = last_take_latency;
      end
    end
  endtask

  task automatic take_and_check(input int queue, input bit expect_none);
    bit none;
    logic [152:0] entry;
    take(queue, none, entry);
    checks++;
    if (none != expect_none) begin
      fail($sformatf("take on queue %0d: none %0d, expected %0d", queue, none, expect_none));
    end
    if (!none) begin
      check_entry(queue, int'(entry[15:0]), entry[152:93], entry[92:29], entry[28:17], 1'b0, entry[16], 1'b0, "inbound");
      in_entries++;
      queue_completion(queue);
    end
  endtask

  // Watch the table port
  int port_busy = 0;
  int port_reads = 0;
  int port_writes = 0;

  always @(posedge clk) begin
    if (measure && u_scheduler.state_enable) begin
      port_busy++;
      if (u_scheduler.state_write) begin
        port_writes++;
      end else begin
        port_reads++;
      end
    end
  end

  // Count merge-stage outcomes and same-queue forwarding, by kind of the two operations
  int merged_kind [8];
  int poll_took = 0;
  int poll_fetched = 0;
  int poll_idle = 0;
  int take_waited = 0;
  int forwarded [8][8];
  int store_kind = 0;
  int idle_reason [32];

  always @(posedge clk) begin
    if (u_scheduler.merge_valid && measure) begin
      merged_kind[u_scheduler.merge_kind]++;
      if (u_scheduler.merge_kind == 0) begin
        if (u_scheduler.merge_took) begin
          poll_took++;
        end else if (u_scheduler.merge_fetch) begin
          poll_fetched++;
        end else begin
          poll_idle++;
        end
      end
      if (u_scheduler.merge_kind == 0 && !u_scheduler.merge_took && !u_scheduler.merge_fetch) begin
        idle_reason[{u_scheduler.merge_take, u_scheduler.queue_pending, u_scheduler.queue_ready, u_scheduler.out_room, u_scheduler.lock_open}]++;
      end
      if (u_scheduler.merge_kind == 1 && u_scheduler.merge_wait) begin
        take_waited++;
      end
    end
    if (u_scheduler.merge_valid && u_scheduler.merge_forward && u_scheduler.merge_word) begin
      forwarded[store_kind][u_scheduler.merge_kind]++;
    end
    store_kind = u_scheduler.merge_valid ? int'(u_scheduler.merge_kind) : store_kind;
  end

  // Count takes joined to a waiting booking
  int booking_joins = 0;

  always @(posedge clk) begin
    if (u_scheduler.take_fast && u_scheduler.book_join) begin
      booking_joins++;
    end
  end

  // Post frames on a queue and ring doorbells as ring space allows
  int stress_posted [64];

  task automatic post_frames(input int queue, input int total, input int max_frame);
    int size = 1 << model_size_log2[queue];
    while (stress_posted[queue] < total) begin
      int frame = $urandom_range(max_frame, 1);
      if (stress_posted[queue] + frame > total) begin
        frame = total - stress_posted[queue];
      end
      while (((model_producer[queue] + frame - model_completion[queue]) & 16'hFFFF) > size) begin
        @(posedge clk);
      end
      for (int i = 0; i < frame; i++) begin
        post_entry(queue, (model_producer[queue] + i) & 16'hFFFF, (64'($urandom()) << 8) | 64'(queue), $urandom_range(4096, 1), i == frame - 1, $urandom_range(3, 0) == 0);
      end
      stress_posted[queue] += frame;
      doorbell(queue, model_producer[queue] + frame);
      if ($urandom_range(3, 0) == 0) begin
        check_cursors(queue);
      end
    end
  endtask

  // Take inbound entries until a count is reached
  task automatic drain_inbound(input int queue, input int total);
    int taken = 0;
    while (taken < total) begin
      bit none;
      logic [152:0] entry;
      bit posted_now = model_producer[queue] != model_fetch[queue];
      bit in_flight = doorbell_in_flight[queue];
      take(queue, none, entry);
      if (none) begin
        if (posted_now && !in_flight) begin
          fail($sformatf("take on queue %0d answered none with entries posted", queue));
        end
      end else begin
        check_entry(queue, int'(entry[15:0]), entry[152:93], entry[92:29], entry[28:17], 1'b0, entry[16], 1'b0, "inbound");
        in_entries++;
        taken++;
        queue_completion(queue);
      end
      wait_cycles($urandom_range(3, 0));
    end
  endtask

  // Tests
  int test_failures_before;

  task automatic begin_test(input string name);
    test_failures_before = failures;
    $display("TEST  %s", name);
  endtask

  task automatic end_test(input string name);
    if (failures == test_failures_before) begin
      $display("PASS  %s", name);
    end else begin
      $display("FAIL  %s (%0d failures)", name, failures - test_failures_before);
    end
  endtask

  task automatic test_sweep();
    int ready_cycle;
    int start;
    begin_test("sweep");
    for (int i = 0; i < 128; i++) begin
      u_scheduler.u_state.u_macro.mem[i] = {32'hA5A5A5A5, 32'(i)};
    end
    expect_equal(u_scheduler.u_state.u_macro.mem[77], {32'hA5A5A5A5, 32'd77}, "table preset before reset");
    rst_n <= 1'b0;
    wait_cycles(5);
    rst_n <= 1'b1;
    start = int'(cycle);
    while (!core_ready) begin
      @(posedge clk);
      if (cmd_ready || cup_ready || take_ready) begin
        fail("ready before the sweep ends");
      end
    end
    ready_cycle = int'(cycle) - start;
    $display("INFO  core_ready after %0d cycles", ready_cycle);
    checks++;
    if (ready_cycle < 128 || ready_cycle > 131) begin
      fail($sformatf("sweep took %0d cycles", ready_cycle));
    end
    for (int i = 0; i < 128; i++) begin
      expect_equal(u_scheduler.u_state.u_macro.mem[i], 0, $sformatf("table word %0d after sweep", i));
    end
    end_test("sweep");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    begin_test("registers");
    configure(0, 64'h1234_5678_9ABC_DE40, 5, 1'b0, 1'b0);
    configure(63, 64'hFEDC_BA98_7654_3200, 12, 1'b1, 1'b0);
    register_read(0, FIELD_BASE_LO, value);
    expect_equal(value, 32'h9ABC_DE40, "queue 0 BASE_LO");
    register_read(0, FIELD_BASE_HI, value);
    expect_equal(value, 32'h1234_5678, "queue 0 BASE_HI");
    register_read(0, FIELD_CFG, value);
    expect_equal(value, 32'h0000_0005, "queue 0 CFG");
    register_read(63, FIELD_BASE_LO, value);
    expect_equal(value, 32'h7654_3200, "queue 63 BASE_LO");
    register_read(63, FIELD_BASE_HI, value);
    expect_equal(value, 32'hFEDC_BA98, "queue 63 BASE_HI");
    register_read(63, FIELD_CFG, value);
    expect_equal(value, 32'h0000_010C, "queue 63 CFG");
    expect_equal(u_scheduler.u_state.u_macro.mem[0], (64'h1234_5678_9ABC_DE40 >> 6) & 64'h3_FFFF_FFFF_FFFF, "queue 0 word 0 layout");
    expect_equal(u_scheduler.u_state.u_macro.mem[1], {2'b00, 8'h12, 1'b0, 1'b0, 4'd5, 48'd0}, "queue 0 word 1 layout");

    // Clamp SIZE_LOG2 and ignore the low base bits
    register_write(5, FIELD_CFG, 32'h0000_0000);
    register_read(5, FIELD_CFG, value);
    expect_equal(value, 32'h0000_0002, "SIZE_LOG2 0 clamps to 2");
    register_write(5, FIELD_CFG, 32'h0000_000F);
    register_read(5, FIELD_CFG, value);
    expect_equal(value, 32'h0000_000C, "SIZE_LOG2 15 clamps to 12");
    register_write(5, FIELD_BASE_LO, 32'hFFFF_FFFF);
    register_read(5, FIELD_BASE_LO, value);
    expect_equal(value, 32'hFFFF_FFC0, "BASE_LO keeps bits 31:6");
    register_write(5, FIELD_BASE_LO, 32'd0);

    // Doorbell to a disabled queue moves the producer only
    doorbell(0, 3);
    register_read(0, FIELD_CURSORS, value);
    expect_equal(value, 32'h0000_0003, "CURSORS after doorbell");
    register_write(0, FIELD_CURSORS, 32'hFFFF_FFFF);
    register_read(0, FIELD_CURSORS, value);
    expect_equal(value, 32'h0000_0003, "CURSORS ignores writes");
    register_read(0, FIELD_DOORBELL, value);
    expect_equal(value, 32'd0, "DOORBELL reads 0");
    register_read(0, 3'd6, value);
    expect_equal(value, 32'd0, "unknown field reads 0");
    wait_cycles(100);
    expect_equal(out_entries, 0, "no dispatch from a disabled queue");
    expect_equal(line_reads[0], 0, "no line read for a disabled queue");
    doorbell(0, 0);
    model_producer[0] = 0;
    end_test("registers");
  endtask

  task automatic test_outbound_basic();
    int frames [4] = '{1, 3, 2, 4};
    int index = 0;
    begin_test("outbound frames on one queue");
    configure(1, 64'h0000_0001_0000_0000, 4, 1'b0, 1'b1);
    for (int f = 0; f < 4; f++) begin
      for (int i = 0; i < frames[f]; i++) begin
        post_entry(1, index, 64'h1000_0000 + 64'(index * 64), 100 + index, i == frames[f] - 1, i == 0);
        index++;
      end
    end
    doorbell(1, index);
    wait_fetch(1, index, 2000);
    wait_quiet(2000);
    check_cursors(1);
    check_table(1);
    end_test("outbound frames on one queue");
  endtask

  task automatic test_stale_line();
    begin_test("refetch after the producer passes the line snapshot");
    configure(2, 64'h0000_0002_0000_0000, 3, 1'b0, 1'b1);
    for (int i = 0; i < 8; i++) begin
      host_memory[(entry_address(2, i) >>> 3)] = 64'hBAD0_0000_0000_0000 | 64'(i);
      host_memory[(entry_address(2, i) >>> 3) + 1] = 64'h0000_0000_0001_0FFF;
    end

    // Post one entry of the line, then the rest after the line was read
    post_entry(2, 0, 64'h2000, 64, 1'b1, 1'b0);
    doorbell(2, 1);
    wait_fetch(2, 1, 1000);
    for (int i = 1; i < 4; i++) begin
      post_entry(2, i, 64'h2000 + 64'(i * 256), 64 + i, 1'b1, 1'b0);
    end
    doorbell(2, 4);
    wait_fetch(2, 4, 1000);
    checks++;
    if (line_reads[2] < 2) begin
      fail("line not read again after the producer moved");
    end

    // Ring the doorbell while the line read is in flight
    line_latency_min = 200;
    line_latency_max = 200;
    post_entry(2, 4, 64'h3000, 32, 1'b1, 1'b0);
    doorbell(2, 5);
    while (line_reads[2] < 3) begin
      @(posedge clk);
    end
    for (int i = 5; i < 8; i++) begin
      post_entry(2, i, 64'h3000 + 64'(i * 256), 32 + i, 1'b1, 1'b0);
    end
    doorbell(2, 8);
    wait_fetch(2, 8, 3000);
    line_latency_min = 8;
    line_latency_max = 30;
    checks++;
    if (line_reads[2] < 4) begin
      fail("line read in flight at the doorbell was not read again");
    end
    wait_quiet(2000);
    check_table(2);
    end_test("refetch after the producer passes the line snapshot");
  endtask

  task automatic test_inbound();
    begin_test("inbound takes");
    configure(3, 64'h0000_0003_0000_0000, 2, 1'b1, 1'b1);
    configure(4, 64'h0000_0004_0000_0000, 2, 1'b1, 1'b0);
    take_and_check(3, 1'b1);
    take_and_check(4, 1'b1);
    take_and_check(1, 1'b1);
    take_and_check(40, 1'b1);

    // Entries in a prefetched line
    post_entry(3, 0, 64'h3_0000, 1500, 1'b0, 1'b1);
    post_entry(3, 1, 64'h3_1000, 9, 1'b0, 1'b0);
    doorbell(3, 2);
    wait_cycles(100);
    take_and_check(3, 1'b0);
    take_and_check(3, 1'b0);
    take_and_check(3, 1'b1);

    // Take before the line is read, and wrap the ring
    while (model_completion[3] != 2) begin
      @(posedge clk);
    end
    line_latency_min = 150;
    line_latency_max = 150;
    for (int i = 2; i < 6; i++) begin
      post_entry(3, i, 64'h3_2000 + 64'(i), 4096, 1'b0, 1'b0);
    end
    doorbell(3, 6);
    for (int i = 2; i < 6; i++) begin
      take_and_check(3, 1'b0);
    end
    take_and_check(3, 1'b1);
    line_latency_min = 8;
    line_latency_max = 30;
    wait_quiet(2000);
    check_table(3);
    end_test("inbound takes");
  endtask

  task automatic test_take_latency();
    begin_test("take latency and back-to-back takes on two queues");
    configure(34, 64'h0000_0034_0000_0000, 4, 1'b1, 1'b1);
    configure(35, 64'h0000_0035_0000_0000, 4, 1'b1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      post_entry(34, i, 64'h34_0000 + 64'(i * 4096), 256, 1'b0, i == 3);
      post_entry(35, i, 64'h35_0000 + 64'(i * 4096) + 64'(i), 200 + i, 1'b0, 1'b0);
    end
    doorbell(34, 8);
    doorbell(35, 8);
    wait_cycles(100);
    expect_equal(u_fetch.row_usable[34] != 4'd0, 1, "queue 34 line prefetched");
    expect_equal(u_fetch.row_usable[35] != 4'd0, 1, "queue 35 line prefetched");

    // Alternate between the queues, each take asked the cycle after the previous answer
    for (int i = 0; i < 4; i++) begin
      take_and_check(34, 1'b0);
      expect_equal(last_take_latency, 3, $sformatf("queue 34 take %0d latency from a prefetched line", i));
      take_and_check(35, 1'b0);
      expect_equal(last_take_latency, 3, $sformatf("queue 35 take %0d latency from a prefetched line", i));
    end

    // Take the second lines, read again as the first ones ran out
    for (int i = 4; i < 8; i++) begin
      take_and_check(35, 1'b0);
      take_and_check(34, 1'b0);
    end
    wait_quiet(2000);
    check_table(34);
    check_table(35);

    // Answer an empty and a disabled queue at once
    take_and_check(34, 1'b1);
    expect_equal(last_take_latency, 1, "take_none latency for an empty queue");
    set_enable(35, 1'b0);
    take_and_check(35, 1'b1);
    expect_equal(last_take_latency, 1, "take_none latency for a disabled queue");

    // Take one queue back to back
    set_enable(35, 1'b1);
    for (int i = 8; i < 12; i++) begin
      post_entry(34, i, 64'h34_8000 + 64'(i * 4096), 64, 1'b0, 1'b0);
    end
    doorbell(34, 12);
    wait_cycles(100);
    for (int i = 8; i < 12; i++) begin
      take_and_check(34, 1'b0);
      expect_equal(last_take_latency, 3, $sformatf("queue 34 take %0d latency, same queue back to back", i));
    end
    take_and_check(34, 1'b1);
    wait_quiet(2000);
    check_table(34);
    check_cursors(34);
    set_enable(34, 1'b0);
    set_enable(35, 1'b0);
    end_test("take latency and back-to-back takes on two queues");
  endtask

  task automatic test_take_notes();
    int queues [10] = '{36, 37, 38, 56, 57, 58, 59, 60, 61, 62};
    int fast;
    begin_test("more inbound queues than line notes");
    for (int k = 0; k < 10; k++) begin
      configure(queues[k], 64'h0000_0036_0000_0000 + 64'(k) * 64'h1_0000, 3, 1'b1, 1'b1);
      for (int i = 0; i < 4; i++) begin
        post_entry(queues[k], i, 64'h36_0000 + 64'(k * 4096 + i * 256), 256, 1'b0, 1'b0);
      end
    end

    // Ring the doorbells one at a time, so the lines are read and noted in this order
    for (int k = 0; k < 10; k++) begin
      doorbell(queues[k], 4);
      wait_cycles(60);
    end
    for (int k = 0; k < 10; k++) begin
      expect_equal(u_fetch.row_usable[queues[k]] != 4'd0, 1, $sformatf("queue %0d line prefetched", queues[k]));
    end

    // The two queues noted first have lost their notes and take through the stage
    for (int round = 0; round < 4; round++) begin
      fast = 0;
      for (int k = 0; k < 10; k++) begin
        take_and_check(queues[k], 1'b0);
        if (last_take_latency == 3) begin
          fast++;
        end else if (k >= 2) begin
          fail($sformatf("queue %0d take latency %0d with a noted line", queues[k], last_take_latency));
        end
      end
      expect_equal(fast, 8, $sformatf("fast takes in round %0d", round));
    end
    wait_quiet(2000);
    for (int k = 0; k < 10; k++) begin
      check_table(queues[k]);
      take_and_check(queues[k], 1'b1);
      set_enable(queues[k], 1'b0);
    end
    end_test("more inbound queues than line notes");
  endtask

  task automatic test_collisions(input int seed_round);
    int total = 300;
    begin_test($sformatf("doorbell, take and completion collisions, round %0d", seed_round));
    oen_ready_percent = 40 + 20 * seed_round;
    cup_delay_max = 3 * seed_round;
    line_latency_min = 4;
    line_latency_max = 10 + 40 * seed_round;
    configure(5, 64'h0000_0005_0000_0000, 3 + seed_round, 1'b0, 1'b1);
    configure(6, 64'h0000_0006_0000_0000, 2, 1'b0, 1'b1);
    configure(7, 64'h0000_0007_0000_0000, 5, 1'b1, 1'b1);
    stress_posted[5] = 0;
    stress_posted[6] = 0;
    stress_posted[7] = 0;
    fork
      begin
        post_frames(5, total, 1);
      end
      begin
        post_frames(6, total / 2, 3);
      end
      begin
        post_frames(7, total / 2, 1);
      end
      begin
        drain_inbound(7, total / 2);
      end
    join
    wait_fetch(5, model_producer[5], 5000);
    wait_fetch(6, model_producer[6], 5000);
    wait_quiet(5000);
    check_cursors(5);
    check_cursors(6);
    check_cursors(7);
    check_table(5);
    check_table(6);
    check_table(7);
    set_enable(5, 1'b0);
    set_enable(6, 1'b0);
    set_enable(7, 1'b0);
    oen_ready_percent = 70;
    cup_delay_max = 6;
    line_latency_min = 8;
    line_latency_max = 30;
    end_test($sformatf("doorbell, take and completion collisions, round %0d", seed_round));
  endtask

  task automatic test_cursor_wrap();
    logic [63:0] word;
    begin_test("cursor wrap at 65536");
    configure(9, 64'h0000_0009_0000_0000, 4, 1'b0, 1'b0);

    // Preset the cursors near the end of their range through the table itself
    // The store stage writes one cycle after the register response, so wait before the preset.
    wait_cycles(4);
    word = u_scheduler.u_state.u_macro.mem[19];
    word[47:0] = {16'hFFF6, 16'hFFF6, 16'hFFF6};
    u_scheduler.u_state.u_macro.mem[19] = word;
    model_producer[9] = 16'hFFF6;
    model_fetch[9] = 16'hFFF6;
    model_completion[9] = 16'hFFF6;
    set_enable(9, 1'b1);
    stress_posted[9] = 0;
    post_frames(9, 40, 2);
    wait_fetch(9, model_producer[9], 3000);
    wait_quiet(3000);
    check_table(9);
    check_cursors(9);
    set_enable(9, 1'b0);
    end_test("cursor wrap at 65536");
  endtask

  int posters_running = 0;

  task automatic test_many_queues();
    int queues = 8;
    begin_test("frames on eight outbound queues");
    for (int q = 0; q < queues; q++) begin
      configure(10 + q, 64'h0000_0010_0000_0000 + 64'(q) * 64'h1_0000, 4, 1'b0, 1'b1);
      stress_posted[10 + q] = 0;
    end
    posters_running = queues;
    for (int q = 0; q < queues; q++) begin
      automatic int queue = 10 + q;
      fork
        begin
          post_frames(queue, 60, 4);
          posters_running--;
        end
      join_none
    end
    while (posters_running != 0) begin
      @(posedge clk);
    end
    for (int q = 0; q < queues; q++) begin
      wait_fetch(10 + q, model_producer[10 + q], 5000);
    end
    wait_quiet(5000);
    for (int q = 0; q < queues; q++) begin
      check_table(10 + q);
      set_enable(10 + q, 1'b0);
    end
    end_test("frames on eight outbound queues");
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int desc_before;
    int uncorrectable_before;
    int corrected_before;
    int read_error_before;
    begin_test("descriptor errors");

    // Uncorrectable word in the second line of an open frame
    configure(20, 64'h0000_0020_0000_0000, 4, 1'b0, 1'b1);
    configure(21, 64'h0000_0021_0000_0000, 4, 1'b0, 1'b1);
    for (int i = 0; i < 6; i++) begin
      post_entry(20, i, 64'h20_0000 + 64'(i), 256, i == 5, 1'b0);
    end
    word_fault[(entry_address(20, 4) >>> 3) + 1] = 2;
    desc_before = desc_error_events;
    uncorrectable_before = uncorrectable_events;
    doorbell(20, 6);
    wait_fetch(20, 4, 1000);
    for (int i = 0; i < 3; i++) begin
      post_entry(21, i, 64'h21_0000 + 64'(i), 256, i == 2, 1'b0);
    end
    doorbell(21, 3);
    wait_fetch(21, 3, 2000);
    expect_equal(aborts[20], 1, "abort entry for the stopped queue");
    expect_equal(desc_error_events - desc_before, 1, "desc_error pulses");
    expect_equal(uncorrectable_events - uncorrectable_before, 1, "host_uncorrectable pulses");
    register_read(20, FIELD_CFG, value);
    expect_equal(value[9], 0, "queue 20 ENABLE cleared");
    expect_equal(model_fetch[20], 4, "no entry dispatched past the bad line");
    word_fault.delete((entry_address(20, 4) >>> 3) + 1);
    for (int i = 4; i < 6; i++) begin
      expected_entry.delete(entry_key(20, i));
    end

    // Correctable word
    configure(22, 64'h0000_0022_0000_0000, 4, 1'b0, 1'b1);
    post_entry(22, 0, 64'h22_0000, 256, 1'b1, 1'b0);
    word_fault[entry_address(22, 0) >>> 3] = 1;
    corrected_before = corrected_events;
    doorbell(22, 1);
    wait_fetch(22, 1, 1000);
    wait_cycles(20);
    expect_equal(corrected_events - corrected_before, 1, "host_corrected pulses");
    word_fault.delete(entry_address(22, 0) >>> 3);

    // Uncorrectable word in an entry not yet posted is ignored
    post_entry(22, 1, 64'h22_1000, 256, 1'b1, 1'b0);
    word_fault[(entry_address(22, 3) >>> 3)] = 2;
    desc_before = desc_error_events;
    doorbell(22, 2);
    wait_fetch(22, 2, 1000);
    wait_cycles(20);
    expect_equal(desc_error_events - desc_before, 0, "no error for an unposted entry");
    word_fault.delete(entry_address(22, 3) >>> 3);

    // Fabric read error on an inbound line
    configure(23, 64'h0000_0023_0000_0000, 4, 1'b1, 1'b1);
    post_entry(23, 0, 64'h23_0000, 256, 1'b0, 1'b0);
    post_entry(23, 3, 64'h23_3000, 256, 1'b0, 1'b0);
    desc_before = desc_error_events;
    read_error_before = read_error_events;
    line_fault_queue = 23;
    line_fault_kind = 1;
    doorbell(23, 4);
    wait_cycles(200);
    expect_equal(desc_error_events - desc_before, 1, "desc_error on a read error");
    expect_equal(read_error_events - read_error_before, 1, "host_read_error pulses");
    take_and_check(23, 1'b1);
    register_read(23, FIELD_CFG, value);
    expect_equal(value[9], 0, "queue 23 ENABLE cleared");
    expected_entry.delete(entry_key(23, 0));
    expected_entry.delete(entry_key(23, 3));
    model_enable[23] = 1'b0;
    wait_quiet(2000);
    set_enable(21, 1'b0);
    set_enable(22, 1'b0);
    end_test("descriptor errors");
  endtask

  task automatic test_disable_mid_frame();
    logic [31:0] value;
    begin_test("queue disabled in the middle of a frame");
    configure(27, 64'h0000_0027_0000_0000, 4, 1'b0, 1'b1);
    configure(28, 64'h0000_0028_0000_0000, 4, 1'b0, 1'b1);
    for (int i = 0; i < 6; i++) begin
      post_entry(27, i, 64'h27_0000 + 64'(i), 256, i == 5, 1'b0);
    end
    line_latency_min = 300;
    line_latency_max = 300;
    doorbell(27, 6);
    wait_fetch(27, 4, 2000);
    set_enable(27, 1'b0);
    post_entry(28, 0, 64'h28_0000, 256, 1'b1, 1'b0);
    doorbell(28, 1);
    line_latency_min = 8;
    line_latency_max = 30;
    wait_fetch(28, 1, 2000);
    expect_equal(aborts[27], 0, "abort entries for the disabled queue");
    expect_equal(model_fetch[27], 6, "entries of the frame dispatched before the other queue's");

    // The next frame of the disabled queue stays posted
    post_entry(27, 6, 64'h27_0006, 256, 1'b1, 1'b0);
    doorbell(27, 7);
    wait_quiet(2000);
    expect_equal(model_fetch[27], 6, "entries dispatched after the frame ended");
    expected_entry.delete(entry_key(27, 6));
    set_enable(28, 1'b0);
    end_test("queue disabled in the middle of a frame");
  endtask

  task automatic test_discard_and_drop();
    int reads_before;
    begin_test("discarded returns and base changes");

    // A discarded return leaves the line empty, and it is read again
    configure(24, 64'h0000_0024_0000_0000, 4, 1'b0, 1'b1);
    post_entry(24, 0, 64'h24_0000, 256, 1'b1, 1'b0);
    post_entry(24, 1, 64'h24_1000, 256, 1'b1, 1'b0);
    line_fault_queue = 24;
    line_fault_kind = 2;
    reads_before = line_reads[24];
    doorbell(24, 2);
    wait_fetch(24, 2, 1000);
    expect_equal(line_reads[24] - reads_before, 2, "line reads around a discard");

    // A prefetched inbound line is dropped when the base moves
    configure(25, 64'h0000_0025_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      post_entry(25, i, 64'h25_0000 + 64'(i), 256, 1'b0, 1'b0);
    end
    doorbell(25, 4);
    wait_cycles(100);
    expect_equal(u_fetch.row_usable[25] != 4'd0, 1, "inbound line prefetched");
    set_enable(25, 1'b0);
    configure(25, 64'h0000_0125_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      post_entry(25, i, 64'h125_0000 + 64'(i), 512, 1'b0, 1'b0);
    end
    take_and_check(25, 1'b0);
    take_and_check(25, 1'b0);

    // Move the base while the line read is in flight
    line_latency_min = 200;
    line_latency_max = 200;
    configure(26, 64'h0000_0026_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      post_entry(26, i, 64'h26_0000 + 64'(i), 256, 1'b0, 1'b0);
    end
    doorbell(26, 4);
    while (line_reads[26] < 1) begin
      @(posedge clk);
    end
    set_enable(26, 1'b0);
    configure(26, 64'h0000_0126_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      post_entry(26, i, 64'h126_0000 + 64'(i), 128, 1'b0, 1'b0);
    end
    line_latency_min = 8;
    line_latency_max = 30;
    for (int i = 0; i < 4; i++) begin
      take_and_check(26, 1'b0);
    end
    expect_equal(line_reads[26], 2, "line read again after the base moved");
    wait_quiet(2000);
    check_table(25);
    check_table(26);
    set_enable(24, 1'b0);
    set_enable(25, 1'b0);
    set_enable(26, 1'b0);
    end_test("discarded returns and base changes");
  endtask

  task automatic test_engine_enable();
    begin_test("engine enable");
    configure(30, 64'h0000_0030_0000_0000, 4, 1'b0, 1'b1);
    engine_enable <= 1'b0;
    for (int i = 0; i < 3; i++) begin
      post_entry(30, i, 64'h30_0000 + 64'(i), 256, 1'b1, 1'b0);
    end
    doorbell(30, 3);
    wait_cycles(200);
    expect_equal(line_reads[30], 0, "no line read while the engine is disabled");
    expect_equal(model_fetch[30], 0, "no dispatch while the engine is disabled");
    engine_enable <= 1'b1;
    wait_fetch(30, 3, 1000);
    wait_quiet(1000);
    check_table(30);
    set_enable(30, 1'b0);
    end_test("engine enable");
  endtask

  // Measure rates over a window while traffic runs
  int rate_out_start;
  int rate_in_start;

  int return_stalls = 0;
  int return_beats = 0;

  always @(posedge clk) begin
    if (measure && drt_valid) begin
      if (drt_ready) begin
        return_beats++;
      end else begin
        return_stalls++;
      end
    end
  end

  task automatic measure_window(input int window, input string label, output real out_rate, output real in_rate);
    return_stalls = 0;
    return_beats = 0;
    rate_out_start = out_entries;
    rate_in_start = in_entries;
    port_busy = 0;
    port_reads = 0;
    port_writes = 0;
    for (int i = 0; i < 8; i++) begin
      merged_kind[i] = 0;
    end
    take_latency_count = 0;
    take_latency_sum = 0;
    take_latency_max = 0;
    poll_took = 0;
    poll_fetched = 0;
    poll_idle = 0;
    take_waited = 0;
    for (int i = 0; i < 32; i++) begin
      idle_reason[i] = 0;
    end
    measure = 1'b1;
    wait_cycles(window);
    measure = 1'b0;
    out_rate = 10.24 * real'(out_entries - rate_out_start) / real'(window);
    in_rate = 10.24 * real'(in_entries - rate_in_start) / real'(window);
    $display("INFO  %s: outbound %0.2f entries per 10.24 ns, inbound %0.2f, table port busy %0.1f%% (%0d reads, %0d writes), line reads in flight at most %0d",
             label, out_rate, in_rate, 100.0 * real'(port_busy) / real'(window), port_reads, port_writes, reads_peak);
    $display("INFO  merge stage: %0d polls (%0d took, %0d line reads, %0d idle), %0d inbound takes (%0d waited), %0d completions, %0d word-0 reads",
             merged_kind[0], poll_took, poll_fetched, poll_idle, merged_kind[1], take_waited, merged_kind[2], merged_kind[4]);
    for (int i = 0; i < 32; i++) begin
      if (idle_reason[i] != 0) begin
        $display("INFO  idle polls with take %0d posted %0d ready %0d room %0d lock %0d: %0d", i[4], i[3], i[2], i[1], i[0], idle_reason[i]);
      end
    end
    $display("INFO  descriptor return beats %0d, cycles a beat was held back %0d", return_beats, return_stalls);
    if (take_latency_count != 0) begin
      $display("INFO  take latency: mean %0.2f cycles, largest %0d, over %0d takes", real'(take_latency_sum) / real'(take_latency_count), take_latency_max, take_latency_count);
    end
  endtask

  // Take inbound entries from eight queues, a burst of a given length from each in turn
  task automatic take_rotation(input int first_queue, input int total, input int burst);
    int taken = 0;
    while (taken < total) begin
      for (int q = 0; q < 8; q++) begin
        for (int b = 0; b < burst; b++) begin
          take_and_check(first_queue + q, 1'b0);
        end
      end
      taken += burst;
    end
  endtask

  task automatic test_rate();
    int entries = 1200;
    real out_rate;
    real in_rate;
    begin_test("sustained rate, eight queues each way");
    line_latency_min = 160;
    line_latency_max = 160;
    oen_ready_percent = 100;
    lrq_ready_percent = 100;
    cup_delay_max = 0;
    for (int q = 0; q < 8; q++) begin
      configure(40 + q, 64'h0000_0040_0000_0000 + 64'(q) * 64'h10_0000 + 64'(q) * 64'h40, 12, 1'b0, 1'b1);
      configure(48 + q, 64'h0000_0048_0000_0000 + 64'(q) * 64'h10_0000, 12, 1'b1, 1'b1);
      for (int i = 0; i < entries; i++) begin
        post_entry(40 + q, i, 64'h40_0000 + 64'(i), 256, 1'b1, 1'b0);
        post_entry(48 + q, i, 64'h48_0000 + 64'(i), 256, 1'b0, 1'b0);
      end
      doorbell(40 + q, entries);
      doorbell(48 + q, entries);
    end
    fork
      begin
        take_rotation(48, entries / 2, 4);
        take_rotation(48, entries / 2, 1);
      end
      begin
        wait_cycles(1000);
        measure_window(4000, "inbound bursts of four, line latency 160", out_rate, in_rate);
        checks++;
        if (out_rate < 1.0 || in_rate < 1.0) begin
          fail("below one entry per 10.24 ns in a direction");
        end
        while (in_entries < rate_in_start + 8 * entries / 2) begin
          @(posedge clk);
        end
        wait_cycles(500);
        measure_window(4000, "inbound one entry per queue in turn, line latency 160", out_rate, in_rate);
      end
    join
    for (int q = 40; q < 48; q++) begin
      wait_fetch(q, entries, 40000);
    end
    wait_quiet(5000);
    oen_ready_percent = 70;
    lrq_ready_percent = 80;
    cup_delay_max = 6;
    line_latency_min = 8;
    line_latency_max = 30;
    end_test("sustained rate, eight queues each way");
  endtask

  // Take inbound entries from queues in turn, one take every few cycles, and count the slow ones
  task automatic take_paced(input int first_queue, input int queues, input int total, input int spacing, output int slow);
    longint next;
    slow = 0;
    next = cycle;
    for (int i = 0; i < total; i++) begin
      for (int q = 0; q < queues; q++) begin
        while (cycle < next) begin
          @(posedge clk);
        end
        next = cycle + longint'(spacing);
        take_and_check(first_queue + q, 1'b0);
        if (last_take_latency != 3) begin
          slow++;
        end
      end
    end
  endtask

  task automatic test_refill();
    int entries = 64;
    int slow;
    begin_test("inbound read-ahead of descriptor lines");
    lrq_ready_percent = 100;

    // Eight queues in turn at the link rate, lines back after 170 cycles
    line_latency_min = 170;
    line_latency_max = 170;
    // Queues 11 to 17 carried outbound frames before, so their entries start at the producer cursor.
    for (int q = 11; q < 19; q++) begin
      automatic int start = model_producer[q];
      configure(q, 64'h0000_0011_0000_0000 + 64'(q) * 64'h1_0000, 7, 1'b1, 1'b1);
      for (int i = start; i < start + entries; i++) begin
        post_entry(q, i, 64'h11_0000 + 64'(q * 4096 + i * 64), 256, 1'b0, 1'b0);
      end
      line_reads[q] = 0;
      doorbell(q, start + entries);
    end
    wait_cycles(400);
    take_paced(11, 8, entries, 10, slow);
    $display("INFO  eight queues in turn every 10 cycles: %0d of %0d takes slower than 3 cycles, %0d line reads for %0d lines",
             slow, 8 * entries, line_reads[11] + line_reads[12] + line_reads[13] + line_reads[14] + line_reads[15] + line_reads[16] + line_reads[17] + line_reads[18], 8 * entries / 4);
    expect_equal(slow, 0, "takes that waited for a line, eight queues in turn");
    for (int q = 11; q < 19; q++) begin
      checks++;
      if (line_reads[q] > entries / 4 + 1) begin
        fail($sformatf("queue %0d: %0d line reads for %0d lines", q, line_reads[q], entries / 4));
      end
    end
    wait_quiet(3000);
    for (int q = 11; q < 19; q++) begin
      check_table(q);
      set_enable(q, 1'b0);
    end

    // Lines that return while their last rows still hold the line before are read again
    line_latency_min = 8;
    line_latency_max = 30;
    configure(19, 64'h0000_0019_0000_0000, 6, 1'b1, 1'b1);
    for (int i = 0; i < 32; i++) begin
      post_entry(19, i, 64'h19_0000 + 64'(i * 64), 128 + i, 1'b0, 1'b0);
    end
    line_reads[19] = 0;
    doorbell(19, 32);
    wait_cycles(100);
    take_paced(19, 1, 32, 60, slow);
    $display("INFO  one queue every 60 cycles, lines back in 8 to 30: %0d slow takes, %0d line reads for 8 lines", slow, line_reads[19]);
    expect_equal(slow, 0, "takes that waited for a line read again");
    checks++;
    if (line_reads[19] <= 8) begin
      fail("no line was read a second time");
    end
    wait_quiet(2000);
    check_table(19);
    set_enable(19, 1'b0);

    // A doorbell while the queue holds two entries reads ahead before the next take
    line_latency_min = 170;
    line_latency_max = 170;
    configure(8, 64'h0000_0008_0000_0000, 6, 1'b1, 1'b1);
    for (int i = 0; i < 10; i++) begin
      post_entry(8, i, 64'h8_0000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    doorbell(8, 2);
    wait_cycles(300);
    doorbell(8, 10);
    wait_cycles(300);
    take_paced(8, 1, 4, 30, slow);
    expect_equal(slow, 0, "takes after a doorbell to a queue holding two entries");
    for (int i = 4; i < 10; i++) begin
      take_and_check(8, 1'b0);
    end
    wait_quiet(2000);
    check_table(8);
    set_enable(8, 1'b0);

    line_latency_min = 8;
    line_latency_max = 30;
    lrq_ready_percent = 80;
    end_test("inbound read-ahead of descriptor lines");
  endtask

  task automatic test_refill_cases();
    int desc_before;
    logic [31:0] value;
    begin_test("doorbells, register writes and errors during a read-ahead");
    lrq_ready_percent = 100;

    // Doorbell while a read-ahead is in flight, with stale memory past its snapshot
    line_latency_min = 120;
    line_latency_max = 120;
    configure(29, 64'h0000_0029_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 5; i++) begin
      post_entry(29, i, 64'h29_0000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    line_reads[29] = 0;
    doorbell(29, 5);
    wait_cycles(200);
    take_and_check(29, 1'b0);
    take_and_check(29, 1'b0);
    while (line_reads[29] < 2) begin
      @(posedge clk);
    end
    for (int i = 5; i < 8; i++) begin
      post_entry(29, i, 64'h29_8000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    doorbell(29, 8);
    for (int i = 2; i < 8; i++) begin
      take_and_check(29, 1'b0);
    end
    checks++;
    if (line_reads[29] < 3) begin
      fail("entries posted during a read-ahead were not read again");
    end
    wait_quiet(2000);
    check_table(29);
    set_enable(29, 1'b0);

    // Register write while a read-ahead is in flight, then a new base
    line_latency_min = 200;
    line_latency_max = 200;
    configure(31, 64'h0000_0031_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      post_entry(31, i, 64'h31_0000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    line_reads[31] = 0;
    doorbell(31, 8);
    wait_cycles(300);
    take_and_check(31, 1'b0);
    take_and_check(31, 1'b0);
    while (line_reads[31] < 2) begin
      @(posedge clk);
    end
    set_enable(31, 1'b0);
    configure(31, 64'h0000_0131_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 2; i < 8; i++) begin
      post_entry(31, i, 64'h131_0000 + 64'(i * 64), 512, 1'b0, 1'b0);
    end
    for (int i = 2; i < 8; i++) begin
      take_and_check(31, 1'b0);
    end
    wait_quiet(2000);
    check_table(31);
    set_enable(31, 1'b0);

    // Uncorrectable word in a read-ahead line stops the queue once the entries before it are taken
    line_latency_min = 100;
    line_latency_max = 100;
    configure(32, 64'h0000_0032_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      post_entry(32, i, 64'h32_0000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    word_fault[(entry_address(32, 5) >>> 3) + 1] = 2;
    desc_before = desc_error_events;
    doorbell(32, 8);
    wait_cycles(200);
    take_and_check(32, 1'b0);
    take_and_check(32, 1'b0);
    wait_cycles(300);
    expect_equal(desc_error_events - desc_before, 1, "desc_error on a bad read-ahead line");
    register_read(32, FIELD_CFG, value);
    expect_equal(value[9], 1, "queue 32 ENABLE kept while usable entries remain");
    take_and_check(32, 1'b0);
    take_and_check(32, 1'b0);
    wait_cycles(50);
    register_read(32, FIELD_CFG, value);
    expect_equal(value[9], 0, "queue 32 ENABLE cleared at the bad line");
    model_enable[32] = 1'b0;
    take_and_check(32, 1'b1);
    expect_equal(model_fetch[32], 4, "no entry dispatched from the bad read-ahead line");
    expect_equal(desc_error_events - desc_before, 1, "one desc_error for the bad read-ahead line");
    word_fault.delete((entry_address(32, 5) >>> 3) + 1);
    for (int i = 4; i < 8; i++) begin
      expected_entry.delete(entry_key(32, i));
    end
    wait_quiet(2000);

    // Base write to an enabled inbound queue whose next entries are already read
    line_latency_min = 8;
    line_latency_max = 30;
    configure(33, 64'h0000_0033_0000_0000, 3, 1'b1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      post_entry(33, i, 64'h33_0000 + 64'(i * 64), 256, 1'b0, 1'b0);
    end
    line_reads[33] = 0;
    doorbell(33, 8);
    wait_cycles(100);
    take_and_check(33, 1'b0);
    wait_cycles(100);
    model_base[33] = 64'h0000_0133_0000_0000;
    register_write(33, FIELD_BASE_LO, 32'h0000_0000);
    register_write(33, FIELD_BASE_HI, 32'h0000_0133);
    for (int i = 1; i < 8; i++) begin
      post_entry(33, i, 64'h133_0000 + 64'(i * 64), 512, 1'b0, 1'b0);
    end
    for (int i = 1; i < 8; i++) begin
      take_and_check(33, 1'b0);
    end
    checks++;
    if (line_reads[33] < 3) begin
      fail("entries not read again from the new base");
    end
    wait_quiet(2000);
    check_table(33);
    set_enable(33, 1'b0);

    line_latency_min = 8;
    line_latency_max = 30;
    lrq_ready_percent = 80;
    end_test("doorbells, register writes and errors during a read-ahead");
  endtask

  // Give up on a hang
  initial begin
    wait_cycles(2_000_000);
    $display("FAIL  time limit");
    $fatal(1, "time limit");
  end

  // Run the tests
  initial begin
    automatic int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("INFO  seed %0d", seed);
    end
    void'($urandom(seed));
    engine_enable = 1'b1;
    cmd_valid = 1'b0;
    take_valid = 1'b0;
    for (int q = 0; q < 64; q++) begin
      model_size_log2[q] = 2;
      model_base[q] = 0;
    end
    test_sweep();
    test_registers();
    test_outbound_basic();
    test_stale_line();
    test_inbound();
    test_take_latency();
    test_take_notes();
    test_collisions(0);
    test_collisions(1);
    test_collisions(2);
    test_cursor_wrap();
    test_many_queues();
    test_errors();
    test_discard_and_drop();
    test_disable_mid_frame();
    test_engine_enable();
    test_refill();
    test_refill_cases();
    test_rate();
    checks++;
    if (expected_entry.size() != 0) begin
      $display("INFO  %0d posted entries never dispatched", expected_entry.size());
    end
    $display("INFO  same-queue forwarding (earlier, later): take-take %0d, register-poll %0d, poll-register %0d, completion-poll %0d, poll-completion %0d, completion-take %0d, take-completion %0d, register-take %0d, take-register %0d, register-completion %0d, completion-register %0d",
             forwarded[0][0], forwarded[5][0], forwarded[0][5], forwarded[2][0], forwarded[0][2], forwarded[2][1], forwarded[1][2], forwarded[5][1], forwarded[1][5], forwarded[5][2], forwarded[2][5]);
    checks++;
    if (forwarded[5][0] == 0 || forwarded[2][0] == 0 || forwarded[0][2] == 0 || forwarded[0][5] == 0) begin
      fail("doorbell, take and completion never met on one queue");
    end
    $display("INFO  second beats of a line held back: %0d cycles in the whole run", second_beat_stalls);
    $display("INFO  takes joined to a waiting booking: %0d", booking_joins);
    checks++;
    if (booking_joins == 0) begin
      fail("no take was joined to a waiting booking");
    end
    $display("INFO  %0d outbound entries, %0d inbound entries, %0d checks", out_entries, in_entries, checks);
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
