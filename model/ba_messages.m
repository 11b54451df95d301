-- SIZES
const
  TID_COUNT: 2;
  STORE_SIZE: 3;      -- MPDUs held by both TIDs together
  SEQ_SPACE: 8;       -- stands for the 4096 sequence numbers
  HALF_SPACE: 4;
  AGREEMENT: 2;       -- block-ack agreement size
  WINDOW_BITS: 2;     -- window RAM bits per TID, indexed by seq modulo this
  RETRY_LIMIT: 2;
  CHANNEL_SIZE: 1;    -- block-acks in flight
  RELEASE_DEPTH: 2;   -- releases pending per TID

  -- Eight numbers stand for 4096, so the recipient is kept within reach of the
  -- originator: its window is moved (as a block-ack request would) once the
  -- originator gets LAG_LIMIT ahead, and a block-ack is lost once it is more
  -- than STALE_LIMIT behind the recipient.
  LAG_LIMIT: 1;
  STALE_LIMIT: 1;

type
  Tid: scalarset(TID_COUNT);
  Seq: 0..SEQ_SPACE-1;
  Slot: 0..STORE_SIZE-1;
  Offset: -SEQ_SPACE..SEQ_SPACE;

  Mpdu: record
    seq: Seq;
    retries: 0..RETRY_LIMIT-1;
    sent: boolean;          -- history, for the checks only
    received: boolean;
    acked: boolean;
    owed: 0..RELEASE_DEPTH; -- releases yet to reach it
  end;

  Queue: record
    count: 0..STORE_SIZE;
    entry: array [Slot] of Mpdu;
    window_start: Seq;
    next_seq: Seq;
    mark: Seq;              -- furthest sent
    mark_valid: boolean;
    releases: 0..RELEASE_DEPTH;
    release_limit: array [0..RELEASE_DEPTH-1] of Seq;  -- mark when each block-ack was taken, oldest first
    window: array [0..WINDOW_BITS-1] of boolean;
  end;

  Scoreboard: record
    start: Seq;
    received: array [0..AGREEMENT-1] of boolean;
  end;

  BlockAck: record
    tid: Tid;
    ssn: Seq;
    bitmap: array [0..AGREEMENT-1] of boolean;
  end;

var
  queue: array [Tid] of Queue;
  recipient: array [Tid] of Scoreboard;
  channel: array [0..CHANNEL_SIZE-1] of BlockAck;
  in_flight: 0..CHANNEL_SIZE;
  lifetimes: boolean;

-- HELPERS
function Dist(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function Stored(): 0..TID_COUNT*STORE_SIZE;
var n: 0..TID_COUNT*STORE_SIZE;
begin
  n := 0;
  for t: Tid do
    n := n + queue[t].count;
  end;
  return n;
end;

function HeadSeq(t: Tid): Seq;
begin
  if queue[t].count > 0 then
    return queue[t].entry[0].seq;
  end;
  return queue[t].next_seq;
end;

function Find(t: Tid; s: Seq): -1..STORE_SIZE-1;
begin
  for i: Slot do
    if i < queue[t].count then
      if queue[t].entry[i].seq = s then
        return i;
      end;
    end;
  end;
  return -1;
end;

function AtOrBeforeMark(t: Tid; s: Seq): boolean;
begin
  return queue[t].mark_valid & Dist(s, queue[t].window_start) <= Dist(queue[t].mark, queue[t].window_start);
end;

function WithinReleaseLimit(t: Tid; j: 0..RELEASE_DEPTH-1; s: Seq): boolean;
begin
  return j < queue[t].releases & Dist(s, queue[t].window_start) <= Dist(queue[t].release_limit[j], queue[t].window_start);
end;

-- pending releases that will reach number s
function ReleasesOwed(t: Tid; s: Seq): 0..RELEASE_DEPTH;
var n: 0..RELEASE_DEPTH;
begin
  n := 0;
  for j: 0..RELEASE_DEPTH-1 do
    if WithinReleaseLimit(t, j, s) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- CHANNEL
procedure DropBlockAck(i: 0..CHANNEL_SIZE-1);
begin
  for j: 0..CHANNEL_SIZE-1 do
    if j >= i & j + 1 < in_flight then
      channel[j] := channel[j+1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine channel[in_flight];
end;

-- RECIPIENT
-- The recipient keeps the standard's scoreboard, whose start moves only when
-- a number beyond its window arrives.
procedure MoveScoreboard(t: Tid; k: 0..SEQ_SPACE);
var i: 0..CHANNEL_SIZE;
begin
  i := 0;
  while i < in_flight do
    if channel[i].tid = t & Dist(recipient[t].start, channel[i].ssn) + k > STALE_LIMIT then
      DropBlockAck(i);
    else
      i := i + 1;
    end;
  end;
  for j: 0..AGREEMENT-1 do
    if j + k < AGREEMENT then
      recipient[t].received[j] := recipient[t].received[j+k];
    else
      recipient[t].received[j] := false;
    end;
  end;
  recipient[t].start := (recipient[t].start + k) % SEQ_SPACE;
end;

procedure Receive(t: Tid; i: Slot; retry: boolean);
var s: Seq; d: Seq;
begin
  s := queue[t].entry[i].seq;
  d := Dist(s, recipient[t].start);
  if d < AGREEMENT then
    if recipient[t].received[d] then
      assert retry "duplicate without the retry flag";
      assert queue[t].entry[i].received "duplicate of a frame never received";
    end;
  elsif d < HALF_SPACE then
    for j: 0..AGREEMENT-1 do
      if j < d - AGREEMENT + 1 & !recipient[t].received[j] then
        assert Find(t, (recipient[t].start + j) % SEQ_SPACE) < 0 "recipient window moved past a queued MPDU";
      end;
    end;
    MoveScoreboard(t, d - AGREEMENT + 1);
  else
    error "frame behind the recipient window";
  end;
  recipient[t].received[Dist(s, recipient[t].start)] := true;
  queue[t].entry[i].received := true;
end;

procedure SendBlockAck(t: Tid);
begin
  if in_flight < CHANNEL_SIZE then
    channel[in_flight].tid := t;
    channel[in_flight].ssn := recipient[t].start;
    channel[in_flight].bitmap := recipient[t].received;
    in_flight := in_flight + 1;
  end;
end;

-- Keep the recipient no more than LAG_LIMIT behind, as a block-ack request
-- would. The offset is carried from before the head moved because the new
-- distance can exceed half the space.
procedure KeepRecipientNear(t: Tid; old_head: Seq; old_offset: Offset);
var offset: Offset;
begin
  offset := old_offset - Dist(HeadSeq(t), old_head);
  if offset < -LAG_LIMIT then
    MoveScoreboard(t, -LAG_LIMIT - offset);
  end;
end;

function RecipientOffset(t: Tid): Offset;
begin
  assert Dist(HeadSeq(t), recipient[t].start) <= LAG_LIMIT "recipient out of reach";
  return -Dist(HeadSeq(t), recipient[t].start);
end;

-- ORIGINATOR
procedure DropRelease(t: Tid; j: 0..RELEASE_DEPTH-1);
begin
  for k: 0..RELEASE_DEPTH-2 do
    if k >= j & k + 1 < queue[t].releases then
      queue[t].release_limit[k] := queue[t].release_limit[k+1];
    end;
  end;
  queue[t].releases := queue[t].releases - 1;
  undefine queue[t].release_limit[queue[t].releases];
end;

procedure Free(t: Tid; i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < queue[t].count then
      queue[t].entry[j] := queue[t].entry[j+1];
    end;
  end;
  queue[t].count := queue[t].count - 1;
  undefine queue[t].entry[queue[t].count];
end;

procedure HeadChanged(t: Tid);
var old: Seq; passed: Seq; j: 0..RELEASE_DEPTH;
begin
  old := queue[t].window_start;
  queue[t].window_start := HeadSeq(t);
  passed := Dist(queue[t].window_start, old);

  -- clear passed bits
  for j: 0..WINDOW_BITS-1 do
    if j < passed then
      queue[t].window[(old + j) % WINDOW_BITS] := false;
    end;
  end;

  -- drop a mark or limits that the start passed
  if queue[t].mark_valid & Dist(queue[t].mark, old) < passed then
    queue[t].mark_valid := false;
    undefine queue[t].mark;
  end;
  j := 0;
  while j < queue[t].releases do
    if Dist(queue[t].release_limit[j], old) < passed then
      DropRelease(t, j);
    else
      j := j + 1;
    end;
  end;
end;

procedure TakeBlockAck(b: BlockAck);
var t: Tid; s: Seq; x: -1..STORE_SIZE-1;
begin
  t := b.tid;
  assert b.ssn = queue[t].window_start | Dist(b.ssn, queue[t].window_start) > AGREEMENT "block-ack starts beyond the window start";
  if queue[t].mark_valid then

    -- window bits
    for o: 0..AGREEMENT-1 do
      s := (b.ssn + o) % SEQ_SPACE;
      if b.bitmap[o] & Dist(s, queue[t].window_start) < AGREEMENT then
        assert AtOrBeforeMark(t, s) "block-ack for a frame never sent";
        queue[t].window[s % WINDOW_BITS] := true;
        x := Find(t, s);
        if x >= 0 then
          assert queue[t].entry[x].received "block-ack for a frame never received";
          queue[t].entry[x].acked := true;
        end;
      end;
    end;

    -- a release of its own, up to the mark as it is now
    for i: Slot do
      if i < queue[t].count then
        if queue[t].entry[i].sent then
          queue[t].entry[i].owed := queue[t].entry[i].owed + 1;
        end;
      end;
    end;
    queue[t].release_limit[queue[t].releases] := queue[t].mark;
    queue[t].releases := queue[t].releases + 1;
  end;
end;

-- Rotate each TID's numbers by an even amount so that its head is at 0 or 1.
-- Window bits are indexed modulo two, so they stay where they are.
procedure Normalize();
var r: Seq;
begin
  for t: Tid do
    r := HeadSeq(t) - HeadSeq(t) % 2;
    for i: Slot do
      if i < queue[t].count then
        queue[t].entry[i].seq := Dist(queue[t].entry[i].seq, r);
      end;
    end;
    queue[t].window_start := Dist(queue[t].window_start, r);
    queue[t].next_seq := Dist(queue[t].next_seq, r);
    if queue[t].mark_valid then
      queue[t].mark := Dist(queue[t].mark, r);
    end;
    for j: 0..RELEASE_DEPTH-1 do
      if j < queue[t].releases then
        queue[t].release_limit[j] := Dist(queue[t].release_limit[j], r);
      end;
    end;
    recipient[t].start := Dist(recipient[t].start, r);
    for i: 0..CHANNEL_SIZE-1 do
      if i < in_flight then
        if channel[i].tid = t then
          channel[i].ssn := Dist(channel[i].ssn, r);
        end;
      end;
    end;
  end;
end;

startstate
begin
  for t: Tid do
    queue[t].count := 0;
    for i: Slot do
      undefine queue[t].entry[i];
    end;
    queue[t].window_start := 0;
    queue[t].next_seq := 0;
    undefine queue[t].mark;
    queue[t].mark_valid := false;
    undefine queue[t].release_limit;
    queue[t].releases := 0;
    for j: 0..WINDOW_BITS-1 do
      queue[t].window[j] := false;
    end;
    recipient[t].start := 0;
    for j: 0..AGREEMENT-1 do
      recipient[t].received[j] := false;
    end;
  end;
  for i: 0..CHANNEL_SIZE-1 do
    undefine channel[i];
  end;
  in_flight := 0;
  lifetimes := true;
end;

-- RULES
ruleset t: Tid do

  rule "enqueue"
    Stored() < STORE_SIZE
  ==>
  var n: Slot;
  begin
    n := queue[t].count;
    queue[t].entry[n].seq := queue[t].next_seq;
    queue[t].entry[n].retries := 0;
    queue[t].entry[n].sent := false;
    queue[t].entry[n].received := false;
    queue[t].entry[n].acked := false;
    queue[t].entry[n].owed := 0;
    queue[t].count := n + 1;
    queue[t].next_seq := (queue[t].next_seq + 1) % SEQ_SPACE;
    Normalize();
  end;

  -- A response sends up to budget MPDUs, and bit k of lost drops the k-th.
  ruleset budget: 1..AGREEMENT; lost: 0..3 do
    rule "response"
      queue[t].count > 0
    ==>
    var i: 0..STORE_SIZE; sent: 0..AGREEMENT; delivered: boolean; retry: boolean; e: Mpdu;
    begin
      i := 0;
      sent := 0;
      delivered := false;
      while i < queue[t].count & sent < budget & Dist(queue[t].entry[i].seq, queue[t].window_start) < AGREEMENT do
        e := queue[t].entry[i];
        if queue[t].window[e.seq % WINDOW_BITS] then
          assert e.acked "window bit set for a frame not acknowledged";
        else
          assert !e.acked "acknowledged frame sent again";
          retry := AtOrBeforeMark(t, e.seq);
          assert retry = e.sent "retry flag differs from history";
          queue[t].entry[i].sent := true;
          if !retry then
            queue[t].mark := e.seq;
            queue[t].mark_valid := true;
          end;
          if (lost / (sent + 1)) % 2 = 0 then
            Receive(t, i, retry);
            delivered := true;
          end;
          sent := sent + 1;
        end;
        i := i + 1;
      end;
      if delivered then
        SendBlockAck(t);
      end;
      Normalize();
    end;
  end;

  -- the oldest pending release of the TID
  rule "release"
    queue[t].releases > 0
  ==>
  var i: 0..STORE_SIZE; e: Mpdu; old_head: Seq; old_offset: Offset;
  begin
    old_head := HeadSeq(t);
    old_offset := RecipientOffset(t);
    i := 0;
    while i < queue[t].count & WithinReleaseLimit(t, 0, queue[t].entry[i].seq) do
      e := queue[t].entry[i];
      assert e.sent "release reached a frame never sent";
      assert e.owed > 0 "release reached a frame that its block-ack did not report";
      queue[t].entry[i].owed := e.owed - 1;
      if queue[t].window[e.seq % WINDOW_BITS] then
        assert e.received "freed a frame that was never received";
        Free(t, i);
      else
        if e.retries + 1 = RETRY_LIMIT then
          Free(t, i);
        else
          queue[t].entry[i].retries := e.retries + 1;
          i := i + 1;
        end;
      end;
    end;
    DropRelease(t, 0);
    HeadChanged(t);
    KeepRecipientNear(t, old_head, old_offset);
    Normalize();
  end;

  rule "expiry"
    lifetimes & queue[t].count > 0
  ==>
  var old_head: Seq; old_offset: Offset;
  begin
    old_head := HeadSeq(t);
    old_offset := RecipientOffset(t);
    Free(t, 0);
    HeadChanged(t);
    KeepRecipientNear(t, old_head, old_offset);
    Normalize();
  end;

end;

ruleset i: 0..CHANNEL_SIZE-1 do

  -- A full store of releases holds the block-ack back.
  rule "block-ack arrives"
    i < in_flight & queue[channel[i].tid].releases < RELEASE_DEPTH
  ==>
  var b: BlockAck;
  begin
    b := channel[i];
    DropBlockAck(i);
    TakeBlockAck(b);
    Normalize();
  end;

  rule "block-ack lost"
    i < in_flight
  ==>
  begin
    DropBlockAck(i);
  end;

end;

rule "lifetimes end"
  lifetimes
==>
begin
  lifetimes := false;
end;

-- CHECKS
invariant "order"
  forall t: Tid do forall i: Slot do
    i + 1 < queue[t].count ->
      Dist(queue[t].entry[i].seq, HeadSeq(t)) < Dist(queue[t].entry[i+1].seq, HeadSeq(t))
  end end;

invariant "window start is the head"
  forall t: Tid do
    queue[t].window_start = HeadSeq(t)
  end;

invariant "sent exactly up to the mark"
  forall t: Tid do forall i: Slot do
    i < queue[t].count -> queue[t].entry[i].sent = AtOrBeforeMark(t, queue[t].entry[i].seq)
  end end;

invariant "every block-ack raises the retry counts once"
  forall t: Tid do forall i: Slot do
    i < queue[t].count -> queue[t].entry[i].owed = ReleasesOwed(t, queue[t].entry[i].seq)
  end end;

invariant "window bits match acknowledgements"
  forall t: Tid do forall i: Slot do
    i < queue[t].count & Dist(queue[t].entry[i].seq, queue[t].window_start) < AGREEMENT ->
      queue[t].window[queue[t].entry[i].seq % WINDOW_BITS] = queue[t].entry[i].acked
  end end;

liveness "queues drain without lifetimes"
  !lifetimes & forall t: Tid do queue[t].count = 0 end;
