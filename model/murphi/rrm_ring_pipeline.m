-- Leaves out core reset, lost reads and register writes (rrm_messages.m has the first
-- two), error injection, and the hole timer's count: the timeout may fire in any cycle
-- after the timer has run for one. A codeword is 2 beats in 2 banks, and the holding
-- buffer and slot table answer a read in one cycle.

const
  WINDOW: 2;                   -- ring entries, and credits held by the command splitter
  SEQ_MOD: 4;                  -- sequence numbers wrap here; the window check is full width
  DIES: 2;
  QUEUE_DEPTH: 1;
  STEP_LIMIT: 1;
  BEATS: 2;                    -- beat b is in bank b
  OUT_DEPTH: 2;                -- output register and skid register
  CRC_DELAY: 1;                -- cycles from the last beat write to the CRC write
  READS: 3;                    -- reads in flight in the decoder cluster
  STALE_KEEP: 2;               -- releases a stale read survives; the full bound is in rrm_messages.m

  -- rules under check, each false value gives one counterexample
  LOOKUP_BYPASS: true;         -- a timeout after the lookup drops the arrival
  ISSUE_CHECKS_STATE: true;    -- the grant writes retry out only over retry wait
  ISSUE_LEAVES: true;          -- a granted issue leaves even if its codeword timed out
  ENQUEUE_PURGE: true;         -- a timeout also cancels an enqueue in flight
  CRC_WAIT: true;              -- an entry is held once its intake CRC is written
  HOLD_NEEDS_LOW: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  die_t: scalarset(DIES);
  read_index_t: scalarset(READS);
  step_t: 0..STEP_LIMIT;
  age_t: 0..STALE_KEEP-1;
  beat_t: 0..BEATS-1;
  written_t: 0..BEATS;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  delay_t: 0..CRC_DELAY;

  entry_state_t: enum { EMPTY, ARRIVING, HELD, RETRY_WAIT, RETRY_OUT, DEAD };
  dead_cause_t: enum { UNCORRECTABLE, TIMEOUT };
  hold_t: enum { IDLE, WAIT_LOW, WAIT_HIGH };

  token_t: record              -- which read of which codeword a beat or CRC came from
    seq: seq_t;
    number: step_t;
  end;

  entry_t: record
    state: entry_state_t;
    step: step_t;
    die: die_t;
    written: written_t;        -- arriving only
    number: step_t;            -- the accepted passing read, arriving and held only
    cause: dead_cause_t;       -- dead only
    queued: boolean;           -- in the queue or on its way in
  end;

  read_t: record
    valid: boolean;
    seq: seq_t;
    die: die_t;
    number: step_t;            -- 0 for the first read, n for reread n
    stale: boolean;            -- its codeword timed out
    age: age_t;                -- releases since it went stale
  end;

  beat_reg_t: record           -- an intake pipeline register
    valid: boolean;
    seq: seq_t;
    die: die_t;
    number: step_t;
    passed: boolean;
    stale: boolean;
    beat: beat_t;
    in_window: boolean;        -- lookup result, I2 first beat only
    state: entry_state_t;
  end;

  write_reg_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    token: token_t;
  end;

  crc_reg_t: record
    valid: boolean;
    slot: slot_t;
    token: token_t;
    delay: delay_t;
  end;

  out_beat_t: record
    seq: seq_t;
    beat: beat_t;
    zero: boolean;
    token: token_t;            -- not zero only
    crc_error: boolean;        -- last beat only
  end;

  descriptor_t: record
    valid: boolean;
    seq: seq_t;
    die: die_t;
  end;

var
  -- reorder ring and hole timer
  head: seq_t;
  ring: array [slot_t] of entry_t;
  hole_running: boolean;

  -- intake pipeline, holding buffer and slot table
  driver: read_t;              -- codeword on the intake pins
  driver_passed: boolean;
  driver_beat: beat_t;
  lookup: beat_reg_t;          -- I1
  decide: beat_reg_t;          -- I2
  keep: boolean;               -- the codeword at I2 is written
  bank_write: write_reg_t;
  crc_pipe: crc_reg_t;
  buffer: array [slot_t] of array [beat_t] of token_t;
  crc_table: array [slot_t] of token_t;

  -- releaser
  read_seq: seq_t;
  read_beat: beat_t;
  out: array [out_index_t] of out_beat_t;
  out_count: out_count_t;
  credit: descriptor_t;

  -- retry scheduler
  queue: array [queue_index_t] of descriptor_t;
  queue_count: queue_count_t;
  enqueue: descriptor_t;
  grant: descriptor_t;
  issue: read_t;
  ready_q: array [die_t] of boolean;
  hold: array [die_t] of hold_t;

  -- channel sequencers, decoder cluster, command splitter and DMA
  ready: array [die_t] of boolean;
  command: array [die_t] of read_t;
  reads: array [read_index_t] of read_t;
  next_seq: seq_t;
  outstanding: count_t;
  dma_next: seq_t;
  dma_beat: beat_t;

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
    return younger;
  else
    return false;
  endswitch;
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

procedure clear_beat(var b: beat_reg_t);
begin
  undefine b;
  b.valid := false;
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

procedure make_stale(var r: read_t; s: seq_t);
begin
  if r.valid then
    if !r.stale & r.seq = s then
      r.stale := true;
      r.age := 0;
    endif;
  endif;
end;

procedure age_read(var r: read_t);
begin
  if r.valid & r.stale then
    if r.age + 1 < STALE_KEEP then
      r.age := r.age + 1;
    else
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
  queue[queue_count - 1].valid := false;
  queue_count := queue_count - 1;
end;

startstate
begin
  head := 0;
  for i: slot_t do
    clear_entry(i);
  endfor;
  hole_running := false;

  clear_read(driver);
  undefine driver_passed;
  undefine driver_beat;
  clear_beat(lookup);
  clear_beat(decide);
  keep := false;
  undefine bank_write;
  bank_write.valid := false;
  undefine crc_pipe;
  crc_pipe.valid := false;
  undefine buffer;
  undefine crc_table;

  read_seq := 0;
  read_beat := 0;
  undefine out;
  out_count := 0;
  undefine credit;
  credit.valid := false;

  undefine queue;
  for q: queue_index_t do
    queue[q].valid := false;
  endfor;
  queue_count := 0;
  undefine enqueue;
  enqueue.valid := false;
  undefine grant;
  grant.valid := false;
  clear_read(issue);
  for d: die_t do
    ready_q[d] := false;
    hold[d] := IDLE;
    ready[d] := true;
    clear_read(command[d]);
  endfor;
  for c: read_index_t do
    clear_read(reads[c]);
  endfor;
  next_seq := 0;
  outstanding := 0;
  dma_next := 0;
  dma_beat := 0;
end;

-- ENVIRONMENT BETWEEN EDGES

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

-- CLOCK EDGE

function take_beat(): beat_reg_t;
var pins: beat_reg_t;
begin
  pins.valid := true;
  pins.seq := driver.seq;
  pins.die := driver.die;
  pins.number := driver.number;
  pins.passed := driver_passed;
  pins.stale := driver.stale;
  pins.beat := driver_beat;
  undefine pins.in_window;
  undefine pins.state;
  if driver_beat > 0 then
    undefine pins.die;
    undefine pins.passed;
    undefine pins.stale;
  endif;
  return pins;
end;

procedure next_driver_beat();
begin
  if driver_beat = BEATS - 1 then
    clear_read(driver);
    undefine driver_passed;
    undefine driver_beat;
  else
    driver_beat := driver_beat + 1;
  endif;
end;

procedure clock(intake_pins: beat_reg_t; tready: boolean; expire: boolean);
var h: slot_t;
var old_ring: array [slot_t] of entry_t;
var pins: beat_reg_t;
var condition: boolean;
var advance: boolean;
var accepted: boolean;
var live: boolean;
var win: boolean;
var state: entry_state_t;
var i: slot_t;
var write_now: write_reg_t;
var new_decide: beat_reg_t;
var rd: boolean;
var rd_beat: out_beat_t;
var new_enqueue: descriptor_t;
var new_grant: descriptor_t;
var new_issue: read_t;
var new_credit: descriptor_t;
var picked: boolean;
var found: boolean;
var new_crc: crc_reg_t;
var old_ready_q: array [die_t] of boolean;
var old_hold: array [die_t] of hold_t;
var port_busy: boolean;
begin
  h := slot_of(head);
  old_ring := ring;
  condition := hole();
  advance := false;
  undefine new_credit;
  new_credit.valid := false;

  pins := intake_pins;

  -- OUTPUT PORT
  if tready & out_count > 0 then
    assert out[0].seq = dma_next & out[0].beat = dma_beat "release out of sequence order";
    assert out[0].seq = head "released beat is not the head's";
    if out[0].zero then
      assert ring[h].state = DEAD "zero data for a codeword that is not dead";
    else
      assert (ring[h].state = HELD | ring[h].state = ARRIVING)
             & out[0].token.seq = head & out[0].token.number = ring[h].number
        "released data is not the last passing read's";
    endif;
    if out[0].beat = BEATS - 1 then
      assert !out[0].crc_error "crc_error with no error injected";
      assert ring[h].state != ARRIVING "tlast released before the entry is held";
      advance := true;
      dma_beat := 0;
      dma_next := (dma_next + 1) % SEQ_MOD;
    else
      dma_beat := dma_beat + 1;
    endif;
    for k: out_index_t do
      if k + 1 < out_count then
        out[k] := out[k + 1];
      endif;
    endfor;
    undefine out[out_count - 1];
    out_count := out_count - 1;
  endif;

  -- RELEASE READ
  rd := false;
  i := slot_of(read_seq);
  if in_window(read_seq) & out_count < OUT_DEPTH then
    switch old_ring[i].state
    case DEAD:
      rd := true;
      rd_beat.zero := true;
      undefine rd_beat.token;
    case HELD:
      rd := true;
    case ARRIVING:
      rd := read_beat < old_ring[i].written &
            (read_beat < BEATS - 1 | !CRC_WAIT);
    else
    endswitch;
    if rd & old_ring[i].state != DEAD then
      if bank_write.valid & bank_write.beat = read_beat then
        rd := false;                     -- the write wins the bank
      else
        rd_beat.zero := false;
        rd_beat.token := buffer[i][read_beat];
      endif;
    endif;
  endif;
  if rd then
    rd_beat.seq := read_seq;
    rd_beat.beat := read_beat;
    if read_beat = BEATS - 1 & !rd_beat.zero then
      rd_beat.crc_error := rd_beat.token.seq != crc_table[i].seq
                           | rd_beat.token.number != crc_table[i].number;
    else
      rd_beat.crc_error := false;
    endif;
    out[out_count] := rd_beat;
    out_count := out_count + 1;
    if read_beat = BEATS - 1 then
      read_beat := 0;
      read_seq := (read_seq + 1) % SEQ_MOD;
    else
      read_beat := read_beat + 1;
    endif;
  endif;

  -- INTAKE LOOKUP (I1)
  new_decide := lookup;
  if lookup.valid & lookup.beat = 0 & !LOOKUP_BYPASS then
    new_decide.in_window := in_window(lookup.seq);
    new_decide.state := old_ring[slot_of(lookup.seq)].state;
  endif;

  -- INTAKE DECISION (I2)
  undefine write_now;
  write_now.valid := false;
  undefine new_crc;
  new_crc.valid := false;
  if decide.valid then
    if decide.beat = 0 then
      i := slot_of(decide.seq);
      if LOOKUP_BYPASS then
        win := in_window(decide.seq);
        state := old_ring[i].state;
        if expire & i = h & decide.seq = head then
          state := DEAD;                 -- the timeout wins
        endif;
      else
        win := decide.in_window;
        state := decide.state;
      endif;
      accepted := win & (state = EMPTY | state = RETRY_OUT);
      live := !decide.stale & !(expire & decide.seq = head);
      assert accepted -> live "stale read accepted";
      assert !accepted -> !live "live read dropped";
      keep := accepted & decide.passed;
      if accepted then
        if ring[i].state = EMPTY then
          ring[i].die := decide.die;
          ring[i].step := 0;
        endif;
        if decide.passed then
          ring[i].state := ARRIVING;
          ring[i].written := 0;
          ring[i].number := decide.number;
          undefine ring[i].die;
          undefine ring[i].step;
        elsif ring[i].step = STEP_LIMIT then
          ring[i].state := DEAD;
          ring[i].cause := UNCORRECTABLE;
          undefine ring[i].written;
          undefine ring[i].die;
          undefine ring[i].step;
        else
          ring[i].state := RETRY_WAIT;
          ring[i].step := ring[i].step + 1;
          ring[i].queued := false;
          undefine ring[i].written;
        endif;
      endif;
    endif;
    if keep then
      write_now.valid := true;
      write_now.slot := slot_of(decide.seq);
      write_now.beat := decide.beat;
      write_now.token.seq := decide.seq;
      write_now.token.number := decide.number;
      if decide.beat = BEATS - 1 then
        new_crc.valid := true;
        new_crc.slot := write_now.slot;
        new_crc.token := write_now.token;
        new_crc.delay := CRC_DELAY;
      endif;
    endif;
    if decide.beat = BEATS - 1 then
      keep := false;
    endif;
  endif;

  -- HOLDING BUFFER WRITE
  if bank_write.valid then
    i := bank_write.slot;
    assert ring[i].state = ARRIVING "beat written into a slot its codeword does not own";
    buffer[i][bank_write.beat] := bank_write.token;
    ring[i].written := ring[i].written + 1;
    if ring[i].written = BEATS & !CRC_WAIT then
      ring[i].state := HELD;
      undefine ring[i].written;
    endif;
  endif;
  bank_write := write_now;

  -- SLOT TABLE WRITE
  if crc_pipe.valid then
    if crc_pipe.delay = 0 then
      i := crc_pipe.slot;
      crc_table[i] := crc_pipe.token;
      if CRC_WAIT then
        assert ring[i].state = ARRIVING & ring[i].written = BEATS "CRC for a codeword not written";
        ring[i].state := HELD;
        undefine ring[i].written;
      endif;
      undefine crc_pipe;
      crc_pipe.valid := false;
    else
      crc_pipe.delay := crc_pipe.delay - 1;
    endif;
  endif;
  if new_crc.valid then
    assert !crc_pipe.valid "model limit: CRC pipe";
    crc_pipe := new_crc;
  endif;

  -- DIE READY AND HOLD-OFF
  for d: die_t do
    old_ready_q[d] := ready_q[d];
    old_hold[d] := hold[d];
    if hold[d] = WAIT_LOW & !ready_q[d] then
      hold[d] := WAIT_HIGH;
    elsif hold[d] = WAIT_HIGH & ready_q[d] then
      hold[d] := IDLE;
    endif;
    ready_q[d] := ready[d];
  endfor;

  -- ISSUE REGISTER TO THE SEQUENCER
  if issue.valid then
    assert !command[issue.die].valid "issue to a die whose retry slot is full";
    command[issue.die] := issue;
    ready[issue.die] := false;
  endif;

  -- GRANT STAGE
  clear_read(new_issue);
  if grant.valid then
    i := slot_of(grant.seq);
    live := in_window(grant.seq) & old_ring[i].state = RETRY_WAIT & !(expire & grant.seq = head);
    if live | !ISSUE_CHECKS_STATE then
      ring[i].state := RETRY_OUT;
    endif;
    if live | ISSUE_LEAVES then
      new_issue.valid := true;
      new_issue.seq := grant.seq;
      new_issue.die := grant.die;
      new_issue.stale := !live;
      if live then
        new_issue.number := old_ring[i].step;
        undefine new_issue.age;
      else
        new_issue.number := 0;
        new_issue.age := 0;
      endif;
    endif;
  endif;

  -- ENQUEUE (wins the descriptor port)
  port_busy := enqueue.valid;
  if enqueue.valid then
    if ENQUEUE_PURGE & expire & enqueue.seq = head then
      ring[h].queued := false;
    else
      queue[queue_count] := enqueue;
      queue_count := queue_count + 1;
    endif;
  endif;
  undefine new_enqueue;
  new_enqueue.valid := false;
  if queue_count < QUEUE_DEPTH then
    found := false;
    for k: slot_t do
      i := (h + k) % WINDOW;
      if !found & old_ring[i].state = RETRY_WAIT & !old_ring[i].queued &
         !(ENQUEUE_PURGE & expire & i = h) then
        found := true;
        new_enqueue.valid := true;
        new_enqueue.seq := seq_at(i);
        new_enqueue.die := old_ring[i].die;
        ring[i].queued := true;
      endif;
    endfor;
  endif;

  -- PICK
  undefine new_grant;
  new_grant.valid := false;
  if !port_busy then
    picked := false;
    for q: queue_index_t do
      if !picked & q < queue_count then
        if old_ready_q[queue[q].die] & old_hold[queue[q].die] = IDLE then
          picked := true;
          new_grant := queue[q];
          remove_queue_entry(q);
          hold[new_grant.die] := HOLD_NEEDS_LOW ? WAIT_LOW : WAIT_HIGH;
        endif;
      endif;
    endfor;
  endif;

  -- HOLE TIMER
  if expire then
    undefine ring[h];
    ring[h].state := DEAD;
    ring[h].cause := TIMEOUT;
    ring[h].queued := false;
    for q: queue_index_t do
      if q < queue_count then
        if queue[q].seq = head then
          remove_queue_entry(q);
        endif;
      endif;
    endfor;
    for r: read_index_t do
      make_stale(reads[r], head);
    endfor;
    for d: die_t do
      make_stale(command[d], head);
    endfor;
    make_stale(new_issue, head);
    make_stale(driver, head);
    if pins.valid & pins.seq = head then
      pins.stale := true;
    endif;
    if new_decide.valid & new_decide.seq = head then
      new_decide.stale := true;
    endif;
  endif;
  hole_running := condition & !expire & !advance;

  -- HEAD ADVANCE AND CREDIT
  if credit.valid then
    assert outstanding > 0 & credit.seq = (next_seq + SEQ_MOD - outstanding) % SEQ_MOD
      "credit for a sequence number that is not the oldest outstanding";
    outstanding := outstanding - 1;
  endif;
  if advance then
    new_credit.valid := true;
    new_credit.seq := head;
    clear_entry(h);
    undefine buffer[h];
    undefine crc_table[h];
    head := (head + 1) % SEQ_MOD;
    for r: read_index_t do
      age_read(reads[r]);
    endfor;
    for d: die_t do
      age_read(command[d]);
    endfor;
    age_read(new_issue);
  endif;
  credit := new_credit;

  -- PIPELINE SHIFT
  decide := new_decide;
  lookup := pins;
  enqueue := new_enqueue;
  grant := new_grant;
  issue := new_issue;
end;

ruleset c: read_index_t; passed: boolean; tready: boolean; expire: boolean do
  rule "clock with a first beat on the intake pins"
    !driver.valid & reads[c].valid & (!expire | (hole_running & hole()))
  ==>
  var pins: beat_reg_t;
  begin
    driver := reads[c];
    clear_read(reads[c]);
    driver_passed := passed;
    driver_beat := 0;
    pins := take_beat();
    next_driver_beat();
    clock(pins, tready, expire);
  end;
end;

ruleset beat: boolean; tready: boolean; expire: boolean do
  rule "clock"
    (!beat | driver.valid) & (!expire | (hole_running & hole()))
  ==>
  var pins: beat_reg_t;
  begin
    if beat then
      pins := take_beat();
      next_driver_beat();
    else
      undefine pins;
      pins.valid := false;
    endif;
    clock(pins, tready, expire);
  end;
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

invariant "window holds only outstanding codewords"
  forall i: slot_t do
    ring[i].state != EMPTY -> distance(seq_at(i)) < distance(next_seq)
  endforall;

invariant "a held-off die has an issue on its way"
  forall d: die_t do
    hold[d] = WAIT_LOW ->
      ((grant.valid & grant.die = d) | (issue.valid & issue.die = d) |
       command[d].valid | !ready[d] | !ready_q[d])
  endforall;

-- The credit register is valid in the cycle after every head advance.
liveness "every codeword is released"
  credit.valid | outstanding = 0;
