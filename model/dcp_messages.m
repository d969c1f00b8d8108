const
  -- SIZE
  LINE_COUNT: 1;
  TAG_COUNT: 3;
  SNOOP_ID_COUNT: 2;
  SNOOP_CREDITS: 2;
  RESPONSE_CREDITS: 1;
  QUEUE_ENTRIES: 1;             -- directory writeback queue
  READ_SLOTS: 1;                -- rd_ output queue
  SNOOP_SLOTS: 2;               -- slice snoop output queue
  LOCAL_REQUESTS: 2;
  REMOTE_REQUESTS: 2;

  -- PROTOCOL RULES
  STALE_BY_STATE: true;             -- no-data response reissues a read that saw A
  STALE_FROM_LOOKUP: true;          -- A in the lookup or the queue counts, not only the bits
  MARK_ON_WRITEBACK: false;         -- RMT_WRITEBACK marks open reads of its line
  MARK_ON_FORWARD: false;           -- response with data marks other open reads of its line
  SUPERSEDE_UNPREDICTED: true;      -- remote request after the snoop discards its update
  SUPERSEDE_PREDICTED: true;        -- the same for a predicted read
  HOLD_TAG_FOR_BITS: true;          -- tag kept until the bits of every read have returned
  FREE_AFTER_SNOOPS: true;          -- entry kept until its replay is answered
  QUEUE_BLOCKS_PREDICTION: true;    -- queued update of the line stops prediction
  FILL_SKIPS_QUEUED_LINE: true;     -- fill dropped while the queue holds its line
  DRAM_WRITE_ORDER: true;           -- read after a directory write returns the written bits
  REPLAY_ON_LOCAL_REQUEST: false;   -- replay when a request or snoop meets the entry
  REPLAY_ON_REMOTE_READ: false;
  REPLAY_ON_WRITEBACK: false;
  REPLAY_ON_SNOOP: false;
  REMOTE_QUEUE: true;               -- other socket's requests pass this socket's
  REMOTE_TAG_RESERVED: true;        -- last free read tag kept for the other socket

  -- OTHER SOCKET
  PARTNER_WAITS: true;              -- holds a snoop that meets its own open read
  PARTNER_WAITS_WRITEBACK: false;   -- also one that meets its own writeback

  REQUESTS: LOCAL_REQUESTS + REMOTE_REQUESTS;

type
  Line: 0..LINE_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  SnoopId: 0..SNOOP_ID_COUNT-1;
  Request: 0..REQUESTS-1;
  Position: 0..REQUESTS-1;
  Version: 0..REMOTE_REQUESTS+1;
  Grant: 0..REMOTE_REQUESTS;

  DirState: enum {STATE_UNKNOWN, STATE_I, STATE_S, STATE_A};
  Opcode: enum {RD_SHARED, RD_OWN, RMT_RD_SHARED, RMT_RD_OWN, RMT_WRITEBACK};
  Result: enum {NO_COPY, CLEAN_KEPT, FORWARDED, FORWARDED_KEPT};
  Copy: enum {OTHER_I, OTHER_S, OTHER_M};

  RequestState: record
    phase: enum {IDLE, QUEUED, OPEN, DONE};
    opcode: Opcode;
    line: Line;
    newest_seen: Version;       -- newest data version when decided
    grant: Grant;               -- last grant to the other socket when decided
  end;

  ReadState: record
    busy: boolean;
    request: Request;
    line: Line;
    waiting: boolean;           -- unpredicted read with its response due
    marked: boolean;            -- met a writeback or a forward
    stale: boolean;             -- saw A at decide or in its bits
    superseded: boolean;
    completed: boolean;
    bits_due: 0..2;
    reissue: enum {REISSUE_NONE, REISSUE_UNDECIDED, REISSUE_WAITING, REISSUE_SENT};
  end;

  TableEntry: record
    valid: boolean;
    tag: Tag;
    generation: boolean;
    replayed: boolean;
    replay_due: boolean;        -- replay waiting for the snoop port
    snoops_due: 0..1;
  end;

  Snoop: record
    tag: Tag;
    line: Line;
    invalidating: boolean;
    replay: boolean;
    generation: boolean;
  end;

  LinkEntry: record
    stage: enum {LINK_FREE, LINK_AT_OTHER, LINK_ANSWERED};
    snoop: Snoop;
    result: Result;
  end;

  ReadCommand: record
    tag: Tag;
    line: Line;
    request: Request;
  end;

  QueueEntry: record
    line: Line;
    state: DirState;
  end;

  DramReturn: record
    valid: boolean;
    line: Line;
    bits: DirState;
    version: Version;
    request: Request;
  end;

  HeldData: record
    present: boolean;
    version: Version;
    request: Request;
    action: enum {HOLD_WAIT, HOLD_RELEASE, HOLD_DROP};
    release_to: Request;
  end;

  PendingWrite: record
    valid: boolean;
    state: DirState;
  end;

  OtherLine: record
    copy: Copy;
    version: Version;
    grant: Grant;
  end;

var
  -- REQUESTERS
  requests: array[Request] of RequestState;
  arrivals: array[Position] of Request;
  arrival_count: 0..REQUESTS;

  -- SLICE
  region_valid: boolean;
  cache: array[Line] of DirState;
  reads: array[Tag] of ReadState;
  table: TableEntry;
  queue: array[0..QUEUE_ENTRIES-1] of QueueEntry;
  queue_count: 0..QUEUE_ENTRIES;
  read_out: array[0..READ_SLOTS-1] of ReadCommand;
  read_count: 0..READ_SLOTS;
  snoop_out: array[0..SNOOP_SLOTS-1] of Snoop;
  snoop_count: 0..SNOOP_SLOTS;

  -- LINK AND TRACKER
  link: array[SnoopId] of LinkEntry;
  snoop_credits: 0..SNOOP_CREDITS;
  response_credits: 0..RESPONSE_CREDITS;

  -- DRAM AND MESH STOP
  dram_dir: array[Line] of DirState;
  dram_pending: array[Line] of PendingWrite;
  memory: array[Line] of Version;
  returns: array[Tag] of array[0..1] of DramReturn;
  held: array[Tag] of HeldData;

  -- OTHER SOCKET
  other: array[Line] of OtherLine;
  other_open: boolean;
  other_request: Request;

  -- CHECKER STATE
  newest: array[Line] of Version;
  grants: Grant;

-- HELPERS

function is_local(op: Opcode): boolean;
begin
  return op = RD_SHARED | op = RD_OWN;
end;

function is_forward(res: Result): boolean;
begin
  return res = FORWARDED | res = FORWARDED_KEPT;
end;

function final_state(res: Result): DirState;
begin
  if res = CLEAN_KEPT | res = FORWARDED_KEPT then
    return STATE_S;
  end;
  return STATE_I;
end;

function queue_holds(x: Line): boolean;
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i < queue_count then
      if queue[i].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function queue_state(x: Line): DirState;
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i < queue_count then
      if queue[i].line = x then
        return queue[i].state;
      end;
    end;
  end;
  return STATE_UNKNOWN;
end;

function queue_room(x: Line): boolean;
begin
  return queue_holds(x) | queue_count < QUEUE_ENTRIES;
end;

function table_holds(x: Line): boolean;
begin
  if table.valid then
    return reads[table.tag].line = x;
  end;
  return false;
end;

function predictable(x: Line): boolean;
begin
  if !region_valid | table.valid then
    return false;
  end;
  if QUEUE_BLOCKS_PREDICTION & queue_holds(x) then
    return false;
  end;
  return cache[x] = STATE_I;
end;

function replay_on_request(op: Opcode; x: Line): boolean;
begin
  if !table_holds(x) then
    return false;
  end;
  if table.replayed then
    return false;
  end;
  if is_local(op) then
    return REPLAY_ON_LOCAL_REQUEST;
  end;
  if op = RMT_WRITEBACK then
    return REPLAY_ON_WRITEBACK;
  end;
  return REPLAY_ON_REMOTE_READ;
end;

function free_tags(): 0..TAG_COUNT;
var count: 0..TAG_COUNT;
begin
  count := 0;
  for t: Tag do
    if !reads[t].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free_tag(): Tag;
begin
  for t: Tag do
    if !reads[t].busy then
      return t;
    end;
  end;
  error "no free read tag";
end;

function may_take(p: Position): boolean;
begin
  if p = 0 then
    return true;
  end;
  if !REMOTE_QUEUE then
    return false;
  end;
  for q: Position do
    if q < p then
      if is_local(requests[arrivals[q]].opcode) = is_local(requests[arrivals[p]].opcode) then
        return false;
      end;
    end;
  end;
  return true;
end;

function can_decide(r: Request): boolean;
var op: Opcode;
    x: Line;
begin
  op := requests[r].opcode;
  x := requests[r].line;
  if is_local(op) & !predictable(x) & snoop_count = SNOOP_SLOTS then
    return false;
  end;
  if op != RMT_WRITEBACK then
    if read_count = READ_SLOTS | free_tags() = 0 then
      return false;
    end;
    if REMOTE_TAG_RESERVED & is_local(op) & free_tags() = 1 then
      return false;
    end;
  end;
  if !is_local(op) & !queue_room(x) then
    return false;
  end;
  return true;
end;

function covers(d: DirState; c: Copy): boolean;
begin
  switch c
  case OTHER_I:
    return true;
  case OTHER_S:
    return d = STATE_S | d = STATE_A;
  else
    return d = STATE_A;
  end;
end;

-- SLICE ACTIONS

procedure remove_arrival(p: Position);
begin
  for q: Position do
    if q >= p & q + 1 < arrival_count then
      arrivals[q] := arrivals[q + 1];
    end;
  end;
  arrival_count := arrival_count - 1;
  undefine arrivals[arrival_count];
end;

procedure send_snoop(t: Tag; x: Line; invalidating: boolean);
begin
  snoop_out[snoop_count].tag := t;
  snoop_out[snoop_count].line := x;
  snoop_out[snoop_count].invalidating := invalidating;
  snoop_out[snoop_count].replay := false;
  undefine snoop_out[snoop_count].generation;
  snoop_count := snoop_count + 1;
end;

procedure send_replay();
begin
  table.replayed := true;
  table.replay_due := true;
  table.snoops_due := table.snoops_due + 1;
end;

procedure send_read(t: Tag);
begin
  read_out[read_count].tag := t;
  read_out[read_count].line := reads[t].line;
  read_out[read_count].request := reads[t].request;
  read_count := read_count + 1;
  reads[t].bits_due := reads[t].bits_due + 1;
end;

procedure update(x: Line; s: DirState);
begin
  if region_valid then
    cache[x] := s;
  end;
  for i: 0..QUEUE_ENTRIES-1 do
    if i < queue_count then
      if queue[i].line = x then
        queue[i].state := s;
        return;
      end;
    end;
  end;
  queue[queue_count].line := x;
  queue[queue_count].state := s;
  queue_count := queue_count + 1;
end;

procedure fill(x: Line; bits: DirState);
begin
  if FILL_SKIPS_QUEUED_LINE & queue_holds(x) then
    return;
  end;
  if region_valid then
    if cache[x] = STATE_UNKNOWN then
      cache[x] := bits;
    end;
  else
    region_valid := true;
    for y: Line do
      cache[y] := STATE_UNKNOWN;
    end;
    cache[x] := bits;
  end;
end;

procedure finish(r: Request);
begin
  requests[r].phase := DONE;
  undefine requests[r].newest_seen;
  undefine requests[r].grant;
  if !is_local(requests[r].opcode) then
    other_open := false;
    undefine other_request;
  end;
end;

procedure check_ownership(r: Request);
var x: Line;
begin
  x := requests[r].line;
  if other[x].copy != OTHER_I then
    if other[x].grant <= requests[r].grant then
      if requests[r].opcode = RD_OWN then
        error "RD_OWN completed while the other socket keeps a copy granted before it";
      elsif other[x].copy = OTHER_M then
        error "memory data released while the other socket holds M";
      end;
    end;
  end;
end;

procedure clear_held(t: Tag);
begin
  undefine held[t];
  held[t].present := false;
  held[t].action := HOLD_WAIT;
end;

procedure deliver(t: Tag);
var r: Request;
    x: Line;
begin
  if held[t].present & held[t].action = HOLD_RELEASE then
    r := held[t].release_to;
    x := requests[r].line;
    if held[t].request != r then
      error "memory data of one read released to another";
    end;
    if held[t].version < requests[r].newest_seen then
      error "released memory data is not the newest version";
    end;
    if requests[r].opcode = RMT_RD_SHARED then
      other[x].copy := OTHER_S;
      other[x].version := held[t].version;
      other[x].grant := requests[r].grant;
    elsif requests[r].opcode = RMT_RD_OWN then
      newest[x] := newest[x] + 1;
      other[x].copy := OTHER_M;
      other[x].version := newest[x];
      other[x].grant := requests[r].grant;
    end;
    finish(r);
    clear_held(t);
  end;
end;

procedure release(t: Tag);
begin
  if reads[t].completed then
    error "read completed twice";
  end;
  if is_local(requests[reads[t].request].opcode) then
    check_ownership(reads[t].request);
  end;
  reads[t].completed := true;
  held[t].action := HOLD_RELEASE;
  held[t].release_to := reads[t].request;
  deliver(t);
end;

procedure forward_complete(t: Tag);
begin
  if reads[t].completed then
    error "read completed twice";
  end;
  check_ownership(reads[t].request);
  reads[t].completed := true;
  finish(reads[t].request);
  if held[t].present then
    clear_held(t);
  else
    held[t].action := HOLD_DROP;
  end;
end;

procedure retire();
begin
  if table.valid then
    if reads[table.tag].completed & reads[table.tag].bits_due = 0
       & (table.snoops_due = 0 | !FREE_AFTER_SNOOPS) then
      table.valid := false;
      table.generation := !table.generation;
      undefine table.tag;
      undefine table.replayed;
      undefine table.replay_due;
      undefine table.snoops_due;
    end;
  end;
  for t: Tag do
    if reads[t].busy & reads[t].completed then
      if reads[t].bits_due = 0 | !HOLD_TAG_FOR_BITS then
        if !table.valid then
          undefine reads[t];
          reads[t].busy := false;
        elsif table.tag != t then
          undefine reads[t];
          reads[t].busy := false;
        end;
      end;
    end;
  end;
end;

procedure decide(r: Request);
var op: Opcode;
    x: Line;
    t: Tag;
    predict: boolean;
begin
  op := requests[r].opcode;
  x := requests[r].line;
  predict := is_local(op) & predictable(x);
  requests[r].phase := OPEN;
  requests[r].newest_seen := newest[x];
  requests[r].grant := grants;

  -- conflict table
  if table_holds(x) then
    if MARK_ON_WRITEBACK & op = RMT_WRITEBACK then
      reads[table.tag].marked := true;
    end;
    if SUPERSEDE_PREDICTED & !is_local(op) then
      reads[table.tag].superseded := true;
    end;
    if replay_on_request(op, x) then
      send_replay();
    end;
  end;

  -- read table
  for u: Tag do
    if reads[u].busy then
      if reads[u].waiting & reads[u].line = x then
        if MARK_ON_WRITEBACK & op = RMT_WRITEBACK then
          reads[u].marked := true;
        end;
        if SUPERSEDE_UNPREDICTED & !is_local(op) then
          reads[u].superseded := true;
        end;
      end;
    end;
  end;

  if op = RMT_WRITEBACK then
    update(x, STATE_I);
    finish(r);
    return;
  end;

  t := first_free_tag();
  undefine reads[t];
  reads[t].busy := true;
  reads[t].request := r;
  reads[t].line := x;
  reads[t].waiting := is_local(op) & !predict;
  reads[t].marked := false;
  reads[t].stale := STALE_FROM_LOOKUP & (queue_state(x) = STATE_A | (region_valid & cache[x] = STATE_A));
  reads[t].superseded := false;
  reads[t].completed := false;
  reads[t].bits_due := 0;
  reads[t].reissue := REISSUE_NONE;
  send_read(t);

  if predict then
    table.valid := true;
    table.tag := t;
    table.replayed := false;
    table.replay_due := false;
    table.snoops_due := 0;
  elsif is_local(op) then
    send_snoop(t, x, op = RD_OWN);
  else
    grants := grants + 1;
    requests[r].grant := grants;
    if op = RMT_RD_OWN then
      update(x, STATE_A);
    elsif region_valid & cache[x] = STATE_A then
      update(x, STATE_A);
    else
      update(x, STATE_S);
    end;
    release(t);
  end;
end;

-- REQUESTERS

ruleset r: Request; x: Line; op: Opcode do
  rule "requester sends a request"
    r < LOCAL_REQUESTS & is_local(op) & requests[r].phase = IDLE
    & (r = 0 | requests[r - 1].phase != IDLE)
  ==>
  begin
    requests[r].phase := QUEUED;
    requests[r].opcode := op;
    requests[r].line := x;
    arrivals[arrival_count] := r;
    arrival_count := arrival_count + 1;
  end;
end;

ruleset r: Request; x: Line; op: Opcode do
  rule "other socket sends a request"
    r >= LOCAL_REQUESTS & !is_local(op) & requests[r].phase = IDLE
    & (r = LOCAL_REQUESTS | requests[r - 1].phase != IDLE) & !other_open
    & ((other[x].copy = OTHER_I & (op = RMT_RD_SHARED | op = RMT_RD_OWN))
       | (other[x].copy = OTHER_S & op = RMT_RD_OWN)
       | (other[x].copy = OTHER_M & op = RMT_WRITEBACK))
  ==>
  begin
    if op = RMT_WRITEBACK then
      memory[x] := other[x].version;
      other[x].copy := OTHER_I;
      undefine other[x].version;
      undefine other[x].grant;
    end;
    requests[r].phase := QUEUED;
    requests[r].opcode := op;
    requests[r].line := x;
    other_open := true;
    other_request := r;
    arrivals[arrival_count] := r;
    arrival_count := arrival_count + 1;
  end;
end;

ruleset x: Line do
  rule "other socket drops a clean copy"
    other[x].copy = OTHER_S
  ==>
  begin
    other[x].copy := OTHER_I;
    undefine other[x].version;
    undefine other[x].grant;
  end;
end;

-- SLICE

ruleset p: Position do
  rule "slice decides a request"
    p < arrival_count & may_take(p) & can_decide(arrivals[p])
  ==>
  var r: Request;
  begin
    r := arrivals[p];
    remove_arrival(p);
    decide(r);
    retire();
  end;
end;

procedure to_link(s: Snoop);
var id: SnoopId;
begin
  for j: SnoopId do
    if link[j].stage = LINK_FREE then
      id := j;
    end;
  end;
  link[id].stage := LINK_AT_OTHER;
  link[id].snoop := s;
  snoop_credits := snoop_credits - 1;
end;

function link_free(): boolean;
begin
  return snoop_credits > 0 & exists j: SnoopId do link[j].stage = LINK_FREE end;
end;

rule "snoop leaves the slice"
  snoop_count > 0 & link_free()
==>
var s: Snoop;
begin
  s := snoop_out[0];
  for i: 0..SNOOP_SLOTS-1 do
    if i + 1 < snoop_count then
      snoop_out[i] := snoop_out[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoop_out[snoop_count];

  if REPLAY_ON_SNOOP & table_holds(s.line) then
    if !table.replayed then
      send_replay();
    end;
  end;
  to_link(s);
end;

rule "replay leaves the slice"
  table.valid & table.replay_due & link_free()
==>
var s: Snoop;
begin
  s.tag := table.tag;
  s.line := reads[table.tag].line;
  s.invalidating := requests[reads[table.tag].request].opcode = RD_OWN;
  s.replay := true;
  s.generation := table.generation;
  table.replay_due := false;
  to_link(s);
end;

function response_tag(id: SnoopId): Tag;
begin
  if link[id].snoop.replay then
    return table.tag;
  end;
  return link[id].snoop.tag;
end;

function response_ready(id: SnoopId): boolean;
var t: Tag;
    res: Result;
begin
  res := link[id].result;
  if link[id].snoop.replay then
    if !table.valid then
      return true;
    end;
    if table.generation != link[id].snoop.generation then
      return true;
    end;
  end;
  t := response_tag(id);
  if !reads[t].busy then
    return true;
  end;
  if !reads[t].superseded & !queue_room(reads[t].line) then
    return false;
  end;
  if !is_forward(res) & (reads[t].marked | (STALE_BY_STATE & reads[t].stale))
     & reads[t].bits_due = 0 & read_count = READ_SLOTS then
    return false;
  end;
  return true;
end;

ruleset id: SnoopId do
  rule "slice takes a response"
    link[id].stage = LINK_ANSWERED & response_ready(id)
  ==>
  var s: Snoop;
      res: Result;
      t: Tag;
      x: Line;
  begin
    s := link[id].snoop;
    res := link[id].result;
    undefine link[id];
    link[id].stage := LINK_FREE;
    response_credits := response_credits + 1;

    if s.replay then
      if !table.valid | table.generation != s.generation then
        if FREE_AFTER_SNOOPS then
          error "response for a freed conflict-table entry";
        end;
        return;
      end;
      if !table.replayed | table.snoops_due = 0 then
        error "response for a conflict-table entry with no snoop out";
      end;
      table.snoops_due := table.snoops_due - 1;
      t := table.tag;
    else
      t := s.tag;
      if !reads[t].busy then
        error "response for a read tag that is free";
      end;
      if !reads[t].waiting then
        error "response for a read that is not waiting for one";
      end;
      reads[t].waiting := false;
    end;
    if reads[t].completed then
      error "response for a read that has completed";
    end;
    x := reads[t].line;

    -- directory update
    if !reads[t].superseded then
      update(x, final_state(res));
    end;

    -- forward marks other reads
    if MARK_ON_FORWARD & is_forward(res) then
      for u: Tag do
        if u != t & reads[u].busy then
          if reads[u].line = x & is_local(requests[reads[u].request].opcode) & !reads[u].completed then
            reads[u].marked := true;
          end;
        end;
      end;
    end;

    -- outcome
    if is_forward(res) then
      forward_complete(t);
    elsif reads[t].marked | (STALE_BY_STATE & reads[t].stale) then
      if reads[t].bits_due = 0 then
        send_read(t);
        reads[t].reissue := REISSUE_SENT;
      else
        reads[t].reissue := REISSUE_WAITING;
      end;
    elsif STALE_BY_STATE & reads[t].bits_due > 0 then
      reads[t].reissue := REISSUE_UNDECIDED;
    else
      release(t);
    end;
    retire();
  end;
end;

-- DRAM CHANNEL

rule "DRAM accepts a read"
  read_count > 0
==>
var c: ReadCommand;
    k: 0..1;
begin
  c := read_out[0];
  for i: 0..READ_SLOTS-1 do
    if i + 1 < read_count then
      read_out[i] := read_out[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_out[read_count];

  if !returns[c.tag][0].valid then
    k := 0;
  elsif !returns[c.tag][1].valid then
    k := 1;
  else
    error "three reads outstanding under one read tag";
  end;
  returns[c.tag][k].valid := true;
  returns[c.tag][k].line := c.line;
  returns[c.tag][k].bits := dram_dir[c.line];
  returns[c.tag][k].version := memory[c.line];
  returns[c.tag][k].request := c.request;

  if held[c.tag].present then
    undefine held[c.tag].version;
    undefine held[c.tag].request;
    held[c.tag].present := false;
  end;
end;

rule "DRAM accepts a directory write"
  queue_count > 0
==>
var e: QueueEntry;
begin
  e := queue[0];
  for i: 0..QUEUE_ENTRIES-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if DRAM_WRITE_ORDER then
    dram_dir[e.line] := e.state;
  else
    dram_pending[e.line].valid := true;
    dram_pending[e.line].state := e.state;
  end;
end;

ruleset x: Line do
  rule "DRAM completes a directory write"
    dram_pending[x].valid
  ==>
  begin
    dram_dir[x] := dram_pending[x].state;
    dram_pending[x].valid := false;
    undefine dram_pending[x].state;
  end;
end;

function bits_ready(t: Tag; k: 0..1): boolean;
begin
  if !reads[t].busy then
    return true;
  end;
  if reads[t].request != returns[t][k].request then
    return true;
  end;
  if reads[t].bits_due = 1 & read_count = READ_SLOTS then
    if reads[t].reissue = REISSUE_WAITING then
      return false;
    end;
    if reads[t].reissue = REISSUE_UNDECIDED & (reads[t].stale | returns[t][k].bits = STATE_A) then
      return false;
    end;
  end;
  return true;
end;

ruleset t: Tag; k: 0..1 do
  rule "DRAM returns a read"
    returns[t][k].valid & bits_ready(t, k)
  ==>
  var ret: DramReturn;
  begin
    ret := returns[t][k];
    undefine returns[t][k];
    returns[t][k].valid := false;

    -- data to the mesh stop
    if held[t].action = HOLD_DROP then
      clear_held(t);
    else
      held[t].present := true;
      held[t].version := ret.version;
      held[t].request := ret.request;
    end;

    -- bits to the slice
    if !reads[t].busy | reads[t].bits_due = 0 then
      error "directory bits for a read tag with no read outstanding";
    end;
    if reads[t].request != ret.request then
      error "directory bits of one read taken for another";
    end;
    reads[t].bits_due := reads[t].bits_due - 1;
    if ret.bits = STATE_A then
      reads[t].stale := true;
    end;
    fill(ret.line, ret.bits);

    if table.valid & table.tag = t & !reads[t].completed then
      if !table.replayed then
        if ret.bits = STATE_I then
          release(t);
        else
          send_replay();
        end;
      elsif !FREE_AFTER_SNOOPS & ret.bits = STATE_I & reads[t].reissue = REISSUE_NONE then
        release(t);
      end;
    end;

    if reads[t].reissue = REISSUE_WAITING
       | (reads[t].reissue = REISSUE_UNDECIDED & reads[t].stale) then
      send_read(t);
      reads[t].reissue := REISSUE_SENT;
    elsif reads[t].reissue = REISSUE_UNDECIDED | reads[t].reissue = REISSUE_SENT then
      release(t);
    end;
    deliver(t);
    retire();
  end;
end;

rule "another region takes the way"
  region_valid
==>
begin
  region_valid := false;
  undefine cache;
end;

-- OTHER SOCKET

function answer_allowed(id: SnoopId; res: Result): boolean;
var x: Line;
begin
  x := link[id].snoop.line;
  if PARTNER_WAITS & other_open then
    if requests[other_request].line = x
       & (PARTNER_WAITS_WRITEBACK | requests[other_request].opcode != RMT_WRITEBACK) then
      return false;
    end;
  end;
  switch other[x].copy
  case OTHER_I:
    return res = NO_COPY;
  case OTHER_S:
    if link[id].snoop.invalidating then
      return res = NO_COPY;
    end;
    return res = CLEAN_KEPT;
  else
    if link[id].snoop.invalidating then
      return res = FORWARDED;
    end;
    return res = FORWARDED | res = FORWARDED_KEPT;
  end;
end;

ruleset id: SnoopId; res: Result do
  rule "other socket answers a snoop"
    link[id].stage = LINK_AT_OTHER & response_credits > 0 & answer_allowed(id, res)
  ==>
  var x: Line;
  begin
    x := link[id].snoop.line;
    if other[x].copy = OTHER_M then
      -- Forwarded dirty data reaches DRAM before the response.
      memory[x] := other[x].version;
    end;
    if res = NO_COPY | res = FORWARDED then
      other[x].copy := OTHER_I;
      undefine other[x].version;
      undefine other[x].grant;
    else
      other[x].copy := OTHER_S;
    end;
    link[id].stage := LINK_ANSWERED;
    link[id].result := res;
    response_credits := response_credits - 1;
    snoop_credits := snoop_credits + 1;
  end;
end;

-- START

procedure initialize(start_copy: Copy; start_cached: boolean);
begin
  for r: Request do
    undefine requests[r];
    requests[r].phase := IDLE;
  end;
  undefine arrivals;
  arrival_count := 0;

  for x: Line do
    memory[x] := 0;
    newest[x] := 0;
    dram_pending[x].valid := false;
    undefine dram_pending[x].state;
    undefine other[x];
    other[x].copy := start_copy;
    switch start_copy
    case OTHER_I:
      dram_dir[x] := STATE_I;
    case OTHER_S:
      dram_dir[x] := STATE_S;
      other[x].version := 0;
      other[x].grant := 0;
    else
      dram_dir[x] := STATE_A;
      newest[x] := 1;
      other[x].version := 1;
      other[x].grant := 0;
    end;
  end;
  other_open := false;
  undefine other_request;
  grants := 0;

  region_valid := start_cached;
  undefine cache;
  if start_cached then
    for x: Line do
      cache[x] := dram_dir[x];
    end;
  end;

  for t: Tag do
    undefine reads[t];
    reads[t].busy := false;
    for k: 0..1 do
      undefine returns[t][k];
      returns[t][k].valid := false;
    end;
    clear_held(t);
  end;
  undefine table;
  table.valid := false;
  table.generation := false;

  undefine queue;
  queue_count := 0;
  undefine read_out;
  read_count := 0;
  undefine snoop_out;
  snoop_count := 0;

  for id: SnoopId do
    undefine link[id];
    link[id].stage := LINK_FREE;
  end;
  snoop_credits := SNOOP_CREDITS;
  response_credits := RESPONSE_CREDITS;
end;

ruleset start_copy: Copy; start_cached: boolean do
  startstate "start"
  begin
    initialize(start_copy, start_cached);
  end;
end;

function idle(): boolean;
begin
  return arrival_count = 0 & queue_count = 0 & read_count = 0 & snoop_count = 0 & !table.valid
         & (forall t: Tag do !reads[t].busy & !returns[t][0].valid & !returns[t][1].valid end)
         & (forall id: SnoopId do link[id].stage = LINK_FREE end)
         & (forall x: Line do !dram_pending[x].valid end);
end;

-- Start again once every request has completed, so that deadlock detection
-- flags only states where work is left.
rule "every request complete, start again"
  (forall r: Request do requests[r].phase = DONE end) & idle()
==>
begin
  initialize(OTHER_I, false);
end;

-- PROPERTIES

invariant "DRAM directory covers the other socket"
  forall x: Line do
    (!queue_holds(x) & !dram_pending[x].valid) -> covers(dram_dir[x], other[x].copy)
  end;

cover "predicted read in flight"
  table.valid;

cover "replay out"
  table.valid & table.replayed & table.snoops_due > 0;

cover "read issued again"
  exists t: Tag do reads[t].busy & reads[t].reissue = REISSUE_SENT end;

cover "superseded read waiting for its response"
  exists t: Tag do reads[t].busy & reads[t].superseded & reads[t].waiting end;

cover "stale fill"
  exists x: Line do region_valid & !queue_holds(x) & cache[x] = STATE_I & other[x].copy = OTHER_M end;

cover "snoop held by the other socket"
  exists id: SnoopId do
    link[id].stage = LINK_AT_OTHER & other_open & requests[other_request].line = link[id].snoop.line
  end;

cover "writeback queue full with a read waiting"
  queue_count = QUEUE_ENTRIES & arrival_count > 0;

cover "snoop credits used up"
  snoop_credits = 0;
