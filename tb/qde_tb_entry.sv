// Descriptor entry record
`timescale 1ns / 1ps

typedef class qde_tb_frame;

class qde_tb_entry;
  int id;
  int queue;
  bit inbound;
  int number;
  longint descriptor;
  longint buffer;
  int length;
  bit eof;
  bit interrupt;

  // Outbound progress
  qde_tb_frame frame;
  int frame_offset;
  int beats;
  int read_beat;
  bit sent;
  realtime sent_at;
  bit reset_allowed;
  bit read_after_reset;

  // Inbound placement
  int placed;
  int written;
  bit byte_written [];
  int empty_closes;

  // Completion
  logic [31:0] expected_status;
  bit expected;
  bit uncertain;

  function new(int id_value);
    id = id_value;
    queue = 0;
    inbound = 0;
    number = 0;
    descriptor = 0;
    buffer = 0;
    length = 0;
    eof = 0;
    interrupt = 0;
    frame = null;
    frame_offset = 0;
    beats = 0;
    read_beat = 0;
    sent = 0;
    sent_at = -1.0;
    reset_allowed = 0;
    read_after_reset = 0;
    placed = 0;
    written = 0;
    empty_closes = 0;
    expected_status = '0;
    expected = 0;
    uncertain = 0;
  endfunction
endclass
