// Fetcher row keep equivalence

module keep_row_miter
  import qde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dispatch_valid,
  input  logic [5:0]   dispatch_queue,
  input  logic [15:0]  dispatch_index,
  input  logic [7:0]   dispatch_base_high,
  input  logic         dispatch_inbound,
  input  logic         dispatch_abort,
  input  logic         line_command_valid,
  input  logic [5:0]   line_command_queue,
  input  logic         line_command_take,
  input  logic         line_command_fetch,
  input  logic         line_command_drop,
  input  logic [1:0]   line_command_slot,
  input  logic [2:0]   line_command_count,
  input  logic         line_command_next,
  input  logic         line_command_ahead,
  input  logic         fetch_request_valid,
  input  logic [5:0]   fetch_request_queue,
  input  logic [63:6]  fetch_request_base,
  input  logic [9:0]   fetch_request_line,
  input  logic         stop_ready,
  input  logic         lrq_ready,
  input  logic         drt_valid,
  input  logic [5:0]   drt_queue,
  input  logic         drt_beat,
  input  logic [255:0] drt_data,
  input  logic [31:0]  drt_ecc,
  input  logic         drt_err,
  input  logic         drt_discard,
  input  logic         oen_ready
);

  // Outputs of one copy
  typedef struct packed {
    logic [63:0]  line_ready;
    logic [63:0]  line_busy;
    logic [63:0]  line_final;
    logic [63:0]  line_next_eof;
    logic [63:0]  line_left_two;
    logic [63:0]  line_left_one;
    logic         line_done;
    logic         entry_sent;
    logic         stop_valid;
    logic [5:0]   stop_queue;
    logic         lrq_valid;
    logic [5:0]   lrq_queue;
    logic [63:6]  lrq_address;
    logic         drt_ready;
    logic         oen_valid;
    logic [5:0]   oen_queue;
    logic [15:0]  oen_index;
    logic [63:4]  oen_desc_address;
    logic [63:0]  oen_buffer_address;
    logic [11:0]  oen_length_minus_one;
    logic         oen_eof;
    logic         oen_interrupt;
    logic         oen_abort;
    logic         take_done;
    logic [152:0] take_entry;
    logic         host_corrected;
    logic         host_uncorrectable;
    logic         host_read_error;
    logic         desc_error;
  } fetch_outputs_t;

  fetch_outputs_t original_out;
  fetch_outputs_t mutant_out;

  // Two copies on the same inputs
  qde_desc_fetch original (
    .clk, .rst_n,
    .dispatch_valid, .dispatch_queue, .dispatch_index, .dispatch_base_high, .dispatch_inbound, .dispatch_abort,
    .line_command_valid, .line_command_queue, .line_command_take, .line_command_fetch, .line_command_drop,
    .line_command_slot, .line_command_count, .line_command_next, .line_command_ahead,
    .fetch_request_valid, .fetch_request_queue, .fetch_request_base, .fetch_request_line,
    .line_ready           (original_out.line_ready),
    .line_busy            (original_out.line_busy),
    .line_final           (original_out.line_final),
    .line_next_eof        (original_out.line_next_eof),
    .line_left_two        (original_out.line_left_two),
    .line_left_one        (original_out.line_left_one),
    .line_done            (original_out.line_done),
    .entry_sent           (original_out.entry_sent),
    .stop_valid           (original_out.stop_valid),
    .stop_ready,
    .stop_queue           (original_out.stop_queue),
    .lrq_valid            (original_out.lrq_valid),
    .lrq_ready,
    .lrq_queue            (original_out.lrq_queue),
    .lrq_address          (original_out.lrq_address),
    .drt_valid,
    .drt_ready            (original_out.drt_ready),
    .drt_queue, .drt_beat, .drt_data, .drt_ecc, .drt_err, .drt_discard,
    .oen_valid            (original_out.oen_valid),
    .oen_ready,
    .oen_queue            (original_out.oen_queue),
    .oen_index            (original_out.oen_index),
    .oen_desc_address     (original_out.oen_desc_address),
    .oen_buffer_address   (original_out.oen_buffer_address),
    .oen_length_minus_one (original_out.oen_length_minus_one),
    .oen_eof              (original_out.oen_eof),
    .oen_interrupt        (original_out.oen_interrupt),
    .oen_abort            (original_out.oen_abort),
    .take_done            (original_out.take_done),
    .take_entry           (original_out.take_entry),
    .host_corrected       (original_out.host_corrected),
    .host_uncorrectable   (original_out.host_uncorrectable),
    .host_read_error      (original_out.host_read_error),
    .desc_error           (original_out.desc_error)
  );

  qde_desc_fetch_mutant mutant (
    .clk, .rst_n,
    .dispatch_valid, .dispatch_queue, .dispatch_index, .dispatch_base_high, .dispatch_inbound, .dispatch_abort,
    .line_command_valid, .line_command_queue, .line_command_take, .line_command_fetch, .line_command_drop,
    .line_command_slot, .line_command_count, .line_command_next, .line_command_ahead,
    .fetch_request_valid, .fetch_request_queue, .fetch_request_base, .fetch_request_line,
    .line_ready           (mutant_out.line_ready),
    .line_busy            (mutant_out.line_busy),
    .line_final           (mutant_out.line_final),
    .line_next_eof        (mutant_out.line_next_eof),
    .line_left_two        (mutant_out.line_left_two),
    .line_left_one        (mutant_out.line_left_one),
    .line_done            (mutant_out.line_done),
    .entry_sent           (mutant_out.entry_sent),
    .stop_valid           (mutant_out.stop_valid),
    .stop_ready,
    .stop_queue           (mutant_out.stop_queue),
    .lrq_valid            (mutant_out.lrq_valid),
    .lrq_ready,
    .lrq_queue            (mutant_out.lrq_queue),
    .lrq_address          (mutant_out.lrq_address),
    .drt_valid,
    .drt_ready            (mutant_out.drt_ready),
    .drt_queue, .drt_beat, .drt_data, .drt_ecc, .drt_err, .drt_discard,
    .oen_valid            (mutant_out.oen_valid),
    .oen_ready,
    .oen_queue            (mutant_out.oen_queue),
    .oen_index            (mutant_out.oen_index),
    .oen_desc_address     (mutant_out.oen_desc_address),
    .oen_buffer_address   (mutant_out.oen_buffer_address),
    .oen_length_minus_one (mutant_out.oen_length_minus_one),
    .oen_eof              (mutant_out.oen_eof),
    .oen_interrupt        (mutant_out.oen_interrupt),
    .oen_abort            (mutant_out.oen_abort),
    .take_done            (mutant_out.take_done),
    .take_entry           (mutant_out.take_entry),
    .host_corrected       (mutant_out.host_corrected),
    .host_uncorrectable   (mutant_out.host_uncorrectable),
    .host_read_error      (mutant_out.host_read_error),
    .desc_error           (mutant_out.desc_error)
  );

  // Start in a reset cycle
  // Both copies start from the same power-up state, which may hold any value, and the check begins
  // once the reset has acted. The reset stays free after that, so resets in mid-traffic are covered.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // Compare one state register of the two copies
  // The first cycle assumes it equal and every later cycle proves it equal.
  function automatic void same(input logic equal);
    if (checking) begin
      assert (equal);
    end else begin
      assume (equal);
    end
  endfunction

  // Feed both copies the same prefetch word
  always_comb begin
    assume (original.prefetch_read_data == mutant.prefetch_read_data);
  end

  // Check the outputs and the prefetch macro pins
  // The macro pins are written during the first reset cycle from the power-up state, so they are
  // compared from the next cycle on, and the two buffers are taken to hold the same words after reset.
  always_comb begin
    assert (original_out == mutant_out);
    if (checking) begin
      assert (original.prefetch_enable == mutant.prefetch_enable);
      assert (original.dispatch_read == mutant.dispatch_read);
      assert (original.prefetch_address == mutant.prefetch_address);
      assert (original.row_data == mutant.row_data);
    end
  end

  // Hold the rest of the line consistent with the rows
  // This makes the mutated term redundant. With the flag set every row from the slot on is
  // usable, and a usable row is never kept, so a kept row of the next line is below the slot.
  always_comb begin
    if (checking) begin
      for (int q = 0; q < 64; q++) begin
        assert (original.line_rest_held[q] == &(original.row_usable[q] | ((4'd1 << original.line_slot[q]) - 4'd1)));
      end
    end
  end

  // Hold the two copies in the same state
  always_comb begin
    same(original.line_rest_held == mutant.line_rest_held);
    same(original.read_busy == mutant.read_busy);
    same(original.read_drop == mutant.read_drop);
    same(original.read_next == mutant.read_next);
    same(original.read_behind == mutant.read_behind);
    same(original.stop_pending == mutant.stop_pending);
    same(original.stop_due == mutant.stop_due);
    same(original.line_ready == mutant.line_ready);
    same(original.line_busy == mutant.line_busy);
    same(original.line_final == mutant.line_final);
    same(original.line_next_eof == mutant.line_next_eof);
    same(original.line_left_two == mutant.line_left_two);
    same(original.line_left_one == mutant.line_left_one);
    same(original.line_done == mutant.line_done);
    same(original.stop_valid == mutant.stop_valid);
    same(original.stop_queue == mutant.stop_queue);

    same(original.address_valid == mutant.address_valid);
    same(original.address_queue == mutant.address_queue);
    same(original.address_low == mutant.address_low);
    same(original.address_carry == mutant.address_carry);
    same(original.address_high == mutant.address_high);
    same(original.address_middle_next == mutant.address_middle_next);
    same(original.address_middle_ones == mutant.address_middle_ones);
    same(original.entry_valid == mutant.entry_valid);
    same(original.entry_queue == mutant.entry_queue);
    same(original.entry_address == mutant.entry_address);

    same(original.table_valid == mutant.table_valid);
    same(original.table_sent == mutant.table_sent);
    same(original.table_error == mutant.table_error);
    same(original.lrq_valid == mutant.lrq_valid);
    same(original.lrq_queue == mutant.lrq_queue);
    same(original.lrq_address == mutant.lrq_address);

    same(original.receive_valid == mutant.receive_valid);
    same(original.receive_queue == mutant.receive_queue);
    same(original.receive_beat == mutant.receive_beat);
    same(original.receive_data == mutant.receive_data);
    same(original.receive_ecc == mutant.receive_ecc);
    same(original.receive_error == mutant.receive_error);
    same(original.receive_discard == mutant.receive_discard);
    same(original.drt_ready == mutant.drt_ready);

    same(original.place_valid == mutant.place_valid);
    same(original.place_queue == mutant.place_queue);
    same(original.place_beat == mutant.place_beat);
    same(original.place_half == mutant.place_half);
    same(original.place_fetching == mutant.place_fetching);
    same(original.place_entry[0] == mutant.place_entry[0]);
    same(original.place_entry[1] == mutant.place_entry[1]);
    same(original.place_corrected == mutant.place_corrected);
    same(original.place_bad == mutant.place_bad);
    same(original.place_uncorrectable == mutant.place_uncorrectable);
    same(original.place_error == mutant.place_error);
    same(original.place_discard == mutant.place_discard);
    same(original.place_index == mutant.place_index);
    same(original.place_target == mutant.place_target);
    same(original.place_line == mutant.place_line);
    same(original.host_corrected == mutant.host_corrected);
    same(original.host_uncorrectable == mutant.host_uncorrectable);
    same(original.host_read_error == mutant.host_read_error);
    same(original.desc_error == mutant.desc_error);

    same(original.lookup_valid == mutant.lookup_valid);
    same(original.lookup_queue == mutant.lookup_queue);
    same(original.lookup_index == mutant.lookup_index);
    same(original.lookup_base_high == mutant.lookup_base_high);
    same(original.lookup_inbound == mutant.lookup_inbound);
    same(original.lookup_abort == mutant.lookup_abort);
    same(original.take_done == mutant.take_done);
    same(original.take_entry == mutant.take_entry);
    same(original.out_head_valid == mutant.out_head_valid);
    same(original.out_tail_valid == mutant.out_tail_valid);
    same(original.out_head == mutant.out_head);
    same(original.out_tail == mutant.out_tail);
    same(original.entry_sent == mutant.entry_sent);
  end

  // Compare the second-half keep only while it is in use
  // It is loaded at the first half of a beat and read only at its second half, so a value left
  // from the reset cycle may differ until then.
  always_comb begin
    if (!checking) begin
      assume (original.place_kept_low == mutant.place_kept_low);
    end else if (original.place_valid && original.place_half) begin
      assert (original.place_kept_low == mutant.place_kept_low);
    end
  end

  for (genvar q = 0; q < 64; q++) begin : queue
    always_comb begin
      same(original.line_slot[q] == mutant.line_slot[q]);
      same(original.row_usable[q] == mutant.row_usable[q]);
      same(original.row_written[q] == mutant.row_written[q]);
      same(original.line_eof[q] == mutant.line_eof[q]);
      same(original.read_count[q] == mutant.read_count[q]);
    end
  end

  for (genvar i = 0; i < DESC_TAGS; i++) begin : tag
    always_comb begin
      same(original.table_queue[i] == mutant.table_queue[i]);
      same(original.table_address[i] == mutant.table_address[i]);
    end
  end

endmodule
