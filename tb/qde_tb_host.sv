// Host software state and posting
`timescale 1ns / 1ps

import qde_tb_pkg::*;

class qde_tb_host;
  qde_tb_memory memory;
  qde_tb_model  model;

  // Host memory layout
  longint next_ring;
  longint next_buffer;
  longint interrupt_address;

  // Queue state as software keeps it
  bit      inbound [64];
  int      size_log2 [64];
  longint  ring_base [64];
  int      producer [64];

  function new(qde_tb_memory memory_handle, qde_tb_model model_handle);
    memory = memory_handle;
    model = model_handle;
    next_ring = 64'h0000_0000_1000_0000;
    next_buffer = 64'h0000_7F00_0000_0000;
    interrupt_address = 64'h0000_0000_0800_0040;
    forget();
  endfunction

  // Drop queue state after a core reset
  function void forget();
    for (int q = 0; q < 64; q++) begin
      inbound[q] = 0;
      size_log2[q] = 2;
      ring_base[q] = 0;
      producer[q] = 0;
    end
  endfunction

  function logic [11:0] queue_register(int q, int field);
    return REG_QUEUE + 12'(16 * q + field);
  endfunction

  // Where the next ring will go
  function longint next_ring_base(longint high);
    return ((next_ring + 63) & ~longint'(63)) | (high << 32);
  endfunction

  // Lay out a ring for a queue
  function longint new_ring(int q, bit is_inbound, int log2_size, longint high);
    longint base;
    base = next_ring_base(high);
    next_ring = ((next_ring + 63) & ~longint'(63)) + 16 * (1 << log2_size) + 64;
    inbound[q] = is_inbound;
    size_log2[q] = log2_size;
    ring_base[q] = base;
    producer[q] = 0;
    return base;
  endfunction

  // Lay out a ring at a chosen base
  function longint ring_at(int q, bit is_inbound, int log2_size, longint base);
    inbound[q] = is_inbound;
    size_log2[q] = log2_size;
    ring_base[q] = base;
    producer[q] = 0;
    return base;
  endfunction

  // Move a queue's ring to fresh memory below the same Q_BASE_HI, keeping its size and cursors
  function longint move_ring(int q);
    longint base;
    base = next_ring_base(ring_base[q] >>> 32);
    next_ring = ((next_ring + 63) & ~longint'(63)) + 16 * ring_size(q) + 64;
    ring_base[q] = base;
    return base;
  endfunction

  function logic [31:0] config_value(int q, bit enable);
    return 32'(size_log2[q]) | (32'(inbound[q]) << 8) | (32'(enable) << 9);
  endfunction

  function int ring_size(int q);
    return 1 << size_log2[q];
  endfunction

  // Free slots in a ring, by the status words seen in host memory
  function int space(int q);
    return ring_size(q) - (producer[q] - model.completed[q]);
  endfunction

  // Allocate a buffer at a byte offset within a 64-byte line
  function longint allocate(int length, int offset);
    longint address;
    address = next_buffer + offset;
    next_buffer = ((address + length + 63) & ~longint'(63)) + 64;
    return address;
  endfunction

  // Write one descriptor entry, with noise in the ignored bits
  function void write_descriptor(int q, longint buffer, int length, bit eof, bit interrupt);
    write_descriptor_at(q, producer[q], buffer, length, eof, interrupt);
  endfunction

  function void write_descriptor_at(int q, int number, longint buffer, int length, bit eof, bit interrupt);
    longint entry_address;
    logic [15:0] length_field;
    logic [7:0] flags;
    entry_address = ring_base[q] + 16 * (number % ring_size(q));
    length_field = 16'(length - 1);
    length_field[15:12] = 4'($urandom);
    flags = {6'b0, interrupt, eof};
    if (inbound[q]) flags[0] = 1'($urandom);
    memory.write_word64(entry_address, buffer);
    memory.write_word32(entry_address + 8, {8'($urandom), flags, length_field});
    memory.write_word32(entry_address + 12, 32'h0);
  endfunction

  // Post an outbound entry with fresh data
  function qde_tb_entry post_outbound(int q, int length, int offset, bit eof, bit interrupt);
    qde_tb_entry entry;
    longint buffer;
    buffer = allocate(length, offset);
    memory.write_random(buffer, length);
    write_descriptor(q, buffer, length, eof, interrupt);
    entry = new(0);
    entry.queue = q;
    entry.inbound = 0;
    entry.buffer = buffer;
    entry.length = length;
    entry.eof = eof;
    entry.interrupt = interrupt;
    model.add_entry(entry);
    producer[q]++;
    return entry;
  endfunction

  // Post an inbound entry
  function qde_tb_entry post_inbound(int q, int length, int offset, bit interrupt);
    qde_tb_entry entry;
    longint buffer;
    buffer = allocate(length, offset);
    write_descriptor(q, buffer, length, 1'b0, interrupt);
    entry = new(0);
    entry.queue = q;
    entry.inbound = 1;
    entry.buffer = buffer;
    entry.length = length;
    entry.eof = 0;
    entry.interrupt = interrupt;
    model.add_entry(entry);
    producer[q]++;
    return entry;
  endfunction

  // A frame of random bytes for the link model to send
  function qde_tb_frame inbound_frame(int q, int length);
    qde_tb_frame frame;
    frame = new(model.new_frame_id(), q, 1'b1, length);
    foreach (frame.data[i]) frame.data[i] = 8'($urandom);
    frame.prepare_beats();
    return frame;
  endfunction
endclass
