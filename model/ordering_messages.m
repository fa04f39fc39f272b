-------------------------------------------------------------------------------
-- ordering_messages.m
-- Release order of slices and merger, message level
-------------------------------------------------------------------------------

-- Every time is held as its age, the number of cycles it lies behind the time
-- base T. The design compares times only by the sign of their difference, so
-- the state does not grow as T advances. The horizon T - SKEW_WINDOW is the
-- constant age WINDOW. Ages saturate at AGE_FLOOR, which is exact because T
-- is held while an unflagged packet is AGE_LIMIT old.

const
  -- rules before the fixes, 1 to select
  HORIZON_IN_MERGER : 0;
  NO_ENTRY_FLAG     : 0;
  REFERENCE_RESET   : 0;
  LATE_NO_CREDIT    : 0;
  NO_HORIZON_FLOOR  : 0;

  -- checks, 0 to let a later one report
  MESSAGE_CHECK     : 1;
  OWNERSHIP_CHECK   : 1;
  ORDER_CHECK       : 1;
  WINDOW_CHECK      : 1;

  -- 1 to count T in the traces, which multiplies the states
  TRACE_TIME        : 0;
  TIME_LIMIT        : 15;

  -- sizes
  SLICES            : 2;
  LOCALS            : 2;
  CLUSTERS          : 4;
  QUEUE_DEPTH       : 2;
  FIFO_DEPTH        : 2;
  PACKET_LIMIT      : 2;
  WINDOW            : 1;
  AGE_LIMIT         : 2;
  AGE_FLOOR         : 3;
  LAG               : 1;
  LIVE_LIMIT        : 8;
  MARKER_LOCAL      : 1;

type
  slice_t   : 0..SLICES-1;
  cluster_t : 0..CLUSTERS-1;
  age_t     : 0..AGE_FLOOR;

  -- beyond is an observer field: the packet entered behind the horizon
  packet_t : record
    age     : age_t;
    cluster : cluster_t;
    late    : boolean;
    beyond  : boolean;
  end;

  stamp_t : record
    valid : boolean;
    age   : age_t;
  end;

  queue_t : record
    count  : 0..QUEUE_DEPTH;
    packet : array [0..QUEUE_DEPTH-1] of packet_t;
  end;

  -- slice output register and the path to the merger, one message deep
  link_t : record
    holds   : boolean;
    waited  : 0..LAG;
    carries : boolean;
    packet  : packet_t;
    bound   : stamp_t;
  end;

  fifo_t : record
    count  : 0..FIFO_DEPTH;
    packet : array [0..FIFO_DEPTH-1] of packet_t;
  end;

var
  -- time base
  elapsed       : 0..WINDOW;

  -- slices
  started       : array [cluster_t] of boolean;
  last_time     : array [cluster_t] of age_t;
  queue         : array [cluster_t] of queue_t;
  credits       : array [slice_t] of 0..FIFO_DEPTH;
  link          : array [slice_t] of link_t;

  -- merger
  fifo          : array [slice_t] of fifo_t;
  cand_bound    : array [slice_t] of stamp_t;
  reference     : stamp_t;

  -- observer
  live          : array [cluster_t] of 0..LIVE_LIMIT;
  newest        : stamp_t;
  newest_from   : cluster_t;
  now           : 0..TIME_LIMIT;

-------------------------------------------------------------------------------
-- Time functions
-------------------------------------------------------------------------------

function horizon_valid(): boolean;
begin
  return elapsed = WINDOW;
end;

function aged(age: age_t): age_t;
begin
  if age < AGE_FLOOR then
    return age + 1;
  else
    return age;
  endif;
end;

-- (time, id) order on ages: the older time has the larger age
function before(age: age_t; id: cluster_t; other_age: age_t; other_id: cluster_t): boolean;
begin
  return age > other_age | (age = other_age & id < other_id);
end;

function same_stamp(a: stamp_t; b: stamp_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  elsif !a.valid then
    return true;
  else
    return a.age = b.age;
  endif;
end;

function no_stamp(): stamp_t;
var result: stamp_t;
begin
  undefine result;
  result.valid := false;
  return result;
end;

function stamp(age: age_t): stamp_t;
var result: stamp_t;
begin
  result.valid := true;
  result.age := age;
  return result;
end;

procedure age_stamp(var value: stamp_t);
begin
  if value.valid then
    value.age := aged(value.age);
  endif;
end;

function slice_of(c: cluster_t): slice_t;
begin
  return c / LOCALS;
end;

function horizon_floor(): boolean;
begin
  return NO_HORIZON_FLOOR = 0;
end;

-------------------------------------------------------------------------------
-- Slice bounds and select
-------------------------------------------------------------------------------

function cluster_bound(c: cluster_t): stamp_t;
begin
  if queue[c].count > 0 then
    return stamp(queue[c].packet[0].age);
  elsif started[c] then
    if horizon_floor() & horizon_valid() & last_time[c] > WINDOW then
      return stamp(WINDOW);
    else
      return stamp(last_time[c]);
    endif;
  elsif horizon_valid() then
    return stamp(WINDOW);
  else
    return no_stamp();
  endif;
end;

-- least cluster bound of the slice
function slice_bound(s: slice_t): stamp_t;
var result: stamp_t;
var bound: stamp_t;
begin
  result := no_stamp();
  for c: cluster_t do
    if slice_of(c) = s then
      bound := cluster_bound(c);
      if !bound.valid then
        return no_stamp();
      endif;
      if !result.valid | bound.age > result.age then
        result := bound;
      endif;
    endif;
  endfor;
  return result;
end;

-- the bound that the merger holds or will see next
function sent_bound(s: slice_t): stamp_t;
begin
  if link[s].holds then
    return link[s].bound;
  else
    return cand_bound[s];
  endif;
end;

-- Before the fix the merger released a head at or behind a valid horizon
-- without waiting for the bound of a stream whose FIFO is empty.
function horizon_passed(age: age_t): boolean;
begin
  return HORIZON_IN_MERGER = 1 & horizon_valid() & age >= WINDOW;
end;

function slice_late_head(s: slice_t): boolean;
begin
  return exists c: cluster_t do
    slice_of(c) = s & queue[c].count > 0 & queue[c].packet[0].late
  endexists;
end;

function slice_may_send(c: cluster_t): boolean;
var head: packet_t;
var bound: stamp_t;
begin
  if queue[c].count = 0 then
    return false;
  endif;
  head := queue[c].packet[0];
  if head.late then
    return true;
  endif;
  if slice_late_head(slice_of(c)) then
    return false;
  endif;
  for j: cluster_t do
    if slice_of(j) = slice_of(c) & j != c then
      bound := cluster_bound(j);
      if !bound.valid then
        return false;
      endif;
      if !before(head.age, c, bound.age, j) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-------------------------------------------------------------------------------
-- Merger release
-------------------------------------------------------------------------------

function stream_bound(s: slice_t): stamp_t;
begin
  if fifo[s].count > 0 then
    return stamp(fifo[s].packet[0].age);
  else
    return cand_bound[s];
  endif;
end;

function merger_late(p: packet_t): boolean;
begin
  return p.late | (reference.valid & p.age > reference.age);
end;

function merger_may_release(s: slice_t): boolean;
var head: packet_t;
var bound: stamp_t;
begin
  if fifo[s].count = 0 then
    return false;
  endif;
  head := fifo[s].packet[0];
  -- late heads first
  if merger_late(head) then
    return true;
  endif;
  if exists j: slice_t do fifo[j].count > 0 & merger_late(fifo[j].packet[0]) endexists then
    return false;
  endif;
  for j: slice_t do
    if j != s & !(horizon_passed(head.age) & fifo[j].count = 0) then
      bound := stream_bound(j);
      if !bound.valid then
        return false;
      endif;
      if !before(head.age, s, bound.age, j) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-------------------------------------------------------------------------------
-- Observer
-------------------------------------------------------------------------------

-- An unflagged packet must leave within AGE_LIMIT cycles of its time, so
-- that times are compared exactly. A flagged packet is released at once, and
-- past the limit its age only has to stay older than every other time.
function blocks_time(p: packet_t): boolean;
begin
  return !p.late & p.age >= AGE_LIMIT;
end;

-- Messages cross from slice to merger within LAG edges.
function time_may_advance(): boolean;
begin
  for c: cluster_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[c].count & blocks_time(queue[c].packet[i]) then
        return false;
      endif;
    endfor;
  endfor;
  for s: slice_t do
    if link[s].holds
       & (link[s].waited = LAG | (link[s].carries & blocks_time(link[s].packet))) then
      return false;
    endif;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo[s].count & blocks_time(fifo[s].packet[i]) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function packets_found(c: cluster_t): 0..LIVE_LIMIT;
var found: 0..LIVE_LIMIT;
begin
  found := queue[c].count;
  if link[slice_of(c)].holds & link[slice_of(c)].carries
     & link[slice_of(c)].packet.cluster = c then
    found := found + 1;
  endif;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo[slice_of(c)].count & fifo[slice_of(c)].packet[i].cluster = c then
      found := found + 1;
    endif;
  endfor;
  return found;
end;

function packets_live(): 0..LIVE_LIMIT;
var total: 0..LIVE_LIMIT;
begin
  total := 0;
  for c: cluster_t do
    total := total + live[c];
  endfor;
  return total;
end;

function drained(): boolean;
begin
  return packets_live() = 0;
end;

-------------------------------------------------------------------------------
-- Start
-------------------------------------------------------------------------------

startstate "reset"
begin
  elapsed := 0;
  undefine last_time;
  undefine queue;
  undefine link;
  undefine fifo;
  for c: cluster_t do
    started[c] := false;
    queue[c].count := 0;
    live[c] := 0;
  endfor;
  for s: slice_t do
    credits[s] := FIFO_DEPTH;
    link[s].holds := false;
    fifo[s].count := 0;
    cand_bound[s] := no_stamp();
  endfor;
  reference := no_stamp();
  now := 0;
  newest := no_stamp();
  undefine newest_from;
end;

-------------------------------------------------------------------------------
-- Time base
-------------------------------------------------------------------------------

-- At the clock edge the output register takes the slice bound of the cycle
-- that ends. It joins a packet still in the register, so it never passes one.
rule "time advances"
  time_may_advance()
==>
var bound: stamp_t;
begin
  for s: slice_t do
    bound := slice_bound(s);
    if !same_stamp(bound, sent_bound(s)) then
      if !link[s].holds then
        undefine link[s];
        link[s].holds := true;
        link[s].waited := 0;
        link[s].carries := false;
      endif;
      link[s].bound := bound;
    endif;
  endfor;

  if elapsed < WINDOW then
    elapsed := elapsed + 1;
  endif;
  if TRACE_TIME = 1 & now < TIME_LIMIT then
    now := now + 1;
  endif;

  for c: cluster_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[c].count then
        queue[c].packet[i].age := aged(queue[c].packet[i].age);
      endif;
    endfor;

    -- Behind the horizon a last time reads as the horizon, so it is held one
    -- step past it to keep the state small.
    if started[c] & (last_time[c] <= WINDOW | !horizon_floor()) then
      last_time[c] := aged(last_time[c]);
    endif;
  endfor;

  for s: slice_t do
    if link[s].holds then
      link[s].waited := link[s].waited + 1;
      if link[s].carries then
        link[s].packet.age := aged(link[s].packet.age);
      endif;
      age_stamp(link[s].bound);
    endif;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo[s].count then
        fifo[s].packet[i].age := aged(fifo[s].packet[i].age);
      endif;
    endfor;
    age_stamp(cand_bound[s]);
  endfor;

  age_stamp(reference);
  age_stamp(newest);
end;

-------------------------------------------------------------------------------
-- Slice entry
-------------------------------------------------------------------------------

-- A flit reaches the slice with the age that it gathered in the fabric. It is
-- never older than the cluster's previous flit or marker, and a flit held
-- back by a full queue simply arrives later and older.
ruleset c: cluster_t; age: 0..AGE_LIMIT do
  rule "slice accepts flit"
    queue[c].count < QUEUE_DEPTH & packets_live() < PACKET_LIMIT
    & (horizon_valid() | age <= elapsed)
    & (started[c] -> age <= last_time[c])
    & (!started[c] -> age = 0)
  ==>
  var packet: packet_t;
  begin
    -- the first flit of a cluster takes the time base, age 0
    packet.age := age;
    packet.cluster := c;
    packet.beyond := horizon_valid() & packet.age > WINDOW;
    packet.late := packet.beyond & NO_ENTRY_FLAG = 0;

    queue[c].packet[queue[c].count] := packet;
    queue[c].count := queue[c].count + 1;
    last_time[c] := packet.age;
    started[c] := true;
    live[c] := live[c] + 1;
  end;
endruleset;

-- Markers advance the cluster's last time. Times behind the horizon read as
-- the horizon and are left out. A marker is taken only while the queue is
-- empty, because the bound does not read the last time before then, and a
-- later marker of the same time has the same effect.
ruleset c: cluster_t; age: 0..WINDOW do
  rule "slice accepts marker"
    queue[c].count = 0 & c % LOCALS = MARKER_LOCAL
    & (horizon_valid() | age <= elapsed)
    & (!started[c] | age < last_time[c])
  ==>
  begin
    last_time[c] := age;
    started[c] := true;
  end;
endruleset;

-------------------------------------------------------------------------------
-- Slice select and stream
-------------------------------------------------------------------------------

-- A bound waiting in the output register is replaced by the packet and the
-- newer bound.
ruleset c: cluster_t do
  rule "slice sends"
    slice_may_send(c)
    & !(link[slice_of(c)].holds & link[slice_of(c)].carries)
    & (credits[slice_of(c)] > 0
       | (LATE_NO_CREDIT = 1 & queue[c].packet[0].late))
  ==>
  var s: slice_t;
  begin
    s := slice_of(c);
    link[s].holds := true;
    link[s].waited := 0;
    link[s].carries := true;
    link[s].packet := queue[c].packet[0];
    link[s].bound := slice_bound(s);

    for i: 0..QUEUE_DEPTH-2 do
      queue[c].packet[i] := queue[c].packet[i + 1];
    endfor;
    undefine queue[c].packet[QUEUE_DEPTH-1];
    queue[c].count := queue[c].count - 1;

    if !(LATE_NO_CREDIT = 1 & link[s].packet.late) then
      credits[s] := credits[s] - 1;
    endif;
  end;
endruleset;

-- The output register takes the bound at every edge. While the model holds
-- time back, a changed bound is also taken between edges, so that no release
-- waits for an edge that cannot come.
ruleset s: slice_t do
  rule "slice sends bound"
    !time_may_advance() & !same_stamp(slice_bound(s), sent_bound(s))
  ==>
  begin
    if !link[s].holds then
      undefine link[s];
      link[s].holds := true;
      link[s].waited := 0;
      link[s].carries := false;
    endif;
    link[s].bound := slice_bound(s);
  end;
endruleset;

-------------------------------------------------------------------------------
-- Merger
-------------------------------------------------------------------------------

ruleset s: slice_t do
  rule "merger receives"
    link[s].holds
  ==>
  begin
    if link[s].carries then
      if fifo[s].count < FIFO_DEPTH then
        fifo[s].packet[fifo[s].count] := link[s].packet;
        fifo[s].count := fifo[s].count + 1;
      else
        assert MESSAGE_CHECK = 0 "packet for a full merger FIFO";
      endif;
    endif;
    cand_bound[s] := link[s].bound;
    undefine link[s];
    link[s].holds := false;
  end;
endruleset;

ruleset s: slice_t do
  rule "merger releases"
    merger_may_release(s)
  ==>
  var packet: packet_t;
  var flagged: boolean;
  begin
    packet := fifo[s].packet[0];
    flagged := merger_late(packet);

    -- data
    assert live[packet.cluster] > 0 "packet released twice";

    -- order
    if !flagged then
      assert ORDER_CHECK = 0 | !newest.valid
             | !before(packet.age, packet.cluster, newest.age, newest_from)
             "unflagged packet out of (time, cluster) order";
      newest := stamp(packet.age);
      newest_from := packet.cluster;
    endif;

    -- late flag exactly on packets that entered behind the horizon
    assert WINDOW_CHECK = 0 | !flagged | packet.beyond "on-time packet flagged late";
    assert WINDOW_CHECK = 0 | flagged | !packet.beyond "packet beyond the window not flagged";

    -- newest time released without the flag, or the last time released
    if REFERENCE_RESET = 1 then
      reference := stamp(packet.age);
    elsif !flagged & (!reference.valid | packet.age < reference.age) then
      reference := stamp(packet.age);
    endif;

    for i: 0..FIFO_DEPTH-2 do
      fifo[s].packet[i] := fifo[s].packet[i + 1];
    endfor;
    undefine fifo[s].packet[FIFO_DEPTH-1];
    fifo[s].count := fifo[s].count - 1;
    live[packet.cluster] := live[packet.cluster] - 1;

    -- The credit is returned at once. A delay would only hold the slice back,
    -- which the free order of rules already covers.
    if credits[s] < FIFO_DEPTH then
      credits[s] := credits[s] + 1;
    else
      assert MESSAGE_CHECK = 0 "credit for a slice that holds all its credits";
    endif;
  end;
endruleset;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

-- every packet sent and not yet released is in exactly one place
invariant "ownership"
  OWNERSHIP_CHECK = 0
  | forall c: cluster_t do packets_found(c) = live[c] endforall;

liveness "drains"
  drained();
