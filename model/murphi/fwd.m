-- ============================================================================
-- fwd.m  Forwarding table access pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================

const
  NSET:     2;
  NWAY:     2;
  NMAC:     3;              -- learnable unicast addresses 1..NMAC
  GROUP:    NMAC + 1;       -- an address with the group bit set
  HOSTMAC:  NMAC + 2;       -- written only by the host
  NPORT:    2;
  MAXAGE:   3;
  NFRAME:   3;              -- commits per run
  NHOST:    1;              -- host accesses per run
  NAGE:     1;              -- age steps per run
  NSCRUB:   1;              -- scrub steps per run
  SAMAX:    NMAC;           -- source addresses offered, 1..SAMAX and GROUP
  DAMAX:    NMAC;           -- destination addresses offered, 1..DAMAX and GROUP
  INIT:     0;              -- 0 any start table, 1 empty, 2 preloaded
  CQ:       2;              -- commit queue depth
  FLOOD:    NPORT;

  -- Without the stall, an access may read a set that an older access in
  -- R or D has still to write.
  STALL:    true;

  -- An access in R takes the set as the access in W leaves it, else as the
  -- access that left W in the last cycle left it. Without either, it takes
  -- the RAM's word, which misses the write of the same edge.
  BYPASS_W:    true;
  BYPASS_LEFT: true;

  -- A maintenance access that has waited WAIT cycles goes ahead of the
  -- next lookup. It then issues at most WAIT + 5 cycles after it began to
  -- wait, which the model asserts.
  URGENT:   true;
  WAIT:     2;

type
  Set:    0..NSET-1;
  Way:    0..NWAY-1;
  Mac:    1..NMAC+2;
  Port:   0..NPORT-1;
  Result: 0..NPORT;         -- a port, or FLOOD
  Age:    0..MAXAGE;
  Kind:   enum { LOOKUP, LEARN, HOST_WRITE, HOST_INVAL, AGE_STEP, SCRUB_STEP };

  Entry: record
    valid:  boolean;
    mac:    Mac;
    port:   Port;
    static: boolean;
    age:    Age;
  end;

  SetData: array [Way] of Entry;

  Access: record
    kind:   Kind;
    set:    Set;
    mac:    Mac;
    port:   Port;
    way:    Way;
    static: boolean;
    expect: Result;         -- lookup result in issue order
    data:   SetData;        -- read at issue, bypassed in R, used in C
    wdata:  SetData;        -- decided in C, written in W
    wmask:  array [Way] of boolean;
  end;

  Commit: record
    sa:  Mac;
    da:  Mac;
    src: Port;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  table:   array [Set] of SetData;
  ref:     array [Set] of SetData;   -- each access applied at issue

  -- pipeline stages
  r_valid: boolean;
  d_valid: boolean;
  c_valid: boolean;
  w_valid: boolean;
  st_r:    Access;
  st_d:    Access;
  st_c:    Access;
  st_w:    Access;

  -- requesters
  cq:        array [0..CQ-1] of Commit;
  cn:        0..CQ;
  looked:    boolean;                -- head commit's lookup issued
  nframe:    0..NFRAME;
  host_pend: boolean;
  host_req:  Access;
  nhost:     0..NHOST;
  age_pend:  boolean;
  age_set:   Set;
  nage:      0..NAGE;
  scr_pend:  boolean;
  scr_set:   Set;
  nscrub:    0..NSCRUB;
  mwait:     0..WAIT+5;              -- cycles the maintenance candidate has waited

-- ============================================================================
-- Helpers
-- ============================================================================

function Hash(m: Mac): Set;
begin
  -- two learnable addresses and the host's share set 0
  if m = 3 then return NSET - 1; end;
  return 0;
end;

function EntryEq(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.mac = b.mac & a.port = b.port & a.static = b.static & a.age = b.age;
end;

function SetEq(a: SetData; b: SetData): boolean;
begin
  for w: Way do
    if !EntryEq(a[w], b[w]) then return false; end;
  end;
  return true;
end;

procedure Invalidate(var e: Entry);
begin
  e.valid := false;
  undefine e.mac;
  undefine e.port;
  undefine e.static;
  undefine e.age;
end;

procedure Fill(var e: Entry; m: Mac; p: Port; s: boolean);
begin
  e.valid := true;
  e.mac := m;
  e.port := p;
  e.static := s;
  e.age := 0;
end;

-- Decision of stage C, also used by the reference. Returns the new set
-- contents, the ways to write and the lookup result.
procedure Decide(a: Access; data: SetData; var out: SetData;
                 var mask: array [Way] of boolean; var res: Result);
var hit: boolean; hw: Way; victim: Way; found: boolean; oldest: Age;
    moved: boolean; allstatic: boolean; removed: boolean;
begin
  moved := false;
  allstatic := false;
  removed := false;
  out := data;
  for w: Way do mask[w] := false; end;
  res := FLOOD;
  hit := false;
  for w: Way do
    if !hit & data[w].valid & (a.kind = LOOKUP | a.kind = LEARN) then
      if data[w].mac = a.mac then hit := true; hw := w; end;
    end;
  end;

  switch a.kind
  case LOOKUP:
    if hit then res := data[hw].port; end;

  case LEARN:
    if hit then
      moved := !data[hw].static & data[hw].port != a.port;
      if !data[hw].static then
        out[hw].port := a.port;
        out[hw].age := 0;
        mask[hw] := true;
      end;
    else
      -- invalid way first, else the oldest dynamic way, lowest on ties
      found := false;
      for w: Way do
        if !found & !data[w].valid then found := true; victim := w; end;
      end;
      if !found then
        for w: Way do
          if !data[w].static then
            if !found then
              found := true; victim := w; oldest := data[w].age;
            elsif data[w].age > oldest then
              victim := w; oldest := data[w].age;
            end;
          end;
        end;
      end;
      if found then
        Fill(out[victim], a.mac, a.port, false);
        mask[victim] := true;
      end;
      allstatic := !found;
    end;

  case HOST_WRITE:
    Fill(out[a.way], a.mac, a.port, a.static);
    mask[a.way] := true;

  case HOST_INVAL:
    Invalidate(out[a.way]);
    mask[a.way] := true;

  case AGE_STEP:
    for w: Way do
      if data[w].valid then
        if !data[w].static then
          removed := removed | data[w].age = MAXAGE;
          if data[w].age = MAXAGE then
            Invalidate(out[w]);
          else
            out[w].age := data[w].age + 1;
          end;
        end;
      end;
      mask[w] := true;
    end;

  case SCRUB_STEP:
    for w: Way do mask[w] := true; end;
  end;

  -- covers of a requester that a run leaves out hold trivially
  cover "learn moves a station" moved | NFRAME = 0;
  cover "learn finds every way static" allstatic | NFRAME = 0 | NHOST = 0;
  cover "age step removes an entry" removed | NAGE = 0;
end;

-- an access to the set in R or D, which stalls stage I
function Busy(s: Set): boolean;
begin
  return (r_valid & st_r.set = s) | (d_valid & st_d.set = s);
end;

function InFlight(s: Set): boolean;
begin
  return Busy(s) | (c_valid & st_c.set = s) | (w_valid & st_w.set = s);
end;

-- ============================================================================
-- Requesters
-- ============================================================================

ruleset sa: Mac; da: Mac; src: Port do
  rule "commit"
    nframe < NFRAME & cn < CQ & (sa <= SAMAX | sa = GROUP) & (da <= DAMAX | da = GROUP)
  ==>
  begin
    cq[cn].sa := sa;
    cq[cn].da := da;
    cq[cn].src := src;
    cn := cn + 1;
    nframe := nframe + 1;
  end;
end;

ruleset op: 0..1; s: Set; w: Way; st: boolean do
  rule "host access"
    nhost < NHOST & !host_pend & (op = 0 | (s = Hash(HOSTMAC) & !st))
  ==>
  begin
    undefine host_req;
    host_req.set := s;
    host_req.way := w;
    if op = 1 then
      host_req.kind := HOST_INVAL;
    else
      host_req.kind := HOST_WRITE;
      host_req.mac := HOSTMAC;
      host_req.port := 0;
      host_req.static := st;
    end;
    host_pend := true;
    nhost := nhost + 1;
  end;
end;

ruleset s: Set do
  rule "age tick"
    nage < NAGE & !age_pend
  ==>
  begin
    age_pend := true;
    age_set := s;
    nage := nage + 1;
  end;

  rule "scrub tick"
    nscrub < NSCRUB & !scr_pend
  ==>
  begin
    scr_pend := true;
    scr_set := s;
    nscrub := nscrub + 1;
  end;
end;

-- ============================================================================
-- Fabric cycle
-- ============================================================================

rule "cycle"
  true
==>
var
  cand:     Access;
  have:     boolean;
  source:   0..4;           -- 0 lookup, 1 learn, 2 host, 3 age, 4 scrub
  skip:     boolean;
  new_d:    Access;
  new_c:    Access;
  new_w:    Access;
  out:      SetData;
  mask:     array [Way] of boolean;
  res:      Result;
  dup:      boolean;
  pre:      array [Set] of SetData;
  maint:    boolean;
  urgent:   boolean;
begin
  -- the RAM samples its read address before this cycle's write lands
  pre := table;

  -- stage R takes the RAM's word, or the set as the access in W leaves it
  if r_valid then
    new_d := st_r;
    if BYPASS_W & w_valid & st_w.set = st_r.set then
      new_d.data := st_w.wdata;
    end;
  end;

  -- stage W writes
  if w_valid then
    for w: Way do
      if st_w.wmask[w] then table[st_w.set][w] := st_w.wdata[w]; end;
    end;
    for s: Set do
      for w: Way do
        for v: Way do
          if w < v & table[s][w].valid & table[s][v].valid then
            assert table[s][w].mac != table[s][v].mac "duplicate: one address in two ways of a set";
          end;
        end;
      end;
    end;
  end;

  -- stage D decodes, which the model leaves out
  if d_valid then
    new_c := st_d;
  end;

  -- stage C decides
  if c_valid then
    Decide(st_c, st_c.data, out, mask, res);
    if st_c.kind = LOOKUP then
      assert res = st_c.expect "order: lookup result differs from issue order";
    end;
    new_w := st_c;
    undefine new_w.data;
    new_w.wdata := out;
    new_w.wmask := mask;
  end;

  -- stage I picks one access by priority
  have := false;
  skip := false;
  undefine cand;
  maint := host_pend | age_pend | scr_pend;
  urgent := URGENT & maint & mwait >= WAIT;
  if cn > 0 & (looked | !urgent) then
    if !looked then
      source := 0;
      cand.kind := LOOKUP;
      cand.mac := cq[0].da;
      -- a group destination floods without a table access
      if cq[0].da = GROUP then skip := true; else have := true; end;
    else
      source := 1;
      cand.kind := LEARN;
      cand.mac := cq[0].sa;
      cand.port := cq[0].src;
      -- a group source is never learned
      if cq[0].sa = GROUP then skip := true; else have := true; end;
    end;
    if have then cand.set := Hash(cand.mac); end;
  elsif host_pend then
    source := 2;
    cand := host_req;
    have := true;
  elsif age_pend then
    source := 3;
    cand.kind := AGE_STEP;
    cand.set := age_set;
    have := true;
  elsif scr_pend then
    source := 4;
    cand.kind := SCRUB_STEP;
    cand.set := scr_set;
    have := true;
  end;

  if have then
    cover "access stalls behind the same set" Busy(cand.set);
    cover "learn stalls behind a learn of its set"
      (Busy(cand.set) & cand.kind = LEARN & d_valid & st_d.kind = LEARN) | NFRAME < 2;
    cover "lookup stalls behind a learn of its set"
      (Busy(cand.set) & cand.kind = LOOKUP & r_valid & st_r.kind = LEARN) | NFRAME < 2 | DAMAX = 0;
    cover "age step stalls behind a host access"
      (Busy(cand.set) & source = 3 & r_valid & (st_r.kind = HOST_WRITE | st_r.kind = HOST_INVAL))
      | NHOST = 0 | NAGE = 0;
    cover "scrub step stalls behind an access of its set" (Busy(cand.set) & source = 4) | NSCRUB = 0;
    cover "maintenance access goes ahead of a lookup"
      (urgent & source >= 2 & cn > 0 & !looked) | NFRAME = 0 | (NHOST = 0 & NAGE = 0 & NSCRUB = 0);
    if STALL & Busy(cand.set) then
      have := false;
    else
      -- The copy of the write code that left W last cycle is taken here
      -- rather than in R, which gives D the same data.
      cand.data := pre[cand.set];
      if BYPASS_LEFT & w_valid & st_w.set = cand.set then
        cand.data := st_w.wdata;
      end;
      cover "access reads a set as it leaves W" w_valid & st_w.set = cand.set;
      cover "access reads a set in C, taken from W in R" c_valid & st_c.set = cand.set;
      -- the reference applies the access now, whole
      Decide(cand, ref[cand.set], out, mask, res);
      ref[cand.set] := out;
      if cand.kind = LOOKUP then cand.expect := res; end;
    end;
  end;

  -- maintenance wait, counted until the candidate issues
  if !maint | ((have | skip) & source >= 2) then
    mwait := 0;
  else
    assert mwait < WAIT + 5 "wait: maintenance access not issued within its bound";
    mwait := mwait + 1;
  end;

  -- retire the request that issued or needed no access
  if have | skip then
    switch source
    case 0:
      looked := true;
    case 1:
      for i := 0 to CQ-2 do
        if i + 1 < cn then cq[i] := cq[i+1]; end;
      end;
      cn := cn - 1;
      undefine cq[cn];
      looked := false;
    case 2:
      host_pend := false;
      undefine host_req;
    case 3:
      age_pend := false;
      undefine age_set;
    case 4:
      scr_pend := false;
      undefine scr_set;
    end;
  end;

  -- clock the stages
  w_valid := c_valid;
  if c_valid then st_w := new_w; else undefine st_w; end;
  c_valid := d_valid;
  if d_valid then st_c := new_c; else undefine st_c; end;
  d_valid := r_valid;
  if r_valid then st_d := new_d; else undefine st_d; end;
  r_valid := have;
  if have then st_r := cand; else undefine st_r; end;

  -- every set with nothing in flight matches the reference
  for s: Set do
    if !InFlight(s) then
      assert SetEq(table[s], ref[s]) "order: table differs from issue order";
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- start 0 is the empty table, start 1 holds address 1 on port 0 (aged 3 or
-- static) and address 2 on port 1, so moves, ageing out and static entries
-- are reached without long prefixes
ruleset start: 0..2 do
  startstate
  begin
    assume INIT = 0 | (INIT = 1 & start = 0) | (INIT = 2 & start != 0);
    for s: Set do
      for w: Way do Invalidate(table[s][w]); end;
    end;
    if start != 0 then
      Fill(table[0][0], 1, 0, start = 2);
      if start = 1 then table[0][0].age := MAXAGE; end;
      Fill(table[0][1], 2, 1, false);
      table[0][1].age := 1;
    end;
    ref := table;

    r_valid := false;
    d_valid := false;
    c_valid := false;
    w_valid := false;
    undefine st_r;
    undefine st_d;
    undefine st_c;
    undefine st_w;
    undefine cq;
    cn := 0;
    looked := false;
    nframe := 0;
    host_pend := false;
    undefine host_req;
    nhost := 0;
    age_pend := false;
    undefine age_set;
    nage := 0;
    scr_pend := false;
    undefine scr_set;
    nscrub := 0;
    mwait := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "every request is issued and retired"
  cn = 0 & !host_pend & !age_pend & !scr_pend & !r_valid & !d_valid & !c_valid & !w_valid;
