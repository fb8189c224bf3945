-- L15I bank pipeline, one set, cycle by cycle (one rule firing is one clk edge)

const
  PORTS:  2;
  WAYS:   2;
  LINES:  3;
  CHUNKS: 2;
  QUEUE:  2;

type
  Port:   0..PORTS-1;
  Way:    0..WAYS-1;
  Line:   scalarset(LINES);
  Chunk:  0..CHUNKS-1;
  Depth:  0..QUEUE;
  Place:  0..QUEUE-1;
  Hold:   0..4;
  Age:    0..4;
  Buffer: scalarset(2);

  LaneResult: enum { L_NONE, L_CLEAN, L_ERROR };

  -- E_BUSY: block index, line read and decode; E_LINE: clean line waiting for
  -- the fill bus; E_FILL: line on the fill bus, in the fill buffer or in its slots
  EntryState: enum { E_FREE, E_BUSY, E_LINE, E_FILL, E_HOLD, E_ERROR };

  -- a line on the fill path, of this set or of another set of the bank
  FillLine: record
    other: boolean;
    line:  Line;
  end;

  -- queue entry, held from acceptance until answered; age stops at 4
  Request: record
    line:   Line;
    marked: boolean;
    age:    Age;
  end;

  -- queue places and in-flight grants count from the oldest request
  PortRec: record
    queue:     array [Place] of Request;
    held:      Depth;
    load:      Depth;
    ready:     boolean;
    head:      boolean;
    headfail:  boolean;
    granted1:  boolean;
    granted2:  boolean;
    selected:  boolean;
    place1:    Place;
    place2:    Place;
    place3:    Place;
    missed:    boolean;
    waiting:   boolean;
    woken:     boolean;
    wokeretry: boolean;
    wokeerror: boolean;
    wokeline:  Line;
    replay:    boolean;
    oldest:    Line;
  end;

  -- bank input register: a request or a fill slot
  Slot: record
    valid:  boolean;
    fill:   boolean;
    port:   Port;
    line:   Line;
    source: FillLine;
    chunk:  Chunk;
  end;

  -- S2 and rsp register; line is the request's own, data the line read
  Stage: record
    valid: boolean;
    hit:   boolean;
    port:  Port;
    line:  Line;
    data:  Line;
  end;

  Report: record
    valid: boolean;
    port:  Port;
    line:  Line;
  end;

  Beat: record
    line: FillLine;
    beat: Chunk;
  end;

  FillBus: record
    valid: boolean;
    beat:  Chunk;
    line:  FillLine;
  end;

  -- a chunk is undefined once its slot has read it, the line once the last
  -- slot has
  FillBufferRec: record
    chunk: array [Chunk] of Beat;
    line:  FillLine;
  end;

  Offer: record
    valid: boolean;
    line:  Line;
  end;

  EntryRec: record
    state:   EntryState;
    line:    Line;
    waiter:  array [Port] of boolean;
    waiting: boolean;
    hold:    Hold;
  end;

var
  -- core offers for this edge
  offer:     array [Port] of Offer;

  -- ports and request crossbar
  port:        array [Port] of PortRec;
  first:       Port;
  fillpending: boolean;
  fillchunk:   Chunk;
  slotline:    FillLine;
  queued:      boolean;
  queuedline:  FillLine;
  fillfree:    boolean;
  started:     boolean;
  fillstart:   boolean;

  -- bank tables and fill buffers
  valid:       array [Way] of boolean;
  tag:         array [Way] of Line;
  lru:         Way;
  data:        array [Way] of array [Chunk] of Line;
  victim:      Way;
  fillvalid:   boolean;
  lastbeat:    Beat;
  fillbuffer:  array [Buffer] of FillBufferRec;
  writebuffer: Buffer;
  readbuffer:  Buffer;

  -- bank pipeline
  s1:        Slot;
  s2:        Stage;
  rsp:       Stage;
  bankmiss:  Report;

  -- miss unit
  report:    Report;
  entry:     EntryRec;
  pending:   array [Port] of boolean;
  wvalid:    array [Port] of boolean;
  wretry:    array [Port] of boolean;
  werror:    array [Port] of boolean;
  wline:     Line;

  -- fill arbiter and fill route
  credit:    boolean;
  freed:     boolean;
  sending:   boolean;
  sendbeat:  Chunk;
  arbout:    FillBus;
  route:     FillBus;

function OtherWay(w: Way): Way;
begin
  if w = 0 then
    return 1;
  else
    return 0;
  end;
end;

function OtherPort(p: Port): Port;
begin
  if p = 0 then
    return 1;
  else
    return 0;
  end;
end;

function InFlight(p: Port): boolean;
begin
  return port[p].granted1 | port[p].granted2 | port[p].selected;
end;

function OtherBuffer(b: Buffer): Buffer;
  var other: Buffer;
  begin
    for c: Buffer do
      if c != b then
        other := c;
      end;
    end;
    return other;
  end;

function SameFill(a: FillLine; b: FillLine): boolean;
begin
  if a.other | b.other then
    return a.other & b.other;
  end;
  return a.line = b.line;
end;

-- the crossbar holds a fill line pending from the edge after its beat 0
function PendingLine(l: Line): boolean;
begin
  if fillpending then
    if !slotline.other then
      return slotline.line = l;
    end;
  end;
  return false;
end;

-- a head for the pending line is kept out of the bank
function Held(p: Port): boolean;
begin
  if port[p].head then
    return PendingLine(port[p].queue[port[p].load - 1].line);
  end;
  return false;
end;

function Eligible(p: Port): boolean;
begin
  return port[p].head & !Held(p);
end;

-- a head is young while its request is at most three cycles old
function Young(p: Port): boolean;
begin
  if port[p].head then
    return port[p].queue[port[p].load - 1].age < 4;
  end;
  return false;
end;

-- only an eligible young head holds the fill slots back
function YoungHead(): boolean;
begin
  return exists p: Port do Young(p) & !Held(p) end;
end;

-- the line is between the fill arbiter and its tag
function Filling(l: Line): boolean;
begin
  if arbout.valid & !arbout.line.other then
    if arbout.line.line = l then
      return true;
    end;
  end;
  if route.valid & !route.line.other then
    if route.line.line = l then
      return true;
    end;
  end;
  if fillvalid & !lastbeat.line.other then
    if lastbeat.line.line = l then
      return true;
    end;
  end;
  for b: Buffer do
    if !isundefined(fillbuffer[b].line.other) then
      if !fillbuffer[b].line.other then
        if fillbuffer[b].line.line = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- lower bound on the edges until a fill line is pending
function FillDistance(): Age;
begin
  if fillpending then
    return 0;
  elsif queued | (route.valid & route.beat = 0) then
    return 1;
  elsif arbout.valid & arbout.beat = 0 then
    return 2;
  elsif entry.state = E_LINE then
    return 3;
  end;
  return 4;
end;

-- the last slot is due unless another bank's last slot goes first
function LastReady(): boolean;
begin
  return fillpending & fillchunk = CHUNKS - 1 & !YoungHead();
end;

-- the queued line starts unless a line is ready at some bank or a lower bank
-- starts its own queued line
function PromoteReady(): boolean;
begin
  return queued & !fillpending & !(route.valid & route.beat = 0);
end;

function Idle(): boolean;
begin
  return (forall p: Port do port[p].held = 0 end) & entry.state = E_FREE
         & !fillpending & !queued & !arbout.valid & !route.valid;
end;

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearReport(var r: Report);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearBus(var f: FillBus);
begin
  undefine f;
  f.valid := false;
end;

startstate
begin
  for p: Port do
    undefine offer[p];
    offer[p].valid := false;
    undefine port[p];
    port[p].held := 0;
    port[p].load := 0;
    port[p].ready := true;
    port[p].head := false;
    port[p].headfail := false;
    port[p].granted1 := false;
    port[p].granted2 := false;
    port[p].selected := false;
    port[p].missed := false;
    port[p].waiting := false;
    port[p].woken := false;
    port[p].wokeretry := false;
    port[p].wokeerror := false;
    port[p].replay := false;
    pending[p] := false;
    wvalid[p] := false;
    wretry[p] := false;
    werror[p] := false;
  end;
  first := 0;
  fillpending := false;
  undefine fillchunk;
  undefine slotline;
  queued := false;
  undefine queuedline;
  fillfree := false;
  started := false;
  fillstart := false;

  for w: Way do
    valid[w] := false;
  end;
  undefine tag;
  lru := 0;
  undefine data;
  undefine victim;
  fillvalid := false;
  undefine lastbeat;
  undefine fillbuffer;
  for b: Buffer do
    writebuffer := b;
    readbuffer := b;
  end;

  ClearSlot(s1);
  ClearStage(s2);
  ClearStage(rsp);
  ClearReport(bankmiss);

  ClearReport(report);
  undefine entry;
  entry.state := E_FREE;
  undefine wline;

  credit := true;
  freed := false;
  sending := false;
  undefine sendbeat;
  ClearBus(arbout);
  ClearBus(route);
end;

-- one clk edge with the core offers in offer[], the lane result for the entry,
-- a line of another set taking the fill bus, another bank's last slot going
-- ahead of this bank's, and another bank's line start keeping the queued line
-- waiting
procedure Clock(lane: LaneResult; another: boolean; lowerlast: boolean;
                lowerstart: boolean);
  var accept:    array [Port] of boolean;
      marking:   array [Port] of array [Place] of boolean;
      oldfailed: array [Port] of boolean;
      nextfail:  array [Port] of boolean;
      headmark:  array [Port] of boolean;
      due:       array [Port] of boolean;
      answer:    array [Port] of boolean;
      latefail:  array [Port] of boolean;
      waitfail:  array [Port] of boolean;
      headerror: array [Port] of boolean;
      fail:      array [Port] of boolean;
      resume:    array [Port] of boolean;
      grant:     array [Port] of boolean;
      take:      array [Port] of boolean;
      loadqueue: array [Port] of boolean;
      loadcore:  array [Port] of boolean;
      headplace: Place;
      slot:      boolean;
      granted:   boolean;
      winner:    Port;
      grantline: Line;
      hit:       boolean;
      way:       Way;
      v:         Way;
      chosen:    boolean;
      chunkdata: Beat;
      fillfirst: boolean;
      nexts2:    Stage;
      nextmiss:  Report;
      nexts1:    Slot;
      pick:      boolean;
      errorpick: boolean;
      match:     boolean;
      need:      boolean;
      reuse:     boolean;
      alloc:     boolean;
      retry:     boolean;
      merge:     array [Port] of boolean;
      after:     array [Port] of boolean;
      woke:      array [Port] of boolean;
      anyafter:  boolean;
      fillgrant: boolean;
      lineready: boolean;
      readyline: FillLine;
      lastslot:  boolean;
      fresh:     boolean;
      enqueue:   boolean;
      promote:   boolean;
      nextstate: EntryState;
      fills:     boolean;
      before:    Age;
      distance:  Age;
  begin
    before := FillDistance();

    -- port answers and error marks
    for p: Port do
      alias P: port[p] do
        accept[p] := offer[p].valid;
        assert !accept[p] | P.ready "request accepted without ready";
        for i: Place do
          marking[p][i] := false;
          if P.woken & P.wokeerror & i < P.held then
            marking[p][i] := P.queue[i].line = P.wokeline;
          end;
        end;
        oldfailed[p] := false;
        if P.held > 0 then
          oldfailed[p] := P.queue[0].marked;
        end;
        nextfail[p] := false;
        if P.load < P.held then
          nextfail[p] := P.queue[P.load].marked | marking[p][P.load];
        end;
        headmark[p] := false;
        if P.head then
          assert P.load > 0 "head without a queue place";
          headmark[p] := marking[p][P.load - 1];
        end;
        due[p] := P.selected & !P.missed;
        hit := false;
        if due[p] then
          assert rsp.valid & rsp.port = p "answer slot of another request";
          hit := rsp.hit;
        end;
        answer[p] := due[p] & hit & !oldfailed[p];
        latefail[p] := due[p] & oldfailed[p];
        waitfail[p] := P.waiting & oldfailed[p];
        headerror[p] := P.headfail & !InFlight(p) & !P.missed;
        fail[p] := latefail[p] | waitfail[p] | headerror[p];
        resume[p] := P.waiting & P.replay & !oldfailed[p];

        if answer[p] then
          assert P.place3 = 0 "answer out of order";
          assert rsp.line = P.queue[0].line "bank answer for another request";
          assert rsp.data = P.queue[0].line "hit answered with another line's data";
        end;
        if fail[p] then
          assert P.held > 0 "error answer with nothing held";
          assert P.queue[0].marked "error answer for an unmarked request";
          assert !(latefail[p] & waitfail[p]) & !(latefail[p] & headerror[p])
                 & !(waitfail[p] & headerror[p]) "two answers in one cycle";
          if latefail[p] then
            assert P.place3 = 0 "error answer out of order";
          end;
          if headerror[p] then
            assert P.load = 1 "marked head is not the oldest request";
          end;
        end;
      end;
    end;

    -- request crossbar: a fill slot in a cycle without a young head, else
    -- the round robin
    slot := fillpending & !YoungHead() & !(fillchunk = CHUNKS - 1 & lowerlast);
    granted := false;
    for p: Port do
      grant[p] := false;
    end;
    if !slot then
      for p: Port do
        if Eligible(p) then
          if first = p | !Eligible(OtherPort(p)) then
            grant[p] := true;
            granted := true;
            winner := p;
            grantline := port[p].queue[port[p].load - 1].line;
          end;
        end;
      end;
    end;
    for p: Port do
      if Young(p) & !Held(p) & !grant[p] then
        assert granted "young head held back by a fill slot";
      end;
      cover slot & Young(p) & Held(p) "a young head for the pending line lets a fill slot go";
    end;

    -- head refill
    for p: Port do
      alias P: port[p] do
        take[p] := (grant[p] | headerror[p] | !(P.head | P.headfail))
                   & (!P.waiting | resume[p]);
        loadqueue[p] := take[p] & P.load < P.held;
        loadcore[p] := take[p] & P.load = P.held;
      end;
    end;

    -- S1: fill slot write or tag read
    ClearStage(nexts2);
    ClearReport(nextmiss);
    fillfirst := false;
    if s1.valid then
      if s1.fill then
        alias B: fillbuffer[readbuffer] do
          chunkdata := B.chunk[s1.chunk];
          undefine B.chunk[s1.chunk];
          assert !isundefined(chunkdata.beat) & chunkdata.beat = s1.chunk
                 & SameFill(chunkdata.line, s1.source) "fill slot ahead of its beat";
          assert !isundefined(B.line.other) & SameFill(B.line, s1.source)
            "fill line overwritten before the last slot";
        end;

        -- a line of another set writes nothing in this set
        if !s1.source.other then
          if s1.chunk = 0 then
            fillfirst := true;
            chosen := false;
            for w: Way do
              if !chosen & valid[w] then
                if tag[w] = fillbuffer[readbuffer].line.line then
                  v := w;
                  chosen := true;
                end;
              end;
            end;
            for w: Way do
              if !chosen & !valid[w] then
                v := w;
                chosen := true;
              end;
            end;
            if !chosen then
              v := lru;
            end;
            valid[v] := false;
            undefine tag[v];
            undefine data[v];
            victim := v;
          else
            v := victim;
            assert !valid[v] "fill write into a valid way";
          end;
          data[v][s1.chunk] := chunkdata.line.line;
          if s1.chunk = CHUNKS - 1 then
            for k: Chunk do
              assert data[v][k] = s1.source.line "tag set before every chunk is written";
            end;
            tag[v] := fillbuffer[readbuffer].line.line;
            valid[v] := true;
            lru := OtherWay(v);
            undefine victim;
          end;
        end;
        if s1.chunk = CHUNKS - 1 then
          undefine fillbuffer[readbuffer].line;
          readbuffer := OtherBuffer(readbuffer);
        end;
      else
        hit := false;
        for w: Way do
          if valid[w] then
            if tag[w] = s1.line then
              hit := true;
              way := w;
            end;
          end;
        end;
        nexts2.valid := true;
        nexts2.hit := hit;
        nexts2.port := s1.port;
        nexts2.line := s1.line;
        if hit then
          for k: Chunk do
            assert data[way][k] = s1.line "hit way holds a chunk of another line";
          end;
          nexts2.data := data[way][0];
          lru := OtherWay(way);
        else
          nextmiss.valid := true;
          nextmiss.port := s1.port;
          nextmiss.line := s1.line;
          if !isundefined(victim) then
            assert fillbuffer[readbuffer].line.other
                   | fillbuffer[readbuffer].line.line != s1.line
              "tags read between the fill slots of their own line";
          end;
        end;
      end;
    end;

    -- miss unit: wake choice and report
    pick := (entry.state = E_HOLD | entry.state = E_ERROR) & entry.waiting;
    errorpick := pick & entry.state = E_ERROR;
    match := false;
    if report.valid & entry.state != E_FREE then
      match := entry.line = report.line;
    end;
    need := report.valid & !match;
    reuse := entry.state = E_HOLD & (!entry.waiting | pick);
    alloc := need & (entry.state = E_FREE | reuse);
    retry := (need & !alloc) | (match & reuse);
    if need then
      assert !(exists w: Way do valid[w] & tag[w] = report.line end)
        "miss report for an installed line without its entry";
      assert !Filling(report.line) "miss report for a line being filled without its entry";
    end;
    if match & entry.state = E_HOLD then
      assert entry.hold = 3 "miss report meets the holding entry after its first cycle";
    end;

    -- A clean wake may leave before the last slot, since the crossbar keeps
    -- the replays out until the slot has set the tag.
    if pick & !errorpick then
      assert (exists w: Way do valid[w] & tag[w] = entry.line end)
             | PendingLine(entry.line)
        "wake before the crossbar holds its line";
      cover PendingLine(entry.line) "a wake goes out before the last fill slot of its line";
    end;
    if report.valid then
      if exists i: Place do
           i < port[report.port].held
           & port[report.port].queue[i].marked
           & port[report.port].queue[i].line = report.line
         end then
        assert match & entry.state = E_ERROR "report of a marked request not absorbed";
      end;
    end;
    anyafter := false;
    for p: Port do
      merge[p] := match & !reuse & entry.state != E_ERROR & report.port = p;
      woke[p] := false;
      after[p] := false;
      if entry.state != E_FREE then
        woke[p] := pick & (entry.waiter[p] | errorpick);
        after[p] := (entry.waiter[p] & !pick) | merge[p];
      end;
      anyafter := anyafter | after[p];
    end;

    -- fill arbiter, fill route and the last slot's pulse
    fillgrant := entry.state = E_LINE & credit & !sending & !another;
    lineready := route.valid & route.beat = 0;
    if lineready then
      readyline := route.line;
    else
      undefine readyline;
    end;
    if route.valid & route.beat = CHUNKS - 1 & !route.line.other then
      assert entry.state = E_FILL & route.line.line = entry.line "fill beats without their entry";
    end;
    fills := fillstart;
    if fills then
      assert entry.state = E_FILL "line start without a filling entry";
    end;

    -- ports: queue, marks, pointers and wake registers
    for p: Port do
      alias P: port[p] do
        headplace := 0;
        if P.head then
          headplace := P.load - 1;
        end;
        for i: Place do
          if marking[p][i] then
            assert entry.state = E_ERROR & entry.line = P.queue[i].line
              "error mark for a line whose entry is not in error";
            P.queue[i].marked := true;
          end;
        end;

        -- grants in flight
        P.selected := P.granted2 & !P.missed;
        if P.selected then
          P.place3 := P.place2;
        else
          undefine P.place3;
        end;
        P.granted2 := P.granted1 & !P.missed;
        if P.granted2 then
          P.place2 := P.place1;
        else
          undefine P.place2;
        end;
        P.granted1 := grant[p] & !P.missed;
        if P.granted1 then
          P.place1 := headplace;
        else
          undefine P.place1;
        end;

        -- head register
        if P.missed then
          P.head := false;
          P.headfail := false;
        elsif loadqueue[p] then
          P.head := !nextfail[p];
          P.headfail := nextfail[p];
        elsif loadcore[p] then
          P.head := accept[p];
          P.headfail := false;
        elsif headmark[p] then
          P.head := false;
          P.headfail := true;
        end;

        -- load pointer
        if P.missed then
          assert !answer[p] & !fail[p] "answer in the rewind cycle";
          P.load := 0;
        elsif loadqueue[p] | (loadcore[p] & accept[p]) | waitfail[p] then
          P.load := P.load + 1;
        end;

        -- ready, from this cycle's queue
        P.ready := answer[p] | fail[p]
                   | !(P.held = QUEUE | (P.held = QUEUE - 1 & accept[p]));

        -- wake stages; the oldest line is registered before the queue moves
        P.replay := false;
        if P.woken then
          if P.wokeretry then
            P.replay := true;
          elsif !P.wokeerror then
            if isundefined(P.oldest) then
              assert !P.missed & !P.waiting "replay decided without the missed line";
            else
              P.replay := P.wokeline = P.oldest;
            end;
          end;
        end;
        if P.held > 0 then
          P.oldest := P.queue[0].line;
        else
          undefine P.oldest;
        end;
        P.woken := wvalid[p];
        P.wokeretry := wretry[p];
        P.wokeerror := werror[p];
        if wvalid[p] & !wretry[p] then
          P.wokeline := wline;
        else
          undefine P.wokeline;
        end;

        -- miss and wait
        if P.missed then
          P.waiting := true;
        elsif resume[p] | waitfail[p] then
          P.waiting := false;
        end;
        P.missed := false;
        if due[p] then
          P.missed := !rsp.hit & !oldfailed[p];
        end;

        -- request ages
        for i: Place do
          if i < P.held then
            if P.queue[i].age < 4 then
              P.queue[i].age := P.queue[i].age + 1;
            end;
          end;
        end;
        if resume[p] then
          assert !Young(p) "replay loaded as a young head";
        end;

        -- new request at the tail
        if accept[p] then
          assert P.held < QUEUE "request accepted into a full queue";
          P.queue[P.held].line := offer[p].line;
          P.queue[P.held].marked := false;
          P.queue[P.held].age := 0;
          P.held := P.held + 1;
        end;

        -- oldest request answered
        if answer[p] | fail[p] then
          for i: Place do
            if i < QUEUE - 1 then
              P.queue[i] := P.queue[i + 1];
            end;
          end;
          undefine P.queue[QUEUE - 1];
          P.held := P.held - 1;
          assert P.load > 0 "answered request was never loaded";
          P.load := P.load - 1;
          if P.granted1 then
            assert P.place1 > 0 "grant in flight for an answered request";
            P.place1 := P.place1 - 1;
          end;
          if P.granted2 then
            assert P.place2 > 0 "grant in flight for an answered request";
            P.place2 := P.place2 - 1;
          end;
          if P.selected then
            assert P.place3 > 0 "grant in flight for an answered request";
            P.place3 := P.place3 - 1;
          end;
        end;
      end;
    end;

    -- miss unit registers
    for p: Port do
      wvalid[p] := woke[p] | pending[p];
      wretry[p] := pending[p] & !woke[p];
      pending[p] := (pending[p] & woke[p]) | (retry & report.port = p);
      werror[p] := woke[p] & errorpick;
    end;
    if pick then
      wline := entry.line;
    else
      undefine wline;
    end;

    nextstate := entry.state;
    switch entry.state
      case E_FREE:
        if alloc then
          nextstate := E_BUSY;
        end;
      case E_BUSY:
        if lane = L_ERROR then
          nextstate := E_ERROR;
        elsif lane = L_CLEAN then
          nextstate := E_LINE;
        end;
      case E_LINE:
        if fillgrant then
          nextstate := E_FILL;
        end;
      case E_FILL:
        if fills then
          nextstate := E_HOLD;
        end;
      case E_HOLD:
        if alloc then
          nextstate := E_BUSY;
        elsif entry.hold = 0 & !anyafter then
          nextstate := E_FREE;
        end;
      case E_ERROR:
        if !entry.waiting & entry.hold = 0 then
          nextstate := E_FREE;
        end;
    end;

    -- an error entry lives five cycles after the cycle its wake is picked
    if nextstate = E_HOLD & entry.state = E_FILL then
      entry.hold := 3;
    elsif entry.state = E_ERROR & entry.waiting then
      entry.hold := 4;
    elsif nextstate = entry.state & (entry.state = E_HOLD | entry.state = E_ERROR) then
      if entry.hold > 0 then
        entry.hold := entry.hold - 1;
      end;
    else
      undefine entry.hold;
    end;

    if alloc then
      entry.line := report.line;
      for p: Port do
        entry.waiter[p] := report.port = p;
      end;
      entry.waiting := true;
    elsif nextstate = E_FREE then
      undefine entry.line;
      undefine entry.waiter;
      undefine entry.waiting;
    else
      for p: Port do
        entry.waiter[p] := after[p];
      end;
      entry.waiting := anyafter;
    end;
    if nextstate = E_ERROR & entry.state = E_BUSY then
      assert entry.waiting "error entry without waiters";
    end;
    entry.state := nextstate;
    report := bankmiss;

    -- fill arbiter: credit, beat sequence and output register
    credit := (credit & !(fillgrant | another)) | freed;
    freed := fillfree;
    route := arbout;
    if fillgrant | another then
      arbout.valid := true;
      arbout.beat := 0;
      arbout.line.other := another;
      if fillgrant then
        arbout.line.line := entry.line;
      else
        undefine arbout.line.line;
      end;
      sending := CHUNKS > 1;
      sendbeat := 1;
    elsif sending then
      arbout.beat := sendbeat;
      if sendbeat = CHUNKS - 1 then
        sending := false;
        undefine sendbeat;
      else
        sendbeat := sendbeat + 1;
      end;
    else
      ClearBus(arbout);
    end;

    -- fill buffers: beat register, then the write buffer's chunk and, with
    -- beat 0, its line
    if fillvalid then
      alias B: fillbuffer[writebuffer] do
        assert isundefined(B.chunk[lastbeat.beat].beat)
          "fill buffer chunk overwritten before its slot";
        B.chunk[lastbeat.beat] := lastbeat;
        if lastbeat.beat = 0 then
          assert isundefined(B.line.other) "fill line overwritten before the last slot";
          B.line := lastbeat.line;
        end;
      end;
      if lastbeat.beat = CHUNKS - 1 then
        writebuffer := OtherBuffer(writebuffer);
      end;
    end;
    fillvalid := route.valid;
    if route.valid then
      lastbeat.line := route.line;
      lastbeat.beat := route.beat;
    else
      undefine lastbeat;
    end;

    -- bank output registers
    rsp := s2;
    s2 := nexts2;
    bankmiss := nextmiss;

    -- request crossbar: bank input register, fill pending, the queued line,
    -- the credit pulse and the line start, registered twice
    ClearSlot(nexts1);
    if slot then
      nexts1.valid := true;
      nexts1.fill := true;
      nexts1.chunk := fillchunk;
      nexts1.source := slotline;
    elsif granted then
      nexts1.valid := true;
      nexts1.fill := false;
      nexts1.port := winner;
      nexts1.line := grantline;
      first := OtherPort(winner);
    end;
    s1 := nexts1;

    lastslot := slot & fillchunk = CHUNKS - 1;
    fresh := lineready & !fillpending & !queued;
    enqueue := lineready & fillpending;
    promote := queued & !fillpending & !lineready & !lowerstart;
    if lineready then
      assert !queued "fill line ready while a line is queued";
      cover fillpending & !readyline.other
        "a line arrives while the other buffer's line is in its slots";
      cover lastslot "a line arrives as the last slot of the line ahead is granted";
    end;
    cover promote & !queuedline.other "a queued line is promoted";
    cover queued & !fillpending & lowerstart "a queued line waits for another bank's start";

    fillfree := fresh | promote;
    fillstart := started;
    started := (fresh & !readyline.other) | (promote & !queuedline.other);
    if fresh then
      fillpending := true;
      fillchunk := 0;
      slotline := readyline;
    elsif promote then
      fillpending := true;
      fillchunk := 0;
      slotline := queuedline;
    elsif slot then
      if fillchunk = CHUNKS - 1 then
        fillpending := false;
        undefine fillchunk;
        undefine slotline;
      else
        fillchunk := fillchunk + 1;
      end;
    end;
    if enqueue then
      queued := true;
      queuedline := readyline;
    elsif promote then
      queued := false;
      undefine queuedline;
    end;

    -- A request that will be old before any fill line can be pending is made
    -- old now, since its age can no longer change a slot and equal states merge.
    distance := FillDistance();
    assert distance + 1 >= before "fill line pending sooner than its distance";
    for p: Port do
      for i: Place do
        if i < port[p].held then
          if port[p].queue[i].age + distance >= 4 then
            port[p].queue[i].age := 4;
          end;
        end;
      end;
    end;

    for p: Port do
      cover loadqueue[p] & Young(p) & fillpending "a queued young head goes ahead of a fill slot";
      undefine offer[p].line;
      offer[p].valid := false;
    end;
  end;

-- A line of another set of the bank may take the fill bus ahead of the
-- entry's line, which then waits for the credit. It is offered only then, as
-- that is where the credit matters and it keeps the state space small.
function Inputs(lane: LaneResult; another: boolean; lowerlast: boolean;
                lowerstart: boolean): boolean;
begin
  return (lane = L_NONE | entry.state = E_BUSY)
         & (!another | (entry.state = E_LINE & credit & !sending))
         & (!lowerlast | LastReady())
         & (!lowerstart | PromoteReady());
end;

ruleset lane: LaneResult; another: boolean; lowerlast: boolean; lowerstart: boolean do
  rule "clk"
    Inputs(lane, another, lowerlast, lowerstart)
  ==>
  begin
    Clock(lane, another, lowerlast, lowerstart);
  end;
end;

ruleset p: Port; l: Line; lane: LaneResult; another: boolean; lowerlast: boolean;
        lowerstart: boolean do
  rule "clk, one port takes a request"
    port[p].ready & Inputs(lane, another, lowerlast, lowerstart)
  ==>
  begin
    offer[p].valid := true;
    offer[p].line := l;
    Clock(lane, another, lowerlast, lowerstart);
  end;
end;

ruleset l0: Line; l1: Line; lane: LaneResult; another: boolean; lowerlast: boolean;
        lowerstart: boolean do
  rule "clk, both ports take a request"
    port[0].ready & port[1].ready & Inputs(lane, another, lowerlast, lowerstart)
  ==>
  begin
    offer[0].valid := true;
    offer[0].line := l0;
    offer[1].valid := true;
    offer[1].line := l1;
    Clock(lane, another, lowerlast, lowerstart);
  end;
end;

invariant "a line is in one valid way"
  forall w: Way do
    forall u: Way do
      (w != u & valid[w] & valid[u]) -> tag[w] != tag[u]
    end
  end;

invariant "the victim stays invalid until its tag is set"
  !isundefined(victim) -> !valid[victim];

invariant "a waiting port has nothing in flight"
  forall p: Port do
    port[p].waiting -> !InFlight(p) & !port[p].head & !port[p].headfail
  end;

-- a stopped port has a retry or a wake for its line on the way, or its
-- oldest request is marked, or the entry of its line will wake it
function WillWake(p: Port): boolean;
  var l: Line;
  begin
    alias P: port[p] do
      if pending[p] | P.replay | P.queue[0].marked then
        return true;
      end;
      l := P.queue[0].line;
      if wvalid[p] then
        if wretry[p] then
          return true;
        end;
        if wline = l then
          return true;
        end;
      end;
      if P.woken then
        if P.wokeretry then
          return true;
        end;
        if P.wokeline = l then
          return true;
        end;
      end;
      if entry.state != E_FREE then
        if entry.line = l then
          return entry.waiter[p] | (entry.state = E_ERROR & entry.waiting);
        end;
      end;
      return false;
    end;
  end;

invariant "a waiting port will be woken"
  forall p: Port do
    port[p].waiting -> WillWake(p)
  end;

liveness "every request is answered, every fill line is written and the entry frees"
  Idle();

cover "a miss reads the tags in the cycle before the first fill slot"
  s1.valid & s1.fill & s1.chunk = 0 & !s1.source.other
  & s2.valid & !s2.hit & s2.line = s1.source.line;

cover "a hit reads the tags in the cycle before the first fill slot"
  s1.valid & s1.fill & s1.chunk = 0 & !s1.source.other
  & s2.valid & s2.hit;

cover "a hit is granted between two fill slots of its bank"
  s1.valid & !s1.fill & fillpending & fillchunk > 0 & !slotline.other
  & exists w: Way do valid[w] & tag[w] = s1.line end;

cover "a head for the pending line is held back"
  exists p: Port do Held(p) end;

cover "a head for the pending line waits while the line's entry holds"
  entry.state = E_HOLD & PendingLine(entry.line)
  & exists p: Port do Held(p) & !entry.waiter[p] end;

cover "a young head goes ahead of a fill slot"
  fillpending & YoungHead();

cover "an old queued head waits for a fill slot"
  fillpending & !YoungHead() & exists p: Port do port[p].head end;

cover "a line waits for the credit held by another set's line"
  entry.state = E_LINE & !credit;

cover "a young head holds back another set's slot while a line waits for the credit"
  entry.state = E_LINE & fillpending & slotline.other & YoungHead();

cover "a miss report meets an installed entry"
  report.valid & entry.state = E_HOLD & report.line = entry.line;

cover "a younger answer is dropped"
  exists p: Port do port[p].missed & port[p].granted2 end;

cover "a full table sends a retry"
  wretry[0] | wretry[1];

cover "an error wake goes to both ports"
  werror[0] & werror[1];

cover "both ports wait at once"
  port[0].waiting & port[1].waiting;

cover "a marked request is answered in its bank slot"
  exists p: Port do
    port[p].selected & !port[p].missed & port[p].queue[0].marked
  end;

cover "a marked missed request is answered at once"
  exists p: Port do
    port[p].waiting & port[p].queue[0].marked
  end;

cover "a marked head is answered without a bank slot"
  exists p: Port do
    port[p].headfail & !InFlight(p) & !port[p].missed
  end;

cover "a younger request is marked while the port waits for an older miss"
  exists p: Port do
    port[p].waiting & port[p].held = 2
    & !port[p].queue[0].marked & port[p].queue[1].marked
  end;

cover "an error entry absorbs a report after its wake"
  report.valid & entry.state = E_ERROR & !entry.waiting
  & report.line = entry.line;

cover "an unmarked request of an error line reports as its entry frees"
  bankmiss.valid & entry.state = E_ERROR & !entry.waiting & entry.hold = 0
  & bankmiss.line = entry.line
  & exists i: Place do
      i < port[bankmiss.port].held
      & port[bankmiss.port].queue[i].line = entry.line
      & !port[bankmiss.port].queue[i].marked
    end;
