// Outbound cycle account
`timescale 1ns / 1ps

module qde_tb_account
  import qde_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n
);

  localparam int ROWS = qde_pkg::OUT_STAGE_ROWS;

  bit      tracing = 0;
  initial tracing = $test$plusargs("account_trace");

  realtime window_start = -1.0;
  realtime window_end = -1.0;

  longint cycles;
  longint port_data;
  longint port_line;
  longint port_refused_hold;
  longint port_refused_other;
  longint port_refused_fill;
  longint intake_empty;
  longint port_idle_none;
  longint port_idle_waiting;
  longint port_idle_overdue;
  longint issued;
  longint wait_port;
  longint wait_tag;
  longint wait_rows;
  longint wait_pace;
  longint wait_gate;
  longint starved;
  longint tags_sum;
  int     tags_most;
  longint queued_sum;
  int     queued_most;
  longint reserved_sum;
  int     reserved_most;
  longint overdue_sum;
  int     overdue_most;

  // Start counting afresh
  function automatic void open(realtime start, realtime finish);
    window_start = start;
    window_end = finish;
    cycles = 0;
    port_data = 0;
    port_line = 0;
    port_refused_hold = 0;
    port_refused_other = 0;
    port_refused_fill = 0;
    intake_empty = 0;
    port_idle_none = 0;
    port_idle_waiting = 0;
    port_idle_overdue = 0;
    issued = 0;
    wait_port = 0;
    wait_tag = 0;
    wait_rows = 0;
    wait_pace = 0;
    wait_gate = 0;
    starved = 0;
    tags_sum = 0;
    tags_most = 0;
    queued_sum = 0;
    queued_most = 0;
    reserved_sum = 0;
    reserved_most = 0;
    overdue_sum = 0;
    overdue_most = 0;
  endfunction

  function automatic int ring_distance(int later, int earlier);
    int distance;
    distance = later - earlier;
    if (distance < 0) distance += 2 * ROWS;
    return distance;
  endfunction

  function automatic real share(longint count);
    return cycles > 0 ? 100.0 * real'(count) / real'(cycles) : 0.0;
  endfunction

  function automatic real mean(longint total);
    return cycles > 0 ? real'(total) / real'(cycles) : 0.0;
  endfunction

  // Print the account
  function automatic void report(string name);
    if (cycles == 0) return;
    $display("ACCOUNT %s: %0d core cycles", name, cycles);
    $display("ACCOUNT %s: port data %0d (%0.2f%%), line %0d (%0.2f%%), refused by hold %0d (%0.2f%%), by skid or pad %0d (%0.2f%%), else %0d (%0.2f%%)",
             name, port_data, share(port_data), port_line, share(port_line), port_refused_hold,
             share(port_refused_hold), port_refused_fill, share(port_refused_fill), port_refused_other,
             share(port_refused_other));
    $display("ACCOUNT %s: port idle with no read %0d, with reads not due %0d, with a read due %0d", name,
             port_idle_none, port_idle_waiting, port_idle_overdue);
    $display("ACCOUNT %s: data reads issued %0d, next read waits for port %0d, tag %0d, rows %0d, pacing %0d, gate %0d, none ready %0d (intake empty %0d)",
             name, issued, wait_port, wait_tag, wait_rows, wait_pace, wait_gate, starved, intake_empty);
    $display("ACCOUNT %s: tags out mean %0.2f most %0d, rows queued mean %0.2f most %0d, rows reserved mean %0.2f most %0d, reads overdue mean %0.2f most %0d",
             name, mean(tags_sum), tags_most, mean(queued_sum), queued_most, mean(reserved_sum), reserved_most,
             mean(overdue_sum), overdue_most);
  endfunction

  int tags;
  int queued;
  int reserved;
  int overdue;
  bit held_before;
  bit full_before;

  // Follow the bench's rate window, and report once it has closed
  realtime seen_start = -1.0;
  bit      reported = 1;

  always @(negedge clk) begin
    if (qde_tb.window_start > 0 && qde_tb.window_start != seen_start) begin
      seen_start = qde_tb.window_start;
      open(qde_tb.window_start, qde_tb.window_end);
      reported = 0;
    end
    if (!reported && $realtime >= window_end) begin
      report($sformatf("window at %0.0f ns", window_start));
      reported = 1;
    end
  end

  // Sample each cycle at the falling edge, when the port and the tracker are settled
  always @(negedge clk) begin
    if (rst_n && window_start >= 0 && $realtime >= window_start && $realtime < window_end) begin
      cycles++;

      // Return port
      if (qde_tb.hst_rsp_valid && qde_tb.hst_rsp_ready) begin
        if (qde_tb.hst_rsp_tag[5]) port_line++;
        else port_data++;
      end else if (qde_tb.hst_rsp_valid) begin
        if (held_before) port_refused_hold++;
        else if (full_before) port_refused_fill++;
        else port_refused_other++;
      end else begin
        overdue = 0;
        foreach (qde_tb.u_fabric.waiting[i]) if (qde_tb.u_fabric.waiting[i].due <= qde_tb.u_fabric.cycle) overdue++;
        if (qde_tb.u_fabric.waiting.size() == 0) port_idle_none++;
        else if (overdue == 0) port_idle_waiting++;
        else port_idle_overdue++;
      end

      // Next data read of the tracker
      if (qde_tb.dut.u_tags.read_load) issued++;
      else if (!qde_tb.dut.u_tags.next_valid || qde_tb.dut.u_tags.next_pad) begin
        starved++;
        if (!qde_tb.dut.u_tags.split_valid && !qde_tb.dut.u_tags.head_valid) intake_empty++;
      end
      else if (!qde_tb.dut.u_tags.read_open) wait_port++;
      else if (!qde_tb.dut.u_tags.tag_available) wait_tag++;
      else if (!qde_tb.dut.u_tags.rows_fit) wait_rows++;
      else if (!qde_tb.dut.u_tags.pace_open) wait_pace++;
      else wait_gate++;

      // Tags out, rows queued ahead of the link and rows reserved
      tags = $countones(qde_tb.dut.u_tags.tag_busy[qde_pkg::NUM_TAGS-1:0]);
      tags_sum += tags;
      if (tags > tags_most) tags_most = tags;
      queued = ring_distance(int'(qde_tb.dut.out_stage_commit_next), int'(qde_tb.dut.out_stage_read_next));
      queued_sum += queued;
      if (queued > queued_most) queued_most = queued;
      reserved = ring_distance(int'(qde_tb.dut.u_tags.next_rows_end), int'(qde_tb.dut.u_tags.read_ptr));
      reserved_sum += reserved;
      if (reserved > reserved_most) reserved_most = reserved;
      overdue = 0;
      foreach (qde_tb.u_fabric.waiting[i]) if (qde_tb.u_fabric.waiting[i].due <= qde_tb.u_fabric.cycle) overdue++;
      overdue_sum += overdue;
      if (overdue > overdue_most) overdue_most = overdue;
    end

    // Trace each cycle of the window on request
    if (tracing && rst_n && window_start >= 0 && $realtime >= window_start && $realtime < window_end) begin
      $display("TRACE %0.0f q=%0d rsv=%0d tags=%0d od=%0d port=%s hold=%0d issue=%0d tx=%0d lat=%0d", $realtime, queued,
               reserved, tags, overdue,
               (qde_tb.hst_rsp_valid && qde_tb.hst_rsp_ready) ? (qde_tb.hst_rsp_tag[5] ? "L" : "D")
               : (qde_tb.hst_rsp_valid ? "R" : "-"),
               qde_tb.dut.u_tags.rsp_hold, qde_tb.dut.u_tags.read_load, qde_tb.lnk_tx_valid,
               qde_tb.u_fabric.cycle - qde_tb.u_fabric.current.accepted);
    end

    // Note why the host port will refuse, which its registered ready shows a cycle later
    held_before = qde_tb.dut.u_tags.rsp_hold;
    full_before = !qde_tb.dut.u_tags.rsp_ready_q;
  end

  // Trace the link side's state in the cycle before each window cycle that sends nothing
  string link_state;
  string link_state_before;

  always @(negedge qde_tb.link_pll_clk) begin
    link_state_before = link_state;
    link_state = $sformatf("plans=%0d items=%0d uses=%0d current=%0d held=%0d committed=%0d credit=%0d sent=%0d data_valid=%0d data_row=%0d held_valid=%0d held_row=%0d send_row=%0d rd_en=%0d flight_row=%0d send=%0d",
               qde_tb.dut.u_link_tx.plan_count, qde_tb.dut.u_link_tx.item_count,
               qde_tb.dut.u_link_tx.head_uses_row, qde_tb.dut.u_link_tx.use_current, qde_tb.dut.u_link_tx.use_held,
               qde_tb.dut.u_link_tx.committed_at, qde_tb.dut.u_link_tx.credit_some, qde_tb.dut.u_link_tx.sent_count,
               qde_tb.dut.u_link_tx.data_valid, qde_tb.dut.u_link_tx.data_row, qde_tb.dut.u_link_tx.held_valid,
               qde_tb.dut.u_link_tx.held_row, qde_tb.dut.u_link_tx.send_row, qde_tb.dut.u_link_tx.rd_en,
               qde_tb.dut.u_link_tx.flight_row, qde_tb.dut.u_link_tx.send);
    if (tracing && rst_n && window_start >= 0 && $realtime >= window_start && $realtime < window_end
        && !qde_tb.lnk_tx_valid) begin
      $display("LINKIDLE %0.2f before: %s", $realtime, link_state_before);
      $display("LINKIDLE %0.2f now:    %s", $realtime, link_state);
    end
  end

endmodule

// Bind the account into the bench only on request
// It reads the engine's internal names, which a netlist does not keep, so it stays out of the bench's file
// list and is added with QDE_TB_EXTRA=tb/diag/qde_tb_account.sv. No check reads its counts.
bind qde_tb qde_tb_account u_account (
  .clk   (core_pll_clk),
  .rst_n (core_rst_n)
);
