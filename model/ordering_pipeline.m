-------------------------------------------------------------------------------
-- ordering_pipeline.m
-- Slice refill, order select and merger head, per cycle
-------------------------------------------------------------------------------

-- One rule firing is one trace_clk cycle. Its parameters are the inputs of the
-- cycle: the flit formatted by the slice front, a refill read of one of the
-- slice's other clusters, and a new packet of another slice at the merger.
-- The other clusters of the slice appear only as bank reads and as entries
-- that pass through the write buffer.
-- Times are held as ages behind T, as in ordering_messages.m.

const
  -- rules before the fixes, 1 to select
  STALE_BUFFER_READ   : 0;
  QUEUED_TIME_BOUND   : 0;
  STRAIGHT_PAST_READ  : 0;
  ENTRY_PAST_HORIZON  : 0;
  SLICE_LATE_ADVANCE  : 0;
  MERGER_LATE_ADVANCE : 0;
  BYPASS_NO_CREDIT    : 0;
  LATE_LAST           : 0;
  POP_HOLD            : 0;

  -- checks, 0 to let a later one report
  MESSAGE_CHECK       : 1;
  OWNERSHIP_CHECK     : 1;
  ORDER_CHECK         : 1;
  BOUND_CHECK         : 1;
  WINDOW_CHECK        : 1;

  -- 0 to leave out the entries of the other clusters, which multiply the
  -- states
  OTHER_ENTRIES       : 1;

  -- 1 to count T in the traces, which multiplies the states
  TRACE_TIME          : 0;
  TIME_LIMIT          : 15;

  -- sizes
  LOCALS              : 2;
  OTHER_CLUSTER       : 2;
  HEAD_DEPTH          : 2;
  SLOTS               : 2;
  BANKS               : 2;
  WRITE_BUFFER_DEPTH  : 3;
  FIFO_DEPTH          : 2;
  PACKET_LIMIT        : 3;
  WINDOW              : 1;
  AGE_LIMIT           : 2;
  AGE_FLOOR           : 3;
  LIVE_LIMIT          : 8;

  -- The link is held from the cycle after more than WRITE_BUFFER_DEPTH -
  -- IN_FLIGHT writes are counted. The entry register and the flit accepted
  -- in the cycle of the count still reach the write buffer.
  IN_FLIGHT           : 2;

type
  local_t   : 0..LOCALS-1;
  cluster_t : 0..OTHER_CLUSTER;
  slot_t    : 0..SLOTS-1;
  age_t     : 0..AGE_FLOOR;
  flit_t    : enum { NO_FLIT, DATA, MARKER, OTHER_DATA };
  bank_t    : 0..BANKS-1;
  index_t   : 0..WRITE_BUFFER_DEPTH-1;

  -- beyond and seq are observer fields with no hardware behind them
  packet_t : record
    age     : age_t;
    cluster : cluster_t;
    late    : boolean;
    beyond  : boolean;
    seq     : boolean;
  end;

  stamp_t : record
    valid : boolean;
    age   : age_t;
  end;

  holder_t : record
    valid  : boolean;
    packet : packet_t;
  end;

  heads_t : record
    count  : 0..HEAD_DEPTH;
    packet : array [0..HEAD_DEPTH-1] of packet_t;
  end;

  -- an entry of another cluster of the slice keeps only its bank
  buffered_t : record
    valid   : boolean;
    foreign : boolean;
    bank    : bank_t;
    cluster : local_t;
    slot    : slot_t;
    packet  : packet_t;
  end;

  readback_t : record
    valid   : boolean;
    cluster : local_t;
    packet  : packet_t;
  end;

  output_t : record
    valid  : boolean;
    packet : packet_t;
    bound  : stamp_t;
  end;

  pop_t : record
    valid   : boolean;
    cluster : local_t;
  end;

var
  -- time base
  elapsed      : 0..WINDOW;

  -- slice front registers
  entry        : holder_t;
  other_entry  : 0..BANKS;
  link_hold    : boolean;
  started      : array [local_t] of boolean;
  last_time    : array [local_t] of age_t;

  -- queues
  heads        : array [local_t] of heads_t;
  memory       : array [local_t] of array [slot_t] of packet_t;
  write_slot   : array [local_t] of slot_t;
  read_slot    : array [local_t] of slot_t;
  stored       : array [local_t] of 0..SLOTS;
  buffer       : array [index_t] of buffered_t;
  readback     : readback_t;

  -- order select and stream
  last_sent    : array [local_t] of age_t;
  pending_pop  : pop_t;
  credits      : 0..FIFO_DEPTH;
  credit_in    : boolean;
  output       : output_t;

  -- merger
  fifo_head    : holder_t;
  fifo_storage : holder_t;
  head_hidden  : boolean;
  cand_bound   : stamp_t;
  credit_out   : boolean;
  other_head   : holder_t;
  other_last   : stamp_t;
  reference    : stamp_t;

  -- observer
  quiet        : boolean;
  live         : array [local_t] of 0..LIVE_LIMIT;
  next_seq     : array [local_t] of boolean;
  expect_seq   : array [local_t] of boolean;
  newest       : stamp_t;
  newest_from  : cluster_t;
  now          : 0..TIME_LIMIT;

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

procedure age_holder(var value: holder_t);
begin
  if value.valid then
    value.packet.age := aged(value.packet.age);
  endif;
end;

function bank_of(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

function next_slot(slot: slot_t): slot_t;
begin
  return (slot + 1) % SLOTS;
end;

-------------------------------------------------------------------------------
-- Write buffer
-------------------------------------------------------------------------------

function local_entry(i: index_t): boolean;
begin
  return buffer[i].valid & !buffer[i].foreign;
end;

function buffer_holds(c: local_t; slot: slot_t): boolean;
begin
  return exists i: index_t do
    local_entry(i) & buffer[i].cluster = c & buffer[i].slot = slot
  endexists;
end;

function writes_waiting(b: bank_t): 0..WRITE_BUFFER_DEPTH;
var total: 0..WRITE_BUFFER_DEPTH;
begin
  total := 0;
  for i: index_t do
    if buffer[i].valid & buffer[i].bank = b then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- waiting entries and the entry register, as counted for the link hold
function writes_pending(): 0..WRITE_BUFFER_DEPTH + 1;
var total: 0..WRITE_BUFFER_DEPTH + 1;
begin
  total := 0;
  for i: index_t do
    if buffer[i].valid then
      total := total + 1;
    endif;
  endfor;
  if entry.valid | other_entry < BANKS then
    total := total + 1;
  endif;
  return total;
end;

-------------------------------------------------------------------------------
-- Queue state seen by the order select
-------------------------------------------------------------------------------

function reading(c: local_t): boolean;
begin
  return readback.valid & readback.cluster = c;
end;

function entry_for(c: local_t): boolean;
begin
  return entry.valid & entry.packet.cluster = c;
end;

-- entries held for the cluster, the entry register included
function occupancy(c: local_t): 0..HEAD_DEPTH + SLOTS + 2;
var total: 0..HEAD_DEPTH + SLOTS + 2;
begin
  total := heads[c].count + stored[c];
  if reading(c) then
    total := total + 1;
  endif;
  if entry_for(c) then
    total := total + 1;
  endif;
  return total;
end;

function cluster_bound(c: local_t): stamp_t;
begin
  if heads[c].count > 0 then
    return stamp(heads[c].packet[0].age);
  elsif reading(c) | stored[c] > 0 then
    if QUEUED_TIME_BOUND = 1 then
      return stamp(last_time[c]);
    else
      return stamp(last_sent[c]);
    endif;
  elsif entry_for(c) & ENTRY_PAST_HORIZON = 0 then
    return stamp(entry.packet.age);
  elsif started[c] then
    if horizon_valid() & last_time[c] > WINDOW then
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

function slice_bound(): stamp_t;
var result: stamp_t;
var bound: stamp_t;
begin
  result := no_stamp();
  for c: local_t do
    bound := cluster_bound(c);
    if !bound.valid then
      return no_stamp();
    endif;
    if !result.valid | bound.age > result.age then
      result := bound;
    endif;
  endfor;
  return result;
end;

function slice_may_send(c: local_t): boolean;
var head: packet_t;
var bound: stamp_t;
begin
  if heads[c].count = 0 then
    return false;
  endif;
  head := heads[c].packet[0];
  if head.late then
    return true;
  endif;
  for j: local_t do
    if j != c then
      if heads[j].count > 0 & heads[j].packet[0].late then
        return false;
      endif;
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

-- The entry register holds an entry that goes to the write buffer, not
-- straight to the head entries.
function entry_to_store(): boolean;
var c: local_t;
begin
  if other_entry < BANKS then
    return true;
  endif;
  if !entry.valid then
    return false;
  endif;
  c := entry.packet.cluster;
  return stored[c] > 0 | reading(c) | heads[c].count = HEAD_DEPTH;
end;

-- The refill read of cluster c takes the bank of at least count waiting
-- writes while an entry is stored.
function refill_crowds(c: local_t; count: 1..WRITE_BUFFER_DEPTH): boolean;
begin
  return stored[c] > 0 & !buffer_holds(c, read_slot[c]) & entry_to_store()
         & writes_waiting(bank_of(read_slot[c])) >= count;
end;

-- POP_HOLD holds a pop whose refill read takes the bank of every buffered
-- write while an entry is stored.
function pop_blocked(c: local_t): boolean;
begin
  return POP_HOLD = 1 & refill_crowds(c, WRITE_BUFFER_DEPTH);
end;

-- late heads first, then the one head before every other bound
function slice_choice(veto: boolean): pop_t;
var choice: pop_t;
begin
  choice.valid := false;
  undefine choice.cluster;
  if credits > 0 then
    for j: local_t do
      if !choice.valid & heads[j].count > 0 & heads[j].packet[0].late
         & !(veto & pop_blocked(j)) then
        choice.valid := true;
        choice.cluster := j;
      endif;
    endfor;
    for j: local_t do
      if !choice.valid & slice_may_send(j) & !(veto & pop_blocked(j)) then
        choice.valid := true;
        choice.cluster := j;
      endif;
    endfor;
  endif;
  return choice;
end;

function slice_chooses(c: local_t): boolean;
var choice: pop_t;
begin
  choice := slice_choice(false);
  return choice.valid & choice.cluster = c;
end;

-------------------------------------------------------------------------------
-- Merger state
-------------------------------------------------------------------------------

function merger_sees_head(): boolean;
begin
  return fifo_head.valid & !head_hidden;
end;

function stream_bound(stream: 0..1): stamp_t;
begin
  if stream = 0 then
    if merger_sees_head() then
      return stamp(fifo_head.packet.age);
    else
      return cand_bound;
    endif;
  else
    if other_head.valid then
      return stamp(other_head.packet.age);
    elsif other_last.valid then
      return other_last;
    elsif horizon_valid() then
      return stamp(WINDOW);
    else
      return no_stamp();
    endif;
  endif;
end;

function merger_late(p: packet_t): boolean;
begin
  return p.late | (reference.valid & p.age > reference.age);
end;

function merger_may_release(stream: 0..1): boolean;
var head: holder_t;
var bound: stamp_t;
begin
  if stream = 0 then
    head := fifo_head;
    if head_hidden then
      return false;
    endif;
  else
    head := other_head;
  endif;
  if !head.valid then
    return false;
  endif;
  if merger_late(head.packet) then
    return true;
  endif;
  bound := stream_bound(1 - stream);
  return bound.valid & before(head.packet.age, stream, bound.age, 1 - stream);
end;

-- stream released in this cycle, 2 for none: late heads first
function merger_choice(): 0..2;
begin
  -- LATE_LAST lets an unflagged head of the other stream go first
  if LATE_LAST = 1 & other_head.valid & !merger_late(other_head.packet)
     & merger_may_release(1) then
    return 1;
  elsif merger_sees_head() & merger_late(fifo_head.packet) then
    return 0;
  elsif other_head.valid & merger_late(other_head.packet) then
    return 1;
  elsif merger_may_release(0) then
    return 0;
  elsif merger_may_release(1) then
    return 1;
  else
    return 2;
  endif;
end;

-------------------------------------------------------------------------------
-- Observer
-------------------------------------------------------------------------------

function blocks_time(value: holder_t): boolean;
begin
  return value.valid & !value.packet.late & value.packet.age >= AGE_LIMIT;
end;

function packet_blocks(p: packet_t): boolean;
begin
  return !p.late & p.age >= AGE_LIMIT;
end;

-- An unflagged packet must leave within AGE_LIMIT cycles of its time, so that
-- times are compared exactly. T is held while one is that old.
function time_may_advance(): boolean;
begin
  if blocks_time(entry) | blocks_time(fifo_head) | blocks_time(fifo_storage)
     | blocks_time(other_head) then
    return false;
  endif;
  if output.valid & packet_blocks(output.packet) then
    return false;
  endif;
  if readback.valid & packet_blocks(readback.packet) then
    return false;
  endif;
  for c: local_t do
    for i: 0..HEAD_DEPTH-1 do
      if i < heads[c].count & packet_blocks(heads[c].packet[i]) then
        return false;
      endif;
    endfor;
    for k: slot_t do
      if !isundefined(memory[c][k].age) & packet_blocks(memory[c][k]) then
        return false;
      endif;
    endfor;
  endfor;
  for i: index_t do
    if local_entry(i) & packet_blocks(buffer[i].packet) then
      return false;
    endif;
  endfor;
  return true;
end;

-- slot k of cluster c counted from its read pointer
function slot_at(c: local_t; k: 0..SLOTS-1): slot_t;
begin
  return (read_slot[c] + k) % SLOTS;
end;

-- Every stored slot is in exactly one of the SRAM and the write buffer, and
-- nothing else is stored for the cluster.
function storage_consistent(c: local_t): boolean;
var slot: slot_t;
var in_memory: boolean;
var in_buffer: boolean;
begin
  for k: 0..SLOTS-1 do
    slot := slot_at(c, k);
    in_memory := !isundefined(memory[c][slot].age);
    in_buffer := buffer_holds(c, slot);
    if k < stored[c] then
      if in_memory = in_buffer then
        return false;
      endif;
    elsif in_memory | in_buffer then
      return false;
    endif;
  endfor;
  return true;
end;

function stored_packet(c: local_t; slot: slot_t): packet_t;
begin
  for i: index_t do
    if local_entry(i) & buffer[i].cluster = c & buffer[i].slot = slot then
      return buffer[i].packet;
    endif;
  endfor;
  return memory[c][slot];
end;

-- Walk one cluster's packets from the merger back to the front. Each carries
-- the next sequence parity, and the count matches the packets in flight.
function cluster_in_sequence(c: local_t): boolean;
var seq: boolean;
var found: 0..LIVE_LIMIT;
var p: packet_t;
begin
  if !storage_consistent(c) then
    return false;
  endif;
  seq := expect_seq[c];
  found := 0;

  if fifo_head.valid & fifo_head.packet.cluster = c then
    if fifo_head.packet.seq != seq then return false; endif;
    seq := !seq;
    found := found + 1;
  endif;
  if fifo_storage.valid & fifo_storage.packet.cluster = c then
    if fifo_storage.packet.seq != seq then return false; endif;
    seq := !seq;
    found := found + 1;
  endif;
  if output.valid & output.packet.cluster = c then
    if output.packet.seq != seq then return false; endif;
    seq := !seq;
    found := found + 1;
  endif;
  for i: 0..HEAD_DEPTH-1 do
    if i < heads[c].count then
      if heads[c].packet[i].seq != seq then return false; endif;
      seq := !seq;
      found := found + 1;
    endif;
  endfor;
  if reading(c) then
    if readback.packet.seq != seq then return false; endif;
    seq := !seq;
    found := found + 1;
  endif;
  for k: 0..SLOTS-1 do
    if k < stored[c] then
      p := stored_packet(c, slot_at(c, k));
      if p.seq != seq then return false; endif;
      seq := !seq;
      found := found + 1;
    endif;
  endfor;
  if entry_for(c) then
    if entry.packet.seq != seq then return false; endif;
    seq := !seq;
    found := found + 1;
  endif;

  return seq = next_seq[c] & found = live[c];
end;

-- No unflagged packet of the cluster, queued or in the entry register, lies
-- before the cluster's bound.
function bound_behind_cluster(c: local_t): boolean;
var bound: stamp_t;
var p: packet_t;
begin
  bound := cluster_bound(c);
  if !bound.valid then
    return true;
  endif;
  for i: 0..HEAD_DEPTH-1 do
    if i < heads[c].count & !heads[c].packet[i].late
       & heads[c].packet[i].age > bound.age then
      return false;
    endif;
  endfor;
  if reading(c) & !readback.packet.late & readback.packet.age > bound.age then
    return false;
  endif;
  for k: 0..SLOTS-1 do
    if k < stored[c] then
      p := stored_packet(c, slot_at(c, k));
      if !p.late & p.age > bound.age then
        return false;
      endif;
    endif;
  endfor;
  if entry_for(c) & !entry.packet.late & entry.packet.age > bound.age then
    return false;
  endif;
  return true;
end;

-- The stream bound that the merger uses is not passed by a packet of the
-- stream that it has yet to release. A late head is released before any
-- unflagged head, so its time never serves as a bound.
function bound_behind_stream(): boolean;
var bound: stamp_t;
begin
  bound := stream_bound(0);
  if !bound.valid | (merger_sees_head() & fifo_head.packet.late) then
    return true;
  endif;
  if head_hidden & !fifo_head.packet.late & fifo_head.packet.age > bound.age then
    return false;
  endif;
  if fifo_storage.valid & !fifo_storage.packet.late
     & fifo_storage.packet.age > bound.age then
    return false;
  endif;
  if output.valid & !output.packet.late & output.packet.age > bound.age then
    return false;
  endif;
  return true;
end;

function drained(): boolean;
begin
  return forall c: local_t do live[c] = 0 endforall
       & !other_head.valid;
end;

function packets_live(): 0..LIVE_LIMIT;
begin
  return live[0] + live[1];
end;

-------------------------------------------------------------------------------
-- Start
-------------------------------------------------------------------------------

startstate "reset"
begin
  undefine entry;
  undefine last_time;
  undefine heads;
  undefine memory;
  undefine buffer;
  undefine readback;
  undefine last_sent;
  undefine pending_pop;
  undefine output;
  undefine fifo_head;
  undefine fifo_storage;
  undefine other_head;

  elapsed := 0;
  quiet := false;
  entry.valid := false;
  for c: local_t do
    started[c] := false;
    heads[c].count := 0;
    write_slot[c] := 0;
    read_slot[c] := 0;
    stored[c] := 0;
    live[c] := 0;
    next_seq[c] := false;
    expect_seq[c] := false;
  endfor;
  for i: index_t do
    buffer[i].valid := false;
  endfor;
  other_entry := BANKS;
  link_hold := false;
  readback.valid := false;
  pending_pop.valid := false;
  credits := FIFO_DEPTH;
  credit_in := false;
  output.valid := false;
  output.bound := no_stamp();
  fifo_head.valid := false;
  fifo_storage.valid := false;
  head_hidden := false;
  cand_bound := no_stamp();
  credit_out := false;
  other_head.valid := false;
  other_last := no_stamp();
  reference := no_stamp();
  now := 0;
  newest := no_stamp();
  undefine newest_from;
end;

-------------------------------------------------------------------------------
-- Cycle procedures
-------------------------------------------------------------------------------

procedure clear_entry(i: index_t);
begin
  undefine buffer[i];
  buffer[i].valid := false;
end;

procedure push_head(var target: heads_t; p: packet_t);
begin
  if target.count < HEAD_DEPTH then
    target.packet[target.count] := p;
    target.count := target.count + 1;
  else
    assert MESSAGE_CHECK = 0 "packet for full head entries";
  endif;
end;

procedure age_packet(var p: packet_t);
begin
  p.age := aged(p.age);
end;

-------------------------------------------------------------------------------
-- One cycle
-------------------------------------------------------------------------------

ruleset flit: flit_t; c_in: local_t; age_in: 0..AGE_LIMIT; bank_in: bank_t;
        foreign: 0..BANKS; deliver: boolean; other_age: 0..WINDOW do
  rule "cycle"
    -- front input: nothing, a packet or a marker of cluster c_in, or a
    -- packet of another cluster for bank bank_in
    (flit = NO_FLIT -> (c_in = 0 & age_in = 0))
    & (flit != OTHER_DATA -> bank_in = 0)
    & (flit = OTHER_DATA -> (OTHER_ENTRIES = 1 & c_in = 0 & age_in = 0
                             & !link_hold))
    & (flit = MARKER -> (age_in = 0 & occupancy(c_in) = 0
                         & (!started[c_in] | last_time[c_in] > 0)))
    -- The front admits a packet only while an SRAM slot is free for it. A
    -- free head entry is not counted, because a refill may still need it.
    & (flit = DATA -> (!link_hold
                       & stored[c_in] + (entry_for(c_in) ? 1 : 0) < SLOTS
                       & packets_live() < PACKET_LIMIT
                       & (horizon_valid() | age_in <= elapsed)
                       & (started[c_in] -> age_in <= last_time[c_in])
                       & (!started[c_in] -> age_in = 0)))
    -- the other stream at the merger
    & (deliver -> (horizon_valid()
                   & (!other_last.valid | other_age <= other_last.age)
                   & (!other_head.valid | merger_choice() = 1)))
    & (!deliver -> other_age = 0)
    & (quiet -> (flit = NO_FLIT & foreign = BANKS & !deliver))
    -- A read by another cluster matters only to a waiting write of its bank.
    -- POP_HOLD holds it as it holds a pop of the two clusters.
    & (foreign < BANKS -> (writes_waiting(foreign) > 0
                           & !(POP_HOLD = 1 & entry_to_store()
                               & writes_waiting(foreign) = WRITE_BUFFER_DEPTH)))
  ==>
  var cand: stamp_t;
  var select: pop_t;
  var pop: pop_t;
  var straight: boolean;
  var read: readback_t;
  var free_select: pop_t;
  var bank_read: array [bank_t] of boolean;
  var bank_written: boolean;
  var taken: array [index_t] of boolean;
  var written: array [index_t] of boolean;
  var hold_next: boolean;
  var found: boolean;
  var free: index_t;
  var slot: slot_t;
  var c: local_t;
  var next_heads: array [local_t] of heads_t;
  var incoming: holder_t;
  var incoming_bound: stamp_t;
  var released: 0..2;
  var packet: packet_t;
  var flagged: boolean;
  var freed: boolean;
  begin
    ---------------------------------------------------------------------------
    -- Decisions on the registered state
    ---------------------------------------------------------------------------

    cand := slice_bound();

    -- the queues never change the order select's choice
    select := slice_choice(true);
    free_select := slice_choice(false);
    assert select.valid = free_select.valid
           & (!select.valid | select.cluster = free_select.cluster)
           "pop held by the write buffer";

    -- link hold from the waiting writes, before this cycle's writes and takes
    hold_next := POP_HOLD = 0
                 & writes_pending() > WRITE_BUFFER_DEPTH - IN_FLIGHT;

    if SLICE_LATE_ADVANCE = 1 then
      pop := pending_pop;
    else
      pop := select;
    endif;

    -- The straight path opens only when nothing of the cluster is stored or
    -- read, and the head entries have room counting the read in flight.
    straight := false;
    if entry.valid then
      c := entry.packet.cluster;
      if STRAIGHT_PAST_READ = 1 then
        straight := stored[c] = 0 & heads[c].count < HEAD_DEPTH;
      else
        straight := stored[c] = 0 & !reading(c) & heads[c].count < HEAD_DEPTH;
      endif;
    endif;

    ---------------------------------------------------------------------------
    -- Refill read, issued in the cycle of the pop
    ---------------------------------------------------------------------------

    for b: bank_t do
      bank_read[b] := false;
    endfor;
    for i: index_t do
      taken[i] := false;
      written[i] := false;
    endfor;
    read.valid := false;
    undefine read.cluster;
    undefine read.packet;
    -- Another cluster of the slice reads a bank (foreign < BANKS) when this
    -- pair is not popped. Its packet is not followed, only its claim on the
    -- bank.
    if !pop.valid & foreign < BANKS then
      bank_read[foreign] := true;
    endif;

    if pop.valid then
      c := pop.cluster;
      if stored[c] > 0 then
        slot := read_slot[c];
        read.valid := true;
        read.cluster := c;
        found := false;
        if STALE_BUFFER_READ = 0 then
          for i: index_t do
            if !found & local_entry(i)
               & buffer[i].cluster = c & buffer[i].slot = slot then
              found := true;
              taken[i] := true;
              read.packet := buffer[i].packet;
            endif;
          endfor;
        endif;
        if !found then
          bank_read[bank_of(slot)] := true;
          if isundefined(memory[c][slot].age) then
            assert MESSAGE_CHECK = 0 "refill reads a slot that holds no packet";
            read.valid := false;
          else
            read.packet := memory[c][slot];
            undefine memory[c][slot];
          endif;
        endif;
        read_slot[c] := next_slot(slot);
        stored[c] := stored[c] - 1;
      endif;
    endif;

    ---------------------------------------------------------------------------
    -- Write buffer drains into the banks that are not read
    ---------------------------------------------------------------------------

    -- A taken entry is not written, and it stays allocated until the edge.
    for b: bank_t do
      bank_written := bank_read[b];
      for i: index_t do
        if !bank_written & buffer[i].valid & !taken[i] & buffer[i].bank = b then
          bank_written := true;
          written[i] := true;
          if !buffer[i].foreign then
            assert isundefined(memory[buffer[i].cluster][buffer[i].slot].age)
                   "write buffer overwrites a stored packet";
            memory[buffer[i].cluster][buffer[i].slot] := buffer[i].packet;
          endif;
        endif;
      endfor;
    endfor;
    for i: index_t do
      if written[i] then
        clear_entry(i);
      endif;
    endfor;

    ---------------------------------------------------------------------------
    -- Entry register into the write buffer
    ---------------------------------------------------------------------------

    found := false;
    for i: index_t do
      if !found & !buffer[i].valid then
        found := true;
        free := i;
      endif;
    endfor;

    if entry.valid & !straight then
      c := entry.packet.cluster;
      assert stored[c] < SLOTS "entry for a full queue";
      assert found | MESSAGE_CHECK = 0 "push finds the write buffer full";
      if found then
        slot := write_slot[c];
        write_slot[c] := next_slot(slot);
        stored[c] := stored[c] + 1;
        buffer[free].valid := true;
        buffer[free].foreign := false;
        buffer[free].bank := bank_of(slot);
        buffer[free].cluster := c;
        buffer[free].slot := slot;
        buffer[free].packet := entry.packet;
      endif;
    elsif other_entry < BANKS then
      assert found | MESSAGE_CHECK = 0 "push finds the write buffer full";
      if found then
        buffer[free].valid := true;
        buffer[free].foreign := true;
        buffer[free].bank := other_entry;
      endif;
    endif;

    for i: index_t do
      if taken[i] then
        clear_entry(i);
      endif;
    endfor;

    ---------------------------------------------------------------------------
    -- Head entries: pop, data of the last refill read, straight entry
    ---------------------------------------------------------------------------

    next_heads := heads;
    for j: local_t do
      if pop.valid & pop.cluster = j & next_heads[j].count = 0 then
        assert MESSAGE_CHECK = 0 "pop of empty head entries";
      elsif pop.valid & pop.cluster = j then
        for i: 0..HEAD_DEPTH-2 do
          next_heads[j].packet[i] := next_heads[j].packet[i + 1];
        endfor;
        undefine next_heads[j].packet[HEAD_DEPTH-1];
        next_heads[j].count := next_heads[j].count - 1;
      endif;
      if reading(j) then
        push_head(next_heads[j], readback.packet);
      endif;
      if straight & entry.packet.cluster = j then
        push_head(next_heads[j], entry.packet);
      endif;
    endfor;

    ---------------------------------------------------------------------------
    -- Slice output register and credits
    ---------------------------------------------------------------------------

    incoming.valid := output.valid;
    incoming.packet := output.packet;
    incoming_bound := output.bound;

    if select.valid then
      last_sent[select.cluster] := heads[select.cluster].packet[0].age;
      output.valid := true;
      output.packet := heads[select.cluster].packet[0];
      credits := credits - 1;
    else
      output.valid := false;
      undefine output.packet;
    endif;
    output.bound := cand;

    if credit_in then
      if credits < FIFO_DEPTH then
        credits := credits + 1;
      else
        assert MESSAGE_CHECK = 0 "credit for a slice that holds all its credits";
      endif;
    endif;
    credit_in := credit_out;

    ---------------------------------------------------------------------------
    -- Merger: choose and release one head
    ---------------------------------------------------------------------------

    released := merger_choice();

    if released < 2 then
      if released = 0 then
        packet := fifo_head.packet;
      else
        packet := other_head.packet;
      endif;
      flagged := merger_late(packet);

      -- data
      if packet.cluster != OTHER_CLUSTER then
        assert live[packet.cluster] > 0 "packet released twice";
        assert packet.seq = expect_seq[packet.cluster] "packet lost, repeated or reordered";
        expect_seq[packet.cluster] := !expect_seq[packet.cluster];
        live[packet.cluster] := live[packet.cluster] - 1;
      endif;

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

      if !flagged & (!reference.valid | packet.age < reference.age) then
        reference := stamp(packet.age);
      endif;
    endif;

    ---------------------------------------------------------------------------
    -- Merger FIFO of the slice stream
    ---------------------------------------------------------------------------

    -- The winner's head register loads the next entry at the same edge. With
    -- MERGER_LATE_ADVANCE the loaded head stays hidden for one cycle.
    freed := false;
    head_hidden := false;
    if released = 0 then
      freed := BYPASS_NO_CREDIT = 0;
      if fifo_storage.valid then
        fifo_head := fifo_storage;
        undefine fifo_storage;
        fifo_storage.valid := false;
        head_hidden := MERGER_LATE_ADVANCE = 1;
        if BYPASS_NO_CREDIT = 1 then
          freed := true;
        endif;
      else
        undefine fifo_head;
        fifo_head.valid := false;
      endif;
    endif;

    if incoming.valid then
      if !fifo_head.valid then
        fifo_head := incoming;
      elsif !fifo_storage.valid then
        fifo_storage := incoming;
      else
        assert MESSAGE_CHECK = 0 "packet for a full merger FIFO";
      endif;
    endif;
    cand_bound := incoming_bound;
    credit_out := freed;

    ---------------------------------------------------------------------------
    -- Other stream
    ---------------------------------------------------------------------------

    -- The other slice sends in time order and never behind the horizon. Its
    -- bound is its last time raised to the horizon, as for an idle cluster.
    if released = 1 then
      undefine other_head;
      other_head.valid := false;
  other_last := no_stamp();
    endif;
    if deliver & !other_head.valid then
      other_head.valid := true;
      other_head.packet.age := other_age;
      other_last := stamp(other_age);
      other_head.packet.cluster := OTHER_CLUSTER;
      other_head.packet.late := false;
      other_head.packet.beyond := false;
      undefine other_head.packet.seq;
    endif;

    ---------------------------------------------------------------------------
    -- Registers of the slice queues and the front
    ---------------------------------------------------------------------------

    heads := next_heads;
    readback := read;

    -- last_sent is read only while a refill is under way, and a pop sets it
    -- again before the next one, so it is dropped in between.
    for j: local_t do
      if stored[j] = 0 & !reading(j) then
        undefine last_sent[j];
      endif;
    endfor;
    if SLICE_LATE_ADVANCE = 1 then
      pending_pop := select;
    endif;

    link_hold := hold_next;

    undefine entry;
    entry.valid := false;
    other_entry := BANKS;
    if flit = OTHER_DATA then
      other_entry := bank_in;
    elsif flit = DATA then
      entry.valid := true;
      entry.packet.age := age_in;
      entry.packet.cluster := c_in;
      entry.packet.beyond := horizon_valid() & age_in > WINDOW;
      entry.packet.late := entry.packet.beyond;
      entry.packet.seq := next_seq[c_in];
      next_seq[c_in] := !next_seq[c_in];
      live[c_in] := live[c_in] + 1;
      last_time[c_in] := age_in;
      started[c_in] := true;
    elsif flit = MARKER then
      last_time[c_in] := 0;
      started[c_in] := true;
    endif;

    -- a cluster with nothing in flight restarts its sequence parity
    for j: local_t do
      if live[j] = 0 then
        next_seq[j] := false;
        expect_seq[j] := false;
      endif;
    endfor;

    ---------------------------------------------------------------------------
    -- Time base
    ---------------------------------------------------------------------------

    -- T advances every cycle, unless an unflagged packet has reached the
    -- oldest age that the model holds exactly.
    if time_may_advance() then
      if elapsed < WINDOW then
        elapsed := elapsed + 1;
      endif;
      if TRACE_TIME = 1 & now < TIME_LIMIT then
        now := now + 1;
      endif;
      age_holder(entry);
      for j: local_t do
        if started[j] then
          last_time[j] := aged(last_time[j]);
        endif;
        if !isundefined(last_sent[j]) then
          last_sent[j] := aged(last_sent[j]);
        endif;
        for i: 0..HEAD_DEPTH-1 do
          if i < heads[j].count then
            age_packet(heads[j].packet[i]);
          endif;
        endfor;
        for k: slot_t do
          if !isundefined(memory[j][k].age) then
            age_packet(memory[j][k]);
          endif;
        endfor;
      endfor;
      for i: index_t do
        if local_entry(i) then
          age_packet(buffer[i].packet);
        endif;
      endfor;
      if readback.valid then
        age_packet(readback.packet);
      endif;
      if output.valid then
        age_packet(output.packet);
      endif;
      age_stamp(output.bound);
      age_holder(fifo_head);
      age_holder(fifo_storage);
      age_stamp(cand_bound);
      age_holder(other_head);
      age_stamp(other_last);
      if other_last.valid & other_last.age > WINDOW then
        other_last := no_stamp();
      endif;
      age_stamp(reference);
      age_stamp(newest);
    endif;
  end;
endruleset;

-------------------------------------------------------------------------------
-- Drain
-------------------------------------------------------------------------------

-- The inputs may stop in any state. The cycles that follow are then fixed,
-- and they must empty the unit. A state that they cannot leave is reported
-- by the stuttering check as a deadlock.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "inputs resume"
  quiet & drained()
==>
begin
  quiet := false;
end;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

invariant "ownership"
  OWNERSHIP_CHECK = 0
  | forall c: local_t do cluster_in_sequence(c) endforall;

invariant "bound behind its packets"
  BOUND_CHECK = 0
  | (forall c: local_t do bound_behind_cluster(c) endforall
     & bound_behind_stream());

cover "head entries short of a pending refill"
  exists c: local_t do
    stored[c] > 0 & !reading(c) & heads[c].count < HEAD_DEPTH
  endexists;

cover "link held"
  link_hold;

-- Without the other clusters' entries the buffer never holds two entries,
-- so these two are met at once. An unmet cover is reported as an error.
cover "write buffer full"
  OTHER_ENTRIES = 0
  | forall i: index_t do buffer[i].valid endforall;

-- the case that the old rule held: a refill read of the bank of two waiting
-- writes while an entry is stored
cover "refill on the bank of two waiting writes"
  OTHER_ENTRIES = 0
  | exists c: local_t do
      refill_crowds(c, 2) & slice_chooses(c)
    endexists;
