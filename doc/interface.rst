Lieksa-RRM interface specification
==================================

Lieksa-RRM takes 1 KiB codewords from the LDPC hard-decoder cluster, holds the
passing ones, has the failing ones reread through the channel sequencers, and
releases every codeword to the host DMA strictly in sequence order. This note
gives what is seen at the ports and registers, with enough detail to verify the
block from its pins. The internal pipeline is described in the design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``.
   * - ``rst_n``
     - Core reset, active low, synchronous to ``clk``.
   * - ``ring_clk``
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, active low, synchronous to ``ring_clk``.

All four are on the south edge. Every functional port except the ring
belongs to ``clk``. All ports are sampled and driven on the rising edge.

Core reset. ``rst_n`` is registered at its pin like every other input. Let e1
be the first edge that samples ``rst_n`` low and e2 the edge after it. The
core reset acts from e2, so a single low sample resets the core, and it acts
on every edge after one that samples ``rst_n`` low. A core reset loses every
codeword held or in flight, returns the sequence window to head 0, clears the
counters and restores the default register values. The control outputs fall
as follows and stay low until the reset ends:

.. list-table::
   :header-rows: 1

   * - Output
     - Last edge with the output high
     - Note
   * - ``in_ready``
     - e1
     - A register that samples the ``rst_n`` pin itself. A beat on e1 is
       taken in and then lost with the reset.
   * - ``rel_tvalid``
     - e2
     - A beat on e2 can still pass, a tlast beat included. A tlast beat
       accepted on e2 gets no credit.
   * - ``cred_valid``
     - e2
     - A credit on e2 can still pass.
   * - ``chn_issue_valid``
     - e2
     - An issue on e2 can still pass.

``in_ready`` rises on the second edge that samples ``rst_n`` high. The
command splitter, the decoder cluster and the channel sequencers must discard
all work from before the reset, including an issue on e2 and rereads in
flight, before ``rst_n`` is released, and sequence numbers restart at 0. The
block does not drain or filter old work, because an old sequence number can
fall inside the new window.

Ring reset. ``ring_rst_n`` acts from the first ``ring_clk`` edge that samples
it low. It must be driven within 400 ps of its ``ring_clk`` edge, because it
also enters the core clock domain through a reset synchronizer, and that
crossing is bounded at 1 ns. It resets the ring node and the core half of the
register handshake. Codeword traffic is not affected. A frame on the ring at
the time is lost, and the ring master must send it again. ``ring_out_valid`` is
low while ``ring_rst_n`` is low.

Scan. ``scan_en`` is low in mode ``func``. ``scan_in`` and ``scan_out`` are 16
chains; ``scan_out`` is driven low until scan insertion.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Description
   * - west
     - ``in_valid``
     - in
     - 1
     - Beat valid.
   * - west
     - ``in_ready``
     - out
     - 1
     - Beat ready. A register.
   * - west
     - ``in_data``
     - in
     - 512
     - Beat data. Byte k of the beat is ``in_data[8k+7:8k]``.
   * - west
     - ``in_last``
     - in
     - 1
     - Last beat of a codeword, expected on beat 15.
   * - west
     - ``in_seq``
     - in
     - 16
     - Sequence number.
   * - west
     - ``in_die``
     - in
     - 6
     - Target die of the read.
   * - west
     - ``in_pass``
     - in
     - 1
     - Decoder status, 1 when the codeword decoded.
   * - west
     - ``in_tag``
     - in
     - 16
     - Command tag.
   * - west
     - ``in_offset``
     - in
     - 8
     - Codeword offset within the command.
   * - east
     - ``rel_tvalid``
     - out
     - 1
     - AXI4-Stream valid.
   * - east
     - ``rel_tready``
     - in
     - 1
     - AXI4-Stream ready. The only input that is not registered at its pin.
   * - east
     - ``rel_tdata``
     - out
     - 512
     - Beat data, in intake byte order.
   * - east
     - ``rel_tlast``
     - out
     - 1
     - Beat 15 of a codeword.
   * - east
     - ``rel_tuser``
     - out
     - 47
     - Codeword sideband, fields below.
   * - east
     - ``cred_valid``
     - out
     - 1
     - One sequence credit returned.
   * - east
     - ``cred_seq``
     - out
     - 16
     - Sequence number of the credit.
   * - north
     - ``chn_die_ready``
     - in
     - 64
     - Per die, the sequencer's retry command slot is empty.
   * - north
     - ``chn_issue_valid``
     - out
     - 1
     - Retry issue valid. Always accepted.
   * - north
     - ``chn_issue_die``
     - out
     - 6
     - Die of the retry.
   * - north
     - ``chn_issue_seq``
     - out
     - 16
     - Sequence number of the codeword.
   * - north
     - ``chn_issue_tag``
     - out
     - 16
     - ``in_tag`` of the latest accepted arrival.
   * - north
     - ``chn_issue_offset``
     - out
     - 8
     - ``in_offset`` of the latest accepted arrival.
   * - north
     - ``chn_issue_vref``
     - out
     - 8
     - Read-voltage offset from the retry policy table.
   * - north
     - ``chn_issue_mode``
     - out
     - 2
     - 0 hard reread, 1 2-bit soft read, 2 3-bit soft read, 3 reserved
       (passed through from the policy table).
   * - south
     - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Register ring symbols in, on ``ring_clk``.
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Register ring symbols out, on ``ring_clk``. Registers.
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan shift enable and chains.

Every functional input is registered at its pin, and every functional output
is a register, except ``rel_tready``.

Intake
------

A codeword is 16 beats. A beat transfers on a rising edge where ``in_valid``
and ``in_ready`` are both high. The sideband fields (``in_seq``, ``in_die``,
``in_pass``, ``in_tag``, ``in_offset``) are sampled on the first beat of each
codeword and ignored on the others. Beats of one codeword may have gaps
between them but never interleave with another codeword.

``in_ready`` is high from the second edge that samples ``rst_n`` high until
the first edge that samples it low. Intake never stalls on the retry queue,
the holding buffer or the slot table.

The beat counter defines codeword boundaries: the sixteenth beat after a first
beat ends the codeword. Each beat on which ``in_last`` disagrees with beat 15
counts one protocol error and changes nothing else.

Upstream must deliver or discard every read, first read or reread, within
1 ms of its command. A later one could meet its sequence number again after
the 16-bit numbers wrap.

Window and acceptance. Let ``head`` be the sequence number of the next
codeword to be released (0 after a core reset) and ``d = (in_seq - head) mod
65536``. Each sequence number in the window owns the ring entry and holding
slot ``in_seq[5:0]``. A codeword is accepted when ``d < 64`` and its entry
expects it:

.. list-table::
   :header-rows: 1

   * - Entry state
     - Meaning
     - Arrival
   * - empty
     - nothing seen yet
     - accepted as the first read
   * - arriving
     - a passing codeword is being written
     - dropped
   * - held
     - a passing codeword waits for release
     - dropped
   * - retry wait
     - failed, waiting for a retry entry or for issue
     - dropped
   * - retry out
     - reread issued, not yet returned
     - accepted as the reread
   * - dead
     - to be released as zeros
     - dropped

A dropped codeword is consumed at full rate, written nowhere, and counted. An
accepted codeword with ``in_pass`` = 1 goes to arriving, then held once its
beat 15 is written and its intake CRC is recorded. An accepted codeword with
``in_pass`` = 0 fails, decided on its first beat: if its step count is at or
above the step limit it goes to dead with ``uncorrectable`` set, and otherwise
its step count is incremented and it goes to retry wait. The step count of a
first arrival starts at 0, so it counts the rereads requested.

A first beat taken on edge T is decided on edge T+3. The entry changes state
on that edge, and STEP_LIMIT and ERROR_INJECT are used as they stand after
edge T+2.

The first beat of every accepted arrival, passing or failing, records
``in_tag`` and ``in_offset`` for the codeword. ``in_die`` is recorded on the
first read only, and a reread keeps that die.

Retry queue and sequencer port
------------------------------

Failing codewords in retry wait enter a retry queue of ``RETRY_DEPTH`` entries
(24), oldest sequence number first, as entries free. The queue itself is kept
in age order, the order of entry. A full queue never stops
intake: the codeword waits in its ring entry until an entry frees, so the
queue cannot deadlock against rereads that the decoder cluster is holding.

Codewords enter the queue one at a time, through a sequence of six cycles that
reads the codeword's tag and offset from the slot table. At most one codeword
enters every six cycles, and each cycle in which that read waits for an intake
write or a release read of the slot table adds one. A first read that fails,
with its first beat taken on edge T, is on the north pins in the cycle that
ends with edge T+13 when the queue is empty, no other codeword is in retry
wait, the read does not wait, and its die is ready and not held off.

Each cycle the block picks the oldest queue entry whose die has
``chn_die_ready`` high and is not held off, frees the entry, and drives one
issue on the north port with the policy table's ``vref`` and ``mode`` for the
codeword's step count n (entry n - 1 of the table, so the first reread uses
entry 0). The entry goes to retry out. The block issues at most one command
per cycle.

Sequencer contract. ``chn_die_ready[d]`` high means that the sequencer's
one-command retry slot for die d is empty. An issue is captured whenever
``chn_issue_valid`` is high; there is no ready. After capturing an issue for
die d, the sequencer holds it, drives ``chn_die_ready[d]`` low from the next
cycle, runs the retry when the die is free, and raises ``chn_die_ready[d]``
again only when the slot is empty, after at least one cycle low. The
sequencer's ordinary reads do not
change ``chn_die_ready``, so an issue that reaches the pins after the die has
started other work is still kept.

Hold-off. After issuing to die d, the block issues nothing more to die d
until its registered ``chn_die_ready[d]`` has been seen low, and then high
again. A die therefore receives at most one issue per rise of its ready bit.
The sequencer returns the reread, as a normal codeword with the same
``in_seq``, through the decoder cluster to the intake port.

Purge. A queue entry whose codeword has timed out is removed, and never
issued. Let X be the edge on which the head times out (Hole timer). The
head's issue is granted one cycle after its die's ready bit is seen, and it
still reaches the pins if the grant falls in the cycle that ends with edge X
or earlier. For a head that waits only for its die, the issue therefore
reaches the pins when ``chn_die_ready`` is high in the cycle that ends with
edge X-1, and never when it first rises in the cycle that ends with X or
later. An issue that still goes out ends the hold-off of its die normally,
and its reread is dropped on return.

Release
-------

Codewords leave in sequence order on an AXI4-Stream interface. A beat
transfers on a rising edge where ``rel_tvalid`` and ``rel_tready`` are high.
Once ``rel_tvalid`` is high, it and the beat stay unchanged until accepted.
Every codeword leaves as exactly 16 beats, with ``rel_tlast`` on beat 15.
``rel_tvalid`` may fall between beats of one codeword when the beats are not
yet available.

The head entry is released when it is held, arriving or dead. The release of
an arriving head starts once its first beat is written, and never overtakes
the intake. A dead codeword leaves as 16 beats of zero data.

Throughput. With every codeword passing, ``in_valid`` and ``rel_tready`` held
high, at least 990 beats are accepted on intake and at least 990 leave on the
release port in every 1,000 consecutive cycles after the first beat has left.
A release read that meets a write on its bank slips one cycle, which costs at
most one beat per change of phase between the two streams.

.. list-table:: ``rel_tuser`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Valid on
     - Description
   * - 15:0
     - seq
     - every beat
     - Sequence number.
   * - 31:16
     - tag
     - every beat
     - ``in_tag`` of the latest accepted arrival, 0 if none arrived.
   * - 39:32
     - offset
     - every beat
     - ``in_offset`` of the latest accepted arrival, 0 if none arrived.
   * - 43:40
     - step
     - every beat
     - Rereads requested for this codeword.
   * - 44
     - uncorrectable
     - every beat
     - Failed with the step limit reached. Data is zero.
   * - 45
     - timeout
     - every beat
     - Released by the hole timer. Data is zero.
   * - 46
     - crc_error
     - tlast beat only
     - The CRC recomputed on the way out differs from the one computed at
       intake. 0 on other beats and on dead codewords.

The DMA must take ``crc_error`` from the accepted tlast beat before it
completes the codeword. It identifies the command of a timed-out codeword by
its sequence number, because a codeword that never arrived has no tag.

The CRC is CRC-32 as used by IEEE 802.3 (reflected, polynomial 0x04C11DB7,
initial value and final XOR 0xFFFFFFFF) over the 1024 bytes of the codeword in
intake byte order. It is not visible at the ports; only the comparison is.

Credits. One credit is returned for each codeword released: ``cred_valid`` is
high for one cycle, with ``cred_seq``, in the cycle after its tlast beat is
accepted. The head advances on the edge after the one that accepts the tlast
beat, which is the edge that ends the credit's cycle.

A core reset can cut a codeword short on the release port. The DMA must
discard a codeword that has no tlast beat accepted by e2 (Clocks and resets).

Hole timer. The timer counts cycles while the head entry is in retry wait or
retry out, or is empty while at least one younger entry of the window is
occupied. It clears when the head advances or the condition ends. When it
reaches the hole timeout, the head becomes dead with ``timeout`` set. A reread
that returns after that is outside the window and is dropped. With
``rel_tready`` high and every older codeword gone, the first zero beat is
taken 13 cycles after the edge on which the head times out when the codeword
never arrived. It is taken 14 cycles after that edge when the codeword had
arrived, because its tag and offset are then read from the slot table, and
one cycle later for each cycle in which that read waits for an intake write.

Release latency. With a codeword at the head, every older codeword gone and
``rel_tready`` high, its first beat leaves no more than 8 cycles after its
last beat is accepted on intake, when no bank is written by another codeword
at the same time. The figure is the signed difference of the two cycles, and
it is negative when the release starts before the last beat has arrived.

Register ring
-------------

The ring carries 8-bit symbols. Frames are 7 consecutive symbols with
``ring_in_valid`` high. Symbols that do not belong to a frame for this node
leave on ``ring_out_valid``/``ring_out_data`` one ``ring_clk`` cycle later,
unchanged.

.. list-table:: Frame
   :header-rows: 1

   * - Symbol
     - Request
     - Response
   * - 0
     - destination node, ``0x21`` for this block
     - ``0x00`` (the ring master)
   * - 1
     - bit 7 = 0, bit 6 = write, bits 5:0 = 0
     - bit 7 = 1, bit 6 = write, bits 5:2 = 0, bits 1:0 = status
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, least significant byte first
     - read data, or the write data echoed

A frame whose symbol 0 is ``0x21`` is taken off the ring (not forwarded) and
executed in the core domain through a request/acknowledge handshake. When it
completes, the node sends the response frame. Status 0 is done, 1 means the
core was in reset and nothing was executed (read data 0), 2 means an unmapped
address or a write to a read-only register (nothing written). The ring master
keeps one frame on the ring at a time: it sends the next frame only after the
response to the previous one has returned. Symbols that arrive while the node
is sending its response are dropped.

A core reset never corrupts a response: the core half of the handshake is
reset by the ring reset, and answers status 1 while ``rst_n`` is low.

Register map
------------

The register file runs on ``clk`` and is reached only through the ring node.
Registers are 32 bits wide and are addressed by the 8-bit address in symbol 2
of a frame. Bits that no field covers read as 0 and ignore writes, and a
write always writes the whole register. Every register takes its reset value
while the core is in reset (``rst_n``). A ring reset leaves them as they are.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - 31:0
     - id
     - RO
     - 0x52524D01
     - Block identifier and version.
   * - 0x01
     - STEP_LIMIT
     - 3:0
     - limit
     - RW
     - 8
     - Rereads allowed before a codeword is uncorrectable. A failing
       arrival whose step count is at or above the limit goes dead, so 0
       allows none. The limit is read when the first beat of a failing
       arrival is decided, so a write changes nothing for codewords already
       waiting or out for reread until their next failing return.
   * - 0x02
     - HOLE_TIMEOUT
     - 23:0
     - timeout
     - RW
     - 200000
     - Hole timer limit in ``clk`` cycles. The head times out at the end of
       the limit-th cycle of a hole, and limits 0, 1 and 2 all act at the end
       of the second. The timer compares its count with the limit in every
       cycle from the second cycle after a write, so a limit written below
       the running count times the head out on the third ``clk`` edge after
       the write.
   * - 0x03
     - ERROR_INJECT
     - 0
     - arm
     - RW
     - 0
     - Arms one bit flip. For every accepted passing codeword, arm, beat and
       bit are sampled on the third edge after the edge that takes its first
       beat, so a write that executes on the second edge is seen. The first
       such codeword that finds arm set gets the flip, after its intake CRC
       is computed, so that it leaves with ``crc_error`` set. The block
       clears arm only on the edge after a sample that found it set.
       Writing 0 disarms.
   * -
     -
     - 4:1
     - beat
     - RW
     - 0
     - Beat of the codeword that is flipped (0 to 15).
   * -
     -
     - 13:5
     - bit
     - RW
     - 0
     - Bit of that beat that is flipped (0 to 511).
   * - 0x04
     - HEAD
     - 15:0
     - head
     - RO
     - 0
     - Sequence number of the next codeword to be released.
   * - 0x10 + n
     - POLICYn (n = 0 to 15)
     - 7:0
     - vref
     - RW
     - 8 * (n + 1)
     - Read-voltage offset sent on ``chn_issue_vref`` with reread n + 1.
   * -
     -
     - 9:8
     - mode
     - RW
     - 0 for n < 4, 1 for n = 4 and 5, 2 for n > 5
     - Sent on ``chn_issue_mode`` with reread n + 1. Value 3 is passed
       through unchanged. POLICY15 is storage only, because at most 15
       rereads are allowed.
   * - 0x20
     - ARRIVALS
     - 31:0
     - count
     - RO
     - 0
     - Codewords accepted, first reads and rereads.
   * - 0x21
     - FAILS
     - 31:0
     - count
     - RO
     - 0
     - Accepted codewords with ``in_pass`` = 0.
   * - 0x22
     - ISSUES
     - 31:0
     - count
     - RO
     - 0
     - Retry issues sent.
   * - 0x23
     - RELEASES
     - 31:0
     - count
     - RO
     - 0
     - Codewords released (tlast accepted).
   * - 0x24
     - UNCORRECTABLE
     - 31:0
     - count
     - RO
     - 0
     - Codewords released with ``uncorrectable``.
   * - 0x25
     - TIMEOUTS
     - 31:0
     - count
     - RO
     - 0
     - Codewords released with ``timeout``.
   * - 0x26
     - CRC_ERRORS
     - 31:0
     - count
     - RO
     - 0
     - Codewords released with ``crc_error``.
   * - 0x27
     - DROPS
     - 31:0
     - count
     - RO
     - 0
     - Arrivals dropped (outside the window or not expected).
   * - 0x28
     - PROTOCOL_ERRORS
     - 31:0
     - count
     - RO
     - 0
     - Beats with a misplaced or missing ``in_last``.

Counters count one event per cycle at most, saturate at 0xFFFFFFFF, and are
cleared only by a core reset. No read has a side effect. ARRIVALS, FAILS and
DROPS count on the edge after an arrival's decision edge (Intake),
PROTOCOL_ERRORS on the second edge after the beat, ISSUES on the edge on
which the sequencer captures the issue, and RELEASES, UNCORRECTABLE,
TIMEOUTS and CRC_ERRORS on the edge on which the head advances (Credits).

Every other address (0x05 to 0x0F and 0x29 to 0xFF) is unmapped. A read of an
unmapped address returns 0 with status 2. A write to an unmapped address or to
an RO register writes nothing and returns status 2. While the core is in
reset, every access returns status 1 and nothing is written.

An access is executed on one ``clk`` edge, on which the read value is sampled
or the write takes effect. Because the request passes a two-flop synchronizer,
that is the third or fourth ``clk`` edge after the ``ring_clk`` edge that takes
the last symbol of the request. A write has therefore taken effect before its
response frame leaves the node. The response to a read carries the
value sampled in that cycle, or 0 with status 1 or 2. The response to a write
echoes the 32 bits of write data with any status. If a ring reset cuts the
handshake after the core has executed a write, the write stands while its
response is lost. A frame sent again then writes the same value again, and for
ERROR_INJECT with arm set it arms a second flip once the first has been used.

Ring accesses that meet core updates of the same register in one cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Core update
     - Outcome
   * - ERROR_INJECT
     - the block clears arm on the edge after a sample that found it set
     - the ring write wins: the register takes the written value, and arm
       stays 1 if the write sets it. A write on the sampling edge keeps its
       beat and bit but loses its arm, and no flip follows from it.
   * - HEAD
     - the head advances on the edge after the one that accepts a tlast
       beat
     - the read returns the value before the advance
   * - Counters
     - increment
     - the read returns the value before the increment
   * - POLICYn
     - an issue loads the entry into ``chn_issue_vref`` and
       ``chn_issue_mode``
     - the issue carries the entry before the write
   * - STEP_LIMIT, HOLE_TIMEOUT
     - the step decision of a failing arrival, the hole timer
     - both use the value before the write
   * - Any register
     - core reset
     - the reset wins, nothing is written and the response has status 1

ID, STEP_LIMIT, HOLE_TIMEOUT and POLICYn are changed by nothing but ring
writes and the core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - holding bank
     - intake write and release read of the same bank in one cycle
     - the write goes first, the read slips one cycle
   * - descriptor memory
     - enqueue and issue in one cycle
     - the enqueue goes first, the pick waits one cycle
   * - slot table
     - intake write and a release or enqueue read of one slot
     - the write goes first; a read after it returns the new value
   * - ring entry
     - arrival and hole timeout for the head in one cycle
     - the timeout wins; the arrival is dropped
   * - ring entry
     - arrival and retry issue of one entry in retry wait
     - the order is free. The arrival, which can only be a copy because the
       reread has not been issued, is dropped or accepted as the reread.
   * - ring entry
     - release of the head and a new arrival for the same slot
     - the arrival is outside the window until the head has advanced
   * - register
     - ring write and a core reset in one cycle
     - the reset wins; the response says status 1
   * - counter
     - increment and ring read in one cycle
     - the read returns the value before the increment
