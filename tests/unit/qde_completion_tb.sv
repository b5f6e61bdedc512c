// Completion unit and write port testbench

`timescale 1ns / 1ps

module qde_completion_tb;
  import qde_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_flush = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fabric pins
  logic         hst_rd_valid;
  logic [63:0]  hst_rd_addr;
  logic [2:0]   hst_rd_beats;
  logic [5:0]   hst_rd_tag;
  logic         hst_rsp_ready;
  logic         hst_wr_valid;
  logic         hst_wr_ready;
  logic [63:0]  hst_wr_addr;
  logic [31:0]  hst_wr_strb;
  logic [255:0] hst_wr_data;
  logic [31:0]  hst_wr_ecc;

  // Unused read side of the port
  logic         lrd_ready;
  logic         drd_ready;
  logic         rsp_valid;
  logic [5:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic [31:0]  rsp_ecc;
  logic         rsp_last;
  logic         rsp_err;

  // Inbound writes
  logic         inw_valid;
  logic         inw_ready;
  logic [63:5]  inw_addr;
  logic [31:0]  inw_strb;
  logic [255:0] inw_data;
  logic [31:0]  inw_ecc;
  logic         inw_done;
  logic         inw_silent;
  logic         inw_done_accepted;

  // Completion writes
  logic         cwr_valid;
  logic         cwr_ready;
  logic [63:5]  cwr_addr;
  logic [31:0]  cwr_strb;
  logic [255:0] cwr_data;
  logic [31:0]  cwr_ecc;
  logic         cwr_accepted;

  // Completion unit neighbours
  logic [63:5]  interrupt_address;
  logic         obq_valid;
  logic         obq_ready;
  logic [5:0]   obq_queue;
  logic [15:0]  obq_index;
  logic [63:4]  obq_desc_address;
  logic [11:0]  obq_length_minus_one;
  logic         obq_interrupt;
  logic         obq_reset;
  logic         acc_valid;
  logic         acc_valid_drive;
  logic         acc_ready;
  logic [1:0]   acc_status;
  logic         icp_valid;
  logic         icp_ready;
  logic [5:0]   icp_queue;
  logic [63:4]  icp_desc_addr;
  logic [15:0]  icp_index;
  logic [12:0]  icp_bytes;
  logic [1:0]   icp_status;
  logic         icp_eof;
  logic         icp_int;
  logic         cup_valid;
  logic         cup_ready;
  logic [5:0]   cup_queue;
  logic [1:0]   cup_count;

  qde_host_port u_host (
    .clk               (clk),
    .rst_n             (rst_n),
    .hst_rd_valid      (hst_rd_valid),
    .hst_rd_ready      (1'b1),
    .hst_rd_addr       (hst_rd_addr),
    .hst_rd_beats      (hst_rd_beats),
    .hst_rd_tag        (hst_rd_tag),
    .hst_rsp_valid     (1'b0),
    .hst_rsp_ready     (hst_rsp_ready),
    .hst_rsp_tag       ('0),
    .hst_rsp_data      ('0),
    .hst_rsp_ecc       ('0),
    .hst_rsp_last      (1'b0),
    .hst_rsp_err       (1'b0),
    .hst_wr_valid      (hst_wr_valid),
    .hst_wr_ready      (hst_wr_ready),
    .hst_wr_addr       (hst_wr_addr),
    .hst_wr_strb       (hst_wr_strb),
    .hst_wr_data       (hst_wr_data),
    .hst_wr_ecc        (hst_wr_ecc),
    .lrd_valid         (1'b0),
    .lrd_ready         (lrd_ready),
    .lrd_address       ('0),
    .lrd_tag           ('0),
    .drd_valid         (1'b0),
    .drd_ready         (drd_ready),
    .drd_address       ('0),
    .drd_beats         ('0),
    .drd_tag           ('0),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (1'b1),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .rsp_ecc           (rsp_ecc),
    .rsp_last          (rsp_last),
    .rsp_err           (rsp_err),
    .inw_valid         (inw_valid),
    .inw_ready         (inw_ready),
    .inw_addr          (inw_addr),
    .inw_strb          (inw_strb),
    .inw_data          (inw_data),
    .inw_ecc           (inw_ecc),
    .inw_done          (inw_done),
    .inw_silent        (inw_silent),
    .inw_done_accepted (inw_done_accepted),
    .cwr_valid         (cwr_valid),
    .cwr_ready         (cwr_ready),
    .cwr_addr          (cwr_addr),
    .cwr_strb          (cwr_strb),
    .cwr_data          (cwr_data),
    .cwr_ecc           (cwr_ecc),
    .cwr_accepted      (cwr_accepted)
  );

  qde_completion dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_flush           (link_flush),
    .interrupt_address    (interrupt_address),
    .obq_valid            (obq_valid),
    .obq_ready            (obq_ready),
    .obq_queue            (obq_queue),
    .obq_index            (obq_index),
    .obq_desc_address     (obq_desc_address),
    .obq_length_minus_one (obq_length_minus_one),
    .obq_interrupt        (obq_interrupt),
    .obq_reset            (obq_reset),
    .acc_valid            (acc_valid),
    .acc_ready            (acc_ready),
    .acc_status           (acc_status),
    .icp_valid            (icp_valid),
    .icp_ready            (icp_ready),
    .icp_queue            (icp_queue),
    .icp_desc_addr        (icp_desc_addr),
    .icp_index            (icp_index),
    .icp_bytes            (icp_bytes),
    .icp_status           (icp_status),
    .icp_eof              (icp_eof),
    .icp_int              (icp_int),
    .inw_done_accepted    (inw_done_accepted),
    .cwr_valid            (cwr_valid),
    .cwr_ready            (cwr_ready),
    .cwr_addr             (cwr_addr),
    .cwr_strb             (cwr_strb),
    .cwr_data             (cwr_data),
    .cwr_ecc              (cwr_ecc),
    .cwr_accepted         (cwr_accepted),
    .cup_valid            (cup_valid),
    .cup_ready            (cup_ready),
    .cup_queue            (cup_queue),
    .cup_count            (cup_count)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Bound on holding a first-half status word, and message spacing
  localparam int HOLD_CYCLES = 128;
  localparam int MESSAGE_SPACING = 128;

  // Knobs set by each phase
  int wr_ready_pct = 100;
  int cup_ready_pct = 100;
  int acc_delay_max = 10;
  int acc_gap_pct = 0;
  int obq_gap_pct = 0;
  int inw_gap_pct = 0;
  int icp_delay_max = 3;
  int inbound_beats_max = 3;

  // Entry known to the bench
  typedef struct {
    bit     inbound;
    int     queue;
    int     index;
    longint desc;
    int     bytes;
    int     status;
    bit     eof;
    bit     interrupt;
    bit     reset;
    longint ready_at;
    bit     done;
  } entry_t;

  entry_t entries[$];
  int     entry_by_desc [longint][$];
  int     next_write [64];
  int     next_index [64];

  // Ring of 64 entries per queue
  function automatic longint desc_of(input int queue, input int index);
    return 64'h0000_1000_0000_0000 + longint'(queue) * 4096 + longint'(index % 64) * 16;
  endfunction

  function automatic logic [31:0] status_of(input entry_t e);
    logic [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[20] = e.inbound && e.eof;
    word[17:16] = 2'(e.status);
    word[12:0] = 13'(e.bytes);
    return word;
  endfunction

  // Create an entry in ring order of its queue
  function automatic int new_entry(input bit inbound, input int queue, input int bytes, input int status, input bit eof, input bit interrupt);
    entry_t e;
    int id;
    e.inbound = inbound;
    e.queue = queue;
    e.index = next_index[queue];
    e.desc = desc_of(queue, e.index);
    e.bytes = bytes;
    e.status = status;
    e.eof = eof;
    e.interrupt = interrupt;
    e.reset = 1'b0;
    e.ready_at = -1;
    e.done = 1'b0;
    next_index[queue] = next_index[queue] + 1;
    id = entries.size();
    entries.push_back(e);
    entry_by_desc[e.desc].push_back(id);
    return id;
  endfunction

  // Outbound entries: push and acceptance records
  int obq_send[$];
  int acc_expect[$];
  int acc_send[$];
  longint acc_due[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      obq_valid <= 1'b0;
    end else begin
      if (obq_valid && obq_ready) begin
        int id;
        id = obq_send.pop_front();
        if (obq_reset || link_flush) begin
          entries[id].reset = 1'b1;
          entries[id].status = 2;
          entries[id].ready_at = cycle;
        end else begin
          acc_expect.push_back(id);
        end
      end
      if (obq_send.size() != 0 && $urandom_range(99) >= obq_gap_pct) begin
        entry_t e;
        e = entries[obq_send[0]];
        obq_valid <= 1'b1;
        obq_queue <= 6'(e.queue);
        obq_index <= 16'(e.index);
        obq_desc_address <= 60'(e.desc >> 4);
        obq_length_minus_one <= 12'(e.bytes - 1);
        obq_interrupt <= e.interrupt;
        obq_reset <= e.reset;
      end else begin
        obq_valid <= 1'b0;
      end
    end
  end

  // Link side: send acceptance records in order after a delay
  // The record queue is held in reset during a flush, so it offers nothing then.
  bit acc_hold = 1'b0;

  assign acc_valid = acc_valid_drive && !link_flush;

  always @(posedge clk) begin
    if (!rst_n || link_flush) begin
      acc_valid_drive <= 1'b0;
      acc_expect.delete();
      acc_send.delete();
      acc_due.delete();
    end else begin
      if (acc_valid && acc_ready) begin
        int id;
        id = acc_send.pop_front();
        void'(acc_due.pop_front());
        entries[id].ready_at = cycle;
      end
      while (acc_expect.size() != 0) begin
        acc_send.push_back(acc_expect.pop_front());
        acc_due.push_back(cycle + longint'($urandom_range(acc_delay_max)));
      end
      if (!acc_hold && acc_send.size() != 0 && acc_due[0] <= cycle && !(acc_valid && acc_ready && acc_send.size() == 0)
          && ($urandom_range(99) >= acc_gap_pct || (acc_valid && !acc_ready))) begin
        acc_valid_drive <= 1'b1;
        acc_status <= 2'(entries[acc_send[0]].status);
      end else begin
        acc_valid_drive <= 1'b0;
      end
    end
  end

  // Inbound entries: write beats, then the record
  typedef struct {
    longint addr;
    logic [31:0] strb;
    logic [255:0] data;
    bit done;
    bit silent;
    int id;
  } inbound_beat_t;

  inbound_beat_t inw_send[$];
  inbound_beat_t inw_expect[$];
  int silent_beats = 0;
  int icp_send[$];
  longint icp_due[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      inw_valid <= 1'b0;
      inw_silent <= 1'b0;
    end else begin
      if (inw_valid && inw_ready) begin
        inbound_beat_t b;
        b = inw_send.pop_front();
        // A silent beat is never presented, so its entry is ready once every earlier beat is
        if (b.silent && inw_expect.size() == 0) begin
          entries[b.id].ready_at = cycle;
          silent_beats++;
        end else begin
          inw_expect.push_back(b);
        end
        if (b.done) begin
          icp_send.push_back(b.id);
          icp_due.push_back(cycle + longint'($urandom_range(icp_delay_max)));
        end
      end
      // Hold back a last beat while the record of the one before waits, as the drain does
      if (inw_send.size() != 0 && $urandom_range(99) >= inw_gap_pct && !(inw_send[0].done && icp_send.size() != 0)) begin
        inw_valid <= 1'b1;
        inw_addr <= 59'(inw_send[0].addr >> 5);
        inw_strb <= inw_send[0].strb;
        inw_data <= inw_send[0].data;
        inw_ecc <= secded_encode_beat(inw_send[0].data, 4'b0);
        inw_done <= inw_send[0].done;
        inw_silent <= inw_send[0].silent;
      end else begin
        inw_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      icp_valid <= 1'b0;
    end else begin
      if (icp_valid && icp_ready) begin
        void'(icp_send.pop_front());
        void'(icp_due.pop_front());
      end
      if (icp_send.size() != 0 && icp_due[0] <= cycle && !(icp_valid && icp_ready && icp_send.size() == 0)) begin
        entry_t e;
        e = entries[icp_send[0]];
        icp_valid <= 1'b1;
        icp_queue <= 6'(e.queue);
        icp_desc_addr <= 60'(e.desc >> 4);
        icp_index <= 16'(e.index);
        icp_bytes <= 13'(e.bytes);
        icp_status <= 2'(e.status);
        icp_eof <= e.eof;
        icp_int <= e.interrupt;
      end else begin
        icp_valid <= 1'b0;
      end
    end
  end

  // Counters for the report
  int status_writes = 0;
  int merged_writes = 0;
  int messages = 0;
  int requests = 0;
  int inbound_beats = 0;
  int reset_writes = 0;
  longint last_message = -1000;
  longint min_message_gap = 1000000;
  bit pending [64];
  int cup_expect_queue[$];
  int cup_expect_count[$];

  // Check one status word written for an entry
  task automatic check_status(input longint desc, input logic [31:0] word);
    int id;
    entry_t e;
    if (!entry_by_desc.exists(desc) || entry_by_desc[desc].size() == 0) begin
      fail($sformatf("status write to unknown descriptor %0h", desc));
      return;
    end
    id = entry_by_desc[desc].pop_front();
    e = entries[id];
    if (e.ready_at < 0 || e.ready_at >= cycle) begin
      fail($sformatf("status of queue %0d index %0d written before its last beat was accepted", e.queue, e.index));
    end
    if (e.index != next_write[e.queue]) begin
      fail($sformatf("queue %0d index %0d written out of ring order, expected %0d", e.queue, e.index, next_write[e.queue]));
    end
    next_write[e.queue] = e.index + 1;
    if (word != status_of(e)) begin
      fail($sformatf("status word %08h for queue %0d index %0d, expected %08h", word, e.queue, e.index, status_of(e)));
    end
    entries[id].done = 1'b1;
    if (!e.inbound && e.status == 2) begin
      reset_writes++;
    end
    if (e.interrupt) begin
      pending[e.queue] = 1'b1;
      requests++;
    end
  endtask

  // Fabric write side: classify and check every accepted beat
  always @(posedge clk) begin
    if (!rst_n) begin
      hst_wr_ready <= 1'b0;
    end else begin
      hst_wr_ready <= $urandom_range(99) < wr_ready_pct;
      if (hst_wr_valid && hst_wr_ready) begin
        if (hst_wr_ecc != secded_encode_beat(hst_wr_data, 4'b0)) begin
          fail("write beat check bytes");
        end
        if (hst_wr_strb == 32'b0) begin
          fail("write beat with no byte enabled presented");
        end
        if (hst_wr_addr[4:0] != 5'd0) begin
          fail("write address not beat aligned");
        end
        if (hst_wr_addr[63:44] == 20'h00005) begin
          inbound_beat_t b;
          if (inw_expect.size() == 0) begin
            fail("unexpected inbound beat");
          end else begin
            b = inw_expect.pop_front();
            if (hst_wr_addr != 64'(b.addr) || hst_wr_strb != b.strb || hst_wr_data != b.data) begin
              fail("inbound beat changed on its way");
            end
            if (b.done) begin
              entries[b.id].ready_at = cycle;
            end
            inbound_beats++;
            while (inw_expect.size() != 0 && inw_expect[0].silent) begin
              b = inw_expect.pop_front();
              entries[b.id].ready_at = cycle;
              silent_beats++;
            end
          end
        end else if (hst_wr_addr[63:5] == interrupt_address) begin
          int queue;
          if (hst_wr_strb != 32'h0000_00ff || hst_wr_data[63:6] != '0) begin
            fail("interrupt message format");
          end
          queue = int'(hst_wr_data[5:0]);
          if (!pending[queue]) begin
            fail($sformatf("interrupt message for queue %0d without a request", queue));
          end
          pending[queue] = 1'b0;
          if (cycle - last_message < min_message_gap) begin
            min_message_gap = cycle - last_message;
          end
          if (cycle - last_message < MESSAGE_SPACING) begin
            fail($sformatf("messages %0d cycles apart", cycle - last_message));
          end
          last_message = cycle;
          messages++;
        end else begin
          int count;
          int queue;
          count = 0;
          if (hst_wr_strb != 32'h0000_f000 && hst_wr_strb != 32'hf000_0000 && hst_wr_strb != 32'hf000_f000) begin
            fail($sformatf("status write strobes %08h", hst_wr_strb));
          end
          queue = int'((hst_wr_addr - 64'h0000_1000_0000_0000) / 4096);
          if (hst_wr_strb[12]) begin
            check_status(longint'(hst_wr_addr), hst_wr_data[127:96]);
            count++;
          end
          if (hst_wr_strb[28]) begin
            check_status(longint'(hst_wr_addr) + 16, hst_wr_data[255:224]);
            count++;
          end
          if (count == 2) begin
            merged_writes++;
          end
          status_writes++;
          cup_expect_queue.push_back(queue);
          cup_expect_count.push_back(count);
        end
      end
    end
  end

  // Scheduler side: check cursor updates
  int cups = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cup_ready <= 1'b0;
    end else begin
      cup_ready <= $urandom_range(99) < cup_ready_pct;
      if (cup_valid && cup_ready) begin
        if (cup_expect_queue.size() == 0) begin
          fail("cursor update before its status write");
        end else begin
          int queue;
          int count;
          queue = cup_expect_queue.pop_front();
          count = cup_expect_count.pop_front();
          if (int'(cup_queue) != queue || int'(cup_count) != count) begin
            fail($sformatf("cursor update %0d+%0d, expected %0d+%0d", cup_queue, cup_count, queue, count));
          end
        end
        cups++;
      end
    end
  end

  // Hold a write beat until the fabric takes it
  logic         wr_waiting = 1'b0;
  logic [383:0] wr_waiting_beat;

  always @(posedge clk) begin
    if (rst_n && wr_waiting && (!hst_wr_valid || {hst_wr_addr, hst_wr_strb, hst_wr_data, hst_wr_ecc} != wr_waiting_beat)) begin
      fail("write beat changed before it was accepted");
    end
    wr_waiting <= rst_n && hst_wr_valid && !hst_wr_ready;
    wr_waiting_beat <= {hst_wr_addr, hst_wr_strb, hst_wr_data, hst_wr_ecc};
  end

  // Check the write arbiter's priorities
  // A completion beat goes ahead of a waiting data beat only after eight cycles of waiting, and then it
  // goes next.
  int status_waited = 0;
  int status_passed_by = 0;
  int status_passed_max = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_host.take_status && u_host.inbound_candidate && status_waited < 8) begin
        fail($sformatf("completion beat taken ahead of a data beat after %0d cycles of waiting", status_waited));
      end
      if (u_host.take_inbound && u_host.status_candidate && status_waited >= 8) begin
        fail("data beat taken ahead of a completion beat that had waited eight cycles");
      end
      if (u_host.take_status || !u_host.status_candidate) begin
        status_waited <= 0;
        status_passed_by <= 0;
      end else begin
        status_waited <= status_waited + 1;
        if (u_host.take_inbound) begin
          status_passed_by <= status_passed_by + 1;
          if (status_passed_by + 1 > status_passed_max) begin
            status_passed_max <= status_passed_by + 1;
          end
        end
      end
    end
  end

  // Reset checks on the outputs
  always @(posedge clk) begin
    if (!rst_n && cycle > 2) begin
      if (hst_wr_valid || hst_rd_valid || hst_rsp_ready || cwr_valid || cup_valid || obq_ready || acc_ready || icp_ready) begin
        fail("output active in reset");
      end
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Queue outbound entries
  task automatic outbound(input int queue, input int count, input bit interrupt_all);
    for (int n = 0; n < count; n++) begin
      int id;
      int status;
      status = ($urandom_range(9) == 0) ? 1 : 0;
      id = new_entry(1'b0, queue, $urandom_range(4096, 1), status, 1'b0, interrupt_all || ($urandom_range(4) == 0));
      obq_send.push_back(id);
    end
  endtask

  // Queue inbound entries with their write beats
  task automatic inbound(input int queue, input int count, input bit interrupt_all);
    for (int n = 0; n < count; n++) begin
      int id;
      int beats;
      int status;
      bit silent;
      status = $urandom_range(3);
      id = new_entry(1'b1, queue, $urandom_range(4096, 0), status, $urandom_range(1), interrupt_all || ($urandom_range(4) == 0));
      beats = $urandom_range(inbound_beats_max, 1);
      // Some entries end with a silent beat, as an entry cut by an abort does
      silent = status == 3 && $urandom_range(1) == 1;
      for (int k = 0; k < beats; k++) begin
        inbound_beat_t b;
        b.addr = 64'h0000_5000_0000_0000 + longint'($urandom()) * 32;
        b.strb = $urandom();
        b.data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        b.done = k == beats - 1;
        b.silent = b.done && silent;
        if (b.silent) begin
          b.strb = 32'b0;
          b.data = '0;
        end
        b.id = id;
        inw_send.push_back(b);
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (obq_send.size() == 0 && acc_expect.size() == 0 && acc_send.size() == 0 && inw_send.size() == 0
          && icp_send.size() == 0 && !hst_wr_valid && !cwr_valid && !cup_valid && cup_expect_queue.size() == 0) begin
        quiet++;
        if (quiet > 150) begin
          return;
        end
      end else begin
        quiet = 0;
      end
    end
    fail("no progress");
  endtask

  task automatic check_all_done();
    foreach (entries[i]) begin
      if (!entries[i].done) begin
        fail($sformatf("queue %0d index %0d never completed", entries[i].queue, entries[i].index));
      end
    end
    foreach (pending[q]) begin
      if (pending[q]) begin
        fail($sformatf("queue %0d has an interrupt request without a message", q));
      end
    end
  endtask

  // Phases
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    interrupt_address = 59'h0000_7000_0000_000;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Half-line merging when both entries are complete
    $display("phase merge: pairs accepted together");
    acc_hold = 1'b1;
    outbound(1, 8, 1'b0);
    repeat (60) @(posedge clk);
    acc_hold = 1'b0;
    acc_delay_max = 0;
    inbound(2, 8, 1'b0);
    wait_idle(5000);
    check_all_done();
    $display("  status writes %0d, merged %0d", status_writes, merged_writes);
    if (merged_writes < 7) begin
      fail("adjacent complete entries were not merged");
    end

    // A first-half entry alone waits, then goes by itself
    $display("phase single: lone first-half entry");
    begin
      longint start;
      int writes_before;
      writes_before = status_writes;
      outbound(3, 1, 1'b0);
      start = cycle;
      while (status_writes == writes_before) begin
        @(posedge clk);
      end
      $display("  written alone after %0d cycles", cycle - start);
      if (cycle - start < HOLD_CYCLES || cycle - start > HOLD_CYCLES + 40) begin
        fail($sformatf("lone entry written after %0d cycles, not held for about %0d", cycle - start, HOLD_CYCLES));
      end
      outbound(3, 1, 1'b0);
      wait_idle(5000);
      check_all_done();
    end

    // First halves held while other queues complete
    $display("phase apart: partners complete behind other queues");
    begin
      int merged_before;
      merged_before = merged_writes;
      obq_gap_pct = 60;
      inw_gap_pct = 60;
      for (int n = 0; n < 8; n++) begin
        for (int q = 4; q < 10; q++) begin
          outbound(q, 1, 1'b0);
          inbound(q + 12, 1, 1'b0);
        end
      end
      wait_idle(20000);
      check_all_done();
      obq_gap_pct = 0;
      inw_gap_pct = 0;
      $display("  merged %0d of 48 pairs", merged_writes - merged_before);
      if (merged_writes - merged_before != 48) begin
        fail("pairs that completed apart were not merged");
      end
    end

    // More first halves than the table holds
    $display("phase full: twenty first halves at once");
    begin
      int merged_before;
      int writes_before;
      merged_before = merged_writes;
      writes_before = status_writes;
      acc_hold = 1'b1;
      acc_delay_max = 2;
      for (int q = 24; q < 44; q++) begin
        outbound(q, 1, 1'b0);
      end
      for (int q = 24; q < 44; q++) begin
        outbound(q, 1, 1'b0);
      end
      repeat (60) @(posedge clk);
      acc_hold = 1'b0;
      wait_idle(20000);
      check_all_done();
      acc_delay_max = 10;
      $display("  status writes %0d, merged %0d", status_writes - writes_before, merged_writes - merged_before);
      if (merged_writes - merged_before != 16 || status_writes - writes_before != 24) begin
        fail("a full table did not give sixteen merged and eight lone writes");
      end
    end

    // A held word whose next entry lies in another line
    $display("phase moved: next entry of a held queue is not its partner");
    begin
      int id;
      longint start;
      longint moved;
      outbound(61, 1, 1'b0);
      start = cycle;
      repeat (40) @(posedge clk);
      outbound(61, 1, 1'b0);
      id = obq_send[obq_send.size() - 1];
      void'(entry_by_desc[entries[id].desc].pop_back());
      moved = entries[id].desc + 64'd2048;
      entries[id].desc = moved;
      entry_by_desc[moved].push_back(id);
      while (!entries[id].done) begin
        @(posedge clk);
      end
      $display("  both written after %0d cycles", cycle - start);
      if (cycle - start > 100) begin
        fail("held word waited for its bound although its queue moved on");
      end
      wait_idle(5000);
      check_all_done();
    end

    // Interrupt folding and spacing
    $display("phase interrupts: every entry asks");
    begin
      int messages_before;
      int requests_before;
      messages_before = messages;
      requests_before = requests;
      for (int q = 10; q < 14; q++) begin
        outbound(q, 12, 1'b1);
        inbound(q + 10, 12, 1'b1);
      end
      wait_idle(20000);
      check_all_done();
      $display("  requests %0d, messages %0d, shortest gap %0d", requests - requests_before, messages - messages_before, min_message_gap);
      if (messages - messages_before >= requests - requests_before || messages == messages_before) begin
        fail("interrupt requests were not folded");
      end
    end

    // Data beats ahead of status words
    $display("phase channel: a stream of data beats beside status words");
    begin
      status_passed_max = 0;
      inbound_beats_max = 16;
      for (int n = 0; n < 40; n++) begin
        inbound(62, 1, 1'b0);
        outbound(63, 1, 1'b0);
      end
      wait_idle(20000);
      check_all_done();
      inbound_beats_max = 3;
      $display("  most data beats ahead of one completion beat %0d", status_passed_max);
      if (status_passed_max != 8) begin
        fail("completion beats never waited out their eight cycles behind data");
      end
    end

    // Link flush with entries waiting for acceptance
    $display("phase flush: waiting entries complete as reset");
    begin
      acc_hold = 1'b1;
      outbound(30, 10, 1'b0);
      outbound(31, 5, 1'b0);
      repeat (40) @(posedge clk);
      acc_hold = 1'b0;
      acc_delay_max = 20;
      repeat (8) @(posedge clk);
      @(negedge clk);
      link_flush = 1'b1;
      foreach (entries[i]) begin
        if (!entries[i].inbound && !entries[i].done && entries[i].ready_at < 0) begin
          entries[i].status = 2;
          entries[i].reset = 1'b1;
          entries[i].ready_at = cycle;
        end
      end
      outbound(31, 3, 1'b0);
      repeat (12) @(posedge clk);
      @(negedge clk);
      link_flush = 1'b0;
      outbound(32, 4, 1'b0);
      wait_idle(20000);
      check_all_done();
      $display("  outbound entries completed as reset %0d", reset_writes);
      if (reset_writes < 5) begin
        fail("too few entries completed as reset");
      end
    end

    // Random traffic with stalls everywhere
    $display("phase random: both directions, stalls everywhere");
    wr_ready_pct = 60;
    cup_ready_pct = 50;
    acc_delay_max = 40;
    acc_gap_pct = 30;
    obq_gap_pct = 30;
    inw_gap_pct = 30;
    icp_delay_max = 10;
    for (int n = 0; n < 300; n++) begin
      int q;
      q = $urandom_range(15);
      if ($urandom_range(1) == 0) begin
        outbound(40 + q, $urandom_range(3, 1), 1'b0);
      end else begin
        inbound(q, $urandom_range(3, 1), 1'b0);
      end
    end
    wait_idle(100000);
    check_all_done();

    // Cursor updates held back fill the write tracking
    $display("phase backpressure: cursor updates stalled");
    cup_ready_pct = 0;
    wr_ready_pct = 100;
    acc_gap_pct = 0;
    acc_delay_max = 2;
    outbound(60, 20, 1'b0);
    repeat (300) @(posedge clk);
    cup_ready_pct = 100;
    wait_idle(20000);
    check_all_done();

    $display("status writes %0d, merged %0d, inbound beats %0d, silent beats %0d, messages %0d, requests %0d, cursor updates %0d",
      status_writes, merged_writes, inbound_beats, silent_beats, messages, requests, cups);
    if (silent_beats == 0) begin
      fail("no silent beat was sent");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
