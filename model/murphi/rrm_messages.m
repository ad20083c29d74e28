-- Leaves out beats, the holding buffer, the CRC and the pipeline (rrm_ring_pipeline.m
-- has them), register writes, and the hole timer's count: the timeout may fire in any
-- state in which the timer runs.

const
  WINDOW: 2;                   -- ring entries, and credits held by the command splitter
  SEQ_MOD: 4;                  -- sequence numbers wrap here; the window check is full width
  DIES: 2;
  QUEUE_DEPTH: 1;
  STEP_LIMIT: 1;
  READS: 4;                    -- reads in flight in the decoder cluster
  STALE_LIMIT: SEQ_MOD - WINDOW;

  -- rules under check, each false value gives one counterexample
  HOLD_OFF: true;
  HOLD_NEEDS_LOW: true;
  PURGE_ON_TIMEOUT: true;
  UPSTREAM_DISCARDS: true;
  REREAD_BOUND: true;
  TIMER_ON_EMPTY: true;
  TIMER_NEEDS_YOUNGER: true;
  YOUNGEST_NOT_LOST: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..WINDOW-1;
  credit_count_t: 0..WINDOW;
  die_t: scalarset(DIES);
  read_index_t: scalarset(READS);
  step_t: 0..STEP_LIMIT;
  age_t: 0..STALE_LIMIT;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  entry_state_t: enum { EMPTY, HELD, RETRY_WAIT, RETRY_OUT, DEAD };
  dead_cause_t: enum { UNCORRECTABLE, TIMEOUT };
  hold_t: enum { IDLE, WAIT_LOW, WAIT_HIGH };

  data_t: record               -- which read of which codeword the holding slot has
    seq: seq_t;
    number: step_t;
    stale: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    step: step_t;
    die: die_t;
    data: data_t;              -- held only
    cause: dead_cause_t;       -- dead only
    queued: boolean;
  end;

  descriptor_t: record
    seq: seq_t;
    die: die_t;
  end;

  read_t: record               -- a read on its way to intake, or a retry in a sequencer slot
    valid: boolean;
    seq: seq_t;
    die: die_t;
    number: step_t;            -- 0 for the first read, n for reread n
    stale: boolean;            -- its codeword timed out, or the core was reset
    age: age_t;                -- releases since it went stale
  end;

var
  -- block
  head: seq_t;
  ring: array [slot_t] of entry_t;
  queue: array [queue_index_t] of descriptor_t;
  queue_count: queue_count_t;
  ready_q: array [die_t] of boolean;
  hold: array [die_t] of hold_t;

  -- channel sequencers
  ready: array [die_t] of boolean;
  issue: array [die_t] of read_t;       -- on the north port, not yet captured
  command: array [die_t] of read_t;     -- in the sequencer's retry slot

  -- decoder cluster
  reads: array [read_index_t] of read_t;

  -- command splitter and DMA
  next_seq: seq_t;
  outstanding: credit_count_t;
  credits: array [slot_t] of seq_t;
  credit_count: credit_count_t;
  dma_next: seq_t;
  resets_allowed: boolean;

-- HELPERS

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function distance(s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - head) % SEQ_MOD;
end;

function in_window(s: seq_t): boolean;
begin
  return distance(s) < WINDOW;
end;

function seq_at(i: slot_t): seq_t;
begin
  return (head + (i + WINDOW - slot_of(head)) % WINDOW) % SEQ_MOD;
end;

function eligible(d: die_t): boolean;
begin
  return ready_q[d] & (!HOLD_OFF | hold[d] = IDLE);
end;

function hole(): boolean;
var younger: boolean;
begin
  younger := false;
  for i: slot_t do
    if i != slot_of(head) & ring[i].state != EMPTY then
      younger := true;
    endif;
  endfor;
  switch ring[slot_of(head)].state
  case RETRY_WAIT, RETRY_OUT:
    return true;
  case EMPTY:
    return TIMER_ON_EMPTY & (younger | !TIMER_NEEDS_YOUNGER);
  else
    return false;
  endswitch;
end;

function live_reads(s: seq_t): 0..READS+2*DIES;
var n: 0..READS+2*DIES;
begin
  n := 0;
  for c: read_index_t do
    if reads[c].valid then
      if !reads[c].stale & reads[c].seq = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  for d: die_t do
    if command[d].valid then
      if !command[d].stale & command[d].seq = s then
        n := n + 1;
      endif;
    endif;
    if issue[d].valid then
      if !issue[d].stale & issue[d].seq = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(i: slot_t);
begin
  undefine ring[i];
  ring[i].state := EMPTY;
  ring[i].queued := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure add_read(r: read_t);
var placed: boolean;
begin
  placed := false;
  for c: read_index_t do
    if !placed & !reads[c].valid then
      reads[c] := r;
      placed := true;
    endif;
  endfor;
  assert placed "model limit: too many reads in flight";
end;

procedure make_stale(var r: read_t);
begin
  if r.valid & !r.stale then
    r.stale := true;
    r.age := 0;
  endif;
end;

-- A stale read may lag only STALE_LIMIT releases behind its codeword before its
-- sequence number comes round into the window again.
procedure age_read(var r: read_t);
begin
  if r.valid & r.stale then
    if r.age < STALE_LIMIT then
      r.age := r.age + 1;
    elsif REREAD_BOUND then
      clear_read(r);
    endif;
  endif;
end;

procedure remove_queue_entry(q: queue_index_t);
begin
  for k: queue_index_t do
    if k >= q & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure reset_block();
begin
  head := 0;
  for i: slot_t do
    clear_entry(i);
  endfor;
  undefine queue;
  queue_count := 0;
  for d: die_t do
    ready_q[d] := false;
    hold[d] := IDLE;
  endfor;
end;

procedure reset_upstream();
begin
  next_seq := 0;
  outstanding := 0;
  undefine credits;
  credit_count := 0;
  dma_next := 0;
end;

startstate
begin
  reset_block();
  reset_upstream();
  for d: die_t do
    ready[d] := true;
    clear_read(issue[d]);
    clear_read(command[d]);
  endfor;
  for c: read_index_t do
    clear_read(reads[c]);
  endfor;
  resets_allowed := true;
end;

-- COMMAND SPLITTER

ruleset d: die_t do
  rule "splitter sends a first read"
    outstanding < WINDOW
  ==>
  var r: read_t;
  begin
    r.valid := true;
    r.seq := next_seq;
    r.die := d;
    r.number := 0;
    r.stale := false;
    undefine r.age;
    add_read(r);
    next_seq := (next_seq + 1) % SEQ_MOD;
    outstanding := outstanding + 1;
  end;
end;

rule "splitter takes a credit"
  credit_count > 0
==>
begin
  assert outstanding > 0 & credits[0] = (next_seq + SEQ_MOD - outstanding) % SEQ_MOD
    "credit for a sequence number that is not the oldest outstanding";
  outstanding := outstanding - 1;
  for k: slot_t do
    if k + 1 < credit_count then
      credits[k] := credits[k + 1];
    endif;
  endfor;
  undefine credits[credit_count - 1];
  credit_count := credit_count - 1;
end;

-- INTAKE

ruleset c: read_index_t; passed: boolean do
  rule "read arrives"
    reads[c].valid
  ==>
  var r: read_t;
  var i: slot_t;
  var accepted: boolean;
  begin
    r := reads[c];
    clear_read(reads[c]);
    i := slot_of(r.seq);
    accepted := in_window(r.seq) & (ring[i].state = EMPTY | ring[i].state = RETRY_OUT);
    assert accepted -> !r.stale "stale read accepted";
    assert !accepted -> r.stale "live read dropped";

    if accepted then
      if ring[i].state = EMPTY then
        ring[i].die := r.die;
        ring[i].step := 0;
      endif;
      if passed then
        ring[i].state := HELD;
        ring[i].data.seq := r.seq;
        ring[i].data.number := r.number;
        ring[i].data.stale := r.stale;
        undefine ring[i].die;
        undefine ring[i].step;
      elsif ring[i].step = STEP_LIMIT then
        ring[i].state := DEAD;
        ring[i].cause := UNCORRECTABLE;
      else
        ring[i].state := RETRY_WAIT;
        ring[i].step := ring[i].step + 1;
        ring[i].queued := false;
      endif;
    endif;
  end;
end;

ruleset c: read_index_t do
  -- The block cannot tell a lost read from one not yet sent, so the hole timer
  -- needs a younger arrival; the youngest outstanding read is therefore never lost.
  rule "decoder cluster loses a read"
    reads[c].valid &
    (reads[c].stale | !YOUNGEST_NOT_LOST | distance(reads[c].seq) + 1 < distance(next_seq))
  ==>
  begin
    clear_read(reads[c]);
  end;
end;

-- RETRY QUEUE

rule "enqueue oldest waiting codeword"
  queue_count < QUEUE_DEPTH &
  exists i: slot_t do ring[i].state = RETRY_WAIT & !ring[i].queued endexists
==>
var oldest: slot_t;
var i: slot_t;
var found: boolean;
begin
  found := false;
  for k: slot_t do
    i := (slot_of(head) + k) % WINDOW;
    if !found & ring[i].state = RETRY_WAIT & !ring[i].queued then
      oldest := i;
      found := true;
    endif;
  endfor;
  queue[queue_count].seq := seq_at(oldest);
  queue[queue_count].die := ring[oldest].die;
  queue_count := queue_count + 1;
  ring[oldest].queued := true;
end;

ruleset q: queue_index_t do
  rule "issue oldest eligible entry"
    q < queue_count & eligible(queue[q].die) &
    forall k: queue_index_t do k < q -> !eligible(queue[k].die) endforall
  ==>
  var e: descriptor_t;
  var i: slot_t;
  begin
    e := queue[q];
    remove_queue_entry(q);
    i := slot_of(e.seq);
    assert in_window(e.seq) & ring[i].state = RETRY_WAIT & ring[i].queued
      "issue for a codeword that is not waiting in the queue";
    ring[i].state := RETRY_OUT;
    ring[i].queued := false;
    if HOLD_OFF & HOLD_NEEDS_LOW then
      hold[e.die] := WAIT_LOW;
    elsif HOLD_OFF then
      hold[e.die] := WAIT_HIGH;
    endif;

    assert !issue[e.die].valid "issue to a die whose retry slot is full";
    issue[e.die].valid := true;
    issue[e.die].seq := e.seq;
    issue[e.die].die := e.die;
    issue[e.die].number := ring[i].step;
    issue[e.die].stale := false;
    undefine issue[e.die].age;
  end;
end;

-- DIE READY

ruleset d: die_t do
  -- One clock edge of the block's ready register and hold-off state.
  rule "block samples die ready"
    ready_q[d] != ready[d] |
    (hold[d] = WAIT_LOW & !ready_q[d]) | (hold[d] = WAIT_HIGH & ready_q[d])
  ==>
  begin
    if hold[d] = WAIT_LOW & !ready_q[d] then
      hold[d] := WAIT_HIGH;
    elsif hold[d] = WAIT_HIGH & ready_q[d] then
      hold[d] := IDLE;
    endif;
    ready_q[d] := ready[d];
  end;

  rule "sequencer captures the issue"
    issue[d].valid
  ==>
  begin
    assert !command[d].valid "issue to a die whose retry slot is full";
    command[d] := issue[d];
    clear_read(issue[d]);
    ready[d] := false;
  end;

  -- Ready stays low for at least one sampled cycle after a capture.
  rule "sequencer runs the retry"
    command[d].valid & !ready[d] & !ready_q[d]
  ==>
  begin
    add_read(command[d]);
    clear_read(command[d]);
    ready[d] := true;
  end;
end;

-- HOLE TIMER

rule "hole timeout"
  hole()
==>
var i: slot_t;
begin
  i := slot_of(head);
  if ring[i].queued & PURGE_ON_TIMEOUT then
    for q: queue_index_t do
      if q < queue_count then
        if queue[q].seq = head then
          remove_queue_entry(q);
        endif;
      endif;
    endfor;
  endif;
  undefine ring[i];
  ring[i].state := DEAD;
  ring[i].cause := TIMEOUT;
  ring[i].queued := false;

  for c: read_index_t do
    if reads[c].valid then
      if reads[c].seq = head then
        make_stale(reads[c]);
      endif;
    endif;
  endfor;
  for d: die_t do
    if command[d].valid then
      if command[d].seq = head then
        make_stale(command[d]);
      endif;
    endif;
    if issue[d].valid then
      if issue[d].seq = head then
        make_stale(issue[d]);
      endif;
    endif;
  endfor;
end;

-- RELEASE

rule "release head"
  ring[slot_of(head)].state = HELD | ring[slot_of(head)].state = DEAD
==>
var i: slot_t;
begin
  i := slot_of(head);
  assert head = dma_next "release out of sequence order";
  if ring[i].state = HELD then
    assert ring[i].data.seq = head & !ring[i].data.stale
      "released data is not from this codeword";
  elsif ring[i].cause = UNCORRECTABLE then
    assert ring[i].step = STEP_LIMIT "uncorrectable before the step limit";
  endif;
  dma_next := (dma_next + 1) % SEQ_MOD;

  assert credit_count < WINDOW "model limit: credit queue";
  credits[credit_count] := head;
  credit_count := credit_count + 1;

  clear_entry(i);
  head := (head + 1) % SEQ_MOD;
  for c: read_index_t do
    age_read(reads[c]);
  endfor;
  for d: die_t do
    age_read(issue[d]);
    age_read(command[d]);
  endfor;
end;

-- CORE RESET

rule "core reset"
  resets_allowed
==>
begin
  reset_block();
  reset_upstream();
  for d: die_t do
    clear_read(issue[d]);
    if UPSTREAM_DISCARDS then
      clear_read(command[d]);
      ready[d] := true;
    else
      make_stale(command[d]);
    endif;
  endfor;
  for c: read_index_t do
    if UPSTREAM_DISCARDS then
      clear_read(reads[c]);
    else
      make_stale(reads[c]);
    endif;
  endfor;
end;

-- Every state is also explored with no further core reset, so that the drain
-- property below cannot be met by a reset alone.
rule "no more core resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- PROPERTIES

invariant "one queue entry per codeword"
  forall q: queue_index_t do
    forall k: queue_index_t do
      (q < queue_count & k < queue_count & q != k) -> queue[q].seq != queue[k].seq
    endforall
  endforall;

invariant "queue entries are waiting codewords"
  forall q: queue_index_t do
    q < queue_count ->
      (in_window(queue[q].seq) & ring[slot_of(queue[q].seq)].state = RETRY_WAIT
       & ring[slot_of(queue[q].seq)].queued)
  endforall;

invariant "queued flag matches the queue"
  forall i: slot_t do
    ring[i].queued ->
      exists q: queue_index_t do q < queue_count & queue[q].seq = seq_at(i) endexists
  endforall;

invariant "one live read per codeword"
  forall i: slot_t do
    live_reads(seq_at(i)) <= 1 &
    ((ring[i].state = RETRY_WAIT | ring[i].state = HELD | ring[i].state = DEAD)
      -> live_reads(seq_at(i)) = 0)
  endforall;

invariant "live reads are for the window"
  forall c: read_index_t do
    (reads[c].valid & !reads[c].stale) -> in_window(reads[c].seq)
  endforall;

invariant "window holds only outstanding codewords"
  forall i: slot_t do
    ring[i].state != EMPTY -> distance(seq_at(i)) < distance(next_seq)
  endforall;

liveness "every codeword is released"
  !resets_allowed & outstanding = 0;
