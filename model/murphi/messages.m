-- L15I miss and fill protocol at message level

const
  PORTS:    2;
  BANKS:    2;
  WAYS:     2;
  NEAR:     3;
  ENTRIES:  2;
  REQUESTS: 2;

type
  Port:      scalarset(PORTS);
  Bank:      0..BANKS-1;
  Way:       0..WAYS-1;
  Near:      scalarset(NEAR);
  Entry:     0..ENTRIES-1;
  Slot:      0..REQUESTS-1;
  Count:     0..REQUESTS;

  -- E_LINE: clean line decoded, waiting for the fill bus
  -- E_DRAIN: error wake sent, reports of the line are still absorbed
  EntryState: enum { E_FREE, E_READ, E_LINE, E_FILL, E_INSTALLED, E_ERROR, E_DRAIN };
  FillState:  enum { F_EMPTY, F_SLOTS };

  -- lines that share bank 0, and the far line alone in bank 1
  Line: record
    far:  boolean;
    near: Near;
  end;

  -- bank answer on its way back to the port
  Answer: record
    index: Slot;
    hit:   boolean;
    line:  Line;
  end;

  PortRec: record
    request:  array [Slot] of Line;
    marked:   array [Slot] of boolean;
    accepted: Count;
    retired:  Count;
    issue:    Count;
    inflight: array [Slot] of Answer;
    count:    Count;
    waiting:  boolean;
    missed:   Line;
  end;

  BankRec: record
    valid:  array [Way] of boolean;
    tag:    array [Way] of Line;
    lru:    Way;
    fill:   FillState;
    victim: Way;
  end;

  EntryRec: record
    state:  EntryState;
    line:   Line;
    waiter: array [Port] of boolean;
  end;

var
  port:    array [Port] of PortRec;
  bank:    array [Bank] of BankRec;
  entry:   array [Entry] of EntryRec;
  retry:   array [Port] of boolean;
  latched: array [Bank] of Entry;
  credit:  array [Bank] of boolean;

function Same(a: Line; b: Line): boolean;
begin
  if a.far | b.far then
    return a.far & b.far;
  end;
  return a.near = b.near;
end;

function BankOf(l: Line): Bank;
begin
  if l.far then
    return BANKS - 1;
  end;
  return 0;
end;

function OtherWay(w: Way): Way;
begin
  if w = 0 then
    return 1;
  else
    return 0;
  end;
end;

function Busy(e: Entry): boolean;
begin
  return entry[e].state != E_FREE;
end;

function Failing(e: Entry): boolean;
begin
  return entry[e].state = E_ERROR | entry[e].state = E_DRAIN;
end;

function HasWaiter(e: Entry): boolean;
begin
  return exists p: Port do entry[e].waiter[p] end;
end;

-- the port's oldest unanswered request carries an error mark
function OldestMarked(p: Port): boolean;
begin
  if port[p].retired < port[p].accepted then
    return port[p].marked[port[p].retired];
  end;
  return false;
end;

-- an error entry of this line is still absorbing reports
function Draining(l: Line): boolean;
begin
  return exists e: Entry do entry[e].state = E_DRAIN & Same(entry[e].line, l) end;
end;

function Quiescent(): boolean;
begin
  return (forall p: Port do
            port[p].retired = port[p].accepted & !retry[p]
          end)
       & (forall e: Entry do !Busy(e) end)
       & (forall b: Bank do bank[b].fill = F_EMPTY end);
end;

procedure FreeEntry(e: Entry);
begin
  entry[e].state := E_FREE;
  undefine entry[e].line;
  undefine entry[e].waiter;
end;

procedure Allocate(e: Entry; p: Port; l: Line);
begin
  entry[e].state := E_READ;
  entry[e].line := l;
  for q: Port do
    entry[e].waiter[q] := false;
  end;
  entry[e].waiter[p] := true;
end;

-- miss unit takes one miss report
procedure Report(p: Port; l: Line);
var done: boolean;
begin
  done := false;

  -- line held: merge, retry at a drained hold entry, absorb at an error entry
  for e: Entry do
    if !done & Busy(e) then
      if Same(entry[e].line, l) then
        if entry[e].state = E_INSTALLED & !HasWaiter(e) then
          retry[p] := true;
        elsif !Failing(e) then
          cover entry[e].state = E_FILL & bank[BankOf(l)].fill = F_SLOTS
            "a report merges with an entry whose fill slots run";
          entry[e].waiter[p] := true;
        end;
        done := true;
      end;
    end;
  end;

  -- allocate a free entry
  for e: Entry do
    if !done & !Busy(e) then
      Allocate(e, p, l);
      done := true;
    end;
  end;

  -- reuse a drained entry in its hold window
  for e: Entry do
    if !done & entry[e].state = E_INSTALLED then
      if !HasWaiter(e) then
        Allocate(e, p, l);
        done := true;
      end;
    end;
  end;

  -- table full
  if !done then
    retry[p] := true;
  end;
end;

procedure Retire(p: Port);
begin
  alias P: port[p] do
    undefine P.request[P.retired];
    undefine P.marked[P.retired];
    P.retired := P.retired + 1;
  end;
end;

procedure ErrorAnswer(p: Port);
begin
  alias P: port[p] do
    assert P.retired < P.accepted "error answer with nothing to answer";
    assert P.marked[P.retired] "error answer for an unmarked request";
  end;
  Retire(p);
end;

procedure Resume(p: Port);
begin
  port[p].waiting := false;
  undefine port[p].missed;
end;

procedure Shift(p: Port);
begin
  alias P: port[p] do
    for i: Slot do
      if i < P.count - 1 then
        P.inflight[i] := P.inflight[i + 1];
      end;
    end;
    P.count := P.count - 1;
    undefine P.inflight[P.count];
  end;
end;

-- error wake: every held request of the line at every port is marked
procedure Mark(l: Line);
begin
  for p: Port do
    for i: Slot do
      if port[p].retired <= i & i < port[p].accepted then
        if Same(port[p].request[i], l) then
          port[p].marked[i] := true;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for p: Port do
    undefine port[p];
    port[p].accepted := 0;
    port[p].retired := 0;
    port[p].issue := 0;
    port[p].count := 0;
    port[p].waiting := false;
    retry[p] := false;
  end;
  for b: Bank do
    undefine bank[b];
    for w: Way do
      bank[b].valid[w] := false;
    end;
    bank[b].lru := 0;
    bank[b].fill := F_EMPTY;
    undefine latched[b];
    credit[b] := true;
  end;
  for e: Entry do
    FreeEntry(e);
  end;
end;

-- core request accepted
procedure Accept(p: Port; l: Line);
begin
  alias P: port[p] do
    P.request[P.accepted] := l;
    P.marked[P.accepted] := false;
    P.accepted := P.accepted + 1;
  end;
end;

ruleset p: Port; n: Near do
  rule "accept a near line"
    port[p].accepted < REQUESTS
  ==>
  var l: Line;
  begin
    l.far := false;
    l.near := n;
    Accept(p, l);
  end;
end;

ruleset p: Port do
  rule "accept the far line"
    port[p].accepted < REQUESTS
  ==>
  var l: Line;
  begin
    l.far := true;
    undefine l.near;
    Accept(p, l);
  end;
end;

-- bank slot granted to the port head: tag read and answer
-- A fill slot takes only a cycle without a young head, so requests are also
-- granted while a fill is pending and between its slots.
ruleset p: Port do
  rule "lookup"
    !port[p].waiting
    & port[p].issue < port[p].accepted
    & !port[p].marked[port[p].issue]
  ==>
  var l: Line;
      b: Bank;
      hit: boolean;
  begin
    alias P: port[p] do
      l := P.request[P.issue];
      b := BankOf(l);
      hit := false;
      for w: Way do
        if bank[b].valid[w] then
          if Same(bank[b].tag[w], l) then
            hit := true;
            bank[b].lru := OtherWay(w);
            P.inflight[P.count].line := bank[b].tag[w];
          end;
        end;
      end;
      if !hit then
        P.inflight[P.count].line := l;
      end;
      if bank[b].fill = F_SLOTS then
        assert !hit | !Same(l, entry[latched[b]].line) "filling line hit before its tag is set";
        cover hit "a hit is looked up between the fill slots of its bank";
        cover !hit & Same(l, entry[latched[b]].line)
          "the filling line is looked up between its fill slots";
      end;
      P.inflight[P.count].index := P.issue;
      P.inflight[P.count].hit := hit;
      P.count := P.count + 1;
      P.issue := P.issue + 1;
    end;
  end;
end;

-- a marked head is answered with its error once every older request is
ruleset p: Port do
  rule "head error"
    !port[p].waiting
    & port[p].count = 0
    & port[p].issue < port[p].accepted
    & port[p].marked[port[p].issue]
  ==>
  begin
    assert port[p].issue = port[p].retired "head error out of order";
    ErrorAnswer(p);
    port[p].issue := port[p].retired;
  end;
end;

-- oldest answer reaches the port
-- A marked request is answered with its error in this slot, and its miss
-- report still goes to the miss unit. A miss of an unmarked request drops
-- every younger answer and hands every miss report in flight over. The miss
-- unit takes them in this same step, and its wake and retry outputs are
-- registered, so none of them can reach the port before the port has
-- recorded the missed line.
-- A request accepted after an error wake of its line reaches the miss unit
-- only once that error entry is free. The bank pipeline model checks this
-- timing, here it is a guard.
ruleset p: Port do
  rule "answer"
    port[p].count > 0
    & (port[p].marked[port[p].inflight[0].index]
       | port[p].inflight[0].hit
       | forall i: Slot do
           i < port[p].count
           -> (port[p].inflight[i].hit
               | port[p].marked[port[p].inflight[i].index]
               | !Draining(port[p].inflight[i].line))
         end)
  ==>
  var a: Answer;
  begin
    alias P: port[p] do
      a := P.inflight[0];
      assert a.index = P.retired "answer out of order";

      if P.marked[a.index] then
        if !a.hit then
          Report(p, a.line);
        end;
        ErrorAnswer(p);
        Shift(p);
      elsif a.hit then
        assert Same(a.line, P.request[a.index]) "hit returned another line";
        Retire(p);
        Shift(p);
      else
        for i: Slot do
          if i < P.count then
            if !P.inflight[i].hit then
              Report(p, P.inflight[i].line);
            end;
          end;
        end;
        undefine P.inflight;
        P.count := 0;
        P.waiting := true;
        P.missed := a.line;
        P.issue := a.index;
      end;
    end;
  end;
end;

-- a waiting port whose missed request is marked answers it with the error
ruleset p: Port do
  rule "wait error"
    port[p].waiting & OldestMarked(p)
  ==>
  begin
    ErrorAnswer(p);
    port[p].issue := port[p].retired;
    Resume(p);
  end;
end;

-- an entry ends clean or in error (block index error, illegal size, AXI
-- error or decode error). With four jobs a lane a job always finds room, and
-- two lanes finish their jobs in any order.
ruleset e: Entry; failed: boolean do
  rule "line done"
    entry[e].state = E_READ
  ==>
  begin
    if failed then
      entry[e].state := E_ERROR;
    else
      entry[e].state := E_LINE;
    end;
  end;
end;

-- fill beats and first fill slot
-- The first slot clears the victim's valid bit. A bank has two fill buffers,
-- but its slots take one line at a time, and a line whose beats arrive while
-- the slots of the line ahead run waits queued until the last of them. Beats
-- change no tag, so a queued line is the same here as a line that waits for
-- the bus, and a request granted between the beats and the first slot reads
-- the tags as they were before the beats. The beats and the first slot are
-- therefore one step, and the credit here stands for the bank's slots.
ruleset e: Entry do
  rule "fill beats and first fill slot"
    entry[e].state = E_LINE
    & credit[BankOf(entry[e].line)]
  ==>
  var b: Bank;
      l: Line;
      v: Way;
      chosen: boolean;
  begin
    b := BankOf(entry[e].line);
    l := entry[e].line;
    assert bank[b].fill = F_EMPTY "first fill slot while the bank's slots run";
    credit[b] := false;
    latched[b] := e;
    entry[e].state := E_FILL;
    alias B: bank[b] do
      chosen := false;
      for w: Way do
        if !chosen & B.valid[w] then
          if Same(B.tag[w], l) then
            v := w;
            chosen := true;
          end;
        end;
      end;
      cover chosen "a line is refilled while its bank holds it";
      for w: Way do
        if !chosen & !B.valid[w] then
          v := w;
          chosen := true;
        end;
      end;
      if !chosen then
        v := B.lru;
      end;
      B.valid[v] := false;
      undefine B.tag[v];
      B.victim := v;
      B.fill := F_SLOTS;
    end;
  end;
end;

-- last fill slot: tag set and the entry installed
-- The bank's next line starts its slots no earlier than the cycle after this
-- slot, and nothing else waits for them, so at this level they are free again
-- here.
ruleset b: Bank do
  rule "last fill slot"
    bank[b].fill = F_SLOTS
  ==>
  var e: Entry;
  begin
    alias B: bank[b] do
      e := latched[b];
      assert entry[e].state = E_FILL "fill done for an entry that is not filling";
      B.tag[B.victim] := entry[e].line;
      B.valid[B.victim] := true;
      B.lru := OtherWay(B.victim);
      undefine B.victim;
      B.fill := F_EMPTY;
      entry[e].state := E_INSTALLED;
      undefine latched[b];
      credit[b] := true;
    end;
  end;
end;

-- an installed entry wakes its waiters with its line
ruleset e: Entry do
  rule "wake"
    entry[e].state = E_INSTALLED & HasWaiter(e)
  ==>
  begin
    for p: Port do
      if entry[e].waiter[p] then
        alias P: port[p] do
          if P.waiting & !OldestMarked(p) then
            if Same(P.missed, entry[e].line) then
              Resume(p);
            end;
          end;
        end;
        entry[e].waiter[p] := false;
      end;
    end;
  end;
end;

-- an error entry wakes every port, which marks its requests of the line
ruleset e: Entry do
  rule "error wake"
    entry[e].state = E_ERROR
  ==>
  begin
    Mark(entry[e].line);
    undefine entry[e].waiter;
    entry[e].state := E_DRAIN;
  end;
end;

-- hold window or error window over
ruleset e: Entry do
  rule "free entry"
    (entry[e].state = E_INSTALLED & !HasWaiter(e))
    | entry[e].state = E_DRAIN
  ==>
  begin
    FreeEntry(e);
  end;
end;

-- retry wake, in a cycle with no entry wake for the port
ruleset p: Port do
  rule "retry"
    retry[p]
  ==>
  begin
    retry[p] := false;
    if port[p].waiting & !OldestMarked(p) then
      Resume(p);
    end;
  end;
end;

-- end of the run
rule "rest"
  Quiescent() & (forall p: Port do port[p].accepted = REQUESTS end)
==>
begin
end;

invariant "a line is in one way of its bank"
  forall b: Bank do
    forall w: Way do
      forall v: Way do
        (w != v & bank[b].valid[w] & bank[b].valid[v]) -> !Same(bank[b].tag[w], bank[b].tag[v])
      end
    end
  end;

invariant "a line is held by one entry"
  forall e: Entry do
    forall f: Entry do
      (e != f & Busy(e) & Busy(f)) -> !Same(entry[e].line, entry[f].line)
    end
  end;

invariant "a line is filled once while an entry holds it"
  forall b: Bank do
    bank[b].fill != F_EMPTY
    -> (entry[latched[b]].state = E_FILL & BankOf(entry[latched[b]].line) = b)
  end;

invariant "a waiting port has nothing in flight"
  forall p: Port do
    port[p].waiting -> port[p].count = 0
  end;

invariant "a waiting port will be woken"
  forall p: Port do
    port[p].waiting ->
      (retry[p]
       | OldestMarked(p)
       | exists e: Entry do
           Busy(e) & Same(entry[e].line, port[p].missed)
           & (entry[e].state = E_ERROR
              | (!Failing(e) & entry[e].waiter[p]))
         end)
  end;

liveness "every accepted request is answered"
  Quiescent();

cover "a report merges with an installed entry"
  exists e: Entry do
    entry[e].state = E_INSTALLED & HasWaiter(e)
  end;

cover "a drained hold entry sends a retry"
  exists e: Entry do
    entry[e].state = E_INSTALLED & !HasWaiter(e)
    & exists p: Port do
        retry[p] & port[p].waiting & Same(port[p].missed, entry[e].line)
      end
  end;

cover "an error line has a waiter"
  exists e: Entry do
    entry[e].state = E_ERROR & HasWaiter(e)
  end;

cover "a full table sends a retry"
  exists p: Port do
    retry[p] & forall e: Entry do Busy(e) & entry[e].state != E_INSTALLED end
  end;

cover "a port waits while an entry for a younger line holds it"
  exists p: Port do
    port[p].waiting
    & exists e: Entry do
        Busy(e) & !Failing(e)
        & !Same(entry[e].line, port[p].missed) & entry[e].waiter[p]
      end
  end;

cover "a younger request is marked while the port waits for an older miss"
  exists p: Port do
    port[p].waiting & port[p].accepted = REQUESTS
    & port[p].retired = 0 & !port[p].marked[0] & port[p].marked[1]
  end;

cover "a marked request is in flight"
  exists p: Port do
    port[p].count > 0 & port[p].marked[port[p].inflight[0].index]
  end;

cover "a marked head waits for its turn"
  exists p: Port do
    !port[p].waiting & port[p].count = 0
    & port[p].issue < port[p].accepted & port[p].marked[port[p].issue]
  end;

cover "a marked missed request waits"
  exists p: Port do
    port[p].waiting & OldestMarked(p)
  end;

cover "an error entry absorbs a report of a marked request"
  exists p: Port do
    port[p].count > 0
    & !port[p].inflight[0].hit
    & port[p].marked[port[p].inflight[0].index]
    & Draining(port[p].inflight[0].line)
  end;

cover "both banks fill at once"
  bank[0].fill != F_EMPTY & bank[BANKS-1].fill != F_EMPTY;

cover "both lines wait for the fill bus"
  forall e: Entry do entry[e].state = E_LINE end;
