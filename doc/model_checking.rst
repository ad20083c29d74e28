Model checking of ordering and replay
=====================================

The block keeps one ring entry per sequence number of the 64-wide window, reissues
failing codewords through a retry queue to the channel sequencers, and releases
strictly in sequence. The ordering and replay rules of the interface specification
(sections Intake, Retry queue and sequencer port, and Release) were checked before the
RTL of the ring, releaser and scheduler with two Murphi models, run by ``rumur``:

* ``model/murphi/rrm_messages.m`` checks the messages between the command splitter,
  the decoder cluster, the block, the channel sequencers and the DMA.
* ``model/murphi/rrm_ring_pipeline.m`` checks the reorder ring and the releaser cycle
  by cycle, with the intake lookup, the holding buffer, the slot table CRC, the retry
  queue, the issue pipeline and the hole timer.

``make model`` generates, compiles (``cc -O2 -mcx16 -pthread``) and runs both, and
fails if either verifier reports an error. ``make -C model counterexamples`` turns
off each rule under check in turn and requires the verifier to fail. Outputs go to
``build/model``. The Debian package ``rumur`` must be installed.

Both models check the same four things:

* ownership: one owner per ring entry, queue entry and sequencer slot; a beat is
  written only into the slot of the codeword that owns it;
* data: a released codeword carries the data of its own accepted passing read, and a
  dead codeword carries zeros; a read from a timed-out codeword or from before a core
  reset is never accepted;
* order: releases and credits come strictly in sequence;
* deadlock: the verifier's deadlock check, and a liveness property that from every
  reachable state the head can still advance.

A message that arrives in a state that does not expect it is an assertion failure.

Message model
-------------

Each agent is a set of rules that fire in any order. The splitter sends a first read
on one of two dies while it holds a credit. The decoder cluster returns reads in any
order, decides pass or fail on delivery, and may lose a read. A sequencer captures
every issue into its one-command slot, drops ready, and runs the retry only after the
block has sampled ready low. The issue travels to the sequencer as its own step, so
the block can see a stale ready between issue and capture. The hole timeout may fire
in any state in which the timer runs. A core reset clears the block and, with it, all
upstream work.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - window (ring entries, splitter credits)
     - 2
     - 64
   * - sequence numbers
     - modulo 4, window check at full width
     - modulo 65536
   * - dies
     - 2 (symmetric)
     - 64
   * - retry queue
     - 1
     - 32
   * - step limit
     - 1
     - 8 (0 to 15)
   * - reads in flight in the decoder cluster
     - 4
     - not bounded

The model leaves out beats, the holding buffer and CRC, the pipeline, register writes
and the count of the hole timer. Every state is also explored with core reset turned off from
that point, so that the liveness property (nothing outstanding) cannot be met by a
reset alone.

Ring and release pipeline model
-------------------------------

One rule is one rising edge of ``clk``. Its parameters are the inputs of that cycle
(a beat on the intake pins or not, ``rel_tready``, and whether a running hole timer
expires). The splitter and the sequencers act between edges. The pipeline and its
tables:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Intake
     - Retry scheduler
   * - t
     - beat on the pins
     - pick from the registered ready and hold-off, unless an enqueue writes the
       descriptor port
   * - t + 1
     - I1, ring lookup
     - grant register, hold-off of the die active, policy lookup, entry to retry out
       at the edge
   * - t + 2
     - I2, acceptance and entry write at the edge, bank write register loaded
     - issue on the pins, captured by the sequencer at the edge
   * - t + 3
     - holding buffer write, beat readable from t + 4
     - ``chn_die_ready`` low

A passing codeword's CRC reaches the slot table one cycle after its last beat is
readable. The releaser reads the head, and the next codeword once the head's last beat
is read. A read of a beat being written in the same bank slips one cycle. The read data
returns into a two-beat output stage (output register and skid register) that
``rel_tready`` empties. The tables are the ring entries (state, step, die, beats
written, queued), head, holding buffer, slot table, retry queue, enqueue register,
registered ready and hold-off per die, and the hole timer.

The sizes are those of the message model, with 2 beats per codeword in 2 banks and 3
reads in flight. The model leaves out core reset, lost reads, register writes, error
injection, tags and offsets, and the timer count (the timeout may fire in any cycle
after the timer has run for one). The holding buffer and slot table answer in one
cycle instead of six and three. A read of a timed-out codeword is discarded at the
second release after the timeout, because the full bound is checked in the message
model. Held data is undefined once its codeword is released, so that a read of it is
an error. The liveness property is that the credit register is valid (the head
advanced on the last edge) or nothing is outstanding.

Results
-------

From ``make model`` with rumur 2025.02.02, 4 threads, on the 15-core build machine.
The time is the verifier's own; the liveness pass after the search runs on one thread.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rrm_messages.m``
     - 1,402,808
     - 12,758,960
     - 80 s
     - pass
   * - ``rrm_ring_pipeline.m``
     - 2,152,028
     - 13,626,072
     - 134 s
     - pass

The whole ``make model`` run, with generation and compilation, took 3 min 48 s.
``make -C model counterexamples`` runs each model once per switch on one thread, so
that the search is breadth first and each trace is a shortest one. All 14 runs failed
as required, in 1 min 45 s together:

.. list-table::
   :header-rows: 1

   * - Model
     - Switch turned off
     - Failed property
     - Rules in the trace
   * - messages
     - ``HOLD_OFF``
     - issue to a die whose retry slot is full
     - 9
   * - messages
     - ``HOLD_NEEDS_LOW``
     - issue to a die whose retry slot is full
     - 10
   * - messages
     - ``PURGE_ON_TIMEOUT``
     - queue entries are waiting codewords
     - 4
   * - messages
     - ``UPSTREAM_DISCARDS``
     - stale read accepted
     - 3
   * - messages
     - ``REREAD_BOUND``
     - stale read accepted
     - 11
   * - messages
     - ``TIMER_ON_EMPTY``
     - deadlock
     - 7
   * - messages
     - ``TIMER_NEEDS_YOUNGER``
     - window holds only outstanding codewords
     - 1
   * - messages
     - ``YOUNGEST_NOT_LOST``
     - deadlock
     - 7
   * - pipeline
     - ``LOOKUP_BYPASS``
     - stale read accepted
     - 7
   * - pipeline
     - ``ISSUE_CHECKS_STATE``
     - zero data for a codeword that is not dead
     - 9
   * - pipeline
     - ``ISSUE_LEAVES``
     - a held-off die has an issue on its way
     - 8
   * - pipeline
     - ``ENQUEUE_PURGE``
     - queue entries are waiting codewords
     - 9
   * - pipeline
     - ``CRC_WAIT``
     - read of an unwritten slot table CRC
     - 7
   * - pipeline
     - ``HOLD_NEEDS_LOW``
     - issue to a die whose retry slot is full
     - 13

An earlier pipeline model, with 4 reads in flight, held data kept after release and
"nothing outstanding" as the liveness target, had explored 17.6 million states after
289 s and was stopped. It was cut down to the model above.

What the models found
---------------------

Each finding below is now a rule for the specification. Every rule except the eighth
is a switch at the top of its model, and the ``counterexamples`` target shows that
turning it off fails.

1. A read lost in the decoder cluster is timed out only after a younger codeword
   arrives, because the block cannot tell a lost read from one not yet sent. When the
   youngest outstanding reads are lost (all of them, or the last before a pause in
   traffic), the window waits until the next codeword arrives. The first run of the
   message model stopped on this deadlock (switch ``YOUNGEST_NOT_LOST``). Upstream must
   not lose the youngest outstanding read, or must accept that wait.
2. The hole timer must run on an empty head while a younger entry is occupied
   (``TIMER_ON_EMPTY``), or one lost read stops the window. It must not run on an
   empty head with nothing younger (``TIMER_NEEDS_YOUNGER``), or it releases a
   sequence number that the splitter has not sent.
3. Hold-off needs the registered ready to be seen low and then high
   (``HOLD_NEEDS_LOW``, and ``HOLD_OFF`` for none at all). The ready sampled in the
   cycles right after an issue still shows the empty slot, so a hold-off that ends on
   the first high sample issues twice to one slot. The hold-off starts in the cycle
   after the pick, before the issue reaches the pins.
4. A timed-out codeword's queue entry is removed in the cycle of the timeout
   (``PURGE_ON_TIMEOUT``), and so is an enqueue of it that is in flight
   (``ENQUEUE_PURGE``). Otherwise the entry is later issued for a dead codeword. A run
   without the purge and without the queue invariants stops on that issue.
5. An issue that has been granted always leaves, even if its codeword times out
   before the issue reaches the pins (``ISSUE_LEAVES``). Cancelling it leaves the die
   held off with nothing to raise its ready. The grant writes retry out only over
   retry wait (``ISSUE_CHECKS_STATE``). Otherwise it overwrites the dead state while
   the zeros are being released. The reread of such an issue is dropped as stale.
6. The timeout wins over an arrival whose first beat has been looked up but has not
   yet written its entry, not only over one in the same cycle (``LOOKUP_BYPASS``).
   Acceptance is decided at the entry write against the entry state, including a
   timeout in that cycle.
7. An arriving entry becomes held once its intake CRC is in the slot table, not when
   beat 15 is written (``CRC_WAIT``). The release of an arriving head may send
   beats 0 to 14 but holds the tlast beat until then. Otherwise the tlast compares
   against a CRC that has not been written yet.
8. The pipeline model first stopped on a late read that was put on the intake pins
   just inside the sequence bound and reached acceptance after one more release. The
   bound of rule 9 is therefore counted at the pins, with margin for the intake
   pipeline.
9. A read of a timed-out codeword, first read or reread, must reach intake while the
   head is at most 65,472 (65,536 less 64) past it (``REREAD_BOUND``). A later read
   falls into the window again and is taken as the codeword 65,536 ahead. At full
   rate that is 1.05 ms, so we state it as: the decoder cluster and the sequencers
   deliver or discard every read within 1 ms of its command.
10. Upstream must discard all work from before a core reset (``UPSTREAM_DISCARDS``).
    An old read of sequence 0 is otherwise accepted as the new sequence 0.

The models also fix these points, which the specification should state:

* the head advances on the edge after the one that accepts the tlast beat, which is
  the edge that ends the credit's cycle, so an arrival for head + 64 before then is
  outside the window. The pipeline model advances the head on the tlast edge itself,
  one edge before the block does, and registers the credit there. No arrival meets
  that edge, because the command for head + 64 needs the credit first;
* the retry queue issues in the order of enqueue, and codewords waiting for a free
  entry enter oldest sequence number first;
* the sequencer keeps ready low for at least one cycle after a capture, and the block
  samples it every cycle.

Reference model
---------------

``model/rrm_model.py`` is the transaction-level reference model, and
``tests/test_model.py`` its tests. It had to decide the following, which the
specification leaves open or states two ways:

* A fail goes to dead when its step count has reached the step limit or passed it.
  The specification says "equals", which never holds after STEP_LIMIT is lowered
  below a waiting codeword's step count.
* ``in_pass`` is sampled on the first beat, so the fail decision and the change to
  retry wait or dead are made there. A dead head can start its release while the rest
  of the failing codeword is still arriving.
* ``in_die`` is recorded on a first read only. The Intake section says that every
  accepted arrival records it and also that a reread keeps the first die.
* The ``step`` field is the step count. A codeword that times out in retry wait counts
  a reread that was never issued.
* ERROR_INJECT applies to the next passing codeword whose first beat is accepted after
  the arm bit is set. The specification's rule is the block's: arm, beat and bit are
  sampled on the third edge after the edge that takes the first beat, and arm clears on
  the next edge. The model has no edges, so it reads arm on the first beat and beat and
  bit at the flipped beat, where it also clears arm. The two differ only for a write to
  ERROR_INJECT inside a codeword, which no test of the model makes.
* A read of an unmapped address returns status 2 and data 0.
* PROTOCOL_ERRORS counts every misplaced ``in_last`` beat and a missing one.
* POLICY15 is never used, since a step count of at most 15 uses entries 0 to 14.
  Mode 3 is stored as written and has no defined meaning.
* A core reset during a release cuts the codeword short without tlast. The DMA must
  discard it.

Bench cases
-----------

Each counterexample becomes a testbench case. The numbers refer to the findings above.

.. list-table::
   :header-rows: 1

   * - Finding
     - Stimulus
     - Check
   * - 1, 2
     - Send sequence s + 1 and never s. Then, after the timeout, send s late.
     - About HOLE_TIMEOUT cycles after s + 1 arrives, s leaves as 16 zero beats with
       ``timeout``, tag 0 and offset 0, and then s + 1 leaves. The late s is dropped (DROPS + 1).
   * - 2
     - Release everything, then wait ten times HOLE_TIMEOUT with nothing outstanding,
       then send the next sequence number.
     - No release and TIMEOUTS unchanged during the wait. The next codeword leaves
       with its data.
   * - 3
     - Two failing codewords on one die with its ready high. The sequencer drops ready
       the cycle after capture and raises it 1, 2 and 5 cycles later.
     - Assertion: no second issue to the die until ready has been low for a sampled
       cycle and high again.
   * - 4
     - A failing head on a die held not ready, times out while queued. Then raise the
       die's ready, and later send a failing s + 64 on the same die.
     - No issue for s ever. Exactly one issue for s + 64.
   * - 4, 6
     - The head s never arrives and s + 1 arrives, so the timer runs. Present s
       failing, once for each offset of its first beat from 8 cycles before to 8 cycles
       after the cycle that is HOLE_TIMEOUT cycles after the first beat of s + 1.
     - s is either accepted, or dropped after the timeout (DROPS + 1). It is released
       once, as its reread's data or as zeros with ``timeout``. There is no issue for s
       after its tlast, and it never leaves as s + 64.
   * - 5
     - A failing head with its die ready. Sweep HOLE_TIMEOUT from 1 to 8 so that the
       timeout lands on the enqueue, pick, grant and issue cycles.
     - s leaves once as zeros with ``timeout``, with at most one issue before its
       tlast. A later failing codeword on the same die is issued once its ready rises
       again (no die left held off).
   * - 6
     - Same as the 4, 6 row with s passing.
     - s leaves either with its data and no ``timeout``, or as zeros with ``timeout``
       and DROPS + 1. Never both, and never a second release.
   * - 7
     - A passing codeword at the head, everything older gone, ``rel_tready`` high,
       beats back to back, and again with a gap of 1 to 4 cycles before beat 15. Then
       the same with ERROR_INJECT armed.
     - ``crc_error`` is 0 on every tlast and CRC_ERRORS is 0. With injection, it is set
       on the injected codeword's tlast only.
   * - 9
     - s fails, is issued and times out. Hold its reread and return it when the head
       is s + 1, s + 63 and s + 64.
     - Dropped each time (DROPS + 1). At s + 64 the entry of s[5:0] is the head's, so
       a narrow window check would take it as s + 64.
   * - 10
     - Core reset in mid-traffic with reads and rereads outstanding. The bench's
       upstream discards them and restarts at sequence 0.
     - Only data sent after the reset is released, starting at sequence 0.
