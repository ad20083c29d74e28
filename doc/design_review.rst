Lieksa-RRM design review
========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets, and reported only faults they could
show with a failing case. Rows R1 to R12 are that review, and the design plan
carries their fixes. Rows N1 to N6 are the cases of a second review, and their
fixes are decisions of the Lieksa-RRM interface specification. No requirement
was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entries A and B are both for die 5 and its ready bit is high. A is
       granted at the end of a cycle, but the die is masked only from the
       issue register, so B is picked in the next cycle and die 5 gets two
       commands for one ready. Masking from the combinational pick would
       stretch the pick to about 1,190 ps at the slow corner.
     - high
     - The mask starts at the grant register. The same-die matrix blocks the
       granted die in the next cycle, then a per-die mask holds it until its
       ready bit has fallen and risen. The pick path is about 800 ps at RVT
       and gets LVT or SLVT cells. ``RETRY_DEPTH`` is at most 32.
     - Bench checker for a second issue, in every run. Sign-off timing of
       the routed design at SS (release 1.2, run 39: setup +2.1 ps over all
       paths; release 1.1, run 34: +4.3 ps; release 1.0, run 29: +18.9 ps).
   * - R2
     - ``rel_tready`` is registered at its pin. Beat n is on the pins and
       tready falls in cycle t. The block still sees the high value of cycle
       t-1 and loads beat n+1, and beat n is lost. Holding each beat a cycle
       instead halves the rate.
     - high
     - ``rel_tready`` is the one input not registered at its pin. It enables
       the output and skid registers through a tree of about 4 levels, about
       430 ps of its 550 ps.
     - Bench runs ``backpressure`` and ``throughput``. Sign-off timing of
       the ``rel_tready`` paths on the routed design (runs 29 and 34, no setup miss
       at SS).
   * - R3
     - ``in_ready`` must fall for a full queue before ``in_pass`` of the
       codeword is known. With entries kept across steps, 32 entries are
       issued, the queue is full, ``in_ready`` is low, and the 32 rereads
       that would free them wait behind it.
     - high
     - A queue entry frees at issue and the step stays in the ring entry. A
       failing reread enters the queue again. The ``in_ready`` rule itself
       was replaced by the fix of N1.
     - Bench run ``queue_full``.
   * - R4
     - After a core reset an old seq 12 still in flight lands in the empty
       ring and is released as the new seq 12 without an error. After a hole
       timeout, a late reread with 10-bit sequence numbers, which wrap in
       16 us, is taken for a codeword 1,024 numbers later.
     - high
     - Sequence numbers are 16 bits and checked in full. A released codeword
       purges its queue entry. The core reset rule is the fix of N4.
     - Bench runs ``core_reset`` and ``hole_timeout``. Murphi message model.
   * - R5
     - Each rail has one bump per 5,000 um2, half the density of the
       reference point. Scaled from it, static IR is about 3.1 to 3.3% at
       1.25 times the estimated 85 to 90 mW, above 3%. The drop is spreading
       in the top metals and even over the block, and local patches cannot
       remove it.
     - high
     - Budget 2.0% for the bumps through M8 and M9 and 0.4% from M7 down.
       Size M8 and M9 over the whole block. Check IR on the placed design
       before routing.
     - IR runs on the ``workload`` activity, both rails, before and after
       each grid change (IR change table; run 18: VDD 2.10%, VSS 1.99%; run 25:
       VDD 2.70%, VSS 2.47% at the slot tables; run 29: VDD 2.02%, VSS
       2.25%; run 34: VDD 2.02%, VSS 2.07%; run 39: VDD 2.02%, VSS 2.07%,
       met).
   * - R6
     - The core raises acknowledge with read data, and ``rst_n`` asserts a
       few cycles later and clears both while the ring side, two synchronizer
       stages behind, is still sampling. A short core reset also executes the
       old request again.
     - medium
     - The core half of the handshake is reset by the synchronized
       ``ring_rst_n`` and answers status 1 while the core is in reset.
     - Bench runs ``ring_access`` (a core reset at each handshake phase) and
       ``ring_reset``.
   * - R7
     - Reads from banks 0 and 1 pass a register in channel A and one in
       channel B, reads from banks 2 and 3 only the one in channel B. Beats 1
       and 2 reach the east mux in the same cycle and one is lost. Writes
       have the same skew.
     - medium
     - Every bank has the same write latency and the same six-cycle read
       latency. The design plan gives the cycles per bank.
     - Bench runs ``throughput`` and ``bank_conflict``.
   * - R8
     - The 8-cycle release latency cannot hold in ordinary out-of-order
       traffic. With two older codewords still to send, the first beat waits
       for their 32 beats.
     - medium
     - The latency is defined with the codeword at the head, every older one
       released and ``rel_tready`` high.
     - Bench run ``latency``.
   * - R9
     - With a quarter of reads failing, each failing codeword crosses intake
       twice, and output is at most about 80% with intake full. The credit
       window also closes unless rereads return within about 1,000 cycles.
     - medium
     - The workload holds ``in_valid`` and ``rel_tready`` high, returns
       rereads within 500 cycles, and counts every SRAM as active in the IR
       power.
     - Bench run ``workload`` and its power figure.
   * - R10
     - A core sized at 53% from synthesis ends near 58 to 60% routed. Scan
       flops add about 800 um2, SRAM hold buffers (about 11,000 cells) about
       820 um2, and taps and repair more, over 30% in all.
     - medium
     - Utilization is measured on the routed design. The core is sized from
       the predicted routed area and checked again at placement.
     - Project utilization script on the placed and routed designs (run 29:
       47.9% placed, 52.2% routed; run 34: 48.0% placed, 53.0% routed;
       run 39: 47.9% placed, 52.9% routed).
   * - R11
     - The 3.75 um gap between banks 1 and 2 holds no row after the 2 um
       halos. The clock and reset port buffers cannot sit at their pins, which
       leaves a 168 um trunk without buffers.
     - medium
     - Banks 1 and 2 abut. ``clk`` and ``rst_n`` enter at the south mouth of
       channel A or B.
     - Project floorplan check (pin sides, keep-outs). Clock slew and skew on
       the routed design (run 29: clock slew 42.0 ps at TT; run 34: 48.4 ps;
       run 39: 48.4 ps, met).
   * - R12
     - The ring lookup in I1 goes from the west region to a ring in the east
       and back, about 560 um, about 1.0 ns at RVT.
     - medium
     - The ring sits in the middle of the north strip, and the lookup takes
       two cycles (request in I1, result in I2).
     - Sign-off timing of the routed design at SS (runs 29 and 34, no setup
       miss).
   * - N1
     - The retry queue is full of entries whose dies are not ready. The
       rereads that would empty those dies' sequencer slots come back behind
       a failing codeword that intake holds because the queue is full, and no
       die frees.
     - high
     - Intake never stalls on the queue, and ``in_ready`` is high whenever
       the core is out of reset. A failing codeword waits in its ring entry
       (retry wait) and enters the queue, oldest first, as entries free.
     - Bench run ``queue_full``.
   * - N2
     - The block issues to die d while its ready bit is high. Before the
       issue arrives, the sequencer starts an ordinary read on d, and the
       issue is lost. The block still sees ready fall and rise and takes the
       retry as done.
     - high
     - Sequencer contract. ``chn_die_ready[d]`` reflects only the sequencer's
       one-command retry slot for die d. An issue is always captured, ready
       falls the cycle after capture, and stays low until the slot empties.
     - Bench checker in every run, with the bench's sequencer model keeping
       the slot rule.
   * - N3
     - Traffic stops with the head not yet requested by the splitter. The
       hole timer runs through the idle time and releases the head as timed
       out. The real codeword then arrives behind the window and is dropped.
     - high
     - The timer runs only while the head is in retry wait or retry out, or
       is empty with a younger entry occupied. It clears when the head
       advances or the condition ends.
     - Bench run ``hole_timeout``, with an idle gap longer than the timeout.
   * - N4
     - A core reset comes while seq 12 is in the decoder cluster. After the
       reset, 12 is inside the new window, and the old codeword is accepted
       and released as new data.
     - high
     - No drain. Upstream discards all pre-reset work before ``rst_n`` is
       released, and sequence numbers restart at 0.
     - Bench run ``core_reset``, with old sequence numbers below 64 withheld
       after the reset.
   * - N5
     - A codeword fails on its first read and never returns. Its slot still
       holds the tag of the codeword 64 numbers earlier, and the timed-out
       codeword is released with that command's tag.
     - high
     - Tag, offset and die are recorded on the first beat of every accepted
       arrival, failing ones included. A codeword that never arrived carries
       tag 0 and offset 0, and the DMA identifies it by its sequence number.
     - Bench run ``hole_timeout``.
   * - N6
     - ``rel_tuser`` was sampled on the first beat, but ``crc_error`` is
       known only at the last. A DMA that follows the first rule misses a CRC
       error.
     - medium
     - Each field has its own validity. ``crc_error`` is valid on the tlast
       beat only, and the DMA samples it on the accepted tlast beat. The
       other fields are valid on every beat.
     - Bench run ``crc_inject``.
