-- ----------------------------------------------------------------------
-- adu_issue.m   Pseudo-channel issue pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  BANKS       : 2;
  DEPTH       : 3;
  WINDOW      : 2;
  LIVE        : 3;
  ROWS        : 2;
  COLUMNS     : 2;
  PASS_LIMIT  : 2;
  IDLE_LIMIT  : 2;
  SLOTS       : 2;
  WAIT_LIMIT  : 7;
  NONE        : LIVE;

type
  Bank        : 0..BANKS-1;
  Row         : 0..ROWS-1;
  Column      : 0..COLUMNS-1;
  Slot        : 0..LIVE-1;
  Pointer     : 0..LIVE;
  Class       : enum { Normal, Compute };
  Place       : enum { Window, Macro, Reading };
  Mode        : enum { SingleBank, Opening, Pim, Closing };
  Arrival     : enum { NoArrival, NormalArrival, ComputeArrival };
  Issue       : enum { Nothing, QueueCmd, SwitchCmd };

  -- One live entry, kept in arrival order across both classes
  Entry : record
    bank      : Bank;
    class     : Class;
    row       : Row;
    column    : Column;
    place     : Place;
  end;

  OpenRow : record
    valid     : boolean;
    row       : Row;
  end;

var
  count       : 0..LIVE;
  entry       : array [Slot] of Entry;

  cur         : array [Bank] of array [Class] of Pointer;
  nxt         : array [Bank] of array [Class] of Pointer;
  open_row    : array [Bank] of OpenRow;
  passes      : array [Bank] of 0..PASS_LIMIT;
  pointer     : Bank;

  mode        : Mode;
  idle        : 0..IDLE_LIMIT;
  credits     : 0..SLOTS;
  credit_in   : boolean;

  waited      : 0..WAIT_LIMIT;

  issued      : boolean;
  repeat      : boolean;
  lost_bus    : boolean;

-- ----------------------------------------------------------------------
-- Queue views
-- ----------------------------------------------------------------------

function in_queue(i: Pointer; b: Bank; k: Class): boolean;
begin
  return i < count & entry[i].bank = b & entry[i].class = k;
end;

function held(b: Bank; k: Class; p: Place): 0..LIVE;
var n: 0..LIVE;
begin
  n := 0;
  for i: Slot do
    if in_queue(i, b, k) & entry[i].place = p then n := n + 1; endif;
  endfor;
  return n;
end;

function queue_size(b: Bank; k: Class): 0..LIVE;
begin
  return held(b, k, Window) + held(b, k, Macro) + held(b, k, Reading);
end;

function oldest(b: Bank; k: Class; skip: Pointer): Pointer;
begin
  for i: Slot do
    if i != skip & in_queue(i, b, k) & entry[i].place = Window then
      return i;
    endif;
  endfor;
  return NONE;
end;

function head(b: Bank; k: Class): Pointer;
begin
  for i: Slot do
    if in_queue(i, b, k) then return i; endif;
  endfor;
  return NONE;
end;

function same_address_before(i: Slot; skip: Pointer): boolean;
begin
  for j: Slot do
    if j < i & j != skip & in_queue(j, entry[i].bank, Normal)
       & entry[j].place = Window
       & entry[j].row = entry[i].row & entry[j].column = entry[i].column then
      return true;
    endif;
  endfor;
  return false;
end;

-- Candidate of a queue as the pick rule defines it
function first_compute(): Pointer;
begin
  for i: Slot do
    if i < count & entry[i].class = Compute then return i; endif;
  endfor;
  return NONE;
end;

-- Row hits are looked for only among entries that class order lets go,
-- since a hit behind a waiting compute entry would hide an older entry
-- that may issue and stall the pseudo-channel.
function candidate(b: Bank; k: Class; skip: Pointer; row: OpenRow;
                   pass: 0..PASS_LIMIT): Pointer;
begin
  if k = Normal & row.valid & pass < PASS_LIMIT then
    for i: Slot do
      if i != skip & in_queue(i, b, Normal) & entry[i].place = Window
         & i < first_compute()
         & entry[i].row = row.row & !same_address_before(i, skip) then
        return i;
      endif;
    endfor;
  endif;
  return oldest(b, k, skip);
end;

function holds_compute(): boolean;
begin
  return first_compute() != NONE;
end;

-- Open row and pass count that follow the issue of entry i
function row_after(b: Bank; i: Pointer): OpenRow;
var r: OpenRow;
begin
  r := open_row[b];
  if i != NONE then
    if entry[i].class = Normal then
      r.valid := true;
      r.row := entry[i].row;
    endif;
  endif;
  return r;
end;

function passes_after(b: Bank; i: Pointer): 0..PASS_LIMIT;
begin
  if i = NONE then return passes[b]; endif;
  if entry[i].class != Normal then return passes[b]; endif;
  if i = head(b, Normal) then return 0; endif;
  if passes[b] = PASS_LIMIT then
    error "entry passed the oldest entry beyond the pass limit";
  endif;
  return passes[b] + 1;
end;

-- Normal candidates may go only while no older compute waits
function may_issue(b: Bank): boolean;
begin
  return cur[b][Normal] != NONE & cur[b][Normal] < first_compute();
end;

-- ----------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------

ruleset arrive: Arrival; ab: Bank; ar: Row; ac: Column; pulse: boolean do
  rule "ctl_clk edge"
    (arrive = NormalArrival
     | (ar = 0 & ac = 0 & (arrive = ComputeArrival | ab = 0)))
    & (arrive != NormalArrival
       | (count < LIVE & queue_size(ab, Normal) < DEPTH))
    & (arrive != ComputeArrival
       | (count < LIVE & queue_size(ab, Compute) < DEPTH))
    & (!pulse | credits + (credit_in ? 1 : 0) < SLOTS)
  ==>
  var
    command   : Issue;
    gb        : Bank;
    gk        : Class;
    granted   : Pointer;
    refill    : array [Class] of Pointer;
    bus_busy  : array [Class] of boolean;
    place     : Place;
    removed   : Pointer;
    base      : Pointer;
    written   : Pointer;
    b         : Bank;
    n_row     : array [Bank] of OpenRow;
    n_pass    : array [Bank] of 0..PASS_LIMIT;
    n_mode    : Mode;
    taken     : boolean;
    k         : Class;
    landed    : array [Class] of Pointer;
    waiting   : boolean;
  begin
    waiting := count > 0 & credits > 0;
    command := Nothing;
    granted := NONE;
    gb := 0;
    gk := Normal;
    n_mode := mode;

    -- Pick and command register
    if credits > 0 then
      switch mode
      case Opening:
        command := SwitchCmd;
        n_mode := Pim;

      case Closing:
        command := SwitchCmd;
        n_mode := SingleBank;

      case Pim:
        if (count > 0 & entry[0].class = Normal)
           | (!holds_compute() & idle = IDLE_LIMIT) then
          command := SwitchCmd;
          n_mode := Closing;
        elsif count > 0 & cur[entry[0].bank][Compute] = 0 then
          command := QueueCmd;
          gb := entry[0].bank;
          gk := Compute;
          granted := 0;
        endif;

      case SingleBank:
        if count > 0 & entry[0].class = Compute then
          command := SwitchCmd;
          n_mode := Opening;
        else
          taken := false;
          for n := 1 to BANKS do
            b := (pointer + n) % BANKS;
            if !taken & may_issue(b) then
              taken := true;
              command := QueueCmd;
              gb := b;
              gk := Normal;
              granted := cur[b][Normal];
            endif;
          endfor;
        endif;
      endswitch;
    endif;

    -- Rules every queue command must meet
    if command = QueueCmd then
      if !in_queue(granted, gb, gk) | entry[granted].place != Window then
        error "command issued from outside the window";
      endif;
      if gk = Compute & granted != 0 then
        error "compute command ahead of an older entry";
      endif;
      if gk = Normal then
        if granted > first_compute() then
          error "normal command ahead of an older compute entry";
        endif;
        if same_address_before(granted, NONE) then
          error "entry passed an older entry to the same address";
        endif;
        if granted != head(gb, Normal)
           & !(open_row[gb].valid & open_row[gb].row = entry[granted].row) then
          error "entry passed the oldest entry without a row hit";
        endif;
        if mode != SingleBank then error "normal command outside single-bank mode"; endif;
      else
        if mode != Pim then error "compute command outside all-bank-PIM mode"; endif;
      endif;
    endif;

    -- Open row and passes after the pick
    for x: Bank do
      n_row[x] := open_row[x];
      n_pass[x] := passes[x];
    endfor;
    if command = QueueCmd then
      n_row[gb] := row_after(gb, granted);
      n_pass[gb] := passes_after(gb, granted);
    endif;

    -- Refill selection from the registered window
    for k: Class do
      bus_busy[k] := false;
      refill[k] := NONE;
      for i: Slot do
        if i < count & entry[i].class = k & entry[i].place = Reading then
          bus_busy[k] := true;
        endif;
      endfor;
      for i: Slot do
        if refill[k] = NONE & i < count & entry[i].class = k
           & entry[i].place = Macro
           & held(entry[i].bank, k, Window) + held(entry[i].bank, k, Reading) < WINDOW then
          refill[k] := i;
        endif;
      endfor;
    endfor;

    -- Arrival placement
    lost_bus := false;
    -- A slot freed by this cycle's grant counts as free, so that a stream
    -- into one bank keeps issuing every cycle at W = 1.
    place := Macro;
    if arrive = NormalArrival | arrive = ComputeArrival then
      k := (arrive = NormalArrival) ? Normal : Compute;
      if held(ab, k, Macro) + held(ab, k, Reading) = 0
         & held(ab, k, Window)
           - ((command = QueueCmd & gb = ab & gk = k) ? 1 : 0) < WINDOW then
        if bus_busy[k] then
          lost_bus := held(ab, k, Window) = 0;
        else
          place := Window;
        endif;
      endif;
    endif;

    -- Refill data lands and the next refill read is taken
    for c: Class do
      landed[c] := NONE;
    endfor;
    for i: Slot do
      if i < count & entry[i].place = Reading then
        entry[i].place := Window;
        landed[entry[i].class] := i;
      endif;
    endfor;
    for c: Class do
      if refill[c] != NONE then entry[refill[c]].place := Reading; endif;
    endfor;

    -- Remove the issued entry and renumber
    removed := (command = QueueCmd) ? granted : NONE;
    if removed != NONE then
      for i: Slot do
        if i >= removed & i + 1 < count then entry[i] := entry[i+1]; endif;
      endfor;
      count := count - 1;
      undefine entry[count];
      for x: Bank do
        for c: Class do
          if cur[x][c] != NONE & cur[x][c] > removed then cur[x][c] := cur[x][c] - 1; endif;
          if nxt[x][c] != NONE & nxt[x][c] > removed then nxt[x][c] := nxt[x][c] - 1; endif;
        endfor;
      endfor;
      for c: Class do
        if landed[c] != NONE & landed[c] > removed then landed[c] := landed[c] - 1; endif;
      endfor;
    endif;

    -- Append the arrival
    if arrive = NormalArrival | arrive = ComputeArrival then
      entry[count].bank := ab;
      entry[count].place := place;
      if arrive = NormalArrival then
        entry[count].class := Normal;
        entry[count].row := ar;
        entry[count].column := ac;
      else
        entry[count].class := Compute;
      endif;
      if place = Window then landed[entry[count].class] := count; endif;
      count := count + 1;
    endif;

    open_row := n_row;
    passes := n_pass;

    -- Candidate registers, selected by the grant
    for x: Bank do
      for c: Class do
        base := (command = QueueCmd & gb = x & gk = c) ? nxt[x][c] : cur[x][c];

        -- A compute command lets later normal entries go, so the normal
        -- candidates are reloaded from the window. The batch has to close
        -- before the next normal command, which leaves two cycles for it.
        if command = QueueCmd & gk = Compute & c = Normal then
          base := candidate(x, c, NONE, open_row[x], passes[x]);
        endif;

        -- The entry written at this edge is the youngest of its queue, so it
        -- takes over only an empty queue or a row miss when it hits.
        written := landed[c];
        if written != NONE & in_queue(written, x, c) then
          if base = NONE then
            base := written;
          elsif c = Normal & written < first_compute()
                & passes[x] < PASS_LIMIT & open_row[x].valid
                & entry[written].row = open_row[x].row
                & entry[base].row != open_row[x].row then
            base := written;
          endif;
        endif;

        if base != candidate(x, c, NONE, open_row[x], passes[x]) then
          error "registered candidate differs from the pick rule";
        endif;

        cur[x][c] := base;
        if base != NONE then
          nxt[x][c] := candidate(x, c, base, row_after(x, base), passes_after(x, base));
        else
          nxt[x][c] := NONE;
        endif;
      endfor;
    endfor;

    -- Batch state and credits
    if n_mode = Pim & !holds_compute() then
      idle := (idle = IDLE_LIMIT) ? IDLE_LIMIT : idle + 1;
    else
      idle := 0;
    endif;
    mode := n_mode;

    -- Cycles with a credit in which the oldest entry did not leave
    if removed = 0 | count = 0 then
      waited := 0;
    elsif waiting then
      if waited = WAIT_LIMIT then error "oldest entry starved"; endif;
      waited := waited + 1;
    endif;

    credits := credits - ((command = Nothing) ? 0 : 1) + (credit_in ? 1 : 0);
    credit_in := pulse;

    repeat := issued & command = QueueCmd & gb = pointer;
    issued := command = QueueCmd;
    if command = QueueCmd then pointer := gb; endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate "after reset"
begin
  count := 0;
  undefine entry;
  for b: Bank do
    for k: Class do
      cur[b][k] := NONE;
      nxt[b][k] := NONE;
    endfor;
    open_row[b].valid := false;
    undefine open_row[b].row;
    passes[b] := 0;
  endfor;
  pointer := BANKS - 1;
  mode := SingleBank;
  idle := 0;
  credits := 0;
  credit_in := false;
  waited := 0;
  issued := false;
  repeat := false;
  lost_bus := false;
endstartstate;

-- ----------------------------------------------------------------------
-- Window and macro
-- ----------------------------------------------------------------------

invariant "window holds at most W entries a queue"
  forall b: Bank do forall k: Class do
    held(b, k, Window) + held(b, k, Reading) <= WINDOW
  endforall endforall;

invariant "window holds the oldest entries of its queue"
  forall i: Slot do forall j: Slot do
    (i < j & j < count & entry[i].bank = entry[j].bank
     & entry[i].class = entry[j].class & entry[i].place = Macro)
    -> entry[j].place = Macro
  endforall endforall;

invariant "one refill read a class"
  forall i: Slot do forall j: Slot do
    (i < j & j < count & entry[i].class = entry[j].class
     & entry[i].place = Reading) -> entry[j].place != Reading
  endforall endforall;

invariant "queue depth"
  forall b: Bank do forall k: Class do queue_size(b, k) <= DEPTH endforall endforall;

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

cover "one bank issues back to back"
  repeat;

cover "arrival lost the write bus to a refill with its window empty"
  lost_bus;

-- No entry can pass the oldest at W = 1
cover "oldest entry passed up to the limit"
  WINDOW = 1 | exists b: Bank do passes[b] = PASS_LIMIT endexists;

cover "compute entries wait in two banks"
  exists i: Slot do exists j: Slot do
    i < j & j < count & entry[i].class = Compute & entry[j].class = Compute
    & entry[i].bank != entry[j].bank
  endexists endexists;
