-- Prefetch row refill of one inbound queue

const
  RING_SIZE: 8;
  CURSOR_RANGE: 16;
  ROUND_ENTRIES: 12;
  MAX_POST: 3;
  ROW_CHECK: true;
  SNAPSHOT: true;

type
  cursor_t: 0 .. CURSOR_RANGE - 1;
  count_t: 0 .. ROUND_ENTRIES;
  row_t: 0 .. 3;
  beat_t: 0 .. 1;
  line_t: 0 .. CURSOR_RANGE / 4 - 1;
  slot_t: 0 .. RING_SIZE - 1;
  snapshot_t: 0 .. 4;

  row_state_t: record
    usable: boolean;
    written: boolean;
    entry: cursor_t;
  end;

  read_t: record
    busy: boolean;
    dropped: boolean;
    line: line_t;
    count: snapshot_t;
    fetched: array [beat_t] of boolean;
    data: array [row_t] of cursor_t;
    returned: array [beat_t] of boolean;
    bad: boolean;
  end;

var
  memory: array [slot_t] of cursor_t;
  producer: cursor_t;
  fetch: cursor_t;
  posted: count_t;
  taken: count_t;
  enabled: boolean;
  rows: array [row_t] of row_state_t;
  read: read_t;
  trigger: boolean;
  trigger_entry: cursor_t;
  dropped_once: boolean;
  failed_once: boolean;
  stop_due: boolean;

function advance(cursor: cursor_t; amount: 0 .. CURSOR_RANGE): cursor_t;
begin
  return (cursor + amount) % CURSOR_RANGE;
end;

function distance(ahead: cursor_t; behind: cursor_t): 0 .. CURSOR_RANGE - 1;
begin
  return (ahead + CURSOR_RANGE - behind) % CURSOR_RANGE;
end;

-- Count the usable rows from the fetch cursor on
function usable_run(): 0 .. 4;
var
  run: 0 .. 4;
  stop: boolean;
begin
  run := 0;
  stop := false;
  for i: 0 .. 3 do
    if !stop & rows[(fetch + i) % 4].usable then
      run := run + 1;
    else
      stop := true;
    endif;
  endfor;
  return run;
end;

procedure clear_read();
begin
  undefine read;
  read.busy := false;
end;

-- Issue the read of the line that holds an entry, with the producer cursor as its snapshot
procedure issue(entry: cursor_t);
var
  start: cursor_t;
  span: 0 .. CURSOR_RANGE - 1;
begin
  start := entry - entry % 4;
  span := distance(producer, start);
  read.busy := true;
  read.dropped := false;
  read.line := start / 4;
  if !SNAPSHOT | span > 4 then
    read.count := 4;
  else
    read.count := span;
  endif;
  for b: beat_t do
    read.fetched[b] := false;
    read.returned[b] := false;
  endfor;
  undefine read.data;
  read.bad := false;
end;

-- Write one returned entry into its row when the refill rule lets it in
function place(r: row_t): boolean;
var
  entry: cursor_t;
  ahead: 0 .. CURSOR_RANGE - 1;
begin
  entry := read.line * 4 + r;
  ahead := distance(entry, fetch);
  if r < read.count & ahead < CURSOR_RANGE / 2
     & (!ROW_CHECK | (ahead < 4 & !rows[r].usable & !rows[r].written)) then
    if rows[r].usable & rows[r].entry != entry then
      error "row written while it holds an entry not yet taken";
    endif;
    rows[r].written := true;
    rows[r].entry := read.data[r];
    return true;
  endif;
  return false;
end;

startstate "reset"
begin
  for s: slot_t do
    memory[s] := s + RING_SIZE;
  endfor;
  producer := 0;
  fetch := 0;
  posted := 0;
  taken := 0;
  enabled := true;
  for r: row_t do
    rows[r].usable := false;
    rows[r].written := false;
    rows[r].entry := 0;
  endfor;
  clear_read();
  trigger := false;
  undefine trigger_entry;
  dropped_once := false;
  failed_once := false;
  stop_due := false;
end;

-- Post entries, each into a ring slot whose previous entry has been taken
ruleset step: 1 .. MAX_POST do
  rule "doorbell"
    posted + step <= ROUND_ENTRIES
    & distance(producer, fetch) + step <= RING_SIZE
  ==>
  begin
    for i: 0 .. MAX_POST - 1 do
      if i < step then
        memory[advance(producer, i) % RING_SIZE] := advance(producer, i);
      endif;
    endfor;
    producer := advance(producer, step);
    posted := posted + step;
  end;
endruleset;

-- Take the entry at the fetch cursor from its row
rule "take"
  enabled & producer != fetch & rows[fetch % 4].usable
==>
var
  left: 0 .. 4;
begin
  if rows[fetch % 4].entry != fetch then
    error "take handed an entry other than the one posted";
  endif;
  rows[fetch % 4].usable := false;
  rows[fetch % 4].written := false;
  fetch := advance(fetch, 1);
  taken := taken + 1;
  left := usable_run();
  if left <= 2 then
    trigger := true;
    trigger_entry := advance(fetch, left);
  endif;
end;

-- Issue the read that a take asked for, some cycles later, if the entry is posted
-- A read may also be skipped, as when no descriptor tag is free.
ruleset skip: boolean do
  rule "refill after a take"
    trigger
  ==>
  begin
    if !skip & !read.busy & !stop_due & enabled
       & distance(producer, fetch) > distance(trigger_entry, fetch) then
      issue(trigger_entry);
    endif;
    trigger := false;
    undefine trigger_entry;
  end;
endruleset;

-- Poll a queue that holds two usable entries or fewer and has more posted
rule "poll"
  !trigger & !read.busy & !stop_due & enabled & usable_run() <= 2
  & distance(producer, fetch) > usable_run()
==>
begin
  issue(advance(fetch, usable_run()));
end;

-- The fabric reads each beat from memory at any time before it returns
ruleset b: beat_t do
  rule "memory read"
    read.busy & !read.fetched[b]
  ==>
  begin
    read.fetched[b] := true;
    for e: 0 .. 1 do
      read.data[2 * b + e] := memory[(read.line * 4 + 2 * b + e) % RING_SIZE];
    endfor;
  end;
endruleset;

-- Beats return in order, the second possibly with an error
ruleset b: beat_t; fail: boolean do
  rule "return beat"
    read.busy & read.fetched[b] & !read.returned[b]
    & (b = 0 | read.returned[0])
    & (!fail | !failed_once)
  ==>
  var
    low: boolean;
    high: boolean;
  begin
    read.returned[b] := true;
    if !read.dropped then
      low := place(2 * b);
      high := place(2 * b + 1);
      if fail & (low | high) then
        failed_once := true;
        read.bad := true;
      endif;
    endif;
    if b = 1 then
      if !read.dropped & !read.bad then
        for r: row_t do
          if rows[r].written then
            rows[r].usable := true;
          endif;
        endfor;
      else
        for r: row_t do
          if !rows[r].usable then
            rows[r].written := false;
          endif;
        endfor;
        if read.bad & !read.dropped then
          stop_due := true;
        endif;
      endif;
      clear_read();
    endif;
  end;
endruleset;

-- Stop the queue once the usable entries before a failed read's entries are taken
rule "stop"
  stop_due & usable_run() = 0
==>
begin
  stop_due := false;
  enabled := false;
end;

-- A register write clears the rows, throws away a read in flight and cancels a waiting stop
rule "register write"
  !dropped_once | !enabled
==>
begin
  dropped_once := true;
  enabled := true;
  stop_due := false;
  for r: row_t do
    rows[r].usable := false;
    rows[r].written := false;
  endfor;
  if read.busy then
    read.dropped := true;
  endif;
end;

-- Start a fresh round once every posted entry has been taken
rule "next round"
  posted = ROUND_ENTRIES & taken = ROUND_ENTRIES & !read.busy & !trigger & !stop_due
==>
begin
  posted := 0;
  taken := 0;
  dropped_once := false;
  failed_once := false;
end;

invariant "a failed read stops the queue only at its first entry"
  !enabled -> usable_run() = 0;

invariant "rows hold entries of the window"
  forall r: row_t do
    rows[r].usable -> distance(rows[r].entry, fetch) < 4
  endforall;
