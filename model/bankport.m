const
  ROWS: 3;
  PAGES: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  MAINT_ENTRIES: 3;
  VERSIONS: 2;
  IN_FLIGHT: 2;
  STALL_LIMIT: 2;
  QUIET_LIMIT: 9;

type
  row_t: scalarset(ROWS);
  page_t: scalarset(PAGES);
  entry_t: 0..ENTRIES-1;
  version_t: 0..VERSIONS-1;
  flight_t: 0..IN_FLIGHT;
  queued_t: 0..QUEUE_DEPTH;
  ported_t: 0..MAINT_ENTRIES;
  action_t: 0..2;
  stall_t: 0..STALL_LIMIT;
  quiet_t: 0..QUIET_LIMIT;

  kind_t: enum { COMBINE, FIRST, NOPAGE };
  op_t: enum { MOVE, ZERO, CLOSE };
  phase_t: enum { FREE, QUEUED, READ, HELD, WRITTEN };
  progress_t: enum { IDLE, ISSUED, MOVED, SWITCHED };
  grant_t: enum { NONE, FILLING, LIVE, RELEASING };

  word_t: record
    page: page_t;
    version: version_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    page: page_t;
    expect: version_t;
  end;

  maint_t: record
    valid: boolean;
    op: op_t;
    src: row_t;
    dst: row_t;
    index: entry_t;
    page: page_t;
  end;

  result_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    page: page_t;
    data: word_t;
  end;

  move_t: record
    phase: phase_t;
    src: row_t;
    dst: row_t;
    page: page_t;
    data: word_t;
  end;

  plan_t: record
    progress: progress_t;
    src: row_t;
    dst: row_t;
    page: page_t;
    drain: flight_t;
  end;

var
  -- bank port
  sram: array [row_t] of word_t;
  slice_request: request_t;
  slice_maint: maint_t;
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queued: queued_t;
  port: array [0..MAINT_ENTRIES-1] of maint_t;
  ported: ported_t;
  reading: result_t;
  summing: result_t;
  writeback: result_t;
  table: array [entry_t] of move_t;
  read_data: word_t;
  stall: stall_t;
  quiet: quiet_t;

  -- top
  distribute: request_t;
  hub_maint: maint_t;
  credits: queued_t;
  maint_credits: ported_t;
  outstanding: flight_t;
  plan: array [entry_t] of plan_t;
  next_entry: entry_t;
  oldest_entry: entry_t;
  grant: array [page_t] of grant_t;
  mapped: array [page_t] of row_t;
  release_drain: flight_t;
  page_valid: array [row_t] of boolean;

  -- reference values
  owner: array [row_t] of page_t;
  expected: array [page_t] of version_t;
  latest: array [page_t] of version_t;

function bump(v: version_t): version_t;
begin
  if v = VERSIONS-1 then return 0; else return v+1; endif;
end;

function after(e: entry_t): entry_t;
begin
  if e = ENTRIES-1 then return 0; else return e+1; endif;
end;

function open_phase(p: phase_t): boolean;
begin
  return p = READ | p = HELD | p = WRITTEN;
end;

-- row that holds the page's newest data in this bank
function location(p: page_t): row_t;
var row: row_t; e: entry_t;
begin
  row := mapped[p];
  e := oldest_entry;
  for i: entry_t do
    if open_phase(table[e].phase) & table[e].src = row then
      row := table[e].dst;
    endif;
    e := after(e);
  endfor;
  return row;
end;

function move_hit(row: row_t): boolean;
begin
  return exists e: entry_t do open_phase(table[e].phase) & table[e].src = row endexists;
end;

function move_of(row: row_t): entry_t;
var hit: entry_t;
begin
  for e: entry_t do
    if open_phase(table[e].phase) & table[e].src = row then hit := e; endif;
  endfor;
  return hit;
end;

-- move check of a combining read
function read_wait(row: row_t): boolean;
begin
  return exists e: entry_t do
    (table[e].phase = READ | table[e].phase = HELD)
    & (table[e].src = row | table[e].dst = row | move_hit(row))
  endexists;
end;

function reserved(): boolean;
begin
  return (reading.valid & reading.kind != NOPAGE)
       | (summing.valid & summing.kind != NOPAGE)
       | writeback.valid;
end;

function in_move(row: row_t): boolean;
begin
  return exists e: entry_t do
    plan[e].progress != IDLE & (plan[e].src = row | plan[e].dst = row)
  endexists;
end;

function grant_busy(): boolean;
begin
  return exists p: page_t do grant[p] = FILLING | grant[p] = RELEASING endexists;
end;

function move_open(p: page_t): boolean;
begin
  return exists e: entry_t do plan[e].progress != IDLE & plan[e].page = p endexists;
end;

function drained(): boolean;
begin
  return !distribute.valid & !slice_request.valid & queued = 0 & !reading.valid & !summing.valid
       & !writeback.valid & ported = 0 & !hub_maint.valid & !slice_maint.valid
       & forall e: entry_t do table[e].phase = FREE | table[e].phase = WRITTEN endforall;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_maint(var m: maint_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure check_location(p: page_t; row: row_t);
begin
  if grant[p] = NONE then
    error "write-back of a released page";
  endif;
  if location(p) != row then
    error "write-back off the page map";
  endif;
end;

procedure store(row: row_t; data: word_t);
begin
  if isundefined(owner[row]) then
    error "released row written";
  endif;
  if owner[row] != data.page then
    error "row written by another page";
  endif;
  sram[row] := data;
  latest[data.page] := data.version;
end;

-- pulses to the top
procedure comb_done();
begin
  assert outstanding > 0 "comb_done with nothing outstanding";
  outstanding := outstanding - 1;
  credits := credits + 1;
  if release_drain > 0 then release_drain := release_drain - 1; endif;
  for e: entry_t do
    if plan[e].progress = SWITCHED & plan[e].drain > 0 then
      plan[e].drain := plan[e].drain - 1;
    endif;
  endfor;
end;

procedure move_written(e: entry_t);
begin
  assert plan[e].progress = ISSUED "move_written for a move not waiting";
  plan[e].progress := MOVED;
end;

procedure zero_written(row: row_t);
var found: boolean;
begin
  found := false;
  for p: page_t do
    if grant[p] = FILLING & mapped[p] = row then
      grant[p] := LIVE;
      found := true;
    endif;
  endfor;
  assert found "zero_written without a zero-fill";
end;

procedure maint_credit();
begin
  maint_credits := maint_credits + 1;
end;

-- one clock edge of the bank port
procedure clock(datapath_free: boolean);
var
  candidate: request_t;
  bypass: boolean;
  issue: boolean;
  row: row_t;
  leaving: boolean;
  maint_pending: boolean;
  maint_done: boolean;
  was_read: array [entry_t] of boolean;
  moving: boolean;
  e: entry_t;
  found: boolean;
  data: word_t;
  maint: maint_t;
  before: array [entry_t] of move_t;
  sram_output: word_t;
  slot_full: boolean;
  held_ready: boolean;
  capture: boolean;
  comb_slot: boolean;
begin
  before := table;
  for i: entry_t do was_read[i] := table[i].phase = READ; endfor;
  moving := distribute.valid & credits > 0;
  slot_full := writeback.valid;
  held_ready := exists i: entry_t do table[i].phase = HELD endexists;
  capture := exists i: entry_t do table[i].phase = READ endexists;
  maint_pending := ported > 0 | held_ready;

  -- move reads can come in consecutive cycles, so the first word is kept before the next read
  sram_output := read_data;
  undefine read_data;

  -- combining read
  if queued > 0 then
    candidate := queue[0];
    bypass := false;
  else
    candidate := slice_request;
    bypass := true;
  endif;
  issue := false;
  comb_slot := false;
  -- a page-less request also waits for a free write-back slot, so comb_done stays in issue order
  if candidate.valid & datapath_free & !reserved() & !(held_ready & candidate.kind = COMBINE) then
    if candidate.kind != COMBINE then
      issue := true;
    else
      -- a read that the move check cancels still holds the port cycle
      comb_slot := true;
      if !read_wait(candidate.row) then
        if move_hit(candidate.row) then
          row := table[move_of(candidate.row)].dst;
        else
          row := candidate.row;
        endif;
        issue := true;
      endif;
    endif;
  endif;

  -- combining write-back
  -- a full slot holds the port cycle, also while it waits or replaces held data
  leaving := false;
  if slot_full then
    if move_hit(writeback.row) then
      e := move_of(writeback.row);
      if capture & (table[e].phase = READ | table[e].phase = HELD) then
        -- the move buffer loads read data in this cycle
      elsif table[e].phase = HELD then
        check_location(writeback.page, table[e].dst);
        table[e].data := writeback.data;
        latest[writeback.page] := writeback.data.version;
        leaving := true;
      else
        check_location(writeback.page, table[e].dst);
        store(table[e].dst, writeback.data);
        leaving := true;
      endif;
    else
      check_location(writeback.page, writeback.row);
      store(writeback.row, writeback.data);
      leaving := true;
    endif;
    if leaving then comb_done(); endif;
  endif;

  -- held move write, then port queue head
  maint_done := false;
  if held_ready & !slot_full then
    found := false;
    e := oldest_entry;
    for i: entry_t do
      if !found & table[e].phase = HELD then
        found := true;
        -- the write of d sends the registered word
        if before[e].data.page != table[e].page | before[e].data.version != latest[table[e].page] then
          error "move lost a write";
        endif;
        store(table[e].dst, before[e].data);
        table[e].phase := WRITTEN;
        move_written(e);
        maint_done := true;
      endif;
      if !found then e := after(e); endif;
    endfor;
  elsif !held_ready & !slot_full & !comb_slot & ported > 0 then
    maint := port[0];
    if maint.op = MOVE then
      if isundefined(sram[maint.src].page) then
        error "move of an unwritten row";
      endif;
      table[maint.index].phase := READ;
      read_data := sram[maint.src];
    else
      if move_hit(maint.src) then
        error "zero-fill of a row under move";
      endif;
      data.page := maint.page;
      data.version := 0;
      store(maint.src, data);
      zero_written(maint.src);
    endif;
    for i := 0 to MAINT_ENTRIES-1 do
      if i < MAINT_ENTRIES-1 then port[i] := port[i+1]; endif;
    endfor;
    clear_maint(port[MAINT_ENTRIES-1]);
    ported := ported - 1;
    maint_credit();
    maint_done := true;
  endif;

  -- bounded wait for maintenance
  if maint_pending & !maint_done then
    if stall = STALL_LIMIT then
      error "maintenance starved";
    endif;
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- capture of move data
  for i: entry_t do
    if was_read[i] then
      table[i].phase := HELD;
      table[i].data := sram_output;
    endif;
  endfor;

  -- stages 7 and 8
  if summing.valid & summing.kind != NOPAGE then
    if writeback.valid & !leaving then
      error "write-back slot overrun";
    endif;
    writeback := summing;
  elsif leaving then
    clear_result(writeback);
  endif;
  summing := reading;

  -- stage 6
  if issue then
    reading.valid := true;
    reading.kind := candidate.kind;
    reading.page := candidate.page;
    if candidate.kind = NOPAGE then
      undefine reading.row;
      undefine reading.data;
      comb_done();
    else
      reading.row := candidate.row;
      reading.data.page := candidate.page;
      reading.data.version := bump(candidate.expect);
      if candidate.kind = COMBINE then
        if isundefined(sram[row].page) then
          error "combining read of an unwritten row";
        endif;
        if sram[row].page != candidate.page then
          error "combining read of another page";
        endif;
        if sram[row].version != candidate.expect then
          error "combining read out of order or of lost data";
        endif;
      endif;
    endif;
  else
    clear_result(reading);
  endif;

  -- combining queue
  if issue & !bypass then
    for i := 0 to QUEUE_DEPTH-2 do queue[i] := queue[i+1]; endfor;
    clear_request(queue[QUEUE_DEPTH-1]);
    queued := queued - 1;
  endif;
  if slice_request.valid & !(issue & bypass) then
    if queued = QUEUE_DEPTH then
      error "combining queue overrun";
    endif;
    queue[queued] := slice_request;
    queued := queued + 1;
  endif;

  -- maintenance input
  if slice_maint.valid then
    if slice_maint.op = CLOSE then
      if table[slice_maint.index].phase != WRITTEN then
        error "close of a move not written";
      endif;
      undefine table[slice_maint.index];
      table[slice_maint.index].phase := FREE;
    else
      if slice_maint.op = MOVE then
        if table[slice_maint.index].phase != FREE then
          error "move into a busy table entry";
        endif;
        table[slice_maint.index].phase := QUEUED;
        table[slice_maint.index].src := slice_maint.src;
        table[slice_maint.index].dst := slice_maint.dst;
        table[slice_maint.index].page := slice_maint.page;
      endif;
      if ported = MAINT_ENTRIES then
        error "port queue overrun";
      endif;
      port[ported] := slice_maint;
      ported := ported + 1;
    endif;
  endif;

  -- slice input registers
  if moving then
    slice_request := distribute;
    clear_request(distribute);
    credits := credits - 1;
  else
    clear_request(slice_request);
  endif;
  slice_maint := hub_maint;
  clear_maint(hub_maint);
end;

-- top side of one clock edge
procedure translate(p: page_t; action: action_t);
var r: request_t;
begin
  if action = 0 then return; endif;
  r.valid := true;
  r.page := p;
  if grant[p] = NONE then
    r.kind := NOPAGE;
    undefine r.row;
    undefine r.expect;
  else
    r.kind := (action = 1) ? COMBINE : FIRST;
    r.row := mapped[p];
    r.expect := expected[p];
    expected[p] := bump(expected[p]);
  endif;
  distribute := r;
  outstanding := outstanding + 1;
end;

function can_translate(p: page_t; action: action_t): boolean;
begin
  if action = 0 then return true; endif;
  if outstanding = IN_FLIGHT | (distribute.valid & credits = 0) then return false; endif;
  if grant[p] = NONE then return action = 1; endif;
  return grant[p] = LIVE;
end;

procedure send(op: op_t; src: row_t; dst: row_t; index: entry_t; p: page_t);
begin
  hub_maint.valid := true;
  hub_maint.op := op;
  hub_maint.src := src;
  hub_maint.dst := dst;
  hub_maint.index := index;
  hub_maint.page := p;
end;

procedure finish_release();
begin
  for p: page_t do
    if grant[p] = RELEASING & release_drain = 0 then
      page_valid[mapped[p]] := false;
      undefine owner[mapped[p]];
      undefine mapped[p];
      undefine expected[p];
      undefine latest[p];
      grant[p] := NONE;
    endif;
  endfor;
end;

ruleset beat: page_t; action: action_t; datapath_free: boolean do

  rule "cycle"
    can_translate(beat, action)
  ==>
  begin
    finish_release();
    clock(datapath_free);
    translate(beat, action);
    quiet := 0;
  end;

  rule "switch"
    can_translate(beat, action) & plan[oldest_entry].progress = MOVED
  ==>
  begin
    finish_release();
    clock(datapath_free);
    translate(beat, action);
    quiet := 0;
    mapped[plan[oldest_entry].page] := plan[oldest_entry].dst;
    plan[oldest_entry].progress := SWITCHED;
    plan[oldest_entry].drain := outstanding;
  end;

  rule "close"
    can_translate(beat, action) & plan[oldest_entry].progress = SWITCHED & plan[oldest_entry].drain = 0
  ==>
  var e: entry_t;
  begin
    finish_release();
    clock(datapath_free);
    translate(beat, action);
    quiet := 0;
    e := oldest_entry;
    send(CLOSE, plan[e].src, plan[e].dst, e, plan[e].page);
    page_valid[plan[e].src] := false;
    undefine owner[plan[e].src];
    undefine plan[e];
    plan[e].progress := IDLE;
    plan[e].drain := 0;
    oldest_entry := after(e);
  end;

endruleset;

ruleset p: page_t; datapath_free: boolean do

  ruleset r: row_t do
    rule "allocate"
      !grant_busy() & grant[p] = NONE & !page_valid[r] & maint_credits > 0
    ==>
    begin
      finish_release();
      clock(datapath_free);
      quiet := 0;
      grant[p] := FILLING;
      mapped[p] := r;
      page_valid[r] := true;
      owner[r] := p;
      expected[p] := 0;
      maint_credits := maint_credits - 1;
      send(ZERO, r, r, 0, p);
      undefine hub_maint.dst;
      undefine hub_maint.index;
    end;

    rule "move"
      grant[p] = LIVE & !page_valid[r] & !in_move(mapped[p])
      & plan[next_entry].progress = IDLE & maint_credits > 0
    ==>
    var e: entry_t;
    begin
      finish_release();
      clock(datapath_free);
      quiet := 0;
      e := next_entry;
      plan[e].progress := ISSUED;
      plan[e].src := mapped[p];
      plan[e].dst := r;
      plan[e].page := p;
      plan[e].drain := 0;
      page_valid[r] := true;
      owner[r] := p;
      next_entry := after(e);
      maint_credits := maint_credits - 1;
      send(MOVE, plan[e].src, r, e, p);
    end;
  endruleset;

  rule "release"
    !grant_busy() & grant[p] = LIVE & !move_open(p)
  ==>
  begin
    finish_release();
    clock(datapath_free);
    quiet := 0;
    grant[p] := RELEASING;
    release_drain := outstanding;
  end;

endruleset;

-- nothing new enters and every bank is free to combine, so pending work must drain
rule "quiet cycle"
  !drained()
==>
begin
  finish_release();
  clock(true);
  if drained() then
    quiet := 0;
  elsif quiet = QUIET_LIMIT then
    error "pending work does not drain";
  else
    quiet := quiet + 1;
  endif;
end;

startstate
begin
  undefine sram;
  undefine owner;
  undefine mapped;
  undefine expected;
  undefine latest;
  undefine read_data;
  clear_request(slice_request);
  clear_request(distribute);
  clear_maint(slice_maint);
  clear_maint(hub_maint);
  for i := 0 to QUEUE_DEPTH-1 do clear_request(queue[i]); endfor;
  for i := 0 to MAINT_ENTRIES-1 do clear_maint(port[i]); endfor;
  queued := 0;
  ported := 0;
  clear_result(reading);
  clear_result(summing);
  clear_result(writeback);
  for e: entry_t do
    undefine table[e];
    table[e].phase := FREE;
    undefine plan[e];
    plan[e].progress := IDLE;
    plan[e].drain := 0;
  endfor;
  stall := 0;
  quiet := 0;
  credits := QUEUE_DEPTH;
  maint_credits := MAINT_ENTRIES;
  outstanding := 0;
  next_entry := 0;
  oldest_entry := 0;
  release_drain := 0;
  for p: page_t do grant[p] := NONE; endfor;
  for r: row_t do page_valid[r] := false; endfor;
end;

invariant "a row holds one page"
  forall p: page_t do forall q: page_t do
    (p != q & (grant[p] = LIVE | grant[p] = RELEASING) & (grant[q] = LIVE | grant[q] = RELEASING))
    -> mapped[p] != mapped[q]
  endforall endforall;

invariant "the map names an owned row"
  forall p: page_t do
    (grant[p] = LIVE | grant[p] = RELEASING) -> (!isundefined(owner[mapped[p]]) & owner[mapped[p]] = p)
  endforall;
