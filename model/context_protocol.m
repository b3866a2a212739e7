-- ============================================================================
-- context_protocol.m : context open, close, drain and skip protocol
-- ============================================================================

const
  CONTEXT_COUNT   : 1;
  STACK_COUNT     : 2;
  WINDOW          : 2;   -- slots per context, so also cells outstanding
  CSEQ_MODULO     : 4;   -- offset 0..WINDOW-1 is in the window
  EPOCH_MODULO    : 4;
  ISSUES_PER_OPEN : 9;
  OPENS           : 3;
  LOSSES          : 2;   -- cells dropped for a CRC or double-bit error
  QUEUE_DEPTH     : 2;   -- CONTEXT_COUNT * WINDOW
  PULSE_DEPTH     : 3;

  -- The top ignores ctx_gap_expired of a context while its opened or closed
  -- pulse has not yet restarted every partition's timer.
  MASK_EXPIRY_AFTER_PULSE : true;

  -- A cell issued after an open reaches the sequence check only after the
  -- opened pulse has reached that partition.
  OPEN_BEFORE_FIRST_CELL  : true;

type
  ContextId  : scalarset(CONTEXT_COUNT);
  StackId    : scalarset(STACK_COUNT);
  Cseq       : 0..CSEQ_MODULO-1;
  Epoch      : 0..EPOCH_MODULO-1;
  IssueCount : 0..ISSUES_PER_OPEN;
  OpenCount  : 0..OPENS;
  SlotIndex  : 0..WINDOW-1;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  PulseIndex : 0..PULSE_DEPTH-1;

  ContextState : enum { Idle, Opened, Draining };
  Command      : enum { NoCommand, OpenCommand, CloseCommand };
  Pulse        : enum { OpenedPulse, ClosedPulse };

  -- generation, number and marked are checker state, not hardware
  Cell : record
    context    : ContextId;
    cseq       : Cseq;
    epoch      : Epoch;
    sseq       : IssueCount;
    corrupt    : boolean;
    generation : OpenCount;
    number     : IssueCount;
    marked     : array [StackId] of boolean;  -- issued before that timer's restart
  end;

  CellQueue : record
    count   : QueueCount;
    entries : array [QueueIndex] of Cell;
  end;

  CellSlot : record
    valid : boolean;
    cell  : Cell;
  end;

var
  -- Dequeue scheduler
  scheduler_open    : array [ContextId] of boolean;
  scheduler_opens   : array [ContextId] of OpenCount;
  issued            : array [ContextId] of IssueCount;
  outstanding       : array [ContextId] of 0..WINDOW;
  next_sseq         : array [ContextId] of array [StackId] of IssueCount;
  command           : array [ContextId] of Command;
  losses_left       : 0..LOSSES;

  -- Stacks up to the sequence check, in per-stack order
  returning         : array [StackId] of CellQueue;

  -- Partitions
  expected_sseq     : array [StackId] of array [ContextId] of IssueCount;
  partition_epoch   : array [StackId] of array [ContextId] of Epoch;
  expired           : array [StackId] of array [ContextId] of boolean;
  pulses            : array [StackId] of array [ContextId] of record
                        count   : 0..PULSE_DEPTH;
                        entries : array [PulseIndex] of Pulse;
                      end;

  -- Accepted cells on their way to the window, in any order
  staged            : array [StackId] of array [QueueIndex] of CellSlot;

  -- Context table and window
  context_state     : array [ContextId] of ContextState;
  window_epoch      : array [ContextId] of Epoch;
  window_generation : array [ContextId] of OpenCount;
  head              : array [ContextId] of Cseq;
  window            : array [ContextId] of array [SlotIndex] of CellSlot;
  released          : array [ContextId] of IssueCount;
  loss_count        : 0..LOSSES;
  open_error_count  : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function in_flight(context : ContextId; generation : OpenCount; number : IssueCount) : boolean;
begin
  for stack : StackId do
    for index : QueueIndex do
      if index < returning[stack].count then
        alias cell : returning[stack].entries[index] do
          if cell.context = context & cell.generation = generation & cell.number = number then
            return true;
          endif;
        endalias;
      endif;
      if staged[stack][index].valid then
        alias cell : staged[stack][index].cell do
          if cell.context = context & cell.generation = generation & cell.number = number then
            return true;
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  return false;
end;

function any_in_flight(context : ContextId) : boolean;
begin
  for stack : StackId do
    for index : QueueIndex do
      if index < returning[stack].count & returning[stack].entries[index].context = context then
        return true;
      endif;
      if staged[stack][index].valid & staged[stack][index].cell.context = context then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- A timer can expire only when every cell issued before its restart has
-- reached the window, because the timeout exceeds that latency.
function marked_in_flight(timer : StackId; context : ContextId) : boolean;
begin
  for stack : StackId do
    for index : QueueIndex do
      if index < returning[stack].count then
        alias cell : returning[stack].entries[index] do
          if cell.context = context & cell.marked[timer] then
            return true;
          endif;
        endalias;
      endif;
      if staged[stack][index].valid then
        alias cell : staged[stack][index].cell do
          if cell.context = context & cell.marked[timer] then
            return true;
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure restart_timer(timer : StackId; context : ContextId);
begin
  expired[timer][context] := false;
  for stack : StackId do
    for index : QueueIndex do
      if index < returning[stack].count & returning[stack].entries[index].context = context then
        returning[stack].entries[index].marked[timer] := true;
      endif;
      if staged[stack][index].valid & staged[stack][index].cell.context = context then
        staged[stack][index].cell.marked[timer] := true;
      endif;
    endfor;
  endfor;
end;

function pulse_pending(context : ContextId) : boolean;
begin
  return exists stack : StackId do pulses[stack][context].count > 0 endexists;
end;

function opened_pulse_pending(stack : StackId; context : ContextId) : boolean;
begin
  return exists index : PulseIndex do
           index < pulses[stack][context].count & pulses[stack][context].entries[index] = OpenedPulse
         endexists;
end;

function all_expired(context : ContextId) : boolean;
begin
  if MASK_EXPIRY_AFTER_PULSE & pulse_pending(context) then
    return false;
  endif;
  return forall stack : StackId do expired[stack][context] endforall;
end;

function slot_of(cseq : Cseq) : SlotIndex;
begin
  return cseq % WINDOW;
end;

function any_present(context : ContextId) : boolean;
begin
  return exists slot : SlotIndex do window[context][slot].valid endexists;
end;

procedure send_pulse(context : ContextId; pulse : Pulse);
begin
  for stack : StackId do
    alias queue : pulses[stack][context] do
      if queue.count = PULSE_DEPTH then
        error "pulse queue overflow";
      endif;
      queue.entries[queue.count] := pulse;
      queue.count := queue.count + 1;
    endalias;
  endfor;
end;

procedure clear_window(context : ContextId);
begin
  for slot : SlotIndex do
    window[context][slot].valid := false;
    undefine window[context][slot].cell;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Dequeue scheduler
-- ----------------------------------------------------------------------------
ruleset context : ContextId do

  rule "scheduler opens an idle context"
    !scheduler_open[context] & command[context] = NoCommand
    & context_state[context] = Idle & scheduler_opens[context] < OPENS
  ==>
  begin
    scheduler_open[context] := true;
    scheduler_opens[context] := scheduler_opens[context] + 1;
    issued[context] := 0;
    outstanding[context] := 0;
    for stack : StackId do
      next_sseq[context][stack] := 0;
    endfor;
    command[context] := OpenCommand;
  end;

  -- The scheduler must wait for ctx_idle. This rule breaks that once, and
  -- the context table judges the rising bit on the state that it samples.
  rule "scheduler raises the open bit of a draining context"
    !scheduler_open[context] & command[context] = NoCommand
    & context_state[context] = Draining & open_error_count = 0
  ==>
  begin
    open_error_count := 1;
  end;

  rule "scheduler closes"
    scheduler_open[context] & command[context] = NoCommand
  ==>
  begin
    scheduler_open[context] := false;
    command[context] := CloseCommand;
  end;

  ruleset stack : StackId do
    rule "scheduler issues a read"
      scheduler_open[context] & issued[context] < ISSUES_PER_OPEN
      & outstanding[context] < WINDOW & returning[stack].count < QUEUE_DEPTH
    ==>
    var cell : Cell;
    begin
      cell.context := context;
      cell.cseq := issued[context] % CSEQ_MODULO;
      cell.epoch := scheduler_opens[context] % EPOCH_MODULO;
      cell.sseq := next_sseq[context][stack];
      cell.corrupt := false;
      cell.generation := scheduler_opens[context];
      cell.number := issued[context];
      for timer : StackId do
        cell.marked[timer] := false;
      endfor;
      returning[stack].entries[returning[stack].count] := cell;
      returning[stack].count := returning[stack].count + 1;
      next_sseq[context][stack] := next_sseq[context][stack] + 1;
      issued[context] := issued[context] + 1;
      outstanding[context] := outstanding[context] + 1;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Stacks and partitions
-- ----------------------------------------------------------------------------
ruleset stack : StackId; index : QueueIndex do
  rule "stack returns a cell with a CRC or double-bit error"
    losses_left > 0 & index < returning[stack].count & !returning[stack].entries[index].corrupt
  ==>
  begin
    returning[stack].entries[index].corrupt := true;
    losses_left := losses_left - 1;
  end;
end;

ruleset stack : StackId do

  rule "partition checks a returned cell"
    returning[stack].count > 0
    & (!OPEN_BEFORE_FIRST_CELL
       | (command[returning[stack].entries[0].context] != OpenCommand
          & !opened_pulse_pending(stack, returning[stack].entries[0].context)))
  ==>
  var cell : Cell;
  var free : QueueCount;
  begin
    cell := returning[stack].entries[0];
    for index : QueueIndex do
      if index + 1 < returning[stack].count then
        returning[stack].entries[index] := returning[stack].entries[index + 1];
      endif;
    endfor;
    returning[stack].count := returning[stack].count - 1;
    undefine returning[stack].entries[returning[stack].count];

    alias context : cell.context do
      if cell.corrupt then
        -- dropped before the sequence check, no state change
      elsif cell.epoch != partition_epoch[stack][context] | cell.sseq < expected_sseq[stack][context] then
        if cell.generation = scheduler_opens[context] then
          error "valid cell dropped as stale at the sequence check";
        endif;
      else
        expected_sseq[stack][context] := cell.sseq + 1;
        free := QUEUE_DEPTH;
        for index : QueueIndex do
          if !staged[stack][index].valid then
            free := index;
          endif;
        endfor;
        if free = QUEUE_DEPTH then
          error "no staging room";
        endif;
        staged[stack][free].valid := true;
        staged[stack][free].cell := cell;
        restart_timer(stack, context);
      endif;
    endalias;
  end;

  ruleset context : ContextId do

    rule "partition takes an opened or closed pulse"
      pulses[stack][context].count > 0
    ==>
    begin
      alias queue : pulses[stack][context] do
        if queue.entries[0] = OpenedPulse then
          partition_epoch[stack][context] := (partition_epoch[stack][context] + 1) % EPOCH_MODULO;
          expected_sseq[stack][context] := 0;
        endif;
        for index : PulseIndex do
          if index + 1 < queue.count then
            queue.entries[index] := queue.entries[index + 1];
          endif;
        endfor;
        queue.count := queue.count - 1;
        undefine queue.entries[queue.count];
      endalias;
      restart_timer(stack, context);
    end;

    rule "gap timer expires"
      !expired[stack][context] & !marked_in_flight(stack, context)
    ==>
    begin
      expired[stack][context] := true;
    end;

  end;

  ruleset index : QueueIndex do
    rule "window takes a staged cell"
      staged[stack][index].valid
    ==>
    var cell : Cell;
    var offset : Cseq;
    begin
      cell := staged[stack][index].cell;
      staged[stack][index].valid := false;
      undefine staged[stack][index].cell;

      alias context : cell.context do
        offset := (cell.cseq + CSEQ_MODULO - head[context]) % CSEQ_MODULO;
        if context_state[context] = Idle | cell.epoch != window_epoch[context]
           | offset >= WINDOW | window[context][slot_of(cell.cseq)].valid then
          if cell.generation = scheduler_opens[context] then
            error "valid cell dropped at the window";
          endif;
        else
          window[context][slot_of(cell.cseq)].valid := true;
          window[context][slot_of(cell.cseq)].cell := cell;
          for timer : StackId do
            window[context][slot_of(cell.cseq)].cell.marked[timer] := false;
          endfor;
        endif;
      endalias;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Context table and release loop
-- ----------------------------------------------------------------------------
ruleset context : ContextId do

  rule "context table takes a command"
    command[context] != NoCommand
  ==>
  begin
    switch command[context]
    case OpenCommand:
      switch context_state[context]
      case Idle:
        context_state[context] := Opened;
        head[context] := 0;
        released[context] := 0;
        clear_window(context);
        window_epoch[context] := (window_epoch[context] + 1) % EPOCH_MODULO;
        window_generation[context] := window_generation[context] + 1;
        send_pulse(context, OpenedPulse);
      case Draining:
        open_error_count := 1;
      else
        error "open of an open context";
      endswitch;
    case CloseCommand:
      switch context_state[context]
      case Opened:
        context_state[context] := Draining;
        send_pulse(context, ClosedPulse);
      else
        error "close of a context that is not open";
      endswitch;
    endswitch;
    command[context] := NoCommand;
  end;

  rule "release loop releases the head"
    context_state[context] != Idle & window[context][slot_of(head[context])].valid
  ==>
  begin
    alias cell : window[context][slot_of(head[context])].cell do
      assert cell.context = context & cell.cseq = head[context]
             & cell.epoch = window_epoch[context] "released cell has another name";
      assert cell.generation = window_generation[context] "released cell is from an old open";
      assert cell.number = released[context] "release out of order";
    endalias;
    window[context][slot_of(head[context])].valid := false;
    undefine window[context][slot_of(head[context])].cell;
    head[context] := (head[context] + 1) % CSEQ_MODULO;
    released[context] := released[context] + 1;
    if scheduler_opens[context] = window_generation[context] then
      if outstanding[context] = 0 then
        error "advance with nothing outstanding";
      endif;
      outstanding[context] := outstanding[context] - 1;
    endif;
  end;

  rule "release loop skips a lost head"
    context_state[context] != Idle & !window[context][slot_of(head[context])].valid
    & any_present(context) & all_expired(context)
  ==>
  begin
    assert !in_flight(context, window_generation[context], released[context]) "skip of a cell still in flight";
    head[context] := (head[context] + 1) % CSEQ_MODULO;
    released[context] := released[context] + 1;
    loss_count := loss_count + 1;
    if scheduler_opens[context] = window_generation[context] then
      if outstanding[context] = 0 then
        error "advance with nothing outstanding";
      endif;
      outstanding[context] := outstanding[context] - 1;
    endif;
  end;

  rule "draining context becomes idle"
    context_state[context] = Draining & !any_present(context) & all_expired(context)
  ==>
  begin
    assert !any_in_flight(context) "idle with a cell in flight";
    context_state[context] := Idle;
    undefine head[context];
    undefine released[context];
  end;

end;

rule "every context closed and idle"
  forall context : ContextId do
    context_state[context] = Idle & !scheduler_open[context] & command[context] = NoCommand
    & scheduler_opens[context] = OPENS & !pulse_pending(context)
  endforall
  & forall stack : StackId do returning[stack].count = 0 endforall
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------
startstate
begin
  losses_left := LOSSES;
  loss_count := 0;
  open_error_count := 0;
  for context : ContextId do
    scheduler_open[context] := false;
    scheduler_opens[context] := 0;
    issued[context] := 0;
    outstanding[context] := 0;
    command[context] := NoCommand;
    context_state[context] := Idle;
    window_epoch[context] := 0;
    window_generation[context] := 0;
    undefine head[context];
    undefine released[context];
    clear_window(context);
    for stack : StackId do
      next_sseq[context][stack] := 0;
      expected_sseq[stack][context] := 0;
      partition_epoch[stack][context] := 0;
      expired[stack][context] := true;
      pulses[stack][context].count := 0;
      undefine pulses[stack][context].entries;
    endfor;
  endfor;
  for stack : StackId do
    returning[stack].count := 0;
    undefine returning[stack].entries;
    for index : QueueIndex do
      staged[stack][index].valid := false;
      undefine staged[stack][index].cell;
    endfor;
  endfor;
end;

invariant "partition and window epochs agree when no pulse is pending"
  forall context : ContextId do
    pulse_pending(context)
    | forall stack : StackId do partition_epoch[stack][context] = window_epoch[context] endforall
  endforall;

invariant "window holds only cells of its slot"
  forall context : ContextId do
    forall slot : SlotIndex do
      !window[context][slot].valid
      | (slot_of(window[context][slot].cell.cseq) = slot & window[context][slot].cell.context = context)
    endforall
  endforall;

liveness "every context can return to idle"
  forall context : ContextId do context_state[context] = Idle endforall;
