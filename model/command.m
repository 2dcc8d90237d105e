const
  PROCESSES: 2;
  PAGES: 1;
  ROWS: 3;
  BANKS: 2;
  ENTRIES: 1;
  INGRESS: 2;
  VERSIONS: 2;

type
  process_t: scalarset(PROCESSES);
  index_t: 0..PAGES-1;
  count_t: 0..PAGES;
  row_t: 0..ROWS-1;
  size_t: 1..ROWS;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  version_t: 0..VERSIONS-1;
  used_t: 0..PROCESSES*PAGES;
  rows_t: 0..ROWS;
  flight_t: 0..PROCESSES;
  ingress_t: 0..INGRESS;

  phase_t: enum { FREE, QUEUED, HELD, WRITTEN };
  op_t: enum { MOVE, ZERO };
  grant_phase_t: enum { IDLE, DRAIN, OWNER, FILL, WAIT_ZERO, MAP };
  move_phase_t: enum { UNUSED, ISSUED, SWITCHED };

  page_t: record
    process: process_t;
    index: index_t;
  end;

  word_t: record
    page: page_t;
    version: version_t;
  end;

  map_t: record
    count: count_t;
    row: array [index_t] of row_t;
  end;

  beat_t: record
    process: process_t;
    index: index_t;
    bank: bank_t;
  end;

  request_t: record
    valid: boolean;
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

  move_t: record
    phase: phase_t;
    src: row_t;
    dst: row_t;
    data: word_t;
  end;

  plan_t: record
    phase: move_phase_t;
    src: row_t;
    dst: row_t;
    believed: page_t;
    written: array [bank_t] of boolean;
    drain: array [bank_t] of flight_t;
  end;

var
  -- top tables
  page_map: array [process_t] of map_t;
  owner_table: array [row_t] of page_t;
  page_valid: array [row_t] of boolean;
  region_base: row_t;
  region_size: size_t;
  used: used_t;
  inputs_open: boolean;

  -- translation
  ingress: array [0..INGRESS-1] of beat_t;
  ingress_count: ingress_t;
  in_flight: array [process_t] of boolean;
  read_valid: boolean;
  read_process: process_t;
  read_word: map_t;
  held_valid: boolean;
  held_process: process_t;
  held_word: map_t;
  outstanding: array [bank_t] of flight_t;

  -- allocator
  grant_phase: grant_phase_t;
  grant_process: process_t;
  grant_pages: count_t;
  grant_new_block: boolean;
  grant_word: map_t;
  grant_drain: array [bank_t] of flight_t;
  fill: array [index_t] of boolean;
  zero_pending: array [bank_t] of count_t;
  host_waiting: array [process_t] of boolean;

  -- planner
  plan: array [entry_t] of plan_t;
  next_entry: entry_t;
  oldest_entry: entry_t;

  -- banks
  sram: array [bank_t] of array [row_t] of word_t;
  queue: array [bank_t] of array [0..PROCESSES-1] of request_t;
  queued: array [bank_t] of flight_t;
  port: array [bank_t] of maint_t;
  writeback: array [bank_t] of request_t;
  table: array [bank_t] of array [entry_t] of move_t;

  -- reference values
  owner: array [row_t] of page_t;
  expected: array [process_t] of array [index_t] of array [bank_t] of version_t;

function bump(v: version_t): version_t;
begin
  if v = VERSIONS-1 then return 0; else return v+1; endif;
end;

function after(e: entry_t): entry_t;
begin
  if e = ENTRIES-1 then return 0; else return e+1; endif;
end;

function in_region(r: row_t): boolean;
begin
  return r >= region_base & r < region_base + region_size;
end;

function same_page(a: page_t; b: page_t): boolean;
begin
  return a.process = b.process & a.index = b.index;
end;

function owned_by(r: row_t; p: page_t): boolean;
begin
  return !isundefined(owner[r].process) & same_page(owner[r], p);
end;

function move_open(p: process_t): boolean;
begin
  return exists e: entry_t do plan[e].phase != UNUSED & plan[e].believed.process = p endexists;
end;

function in_move(r: row_t): boolean;
begin
  return exists e: entry_t do plan[e].phase != UNUSED & (plan[e].src = r | plan[e].dst = r) endexists;
end;

function free_rows(): rows_t;
var n: rows_t;
begin
  n := 0;
  for r: row_t do
    if in_region(r) & !page_valid[r] then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free(): row_t;
var found: boolean; row: row_t;
begin
  found := false;
  for r: row_t do
    if !found & in_region(r) & !page_valid[r] then
      found := true;
      row := r;
    endif;
  endfor;
  return row;
end;

function drained(d: array [bank_t] of flight_t): boolean;
begin
  return forall b: bank_t do d[b] = 0 endforall;
end;

function port_free(): boolean;
begin
  return forall b: bank_t do !port[b].valid endforall;
end;

function hit(b: bank_t; r: row_t): boolean;
begin
  return exists e: entry_t do
    (table[b][e].phase = HELD | table[b][e].phase = WRITTEN) & table[b][e].src = r
  endexists;
end;

function hit_entry(b: bank_t; r: row_t): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if (table[b][e].phase = HELD | table[b][e].phase = WRITTEN) & table[b][e].src = r then
      found := e;
    endif;
  endfor;
  return found;
end;

procedure store(b: bank_t; r: row_t; data: word_t);
begin
  if isundefined(owner[r].process) then
    error "released row written";
  endif;
  if !same_page(owner[r], data.page) then
    error "row written by another page";
  endif;
  sram[b][r] := data;
end;

-- every page-map write also reaches the translation register and the read in flight
procedure write_map(p: process_t; word: map_t);
begin
  page_map[p] := word;
  if held_valid & held_process = p then held_word := word; endif;
  if read_valid & read_process = p then read_word := word; endif;
end;

procedure send(op: op_t; src: row_t; dst: row_t; e: entry_t; p: page_t);
begin
  for b: bank_t do
    if port[b].valid then error "maintenance queue overrun"; endif;
    port[b].valid := true;
    port[b].op := op;
    port[b].src := src;
    port[b].dst := dst;
    port[b].index := e;
    port[b].page := p;
    if op = MOVE then
      if table[b][e].phase != FREE then error "move into a busy table entry"; endif;
      table[b][e].phase := QUEUED;
      table[b][e].src := src;
      table[b][e].dst := dst;
    endif;
  endfor;
  if op = ZERO then
    for b: bank_t do
      undefine port[b].dst;
      undefine port[b].index;
    endfor;
  endif;
end;

procedure comb_done(b: bank_t);
begin
  if outstanding[b] = 0 then error "comb_done with nothing outstanding"; endif;
  outstanding[b] := outstanding[b] - 1;
  if grant_drain[b] > 0 then grant_drain[b] := grant_drain[b] - 1; endif;
  for e: entry_t do
    if plan[e].drain[b] > 0 then plan[e].drain[b] := plan[e].drain[b] - 1; endif;
  endfor;
end;

procedure move_written(b: bank_t);
var found: boolean; e: entry_t;
begin
  found := false;
  e := oldest_entry;
  for i: entry_t do
    if !found & plan[e].phase = ISSUED & !plan[e].written[b] then
      plan[e].written[b] := true;
      found := true;
    endif;
    e := after(e);
  endfor;
  if !found then error "move_written without a move"; endif;
end;

procedure zero_written(b: bank_t);
begin
  if (grant_phase != WAIT_ZERO & grant_phase != FILL) | zero_pending[b] = 0 then
    error "zero_written without a zero-fill";
  endif;
  zero_pending[b] := zero_pending[b] - 1;
end;

procedure pop_ingress();
begin
  for i := 0 to INGRESS-2 do ingress[i] := ingress[i+1]; endfor;
  undefine ingress[INGRESS-1];
  ingress_count := ingress_count - 1;
end;

procedure finish_beat(p: process_t);
begin
  in_flight[p] := false;
end;

-- host
ruleset p: process_t; i: index_t; b: bank_t do
  rule "beat"
    inputs_open & ingress_count < INGRESS & !in_flight[p] & !host_waiting[p]
  ==>
  begin
    ingress[ingress_count].process := p;
    ingress[ingress_count].index := i;
    ingress[ingress_count].bank := b;
    ingress_count := ingress_count + 1;
    in_flight[p] := true;
  end;
endruleset;

ruleset p: process_t; n: count_t; new_block: boolean do
  rule "grant"
    inputs_open & grant_phase = IDLE & !host_waiting[p]
  ==>
  begin
    grant_phase := DRAIN;
    grant_process := p;
    grant_pages := n;
    grant_new_block := new_block;
    grant_drain := outstanding;
    host_waiting[p] := true;
  end;
endruleset;

-- software moves the region between all rows and rows 1 up
rule "region"
  inputs_open
==>
begin
  region_base := (region_base = 0) ? 1 : 0;
  region_size := ROWS - region_base;
end;

-- once the inputs stop, every beat, grant and move must complete, and a state with none of them
-- able to advance is reported as a deadlock
rule "inputs end"
  inputs_open
==>
begin
  inputs_open := false;
end;

rule "complete"
  !inputs_open & ingress_count = 0 & grant_phase = IDLE
  & (forall p: process_t do !in_flight[p] endforall)
  & (forall e: entry_t do plan[e].phase = UNUSED endforall)
==>
begin
end;

-- translation
rule "page-map read"
  ingress_count > 0 & !read_valid & (!held_valid | held_process != ingress[0].process)
==>
begin
  read_valid := true;
  read_process := ingress[0].process;
  read_word := page_map[read_process];
end;

rule "translation load"
  read_valid
==>
begin
  held_valid := true;
  held_process := read_process;
  held_word := read_word;
  read_valid := false;
  undefine read_process;
  undefine read_word;
end;

rule "translate"
  ingress_count > 0 & held_valid & held_process = ingress[0].process
  & !(grant_phase != IDLE & grant_process = held_process)
==>
var beat: beat_t; b: bank_t; r: request_t;
begin
  beat := ingress[0];
  pop_ingress();
  if beat.index >= held_word.count then
    finish_beat(beat.process);
  else
    b := beat.bank;
    r.valid := true;
    r.row := held_word.row[beat.index];
    r.page.process := beat.process;
    r.page.index := beat.index;
    r.expect := expected[beat.process][beat.index][b];
    expected[beat.process][beat.index][b] := bump(r.expect);
    queue[b][queued[b]] := r;
    queued[b] := queued[b] + 1;
    outstanding[b] := outstanding[b] + 1;
  endif;
end;

-- bank ports
ruleset b: bank_t do

  rule "combining read"
    queued[b] > 0 & !writeback[b].valid
    & !(hit(b, queue[b][0].row) & table[b][hit_entry(b, queue[b][0].row)].phase = HELD)
    & !exists e: entry_t do table[b][e].phase = HELD & table[b][e].dst = queue[b][0].row endexists
  ==>
  var r: request_t; row: row_t;
  begin
    r := queue[b][0];
    row := r.row;
    if hit(b, row) then row := table[b][hit_entry(b, row)].dst; endif;
    if isundefined(sram[b][row].page.process) then
      error "combining read of an unwritten row";
    endif;
    if !same_page(sram[b][row].page, r.page) then
      error "combining read of another page";
    endif;
    if sram[b][row].version != r.expect then
      error "combining read out of order or of lost data";
    endif;
    writeback[b] := r;
    writeback[b].expect := bump(r.expect);
    for i := 0 to PROCESSES-2 do queue[b][i] := queue[b][i+1]; endfor;
    undefine queue[b][PROCESSES-1];
    queue[b][PROCESSES-1].valid := false;
    queued[b] := queued[b] - 1;
  end;

  rule "combining write-back"
    writeback[b].valid
  ==>
  var data: word_t; e: entry_t;
  begin
    data.page := writeback[b].page;
    data.version := writeback[b].expect;
    if hit(b, writeback[b].row) then
      e := hit_entry(b, writeback[b].row);
      if !owned_by(table[b][e].dst, data.page) then
        error "write-back off the page map";
      endif;
      if table[b][e].phase = HELD then
        table[b][e].data := data;
            else
        store(b, table[b][e].dst, data);
      endif;
    else
      store(b, writeback[b].row, data);
    endif;
    finish_beat(data.page.process);
    undefine writeback[b];
    writeback[b].valid := false;
    comb_done(b);
  end;

  ruleset e: entry_t do
    rule "move write"
      table[b][e].phase = HELD
    ==>
    var data: word_t;
    begin
      data := table[b][e].data;
      store(b, table[b][e].dst, data);
      table[b][e].phase := WRITTEN;
      undefine table[b][e].data;
      move_written(b);
    end;
  endruleset;

  rule "maintenance"
    port[b].valid
  ==>
  var data: word_t;
  begin
    if port[b].op = MOVE then
      if isundefined(sram[b][port[b].src].page.process) then
        error "move of an unwritten row";
      endif;
      table[b][port[b].index].phase := HELD;
      table[b][port[b].index].data := sram[b][port[b].src];
    else
      if hit(b, port[b].src) then error "zero-fill of a row under move"; endif;
      data.page := port[b].page;
      data.version := 0;
      store(b, port[b].src, data);
      zero_written(b);
    endif;
    undefine port[b];
    port[b].valid := false;
  end;

endruleset;

-- allocator
rule "grant check"
  grant_phase = DRAIN & drained(grant_drain) & !move_open(grant_process)
==>
var word: map_t; count: count_t; added: count_t;
begin
  word := page_map[grant_process];
  count := word.count;
  added := (grant_pages > count) ? grant_pages - count : 0;
  if added > 0 & used + added > region_size then
    grant_phase := IDLE;
    host_waiting[grant_process] := false;
  elsif free_rows() < added then
    grant_phase := IDLE;
    host_waiting[grant_process] := false;
  else
    for i: index_t do
      fill[i] := i < grant_pages & (grant_new_block | i >= count);
      if i >= count & i < grant_pages then
        word.row[i] := lowest_free();
        page_valid[word.row[i]] := true;
        owner[word.row[i]].process := grant_process;
        owner[word.row[i]].index := i;
      endif;
    endfor;
    for i: index_t do
      if i >= grant_pages then undefine word.row[i]; endif;
    endfor;
    word.count := grant_pages;
    grant_word := word;
    grant_phase := OWNER;
  endif;
end;

rule "owner write"
  grant_phase = OWNER
==>
begin
  for i: index_t do
    if i >= page_map[grant_process].count & i < grant_pages then
      owner_table[grant_word.row[i]].process := grant_process;
      owner_table[grant_word.row[i]].index := i;
    endif;
  endfor;
  grant_phase := FILL;
end;

ruleset i: index_t do
  rule "zero-fill"
    grant_phase = FILL & fill[i] & port_free()
  ==>
  var page: page_t;
  begin
    page.process := grant_process;
    page.index := i;
    send(ZERO, grant_word.row[i], grant_word.row[i], 0, page);
    fill[i] := false;
    for b: bank_t do
      zero_pending[b] := zero_pending[b] + 1;
      expected[grant_process][i][b] := 0;
    endfor;
  end;
endruleset;

rule "zero-fill issued"
  grant_phase = FILL & forall i: index_t do !fill[i] endforall
==>
begin
  grant_phase := WAIT_ZERO;
end;

rule "map write"
  grant_phase = WAIT_ZERO & forall b: bank_t do zero_pending[b] = 0 endforall
==>
var old: map_t;
begin
  old := page_map[grant_process];
  write_map(grant_process, grant_word);
  for i: index_t do
    if i >= grant_pages & i < old.count then
      page_valid[old.row[i]] := false;
      undefine owner[old.row[i]];
      for b: bank_t do undefine sram[b][old.row[i]]; endfor;
      undefine expected[grant_process][i];
    endif;
  endfor;
  used := used + grant_pages - old.count;
  grant_phase := IDLE;
  host_waiting[grant_process] := false;
  undefine grant_word;
  undefine grant_drain;
  for b: bank_t do grant_drain[b] := 0; endfor;
end;

-- planner
-- a grant leaves taken rows with stale owner entries until its owner write, so no move starts during a grant
ruleset s: row_t do
  rule "move issue"
    page_valid[s] & !in_region(s) & !in_move(s) & free_rows() > 0
    & grant_phase = IDLE & !isundefined(owner_table[s].process)
    & plan[next_entry].phase = UNUSED & port_free()
  ==>
  var d: row_t; e: entry_t;
  begin
    d := lowest_free();
    e := next_entry;
    page_valid[d] := true;
    owner[d] := owner[s];
    plan[e].phase := ISSUED;
    plan[e].src := s;
    plan[e].dst := d;
    plan[e].believed := owner_table[s];
    for b: bank_t do
      plan[e].written[b] := false;
      plan[e].drain[b] := 0;
    endfor;
    send(MOVE, s, d, e, owner_table[s]);
    next_entry := after(e);
  end;
endruleset;

rule "move switch"
  plan[oldest_entry].phase = ISSUED & forall b: bank_t do plan[oldest_entry].written[b] endforall
==>
var word: map_t; e: entry_t;
begin
  e := oldest_entry;
  word := page_map[plan[e].believed.process];
  word.row[plan[e].believed.index] := plan[e].dst;
  write_map(plan[e].believed.process, word);
  owner_table[plan[e].dst] := plan[e].believed;
  plan[e].drain := outstanding;
  plan[e].phase := SWITCHED;
end;

rule "move close"
  plan[oldest_entry].phase = SWITCHED & drained(plan[oldest_entry].drain)
==>
var e: entry_t;
begin
  e := oldest_entry;
  for b: bank_t do
    if table[b][e].phase != WRITTEN then error "close of a move not written"; endif;
    undefine table[b][e];
    table[b][e].phase := FREE;
  endfor;
  page_valid[plan[e].src] := false;
  undefine owner[plan[e].src];
  for b: bank_t do undefine sram[b][plan[e].src]; endfor;
  undefine plan[e];
  plan[e].phase := UNUSED;
  for b: bank_t do plan[e].drain[b] := 0; endfor;
  oldest_entry := after(e);
end;

startstate
begin
  undefine page_map;
  for p: process_t do page_map[p].count := 0; endfor;
  undefine owner_table;
  for r: row_t do page_valid[r] := false; endfor;
  region_base := 0;
  region_size := ROWS;
  used := 0;
  inputs_open := true;
  undefine ingress;
  ingress_count := 0;
  for p: process_t do
    in_flight[p] := false;
    host_waiting[p] := false;
  endfor;
  read_valid := false;
  undefine read_process;
  undefine read_word;
  held_valid := false;
  undefine held_process;
  undefine held_word;
  grant_phase := IDLE;
  undefine grant_process;
  undefine grant_pages;
  undefine grant_new_block;
  undefine grant_word;
  for b: bank_t do
    outstanding[b] := 0;
    grant_drain[b] := 0;
    zero_pending[b] := 0;
    queued[b] := 0;
    undefine queue[b];
    for i := 0 to PROCESSES-1 do queue[b][i].valid := false; endfor;
    undefine port[b];
    port[b].valid := false;
    undefine writeback[b];
    writeback[b].valid := false;
    for e: entry_t do
      undefine table[b][e];
      table[b][e].phase := FREE;
    endfor;
  endfor;
  for i: index_t do fill[i] := false; endfor;
  for e: entry_t do
    undefine plan[e];
    plan[e].phase := UNUSED;
    for b: bank_t do plan[e].drain[b] := 0; endfor;
  endfor;
  next_entry := 0;
  oldest_entry := 0;
  undefine sram;
  undefine owner;
  undefine expected;
end;

invariant "every page of a process is in a row it owns"
  forall p: process_t do forall i: index_t do
    i < page_map[p].count ->
      (!isundefined(owner[page_map[p].row[i]].process)
       & owner[page_map[p].row[i]].process = p & owner[page_map[p].row[i]].index = i)
  endforall endforall;


invariant "owner table agrees for rows at rest"
  grant_phase = IDLE ->
    forall r: row_t do
      (page_valid[r] & !in_move(r)) ->
        (!isundefined(owner_table[r].process) & !isundefined(owner[r].process)
         & owner_table[r].process = owner[r].process & owner_table[r].index = owner[r].index)
    endforall;
