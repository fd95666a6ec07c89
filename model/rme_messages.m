-- Elbert-RME message model: bank, walk engine, DRAM table and media front end

const
  PAGES         : 2;
  LINES         : 2;
  WAYS          : 2;
  PT_DEPTH      : 3;
  FRAMES        : 2;
  FLASH_PAGES   : 3;
  REQUESTS      : 4;
  CONTEXTS      : 2;
  MERGE_CTX     : 1;
  PIPE_DEPTH    : 4;
  RECORD_DEPTH  : 4;
  CPL_CREDITS   : 2;
  MERGES        : 1;
  MAX_COUNT     : 7;
  MAX_SEQ       : 7;

  -- the progress check is a fixpoint over every state and dominates the run time
  CHECK_PROGRESS : false;

  -- rules of the specification that the checks depend on; false shows what each one prevents
  COUNTED_UNFENCE      : true;
  WALK_BEFORE_OPEN     : true;

  -- a rule that the specification no longer has: true makes walk contexts leave the last frame
  -- while a merge waits to start or the merge context is open outside a merge
  LAST_FRAME_FOR_MERGE : false;

  -- proposed changes; false gives the specification as written
  HOLD_LEAVES_TWO         : true;
  MERGE_OPENS_SPLIT_FIRST : true;
  FENCE_HOLDS_FOR_HITS    : true;

type
  Page     : scalarset(PAGES);
  Line     : scalarset(LINES);
  Way      : scalarset(WAYS);
  Slot     : 0..PT_DEPTH-1;
  SlotRef  : 0..PT_DEPTH;
  Frame    : scalarset(FRAMES);
  Flash    : scalarset(FLASH_PAGES);
  Tag      : 0..REQUESTS-1;
  Version  : 0..REQUESTS;
  Count    : 0..MAX_COUNT;
  Seq      : 0..MAX_SEQ;
  Context  : 0..CONTEXTS-1;
  CtxRef   : 0..CONTEXTS;
  LineMask : array [Line] of boolean;
  WayMask  : array [Way] of boolean;

  -- page entry and line-map record together, as the walk engine sees them
  Mapping : record
    known : boolean;
    flash : Flash;
    split : boolean;
    frame : Frame;
    map   : LineMask;
  end;

  -- one line of media storage; valid clear means garbage
  Word : record
    valid   : boolean;
    page    : Page;
    version : Version;
  end;

  WayWord : record
    valid : boolean;
    page  : Page;
    flash : Flash;
    split : boolean;
  end;

  MapWord : record
    valid : boolean;
    page  : Page;
    map   : LineMask;
    frame : Frame;
  end;

  PtState : enum { PS_HOLD, PS_SPLIT, PS_MERGE, PS_COMMITTED };

  PtEntry : record
    valid : boolean;
    page  : Page;
    state : PtState;
    fwd   : Mapping;
    mask  : LineMask;
    count : Count;
    seq   : Seq;
  end;

  Op : enum { PT_NONE, PT_OPEN_SPLIT, PT_OPEN_MERGE, PT_COMMIT, PT_RETIRE, PT_UNFENCE, PT_DRAIN };

  Update : record
    ctx      : Context;
    op       : Op;
    page     : Page;
    wr_pe    : WayMask;
    pe_valid : boolean;
    wr_lm    : boolean;
    lm_valid : boolean;
    m        : Mapping;
    last     : boolean;
    seq      : Seq;
    wseq     : Count;
  end;

  Item : record
    lookup : boolean;
    tag    : Tag;
    up     : Update;
  end;

  Kind : enum { REC_MISS, REC_MISSLM, REC_CHANGE, REC_WAIT, REC_ECHO };

  MissRec : record
    kind  : Kind;
    tag   : Tag;
    way   : Way;
    hit   : boolean;
    alloc : boolean;
    wseq  : Count;
    ctx   : Context;
    op    : Op;
    ok    : boolean;
    seq   : Seq;
  end;

  -- a record that the walk engine keeps; page, line and opcode come from the request
  Held : record
    tag     : Tag;
    kind    : Kind;
    way     : Way;
    alloc   : boolean;
    wseq    : Count;
    exposed : boolean;
  end;

  Request : record
    waiting : boolean;
    page    : Page;
    line    : Line;
    write   : boolean;
    version : Version;
  end;

  Phase : enum { C_FREE, C_OPEN_SEND, C_OPEN, C_RETRY, C_SERVE, C_COMMIT, C_RETIRE, C_DRAIN,
                 M_OPEN_SEND, M_OPEN, M_RETRY, M_COMMAND, M_COMMIT_SEND, M_COMMIT };

  View : enum { EV_NONE, EV_HOLD, EV_OPEN, EV_COMMITTED };

  Walk : record
    phase     : Phase;
    page      : Page;
    merge     : boolean;
    now       : Mapping;
    walked    : boolean;
    entry     : View;
    open_hit  : boolean;
    open_way  : Way;
    miss_way  : Way;
    recs      : array [0..REQUESTS-1] of Held;
    nrecs     : 0..REQUESTS;
    sent      : 0..CPL_CREDITS;
    last_wseq : Count;
    seq       : Seq;
    dirty     : boolean;
    stale     : boolean;
    fails     : 0..2;
    drained   : boolean;
    batch     : 0..REQUESTS;
    own_frame : Frame;
    old_flash : Flash;
  end;

  Completion : record
    tag   : Tag;
    ctx   : Context;
    dram  : boolean;
    flash : Flash;
    frame : Frame;
    fill  : boolean;
  end;


var
  -- host
  issued  : 0..REQUESTS;
  version : array [Page] of array [Line] of Version;
  req     : array [Tag] of Request;

  -- admitted items on their way to E5, oldest first
  pipe  : array [0..PIPE_DEPTH-1] of Item;
  npipe : 0..PIPE_DEPTH;

  -- bank
  way         : array [Way] of WayWord;
  lmap        : MapWord;
  pt          : array [Slot] of PtEntry;
  fenced      : boolean;
  fence_count : Count;

  -- records and echoes on miss_, oldest first
  rec  : array [0..RECORD_DEPTH-1] of MissRec;
  nrec : 0..RECORD_DEPTH;

  -- walk engine
  queue        : array [0..REQUESTS-1] of Held;
  nqueue       : 0..REQUESTS;
  walk         : array [Context] of Walk;
  free_frame   : array [Frame] of boolean;
  drain_owner  : CtxRef;
  drain_hold   : boolean;
  fence_seen   : boolean;
  unalloc      : Count;
  unfence_sent : boolean;
  unfence_wseq : Count;

  -- device DRAM table
  table : array [Page] of Mapping;

  -- media front end
  cpl         : array [0..CPL_CREDITS-1] of Completion;
  ncpl        : 0..CPL_CREDITS;
  flash_data  : array [Flash] of array [Line] of Word;
  flash_free  : array [Flash] of boolean;
  frame_data  : array [Frame] of array [Line] of Word;

  -- firmware
  merges      : 0..MERGES;
  merge_valid : boolean;
  merge_page  : Page;

-- storage checks

function Holds(w : Word; p : Page; v : Version) : boolean;
begin
  if !w.valid then
    return false;
  end;
  return w.page = p & w.version = v;
end;

procedure Garbage(f : Frame);
begin
  for l : Line do
    undefine frame_data[f][l];
    frame_data[f][l].valid := false;
  end;
end;

-- a request executes at the media front end
procedure Execute(t : Tag; to_frame : boolean; fp : Flash; f : Frame; fill : boolean);
begin
  alias q : req[t] do
    if q.write then
      assert to_frame "a write is sent to flash";
      if fill then
        assert Holds(flash_data[fp][q.line], q.page, q.version - 1) "a write merges a stale flash line";
      else
        assert Holds(frame_data[f][q.line], q.page, q.version - 1) "a write lands on a stale frame line";
      end;
      frame_data[f][q.line].valid := true;
      frame_data[f][q.line].page := q.page;
      frame_data[f][q.line].version := q.version;
    else
      if to_frame then
        assert Holds(frame_data[f][q.line], q.page, q.version) "a read misses the newest write before it, in the frame";
      else
        assert Holds(flash_data[fp][q.line], q.page, q.version) "a read misses the newest write before it, in flash";
      end;
    end;
  end;
  undefine req[t];
end;

-- bank functions

function FindEntry(p : Page) : SlotRef;
begin
  for s : Slot do
    if pt[s].valid then
      if pt[s].page = p then
        return s;
      end;
    end;
  end;
  return PT_DEPTH;
end;

function FreeSlot() : SlotRef;
begin
  for s : Slot do
    if !pt[s].valid then
      return s;
    end;
  end;
  return PT_DEPTH;
end;

function FreeSlots() : SlotRef;
var n : SlotRef;
begin
  n := 0;
  for s : Slot do
    if !pt[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Hits(p : Page) : boolean;
begin
  for w : Way do
    if way[w].valid then
      if way[w].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function HitWayOf(p : Page) : Way;
var h : Way;
begin
  for w : Way do
    if way[w].valid then
      if way[w].page = p then
        h := w;
      end;
    end;
  end;
  return h;
end;

procedure Bump(var n : Count);
begin
  assert n < MAX_COUNT "wait count bound too small";
  n := n + 1;
end;

procedure SendRecord(r : MissRec);
begin
  assert nrec < RECORD_DEPTH "record channel bound too small";
  rec[nrec] := r;
  nrec := nrec + 1;
end;

procedure FreeEntry(s : Slot);
begin
  undefine pt[s];
  pt[s].valid := false;
end;

-- a write that changes the mapping asks for a hold entry
procedure Hold(p : Page; l : Line; var r : MissRec);
var s : SlotRef;
begin
  -- one free entry is kept for a walk's open and one for the merge context's
  if FreeSlots() < 2 | (HOLD_LEAVES_TWO & FreeSlots() < 3) then
    fenced := true;
    r.alloc := false;
  else
    s := FreeSlot();
    undefine pt[s];
    pt[s].valid := true;
    pt[s].page := p;
    pt[s].state := PS_HOLD;
    for k : Line do
      pt[s].mask[k] := (k = l);
    end;
    pt[s].count := 1;
    pt[s].seq := 0;
    r.alloc := true;
    r.wseq := 1;
  end;
end;

procedure Unresolved(t : Tag; r : MissRec);
begin
  req[t].waiting := true;
  SendRecord(r);
end;

-- E5 decision for one lookup; victim is the way a miss names
procedure Lookup(t : Tag; victim : Way);
var r : MissRec;
    e : SlotRef;
    hit : boolean;
    h : Way;
    p : Page;
    l : Line;
    w : boolean;
begin
  p := req[t].page;
  l := req[t].line;
  w := req[t].write;
  undefine r;
  r.tag := t;
  r.alloc := false;
  r.hit := false;
  e := FindEntry(p);
  hit := Hits(p);
  if hit then
    h := HitWayOf(p);
  end;

  -- pending entry
  if e < PT_DEPTH then
    alias x : pt[e] do
      if x.mask[l] | (w & x.state != PS_COMMITTED) then
        if w then
          x.mask[l] := true;
        end;
        Bump(x.count);
        r.kind := REC_WAIT;
        r.alloc := true;
        r.wseq := x.count;
        Unresolved(t, r);
        return;
      end;
      if w & !x.fwd.map[l] then
        x.mask[l] := true;
        Bump(x.count);
        r.kind := REC_CHANGE;
        r.alloc := true;
        r.wseq := x.count;
        Unresolved(t, r);
        return;
      end;
      if x.state != PS_HOLD then
        assert x.fwd.known "a read resolves through the mapping of an open that has not walked";
        if x.fwd.map[l] then
          Execute(t, true, x.fwd.flash, x.fwd.frame, false);
        else
          Execute(t, false, x.fwd.flash, x.fwd.frame, false);
        end;
        return;
      end;
    end;
  end;

  -- fenced: no entry, no cache; the record shows a hit that the fence turned into a miss, and the
  -- bank counts such writes for PT_UNFENCE
  if fenced & e = PT_DEPTH then
    r.kind := REC_MISS;
    r.way := victim;
    if hit then
      r.way := h;
      r.hit := true;
      if w then
        Bump(fence_count);
      end;
    end;
    Unresolved(t, r);
    return;
  end;

  -- page-entry miss
  if !hit then
    r.kind := REC_MISS;
    r.way := victim;
    Unresolved(t, r);
    return;
  end;

  -- page-entry hit
  r.way := h;
  r.hit := true;
  if !way[h].split then
    if !w then
      Execute(t, false, way[h].flash, lmap.frame, false);
      return;
    end;
    r.kind := REC_CHANGE;
    Hold(p, l, r);
    Unresolved(t, r);
    return;
  end;
  if !lmap.valid | lmap.page != p then
    r.kind := REC_MISSLM;
    Unresolved(t, r);
    return;
  end;
  if lmap.map[l] then
    Execute(t, true, way[h].flash, lmap.frame, false);
    return;
  end;
  if !w then
    Execute(t, false, way[h].flash, lmap.frame, false);
    return;
  end;
  r.kind := REC_CHANGE;
  Hold(p, l, r);
  Unresolved(t, r);
end;

-- E3 cache writes and E5 pending-table change for one update, then its echo
procedure Apply(u : Update);
var r : MissRec;
    e : SlotRef;
begin
  for w : Way do
    if u.wr_pe[w] then
      undefine way[w];
      way[w].valid := u.pe_valid;
      if u.pe_valid then
        way[w].page := u.page;
        way[w].flash := u.m.flash;
        way[w].split := u.m.split;
      end;
    end;
  end;
  if u.wr_lm then
    undefine lmap;
    lmap.valid := u.lm_valid;
    if u.lm_valid then
      lmap.page := u.page;
      lmap.map := u.m.map;
      lmap.frame := u.m.frame;
    end;
  end;

  undefine r;
  r.kind := REC_ECHO;
  r.op := u.op;
  r.ok := false;
  r.hit := false;
  if u.op != PT_UNFENCE then
    r.ctx := u.ctx;
  end;
  e := PT_DEPTH;
  if u.op != PT_UNFENCE then
    e := FindEntry(u.page);
  end;

  switch u.op
  case PT_NONE:
    r.ok := true;
  case PT_OPEN_SPLIT, PT_OPEN_MERGE:
    if e = PT_DEPTH & (FreeSlots() >= 2 | (u.last & FreeSlots() >= 1)) then
      e := FreeSlot();
      if e < PT_DEPTH then
        undefine pt[e];
        pt[e].valid := true;
        pt[e].page := u.page;
        pt[e].count := 0;
        pt[e].seq := 0;
        for l : Line do
          pt[e].mask[l] := u.op = PT_OPEN_SPLIT;
        end;
      end;
    end;
    if e < PT_DEPTH then
      if u.op = PT_OPEN_SPLIT then
        pt[e].state := PS_SPLIT;
      else
        pt[e].state := PS_MERGE;
      end;
      pt[e].fwd := u.m;
      r.ok := true;
    end;
    if Hits(u.page) then
      r.hit := true;
      r.way := HitWayOf(u.page);
    end;
  case PT_COMMIT:
    assert e < PT_DEPTH "a commit finds no pending entry";
    pt[e].fwd := u.m;
    assert pt[e].seq < MAX_SEQ "sequence bound too small";
    pt[e].seq := pt[e].seq + 1;
    r.seq := pt[e].seq;
    if pt[e].count = u.wseq then
      for l : Line do
        pt[e].mask[l] := false;
      end;
      pt[e].state := PS_COMMITTED;
      r.ok := true;
    end;
  case PT_RETIRE:
    assert e < PT_DEPTH "a retirement finds no pending entry";
    if pt[e].seq = u.seq & pt[e].count = u.wseq then
      FreeEntry(e);
      r.ok := true;
    end;
  case PT_UNFENCE:
    if !COUNTED_UNFENCE | fence_count = u.wseq then
      fenced := false;
      fence_count := 0;
      r.ok := true;
    end;
  case PT_DRAIN:
    r.ok := true;
  end;
  SendRecord(r);
end;

-- walk engine functions

function Owner(p : Page) : CtxRef;
begin
  for c : Context do
    if walk[c].phase != C_FREE then
      if walk[c].page = p then
        return c;
      end;
    end;
  end;
  return CONTEXTS;
end;

procedure Link(c : Context; r : Held);
begin
  alias x : walk[c] do
    if r.alloc & x.entry = EV_NONE then
      if r.kind = REC_WAIT then
        error "a wait arrives for an entry that the walk engine does not know";
      end;
      x.entry := EV_HOLD;
    end;
    if (r.kind = REC_MISS | r.kind = REC_MISSLM) & isundefined(x.miss_way) then
      x.miss_way := r.way;
    end;
    assert x.nrecs < REQUESTS "context record bound too small";
    x.recs[x.nrecs] := r;
    x.nrecs := x.nrecs + 1;
  end;
end;

-- a context takes a page with every queued record of it
procedure Start(c : Context; p : Page; merge : boolean);
var n : 0..REQUESTS;
begin
  undefine walk[c];
  alias x : walk[c] do
    x.page := p;
    x.merge := merge;
    x.walked := false;
    x.entry := EV_NONE;
    x.open_hit := false;
    x.nrecs := 0;
    x.sent := 0;
    x.last_wseq := 0;
    x.seq := 0;
    x.dirty := false;
    x.stale := false;
    x.fails := 0;
    x.drained := false;
    x.batch := 0;
    x.phase := C_OPEN_SEND;
  end;
  n := 0;
  for i := 0 to REQUESTS - 1 do
    if i < nqueue then
      if req[queue[i].tag].page = p then
        Link(c, queue[i]);
      else
        queue[n] := queue[i];
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to REQUESTS - 1 do
    if i >= n then
      undefine queue[i];
    end;
  end;
  nqueue := n;

  -- the table read completes at once, because only the owner reads its page's records
  alias x : walk[c] do
    if WALK_BEFORE_OPEN | (merge & !MERGE_OPENS_SPLIT_FIRST & x.nrecs = 0) then
      x.now := table[p];
      x.walked := true;
    end;
    if merge & !MERGE_OPENS_SPLIT_FIRST & x.nrecs = 0 then
      x.phase := M_OPEN_SEND;
      if !x.now.split then
        x.merge := false;
        x.phase := C_SERVE;
      end;
    end;
  end;
end;

procedure PopRecord(c : Context);
begin
  alias x : walk[c] do
    for i := 0 to REQUESTS - 1 do
      if i < REQUESTS - 1 then
        x.recs[i] := x.recs[i + 1];
      end;
    end;
    undefine x.recs[REQUESTS - 1];
    x.nrecs := x.nrecs - 1;
  end;
end;

function Exposed() : boolean;
begin
  for i := 0 to REQUESTS - 1 do
    if i < nqueue then
      if queue[i].exposed then
        return true;
      end;
    end;
  end;
  for c : Context do
    if walk[c].phase != C_FREE then
      for i := 0 to REQUESTS - 1 do
        if i < walk[c].nrecs then
          if walk[c].recs[i].exposed then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure CoverExposed(c : Context);
begin
  for i := 0 to REQUESTS - 1 do
    if i < walk[c].nrecs then
      walk[c].recs[i].exposed := false;
    end;
  end;
end;

function HeadChanges(c : Context) : boolean;
begin
  alias x : walk[c] do
    if x.nrecs = 0 then
      return false;
    end;
    return req[x.recs[0].tag].write & !x.now.map[req[x.recs[0].tag].line];
  end;
end;

function FreeFrames() : 0..FRAMES;
var n : 0..FRAMES;
begin
  n := 0;
  for f : Frame do
    if free_frame[f] then
      n := n + 1;
    end;
  end;
  return n;
end;

function InMerge() : boolean;
begin
  switch walk[MERGE_CTX].phase
  case M_OPEN_SEND, M_OPEN, M_RETRY, M_COMMAND, M_COMMIT_SEND, M_COMMIT:
    return true;
  else
    return false;
  end;
end;

-- walk contexts leave the last frame while a merge waits to start or the merge context is open
-- outside a merge
function FrameFor(c : Context) : boolean;
begin
  if c = MERGE_CTX then
    return !isundefined(walk[c].own_frame) | FreeFrames() >= 1;
  end;
  if LAST_FRAME_FOR_MERGE & (merge_valid | (walk[MERGE_CTX].phase != C_FREE & !InMerge())) then
    return FreeFrames() >= 2;
  end;
  return FreeFrames() >= 1;
end;

-- one update at a time into the pipe, and none but the drain owner's after a drain
function CanPush(c : CtxRef) : boolean;
begin
  return npipe < PIPE_DEPTH & (drain_owner = CONTEXTS | drain_owner = c);
end;

procedure SendUpdate(u : Update);
begin
  assert npipe < PIPE_DEPTH "update pushed without room";
  undefine pipe[npipe];
  pipe[npipe].lookup := false;
  pipe[npipe].up := u;
  npipe := npipe + 1;
  if u.op != PT_DRAIN then
    drain_hold := false;
  end;
end;

function BlankUpdate(c : Context; o : Op) : Update;
var u : Update;
begin
  undefine u;
  u.ctx := c;
  u.op := o;
  u.page := walk[c].page;
  u.last := c = MERGE_CTX;
  for w : Way do
    u.wr_pe[w] := false;
  end;
  u.wr_lm := false;
  return u;
end;

procedure Release(n : Flash);
begin
  assert !flash_free[n] "a release names a free flash page";
  for l : Line do
    undefine flash_data[n][l];
    flash_data[n][l].valid := false;
  end;
  flash_free[n] := true;
end;

procedure Fail(c : Context);
begin
  if walk[c].fails < 2 then
    walk[c].fails := walk[c].fails + 1;
  end;
end;

procedure Echo(r : MissRec);
begin
  if r.op = PT_UNFENCE then
    assert unfence_sent "an unfence echo arrives that the walk engine does not expect";
    unfence_sent := false;
    if r.ok & COUNTED_UNFENCE then
      unalloc := unalloc - unfence_wseq;
      fence_seen := false;
    end;
    return;
  end;

  alias x : walk[r.ctx] do
    switch x.phase
    case C_OPEN, M_OPEN:
      if r.ok then
        x.entry := EV_OPEN;
        x.open_hit := r.hit;
        if r.hit then
          x.open_way := r.way;
        else
          undefine x.open_way;
        end;
        CoverExposed(r.ctx);
        if x.phase = C_OPEN then
          assert r.op = PT_OPEN_SPLIT "an opening context gets a foreign echo";
          if !x.walked then
            x.now := table[x.page];
            x.walked := true;
          end;
          x.dirty := true;
          x.batch := x.nrecs;
          x.phase := C_SERVE;
        else
          assert r.op = PT_OPEN_MERGE "a merging context gets a foreign echo";
          x.phase := M_COMMAND;
        end;
      else
        if x.phase = C_OPEN then
          x.phase := C_RETRY;
        else
          x.phase := M_RETRY;
        end;
      end;
    case C_DRAIN:
      assert r.op = PT_DRAIN "a draining context gets a foreign echo";
      x.batch := x.nrecs;
      x.phase := C_SERVE;
    case C_COMMIT:
      assert r.op = PT_COMMIT "a committing context gets a foreign echo";
      x.seq := r.seq;
      x.drained := false;
      if r.ok then
        x.fails := 0;
        x.entry := EV_COMMITTED;
        x.dirty := false;
        x.stale := true;
      else
        Fail(r.ctx);
        x.batch := x.nrecs;
      end;
      x.phase := C_SERVE;
    case M_COMMIT:
      assert r.op = PT_COMMIT "a merging context gets a foreign echo";
      x.seq := r.seq;
      Garbage(x.now.frame);
      x.own_frame := x.now.frame;
      Release(x.old_flash);
      undefine x.old_flash;
      x.now.split := false;
      undefine x.now.frame;
      for l : Line do
        x.now.map[l] := false;
      end;
      table[x.page] := x.now;
      x.merge := false;
      if r.ok then
        x.fails := 0;
        x.entry := EV_COMMITTED;
        x.dirty := false;
      else
        x.dirty := true;
      end;
      x.batch := x.nrecs;
      x.phase := C_SERVE;
    case C_RETIRE:
      assert r.op = PT_RETIRE "a retiring context gets a foreign echo";
      x.drained := false;
      if r.ok then
        x.fails := 0;
        x.entry := EV_NONE;
        x.last_wseq := 0;
        x.seq := 0;
        undefine x.open_way;
        x.open_hit := false;
        undefine x.miss_way;
        for d : Context do
          if walk[d].phase = C_RETRY then
            walk[d].phase := C_OPEN_SEND;
          elsif walk[d].phase = M_RETRY then
            walk[d].phase := M_OPEN_SEND;
          end;
        end;
      else
        Fail(r.ctx);
        x.dirty := true;
        x.batch := x.nrecs;
      end;
      x.phase := C_SERVE;
    else
      error "an echo arrives that the walk engine does not expect";
    end;
  end;
end;

-- the walk engine takes one record or echo from miss_
procedure Arrive(r : MissRec);
var h : Held;
    c : CtxRef;
    w : boolean;
begin
  if r.kind = REC_ECHO then
    Echo(r);
    return;
  end;
  w := req[r.tag].write;
  undefine h;
  h.tag := r.tag;
  h.kind := r.kind;
  if !isundefined(r.way) then
    h.way := r.way;
  end;
  h.alloc := r.alloc;
  if r.alloc then
    h.wseq := r.wseq;
  end;

  -- a change that found no room, or a hit that the fence turned into a miss, holds the fence
  h.exposed := false;
  if r.kind = REC_CHANGE & !r.alloc then
    h.exposed := true;
    fence_seen := true;
  end;
  if r.kind = REC_MISS & r.hit then
    h.exposed := FENCE_HOLDS_FOR_HITS;
    fence_seen := true;
    if w then
      assert unalloc < MAX_COUNT "fenced write bound too small";
      unalloc := unalloc + 1;
    end;
  end;

  c := Owner(req[r.tag].page);
  if c < CONTEXTS then
    Link(c, h);
  else
    assert nqueue < REQUESTS "miss queue bound too small";
    queue[nqueue] := h;
    nqueue := nqueue + 1;
  end;
end;

-- state at reset

startstate "reset"
var taken : boolean;
begin
  issued := 0;
  for p : Page do
    for l : Line do
      version[p][l] := 0;
    end;
  end;
  for t : Tag do
    undefine req[t];
  end;

  undefine pipe;
  npipe := 0;

  for w : Way do
    undefine way[w];
    way[w].valid := false;
  end;
  undefine lmap;
  lmap.valid := false;
  for s : Slot do
    FreeEntry(s);
  end;
  fenced := false;
  fence_count := 0;

  undefine rec;
  nrec := 0;

  undefine queue;
  nqueue := 0;
  for c : Context do
    undefine walk[c];
    walk[c].phase := C_FREE;
  end;
  for f : Frame do
    free_frame[f] := true;
  end;
  drain_owner := CONTEXTS;
  drain_hold := false;
  fence_seen := false;
  unalloc := 0;
  unfence_sent := false;
  undefine unfence_wseq;

  -- every page starts unsplit in a flash page of its own
  for n : Flash do
    for l : Line do
      undefine flash_data[n][l];
      flash_data[n][l].valid := false;
    end;
    flash_free[n] := true;
  end;
  for p : Page do
    taken := false;
    for n : Flash do
      if !taken & flash_free[n] then
        taken := true;
        undefine table[p];
        table[p].known := true;
        table[p].flash := n;
        table[p].split := false;
        for l : Line do
          table[p].map[l] := false;
          flash_data[n][l].valid := true;
          flash_data[n][l].page := p;
          flash_data[n][l].version := 0;
        end;
        flash_free[n] := false;
      end;
    end;
  end;
  for f : Frame do
    Garbage(f);
  end;

  undefine cpl;
  ncpl := 0;

  merges := 0;
  merge_valid := false;
  undefine merge_page;
end;

-- host; a drain keeps host_req_ready low until the walk engine's next update

ruleset p : Page; l : Line; w : boolean do
  rule "host request"
    issued < REQUESTS & npipe < PIPE_DEPTH & !drain_hold
  ==>
  begin
    if w then
      version[p][l] := version[p][l] + 1;
    end;
    req[issued].waiting := false;
    req[issued].page := p;
    req[issued].line := l;
    req[issued].write := w;
    req[issued].version := version[p][l];
    undefine pipe[npipe];
    pipe[npipe].lookup := true;
    pipe[npipe].tag := issued;
    npipe := npipe + 1;
    issued := issued + 1;
  end;
end;

-- bank

procedure PopPipe();
begin
  for i := 0 to PIPE_DEPTH - 1 do
    if i < PIPE_DEPTH - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  npipe := npipe - 1;
end;

ruleset v : Way do
  rule "bank decides a lookup"
    npipe > 0 & nrec < RECORD_DEPTH & pipe[0].lookup
  ==>
  var t : Tag;
  begin
    t := pipe[0].tag;
    PopPipe();
    Lookup(t, v);
  end;
end;

rule "bank applies an update"
  npipe > 0 & nrec < RECORD_DEPTH & !pipe[0].lookup
==>
var u : Update;
begin
  u := pipe[0].up;
  PopPipe();
  Apply(u);
end;

-- walk engine: records and echoes

rule "walk engine takes a record"
  nrec > 0
==>
var r : MissRec;
begin
  r := rec[0];
  for i := 0 to RECORD_DEPTH - 1 do
    if i < RECORD_DEPTH - 1 then
      rec[i] := rec[i + 1];
    end;
  end;
  undefine rec[RECORD_DEPTH - 1];
  nrec := nrec - 1;
  Arrive(r);
end;

ruleset c : Context do
  rule "walk engine starts a walk"
    c != MERGE_CTX & walk[c].phase = C_FREE & nqueue > 0
  ==>
  begin
    Start(c, req[queue[0].tag].page, false);
  end;
end;

rule "walk engine starts a merge"
  merge_valid & walk[MERGE_CTX].phase = C_FREE & Owner(merge_page) = CONTEXTS
==>
begin
  Start(MERGE_CTX, merge_page, true);
  merge_valid := false;
  undefine merge_page;
end;

-- a context took the page after the request, which is then refused
rule "walk engine refuses a merge"
  merge_valid & Owner(merge_page) != CONTEXTS
==>
begin
  merge_valid := false;
  undefine merge_page;
end;

-- walk engine: the steps of one context

ruleset c : Context do
  -- one open for a page with no entry in flight, so the open always finds an entry
  rule "context opens its page"
    walk[c].phase = C_OPEN_SEND & CanPush(c)
  ==>
  var u : Update;
  begin
    alias x : walk[c] do
      u := BlankUpdate(c, PT_OPEN_SPLIT);
      if x.walked then
        u.m := x.now;
      else
        undefine u.m;
        u.m.known := false;
      end;
      SendUpdate(u);
      x.phase := C_OPEN;
    end;
  end;

  rule "context opens its page again"
    walk[c].phase = C_SERVE & walk[c].nrecs > 0 & (walk[c].entry = EV_NONE | walk[c].entry = EV_HOLD)
  ==>
  begin
    walk[c].phase := C_OPEN_SEND;
  end;

  rule "context serves its oldest record"
    (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & walk[c].batch > 0 &
    (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) &
    ncpl < CPL_CREDITS & walk[c].sent < CPL_CREDITS & (!HeadChanges(c) | walk[c].now.split)
  ==>
  var r : Held;
      q : Request;
      k : Completion;
  begin
    alias x : walk[c] do
      r := x.recs[0];
      q := req[r.tag];
      PopRecord(c);
      x.batch := x.batch - 1;
      undefine k;
      k.tag := r.tag;
      k.ctx := c;
      k.fill := false;
      k.flash := x.now.flash;
      if x.now.split then
        k.frame := x.now.frame;
      end;
      if q.write then
        k.dram := true;
        if !x.now.map[q.line] then
          k.fill := true;
          x.now.map[q.line] := true;
          x.dirty := true;
        end;
      else
        k.dram := x.now.map[q.line];
      end;
      if r.alloc then
        x.last_wseq := r.wseq;
      end;
      cpl[ncpl] := k;
      ncpl := ncpl + 1;
      x.sent := x.sent + 1;
    end;
  end;

  ruleset f : Frame do
    rule "context takes a frame"
      (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & HeadChanges(c) & !walk[c].now.split &
      (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) & free_frame[f] & FrameFor(c) &
      isundefined(walk[c].own_frame)
    ==>
    begin
      free_frame[f] := false;
      walk[c].now.split := true;
      walk[c].now.frame := f;
    end;
  end;

  rule "merge context takes its own frame"
    c = MERGE_CTX & (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & HeadChanges(c) &
    !walk[c].now.split & (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) &
    !isundefined(walk[c].own_frame)
  ==>
  begin
    walk[c].now.split := true;
    walk[c].now.frame := walk[c].own_frame;
    undefine walk[c].own_frame;
  end;

  rule "context commits"
    walk[c].phase = C_SERVE & walk[c].batch = 0 & walk[c].sent = 0 & walk[c].dirty &
    (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) & CanPush(c)
  ==>
  var u : Update;
  begin
    alias x : walk[c] do
      if x.fails = 2 & !x.drained then
        u := BlankUpdate(c, PT_DRAIN);
        SendUpdate(u);
        drain_hold := true;
        drain_owner := c;
        x.drained := true;
        x.phase := C_DRAIN;
      else
        u := BlankUpdate(c, PT_COMMIT);
        u.m := x.now;
        u.wseq := x.last_wseq;
        if x.open_hit then
          u.wr_pe[x.open_way] := true;
        elsif !isundefined(x.miss_way) then
          u.wr_pe[x.miss_way] := true;
        end;
        u.pe_valid := true;
        if x.now.split & (exists w : Way do u.wr_pe[w] end) then
          u.wr_lm := true;
          u.lm_valid := true;
        end;
        SendUpdate(u);
        drain_owner := CONTEXTS;
        x.phase := C_COMMIT;
      end;
    end;
  end;

  -- the owner alone reads its page's records, so the write back completes at once
  rule "context writes the table"
    walk[c].phase = C_SERVE & walk[c].stale & !walk[c].dirty & !walk[c].merge
  ==>
  begin
    table[walk[c].page] := walk[c].now;
    walk[c].stale := false;
  end;

  rule "context retires its entry"
    walk[c].phase = C_SERVE & walk[c].batch = 0 & walk[c].sent = 0 & !walk[c].dirty &
    !walk[c].stale & walk[c].entry = EV_COMMITTED & !walk[c].merge & CanPush(c)
  ==>
  var u : Update;
  begin
    alias x : walk[c] do
      if x.fails = 2 & !x.drained then
        u := BlankUpdate(c, PT_DRAIN);
        SendUpdate(u);
        drain_hold := true;
        drain_owner := c;
        x.drained := true;
        x.phase := C_DRAIN;
      else
        u := BlankUpdate(c, PT_RETIRE);
        u.seq := x.seq;
        u.wseq := x.last_wseq;
        SendUpdate(u);
        drain_owner := CONTEXTS;
        x.phase := C_RETIRE;
      end;
    end;
  end;

  rule "context closes"
    walk[c].phase = C_SERVE & walk[c].nrecs = 0 & walk[c].sent = 0 & walk[c].entry = EV_NONE &
    !walk[c].dirty & !walk[c].stale & !walk[c].merge
  ==>
  begin
    if !isundefined(walk[c].own_frame) then
      Garbage(walk[c].own_frame);
      free_frame[walk[c].own_frame] := true;
    end;
    undefine walk[c];
    walk[c].phase := C_FREE;
  end;
end;

-- walk engine: merge steps

rule "merge opens"
  (walk[MERGE_CTX].phase = M_OPEN_SEND |
   (walk[MERGE_CTX].phase = C_SERVE & walk[MERGE_CTX].merge & walk[MERGE_CTX].batch = 0 &
    walk[MERGE_CTX].sent = 0 & !walk[MERGE_CTX].dirty & walk[MERGE_CTX].entry = EV_COMMITTED)) &
  CanPush(MERGE_CTX)
==>
var u : Update;
begin
  alias x : walk[MERGE_CTX] do
    if !x.now.split then
      -- a merge of a page that is not split sends nothing
      x.merge := false;
      x.phase := C_SERVE;
    else
      u := BlankUpdate(MERGE_CTX, PT_OPEN_MERGE);
      u.m := x.now;
      SendUpdate(u);
      x.phase := M_OPEN;
    end;
  end;
end;

-- the flash controller copies the page when the command leaves, and its done may come back at once,
-- because the context can be slow to act on it anyway
ruleset n : Flash do
  rule "merge command leaves and completes"
    walk[MERGE_CTX].phase = M_COMMAND & flash_free[n]
  ==>
  begin
    alias x : walk[MERGE_CTX] do
      for l : Line do
        if x.now.map[l] then
          assert frame_data[x.now.frame][l].valid "a merge copies a garbage frame line";
          flash_data[n][l] := frame_data[x.now.frame][l];
        else
          assert flash_data[x.now.flash][l].valid "a merge copies a garbage flash line";
          flash_data[n][l] := flash_data[x.now.flash][l];
        end;
      end;
      flash_free[n] := false;
      x.old_flash := x.now.flash;
      x.now.flash := n;
      x.phase := M_COMMIT_SEND;
    end;
  end;
end;

rule "merge commits"
  walk[MERGE_CTX].phase = M_COMMIT_SEND & CanPush(MERGE_CTX)
==>
var u : Update;
begin
  alias x : walk[MERGE_CTX] do
    u := BlankUpdate(MERGE_CTX, PT_COMMIT);
    u.m.known := true;
    u.m.flash := x.now.flash;
    u.m.split := false;
    for l : Line do
      u.m.map[l] := false;
    end;
    u.wseq := x.last_wseq;
    if x.open_hit then
      u.wr_pe[x.open_way] := true;
      u.pe_valid := true;
    end;
    u.wr_lm := true;
    u.lm_valid := false;
    SendUpdate(u);
    x.phase := M_COMMIT;
  end;
end;

-- walk engine: fence

rule "walk engine lifts the fence"
  fence_seen & !unfence_sent & !Exposed() & CanPush(CONTEXTS)
==>
var u : Update;
begin
  undefine u;
  u.op := PT_UNFENCE;
  u.last := false;
  for w : Way do
    u.wr_pe[w] := false;
  end;
  u.wr_lm := false;
  u.wseq := unalloc;
  SendUpdate(u);
  unfence_sent := true;
  unfence_wseq := unalloc;
  if !COUNTED_UNFENCE then
    fence_seen := false;
    unalloc := 0;
  end;
end;

-- media front end

rule "media takes a completion"
  ncpl > 0
==>
var k : Completion;
begin
  k := cpl[0];
  for i := 0 to CPL_CREDITS - 1 do
    if i < CPL_CREDITS - 1 then
      cpl[i] := cpl[i + 1];
    end;
  end;
  undefine cpl[CPL_CREDITS - 1];
  ncpl := ncpl - 1;
  if isundefined(req[k.tag].waiting) then
    error "a completion names a request that is not waiting";
  end;
  assert req[k.tag].waiting "a completion leaves before its request";
  Execute(k.tag, k.dram, k.flash, k.frame, k.fill);
  walk[k.ctx].sent := walk[k.ctx].sent - 1;
end;

-- firmware merges a page that the table shows split, at any time up to the bound and beyond it
-- whenever a walk waits for a frame

function Starved() : boolean;
begin
  for c : Context do
    if walk[c].phase = C_SERVE then
      if HeadChanges(c) & !walk[c].now.split & !FrameFor(c) then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset p : Page do
  rule "firmware asks for a merge"
    (merges < MERGES | Starved()) & !merge_valid & table[p].split & Owner(p) = CONTEXTS &
    walk[MERGE_CTX].phase = C_FREE
  ==>
  begin
    if merges < MERGES then
      merges := merges + 1;
    end;
    merge_valid := true;
    merge_page := p;
  end;
end;

-- properties

function Quiet() : boolean;
begin
  return issued = REQUESTS & npipe = 0 & nrec = 0 & ncpl = 0 & !merge_valid &
         (forall t : Tag do isundefined(req[t].waiting) end) &
         (forall c : Context do walk[c].phase = C_FREE end);
end;

-- every request is done, so the block may stay idle; any other state without a move is a deadlock
rule "block stays idle"
  Quiet()
==>
begin
end;

invariant "one context per page"
  forall c : Context do forall d : Context do
    (c != d & walk[c].phase != C_FREE & walk[d].phase != C_FREE) -> walk[c].page != walk[d].page
  end end;

invariant "one pending entry per page"
  forall s : Slot do forall t : Slot do
    (s != t & pt[s].valid & pt[t].valid) -> pt[s].page != pt[t].page
  end end;

invariant "a page is never in both ways"
  forall v : Way do forall w : Way do
    (v != w & way[v].valid & way[w].valid) -> way[v].page != way[w].page
  end end;

invariant "a free frame is not in use"
  forall f : Frame do
    free_frame[f] ->
      ((!lmap.valid | lmap.frame != f) &
       (forall s : Slot do
          (pt[s].valid & pt[s].state != PS_HOLD & pt[s].fwd.known) ->
            (!pt[s].fwd.split | pt[s].fwd.frame != f)
        end) &
       (forall p : Page do
          (Owner(p) = CONTEXTS & table[p].split) -> table[p].frame != f
        end) &
       (forall c : Context do
          (walk[c].phase != C_FREE & walk[c].walked) ->
            ((!walk[c].now.split | walk[c].now.frame != f) &
             (isundefined(walk[c].own_frame) | walk[c].own_frame != f))
        end))
  end;

liveness "every request completes and the walk engine goes idle"
  !CHECK_PROGRESS | Quiet();
