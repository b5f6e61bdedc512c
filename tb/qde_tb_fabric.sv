// Host memory fabric model
`timescale 1ns / 1ps

module qde_tb_fabric
  import qde_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [63:0]  rd_addr,
  input  logic [2:0]   rd_beats,
  input  logic [5:0]   rd_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_ecc,
  output logic         rsp_last,
  output logic         rsp_err,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [63:0]  wr_addr,
  input  logic [31:0]  wr_strb,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_ecc
);

  typedef struct {
    longint address;
    int     beats;
    int     tag;
    longint accepted;
    longint due;
  } read_t;

  // Settings, changed by the test
  real    skew = 0.1;
  int     latency = 159;
  bit     latency_to_first = 0;
  bit     out_of_order = 0;
  int     out_of_order_percent = 0;
  int     rd_ready_percent = 100;
  int     wr_ready_percent = 100;
  int     wr_stall_longest = 1;
  int     gap_percent = 0;
  int     stall_percent = 0;
  bit     stopped = 0;

  // Read state
  read_t  waiting [$];
  read_t  current;
  bit     returning = 0;
  int     beat_index = 0;
  bit     tag_busy [64];
  longint cycle = 0;
  longint latency_min = -1;
  longint latency_max = -1;
  longint latency_sum = 0;
  longint last_beat_sum = 0;
  int     reads_timed = 0;
  int     reads_accepted = 0;
  int     beats_returned = 0;

  // Data reads by issue order, to count a read that returns after both its neighbours
  int     data_reads = 0;
  int     data_index [64];
  bit     data_returned [int];
  int     middle_last = 0;

  // Write state
  bit     write_pending = 0;
  int     wr_stall_left = 0;
  longint write_presented = 0;
  int     writes_accepted = 0;

  // Line reads seen, by line address
  int     line_reads [longint];

  // Descriptor line beats, taken from memory when their read is accepted
  logic [255:0] line_data [64][2];
  logic [31:0]  line_check [64][2];
  bit           line_error [64][2];
  logic [3:0]   line_single [64][2];
  logic [3:0]   line_double [64][2];

  initial begin
    rd_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    rsp_ecc = '0;
    rsp_last = 1'b0;
    rsp_err = 1'b0;
    wr_ready = 1'b0;
    foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    current = '{address: 0, beats: 0, tag: 0, accepted: 0, due: 0};
  end

  function automatic int line_reads_of(longint line_address);
    if (line_reads.exists(line_address)) return line_reads[line_address];
    return 0;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && !returning;
  endfunction

  function automatic int data_tags_out();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++) count += tag_busy[t];
    return count;
  endfunction

  // Line reads accepted and not yet fully returned
  function automatic void lines_outstanding(output longint addresses [$]);
    addresses.delete();
    foreach (waiting[i]) if (waiting[i].tag >= 32) addresses.push_back(waiting[i].address);
    if (returning && current.tag >= 32) addresses.push_back(current.address);
  endfunction

  // Drop all state at a core reset
  function automatic void clear();
    waiting.delete();
    returning = 1'b0;
    beat_index = 0;
    write_pending = 1'b0;
    wr_stall_left = 0;
    foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    data_returned.delete();
  endfunction

  // Record the latency of a beat presented in the next cycle
  function automatic void time_beat(int index);
    longint latency_seen;
    latency_seen = cycle + 1 - current.accepted;
    if (index == current.beats - 1) last_beat_sum += latency_seen;
    if (latency_to_first ? index != 0 : index != current.beats - 1) return;
    if (latency_min < 0 || latency_seen < latency_min) latency_min = latency_seen;
    if (latency_seen > latency_max) latency_max = latency_seen;
    latency_sum += latency_seen;
    reads_timed++;
  endfunction

  function automatic real latency_mean();
    return reads_timed > 0 ? real'(latency_sum) / reads_timed : 0.0;
  endfunction

  function automatic real last_beat_mean();
    return reads_timed > 0 ? real'(last_beat_sum) / reads_timed : 0.0;
  endfunction

  function automatic void data_done(int index);
    data_returned[index] = 1'b1;
    if (data_returned.exists(index - 1) && data_returned.exists(index + 1)) middle_last++;
  endfunction

  // Fetch one beat of the current read
  function automatic void fetch_beat(int index, output logic [255:0] data, output logic [31:0] check,
                                     output bit error, output logic [3:0] single_words, output logic [3:0] double_words);
    if (current.tag >= 32 && index < 2) begin
      data = line_data[current.tag][index];
      check = line_check[current.tag][index];
      error = line_error[current.tag][index];
      single_words = line_single[current.tag][index];
      double_words = line_double[current.tag][index];
    end else begin
      qde_tb.memory.read_beat(current.address + 32 * index, current.tag >= 32, data, check, error, single_words, double_words);
    end
  endfunction

  // Choose the next read to return
  // The fabric returns the read that fell due first, or any due read when out of order, always or in a
  // given share of its choices
  function automatic int pick_read();
    int choices [$];
    bit any_due;
    for (int i = 0; i < waiting.size(); i++) begin
      if (waiting[i].due <= cycle + 1) choices.push_back(i);
    end
    if (choices.size() == 0) return -1;
    any_due = out_of_order;
    if (!any_due && out_of_order_percent > 0) any_due = $urandom_range(99) < out_of_order_percent;
    if (!any_due) return choices[0];
    return choices[$urandom % choices.size()];
  endfunction

  logic [255:0] next_data;
  logic [31:0]  next_check;
  bit           next_error;
  logic [3:0]   next_single;
  logic [3:0]   next_double;
  logic [3:0]   beat_single;
  logic [3:0]   beat_double;
  bit           next_valid;
  bit           load_beat;
  bit           next_rd_ready;
  bit           next_wr_ready;
  int           choice;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || stopped) begin

      // Reset the fabric with the engine's core domain, or hold it while the engine is in test mode
      clear();
      load_beat = 1'b0;
      next_valid = 1'b0;
      next_rd_ready = 1'b0;
      next_wr_ready = 1'b0;
    end else begin

      // Take a read request
      if (rd_valid && rd_ready) begin
        read_t request;
        reads_accepted++;
        if (rd_addr[4:0] != 0) bench_error($sformatf("read address %h is not 32-byte aligned", rd_addr));
        if (rd_beats > 4) bench_error($sformatf("read of %0d beats", rd_beats + 1));
        if (tag_busy[rd_tag]) bench_error($sformatf("tag %0d reused while its read is outstanding", rd_tag));
        if (!(rd_tag < 32 || (rd_tag >= 32 && rd_tag <= 47))) bench_error($sformatf("read tag %0d out of range", rd_tag));
        tag_busy[rd_tag] = 1'b1;
        if (rd_tag < 32) data_index[rd_tag] = data_reads++;
        request.address = longint'(rd_addr);
        request.beats = int'(rd_beats) + 1;
        request.tag = int'(rd_tag);
        request.accepted = cycle;

        // Present the last beat at the latency, and each earlier beat one cycle before it
        if (latency_to_first) request.due = cycle + latency;
        else request.due = cycle + latency - (request.beats - 1);
        if (request.due <= cycle) request.due = cycle + 1;
        waiting.push_back(request);
        if (rd_tag >= 32) begin
          if (line_reads.exists(longint'(rd_addr))) line_reads[longint'(rd_addr)]++;
          else line_reads[longint'(rd_addr)] = 1;

          // Take the line at acceptance, so that an entry posted while its line read is in flight is never seen
          for (int b = 0; b < 2 && b < request.beats; b++)
            qde_tb.memory.read_beat(request.address + 32 * b, 1'b1, line_data[rd_tag][b], line_check[rd_tag][b],
                                    line_error[rd_tag][b], line_single[rd_tag][b], line_double[rd_tag][b]);
        end
        qde_tb.model.read_request(longint'(rd_addr), int'(rd_beats) + 1, int'(rd_tag));
      end

      // Complete a return beat
      if (rsp_valid && rsp_ready) begin
        beats_returned++;
        qde_tb.model.read_return(current.tag, current.address, beat_index, beat_single, beat_double, rsp_err);
        beat_index++;
        if (beat_index == current.beats) begin
          returning = 1'b0;
          tag_busy[current.tag] = 1'b0;
          if (current.tag < 32) data_done(data_index[current.tag]);
        end
      end

      // Take a write beat
      if (wr_valid && !write_pending) begin
        write_pending = 1'b1;
        write_presented = cycle;
      end
      if (wr_valid && wr_ready) begin
        writes_accepted++;
        write_pending = 1'b0;
        qde_tb.memory.write_beat(longint'(wr_addr), wr_strb, wr_data);
        qde_tb.model.host_write(longint'(wr_addr), wr_strb, wr_data, wr_ecc, write_presented);
      end

      // Choose the next return beat
      next_valid = rsp_valid && !rsp_ready;
      load_beat = 1'b0;
      if (!next_valid) begin
        if (returning) begin
          if (!chance(stall_percent)) begin
            fetch_beat(beat_index, next_data, next_check, next_error, next_single, next_double);
            next_valid = 1'b1;
            load_beat = 1'b1;
          end
        end else if (!chance(gap_percent)) begin
          choice = pick_read();
          if (choice >= 0) begin
            current = waiting[choice];
            waiting.delete(choice);
            returning = 1'b1;
            beat_index = 0;
            fetch_beat(0, next_data, next_check, next_error, next_single, next_double);
            next_valid = 1'b1;
            load_beat = 1'b1;
          end
        end
        if (load_beat) time_beat(beat_index);
      end
      next_rd_ready = chance(rd_ready_percent);

      // Hold write-ready low for one to wr_stall_longest cycles once it drops
      if (wr_stall_left > 0) begin
        next_wr_ready = 1'b0;
        wr_stall_left--;
      end else begin
        next_wr_ready = chance(wr_ready_percent);
        if (!next_wr_ready) wr_stall_left = random_range(1, wr_stall_longest) - 1;
      end
    end

    // Drive outputs after the edge
    #(skew);
    rd_ready = next_rd_ready;
    wr_ready = next_wr_ready;
    if (load_beat) begin
      rsp_tag = current.tag[5:0];
      rsp_data = next_data;
      rsp_ecc = next_check;
      rsp_err = next_error;
      rsp_last = (beat_index == current.beats - 1);
      beat_single = next_single;
      beat_double = next_double;
    end
    if (!next_valid) begin
      rsp_data = '0;
      rsp_ecc = '0;
      rsp_err = 1'b0;
      rsp_last = 1'b0;
    end
    rsp_valid = next_valid;
  end

endmodule
