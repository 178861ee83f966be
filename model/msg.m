-- slice ordering rules at message level
-- line 0 has L[0] = L[23] = 0, so its TSI and BAI sets are both set 0
-- line 1 has L[0] = 1, TSI set 1 and BAI set 0

const
  USE_D2 : true;
  USE_D4 : true;
  FABRIC_ORDER : true;
  FILL_RULE : true;
  LOOKUPS_IN_ANY_ORDER : true;

  BUDGET : 3;
  TOTAL : 4;
  QUEUE_DEPTH : 3;
  FIFO_DEPTH : 4;
  MAX_VERSION : 2;
  GARBAGE : 3;

type
  port_t : 0..1;
  line_t : 0..1;
  set_t : 0..1;
  index_t : 0..1;
  version_t : 0..GARBAGE;
  rid_t : 0..BUDGET-1;
  count_t : 0..BUDGET;
  qindex_t : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  findex_t : 0..FIFO_DEPTH-1;
  fcount_t : 0..FIFO_DEPTH;
  victims_t : 0..2;

  opcode_t : enum {LOOKUP, INSTALL, WRITEBACK};
  response_t : enum {HIT, MISS, VICTIM, DONE};
  format_t : enum {INVALID, RAW, PAIR};
  phase_t : enum {CLOSED, OPEN};
  stage_t : enum {WAITING, SECOND_PROBE, VICTIM_WAIT};

  copy_t : record
    valid : boolean;
    dirty : boolean;
    version : version_t;
  end;

  -- a raw slot at set s holds the line whose TSI set is s
  slot_t : record
    format : format_t;
    raw : copy_t;
    half : array [line_t] of copy_t;
  end;

  request_t : record
    busy : boolean;
    opcode : opcode_t;
    line : line_t;
    version : version_t;
    compressible : boolean;
    predict : index_t;
    oldest : version_t;
    superseded : boolean;
  end;

  entry_t : record
    port : port_t;
    rid : rid_t;
    opcode : opcode_t;
    line : line_t;
    version : version_t;
    compressible : boolean;
    predict : index_t;
    stage : stage_t;
    victims : victims_t;
  end;

  message_t : record
    kind : response_t;
    rid : rid_t;
    line : line_t;
    version : version_t;
    from_slice : boolean;
  end;

  token_t : record
    valid : boolean;
    version : version_t;
  end;

var
  phase : phase_t;
  slot : array [set_t] of slot_t;
  ddr : array [line_t] of version_t;
  newest : array [line_t] of version_t;

  issued : array [port_t] of count_t;
  accepted : array [port_t] of count_t;
  request : array [port_t] of array [rid_t] of request_t;
  token : array [port_t] of array [line_t] of token_t;

  queue : array [qindex_t] of entry_t;
  queued : qcount_t;

  fifo : array [port_t] of array [findex_t] of message_t;
  filled : array [port_t] of fcount_t;

-- index mapping

function tsi(line : line_t) : set_t;
begin
  return line;
end;

function bai(line : line_t) : set_t;
begin
  return 0;
end;

function probe_set(line : line_t; index : index_t) : set_t;
begin
  if index = 0 then
    return tsi(line);
  end;
  return bai(line);
end;

function shares_set(a : line_t; b : line_t) : boolean;
begin
  return tsi(a) = tsi(b) | tsi(a) = bai(b) | bai(a) = tsi(b) | bai(a) = bai(b);
end;

-- slot contents

function found_in(s : set_t; line : line_t) : boolean;
begin
  if slot[s].format = RAW & tsi(line) = s then
    return true;
  end;
  if slot[s].format = PAIR & bai(line) = s then
    return slot[s].half[line].valid;
  end;
  return false;
end;

function found_version(s : set_t; line : line_t) : version_t;
begin
  if slot[s].format = RAW then
    return slot[s].raw.version;
  end;
  return slot[s].half[line].version;
end;

function found_dirty(s : set_t; line : line_t) : boolean;
begin
  if slot[s].format = RAW then
    return slot[s].raw.dirty;
  end;
  return slot[s].half[line].dirty;
end;

function present(line : line_t) : boolean;
begin
  return found_in(tsi(line), line) | found_in(bai(line), line);
end;

procedure clear_slot(s : set_t);
begin
  slot[s].format := INVALID;
  undefine slot[s].raw;
  undefine slot[s].half;
end;

procedure clear_half(var c : copy_t);
begin
  c.valid := false;
  undefine c.dirty;
  undefine c.version;
end;

procedure set_copy(var c : copy_t; dirty : boolean; version : version_t);
begin
  c.valid := true;
  c.dirty := dirty;
  c.version := version;
end;

-- response fifos

function room(p : port_t; n : fcount_t) : boolean;
begin
  return filled[p] + n <= FIFO_DEPTH;
end;

procedure push(p : port_t; kind : response_t; rid : rid_t; line : line_t; version : version_t; from_slice : boolean);
begin
  assert filled[p] < FIFO_DEPTH "response fifo overflow";
  fifo[p][filled[p]].kind := kind;
  fifo[p][filled[p]].rid := rid;
  fifo[p][filled[p]].line := line;
  if kind = HIT | kind = VICTIM then
    fifo[p][filled[p]].version := version;
  else
    undefine fifo[p][filled[p]].version;
  end;
  fifo[p][filled[p]].from_slice := from_slice;
  filled[p] := filled[p] + 1;
end;

procedure pop(p : port_t);
begin
  for i : findex_t do
    if i + 1 < filled[p] then
      fifo[p][i] := fifo[p][i + 1];
    end;
  end;
  filled[p] := filled[p] - 1;
  undefine fifo[p][filled[p]];
end;

-- slice queue

procedure remove_entry(i : qindex_t);
begin
  for k : qindex_t do
    if k >= i & k + 1 < queued then
      queue[k] := queue[k + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

function conflicts(a : qindex_t; b : qindex_t) : boolean;
begin
  if queue[a].opcode = LOOKUP & queue[b].opcode = LOOKUP then
    return false;
  end;
  return shares_set(queue[a].line, queue[b].line);
end;

function blocked_by_active(i : qindex_t) : boolean;
begin
  for j : qindex_t do
    if j < queued & j != i then
      if queue[j].stage != WAITING & conflicts(i, j) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- every older entry, waiting or active, orders a conflicting request
-- without that rule only started entries hold sets, and the oldest
-- entry that is not blocked starts first
function may_start(i : qindex_t) : boolean;
begin
  for j : qindex_t do
    if j < queued & j < i then
      if USE_D4 then
        if conflicts(i, j) then
          return false;
        end;
      else
        if queue[j].stage = WAITING & !blocked_by_active(j) then
          return false;
        end;
      end;
    end;
  end;
  return USE_D4 | !blocked_by_active(i);
end;

-- processor side

function outstanding(p : port_t; line : line_t; opcode : opcode_t) : boolean;
begin
  for r : rid_t do
    if r < issued[p] then
      if request[p][r].busy then
        if request[p][r].line = line & request[p][r].opcode = opcode then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure check_order(p : port_t; rid : rid_t);
begin
  for r : rid_t do
    if r < rid then
      if request[p][r].busy then
        if request[p][r].line = request[p][rid].line then
          if !(LOOKUPS_IN_ANY_ORDER & request[p][r].opcode = LOOKUP & request[p][rid].opcode = LOOKUP) then
            error "same-line requests of one port completed out of order";
          end;
        end;
      end;
    end;
  end;
end;

procedure complete(p : port_t; rid : rid_t);
begin
  check_order(p, rid);
  request[p][rid].busy := false;
  undefine request[p][rid].opcode;
  undefine request[p][rid].line;
  undefine request[p][rid].version;
  undefine request[p][rid].compressible;
  undefine request[p][rid].predict;
  undefine request[p][rid].oldest;
  undefine request[p][rid].superseded;
end;

procedure issue(p : port_t; opcode : opcode_t; line : line_t; version : version_t; compressible : boolean; predict : index_t);
begin
  alias r : request[p][issued[p]] do
    r.busy := true;
    r.opcode := opcode;
    r.line := line;
    r.superseded := false;
    if opcode = LOOKUP then
      r.predict := predict;
      r.oldest := newest[line];
      undefine r.version;
      undefine r.compressible;
    else
      r.version := version;
      r.compressible := compressible;
      undefine r.predict;
      undefine r.oldest;
    end;
  end;
  issued[p] := issued[p] + 1;
end;

-- install and writeback, one read-modify-write of both candidate slots

procedure displace(var victims : victims_t; p : port_t; rid : rid_t; line : line_t; c : copy_t);
begin
  if c.valid & c.dirty then
    push(p, VICTIM, rid, line, c.version, true);
    victims := victims + 1;
  end;
end;

procedure place(i : qindex_t; var victims : victims_t);
var
  x : line_t;
  y : line_t;
  dirty : boolean;
  p : port_t;
  rid : rid_t;
  compressed : boolean;
begin
  x := queue[i].line;
  y := 1 - x;
  p := queue[i].port;
  rid := queue[i].rid;
  dirty := queue[i].opcode = WRITEBACK;
  compressed := queue[i].compressible;
  victims := 0;

  if compressed then
    -- own half of the pair at BAI, a valid partner half stays
    if slot[bai(x)].format = RAW then
      if tsi(x) != bai(x) then
        displace(victims, p, rid, y, slot[bai(x)].raw);
      end;
      clear_slot(bai(x));
    end;
    if slot[bai(x)].format = INVALID then
      slot[bai(x)].format := PAIR;
      undefine slot[bai(x)].raw;
      clear_half(slot[bai(x)].half[0]);
      clear_half(slot[bai(x)].half[1]);
    end;
    set_copy(slot[bai(x)].half[x], dirty, queue[i].version);
    if tsi(x) != bai(x) & slot[tsi(x)].format = RAW then
      clear_slot(tsi(x));
    end;
  else
    -- raw at TSI, the pair there is displaced
    if slot[tsi(x)].format = PAIR then
      if bai(y) = tsi(x) then
        displace(victims, p, rid, y, slot[tsi(x)].half[y]);
      end;
      clear_slot(tsi(x));
    end;
    slot[tsi(x)].format := RAW;
    undefine slot[tsi(x)].half;
    set_copy(slot[tsi(x)].raw, dirty, queue[i].version);
    if tsi(x) != bai(x) & slot[bai(x)].format = PAIR then
      if slot[bai(x)].half[x].valid then
        clear_half(slot[bai(x)].half[x]);
        if !slot[bai(x)].half[y].valid then
          clear_slot(bai(x));
        end;
      end;
    end;
  end;
end;

-- initial contents are power-up garbage
ruleset g0 : 0..3; g1 : 0..1 do
startstate "power up"
begin
  phase := CLOSED;
  undefine slot;
  clear_slot(0);
  clear_slot(1);
  if g0 = 1 then
    slot[0].format := RAW;
    set_copy(slot[0].raw, true, GARBAGE);
  elsif g0 = 2 then
    slot[0].format := PAIR;
    clear_half(slot[0].half[0]);
    set_copy(slot[0].half[1], true, GARBAGE);
  elsif g0 = 3 then
    slot[0].format := PAIR;
    set_copy(slot[0].half[0], true, GARBAGE);
    set_copy(slot[0].half[1], true, GARBAGE);
  end;
  if g1 = 1 then
    slot[1].format := RAW;
    set_copy(slot[1].raw, true, GARBAGE);
  end;
  for l : line_t do
    ddr[l] := 0;
    newest[l] := 0;
  end;
  for p : port_t do
    issued[p] := 0;
    accepted[p] := 0;
    filled[p] := 0;
    for r : rid_t do
      request[p][r].busy := false;
    end;
    for l : line_t do
      token[p][l].valid := false;
    end;
  end;
  undefine queue;
  queued := 0;
  undefine fifo;
end;
endruleset;

-- processor issues requests

ruleset p : port_t; x : line_t; predict : index_t do
rule "issue lookup"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & !(FABRIC_ORDER & outstanding(1 - p, x, WRITEBACK))
==>
begin
  issue(p, LOOKUP, x, 0, false, predict);
end;
endruleset;

ruleset p : port_t; x : line_t; compressible : boolean do
rule "issue install"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & token[p][x].valid
  & !(FABRIC_ORDER & outstanding(1 - p, x, WRITEBACK))
==>
begin
  issue(p, INSTALL, x, token[p][x].version, compressible, 0);
  token[p][x].valid := false;
  undefine token[p][x].version;
end;

rule "issue writeback"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & newest[x] < MAX_VERSION
  & !(FABRIC_ORDER & (outstanding(1 - p, x, WRITEBACK) | outstanding(1 - p, x, INSTALL)))
==>
begin
  newest[x] := newest[x] + 1;
  for q : port_t do
    if FILL_RULE then
      token[q][x].valid := false;
      undefine token[q][x].version;
    end;
    for r : rid_t do
      if r < issued[q] then
        if request[q][r].busy then
          if FILL_RULE & request[q][r].line = x & request[q][r].opcode = LOOKUP then
            request[q][r].superseded := true;
          end;
        end;
      end;
    end;
  end;
  issue(p, WRITEBACK, x, newest[x], compressible, 0);
end;
endruleset;

-- port accepts the head request

ruleset p : port_t do
rule "accept while closed"
  accepted[p] < issued[p] & phase = CLOSED & room(p, 2)
==>
var
  rid : rid_t;
begin
  rid := accepted[p];
  alias r : request[p][rid] do
    if r.opcode = LOOKUP then
      push(p, MISS, rid, r.line, 0, false);
    elsif r.opcode = INSTALL then
      push(p, DONE, rid, r.line, 0, false);
    else
      push(p, VICTIM, rid, r.line, r.version, false);
      push(p, DONE, rid, r.line, 0, false);
    end;
  end;
  accepted[p] := accepted[p] + 1;
end;

rule "accept into queue"
  accepted[p] < issued[p] & phase = OPEN & queued < QUEUE_DEPTH
==>
var
  rid : rid_t;
begin
  rid := accepted[p];
  alias r : request[p][rid] do
  alias e : queue[queued] do
    e.port := p;
    e.rid := rid;
    e.opcode := r.opcode;
    e.line := r.line;
    e.stage := WAITING;
    undefine e.victims;
    if r.opcode = LOOKUP then
      e.predict := r.predict;
      undefine e.version;
      undefine e.compressible;
    else
      undefine e.predict;
      e.version := r.version;
      e.compressible := r.compressible;
    end;
  end;
  end;
  queued := queued + 1;
  accepted[p] := accepted[p] + 1;
end;
endruleset;

-- invalidation sweep

rule "sweep"
  phase = CLOSED
==>
begin
  clear_slot(0);
  clear_slot(1);
  phase := OPEN;
end;

-- slice

ruleset i : qindex_t do
rule "lookup first probe"
  i < queued & queue[i].opcode = LOOKUP & queue[i].stage = WAITING
  & may_start(i) & room(queue[i].port, 1)
==>
var
  s : set_t;
  t : set_t;
  x : line_t;
begin
  x := queue[i].line;
  s := probe_set(x, queue[i].predict);
  t := probe_set(x, 1 - queue[i].predict);
  if found_in(s, x) then
    push(queue[i].port, HIT, queue[i].rid, x, found_version(s, x), true);
    remove_entry(i);
  elsif s != t then
    queue[i].stage := SECOND_PROBE;
  else
    push(queue[i].port, MISS, queue[i].rid, x, 0, true);
    remove_entry(i);
  end;
end;

rule "lookup second probe"
  i < queued & queue[i].opcode = LOOKUP & queue[i].stage = SECOND_PROBE
  & room(queue[i].port, 1)
==>
var
  t : set_t;
  x : line_t;
begin
  x := queue[i].line;
  t := probe_set(x, 1 - queue[i].predict);
  if found_in(t, x) then
    push(queue[i].port, HIT, queue[i].rid, x, found_version(t, x), true);
  else
    push(queue[i].port, MISS, queue[i].rid, x, 0, true);
  end;
  remove_entry(i);
end;

rule "install or writeback"
  i < queued & queue[i].opcode != LOOKUP & queue[i].stage = WAITING
  & may_start(i) & room(queue[i].port, 3)
==>
var
  victims : victims_t;
begin
  if queue[i].opcode = INSTALL & present(queue[i].line) then
    victims := 0;
  else
    place(i, victims);
  end;
  push(queue[i].port, DONE, queue[i].rid, queue[i].line, 0, true);
  if USE_D2 & victims > 0 then
    queue[i].stage := VICTIM_WAIT;
    queue[i].victims := victims;
  else
    remove_entry(i);
  end;
end;
endruleset;

-- processor accepts the head response

ruleset p : port_t do
rule "accept response"
  filled[p] > 0
==>
var
  rid : rid_t;
  found : boolean;
begin
  alias m : fifo[p][0] do
    rid := m.rid;
    if !request[p][rid].busy then
      error "response for a request that is not outstanding";
    end;
    alias r : request[p][rid] do
      switch m.kind
      case HIT:
        if r.opcode != LOOKUP then
          error "HIT for a request that is not a lookup";
        end;
        if m.version = GARBAGE then
          error "HIT returned power-up garbage";
        end;
        if m.version < r.oldest then
          error "HIT returned an older version than the newest written back";
        end;
        complete(p, rid);
      case MISS:
        if r.opcode != LOOKUP then
          error "MISS for a request that is not a lookup";
        end;
        if ddr[r.line] < r.oldest then
          error "MISS while DDR5 holds an older version than the newest written back";
        end;
        if !r.superseded then
          token[p][r.line].valid := true;
          token[p][r.line].version := ddr[r.line];
        end;
        complete(p, rid);
      case VICTIM:
        if r.opcode = LOOKUP then
          error "VICTIM for a lookup";
        end;
        if m.version = GARBAGE then
          error "VICTIM carried power-up garbage";
        end;
        if m.version < ddr[m.line] then
          error "VICTIM older than the copy in DDR5";
        end;
        ddr[m.line] := m.version;
        if USE_D2 & m.from_slice then
          found := false;
          for k : qindex_t do
            if !found & k < queued then
              if queue[k].port = p & queue[k].rid = rid then
                found := true;
                if queue[k].stage != VICTIM_WAIT then
                  error "victim acknowledge for an entry that waits for none";
                end;
                queue[k].victims := queue[k].victims - 1;
                if queue[k].victims = 0 then
                  remove_entry(k);
                end;
              end;
            end;
          end;
          if !found then
            error "victim acknowledge with no entry";
          end;
        end;
      case DONE:
        if r.opcode = LOOKUP then
          error "DONE for a lookup";
        end;
        complete(p, rid);
      end;
    end;
  end;
  pop(p);
end;
endruleset;

-- properties

function drained() : boolean;
begin
  return queued = 0 & filled[0] = 0 & filled[1] = 0
    & accepted[0] = issued[0] & accepted[1] = issued[1];
end;

rule "quiet"
  drained() & issued[0] + issued[1] = TOTAL
==>
begin
end;

invariant "single copy"
  phase = OPEN ->
    !(found_in(tsi(1), 1) & found_in(bai(1), 1));

invariant "cache holds no version newer than written"
  phase = OPEN ->
    forall s : set_t do
      forall l : line_t do
        found_in(s, l) -> found_version(s, l) <= newest[l]
      end
    end;

invariant "clean copies equal DDR5"
  phase = OPEN ->
    forall s : set_t do
      forall l : line_t do
        (found_in(s, l) & !found_dirty(s, l)) -> found_version(s, l) = ddr[l]
      end
    end;

liveness "every request completes" drained();
