-- ============================================================================
-- sf_messages.m  Packet, lock, credit and timeout messages
-- ============================================================================
--
-- Left out of this model: timing inside a slot, slice disagreement, link
-- protocol errors and truncated cells, reset and ing_ready, the credit pulse
-- queue, the eligibility delay, the schedule and stages 1 and 2. Buffer
-- numbers are not kept, because cells are held in their queues by value.
-- A loss at stage 3 against traffic of other ports and the winner of a tie
-- are free choices in every slot.

const
  INPUTS     : 2;
  OUTPUTS    : 2;
  PRIORITIES : 2;
  BUFFERS    : 2;
  LOCK_LIMIT : 2;
  PACKET_IDS : 3;

type
  input_t  : 0 .. INPUTS - 1;
  output_t : 0 .. OUTPUTS - 1;
  prio_t   : 0 .. PRIORITIES - 1;
  place_t  : 0 .. BUFFERS - 1;
  count_t  : 0 .. BUFFERS;
  timer_t  : 0 .. LOCK_LIMIT - 1;
  mask_t   : 0 .. (1 << INPUTS) - 1;
  packet_t : scalarset(PACKET_IDS);

  tag_t : record
    dest  : output_t;
    prio  : prio_t;
    first : boolean;
    last  : boolean;
  end;

  -- Checker fields: packet (multi-cell packets only), doomed (belongs to an
  -- aborted packet), age (arrival rank within the priority) and delivered
  cell_t : record
    tag       : tag_t;
    opener    : boolean;
    packet    : packet_t;
    doomed    : boolean;
    age       : place_t;
    delivered : boolean;
  end;

  -- Checker fields: packet and doomed
  partner_t : record
    credits : count_t;
    open    : boolean;
    tag     : tag_t;
    packet  : packet_t;
    doomed  : boolean;
  end;

  link_t : record
    busy : boolean;
    drop : boolean;
    cell : cell_t;
  end;

  fifo_t : record
    count : count_t;
    entry : array [place_t] of cell_t;
  end;

  ingress_t : record
    open    : boolean;
    prio    : prio_t;
    dest    : output_t;
    started : boolean;
  end;

  progress_t : record
    active : boolean;
    prio   : prio_t;
    dest   : output_t;
    timer  : timer_t;
    packet : packet_t;
  end;

  control_t : record
    queue          : array [prio_t] of fifo_t;
    ingress        : ingress_t;
    progress       : progress_t;
    discard        : array [prio_t] of boolean;
    dispatch       : boolean;
    dispatch_prio  : prio_t;
    dispatch_place : place_t;
  end;

  lock_t : record
    locked : boolean;
    owner  : input_t;
    timer  : timer_t;
  end;

  egress_t : record
    open   : boolean;
    source : input_t;
    packet : packet_t;
  end;

var
  partner : array [input_t] of partner_t;
  link    : array [input_t] of link_t;
  control : array [input_t] of control_t;
  lock    : array [output_t] of lock_t;
  egress  : array [output_t] of egress_t;
  running : boolean;
  quiet   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function used_buffers(i : input_t) : count_t;
var total : count_t;
begin
  total := 0;
  for p : prio_t do
    total := total + control[i].queue[p].count;
  end;
  if link[i].busy then
    total := total + 1;
  endif;
  return total;
end;

function multi(tag : tag_t) : boolean;
begin
  return !(tag.first & tag.last);
end;

function bit(value : 0 .. 255; index : 0 .. 7) : boolean;
begin
  return ((value >> index) & 1) = 1;
end;

function dispatched(i : input_t) : cell_t;
begin
  return control[i].queue[control[i].dispatch_prio].entry[control[i].dispatch_place];
end;

function holds_packet(cell : cell_t; id : packet_t) : boolean;
begin
  if multi(cell.tag) then
    return cell.packet = id;
  endif;
  return false;
end;

function packet_in_use(i : input_t; id : packet_t) : boolean;
begin
  if partner[i].open then
    if partner[i].packet = id then
      return true;
    endif;
  endif;
  if link[i].busy then
    if holds_packet(link[i].cell, id) then
      return true;
    endif;
  endif;
  for p : prio_t do
    for k : place_t do
      if k < control[i].queue[p].count then
        if holds_packet(control[i].queue[p].entry[k], id) then
          return true;
        endif;
      endif;
    end;
  end;
  if control[i].progress.active then
    if control[i].progress.packet = id then
      return true;
    endif;
  endif;
  for o : output_t do
    if egress[o].open then
      if egress[o].source = i & egress[o].packet = id then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure return_credit(i : input_t);
begin
  if partner[i].credits = BUFFERS then
    error "credit above the buffer count";
  endif;
  partner[i].credits := partner[i].credits + 1;
end;

-- Remove a queued cell and free its buffer
procedure remove(i : input_t; p : prio_t; place : place_t);
var age : place_t;
begin
  alias fifo : control[i].queue[p] do
    age := fifo.entry[place].age;
    for k := 0 to BUFFERS - 2 do
      if k >= place & k + 1 < fifo.count then
        fifo.entry[k] := fifo.entry[k + 1];
      endif;
    end;
    fifo.count := fifo.count - 1;
    undefine fifo.entry[fifo.count];
    for k : place_t do
      if k < fifo.count then
        if fifo.entry[k].age > age then
          fifo.entry[k].age := fifo.entry[k].age - 1;
        endif;
      endif;
    end;
  end;
  return_credit(i);
end;

procedure close_ingress(i : input_t);
begin
  alias ingress : control[i].ingress do
    ingress.open := false;
    undefine ingress.prio;
    undefine ingress.dest;
    undefine ingress.started;
  end;
  for p : prio_t do
    for k : place_t do
      if k < control[i].queue[p].count then
        control[i].queue[p].entry[k].opener := false;
      endif;
    end;
  end;
end;

procedure end_progress(i : input_t);
begin
  alias progress : control[i].progress do
    progress.active := false;
    undefine progress.prio;
    undefine progress.dest;
    undefine progress.timer;
    undefine progress.packet;
  end;
end;

procedure doom(var cell : cell_t; id : packet_t);
begin
  if holds_packet(cell, id) then
    cell.doomed := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

procedure start_cell(i : input_t; tag : tag_t; packet : packet_t; doomed : boolean);
var drop : boolean;
begin
  if used_buffers(i) = BUFFERS then
    error "cell starts without a free buffer";
  endif;

  -- Packet rules at the first beat
  alias ingress : control[i].ingress do
    if tag.first then
      drop := ingress.open;
    elsif !ingress.open then
      drop := true;
    else
      drop := ingress.prio != tag.prio | ingress.dest != tag.dest;
    endif;
  end;

  alias cell : link[i].cell do
    cell.tag       := tag;
    cell.opener    := false;
    cell.doomed    := doomed;
    cell.delivered := false;
    if multi(tag) then
      cell.packet := packet;
    endif;
  end;
  link[i].busy := true;
  link[i].drop := drop;
end;

ruleset i : input_t; p : prio_t; d : output_t do
  rule "partner sends a one-cell packet"
    !quiet & !partner[i].open & !link[i].busy & partner[i].credits > 0
  ==>
  var tag : tag_t;
  var none : packet_t;
  begin
    tag.dest  := d;
    tag.prio  := p;
    tag.first := true;
    tag.last  := true;
    partner[i].credits := partner[i].credits - 1;
    start_cell(i, tag, none, false);
  end;
end;

ruleset i : input_t; p : prio_t; d : output_t do
  rule "partner starts a two-cell packet"
    !quiet & !partner[i].open & !link[i].busy & partner[i].credits > 0
  ==>
  var tag : tag_t;
  var id : packet_t;
  var found : boolean;
  begin
    found := false;
    for k : packet_t do
      if !found & !packet_in_use(i, k) then
        id    := k;
        found := true;
      endif;
    end;
    if !found then
      error "no free packet number";
    endif;

    tag.dest  := d;
    tag.prio  := p;
    tag.first := true;
    tag.last  := false;
    partner[i].credits := partner[i].credits - 1;
    start_cell(i, tag, id, false);

    partner[i].open   := true;
    partner[i].tag    := tag;
    partner[i].packet := id;
    partner[i].doomed := false;
  end;
end;

procedure send_continuation(i : input_t);
var tag : tag_t;
begin
  tag       := partner[i].tag;
  tag.first := false;
  tag.last  := true;
  partner[i].credits := partner[i].credits - 1;
  start_cell(i, tag, partner[i].packet, partner[i].doomed);

  partner[i].open := false;
  undefine partner[i].tag;
  undefine partner[i].packet;
  undefine partner[i].doomed;
end;

procedure finish_cell(i : input_t);
var drop : boolean;
var cell : cell_t;
begin
  cell := link[i].cell;

  -- A timeout abort during the cell closes its packet
  drop := link[i].drop;
  if !drop & !cell.tag.first & !control[i].ingress.open then
    drop := true;
  endif;

  link[i].busy := false;
  undefine link[i].drop;
  undefine link[i].cell;

  if drop then
    if !cell.doomed then
      error "cell dropped outside an aborted packet";
    endif;
    return_credit(i);
    return;
  endif;

  alias ingress : control[i].ingress do
    if cell.tag.first & !cell.tag.last then
      ingress.open    := true;
      ingress.prio    := cell.tag.prio;
      ingress.dest    := cell.tag.dest;
      ingress.started := false;
      cell.opener := true;
    elsif !cell.tag.first then
      close_ingress(i);
    endif;
  end;

  alias fifo : control[i].queue[cell.tag.prio] do
    if fifo.count = BUFFERS then
      error "priority queue overflow";
    endif;
    cell.age := fifo.count;
    fifo.entry[fifo.count] := cell;
    fifo.count := fifo.count + 1;
  end;
end;

-- The continuation may wait any number of slots, which races it against
-- the lock timeout.
ruleset i : input_t do
  rule "partner sends the continuation"
    !quiet & partner[i].open & !link[i].busy & partner[i].credits > 0
  ==>
  begin
    send_continuation(i);
  end;

  rule "last beat of a cell"
    !quiet & link[i].busy
  ==>
  begin
    finish_cell(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

-- Stage 4 with the lock filter, then priority. A tie goes to the input
-- named by tie.
procedure grant(o : output_t; blocked : mask_t; tie : input_t;
                var won : array [input_t] of boolean);
var best : input_t;
var best_prio : prio_t;
var found : boolean;
var pass : boolean;
var tag : tag_t;
var cell : cell_t;
begin
  found := false;
  for i : input_t do
    won[i] := false;
    if control[i].dispatch & !bit(blocked, i) then
      cell := dispatched(i);
      tag  := cell.tag;
      if tag.dest = o then
        if lock[o].locked then
          pass := !tag.first & lock[o].owner = i;
        else
          pass := tag.first;
        endif;
        if pass then
          if !found | tag.prio > best_prio | (tag.prio = best_prio & i = tie) then
            best      := i;
            best_prio := tag.prio;
            found     := true;
          endif;
        endif;
      endif;
    endif;
  end;
  if found then
    won[best] := true;
  endif;
end;

procedure update_lock(o : output_t; i : input_t; tag : tag_t);
begin
  alias output_lock : lock[o] do
    if tag.first & !tag.last then
      if output_lock.locked then
        error "first cell confirmed at a locked output";
      endif;
      output_lock.locked := true;
      output_lock.owner  := i;
      output_lock.timer  := 0;
    elsif tag.first then
      if output_lock.locked then
        error "one-cell packet confirmed at a locked output";
      endif;
    else
      if !output_lock.locked | output_lock.owner != i then
        error "continuation confirmed at an output it does not own";
      endif;
      if tag.last then
        output_lock.locked := false;
        undefine output_lock.owner;
        undefine output_lock.timer;
      else
        output_lock.timer := 0;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress checks
-- ----------------------------------------------------------------------------

procedure deliver(o : output_t; i : input_t);
var cell : cell_t;
begin
  cell := dispatched(i);
  if cell.doomed then
    error "cell of an aborted packet reaches the egress";
  endif;
  if cell.delivered then
    error "cell reaches the egress twice";
  endif;
  control[i].queue[cell.tag.prio].entry[control[i].dispatch_place].delivered := true;

  alias fifo : control[i].queue[cell.tag.prio] do
    for k : place_t do
      if k < fifo.count then
        if !fifo.entry[k].doomed & fifo.entry[k].tag.dest = o
           & fifo.entry[k].age < cell.age then
          error "cells of one input, output and priority leave out of order";
        endif;
      endif;
    end;
  end;

  alias port : egress[o] do
    if port.open then
      if cell.tag.first | port.source != i then
        error "another cell enters a packet open at the egress";
      endif;
      if cell.packet != port.packet then
        error "continuation of another packet joins an open packet";
      endif;
    elsif !cell.tag.first then
      error "continuation reaches the egress without its first cell";
    endif;

    if cell.tag.first & !cell.tag.last then
      port.open   := true;
      port.source := i;
      port.packet := cell.packet;
    elsif !cell.tag.first then
      port.open := false;
      undefine port.source;
      undefine port.packet;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue control
-- ----------------------------------------------------------------------------

procedure abort_packet(i : input_t; var expired : array [output_t] of boolean);
var id : packet_t;
begin
  alias progress : control[i].progress; ingress : control[i].ingress do
    if !expired[progress.dest] then
      error "queue control aborts a packet whose slice lock is kept";
    endif;
    expired[progress.dest] := false;

    -- Close the ingress packet only when it is the aborted one. Another
    -- packet can be open there while the aborted continuation is queued.
    if ingress.open then
      if ingress.started then
        close_ingress(i);
      endif;
    endif;

    control[i].discard[progress.prio] := true;

    -- Mark every cell of the packet, sent or still owed
    id := progress.packet;
    if link[i].busy then
      doom(link[i].cell, id);
    endif;
    for p : prio_t do
      for k : place_t do
        if k < control[i].queue[p].count then
          doom(control[i].queue[p].entry[k], id);
        endif;
      end;
    end;
    if partner[i].open then
      if partner[i].packet = id then
        partner[i].doomed := true;
      endif;
    endif;
    alias port : egress[progress.dest] do
      if port.open then
        if port.source = i & port.packet = id then
          port.open := false;
          undefine port.source;
          undefine port.packet;
        endif;
      endif;
    end;

    end_progress(i);
  end;
end;

-- Retire, lock mirror and timeout
procedure settle(i : input_t; acked : boolean; var expired : array [output_t] of boolean);
var cell : cell_t;
var timer : 0 .. LOCK_LIMIT;
begin
  if acked then
    cell := dispatched(i);
    if !cell.delivered then
      error "cell retired without reaching the egress";
    endif;
    remove(i, control[i].dispatch_prio, control[i].dispatch_place);
  endif;

  alias progress : control[i].progress do
    if progress.active then
      if acked & !cell.tag.first then
        if cell.tag.last then
          end_progress(i);
        else
          progress.timer := 0;
        endif;
      else
        timer := progress.timer + 1;
        if timer >= LOCK_LIMIT then
          abort_packet(i, expired);
        else
          progress.timer := timer;
        endif;
      endif;
    elsif acked & cell.tag.first & !cell.tag.last then
      progress.active := true;
      progress.prio   := cell.tag.prio;
      progress.dest   := cell.tag.dest;
      progress.timer  := 0;
      progress.packet := cell.packet;
      if cell.opener then
        control[i].ingress.started := true;
      endif;
    endif;
  end;
end;

-- Discard at most one continuation of an aborted packet
procedure discard_head(i : input_t);
var done : boolean;
begin
  done := false;
  for p : prio_t do
    alias fifo : control[i].queue[p] do
      if control[i].discard[p] & fifo.count > 0 then
        if fifo.entry[0].tag.first then
          control[i].discard[p] := false;
        elsif !done then
          if !fifo.entry[0].doomed then
            error "discard hits a cell outside the aborted packet";
          endif;
          remove(i, p, 0);
          done := true;
        endif;
      endif;
    end;
  end;
end;

procedure choose(i : input_t);
var found : boolean;
var chosen : prio_t;
begin
  found := false;
  alias progress : control[i].progress do
    if progress.active then
      alias fifo : control[i].queue[progress.prio] do
        if fifo.count > 0 then
          if !fifo.entry[0].tag.first then
            if fifo.entry[0].packet != progress.packet then
              error "continuation of another packet at the head";
            endif;
            chosen := progress.prio;
            found  := true;
          endif;
        endif;
      end;
    endif;

    for p := PRIORITIES - 1 to 0 by -1 do
      alias fifo : control[i].queue[p] do
        if !found & fifo.count > 0 then
          if fifo.entry[0].tag.first & (fifo.entry[0].tag.last | !progress.active) then
            chosen := p;
            found  := true;
          endif;
        endif;
      end;
    end;
  end;

  -- A discard can bring a first cell to the head and let it leave in the
  -- same decision, so the flag is cleared here too. Otherwise the next
  -- decision would drop that packet's own continuation.
  control[i].dispatch := found;
  if found then
    if control[i].queue[chosen].entry[0].tag.first then
      control[i].discard[chosen] := false;
    endif;
    control[i].dispatch_prio  := chosen;
    control[i].dispatch_place := 0;
  else
    undefine control[i].dispatch_prio;
    undefine control[i].dispatch_place;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slot
-- ----------------------------------------------------------------------------

procedure run_slot(blocked : mask_t; tie : input_t; enable : boolean);
var won : array [input_t] of boolean;
var acked : array [input_t] of boolean;
var expired : array [output_t] of boolean;
var timer : 0 .. LOCK_LIMIT;
var owner : input_t;
var cell : cell_t;
begin
  -- Network
  for i : input_t do
    acked[i] := false;
  end;
  for o : output_t do
    grant(o, blocked, tie, won);
    for i : input_t do
      if won[i] then
        acked[i] := true;
        deliver(o, i);
      endif;
    end;
  end;

  -- Lock timers
  for o : output_t do
    expired[o] := false;
    if lock[o].locked then
      owner := lock[o].owner;
      if acked[owner] then
        cell := dispatched(owner);
      endif;
      if !acked[owner] | cell.tag.dest != o then
        timer := lock[o].timer + 1;
        if timer >= LOCK_LIMIT then
          expired[o] := true;
          lock[o].locked := false;
          undefine lock[o].owner;
          undefine lock[o].timer;
        else
          lock[o].timer := timer;
        endif;
      endif;
    endif;
  end;

  -- Confirmed lock updates
  for i : input_t do
    if acked[i] then
      cell := dispatched(i);
      update_lock(cell.tag.dest, i, cell.tag);
    endif;
  end;

  -- Decision for the next slot
  for i : input_t do
    settle(i, acked[i], expired);
    discard_head(i);
    if enable then
      choose(i);
    else
      control[i].dispatch := false;
      undefine control[i].dispatch_prio;
      undefine control[i].dispatch_place;
    endif;
  end;

  for o : output_t do
    if expired[o] then
      error "slice lock expires without a queue control abort";
    endif;
  end;

  running := enable;
end;

-- The first decision after enable runs in a slot without slot_start, so it
-- retires nothing and no timer counts it.
procedure restart();
begin
  for i : input_t do
    discard_head(i);
    choose(i);
  end;
  running := true;
end;

function continuation_dispatched(i : input_t) : boolean;
var cell : cell_t;
begin
  if !control[i].dispatch then
    return false;
  endif;
  cell := dispatched(i);
  return !cell.tag.first;
end;

function tie_at_some_output() : boolean;
var input0_cell : cell_t;
var input1_cell : cell_t;
begin
  if !control[0].dispatch | !control[1].dispatch then
    return false;
  endif;
  input0_cell := dispatched(0);
  input1_cell := dispatched(1);
  return input0_cell.tag.first & input1_cell.tag.first
         & input0_cell.tag.dest = input1_cell.tag.dest
         & input0_cell.tag.prio = input1_cell.tag.prio;
end;

function drained() : boolean;
begin
  for i : input_t do
    if used_buffers(i) > 0 | partner[i].open | control[i].ingress.open
       | control[i].progress.active then
      return false;
    endif;
  end;
  return true;
end;

-- A set bit in blocked makes that input's continuation lose at stage 3 to
-- traffic of the ports that the model leaves out. The enable value is the
-- one that the decision at the end of the slot samples.
ruleset blocked : mask_t; tie : input_t; enable : boolean do
  rule "slot"
    !quiet & running
    & forall i : input_t do bit(blocked, i) -> continuation_dispatched(i) end
    & (tie = 1 -> tie_at_some_output())
  ==>
  begin
    run_slot(blocked, tie, enable);
  end;
end;

rule "software enables dispatch"
  !quiet & !running
==>
begin
  restart();
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

-- Traffic may stop in any state. From then on the partners only send owed
-- continuations, dispatch stays enabled and nothing is blocked, so every
-- step must change the state until all inputs are empty. A step that
-- changes nothing is reported as a deadlock.
rule "traffic stops"
  !quiet & !drained() & forall i : input_t do !link[i].busy end
==>
begin
  quiet := true;
end;

rule "drain step"
  quiet
==>
begin
  if drained() then
    quiet := false;
    return;
  endif;

  for i : input_t do
    if link[i].busy then
      finish_cell(i);
    endif;
    if partner[i].open & partner[i].credits > 0 then
      send_continuation(i);
      finish_cell(i);
    endif;
  end;

  if running then
    run_slot(0, 0, true);
  else
    restart();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i : input_t do
    partner[i].credits := BUFFERS;
    partner[i].open    := false;
    undefine partner[i].tag;
    undefine partner[i].packet;
    undefine partner[i].doomed;

    link[i].busy := false;
    undefine link[i].drop;
    undefine link[i].cell;

    for p : prio_t do
      control[i].queue[p].count := 0;
      undefine control[i].queue[p].entry;
      control[i].discard[p] := false;
    end;
    close_ingress(i);
    end_progress(i);
    control[i].dispatch := false;
    undefine control[i].dispatch_prio;
    undefine control[i].dispatch_place;
  end;

  for o : output_t do
    lock[o].locked := false;
    undefine lock[o].owner;
    undefine lock[o].timer;
    egress[o].open := false;
    undefine egress[o].source;
    undefine egress[o].packet;
  end;

  running := false;
  quiet   := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits and used buffers add up to the buffer count"
  forall i : input_t do
    partner[i].credits + used_buffers(i) = BUFFERS
  end;

invariant "a locked output belongs to the packet in progress of its owner"
  forall o : output_t do
    lock[o].locked ->
      (control[lock[o].owner].progress.active
       & control[lock[o].owner].progress.dest = o
       & control[lock[o].owner].progress.timer = lock[o].timer)
  end;

invariant "a packet in progress holds its lock"
  forall i : input_t do
    control[i].progress.active ->
      (lock[control[i].progress.dest].locked
       & lock[control[i].progress.dest].owner = i)
  end;
