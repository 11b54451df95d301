-- SIZES
const
  QUEUE_COUNT: 2;
  CELL_COUNT: 3;
  MAX_CELLS: 2;       -- cells per MPDU
  SEQ_SPACE: 8;       -- stands for the 4096 sequence numbers
  RETRY_LIMIT: 2;
  RELEASE_DEPTH: 2;   -- releases pending per queue

type
  QueueId: scalarset(QUEUE_COUNT);
  Cell: scalarset(CELL_COUNT);
  Seq: 0..SEQ_SPACE-1;
  Count: 0..CELL_COUNT;
  Owner: enum { NOBODY, WALK, RELEASE, EXPIRY };

  LinkRow: record
    cell: Cell;               -- next cell of the MPDU, or next free cell
    cell_valid: boolean;
    mpdu: Cell;               -- next MPDU, used in a first cell only
    mpdu_valid: boolean;
  end;

  DescriptorRow: record
    length: 1..MAX_CELLS;     -- stands for the length in bytes
    seq: Seq;
    retries: 0..RETRY_LIMIT-1;
    last: Cell;
    queue: QueueId;
    sent: boolean;            -- history, for the checks only
    acked: boolean;
    owed: 0..RELEASE_DEPTH+1; -- releases yet to reach it, for the checks only
  end;

  QueueRow: record
    empty: boolean;
    head: Cell;
    tail: Cell;
    tail_cell: Cell;          -- cell link of the tail row
    tail_cell_valid: boolean;
    mpdus: Count;
    cells: Count;             -- stands for the byte count
    head_seq: Seq;            -- head cache
    window_start: Seq;
    next_seq: Seq;
    mark: Seq;
    mark_valid: boolean;
    releases: 0..RELEASE_DEPTH;
    release_limit: array [0..RELEASE_DEPTH-1] of Seq;  -- oldest first
    owner: Owner;
    trigger_pending: boolean;
    window: array [Seq] of boolean;
  end;

  EnqueueEngine: record
    busy: boolean;
    queue: QueueId;
    length: 1..MAX_CELLS;
    popped: 0..MAX_CELLS;
    cells: array [0..MAX_CELLS-1] of Cell;
    read_valid: boolean;      -- free head row read, pop not yet granted
    read_cell: Cell;
    read_next: Cell;
    read_next_valid: boolean;
  end;

  WalkPhase: enum { WALK_IDLE, WALK_WAIT, WALK_RUN };
  WalkEngine: record
    phase: WalkPhase;
    queue: QueueId;
    current: Cell;
    current_seq: Seq;
  end;

  ReleasePhase: enum { RELEASE_IDLE, RELEASE_STEP, RELEASE_DECIDE, RELEASE_SUSPENDED };
  ReleaseEngine: record
    phase: ReleasePhase;
    queue: QueueId;
    base: Seq;                -- window start when the release began
    limit: Seq;
    previous: Cell;
    previous_valid: boolean;
    previous_cell: Cell;
    previous_cell_valid: boolean;
    current: Cell;
    current_valid: boolean;
    row: LinkRow;             -- current MPDU as read
    seq: Seq;
    retries: 0..RETRY_LIMIT-1;
    length: 1..MAX_CELLS;
    last: Cell;
    acked: boolean;
  end;

  ExpiryEngine: record
    busy: boolean;
    queue: QueueId;
    read_valid: boolean;
    row: LinkRow;
    length: 1..MAX_CELLS;
    last: Cell;
  end;

var
  link: array [Cell] of LinkRow;
  descriptor: array [Cell] of DescriptorRow;
  queue: array [QueueId] of QueueRow;
  free_head: Cell;
  free_valid: boolean;
  enqueue: EnqueueEngine;
  walk: WalkEngine;
  release: ReleaseEngine;
  expiry: ExpiryEngine;

-- HELPERS
function Dist(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function AtOrBeforeMark(q: QueueId; s: Seq): boolean;
begin
  return queue[q].mark_valid & Dist(s, queue[q].window_start) <= Dist(queue[q].mark, queue[q].window_start);
end;

-- releases, pending or running, that will reach MPDU x of queue q
function ReleasesOwed(q: QueueId; x: Cell): 0..RELEASE_DEPTH+1;
var n: 0..RELEASE_DEPTH+1; s: Seq;
begin
  n := 0;
  s := descriptor[x].seq;
  for j: 0..RELEASE_DEPTH-1 do
    if j < queue[q].releases then
      if Dist(s, queue[q].window_start) <= Dist(queue[q].release_limit[j], queue[q].window_start) then
        n := n + 1;
      end;
    end;
  end;
  if release.phase != RELEASE_IDLE then
    if release.queue = q & release.current_valid then
      if Dist(s, release.base) <= Dist(release.limit, release.base) &
         Dist(s, release.base) >= Dist(descriptor[release.current].seq, release.base) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- cells of the MPDU that starts at m
function InMpdu(m: Cell; c: Cell): boolean;
var x: Cell; live: boolean;
begin
  x := m;
  live := true;
  for step: 0..CELL_COUNT do
    if live then
      if x = c then return true; end;
      if x = descriptor[m].last then
        live := false;
      else
        live := link[x].cell_valid;
        if live then x := link[x].cell; end;
      end;
    end;
  end;
  return false;
end;

function MpduInQueue(q: QueueId; m: Cell): boolean;
var x: Cell; live: boolean;
begin
  live := !queue[q].empty;
  if live then x := queue[q].head; end;
  for step: 0..CELL_COUNT do
    if live then
      if x = m then return true; end;
      live := link[x].mpdu_valid;
      if live then x := link[x].mpdu; end;
    end;
  end;
  return false;
end;

function InQueue(q: QueueId; c: Cell): boolean;
var x: Cell; live: boolean;
begin
  live := !queue[q].empty;
  if live then x := queue[q].head; end;
  for step: 0..CELL_COUNT do
    if live then
      if InMpdu(x, c) then return true; end;
      live := link[x].mpdu_valid;
      if live then x := link[x].mpdu; end;
    end;
  end;
  return false;
end;

function InEnqueue(c: Cell): boolean;
begin
  if enqueue.busy then
    for i: 0..MAX_CELLS-1 do
      if i < enqueue.popped then
        if enqueue.cells[i] = c then return true; end;
      end;
    end;
  end;
  return false;
end;

function CountsMatch(q: QueueId): boolean;
var x: Cell; live: boolean; mpdus: 0..CELL_COUNT+1; cells: 0..CELL_COUNT*MAX_CELLS;
begin
  mpdus := 0;
  cells := 0;
  live := !queue[q].empty;
  if live then x := queue[q].head; end;
  for step: 0..CELL_COUNT do
    if live then
      mpdus := mpdus + 1;
      cells := cells + descriptor[x].length;
      live := link[x].mpdu_valid;
      if live then x := link[x].mpdu; end;
    end;
  end;
  return !live & mpdus = queue[q].mpdus & cells = queue[q].cells;
end;

function TailIsLast(q: QueueId): boolean;
var x: Cell;
begin
  if queue[q].empty then return true; end;
  x := queue[q].head;
  for step: 0..CELL_COUNT do
    if !link[x].mpdu_valid then return x = queue[q].tail; end;
    x := link[x].mpdu;
  end;
  return false;
end;

function SeqRises(q: QueueId): boolean;
var x: Cell;
begin
  if queue[q].empty then return true; end;
  x := queue[q].head;
  for step: 0..CELL_COUNT do
    if !link[x].mpdu_valid then return true; end;
    if Dist(descriptor[x].seq, queue[q].window_start) >= Dist(descriptor[link[x].mpdu].seq, queue[q].window_start) then
      return false;
    end;
    x := link[x].mpdu;
  end;
  return false;
end;

-- one pass over the free list, the enqueue engine and both queues
function EveryCellHeldOnce(): boolean;
var held: array [Cell] of 0..QUEUE_COUNT+2; x: Cell; y: Cell; live: boolean; more: boolean; length: 0..CELL_COUNT+1;
begin
  for c: Cell do held[c] := 0; end;

  -- free list
  live := free_valid;
  if live then x := free_head; end;
  for step: 0..CELL_COUNT do
    if live then
      if held[x] > CELL_COUNT then return false; end;
      held[x] := held[x] + 1;
      live := link[x].cell_valid;
      if live then x := link[x].cell; end;
    end;
  end;
  if live then return false; end;

  -- enqueue engine
  if enqueue.busy then
    for i: 0..MAX_CELLS-1 do
      if i < enqueue.popped then
        held[enqueue.cells[i]] := held[enqueue.cells[i]] + 1;
      end;
    end;
  end;

  -- queues
  for q: QueueId do
    live := !queue[q].empty;
    if live then x := queue[q].head; end;
    for step: 0..CELL_COUNT do
      if live then
        y := x;
        more := true;
        length := 0;
        for cell_step: 0..CELL_COUNT do
          if more then
            if held[y] > CELL_COUNT then return false; end;
            held[y] := held[y] + 1;
            length := length + 1;
            if y = descriptor[x].last then
              more := false;
            else
              more := link[y].cell_valid;
              if more then y := link[y].cell; else return false; end;
            end;
          end;
        end;
        if more | length != descriptor[x].length then return false; end;
        live := link[x].mpdu_valid;
        if live then x := link[x].mpdu; end;
      end;
    end;
    if live then return false; end;
  end;

  for c: Cell do
    if held[c] != 1 then return false; end;
  end;
  return true;
end;

-- UPDATE PORT
procedure DropRelease(q: QueueId; j: 0..RELEASE_DEPTH-1);
begin
  for k: 0..RELEASE_DEPTH-2 do
    if k >= j & k + 1 < queue[q].releases then
      queue[q].release_limit[k] := queue[q].release_limit[k+1];
    end;
  end;
  queue[q].releases := queue[q].releases - 1;
  undefine queue[q].release_limit[queue[q].releases];
end;

procedure MoveWindowStart(q: QueueId; s: Seq);
var old: Seq; passed: Seq; j: 0..RELEASE_DEPTH;
begin
  old := queue[q].window_start;
  passed := Dist(s, old);
  for j: Seq do
    if j < passed then
      queue[q].window[(old + j) % SEQ_SPACE] := false;
    end;
  end;
  if queue[q].mark_valid & Dist(queue[q].mark, old) < passed then
    queue[q].mark_valid := false;
    undefine queue[q].mark;
  end;
  j := 0;
  while j < queue[q].releases do
    if Dist(queue[q].release_limit[j], old) < passed then
      DropRelease(q, j);
    else
      j := j + 1;
    end;
  end;
  queue[q].window_start := s;
end;

procedure PushFree(first: Cell; last: Cell);
var row: LinkRow;
begin
  row.cell_valid := free_valid;
  if free_valid then row.cell := free_head; end;
  row.mpdu_valid := false;
  link[last] := row;
  free_head := first;
  free_valid := true;
end;

-- Unlink MPDU x of queue q and return its cells to the free list. The
-- caller has read x's row, and previous is the MPDU kept before x. A null
-- next link is stale once an append has passed x, so the remove is refused
-- and the caller reads the row again.
function Remove(engine: Owner; q: QueueId; previous_valid: boolean; previous: Cell; previous_cell_valid: boolean; previous_cell: Cell; x: Cell; row: LinkRow; length: 1..MAX_CELLS; last: Cell): boolean;
var new_row: LinkRow;
begin
  if !row.mpdu_valid & queue[q].tail != x then
    return false;
  end;
  assert queue[q].owner = engine "free by an engine that does not own the queue";
  assert InQueue(q, last) "free of a row that the queue does not own";
  assert descriptor[x].acked | descriptor[x].retries + 1 = RETRY_LIMIT | engine = EXPIRY "freed without acknowledgement, expiry or retry limit";
  if !previous_valid then
    if row.mpdu_valid then
      queue[q].head := row.mpdu;
      queue[q].head_seq := descriptor[row.mpdu].seq;
      MoveWindowStart(q, queue[q].head_seq);
    else
      queue[q].empty := true;
      undefine queue[q].head;
      undefine queue[q].tail;
      undefine queue[q].tail_cell;
      queue[q].tail_cell_valid := false;
      undefine queue[q].head_seq;
      MoveWindowStart(q, queue[q].next_seq);
    end;
  else
    assert InQueue(q, previous) "unlink writes a row that the queue does not own";
    new_row.cell_valid := previous_cell_valid;
    if previous_cell_valid then new_row.cell := previous_cell; end;
    new_row.mpdu_valid := row.mpdu_valid;
    if row.mpdu_valid then new_row.mpdu := row.mpdu; end;
    link[previous] := new_row;
    if queue[q].tail = x then
      queue[q].tail := previous;
      queue[q].tail_cell_valid := previous_cell_valid;
      if previous_cell_valid then queue[q].tail_cell := previous_cell; else undefine queue[q].tail_cell; end;
    end;
  end;
  queue[q].mpdus := queue[q].mpdus - 1;
  queue[q].cells := queue[q].cells - length;
  PushFree(x, last);
  undefine descriptor[x];
  return true;
end;

-- Rotate each queue's numbers so that its window start is 0.
procedure Normalize();
var r: Seq; window: array [Seq] of boolean;
begin
  for q: QueueId do
    r := queue[q].window_start;
    for j: Seq do
      window[j] := queue[q].window[(j + r) % SEQ_SPACE];
    end;
    queue[q].window := window;
    for c: Cell do
      if !isundefined(descriptor[c].queue) then
        if descriptor[c].queue = q then
          descriptor[c].seq := Dist(descriptor[c].seq, r);
        end;
      end;
    end;
    queue[q].window_start := Dist(queue[q].window_start, r);
    queue[q].next_seq := Dist(queue[q].next_seq, r);
    if !queue[q].empty then queue[q].head_seq := Dist(queue[q].head_seq, r); end;
    if queue[q].mark_valid then queue[q].mark := Dist(queue[q].mark, r); end;
    for j: 0..RELEASE_DEPTH-1 do
      if j < queue[q].releases then queue[q].release_limit[j] := Dist(queue[q].release_limit[j], r); end;
    end;
    if walk.phase != WALK_IDLE then
      if walk.queue = q & !isundefined(walk.current_seq) then
        walk.current_seq := Dist(walk.current_seq, r);
      end;
    end;
    if release.phase != RELEASE_IDLE then
      if release.queue = q then
        release.base := Dist(release.base, r);
        release.limit := Dist(release.limit, r);
        if !isundefined(release.seq) then release.seq := Dist(release.seq, r); end;
      end;
    end;
  end;
end;

startstate
begin
  undefine link;
  undefine descriptor;
  undefine free_head;
  free_valid := false;
  for c: Cell do
    PushFree(c, c);
  end;
  for q: QueueId do
    undefine queue[q];
    queue[q].empty := true;
    queue[q].tail_cell_valid := false;
    queue[q].mpdus := 0;
    queue[q].cells := 0;
    queue[q].window_start := 0;
    queue[q].next_seq := 0;
    queue[q].mark_valid := false;
    queue[q].releases := 0;
    queue[q].owner := NOBODY;
    queue[q].trigger_pending := false;
    for j: Seq do queue[q].window[j] := false; end;
  end;
  undefine enqueue;
  enqueue.busy := false;
  undefine walk;
  walk.phase := WALK_IDLE;
  undefine release;
  release.phase := RELEASE_IDLE;
  undefine expiry;
  expiry.busy := false;
end;

-- ENQUEUE
procedure ReadFreeHead();
begin
  enqueue.read_valid := true;
  enqueue.read_cell := free_head;
  enqueue.read_next_valid := link[free_head].cell_valid;
  if link[free_head].cell_valid then enqueue.read_next := link[free_head].cell; end;
end;

ruleset q: QueueId; length: 1..MAX_CELLS do
  rule "enqueue starts"
    !enqueue.busy & free_valid
  ==>
  begin
    enqueue.busy := true;
    enqueue.queue := q;
    enqueue.length := length;
    enqueue.popped := 0;
    ReadFreeHead();
  end;
end;

rule "enqueue reads free head"
  enqueue.busy & enqueue.popped < enqueue.length & !enqueue.read_valid & free_valid
==>
begin
  ReadFreeHead();
end;

-- A free between the read and the grant has moved the head, so the pop is
-- refused and the head read again.
rule "enqueue pops"
  enqueue.busy & enqueue.read_valid
==>
begin
  if !free_valid | free_head != enqueue.read_cell then
    enqueue.read_valid := false;
    undefine enqueue.read_cell;
    undefine enqueue.read_next;
    undefine enqueue.read_next_valid;
    return;
  end;
  enqueue.cells[enqueue.popped] := enqueue.read_cell;
  enqueue.popped := enqueue.popped + 1;
  free_valid := enqueue.read_next_valid;
  if enqueue.read_next_valid then free_head := enqueue.read_next; else undefine free_head; end;
  enqueue.read_valid := false;
  undefine enqueue.read_cell;
  undefine enqueue.read_next;
  undefine enqueue.read_next_valid;
end;

-- The new MPDU's own rows are written first, then the append goes through
-- the update port with the tail row cache, so no row is read.
rule "enqueue appends"
  enqueue.busy & enqueue.popped = enqueue.length
==>
var q: QueueId; first: Cell; last: Cell; row: LinkRow;
begin
  q := enqueue.queue;
  first := enqueue.cells[0];
  last := enqueue.cells[enqueue.length - 1];
  for i: 0..MAX_CELLS-1 do
    if i < enqueue.length then
      assert InEnqueue(enqueue.cells[i]) "enqueue writes a row it does not own";
      undefine row;
      row.cell_valid := i + 1 < enqueue.length;
      if i + 1 < enqueue.length then row.cell := enqueue.cells[i+1]; end;
      row.mpdu_valid := false;
      link[enqueue.cells[i]] := row;
    end;
  end;
  descriptor[first].length := enqueue.length;
  descriptor[first].seq := queue[q].next_seq;
  descriptor[first].retries := 0;
  descriptor[first].last := last;
  descriptor[first].queue := q;
  descriptor[first].sent := false;
  descriptor[first].acked := false;
  descriptor[first].owed := 0;

  undefine row;
  if queue[q].empty then
    queue[q].empty := false;
    queue[q].head := first;
    queue[q].head_seq := descriptor[first].seq;
  else
    assert InQueue(q, queue[q].tail) "append writes a row that the queue does not own";
    row.cell_valid := queue[q].tail_cell_valid;
    if queue[q].tail_cell_valid then row.cell := queue[q].tail_cell; end;
    row.mpdu := first;
    row.mpdu_valid := true;
    link[queue[q].tail] := row;
  end;
  queue[q].tail := first;
  queue[q].tail_cell_valid := link[first].cell_valid;
  if link[first].cell_valid then queue[q].tail_cell := link[first].cell; else undefine queue[q].tail_cell; end;
  queue[q].mpdus := queue[q].mpdus + 1;
  queue[q].cells := queue[q].cells + enqueue.length;
  queue[q].next_seq := (queue[q].next_seq + 1) % SEQ_SPACE;
  undefine enqueue;
  enqueue.busy := false;
  Normalize();
end;

-- RESPONSE WALK
function WalkMayTake(q: QueueId): boolean;
begin
  if queue[q].owner = RELEASE then
    return release.phase = RELEASE_SUSPENDED;
  end;
  return queue[q].owner = NOBODY;
end;

procedure WalkTakes(q: QueueId);
begin
  queue[q].owner := WALK;
  walk.phase := WALK_RUN;
  walk.current := queue[q].head;
  walk.current_seq := queue[q].head_seq;
end;

procedure WalkEnds();
var q: QueueId;
begin
  q := walk.queue;
  if release.phase = RELEASE_SUSPENDED & release.queue = q then
    queue[q].owner := RELEASE;
    release.phase := RELEASE_STEP;
  else
    queue[q].owner := NOBODY;
  end;
  queue[q].trigger_pending := false;
  undefine walk;
  walk.phase := WALK_IDLE;
end;

ruleset q: QueueId do
  rule "trigger"
    walk.phase = WALK_IDLE & !queue[q].empty
  ==>
  begin
    walk.queue := q;
    queue[q].trigger_pending := true;
    if WalkMayTake(q) then
      WalkTakes(q);
    else
      walk.phase := WALK_WAIT;
    end;
  end;
end;

rule "walk takes the queue"
  walk.phase = WALK_WAIT & WalkMayTake(walk.queue)
==>
begin
  if queue[walk.queue].empty then
    WalkEnds();
  else
    WalkTakes(walk.queue);
  end;
end;

-- One MPDU per step: the window bit is read as the MPDU is committed, and
-- its row gives the next MPDU. An acknowledgement taken after the commit
-- can't stop the MPDU, which goes out as a duplicate.
rule "walk sends"
  walk.phase = WALK_RUN
==>
var q: QueueId; x: Cell; retry: boolean;
begin
  q := walk.queue;
  x := walk.current;
  assert MpduInQueue(q, x) "walk reached an MPDU outside its queue";
  assert descriptor[x].seq = walk.current_seq "walk holds a stale sequence number";

  -- commit
  if queue[q].window[walk.current_seq] then
    assert descriptor[x].acked "window bit set for a frame not acknowledged";
  else
    assert !descriptor[x].acked "acknowledged frame sent again";
    retry := AtOrBeforeMark(q, walk.current_seq);
    assert retry = descriptor[x].sent "retry flag differs from history";
    descriptor[x].sent := true;
    if !retry then
      queue[q].mark := walk.current_seq;
      queue[q].mark_valid := true;
    end;
  end;

  -- next MPDU
  assert InQueue(q, x) "walk reads a row that its queue does not own";
  if link[x].mpdu_valid then
    walk.current := link[x].mpdu;
    assert InQueue(q, walk.current) "walk follows a link out of its queue";
    walk.current_seq := descriptor[walk.current].seq;
  else
    WalkEnds();
  end;
end;

-- budget spent
rule "walk ends"
  walk.phase = WALK_RUN
==>
begin
  WalkEnds();
end;

-- BLOCK-ACK
-- A block-ack is one update port operation, window read-modify-write
-- included. One acknowledged number per rule stands for a bitmap, and an
-- offset of SEQ_SPACE for a block-ack with no bit set. Each one queues a
-- release of its own, and a full store holds the block-ack back.
ruleset q: QueueId; offset: 0..SEQ_SPACE do
  rule "block-ack"
    queue[q].mark_valid & queue[q].releases < RELEASE_DEPTH &
    (offset = SEQ_SPACE | AtOrBeforeMark(q, (queue[q].window_start + offset) % SEQ_SPACE))
  ==>
  var s: Seq; x: Cell; live: boolean;
  begin
    s := (queue[q].window_start + offset) % SEQ_SPACE;
    if offset < SEQ_SPACE then
      queue[q].window[s] := true;
    end;
    live := !queue[q].empty;
    if live then x := queue[q].head; end;
    for step: 0..CELL_COUNT do
      if live then
        if descriptor[x].seq = s & offset < SEQ_SPACE then
          assert descriptor[x].sent "block-ack for a frame never sent";
          descriptor[x].acked := true;
        end;
        if descriptor[x].sent then
          descriptor[x].owed := descriptor[x].owed + 1;
        end;
        live := link[x].mpdu_valid;
        if live then x := link[x].mpdu; end;
      end;
    end;
    queue[q].release_limit[queue[q].releases] := queue[q].mark;
    queue[q].releases := queue[q].releases + 1;
  end;
end;

-- RELEASE
-- The release compares numbers against the window start at which it began,
-- because its own frees move the window start past its limit. A queue's
-- releases start oldest first, and any queue that is free may go next, which
-- covers the block-ack order across queues.
ruleset q: QueueId do
  rule "release starts"
    release.phase = RELEASE_IDLE & queue[q].releases > 0 & queue[q].owner = NOBODY & !queue[q].trigger_pending
  ==>
  begin
    queue[q].owner := RELEASE;
    release.phase := RELEASE_STEP;
    release.queue := q;
    release.base := queue[q].window_start;
    release.limit := queue[q].release_limit[0];
    DropRelease(q, 0);
    release.previous_valid := false;
    release.previous_cell_valid := false;
    release.current_valid := !queue[q].empty;
    if !queue[q].empty then release.current := queue[q].head; end;
  end;
end;

procedure ReleaseDone();
var q: QueueId;
begin
  q := release.queue;
  queue[q].owner := NOBODY;
  undefine release;
  release.phase := RELEASE_IDLE;
end;

-- The release keeps the queue while suspended and gets it back, with its
-- position, when the walk ends.
rule "release yields to a trigger"
  release.phase = RELEASE_STEP & queue[release.queue].trigger_pending
==>
begin
  release.phase := RELEASE_SUSPENDED;
end;

rule "release reads"
  release.phase = RELEASE_STEP & !queue[release.queue].trigger_pending
==>
var q: QueueId; x: Cell;
begin
  q := release.queue;
  if !release.current_valid then
    ReleaseDone();
  else
    x := release.current;
    assert InQueue(q, x) "release reads a row that its queue does not own";
    release.row := link[x];
    release.seq := descriptor[x].seq;
    release.retries := descriptor[x].retries;
    release.length := descriptor[x].length;
    release.last := descriptor[x].last;
    release.acked := queue[q].window[descriptor[x].seq];
    release.phase := RELEASE_DECIDE;
  end;
end;

procedure ForgetRead();
begin
  undefine release.row;
  undefine release.seq;
  undefine release.retries;
  undefine release.length;
  undefine release.last;
  undefine release.acked;
  release.phase := RELEASE_STEP;
end;

procedure MoveOn();
begin
  release.current_valid := release.row.mpdu_valid;
  if release.row.mpdu_valid then release.current := release.row.mpdu; else undefine release.current; end;
  ForgetRead();
end;

rule "release decides"
  release.phase = RELEASE_DECIDE
==>
var q: QueueId; x: Cell;
begin
  q := release.queue;
  x := release.current;

  -- past the limit
  if Dist(release.seq, release.base) > Dist(release.limit, release.base) then
    ReleaseDone();
    return;
  end;
  assert descriptor[x].sent "release reached a frame never sent";
  assert descriptor[x].owed > 0 "release reached a frame that its block-ack did not report";

  -- free
  if release.acked | release.retries + 1 = RETRY_LIMIT then
    if Remove(RELEASE, q, release.previous_valid, release.previous, release.previous_cell_valid, release.previous_cell, x, release.row, release.length, release.last) then
      MoveOn();
    else
      ForgetRead();
    end;
    Normalize();
    return;
  end;

  -- keep and count a retry
  assert queue[q].owner = RELEASE & InQueue(q, x) "retry count written by a non-owner";
  descriptor[x].retries := release.retries + 1;
  descriptor[x].owed := descriptor[x].owed - 1;
  release.previous := x;
  release.previous_valid := true;
  release.previous_cell_valid := release.row.cell_valid;
  if release.row.cell_valid then release.previous_cell := release.row.cell; else undefine release.previous_cell; end;
  MoveOn();
end;

-- EXPIRY
ruleset q: QueueId do
  rule "expiry takes a head"
    !expiry.busy & !queue[q].empty & queue[q].owner = NOBODY & !queue[q].trigger_pending
  ==>
  begin
    queue[q].owner := EXPIRY;
    expiry.busy := true;
    expiry.queue := q;
    expiry.read_valid := true;
    expiry.row := link[queue[q].head];
    expiry.length := descriptor[queue[q].head].length;
    expiry.last := descriptor[queue[q].head].last;
  end;
end;

rule "expiry reads the head again"
  expiry.busy & !expiry.read_valid
==>
var q: QueueId;
begin
  q := expiry.queue;
  expiry.read_valid := true;
  expiry.row := link[queue[q].head];
  expiry.length := descriptor[queue[q].head].length;
  expiry.last := descriptor[queue[q].head].last;
end;

rule "expiry frees the head"
  expiry.busy & expiry.read_valid
==>
var q: QueueId;
begin
  q := expiry.queue;
  if Remove(EXPIRY, q, false, queue[q].head, false, queue[q].head, queue[q].head, expiry.row, expiry.length, expiry.last) then
    queue[q].owner := NOBODY;
    undefine expiry;
    expiry.busy := false;
  else
    expiry.read_valid := false;
    undefine expiry.row;
    undefine expiry.length;
    undefine expiry.last;
  end;
  Normalize();
end;

-- CHECKS
invariant "every cell held exactly once"
  EveryCellHeldOnce();

invariant "tail"
  forall q: QueueId do
    TailIsLast(q)
  end;

invariant "counts"
  forall q: QueueId do
    CountsMatch(q)
  end;

invariant "tail row cache"
  forall q: QueueId do
    !queue[q].empty ->
      (queue[q].tail_cell_valid = link[queue[q].tail].cell_valid &
       (queue[q].tail_cell_valid -> queue[q].tail_cell = link[queue[q].tail].cell))
  end;

invariant "head cache"
  forall q: QueueId do
    !queue[q].empty ->
      (queue[q].head_seq = descriptor[queue[q].head].seq & queue[q].window_start = queue[q].head_seq)
  end;

invariant "window start of an empty queue"
  forall q: QueueId do
    queue[q].empty -> queue[q].window_start = queue[q].next_seq
  end;

invariant "order"
  forall q: QueueId do
    SeqRises(q)
  end;

invariant "every block-ack raises the retry counts once"
  forall q: QueueId do forall c: Cell do
    MpduInQueue(q, c) -> descriptor[c].owed = ReleasesOwed(q, c)
  end end;

liveness "engines come to rest"
  walk.phase = WALK_IDLE & release.phase = RELEASE_IDLE & !expiry.busy & !enqueue.busy &
  forall q: QueueId do queue[q].releases = 0 end;
