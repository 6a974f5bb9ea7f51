const
  NUM_LANES     : 2;
  NUM_SLOTS     : 3;
  LANE_CHOICES  : 4;    -- 2 to the power NUM_LANES
  RESTORE_WORDS : 16;   -- parameter words 13 to 15 first, then 0 to 12
  PARAM_WORDS   : 3;
  SAVE_WORDS    : 13;
  READ_LATENCY  : 2;    -- wrapper registers the macro output
  RESTART       : 8;    -- last context word registered to first pixel
  SWAP_LIMIT    : 36;
  HOLD          : NUM_SLOTS;

type
  lane_t   : 0..NUM_LANES-1;
  slot_t   : 0..NUM_SLOTS-1;
  pick_t   : 0..NUM_SLOTS;
  word_t   : 0..RESTORE_WORDS-1;
  save_t   : 0..SAVE_WORDS;
  fill_t   : 0..READ_LATENCY+RESTART;
  timer_t  : 0..SWAP_LIMIT+1;

  phase_t  : enum { RUN, WAIT_CMD, WAIT_PORT, RESTORE, FILL };
  buffer_t : enum { EMPTY, HOLD_ONE, BEHIND, QUEUED, WRITE };
  kind_t   : enum { READ, WRITEBACK };

  lane_rec_t : record
    phase : phase_t;
    slot  : slot_t;
    word  : word_t;     -- next restore word
    fill  : fill_t;
    timer : timer_t;    -- cycles since the last pixel, while uncontended
    clean : boolean;

    buffer     : buffer_t;
    save_slot  : slot_t;
    save_gen   : boolean;
    save_word  : save_t;   -- next word to write back
  end;

  request_t : record
    kind : kind_t;
    lane : lane_t;
  end;

  -- Words below next hold the newer generation, the others hold base.
  memory_t : record
    base : boolean;
    next : save_t;
  end;

var
  lane      : array [lane_t] of lane_rec_t;
  queue     : array [0..2*NUM_LANES-1] of request_t;
  queued    : 0..2*NUM_LANES;
  memory    : array [slot_t] of memory_t;
  saved_gen : array [slot_t] of boolean;   -- generation of the last save

-- HELPERS

function Bit(v : 0..LANE_CHOICES-1; i : lane_t) : boolean;
var x : 0..LANE_CHOICES-1;
begin
  x := v;
  for j : lane_t do
    if j < i then
      x := x / 2;
    endif;
  end;
  return x % 2 = 1;
end;

function Owned(s : slot_t) : boolean;
begin
  return exists l : lane_t do
    lane[l].phase != WAIT_CMD & lane[l].slot = s
  end;
end;

function Saving(s : slot_t) : boolean;
begin
  return exists l : lane_t do
    lane[l].buffer != EMPTY & lane[l].save_slot = s
  end;
end;

function Eligible(s : slot_t) : boolean;
begin
  return !Owned(s) & !Saving(s);
end;

function Word(s : slot_t; j : save_t) : boolean;
begin
  if j < memory[s].next then
    return !memory[s].base;
  else
    return memory[s].base;
  endif;
end;

procedure Enqueue(k : kind_t; l : lane_t);
begin
  assert queued < 2 * NUM_LANES "port queue overflow";
  queue[queued].kind := k;
  queue[queued].lane := l;
  queued := queued + 1;
end;

function PortBusy() : boolean;
begin
  return exists l : lane_t do
    lane[l].phase = RESTORE | lane[l].buffer = WRITE
  end;
end;

-- Another lane holds or waits for the port. The lane's own write-back is
-- not contention.
function Contended(l : lane_t) : boolean;
begin
  return exists k : lane_t do
    k != l
    & (lane[k].phase = WAIT_PORT | lane[k].phase = RESTORE
       | lane[k].buffer = QUEUED | lane[k].buffer = WRITE)
  end;
end;

procedure Spoil(l : lane_t);
begin
  lane[l].clean := false;
  undefine lane[l].timer;
end;

-- START

startstate "start"
begin
  undefine lane;
  undefine queue;
  queued := 0;
  for l : lane_t do
    lane[l].phase := RUN;
    lane[l].slot := l;
    lane[l].buffer := EMPTY;
    lane[l].clean := false;
  end;
  for s : slot_t do
    memory[s].base := false;
    memory[s].next := 0;
    saved_gen[s] := false;
  end;
end;

-- ONE CORE CYCLE
-- ends: lanes whose last pixel is in this cycle; pick: the slice-line the
-- scheduler hands to the first waiting lane, or HOLD when none is ready.

ruleset ends : 0..LANE_CHOICES-1; pick : pick_t do
rule "cycle"
  (forall l : lane_t do
     !Bit(ends, l) | (lane[l].phase = RUN & lane[l].buffer = EMPTY)
   end)
  & (pick = HOLD
     | ((exists l : lane_t do lane[l].phase = WAIT_CMD end) & Eligible(pick)))
==>
var accesses : 0..2*NUM_LANES;
var target : lane_t;
var waiting : boolean;
var j : save_t;
var head : request_t;
begin
  -- FIRST PIXELS
  for l : lane_t do
    alias ln : lane[l] do
      if ln.phase = FILL then
        if ln.fill = 0 then
          if ln.clean then
            assert ln.timer + 1 <= SWAP_LIMIT "uncontended swap longer than 36 cycles";
          endif;
          ln.phase := RUN;
          undefine ln.fill;
          undefine ln.timer;
          ln.clean := false;
        else
          ln.fill := ln.fill - 1;
        endif;
      endif;
    endalias;
  end;

  -- PORT ACCESS
  accesses := 0;
  for l : lane_t do
    alias ln : lane[l] do
      if ln.phase = RESTORE then
        accesses := accesses + 1;
        if ln.word >= PARAM_WORDS then
          j := ln.word - PARAM_WORDS;
          assert Word(ln.slot, j) = saved_gen[ln.slot]
            "restore reads a word older than the last save";
        endif;
        if ln.word = RESTORE_WORDS - 1 then
          undefine ln.word;
          ln.phase := FILL;
          ln.fill := READ_LATENCY + RESTART - 1;
          if ln.buffer = BEHIND then
            ln.buffer := QUEUED;
            Enqueue(WRITEBACK, l);
          endif;
        else
          ln.word := ln.word + 1;
        endif;
      endif;

      if ln.buffer = WRITE then
        accesses := accesses + 1;
        j := ln.save_word;
        assert j = memory[ln.save_slot].next & ln.save_gen != memory[ln.save_slot].base
          "write-back words out of order or interleaved";
        memory[ln.save_slot].next := j + 1;
        if j = SAVE_WORDS - 1 then
          memory[ln.save_slot].base := ln.save_gen;
          memory[ln.save_slot].next := 0;
          ln.buffer := EMPTY;
          undefine ln.save_slot;
          undefine ln.save_gen;
          undefine ln.save_word;
        else
          ln.save_word := j + 1;
        endif;
      endif;
    endalias;
  end;
  assert accesses <= 1 "two accesses to the context store port in one cycle";

  -- COMMAND
  waiting := false;
  undefine target;
  for l : lane_t do
    if !waiting & lane[l].phase = WAIT_CMD then
      waiting := true;
      target := l;
    endif;
  end;
  for l : lane_t do
    alias ln : lane[l] do
      if ln.phase = WAIT_CMD then
        if pick != HOLD & l = target then
          ln.phase := WAIT_PORT;
          ln.slot := pick;
          Enqueue(READ, l);
          if ln.buffer = HOLD_ONE then
            ln.buffer := BEHIND;
          endif;
        else
          Spoil(l);
          if ln.buffer = HOLD_ONE then
            ln.buffer := QUEUED;
            Enqueue(WRITEBACK, l);
          endif;
        endif;
      endif;
    endalias;
  end;

  -- LAST PIXELS
  for l : lane_t do
    alias ln : lane[l] do
      if Bit(ends, l) then
        saved_gen[ln.slot] := !saved_gen[ln.slot];
        ln.buffer := HOLD_ONE;
        ln.save_slot := ln.slot;
        ln.save_gen := saved_gen[ln.slot];
        ln.save_word := 0;
        ln.phase := WAIT_CMD;
        undefine ln.slot;
        ln.timer := 0;
        ln.clean := true;
      endif;
    endalias;
  end;

  -- PORT GRANT
  if !PortBusy() & queued > 0 then
    head := queue[0];
    for i : 0..2*NUM_LANES-2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[2*NUM_LANES-1];
    queued := queued - 1;
    if head.kind = READ then
      lane[head.lane].phase := RESTORE;
      lane[head.lane].word := 0;
    else
      lane[head.lane].buffer := WRITE;
    endif;
  endif;
  for l : lane_t do
    if lane[l].phase = WAIT_PORT & Contended(l) then
      Spoil(l);
    endif;
  end;

  -- SWAP TIMERS
  for l : lane_t do
    alias ln : lane[l] do
      if ln.clean & ln.phase != RUN & !Bit(ends, l) then
        if ln.timer < SWAP_LIMIT + 1 then
          ln.timer := ln.timer + 1;
        endif;
      endif;
    endalias;
  end;
end;
end;

-- PROPERTIES

invariant "no slice owned by two lanes"
  forall l1 : lane_t do forall l2 : lane_t do
    l1 = l2 | lane[l1].phase = WAIT_CMD | lane[l2].phase = WAIT_CMD
    | lane[l1].slot != lane[l2].slot
  end end;

ruleset l : lane_t do
  liveness "lane restarts" lane[l].phase = RUN;
  liveness "save buffer empties" lane[l].buffer = EMPTY;
end;
