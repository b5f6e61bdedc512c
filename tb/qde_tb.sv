// Abakan-QDE top-level testbench
`timescale 1ns / 1ps

// Bench classes, declared in their own files
typedef class qde_tb_entry;
typedef class qde_tb_frame;
typedef class qde_tb_memory;
typedef class qde_tb_model;
typedef class qde_tb_host;

module qde_tb;
  import qde_tb_pkg::*;

  // Clocks
  real core_period = 1.0;
  localparam real LINK_PERIOD = 1.28;
  localparam real FABRIC_PERIOD = 4.0;

  logic core_pll_clk = 1'b0;
  logic link_pll_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] occ_sel = 3'b000;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Host port
  logic         hst_rd_valid;
  logic         hst_rd_ready;
  logic [63:0]  hst_rd_addr;
  logic [2:0]   hst_rd_beats;
  logic [5:0]   hst_rd_tag;
  logic         hst_rsp_valid;
  logic         hst_rsp_ready;
  logic [5:0]   hst_rsp_tag;
  logic [255:0] hst_rsp_data;
  logic [31:0]  hst_rsp_ecc;
  logic         hst_rsp_last;
  logic         hst_rsp_err;
  logic         hst_wr_valid;
  logic         hst_wr_ready;
  logic [63:0]  hst_wr_addr;
  logic [31:0]  hst_wr_strb;
  logic [255:0] hst_wr_data;
  logic [31:0]  hst_wr_ecc;

  // Link port
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_data;
  logic [31:0]  lnk_tx_ecc;
  logic         lnk_tx_sof;
  logic         lnk_tx_eof;
  logic [4:0]   lnk_tx_bytes;
  logic [5:0]   lnk_tx_queue;
  logic         lnk_tx_err;
  logic         lnk_tx_credit;
  logic         lnk_rx_valid;
  logic [255:0] lnk_rx_data;
  logic [31:0]  lnk_rx_ecc;
  logic         lnk_rx_sof;
  logic         lnk_rx_eof;
  logic [4:0]   lnk_rx_bytes;
  logic [5:0]   lnk_rx_queue;
  logic         lnk_rx_err;
  logic         lnk_rx_credit;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  qde dut (
    .core_pll_clk  (core_pll_clk),
    .link_pll_clk  (link_pll_clk),
    .ahb_hclk      (ahb_hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_sel       (occ_sel),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hst_rd_valid  (hst_rd_valid),
    .hst_rd_ready  (hst_rd_ready),
    .hst_rd_addr   (hst_rd_addr),
    .hst_rd_beats  (hst_rd_beats),
    .hst_rd_tag    (hst_rd_tag),
    .hst_rsp_valid (hst_rsp_valid),
    .hst_rsp_ready (hst_rsp_ready),
    .hst_rsp_tag   (hst_rsp_tag),
    .hst_rsp_data  (hst_rsp_data),
    .hst_rsp_ecc   (hst_rsp_ecc),
    .hst_rsp_last  (hst_rsp_last),
    .hst_rsp_err   (hst_rsp_err),
    .hst_wr_valid  (hst_wr_valid),
    .hst_wr_ready  (hst_wr_ready),
    .hst_wr_addr   (hst_wr_addr),
    .hst_wr_strb   (hst_wr_strb),
    .hst_wr_data   (hst_wr_data),
    .hst_wr_ecc    (hst_wr_ecc),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_ecc    (lnk_tx_ecc),
    .lnk_tx_sof    (lnk_tx_sof),
    .lnk_tx_eof    (lnk_tx_eof),
    .lnk_tx_bytes  (lnk_tx_bytes),
    .lnk_tx_queue  (lnk_tx_queue),
    .lnk_tx_err    (lnk_tx_err),
    .lnk_tx_credit (lnk_tx_credit),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_ecc    (lnk_rx_ecc),
    .lnk_rx_sof    (lnk_rx_sof),
    .lnk_rx_eof    (lnk_rx_eof),
    .lnk_rx_bytes  (lnk_rx_bytes),
    .lnk_rx_queue  (lnk_rx_queue),
    .lnk_rx_err    (lnk_rx_err),
    .lnk_rx_credit (lnk_rx_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  qde_tb_fabric u_fabric (
    .clk       (core_pll_clk),
    .rst_n     (core_rst_n),
    .rd_valid  (hst_rd_valid),
    .rd_ready  (hst_rd_ready),
    .rd_addr   (hst_rd_addr),
    .rd_beats  (hst_rd_beats),
    .rd_tag    (hst_rd_tag),
    .rsp_valid (hst_rsp_valid),
    .rsp_ready (hst_rsp_ready),
    .rsp_tag   (hst_rsp_tag),
    .rsp_data  (hst_rsp_data),
    .rsp_ecc   (hst_rsp_ecc),
    .rsp_last  (hst_rsp_last),
    .rsp_err   (hst_rsp_err),
    .wr_valid  (hst_wr_valid),
    .wr_ready  (hst_wr_ready),
    .wr_addr   (hst_wr_addr),
    .wr_strb   (hst_wr_strb),
    .wr_data   (hst_wr_data),
    .wr_ecc    (hst_wr_ecc)
  );

  qde_tb_link u_link (
    .clk       (link_pll_clk),
    .rst_n     (link_rst_n),
    .tx_valid  (lnk_tx_valid),
    .tx_data   (lnk_tx_data),
    .tx_ecc    (lnk_tx_ecc),
    .tx_sof    (lnk_tx_sof),
    .tx_eof    (lnk_tx_eof),
    .tx_bytes  (lnk_tx_bytes),
    .tx_queue  (lnk_tx_queue),
    .tx_err    (lnk_tx_err),
    .tx_credit (lnk_tx_credit),
    .rx_valid  (lnk_rx_valid),
    .rx_data   (lnk_rx_data),
    .rx_ecc    (lnk_rx_ecc),
    .rx_sof    (lnk_rx_sof),
    .rx_eof    (lnk_rx_eof),
    .rx_bytes  (lnk_rx_bytes),
    .rx_queue  (lnk_rx_queue),
    .rx_err    (lnk_rx_err),
    .rx_credit (lnk_rx_credit)
  );

  qde_tb_ahb u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Host memory, reference model and software state
  qde_tb_memory memory;
  qde_tb_model  model;
  qde_tb_host   host;

  // Start the host memory, the model and the software state afresh
  function automatic void new_models();
    memory = new();
    model = new(memory);
    host = new(memory, model);
  endfunction

  initial new_models();

  // Ports of a domain in reset accept nothing
  // The checks hold in functional mode only, and the capture test turns them off.
  bit port_checks = 1;
  bit core_low_before = 0;
  bit link_low_before = 0;
  bit fabric_low_before = 0;
  int core_edges_after = 0;
  int link_edges_after = 0;

  always @(posedge core_pll_clk) begin
    if (port_checks && core_low_before && !core_rst_n && (hst_rd_valid || hst_wr_valid || hst_rsp_ready))
      bench_error("host port active while the core domain is in reset");
    if (!core_rst_n) core_edges_after = 0;
    else core_edges_after++;

    // Sample the ready flop at the fourth edge after the pin rises: two edges in the synchronizer, one to load it
    if (port_checks && core_edges_after == 4 && hst_rsp_ready !== 1'b1)
      bench_error("hst_rsp_ready is not high in the first cycle after the core synchronizer releases");
    core_low_before = !core_rst_n;
  end

  always @(posedge link_pll_clk) begin
    if (port_checks && link_low_before && !link_rst_n && (lnk_tx_valid || lnk_rx_credit))
      bench_error("link port active while the link domain is in reset");
    if (!link_rst_n) link_edges_after = 0;
    else link_edges_after++;

    // Sample the credit flop at the fourth edge after the pin rises, as for hst_rsp_ready
    if (port_checks && link_edges_after == 4 && lnk_rx_credit !== 1'b1)
      bench_error("receive credits do not start in the first cycle after the link domain leaves reset");
    link_low_before = !link_rst_n;
  end

  always @(posedge ahb_hclk) begin
    if (port_checks && fabric_low_before && !ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      bench_error("AHB slave not idle OKAY while the fabric domain is in reset");
    fabric_low_before = !ahb_hresetn;
  end

  // Clock generators
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_pll_clk = ~core_pll_clk;
  end

  initial begin
    #0.37;
    forever #(LINK_PERIOD / 2.0) link_pll_clk = ~link_pll_clk;
  end

  initial begin
    #0.81;
    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // Release a reset pin in the middle of a low clock phase
  task automatic release_core();
    @(negedge core_pll_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_link();
    @(negedge link_pll_clk);
    link_rst_n = 1'b1;
  endtask

  task automatic release_fabric();
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  endtask

  // Register access
  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    u_ahb.transfer(1'b1, address, value, unused, error);
    if (error) bench_error($sformatf("AHB write of %h to %h got ERROR", value, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    u_ahb.transfer(1'b0, address, '0, value, error);
    if (error) bench_error($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) bench_error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Wait for both domains behind the slave
  task automatic wait_ready(realtime limit);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + limit;
    value = '0;
    while (value[1:0] != 2'b11) begin
      read_register(REG_STATUS, value);
      if ($realtime > deadline) begin
        bench_error($sformatf("STATUS stays %h", value));
        return;
      end
    end
  endtask

  // Interrupt address and CTRL.ENABLE
  task automatic start_engine();
    write_register(REG_INT_ADDR_LO, host.interrupt_address[31:0]);
    write_register(REG_INT_ADDR_HI, host.interrupt_address[63:32]);
    model.interrupt_address = host.interrupt_address;
    set_engine(1'b1);
  endtask

  task automatic set_engine(bit enable);
    write_register(REG_CTRL, {31'b0, enable});
    model.set_engine_enable(enable);
  endtask

  // Lay out a ring and enable its queue
  task automatic add_queue(int q, bit is_inbound, int log2_size, longint high = 0, longint at = -1);
    longint base;
    if (at >= 0) base = host.ring_at(q, is_inbound, log2_size, at);
    else base = host.new_ring(q, is_inbound, log2_size, high);
    write_register(host.queue_register(q, Q_BASE_LO), base[31:0]);
    if (base[63:32] != 0) write_register(host.queue_register(q, Q_BASE_HI), base[63:32]);
    write_register(host.queue_register(q, Q_CFG), host.config_value(q, 1'b1));
    model.configure(q, is_inbound, base, log2_size, 1'b1);
  endtask

  task automatic set_queue_enable(int q, bit enable);
    write_register(host.queue_register(q, Q_CFG), host.config_value(q, enable));
    model.set_enable(q, enable);
  endtask

  // Ring the doorbell with the producer cursor
  task automatic ring(int q);
    int count;
    count = host.producer[q];
    model.doorbell_started(q, count);
    write_register(REG_DOORBELL, {16'(count), 10'b0, 6'(q)});
    model.doorbell_done(q, count);
  endtask

  // Read a queue's cursors and check them
  task automatic check_cursors(int q);
    logic [31:0] value;
    realtime started;
    started = $realtime;
    read_register(host.queue_register(q, Q_CURSORS), value);
    model.check_cursors(q, value, started, $realtime);
  endtask

  // Read ERROR and DROP_QUEUE against the model, then clear ERROR
  task automatic check_errors(bit clear);
    logic [31:0] value;
    logic [31:0] queue;
    read_register(REG_ERROR, value);
    model.check_error_register(value);
    read_register(REG_DROP_QUEUE, queue);
    model.check_drop_queue(queue);
    if (clear && value[7:0] != 0) begin
      write_register(REG_ERROR, value);
      model.error_cleared(value[7:0]);
    end
  endtask

  // Common steps
  int latency_cycles = 159;

  task automatic set_latency(real nanoseconds);
    latency_cycles = int'($ceil(nanoseconds / core_period));
    u_fabric.latency = latency_cycles;
  endtask

  task automatic bring_up();
    release_fabric();
    release_link();
    #3;
    release_core();
    wait_ready(2000.0);
    bench_note("core and link ready");
    start_engine();
  endtask

  function automatic void pick_queues(int count, output int chosen [$]);
    bit used [64];
    int q;
    foreach (used[i]) used[i] = 0;
    chosen.delete();
    while (chosen.size() < count) begin
      q = random_range(0, 63);
      if (!used[q]) begin
        used[q] = 1;
        chosen.push_back(q);
      end
    end
  endfunction

  // Pick queues that no earlier step of the run has configured
  function automatic void pick_free_queues(int count, output int chosen [$]);
    bit used [64];
    int free;
    int q;
    free = 0;
    foreach (used[i]) begin
      used[i] = model.configured[i];
      if (!used[i]) free++;
    end
    chosen.delete();
    if (free < count) begin
      bench_error($sformatf("only %0d of %0d queues are free", free, count));
      return;
    end
    while (chosen.size() < count) begin
      q = random_range(0, 63);
      if (!used[q]) begin
        used[q] = 1;
        chosen.push_back(q);
      end
    end
  endfunction

  // Frames that each end in the last of a group of consecutive entries
  task automatic plan_frames(int q, int lengths [$], int group_limit);
    int index;
    int group;
    int length;
    index = 0;
    while (index < lengths.size()) begin
      group = random_range(1, group_limit);
      if (index + group > lengths.size()) group = lengths.size() - index;
      length = 0;
      for (int i = index; i < index + group - 1; i++) length += lengths[i];
      length += random_range(1, lengths[index + group - 1]);
      u_link.send(host.inbound_frame(q, length));
      index += group;
    end
  endtask

  // Wait until every expected transfer has happened
  task automatic wait_done(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ($realtime < deadline) begin
      if (model.outstanding() == 0 && u_fabric.idle() && u_link.rx_idle()) return;
      #50;
    end
    bench_error($sformatf("traffic did not finish within %0.0f ns (link model: %0d frames queued, %0d credits)", limit, u_link.rx_frames.size(), u_link.rx_credits));
    model.report_outstanding();
  endtask

  task automatic wait_link_idle(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!u_link.rx_idle() && $realtime < deadline) #20;
    if (!u_link.rx_idle())
      bench_error($sformatf("link model still sending after %0.0f ns (%0d frames queued, %0d credits)", limit,
                            u_link.rx_frames.size(), u_link.rx_credits));
  endtask

  // Checks after the traffic has drained
  task automatic closing_checks();
    realtime deadline;
    logic [31:0] value;
    deadline = $realtime + 1000.0;
    while (u_link.rx_credits != 128 && $realtime < deadline) #20;
    if (u_link.rx_credits != 128) bench_error($sformatf("link layer holds %0d receive credits after draining, not 128", u_link.rx_credits));
    check_errors(1);
    read_register(REG_ERROR, value);
    if (value != 0) bench_error($sformatf("ERROR reads %h after clearing", value));
    bench_note($sformatf("%0d frames sent, %0d frames received (%0d dropped), %0d status words, %0d interrupt messages",
                         u_link.rx_frames_sent, model.frames_received, model.frames_dropped, model.status_writes,
                         model.messages));
    bench_note($sformatf("%0d reads, %0d return beats, %0d write beats", u_fabric.reads_accepted, u_fabric.beats_returned,
                         u_fabric.writes_accepted));
    bench_note($sformatf("read latency %0.2f to %0.2f ns, mean %0.2f ns", u_fabric.latency_min * core_period,
                         u_fabric.latency_max * core_period, u_fabric.latency_mean() * core_period));
    bench_note($sformatf("%0d line reads issued while an older entry of their queue had moved no data",
                         model.line_reads_ahead));
  endtask

  // Wait for a line read in flight behind an entry of its queue that has moved no data
  // Any line read in flight will do once the limit has passed, since the engine decides when it reads ahead.
  task automatic wait_refill(realtime limit, string what);
    longint lines [$];
    realtime deadline;
    int owner;
    deadline = $realtime + limit;
    forever begin
      @(posedge core_pll_clk);
      u_fabric.lines_outstanding(lines);
      foreach (lines[i]) begin
        owner = model.line_owner(lines[i]);
        if (owner >= 0 && model.older_unmoved(owner, lines[i]) > 0) begin
          bench_note($sformatf("%s with line %h of queue %0d in flight, %0d older entries not yet moved", what, lines[i],
                               owner, model.older_unmoved(owner, lines[i])));
          return;
        end
      end
      if ($realtime > deadline && lines.size() > 0) begin
        bench_note($sformatf("%s with line %h in flight, every older entry already moving", what, lines[0]));
        return;
      end
      if ($realtime > deadline + 2000.0) begin
        bench_error($sformatf("no line read in flight for %s", what));
        return;
      end
    end
  endtask

  // Open the rate window 1 us after the first read, for 4 us
  realtime window_start = 0;
  realtime window_end = 0;

  task automatic open_window(int reads_before);
    while (u_fabric.reads_accepted == reads_before) #10;
    window_start = $realtime + 1000.0;
    window_end = window_start + 4000.0;
    u_link.window_start = window_start;
    u_link.window_end = window_end;
    u_link.window_cycles = 0;
    u_link.window_tx = 0;
    u_link.window_rx = 0;
    bench_note($sformatf("rate window %0.0f to %0.0f ns", window_start, window_end));
  endtask

  real outbound_rate;
  real inbound_rate;

  task automatic close_window(string outbound_name, string inbound_name);
    #(window_end - $realtime + 5.0);
    outbound_rate = 100.0 * u_link.window_tx / (u_link.window_cycles > 0 ? u_link.window_cycles : 1);
    inbound_rate = 100.0 * u_link.window_rx / (u_link.window_cycles > 0 ? u_link.window_cycles : 1);
    if (outbound_name != "") $display("FIGURE %s %0.2f", outbound_name, outbound_rate);
    if (inbound_name != "") $display("FIGURE %s %0.2f", inbound_name, inbound_rate);
    bench_note($sformatf("window of %0d link cycles: %0d outbound beats, %0d inbound beats", u_link.window_cycles,
                         u_link.window_tx, u_link.window_rx));
  endtask

  // Streams of equal entries in both directions
  task automatic stream(int outbound_queues, int inbound_queues, int entries, int length, int offset, bit interrupt,
                        string outbound_name, string inbound_name);
    int queues [$];
    int outbound [$];
    int inbound [$];
    int reads_before;
    reads_before = u_fabric.reads_accepted;
    pick_free_queues(outbound_queues + inbound_queues, queues);
    for (int i = 0; i < outbound_queues; i++) outbound.push_back(queues[i]);
    for (int i = outbound_queues; i < queues.size(); i++) inbound.push_back(queues[i]);
    foreach (inbound[i]) add_queue(inbound[i], 1'b1, 7);
    foreach (outbound[i]) add_queue(outbound[i], 1'b0, 7);
    bench_note($sformatf("%0d outbound and %0d inbound queues of %0d entries of %0d bytes", outbound_queues,
                         inbound_queues, entries, length));
    foreach (inbound[i]) begin
      for (int e = 0; e < entries; e++)
        void'(host.post_inbound(inbound[i], length, offset < 0 ? random_range(0, 63) : offset, interrupt));
    end
    foreach (outbound[i]) begin
      for (int e = 0; e < entries; e++)
        void'(host.post_outbound(outbound[i], length, offset < 0 ? random_range(0, 63) : offset, 1'b1, interrupt));
    end
    for (int e = 0; e < entries; e++) begin
      foreach (inbound[i]) u_link.send(host.inbound_frame(inbound[i], length));
    end
    foreach (inbound[i]) ring(inbound[i]);
    foreach (outbound[i]) ring(outbound[i]);
    open_window(reads_before);
    close_window(outbound_name, inbound_name);
    wait_done(20000.0);
  endtask

  // Put every domain into reset and start the host memory and the model afresh
  task automatic restart_all();
    @(posedge core_pll_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #50;
    new_models();
  endtask

  // Runs
  // The workload repeats its traffic from a full reset for each seed, and its rate figures are the lowest of them.
  int first_seed = 1;
  int workload_seeds = 8;

  task automatic run_workload(bit first_beat);
    string prefix;
    real outbound_lowest;
    real inbound_lowest;
    real outbound_highest;
    real inbound_highest;

    // Name the first-beat figures apart, so that the sign-off never takes them for the locked ones
    prefix = first_beat ? "first_beat_" : "";
    outbound_lowest = 100.0;
    inbound_lowest = 100.0;
    outbound_highest = 0.0;
    inbound_highest = 0.0;
    for (int pass = 0; pass < workload_seeds; pass++) begin
      if (pass > 0) restart_all();
      void'($urandom(first_seed + pass));
      bench_note($sformatf("seed %0d", first_seed + pass));
      set_latency(159.0);
      u_fabric.latency_to_first = first_beat;
      bring_up();
      stream(8, 8, 80, 256, -1, 1'b1, "", "");
      bench_note($sformatf("seed %0d: outbound rate %0.2f%%, inbound rate %0.2f%%", first_seed + pass, outbound_rate,
                           inbound_rate));
      if (outbound_rate < outbound_lowest) outbound_lowest = outbound_rate;
      if (inbound_rate < inbound_lowest) inbound_lowest = inbound_rate;
      if (outbound_rate > outbound_highest) outbound_highest = outbound_rate;
      if (inbound_rate > inbound_highest) inbound_highest = inbound_rate;
      closing_checks();
    end
    bench_note($sformatf("seeds %0d to %0d: outbound %0.2f to %0.2f%%, inbound %0.2f to %0.2f%%", first_seed,
                         first_seed + workload_seeds - 1, outbound_lowest, outbound_highest, inbound_lowest,
                         inbound_highest));
    $display("FIGURE %soutbound_rate_pct %0.2f", prefix, outbound_lowest);
    $display("FIGURE %sinbound_rate_pct %0.2f", prefix, inbound_lowest);
    $display("FIGURE %sread_latency_ns %0.2f", prefix, u_fabric.latency_min * core_period);
    $display("FIGURE %sread_latency_max_ns %0.2f", prefix, u_fabric.latency_max * core_period);
    $display("FIGURE %sread_latency_mean_ns %0.2f", prefix, u_fabric.latency_mean() * core_period);
    if (first_beat) $display("FIGURE first_beat_last_beat_latency_mean_ns %0.2f", u_fabric.last_beat_mean() * core_period);
  endtask

  // Outbound entries at random offsets without interrupts, which must run at full rate
  // The sign-off judges each case's figure against full rate as a goal, so a rate miss leaves the run passing
  // for the mutant, coverage and gate simulation checks that repeat it.
  task automatic full_rate_case(string name, int queues, int entries, int shortest, int longest, real latency);
    int chosen [$];
    int reads_before;
    set_latency(latency);
    reads_before = u_fabric.reads_accepted;
    pick_free_queues(queues, chosen);
    foreach (chosen[i]) add_queue(chosen[i], 1'b0, 7);
    bench_note($sformatf("%s: %0d outbound queues of %0d entries of %0d to %0d bytes, %0.0f ns to the last beat", name,
                         queues, entries, shortest, longest, latency));
    foreach (chosen[i]) begin
      for (int e = 0; e < entries; e++)
        void'(host.post_outbound(chosen[i], random_range(shortest, longest), random_range(0, 63), 1'b1, 1'b0));
    end
    foreach (chosen[i]) ring(chosen[i]);
    open_window(reads_before);
    close_window({name, "_outbound_rate_pct"}, "");
    if (outbound_rate < 100.0) bench_note($sformatf("%s: outbound rate %0.2f%%, below full rate", name, outbound_rate));
    wait_done(20000.0);
  endtask

  // Aligned entries at the workload's latency, then the full-rate cases
  task automatic run_aligned();
    set_latency(159.0);
    bring_up();
    stream(8, 0, 80, 256, 0, 1'b1, "aligned_outbound_rate_pct", "");
    full_rate_case("mixed6", 6, 48, 256, 1024, 100.0);
    full_rate_case("short5", 5, 120, 256, 256, 60.0);
    full_rate_case("long5", 5, 120, 256, 256, 150.0);
    closing_checks();
  endtask

  task automatic run_offset31();
    set_latency(159.0);
    bring_up();
    stream(8, 8, 80, 258, 31, 1'b1, "offset31_outbound_rate_pct", "offset31_inbound_rate_pct");
    closing_checks();
  endtask

  // Entries of 325 bytes at offset 0, 11 beats each and so three reads
  task automatic run_size325();
    set_latency(159.0);
    bring_up();
    stream(8, 0, 80, 325, 0, 1'b1, "size325_outbound_rate_pct", "");
    closing_checks();
  endtask

  // Inbound frames to nine and then twelve queues in turn, beside the workload's outbound traffic
  task automatic run_queues9_12();
    set_latency(159.0);
    bring_up();
    stream(8, 9, 80, 256, -1, 1'b1, "", "queues9_inbound_rate_pct");
    stream(8, 12, 80, 256, -1, 1'b1, "", "queues12_inbound_rate_pct");
    closing_checks();
  endtask

  // Inbound frames to 18 queues in turn, so that their lines are read twice, beside unaligned outbound entries
  task automatic run_queues18();
    set_latency(159.0);
    bring_up();
    stream(8, 18, 80, 256, -1, 1'b1, "queues18_outbound_rate_pct", "queues18_inbound_rate_pct");
    closing_checks();
  endtask

  // Transit with the fabric unpaced, over sizes and offsets and then under the workload's load
  // Inbound frames of the sweep arrive one at a time, because a stream of short frames outruns the entry
  // takes and then waits behind itself.
  int transit_sizes [$] = '{1, 31, 32, 33, 160, 161, 255, 256, 257, 512, 1024, 2048, 4096};
  localparam int LOAD_ENTRIES = 200;

  // Wait until every posted entry has completed and both ports are quiet
  task automatic wait_quiet(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!(model.outstanding() == 0 && u_fabric.idle() && u_link.rx_idle())) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("entry did not finish within %0.0f ns", limit));
        model.report_outstanding();
        return;
      end
      #4;
    end
  endtask

  // Wait until an inbound entry holds every byte of its frame
  task automatic wait_written(qde_tb_entry entry, realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (entry.placed == 0 || entry.written < entry.placed) begin
      if ($realtime > deadline) begin
        bench_error($sformatf("queue %0d entry %0d not written within %0.0f ns", entry.queue, entry.number, limit));
        return;
      end
      #2;
    end
  endtask

  // Tell whether a descriptor line read is still outstanding at the fabric
  function automatic bit line_in_flight(longint line);
    longint lines [$];
    u_fabric.lines_outstanding(lines);
    foreach (lines[i]) if (lines[i] == line) return 1;
    return 0;
  endfunction

  // Set up eight free queues each way with rings of 2**log2_size entries
  task automatic add_transit_queues(int log2_size, ref int outbound [$], ref int inbound [$]);
    int queues [$];
    pick_free_queues(16, queues);
    outbound.delete();
    inbound.delete();
    for (int i = 0; i < 8; i++) begin
      outbound.push_back(queues[i]);
      inbound.push_back(queues[8 + i]);
      add_queue(queues[i], 1'b0, log2_size);
      add_queue(queues[8 + i], 1'b1, log2_size);
    end
  endtask

  // Send outbound entries one at a time on queue 4, with the fabric returning any due read one time in five
  // Transit is not bounded when reads return out of order, but a beat must still leave within 16 ns of the
  // later of its own arrival and the departure of the link's beat before it, so that the link never idles
  // while a beat that it could send waits inside.
  task automatic reorder_case();
    int sizes [$];
    int offsets [$];
    realtime wait_largest;
    set_latency(40.0);
    u_fabric.latency_to_first = 0;
    u_fabric.out_of_order_percent = 20;
    add_queue(4, 1'b0, 7);
    for (int e = 0; e < 6; e++) begin
      sizes.push_back(4096);
      offsets.push_back(30);
    end
    for (int e = 0; e < 6; e++) begin
      sizes.push_back(random_range(0, 1) ? 4096 : 2048);
      offsets.push_back(random_range(0, 63));
    end
    for (int e = 0; e < 12; e++) begin
      sizes.push_back(random_range(1, 2048));
      offsets.push_back(random_range(0, 63));
    end
    bench_note($sformatf("reorder: %0d entries on queue 4, one at a time, %0d cycles to the last beat", sizes.size(),
                         latency_cycles));
    wait_largest = 0;
    foreach (sizes[e]) begin
      model.outbound_wait = 0;
      void'(host.post_outbound(4, sizes[e], offsets[e], 1'b1, 1'b0));
      ring(4);
      wait_quiet(10000.0);
      if (model.outbound_wait > 16.0)
        bench_error($sformatf("reorder: entry %0d of %0d bytes at offset %0d has a beat that waited %0.2f ns", e,
                              sizes[e], offsets[e], model.outbound_wait));
      if (model.outbound_wait > wait_largest) wait_largest = model.outbound_wait;
    end
    u_fabric.out_of_order_percent = 0;
    bench_note($sformatf("reorder: longest wait past a beat's arrival and the beat before it %0.2f ns", wait_largest));
  endtask

  // Run the workload's traffic at one seed from a full reset, sending each inbound frame only once its entry's
  // line read has returned, and check transit each way
  task automatic transit_load(int seed, output realtime outbound_seen, output realtime inbound_seen);
    int outbound [$];
    int inbound [$];
    longint line;

    // Start at the same phase of the core and link clocks, 32 ns apart, so that a seed gives the same traffic
    // whatever ran before it
    #(32.0 * $ceil($realtime / 32.0) - $realtime + 16.0);
    restart_all();
    void'($urandom(seed));
    set_latency(159.0);
    u_fabric.latency_to_first = 0;
    bring_up();
    model.outbound_transit = 0;
    model.inbound_transit = 0;
    add_transit_queues(8, outbound, inbound);
    bench_note($sformatf("seed %0d: 8 outbound and 8 inbound queues of %0d entries of 256 bytes", seed, LOAD_ENTRIES));
    foreach (inbound[i]) begin
      for (int e = 0; e < LOAD_ENTRIES; e++) void'(host.post_inbound(inbound[i], 256, random_range(0, 63), 1'b1));
    end
    foreach (outbound[i]) begin
      for (int e = 0; e < LOAD_ENTRIES; e++)
        void'(host.post_outbound(outbound[i], 256, random_range(0, 63), 1'b1, 1'b1));
    end
    foreach (inbound[i]) ring(inbound[i]);
    foreach (outbound[i]) ring(outbound[i]);
    for (int e = 0; e < LOAD_ENTRIES; e++) begin
      foreach (inbound[i]) begin
        line = host.ring_base[inbound[i]] + 64 * (e / 4);
        while (u_fabric.line_reads_of(line) == 0 || line_in_flight(line)) @(posedge core_pll_clk);
        u_link.send(host.inbound_frame(inbound[i], 256));
      end
    end
    wait_done(20000.0);
    outbound_seen = model.outbound_transit;
    inbound_seen = model.inbound_transit;
    bench_note($sformatf("seed %0d: workload traffic, outbound transit %0.2f ns, inbound transit %0.2f ns", seed,
                         outbound_seen, inbound_seen));
    if (outbound_seen > 16.0)
      bench_error($sformatf("seed %0d: outbound transit %0.2f ns under the workload's traffic, above 16 ns", seed,
                            outbound_seen));
    if (inbound_seen > 16.0)
      bench_error($sformatf("seed %0d: inbound transit %0.2f ns under the workload's traffic, above 16 ns", seed,
                            inbound_seen));
    closing_checks();
  endtask

  task automatic run_transit();
    int outbound [$];
    int inbound [$];
    int lines_before [$];
    qde_tb_entry entries [$];
    longint line;
    realtime outbound_largest;
    realtime inbound_largest;
    realtime outbound_low;
    realtime outbound_high;
    realtime inbound_low;
    realtime inbound_high;
    realtime outbound_seen;
    realtime inbound_seen;

    bring_up();
    reorder_case();

    // Apply the sweep's latency to the first beat, so that every read returns in the order of its request
    set_latency(40.0);
    u_fabric.latency_to_first = 1;
    add_transit_queues(6, outbound, inbound);
    outbound_largest = 0;
    inbound_largest = 0;

    // Send each size at offsets 0 to 31, one entry a frame, the frames back to back
    foreach (transit_sizes[s]) begin
      model.outbound_transit = 0;
      foreach (outbound[i]) begin
        for (int e = 0; e < 4; e++) void'(host.post_outbound(outbound[i], transit_sizes[s], 4 * i + e, 1'b1, 1'b0));
      end
      foreach (outbound[i]) ring(outbound[i]);
      wait_quiet(10000.0);
      bench_note($sformatf("outbound %0d bytes: transit %0.2f ns", transit_sizes[s], model.outbound_transit));
      if (model.outbound_transit > outbound_largest) outbound_largest = model.outbound_transit;
    end

    // Receive each size at offsets 0 to 31, after the line read of every entry has returned
    foreach (transit_sizes[s]) begin
      model.inbound_transit = 0;
      lines_before.delete();
      entries.delete();
      foreach (inbound[i]) begin
        line = host.ring_base[inbound[i]] + 64 * s;
        lines_before.push_back(u_fabric.line_reads_of(line));
        for (int e = 0; e < 4; e++) entries.push_back(host.post_inbound(inbound[i], transit_sizes[s], 4 * i + e, 1'b0));
        ring(inbound[i]);
      end
      foreach (inbound[i]) begin
        line = host.ring_base[inbound[i]] + 64 * s;
        while (u_fabric.line_reads_of(line) <= lines_before[i]) #4;
      end
      wait_quiet(2000.0);
      foreach (entries[k]) begin
        u_link.send(host.inbound_frame(entries[k].queue, transit_sizes[s]));
        wait_written(entries[k], 2000.0);
      end
      wait_quiet(2000.0);
      bench_note($sformatf("inbound %0d bytes: transit %0.2f ns", transit_sizes[s], model.inbound_transit));
      if (model.inbound_transit > inbound_largest) inbound_largest = model.inbound_transit;
    end

    closing_checks();

    // Run the workload's traffic with an interrupt on every entry from a full reset, once for each of the
    // workload's seeds
    outbound_low = 1000.0;
    outbound_high = 0;
    inbound_low = 1000.0;
    inbound_high = 0;
    for (int pass = 0; pass < workload_seeds; pass++) begin
      transit_load(first_seed + pass, outbound_seen, inbound_seen);
      if (outbound_seen < outbound_low) outbound_low = outbound_seen;
      if (outbound_seen > outbound_high) outbound_high = outbound_seen;
      if (inbound_seen < inbound_low) inbound_low = inbound_seen;
      if (inbound_seen > inbound_high) inbound_high = inbound_seen;
    end
    bench_note($sformatf("seeds %0d to %0d: workload traffic, outbound transit %0.2f to %0.2f ns, inbound %0.2f to %0.2f ns",
                         first_seed, first_seed + workload_seeds - 1, outbound_low, outbound_high, inbound_low,
                         inbound_high));
    if (outbound_high > outbound_largest) outbound_largest = outbound_high;
    if (inbound_high > inbound_largest) inbound_largest = inbound_high;
    $display("FIGURE outbound_transit_ns %0.2f", outbound_largest);
    $display("FIGURE inbound_transit_ns %0.2f", inbound_largest);
  endtask

  // Entry length mix from 1 byte to 4 KB
  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 45) return random_range(1, 64);
    if (pick < 80) return random_range(65, 512);
    if (pick < 97) return random_range(513, 2048);
    return random_range(2049, 4096);
  endfunction

  // Random traffic on every queue
  int  random_lengths [64][$];
  int  random_groups [64][$];

  task automatic run_random();
    int queues [$];
    int group;
    int posted;
    int busy;
    int left;
    set_latency(120.0);
    u_fabric.out_of_order = 1;
    u_fabric.rd_ready_percent = 70;
    u_fabric.wr_ready_percent = 70;
    u_fabric.gap_percent = 10;
    u_fabric.stall_percent = 10;
    u_link.tx_pool = 8;
    u_link.tx_credit_percent = 70;
    u_link.rx_gap_percent = 20;
    bring_up();
    pick_queues(64, queues);
    foreach (queues[i]) begin
      int q;
      q = queues[i];
      // Rings that cross a 64 KB boundary and the 2^40 boundary, so that line addresses carry into the upper bits
      if (i == 5) add_queue(q, 1'b1, 4, 0, 64'h0000_0000_3001_0000 - 64);
      else if (i == 6) add_queue(q, 1'b0, 4, 0, 64'h0000_0100_0000_0000 - 64);
      else add_queue(q, i % 2 == 1, random_range(2, 4), (i % 8 == 3) ? longint'(random_range(1, 255)) << 24 : 0);

      // Plan the entries, grouped into frames of one to three
      left = random_range(3, 10);
      while (left > 0) begin
        group = random_range(1, 3);
        if (group > left) group = left;
        random_groups[q].push_back(group);
        for (int e = 0; e < group; e++) random_lengths[q].push_back(random_length());
        left -= group;
      end
    end
    bench_note("64 queues configured");

    // Inbound frames, each ending in the last entry of its group
    for (int round = 0; round < 10; round++) begin
      foreach (queues[i]) begin
        int q;
        int length;
        int first;
        q = queues[i];
        if (!host.inbound[q] || round >= random_groups[q].size()) continue;
        first = 0;
        for (int g = 0; g < round; g++) first += random_groups[q][g];
        length = 0;
        for (int e = first; e < first + random_groups[q][round] - 1; e++) length += random_lengths[q][e];
        length += random_range(1, random_lengths[q][first + random_groups[q][round] - 1]);
        u_link.send(host.inbound_frame(q, length));
      end

      // A frame for an outbound queue, which takes no entry and is dropped between the others
      if (round % 3 == 1) begin
        qde_tb_frame frame;
        frame = host.inbound_frame(queues[2 * random_range(0, 31)], random_range(1, 300));
        frame.need_entries = 0;
        u_link.send(frame);
      end
    end

    // Post whole groups as ring space frees, then ring
    busy = 1;
    while (busy) begin
      busy = 0;
      foreach (queues[i]) begin
        int q;
        q = queues[i];
        if (random_groups[q].size() == 0) continue;
        busy = 1;
        posted = 0;
        while (random_groups[q].size() > 0 && host.space(q) >= random_groups[q][0]) begin
          group = random_groups[q].pop_front();
          for (int e = 0; e < group; e++) begin
            if (host.inbound[q])
              void'(host.post_inbound(q, random_lengths[q].pop_front(), random_range(0, 63), chance(30)));
            else
              void'(host.post_outbound(q, random_lengths[q].pop_front(), random_range(0, 63), e == group - 1, chance(30)));
          end
          posted++;
        end
        if (posted > 0) ring(q);
      end
      #200;
    end
    bench_note("all entries posted");
    wait_done(40000.0);
    if (u_fabric.middle_last == 0) bench_error("no data read returned after both of its neighbours");
    bench_note($sformatf("%0d data reads returned after both of their neighbours", u_fabric.middle_last));
    closing_checks();
  endtask

  // Entries of 1 and 8 bytes
  task automatic run_small();
    int queues [$];
    int frame_entries;
    set_latency(100.0);
    u_fabric.out_of_order = 1;
    bring_up();
    pick_queues(16, queues);
    for (int i = 0; i < 16; i++) add_queue(queues[i], i >= 8, 6);
    for (int i = 8; i < 16; i++) begin
      int lengths [$];
      for (int e = 0; e < 48; e++) begin
        lengths.push_back(chance(50) ? 1 : 8);
        void'(host.post_inbound(queues[i], lengths[e], random_range(0, 63), chance(10)));
      end
      plan_frames(queues[i], lengths, 4);
      ring(queues[i]);
    end
    for (int i = 0; i < 8; i++) begin
      int left;
      left = 48;
      while (left > 0) begin
        frame_entries = random_range(1, 4);
        if (frame_entries > left) frame_entries = left;
        for (int e = 0; e < frame_entries; e++)
          void'(host.post_outbound(queues[i], chance(50) ? 1 : 8, random_range(0, 63), e == frame_entries - 1, chance(10)));
        left -= frame_entries;
      end
      ring(queues[i]);
    end
    wait_done(20000.0);
    status_pairs('{queues[8], queues[9]});
    short_pairs(queues[8:15]);
    frame_ends();
    closing_checks();
  endtask

  // Inbound entries in pairs while the write channel stalls, so that the second entry of a half line is
  // often complete on the engine's side well before its last beat is accepted
  task automatic status_pairs(int queues [$]);
    int length;
    bench_note($sformatf("inbound pairs with write stalls on queues %0d and %0d", queues[0], queues[1]));
    u_fabric.wr_ready_percent = 40;
    for (int round = 0; round < 16; round++) begin
      foreach (queues[i]) begin
        for (int e = 0; e < 2; e++) begin
          length = random_range(33, 100);
          void'(host.post_inbound(queues[i], length, random_range(0, 63), 1'b0));
          u_link.send(host.inbound_frame(queues[i], length - random_range(0, 20)));
        end
      end
      foreach (queues[i]) ring(queues[i]);
      if (round % 4 == 3) wait_done(5000.0);
    end
    wait_done(5000.0);
    u_fabric.wr_ready_percent = 100;
  endtask

  // Inbound pairs of one beat each on eight queues while write-ready drops for up to 16 cycles at a time.
  // Buffer beats then wait in the engine beside status words, and a status word that has waited eight
  // cycles goes ahead of further buffer beats, yet each entry's status must still follow its own last beat.
  task automatic short_pairs(int queues [$]);
    int length;
    int offset;
    bench_note($sformatf("inbound pairs of one beat on %0d queues with write stalls of up to 16 cycles", queues.size()));
    u_fabric.wr_ready_percent = 50;
    u_fabric.wr_stall_longest = 16;
    for (int round = 0; round < 16; round++) begin
      foreach (queues[i]) begin
        for (int e = 0; e < 2; e++) begin
          length = random_range(1, 16);
          offset = random_range(0, 32 - length) + (chance(50) ? 32 : 0);
          void'(host.post_inbound(queues[i], length, offset, chance(10)));
          u_link.send(host.inbound_frame(queues[i], random_range(1, length)));
        end
      end
      foreach (queues[i]) ring(queues[i]);
      if (round % 4 == 3) wait_done(5000.0);
    end
    wait_done(5000.0);
    u_fabric.wr_ready_percent = 100;
    u_fabric.wr_stall_longest = 1;
  endtask

  // Send frames on every outbound queue that is free or starts a descriptor line, in two rounds.
  // Their EOF entries fall at every slot of a line, and each round ends at a slot that only a take
  // (slot 3) or a line read (slot 0) marks, so a queue that keeps the frame lock after its EOF entry
  // stops the others, and one that lets it go early lets another queue's entry into its frame.
  task automatic frame_ends();
    int queues [$];
    int rounds [2][$];
    rounds[0] = '{3, 1, 2, 2, 1};
    rounds[1] = '{2, 3, 2};
    for (int q = 0; q < 64; q++) begin
      if (!model.configured[q]) begin
        add_queue(q, 1'b0, 4);
        queues.push_back(q);
      end else if (!host.inbound[q] && host.producer[q] % 4 == 0 && host.ring_size(q) >= 16) begin
        queues.push_back(q);
      end
    end
    bench_note($sformatf("frame ends at every line slot on %0d queues", queues.size()));
    foreach (rounds[r]) begin
      foreach (queues[i]) begin
        foreach (rounds[r][f]) begin
          for (int e = 0; e < rounds[r][f]; e++)
            void'(host.post_outbound(queues[i], chance(50) ? 1 : 8, random_range(0, 63), e == rounds[r][f] - 1, 1'b0));
        end
      end
      foreach (queues[i]) ring(queues[i]);
      wait_done(20000.0);
    end
  endtask

  // Error injection in both directions
  task automatic run_ecc();
    int queues [$];
    int extra [$];
    int length;
    int cut_length;
    qde_tb_entry first;
    qde_tb_entry second;
    qde_tb_frame frame;
    logic [31:0] value;
    set_latency(159.0);
    bring_up();
    pick_queues(9, queues);

    // Descriptor line faults on the first line of three queues
    memory.add_line_fault(host.next_ring_base(0), 1);
    add_queue(queues[0], 1'b0, 4);
    memory.add_line_fault(host.next_ring_base(0), 2);
    add_queue(queues[1], 1'b0, 4);
    memory.add_line_fault(host.next_ring_base(0), 3);
    add_queue(queues[4], 1'b1, 4);
    add_queue(queues[2], 1'b0, 4);
    add_queue(queues[3], 1'b0, 4);
    add_queue(queues[5], 1'b1, 4);
    add_queue(queues[6], 1'b1, 4);

    // Two frames of six entries whose second descriptor line fails, so each is cut after its fourth entry.
    // The first four entries end inside a row in the first frame and on a row boundary in the second.
    for (int cut = 0; cut < 2; cut++) begin
      memory.add_line_fault(host.next_ring_base(0) + 64, 2);
      add_queue(queues[7 + cut], 1'b0, 4);
      cut_length = 0;
      for (int e = 0; e < 3; e++) begin
        length = random_range(20, 90);
        cut_length += length;
        void'(host.post_outbound(queues[7 + cut], length, random_range(0, 63), 1'b0, e == 1));
      end
      length = 32 * ((cut_length + 20 + 31) / 32) - cut_length;
      if (cut == 0) length -= random_range(1, 19);
      void'(host.post_outbound(queues[7 + cut], length, random_range(0, 63), 1'b0, 1'b0));
      model.close_cut_frame(queues[7 + cut]);
      for (int e = 0; e < 2; e++)
        void'(host.post_outbound(queues[7 + cut], random_range(20, 90), random_range(0, 63), e == 1, e == 1));
    end

    // One-entry frames over two lines whose second line read fails, so that it fails as a refill
    pick_free_queues(1, extra);
    memory.add_line_fault(host.next_ring_base(0) + 64, 2);
    add_queue(extra[0], 1'b0, 4);
    queues.push_back(extra[0]);
    for (int e = 0; e < 8; e++)
      void'(host.post_outbound(extra[0], random_range(100, 300), random_range(0, 63), 1'b1, e == 5));
    bench_note($sformatf("queue %0d: eight one-entry frames whose second line fails", extra[0]));

    // Outbound faults at entry boundaries inside two-entry frames
    for (int i = 0; i < 4; i++) begin
      for (int f = 0; f < 3; f++) begin
        first = host.post_outbound(queues[i], random_range(20, 300), random_range(0, 63), 1'b0, 1'b1);
        case ((i + f) % 4)
          0: memory.add_double_fault(first.buffer + first.length - 1);
          1: memory.add_error_fault(first.buffer + first.length - 1);
          2: memory.add_single_fault(first.buffer + first.length / 2);
          default: memory.add_double_fault(first.buffer);
        endcase
        second = host.post_outbound(queues[i], random_range(20, 300), random_range(0, 63), 1'b1, 1'b0);
        if (f == 1) memory.add_single_fault(second.buffer);
      end
    end

    // A single error at each of the 72 bit positions in every word lane of an outbound entry
    first = host.post_outbound(queues[2], 2304, 0, 1'b1, 1'b0);
    for (int w = 0; w < 288; w++) memory.add_single_fault(first.buffer + 8 * w);

    // Inbound frames that span entries, with abort beats inside and at the end of an entry
    u_link.rx_hold = 1;
    for (int i = 4; i < 7; i++) begin
      for (int e = 0; e < 8; e++) void'(host.post_inbound(queues[i], e == 3 ? 96 : 100, random_range(0, 63), 1'b1));
    end
    void'(host.post_inbound(queues[5], 2400, random_range(0, 63), 1'b0));
    for (int i = 4; i < 7; i++) begin

      // Double error in the word that holds bytes of two entries
      frame = host.inbound_frame(queues[i], 150);
      frame.double_words[3][0] = 1'b1;
      frame.single_words[1][2] = 1'b1;
      u_link.send(frame);

      // Abort inside an entry
      frame = host.inbound_frame(queues[i], 64);
      frame.abort = 1;
      frame.prepare_beats();
      frame.single_words[0][1] = 1'b1;
      u_link.send(frame);

      // Abort right after an entry fills
      frame = host.inbound_frame(queues[i], 96);
      frame.abort = 1;
      frame.prepare_beats();
      frame.single_words[2][0] = 1'b1;
      u_link.send(frame);

      // Abort beat alone
      frame = host.inbound_frame(queues[i], 0);
      frame.abort = 1;
      frame.prepare_beats();
      u_link.send(frame);

      frame = host.inbound_frame(queues[i], 96);
      frame.double_words[1][3] = 1'b1;
      u_link.send(frame);
    end

    // A single error at each of the 72 bit positions in every word lane of a received frame
    frame = host.inbound_frame(queues[5], 2304);
    frame.sweep_single = 1;
    foreach (frame.single_words[b]) frame.single_words[b] = 4'hF;
    u_link.send(frame);
    foreach (queues[i]) ring(queues[i]);

    // Faulted lines clear their queue's ENABLE
    #1000;
    read_register(REG_ERROR, value);
    if (!value[ERR_DESC_ERROR]) bench_error("DESC_ERROR not set after failed descriptor lines");
    foreach (queues[i]) begin
      if (i == 1 || i == 4 || i >= 7) begin
        read_register(host.queue_register(queues[i], Q_CFG), value);
        if (value[9]) bench_error($sformatf("queue %0d still enabled after its descriptor line failed", queues[i]));
        bench_note($sformatf("queue %0d disabled after its bad descriptor line; enabling it again", queues[i]));
        set_queue_enable(queues[i], 1'b1);
      end
    end
    u_link.rx_hold = 0;
    wait_done(20000.0);
    if (model.frames_cut != 2) bench_error($sformatf("%0d frames ended with an abort beat after a failed line, not 2", model.frames_cut));
    failed_inbound_refill();
    refill_doorbells();
    line_return_takes();
    closing_checks();
    unused_word_faults();
  endtask

  // Damaged return words that hold no byte the engine uses still set the host error bits, and a damaged
  // descriptor entry that the line read does not write sets no DESC_ERROR
  task automatic unused_word_faults();
    int chosen [$];
    qde_tb_entry entry;
    logic [31:0] value;
    string fault;
    pick_free_queues(3, chosen);

    // An 8-byte entry at byte 8 of its beat, with word 0 damaged
    add_queue(chosen[0], 1'b0, 4);
    for (int kind = 0; kind < 2; kind++) begin
      entry = host.post_outbound(chosen[0], 8, 8, 1'b1, 1'b0);
      if (kind == 0) begin
        memory.add_double_fault(entry.buffer - 8);
        fault = "a double";
      end else begin
        memory.add_single_fault(entry.buffer - 8);
        fault = "a single";
      end
      bench_note($sformatf("queue %0d: 8-byte entry at offset 8 with %s error in word 0 of its beat", chosen[0], fault));
      ring(chosen[0]);
      wait_done(5000.0);
      check_errors(1);
    end

    // Line reads while entries 0 and 1 are posted, with a double error in entry 3, then a read error on the
    // beat of entries 2 and 3
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        memory.add_line_fault(host.next_ring_base(0) + 32, 2);
        fault = "a double error in entry 3";
      end else begin
        memory.add_line_fault(host.next_ring_base(0) + 32, 3);
        fault = "a read error on entries 2 and 3";
      end
      add_queue(chosen[1 + kind], 1'b0, 4);
      for (int e = 0; e < 2; e++)
        void'(host.post_outbound(chosen[1 + kind], random_range(20, 90), random_range(0, 63), e == 1, 1'b0));
      bench_note($sformatf("queue %0d: line read with entries 0 and 1 posted and %s", chosen[1 + kind], fault));
      ring(chosen[1 + kind]);
      wait_done(5000.0);
      check_errors(1);
      read_register(host.queue_register(chosen[1 + kind], Q_CFG), value);
      if (!value[9])
        bench_error($sformatf("queue %0d disabled by an error in entries that its line read does not write", chosen[1 + kind]));
    end
    read_register(REG_ERROR, value);
    if (value != 0) bench_error($sformatf("ERROR reads %h after clearing", value));
  endtask

  // An inbound queue whose second line fails while frames still come for the entries of its first line.
  // Those four entries were read clean, so each of their frames must be placed, not dropped.
  task automatic failed_inbound_refill();
    int chosen [$];
    int q;
    logic [31:0] value;
    realtime deadline;
    pick_free_queues(1, chosen);
    q = chosen[0];
    memory.add_line_fault(host.next_ring_base(0) + 64, 2);
    add_queue(q, 1'b1, 4);
    for (int e = 0; e < 8; e++) void'(host.post_inbound(q, 256, random_range(0, 63), 1'b0));
    bench_note($sformatf("queue %0d: second line fails while frames 90 ns apart fill the first", q));
    ring(q);

    // Send the first line's frames at about the drain's rate with eight queues in turn
    for (int e = 0; e < 4; e++) begin
      u_link.send(host.inbound_frame(q, 256));
      #90;
    end

    // Wait for the failed line to clear ENABLE, then send the rest
    deadline = $realtime + 2000.0;
    value = 32'h200;
    while (value[9] && $realtime < deadline) read_register(host.queue_register(q, Q_CFG), value);
    if (value[9]) bench_error($sformatf("queue %0d still enabled after its second line failed", q));
    deadline = $realtime + 2000.0;
    while (model.completed[q] < 4 && $realtime < deadline) #20;
    if (model.completed[q] < 4) bench_error($sformatf("queue %0d completed %0d of the first line's entries", q, model.completed[q]));
    set_queue_enable(q, 1'b1);
    for (int e = 0; e < 4; e++) u_link.send(host.inbound_frame(q, 256));
    wait_done(5000.0);
  endtask

  // Doorbells, dispatches and completions meeting on one queue
  task automatic run_collide();
    int queues [$];
    int outbound_queue;
    int inbound_queue;
    int frame_entries;
    int length;
    set_latency(40.0);
    u_fabric.out_of_order = 1;
    bring_up();
    pick_queues(2, queues);
    outbound_queue = queues[0];
    inbound_queue = queues[1];
    add_queue(outbound_queue, 1'b0, 2, 64'h5A);
    add_queue(inbound_queue, 1'b1, 2);
    for (int step = 0; step < 60; step++) begin

      // One outbound frame per doorbell, posted as soon as a slot frees
      frame_entries = (step % 5 == 4) ? 3 : 1;
      while (host.space(outbound_queue) < frame_entries) #4;
      for (int e = 0; e < frame_entries; e++)
        void'(host.post_outbound(outbound_queue, random_range(1, 16), random_range(0, 63), e == frame_entries - 1,
                                       step % 3 == 0));
      ring(outbound_queue);

      // Rewrite the ring base with its own value while the line read that the doorbell started is in flight
      if (step % 4 == 2) write_register(host.queue_register(outbound_queue, Q_BASE_LO), host.ring_base[outbound_queue][31:0]);
      check_cursors(outbound_queue);

      // One inbound entry per doorbell, with its frame right behind
      if (host.space(inbound_queue) > 0) begin
        length = random_range(1, 40);
        void'(host.post_inbound(inbound_queue, 40, random_range(0, 63), step % 4 == 0));
        u_link.send(host.inbound_frame(inbound_queue, length));
        ring(inbound_queue);
        check_cursors(inbound_queue);
      end

      // Rewrite the queue's configuration while it runs
      if (step % 10 == 5) begin
        set_queue_enable(outbound_queue, 1'b1);
        check_cursors(outbound_queue);
      end
      if (step % 15 == 7) begin
        set_queue_enable(outbound_queue, 1'b0);
        check_cursors(outbound_queue);
        set_queue_enable(outbound_queue, 1'b1);
      end
      if (step % 20 == 13) begin
        set_engine(1'b0);
        set_engine(1'b1);
      end
    end
    wait_done(10000.0);
    check_cursors(outbound_queue);
    check_cursors(inbound_queue);
    move_inbound_ring(inbound_queue, 1'b0);

    // Lengthen the read latency, so that the ring moves long before the line read returns
    set_latency(159.0);
    move_inbound_ring(inbound_queue, 1'b1);
    set_latency(40.0);
    direction_turns();
    frame_ends();
    set_latency(159.0);
    move_every_ring();
    register_rewrites(300);
    closing_checks();
  endtask

  // Rewrite Q_CFG, Q_BASE_LO and Q_BASE_HI of four running inbound queues with the values they hold, at random
  // moments, while frames of one to four entries arrive and lines return 25 ns after their request, in order.
  // Each write throws away the queue's prefetched entries, so every entry not yet dispatched must be read again,
  // from the line of the fetch cursor on. A line read that puts another entry into the cursor's row shows up as a
  // frame written into the wrong buffer.
  bit rewriting = 0;

  task automatic register_rewrites(int count);
    int candidates [$];
    int queues [$];
    int frames_before;
    bit order_before;
    frames_before = u_link.rx_frames_sent;
    order_before = u_fabric.out_of_order;
    u_fabric.out_of_order = 0;
    set_latency(25.0);

    // Pick four inbound queues of 16 entries or more
    for (int q = 0; q < 64; q++) begin
      if (model.configured[q] && host.inbound[q] && host.ring_size(q) >= 16) candidates.push_back(q);
    end
    if (candidates.size() < 4) begin
      bench_error($sformatf("only %0d inbound queues of 16 entries for the register rewrites", candidates.size()));
      return;
    end
    while (queues.size() < 4) begin
      int pick;
      pick = random_range(0, candidates.size() - 1);
      queues.push_back(candidates[pick]);
      candidates.delete(pick);
    end
    bench_note($sformatf("%0d register rewrites on running inbound queues %0d %0d %0d %0d", count, queues[0],
                         queues[1], queues[2], queues[3]));

    // Keep the queues busy until every rewrite has been made
    // Both sides pause after each access, because a bus user that asks again at once would keep the other out.
    rewriting = 1;
    fork
      rewrite_traffic(queues);
      begin
        for (int i = 1; i <= count; i++) begin
          rewrite_register(queues[random_range(0, 3)]);
          if (i % 100 == 0) bench_note($sformatf("%0d register rewrites made", i));
          #(random_range(4, 40));
        end
        rewriting = 0;
      end
    join
    wait_done(5000.0);
    foreach (queues[i]) check_cursors(queues[i]);
    bench_note($sformatf("%0d frames sent to the queues during the rewrites", u_link.rx_frames_sent - frames_before));
    u_fabric.out_of_order = order_before;
  endtask

  // Post up to eight entries of 1 to 160 bytes on each queue in turn as its ring frees, each group with its frames
  task automatic rewrite_traffic(int queues [$]);
    int lengths [$];
    int count;
    bit posted;
    while (rewriting) begin
      posted = 0;
      foreach (queues[i]) begin
        count = host.space(queues[i]);
        if (count > 8) count = 8;
        if (count == 0) continue;
        lengths.delete();
        for (int e = 0; e < count; e++) begin
          lengths.push_back(random_range(1, 160));
          void'(host.post_inbound(queues[i], lengths[e], random_range(0, 63), 1'b0));
        end
        ring(queues[i]);
        plan_frames(queues[i], lengths, 4);
        posted = 1;
        #(random_range(4, 40));
      end
      if (!posted) #20;
    end
  endtask

  // Write one of the three registers with its own value
  task automatic rewrite_register(int q);
    case (random_range(0, 2))
      0: write_register(host.queue_register(q, Q_CFG), host.config_value(q, 1'b1));
      1: write_register(host.queue_register(q, Q_BASE_LO), host.ring_base[q][31:0]);
      default: write_register(host.queue_register(q, Q_BASE_HI), host.ring_base[q][63:32]);
    endcase
  endtask

  // Turn half of eight idle inbound queues outbound, then run both directions at once. The kept queues
  // take from flops while the turned queues dispatch through the stage, and neither may move the other's
  // fetch cursor. The eight queues read their first lines in a fixed order, and the two rounds turn
  // opposite halves of that order. Each ring lies above 2^56 at its own Q_BASE_HI, so an entry dispatched
  // with another queue's upper base bits completes at the wrong address.
  task automatic direction_turns();
    int queues [$];
    int turned [$];
    int kept [$];
    for (int round = 0; round < 2; round++) begin
      pick_free_queues(8, queues);
      bench_note($sformatf("direction turns, round %0d: eight inbound queues take one line each", round));
      foreach (queues[i]) begin
        add_queue(queues[i], 1'b1, 4, longint'(random_range(1, 255)) << 24);
        for (int e = 0; e < 4; e++) begin
          void'(host.post_inbound(queues[i], 40, random_range(0, 63), 1'b0));
          u_link.send(host.inbound_frame(queues[i], random_range(1, 40)));
        end
        ring(queues[i]);
        #200;
      end
      wait_done(5000.0);

      // Turn four neighbours outbound, keeping their cursors
      turned.delete();
      kept.delete();
      foreach (queues[i]) begin
        if (i / 4 == round) turned.push_back(queues[i]);
        else kept.push_back(queues[i]);
      end
      foreach (turned[i]) begin
        host.inbound[turned[i]] = 0;
        model.inbound[turned[i]] = 0;
        set_queue_enable(turned[i], 1'b1);
      end
      bench_note($sformatf("direction turns, round %0d: queues %0d %0d %0d %0d outbound, %0d %0d %0d %0d still inbound", round,
                           turned[0], turned[1], turned[2], turned[3], kept[0], kept[1], kept[2], kept[3]));

      // Send both directions at once
      for (int e = 0; e < 8; e++) begin
        foreach (turned[i]) void'(host.post_outbound(turned[i], random_range(1, 64), random_range(0, 63), 1'b1, 1'b0));
        foreach (kept[i]) begin
          void'(host.post_inbound(kept[i], 40, random_range(0, 63), 1'b0));
          u_link.send(host.inbound_frame(kept[i], random_range(1, 40)));
        end
      end
      foreach (kept[i]) ring(kept[i]);
      foreach (turned[i]) ring(turned[i]);
      wait_done(10000.0);
      foreach (queues[i]) check_cursors(queues[i]);
    end
  endtask

  // Move the ring of an enabled inbound queue after its next entries have been read, or while their line
  // read is in flight. The Q_BASE_LO write clears those entries and throws the read away, so each entry must
  // be read again from the new ring, whose entries name other buffers.
  task automatic move_inbound_ring(int q, bit in_flight);
    int count;
    longint line;
    move_ring_entries(q, in_flight, count, line);
    for (int e = 0; e < count; e++) u_link.send(host.inbound_frame(q, random_range(1, 40)));
    wait_done(5000.0);
    if (u_fabric.line_reads_of(line) == 0) bench_error($sformatf("moved ring of queue %0d never read at %h", q, line));
    check_cursors(q);
  endtask

  // Post entries up to the end of the line at the producer cursor, then move the ring under them
  task automatic move_ring_entries(int q, bit in_flight, output int count, output longint new_line);
    longint old_line;
    longint base;
    longint lines [$];
    int slot;
    int reads_before;
    string read_state;
    realtime deadline;
    qde_tb_entry entry;
    slot = host.producer[q] % host.ring_size(q);
    old_line = host.ring_base[q] + 16 * (slot & ~3);
    reads_before = u_fabric.line_reads_of(old_line);
    count = 4 - slot % 4;
    if (count > host.space(q)) count = host.space(q);
    for (int e = 0; e < count; e++) void'(host.post_inbound(q, 40, random_range(0, 63), e == count - 1));
    ring(q);

    // Wait for the line read, and for its return unless the move must meet it in flight
    deadline = $realtime + 2000.0;
    while (u_fabric.line_reads_of(old_line) == reads_before && $realtime < deadline) @(posedge core_pll_clk);
    new_line = old_line;
    if (u_fabric.line_reads_of(old_line) == reads_before) begin
      bench_error($sformatf("line %h of queue %0d never read", old_line, q));
      return;
    end
    if (!in_flight) #(2.0 * latency_cycles * core_period + 50.0);

    // Write the entries into fresh memory with new buffers, then point Q_BASE_LO at it
    base = host.move_ring(q);
    new_line = base + 16 * (slot & ~3);
    model.ring_base[q] = base;
    foreach (model.open_entries[q][i]) begin
      entry = model.open_entries[q][i];
      entry.buffer = host.allocate(entry.length, random_range(0, 63));
      entry.descriptor = base + 16 * (entry.number % host.ring_size(q));
      host.write_descriptor_at(q, entry.number, entry.buffer, entry.length, 1'b0, entry.interrupt);
    end
    write_register(host.queue_register(q, Q_BASE_LO), base[31:0]);
    u_fabric.lines_outstanding(lines);
    read_state = "returned";
    foreach (lines[i]) if (lines[i] == old_line) read_state = "in flight";
    if (in_flight && read_state == "returned")
      bench_error($sformatf("line %h of queue %0d returned before its ring moved", old_line, q));
    bench_note($sformatf("queue %0d: ring moved from %h to %h with the read of its %0d entries %s", q, old_line,
                         new_line, count, read_state));
  endtask

  // Turn every queue inbound and move its ring while its line read is in flight, so that the drop of a
  // read in flight is used on every queue
  task automatic move_every_ring();
    int counts [64];
    longint lines [64];
    bench_note("every queue inbound, each ring moved while its line read is in flight");
    for (int q = 0; q < 64; q++) begin
      host.inbound[q] = 1;
      model.inbound[q] = 1;
      set_queue_enable(q, 1'b1);
      move_ring_entries(q, 1'b1, counts[q], lines[q]);
    end
    for (int q = 0; q < 64; q++) begin
      for (int e = 0; e < counts[q]; e++) u_link.send(host.inbound_frame(q, random_range(1, 40)));
    end
    wait_done(20000.0);
    for (int q = 0; q < 64; q++) begin
      if (u_fabric.line_reads_of(lines[q]) == 0) bench_error($sformatf("moved ring of queue %0d never read at %h", q, lines[q]));
    end
  endtask

  // Ring a queue again while the read of its next line is in flight, so that the new entries lie past that
  // line's producer snapshot. Lines are taken at acceptance, so an entry dispatched from the stale line shows
  // up as a read of the previous lap's buffer.
  task automatic refill_doorbells();
    int queues [$];
    int q;
    int reads_before;
    longint line;
    realtime deadline;
    set_latency(159.0);
    pick_free_queues(2, queues);
    add_queue(queues[0], 1'b0, 4);
    add_queue(queues[1], 1'b1, 4);
    bench_note($sformatf("doorbells during refills on queues %0d and %0d", queues[0], queues[1]));
    for (int round = 0; round < 8; round++) begin
      foreach (queues[i]) begin
        q = queues[i];

        // Post one whole line and half of the next
        line = host.ring_base[q] + 16 * ((host.producer[q] + 4) % host.ring_size(q));
        reads_before = u_fabric.line_reads_of(line);
        for (int e = 0; e < 6; e++) post_refill_entry(q, round);
        ring(q);

        // Post the rest of the next line once its read is accepted
        deadline = $realtime + 3000.0;
        while (u_fabric.line_reads_of(line) == reads_before && $realtime < deadline) @(posedge core_pll_clk);
        if (u_fabric.line_reads_of(line) == reads_before) bench_error($sformatf("line %h of queue %0d never read", line, q));
        for (int e = 0; e < 2; e++) post_refill_entry(q, round);
        ring(q);
        wait_done(10000.0);
      end
    end
    check_cursors(queues[0]);
    check_cursors(queues[1]);
  endtask

  // One-entry outbound frames, or inbound entries with a frame each
  task automatic post_refill_entry(int q, int round);
    if (host.inbound[q]) begin
      void'(host.post_inbound(q, 256, random_range(0, 63), round % 4 == 1));
      u_link.send(host.inbound_frame(q, 256));
    end else begin
      void'(host.post_outbound(q, random_range(200, 400), random_range(0, 63), 1'b1, round % 4 == 1));
    end
  endtask

  // Takes that meet the return of a line's second read. Each round posts the first half of a line and waits
  // for its read, then posts the second half, which the engine reads ahead into the same line, and sends a frame
  // over all four entries timed against that read's return, one core cycle later in each round. Over the rounds
  // the frame's first take falls in every cycle around the read's last row. A read-ahead decided from the rows
  // as they were before that row would read the line a third time, after the frame has taken it, and fill the
  // next lap's rows with its entries, so the next line would go unread and the next frame land in old buffers.
  task automatic line_return_takes(int first_offset = -28, int rounds = 32);
    int queues [$];
    set_latency(136.0);
    pick_free_queues(3, queues);
    foreach (queues[i]) add_queue(queues[i], 1'b1, 4);
    bench_note($sformatf("takes against second line reads on queues %0d %0d %0d, frames %0d to %0d ns from the return",
                         queues[0], queues[1], queues[2], first_offset, first_offset + rounds - 1));
    fork
      line_return_queue(queues[0], first_offset, rounds, 0);
      line_return_queue(queues[1], first_offset, rounds, rounds / 3);
      line_return_queue(queues[2], first_offset, rounds, 2 * rounds / 3);
    join
    foreach (queues[i]) check_cursors(queues[i]);
  endtask

  // Wait for a further read of a line, after the doorbell that posted entries into it
  task automatic wait_line_read(int q, longint line, int reads_before, string half);
    realtime deadline;
    deadline = $realtime + 1000.0;
    while (u_fabric.line_reads_of(line) == reads_before && $realtime < deadline) @(posedge core_pll_clk);
    if (u_fabric.line_reads_of(line) == reads_before)
      bench_error($sformatf("queue %0d: line %h not read after the doorbell of its %s half", q, line, half));
  endtask

  // Rounds of one queue, starting at its own place in the sweep of frame times
  task automatic line_return_queue(int q, int first_offset, int rounds, int shift);
    longint line;
    int reads_before;
    int offset;
    int length;
    realtime accepted;
    realtime deadline;
    for (int round = 0; round < rounds; round++) begin
      offset = first_offset + (round + shift) % rounds;
      line = host.ring_base[q] + 16 * (host.producer[q] % host.ring_size(q));

      // Post the first half of the line and wait for its read to return
      reads_before = u_fabric.line_reads_of(line);
      for (int e = 0; e < 2; e++) void'(host.post_inbound(q, 16, random_range(0, 63), chance(20)));
      ring(q);
      wait_line_read(q, line, reads_before, "first");
      #(latency_cycles * core_period + 20.0);

      // Post the second half and time the frame against the read that it starts
      reads_before = u_fabric.line_reads_of(line);
      for (int e = 0; e < 2; e++) void'(host.post_inbound(q, 16, random_range(0, 63), chance(20)));
      ring(q);
      wait_line_read(q, line, reads_before, "second");
      accepted = $realtime;
      #(latency_cycles * core_period + offset);
      length = 48 + random_range(1, 16);
      u_link.send(host.inbound_frame(q, length));

      // Wait for the four entries to complete
      deadline = $realtime + 2000.0;
      while (model.completed[q] < host.producer[q] && $realtime < deadline) #5;
      if (model.completed[q] < host.producer[q]) begin
        bench_error($sformatf("queue %0d: frame sent %0.0f ns after the read of line %h did not complete its entries", q,
                              $realtime - accepted, line));
        return;
      end
    end
  endtask

  // Wait until part of the traffic has completed, then check that the rest is in flight
  task automatic wait_progress(int status_count);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (model.status_writes < status_count && $realtime < deadline) #5;
    if (model.outstanding() == 0) bench_error("the reset came after the traffic had finished");
    bench_note($sformatf("%0d status words written, %0d transfers outstanding", model.status_writes, model.outstanding()));
  endtask

  // Traffic for the reset runs
  task automatic reset_traffic(int queues [$], int entries);
    for (int i = 0; i < 4; i++) add_queue(queues[i], i >= 2, 6);
    for (int i = 2; i < 4; i++) begin
      for (int e = 0; e < entries + 4; e++) void'(host.post_inbound(queues[i], 256, random_range(0, 63), 1'b1));
    end
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < entries; e++)
        void'(host.post_outbound(queues[i], random_range(100, 400), random_range(0, 63), e % 2 == 1, 1'b1));
    end
    for (int e = 0; e < entries / 2; e++) begin
      for (int i = 2; i < 4; i++) u_link.send(host.inbound_frame(queues[i], random_range(300, 500)));
    end
    for (int i = 0; i < 4; i++) ring(queues[i]);
  endtask

  // Core reset alone in mid traffic
  task automatic run_reset_core();
    int queues [$];
    qde_tb_frame frame;
    logic [31:0] written;
    bit ready;
    bit write_error;
    int attempt;
    realtime released;
    set_latency(159.0);
    bring_up();
    pick_queues(4, queues);
    reset_traffic(queues, 24);
    wait_progress(30);

    // Frames that keep arriving through the reset
    u_link.rx_frames.delete();
    u_link.rx_gap_percent = 60;
    for (int f = 0; f < 40; f++) begin
      frame = host.inbound_frame(queues[2 + f % 2], random_range(32, 200));
      frame.need_entries = 0;
      u_link.send(frame);
    end
    wait_refill(300.0, "core reset");
    @(posedge core_pll_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    bench_note("core reset asserted");
    model.core_reset();
    host.forget();
    #30;
    release_core();
    released = $realtime;
    bench_note("core reset released");

    // Poll STATUS with a core register write in the next address phase
    ready = 0;
    written = 32'h0;
    attempt = 0;
    while (!ready && attempt < 200) begin
      u_ahb.lock();
      u_ahb.ops.delete();
      u_ahb.add(1'b0, REG_STATUS, '0);
      u_ahb.add(1'b1, REG_INT_ADDR_LO, 32'(attempt + 1) << 5);
      u_ahb.execute();
      ready = u_ahb.ops[0].rdata[0];
      write_error = u_ahb.ops[1].error;
      u_ahb.unlock();
      if (ready && write_error) bench_error("core register write in the cycle CORE_READY reads 1 got ERROR");
      if (!write_error && u_ahb.ops[1].started < released + 100.0 * core_period)
        bench_error("core register write during the state table sweep did not get ERROR");
      if (!write_error) written = 32'(attempt + 1) << 5;
      attempt++;
    end
    if (!ready) bench_error("CORE_READY never returned after the core reset");
    model.core_ready_seen();
    bench_note($sformatf("core ready after %0d polls", attempt));
    expect_register(REG_INT_ADDR_LO, written, "INT_ADDR_LO after the first write");
    expect_register(REG_CTRL, 32'h0, "CTRL after core reset");
    expect_register(host.queue_register(queues[0], Q_CFG), 32'h0, "Q_CFG after core reset");
    expect_register(host.queue_register(queues[2], Q_CURSORS), 32'h0, "Q_CURSORS after core reset");

    // Frames that started after the core was ready are dropped, not placed
    wait_link_idle(5000.0);
    #200;
    u_link.rx_gap_percent = 0;
    model.core_settled();
    check_errors(1);

    // New work after the reset
    start_engine();
    pick_queues(4, queues);
    reset_traffic(queues, 10);
    wait_done(20000.0);

    // Core resets in a frame that has run out of transmit credits
    cut_frame_reset(-10.0);
    cut_frame_reset(300.0);
    cut_frame_reset(2.0);
    closing_checks();
  endtask

  // Reset the core for 20 ns while a frame waits on lnk_tx with no credit held, and grant credits again
  // credit_after ns after the release (a negative figure grants them during the reset). The frame must end
  // with an abort beat before the next frame starts.
  task automatic cut_frame_reset(realtime credit_after);
    int chosen [$];
    int q;
    int beats_before;
    int beats_at_reset;
    realtime deadline;
    pick_free_queues(1, chosen);
    q = chosen[0];

    // Stop granting credits and send a frame longer than the credits held
    u_link.tx_credit_percent = 0;
    #10;
    beats_before = u_link.tx_received;
    add_queue(q, 1'b0, 4);
    for (int e = 0; e < 3; e++) void'(host.post_outbound(q, 4096, 0, e == 2, 1'b0));
    ring(q);
    deadline = $realtime + 5000.0;
    while ((u_link.tx_credits_held() != 0 || model.tx_frame == null) && $realtime < deadline) #10;
    #20;
    if (u_link.tx_credits_held() != 0 || model.tx_frame == null) begin
      bench_error($sformatf("queue %0d: the frame did not stop for lack of credits", q));
      u_link.tx_credit_percent = 100;
      return;
    end
    beats_at_reset = u_link.tx_received;
    bench_note($sformatf("queue %0d: frame stopped after %0d beats with no credit held", q, beats_at_reset - beats_before));
    bench_note($sformatf("core reset, credits from %0.0f ns after its release", credit_after));

    // Reset the core alone
    @(posedge core_pll_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    model.core_reset();
    host.forget();
    if (credit_after < 0) begin
      #(20.0 + credit_after);
      u_link.tx_credit_percent = 100;
      #(-credit_after);
    end else begin
      #20;
    end
    release_core();
    if (credit_after >= 0) begin
      #(credit_after);
      u_link.tx_credit_percent = 100;
    end

    // Look for the abort beat once the core is ready and credits have come
    #20;
    wait_ready(2000.0);
    model.core_ready_seen();
    model.core_settled();
    bench_note($sformatf("lnk_tx beats since the reset: %0d", u_link.tx_received - beats_at_reset));

    // A new frame on the same queue after the reset
    start_engine();
    add_queue(q, 1'b0, 4);
    void'(host.post_outbound(q, 300, 0, 1'b1, 1'b0));
    ring(q);
    wait_done(5000.0);
  endtask

  // Outbound one-entry frames of 256 bytes on more queues, so that every data tag stays out
  task automatic tag_traffic(int count, int entries);
    int queues [$];
    pick_free_queues(count, queues);
    foreach (queues[i]) begin
      add_queue(queues[i], 1'b0, 6);
      for (int e = 0; e < entries; e++) void'(host.post_outbound(queues[i], 256, random_range(0, 63), 1'b1, 1'b0));
    end
    foreach (queues[i]) ring(queues[i]);
  endtask

  // Link reset alone in mid traffic
  task automatic run_reset_link();
    int queues [$];
    longint lines [$];
    logic [31:0] value;
    int sent_before;
    int tags;
    realtime deadline;
    set_latency(159.0);
    bring_up();
    pick_queues(4, queues);
    reset_traffic(queues, 24);
    tag_traffic(6, 48);
    wait_progress(30);
    u_link.rx_hold = 1;

    // Reset a few ns after an outbound entry is accepted while all 32 data tags are out, so that its
    // acceptance may still be in flight and a read split off a dispatched entry waits for a tag
    wait_refill(300.0, "link reset");
    deadline = $realtime + 3000.0;
    tags = 0;
    while (tags < 32 && $realtime < deadline) begin
      sent_before = model.entries_sent;
      @(posedge link_pll_clk);
      #0.2;
      if (model.entries_sent == sent_before || u_fabric.data_tags_out() < 32) continue;
      #(random_range(0, 50) * 0.1);
      @(posedge link_pll_clk);
      #(LINK_PERIOD / 4.0);
      tags = u_fabric.data_tags_out();
    end
    if (tags < 32) bench_error("no outbound entry was accepted while all 32 data tags were out");
    link_rst_n = 1'b0;
    u_link.tx_credit_percent = 0;
    u_fabric.lines_outstanding(lines);
    bench_note($sformatf("link reset asserted with %0d data tags out and %0d line reads in flight", tags, lines.size()));
    model.flush_grace = 2.0 * core_period;
    model.link_reset();
    damage_discarded_return();
    #60;
    read_register(REG_STATUS, value);
    if (value[1]) bench_error("STATUS.LINK_READY reads 1 during a link reset");
    #20;

    // A credit in the last ignored cycle and in the first counted one
    @(negedge link_pll_clk);
    link_rst_n = 1'b1;
    u_link.force_credit = 1;
    bench_note("link reset released");
    repeat (2) @(posedge link_pll_clk);
    #0.2;
    u_link.force_credit = 0;
    @(posedge link_pll_clk);
    #0.2;
    if (u_link.tx_granted != 1) bench_error($sformatf("bench counted %0d credits from the first cycles", u_link.tx_granted));

    // One credit allows exactly one beat
    #800;
    bench_note($sformatf("%0d beat sent with the first credit", u_link.tx_received));
    u_link.tx_credit_percent = 100;
    wait_ready(2000.0);
    #1000;
    model.link_settled();
    u_link.rx_hold = 0;
    bench_note("inbound traffic resumed");
    wait_done(20000.0);
    if (model.reset_statuses == 0) bench_error("no entry completed with RESET after the link reset");
    bench_note($sformatf("%0d entries completed with RESET", model.reset_statuses));
    if (model.window_entries == 0) bench_error("no outbound entry was sent in the 20 ns before the link reset");
    bench_note($sformatf("%0d outbound entries sent in the 20 ns before the reset, %0d of them completed with RESET",
                         model.window_entries, model.window_resets));
    bench_note($sformatf("%0d inbound entries closed by a write beat with no byte enabled", model.empty_writes));
    if (model.first_after_reset) bench_error("no frame was sent on lnk_tx after the link reset");
    bench_note($sformatf("%0d data reads issued past the link flush, %0d of them for an entry that completed with RESET",
                         model.reads_after_reset, model.reset_entries_read));
    closing_checks();
  endtask

  // Damage two data reads that return after the link flush: the first beat of one with an uncorrectable and
  // a corrected word, the first beat of the other with a read error. The faults are taken away once each read
  // has returned. The engine discards both beats and must still report them.
  task automatic damage_discarded_return();
    int picks [$];
    int tag;
    longint address;
    string fault;
    foreach (u_fabric.waiting[i]) begin
      if (u_fabric.waiting[i].tag < 32 && u_fabric.waiting[i].due > u_fabric.cycle + 30) picks.push_front(i);
    end
    if (picks.size() < 2) begin
      bench_error("fewer than two data reads left to return after the link flush");
      return;
    end
    for (int p = 0; p < 2; p++) begin
      tag = u_fabric.waiting[picks[p]].tag;
      address = u_fabric.waiting[picks[p]].address;
      if (p == 0) begin
        memory.add_double_fault(address);
        memory.add_single_fault(address + 8);
        fault = "double and single error";
      end else begin
        memory.add_error_fault(address);
        fault = "read error";
      end
      bench_note($sformatf("data read of tag %0d at %h damaged (%s), due %0d cycles after the link reset", tag, address,
                           fault, u_fabric.waiting[picks[p]].due - u_fabric.cycle));
      clear_faults_after_return(tag, address);
    end
  endtask

  // Take a read's faults away once it has returned
  task automatic clear_faults_after_return(int tag, longint address);
    fork
      begin
        while (u_fabric.tag_busy[tag]) @(posedge core_pll_clk);
        memory.single_fault.delete(address >>> 5);
        memory.double_fault.delete(address >>> 5);
        memory.error_fault.delete(address >>> 5);
      end
    join_none
  endtask

  // Fabric reset alone in mid traffic
  task automatic run_reset_fabric();
    int queues [$];
    qde_tb_frame frame;
    logic [31:0] config_value;
    int producer;
    set_latency(159.0);
    bring_up();
    pick_queues(5, queues);
    reset_traffic(queues, 16);

    // Events that the fabric reset must clear
    frame = host.inbound_frame(queues[2], 64);
    frame.single_words[0][0] = 1'b1;
    u_link.rx_frames.push_front(frame);
    frame = host.inbound_frame(queues[4], 40);
    frame.need_entries = 0;
    u_link.rx_frames.push_front(frame);
    wait_progress(20);
    check_errors(0);

    // Post more entries, then reset the fabric during their doorbell
    wait_refill(300.0, "fabric reset");
    for (int e = 0; e < 4; e++) void'(host.post_outbound(queues[0], 200, random_range(0, 63), 1'b1, 1'b1));
    producer = host.producer[queues[0]];
    model.events_uncertain = 1;
    model.doorbell_started(queues[0], producer);
    fork
      begin
        bit error;
        logic [31:0] unused;
        u_ahb.transfer(1'b1, REG_DOORBELL, {16'(producer), 10'b0, 6'(queues[0])}, unused, error);
      end
      begin
        repeat (2) @(posedge ahb_hclk);
        #(FABRIC_PERIOD / 4.0);
        ahb_hresetn = 1'b0;
        model.fabric_reset();
        bench_note("fabric reset asserted");
      end
    join
    #20;

    // Transfers in the last ignored cycle and in the first handled one
    u_ahb.lock();
    u_ahb.ignore_reset = 1;
    u_ahb.ops.delete();
    u_ahb.add(1'b1, REG_CTRL, 32'h0);
    u_ahb.add(1'b0, host.queue_register(queues[1], Q_CFG), '0);
    fork
      release_fabric();
      begin
        @(negedge ahb_hclk);
        #0.1;
        u_ahb.execute();
      end
    join
    u_ahb.ignore_reset = 0;
    config_value = u_ahb.ops[1].rdata;
    if (u_ahb.ops[1].error || config_value != (32'h200 | host.size_log2[queues[1]]))
      bench_error($sformatf("first access after the fabric reset read Q_CFG %h", config_value));
    u_ahb.unlock();
    bench_note("fabric reset released");
    expect_register(REG_CTRL, 32'h1, "CTRL after a write in the fabric reset");
    expect_register(REG_ERROR, 32'h0, "ERROR after the fabric reset");
    expect_register(REG_DROP_QUEUE, 32'h0, "DROP_QUEUE after the fabric reset");

    // Short resets at three points of a core read, while the traffic still runs
    for (int delay = 0; delay < 3; delay++)
      short_fabric_reset(host.queue_register(queues[1], Q_CFG), 32'h200 | host.size_log2[queues[1]], delay);

    // Ring again, since the doorbell in flight may have been lost
    ring(queues[0]);
    #200;
    model.events_uncertain = 0;
    wait_done(20000.0);
    closing_checks();
  endtask

  // Reset the fabric domain briefly while a core register read waits for its answer, then read in the first cycle
  task automatic short_fabric_reset(logic [11:0] address, logic [31:0] expected, int delay);
    bit uncertain_before;
    uncertain_before = model.events_uncertain;
    model.events_uncertain = 1;
    fork
      begin
        bit error;
        logic [31:0] unused;
        u_ahb.transfer(1'b0, address, '0, unused, error);
      end
      begin
        @(posedge ahb_hclk);
        while (ahb_hreadyout) @(posedge ahb_hclk);
        repeat (delay) @(posedge ahb_hclk);
        #(FABRIC_PERIOD / 4.0);
        ahb_hresetn = 1'b0;
        model.fabric_reset();
        bench_note("short fabric reset asserted with a core read in flight");
      end
    join
    u_ahb.lock();
    u_ahb.ignore_reset = 1;
    u_ahb.ops.delete();
    u_ahb.add(1'b0, REG_ID, '0);
    u_ahb.add(1'b0, address, '0);
    fork
      release_fabric();
      begin
        @(negedge ahb_hclk);
        #0.1;
        u_ahb.execute();
      end
    join
    u_ahb.ignore_reset = 0;
    check_op(1, 0, WAITS_CORE, 1, expected, "core register read in the first cycle after a short fabric reset");
    u_ahb.unlock();
    model.events_uncertain = uncertain_before;
  endtask

  // Wait states of check_op: a count, any, or the core register range
  localparam int WAITS_ANY = -1;
  localparam int WAITS_CORE = -2;

  // Check the response, wait states and read data of one transfer
  function automatic void check_op(int index, bit error, int waits, bit compare, logic [31:0] expected, string name);
    string seen;
    string wanted;
    string wanted_waits;
    bit waits_wrong;
    seen = "OKAY";
    if (u_ahb.ops[index].error) seen = "ERROR";
    wanted = "OKAY";
    if (error) wanted = "ERROR";
    wanted_waits = $sformatf("%0d wait states", waits);
    waits_wrong = u_ahb.ops[index].waits != waits;
    if (waits == WAITS_ANY) begin
      wanted_waits = "any wait states";
      waits_wrong = 0;
    end
    if (waits == WAITS_CORE) begin
      wanted_waits = $sformatf("%0d to %0d wait states", CORE_WAITS_MIN, CORE_WAITS_MAX);
      waits_wrong = u_ahb.ops[index].waits < CORE_WAITS_MIN || u_ahb.ops[index].waits > CORE_WAITS_MAX;
    end
    if (u_ahb.ops[index].error != error || waits_wrong || (compare && u_ahb.ops[index].rdata != expected))
      bench_error($sformatf("%s: %s after %0d wait states, data %h (expected %s with %s, data %h)", name, seen,
                            u_ahb.ops[index].waits, u_ahb.ops[index].rdata, wanted, wanted_waits, expected));
  endfunction

  // Count output changes while a capture runs
  int capture_changes [4];
  bit capture_watch = 0;

  always @(hst_rsp_ready) if (capture_watch) capture_changes[0]++;
  always @(lnk_rx_credit) if (capture_watch) capture_changes[1]++;
  always @(ahb_hreadyout) if (capture_watch) capture_changes[2]++;
  always @(ahb_hresp) if (capture_watch) capture_changes[3]++;

  // Give one controller its capture pulses and return to shift
  task automatic capture(int domain, string name);
    occ_sel = 3'(1 << domain);
    #40;
    foreach (capture_changes[i]) capture_changes[i] = 0;
    capture_watch = 1;
    scan_en = 1'b0;
    #40;
    capture_watch = 0;
    scan_en = 1'b1;
    #40;
    bench_note($sformatf("%s capture: %0d, %0d, %0d and %0d changes of hst_rsp_ready, lnk_rx_credit, ahb_hreadyout and ahb_hresp",
                         name, capture_changes[0], capture_changes[1], capture_changes[2], capture_changes[3]));
    if (domain != 0 && capture_changes[0] != 0) bench_error($sformatf("core domain clocked in the %s capture", name));
    if (domain != 1 && capture_changes[1] != 0) bench_error($sformatf("link domain clocked in the %s capture", name));
    if (domain != 2 && capture_changes[2] + capture_changes[3] != 0)
      bench_error($sformatf("fabric domain clocked in the %s capture", name));
    foreach (capture_changes[i]) begin
      if (capture_changes[i] > 2) bench_error($sformatf("an output changed %0d times in the %s capture", capture_changes[i], name));
    end
  endtask

  // Scan chain record of the shift, one pattern bit driven and one scan_out bit seen per pulse
  localparam int SCAN_CHAINS = 16;
  localparam int SCAN_COMPARED = 64;
  localparam int SCAN_PULSES_MAX = 4096;
  logic scan_driven [SCAN_CHAINS][SCAN_PULSES_MAX];
  logic scan_seen [SCAN_CHAINS][SCAN_PULSES_MAX];
  logic [31:0] scan_pattern [SCAN_CHAINS];
  int scan_pulses;
  bit scan_moved;

  // Give one scan_clk pulse at 100 MHz with the next pattern bit on every scan_in
  task automatic scan_pulse();
    logic [15:0] previous;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_pattern[chain] ^= scan_pattern[chain] << 13;
      scan_pattern[chain] ^= scan_pattern[chain] >> 17;
      scan_pattern[chain] ^= scan_pattern[chain] << 5;
      scan_in[chain] = scan_pattern[chain][0];
      scan_driven[chain][scan_pulses] = scan_pattern[chain][0];
    end
    previous = scan_out;
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    if (scan_out !== previous) scan_moved = 1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_seen[chain][scan_pulses] = scan_out[chain];
    scan_pulses++;
  endtask

  // Find the shortest length at which a chain repeats its pattern, plain or inverted, over the
  // last SCAN_COMPARED pulses or more, or 0 if there is none
  function automatic int scan_length(int chain);
    logic inverted;
    bit repeated;
    for (int length = 1; length <= scan_pulses - SCAN_COMPARED + 1; length++) begin
      inverted = scan_seen[chain][length - 1] ^ scan_driven[chain][0];
      repeated = 1;
      for (int pulse = length - 1; pulse < scan_pulses && repeated; pulse++)
        repeated = scan_seen[chain][pulse] === (scan_driven[chain][pulse - length + 1] ^ inverted);
      if (repeated) return length;
    end
    return 0;
  endfunction

  // Give scan_clk pulses at 100 MHz in shift and check that every domain took them
  task automatic scan_shift();
    bit fabric_shifted;
    int lengths [SCAN_CHAINS];
    int found;
    int flops;
    string listed;
    scan_pulses = 0;
    scan_moved = 0;
    foreach (scan_pattern[chain]) scan_pattern[chain] = 32'h9E37_79B9 * (chain + 1);

    // Two pulses move the fabric slave on from its ERROR cycle where no chain is stitched
    u_ahb.drive_address(0);
    foreach (capture_changes[i]) capture_changes[i] = 0;
    capture_watch = 1;
    repeat (2) scan_pulse();
    capture_watch = 0;
    u_ahb.drive_idle();
    bench_note($sformatf("shift: %0d and %0d changes of ahb_hreadyout and ahb_hresp in two scan_clk pulses",
                         capture_changes[2], capture_changes[3]));
    fabric_shifted = capture_changes[2] != 0;

    // Shift on until the link side has returned all 128 receive credits of its reset, so that
    // lnk_rx_credit falls once only if scan_clk reaches the link registers
    foreach (capture_changes[i]) capture_changes[i] = 0;
    capture_watch = 1;
    repeat (140) scan_pulse();
    capture_watch = 0;
    bench_note($sformatf("shift: %0d changes of lnk_rx_credit in 140 scan_clk pulses", capture_changes[1]));

    // Without chains scan_out stays constant and the functional outputs show the shift
    if (!scan_moved) begin
      bench_note("shift: scan_out constant, so the functional outputs are checked");
      if (!fabric_shifted) bench_error("the fabric domain took no scan_clk pulse in shift");
      if (lnk_rx_credit !== 1'b0 || capture_changes[1] != 1)
        bench_error("the link domain did not return its reset credits under scan_clk in shift");
      scan_in = '0;
      return;
    end

    // With chains scan_en makes every flop take its SI, so the functional outputs only carry chain
    // data. Every chain must instead pass its pattern through at one fixed length. The stitch keeps
    // each chain inside one domain and gives every domain a chain.
    bench_note("shift: scan_out moves, so each scan chain must pass its pattern through");
    lengths = '{default: 0};
    found = 0;
    while (found < SCAN_CHAINS && scan_pulses + 32 <= SCAN_PULSES_MAX) begin
      repeat (32) scan_pulse();
      found = 0;
      foreach (lengths[chain]) begin
        if (lengths[chain] == 0) lengths[chain] = scan_length(chain);
        if (lengths[chain] != 0) found++;
      end
    end

    // Report the measured lengths
    flops = 0;
    listed = "";
    foreach (lengths[chain]) begin
      flops += lengths[chain];
      listed = {listed, $sformatf(" %0d", lengths[chain])};
    end
    bench_note($sformatf("shift: chain lengths%s (%0d flops) after %0d scan_clk pulses", listed, flops, scan_pulses));
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0)
        bench_error($sformatf("scan chain %0d did not pass its pattern through to scan_out[%0d] in %0d scan_clk pulses",
                              chain, chain, scan_pulses));
    end
    scan_in = '0;
  endtask

  // At-speed capture with the reset synchronizers bypassed, one domain per pattern
  task automatic capture_test();
    bench_note("capture pulses in test mode");
    port_checks = 0;
    u_link.stopped = 1;
    u_fabric.stopped = 1;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #40;
    ahb_hresetn = 1'b1;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // A byte read waits on the bus, so the first fabric pulse takes its address phase
    u_ahb.ops.delete();
    u_ahb.add(1'b0, REG_ID, '0, 3'd0);
    u_ahb.drive_address(0);
    capture(2, "fabric");
    if (ahb_hreadyout !== 1'b0) bench_error("a transfer ended within the two pulses of the fabric capture");
    u_ahb.drive_idle();
    capture(1, "link");
    capture(0, "core");
    if (hst_rsp_ready !== 1'b1) bench_error("hst_rsp_ready is low after the core capture with core_rst_n high");

    scan_shift();

    // Leave test mode in reset
    ahb_hresetn = 1'b0;
    link_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #20;
    test_mode = 1'b0;
    scan_en = 1'b0;
    occ_sel = 3'b000;
    #40;
    port_checks = 1;
    u_link.stopped = 0;
    u_fabric.stopped = 0;
  endtask

  // Register map, responses and drops
  task automatic run_registers();
    int queues [$];
    logic [31:0] value;
    qde_tb_frame frame;
    set_latency(60.0);
    capture_test();
    release_fabric();
    release_link();
    #3;
    release_core();
    wait_ready(2000.0);
    pick_queues(6, queues);

    // Reset values
    bench_note("reset values");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h3, "STATUS");
    expect_register(REG_ERROR, 32'h0, "ERROR");
    expect_register(REG_DROP_QUEUE, 32'h0, "DROP_QUEUE");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_INT_ADDR_LO, 32'h0, "INT_ADDR_LO");
    expect_register(REG_INT_ADDR_HI, 32'h0, "INT_ADDR_HI");
    expect_register(REG_DOORBELL, 32'h0, "DOORBELL");
    foreach (queues[i]) begin
      for (int field = 0; field < 16; field += 4)
        expect_register(host.queue_register(queues[i], field), 32'h0, "queue register");
    end

    // Writable fields
    bench_note("read and write");
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0, "CTRL");
    write_register(REG_INT_ADDR_LO, 32'hFFFF_FFFF);
    expect_register(REG_INT_ADDR_LO, 32'hFFFF_FFE0, "INT_ADDR_LO");
    write_register(REG_INT_ADDR_HI, 32'hA5A5_5A5A);
    expect_register(REG_INT_ADDR_HI, 32'hA5A5_5A5A, "INT_ADDR_HI");
    write_register(host.queue_register(queues[0], Q_BASE_LO), 32'hFFFF_FFFF);
    expect_register(host.queue_register(queues[0], Q_BASE_LO), 32'hFFFF_FFC0, "Q_BASE_LO");
    write_register(host.queue_register(queues[0], Q_BASE_HI), 32'h1234_5678);
    expect_register(host.queue_register(queues[0], Q_BASE_HI), 32'h1234_5678, "Q_BASE_HI");
    write_register(host.queue_register(queues[0], Q_CFG), 32'hFFFF_FCF5);
    expect_register(host.queue_register(queues[0], Q_CFG), 32'h0000_0005, "Q_CFG");
    write_register(host.queue_register(queues[0], Q_CFG), 32'h0000_0107);
    expect_register(host.queue_register(queues[0], Q_CFG), 32'h0000_0107, "Q_CFG");
    write_register(host.queue_register(queues[0], Q_CURSORS), 32'hFFFF_FFFF);
    expect_register(host.queue_register(queues[0], Q_CURSORS), 32'h0, "Q_CURSORS");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID");
    write_register(REG_STATUS, 32'h0);
    write_register(REG_DROP_QUEUE, 32'h3F);
    expect_register(REG_DROP_QUEUE, 32'h0, "DROP_QUEUE");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h100 : (i == 2) ? 12'h3FC : (i == 3) ? 12'h800 : 12'hFFC;
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unlisted offset");
    end

    // Check wait states and responses in one pipelined sequence
    bench_note("wait states and responses");
    u_ahb.lock();
    u_ahb.ops.delete();
    u_ahb.add(1'b0, REG_ID, '0);
    u_ahb.add(1'b0, REG_CTRL, '0);
    u_ahb.add(1'b0, REG_STATUS, '0);
    u_ahb.add(1'b1, REG_INT_ADDR_LO, 32'h0000_1240);
    u_ahb.add(1'b0, REG_INT_ADDR_LO, '0);
    u_ahb.add(1'b0, REG_ERROR, '0, 3'd2, HTRANS_SEQ);
    u_ahb.add(1'b0, REG_ID, '0, 3'd2, HTRANS_IDLE);
    u_ahb.add(1'b0, REG_ID, '0, 3'd2, HTRANS_BUSY);
    u_ahb.add(1'b1, REG_CTRL, 32'h1, 3'd0);
    u_ahb.add(1'b0, REG_CTRL, '0);
    u_ahb.add(1'b1, 12'h006, 32'h1);
    u_ahb.add(1'b0, REG_ID, '0, 3'd1);
    u_ahb.add(1'b0, REG_ID, '0, 3'd3);
    u_ahb.add(1'b1, REG_CTRL, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b0, 3);
    u_ahb.add(1'b0, REG_CTRL, '0);
    u_ahb.add(1'b0, REG_ID, '0, 3'd2, HTRANS_NONSEQ, 1'b0, 2);
    u_ahb.add(1'b0, REG_ID, '0);
    u_ahb.execute();
    check_op(0, 0, FABRIC_WAITS, 1, ID_VALUE, "ID read in a pipeline");
    check_op(1, 0, WAITS_CORE, 1, 32'h0, "CTRL read in a pipeline");
    check_op(2, 0, FABRIC_WAITS, 1, 32'h3, "STATUS read in a pipeline");
    check_op(3, 0, WAITS_CORE, 0, 32'h0, "INT_ADDR_LO write in a pipeline");
    check_op(4, 0, WAITS_CORE, 1, 32'h0000_1240, "INT_ADDR_LO read right after its write");
    check_op(5, 0, FABRIC_WAITS, 1, 32'h0, "SEQ read of ERROR");
    check_op(6, 0, 0, 0, 32'h0, "IDLE transfer");
    check_op(7, 0, 0, 0, 32'h0, "BUSY transfer");
    check_op(8, 1, WAITS_ANY, 0, 32'h0, "byte write");
    check_op(9, 0, WAITS_CORE, 1, 32'h0, "CTRL after a byte write");
    check_op(10, 1, WAITS_ANY, 0, 32'h0, "unaligned write");
    check_op(11, 1, WAITS_ANY, 0, 32'h0, "halfword read");
    check_op(12, 1, WAITS_ANY, 0, 32'h0, "doubleword read");
    check_op(14, 0, WAITS_CORE, 1, 32'h0, "CTRL after a write to another slave");
    check_op(16, 0, FABRIC_WAITS, 1, ID_VALUE, "ID read after another slave's wait states");
    u_ahb.unlock();

    // Doorbell to a disabled queue moves the producer cursor only
    bench_note("doorbell to a disabled queue");
    start_engine();
    add_queue(queues[1], 1'b0, 3);
    set_queue_enable(queues[1], 1'b0);
    for (int e = 0; e < 3; e++) void'(host.post_outbound(queues[1], 100, random_range(0, 63), 1'b1, e == 2));
    ring(queues[1]);
    #600;
    expect_register(host.queue_register(queues[1], Q_CURSORS), 32'h0000_0003, "Q_CURSORS of a disabled queue");
    if (u_fabric.line_reads_of(host.ring_base[queues[1]]) != 0) bench_error("disabled queue's ring was read");
    set_queue_enable(queues[1], 1'b1);
    wait_done(5000.0);
    expect_register(host.queue_register(queues[1], Q_CURSORS), 32'h0003_0003, "Q_CURSORS after enabling");

    // Frames that find no posted entry
    bench_note("dropped frames");
    add_queue(queues[2], 1'b1, 3);
    add_queue(queues[3], 1'b1, 3);
    set_queue_enable(queues[3], 1'b0);
    frame = host.inbound_frame(queues[2], 300);
    frame.need_entries = 0;
    u_link.send(frame);
    frame = host.inbound_frame(queues[3], 40);
    frame.need_entries = 0;
    u_link.send(frame);
    frame = host.inbound_frame(queues[1], 33);
    frame.need_entries = 0;
    u_link.send(frame);

    // Frames of one beat, with and without a full last beat
    frame = host.inbound_frame(queues[2], 20);
    frame.need_entries = 0;
    u_link.send(frame);
    frame = host.inbound_frame(queues[3], 32);
    frame.need_entries = 0;
    u_link.send(frame);
    frame = host.inbound_frame(queues[5], 2000);
    frame.need_entries = 0;
    frame.double_words[2][1] = 1'b1;
    u_link.send(frame);
    wait_done(5000.0);
    check_errors(0);
    expect_register(REG_DROP_QUEUE, 32'(queues[5]), "DROP_QUEUE");

    // ERROR bits clear on a write of 1 only
    write_register(REG_ERROR, 32'h0);
    read_register(REG_ERROR, value);
    if (!value[ERR_RX_DROPPED]) bench_error("writing 0 cleared RX_DROPPED");
    check_errors(1);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing");

    // A frame that runs out of entries in its middle
    bench_note("frame longer than its posted entries");
    for (int e = 0; e < 2; e++) void'(host.post_inbound(queues[2], 64, random_range(0, 63), e == 1));
    ring(queues[2]);
    frame = host.inbound_frame(queues[2], 200);
    frame.need_entries = 0;
    frame.single_words[0][0] = 1'b1;
    frame.double_words[5][0] = 1'b1;
    #300;
    u_link.send(frame);
    wait_done(5000.0);
    check_errors(1);
    expect_register(REG_DROP_QUEUE, 32'(queues[2]), "DROP_QUEUE after a cut frame");

    // A frame right behind the one that takes the last posted entry finds none
    bench_note("frame behind the last posted entry");
    void'(host.post_inbound(queues[2], 64, random_range(0, 63), 1'b0));
    ring(queues[2]);
    #300;
    u_link.send(host.inbound_frame(queues[2], 10));
    frame = host.inbound_frame(queues[2], 10);
    frame.need_entries = 0;
    u_link.send(frame);
    wait_done(5000.0);
    check_errors(1);

    // Frames for an outbound queue while it dispatches, so that some takes meet its stage updates
    bench_note("frames for an outbound queue that dispatches");
    for (int e = 0; e < 6; e++) void'(host.post_outbound(queues[1], 256, random_range(0, 63), e == 5, 1'b0));
    ring(queues[1]);
    #65;
    for (int f = 0; f < 12; f++) begin
      frame = host.inbound_frame(queues[1], random_range(1, 32));
      frame.need_entries = 0;
      u_link.send(frame);
    end
    wait_done(5000.0);
    check_errors(1);

    // CTRL.ENABLE holds every queue
    bench_note("CTRL.ENABLE");
    set_engine(1'b0);
    void'(host.post_outbound(queues[1], 64, 5, 1'b1, 1'b1));
    ring(queues[1]);
    #500;
    if (model.outstanding() == 0) bench_error("entry completed while CTRL.ENABLE is clear");
    set_engine(1'b1);
    wait_done(5000.0);

    // The frame in progress finishes when its queue or the engine is disabled
    disable_in_frame(queues[4], 1'b0);
    disable_in_frame(queues[4], 1'b1);
    closing_checks();
  endtask

  // Disable a queue, or the engine, once the first entry of an eight-entry frame has been sent
  task automatic disable_in_frame(int q, bit engine);
    int sent_before;
    if (engine) bench_note("disabling the engine in the middle of a frame");
    else bench_note("disabling the queue in the middle of a frame");
    if (!model.configured[q]) add_queue(q, 1'b0, 4);
    for (int e = 0; e < 8; e++) void'(host.post_outbound(q, 200, random_range(0, 63), e == 7, 1'b0));
    sent_before = model.entries_sent;
    ring(q);
    while (model.entries_sent == sent_before) #2;
    if (engine) set_engine(1'b0);
    else set_queue_enable(q, 1'b0);
    wait_done(5000.0);
    if (engine) set_engine(1'b1);
    else set_queue_enable(q, 1'b1);
  endtask

  // Run selection and verdict
  initial begin
    string name;
    int seed;
    realtime limit;
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("seeds=%d", workload_seeds)) workload_seeds = 8;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    void'($urandom(seed));
    first_seed = seed;
    run_name = name;
    check_encoder();
    bench_note($sformatf("core clock period %0.3f ns, seed %0d", core_period, seed));
    limit = 60000.0;
    if (name == "workload" || name == "workload_first_beat") limit = 15000.0 * workload_seeds;
    if (name == "transit") limit = 60000.0 + 30000.0 * workload_seeds;
    if (name == "collide") limit = 100000.0;
    fork
      begin
        #(limit);
        bench_error($sformatf("watchdog: run %s still going at %0.0f ns", name, limit));
        model.report_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (name)
      "workload": run_workload(1'b0);
      "workload_first_beat": run_workload(1'b1);
      "aligned": run_aligned();
      "offset31": run_offset31();
      "size325": run_size325();
      "queues9_12": run_queues9_12();
      "queues18": run_queues18();
      "transit": run_transit();
      "random": run_random();
      "small": run_small();
      "ecc": run_ecc();
      "collide": run_collide();
      "reset_core": run_reset_core();
      "reset_link": run_reset_link();
      "reset_fab": run_reset_fabric();
      "registers": run_registers();
      default: bench_error($sformatf("no run named %s", name));
    endcase
    bench_note($sformatf("done with %0d errors", error_count));
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
