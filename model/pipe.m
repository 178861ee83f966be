-- slice pipeline, one rule per clock edge
-- line 0 has L[0] = L[23] = 0, so its TSI and BAI sets are both set 0
-- line 1 has L[0] = 1, TSI set 1 and BAI set 0
-- both lines lie in one page, so the predictor is one table bit

const
  USE_D2 : true;
  USE_D4 : true;

  BUDGET : 3;
  TOTAL : 3;
  QUEUE_DEPTH : 3;
  RB_DEPTH : 2;
  DRAM_DEPTH : 2;
  RSP_DEPTH : 3;
  MAX_VERSION : 2;

type
  port_t : 0..1;
  line_t : 0..1;
  set_t : 0..1;
  index_t : 0..1;
  version_t : 0..MAX_VERSION;
  rid_t : 0..BUDGET-1;
  count_t : 0..BUDGET;
  qindex_t : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  rbindex_t : 0..RB_DEPTH-1;
  rbcount_t : 0..RB_DEPTH;
  dindex_t : 0..DRAM_DEPTH-1;
  dcount_t : 0..DRAM_DEPTH;
  rindex_t : 0..RSP_DEPTH-1;
  rcount_t : 0..RSP_DEPTH;
  victims_t : 0..2;

  opcode_t : enum {LOOKUP, INSTALL, WRITEBACK};
  response_t : enum {HIT, MISS, VICTIM, DONE};
  format_t : enum {INVALID, RAW, PAIR};
  stage_t : enum {WAITING, READING, PACK, WRITING};
  buffer_t : enum {FREE, RESERVED, HALF, FULL};

  copy_t : record
    valid : boolean;
    dirty : boolean;
    version : version_t;
  end;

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
    oldest : version_t;
    superseded : boolean;
  end;

  token_t : record
    valid : boolean;
    version : version_t;
  end;

  victim_t : record
    valid : boolean;
    line : line_t;
    version : version_t;
  end;

  -- request queue entry, fixed position, age by rank
  entry_t : record
    valid : boolean;
    rank : qindex_t;
    port : port_t;
    rid : rid_t;
    opcode : opcode_t;
    line : line_t;
    version : version_t;
    compressible : boolean;
    predict : index_t;
    stage : stage_t;
    second : boolean;
    need : array [set_t] of boolean;
    pending : array [set_t] of boolean;
    reads : 0..2;
    seen : array [set_t] of slot_t;
    write : array [set_t] of boolean;
    data : array [set_t] of slot_t;
    victim : array [0..1] of victim_t;
    done : boolean;
    unacked : victims_t;
  end;

  input_t : record
    valid : boolean;
    port : port_t;
    rid : rid_t;
    opcode : opcode_t;
    line : line_t;
    version : version_t;
    compressible : boolean;
    predict : index_t;
  end;

  command_t : record
    valid : boolean;
    owner : qindex_t;
    write : boolean;
    set : set_t;
    data : slot_t;
  end;

  buffer_entry_t : record
    state : buffer_t;
    owner : qindex_t;
    set : set_t;
    data : slot_t;
  end;

  check_t : record
    valid : boolean;
    owner : qindex_t;
    set : set_t;
    data : slot_t;
  end;

  response_entry_t : record
    kind : response_t;
    port : port_t;
    rid : rid_t;
    line : line_t;
    version : version_t;
  end;

  port_register_t : record
    valid : boolean;
    kind : response_t;
    rid : rid_t;
    line : line_t;
    version : version_t;
  end;

  held_t : record
    valid : boolean;
    value : index_t;
  end;

  update_t : record
    valid : boolean;
    value : index_t;
  end;

var
  -- processor and DDR5
  ddr : array [line_t] of version_t;
  newest : array [line_t] of version_t;
  issued : array [port_t] of count_t;
  accepted : array [port_t] of count_t;
  request : array [port_t] of array [rid_t] of request_t;
  token : array [port_t] of array [line_t] of token_t;

  -- top
  table : index_t;
  held : array [port_t] of held_t;
  update_queue : update_t;
  -- hub register and port output register of each port
  port_out : array [port_t] of array [0..1] of port_register_t;
  vack : array [port_t] of boolean;

  -- slice
  input : input_t;
  queue : array [qindex_t] of entry_t;
  queued : qcount_t;
  command : command_t;
  buffer : array [rbindex_t] of buffer_entry_t;
  order : array [rbindex_t] of rbindex_t;
  ordered : rbcount_t;
  check : check_t;
  response : array [rindex_t] of response_entry_t;
  responses : rcount_t;
  pupd : update_t;

  -- DRAM controller and HBM
  dram : array [dindex_t] of command_t;
  dram_count : dcount_t;
  dram_beat : 0..1;
  memory : array [set_t] of slot_t;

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

function found_in(var s : slot_t; where : set_t; line : line_t) : boolean;
begin
  if s.format = RAW & tsi(line) = where then
    return true;
  end;
  if s.format = PAIR & bai(line) = where then
    return s.half[line].valid;
  end;
  return false;
end;

function found_version(var s : slot_t; line : line_t) : version_t;
begin
  if s.format = RAW then
    return s.raw.version;
  end;
  return s.half[line].version;
end;

function found_dirty(var s : slot_t; line : line_t) : boolean;
begin
  if s.format = RAW then
    return s.raw.dirty;
  end;
  return s.half[line].dirty;
end;

procedure clear_slot(var s : slot_t);
begin
  s.format := INVALID;
  undefine s.raw;
  undefine s.half;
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

-- queue

function conflicts(a : qindex_t; b : qindex_t) : boolean;
begin
  if queue[a].opcode = LOOKUP & queue[b].opcode = LOOKUP then
    return false;
  end;
  return shares_set(queue[a].line, queue[b].line);
end;

function older(a : qindex_t; b : qindex_t) : boolean;
begin
  return queue[a].rank < queue[b].rank;
end;

function holds(j : qindex_t) : boolean;
begin
  return queue[j].stage != WAITING;
end;

function blocked_by_active(i : qindex_t) : boolean;
begin
  for j : qindex_t do
    if queue[j].valid & j != i then
      if holds(j) & conflicts(i, j) then
        return true;
      end;
    end;
  end;
  return false;
end;

function may_start(i : qindex_t) : boolean;
begin
  for j : qindex_t do
    if queue[j].valid & j != i then
      if older(j, i) then
        if USE_D4 then
          if conflicts(i, j) then
            return false;
          end;
        else
          if !holds(j) & !blocked_by_active(j) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return USE_D4 | !blocked_by_active(i);
end;

procedure remove_entry(i : qindex_t);
begin
  for j : qindex_t do
    if queue[j].valid & older(i, j) then
      queue[j].rank := queue[j].rank - 1;
    end;
  end;
  undefine queue[i];
  queue[i].valid := false;
  queued := queued - 1;
end;

-- response path, decompressor stages and output register in order

function response_room() : boolean;
begin
  return responses < RSP_DEPTH;
end;

procedure push_response(kind : response_t; p : port_t; rid : rid_t; line : line_t; version : version_t);
begin
  assert responses < RSP_DEPTH "response path overflow";
  response[responses].kind := kind;
  response[responses].port := p;
  response[responses].rid := rid;
  response[responses].line := line;
  if kind = HIT | kind = VICTIM then
    response[responses].version := version;
  else
    undefine response[responses].version;
  end;
  responses := responses + 1;
end;

procedure pop_response();
begin
  for k : rindex_t do
    if k + 1 < responses then
      response[k] := response[k + 1];
    end;
  end;
  responses := responses - 1;
  undefine response[responses];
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
          if !(request[p][r].opcode = LOOKUP & request[p][rid].opcode = LOOKUP) then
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
  undefine request[p][rid];
  request[p][rid].busy := false;
end;

procedure issue(p : port_t; opcode : opcode_t; line : line_t; version : version_t; compressible : boolean);
begin
  alias r : request[p][issued[p]] do
    r.busy := true;
    r.opcode := opcode;
    r.line := line;
    r.superseded := false;
    if opcode = LOOKUP then
      r.oldest := newest[line];
      undefine r.version;
      undefine r.compressible;
    else
      r.version := version;
      r.compressible := compressible;
      undefine r.oldest;
    end;
  end;
  issued[p] := issued[p] + 1;
end;

procedure take_response(p : port_t);
var
  rid : rid_t;
begin
  alias m : port_out[p][0] do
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
        if m.version < ddr[m.line] then
          error "VICTIM older than the copy in DDR5";
        end;
        ddr[m.line] := m.version;
      case DONE:
        if r.opcode = LOOKUP then
          error "DONE for a lookup";
        end;
        complete(p, rid);
      end;
    end;
  end;
  port_out[p][0] := port_out[p][1];
  undefine port_out[p][1];
  port_out[p][1].valid := false;
end;

-- read-modify-write of both candidate slots, in the packer stage

procedure add_victim(i : qindex_t; line : line_t; c : copy_t);
begin
  if c.valid & c.dirty then
    if queue[i].victim[0].valid then
      queue[i].victim[1].valid := true;
      queue[i].victim[1].line := line;
      queue[i].victim[1].version := c.version;
    else
      queue[i].victim[0].valid := true;
      queue[i].victim[0].line := line;
      queue[i].victim[0].version := c.version;
    end;
  end;
end;

procedure pack(i : qindex_t);
var
  x : line_t;
  y : line_t;
  dirty : boolean;
  next : array [set_t] of slot_t;
begin
  x := queue[i].line;
  y := 1 - x;
  dirty := queue[i].opcode = WRITEBACK;
  for s : set_t do
    if queue[i].need[s] then
      next[s] := queue[i].seen[s];
    else
      undefine next[s];
    end;
  end;

  if queue[i].compressible then
    if next[bai(x)].format = RAW then
      if tsi(x) != bai(x) then
        add_victim(i, y, next[bai(x)].raw);
      end;
      clear_slot(next[bai(x)]);
    end;
    if next[bai(x)].format = INVALID then
      next[bai(x)].format := PAIR;
      undefine next[bai(x)].raw;
      clear_half(next[bai(x)].half[0]);
      clear_half(next[bai(x)].half[1]);
    end;
    set_copy(next[bai(x)].half[x], dirty, queue[i].version);
    if tsi(x) != bai(x) & next[tsi(x)].format = RAW then
      clear_slot(next[tsi(x)]);
    end;
  else
    if next[tsi(x)].format = PAIR then
      if bai(y) = tsi(x) then
        add_victim(i, y, next[tsi(x)].half[y]);
      end;
      clear_slot(next[tsi(x)]);
    end;
    next[tsi(x)].format := RAW;
    undefine next[tsi(x)].half;
    set_copy(next[tsi(x)].raw, dirty, queue[i].version);
    if tsi(x) != bai(x) & next[bai(x)].format = PAIR then
      if next[bai(x)].half[x].valid then
        clear_half(next[bai(x)].half[x]);
        if !next[bai(x)].half[y].valid then
          clear_slot(next[bai(x)]);
        end;
      end;
    end;
  end;

  for s : set_t do
    if queue[i].need[s] & next[s] != queue[i].seen[s] then
      queue[i].write[s] := true;
      queue[i].data[s] := next[s];
    end;
  end;
end;

function present_in_seen(i : qindex_t) : boolean;
begin
  for s : set_t do
    if queue[i].need[s] then
      if found_in(queue[i].seen[s], s, queue[i].line) then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_buffer() : rbcount_t;
begin
  for b : rbindex_t do
    if buffer[b].state = FREE then
      return b;
    end;
  end;
  return RB_DEPTH;
end;

function next_read(i : qindex_t) : set_t;
begin
  if queue[i].pending[0] then
    return 0;
  end;
  return 1;
end;

function has_pending(i : qindex_t) : boolean;
begin
  return queue[i].pending[0] | queue[i].pending[1];
end;

startstate "after sweep"
begin
  for l : line_t do
    ddr[l] := 0;
    newest[l] := 0;
  end;
  for p : port_t do
    issued[p] := 0;
    accepted[p] := 0;
    undefine request[p];
    for r : rid_t do
      request[p][r].busy := false;
    end;
    undefine token[p];
    for l : line_t do
      token[p][l].valid := false;
    end;
    undefine port_out[p];
    port_out[p][0].valid := false;
    port_out[p][1].valid := false;
    vack[p] := false;
    undefine held[p];
    held[p].valid := false;
  end;
  table := 0;
  undefine update_queue;
  update_queue.valid := false;

  undefine input;
  input.valid := false;
  undefine queue;
  for i : qindex_t do
    queue[i].valid := false;
  end;
  queued := 0;
  undefine command;
  command.valid := false;
  undefine buffer;
  for b : rbindex_t do
    buffer[b].state := FREE;
  end;
  undefine order;
  ordered := 0;
  undefine check;
  check.valid := false;
  undefine response;
  responses := 0;
  undefine pupd;
  pupd.valid := false;

  undefine dram;
  dram_count := 0;
  dram_beat := 0;
  undefine memory;
  for s : set_t do
    clear_slot(memory[s]);
  end;
end;

-- processor issues requests

ruleset p : port_t; x : line_t do
rule "issue lookup"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & !outstanding(1 - p, x, WRITEBACK)
==>
begin
  issue(p, LOOKUP, x, 0, false);
end;
endruleset;

ruleset p : port_t; x : line_t; compressible : boolean do
rule "issue install"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & token[p][x].valid
  & !outstanding(1 - p, x, WRITEBACK)
==>
begin
  issue(p, INSTALL, x, token[p][x].version, compressible);
  undefine token[p][x];
  token[p][x].valid := false;
end;

rule "issue writeback"
  issued[p] < BUDGET & issued[0] + issued[1] < TOTAL
  & newest[x] < MAX_VERSION
  & !outstanding(1 - p, x, WRITEBACK) & !outstanding(1 - p, x, INSTALL)
==>
begin
  newest[x] := newest[x] + 1;
  for q : port_t do
    undefine token[q][x];
    token[q][x].valid := false;
    for r : rid_t do
      if r < issued[q] then
        if request[q][r].busy then
          if request[q][r].line = x & request[q][r].opcode = LOOKUP then
            request[q][r].superseded := true;
          end;
        end;
      end;
    end;
  end;
  issue(p, WRITEBACK, x, newest[x], compressible);
end;
endruleset;

-- one clock edge

ruleset command_ready : boolean; take0 : boolean; take1 : boolean; pick : port_t do
rule "clock"
  true
==>
var
  input_was_free : boolean;
  acknowledge : array [port_t] of boolean;
  pushed : boolean;
  bank_read : boolean;
  update_next : update_t;
  i : qindex_t;
  b : rbcount_t;
  s : set_t;
  t : set_t;
  p : port_t;
  found : boolean;
  best : qcount_t;
  ready : boolean;
  matches : 0..QUEUE_DEPTH;
  k : 0..1;
begin
  input_was_free := !input.valid;
  pushed := false;
  bank_read := false;
  undefine update_next;
  update_next.valid := false;

  -- processor takes the port output registers
  for q : port_t do
    acknowledge[q] := false;
    if port_out[q][0].valid & ((q = 0 & take0) | (q = 1 & take1)) then
      acknowledge[q] := port_out[q][0].kind = VICTIM;
      take_response(q);
    end;
  end;

  -- victim acknowledge, registered in the top
  for q : port_t do
    if vack[q] & USE_D2 then
      matches := 0;
      for j : qindex_t do
        if queue[j].valid then
          if queue[j].opcode != LOOKUP & queue[j].port = q then
            if queue[j].stage = WRITING then
              if queue[j].unacked > 0 then
                matches := matches + 1;
                queue[j].unacked := queue[j].unacked - 1;
              end;
            end;
          end;
        end;
      end;
      if matches != 1 then
        error "victim acknowledge that matches no single entry";
      end;
    end;
    vack[q] := acknowledge[q];
  end;

  -- top takes the slice output register
  if responses > 0 then
    p := response[0].port;
    k := port_out[p][0].valid ? 1 : 0;
    if !port_out[p][k].valid then
      port_out[p][k].valid := true;
      port_out[p][k].kind := response[0].kind;
      port_out[p][k].rid := response[0].rid;
      port_out[p][k].line := response[0].line;
      if response[0].kind = HIT | response[0].kind = VICTIM then
        port_out[p][k].version := response[0].version;
      else
        undefine port_out[p][k].version;
      end;
      pop_response();
    end;
  end;

  -- DRAM controller executes its oldest command
  if dram_count > 0 then
    if dram[0].write then
      memory[dram[0].set] := dram[0].data;
      found := true;
    else
      b := RB_DEPTH;
      for k : rbindex_t do
        if b = RB_DEPTH & k < ordered then
          if buffer[order[k]].state = RESERVED | buffer[order[k]].state = HALF then
            b := order[k];
          end;
        end;
      end;
      if b = RB_DEPTH then
        error "read beat with no return buffer entry reserved";
      end;
      if dram_beat = 0 then
        buffer[b].state := HALF;
        buffer[b].data := memory[dram[0].set];
        dram_beat := 1;
        found := false;
      else
        buffer[b].state := FULL;
        dram_beat := 0;
        found := true;
      end;
    end;
    if found then
      for k : dindex_t do
        if k + 1 < dram_count then
          dram[k] := dram[k + 1];
        end;
      end;
      dram_count := dram_count - 1;
      undefine dram[dram_count];
    end;
  end;

  -- packer, one registered stage after the last read result
  for j : qindex_t do
    if queue[j].valid then
      if queue[j].stage = PACK then
        if !(queue[j].opcode = INSTALL & present_in_seen(j)) then
          pack(j);
        end;
        update_next.valid := true;
        update_next.value := queue[j].compressible ? 1 : 0;
        undefine queue[j].seen;
        queue[j].done := true;
        queue[j].stage := WRITING;
      end;
    end;
  end;

  -- tag check result reaches its entry
  if check.valid then
    i := check.owner;
    ready := true;
    if queue[i].opcode = LOOKUP then
      s := probe_set(queue[i].line, queue[i].predict);
      t := probe_set(queue[i].line, 1 - queue[i].predict);
      queue[i].reads := 0;
      if found_in(check.data, check.set, queue[i].line) then
        if response_room() then
          push_response(HIT, queue[i].port, queue[i].rid, queue[i].line, found_version(check.data, queue[i].line));
          pushed := true;
          if queue[i].second then
            update_next.valid := true;
            update_next.value := 1 - queue[i].predict;
          end;
          remove_entry(i);
        else
          ready := false;
          queue[i].reads := 1;
        end;
      elsif !queue[i].second & s != t then
        queue[i].second := true;
        queue[i].pending[t] := true;
      else
        if response_room() then
          push_response(MISS, queue[i].port, queue[i].rid, queue[i].line, 0);
          pushed := true;
          remove_entry(i);
        else
          ready := false;
          queue[i].reads := 1;
        end;
      end;
    else
      queue[i].seen[check.set] := check.data;
      queue[i].reads := queue[i].reads - 1;
      if queue[i].reads = 0 & !has_pending(i) then
        queue[i].stage := PACK;
      end;
    end;
    if ready then
      undefine check;
      check.valid := false;
    end;
  end;

  -- return buffer read into the tag check
  if !check.valid & ordered > 0 then
    if buffer[order[0]].state = FULL then
      b := order[0];
      check.valid := true;
      check.owner := buffer[b].owner;
      check.set := buffer[b].set;
      check.data := buffer[b].data;
      undefine buffer[b];
      buffer[b].state := FREE;
      for k : rbindex_t do
        if k + 1 < ordered then
          order[k] := order[k + 1];
        end;
      end;
      ordered := ordered - 1;
      undefine order[ordered];
    end;
  end;

  -- victims and DONE of installs and writebacks, oldest first
  if !pushed & response_room() then
    best := QUEUE_DEPTH;
    for j : qindex_t do
      if queue[j].valid then
        if queue[j].stage = WRITING & (queue[j].victim[0].valid | queue[j].done) then
          if best = QUEUE_DEPTH then
            best := j;
          elsif older(j, best) then
            best := j;
          end;
        end;
      end;
    end;
    if best != QUEUE_DEPTH then
      alias e : queue[best] do
        if e.victim[0].valid then
          push_response(VICTIM, e.port, e.rid, e.victim[0].line, e.victim[0].version);
          e.victim[0] := e.victim[1];
          undefine e.victim[1];
          e.victim[1].valid := false;
          if !e.victim[0].valid then
            undefine e.victim[0];
            e.victim[0].valid := false;
          end;
          if USE_D2 then
            e.unacked := e.unacked + 1;
          end;
        else
          push_response(DONE, e.port, e.rid, e.line, 0);
          e.done := false;
        end;
      end;
    end;
  end;

  -- command register to the DRAM controller
  if command.valid & command_ready & dram_count < DRAM_DEPTH then
    dram[dram_count].valid := true;
    undefine dram[dram_count].owner;
    dram[dram_count].write := command.write;
    dram[dram_count].set := command.set;
    if command.write then
      dram[dram_count].data := command.data;
    else
      undefine dram[dram_count].data;
    end;
    dram_count := dram_count + 1;
    undefine command;
    command.valid := false;
  end;

  -- installs and writebacks release their sets
  for j : qindex_t do
    if queue[j].valid then
      if queue[j].stage = WRITING & !queue[j].write[0] & !queue[j].write[1]
         & !queue[j].victim[0].valid & !queue[j].done
         & !(command.valid & command.owner = j)
         & (!USE_D2 | queue[j].unacked = 0) then
        remove_entry(j);
      end;
    end;
  end;

  -- scheduler loads the command register, oldest entry first
  if !command.valid then
    best := QUEUE_DEPTH;
    b := free_buffer();
    for j : qindex_t do
      if queue[j].valid then
        ready := false;
        if queue[j].stage = READING & has_pending(j) & b != RB_DEPTH then
          ready := true;
        elsif queue[j].stage = WRITING & (queue[j].write[0] | queue[j].write[1]) then
          ready := true;
        elsif queue[j].stage = WAITING & b != RB_DEPTH then
          ready := may_start(j);
        end;
        if ready then
          if best = QUEUE_DEPTH then
            best := j;
          elsif older(j, best) then
            best := j;
          end;
        end;
      end;
    end;
    if best != QUEUE_DEPTH then
      alias e : queue[best] do
        if e.stage = WAITING then
          e.stage := READING;
          undefine e.seen;
          for k : set_t do
            e.need[k] := false;
            e.pending[k] := false;
            e.write[k] := false;
          end;
          if e.opcode = LOOKUP then
            e.pending[probe_set(e.line, e.predict)] := true;
          else
            e.need[tsi(e.line)] := true;
            e.need[bai(e.line)] := true;
            e.pending[tsi(e.line)] := true;
            e.pending[bai(e.line)] := true;
          end;
        end;
        command.valid := true;
        command.owner := best;
        if e.stage = WRITING then
          s := e.write[0] ? 0 : 1;
          command.write := true;
          command.set := s;
          command.data := e.data[s];
          e.write[s] := false;
          undefine e.data[s];
        else
          s := next_read(best);
          command.write := false;
          command.set := s;
          undefine command.data;
          e.pending[s] := false;
          e.reads := e.reads + 1;
          buffer[b].state := RESERVED;
          buffer[b].owner := best;
          buffer[b].set := s;
          undefine buffer[b].data;
          order[ordered] := b;
          ordered := ordered + 1;
        end;
      end;
    end;
  end;

  -- slice input register into the queue
  if input.valid & queued < QUEUE_DEPTH then
    i := 0;
    for j : qindex_t do
      if !queue[j].valid then
        i := j;
      end;
    end;
    alias e : queue[i] do
      undefine e;
      e.valid := true;
      e.rank := queued;
      e.port := input.port;
      e.rid := input.rid;
      e.opcode := input.opcode;
      e.line := input.line;
      e.stage := WAITING;
      e.second := false;
      e.reads := 0;
      e.done := false;
      e.unacked := 0;
      for k : 0..1 do
        e.victim[k].valid := false;
      end;
      for k : set_t do
        e.need[k] := false;
        e.pending[k] := false;
        e.write[k] := false;
      end;
      if input.opcode = LOOKUP then
        e.predict := input.predict;
      else
        e.version := input.version;
        e.compressible := input.compressible;
      end;
    end;
    queued := queued + 1;
    undefine input;
    input.valid := false;
  end;

  -- crossbar delivers one request with its prediction
  if input_was_free then
    p := pick;
    if accepted[p] = issued[p] then
      p := 1 - pick;
    end;
    if accepted[p] < issued[p] then
      alias r : request[p][accepted[p]] do
        input.valid := true;
        input.port := p;
        input.rid := accepted[p];
        input.opcode := r.opcode;
        input.line := r.line;
        if r.opcode = LOOKUP then
          if !held[p].valid then
            held[p].valid := true;
            held[p].value := table;
            bank_read := true;
          end;
          input.predict := held[p].value;
        else
          input.version := r.version;
          input.compressible := r.compressible;
        end;
      end;
      accepted[p] := accepted[p] + 1;
    end;
  end;

  -- predictor update queue, written in an idle bank cycle
  if update_queue.valid & !bank_read then
    table := update_queue.value;
    for q : port_t do
      if held[q].valid then
        held[q].value := update_queue.value;
      end;
    end;
    undefine update_queue;
    update_queue.valid := false;
  end;
  if pupd.valid & !update_queue.valid then
    update_queue := pupd;
  end;
  pupd := update_next;
end;
endruleset;

-- properties

function drained() : boolean;
begin
  return queued = 0 & !input.valid & !command.valid & dram_count = 0 & ordered = 0
    & !check.valid & responses = 0 & !port_out[0][0].valid & !port_out[1][0].valid
    & !vack[0] & !vack[1]
    & accepted[0] = issued[0] & accepted[1] = issued[1];
end;

-- a move writes two slots, and its own held sets hide the step between them
function writes_in_flight() : boolean;
begin
  if command.valid & command.write then
    return true;
  end;
  for k : dindex_t do
    if k < dram_count then
      if dram[k].write then
        return true;
      end;
    end;
  end;
  for j : qindex_t do
    if queue[j].valid then
      if queue[j].stage = WRITING & (queue[j].write[0] | queue[j].write[1]) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "single copy"
  !writes_in_flight() ->
    !(found_in(memory[tsi(1)], tsi(1), 1) & found_in(memory[bai(1)], bai(1), 1));

invariant "memory holds no version newer than written"
  forall s : set_t do
    forall l : line_t do
      found_in(memory[s], s, l) -> found_version(memory[s], l) <= newest[l]
    end
  end;

invariant "held predictor words match the table"
  forall q : port_t do
    held[q].valid -> held[q].value = table
  end;

invariant "return buffer entries are reserved in command order"
  forall k : rbindex_t do
    k < ordered -> buffer[order[k]].state != FREE
  end;

invariant "clean copies equal DDR5"
  forall s : set_t do
    forall l : line_t do
      (found_in(memory[s], s, l) & !found_dirty(memory[s], l)) -> found_version(memory[s], l) = ddr[l]
    end
  end;

liveness "every request completes" drained();
