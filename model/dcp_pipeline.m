const
  -- SIZE
  LOCAL_REQUESTS: 2;
  REMOTE_REQUESTS: 1;
  OTHER_FILLS: 1;               -- fills of another region or of the other line of the region
  TAG_COUNT: 3;                 -- the last free one is kept for the other socket
  SNOOP_ID_COUNT: 1;
  LOCAL_SLOTS: 2;               -- slice input FIFO for requests of this socket
  REMOTE_SLOTS: 1;              -- slice input FIFO for requests of the other socket
  DIR_SLOTS: 2;
  RESPONSE_SLOTS: 1;
  READ_SLOTS: 1;
  SNOOP_SLOTS: 1;
  COMPLETION_SLOTS: 1;
  QUEUE_ENTRIES: 1;

  -- PIPELINE
  BYPASS: true;                 -- D takes the newest set from W or the entry buffer
  RESERVE_IN_FLIGHT: true;      -- I counts the slots held by operations in R, M and D
  RESPONSES_FIRST: true;        -- a local request waits while bits or a response wait
  REPLAY_FROM_TABLE: true;      -- replays leave from the table, with no slot reserved at I

  REQUESTS: LOCAL_REQUESTS + REMOTE_REQUESTS;

type
  Request: 0..REQUESTS-1;
  Tag: 0..TAG_COUNT-1;
  SnoopId: 0..SNOOP_ID_COUNT-1;
  Version: 0..REMOTE_REQUESTS+1;
  Grant: 0..REMOTE_REQUESTS;
  Region: 0..1;                 -- region 1 only takes the way from region 0

  DirState: enum {STATE_UNKNOWN, STATE_I, STATE_S, STATE_A};
  Opcode: enum {RD_SHARED, RD_OWN, RMT_RD_SHARED, RMT_RD_OWN, RMT_WRITEBACK};
  Result: enum {NO_COPY, CLEAN_KEPT, FORWARDED, FORWARDED_KEPT};
  Outcome: enum {RELEASED, SNOOP_DATA, NO_DATA};
  Copy: enum {OTHER_I, OTHER_S, OTHER_M};
  OpKind: enum {OP_LOOKUP, OP_BITS, OP_RESPONSE, OP_NEIGHBOUR, OP_FOREIGN};
  Resource: enum {RES_READ, RES_SNOOP, RES_COMPLETION, RES_QUEUE};

  RequestState: record
    phase: enum {IDLE, QUEUED, OPEN, DONE};
    opcode: Opcode;
    newest_seen: Version;
    grant: Grant;
  end;

  ReadState: record
    busy: boolean;
    request: Request;
    decided: boolean;           -- passed D
    predicted: boolean;
    waiting: boolean;
    stale: boolean;
    superseded: boolean;
    completed: boolean;         -- completion built in D
    sent: boolean;              -- completion accepted on cpl_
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
    invalidating: boolean;
    replay: boolean;
    generation: boolean;
  end;

  Entry: record
    valid: boolean;
    region: Region;
    state: DirState;
    neighbour: DirState;        -- the other line of the region
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    request: Request;           -- lookup
    tag: Tag;                   -- lookup and bits
    bits: DirState;
    owner: Request;             -- bits: request whose read returned them
    snoop: Snoop;               -- response
    result: Result;
    entry: Entry;               -- set as read at issue, kept only without the bypass
  end;

  DirInput: record
    kind: enum {DIR_READ, DIR_NEIGHBOUR, DIR_FOREIGN};
    tag: Tag;
    bits: DirState;
    owner: Request;
  end;

  ResponseInput: record
    snoop: Snoop;
    result: Result;
  end;

  ReadCommand: record
    tag: Tag;
    request: Request;
  end;

  Completion: record
    request: Request;
    tag: Tag;
    outcome: Outcome;
  end;

  DramReturn: record
    valid: boolean;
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

  LinkEntry: record
    busy: boolean;
    snoop: Snoop;
  end;

var
  -- REQUESTERS
  requests: array[Request] of RequestState;
  fills_left: 0..OTHER_FILLS;

  -- SLICE INPUTS
  local_in: array[0..LOCAL_SLOTS-1] of Request;
  local_count: 0..LOCAL_SLOTS;
  remote_in: array[0..REMOTE_SLOTS-1] of Request;
  remote_count: 0..REMOTE_SLOTS;
  dir_in: array[0..DIR_SLOTS-1] of DirInput;
  dir_count: 0..DIR_SLOTS;
  response_in: array[0..RESPONSE_SLOTS-1] of ResponseInput;
  response_count: 0..RESPONSE_SLOTS;

  -- PIPELINE
  stage_r: Op;
  stage_m: Op;
  stage_d: Op;
  write_valid: boolean;         -- W register
  write_entry: Entry;
  sram: Entry;
  entry_buffer: Entry;

  -- TABLES
  reads: array[Tag] of ReadState;
  table: TableEntry;
  queue: array[0..QUEUE_ENTRIES-1] of DirState;
  queue_count: 0..QUEUE_ENTRIES;

  -- SLICE OUTPUTS
  read_out: array[0..READ_SLOTS-1] of ReadCommand;
  read_count: 0..READ_SLOTS;
  snoop_out: array[0..SNOOP_SLOTS-1] of Snoop;
  snoop_count: 0..SNOOP_SLOTS;
  completion_out: array[0..COMPLETION_SLOTS-1] of Completion;
  completion_count: 0..COMPLETION_SLOTS;

  -- LINK, DRAM AND MESH STOP
  link: array[SnoopId] of LinkEntry;
  dram_dir: DirState;
  memory: Version;
  returns: array[Tag] of DramReturn;
  held: array[Tag] of HeldData;

  -- OTHER SOCKET
  other_copy: Copy;
  other_version: Version;
  other_grant: Grant;
  other_open: boolean;
  other_request: Request;

  -- CHECKER STATE
  newest: Version;
  grants: Grant;
  expected: DirState;           -- state the line must have while its region stays cached
  intent: enum {INTENT_UPDATE, INTENT_FILL, INTENT_NEIGHBOUR, INTENT_FOREIGN};
  intent_state: DirState;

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

function need(op: Op; res: Resource): 0..1;
var opcode: Opcode;
begin
  switch op.kind
  case OP_LOOKUP:
    opcode := requests[op.request].opcode;
    if is_local(opcode) then
      return (res = RES_READ | res = RES_SNOOP) ? 1 : 0;
    elsif opcode = RMT_WRITEBACK then
      return (res = RES_COMPLETION | res = RES_QUEUE) ? 1 : 0;
    else
      return (res = RES_SNOOP) ? 0 : 1;
    end;
  case OP_BITS:
    if res = RES_SNOOP & REPLAY_FROM_TABLE then
      return 0;
    end;
    return (res = RES_QUEUE) ? 0 : 1;
  case OP_RESPONSE:
    return (res = RES_SNOOP) ? 0 : 1;
  else
    return 0;
  end;
end;

function capacity(res: Resource): 0..4;
begin
  switch res
  case RES_READ:
    return READ_SLOTS - read_count;
  case RES_SNOOP:
    return SNOOP_SLOTS - snoop_count;
  case RES_COMPLETION:
    return COMPLETION_SLOTS - completion_count;
  else
    return QUEUE_ENTRIES - queue_count;
  end;
end;

function reserved(res: Resource): 0..3;
var count: 0..3;
begin
  count := 0;
  if RESERVE_IN_FLIGHT then
    if stage_r.valid then
      count := count + need(stage_r, res);
    end;
    if stage_m.valid then
      count := count + need(stage_m, res);
    end;
    if stage_d.valid then
      count := count + need(stage_d, res);
    end;
  end;
  return count;
end;

function slots_for(op: Op): boolean;
begin
  for res: Resource do
    if need(op, res) + reserved(res) > capacity(res) then
      return false;
    end;
  end;
  return true;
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

function queue_holds(): boolean;
begin
  return queue_count > 0;
end;

function queue_state(): DirState;
begin
  if queue_count > 0 then
    return queue[0];
  end;
  return STATE_UNKNOWN;
end;

-- ISSUE

function dir_op(): Op;
var op: Op;
begin
  undefine op;
  op.valid := true;
  if dir_in[0].kind = DIR_FOREIGN then
    op.kind := OP_FOREIGN;
  elsif dir_in[0].kind = DIR_NEIGHBOUR then
    op.kind := OP_NEIGHBOUR;
    op.bits := dir_in[0].bits;
  else
    op.kind := OP_BITS;
    op.tag := dir_in[0].tag;
    op.bits := dir_in[0].bits;
    op.owner := dir_in[0].owner;
  end;
  if !BYPASS then
    op.entry := entry_buffer;
  end;
  return op;
end;

function response_op(): Op;
var op: Op;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_RESPONSE;
  op.snoop := response_in[0].snoop;
  op.result := response_in[0].result;
  if !BYPASS then
    op.entry := entry_buffer;
  end;
  return op;
end;

function lookup_op(r: Request): Op;
var op: Op;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_LOOKUP;
  op.request := r;
  if !BYPASS then
    op.entry := sram;
  end;
  return op;
end;

function lookup_ready(r: Request): boolean;
begin
  -- W takes the SRAM port
  if write_valid then
    return false;
  end;
  if requests[r].opcode != RMT_WRITEBACK then
    if free_tags() = 0 then
      return false;
    end;
    if is_local(requests[r].opcode) & free_tags() = 1 then
      return false;
    end;
  end;
  return slots_for(lookup_op(r));
end;

-- DECIDE STAGE

procedure push_read(t: Tag);
begin
  if read_count = READ_SLOTS then
    error "read command overwritten";
  end;
  read_out[read_count].tag := t;
  read_out[read_count].request := reads[t].request;
  read_count := read_count + 1;
  reads[t].bits_due := reads[t].bits_due + 1;
end;

procedure push_snoop(t: Tag; invalidating: boolean; replay: boolean);
begin
  if snoop_count = SNOOP_SLOTS then
    error "snoop overwritten";
  end;
  snoop_out[snoop_count].tag := t;
  snoop_out[snoop_count].invalidating := invalidating;
  snoop_out[snoop_count].replay := replay;
  if replay then
    snoop_out[snoop_count].generation := table.generation;
  else
    undefine snoop_out[snoop_count].generation;
  end;
  snoop_count := snoop_count + 1;
end;

procedure push_completion(r: Request; t: Tag; outcome: Outcome);
begin
  if completion_count = COMPLETION_SLOTS then
    error "completion overwritten";
  end;
  completion_out[completion_count].request := r;
  if outcome = NO_DATA then
    undefine completion_out[completion_count].tag;
  else
    completion_out[completion_count].tag := t;
  end;
  completion_out[completion_count].outcome := outcome;
  completion_count := completion_count + 1;
end;

procedure write_cache(e: Entry);
begin
  write_valid := true;
  write_entry := e;
end;

procedure update(e: Entry; s: DirState);
var changed: Entry;
begin
  intent := INTENT_UPDATE;
  intent_state := s;
  if e.valid & e.region = 0 then
    changed := e;
    changed.state := s;
    write_cache(changed);
  end;
  -- With one line the queue merges into its entry or takes the free one.
  if queue_count = 0 then
    queue_count := 1;
  end;
  queue[0] := s;
end;

procedure fill(e: Entry; bits: DirState);
var changed: Entry;
begin
  if queue_holds() then
    return;
  end;
  intent := INTENT_FILL;
  intent_state := bits;
  if e.valid & e.region = 0 then
    if e.state = STATE_UNKNOWN then
      changed := e;
      changed.state := bits;
      write_cache(changed);
    end;
  else
    changed.valid := true;
    changed.region := 0;
    changed.state := bits;
    changed.neighbour := STATE_UNKNOWN;
    write_cache(changed);
  end;
end;

procedure decide_neighbour(e: Entry; bits: DirState);
var changed: Entry;
begin
  intent := INTENT_NEIGHBOUR;
  if e.valid & e.region = 0 then
    if e.neighbour = STATE_UNKNOWN then
      changed := e;
      changed.neighbour := bits;
      write_cache(changed);
    end;
  else
    changed.valid := true;
    changed.region := 0;
    changed.state := STATE_UNKNOWN;
    changed.neighbour := bits;
    write_cache(changed);
  end;
end;

procedure release(t: Tag);
begin
  if reads[t].completed then
    error "read completed twice";
  end;
  reads[t].completed := true;
  push_completion(reads[t].request, t, RELEASED);
end;

procedure send_replay();
begin
  if REPLAY_FROM_TABLE then
    table.replay_due := true;
  else
    push_snoop(table.tag, requests[reads[table.tag].request].opcode = RD_OWN, true);
  end;
  table.replayed := true;
  table.snoops_due := 1;
end;

procedure decide_lookup(op: Op; e: Entry);
var r: Request;
    opcode: Opcode;
    t: Tag;
    hit: boolean;
    predict: boolean;
begin
  r := op.request;
  opcode := requests[r].opcode;
  hit := e.valid & e.region = 0;
  predict := is_local(opcode) & hit & !table.valid & !queue_holds();
  if predict then
    predict := e.state = STATE_I;
  end;
  requests[r].phase := OPEN;
  requests[r].newest_seen := newest;
  requests[r].grant := grants;

  -- superseded responses
  if !is_local(opcode) then
    for u: Tag do
      if reads[u].busy & reads[u].decided then
        if reads[u].waiting then
          reads[u].superseded := true;
        end;
      end;
    end;
    if table.valid then
      reads[table.tag].superseded := true;
    end;
  end;

  if opcode = RMT_WRITEBACK then
    update(e, STATE_I);
    push_completion(r, 0, NO_DATA);
    return;
  end;

  t := op.tag;
  reads[t].decided := true;
  reads[t].predicted := predict;
  reads[t].waiting := is_local(opcode) & !predict;
  reads[t].stale := queue_state() = STATE_A;
  if hit then
    if e.state = STATE_A then
      reads[t].stale := true;
    end;
  end;
  reads[t].superseded := false;
  reads[t].completed := false;
  reads[t].sent := false;
  reads[t].bits_due := 0;
  reads[t].reissue := REISSUE_NONE;
  push_read(t);

  if predict then
    table.valid := true;
    table.tag := t;
    table.replayed := false;
    table.replay_due := false;
    table.snoops_due := 0;
  elsif is_local(opcode) then
    push_snoop(t, opcode = RD_OWN, false);
  else
    grants := grants + 1;
    requests[r].grant := grants;
    if opcode = RMT_RD_OWN then
      update(e, STATE_A);
    elsif hit & e.state = STATE_A then
      update(e, STATE_A);
    else
      update(e, STATE_S);
    end;
    release(t);
  end;
end;

procedure decide_bits(op: Op; e: Entry);
var t: Tag;
begin
  t := op.tag;
  if !reads[t].busy then
    error "directory bits for a read tag with no read outstanding";
  end;
  if reads[t].bits_due = 0 then
    error "directory bits for a read tag with no read outstanding";
  end;
  if reads[t].request != op.owner then
    error "directory bits of one read taken for another";
  end;
  reads[t].bits_due := reads[t].bits_due - 1;
  if op.bits = STATE_A then
    reads[t].stale := true;
  end;
  fill(e, op.bits);

  if table.valid & !reads[t].completed then
    if table.tag = t & !table.replayed then
      if op.bits = STATE_I then
        release(t);
      else
        send_replay();
      end;
    end;
  end;

  if reads[t].reissue = REISSUE_WAITING
     | (reads[t].reissue = REISSUE_UNDECIDED & reads[t].stale) then
    push_read(t);
    reads[t].reissue := REISSUE_SENT;
  elsif reads[t].reissue = REISSUE_UNDECIDED | reads[t].reissue = REISSUE_SENT then
    release(t);
  end;
end;

procedure decide_response(op: Op; e: Entry);
var t: Tag;
begin
  if op.snoop.replay then
    if !table.valid then
      error "response for a freed conflict-table entry";
    end;
    if table.generation != op.snoop.generation | table.snoops_due = 0 then
      error "response for a conflict-table entry with no snoop out";
    end;
    table.snoops_due := 0;
    t := table.tag;
  else
    t := op.snoop.tag;
    if !reads[t].busy then
      error "response for a read tag that is free";
    end;
    if !reads[t].waiting then
      error "response for a read that is not waiting for one";
    end;
    reads[t].waiting := false;
  end;

  if !reads[t].superseded then
    update(e, final_state(op.result));
  end;

  if is_forward(op.result) then
    if reads[t].completed then
      error "read completed twice";
    end;
    reads[t].completed := true;
    push_completion(reads[t].request, t, SNOOP_DATA);
  elsif reads[t].stale then
    if reads[t].bits_due = 0 then
      push_read(t);
      reads[t].reissue := REISSUE_SENT;
    else
      reads[t].reissue := REISSUE_WAITING;
    end;
  elsif reads[t].bits_due > 0 then
    reads[t].reissue := REISSUE_UNDECIDED;
  else
    release(t);
  end;
end;

procedure decide_foreign(e: Entry);
var changed: Entry;
begin
  intent := INTENT_FOREIGN;
  if !(e.valid & e.region = 1) then
    changed.valid := true;
    changed.region := 1;
    changed.state := STATE_UNKNOWN;
    changed.neighbour := STATE_UNKNOWN;
    write_cache(changed);
  end;
end;

-- The checker applies the change made in D to the newest set, whatever D itself read.
procedure track(e: Entry);
begin
  if isundefined(intent) then
    return;
  end;
  switch intent
  case INTENT_UPDATE:
    if e.valid & e.region = 0 then
      expected := intent_state;
    end;
  case INTENT_FILL:
    if !(e.valid & e.region = 0) then
      expected := intent_state;
    elsif e.state = STATE_UNKNOWN then
      expected := intent_state;
    end;
  case INTENT_NEIGHBOUR:
    if !(e.valid & e.region = 0) then
      expected := STATE_UNKNOWN;
    end;
  else
    undefine expected;
  end;
  undefine intent;
  undefine intent_state;
end;

-- MESH STOP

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
begin
  if other_copy != OTHER_I then
    if other_grant <= requests[r].grant then
      if requests[r].opcode = RD_OWN then
        error "RD_OWN completed while the other socket keeps a copy granted before it";
      elsif other_copy = OTHER_M then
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
begin
  if held[t].present & held[t].action = HOLD_RELEASE then
    r := held[t].release_to;
    if held[t].request != r then
      error "memory data of one read released to another";
    end;
    if held[t].version < requests[r].newest_seen then
      error "released memory data is not the newest version";
    end;
    if requests[r].opcode = RMT_RD_SHARED then
      other_copy := OTHER_S;
      other_version := held[t].version;
      other_grant := requests[r].grant;
    elsif requests[r].opcode = RMT_RD_OWN then
      newest := newest + 1;
      other_copy := OTHER_M;
      other_version := newest;
      other_grant := requests[r].grant;
    end;
    finish(r);
    clear_held(t);
  end;
end;

procedure retire();
begin
  if table.valid then
    if reads[table.tag].sent & reads[table.tag].bits_due = 0 & table.snoops_due = 0 then
      table.valid := false;
      table.generation := !table.generation;
      undefine table.tag;
      undefine table.replayed;
      undefine table.replay_due;
      undefine table.snoops_due;
    end;
  end;
  for t: Tag do
    if reads[t].busy & reads[t].decided then
      if reads[t].sent & reads[t].bits_due = 0 then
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

procedure accept_completion();
var c: Completion;
begin
  c := completion_out[0];
  for i: 0..COMPLETION_SLOTS-1 do
    if i + 1 < completion_count then
      completion_out[i] := completion_out[i + 1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completion_out[completion_count];

  switch c.outcome
  case NO_DATA:
    finish(c.request);
  case RELEASED:
    if is_local(requests[c.request].opcode) then
      check_ownership(c.request);
    end;
    reads[c.tag].sent := true;
    held[c.tag].action := HOLD_RELEASE;
    held[c.tag].release_to := c.request;
    deliver(c.tag);
  else
    check_ownership(c.request);
    reads[c.tag].sent := true;
    finish(c.request);
    if held[c.tag].present then
      clear_held(c.tag);
    else
      held[c.tag].action := HOLD_DROP;
    end;
  end;
  retire();
end;

procedure accept_read();
var c: ReadCommand;
begin
  c := read_out[0];
  for i: 0..READ_SLOTS-1 do
    if i + 1 < read_count then
      read_out[i] := read_out[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_out[read_count];

  if returns[c.tag].valid then
    error "two reads outstanding under one read tag";
  end;
  returns[c.tag].valid := true;
  returns[c.tag].bits := dram_dir;
  returns[c.tag].version := memory;
  returns[c.tag].request := c.request;
  if held[c.tag].present then
    undefine held[c.tag].version;
    undefine held[c.tag].request;
    held[c.tag].present := false;
  end;
end;

procedure accept_write();
begin
  dram_dir := queue[0];
  for i: 0..QUEUE_ENTRIES-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure accept_snoop(replay: boolean);
var id: SnoopId;
begin
  for j: SnoopId do
    if !link[j].busy then
      id := j;
    end;
  end;
  link[id].busy := true;
  if replay then
    link[id].snoop.tag := table.tag;
    link[id].snoop.invalidating := requests[reads[table.tag].request].opcode = RD_OWN;
    link[id].snoop.replay := true;
    link[id].snoop.generation := table.generation;
    table.replay_due := false;
    return;
  end;
  link[id].snoop := snoop_out[0];
  for i: 0..SNOOP_SLOTS-1 do
    if i + 1 < snoop_count then
      snoop_out[i] := snoop_out[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoop_out[snoop_count];
end;

function link_free(): boolean;
begin
  return exists j: SnoopId do !link[j].busy end;
end;

-- CLOCK

ruleset rd_ready: boolean; dw_ready: boolean; cpl_ready: boolean; snp_ready: boolean;
        snp_replay: boolean do
  rule "clock"
    (rd_ready -> read_count > 0) & (dw_ready -> queue_count > 0)
    & (cpl_ready -> completion_count > 0) & (snp_ready -> link_free())
    & (snp_ready & !snp_replay -> snoop_count > 0)
    & (snp_replay -> (snp_ready & table.valid & table.replay_due))
  ==>
  var issue: Op;
      from: enum {FROM_NONE, FROM_DIR, FROM_RESPONSE, FROM_REMOTE, FROM_LOCAL};
      newest_entry: Entry;
      t: Tag;
  begin
    -- ISSUE CHOICE
    undefine issue;
    issue.valid := false;
    from := FROM_NONE;
    if dir_count > 0 then
      if slots_for(dir_op()) then
        issue := dir_op();
        from := FROM_DIR;
      end;
    end;
    if from = FROM_NONE & response_count > 0 then
      if slots_for(response_op()) then
        issue := response_op();
        from := FROM_RESPONSE;
      end;
    end;
    if from = FROM_NONE & remote_count > 0 then
      if lookup_ready(remote_in[0]) then
        issue := lookup_op(remote_in[0]);
        from := FROM_REMOTE;
      end;
    end;
    if from = FROM_NONE & local_count > 0 then
      if !RESPONSES_FIRST | (dir_count = 0 & response_count = 0) then
        if lookup_ready(local_in[0]) then
          issue := lookup_op(local_in[0]);
          from := FROM_LOCAL;
        end;
      end;
    end;
    if from = FROM_LOCAL & (dir_count > 0 | response_count > 0) then
      error "response waits behind a request";
    end;

    -- OUTPUT PORTS
    if rd_ready then
      accept_read();
    end;
    if dw_ready then
      accept_write();
    end;
    if cpl_ready then
      accept_completion();
    end;
    if snp_ready then
      accept_snoop(snp_replay);
    end;

    -- W
    if write_valid then
      sram := write_entry;
      entry_buffer := write_entry;
    end;
    write_valid := false;
    undefine write_entry;

    -- D
    if stage_d.valid then
      if BYPASS then
        newest_entry := entry_buffer;
      else
        newest_entry := stage_d.entry;
      end;
      switch stage_d.kind
      case OP_LOOKUP:
        decide_lookup(stage_d, newest_entry);
      case OP_BITS:
        decide_bits(stage_d, newest_entry);
      case OP_RESPONSE:
        decide_response(stage_d, newest_entry);
      case OP_NEIGHBOUR:
        decide_neighbour(newest_entry, stage_d.bits);
      else
        decide_foreign(newest_entry);
      end;
      track(entry_buffer);
      retire();
    end;

    -- SHIFT
    stage_d := stage_m;
    stage_m := stage_r;
    stage_r := issue;
    if from = FROM_LOCAL | from = FROM_REMOTE then
      -- The tag is taken at issue, so the pool counts operations in flight.
      if requests[issue.request].opcode != RMT_WRITEBACK then
        t := first_free_tag();
        undefine reads[t];
        reads[t].busy := true;
        reads[t].decided := false;
        reads[t].request := issue.request;
        stage_r.tag := t;
      end;
    end;

    -- INPUT FIFOS
    switch from
    case FROM_DIR:
      for j: 0..DIR_SLOTS-1 do
        if j + 1 < dir_count then
          dir_in[j] := dir_in[j + 1];
        end;
      end;
      dir_count := dir_count - 1;
      undefine dir_in[dir_count];
    case FROM_RESPONSE:
      for j: 0..RESPONSE_SLOTS-1 do
        if j + 1 < response_count then
          response_in[j] := response_in[j + 1];
        end;
      end;
      response_count := response_count - 1;
      undefine response_in[response_count];
    case FROM_REMOTE:
      for j: 0..REMOTE_SLOTS-1 do
        if j + 1 < remote_count then
          remote_in[j] := remote_in[j + 1];
        end;
      end;
      remote_count := remote_count - 1;
      undefine remote_in[remote_count];
    case FROM_LOCAL:
      for j: 0..LOCAL_SLOTS-1 do
        if j + 1 < local_count then
          local_in[j] := local_in[j + 1];
        end;
      end;
      local_count := local_count - 1;
      undefine local_in[local_count];
    else
    end;

    -- CACHE ORDER
    if write_valid then
      newest_entry := write_entry;
    else
      newest_entry := sram;
    end;
    if !isundefined(expected) & newest_entry.valid & newest_entry.region = 0 then
      if newest_entry.state != expected then
        error "directory cache lost an update";
      end;
    end;
  end;
end;

-- REQUESTERS

ruleset r: Request; op: Opcode do
  rule "requester sends a request"
    r < LOCAL_REQUESTS & is_local(op) & requests[r].phase = IDLE
    & (r = 0 | requests[r - 1].phase != IDLE) & local_count < LOCAL_SLOTS
  ==>
  begin
    requests[r].phase := QUEUED;
    requests[r].opcode := op;
    local_in[local_count] := r;
    local_count := local_count + 1;
  end;
end;

ruleset r: Request; op: Opcode do
  rule "other socket sends a request"
    r >= LOCAL_REQUESTS & !is_local(op) & requests[r].phase = IDLE
    & (r = LOCAL_REQUESTS | requests[r - 1].phase != IDLE)
    & !other_open & remote_count < REMOTE_SLOTS
    & ((other_copy = OTHER_I & (op = RMT_RD_SHARED | op = RMT_RD_OWN))
       | (other_copy = OTHER_S & op = RMT_RD_OWN)
       | (other_copy = OTHER_M & op = RMT_WRITEBACK))
  ==>
  begin
    if op = RMT_WRITEBACK then
      memory := other_version;
      other_copy := OTHER_I;
      undefine other_version;
      undefine other_grant;
    end;
    requests[r].phase := QUEUED;
    requests[r].opcode := op;
    other_open := true;
    other_request := r;
    remote_in[remote_count] := r;
    remote_count := remote_count + 1;
  end;
end;

rule "other socket drops a clean copy"
  other_copy = OTHER_S
==>
begin
  other_copy := OTHER_I;
  undefine other_version;
  undefine other_grant;
end;

rule "the other line of the region returns bits"
  fills_left > 0 & dir_count < DIR_SLOTS
==>
begin
  fills_left := fills_left - 1;
  undefine dir_in[dir_count];
  dir_in[dir_count].kind := DIR_NEIGHBOUR;
  dir_in[dir_count].bits := STATE_I;
  dir_count := dir_count + 1;
end;

rule "another region returns bits"
  fills_left > 0 & dir_count < DIR_SLOTS
==>
begin
  fills_left := fills_left - 1;
  undefine dir_in[dir_count];
  dir_in[dir_count].kind := DIR_FOREIGN;
  dir_count := dir_count + 1;
end;

-- DRAM

ruleset t: Tag do
  rule "DRAM returns a read"
    returns[t].valid & dir_count < DIR_SLOTS
  ==>
  begin
    if held[t].action = HOLD_DROP then
      clear_held(t);
    else
      held[t].present := true;
      held[t].version := returns[t].version;
      held[t].request := returns[t].request;
    end;
    dir_in[dir_count].kind := DIR_READ;
    dir_in[dir_count].tag := t;
    dir_in[dir_count].bits := returns[t].bits;
    dir_in[dir_count].owner := returns[t].request;
    dir_count := dir_count + 1;
    undefine returns[t];
    returns[t].valid := false;
    deliver(t);
  end;
end;

-- OTHER SOCKET

function answer_allowed(id: SnoopId; res: Result): boolean;
begin
  if other_open then
    if requests[other_request].opcode != RMT_WRITEBACK then
      return false;
    end;
  end;
  switch other_copy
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
    link[id].busy & response_count < RESPONSE_SLOTS & answer_allowed(id, res)
  ==>
  begin
    if other_copy = OTHER_M then
      memory := other_version;
    end;
    if res = NO_COPY | res = FORWARDED then
      other_copy := OTHER_I;
      undefine other_version;
      undefine other_grant;
    else
      other_copy := OTHER_S;
    end;
    response_in[response_count].snoop := link[id].snoop;
    response_in[response_count].result := res;
    response_count := response_count + 1;
    undefine link[id];
    link[id].busy := false;
  end;
end;

-- START

procedure initialize(start_copy: Copy; start_cached: boolean);
begin
  for r: Request do
    undefine requests[r];
    requests[r].phase := IDLE;
  end;
  fills_left := OTHER_FILLS;

  undefine local_in;
  local_count := 0;
  undefine remote_in;
  remote_count := 0;
  undefine dir_in;
  dir_count := 0;
  undefine response_in;
  response_count := 0;

  undefine stage_r;
  stage_r.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  undefine stage_d;
  stage_d.valid := false;
  write_valid := false;
  undefine write_entry;

  memory := 0;
  newest := 0;
  grants := 0;
  other_open := false;
  undefine other_request;
  other_copy := start_copy;
  undefine other_version;
  undefine other_grant;
  switch start_copy
  case OTHER_I:
    dram_dir := STATE_I;
  case OTHER_S:
    dram_dir := STATE_S;
    other_version := 0;
    other_grant := 0;
  else
    dram_dir := STATE_A;
    newest := 1;
    other_version := 1;
    other_grant := 0;
  end;

  undefine intent;
  undefine intent_state;
  undefine sram;
  sram.valid := start_cached;
  if start_cached then
    sram.region := 0;
    sram.state := dram_dir;
    sram.neighbour := STATE_UNKNOWN;
    expected := dram_dir;
  else
    undefine expected;
  end;
  entry_buffer := sram;

  for t: Tag do
    undefine reads[t];
    reads[t].busy := false;
    undefine returns[t];
    returns[t].valid := false;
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
  undefine completion_out;
  completion_count := 0;
  for id: SnoopId do
    undefine link[id];
    link[id].busy := false;
  end;
end;

ruleset start_copy: Copy; start_cached: boolean do
  startstate "start"
  begin
    initialize(start_copy, start_cached);
  end;
end;

function idle(): boolean;
begin
  return local_count = 0 & remote_count = 0 & dir_count = 0 & response_count = 0
         & !stage_r.valid & !stage_m.valid & !stage_d.valid & !write_valid
         & queue_count = 0 & read_count = 0 & snoop_count = 0 & completion_count = 0 & !table.valid
         & (forall t: Tag do !reads[t].busy & !returns[t].valid end)
         & (forall id: SnoopId do !link[id].busy end);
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
  queue_holds() | covers(dram_dir, other_copy);

cover "predicted read in flight"
  table.valid;

cover "replay out"
  table.valid & table.replayed & table.snoops_due > 0;

cover "read issued again"
  exists t: Tag do reads[t].busy & reads[t].decided & reads[t].reissue = REISSUE_SENT end;

cover "operations in R, M and D"
  stage_r.valid & stage_m.valid & stage_d.valid;

cover "operation in D behind a write to its set"
  stage_d.valid & write_valid;

cover "issue stalled behind a write"
  write_valid & local_count > 0 & dir_count = 0 & response_count = 0 & !stage_r.valid;

cover "way taken by the other region with the line in flight"
  sram.valid & sram.region = 1 & stage_d.valid & stage_d.kind = OP_LOOKUP;
