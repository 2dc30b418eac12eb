-- ==============================================================
-- chan_port.m  controller port messages of one channel
-- ==============================================================

-- ==============================================================
-- Sizes
-- ==============================================================

const
  IDS          : 3;
  LINE_BUFFERS : 2;
  RESETS       : 2;
  PERIOD       : 5;

-- ==============================================================
-- Types
-- ==============================================================

type
  Id        : scalarset(IDS);
  LineCount : 0..LINE_BUFFERS;
  IssueKind : enum { ISSUE_NONE, ISSUE_READ, ISSUE_WRITE };

  -- beat on the request port in one clk_ch cycle
  Beat      : enum { BEAT_NONE, BEAT_READ, BEAT_FIRST, BEAT_SECOND };

  -- in-flight table entry of the partition, by id
  PartState : enum { P_FREE,     -- id not held
                     P_WINDOW,   -- refusable beat left in the previous cycle
                     P_REPLAY,   -- early attempt refused, replays in this cycle
                     P_PARK,     -- late attempt refused, in the park register
                     P_UNPARK,   -- replays from the park register in this cycle
                     P_FLIGHT,   -- accepted, waits for its response
                     P_HALF,     -- read, low half in a line buffer
                     P_DONE,     -- write done, waits for a completion credit
                     P_FLUSH };  -- held across a channel reset, completes with an error

  -- what the controller holds for an id
  CtlState  : enum { C_IDLE, C_READ, C_READ_HALF, C_WRITE };
  CtlReset  : enum { CR_RUN, CR_RESET, CR_WAIT };

  Entry : record
    state : PartState;
    write : boolean;
  end;

-- ==============================================================
-- State
-- ==============================================================

var
  -- partition
  entry          : array [Id] of Entry;
  last_beat      : Beat;
  last_id        : Id;
  last_late      : boolean;
  full_lines     : LineCount;
  part_reset     : boolean;

  -- controller, accepting only in cycles whose phase is 0 and refusing only
  -- when it must, or never busy and refusing at will when accept_every is 0
  held           : array [Id] of CtlState;
  ctl_reset      : CtlReset;
  ctl_took_beat  : boolean;
  accept_every   : 0..PERIOD;
  phase          : 0..PERIOD - 1;
  rsp_valid      : boolean;
  rsp_id         : Id;
  rsp_write      : boolean;
  rsp_second     : boolean;

  -- rst_ch_n pin and which side has taken it
  resets_left    : 0..RESETS;
  pin_low        : boolean;
  ctl_saw_pin    : boolean;
  part_saw_pin   : boolean;

  -- an injected stray response was dropped and reported
  stray_reported : boolean;

-- ==============================================================
-- Partition functions
-- ==============================================================

function half_line() : boolean;
begin
  return exists i : Id do entry[i].state = P_HALF end;
end;

function free_lines() : LineCount;
begin
  return LINE_BUFFERS - full_lines - (half_line() ? 1 : 0);
end;

-- mc_rsp_ready needs a free line buffer, or a half line whose high half is next
function rsp_ready() : boolean;
begin
  return !part_reset & (half_line() | free_lines() > 0);
end;

function refusable(beat : Beat) : boolean;
begin
  return beat = BEAT_READ | beat = BEAT_FIRST;
end;

function replay_due() : boolean;
begin
  return exists i : Id do
           entry[i].state = P_REPLAY | entry[i].state = P_UNPARK
         end;
end;

function park_due() : boolean;
begin
  return exists i : Id do entry[i].state = P_PARK end;
end;

-- The replay that leaves right behind a late attempt is late too, so that
-- both park and keep their order. Any other replay is early or late as the
-- pseudo-random bit decides, which the model leaves free.
function replay_late_forced() : boolean;
begin
  return refusable(last_beat) & last_late;
end;

function replay_late_free() : boolean;
begin
  return !part_reset
         & !replay_late_forced()
         & exists i : Id do entry[i].state = P_REPLAY end;
end;

procedure free_entry(i : Id);
begin
  entry[i].state := P_FREE;
  undefine entry[i].write;
end;

-- A response the partition cannot match is dropped and reported (err_code
-- 001 or 010). Only an injected stray response may get here.
procedure reject(stray : boolean);
begin
  if !stray then
    error "response for an id not in flight or of the wrong kind";
  end;
  stray_reported := true;
end;

procedure receive(id : Id; write : boolean; second : boolean; stray : boolean);
begin
  if write then
    if entry[id].state = P_FLIGHT & entry[id].write then
      entry[id].state := P_DONE;
    else
      reject(stray);
    end;
  else
    if entry[id].state = P_HALF then
      if !stray & !second then
        error "partition takes a low half as the high half";
      end;
      free_entry(id);
      full_lines := full_lines + 1;
    elsif entry[id].state = P_FLIGHT & !entry[id].write then
      if half_line() then
        error "read beats of two ids interleave";
      end;
      if !stray & second then
        error "partition takes a high half as the low half";
      end;
      entry[id].state := P_HALF;
    else
      reject(stray);
    end;
  end;
end;

-- ==============================================================
-- Controller functions
-- ==============================================================

function may_present(id : Id) : boolean;
begin
  if exists i : Id do held[i] = C_READ_HALF end then
    return held[id] = C_READ_HALF;
  end;
  return held[id] = C_READ | held[id] = C_WRITE;
end;

function busy() : boolean;
begin
  return accept_every != 0 & phase != 0;
end;

-- mc_req_refuse is 1 after a cycle in which the controller could not take a
-- beat, and otherwise 0 unless the controller refuses at will
function may_refuse(refuse : boolean) : boolean;
begin
  if !ctl_took_beat then
    return refuse;
  end;
  return accept_every = 0 | !refuse;
end;

procedure controller_clear();
begin
  for i : Id do
    held[i] := C_IDLE;
  end;
  rsp_valid := false;
  undefine rsp_id;
  undefine rsp_write;
  undefine rsp_second;
end;

-- ==============================================================
-- One clk_ch cycle
-- ==============================================================

ruleset refuse : boolean;
        late : boolean;
        issue : IssueKind;
        issue_id : Id;
        present : boolean;
        present_id : Id
do
  -- No request is issued in the cycle after a late attempt or while a beat
  -- is parked, so that the parked beat's replay finds its cycle free.
  rule "clk_ch cycle"
    may_refuse(refuse)
    & (!late | replay_late_free())
    & (issue = ISSUE_NONE
       | (!part_reset
          & !replay_due()
          & !park_due()
          & last_beat != BEAT_FIRST
          & !(refusable(last_beat) & last_late)
          & entry[issue_id].state = P_FREE
          & (issue = ISSUE_READ | !refusable(last_beat))))
    & (!present | ctl_reset = CR_RUN)
  ==>
  var
    drive      : Beat;
    drive_id   : Id;
    drive_late : boolean;
    ready      : boolean;
  begin
    -- request beat of this cycle, early or late
    drive := BEAT_NONE;
    drive_late := false;
    if last_beat = BEAT_FIRST then
      if replay_due() then
        error "a replay meets a write's second beat";
      end;
      drive := BEAT_SECOND;
      drive_id := last_id;
    elsif !part_reset & replay_due() then
      for i : Id do
        if entry[i].state = P_REPLAY | entry[i].state = P_UNPARK then
          drive_id := i;
          drive := entry[i].write ? BEAT_FIRST : BEAT_READ;
          drive_late := entry[i].state = P_REPLAY & (late | replay_late_forced());
        end;
      end;
    elsif issue != ISSUE_NONE then
      drive_id := issue_id;
      entry[issue_id].write := issue = ISSUE_WRITE;
      drive := issue = ISSUE_WRITE ? BEAT_FIRST : BEAT_READ;
    end;

    if drive = BEAT_FIRST & refusable(last_beat) then
      error "a write's first beat follows a refusable beat";
    end;

    -- the parked beat replays in the next cycle
    for i : Id do
      if entry[i].state = P_PARK then
        entry[i].state := P_UNPARK;
      end;
    end;

    -- refusal of the previous cycle's refusable beat: an early attempt
    -- replays in the next cycle, a late one in the cycle after
    if refusable(last_beat) then
      if entry[last_id].state = P_WINDOW then
        if refuse then
          entry[last_id].state := last_late ? P_PARK : P_REPLAY;
        else
          entry[last_id].state := P_FLIGHT;
        end;
      end;
      if ctl_took_beat & !refuse then
        if held[last_id] != C_IDLE then
          error "controller receives an id that it still holds";
        end;
        if last_beat = BEAT_READ then
          held[last_id] := C_READ;
        else
          if drive != BEAT_SECOND then
            error "controller accepts a write without its second beat";
          end;
          held[last_id] := C_WRITE;
        end;
      end;
    end;

    if drive = BEAT_READ | drive = BEAT_FIRST then
      entry[drive_id].state := P_WINDOW;
    end;

    -- response port
    ready := rsp_ready();
    if rsp_valid & ready then
      if rsp_write | rsp_second then
        held[rsp_id] := C_IDLE;
      else
        held[rsp_id] := C_READ_HALF;
      end;
      receive(rsp_id, rsp_write, rsp_second, false);
      rsp_valid := false;
      undefine rsp_id;
      undefine rsp_write;
      undefine rsp_second;
    end;

    if present & !rsp_valid & may_present(present_id) then
      rsp_valid := true;
      rsp_id := present_id;
      rsp_write := held[present_id] = C_WRITE;
      rsp_second := held[present_id] = C_READ_HALF;
    end;

    ctl_took_beat := ctl_reset = CR_RUN & !busy();
    if accept_every != 0 then
      phase := (phase + 1) % accept_every;
    end;
    last_beat := drive;
    last_late := drive_late;
    if drive = BEAT_NONE then
      undefine last_id;
    else
      last_id := drive_id;
    end;
  end;
end;

-- ==============================================================
-- Top side of the partition
-- ==============================================================

rule "top takes a line"
  full_lines > 0
==>
begin
  full_lines := full_lines - 1;
end;

ruleset i : Id do
  rule "write completion sent"
    entry[i].state = P_DONE | (entry[i].state = P_FLUSH & entry[i].write)
  ==>
  begin
    free_entry(i);
  end;

  rule "flushed read returns a poisoned line"
    entry[i].state = P_FLUSH & !entry[i].write & free_lines() > 0
  ==>
  begin
    free_entry(i);
    full_lines := full_lines + 1;
  end;
end;

-- ==============================================================
-- Stray response from a faulty controller
-- ==============================================================

ruleset i : Id; write : boolean do
  rule "stray response"
    !rsp_valid
    & rsp_ready()
    & !(entry[i].state = P_HALF & !write)
    & !(entry[i].state = P_FLIGHT & entry[i].write = write)
  ==>
  begin
    receive(i, write, false, true);
  end;
end;

-- ==============================================================
-- Channel reset
-- ==============================================================

-- The pulses are counted, so that the liveness check cannot lean on a
-- channel reset to empty the in-flight table.
rule "rst_ch_n falls"
  !pin_low & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  pin_low := true;
  ctl_saw_pin := ctl_reset = CR_RESET;
  part_saw_pin := part_reset;
end;

rule "controller enters reset"
  pin_low & !ctl_saw_pin
==>
begin
  ctl_saw_pin := true;
  ctl_reset := CR_RESET;
  ctl_took_beat := false;
  controller_clear();
end;

-- A write whose first beat has left keeps its second beat, so the port
-- never shows the controller half a write.
rule "partition enters reset"
  pin_low & !part_saw_pin
==>
begin
  part_saw_pin := true;
  part_reset := true;
  for i : Id do
    switch entry[i].state
    case P_WINDOW, P_REPLAY, P_PARK, P_UNPARK, P_FLIGHT, P_HALF:
      entry[i].state := P_FLUSH;
    else
    end;
  end;
end;

-- The pulse is long enough for both sides to take it.
rule "rst_ch_n rises"
  pin_low & ctl_saw_pin & part_saw_pin
==>
begin
  pin_low := false;
  undefine ctl_saw_pin;
  undefine part_saw_pin;
end;

rule "controller leaves reset"
  !pin_low & ctl_reset = CR_RESET
==>
begin
  ctl_reset := CR_WAIT;
end;

rule "controller starts accepting"
  ctl_reset = CR_WAIT
==>
begin
  ctl_reset := CR_RUN;
end;

rule "partition leaves reset"
  !pin_low & part_reset
==>
begin
  part_reset := false;
end;

-- ==============================================================
-- Start with both sides in reset, leaving it in either order
-- ==============================================================

procedure start(every : 0..PERIOD);
begin
  for i : Id do
    free_entry(i);
  end;
  last_beat := BEAT_NONE;
  undefine last_id;
  last_late := false;
  full_lines := 0;
  part_reset := true;
  ctl_reset := CR_RESET;
  ctl_took_beat := false;
  accept_every := every;
  if every = 0 then
    undefine phase;
  else
    phase := 0;
  end;
  controller_clear();
  resets_left := RESETS;
  pin_low := false;
  undefine ctl_saw_pin;
  undefine part_saw_pin;
  stray_reported := false;
end;

startstate "controller never busy, refuses at will"
begin
  start(0);
end;

ruleset every : 2..PERIOD do
  startstate "controller accepts in one cycle of a period, refuses only in the others"
  begin
    start(every);
  end;
end;

-- ==============================================================
-- Properties
-- ==============================================================

invariant "one beat in its refusal window"
  forall i : Id do
    forall j : Id do
      (entry[i].state = P_WINDOW & entry[j].state = P_WINDOW) -> i = j
    end
  end;

invariant "one replay due"
  forall i : Id do
    forall j : Id do
      ((entry[i].state = P_REPLAY | entry[i].state = P_UNPARK)
       & (entry[j].state = P_REPLAY | entry[j].state = P_UNPARK)) -> i = j
    end
  end;

invariant "one beat parked"
  forall i : Id do
    forall j : Id do
      (entry[i].state = P_PARK & entry[j].state = P_PARK) -> i = j
    end
  end;

invariant "line buffers not overfilled"
  full_lines + (half_line() ? 1 : 0) <= LINE_BUFFERS;

invariant "an id held by the controller is owned by one request"
  forall i : Id do
    held[i] != C_IDLE
      -> (entry[i].state = P_FLIGHT
          | entry[i].state = P_HALF
          | ((entry[i].state = P_FLUSH | entry[i].state = P_FREE)
             & pin_low & !ctl_saw_pin))
  end;

invariant "controller in reset holds nothing"
  ctl_reset != CR_RUN -> (!rsp_valid & forall i : Id do held[i] = C_IDLE end);

-- Under the controllers that accept in one cycle of a period, this shows
-- that on some choice of the pseudo-random bit every request is still
-- accepted. No bound on the refusals of one request holds for a free choice.
liveness "every id can return free"
  forall i : Id do entry[i].state = P_FREE end;

-- A write reaches the park register, and a replay right behind a late
-- attempt parks behind it
cover "a write is parked"
  exists i : Id do entry[i].state = P_PARK & entry[i].write end;

cover "two beats parked in order"
  exists i : Id do
    exists j : Id do
      entry[i].state = P_UNPARK & entry[j].state = P_PARK
    end
  end;
