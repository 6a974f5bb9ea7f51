const
  NUM_STREAMS : 2;
  NUM_SLOTS   : 3;
  NUM_LANES   : 2;
  HEIGHT      : 2;   -- lines a picture
  DEPTH       : 1;   -- downstream room in lines
  COUNT_MOD   : 4;   -- line counters wrap, compared in a window of COUNT_MOD / 2

  STREAM_A    : 0;
  STREAM_B    : 1;

type
  stream_t   : 0..NUM_STREAMS-1;
  slot_t     : 0..NUM_SLOTS-1;
  lane_t     : scalarset(NUM_LANES);
  line_t     : 0..HEIGHT-1;
  count_t    : 0..COUNT_MOD-1;
  index_t    : 0..1;
  slices_t   : 1..2;
  inflight_t : 0..DEPTH+1;

  -- RESET    one core reset
  -- DROP     one slot-full drop of a stream
  -- REENABLE stream A disabled and enabled again
  -- REUSE    stream A disabled, stream B enabled on slot 0 of stream A
  scenario_t : enum { RESET, DROP, REENABLE, REUSE };
  phase_t    : enum { RUN, PIN_RESET, CORE_RESET, READY_LOW };

  context_t : record
    line : line_t;
    gen  : boolean;   -- toggled by every save of the slot
  end;

  lane_kind_t : enum { CMD, CTX, SAVE_DONE };
  lane_msg_t : record
    kind : lane_kind_t;
    slot : slot_t;
    top  : boolean;
    fill : boolean;     -- decode zeros for a line cut by a drop or a stop
    ctx  : context_t;
  end;

  sched_kind_t : enum { SAVE_FULL, LINE_DONE };
  sched_msg_t : record
    kind : sched_kind_t;
    slot : slot_t;
  end;

  lane_state_t : enum { L_IDLE, L_WAIT_CTX, L_RUN, L_DONE };
  lane_rec_t : record
    state     : lane_state_t;
    slot      : slot_t;
    top       : boolean;
    fill      : boolean;
    ctx       : context_t;
    save_full : boolean;
    save_slot : slot_t;
    save_ctx  : context_t;
  end;

  slice_rec_t : record
    used   : boolean;
    stream : stream_t;
    index  : index_t;
    owned  : boolean;
    owner  : lane_t;
    wb     : boolean;   -- write-back of its context unfinished
    credit : count_t;   -- credited limit minus its line number
    line   : line_t;    -- picture line it decodes next
  end;

  chunk_rec_t : record
    full : boolean;
    top  : boolean;     -- line 0 of a picture
    line : line_t;
    old  : boolean;     -- written before the last drop of its stream
  end;

  pending_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  downstream_rec_t : record
    ready    : boolean;   -- has sampled out_credit_ready high
    inflight : inflight_t;
    open     : boolean;
    complete : boolean;
    line     : line_t;
    got      : array [index_t] of boolean;
  end;

var
  scenario   : scenario_t;
  phase      : phase_t;
  budget     : 0..1;
  enable_b   : boolean;   -- REUSE: enable of stream B accepted

  -- REGISTERS AND SYNCHRONIZED VIEWS
  reg_en     : array [stream_t] of boolean;
  sched_en   : array [stream_t] of boolean;
  ingress_en : array [stream_t] of boolean;
  num_slices : array [stream_t] of slices_t;
  cfg_slot   : array [stream_t] of array [index_t] of slot_t;

  -- SCHEDULER
  slice      : array [slot_t] of slice_rec_t;
  base       : array [stream_t] of count_t;   -- credit of a stopped stream
  resync     : array [stream_t] of boolean;
  lane_busy  : array [lane_t] of boolean;
  restore    : array [lane_t] of pending_t;
  writeback  : array [lane_t] of pending_t;

  -- LANES AND MEMORIES
  lane       : array [lane_t] of lane_rec_t;
  chunk      : array [slot_t] of chunk_rec_t;
  ctx_mem    : array [slot_t] of context_t;
  last_saved : array [slot_t] of context_t;
  ls_line    : array [slot_t] of line_t;

  -- INGRESS AND LINK
  dropping   : array [stream_t] of boolean;
  src_index  : array [stream_t] of index_t;
  src_line   : array [stream_t] of line_t;
  link_busy  : boolean;
  link_stream : stream_t;

  -- DOWNSTREAM
  ds         : array [stream_t] of downstream_rec_t;

-- HELPERS

function Window(d : count_t) : boolean;
begin
  return d >= 1 & d < COUNT_MOD / 2;
end;

function Busy(t : stream_t) : boolean;
begin
  return sched_en[t] | ingress_en[t]
       | exists s : slot_t do slice[s].used & slice[s].stream = t end;
end;

procedure ClearLane(l : lane_t);
begin
  undefine lane[l];
  lane[l].state := L_IDLE;
  lane[l].save_full := false;
end;

procedure ClearChunk(s : slot_t);
begin
  undefine chunk[s];
  chunk[s].full := false;
end;

procedure ClearDownstream(t : stream_t);
begin
  ds[t].ready := false;
  ds[t].open := false;
  ds[t].complete := false;
  undefine ds[t].line;
  for i : index_t do
    ds[t].got[i] := false;
  end;
end;

procedure AdvanceSource(t : stream_t);
begin
  if src_index[t] + 1 = num_slices[t] then
    src_index[t] := 0;
    src_line[t] := (src_line[t] + 1) % HEIGHT;
  else
    src_index[t] := src_index[t] + 1;
  endif;
end;

-- Credit left to the most advanced slice of a stream
function Leader(t : stream_t) : count_t;
var near : count_t;
begin
  near := COUNT_MOD - 1;
  for s : slot_t do
    if slice[s].used & slice[s].stream = t & slice[s].credit < near then
      near := slice[s].credit;
    endif;
  end;
  return near;
end;

function Lagging(s : slot_t) : boolean;
begin
  return slice[s].credit != Leader(slice[s].stream);
end;

function Settled(t : stream_t) : boolean;
begin
  return forall s : slot_t do
    !(slice[s].used & slice[s].stream = t)
    | (!slice[s].owned & !slice[s].wb & !Lagging(s))
  end;
end;

procedure CreditArrives(t : stream_t);
begin
  if phase = RUN | phase = PIN_RESET then
    for s : slot_t do
      if slice[s].used & slice[s].stream = t then
        slice[s].credit := (slice[s].credit + 1) % COUNT_MOD;
      endif;
    end;
    if !exists s : slot_t do slice[s].used & slice[s].stream = t end then
      base[t] := (base[t] + 1) % COUNT_MOD;
    endif;
  endif;
end;

procedure SendCredits(t : stream_t; n : inflight_t);
begin
  for k : inflight_t do
    if k < n then
      CreditArrives(t);
    endif;
  end;
end;

-- DOWNSTREAM RECEIVES A SLICE-LINE

procedure Deliver(t : stream_t; i : index_t; line : line_t; top : boolean);
var whole : boolean;
begin
  if phase = PIN_RESET | phase = CORE_RESET then
    return;
  endif;

  if top then
    assert line = 0 "slice-line tagged line 0 carries another line";
  else
  endif;

  assert !ds[t].complete "line credit overrun: a whole line is still held";
  if ds[t].open then
    assert !ds[t].got[i] "line credit overrun: next line before this one is whole";
    assert ds[t].line = line "slices of one line carry different lines";
  else
    ds[t].open := true;
    ds[t].line := line;
  endif;
  ds[t].got[i] := true;

  whole := true;
  for j : index_t do
    if j < num_slices[t] & !ds[t].got[j] then
      whole := false;
    endif;
  end;
  if whole then
    ds[t].complete := true;
  endif;
end;

-- INGRESS

function Drops(t : stream_t) : boolean;
begin
  return !ingress_en[t] | phase = CORE_RESET
       | (dropping[t] & !(src_index[t] = 0 & src_line[t] = 0));
end;

function Blocked(t : stream_t) : boolean;
begin
  return chunk[cfg_slot[t][src_index[t]]].full;
end;

procedure Offer(t : stream_t);
var s : slot_t;
begin
  if !Drops(t) then
    s := cfg_slot[t][src_index[t]];
    chunk[s].full := true;
    chunk[s].top := src_line[t] = 0;
    chunk[s].line := src_line[t];
    chunk[s].old := false;
    dropping[t] := false;
  endif;
  AdvanceSource(t);
end;

-- CORE RESET

-- The context store and line store keep their data through a reset, and no
-- slice may read it before writing it again. The model leaves a context that
-- differs from the last saved one, so such a read fails the data check.
procedure ForgetContext(s : slot_t);
begin
  ctx_mem[s].line := 1;
  ctx_mem[s].gen := true;
  last_saved[s].line := 0;
  last_saved[s].gen := false;
  undefine ls_line[s];
end;

procedure CoreReset();
begin
  for l : lane_t do
    ClearLane(l);
    lane_busy[l] := false;
    undefine restore[l];
    restore[l].valid := false;
    undefine writeback[l];
    writeback[l].valid := false;
  end;
  for s : slot_t do
    slice[s].owned := false;
    undefine slice[s].owner;
    slice[s].wb := false;
    slice[s].credit := 0;
    slice[s].line := 0;
    ClearChunk(s);
    ForgetContext(s);
  end;
  for t : stream_t do
    base[t] := 0;
    resync[t] := false;
    dropping[t] := true;
  end;
  if link_busy then
    AdvanceSource(link_stream);
    link_busy := false;
    undefine link_stream;
  endif;
end;

-- MESSAGES
-- Every message is taken by its receiver in the cycle it is sent, as the
-- strobes and levels of the lane interface are.

procedure LaneReceive(l : lane_t; m : lane_msg_t);
begin
  alias ln : lane[l] do
    switch m.kind
    case CMD:
      if ln.state != L_IDLE then
        error "command to a lane that is not idle";
      endif;
      ln.slot := m.slot;
      ln.top := m.top;
      ln.fill := m.fill;
      if m.top then
        ln.ctx.line := 0;
        ln.ctx.gen := last_saved[m.slot].gen;
        ln.state := L_RUN;
      else
        ln.state := L_WAIT_CTX;
      endif;
    case CTX:
      if !(ln.state = L_WAIT_CTX & ln.slot = m.slot) then
        error "context data the lane did not ask for";
      endif;
      ln.ctx := m.ctx;
      ln.state := L_RUN;
    case SAVE_DONE:
      if !(ln.save_full & ln.save_slot = m.slot) then
        error "save_done without a full save buffer";
      endif;
      ln.save_full := false;
      undefine ln.save_slot;
      undefine ln.save_ctx;
    endswitch;

    if ln.state = L_RUN & (m.kind = CMD | m.kind = CTX) then
      if !ln.fill then
        assert chunk[ln.slot].full "lane starts without a whole chunk";
        assert chunk[ln.slot].line = ln.ctx.line "chunk and context are on different lines";
        assert chunk[ln.slot].top = ln.top "chunk and command disagree on line 0";
      endif;
      if !ln.top then
        assert !isundefined(ls_line[ln.slot]) "previous line never written";
        assert (ls_line[ln.slot] + 1) % HEIGHT = ln.ctx.line "previous line not written back";
      endif;
    endif;
  endalias;
end;

procedure SchedReceive(l : lane_t; m : sched_msg_t);
begin
  alias sl : slice[m.slot] do
    switch m.kind
    case SAVE_FULL:
      if !(sl.owned & sl.owner = l & !sl.wb & !writeback[l].valid) then
        error "save_valid for a slice the lane does not own";
      endif;
      sl.wb := true;
      writeback[l].valid := true;
      writeback[l].slot := m.slot;
    case LINE_DONE:
      if !(sl.owned & sl.owner = l & lane_busy[l]) then
        error "line_done for a slice the lane does not own";
      endif;
      sl.owned := false;
      undefine sl.owner;
      lane_busy[l] := false;
    endswitch;
  endalias;
end;

procedure PushLane(l : lane_t; k : lane_kind_t; s : slot_t; top : boolean; fill : boolean; c : context_t);
var m : lane_msg_t;
begin
  undefine m;
  m.kind := k;
  m.slot := s;
  if k = CMD then
    m.top := top;
    m.fill := fill;
  endif;
  if k = CTX then
    m.ctx := c;
  endif;
  LaneReceive(l, m);
end;

procedure PushSched(l : lane_t; k : sched_kind_t; s : slot_t);
var m : sched_msg_t;
begin
  m.kind := k;
  m.slot := s;
  SchedReceive(l, m);
end;

-- START

ruleset sc : scenario_t do
startstate "start"
begin
  undefine lane;
  undefine slice;
  undefine chunk;
  undefine ls_line;
  undefine link_stream;

  scenario := sc;
  phase := RUN;
  budget := 1;
  enable_b := false;

  num_slices[STREAM_A] := 2;
  cfg_slot[STREAM_A][0] := 0;
  cfg_slot[STREAM_A][1] := 1;
  num_slices[STREAM_B] := 1;
  if sc = REUSE then
    cfg_slot[STREAM_B][0] := 0;
  else
    cfg_slot[STREAM_B][0] := 2;
  endif;
  cfg_slot[STREAM_B][1] := 2;

  for t : stream_t do
    reg_en[t] := !(sc = REUSE & t = STREAM_B);
    sched_en[t] := reg_en[t];
    ingress_en[t] := reg_en[t];
    base[t] := 0;
    resync[t] := false;
    dropping[t] := true;
    src_index[t] := 0;
    src_line[t] := 0;
    ClearDownstream(t);
    ds[t].inflight := 0;
  end;

  for s : slot_t do
    slice[s].used := false;
    slice[s].owned := false;
    slice[s].wb := false;
    slice[s].credit := 0;
    slice[s].line := 0;
    ClearChunk(s);
    ForgetContext(s);
  end;
  for t : stream_t do
    if sched_en[t] then
      for i : index_t do
        if i < num_slices[t] then
          slice[cfg_slot[t][i]].used := true;
          slice[cfg_slot[t][i]].stream := t;
          slice[cfg_slot[t][i]].index := i;
        endif;
      end;
    endif;
  end;

  for l : lane_t do
    ClearLane(l);
    lane_busy[l] := false;
    undefine restore[l];
    restore[l].valid := false;
    undefine writeback[l];
    writeback[l].valid := false;
  end;

  link_busy := false;
end;
end;

-- SCHEDULER

ruleset s : slot_t; l : lane_t do
rule "dispatch"
  phase != CORE_RESET
  & slice[s].used & !slice[s].owned & !slice[s].wb
  & sched_en[slice[s].stream]
  & Window(slice[s].credit)
  & chunk[s].full
  & !(resync[slice[s].stream] & !chunk[s].old)
  & !lane_busy[l]
==>
var c : context_t;
begin
  undefine c;
  slice[s].owned := true;
  slice[s].owner := l;
  slice[s].credit := slice[s].credit - 1;
  slice[s].line := (chunk[s].line + 1) % HEIGHT;
  lane_busy[l] := true;
  PushLane(l, CMD, s, chunk[s].top, false, c);
  if !chunk[s].top then
    restore[l].valid := true;
    restore[l].slot := s;
  endif;
end;

-- A slice behind the others of its stream after a drop or a stop decodes a
-- line of zeros, so the downstream never holds an incomplete line.
rule "dispatch a fill line"
  phase != CORE_RESET
  & slice[s].used & !slice[s].owned & !slice[s].wb
  & (resync[slice[s].stream] | !sched_en[slice[s].stream])
  & Lagging(s)
  & !(resync[slice[s].stream] & chunk[s].full & chunk[s].old)
  & Window(slice[s].credit)
  & !lane_busy[l]
==>
var c : context_t;
var top : boolean;
begin
  undefine c;
  top := slice[s].line = 0;
  slice[s].owned := true;
  slice[s].owner := l;
  slice[s].credit := slice[s].credit - 1;
  slice[s].line := (slice[s].line + 1) % HEIGHT;
  lane_busy[l] := true;
  PushLane(l, CMD, s, top, true, c);
  if !top then
    restore[l].valid := true;
    restore[l].slot := s;
  endif;
end;
end;

ruleset l : lane_t do
rule "context store restore"
  restore[l].valid
==>
var s : slot_t;
begin
  s := restore[l].slot;
  assert !slice[s].wb "restore of a slice whose write-back is unfinished";
  assert ctx_mem[s] = last_saved[s] "restore does not read the last saved context";
  PushLane(l, CTX, s, false, false, ctx_mem[s]);
  undefine restore[l];
  restore[l].valid := false;
end;

rule "context store write-back"
  writeback[l].valid
==>
var s : slot_t;
var c : context_t;
begin
  s := writeback[l].slot;
  if !(lane[l].save_full & lane[l].save_slot = s) then
    error "write-back from an empty save buffer";
  endif;
  ctx_mem[s] := lane[l].save_ctx;
  slice[s].wb := false;
  undefine c;
  PushLane(l, SAVE_DONE, s, false, false, c);
  undefine writeback[l];
  writeback[l].valid := false;
end;
end;

ruleset t : stream_t do
rule "credit pulse"
  ds[t].inflight > 0
==>
begin
  ds[t].inflight := ds[t].inflight - 1;
  CreditArrives(t);
end;

rule "realigned after a drop"
  resync[t] & Settled(t)
  & forall s : slot_t do
      !(slice[s].used & slice[s].stream = t) | !chunk[s].full | !chunk[s].old
    end
==>
begin
  resync[t] := false;
end;

rule "scheduler sees enable"
  reg_en[t] & !sched_en[t]
==>
begin
  sched_en[t] := true;
  resync[t] := false;
  for i : index_t do
    if i < num_slices[t] then
      alias sl : slice[cfg_slot[t][i]] do
        sl.used := true;
        sl.stream := t;
        sl.index := i;
        sl.owned := false;
        undefine sl.owner;
        sl.wb := false;
        sl.credit := base[t];
        sl.line := 0;
      endalias;
    endif;
  end;
end;

rule "scheduler sees disable"
  !reg_en[t] & sched_en[t]
==>
begin
  sched_en[t] := false;
end;

-- A disabled stream stops when its lanes and write-backs are done and the
-- ingress drops its beats, and its slots are flushed.
rule "disabled stream stops"
  !sched_en[t] & !ingress_en[t] & phase != CORE_RESET
  & (exists s : slot_t do slice[s].used & slice[s].stream = t end)
  & Settled(t)
==>
begin
  base[t] := Leader(t);
  resync[t] := false;
  for s : slot_t do
    if slice[s].used & slice[s].stream = t then
      undefine slice[s];
      slice[s].used := false;
      slice[s].owned := false;
      slice[s].wb := false;
      slice[s].credit := 0;
      ClearChunk(s);
    endif;
  end;
end;
end;

-- LANES

ruleset l : lane_t do
-- Last pixel: the slice-line leaves, the chunk is released and the active
-- context is copied to the save buffer. The lane holds its last pixel while
-- the save buffer is still full.
rule "lane last pixel"
  lane[l].state = L_RUN & !lane[l].save_full
==>
var s : slot_t;
var c : context_t;
begin
  s := lane[l].slot;
  Deliver(slice[s].stream, slice[s].index, lane[l].ctx.line, lane[l].top);

  if !lane[l].fill then
    assert chunk[s].full "release of an empty slot";
    ClearChunk(s);
  endif;

  c.line := (lane[l].ctx.line + 1) % HEIGHT;
  c.gen := !last_saved[s].gen;
  last_saved[s] := c;
  lane[l].save_full := true;
  lane[l].save_slot := s;
  lane[l].save_ctx := c;
  PushSched(l, SAVE_FULL, s);
  lane[l].state := L_DONE;
end;

rule "lane line done"
  lane[l].state = L_DONE
==>
begin
  ls_line[lane[l].slot] := lane[l].ctx.line;
  PushSched(l, LINE_DONE, lane[l].slot);
  lane[l].state := L_IDLE;
  undefine lane[l].slot;
  undefine lane[l].top;
  undefine lane[l].fill;
  undefine lane[l].ctx;
end;
end;

-- INGRESS

ruleset t : stream_t do
rule "link sends a chunk"
  !link_busy
==>
begin
  if Drops(t) | !Blocked(t) then
    Offer(t);
  else
    link_busy := true;
    link_stream := t;
  endif;
end;

rule "ingress sees enable"
  reg_en[t] & !ingress_en[t]
==>
begin
  ingress_en[t] := true;
  dropping[t] := true;
end;

rule "ingress sees disable"
  !reg_en[t] & ingress_en[t]
==>
begin
  ingress_en[t] := false;
  dropping[t] := true;
end;
end;

rule "blocked chunk goes on"
  link_busy & (Drops(link_stream) | !Blocked(link_stream))
==>
var t : stream_t;
begin
  t := link_stream;
  link_busy := false;
  undefine link_stream;
  Offer(t);
end;

rule "slot-full timeout drops the stream"
  scenario = DROP & budget > 0
  & link_busy & !Drops(link_stream) & phase = RUN
==>
begin
  budget := 0;
  dropping[link_stream] := true;
  resync[link_stream] := true;
  for s : slot_t do
    if chunk[s].full & slice[s].used & slice[s].stream = link_stream then
      chunk[s].old := true;
    endif;
  end;
  AdvanceSource(link_stream);
  link_busy := false;
  undefine link_stream;
end;

-- DOWNSTREAM

ruleset t : stream_t do
rule "downstream samples out_credit_ready"
  phase = RUN & !ds[t].ready
==>
begin
  ds[t].ready := true;
  SendCredits(t, DEPTH);
end;

rule "downstream drains a line"
  ds[t].complete & ds[t].ready
==>
begin
  ds[t].open := false;
  ds[t].complete := false;
  undefine ds[t].line;
  for i : index_t do
    ds[t].got[i] := false;
  end;
  SendCredits(t, 1);
end;
end;

-- CORE RESET

procedure AssertReset();
begin
  budget := 0;
  phase := PIN_RESET;
  for t : stream_t do
    ClearDownstream(t);
  end;
end;

rule "core_rst_n asserted"
  scenario = RESET & budget > 0 & phase = RUN
==>
begin
  AssertReset();
end;

-- A credit pulse is counted in the cycle after it is sent, so the one
-- interleaving that matters is a pulse sent just before the reset.
ruleset t : stream_t do
rule "line drained, credit in flight, core_rst_n asserted"
  scenario = RESET & budget > 0 & phase = RUN & ds[t].complete & ds[t].ready
==>
begin
  ds[t].inflight := ds[t].inflight + 1;
  AssertReset();
end;
end;

rule "core enters reset"
  phase = PIN_RESET
==>
begin
  CoreReset();
  phase := CORE_RESET;
end;

rule "core_rst_n released"
  phase = CORE_RESET
==>
begin
  phase := READY_LOW;
end;

-- The two cycles of out_credit_ready low cover the credit input registers,
-- so no pulse sent before the reset is still on its way when it rises.
rule "out_credit_ready rises"
  phase = READY_LOW & forall t : stream_t do ds[t].inflight = 0 end
==>
begin
  phase := RUN;
end;

-- SOFTWARE

rule "stream A disabled"
  (scenario = REENABLE | scenario = REUSE) & budget > 0 & reg_en[STREAM_A]
==>
begin
  budget := 0;
  reg_en[STREAM_A] := false;
end;

rule "stream A enabled again"
  scenario = REENABLE & budget = 0 & !reg_en[STREAM_A] & !Busy(STREAM_A)
==>
begin
  reg_en[STREAM_A] := true;
end;

-- The register block refuses an enable while a stream that shares a slot
-- is enabled or busy.
rule "stream B enabled on slot 0"
  scenario = REUSE & budget = 0 & !enable_b
  & !reg_en[STREAM_A] & !Busy(STREAM_A) & !Busy(STREAM_B)
==>
begin
  enable_b := true;
  reg_en[STREAM_B] := true;
end;

-- PROPERTIES

invariant "no slice owned by two lanes"
  forall l1 : lane_t do forall l2 : lane_t do
    l1 = l2 | lane[l1].state = L_IDLE | lane[l2].state = L_IDLE
    | lane[l1].slot != lane[l2].slot
  end end;

invariant "a running lane owns its slice"
  forall l : lane_t do
    lane[l].state = L_IDLE | phase = CORE_RESET
    | (slice[lane[l].slot].owned & slice[lane[l].slot].owner = l)
  end;

liveness "stream A delivers lines" ds[STREAM_A].complete | !reg_en[STREAM_A];
liveness "stream B delivers lines" ds[STREAM_B].complete | !reg_en[STREAM_B];
liveness "stream B can be enabled on slot 0" scenario != REUSE | enable_b;
