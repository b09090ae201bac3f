-- ----------------------------------------------------------------------
-- adu_msg.m   Crossbar, barrier and link message model
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  PORTS       : 2;
  PARTS       : 2;
  LINKS       : 2;
  REQS        : 2;
  TOTAL       : 3;
  XB_CREDITS  : 2;
  LINK_DEPTH  : 2;
  SLOTS       : 5;
  HELD        : 1;
  RESET_SEQ   : 2;
  ALLCH_SEQ   : 5;

type
  Port        : 0..PORTS-1;
  Part        : scalarset(PARTS);
  Link        : scalarset(LINKS);
  Index       : 0..REQS-1;
  Count       : 0..SLOTS;

  Kind        : enum { Normal, Compute, AllChannel };
  Status      : enum { Idle, Accepted, Sent, Queued, Issued };
  Command     : enum { SingleCmd, ComputeCmd, AllChannelCmd, SwitchCmd };

  -- Issue stage's view of a link, with the direction of the all-bank step
  LinkMode    : enum { Unknown, SingleBank, Opening, Pim, Closing };

  -- Controller's view of the memory
  MemMode     : enum { MemUnknown, MemSingle, MemAllBank, MemPim };

  Request : record
    status    : Status;
    kind      : Kind;
    part      : Part;
    link      : Link;
  end;

  Ref : record
    port      : Port;
    index     : Index;
  end;

  Fifo : record
    count     : 0..XB_CREDITS;
    entry     : array [0..XB_CREDITS-1] of Ref;
  end;

  LinkState : record
    count     : 0..LINK_DEPTH;
    entry     : array [0..LINK_DEPTH-1] of Ref;
    mode      : LinkMode;
    credits   : Count;
    busy      : Count;
    memory    : MemMode;
  end;

  Partition : record
    fifo      : Fifo;
    link      : array [Link] of LinkState;
    ready     : boolean;
    phase     : boolean;
  end;

  Flight : record
    ready     : boolean;
    phase     : boolean;
  end;

var
  request     : array [Port] of array [Index] of Request;
  offered     : 0..TOTAL;
  accepted    : array [Port] of 0..REQS;
  running     : boolean;

  xb_credit   : array [Part] of 0..XB_CREDITS;
  xb_pointer  : array [Part] of Port;
  ac_pending  : boolean;
  ac_port     : Port;
  ac_pointer  : Port;

  part        : array [Part] of Partition;

  station     : array [Part] of Flight;
  top_in      : array [Part] of Flight;
  released    : boolean;
  go_station  : boolean;
  go          : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function has_head(p: Port): boolean;
begin
  return accepted[p] > 0 & request[p][accepted[p]-1].status = Accepted;
end;

function head_kind(p: Port): Kind;
begin
  return request[p][accepted[p]-1].kind;
end;

function wants(p: Port; c: Part): boolean;
begin
  return has_head(p) & head_kind(p) != AllChannel
         & request[p][accepted[p]-1].part = c;
end;

function wants_allch(p: Port): boolean;
begin
  return has_head(p) & head_kind(p) = AllChannel;
end;

function kind_of(r: Ref): Kind;
begin
  return request[r.port][r.index].kind;
end;

-- Round robin starts after the port taken last
function xb_winner(c: Part): Port;
var p: Port;
begin
  p := xb_pointer[c];
  for n := 1 to PORTS do
    p := (xb_pointer[c] + n) % PORTS;
    if wants(p, c) then return p; endif;
  endfor;
  error "no port wants this channel";
  return p;
end;

function ac_winner(): Port;
var p: Port;
begin
  p := ac_pointer;
  for n := 1 to PORTS do
    p := (ac_pointer + n) % PORTS;
    if wants_allch(p) then return p; endif;
  endfor;
  error "no all-channel operation waits";
  return p;
end;

function compute_before(c: Part; l: Link; i: 0..LINK_DEPTH-1): boolean;
begin
  for j := 0 to LINK_DEPTH-1 do
    if j < i & kind_of(part[c].link[l].entry[j]) = Compute then
      return true;
    endif;
  endfor;
  return false;
end;

function holds_compute(c: Part; l: Link): boolean;
begin
  for j := 0 to LINK_DEPTH-1 do
    if j < part[c].link[l].count
       & kind_of(part[c].link[l].entry[j]) = Compute then
      return true;
    endif;
  endfor;
  return false;
end;

function allch_waits(c: Part): boolean;
begin
  return part[c].fifo.count > 0
         & kind_of(part[c].fifo.entry[0]) = AllChannel;
end;

function barrier_ready(c: Part): boolean;
var ok: boolean;
begin
  ok := true;
  for l: Link do
    alias ls: part[c].link[l] do
      if running then
        ok := ok & ls.count = 0 & ls.mode = SingleBank
              & ls.credits >= ALLCH_SEQ;
      else
        ok := ok & ls.mode = Unknown & ls.credits >= RESET_SEQ;
      endif;
    endalias;
  endfor;
  return ok & (!running | allch_waits(c));
end;

-- ----------------------------------------------------------------------
-- Controller side of a link
-- ----------------------------------------------------------------------

procedure deliver(c: Part; l: Link; command: Command; target: MemMode);
begin
  alias ls: part[c].link[l] do
    if ls.credits = 0 then error "command sent without a link credit"; endif;
    if ls.busy = SLOTS then error "controller slot overrun"; endif;
    ls.credits := ls.credits - 1;
    ls.busy := ls.busy + 1;

    -- The controller holds at most HELD commands and retires any more at
    -- once. This keeps the credit counts small.
    if ls.busy > HELD then
      ls.busy := ls.busy - 1;
      ls.credits := ls.credits + 1;
    endif;

    switch command
    case SingleCmd:
      if ls.memory != MemSingle then error "single-bank command outside single-bank mode"; endif;
    case ComputeCmd, AllChannelCmd:
      if ls.memory != MemPim then error "compute command outside all-bank-PIM mode"; endif;
    case SwitchCmd:
      switch target
      case MemAllBank:
        if ls.memory = MemAllBank then error "switch to all-bank from all-bank"; endif;
      case MemPim, MemSingle:
        if ls.memory != MemAllBank then error "switch that skips all-bank"; endif;
      else
        error "switch to an unknown mode";
      endswitch;
      ls.memory := target;
    endswitch;
  endalias;
end;

procedure check_target(c: Part; l: Link; r: Ref);
begin
  alias rq: request[r.port][r.index] do
    if rq.status != Queued then error "element issued twice or never queued"; endif;
    if rq.part != c | rq.link != l then error "element issued on the wrong link"; endif;
  endalias;
end;

procedure remove_entry(c: Part; l: Link; i: 0..LINK_DEPTH-1);
begin
  alias ls: part[c].link[l] do
    request[ls.entry[i].port][ls.entry[i].index].status := Issued;
    undefine request[ls.entry[i].port][ls.entry[i].index].kind;
    undefine request[ls.entry[i].port][ls.entry[i].index].part;
    undefine request[ls.entry[i].port][ls.entry[i].index].link;
    for j := 0 to LINK_DEPTH-1 do
      if j >= i & j + 1 < ls.count then
        ls.entry[j] := ls.entry[j+1];
      endif;
    endfor;
    ls.count := ls.count - 1;
    undefine ls.entry[ls.count];
  endalias;
end;

procedure pop_fifo(c: Part);
begin
  alias f: part[c].fifo do
    for j := 0 to XB_CREDITS-1 do
      if j + 1 < f.count then f.entry[j] := f.entry[j+1]; endif;
    endfor;
    f.count := f.count - 1;
    undefine f.entry[f.count];
  endalias;
  if xb_credit[c] = XB_CREDITS then error "crossbar credit returned past its limit"; endif;
  xb_credit[c] := xb_credit[c] + 1;
end;

procedure push_fifo(c: Part; r: Ref);
begin
  if xb_credit[c] = 0 then error "element sent without a crossbar credit"; endif;
  if part[c].fifo.count = XB_CREDITS then error "partition input overrun"; endif;
  xb_credit[c] := xb_credit[c] - 1;
  part[c].fifo.entry[part[c].fifo.count] := r;
  part[c].fifo.count := part[c].fifo.count + 1;
end;

-- ----------------------------------------------------------------------
-- Fabric ports
-- ----------------------------------------------------------------------

ruleset p: Port; k: Kind; c: Part; l: Link do
  rule "port accepts an element request"
    running & !has_head(p) & accepted[p] < REQS & k != AllChannel
    & offered < TOTAL
  ==>
  begin
    offered := offered + 1;
    alias rq: request[p][accepted[p]] do
      rq.status := Accepted;
      rq.kind := k;
      rq.part := c;
      rq.link := l;
    endalias;
    accepted[p] := accepted[p] + 1;
  endrule;
endruleset;

ruleset p: Port do
  rule "port accepts an all-channel operation"
    running & !has_head(p) & accepted[p] < REQS & offered < TOTAL
  ==>
  begin
    offered := offered + 1;
    request[p][accepted[p]].status := Accepted;
    request[p][accepted[p]].kind := AllChannel;
    accepted[p] := accepted[p] + 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------

ruleset c: Part do
  rule "channel grants an element"
    !ac_pending & xb_credit[c] > 0 & exists p: Port do wants(p, c) endexists
  ==>
  var p: Port; r: Ref;
  begin
    p := xb_winner(c);
    r.port := p;
    r.index := accepted[p] - 1;
    request[p][r.index].status := Sent;
    push_fifo(c, r);
    xb_pointer[c] := p;
  endrule;
endruleset;

rule "all-channel arbiter takes an operation"
  !ac_pending & exists p: Port do wants_allch(p) endexists
==>
begin
  ac_port := ac_winner();
  ac_pending := true;
endrule;

rule "all-channel operation sent to every channel"
  ac_pending & forall c: Part do xb_credit[c] > 0 endforall
==>
var r: Ref;
begin
  r.port := ac_port;
  r.index := accepted[ac_port] - 1;
  request[r.port][r.index].status := Sent;
  for c: Part do push_fifo(c, r); endfor;
  ac_pointer := ac_port;
  ac_pending := false;
  undefine ac_port;
endrule;

-- ----------------------------------------------------------------------
-- Partition input and mapper
-- ----------------------------------------------------------------------

ruleset c: Part do
  rule "partition maps an element"
    part[c].fifo.count > 0 & !allch_waits(c)
    & part[c].link[request[part[c].fifo.entry[0].port][part[c].fifo.entry[0].index].link].count < LINK_DEPTH
  ==>
  var r: Ref; l: Link;
  begin
    r := part[c].fifo.entry[0];
    l := request[r.port][r.index].link;
    if request[r.port][r.index].part != c then error "element reached the wrong partition"; endif;
    request[r.port][r.index].status := Queued;
    part[c].link[l].entry[part[c].link[l].count] := r;
    part[c].link[l].count := part[c].link[l].count + 1;
    pop_fifo(c);
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Issue stage of a link
-- ----------------------------------------------------------------------

ruleset c: Part; l: Link; i: 0..LINK_DEPTH-1 do
  rule "normal command"
    i < part[c].link[l].count
    & kind_of(part[c].link[l].entry[i]) = Normal & !compute_before(c, l, i)
    & part[c].link[l].mode = SingleBank & part[c].link[l].credits > 0
  ==>
  begin
    check_target(c, l, part[c].link[l].entry[i]);
    deliver(c, l, SingleCmd, MemSingle);
    remove_entry(c, l, i);
  endrule;
endruleset;

ruleset c: Part; l: Link do
  rule "compute command"
    part[c].link[l].count > 0
    & kind_of(part[c].link[l].entry[0]) = Compute
    & part[c].link[l].mode = Pim & part[c].link[l].credits > 0
  ==>
  begin
    check_target(c, l, part[c].link[l].entry[0]);
    deliver(c, l, ComputeCmd, MemPim);
    remove_entry(c, l, 0);
  endrule;

  rule "batch opens"
    part[c].link[l].count > 0
    & kind_of(part[c].link[l].entry[0]) = Compute
    & part[c].link[l].mode = SingleBank & part[c].link[l].credits > 0
  ==>
  begin
    deliver(c, l, SwitchCmd, MemAllBank);
    part[c].link[l].mode := Opening;
  endrule;

  rule "batch enters all-bank-PIM"
    part[c].link[l].mode = Opening & part[c].link[l].credits > 0
  ==>
  begin
    deliver(c, l, SwitchCmd, MemPim);
    part[c].link[l].mode := Pim;
  endrule;

  -- Idle close is free to happen in any cycle without a compute entry,
  -- which covers the 8-cycle timeout and the wait of an all-channel
  -- operation.
  rule "batch closes"
    part[c].link[l].mode = Pim & part[c].link[l].credits > 0
    & ((part[c].link[l].count > 0
        & kind_of(part[c].link[l].entry[0]) = Normal)
       | !holds_compute(c, l))
  ==>
  begin
    deliver(c, l, SwitchCmd, MemAllBank);
    part[c].link[l].mode := Closing;
  endrule;

  rule "batch returns to single-bank"
    part[c].link[l].mode = Closing & part[c].link[l].credits > 0
  ==>
  begin
    deliver(c, l, SwitchCmd, MemSingle);
    part[c].link[l].mode := SingleBank;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Controller
-- ----------------------------------------------------------------------

ruleset c: Part; l: Link do
  rule "controller retires a command and returns its credit"
    part[c].link[l].busy > 0
  ==>
  begin
    part[c].link[l].busy := part[c].link[l].busy - 1;
    part[c].link[l].credits := part[c].link[l].credits + 1;
  endrule;

  rule "controller returns its free slots after reset"
    part[c].link[l].credits + part[c].link[l].busy < SLOTS
  ==>
  begin
    part[c].link[l].credits := SLOTS - part[c].link[l].busy;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Barrier
-- ----------------------------------------------------------------------

ruleset c: Part do
  rule "partition raises bar_ready"
    !part[c].ready & barrier_ready(c)
  ==>
  begin
    part[c].ready := true;
  endrule;

  rule "ready flight to the station"
    station[c].ready != part[c].ready | station[c].phase != part[c].phase
  ==>
  begin
    station[c].ready := part[c].ready;
    station[c].phase := part[c].phase;
  endrule;

  rule "ready flight to the top"
    top_in[c] != station[c]
  ==>
  begin
    top_in[c] := station[c];
  endrule;
endruleset;

rule "top releases the barrier"
  forall c: Part do top_in[c].ready & top_in[c].phase = released endforall
==>
begin
  released := !released;
endrule;

rule "go flight to the station"
  go_station != released
==>
begin
  go_station := released;
endrule;

-- Every bar_go register is loaded in the same cycle, and every waiting
-- partition acts on it at the next edge, so the whole lockstep sequence
-- is one step here.
rule "go reaches the partitions"
  go != go_station
==>
var taken: 0..PARTS; r: Ref;
begin
  go := go_station;
  undefine r;
  taken := 0;
  for c: Part do
    if running & allch_waits(c) then
      r := part[c].fifo.entry[0];
    endif;
  endfor;

  for c: Part do
    if part[c].ready & go != part[c].phase then
      taken := taken + 1;
      part[c].ready := false;
      part[c].phase := !part[c].phase;

      if running then
        if !allch_waits(c) then error "go taken with no all-channel operation"; endif;
        if isundefined(r.port) | part[c].fifo.entry[0] != r then
          error "partitions released on different all-channel operations";
        endif;
        if request[r.port][r.index].status != Sent then error "all-channel operation issued twice"; endif;
        for l: Link do
          deliver(c, l, SwitchCmd, MemAllBank);
          deliver(c, l, SwitchCmd, MemPim);
          deliver(c, l, AllChannelCmd, MemPim);
          deliver(c, l, SwitchCmd, MemAllBank);
          deliver(c, l, SwitchCmd, MemSingle);
        endfor;
        pop_fifo(c);
      else
        for l: Link do
          deliver(c, l, SwitchCmd, MemAllBank);
          deliver(c, l, SwitchCmd, MemSingle);
          part[c].link[l].mode := SingleBank;
        endfor;
      endif;
    endif;
  endfor;

  if taken != 0 & taken != PARTS then
    error "links left the barrier in different cycles";
  endif;

  if taken = PARTS then
    if running then
      request[r.port][r.index].status := Issued;
      undefine request[r.port][r.index].kind;
    endif;
    running := true;
  endif;
endrule;

-- Every rule but this one moves an element, a credit, a mode or a barrier
-- bit forward, so the state graph has no other cycle, and a state with no
-- rule enabled is a deadlock.
rule "all accepted requests issued"
  running & forall p: Port do forall i: Index do
    request[p][i].status = Idle | request[p][i].status = Issued
  endforall endforall
==>
begin
endrule;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate "after reset"
begin
  undefine request;
  for p: Port do
    for i: Index do request[p][i].status := Idle; endfor;
    accepted[p] := 0;
  endfor;
  offered := 0;
  running := false;

  for c: Part do
    xb_credit[c] := XB_CREDITS;
    xb_pointer[c] := PORTS - 1;
  endfor;
  ac_pending := false;
  undefine ac_port;
  ac_pointer := PORTS - 1;

  undefine part;
  for c: Part do
    part[c].fifo.count := 0;
    for l: Link do
      part[c].link[l].count := 0;
      part[c].link[l].mode := Unknown;
      part[c].link[l].credits := 0;
      part[c].link[l].busy := 0;
      part[c].link[l].memory := MemUnknown;
    endfor;
    part[c].ready := false;
    part[c].phase := false;
    station[c].ready := false;
    station[c].phase := false;
    top_in[c].ready := false;
    top_in[c].phase := false;
  endfor;
  released := false;
  go_station := false;
  go := false;
endstartstate;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "crossbar credit owned by one place"
  forall c: Part do xb_credit[c] + part[c].fifo.count = XB_CREDITS endforall;

invariant "link slot owned by one place"
  forall c: Part do forall l: Link do
    part[c].link[l].credits + part[c].link[l].busy <= SLOTS
  endforall endforall;

invariant "pending all-channel operation stays at its port"
  ac_pending -> wants_allch(ac_port);

-- ----------------------------------------------------------------------
-- Order
-- ----------------------------------------------------------------------

-- A waiting partition that sees a released phase outside the common
-- bar_go load would leave the barrier alone.
invariant "no stale go"
  forall c: Part do !(part[c].ready & go != part[c].phase) endforall;

invariant "all-channel operations in one order at every partition"
  forall c: Part do
    allch_waits(c) ->
      forall d: Part do
        allch_waits(d) -> part[d].fifo.entry[0] = part[c].fifo.entry[0]
      endforall
  endforall;

invariant "a waiting all-channel operation holds back every later element"
  forall c: Part do part[c].ready & running -> allch_waits(c) endforall;

-- ----------------------------------------------------------------------
-- Cases reached
-- ----------------------------------------------------------------------


cover "two all-channel operations wait at once"
  ac_pending & exists p: Port do p != ac_port & wants_allch(p) endexists;

cover "all-channel operation waits behind a batch"
  exists c: Part do exists l: Link do
    allch_waits(c) & part[c].link[l].mode = Pim
  endexists endexists;

cover "partition held by a missing link credit"
  exists c: Part do exists d: Part do
    part[c].ready & !part[d].ready & allch_waits(d)
    & exists l: Link do part[d].link[l].credits < ALLCH_SEQ endexists
  endexists endexists;
