-- ============================================================================
-- window_pipeline.m : window write and release pipeline by cycle
-- ============================================================================

const
  CONTEXTS    : 2;
  PARTITIONS  : 2;
  BANKS       : 2;   -- bank = cseq[0] xor context[0], row = context
  WINDOW      : 2;
  CSEQ_MODULO : 4;
  CREDITS     : 2;   -- landing entries per bank
  QUEUE_DEPTH : 2;   -- header queue, credits of the banks that a macro serves
  LIVE_CELLS  : 4;   -- cells between staging and release read
  WAIT_LIMIT  : 3;   -- edges that a checked write may wait

  -- A landing or header write waits while a granted release of the same
  -- bank and row has not yet been read.
  HOLD_MATCHING_WRITE : true;

  -- A credit returns only when both the bank and the header write are done.
  CREDIT_AFTER_BOTH   : true;

type
  ContextId   : 0..CONTEXTS-1;
  PartitionId : 0..PARTITIONS-1;
  BankId      : 0..BANKS-1;
  Cseq        : 0..CSEQ_MODULO-1;
  Offset      : 0..WINDOW;          -- WINDOW is one beyond the window
  Credit      : 0..CREDITS;
  EntryIndex  : 0..CREDITS-1;
  QueueIndex  : 0..QUEUE_DEPTH-1;

  Cell : record
    context : ContextId;
    cseq    : Cseq;
  end;

  OptionalCell : record
    valid : boolean;
    cell  : Cell;
  end;

  BusState : enum { BusIdle, FirstTransfer, SecondTransfer };

  LandingEntry : record
    cell     : Cell;
    complete : boolean;
    checked  : boolean;
  end;

  -- Choices of one edge, BANKS or CONTEXTS meaning none
  PullChoice  : 0..BANKS;
  GrantChoice : 0..CONTEXTS;

var
  -- Partitions: staging, sampled pull and cell bus
  stage        : array [PartitionId] of array [BankId] of OptionalCell;
  selected     : array [PartitionId] of OptionalCell;
  bus          : array [PartitionId] of record
                   state : BusState;
                   cell  : Cell;
                 end;

  -- Pull scheduler
  pull         : array [PartitionId] of record
                   valid : boolean;
                   bank  : BankId;
                 end;
  pulled_last  : array [PartitionId] of boolean;
  credit       : array [BankId] of Credit;

  -- Landing buffers, oldest entry first
  landing      : array [BankId] of record
                   count   : 0..CREDITS;
                   entries : array [EntryIndex] of LandingEntry;
                 end;

  -- Header write queues, one per header macro
  header_queue : array [BankId] of record
                   count   : 0..QUEUE_DEPTH;
                   entries : array [QueueIndex] of Cell;
                 end;

  -- Macros: bank rows and header rows, indexed by context
  bank_memory   : array [BankId] of array [ContextId] of OptionalCell;
  header_memory : array [BankId] of array [ContextId] of OptionalCell;

  -- Presence, heads and the release pipeline
  presence     : array [ContextId] of array [0..WINDOW-1] of boolean;
  head         : array [ContextId] of Cseq;
  granted      : OptionalCell;      -- grant edge to address edge
  addressed    : OptionalCell;      -- address edge to macro read

  -- Checker state: cells between staging and release, and their writes
  live         : array [ContextId] of array [Cseq] of boolean;
  bank_done    : array [ContextId] of array [Cseq] of boolean;
  header_done  : array [ContextId] of array [Cseq] of boolean;
  bank_wait    : array [BankId] of 0..WAIT_LIMIT;
  header_wait  : array [BankId] of 0..WAIT_LIMIT;

-- ----------------------------------------------------------------------------
-- Mapping
-- ----------------------------------------------------------------------------
function bank_of(cell : Cell) : BankId;
begin
  return (cell.cseq % 2 + cell.context % 2) % 2;
end;

function slot_of(cseq : Cseq) : 0..WINDOW-1;
begin
  return cseq % WINDOW;
end;

function offset_of(cell : Cell) : Cseq;
begin
  return (cell.cseq + CSEQ_MODULO - head[cell.context]) % CSEQ_MODULO;
end;

-- Bank and row equal to a release that is granted but not yet read
function held(cell : Cell) : boolean;
begin
  if !HOLD_MATCHING_WRITE then
    return false;
  endif;
  return (granted.valid & granted.cell.context = cell.context & bank_of(granted.cell) = bank_of(cell))
       | (addressed.valid & addressed.cell.context = cell.context & bank_of(addressed.cell) = bank_of(cell));
end;

function live_count() : 0..CONTEXTS * CSEQ_MODULO;
var count : 0..CONTEXTS * CSEQ_MODULO;
begin
  count := 0;
  for c : ContextId do
    for s : Cseq do
      if live[c][s] then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

procedure count_wait(var wait : 0..WAIT_LIMIT; waiting : boolean);
begin
  if !waiting then
    wait := 0;
  elsif wait = WAIT_LIMIT then
    error "write waits too long";
  else
    wait := wait + 1;
  endif;
end;

procedure return_credit(cell : Cell);
begin
  credit[bank_of(cell)] := credit[bank_of(cell)] + 1;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------
ruleset pull0 : PullChoice; pull1 : PullChoice; grant : GrantChoice;
        source : 0..PARTITIONS; context : ContextId; offset : Offset do
rule "clock edge"
  -- pulls: a bank seen full and not pulled the cycle before, one pull per bank
  (pull0 = BANKS | (!pulled_last[0] & stage[0][pull0].valid & credit[pull0] > 0))
  & (pull1 = BANKS | (!pulled_last[1] & stage[1][pull1].valid & credit[pull1] > 0 & pull1 != pull0))
  -- grant: a ready context, and one must be granted when any is ready
  & (grant = CONTEXTS
       ? !(exists c : ContextId do presence[c][slot_of(head[c])] endexists)
       : presence[grant][slot_of(head[grant])])
  -- arrival: a new cell for a free staging register, at most one per edge
  & (source = PARTITIONS
     ? context = 0 & offset = 0
     : live_count() < LIVE_CELLS
       & !live[context][(head[context] + offset) % CSEQ_MODULO]
       & !stage[source][((head[context] + offset) % 2 + context % 2) % 2].valid)
==>
var read_bank    : BankId;
var read_busy    : boolean;
var written      : array [BankId] of boolean;
var old_bus      : array [PartitionId] of BusState;
var old_bus_cell : array [PartitionId] of Cell;
var cell         : Cell;
var pull_choice  : array [PartitionId] of PullChoice;
var arrival      : Cell;
begin
  pull_choice[0] := pull0;
  pull_choice[1] := pull1;
  arrival.context := context;
  arrival.cseq := (head[context] + offset) % CSEQ_MODULO;

  -- macro read of the release granted two edges ago
  read_busy := addressed.valid;
  if read_busy then
    read_bank := bank_of(addressed.cell);
    alias row : addressed.cell.context do
      assert bank_memory[read_bank][row].valid & bank_memory[read_bank][row].cell = addressed.cell
             "bank read returned another cell";
      assert header_memory[read_bank][row].valid & header_memory[read_bank][row].cell = addressed.cell
             "header read returned another cell";
      bank_memory[read_bank][row].valid := false;
      undefine bank_memory[read_bank][row].cell;
      header_memory[read_bank][row].valid := false;
      undefine header_memory[read_bank][row].cell;
    endalias;
    live[addressed.cell.context][addressed.cell.cseq] := false;
    bank_done[addressed.cell.context][addressed.cell.cseq] := false;
    header_done[addressed.cell.context][addressed.cell.cseq] := false;
  endif;

  -- window check and bank write from the oldest landing entry
  for bank : BankId do
    written[bank] := false;
    alias entry : landing[bank].entries[0] do
      if landing[bank].count > 0 & entry.complete then
        cell := entry.cell;
        if !entry.checked & (offset_of(cell) >= WINDOW | presence[cell.context][slot_of(cell.cseq)]) then
          -- window drop
          live[cell.context][cell.cseq] := false;
          return_credit(cell);
          written[bank] := true;
        else
          if !entry.checked then
            entry.checked := true;
            if header_queue[bank].count = QUEUE_DEPTH then
              error "header write queue overflow";
            endif;
            header_queue[bank].entries[header_queue[bank].count] := cell;
            header_queue[bank].count := header_queue[bank].count + 1;
          endif;
          count_wait(bank_wait[bank], (read_busy & read_bank = bank) | held(cell));
          if !(read_busy & read_bank = bank) & !held(cell) then
            if bank_memory[bank][cell.context].valid then
              error "bank write over a cell that is not yet read";
            endif;
            bank_memory[bank][cell.context].valid := true;
            bank_memory[bank][cell.context].cell := cell;
            bank_done[cell.context][cell.cseq] := true;
            written[bank] := true;
            if !CREDIT_AFTER_BOTH then
              return_credit(cell);
            endif;
          endif;
        endif;
      else
        bank_wait[bank] := 0;
      endif;
    endalias;
    if written[bank] then
      landing[bank].entries[0] := landing[bank].entries[1];
      landing[bank].count := landing[bank].count - 1;
      undefine landing[bank].entries[landing[bank].count];
    endif;
  endfor;

  -- header writes
  for macro : BankId do
    if header_queue[macro].count > 0 then
      cell := header_queue[macro].entries[0];
      count_wait(header_wait[macro], (read_busy & read_bank = macro) | held(cell));
      if !(read_busy & read_bank = macro) & !held(cell) then
        if header_memory[macro][cell.context].valid then
          error "header write over a header that is not yet read";
        endif;
        header_memory[macro][cell.context].valid := true;
        header_memory[macro][cell.context].cell := cell;
        header_done[cell.context][cell.cseq] := true;
        header_queue[macro].entries[0] := header_queue[macro].entries[1];
        header_queue[macro].count := header_queue[macro].count - 1;
        undefine header_queue[macro].entries[header_queue[macro].count];
      endif;
    else
      header_wait[macro] := 0;
    endif;
  endfor;

  -- credits and presence
  for c : ContextId do
    for s : Cseq do
      if live[c][s] & bank_done[c][s] & header_done[c][s] & !presence[c][slot_of(s)]
         & !(granted.valid & granted.cell.context = c & granted.cell.cseq = s)
         & !(addressed.valid & addressed.cell.context = c & addressed.cell.cseq = s) then
        presence[c][slot_of(s)] := true;
        cell.context := c;
        cell.cseq := s;
        if CREDIT_AFTER_BOTH then
          return_credit(cell);
        endif;
      endif;
    endfor;
  endfor;

  -- release pipeline
  addressed := granted;
  if grant = CONTEXTS then
    granted.valid := false;
    undefine granted.cell;
  else
    granted.valid := true;
    granted.cell.context := grant;
    granted.cell.cseq := head[grant];
    presence[grant][slot_of(head[grant])] := false;
    head[grant] := (head[grant] + 1) % CSEQ_MODULO;
  endif;

  -- landing capture from the cell buses
  for p : PartitionId do
    old_bus[p] := bus[p].state;
    old_bus_cell[p] := bus[p].cell;
  endfor;
  for p : PartitionId do
    if old_bus[p] = FirstTransfer then
      alias queue : landing[bank_of(old_bus_cell[p])] do
        if queue.count = CREDITS then
          error "landing buffer overwritten";
        endif;
        queue.entries[queue.count].cell := old_bus_cell[p];
        queue.entries[queue.count].complete := false;
        queue.entries[queue.count].checked := false;
        queue.count := queue.count + 1;
      endalias;
    elsif old_bus[p] = SecondTransfer then
      alias queue : landing[bank_of(old_bus_cell[p])] do
        for e : EntryIndex do
          if e < queue.count & queue.entries[e].cell = old_bus_cell[p] then
            queue.entries[e].complete := true;
          endif;
        endfor;
      endalias;
    endif;
  endfor;

  -- partitions: bus, sampled pull and staging
  for p : PartitionId do
    if old_bus[p] = FirstTransfer then
      bus[p].state := SecondTransfer;
    elsif selected[p].valid then
      bus[p].state := FirstTransfer;
      bus[p].cell := selected[p].cell;
    else
      bus[p].state := BusIdle;
      undefine bus[p].cell;
    endif;

    if pull[p].valid then
      assert stage[p][pull[p].bank].valid "pull of an empty staging register";
      selected[p] := stage[p][pull[p].bank];
      stage[p][pull[p].bank].valid := false;
      undefine stage[p][pull[p].bank].cell;
    else
      selected[p].valid := false;
      undefine selected[p].cell;
    endif;

    pulled_last[p] := pull_choice[p] != BANKS;
    if pull_choice[p] = BANKS then
      pull[p].valid := false;
      undefine pull[p].bank;
    else
      pull[p].valid := true;
      pull[p].bank := pull_choice[p];
      credit[pull_choice[p]] := credit[pull_choice[p]] - 1;
    endif;
  endfor;

  if source != PARTITIONS then
    stage[source][bank_of(arrival)].valid := true;
    stage[source][bank_of(arrival)].cell := arrival;
    live[context][arrival.cseq] := true;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------
startstate
begin
  for p : PartitionId do
    for b : BankId do
      stage[p][b].valid := false;
      undefine stage[p][b].cell;
    endfor;
    selected[p].valid := false;
    undefine selected[p].cell;
    bus[p].state := BusIdle;
    undefine bus[p].cell;
    pull[p].valid := false;
    undefine pull[p].bank;
    pulled_last[p] := false;
  endfor;
  for b : BankId do
    credit[b] := CREDITS;
    landing[b].count := 0;
    undefine landing[b].entries;
    header_queue[b].count := 0;
    undefine header_queue[b].entries;
    bank_wait[b] := 0;
    header_wait[b] := 0;
    for c : ContextId do
      bank_memory[b][c].valid := false;
      undefine bank_memory[b][c].cell;
      header_memory[b][c].valid := false;
      undefine header_memory[b][c].cell;
    endfor;
  endfor;
  for c : ContextId do
    head[c] := 0;
    for s : 0..WINDOW-1 do
      presence[c][s] := false;
    endfor;
    for s : Cseq do
      live[c][s] := false;
      bank_done[c][s] := false;
      header_done[c][s] := false;
    endfor;
  endfor;
  granted.valid := false;
  undefine granted.cell;
  addressed.valid := false;
  undefine addressed.cell;
end;

invariant "credits match cells in flight"
  forall b : BankId do
    credit[b] + landing[b].count <= CREDITS
  endforall;

invariant "present slot holds its cell in bank and header"
  forall c : ContextId do
    forall s : 0..WINDOW-1 do
      !presence[c][s]
      | exists q : Cseq do
          slot_of(q) = s & live[c][q] & bank_done[c][q] & header_done[c][q]
        endexists
    endforall
  endforall;
