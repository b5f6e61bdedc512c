// Transaction-level reference model
`timescale 1ns / 1ps

import qde_tb_pkg::*;

class qde_tb_model;
  qde_tb_memory memory;

  // Mirrored configuration
  bit      configured [64];
  bit      inbound [64];
  bit      enabled [64];
  realtime disabled_at [64];
  longint  ring_base [64];
  int      size_log2 [64];
  bit      engine_enabled;
  realtime engine_disabled_at;
  longint  interrupt_address;

  // Cursors, as entry counts
  int      posted [64];
  int      rung_started [64];
  int      rung [64];
  int      completed [64];
  realtime completion_times [64][$];
  int      cursor_seen [64];

  // Entries and frames
  qde_tb_entry open_entries [64][$];
  qde_tb_entry by_descriptor [longint];
  qde_tb_entry building [64][$];
  qde_tb_frame out_frames [64][$];
  qde_tb_frame stale_frames [64][$];
  qde_tb_frame tx_frame;
  int          tx_beats;
  bit          tx_lost;
  realtime     tx_prefix;
  qde_tb_entry read_wait [longint][$];
  qde_tb_entry tag_entry [64];
  bit          tag_discarded [64];
  qde_tb_entry in_free [64][$];
  qde_tb_entry beat_owner [longint];
  qde_tb_frame frame_table [int];
  qde_tb_entry entry_table [int];
  int          next_entry_id;
  int          next_frame_id;

  // Interrupts
  int          interrupt_requests [64];
  longint      last_message;
  int          messages;

  // Error register expectation
  logic [7:0]  error_required;
  logic [7:0]  error_allowed;
  int          drop_candidates [$];
  bit          events_uncertain;

  // Reset state
  bit          core_resetting;
  realtime     core_window_end;
  bit          tx_flush;
  realtime     stale_until;
  bit          link_uncertain;
  bit          check_arrival;
  realtime     link_reset_at;
  realtime     flush_grace;
  bit          first_after_reset;
  bit          first_frame_open;
  int          first_frame_errors;

  // Counts and figures
  int          frames_received;
  int          frames_cut;
  int          status_writes;
  int          frames_dropped;
  int          reset_statuses;
  int          entries_sent;
  int          window_entries;
  int          window_resets;
  int          empty_writes;
  int          reads_after_reset;
  int          reset_entries_read;
  int          line_reads_ahead;
  realtime     outbound_transit;
  realtime     outbound_wait;
  realtime     tx_departed;
  realtime     inbound_transit;

  function new(qde_tb_memory memory_handle);
    memory = memory_handle;
    engine_enabled = 0;
    engine_disabled_at = 0;
    interrupt_address = 0;
    tx_frame = null;
    tx_beats = 0;
    tx_lost = 0;
    tx_prefix = 0;
    next_entry_id = 1;
    next_frame_id = 1;
    last_message = -1000;
    messages = 0;
    error_required = '0;
    error_allowed = '0;
    events_uncertain = 0;
    core_resetting = 0;
    core_window_end = -1.0;
    tx_flush = 0;
    stale_until = -1.0;
    link_uncertain = 0;
    check_arrival = 1;
    link_reset_at = -1.0;
    flush_grace = 2.0;
    first_after_reset = 0;
    first_frame_open = 0;
    first_frame_errors = 0;
    frames_received = 0;
    frames_cut = 0;
    status_writes = 0;
    frames_dropped = 0;
    reset_statuses = 0;
    entries_sent = 0;
    window_entries = 0;
    window_resets = 0;
    empty_writes = 0;
    reads_after_reset = 0;
    reset_entries_read = 0;
    line_reads_ahead = 0;
    outbound_transit = 0;
    outbound_wait = 0;
    tx_departed = 0;
    inbound_transit = 0;
    for (int q = 0; q < 64; q++) begin
      configured[q] = 0;
      inbound[q] = 0;
      enabled[q] = 0;
      disabled_at[q] = 0;
      ring_base[q] = 0;
      size_log2[q] = 2;
      posted[q] = 0;
      rung_started[q] = 0;
      rung[q] = 0;
      completed[q] = 0;
      cursor_seen[q] = 0;
      interrupt_requests[q] = 0;
      tag_entry[q] = null;
      tag_discarded[q] = 0;
    end
    drop_candidates.push_back(0);
  endfunction

  // Software mirror
  function void configure(int q, bit is_inbound, longint base, int log2_size, bit enable);
    configured[q] = 1;
    inbound[q] = is_inbound;
    ring_base[q] = base;
    size_log2[q] = log2_size;
    set_enable(q, enable);
  endfunction

  function void set_enable(int q, bit enable);
    if (enabled[q] && !enable) disabled_at[q] = $realtime;
    enabled[q] = enable;
  endfunction

  function void set_engine_enable(bit enable);
    if (engine_enabled && !enable) engine_disabled_at = $realtime;
    engine_enabled = enable;
  endfunction

  function int ring_size(int q);
    return 1 << size_log2[q];
  endfunction

  function int new_frame_id();
    return next_frame_id++;
  endfunction

  // Record an error event for the ERROR register
  function void error_event(int bit_index, bit certain = 1);
    error_allowed[bit_index] = 1'b1;
    if (certain && !events_uncertain) error_required[bit_index] = 1'b1;
  endfunction

  function void drop_event(int q, bit certain);
    error_event(ERR_RX_DROPPED, certain);
    if (certain && !events_uncertain) drop_candidates.delete();
    drop_candidates.push_back(q);
  endfunction

  // Posting
  function void add_entry(qde_tb_entry entry);
    int q;
    q = entry.queue;
    entry.id = next_entry_id++;
    entry.number = posted[q];
    entry.descriptor = ring_base[q] + 16 * (posted[q] % ring_size(q));
    posted[q]++;
    if (posted[q] - completed[q] > ring_size(q)) bench_error($sformatf("bench posted past the ring of queue %0d", q));
    open_entries[q].push_back(entry);
    entry_table[entry.id] = entry;
    if (entry.inbound) begin
      in_free[q].push_back(entry);
    end else begin
      entry.beats = int'((entry.buffer + entry.length - 1) >>> 5) - int'(entry.buffer >>> 5) + 1;
      entry.read_beat = 0;
      read_wait[entry.buffer & ~longint'(31)].push_back(entry);
      building[q].push_back(entry);
      if (entry.eof) close_frame(q);
    end
  endfunction

  // Build the expected outbound frame and its entries' status words
  function void close_frame(int q);
    qde_tb_frame frame;
    int total;
    int offset;
    bit poisoned;
    logic [255:0] beat;
    total = 0;
    foreach (building[q][i]) total += building[q][i].length;
    frame = new(new_frame_id(), q, 1'b0, total);
    offset = 0;
    foreach (building[q][i]) begin
      qde_tb_entry entry;
      entry = building[q][i];
      entry.frame = frame;
      entry.frame_offset = offset;
      for (int b = 0; b < entry.length; b++) begin
        if (b == 0 || ((entry.buffer + b) & 31) == 0) beat = memory.beat_at(entry.buffer + b);
        frame.data[offset + b] = beat[8 * ((entry.buffer + b) & 31) +: 8];
        frame.bad[offset + b] = memory.source_bad(entry.buffer + b);
      end
      offset += entry.length;
      frame.entries.push_back(entry);
    end
    foreach (frame.entries[i]) begin
      qde_tb_entry entry;
      entry = frame.entries[i];
      poisoned = 0;
      for (int w = entry.frame_offset / 8; w <= (entry.frame_offset + entry.length - 1) / 8; w++) begin
        if (word_poisoned(frame, w)) poisoned = 1;
      end
      entry.expected_status = status_word(entry.length, poisoned ? ST_DATA_ERROR : ST_OK, 1'b0);
      entry.expected = 1;
      if (by_descriptor.exists(entry.descriptor)) bench_error($sformatf("bench reused the open entry at %h", entry.descriptor));
      by_descriptor[entry.descriptor] = entry;
    end
    building[q].delete();
    out_frames[q].push_back(frame);
  endfunction

  // Close the entries built so far as a frame that a failed descriptor line cuts short
  function void close_cut_frame(int q);
    close_frame(q);
    out_frames[q][$].cut = 1;
    bench_note($sformatf("queue %0d: frame of %0d bytes in %0d entries to be cut by its next line", q,
                         out_frames[q][$].length, out_frames[q][$].entries.size()));
  endfunction

  function bit word_poisoned(qde_tb_frame frame, int word);
    for (int p = 8 * word; p < 8 * word + 8 && p < frame.length; p++) begin
      if (frame.bad[p]) return 1;
    end
    return 0;
  endfunction

  // Doorbells, as entry counts
  function void doorbell_started(int q, int count);
    rung_started[q] = count;
  endfunction

  function void doorbell_done(int q, int count);
    rung[q] = count;
  endfunction

  // Host read requests
  function void read_request(longint address, int beats, int tag);
    qde_tb_entry entry;
    qde_tb_entry candidates [$];
    int found;
    int expected_beats;
    if (tag >= 32) begin
      line_request(address, beats);
      return;
    end
    tag_entry[tag] = null;
    tag_discarded[tag] = 0;
    if (!read_wait.exists(address)) begin
      bench_error($sformatf("data read at %h (tag %0d) matches no posted entry", address, tag));
      return;
    end
    found = -1;
    candidates = read_wait[address];
    foreach (candidates[i]) begin
      expected_beats = candidates[i].beats - candidates[i].read_beat;
      if (expected_beats > 5) expected_beats = 5;
      if (expected_beats == beats && found < 0) found = i;
    end
    if (found < 0) begin
      entry = candidates[0];
      expected_beats = entry.beats - entry.read_beat;
      if (expected_beats > 5) expected_beats = 5;
      bench_error($sformatf("read at %h of %0d beats, expected %0d for queue %0d entry %0d", address, beats,
                            expected_beats, entry.queue, entry.number));
      return;
    end
    entry = candidates[found];
    candidates.delete(found);
    if (candidates.size() == 0) read_wait.delete(address);
    else read_wait[address] = candidates;
    if (entry.number >= rung_started[entry.queue])
      bench_error($sformatf("data read for queue %0d entry %0d before its doorbell", entry.queue, entry.number));
    tag_entry[tag] = entry;

    // Count a read accepted within flush_grace of the link reset pin as issued before the flush, since the
    // engine's issue register may already hold it when the pin falls
    if (link_reset_at >= 0 && $realtime > link_reset_at + flush_grace) begin
      entry.read_after_reset = 1;
      reads_after_reset++;
    end
    entry.read_beat += beats;
    if (entry.read_beat < entry.beats) read_wait[address + 32 * beats].push_back(entry);
  endfunction

  // Descriptor line reads
  function void line_request(longint address, int beats);
    int owner;
    int first_slot;
    bit wanted;
    if (address[5:0] != 0 || beats != 2)
      bench_error($sformatf("descriptor read at %h of %0d beats is not one 64-byte line", address, beats));
    owner = -1;
    for (int q = 0; q < 64; q++) begin
      if (configured[q] && address >= ring_base[q] && address < ring_base[q] + 16 * ring_size(q)) owner = q;
    end
    if (owner < 0) begin
      bench_error($sformatf("descriptor read at %h outside every ring", address));
      return;
    end
    if (!enabled[owner] && $realtime - disabled_at[owner] > 100.0 && !frame_started(owner))
      bench_error($sformatf("descriptor read for disabled queue %0d", owner));
    if (!engine_enabled && $realtime - engine_disabled_at > 100.0 && !frame_started(owner))
      bench_error("descriptor read while CTRL.ENABLE is clear");
    first_slot = int'((address - ring_base[owner]) / 16);
    wanted = 0;
    for (int s = completed[owner]; s < rung_started[owner]; s++) begin
      if ((s % ring_size(owner)) >= first_slot && (s % ring_size(owner)) < first_slot + 4) wanted = 1;
    end
    if (!wanted) bench_error($sformatf("descriptor line %h of queue %0d read with no rung entry in it", address, owner));
    if (older_unmoved(owner, address) > 0) line_reads_ahead++;
  endfunction

  // Queue whose ring holds a line, or -1
  function int line_owner(longint address);
    int owner;
    owner = -1;
    for (int q = 0; q < 64; q++) begin
      if (configured[q] && address >= ring_base[q] && address < ring_base[q] + 16 * ring_size(q)) owner = q;
    end
    return owner;
  endfunction

  // Rung entries ahead of a line in ring order that have moved no data yet
  function int older_unmoved(int q, longint line_address);
    int first;
    int count;
    first = -1;
    foreach (open_entries[q][i]) begin
      qde_tb_entry entry;
      entry = open_entries[q][i];
      if (entry.number < rung_started[q] && (entry.descriptor & ~longint'(63)) == line_address &&
          (first < 0 || entry.number < first))
        first = entry.number;
    end
    count = 0;
    if (first < 0) return 0;
    foreach (open_entries[q][i]) begin
      qde_tb_entry entry;
      entry = open_entries[q][i];
      if (entry.number >= first) continue;
      if (entry.inbound ? (entry.placed == 0 && entry.written == 0) : entry.read_beat == 0) count++;
    end
    return count;
  endfunction

  // An outbound frame of the queue has had its first entry read, so the engine must finish it
  function bit frame_started(int q);
    if (out_frames[q].size() == 0) return 0;
    return out_frames[q][0].entries[0].read_beat > 0;
  endfunction

  // Host read returns
  function void read_return(int tag, longint address, int beat, logic [3:0] single_words,
                                      logic [3:0] double_words, bit read_error);
    qde_tb_entry entry;
    qde_tb_frame frame;
    longint beat_address;
    longint byte_address;
    int position;

    // Every word of every return beat counts, a discarded one's too
    if (single_words != 0) error_event(ERR_HOST_CORRECTED);
    if (double_words != 0) error_event(ERR_HOST_UNCORRECTABLE);
    if (read_error) error_event(ERR_HOST_READ_ERROR);
    if (tag >= 32) begin
      if (line_entry_bad(address + 32 * beat, read_error ? 4'hf : double_words)) line_fault(address);
      return;
    end
    entry = tag_entry[tag];
    if (entry == null) return;
    if (tag_discarded[tag]) return;
    beat_address = address + 32 * beat;
    frame = entry.frame;
    for (int i = 0; i < 32; i++) begin
      byte_address = beat_address + i;
      if (byte_address >= entry.buffer && byte_address < entry.buffer + entry.length) begin
        position = entry.frame_offset + int'(byte_address - entry.buffer);
        frame.arrival[position] = $realtime;
      end
    end
  endfunction

  // Find whether a bad word of a descriptor beat lies in a rung entry still open, which the line read writes
  function bit line_entry_bad(longint beat_address, logic [3:0] bad_words);
    int q;
    if (bad_words == 0) return 0;
    q = line_owner(beat_address);
    if (q < 0) return 1;
    for (int k = 0; k < 4; k++) begin
      if (!bad_words[k]) continue;
      foreach (open_entries[q][i]) begin
        if (open_entries[q][i].descriptor == beat_address + 16 * (k / 2) && open_entries[q][i].number < rung[q]) return 1;
      end
    end
    return 0;
  endfunction

  // A failed descriptor line disables its queue
  function void line_fault(longint address);
    error_event(ERR_DESC_ERROR);
    for (int q = 0; q < 64; q++) begin
      if (configured[q] && address >= ring_base[q] && address < ring_base[q] + 16 * ring_size(q)) set_enable(q, 0);
    end
  endfunction

  // Find the expected frame that a transmitted sof starts
  function qde_tb_frame find_frame(int q, logic [255:0] data, bit eof);
    qde_tb_frame frame;
    if (out_frames[q].size() > 0 && !out_frames[q][0].uncertain) return out_frames[q].pop_front();
    for (int k = 0; k < out_frames[q].size(); k++) begin
      frame = out_frames[q][k];
      if (first_beat_matches(frame, data, eof)) begin
        for (int j = 0; j < k; j++) resolve_reset(out_frames[q][j]);
        foreach (out_frames[q][j]) out_frames[q][j].uncertain = 0;
        for (int j = 0; j <= k; j++) void'(out_frames[q].pop_front());
        return frame;
      end
    end
    if ($realtime < stale_until) begin
      foreach (stale_frames[q][k]) begin
        if (first_beat_matches(stale_frames[q][k], data, eof)) begin
          frame = stale_frames[q][k];
          stale_frames[q].delete(k);
          return frame;
        end
      end
    end
    return null;
  endfunction

  function bit first_beat_matches(qde_tb_frame frame, logic [255:0] data, bit eof);
    int count;
    count = frame.length < 32 ? frame.length : 32;
    if (eof != (frame.length <= 32)) return 0;
    for (int i = 0; i < count; i++) begin
      if (!frame.bad[i] && data[8*i +: 8] != frame.data[i]) return 0;
    end
    return 1;
  endfunction

  // An outbound frame that a link reset cut completes with RESET
  function void resolve_reset(qde_tb_frame frame);
    frame.resolved_reset = 1;
    frame.uncertain = 0;
    foreach (frame.entries[i]) begin
      if (!frame.entries[i].sent)
        frame.entries[i].expected_status = status_word(frame.entries[i].length, ST_RESET, 1'b0);
    end
  endfunction

  // Outbound beats seen on lnk_tx, with the first frame after a link reset watched on its own
  function void tx_beat(int q, bit sof, bit eof, int bytes, bit err, logic [255:0] data, logic [31:0] check);
    int errors_before;
    if (sof && first_after_reset) begin
      first_after_reset = 0;
      first_frame_open = 1;
      first_frame_errors = 0;
    end
    errors_before = error_count;
    check_tx_beat(q, sof, eof, bytes, err, data, check);
    if (!first_frame_open) return;
    first_frame_errors += error_count - errors_before;
    if (eof) begin
      first_frame_open = 0;
      if (first_frame_errors != 0)
        bench_error($sformatf("first lnk_tx frame after the link reset (queue %0d) holds bytes that are not its own", q));
      else
        bench_note($sformatf("first lnk_tx frame after the link reset (queue %0d) holds only its own bytes", q));
    end
  endfunction

  function void check_tx_beat(int q, bit sof, bit eof, int bytes, bit err, logic [255:0] data, logic [31:0] check);
    int start;
    int count;
    int first;
    bit any_valid;
    bit poisoned;
    logic [63:0] word;
    logic [7:0] expected_check;
    bit open;
    bit timed;

    // Test the handle on its own, because this Verilator drops a null test inside an && condition
    open = tx_frame != null;
    if (!open && !tx_lost) begin
      if (!sof) begin
        bench_error($sformatf("lnk_tx beat of queue %0d outside a frame", q));
        return;
      end
      if (err) begin
        if (!tx_flush) bench_error($sformatf("lnk_tx abort beat of queue %0d with no frame open", q));
        return;
      end
      tx_frame = find_frame(q, data, eof);
      tx_beats = 0;
      tx_prefix = 0;
      if (tx_frame == null) begin
        bench_error($sformatf("lnk_tx frame on queue %0d matches no expected frame", q));
        tx_lost = 1;
      end
    end else if (sof) begin
      bench_error($sformatf("lnk_tx sof on queue %0d inside an open frame", q));
    end
    if (tx_lost) begin
      if (eof) tx_lost = 0;
      return;
    end
    if (q != tx_frame.queue) bench_error($sformatf("lnk_tx queue changed from %0d to %0d inside a frame", tx_frame.queue, q));

    // Abort beat, expected only in a reset or after every byte of a cut frame
    if (err) begin
      if (!eof) bench_error("lnk_tx_err without lnk_tx_eof");
      if (tx_frame.cut && 32 * tx_beats < tx_frame.length)
        bench_error($sformatf("lnk_tx frame of queue %0d aborted after %0d of its %0d bytes", q, 32 * tx_beats,
                              tx_frame.length));
      else if (!tx_flush && !tx_frame.cut) bench_error($sformatf("lnk_tx frame of queue %0d aborted", q));
      if (tx_frame.cut) frames_cut++;
      if (data != 0 || check != 0) bench_error("lnk_tx abort beat carries nonzero data");
      tx_frame = null;
      return;
    end

    // Byte count
    // The last data beat of a cut frame carries its remaining bytes and padding, without eof.
    start = 32 * tx_beats;
    count = eof ? (bytes == 0 ? 32 : bytes) : 32;
    if (!eof && tx_frame.cut && start < tx_frame.length && start + count > tx_frame.length) count = tx_frame.length - start;
    if (eof && tx_frame.cut) bench_error($sformatf("lnk_tx frame of queue %0d ended with eof, not with an abort beat", q));
    if (!eof && bytes != 0) bench_error("lnk_tx_bytes is not 0 on a beat without eof");
    if (start + count > tx_frame.length || (eof && start + count != tx_frame.length)) begin
      bench_error($sformatf("lnk_tx frame of queue %0d: beat %0d carries bytes %0d..%0d, frame length is %0d",
                            q, tx_beats, start, start + count - 1, tx_frame.length));
      tx_lost = !eof;
      tx_frame = null;
      return;
    end

    // Words, check bytes and poison
    // Bytes past the frame end carry no meaning, but the check byte covers the word as sent.
    for (int k = 0; k < 4; k++) begin
      word = data[64*k +: 64];
      first = start + 8 * k;
      any_valid = 0;
      poisoned = 0;
      for (int b = 0; b < 8; b++) begin
        if (8 * k + b < count) begin
          any_valid = 1;
          if (tx_frame.bad[first + b]) poisoned = 1;
        end
      end
      expected_check = secded_encode(word) ^ (poisoned ? 8'h03 : 8'h00);
      if (check[8*k +: 8] != expected_check)
        bench_error($sformatf("lnk_tx queue %0d frame bytes %0d..%0d: check byte %h, expected %h (%s)", q, first,
                              first + 7, check[8*k +: 8], expected_check, word_state(poisoned, 1'b1)));
      if (any_valid && !poisoned) begin
        for (int b = 0; b < 8 && 8 * k + b < count; b++) begin
          if (word[8*b +: 8] != tx_frame.data[first + b]) begin
            bench_error($sformatf("lnk_tx queue %0d frame byte %0d is %h, expected %h", q, first + b, word[8*b +: 8],
                                  tx_frame.data[first + b]));
            break;
          end
        end
      end
    end

    // Accepted entries and transit
    foreach (tx_frame.entries[i]) begin
      if (!tx_frame.entries[i].sent && tx_frame.entries[i].frame_offset + tx_frame.entries[i].length <= start + count) begin
        tx_frame.entries[i].sent = 1;
        tx_frame.entries[i].sent_at = $realtime;
        entries_sent++;
      end
    end

    // Time the beat from the last arrival among its own bytes and every earlier byte of the frame
    timed = 0;
    for (int p = start; p < start + count; p++) begin
      if (tx_frame.arrival[p] < 0) begin
        if (check_arrival && !link_uncertain) begin
          bench_error($sformatf("lnk_tx queue %0d frame byte %0d sent before its read returned", q, p));
          check_arrival = 0;
        end
      end else begin
        if (tx_frame.arrival[p] > tx_prefix) tx_prefix = tx_frame.arrival[p];
        timed = 1;
      end
    end
    if (timed && $realtime - tx_prefix > outbound_transit) outbound_transit = $realtime - tx_prefix;

    // Time the beat's own wait, from the later of that arrival and the departure of the link's beat before it
    if (timed && $realtime - (tx_prefix > tx_departed ? tx_prefix : tx_departed) > outbound_wait)
      outbound_wait = $realtime - (tx_prefix > tx_departed ? tx_prefix : tx_departed);
    tx_departed = $realtime;
    tx_beats++;
    if (eof) begin
      frames_received++;
      tx_frame = null;
    end
  endfunction

  // Inbound frames from the link model
  function bit inbound_room(int q, int length);
    int room;
    if (!configured[q] || !inbound[q] || !enabled[q]) return 0;
    room = 0;
    foreach (in_free[q][i]) begin
      if (in_free[q][i].number < rung[q]) room += in_free[q][i].length;
    end
    return room >= length;
  endfunction

  function void rx_frame_begin(qde_tb_frame frame);
    int q;
    int remaining;
    int position;
    int take;
    bit last;
    bit poisoned;
    bit frame_end;
    logic [1:0] code;
    qde_tb_entry entry;
    q = frame.queue;
    frame_table[frame.id] = frame;
    for (int p = 0; p < frame.length; p++) frame.bad[p] = frame.double_words[p / 32][(p % 32) / 8];

    // Frames that meet a core reset may be discarded
    if (core_resetting && (core_window_end < 0 || $realtime < core_window_end)) begin
      frame.may_discard = 1;
      frame.dropped = 1;
      drop_event(q, 0);
      return;
    end

    // Drop a frame with no posted entry
    if (!configured[q] || !inbound[q] || !enabled[q] || in_free[q].size() == 0 || in_free[q][0].number >= rung[q]) begin
      frame.dropped = 1;
      frames_dropped++;
      drop_event(q, 1);
      if (frame.abort) error_event(ERR_RX_FRAME_ERROR, 0);
      return;
    end
    if (frame.abort) error_event(ERR_RX_FRAME_ERROR);

    // Place the bytes into consecutive entries
    remaining = frame.length;
    position = 0;
    while (remaining > 0) begin
      if (in_free[q].size() == 0 || in_free[q][0].number >= rung[q]) begin
        frame.drop_from = position;
        drop_event(q, 1);
        break;
      end
      entry = in_free[q].pop_front();
      take = remaining < entry.length ? remaining : entry.length;
      last = (take == remaining);
      entry.frame = frame;
      entry.frame_offset = position;
      entry.placed = take;
      entry.written = 0;
      entry.byte_written = new[take];
      foreach (entry.byte_written[b]) entry.byte_written[b] = 0;
      frame.entries.push_back(entry);
      poisoned = 0;
      for (int b = 0; b < take; b++) begin
        if (frame.bad[position + b]) poisoned = 1;
      end
      for (longint k = entry.buffer >>> 5; k <= (entry.buffer + take - 1) >>> 5; k++) begin
        if (beat_owner.exists(k)) bench_error("bench placed two entries in one host beat");
        beat_owner[k] = entry;
      end
      code = poisoned ? ST_DATA_ERROR : ST_OK;
      frame_end = last;
      if (frame.abort && last) begin
        if (take < entry.length) code = ST_FRAME_ERROR;
        else frame_end = 0;
      end
      entry.expected_status = status_word(take, code, frame_end);
      entry.expected = 1;
      by_descriptor[entry.descriptor] = entry;
      position += take;
      remaining -= take;
    end
  endfunction

  // A receive beat taken by the engine
  function void rx_beat(qde_tb_frame frame, int beat);
    bit abort_beat;
    frame.beat_time[beat] = $realtime;
    abort_beat = frame.abort && beat == frame.total_beats() - 1;
    // Beats of frames that the drain drops are still checked by the link side
    if (abort_beat) return;
    if (frame.single_words[beat] != 0) error_event(ERR_LINK_CORRECTED, !frame.may_discard);
    if (frame.double_words[beat] != 0) error_event(ERR_LINK_UNCORRECTABLE, !frame.may_discard);
  endfunction

  // Host writes
  function void host_write(longint address, logic [31:0] strobe, logic [255:0] data, logic [31:0] check,
                                     longint presented);
    if (address[4:0] != 0) bench_error($sformatf("write address %h is not 32-byte aligned", address));
    for (int i = 0; i < 32; i++) begin
      if (!strobe[i] && data[8*i +: 8] != 0) begin
        bench_error($sformatf("write at %h: byte %0d without its enable is not 0", address, i));
        break;
      end
    end
    if (strobe == 0) begin
      empty_write(address, data, check);
      return;
    end
    if (interrupt_address != 0 && address == interrupt_address) begin
      message_write(strobe, data, check, presented);
    end else if ((strobe & ~32'hF000F000) == 0 && (by_descriptor.exists(address) || by_descriptor.exists(address + 16))) begin
      status_write(address, strobe, data, check);
    end else begin
      buffer_write(address, strobe, data, check);
    end
  endfunction

  // A beat with no byte enabled closes an inbound entry that a link reset cut before its first byte
  function void empty_write(longint address, logic [255:0] data, logic [31:0] check);
    qde_tb_entry found;
    longint first_beat;
    bit matched;
    found = null;
    foreach (by_descriptor[descriptor_address]) begin
      qde_tb_entry entry;
      entry = by_descriptor[descriptor_address];
      first_beat = entry.buffer & ~longint'(31);
      if (entry.inbound && entry.uncertain && entry.written == 0 && (address == first_beat || address == first_beat - 32))
        found = entry;
    end
    matched = found != null;
    if (!matched || !link_uncertain) begin
      bench_error($sformatf("write at %h with no byte enabled, for no inbound entry that a link reset cut%s", address,
                            entry_near(address)));
      return;
    end
    if (data != 0 || check != beat_ecc('0))
      bench_error($sformatf("write at %h with no byte enabled: data %h, check bytes %h, not 0", address, data, check));
    found.empty_closes++;
    empty_writes++;
  endfunction

  // Name the inbound entry whose buffer holds a beat address or starts just above it
  function string entry_near(longint address);
    foreach (by_descriptor[descriptor_address]) begin
      qde_tb_entry entry;
      entry = by_descriptor[descriptor_address];
      if (entry.inbound && address >= (entry.buffer & ~longint'(31)) - 32 && address < entry.buffer + entry.length)
        return $sformatf(" (queue %0d entry %0d, %0d of %0d placed bytes written)", entry.queue, entry.number,
                         entry.written, entry.placed);
    end
    return "";
  endfunction

  function void message_write(logic [31:0] strobe, logic [255:0] data, logic [31:0] check, longint presented);
    int q;
    if (strobe != 32'h000000FF) bench_error($sformatf("interrupt message with enables %h", strobe));
    if (data[63:6] != 0) bench_error($sformatf("interrupt message value %h is not a queue number", data[63:0]));
    if (check != beat_ecc(data)) bench_error("interrupt message check bytes are wrong");
    q = int'(data[5:0]);
    messages++;
    if (interrupt_requests[q] == 0) bench_error($sformatf("interrupt message for queue %0d with no request since its last", q));
    interrupt_requests[q] = 0;
    if (presented - last_message < 128)
      bench_error($sformatf("interrupt message %0d core cycles after the previous one", presented - last_message));
    last_message = presented;
  endfunction

  function void status_write(longint address, logic [31:0] strobe, logic [255:0] data, logic [31:0] check);
    qde_tb_entry entry;
    logic [31:0] value;
    if (check != beat_ecc(data)) bench_error($sformatf("status write at %h: check bytes are wrong", address));
    for (int half = 0; half < 2; half++) begin
      if (strobe[16*half + 12 +: 4] == 0) continue;
      if (strobe[16*half + 12 +: 4] != 4'hF) bench_error($sformatf("status write at %h enables part of a word", address));
      if (!by_descriptor.exists(address + 16 * half)) begin
        bench_error($sformatf("status write to entry %h, which has nothing to complete", address + 16 * half));
        continue;
      end
      entry = by_descriptor[address + 16 * half];
      value = data[8 * (16 * half + 12) +: 32];
      check_status(entry, value);
    end
  endfunction

  function void check_status(qde_tb_entry entry, logic [31:0] value);
    int q;
    logic [31:0] expected;
    logic [31:0] reset_value;
    q = entry.queue;
    status_writes++;
    if (entry.number != completed[q])
      bench_error($sformatf("queue %0d: status of entry %0d written while entry %0d is next in ring order", q,
                            entry.number, completed[q]));
    if (!entry.inbound) begin
      reset_value = status_word(entry.length, ST_RESET, 1'b0);
      if (entry.frame.uncertain) begin
        if (value == reset_value) begin
          foreach (out_frames[q][j]) begin
            if (out_frames[q][j].uncertain && out_frames[q][j].id <= entry.frame.id) resolve_reset(out_frames[q][j]);
          end
          while (out_frames[q].size() > 0 && out_frames[q][0].resolved_reset) void'(out_frames[q].pop_front());
        end
      end
      expected = entry.expected_status;
      if (entry.reset_allowed && value == reset_value) begin
        expected = reset_value;
        window_resets++;
      end
      if (value == reset_value && entry.read_after_reset) begin
        reset_entries_read++;
        bench_error($sformatf("queue %0d entry %0d completed with RESET after a read of it was issued past the link flush",
                              q, entry.number));
      end
      if (!entry.frame.resolved_reset && !entry.sent && !(entry.frame.uncertain && value == reset_value))
        bench_error($sformatf("queue %0d entry %0d: status %h written before its last byte was sent on lnk_tx", q,
                              entry.number, value));
    end else begin
      expected = entry.expected_status;
      if (entry.uncertain && value != expected && value[17:16] == ST_RESET && value[12:0] <= 13'(entry.placed)) begin
        expected = status_word(int'(value[12:0]), ST_RESET, 1'b0);
        cut_inbound(entry, int'(value[12:0]));
      end
      if (value == expected && entry.written != int'(value[12:0]))
        bench_error($sformatf("queue %0d entry %0d: status written after %0d of its %0d bytes", q, entry.number,
                              entry.written, value[12:0]));

      // An entry cut before its first byte is closed by exactly one beat with no byte enabled
      if (value[17:16] == ST_RESET && value[12:0] == 0 && entry.empty_closes != 1)
        bench_error($sformatf("queue %0d entry %0d: RESET with 0 bytes after %0d write beats with no byte enabled, not 1",
                              q, entry.number, entry.empty_closes));
      if (entry.empty_closes != 0 && !(value[17:16] == ST_RESET && value[12:0] == 0))
        bench_error($sformatf("queue %0d entry %0d: status %h after a write beat with no byte enabled", q, entry.number,
                              value));
    end
    if (value != expected)
      bench_error($sformatf("queue %0d entry %0d: status %h, expected %h", q, entry.number, value, expected));
    if (value[17:16] == ST_RESET) reset_statuses++;
    complete(entry);
  endfunction

  function void complete(qde_tb_entry entry);
    int q;
    q = entry.queue;
    by_descriptor.delete(entry.descriptor);
    completed[q]++;
    completion_times[q].push_back($realtime);
    if (open_entries[q].size() > 0 && open_entries[q][0] == entry) void'(open_entries[q].pop_front());
    else begin
      foreach (open_entries[q][i]) begin
        if (open_entries[q][i] == entry) begin
          open_entries[q].delete(i);
          break;
        end
      end
    end
    if (entry.interrupt) interrupt_requests[q]++;
  endfunction

  // An inbound entry that a link reset cut
  // The drain may already have taken later entries for bytes that the reset emptied from the staging, and
  // those can only close empty with RESET. The ones that never close are rolled back once the engine settles.
  function void cut_inbound(qde_tb_entry entry, int bytes);
    int q;
    q = entry.queue;
    entry.placed = bytes;
    foreach (open_entries[q][i]) begin
      qde_tb_entry later;
      later = open_entries[q][i];
      if (later.number <= entry.number || !later.uncertain) continue;
      if (later.written != 0)
        bench_error($sformatf("queue %0d entry %0d: %0d bytes written after entry %0d was cut at %0d bytes", q,
                              later.number, later.written, entry.number, bytes));
      forget_owner(later);
      later.placed = 0;
      later.expected_status = status_word(0, ST_RESET, 1'b0);
    end
  endfunction

  // Return consumed inbound entries to the free list
  function void roll_back(int q, qde_tb_entry entries [$]);
    for (int i = entries.size() - 1; i >= 0; i--) begin
      qde_tb_entry entry;
      entry = entries[i];
      if (entry.written != 0)
        bench_error($sformatf("queue %0d entry %0d: %0d bytes written, and the entry never completed", q,
                              entry.number, entry.written));
      forget_owner(entry);
      by_descriptor.delete(entry.descriptor);
      entry.uncertain = 0;
      entry.expected = 0;
      entry.placed = 0;
      entry.written = 0;
      entry.frame = null;
      in_free[q].push_front(entry);
    end
  endfunction

  function void forget_owner(qde_tb_entry entry);
    if (entry.placed == 0) return;
    for (longint k = entry.buffer >>> 5; k <= (entry.buffer + entry.placed - 1) >>> 5; k++) begin
      if (beat_owner.exists(k) && beat_owner[k] == entry) beat_owner.delete(k);
    end
  endfunction

  function void buffer_write(longint address, logic [31:0] strobe, logic [255:0] data, logic [31:0] check);
    qde_tb_entry entry;
    qde_tb_frame frame;
    bit poisoned;
    bit any;
    int offset;
    int position;
    int beat;
    logic [7:0] expected_check;
    realtime arrival;
    realtime latest;
    latest = -1.0;
    if (!beat_owner.exists(address >>> 5)) begin
      bench_error($sformatf("write to %h (enables %h), where no inbound byte belongs", address, strobe));
      return;
    end
    entry = beat_owner[address >>> 5];
    frame = entry.frame;
    for (int k = 0; k < 4; k++) begin
      poisoned = 0;
      any = 0;
      for (int b = 0; b < 8; b++) begin
        int i;
        i = 8 * k + b;
        if (!strobe[i]) continue;
        any = 1;
        offset = int'(address + i - entry.buffer);
        if (offset < 0 || offset >= entry.placed) begin
          bench_error($sformatf("write to %h, outside the %0d bytes placed in queue %0d entry %0d", address + i,
                                entry.placed, entry.queue, entry.number));
          return;
        end
        position = entry.frame_offset + offset;
        if (frame.bad[position]) poisoned = 1;
        else if (data[8*i +: 8] != frame.data[position])
          bench_error($sformatf("write to %h: byte %h, expected %h (frame byte %0d)", address + i, data[8*i +: 8],
                                frame.data[position], position));
        if (!entry.byte_written[offset]) begin
          entry.byte_written[offset] = 1;
          entry.written++;
        end
        beat = position / 32;
        arrival = frame.beat_time[beat];
        if (arrival < 0) bench_error($sformatf("write to %h before its frame beat arrived", address + i));
        else if (arrival > latest) latest = arrival;
      end
      expected_check = secded_encode(data[64*k +: 64]) ^ (poisoned ? 8'h03 : 8'h00);
      if (check[8*k +: 8] != expected_check)
        bench_error($sformatf("write at %h word %0d: check byte %h, expected %h (%s)", address, k, check[8*k +: 8],
                              expected_check, word_state(poisoned, any)));
    end

    // Time the beat from the last arrival among the received beats that hold its bytes
    if (latest >= 0 && $realtime - latest > inbound_transit) inbound_transit = $realtime - latest;
  endfunction

  // Forget queue state, registers and work in flight at a core reset
  function void core_reset();
    for (int q = 0; q < 64; q++) begin
      stale_frames[q] = out_frames[q];
      out_frames[q].delete();
      building[q].delete();
      open_entries[q].delete();
      in_free[q].delete();
      completion_times[q].delete();
      configured[q] = 0;
      enabled[q] = 0;
      posted[q] = 0;
      rung_started[q] = 0;
      rung[q] = 0;
      completed[q] = 0;
      cursor_seen[q] = 0;
      interrupt_requests[q] = 0;
      tag_entry[q] = null;
    end
    by_descriptor.delete();
    read_wait.delete();
    beat_owner.delete();
    engine_enabled = 0;
    interrupt_address = 0;
    core_resetting = 1;
    core_window_end = -1.0;
    tx_flush = 1;
    stale_until = $realtime + 12.0;
    last_message = -1000;
  endfunction

  // STATUS.CORE_READY seen after a core reset
  function void core_ready_seen();
    core_window_end = $realtime + 8.0;
    if (tx_frame != null) bench_error("lnk_tx frame in progress at the core reset did not end with an abort beat");
    tx_flush = 0;
  endfunction

  function void core_settled();
    core_resetting = 0;
  endfunction

  // Mark the work in flight at a link reset as uncertain, to be resolved by what the engine does next
  function void link_reset();
    link_uncertain = 1;
    link_reset_at = $realtime;
    first_after_reset = 1;
    if (tx_frame != null) begin
      resolve_reset(tx_frame);
      tx_frame = null;
    end
    tx_lost = 0;
    for (int t = 0; t < 64; t++) tag_discarded[t] = 1;

    // Acceptances of the last 20 ns may be flushed with the link layer
    foreach (by_descriptor[descriptor_address]) begin
      qde_tb_entry entry;
      entry = by_descriptor[descriptor_address];
      if (!entry.inbound && entry.sent && $realtime - entry.sent_at <= 20.0) begin
        entry.reset_allowed = 1;
        window_entries++;
      end
    end

    // Keep the read bookkeeping: an entry dispatched before the reset completes with RESET and is never read again
    for (int q = 0; q < 64; q++) begin
      foreach (out_frames[q][k]) begin
        out_frames[q][k].uncertain = 1;
        foreach (out_frames[q][k].arrival[p]) out_frames[q][k].arrival[p] = -1.0;
      end
      foreach (open_entries[q][i]) begin
        if (open_entries[q][i].inbound && open_entries[q][i].expected) open_entries[q][i].uncertain = 1;
      end
    end
  endfunction

  // Inbound entries still uncertain once the engine has settled were never taken
  function void link_settled();
    for (int q = 0; q < 64; q++) begin
      qde_tb_entry later [$];
      foreach (open_entries[q][i]) begin
        if (open_entries[q][i].inbound && open_entries[q][i].uncertain) later.push_back(open_entries[q][i]);
      end
      roll_back(q, later);
    end
    link_uncertain = 0;
  endfunction

  // Fabric reset clears the error registers
  function void fabric_reset();
    error_required = '0;
    error_allowed = '0;
    drop_candidates.delete();
    drop_candidates.push_back(0);
  endfunction

  // Register checks
  function void check_error_register(logic [31:0] value);
    if (value[31:8] != 0) bench_error($sformatf("ERROR reads %h: bits 31:8 set", value));
    if ((value[7:0] & ~error_allowed) != 0)
      bench_error($sformatf("ERROR reads %h: bits %h set with no event", value, value[7:0] & ~error_allowed));
    if ((error_required & ~value[7:0]) != 0)
      bench_error($sformatf("ERROR reads %h: bits %h missing", value, error_required & ~value[7:0]));
  endfunction

  function void error_cleared(logic [7:0] bits);
    error_required &= ~bits;
    error_allowed &= ~bits;
  endfunction

  function void check_drop_queue(logic [31:0] value);
    bit found;
    found = 0;
    foreach (drop_candidates[i]) if (value == drop_candidates[i]) found = 1;
    if (!found) bench_error($sformatf("DROP_QUEUE reads %0d, expected one of %p", value, drop_candidates));
  endfunction

  function void check_cursors(int q, logic [31:0] value, realtime started, realtime ended);
    int low;
    int high;
    int completion;
    if (value[15:0] != 16'(rung[q])) bench_error($sformatf("queue %0d: producer cursor %0d, expected %0d", q, value[15:0], rung[q] & 16'hFFFF));
    low = 0;
    high = 0;
    foreach (completion_times[q][i]) begin
      if (completion_times[q][i] <= started - 64.0) low++;
      if (completion_times[q][i] <= ended) high++;
    end
    if (low < cursor_seen[q]) low = cursor_seen[q];
    completion = int'(value[31:16]);
    while (completion < low - 32768) completion += 65536;
    if (completion < low || completion > high)
      bench_error($sformatf("queue %0d: completion cursor %0d outside %0d..%0d", q, completion, low, high));
    else cursor_seen[q] = completion;
  endfunction

  // Words for messages
  function string word_state(bit poisoned, bit any);
    if (poisoned) return "poisoned";
    if (any) return "clean";
    return "no byte enabled";
  endfunction

  function string direction_name(bit is_inbound);
    if (is_inbound) return "inbound";
    return "outbound";
  endfunction

  // Quiescence
  function int outstanding();
    int count;
    count = by_descriptor.size();
    for (int q = 0; q < 64; q++) begin
      count += out_frames[q].size();
      if (interrupt_requests[q] != 0) count++;
    end
    if (tx_frame != null) count++;
    return count;
  endfunction

  function void report_outstanding();
    foreach (by_descriptor[address]) begin
      bench_error($sformatf("queue %0d entry %0d (%s, %0d bytes) never completed", by_descriptor[address].queue,
                            by_descriptor[address].number, direction_name(by_descriptor[address].inbound),
                            by_descriptor[address].length));
      break;
    end
    for (int q = 0; q < 64; q++) begin
      if (out_frames[q].size() > 0) bench_error($sformatf("queue %0d: %0d frames never sent", q, out_frames[q].size()));
      if (interrupt_requests[q] != 0) bench_error($sformatf("queue %0d: interrupt request with no message", q));
    end
    if (tx_frame != null) bench_error($sformatf("lnk_tx frame of queue %0d never ended", tx_frame.queue));
  endfunction

endclass
