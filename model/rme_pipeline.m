-- Elbert-RME cycle model of the bank pipeline, update slots and echoes

const
  PAGES          : 2;
  LINES          : 2;
  WAYS           : 2;
  PT_DEPTH       : 3;
  FRAMES         : 2;
  FLASH_PAGES    : 3;
  REQUESTS       : 3;
  CONTEXTS       : 2;
  MERGE_CTX      : 1;
  UPDATE_CREDITS : 2;
  CPL_CREDITS    : 2;
  ECHO_TO_EXIT   : 2;
  MERGES         : 1;
  MAX_COUNT      : 7;
  MAX_SEQ        : 7;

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
  Age      : 0..ECHO_TO_EXIT;
  Context  : 0..CONTEXTS-1;
  CtxRef   : 0..CONTEXTS;
  LineMask : array [Line] of boolean;
  WayMask  : array [Way] of boolean;

  Mapping : record
    known : boolean;
    flash : Flash;
    split : boolean;
    frame : Frame;
    map   : LineMask;
  end;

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

  -- the three cache words as read at E3
  Cache : record
    ways : array [Way] of WayWord;
    lm   : MapWord;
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

  -- E1 to E4
  Stage : record
    valid  : boolean;
    lookup : boolean;
    tag    : Tag;
    up     : Update;
    read   : Cache;
  end;

  Kind : enum { REC_MISS, REC_MISSLM, REC_CHANGE, REC_WAIT, REC_ECHO };

  MissRec : record
    valid : boolean;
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

  -- a request after E5 on its way to the east port
  Exit : record
    valid    : boolean;
    tag      : Tag;
    resolved : boolean;
    to_frame : boolean;
    flash    : Flash;
    frame    : Frame;
  end;

  Held : record
    tag     : Tag;
    kind    : Kind;
    way     : Way;
    alloc   : boolean;
    wseq    : Count;
    exposed : boolean;
    age     : Age;
  end;

  Request : record
    waiting : boolean;
    page    : Page;
    line    : Line;
    write   : boolean;
    version : Version;
  end;

  Phase : enum { C_FREE, C_OPEN_SEND, C_OPEN, C_RETRY, C_SERVE, C_COMMIT, C_RETIRE, C_DRAIN,
                 M_OPEN_SEND, M_OPEN, M_RETRY, M_COMMAND, M_DONE, M_COMMIT_SEND, M_COMMIT, M_RELEASE };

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
    echo_age  : Age;
    old_flash : Flash;
    old_frame : Frame;
  end;

  Completion : record
    tag     : Tag;
    ctx     : Context;
    dram    : boolean;
    flash   : Flash;
    frame   : Frame;
    fill    : boolean;
  end;

  MergeMsg : record
    valid   : boolean;
    release : boolean;
    flash   : Flash;
    frame   : Frame;
    map     : LineMask;
  end;

var
  -- host
  issued  : 0..REQUESTS;
  version : array [Page] of array [Line] of Version;
  req     : array [Tag] of Request;

  -- west entry, admission and update slots
  ready    : boolean;
  owed     : 0..UPDATE_CREDITS;
  e0_valid : boolean;
  e0_tag   : Tag;
  upq      : array [0..UPDATE_CREDITS-1] of Update;
  upq_late : array [0..UPDATE_CREDITS-1] of boolean;
  nupq     : 0..UPDATE_CREDITS;
  drain_window : boolean;

  -- bank pipeline E1 to E4, then the E5 result and record registers
  e      : array [1..4] of Stage;
  e5_rec : MissRec;
  e6_rec : MissRec;
  ex     : array [5..8] of Exit;

  -- bank state
  way         : array [Way] of WayWord;
  lmap        : MapWord;
  lru         : Way;
  pt          : array [Slot] of PtEntry;
  fenced      : boolean;
  fence_count : Count;

  -- walk engine
  walk_done    : boolean;
  up_out       : Update;
  up_out_valid : boolean;
  cpl_out      : Completion;
  cpl_out_valid: boolean;
  mout         : MergeMsg;
  queue        : array [0..REQUESTS-1] of Held;
  nqueue       : 0..REQUESTS;
  walk         : array [Context] of Walk;
  free_frame   : array [Frame] of boolean;
  drain_owner  : CtxRef;
  fence_seen   : boolean;
  unalloc      : Count;
  unfence_sent : boolean;
  unfence_wseq : Count;
  merges       : 0..MERGES;
  merge_valid  : boolean;
  merge_page   : Page;

  -- device DRAM table
  table : array [Page] of Mapping;

  -- set in a step where a request executes or a context closes
  progress : boolean;

  -- top completion and merge registers, media front end
  cpl        : array [0..CPL_CREDITS-1] of Completion;
  ncpl       : 0..CPL_CREDITS;
  mtop       : MergeMsg;
  flash_data : array [Flash] of array [Line] of Word;
  flash_free : array [Flash] of boolean;
  frame_data : array [Frame] of array [Line] of Word;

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
  progress := true;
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

function Hits(k : Cache; p : Page) : boolean;
begin
  for w : Way do
    if k.ways[w].valid then
      if k.ways[w].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function HitWayOf(k : Cache; p : Page) : Way;
var h : Way;
begin
  for w : Way do
    if k.ways[w].valid then
      if k.ways[w].page = p then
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

procedure FreeEntry(s : Slot);
begin
  undefine pt[s];
  pt[s].valid := false;
end;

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

-- E5 results
procedure Resolve(t : Tag; to_frame : boolean; fp : Flash; f : Frame);
begin
  undefine ex[5];
  ex[5].valid := true;
  ex[5].tag := t;
  ex[5].resolved := true;
  ex[5].to_frame := to_frame;
  ex[5].flash := fp;
  if to_frame then
    ex[5].frame := f;
  end;
end;

procedure Unresolved(t : Tag; r : MissRec);
begin
  undefine ex[5];
  ex[5].valid := true;
  ex[5].tag := t;
  ex[5].resolved := false;
  e5_rec := r;
end;

-- replacement: an invalid way first, else the least recently used
function Victim(k : Cache) : Way;
var v : Way;
begin
  v := lru;
  for w : Way do
    if !k.ways[w].valid & k.ways[v].valid then
      v := w;
    end;
  end;
  return v;
end;

procedure Touch(h : Way);
begin
  for w : Way do
    if w != h then
      lru := w;
    end;
  end;
end;

-- E5 decision for one lookup from the words it read at E3
procedure Lookup(t : Tag; k : Cache);
var r : MissRec;
    victim : Way;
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
  r.valid := true;
  r.tag := t;
  r.alloc := false;
  r.hit := false;
  e := FindEntry(p);
  hit := Hits(k, p);
  if hit then
    h := HitWayOf(k, p);
  end;
  victim := Victim(k);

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
        Resolve(t, x.fwd.map[l], x.fwd.flash, x.fwd.frame);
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
  Touch(h);
  if !k.ways[h].split then
    if !w then
      Resolve(t, false, k.ways[h].flash, k.lm.frame);
      return;
    end;
    r.kind := REC_CHANGE;
    Hold(p, l, r);
    Unresolved(t, r);
    return;
  end;
  if !k.lm.valid | k.lm.page != p then
    r.kind := REC_MISSLM;
    Unresolved(t, r);
    return;
  end;
  if k.lm.map[l] then
    Resolve(t, true, k.ways[h].flash, k.lm.frame);
    return;
  end;
  if !w then
    Resolve(t, false, k.ways[h].flash, k.lm.frame);
    return;
  end;
  r.kind := REC_CHANGE;
  Hold(p, l, r);
  Unresolved(t, r);
end;

-- E3: an update writes the cache words it names
procedure WriteCache(u : Update);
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
end;

-- E5: an update changes the pending table and leaves its echo
procedure ApplyTable(u : Update; k : Cache);
var r : MissRec;
    e : SlotRef;
begin
  undefine r;
  r.valid := true;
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
    if Hits(k, u.page) then
      r.hit := true;
      r.way := HitWayOf(k, u.page);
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
  e5_rec := r;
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
    undefine x.echo_age;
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
  case M_OPEN_SEND, M_OPEN, M_RETRY, M_COMMAND, M_DONE, M_COMMIT_SEND, M_COMMIT:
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

-- one update per cycle against the update credits, and none but the drain owner's after a drain
function CanPush(c : CtxRef) : boolean;
begin
  return !walk_done & !up_out_valid & nupq < UPDATE_CREDITS & (drain_owner = CONTEXTS | drain_owner = c);
end;

procedure SendUpdate(u : Update);
begin
  assert !up_out_valid "two updates in one cycle";
  up_out := u;
  up_out_valid := true;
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
          x.echo_age := 0;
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
      -- the old flash page is released ECHO_TO_EXIT cycles after this echo, and the frame stays with
      -- the context until it closes
      assert r.op = PT_COMMIT "a merging context gets a foreign echo";
      x.seq := r.seq;
      x.old_frame := x.now.frame;
      x.now.split := false;
      undefine x.now.frame;
      for l : Line do
        x.now.map[l] := false;
      end;
      x.merge := false;
      if r.ok then
        x.fails := 0;
        x.entry := EV_COMMITTED;
        x.dirty := false;
      else
        x.dirty := true;
      end;
      x.echo_age := 0;
      x.phase := M_RELEASE;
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

-- a record or echo reaches the walk engine's input register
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
  h.age := 0;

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

procedure Older(var a : Age);
begin
  if a < ECHO_TO_EXIT then
    a := a + 1;
  end;
end;

-- media front end: messages on media_merge_
procedure MergePort(m : MergeMsg);
var n : Flash;
    found : boolean;
begin
  if m.release then
    assert !flash_free[m.flash] "a release names a free flash page";
    for l : Line do
      undefine flash_data[m.flash][l];
      flash_data[m.flash][l].valid := false;
    end;
    flash_free[m.flash] := true;
    return;
  end;

  -- the flash controller copies the page when the command leaves and answers at once
  found := false;
  for k : Flash do
    if !found & flash_free[k] then
      n := k;
      found := true;
    end;
  end;
  assert found "flash page pool too small";
  for l : Line do
    if m.map[l] then
      assert frame_data[m.frame][l].valid "a merge copies a garbage frame line";
      flash_data[n][l] := frame_data[m.frame][l];
    else
      assert flash_data[m.flash][l].valid "a merge copies a garbage flash line";
      flash_data[n][l] := flash_data[m.flash][l];
    end;
  end;
  flash_free[n] := false;
  alias x : walk[MERGE_CTX] do
    assert x.phase = M_DONE "a merge done arrives that the walk engine does not expect";
    x.old_flash := x.now.flash;
    x.now.flash := n;
    x.phase := M_COMMIT_SEND;
  end;
end;

-- media front end: a completion leaves on media_cpl_
procedure CompletionPort();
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

-- media front end: the request in E8 drives media_req_
procedure RequestPort();
begin
  if ex[8].valid then
    if ex[8].resolved then
      Execute(ex[8].tag, ex[8].to_frame, ex[8].flash, ex[8].frame, false);
    else
      req[ex[8].tag].waiting := true;
    end;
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

  ready := true;
  owed := 0;
  e0_valid := false;
  undefine e0_tag;
  undefine upq;
  for i := 0 to UPDATE_CREDITS - 1 do
    upq_late[i] := false;
  end;
  nupq := 0;
  drain_window := false;
  for i := 1 to 4 do
    undefine e[i];
    e[i].valid := false;
  end;
  undefine e5_rec;
  e5_rec.valid := false;
  undefine e6_rec;
  e6_rec.valid := false;
  for i := 5 to 8 do
    undefine ex[i];
    ex[i].valid := false;
  end;

  for w : Way do
    undefine way[w];
    way[w].valid := false;
  end;
  undefine lmap;
  lmap.valid := false;
  undefine lru;
  for w : Way do
    lru := w;
  end;
  for s : Slot do
    FreeEntry(s);
  end;
  fenced := false;
  fence_count := 0;

  walk_done := false;
  undefine up_out;
  up_out_valid := false;
  undefine cpl_out;
  cpl_out_valid := false;
  undefine mout;
  mout.valid := false;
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
  fence_seen := false;
  unalloc := 0;
  unfence_sent := false;
  undefine unfence_wseq;
  merges := 0;
  merge_valid := false;
  undefine merge_page;
  progress := false;

  undefine cpl;
  ncpl := 0;
  undefine mtop;
  mtop.valid := false;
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
end;

-- walk engine: at most one step per cycle, then the clock edge

rule "walk engine waits this cycle"
  !walk_done
==>
begin
  walk_done := true;
end;

ruleset c : Context do
  rule "walk engine starts a walk"
    !walk_done & c != MERGE_CTX & walk[c].phase = C_FREE & nqueue > 0
  ==>
  begin
    walk_done := true;
    Start(c, req[queue[0].tag].page, false);
  end;
end;

rule "walk engine starts a merge"
  !walk_done & merge_valid & walk[MERGE_CTX].phase = C_FREE & Owner(merge_page) = CONTEXTS
==>
begin
  walk_done := true;
  Start(MERGE_CTX, merge_page, true);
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
    walk_done := true;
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
    !walk_done & walk[c].phase = C_SERVE & walk[c].nrecs > 0 &
    (walk[c].entry = EV_NONE | walk[c].entry = EV_HOLD)
  ==>
  begin
    walk_done := true;
    walk[c].phase := C_OPEN_SEND;
  end;

  rule "context serves its oldest record"
    !walk_done & !cpl_out_valid & ncpl < CPL_CREDITS &
    (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & walk[c].batch > 0 &
    (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) & walk[c].recs[0].age = ECHO_TO_EXIT &
    walk[c].sent < CPL_CREDITS & (!HeadChanges(c) | walk[c].now.split)
  ==>
  var r : Held;
      q : Request;
      k : Completion;
  begin
    walk_done := true;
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
      cpl_out := k;
      cpl_out_valid := true;
      x.sent := x.sent + 1;
    end;
  end;

  ruleset f : Frame do
    rule "context takes a frame"
      !walk_done & (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & HeadChanges(c) &
      !walk[c].now.split & (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) & free_frame[f] &
      FrameFor(c) & isundefined(walk[c].own_frame)
    ==>
    begin
      walk_done := true;
      free_frame[f] := false;
      walk[c].now.split := true;
      walk[c].now.frame := f;
    end;
  end;

  rule "merge context takes its own frame"
    !walk_done & c = MERGE_CTX & (walk[c].phase = C_SERVE | walk[c].phase = C_DRAIN) & HeadChanges(c) &
    !walk[c].now.split & (walk[c].entry = EV_OPEN | walk[c].entry = EV_COMMITTED) &
    !isundefined(walk[c].own_frame)
  ==>
  begin
      walk_done := true;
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
    walk_done := true;
    alias x : walk[c] do
      if x.fails = 2 & !x.drained then
        u := BlankUpdate(c, PT_DRAIN);
        SendUpdate(u);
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
    !walk_done & walk[c].phase = C_SERVE & walk[c].stale & !walk[c].dirty & !walk[c].merge
  ==>
  begin
    walk_done := true;
    table[walk[c].page] := walk[c].now;
    walk[c].stale := false;
  end;

  rule "context retires its entry"
    walk[c].phase = C_SERVE & walk[c].batch = 0 & walk[c].sent = 0 & !walk[c].dirty &
    !walk[c].stale & walk[c].entry = EV_COMMITTED & !walk[c].merge & CanPush(c)
  ==>
  var u : Update;
  begin
    walk_done := true;
    alias x : walk[c] do
      if x.fails = 2 & !x.drained then
        u := BlankUpdate(c, PT_DRAIN);
        SendUpdate(u);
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
    !walk_done & walk[c].phase = C_SERVE & walk[c].nrecs = 0 & walk[c].sent = 0 &
    walk[c].entry = EV_NONE & !walk[c].dirty & !walk[c].stale & !walk[c].merge
  ==>
  begin
    walk_done := true;
    progress := true;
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
  walk_done := true;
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

rule "merge command leaves"
  !walk_done & !mout.valid & walk[MERGE_CTX].phase = M_COMMAND &
  walk[MERGE_CTX].echo_age = ECHO_TO_EXIT
==>
begin
  walk_done := true;
  alias x : walk[MERGE_CTX] do
    undefine mout;
    mout.valid := true;
    mout.release := false;
    mout.flash := x.now.flash;
    mout.frame := x.now.frame;
    mout.map := x.now.map;
    undefine x.echo_age;
    x.phase := M_DONE;
  end;
end;

rule "merge commits"
  walk[MERGE_CTX].phase = M_COMMIT_SEND & CanPush(MERGE_CTX)
==>
var u : Update;
begin
  walk_done := true;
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

rule "merge releases the old flash page"
  !walk_done & !mout.valid & walk[MERGE_CTX].phase = M_RELEASE &
  walk[MERGE_CTX].echo_age = ECHO_TO_EXIT
==>
begin
  walk_done := true;
  alias x : walk[MERGE_CTX] do
    Garbage(x.old_frame);
    x.own_frame := x.old_frame;
    undefine x.old_frame;
    undefine mout;
    mout.valid := true;
    mout.release := true;
    mout.flash := x.old_flash;
    undefine x.old_flash;
    undefine x.echo_age;
    table[x.page] := x.now;
    x.batch := x.nrecs;
    x.phase := C_SERVE;
  end;
end;

-- walk engine: fence

rule "walk engine lifts the fence"
  fence_seen & !unfence_sent & !Exposed() & CanPush(CONTEXTS)
==>
var u : Update;
begin
  walk_done := true;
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
    !walk_done & (merges < MERGES | Starved()) & !merge_valid & table[p].split &
    Owner(p) = CONTEXTS & walk[MERGE_CTX].phase = C_FREE
  ==>
  begin
    walk_done := true;
    if merges < MERGES then
      merges := merges + 1;
    end;
    merge_valid := true;
    merge_page := p;
  end;
end;

-- clock edge: the media front end takes what its ports show this cycle, then every register moves;
-- offer, p, l and w are the host's request, take the media's completion ready, and cpl_first the
-- order of a completion and a request that leave in one cycle

procedure Edge(offer : boolean; p : Page; l : Line; w : boolean; take : boolean; cpl_first : boolean);
var s : Stage;
begin
  progress := false;
  -- east ports
  if take & cpl_first then
    CompletionPort();
  end;
  RequestPort();
  if take & !cpl_first then
    CompletionPort();
  end;
  if mtop.valid then
    MergePort(mtop);
  end;
  mtop := mout;
  undefine mout;
  mout.valid := false;

  -- E5 to E8 and the record to the walk engine's input register
  ex[8] := ex[7];
  ex[7] := ex[6];
  ex[6] := ex[5];
  undefine ex[5];
  ex[5].valid := false;
  for c : Context do
    if walk[c].phase != C_FREE then
      for i := 0 to REQUESTS - 1 do
        if i < walk[c].nrecs then
          Older(walk[c].recs[i].age);
        end;
      end;
      if !isundefined(walk[c].echo_age) then
        Older(walk[c].echo_age);
      end;
    end;
  end;
  for i := 0 to REQUESTS - 1 do
    if i < nqueue then
      Older(queue[i].age);
    end;
  end;
  if e6_rec.valid then
    Arrive(e6_rec);
  end;
  e6_rec := e5_rec;
  undefine e5_rec;
  e5_rec.valid := false;

  -- E5 decision
  if e[4].valid then
    if e[4].lookup then
      Lookup(e[4].tag, e[4].read);
    else
      ApplyTable(e[4].up, e[4].read);
    end;
  end;

  -- E3 cache access
  e[4] := e[3];
  s := e[2];
  if s.valid then
    s.read.ways := way;
    s.read.lm := lmap;
    if !s.lookup then
      WriteCache(s.up);
    end;
  end;
  e[3] := s;

  -- E1 takes the entry register, or an update in the bubble; the first update pushed after a drain
  -- ends the drain's window
  e[2] := e[1];
  undefine e[1];
  e[1].valid := false;
  if e0_valid then
    e[1].valid := true;
    e[1].lookup := true;
    e[1].tag := e0_tag;
  elsif nupq > 0 then
    e[1].valid := true;
    e[1].lookup := false;
    e[1].up := upq[0];
    if upq_late[0] then
      drain_window := false;
    end;
    for i := 0 to UPDATE_CREDITS - 1 do
      if i < UPDATE_CREDITS - 1 then
        upq[i] := upq[i + 1];
        upq_late[i] := upq_late[i + 1];
      end;
    end;
    undefine upq[UPDATE_CREDITS - 1];
    upq_late[UPDATE_CREDITS - 1] := false;
    nupq := nupq - 1;
  end;

  -- E0 captures an accepted request
  e0_valid := offer;
  undefine e0_tag;
  if offer then
    if w then
      version[p][l] := version[p][l] + 1;
    end;
    req[issued].waiting := false;
    req[issued].page := p;
    req[issued].line := l;
    req[issued].write := w;
    req[issued].version := version[p][l];
    e0_tag := issued;
    issued := issued + 1;
  end;

  -- walk engine output registers; each update pushed owes one cycle of host_req_ready low, and a
  -- drain holds it low until the next update enters E1
  if up_out_valid then
    upq[nupq] := up_out;
    upq_late[nupq] := drain_window;
    nupq := nupq + 1;
    owed := owed + 1;
    if up_out.op = PT_DRAIN then
      drain_window := true;
    end;
    undefine up_out;
    up_out_valid := false;
  end;
  ready := owed = 0 & !drain_window;
  if owed > 0 then
    owed := owed - 1;
  end;
  if cpl_out_valid then
    assert ncpl < CPL_CREDITS "completion pushed without a credit";
    cpl[ncpl] := cpl_out;
    ncpl := ncpl + 1;
    undefine cpl_out;
    cpl_out_valid := false;
  end;
  walk_done := false;
end;

function PortsAgree(take : boolean; cpl_first : boolean) : boolean;
begin
  return (!take | ncpl > 0) & (!cpl_first | (take & ex[8].valid));
end;

ruleset take : boolean; cpl_first : boolean do
  rule "clock edge, host idle"
    walk_done & PortsAgree(take, cpl_first)
  ==>
  var p : Page;
      l : Line;
  begin
    Edge(false, p, l, false, take, cpl_first);
  end;

  ruleset p : Page; l : Line; w : boolean do
    rule "clock edge, host request"
      walk_done & PortsAgree(take, cpl_first) & issued < REQUESTS & ready
    ==>
    begin
      Edge(true, p, l, w, take, cpl_first);
    end;
  end;
end;

-- properties

function Quiet() : boolean;
begin
  return issued = REQUESTS & ncpl = 0 & !cpl_out_valid & !up_out_valid & nupq = 0 &
         !mout.valid & !mtop.valid & !merge_valid &
         (forall i : 1..4 do !e[i].valid end) &
         (forall t : Tag do isundefined(req[t].waiting) end) &
         (forall c : Context do walk[c].phase = C_FREE end);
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

-- progress events are finite on any path, so reaching one from every state means that the block
-- can always drain; a nearer target keeps the fixpoint short
liveness "a request or a walk can always finish, or the block is idle"
  !CHECK_PROGRESS | progress | Quiet();
