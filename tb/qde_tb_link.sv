// Channel link layer model
`timescale 1ns / 1ps

module qde_tb_link
  import qde_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic [31:0]  tx_ecc,
  input  logic         tx_sof,
  input  logic         tx_eof,
  input  logic [4:0]   tx_bytes,
  input  logic [5:0]   tx_queue,
  input  logic         tx_err,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [255:0] rx_data,
  output logic [31:0]  rx_ecc,
  output logic         rx_sof,
  output logic         rx_eof,
  output logic [4:0]   rx_bytes,
  output logic [5:0]   rx_queue,
  output logic         rx_err,
  input  logic         rx_credit
);

  // Settings, changed by the test
  real skew = 0.1;
  int  tx_pool = 255;
  int  tx_credit_percent = 100;
  int  rx_gap_percent = 0;
  bit  rx_hold = 0;
  bit  force_credit = 0;
  bit  stopped = 0;

  // Transmit side of the engine, received here
  int  tx_granted = 0;
  int  tx_received = 0;
  int  edges_out_of_reset = 0;

  // Receive side of the engine, sent from here
  int  rx_credits = 0;
  qde_tb_frame rx_frames [$];
  qde_tb_frame rx_current;
  int  rx_beat = 0;
  bit  rx_driven = 0;
  int  rx_frames_sent = 0;

  // Rate window
  realtime window_start = -1.0;
  realtime window_end = -1.0;
  int  window_cycles = 0;
  int  window_tx = 0;
  int  window_rx = 0;

  initial begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_ecc = '0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
    rx_bytes = '0;
    rx_queue = '0;
    rx_err = 1'b0;
    rx_current = null;
  end

  // Queue a frame to send to the engine
  function automatic void send(qde_tb_frame frame);
    if (frame.single_words.size() != frame.total_beats()) frame.prepare_beats();
    rx_frames.push_back(frame);
  endfunction

  function automatic bit rx_idle();
    bit sending;
    sending = rx_current != null;
    return rx_frames.size() == 0 && !sending && !rx_driven;
  endfunction

  function automatic int tx_credits_held();
    return tx_granted - tx_received;
  endfunction

  // Build one receive beat of a frame
  function automatic void make_beat(input qde_tb_frame frame, input int beat, output logic [255:0] data,
                                    output logic [31:0] check, output logic sof, output logic eof,
                                    output logic [4:0] count, output logic err);
    int data_beats;
    int start;
    logic [63:0] word;
    logic [7:0] byte_check;
    data_beats = (frame.length + 31) / 32;
    start = 32 * beat;
    data = '0;
    sof = (beat == 0);
    err = 1'b0;
    count = '0;
    if (frame.abort && beat == data_beats) begin

      // Fill the abort beat with noise and a broken check byte
      for (int k = 0; k < 8; k++) data[32*k +: 32] = $urandom;
      check = beat_ecc(data) ^ 32'h03030303;
      eof = 1'b1;
      err = 1'b1;
      return;
    end
    for (int i = 0; i < 32; i++) begin
      if (start + i < frame.length) data[8*i +: 8] = frame.data[start + i];
    end
    eof = !frame.abort && (beat == data_beats - 1);
    if (eof) count = 5'((frame.length - start) % 32);
    check = beat_ecc(data);
    for (int k = 0; k < 4; k++) begin
      word = data[64*k +: 64];
      byte_check = check[8*k +: 8];
      if (frame.double_words[beat][k]) begin
        flip_bit(word, byte_check, random_range(0, 31));
        flip_bit(word, byte_check, random_range(32, 71));
      end else if (frame.single_words[beat][k]) begin
        flip_bit(word, byte_check, frame.sweep_single ? beat % 72 : random_range(0, 71));
      end
      data[64*k +: 64] = word;
      check[8*k +: 8] = byte_check;
    end
  endfunction

  bit          next_credit;
  bit          next_valid;
  logic [255:0] next_data;
  logic [31:0]  next_check;
  logic         next_sof;
  logic         next_eof;
  logic [4:0]   next_count;
  logic         next_err;
  bit           sending;

  always @(posedge clk) begin
    if (!rst_n || stopped) begin

      // Reset the link layer with the engine's link domain, or hold it while the engine is in test mode
      tx_granted = 0;
      tx_received = 0;
      edges_out_of_reset = 0;
      rx_credits = 0;
      rx_current = null;
      rx_driven = 1'b0;
      next_credit = 1'b0;
      next_valid = 1'b0;
    end else begin
      edges_out_of_reset++;

      // Count rates
      if (window_start >= 0 && $realtime >= window_start && $realtime < window_end) begin
        window_cycles++;
        if (tx_valid) window_tx++;
        if (rx_valid) window_rx++;
      end

      // Count a transmit credit, except in the two edges in which the engine is still held in reset
      if (tx_credit && edges_out_of_reset >= 3) tx_granted++;

      // Receive a beat from the engine
      if (tx_valid) begin
        if (tx_received >= tx_granted) bench_error("lnk_tx beat sent without a credit");
        tx_received++;
        qde_tb.model.tx_beat(int'(tx_queue), tx_sof, tx_eof, int'(tx_bytes), tx_err, tx_data, tx_ecc);
      end

      // Take a receive credit from the engine
      if (rx_credit) begin
        rx_credits++;
        if (rx_credits > 128) bench_error($sformatf("engine returned more than 128 receive credits (%0d held)", rx_credits));
      end

      // Complete the beat driven last cycle
      if (rx_driven) begin
        rx_driven = 1'b0;
        qde_tb.model.rx_beat(rx_current, rx_beat);
        rx_beat++;
        if (rx_beat == rx_current.total_beats()) begin
          rx_current = null;
          rx_frames_sent++;
        end
      end

      // Start the next frame when its entries are posted
      // Test the handle on its own, because this Verilator drops a null test inside an && condition
      sending = rx_current != null;
      if (!sending && rx_frames.size() > 0 && !rx_hold) begin
        if (!rx_frames[0].need_entries || qde_tb.model.inbound_room(rx_frames[0].queue, rx_frames[0].length)) begin
          rx_current = rx_frames.pop_front();
          rx_beat = 0;
          qde_tb.model.rx_frame_begin(rx_current);
        end
      end

      // Send a beat while holding a credit
      next_valid = 1'b0;
      sending = rx_current != null;
      if (sending && rx_credits > 0 && !chance(rx_gap_percent)) begin
        make_beat(rx_current, rx_beat, next_data, next_check, next_sof, next_eof, next_count, next_err);
        next_valid = 1'b1;
        rx_credits--;
        rx_driven = 1'b1;
      end

      // Grant a transmit credit
      next_credit = force_credit || (tx_granted - tx_received + 1 <= tx_pool && chance(tx_credit_percent));
    end

    // Drive outputs after the edge
    #(skew);
    tx_credit = next_credit;
    rx_valid = next_valid;
    if (next_valid) begin
      rx_data = next_data;
      rx_ecc = next_check;
      rx_sof = next_sof;
      rx_eof = next_eof;
      rx_bytes = next_count;
      rx_err = next_err;
      rx_queue = 6'(rx_current.queue);
    end else begin
      rx_data = '0;
      rx_ecc = '0;
      rx_sof = 1'b0;
      rx_eof = 1'b0;
      rx_bytes = '0;
      rx_err = 1'b0;
    end
  end

endmodule
