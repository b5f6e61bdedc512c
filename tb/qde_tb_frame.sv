// Link frame record
`timescale 1ns / 1ps

class qde_tb_frame;
  int id;
  int queue;
  bit inbound;
  int length;
  logic [7:0] data [];
  bit bad [];
  realtime arrival [];
  qde_tb_entry entries [$];

  // Outbound progress
  bit uncertain;
  bit resolved_reset;
  bit cut;

  // Inbound stimulus
  bit abort;
  bit need_entries;
  bit may_discard;
  bit dropped;
  int drop_from;
  bit sweep_single;
  logic [3:0] single_words [];
  logic [3:0] double_words [];
  realtime beat_time [];

  function new(int id_value, int queue_value, bit inbound_value, int length_value);
    id = id_value;
    queue = queue_value;
    inbound = inbound_value;
    length = length_value;
    data = new[length_value];
    bad = new[length_value];
    arrival = new[length_value];
    foreach (data[i]) begin
      data[i] = 8'h00;
      bad[i] = 1'b0;
      arrival[i] = -1.0;
    end
    uncertain = 0;
    resolved_reset = 0;
    cut = 0;
    abort = 0;
    need_entries = 1;
    may_discard = 0;
    dropped = 0;
    drop_from = -1;
  endfunction

  // Data beats, then the abort beat if there is one
  function int total_beats();
    int data_beats;
    data_beats = (length + 31) / 32;
    return data_beats + (abort ? 1 : 0);
  endfunction

  // Size the per-beat fault tables
  function void prepare_beats();
    int beats;
    beats = total_beats();
    single_words = new[beats];
    double_words = new[beats];
    beat_time = new[beats];
    foreach (single_words[i]) begin
      single_words[i] = '0;
      double_words[i] = '0;
      beat_time[i] = -1.0;
    end
  endfunction
endclass
