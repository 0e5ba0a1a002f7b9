-- Ugento-ROB partition messages

const
  CLUSTERS: 2;
  ENTRIES: 3;
  LANES: 2;
  SLOTS: 2;
  HEADS: 2;
  WIDTH: 2;
  SEQS: 8;
  INFLIGHT: 2;
  OUTSTANDING: 2;
  QUEUE: OUTSTANDING + 2;

type
  ClusterId: scalarset(CLUSTERS);
  Index: 0..ENTRIES-1;
  Seq: 0..SEQS-1;
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Head: 0..HEADS-1;
  Credit: 0..ENTRIES;
  Late: 0..(1 << (SEQS/2 - 1)) - 1;
  Answer: 0..OUTSTANDING-1;

  Entry: record
    seq: Seq;
    index: Index;
  end;

  Status: record
    valid: boolean;
    seq: Seq;
    done: boolean;
    exc: boolean;
  end;

  MessageKind: enum { MsgDispatch, MsgFlush };

  Message: record
    kind: MessageKind;
    count: 0..LANES;
    entry: array[Lane] of Entry;
    boundary: Seq;
  end;

  Cluster: record
    queue: array[0..QUEUE-1] of Message;
    queued: 0..QUEUE;
    status: array[Index] of Status;
    head: Index;
    tail: Index;
    doneCount: 0..OUTSTANDING;
    freed: array[Answer] of Credit;
    stale: array[Index] of boolean;
  end;

  Life: enum { Free, Live };

  -- what rename and the execution units know of each sequence number
  Ghost: record
    life: Life;
    cluster: ClusterId;
    index: Index;
    taken: boolean;
    exc: boolean;
  end;

var
  -- rename and execution units
  nextSeq: Seq;
  nextIndex: array[ClusterId] of Index;
  ghost: array[Seq] of Ghost;

  -- top
  pointer: Seq;
  credits: array[ClusterId] of Credit;
  dispValid: boolean;
  dispCount: 0..SLOTS;
  dispCluster: array[Slot] of ClusterId;
  dispEntry: array[Slot] of Entry;
  flushActive: boolean;
  flushRaise: boolean;
  boundary: Seq;
  waiting: array[ClusterId] of 0..OUTSTANDING;

  -- partitions
  cluster: array[ClusterId] of Cluster;

-- sequence arithmetic
function seqAdd(a: Seq; n: 0..SEQS): Seq;
begin
  return (a + n) % SEQS;
end;

function seqDistance(a: Seq; b: Seq): Seq;
begin
  return (a + SEQS - b) % SEQS;
end;

function younger(a: Seq; b: Seq): boolean;
begin
  return seqDistance(a, b) >= 1 & seqDistance(a, b) < SEQS / 2;
end;

function indexAdd(a: Index; n: 0..ENTRIES): Index;
begin
  return (a + n) % ENTRIES;
end;

-- compute disp_ready
function ready(): boolean;
begin
  if flushActive then
    return false;
  end;
  for c: ClusterId do
    if credits[c] < LANES then
      return false;
    end;
  end;
  return true;
end;

-- count the leading window slots that retire
-- Slot k holds the head whose sequence number is k above the pointer, if any.
function windowCount(): 0..WIDTH;
var
  present: array[0..WIDTH-1] of boolean;
  ok: array[0..WIDTH-1] of boolean;
  slot: 0..SEQS-1;
begin
  for k := 0 to WIDTH - 1 do
    present[k] := false;
    ok[k] := false;
  end;
  for c: ClusterId do
    for h: Head do
      alias e: cluster[c].status[indexAdd(cluster[c].head, h)] do
        if e.valid & forall k: Head do k < h -> cluster[c].status[indexAdd(cluster[c].head, k)].valid end then
          slot := seqDistance(e.seq, pointer);
          if slot < WIDTH then
            assert !present[slot] "two heads in one window slot";
            present[slot] := true;
            ok[slot] := e.done & !e.exc & !(flushActive & younger(e.seq, boundary));
          end;
        end;
      end;
    end;
  end;
  for k := 0 to WIDTH - 1 do
    if !ok[k] then
      return k;
    end;
  end;
  return WIDTH;
end;

-- count entries held for a cluster
function heldCount(c: ClusterId): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if dispValid then
    for k: Slot do
      if k < dispCount & dispCluster[k] = c then
        n := n + 1;
      end;
    end;
  end;
  for q := 0 to QUEUE - 1 do
    if q < cluster[c].queued & cluster[c].queue[q].kind = MsgDispatch then
      n := n + cluster[c].queue[q].count;
    end;
  end;
  for i: Index do
    if cluster[c].status[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- check single ownership of indices
function ownedOnce(): boolean;
var
  seen: array[ClusterId] of array[Index] of boolean;
begin
  for c: ClusterId do
    for i: Index do
      seen[c][i] := cluster[c].status[i].valid;
    end;
    for q := 0 to QUEUE - 1 do
      if q < cluster[c].queued & cluster[c].queue[q].kind = MsgDispatch then
        for k: Lane do
          if k < cluster[c].queue[q].count then
            if seen[c][cluster[c].queue[q].entry[k].index] then
              return false;
            end;
            seen[c][cluster[c].queue[q].entry[k].index] := true;
          end;
        end;
      end;
    end;
  end;
  if dispValid then
    for k: Slot do
      if k < dispCount then
        if seen[dispCluster[k]][dispEntry[k].index] then
          return false;
        end;
        seen[dispCluster[k]][dispEntry[k].index] := true;
      end;
    end;
  end;
  return true;
end;

-- find an entry where rename put it
function heldSeq(c: ClusterId; i: Index; s: Seq): boolean;
begin
  if dispValid then
    for k: Slot do
      if k < dispCount & dispCluster[k] = c & dispEntry[k].index = i & dispEntry[k].seq = s then
        return true;
      end;
    end;
  end;
  for q := 0 to QUEUE - 1 do
    if q < cluster[c].queued & cluster[c].queue[q].kind = MsgDispatch then
      for k: Lane do
        if k < cluster[c].queue[q].count & cluster[c].queue[q].entry[k].index = i
           & cluster[c].queue[q].entry[k].seq = s then
          return true;
        end;
      end;
    end;
  end;
  return cluster[c].status[i].valid & cluster[c].status[i].seq = s;
end;

-- count entries on the way to a cluster
function inDispatch(c: ClusterId): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if dispValid then
    for k: Slot do
      if k < dispCount & dispCluster[k] = c then
        n := n + 1;
      end;
    end;
  end;
  for q := 0 to QUEUE - 1 do
    if q < cluster[c].queued & cluster[c].queue[q].kind = MsgDispatch then
      n := n + cluster[c].queue[q].count;
    end;
  end;
  return n;
end;

-- count credits in flush_done
function pendingFreed(c: ClusterId): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for k: Answer do
    if k < cluster[c].doneCount then
      n := n + cluster[c].freed[k];
    end;
  end;
  return n;
end;

function anyStale(): boolean;
begin
  for c: ClusterId do
    for i: Index do
      if cluster[c].stale[i] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- nothing in flight
function quiescent(): boolean;
begin
  return !flushActive & !dispValid & nextSeq = pointer & !anyStale()
         & forall c: ClusterId do cluster[c].queued = 0 & cluster[c].doneCount = 0 end;
end;

-- queue a message to a cluster
procedure enqueue(c: ClusterId; m: Message);
begin
  assert cluster[c].queued < QUEUE "message queue to the cluster overflows";
  cluster[c].queue[cluster[c].queued] := m;
  cluster[c].queued := cluster[c].queued + 1;
end;

procedure dequeue(c: ClusterId);
begin
  cluster[c].queued := cluster[c].queued - 1;
  for q := 0 to QUEUE - 1 do
    if q < cluster[c].queued then
      cluster[c].queue[q] := cluster[c].queue[q + 1];
    else
      undefine cluster[c].queue[q];
    end;
  end;
end;

-- deliver the flush notice to rename and the execution units
-- Every in-flight entry younger than f is dropped from the units. Bit d-1 of late
-- marks the entry at distance d from f: if it is in its status array and not yet
-- written back, its writeback was presented just before the notice and is on its way.
procedure notice(f: Seq; late: Late);
var
  found: array[ClusterId] of boolean;
begin
  for c: ClusterId do
    found[c] := false;
  end;
  for d := 1 to SEQS / 2 - 1 do
    if ghost[seqAdd(f, d)].life = Live then
      alias g: ghost[seqAdd(f, d)] do
        if !found[g.cluster] then
          found[g.cluster] := true;
          nextIndex[g.cluster] := g.index;
        end;
        if ((late >> (d - 1)) & 1) = 1 & !g.taken
           & cluster[g.cluster].status[g.index].valid
           & cluster[g.cluster].status[g.index].seq = seqAdd(f, d) then
          cluster[g.cluster].stale[g.index] := true;
        end;
        undefine g;
        g.life := Free;
      end;
    end;
  end;
  nextSeq := seqAdd(f, 1);
end;

-- merge a flush into the one in progress
procedure startFlush(f: Seq);
begin
  if flushActive then
    if younger(boundary, f) then
      boundary := f;
    end;
  else
    boundary := f;
  end;
  flushActive := true;
  flushRaise := true;
end;

startstate
begin
  nextSeq := 0;
  pointer := 0;
  for s: Seq do
    undefine ghost[s];
    ghost[s].life := Free;
  end;
  for c: ClusterId do
    nextIndex[c] := 0;
    credits[c] := ENTRIES;
    waiting[c] := 0;
    undefine cluster[c];
    cluster[c].queued := 0;
    cluster[c].head := 0;
    cluster[c].tail := 0;
    cluster[c].doneCount := 0;
    for i: Index do
      cluster[c].status[i].valid := false;
      cluster[c].stale[i] := false;
    end;
  end;
  dispValid := false;
  dispCount := 0;
  undefine dispCluster;
  undefine dispEntry;
  flushActive := false;
  flushRaise := false;
  undefine boundary;
end;

-- accept a group at rename
-- Slot 0 goes to first and slot 1 to second.
ruleset count: 1..SLOTS; first: ClusterId; second: ClusterId do
  rule "accept group"
    ready() & !dispValid & (count = SLOTS | first = second)
    & seqDistance(nextSeq, pointer) + count <= INFLIGHT
  ==>
  var
    c: ClusterId;
    s: Seq;
  begin
    dispValid := true;
    dispCount := count;
    for k: Slot do
      if k < count then
        if k = 0 then
          c := first;
        else
          c := second;
        end;
        s := seqAdd(nextSeq, k);
        assert ghost[s].life = Free "sequence number reused while in flight";
        ghost[s].life := Live;
        ghost[s].cluster := c;
        ghost[s].index := nextIndex[c];
        ghost[s].taken := false;
        dispCluster[k] := c;
        dispEntry[k].seq := s;
        dispEntry[k].index := nextIndex[c];
        nextIndex[c] := indexAdd(nextIndex[c], 1);
        assert credits[c] > 0 "dispatch without credit";
        credits[c] := credits[c] - 1;
      end;
    end;
    nextSeq := seqAdd(nextSeq, count);
  end;
end;

-- drive the lanes from the dispatch register
rule "send lanes"
  dispValid
==>
var
  m: Message;
begin
  for c: ClusterId do
    undefine m;
    m.kind := MsgDispatch;
    m.count := 0;
    for k: Slot do
      if k < dispCount & dispCluster[k] = c then
        assert m.count < LANES "more than LANES entries of a group for one cluster";
        m.entry[m.count] := dispEntry[k];
        m.count := m.count + 1;
      end;
    end;
    if m.count > 0 then
      enqueue(c, m);
    end;
  end;
  dispValid := false;
  dispCount := 0;
  undefine dispCluster;
  undefine dispEntry;
end;

ruleset c: ClusterId do

  -- write the lanes to the status array
  rule "cluster takes lanes"
    cluster[c].queued > 0 & cluster[c].queue[0].kind = MsgDispatch
  ==>
  begin
    for k: Lane do
      if k < cluster[c].queue[0].count then
        alias entry: cluster[c].queue[0].entry[k] do
          assert entry.index = cluster[c].tail "lane index differs from the cluster tail";
          alias e: cluster[c].status[entry.index] do
            assert !e.valid "dispatch overwrites a valid entry";
            e.valid := true;
            e.seq := entry.seq;
            e.done := false;
            e.exc := false;
          end;
        end;
        cluster[c].tail := indexAdd(cluster[c].tail, 1);
      end;
    end;
    dequeue(c);
  end;

  -- apply a flush in the cluster
  rule "cluster flush"
    cluster[c].queued > 0 & cluster[c].queue[0].kind = MsgFlush
  ==>
  var
    f: Seq;
    freed: Credit;
    first: 0..ENTRIES;
    position: 0..ENTRIES;
    lastKept: 0..ENTRIES;
    kept: boolean;
  begin
    f := cluster[c].queue[0].boundary;
    freed := 0;
    first := ENTRIES;
    lastKept := 0;
    kept := false;

    -- clear the status array
    for i: Index do
      alias e: cluster[c].status[i] do
        if e.valid then
          position := (i + ENTRIES - cluster[c].head) % ENTRIES;
          if younger(e.seq, f) then
            freed := freed + 1;
            if position < first then
              first := position;
            end;
            undefine e;
            e.valid := false;
          else
            kept := true;
            if position > lastKept then
              lastKept := position;
            end;
          end;
        end;
      end;
    end;

    -- move the tail back to the oldest cleared entry
    if first < ENTRIES then
      assert !kept | lastKept < first "flush leaves a hole in the queue";
      cluster[c].tail := indexAdd(cluster[c].head, first);
    end;

    dequeue(c);
    assert cluster[c].doneCount < OUTSTANDING "flush_done queue overflows";
    cluster[c].freed[cluster[c].doneCount] := freed;
    cluster[c].doneCount := cluster[c].doneCount + 1;
  end;

  -- take flush_done at the top
  rule "top takes flush_done"
    cluster[c].doneCount > 0
  ==>
  begin
    assert waiting[c] > 0 "flush_done that the top does not expect";
    waiting[c] := waiting[c] - 1;
    credits[c] := credits[c] + cluster[c].freed[0];
    for k: Answer do
      if k + 1 < cluster[c].doneCount then
        cluster[c].freed[k] := cluster[c].freed[k + 1];
      else
        undefine cluster[c].freed[k];
      end;
    end;
    cluster[c].doneCount := cluster[c].doneCount - 1;
  end;

  -- deliver a stale writeback
  ruleset i: Index do
    rule "stale writeback"
      cluster[c].stale[i]
    ==>
    begin
      alias e: cluster[c].status[i] do
        if e.valid then
          assert ghost[e.seq].life = Free "stale writeback taken by a live entry";
          e.done := true;
        end;
      end;
      cluster[c].stale[i] := false;
    end;
  end;

end;

-- take a writeback
-- A writeback comes only after the entry is in the status array, which is what
-- the spacing of four cycles after acceptance gives.
ruleset s: Seq; exc: boolean do
  rule "writeback"
    ghost[s].life = Live & !ghost[s].taken
    & cluster[ghost[s].cluster].status[ghost[s].index].valid
    & cluster[ghost[s].cluster].status[ghost[s].index].seq = s
  ==>
  begin
    alias e: cluster[ghost[s].cluster].status[ghost[s].index] do
      e.done := true;
      if exc then
        e.exc := true;
      end;
    end;
    ghost[s].taken := true;
    ghost[s].exc := exc;
  end;
end;

-- present an external flush
-- F is in flight and its writeback has not been taken yet. The cap on retirement
-- starts here, with the notice, although the top applies it only from the second
-- cycle after flush_valid. No retirement of the design is lost by that, because
-- F is not done at the merger before then, so nothing younger can retire either.
ruleset f: Seq; late: Late do
  rule "external flush"
    ghost[f].life = Live & !ghost[f].taken
  ==>
  begin
    notice(f, late);
    startFlush(f);
  end;
end;

-- raise the flush to every cluster
-- A cluster answers each flush three cycles after it and takes one a cycle, so
-- three can be outstanding. The check allows OUTSTANDING, which is two to keep
-- the liveness proof inside the time limit.
rule "top raises flush"
  flushRaise & forall c: ClusterId do waiting[c] < OUTSTANDING end
==>
var
  m: Message;
  keep: 0..SLOTS;
begin
  if dispValid then
    keep := dispCount;
    for k: Slot do
      if k < dispCount & younger(dispEntry[k].seq, boundary) then
        if k < keep then
          keep := k;
        end;
        credits[dispCluster[k]] := credits[dispCluster[k]] + 1;
      end;
    end;
    for k: Slot do
      if k >= keep then
        undefine dispCluster[k];
        undefine dispEntry[k];
      end;
    end;
    dispCount := keep;
    if keep = 0 then
      dispValid := false;
    end;
  end;
  for c: ClusterId do
    undefine m;
    m.kind := MsgFlush;
    m.count := 0;
    m.boundary := boundary;
    enqueue(c, m);
    waiting[c] := waiting[c] + 1;
  end;
  flushRaise := false;
end;

-- end the flush
-- The writeback deadline has passed once no stale writeback is on its way.
rule "flush ends"
  flushActive & !flushRaise & !anyStale()
  & forall c: ClusterId do waiting[c] = 0 end
==>
begin
  flushActive := false;
  undefine boundary;
end;

-- retire from the merger
rule "retire"
  windowCount() > 0
==>
var
  count: 0..WIDTH;
  retCount: array[ClusterId] of 0..HEADS;
  s: Seq;
begin
  count := windowCount();
  for c: ClusterId do
    retCount[c] := 0;
  end;
  for slot := 0 to WIDTH - 1 do
    if slot < count then
      s := seqAdd(pointer, slot);
      for c: ClusterId do
        for h: Head do
          alias e: cluster[c].status[indexAdd(cluster[c].head, h)] do
            if e.valid & e.seq = s then
              assert h = retCount[c] "ret_heads would skip a head";
              retCount[c] := retCount[c] + 1;
            end;
          end;
        end;
      end;
      assert ghost[s].life = Live "a flushed entry retires";
      assert ghost[s].taken "an entry retires before its writeback";
      assert !ghost[s].exc "an entry with an exception retires";
      undefine ghost[s];
      ghost[s].life := Free;
    end;
  end;
  for c: ClusterId do
    for k := 1 to HEADS do
      if k <= retCount[c] then
        undefine cluster[c].status[cluster[c].head];
        cluster[c].status[cluster[c].head].valid := false;
        cluster[c].head := indexAdd(cluster[c].head, 1);
      end;
    end;
    credits[c] := credits[c] + retCount[c];
  end;
  pointer := seqAdd(pointer, count);
end;

-- report an exception for the oldest entry
ruleset late: Late do
  rule "report exception"
    exists c: ClusterId do
      cluster[c].status[cluster[c].head].valid
      & cluster[c].status[cluster[c].head].seq = pointer
      & cluster[c].status[cluster[c].head].done
      & cluster[c].status[cluster[c].head].exc
    end
    & !(flushActive & younger(pointer, boundary))
  ==>
  begin
    assert ghost[pointer].life = Live & ghost[pointer].exc "exception for an entry without one";
    for d := 1 to SEQS / 2 - 1 do
      assert !(ghost[seqAdd(pointer, SEQS - d)].life = Live) "exception for an entry that is not the oldest";
    end;
    notice(seqAdd(pointer, SEQS - 1), late);
    startFlush(seqAdd(pointer, SEQS - 1));
  end;
end;

-- ownership
invariant "index held once"
  ownedOnce();

invariant "live entry held where rename put it"
  forall s: Seq do
    ghost[s].life = Live -> heldSeq(ghost[s].cluster, ghost[s].index, s)
  end;

invariant "held entry is live outside a flush"
  !flushActive ->
  forall c: ClusterId do forall i: Index do
    cluster[c].status[i].valid ->
      (ghost[cluster[c].status[i].seq].life = Live
       & ghost[cluster[c].status[i].seq].cluster = c
       & ghost[cluster[c].status[i].seq].index = i)
  end end;

-- order
invariant "in flight from the pointer to rename's next number"
  forall s: Seq do
    (ghost[s].life = Live) = (seqDistance(s, pointer) < seqDistance(nextSeq, pointer))
  end;

invariant "in flight within half the number space"
  seqDistance(nextSeq, pointer) < SEQS / 2;

-- credits
invariant "credits match the entries held"
  forall c: ClusterId do
    credits[c] + heldCount(c) + pendingFreed(c) = ENTRIES
  end;

invariant "rename indices match the cluster tails"
  !flushActive ->
  forall c: ClusterId do
    nextIndex[c] = indexAdd(cluster[c].tail, inDispatch(c))
  end;

-- writeback deadline
invariant "no stale writeback after a flush"
  !flushActive -> !anyStale();

-- progress
liveness "drains to an empty machine" quiescent();
