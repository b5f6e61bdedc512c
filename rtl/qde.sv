// Abakan-QDE top

module qde (
  // Clocks and resets
  input  logic         core_pll_clk,
  input  logic         link_pll_clk,
  input  logic         ahb_hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         ahb_hresetn,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   occ_sel,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Host read requests
  output logic         hst_rd_valid,
  input  logic         hst_rd_ready,
  output logic [63:0]  hst_rd_addr,
  output logic [2:0]   hst_rd_beats,
  output logic [5:0]   hst_rd_tag,

  // Host read returns
  input  logic         hst_rsp_valid,
  output logic         hst_rsp_ready,
  input  logic [5:0]   hst_rsp_tag,
  input  logic [255:0] hst_rsp_data,
  input  logic [31:0]  hst_rsp_ecc,
  input  logic         hst_rsp_last,
  input  logic         hst_rsp_err,

  // Host writes
  output logic         hst_wr_valid,
  input  logic         hst_wr_ready,
  output logic [63:0]  hst_wr_addr,
  output logic [31:0]  hst_wr_strb,
  output logic [255:0] hst_wr_data,
  output logic [31:0]  hst_wr_ecc,

  // Link transmit
  output logic         lnk_tx_valid,
  output logic [255:0] lnk_tx_data,
  output logic [31:0]  lnk_tx_ecc,
  output logic         lnk_tx_sof,
  output logic         lnk_tx_eof,
  output logic [4:0]   lnk_tx_bytes,
  output logic [5:0]   lnk_tx_queue,
  output logic         lnk_tx_err,
  input  logic         lnk_tx_credit,

  // Link receive
  input  logic         lnk_rx_valid,
  input  logic [255:0] lnk_rx_data,
  input  logic [31:0]  lnk_rx_ecc,
  input  logic         lnk_rx_sof,
  input  logic         lnk_rx_eof,
  input  logic [4:0]   lnk_rx_bytes,
  input  logic [5:0]   lnk_rx_queue,
  input  logic         lnk_rx_err,
  output logic         lnk_rx_credit,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  import qde_pkg::*;

  // Clock controllers
  logic core_clk;
  logic link_clk;
  logic fab_clk;

  qde_occ u_occ_core (
    .pll_clk   (core_pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (occ_sel[0]),
    .clock_out (core_clk)
  );

  qde_occ u_occ_link (
    .pll_clk   (link_pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (occ_sel[1]),
    .clock_out (link_clk)
  );

  qde_occ u_occ_fab (
    .pll_clk   (ahb_hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (occ_sel[2]),
    .clock_out (fab_clk)
  );

  // Domain resets
  logic core_domain_rst_n;
  logic link_domain_rst_n;
  logic fab_domain_rst_n;

  qde_reset_sync u_reset_core (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_domain_rst_n)
  );

  qde_reset_sync u_reset_link (
    .clk       (link_clk),
    .test_mode (test_mode),
    .rst_n_in  (link_rst_n),
    .rst_n_out (link_domain_rst_n)
  );

  qde_reset_sync u_reset_fab (
    .clk       (fab_clk),
    .test_mode (test_mode),
    .rst_n_in  (ahb_hresetn),
    .rst_n_out (fab_domain_rst_n)
  );

  // Crossing resets
  // Both sides of each staging instance and record queue are reset when either domain is.
  logic cross_rst_n_pin;
  logic cross_core_rst_n;
  logic cross_link_rst_n;
  logic link_flush;
  logic core_flush;

  assign cross_rst_n_pin = core_rst_n & link_rst_n;

  qde_reset_sync u_reset_cross_core (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (cross_rst_n_pin),
    .rst_n_out (cross_core_rst_n)
  );

  qde_reset_sync u_reset_cross_link (
    .clk       (link_clk),
    .test_mode (test_mode),
    .rst_n_in  (cross_rst_n_pin),
    .rst_n_out (cross_link_rst_n)
  );

  assign link_flush = !cross_core_rst_n;
  assign core_flush = !cross_link_rst_n;

  // Core readiness in the link domain
  logic core_ready;
  logic core_ready_link;

  qde_sync u_core_ready_sync (
    .clk      (link_clk),
    .async_in (core_ready),
    .sync_out (core_ready_link)
  );

  // Error events
  logic fill_corrected;
  logic fill_uncorrectable;
  logic fill_read_error;
  logic desc_corrected;
  logic desc_uncorrectable;
  logic desc_read_error;
  logic desc_error;
  logic rx_dropped;
  logic [5:0] drop_queue;
  logic rx_frame_error;
  logic link_corrected;
  logic link_uncorrectable;
  logic [5:0] core_error_toggle;
  logic [5:0] core_drop_queue;
  logic [1:0] link_error_toggle;
  logic link_ready;

  // AHB-Lite slave and fabric registers
  logic access_valid;
  logic access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic request_clear;
  logic request_issue;
  logic [42:0] request_data;
  logic request_idle;
  logic [31:0] request_response;

  qde_ahb_slave u_ahb (
    .clk            (fab_clk),
    .rst_n          (fab_domain_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  qde_regs u_regs (
    .clk               (fab_clk),
    .rst_n             (fab_domain_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .core_ready        (core_ready),
    .link_ready        (link_ready),
    .core_error_toggle (core_error_toggle),
    .core_drop_queue   (core_drop_queue),
    .link_error_toggle (link_error_toggle),
    .request_clear     (request_clear),
    .request_issue     (request_issue),
    .request_data      (request_data),
    .request_idle      (request_idle),
    .request_response  (request_response)
  );

  // Register requests into the core domain
  logic core_request_valid;
  logic [42:0] core_request_data;
  logic core_request_done;
  logic [31:0] core_request_response;

  qde_handshake #(
    .REQUEST_WIDTH  (43),
    .RESPONSE_WIDTH (32)
  ) u_handshake (
    .source_clk           (fab_clk),
    .source_clear         (request_clear),
    .source_issue         (request_issue),
    .source_request       (request_data),
    .source_idle          (request_idle),
    .source_response      (request_response),
    .destination_clk      (core_clk),
    .destination_rst_n    (core_domain_rst_n),
    .destination_valid    (core_request_valid),
    .destination_request  (core_request_data),
    .destination_done     (core_request_done),
    .destination_response (core_request_response)
  );

  logic engine_enable;
  logic [63:5] interrupt_address;
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_write;
  logic [5:0] cmd_queue;
  logic [2:0] cmd_field;
  logic [31:0] cmd_wdata;
  logic cmd_resp_valid;
  logic [31:0] cmd_resp_rdata;

  qde_reg_core u_reg_core (
    .clk                (core_clk),
    .rst_n              (core_domain_rst_n),
    .core_ready         (core_ready),
    .request_valid      (core_request_valid),
    .request_data       (core_request_data),
    .request_done       (core_request_done),
    .request_response   (core_request_response),
    .engine_enable      (engine_enable),
    .interrupt_address  (interrupt_address),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_write          (cmd_write),
    .cmd_queue          (cmd_queue),
    .cmd_field          (cmd_field),
    .cmd_wdata          (cmd_wdata),
    .cmd_resp_valid     (cmd_resp_valid),
    .cmd_resp_rdata     (cmd_resp_rdata),
    .host_corrected     (fill_corrected | desc_corrected),
    .host_uncorrectable (fill_uncorrectable | desc_uncorrectable),
    .host_read_error    (fill_read_error | desc_read_error),
    .rx_dropped         (rx_dropped),
    .drop_queue         (drop_queue),
    .rx_frame_error     (rx_frame_error),
    .desc_error         (desc_error),
    .error_toggle       (core_error_toggle),
    .error_drop_queue   (core_drop_queue)
  );

  qde_event_toggle #(
    .EVENTS     (2),
    .DATA_WIDTH (1),
    .DATA_EVENT (0)
  ) u_link_events (
    .clk             (link_clk),
    .rst_n           (link_domain_rst_n),
    .event_pulse     ({link_uncorrectable, link_corrected}),
    .event_data      (1'b0),
    .ready           (link_ready),
    .event_toggle    (link_error_toggle),
    .event_data_held ()
  );

  // Scheduler and descriptor fetcher
  logic cup_valid;
  logic cup_ready;
  logic [5:0] cup_queue;
  logic [1:0] cup_count;
  logic take_valid;
  logic take_ready;
  logic [5:0] take_queue;
  logic take_none;
  logic take_done;
  logic [152:0] take_entry;
  logic dispatch_valid;
  logic [5:0] dispatch_queue;
  logic [15:0] dispatch_index;
  logic [7:0] dispatch_base_high;
  logic dispatch_inbound;
  logic dispatch_abort;
  logic line_command_valid;
  logic [5:0] line_command_queue;
  logic line_command_take;
  logic line_command_fetch;
  logic line_command_drop;
  logic [1:0] line_command_slot;
  logic [2:0] line_command_count;
  logic line_command_next;
  logic line_command_ahead;
  logic fetch_request_valid;
  logic [5:0] fetch_request_queue;
  logic [63:6] fetch_request_base;
  logic [9:0] fetch_request_line;
  logic [63:0] line_ready;
  logic [63:0] line_busy;
  logic [63:0] line_final;
  logic [63:0] line_next_eof;
  logic [63:0] line_left_two;
  logic [63:0] line_left_one;
  logic line_done;
  logic entry_sent;
  logic stop_valid;
  logic stop_ready;
  logic [5:0] stop_queue;

  qde_scheduler u_sched (
    .clk                 (core_clk),
    .rst_n               (core_domain_rst_n),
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

  logic lrq_valid;
  logic lrq_ready;
  logic [5:0] lrq_queue;
  logic [63:6] lrq_address;
  logic drt_valid;
  logic drt_ready;
  logic [5:0] drt_queue;
  logic drt_beat;
  logic [255:0] drt_data;
  logic [31:0] drt_ecc;
  logic drt_err;
  logic drt_discard;
  logic oen_valid;
  logic oen_ready;
  logic [5:0] oen_queue;
  logic [15:0] oen_index;
  logic [63:4] oen_desc_address;
  logic [63:0] oen_buffer_address;
  logic [11:0] oen_length_minus_one;
  logic oen_eof;
  logic oen_interrupt;
  logic oen_abort;

  qde_desc_fetch u_fetch (
    .clk                  (core_clk),
    .rst_n                (core_domain_rst_n),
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
    .host_corrected       (desc_corrected),
    .host_uncorrectable   (desc_uncorrectable),
    .host_read_error      (desc_read_error),
    .desc_error           (desc_error)
  );

  // Tag tracker
  logic [OUT_POINTER_BITS-1:0] out_stage_read_ptr;
  logic [OUT_POINTER_BITS-1:0] out_stage_read_next;
  logic [OUT_POINTER_BITS-1:0] out_stage_commit_next;
  logic rec_valid;
  logic rec_ready;
  logic [19:0] rec_data;
  logic obq_valid;
  logic obq_ready;
  logic [5:0] obq_queue;
  logic [15:0] obq_index;
  logic [63:4] obq_desc_address;
  logic [11:0] obq_length_minus_one;
  logic obq_interrupt;
  logic obq_reset;
  logic lrd_valid;
  logic lrd_ready;
  logic [63:6] lrd_address;
  logic [5:0] lrd_tag;
  logic drd_valid;
  logic drd_ready;
  logic [63:5] drd_address;
  logic [2:0] drd_beats;
  logic [5:0] drd_tag;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_hold;
  logic [5:0] rsp_tag;
  logic [255:0] rsp_data;
  logic [31:0] rsp_ecc;
  logic rsp_last;
  logic rsp_err;
  logic ret_valid;
  logic ret_ready;
  logic [255:0] ret_data;
  logic [31:0] ret_ecc;
  logic ret_err;
  logic [4:0] ret_tag;
  logic ret_discard;
  logic ret_first;
  logic ret_last;
  logic [OUT_POS_BITS-1:0] ret_pos;
  logic [4:0] ret_lo;
  logic [4:0] ret_hi;
  logic ret_frame_end;

  qde_tag_tracker u_tags (
    .clk                  (core_clk),
    .rst_n                (core_domain_rst_n),
    .link_flush           (link_flush),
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
    .stage_read_ptr       (out_stage_read_ptr),
    .stage_read_next      (out_stage_read_next),
    .stage_commit_next    (out_stage_commit_next),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_data             (rec_data),
    .obq_valid            (obq_valid),
    .obq_ready            (obq_ready),
    .obq_queue            (obq_queue),
    .obq_index            (obq_index),
    .obq_desc_address     (obq_desc_address),
    .obq_length_minus_one (obq_length_minus_one),
    .obq_interrupt        (obq_interrupt),
    .obq_reset            (obq_reset),
    .lrd_valid            (lrd_valid),
    .lrd_ready            (lrd_ready),
    .lrd_address          (lrd_address),
    .lrd_tag              (lrd_tag),
    .drd_valid            (drd_valid),
    .drd_ready            (drd_ready),
    .drd_address          (drd_address),
    .drd_beats            (drd_beats),
    .drd_tag              (drd_tag),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_hold             (rsp_hold),
    .rsp_tag              (rsp_tag),
    .rsp_data             (rsp_data),
    .rsp_ecc              (rsp_ecc),
    .rsp_last             (rsp_last),
    .rsp_err              (rsp_err),
    .ret_valid            (ret_valid),
    .ret_ready            (ret_ready),
    .ret_data             (ret_data),
    .ret_ecc              (ret_ecc),
    .ret_err              (ret_err),
    .ret_tag              (ret_tag),
    .ret_discard          (ret_discard),
    .ret_first            (ret_first),
    .ret_last             (ret_last),
    .ret_pos              (ret_pos),
    .ret_lo               (ret_lo),
    .ret_hi               (ret_hi),
    .ret_frame_end        (ret_frame_end)
  );

  // Host port
  logic inw_valid;
  logic inw_ready;
  logic [63:5] inw_addr;
  logic [31:0] inw_strb;
  logic [255:0] inw_data;
  logic [31:0] inw_ecc;
  logic inw_done;
  logic inw_silent;
  logic inw_done_accepted;
  logic cwr_valid;
  logic cwr_ready;
  logic [63:5] cwr_addr;
  logic [31:0] cwr_strb;
  logic [255:0] cwr_data;
  logic [31:0] cwr_ecc;
  logic cwr_accepted;

  qde_host_port u_host (
    .clk               (core_clk),
    .rst_n             (core_domain_rst_n),
    .hst_rd_valid      (hst_rd_valid),
    .hst_rd_ready      (hst_rd_ready),
    .hst_rd_addr       (hst_rd_addr),
    .hst_rd_beats      (hst_rd_beats),
    .hst_rd_tag        (hst_rd_tag),
    .hst_rsp_valid     (hst_rsp_valid),
    .hst_rsp_ready     (hst_rsp_ready),
    .hst_rsp_tag       (hst_rsp_tag),
    .hst_rsp_data      (hst_rsp_data),
    .hst_rsp_ecc       (hst_rsp_ecc),
    .hst_rsp_last      (hst_rsp_last),
    .hst_rsp_err       (hst_rsp_err),
    .hst_wr_valid      (hst_wr_valid),
    .hst_wr_ready      (hst_wr_ready),
    .hst_wr_addr       (hst_wr_addr),
    .hst_wr_strb       (hst_wr_strb),
    .hst_wr_data       (hst_wr_data),
    .hst_wr_ecc        (hst_wr_ecc),
    .lrd_valid         (lrd_valid),
    .lrd_ready         (lrd_ready),
    .lrd_address       (lrd_address),
    .lrd_tag           (lrd_tag),
    .drd_valid         (drd_valid),
    .drd_ready         (drd_ready),
    .drd_address       (drd_address),
    .drd_beats         (drd_beats),
    .drd_tag           (drd_tag),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_hold          (rsp_hold),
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

  // Outbound fill and staging
  logic [3:0] out_wr_en;
  logic [3:0][OUT_ROW_BITS-1:0] out_wr_row;
  logic [3:0][63:0] out_wr_data;
  logic [3:0][63:0] out_wr_mask;
  logic [3:0] out_wr_poison;
  logic out_wr_commit;

  qde_out_fill u_out_fill (
    .clk                (core_clk),
    .rst_n              (core_domain_rst_n),
    .link_flush         (link_flush),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_data           (ret_data),
    .ret_ecc            (ret_ecc),
    .ret_err            (ret_err),
    .ret_tag            (ret_tag),
    .ret_discard        (ret_discard),
    .ret_first          (ret_first),
    .ret_last           (ret_last),
    .ret_pos            (ret_pos),
    .ret_lo             (ret_lo),
    .ret_hi             (ret_hi),
    .ret_frame_end      (ret_frame_end),
    .wr_en              (out_wr_en),
    .wr_row             (out_wr_row),
    .wr_data            (out_wr_data),
    .wr_mask            (out_wr_mask),
    .wr_poison          (out_wr_poison),
    .wr_commit          (out_wr_commit),
    .host_corrected     (fill_corrected),
    .host_uncorrectable (fill_uncorrectable),
    .host_read_error    (fill_read_error)
  );

  logic out_rd_en;
  logic [OUT_ROW_BITS-1:0] out_rd_row;
  logic [255:0] out_rd_data;
  logic [3:0] out_rd_poison;
  logic out_rd_release;
  logic [OUT_POINTER_BITS-1:0] out_rd_commit_gray;

  qde_staging #(
    .META_WIDTH (1),
    .ROWS       (OUT_STAGE_ROWS)
  ) u_out_stage (
    .wclk           (core_clk),
    .wrst_n         (cross_core_rst_n),
    .wr_en          (out_wr_en),
    .wr_row         (out_wr_row),
    .wr_data        (out_wr_data),
    .wr_mask        (out_wr_mask),
    .wr_poison      (out_wr_poison),
    .wr_meta_en     (1'b0),
    .wr_meta_row    ('0),
    .wr_meta        (1'b0),
    .wr_commit      (out_wr_commit),
    .wr_read_ptr    (out_stage_read_ptr),
    .wr_read_next   (out_stage_read_next),
    .wr_commit_next (out_stage_commit_next),
    .rclk           (link_clk),
    .rrst_n         (cross_link_rst_n),
    .rd_en          (out_rd_en),
    .rd_row         (out_rd_row),
    .rd_data        (out_rd_data),
    .rd_poison      (out_rd_poison),
    .rd_meta_en     (1'b0),
    .rd_meta_row    ('0),
    .rd_meta        (),
    .rd_release     (out_rd_release),
    .rd_commit_gray (out_rd_commit_gray)
  );

  // Outbound records across the crossing
  logic entry_valid;
  logic entry_ready;
  logic [19:0] entry_record;
  logic accept_valid;
  logic accept_ready;
  logic [1:0] accept_status;
  logic acc_valid;
  logic acc_ready;
  logic [1:0] acc_status;

  qde_async_fifo #(
    .WIDTH (20),
    .DEPTH (32)
  ) u_entry_fifo (
    .in_clk    (core_clk),
    .in_rst_n  (cross_core_rst_n),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (rec_data),
    .out_clk   (link_clk),
    .out_rst_n (cross_link_rst_n),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_record)
  );

  qde_async_fifo #(
    .WIDTH (2),
    .DEPTH (16)
  ) u_accept_fifo (
    .in_clk    (link_clk),
    .in_rst_n  (cross_link_rst_n),
    .in_valid  (accept_valid),
    .in_ready  (accept_ready),
    .in_data   (accept_status),
    .out_clk   (core_clk),
    .out_rst_n (cross_core_rst_n),
    .out_valid (acc_valid),
    .out_ready (acc_ready),
    .out_data  (acc_status)
  );

  // Link transmit
  qde_link_tx u_link_tx (
    .clk            (link_clk),
    .rst_n          (link_domain_rst_n),
    .core_flush     (core_flush),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_record   (entry_record),
    .accept_valid   (accept_valid),
    .accept_ready   (accept_ready),
    .accept_status  (accept_status),
    .rd_en          (out_rd_en),
    .rd_row         (out_rd_row),
    .rd_data        (out_rd_data),
    .rd_poison      (out_rd_poison),
    .rd_release     (out_rd_release),
    .rd_commit_gray (out_rd_commit_gray),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_ecc     (lnk_tx_ecc),
    .lnk_tx_sof     (lnk_tx_sof),
    .lnk_tx_eof     (lnk_tx_eof),
    .lnk_tx_bytes   (lnk_tx_bytes),
    .lnk_tx_queue   (lnk_tx_queue),
    .lnk_tx_err     (lnk_tx_err),
    .lnk_tx_credit  (lnk_tx_credit)
  );

  // Link receive and inbound staging
  logic [3:0] in_wr_en;
  logic [3:0][6:0] in_wr_row;
  logic [3:0][63:0] in_wr_data;
  logic [3:0][63:0] in_wr_mask;
  logic [3:0] in_wr_poison;
  logic in_wr_meta_en;
  logic [6:0] in_wr_meta_row;
  logic [13:0] in_wr_meta;
  logic in_wr_commit;
  logic [7:0] in_wr_read_ptr;

  qde_link_rx u_link_rx (
    .clk                (link_clk),
    .rst_n              (link_domain_rst_n),
    .stage_rst_n        (cross_link_rst_n),
    .lnk_rx_valid       (lnk_rx_valid),
    .lnk_rx_data        (lnk_rx_data),
    .lnk_rx_ecc         (lnk_rx_ecc),
    .lnk_rx_sof         (lnk_rx_sof),
    .lnk_rx_eof         (lnk_rx_eof),
    .lnk_rx_bytes       (lnk_rx_bytes),
    .lnk_rx_queue       (lnk_rx_queue),
    .lnk_rx_err         (lnk_rx_err),
    .lnk_rx_credit      (lnk_rx_credit),
    .core_flush         (core_flush),
    .core_ready         (core_ready_link),
    .wr_en              (in_wr_en),
    .wr_row             (in_wr_row),
    .wr_data            (in_wr_data),
    .wr_mask            (in_wr_mask),
    .wr_poison          (in_wr_poison),
    .wr_meta_en         (in_wr_meta_en),
    .wr_meta_row        (in_wr_meta_row),
    .wr_meta            (in_wr_meta),
    .wr_commit          (in_wr_commit),
    .wr_read_ptr        (in_wr_read_ptr),
    .link_corrected     (link_corrected),
    .link_uncorrectable (link_uncorrectable)
  );

  logic in_rd_en;
  logic [6:0] in_rd_row;
  logic [255:0] in_rd_data;
  logic [3:0] in_rd_poison;
  logic in_rd_meta_en;
  logic [6:0] in_rd_meta_row;
  logic [13:0] in_rd_meta;
  logic in_rd_release;
  logic [7:0] in_rd_commit_gray;

  qde_staging #(
    .META_WIDTH (14)
  ) u_in_stage (
    .wclk           (link_clk),
    .wrst_n         (cross_link_rst_n),
    .wr_en          (in_wr_en),
    .wr_row         (in_wr_row),
    .wr_data        (in_wr_data),
    .wr_mask        (in_wr_mask),
    .wr_poison      (in_wr_poison),
    .wr_meta_en     (in_wr_meta_en),
    .wr_meta_row    (in_wr_meta_row),
    .wr_meta        (in_wr_meta),
    .wr_commit      (in_wr_commit),
    .wr_read_ptr    (in_wr_read_ptr),
    .wr_read_next   (),
    .wr_commit_next (),
    .rclk           (core_clk),
    .rrst_n         (cross_core_rst_n),
    .rd_en          (in_rd_en),
    .rd_row         (in_rd_row),
    .rd_data        (in_rd_data),
    .rd_poison      (in_rd_poison),
    .rd_meta_en     (in_rd_meta_en),
    .rd_meta_row    (in_rd_meta_row),
    .rd_meta        (in_rd_meta),
    .rd_release     (in_rd_release),
    .rd_commit_gray (in_rd_commit_gray)
  );

  // Inbound drain
  logic icp_valid;
  logic icp_ready;
  logic [5:0] icp_queue;
  logic [63:4] icp_desc_addr;
  logic [15:0] icp_index;
  logic [12:0] icp_bytes;
  logic [1:0] icp_status;
  logic icp_eof;
  logic icp_int;

  qde_in_drain u_in_drain (
    .clk            (core_clk),
    .rst_n          (core_domain_rst_n),
    .link_flush     (link_flush),
    .rd_en          (in_rd_en),
    .rd_row         (in_rd_row),
    .rd_data        (in_rd_data),
    .rd_poison      (in_rd_poison),
    .rd_meta_en     (in_rd_meta_en),
    .rd_meta_row    (in_rd_meta_row),
    .rd_meta        (in_rd_meta),
    .rd_release     (in_rd_release),
    .rd_commit_gray (in_rd_commit_gray),
    .take_valid     (take_valid),
    .take_ready     (take_ready),
    .take_queue     (take_queue),
    .take_done      (take_done),
    .take_none      (take_none),
    .take_entry     (take_entry),
    .inw_valid      (inw_valid),
    .inw_ready      (inw_ready),
    .inw_addr       (inw_addr),
    .inw_strb       (inw_strb),
    .inw_data       (inw_data),
    .inw_ecc        (inw_ecc),
    .inw_done       (inw_done),
    .inw_silent     (inw_silent),
    .icp_valid      (icp_valid),
    .icp_ready      (icp_ready),
    .icp_queue      (icp_queue),
    .icp_desc_addr  (icp_desc_addr),
    .icp_index      (icp_index),
    .icp_bytes      (icp_bytes),
    .icp_status     (icp_status),
    .icp_eof        (icp_eof),
    .icp_int        (icp_int),
    .rx_dropped     (rx_dropped),
    .drop_queue     (drop_queue),
    .rx_frame_error (rx_frame_error)
  );

  // Completion
  qde_completion u_completion (
    .clk                  (core_clk),
    .rst_n                (core_domain_rst_n),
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

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
