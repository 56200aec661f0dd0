-- ============================================================================
-- sf_pipeline.m  Slot pipeline of queue control and slices
-- ============================================================================
--
-- Left out of this model: priorities, a second output, stages 1 to 3, the
-- write side of the cell store and the eligibility delay, credits, ingress
-- checks other than the close on abort, reset, and faults on the acknowledge
-- return path. A cell arrives in one step, at most once per input and slot.

const
  INPUTS      : 2;
  BUFFERS     : 2;
  SLICES      : 2;
  LOCK_LIMIT  : 2;
  WORDS       : 4;
  SLOT_CYCLES : 16;

  -- Cycle plan of a slot
  CAPTURE_CYCLE : 0;
  LOCK_CYCLE    : 7;
  ACK_CYCLE     : 12;
  DECIDE_CYCLE  : 13;
  UPDATE_CYCLE  : 15;
  LOAD_CYCLE    : 15;
  FREE_CYCLE    : 0;

  -- Word w of the cell store is needed at stage 1 in cycle BEAT0_CYCLE + 4w
  -- and a read takes one cycle.
  BEAT0_CYCLE : 5;

type
  input_t  : 0 .. INPUTS - 1;
  buffer_t : 0 .. BUFFERS - 1;
  count_t  : 0 .. BUFFERS;
  slice_t  : 0 .. SLICES - 1;
  cycle_t  : 0 .. SLOT_CYCLES - 1;
  phase_t  : 0 .. 3;
  words_t  : 0 .. WORDS;
  timer_t  : 0 .. LOCK_LIMIT - 1;
  parity_t : 0 .. 1;

  -- Slice 1 grants nothing, or the other cell, in place of the right grant
  fault_t : enum { FAULT_NONE, FAULT_DROP, FAULT_SWAP };

  buffer_state_t : enum { BUF_FREE, BUF_QUEUED, BUF_RELEASING };

  cell_buffer_t : record
    state  : buffer_state_t;
    first  : boolean;
    last   : boolean;
    opener : boolean;
  end;

  -- Checker field: slot
  dispatch_t : record
    valid : boolean;
    buf   : buffer_t;
    first : boolean;
    last  : boolean;
    slot  : parity_t;
  end;

  capture_t : record
    valid : boolean;
    buf   : buffer_t;
    first : boolean;
    last  : boolean;
    slot  : parity_t;
    words : words_t;
  end;

  grant_t : record
    valid : boolean;
    src   : input_t;
    first : boolean;
    last  : boolean;
  end;

  lock_t : record
    locked : boolean;
    owner  : input_t;
    timer  : timer_t;
  end;

  slice_state_t : record
    capture : array [input_t] of capture_t;
    grant   : grant_t;
    lock    : lock_t;
    expired : boolean;
  end;

  control_t : record
    buffer   : array [buffer_t] of cell_buffer_t;
    count    : count_t;
    entry    : array [buffer_t] of buffer_t;
    active   : boolean;
    timer    : timer_t;
    discard  : boolean;
    ingress  : boolean;
    started  : boolean;
    decision : dispatch_t;
    dispatch : dispatch_t;
    ack_ok   : boolean;
    aborted  : boolean;
  end;

  partner_t : record
    open    : boolean;
    aborted : boolean;
    arrived : boolean;
  end;

-- The slot parity counts every slot and only serves the checks. The slot
-- index counts slot_start pulses and sets the rotating order.
var
  cycle        : cycle_t;
  offset       : phase_t;
  slot         : parity_t;
  index        : parity_t;
  start        : boolean;
  next_start   : boolean;
  aligned      : boolean;
  control      : array [input_t] of control_t;
  partner      : array [input_t] of partner_t;
  slice        : array [slice_t] of slice_state_t;
  compare      : array [input_t] of boolean;
  compare_slot : parity_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function read_phase(i : input_t) : phase_t;
begin
  return 2 + i;
end;

function rank(i : input_t) : input_t;
begin
  return (i + INPUTS - index) % INPUTS;
end;

procedure clear_dispatch(var dsp : dispatch_t);
begin
  dsp.valid := false;
  undefine dsp.buf;
  undefine dsp.first;
  undefine dsp.last;
  undefine dsp.slot;
end;

procedure clear_grant(var granted : grant_t);
begin
  granted.valid := false;
  undefine granted.src;
  undefine granted.first;
  undefine granted.last;
end;

procedure clear_lock(var lock : lock_t);
begin
  lock.locked := false;
  undefine lock.owner;
  undefine lock.timer;
end;

-- A buffer is free only when no slice can still read it
procedure free_buffer(i : input_t; b : buffer_t);
begin
  alias dsp : control[i].dispatch; choice : control[i].decision do
    if (dsp.valid & dsp.buf = b) | (choice.valid & choice.buf = b) then
      error "buffer freed while a dispatch register names it";
    endif;
  end;

  for k : slice_t do
    alias held : slice[k].capture[i] do
      if held.valid then
        if held.words < WORDS then
          if held.buf = b then
            error "buffer freed before its last read";
          endif;
        endif;
      endif;
    end;
  end;

  alias stored : control[i].buffer[b] do
    stored.state := BUF_FREE;
    undefine stored.first;
    undefine stored.last;
    undefine stored.opener;
  end;
end;

procedure remove_head(i : input_t);
begin
  alias queue : control[i] do
    for k := 0 to BUFFERS - 2 do
      if k + 1 < queue.count then
        queue.entry[k] := queue.entry[k + 1];
      endif;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

-- A continuation of an aborted packet is dropped at the ingress
ruleset i : input_t; last : boolean do
  rule "cell arrives"
    !partner[i].arrived
    & exists b : buffer_t do control[i].buffer[b].state = BUF_FREE end
    & (partner[i].open -> last)
  ==>
  var b : buffer_t;
  var found : boolean;
  begin
    partner[i].arrived := true;

    if partner[i].open & partner[i].aborted then
      partner[i].open := false;
      undefine partner[i].aborted;
      return;
    endif;

    found := false;
    for k : buffer_t do
      if !found & control[i].buffer[k].state = BUF_FREE then
        b     := k;
        found := true;
      endif;
    end;

    alias stored : control[i].buffer[b] do
      stored.state  := BUF_QUEUED;
      stored.first  := !partner[i].open;
      stored.last   := last;
      stored.opener := false;

      if stored.first & !stored.last then
        control[i].ingress := true;
        control[i].started := false;
        stored.opener := true;
        partner[i].open    := true;
        partner[i].aborted := false;
      elsif !stored.first then
        control[i].ingress := false;
        undefine control[i].started;
        for k : buffer_t do
          if control[i].buffer[k].state != BUF_FREE then
            control[i].buffer[k].opener := false;
          endif;
        end;
        partner[i].open := false;
        undefine partner[i].aborted;
      endif;
    end;

    alias queue : control[i] do
      queue.entry[queue.count] := b;
      queue.count := queue.count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice steps
-- ----------------------------------------------------------------------------

-- Read slots of the rotation, and the serializer deadline for every word
procedure read_words(k : slice_t);
var window : parity_t;
var needed : words_t;
var elapsed : 0 .. SLOT_CYCLES;
begin
  if cycle = 0 then
    window  := 1 - slot;
    elapsed := SLOT_CYCLES;
  else
    window  := slot;
    elapsed := cycle;
  endif;

  for i : input_t do
    alias held : slice[k].capture[i] do
      if held.valid then
        if (cycle + offset) % 4 = read_phase(i) then
          if held.words = WORDS then
            error "fifth read of one cell";
          endif;
          if held.slot != window then
            error "read uses the buffer of another slot";
          endif;
          if control[i].buffer[held.buf].state = BUF_FREE then
            error "read of a buffer that was freed";
          endif;
          held.words := held.words + 1;
          if held.words = WORDS then
            undefine held.buf;
            undefine held.first;
            undefine held.last;
            undefine held.slot;
          endif;
        endif;

        if elapsed + 1 >= BEAT0_CYCLE then
          needed := (elapsed + 1 - BEAT0_CYCLE) / 4 + 1;
          if needed > WORDS then
            needed := WORDS;
          endif;
          if held.words < needed then
            error "word read too late for the serializer";
          endif;
        endif;
      endif;
    end;
  end;
end;

-- A slot without slot_start clears the capture valid bits, so that the
-- held cells do not enter the network a second time.
procedure capture(k : slice_t);
begin
  for i : input_t do
    alias held : slice[k].capture[i]; dsp : control[i].dispatch do
      if held.valid & held.words < WORDS then
        error "capture replaced before all words were read";
      endif;
      held.valid := start & dsp.valid;
      if held.valid then
        held.buf   := dsp.buf;
        held.first := dsp.first;
        held.last  := dsp.last;
        held.slot  := dsp.slot;
        held.words := 0;
      else
        undefine held.buf;
        undefine held.first;
        undefine held.last;
        undefine held.slot;
        undefine held.words;
      endif;
    end;
  end;
end;

-- Stage 4: lock filter, then the rotating order
procedure arbitrate(k : slice_t; fault : fault_t);
var best : input_t;
var found : boolean;
var pass : boolean;
var other : input_t;
begin
  found := false;
  for i : input_t do
    alias held : slice[k].capture[i]; lock : slice[k].lock do
      if held.valid then
        if lock.locked then
          pass := !held.first & lock.owner = i;
        else
          pass := held.first;
        endif;
        if pass then
          if !found | rank(i) < rank(best) then
            best  := i;
            found := true;
          endif;
        endif;
      endif;
    end;
  end;

  if fault = FAULT_DROP then
    found := false;
  elsif fault = FAULT_SWAP then
    for i : input_t do
      if slice[k].capture[i].valid & !(found & i = best) then
        other := i;
      endif;
    end;
    if !isundefined(other) then
      best  := other;
      found := true;
    endif;
  endif;

  alias granted : slice[k].grant do
    granted.valid := found;
    if found then
      granted.src   := best;
      granted.first := slice[k].capture[best].first;
      granted.last  := slice[k].capture[best].last;
    else
      undefine granted.src;
      undefine granted.first;
      undefine granted.last;
    endif;
  end;
end;

-- Confirmed lock update and timers, once per slot_start
procedure update_locks(k : slice_t);
var confirmed : boolean;
var timer : 0 .. LOCK_LIMIT;
begin
  slice[k].expired := false;
  if !start then
    return;
  endif;

  for i : input_t do
    if control[i].ack_ok then
      if !slice[k].grant.valid then
        error "ack_ok for a cell that the slice did not grant";
      elsif slice[k].grant.src != i then
        error "ack_ok for a cell that the slice did not grant";
      endif;
    endif;
  end;

  alias granted : slice[k].grant; lock : slice[k].lock do
    confirmed := false;
    if granted.valid then
      confirmed := control[granted.src].ack_ok;
    endif;

    if confirmed & granted.first & !granted.last then
      if lock.locked then
        error "first cell confirmed at a locked output";
      endif;
      lock.locked := true;
      lock.owner  := granted.src;
      lock.timer  := 0;
    elsif confirmed & !granted.first then
      if !lock.locked | lock.owner != granted.src then
        error "continuation confirmed at an output it does not own";
      endif;
      if granted.last then
        clear_lock(lock);
      else
        lock.timer := 0;
      endif;
    elsif lock.locked then
      timer := lock.timer + 1;
      if timer >= LOCK_LIMIT then
        clear_lock(lock);
        slice[k].expired := true;
      else
        lock.timer := timer;
      endif;
    endif;

    clear_grant(granted);
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue control
-- ----------------------------------------------------------------------------

procedure decide(i : input_t; enable : boolean);
var acked : boolean;
var timer : 0 .. LOCK_LIMIT;
var b : buffer_t;
begin
  if isundefined(compare_slot) then
    error "decision before the acknowledge compare of its slot";
  elsif compare_slot != slot then
    error "decision uses the acknowledge of another slot";
  endif;

  alias queue : control[i]; dsp : control[i].dispatch do
    if compare[i] & !dsp.valid then
      error "acknowledge for an input that dispatched nothing";
    endif;
    acked := dsp.valid & compare[i];
    if dsp.valid then
      if dsp.slot != slot then
        error "retire looks at the dispatch of another slot";
      endif;
    endif;

    -- Retire
    if acked then
      if queue.count = 0 then
        error "acknowledge for an empty queue";
      endif;
      if queue.entry[0] != dsp.buf then
        error "acknowledged cell is not at its queue head";
      endif;
      remove_head(i);
      queue.buffer[dsp.buf].state := BUF_RELEASING;
    endif;

    -- Lock mirror and timeout, counting started slots only
    if queue.active & start then
      if acked & !dsp.first then
        if dsp.last then
          queue.active := false;
          undefine queue.timer;
        else
          queue.timer := 0;
        endif;
      else
        timer := queue.timer + 1;
        if timer >= LOCK_LIMIT then
          queue.active  := false;
          undefine queue.timer;
          queue.aborted := true;
          queue.discard := true;
          if queue.ingress & queue.started then
            queue.ingress := false;
            undefine queue.started;
            partner[i].aborted := true;
          endif;
        else
          queue.timer := timer;
        endif;
      endif;
    elsif acked & dsp.first & !dsp.last then
      queue.active := true;
      queue.timer  := 0;
      if queue.ingress & queue.buffer[dsp.buf].opener then
        queue.started := true;
      endif;
    endif;

    -- Discard one continuation of an aborted packet. Its buffer may be
    -- read until cycle 16 of this slot, so it is freed with the retired ones.
    if queue.discard & queue.count > 0 then
      b := queue.entry[0];
      if queue.buffer[b].first then
        queue.discard := false;
      else
        remove_head(i);
        queue.buffer[b].state := BUF_RELEASING;
      endif;
    endif;

    -- Choice for the next slot
    alias choice : queue.decision do
      clear_dispatch(choice);
      if enable & aligned & queue.count > 0 then
        b := queue.entry[0];
        if (queue.active & !queue.buffer[b].first)
           | (queue.buffer[b].first & (queue.buffer[b].last | !queue.active)) then
          if queue.buffer[b].first then
            queue.discard := false;
          endif;
          choice.valid := true;
          choice.buf   := b;
          choice.first := queue.buffer[b].first;
          choice.last  := queue.buffer[b].last;
          choice.slot  := 1 - slot;
        endif;
      endif;
    end;

    queue.ack_ok := acked;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Everything that happens in the current cycle and at the edge that ends it.
-- The enable bit is seen by the decision, and a new sos may realign the slot
-- counter at the end of a slot without slot_start.
ruleset fault : fault_t; enable : boolean; realign : boolean; phase : phase_t do
  rule "clock"
    (fault != FAULT_NONE -> (cycle = LOCK_CYCLE & start))
    & (!enable -> (cycle = DECIDE_CYCLE & aligned))
    & (realign -> (cycle = SLOT_CYCLES - 1 & !aligned & !start))
    & (phase != 0 -> realign)
  ==>
  begin
    -- Reads run in every cycle, cycle 0 being cycle 16 of the slot before
    for k : slice_t do
      read_words(k);
    end;

    if cycle = LOCK_CYCLE then
      arbitrate(0, FAULT_NONE);
      arbitrate(1, fault);
    endif;

    if cycle = ACK_CYCLE then
      for i : input_t do
        compare[i] := true;
        for k : slice_t do
          if !slice[k].grant.valid then
            compare[i] := false;
          elsif slice[k].grant.src != i then
            compare[i] := false;
          endif;
        end;
      end;
      compare_slot := slot;
    endif;

    if cycle = DECIDE_CYCLE then
      for i : input_t do
        decide(i, enable);
      end;
      next_start := enable & aligned;
      aligned    := enable & aligned;
      for i : input_t do
        compare[i] := false;
      end;
      undefine compare_slot;
    endif;

    if cycle = UPDATE_CYCLE then
      for k : slice_t do
        update_locks(k);
        if slice[k].expired != exists i : input_t do control[i].aborted end then
          error "lock expiry and queue control abort fall in different slots";
        endif;
        slice[k].expired := false;
      end;
      for i : input_t do
        control[i].ack_ok  := false;
        control[i].aborted := false;
      end;
    endif;

    if cycle = FREE_CYCLE then
      for i : input_t do
        for b : buffer_t do
          if control[i].buffer[b].state = BUF_RELEASING then
            free_buffer(i, b);
          endif;
        end;
      end;
    endif;

    if cycle = CAPTURE_CYCLE then
      for k : slice_t do
        capture(k);
      end;
    endif;

    if cycle = LOAD_CYCLE then
      for i : input_t do
        control[i].dispatch := control[i].decision;
        clear_dispatch(control[i].decision);
      end;
    endif;

    if cycle = SLOT_CYCLES - 1 then
      start      := next_start;
      next_start := false;
      if start then
        index := 1 - index;
      endif;
      if realign then
        offset  := phase;
        aligned := true;
      endif;
      for i : input_t do
        partner[i].arrived := false;
      end;
      slot := 1 - slot;
    endif;
    cycle := (cycle + 1) % SLOT_CYCLES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

-- One start state per phase offset between the rotation and the slot
ruleset phase : phase_t do
  startstate "aligned"
  begin
    cycle      := 0;
    offset     := phase;
    slot       := 0;
    index      := 0;
    start      := false;
    next_start := false;
    aligned    := true;

    for i : input_t do
      for b : buffer_t do
        control[i].buffer[b].state := BUF_FREE;
        undefine control[i].buffer[b].first;
        undefine control[i].buffer[b].last;
        undefine control[i].buffer[b].opener;
      end;
      control[i].count := 0;
      undefine control[i].entry;
      control[i].active  := false;
      undefine control[i].timer;
      control[i].discard := false;
      control[i].ingress := false;
      undefine control[i].started;
      clear_dispatch(control[i].decision);
      clear_dispatch(control[i].dispatch);
      control[i].ack_ok  := false;
      control[i].aborted := false;

      partner[i].open    := false;
      undefine partner[i].aborted;
      partner[i].arrived := false;

      compare[i] := false;
    end;
    undefine compare_slot;

    for k : slice_t do
      for i : input_t do
        slice[k].capture[i].valid := false;
        undefine slice[k].capture[i].buf;
        undefine slice[k].capture[i].first;
        undefine slice[k].capture[i].last;
        undefine slice[k].capture[i].slot;
        undefine slice[k].capture[i].words;
      end;
      clear_grant(slice[k].grant);
      clear_lock(slice[k].lock);
      slice[k].expired := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slices hold the same locks"
  forall k : slice_t do
    slice[k].lock = slice[0].lock
  end;

invariant "the lock mirror matches the slices between slots"
  cycle = 0 ->
    forall i : input_t do
      (control[i].active = (slice[0].lock.locked & slice[0].lock.owner = i))
      & (control[i].active -> control[i].timer = slice[0].lock.timer)
    end;
