-- ==============================================================
-- chan_pipe.m  partition issue pipeline, one clk_ch cycle a step
-- ==============================================================

-- ==============================================================
-- Sizes
-- ==============================================================

const
  QUEUE_DEPTH : 3;
  WD_BUFFERS  : 2;
  IDS         : 3;
  LINES       : 3;
  VALUES      : 2;
  MAX_AHEAD   : QUEUE_DEPTH + 2;

-- ==============================================================
-- Types
-- ==============================================================

type
  Id        : scalarset(IDS);
  Line      : scalarset(LINES);
  QueueSlot : 0..QUEUE_DEPTH - 1;
  QueueFill : 0..QUEUE_DEPTH;
  BufSlot   : 0..WD_BUFFERS - 1;
  BufFill   : 0..WD_BUFFERS;

  -- Line contents. The values are interchangeable and the initial contents
  -- are one of them, so a read that sees the wrong write is found on the
  -- path where the two carry different values.
  Value     : scalarset(VALUES);

  Beat      : enum { BEAT_NONE, BEAT_READ, BEAT_FIRST, BEAT_SECOND };
  IdState   : enum { ID_FREE, ID_HELD, ID_FLIGHT };

  -- value is the expected data of a read and the data of a write. The
  -- fields ahead and before_waiting serve only the checks.
  Request : record
    write          : boolean;
    line           : Line;
    value          : Value;
    id             : Id;
    ahead          : 0..MAX_AHEAD;
    before_waiting : boolean;
  end;

  -- late marks an attempt whose refusal parks it for a cycle
  Slot : record
    beat : Beat;
    req  : Request;
    late : boolean;
  end;

-- ==============================================================
-- State
-- ==============================================================

var
  -- request queue in age order, entry 0 the oldest
  queue        : array [QueueSlot] of Request;
  queue_fill   : QueueFill;

  -- write-data buffers in dispatch order
  wd_data      : array [BufSlot] of Value;
  wd_fill      : BufFill;

  -- issue register, holding a selected request that the port cannot take yet
  waiting_valid : boolean;
  waiting       : Request;

  -- beat on the port in this cycle, and the beat in its refusal window
  port         : Slot;
  window       : Slot;

  -- park register, holding a refused late attempt for one cycle
  park_valid   : boolean;
  park         : Request;

  -- in-flight table
  id_state     : array [Id] of IdState;

  -- controller and reference memory
  held         : array [Id] of boolean;
  memory       : array [Line] of Value;
  reference    : array [Line] of Value;

  -- younger requests that left ahead of the oldest ready entry
  overtakes    : 0..3;

-- ==============================================================
-- Functions
-- ==============================================================

function refusable(beat : Beat) : boolean;
begin
  return beat = BEAT_READ | beat = BEAT_FIRST;
end;

-- buffers held by writes that have left the queue and are not yet accepted
function wd_held() : BufFill;
var
  count : BufFill;
begin
  count := 0;
  if waiting_valid & waiting.write then
    count := count + 1;
  end;
  if park_valid & park.write then
    count := count + 1;
  end;
  if window.beat = BEAT_FIRST then
    count := count + 1;
  end;
  if port.beat = BEAT_FIRST then
    count := count + 1;
  end;
  return count;
end;

-- queue writes already holding their data
function queue_writes() : QueueFill;
var
  count : QueueFill;
begin
  count := 0;
  for e : QueueSlot do
    if e < queue_fill & queue[e].write then
      count := count + 1;
    end;
  end;
  return count;
end;

-- same-line requests that have left the queue and are not yet accepted
function line_busy(line : Line) : boolean;
begin
  return (waiting_valid & waiting.line = line)
         | (park_valid & park.line = line)
         | (refusable(window.beat) & window.req.line = line)
         | (port.beat != BEAT_NONE & port.req.line = line);
end;

function ready(e : QueueSlot) : boolean;
begin
  if e >= queue_fill then
    return false;
  end;
  for f : QueueSlot do
    if f < e then
      if queue[f].line = queue[e].line then
        return false;
      end;
      if queue[f].write & queue[e].write then
        return false;
      end;
    end;
  end;
  if line_busy(queue[e].line) then
    return false;
  end;
  if queue[e].write & wd_fill <= wd_held() then
    return false;
  end;
  return true;
end;

function id_free() : boolean;
begin
  return exists i : Id do id_state[i] = ID_FREE end;
end;

-- a write's first beat only after a cycle that carried nothing refusable
function may_leave(r : Request) : boolean;
begin
  return !r.write | port.beat = BEAT_NONE | port.beat = BEAT_SECOND;
end;

function unaccepted_on_line(line : Line) : 0..MAX_AHEAD;
var
  count : 0..MAX_AHEAD;
begin
  count := 0;
  for e : QueueSlot do
    if e < queue_fill & queue[e].line = line then
      count := count + 1;
    end;
  end;
  if waiting_valid & waiting.line = line then
    count := count + 1;
  end;
  if park_valid & park.line = line then
    count := count + 1;
  end;
  if refusable(window.beat) & window.req.line = line then
    count := count + 1;
  end;
  if refusable(port.beat) & port.req.line = line then
    count := count + 1;
  end;
  return count;
end;

procedure clear_slot(var s : Slot);
begin
  s.beat := BEAT_NONE;
  undefine s.req;
  undefine s.late;
end;

procedure remove_entry(e : QueueSlot);
begin
  for f : QueueSlot do
    if f >= e & f + 1 < queue_fill then
      queue[f] := queue[f + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

procedure pop_buffer();
begin
  for b : BufSlot do
    if b + 1 < wd_fill then
      wd_data[b] := wd_data[b + 1];
    end;
  end;
  wd_fill := wd_fill - 1;
  undefine wd_data[wd_fill];
end;

-- ghost order count: one fewer unaccepted request ahead on this line
procedure pass_line(line : Line);
begin
  for e : QueueSlot do
    if e < queue_fill & queue[e].line = line then
      queue[e].ahead := queue[e].ahead - 1;
    end;
  end;
  if waiting_valid & waiting.line = line then
    waiting.ahead := waiting.ahead - 1;
  end;
  if park_valid & park.line = line then
    park.ahead := park.ahead - 1;
  end;
  if refusable(port.beat) & port.req.line = line then
    port.req.ahead := port.req.ahead - 1;
  end;
end;

-- controller takes the request at the end of its refusal window
procedure accept(r : Request);
begin
  if held[r.id] then
    error "controller receives an id that it still holds";
  end;
  if r.ahead != 0 then
    error "same-line request accepted ahead of an older one";
  end;
  held[r.id] := true;
  id_state[r.id] := ID_FLIGHT;
  if r.write then
    if wd_data[0] != r.value then
      error "write accepted ahead of an older write frees its data buffer";
    end;
    memory[r.line] := r.value;
    pop_buffer();
  elsif memory[r.line] != r.value then
    error "read returns other data than the last write to its line";
  end;
  pass_line(r.line);
end;

-- ==============================================================
-- One clk_ch cycle
-- ==============================================================

-- A replay is late when the pseudo-random bit is set, which the model leaves
-- free, and always when the beat in the port is a late attempt, so that both
-- park and keep their order.
ruleset refuse : boolean; late : boolean do
  rule "clk_ch cycle"
    (refusable(window.beat) | !refuse)
    & (!late
       | (refusable(window.beat)
          & refuse
          & !window.late
          & !(refusable(port.beat) & port.late)))
  ==>
  var
    selected  : boolean;
    sel_index : QueueSlot;
    chosen    : Request;
    replay    : boolean;
    park_now  : boolean;
    may_take  : boolean;
    again     : Request;
    next      : Slot;
    placed    : boolean;
  begin
    -- The selection is made before this cycle's refusal is known, so a
    -- request in its refusal window still holds back its line.
    selected := false;
    if !waiting_valid & id_free() then
      for e : QueueSlot do
        if !selected & ready(e) then
          selected := true;
          sel_index := e;
        end;
      end;
    end;

    if selected then
      chosen := queue[sel_index];
      if chosen.write then
        if exists f : QueueSlot do f < sel_index & queue[f].write end then
          error "writes leave the queue out of dispatch order";
        end;
        if wd_data[wd_held()] != chosen.value then
          error "write takes another write's data buffer";
        end;
      end;
      if exists f : QueueSlot do f < sel_index & ready(f) end then
        overtakes := overtakes + 1;
      else
        overtakes := 0;
      end;
    end;

    -- refusal or acceptance of the beat in its window. A refused early
    -- attempt replays in the next cycle, a refused late attempt is parked
    -- for one.
    replay := false;
    park_now := false;
    if refusable(window.beat) then
      if refuse then
        replay := !window.late;
        park_now := window.late;
        again := window.req;
      else
        accept(window.req);
      end;
    end;

    -- No request is taken in the cycle after a late attempt or while a beat
    -- is parked, so that the parked beat's replay finds its cycle free.
    may_take := !(refusable(port.beat) & port.late) & !park_now;

    if selected then
      chosen := queue[sel_index];
      for i : Id do
        if id_state[i] = ID_FREE & isundefined(chosen.id) then
          chosen.id := i;
          id_state[i] := ID_HELD;
        end;
      end;
      remove_entry(sel_index);
    end;

    -- beat of the next cycle: replay, parked beat, second beat, issue
    -- register, new request
    clear_slot(next);
    placed := false;
    if replay then
      if port.beat = BEAT_FIRST then
        error "a replay meets a write's second beat";
      end;
      if park_valid then
        error "a replay meets the parked beat";
      end;
      next.beat := again.write ? BEAT_FIRST : BEAT_READ;
      next.req := again;
      next.late := late | (refusable(port.beat) & port.late);
    elsif park_valid then
      if port.beat = BEAT_FIRST then
        error "the parked beat meets a write's second beat";
      end;
      next.beat := park.write ? BEAT_FIRST : BEAT_READ;
      next.req := park;
      next.late := false;
      park_valid := false;
      undefine park;
    elsif port.beat = BEAT_FIRST then
      next.beat := BEAT_SECOND;
      next.req := port.req;
    elsif waiting_valid & may_take & may_leave(waiting) then
      if exists e : QueueSlot do
           e < queue_fill & queue[e].before_waiting & ready(e)
         end then
        overtakes := overtakes + 1;
      end;
      next.beat := waiting.write ? BEAT_FIRST : BEAT_READ;
      next.req := waiting;
      next.late := false;
      waiting_valid := false;
      undefine waiting;
      for e : QueueSlot do
        if e < queue_fill then
          queue[e].before_waiting := false;
        end;
      end;
    elsif selected & may_take & may_leave(chosen) then
      next.beat := chosen.write ? BEAT_FIRST : BEAT_READ;
      next.req := chosen;
      next.late := false;
      placed := true;
    end;

    if park_now then
      park_valid := true;
      park := again;
    end;

    if selected & !placed then
      waiting_valid := true;
      waiting := chosen;
      for e : QueueSlot do
        if e < queue_fill then
          queue[e].before_waiting := e < sel_index;
        end;
      end;
    end;

    if next.beat = BEAT_FIRST & refusable(port.beat) then
      error "a write's first beat follows a refusable beat";
    end;

    window := port;
    port := next;
  end;
end;

-- ==============================================================
-- Top: dispatch and write data
-- ==============================================================

ruleset line : Line do
  rule "dispatch read"
    queue_fill < QUEUE_DEPTH
  ==>
  begin
    queue[queue_fill].write := false;
    queue[queue_fill].line := line;
    queue[queue_fill].value := reference[line];
    queue[queue_fill].ahead := unaccepted_on_line(line);
    queue[queue_fill].before_waiting := false;
    queue_fill := queue_fill + 1;
  end;

  ruleset value : Value do
    rule "dispatch write"
      queue_fill < QUEUE_DEPTH
    ==>
    begin
      queue[queue_fill].write := true;
      queue[queue_fill].line := line;
      queue[queue_fill].value := value;
      queue[queue_fill].ahead := unaccepted_on_line(line);
      queue[queue_fill].before_waiting := false;
      queue_fill := queue_fill + 1;
      reference[line] := value;
    end;
  end;
end;

-- data arrives in dispatch order, for the oldest queue write without it
rule "write data arrives"
  wd_fill < WD_BUFFERS & wd_fill - wd_held() < queue_writes()
==>
var
  skip  : 0..QUEUE_DEPTH;
  found : boolean;
begin
  skip := wd_fill - wd_held();
  found := false;
  for e : QueueSlot do
    if !found & e < queue_fill & queue[e].write then
      if skip = 0 then
        wd_data[wd_fill] := queue[e].value;
        found := true;
      else
        skip := skip - 1;
      end;
    end;
  end;
  wd_fill := wd_fill + 1;
end;

-- ==============================================================
-- Controller response, in any order
-- ==============================================================

ruleset i : Id do
  rule "response frees the id"
    id_state[i] = ID_FLIGHT
  ==>
  begin
    id_state[i] := ID_FREE;
    held[i] := false;
  end;
end;

-- ==============================================================
-- Start
-- ==============================================================

ruleset initial : Value do
  startstate "after reset"
  begin
    for e : QueueSlot do
      undefine queue[e];
    end;
    queue_fill := 0;
    for b : BufSlot do
      undefine wd_data[b];
    end;
    wd_fill := 0;
    waiting_valid := false;
    undefine waiting;
    clear_slot(port);
    clear_slot(window);
    park_valid := false;
    undefine park;
    for i : Id do
      id_state[i] := ID_FREE;
      held[i] := false;
    end;
    for l : Line do
      memory[l] := initial;
      reference[l] := initial;
    end;
    overtakes := 0;
  end;
end;

-- ==============================================================
-- Properties
-- ==============================================================

function holders(i : Id) : 0..4;
var
  count : 0..4;
begin
  count := 0;
  if waiting_valid & waiting.id = i then
    count := count + 1;
  end;
  if park_valid & park.id = i then
    count := count + 1;
  end;
  if refusable(window.beat) & window.req.id = i then
    count := count + 1;
  end;
  if refusable(port.beat) & port.req.id = i then
    count := count + 1;
  end;
  if id_state[i] = ID_FLIGHT then
    count := count + 1;
  end;
  return count;
end;

invariant "an id is owned by one request at a time"
  forall i : Id do
    holders(i) = (id_state[i] = ID_FREE ? 0 : 1)
  end;

invariant "the controller holds exactly the ids in flight"
  forall i : Id do
    held[i] = (id_state[i] = ID_FLIGHT)
  end;

invariant "a second beat follows its own first beat"
  port.beat = BEAT_SECOND
    -> (window.beat = BEAT_FIRST & window.req.id = port.req.id);

invariant "write-data buffers cover the writes that hold them"
  wd_held() <= wd_fill;

invariant "the oldest ready entry is overtaken at most once"
  overtakes <= 1;

liveness "the partition can drain"
  queue_fill = 0
  & !waiting_valid
  & !park_valid
  & port.beat = BEAT_NONE
  & window.beat = BEAT_NONE
  & forall i : Id do id_state[i] = ID_FREE end;
