Lieksa-RRM design plan
======================

Lieksa-RRM is the read-retry and ordered-release manager of the 16-channel SSD
controller. It sits between the LDPC hard-decoder cluster and the host DMA.
Every 1 KiB codeword enters on the west edge as 16 beats of 512 bits. Passing
codewords wait in a 64 KiB holding buffer, failing ones are reread through the
channel sequencers on the north edge, and every codeword leaves on the east
edge in sequence order. The block is one flat level, ``lieksa_rrm``, in ASAP7
at 1.0 GHz, with about 47,000 instances and eleven SRAMs.

The ports and registers are fixed in the Lieksa-RRM interface specification.
This plan covers the structure behind them, the floorplan and the clocking.
Figures marked *(estimate)* are derived here before synthesis. Measured
figures come only from runs.

Data flow
---------

- Intake registers each beat at the west pins. On the first beat of a codeword
  it looks up the ring entry of the sequence number and decides whether the
  codeword is accepted and whether it passed.
- A passing codeword is written beat by beat into its holding slot. Its CRC-32,
  tag and offset go to the slot table.
- A failing codeword is not written. Its tag and offset still go to the slot
  table, its ring entry goes to retry wait, and it enters the retry queue when
  a queue entry frees.
- The retry scheduler picks the oldest queue entry whose die is ready and sends
  a reread or a soft read to the channel sequencers. The result returns through
  the decoder cluster as an ordinary codeword with the same sequence number.
- The releaser follows the head of the reorder ring. It reads the head codeword
  from the holding buffer, rechecks its CRC, sends it on the AXI4-Stream port
  and returns a sequence credit to the command splitter.
- The register ring node runs on its own clock and gives access to the retry
  policy, the timeouts and the counters.

Rates and sizes
---------------

One beat moves in and one out every cycle. With 16 beats to a codeword, one
codeword crosses each port every 16 cycles, and each port carries
64 B x 1 GHz = 64 GB/s. The 16 ONFI channels at 3.6 GT/s deliver
16 x 3.6 GB/s = 57.6 GB/s of first reads. Intake is 64 / 57.6 = 1.11 times
the channel rate, which leaves about 11% for reread returns.

- Holding buffer. 64 slots x 16 beats x 64 B = 64 KiB in four banks of 256
  lines of 512 bits. At full rate each bank sees one write and one read every
  four cycles, and a single-port SRAM is busy half the time.
- Sequence numbers are 16 bits and are checked in full. At one codeword every
  16 cycles they wrap after 65,536 x 16 cycles, about 1.05 ms.
- The credit window of 64 sequence numbers spans 64 x 16 = 1,024 cycles of
  full-rate traffic. A reread that takes longer closes the window and intake
  idles. This costs throughput, never correctness.
- The retry queue has ``RETRY_DEPTH`` entries. We allow 24 to 32, because the
  descriptor SRAM has 32 words and the one-cycle pick has no slack left for 48
  (Lieksa-RRM design review, row R1). Trial synthesis gave 85,411 cells at 32
  and 78,963 at 24, so the block is built at 24, the setting nearest the
  planned 47,000. The count stays well above the plan at either setting; the
  run records give the split.
- When a fraction f of first reads fail and their rereads pass, intake carries
  1 + f codewords for each one released. With f = 0.25 and intake at full
  rate, release runs at 1 / 1.25 = 80%.

Units
-----

========================  ============================================  =====================
Unit                      Job                                           Storage
========================  ============================================  =====================
``rrm_intake``            Port registers, beat counter, first-beat      flops
                          sideband, ring lookup, pass and fail split,
                          protocol checks
``rrm_crc32``             CRC-32 over one beat per cycle, at intake     flops
                          and in the releaser
``rrm_holding_buffer``    Four banks, write and read registers,         8 x 256x256 SRAM
                          two-level read mux
``rrm_slot_table``        CRC, tag and offset of each slot (56 bits)    2 x 64x28 SRAM
``rrm_retry_scheduler``   Age-ordered queue, enqueue from retry wait,   32x46 SRAM for
                          die-ready registers, one-cycle pick, die      descriptors, valid,
                          hold-off, policy lookup, issue registers      age and same-die
                                                                        matrices in flops
``rrm_reorder_ring``      64 entries by ``seq[5:0]`` with state, step   flops
                          and die, head pointer, hole timer
``rrm_releaser``          Head read, CRC recheck, output buffer,        flops
                          output and skid registers, ``rel_tuser``,
                          credits
``rrm_regs``              Register map, counters, error injection,      flops
                          core half of the ring handshake
``rrm_ring_node``         Frame parse and forward on ``ring_clk``,      flops
                          ring half of the handshake
========================  ============================================  =====================

SRAMs, clock gates and synchronizers sit behind the wrappers
``rrm_sram_256x256``, ``rrm_sram_64x28``, ``rrm_sram_32x46``,
``rrm_clock_gate`` and ``rrm_sync``. The kit ships no simulation model for
``fakeram7_64x28``, and the testbench carries one of its own.

Holding slots and bank mapping
------------------------------

The command splitter keeps at most 64 sequence numbers outstanding. The ring
entry and the holding slot of a codeword are therefore both ``seq[5:0]``, and
no free list is needed. Beats are striped across the banks:

- beat ``b`` of slot ``s`` is in bank ``b[1:0]`` at line ``{s, b[3:2]}``
- a bank holds 64 slots x 4 beats = 256 lines, the depth of one SRAM
- the lower 256 bits of a beat are in one SRAM of the pair, the upper 256 bits
  in the other

A full-rate stream visits banks 0, 1, 2, 3, 0 and so on, for writes and reads
alike. When a write and a read meet on one bank, the write goes first and the
read slips one cycle. From then on the read stream runs one bank behind the
write stream and both rotate in step. Two continuous streams meet only once.

=====  ============  ==============
Cycle  Write bank    Read bank
=====  ============  ==============
t      0             0, slips
t+1    1             0
t+2    2             1
t+3    3             2
=====  ============  ==============

A slip costs one read cycle. The throughput goal of 990 beats per 1,000 cycles
on each port leaves room for 10 slips per 1,000 cycles, and a slip happens only
when a stream restarts after a gap.

Pipeline
--------

Cycle 0 is the cycle in which beat 0 of a codeword is on the west pins with
``in_valid`` and ``in_ready`` high. Edge n ends cycle n.

=======  ====  ===============================================================
Stage    Edge  Registered
=======  ====  ===============================================================
I0       0     Port register, beat and sideband
I1       1     Beat counter, CRC data term, lookup request at the ring
I2       2     Lookup result with the beat (accept, pass, drop)
write    3     Bank write register in the bank's channel, ring entry updated
SRAM     4     Beat written
=======  ====  ===============================================================

The reorder ring sits in the middle of the north strip. The lookup takes two
cycles, one leg to the ring and one back. A single-cycle lookup from the west
region to a ring in the east and back is about 560 um, about 1.0 ns at RVT
(design review, row R12). The ring updates the entry at edge 3 to arriving,
retry wait or dead, and a second arrival for the same slot comes at least 16
cycles later.

The intake CRC takes each beat from the I0 register. Its 512-bit data term is
registered and its 32-bit state term closes in one cycle, which makes the CRC
valid two cycles after the last beat leaves I0. For beat 15 accepted in cycle
15 this is cycle 18, when the slot table write of CRC, tag and offset is
presented. The slot table takes this write for every accepted arrival, and a
failing one writes a CRC that is never used. ``ERROR_INJECT`` flips its bit on
the write path to the holding buffer, after the CRC tap.

Holding buffer
~~~~~~~~~~~~~~

Every bank has the same write latency and the same read latency (design
review, row R7). Cycle t is the cycle in which the request is presented. A read
may be presented from the cycle after the write of its beat.

======  =======  ==============  ==========
Bank    Channel  Write register  SRAM write
======  =======  ==============  ==========
0       A        edge t          edge t+1
1       A        edge t          edge t+1
2       B        edge t          edge t+1
3       B        edge t          edge t+1
======  =======  ==============  ==========

=========================  ==============  ==============
Read stage                 Banks 0 and 1   Banks 2 and 3
=========================  ==============  ==============
Request register           edge t, A       edge t, B
SRAM read                  edge t+1        edge t+1
Bank read register         edge t+2, A     edge t+2, B
Channel 2:1 mux register   edge t+3, A     edge t+3, B
Channel B stage register   edge t+4, B     edge t+4, B
East 2:1 mux register      edge t+5        edge t+5
Data valid                 cycle t+6       cycle t+6
=========================  ==============  ==============

Both channel B stage registers sit in channel B. The data of banks 0 and 1
passes one of them on its way east and the data of banks 2 and 3 passes the
other, and the east mux sees both streams at the same depth.

Release and latency
~~~~~~~~~~~~~~~~~~~

The releaser starts the head codeword as soon as its first beat is written,
and its reads stay behind the intake writes beat by beat. It follows the
intake's write progress (slot, beats written, CRC written) rather than the ring
state, so it never reads a beat before its write. The holding buffer cannot
stall, so the releaser issues a read only when its output buffer has room for
every beat already in flight. The buffer holds twelve beats: nine for the read
loop from the issue decision to the output register, and the rest for the
tlast beat, which waits until the recheck CRC of its codeword is final.
``rel_tready`` drives only the output register enables, the valid flag and the
buffer's read pointer and count.

==============================================================  =====
Event, head codeword, older ones gone, ``rel_tready`` high       Cycle
==============================================================  =====
Beat 0 accepted at the west pins                                 0
Write of beat 0 presented, ring entry arriving                   3
Head state registered in the releaser                            4
Codeword prepared, tag and offset read from the slot table       5, 6
Read of beat 0 presented to the holding buffer                   8
Beat 0 read data valid, into the output buffer                   14
Beat 0 in the output register, ``rel_tvalid`` high               16
Beat 15 accepted at the west pins                                15
Latest first beat allowed (last beat + 8)                        23
==============================================================  =====

The first beat leaves about one cycle after the last beat arrives; the bench's
``latency`` run measures 2 cycles as its worst over 36 samples (commit
173962c). A releaser that waited for beat 15 to be written would send its
first beat more than 8 cycles after the last one, so the early start is
required.

Retry pick
~~~~~~~~~~

Cycle p is the cycle in which ``chn_die_ready`` is on the north pins.

=====  ====================================================================
Edge   Registered
=====  ====================================================================
p      Die-ready register at the pins
p+1    One-hot grant. Each valid entry selects its die's ready bit (64:1 by
       a 6-bit die held in flops), and the age matrix picks the oldest
       eligible entry
p+2    Descriptor SRAM address, entry valid cleared, per-die mask set
p+3    Issue registers, with vref and mode from the policy entry of the
       codeword's step
=====  ====================================================================

The issue is on the pins in cycle p+4, and the sequencer drops the die's ready
bit from cycle p+5. In cycle p+2 the same-die matrix, written at enqueue and
ANDed with the grant register, blocks every entry of the granted die, the
granted one included. From cycle p+3 the per-die mask holds the die until its
registered ready bit has been seen low and then high. Neither block is on the
pick path itself.

The pick path is about 800 ps at RVT at the slow corner *(estimate)* and gets
LVT or SLVT cells. A cycle in which an enqueue write takes the descriptor SRAM
port grants nothing. The queue is filled from ring entries in retry wait,
oldest sequence number first. The enqueue reads the tag and offset from the
slot table, and the die is kept in the ring entry.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

- ``in_*``, ``rel_*`` and ``cred_*`` have 450 ps outside the block, leaving
  550 ps inside. Every one of them is registered at its pin except
  ``rel_tready``.
- ``chn_*`` has 650 ps outside, because the sequencers sit at the far channel
  edge with no room for repeater flops. The 350 ps left inside must cover the
  pin buffer, the flop and 30 ps of uncertainty. The north port flops are
  placed within about 40 um of their pins.
- ``rel_tready`` must enable the output and skid registers in the cycle it
  arrives (design review, row R2). These are two registers of 512 data, 47
  ``rel_tuser`` and one tlast bit, about 1,120 enables. A tree of fanout 6
  reaches 6^4 = 1,296 loads in 4 levels, about 430 ps *(estimate)*, which
  leaves about 120 ps of the 550 ps for setup and uncertainty.

Floorplan
---------

The core is about 310 x 194 um (60,140 um2, aspect 1.60). The eight large
SRAMs take 8 x 33.25 x 84 um = 22,344 um2 and the three small ones
2 x 14.63 x 6 + 6.08 x 11.2 = 244 um2. The macros fill 37.6% of the core and
drive the plan.

- Utilization is standard cells (without fill and decap) plus macros over the
  core, measured on the routed design. At 53% the core holds 31,874 um2, which
  leaves 9,286 um2 for routed standard cells.
- Scan flops, SRAM hold buffers, tap cells and repair add 30% or more to the
  synthesized cell area (design review, row R10). We size the core for at most
  about 7,100 um2 from synthesis *(estimate)*, an average of 0.15 um2 over
  47,000 instances, and check it again at placement. If trial synthesis gives
  more, the core grows in x.
- A bank is a column of its two SRAMs stacked 0.96 um apart (20 M4 tracks),
  2 x 84 + 0.96 = 168.96 um, flush with the south edge; the north-strip
  SRAMs stand the same gap above their bank column. Abutted, the upper
  SRAM's lowest pin lay within M4 spacing of the lower SRAM's M4
  obstruction, and the router left a marker at each of the seven stacks
  (run 18). With a 2 um halo this leaves a north strip of about 23 um.
- Channel A holds about 2,600 flops (two write registers, two bank read
  registers, the mux register), about 940 um2 as scan flops, in about
  31 x 168 um between halos *(estimate)*. Channel B adds the two channel B
  stage registers, about 3,600 flops in all.

==========  ============  ======================================================
x (um)      Region        Contents
==========  ============  ======================================================
0 to 60     west          Intake port registers, CRC tree, intake control
60 to 93    bank 0, MY    Pins face east
93 to 128   channel A     Write and read registers and channel mux of banks
                          0 and 1
128 to 161  bank 1, R0    Pins face west
161 to 194  bank 2, MY    Pins face east, abutting bank 1 back to back
194 to 229  channel B     As channel A for banks 2 and 3, both channel B stage
                          registers
229 to 262  bank 3, R0    Pins face west
262 to 310  east          East mux register, CRC recheck tree, output buffer,
                          output and skid registers, credits
0 to 310    north strip   Die-ready and issue registers under their pins, retry
            (y 171-194)   scheduler and descriptor SRAM, reorder ring and slot
                          table SRAMs near the middle
==========  ============  ======================================================

Banks 1 and 2 abut because a 3.75 um gap between them would hold no row after
the halos (design review, row R11). The write bus runs east on M6 from the west
region over bank 0 to channel A, and over banks 1 and 2 to channel B. The read
bus runs from channel A over banks 1 and 2 to channel B, and over bank 3 to the
east region.

========  ==============================  ====  =====
Edge      Ports                           Pins  Layer
========  ==============================  ====  =====
west      ``in_*``                        562   M4
east      ``rel_*``, ``cred_*``           579   M4
north     ``chn_*``                       121   M5
south     ``clk``, ``rst_n``,             55    M5
          ``ring_*``, ``scan_*``
========  ==============================  ====  =====

On the west edge 562 pins over 194 um need one pin every 0.35 um, about every
seventh M4 track, and the east edge is similar. ``clk`` and ``rst_n`` enter at
the south mouth of channel A or channel B, whichever is nearer the centroid of
the clock sinks after placement. The ring node's 99 registers sit in an
exclusive region along the south edge of the west region, over the ring pins,
so that ``ring_clk`` has short leaves.

Every macro keeps cells 4 um off its pin face, 2 um beyond the 2 um halo. The
pins stand on every third M4 track, and each needs its stub, a via landing and
end-of-line space before it turns. With cells against the pins, the router
left M4 spacing markers beside bank 0. The keep-out leaves channels A and B
27 um of rows.

From global routing to the end of detailed routing, every macro face also
carries a routing obstruction on M2 and M3, at least 0.1 um wide
(``flow/keepouts.tcl``). The macros obstruct M1 to M3 over their whole area,
and runs 31 and 33 each ended detailed routing with one M2 spacing marker at a
bank SRAM's west face: a net ran up the M3 track 27 nm outside the face, legal
for its wire, while the M2 end of its via came 13 nm from the macro. The
strip's outer edge lies 8 nm inside the wire of the last track it covers, so
the first free track keeps about 30 nm between its via end and the strip,
over the 25 nm line-end spacing. The final stage takes the strips out before
the database, DEF and GDS are written.

``rel_tready`` enables about 1,100 output register bits, all along the east
edge. The place stage builds its tree by script from a strong trunk buffer at
the root gate: three levels of fanout 6 below it, each buffer at the centre of its group
of loads, held against repair until placement ends.

The hot spots are the two CRC trees, the 512-bit read muxes and the read
registers beside the SRAM pins. They lie in the west region, channels A and B
and the east region.

Clocking
--------

- ``clk`` at 1.0 GHz is one tree from its south pin up the channel, on M5 and
  above. A buffer at the pin drives the trunk to the tree's root. The clock
  gates form the tree's upper level, clustered within 40 um, and register
  leaves hold at most 20 flops within 25 um. The router puts leaf nets on
  the signal layers, where a wider leaf no longer matches the M5 estimate
  that the tree is built with.
- The builder does not always keep a leaf within 25 um: on run 18 two leaves
  behind the holding buffer's clock gates spanned 92 and 109 um and set the
  clock slew at TT over 60 ps. Every clk leaf whose register pins span more
  than 50 um is grouped within 20 um, and each group away from the leaf
  buffer gets a buffer of the leaf buffer's size on the net that feeds the
  leaf buffer, so that it stays at the leaf's level.
- The tree builder's own delay chains are taken out. It balances the gated
  subtrees against the free registers on its own latency estimate, which
  leaves out the clock gate and the load of small subtrees, so its chains
  left the tree 160 ps wide at the slow corner.
- The SRAM clock pins come off the clock before the tree is built, so that
  the tree builder does not give them a tree of their own. Afterwards each
  SRAM gets a leaf buffer fed by the same net as the nearest free register
  leaf, and it is balanced with the registers.
- The tree is balanced on timed arrivals at the slow corner. Walking down
  from the root, a branch whose latest sink is early gets its delay once, at
  its own input, so that one buffer serves a whole gated subtree or branch.
  The latest sink is the target, and every delay buffer is listed with its
  branch and reason in the clock stage's ``clock_delays.rpt``. The skew
  target is 80 ps, measured by a project script over the register and SRAM
  clock pins on the routed design's extracted parasitics, written out and
  read back for each corner as sign-off reads them.
- Hold is repaired after the tree on placement estimates, with a 10 ps
  margin at the slow and fast corners. Once routed, the leaf nets move hold
  by up to 60 ps, and the stock repair does not finish on routed parasitics.
  The global-route stage therefore gives every endpoint still short of its
  margin a chain of HB4xp67 delay cells, no longer than the endpoint's setup
  slack allows, and the preroute stage tops the margins up once more after its
  last setup repair, before detailed routing.
- The hold goal is 5 ps at every corner, on top of the 8 ps hold uncertainty,
  so that flat timing at the top, which reads hold a few ps worse than the
  block alone, keeps a margin. The margins before routing are set by endpoint
  class from how far extraction moved hold on run 29 (record of run 31):
  30 ps for input port registers and SRAM input pins, whose
  hold fell by up to 25 and 31 ps, and 14 ps elsewhere, where 95% of
  endpoints moved by less than 6 ps.
- Slew and capacitance are repaired with a 30% slew margin on each global
  route the design is timed on: in the groute and preroute stages, and in
  the route stage on the global route that the detailed router follows,
  which can take a net round a macro on M2 and M3 where the earlier routes
  did not (record of runs 36 to 39).
- The eco stage on the routed database takes the last endpoints 1 ps past
  what sign-off judges, setup to +1 ps at SS and hold to 6 ps, because
  sign-off's worst setup and hold, from its own extraction and reading of
  the constraints, came out 0.34 and 0.4 ps below the stage's worst
  (record of runs 36 to 39).
- ``ring_clk`` at 100 MHz is asynchronous to ``clk``. It clocks only the ring
  node and has a small tree of its own. The builder makes no sink clusters
  for it, so the registers of each wide leaf are grouped within 20 um and
  every group away from the leaf buffer gets a buffer of its own.
- In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` high.

Clock gates (``rrm_clock_gate``) are placed on each bank's write register and
read registers, the CRC pipelines, the retry entries, the output buffer and
skid register, and the policy table. Their test enable is ``scan_en``.

=========================================  ============  ==================================
Signals                                    Direction     Scheme
=========================================  ============  ==================================
``hs_req``                                 ring to core  Two-flop synchronizer
``hs_write``, ``hs_addr``, ``hs_wdata``    ring to core  Launched with the request at the
                                                         latest, held
                                                         until the acknowledge returns,
                                                         first sampled two ``clk``
                                                         edges after the request is
                                                         caught
``hs_ack``                                 core to ring  Two-flop synchronizer
``hs_status``, ``hs_rdata``                core to ring  Launched with the acknowledge,
                                                         held until the next request,
                                                         first sampled two ``ring_clk``
                                                         edges after the acknowledge is
                                                         caught
``ring_rst_n``                             ring to core  Reset synchronizer for the core
                                                         half of the handshake
=========================================  ============  ==================================

The data paths are bounded by a maximum delay of 1.0 ns, the faster period,
rather than cut. The data leaves on the same edge as its strobe, and the
bound is shorter than the two receiving-clock edges between the strobe's
first capture and the first sample of the data, so the data is settled when
it is sampled.

Scan
----

Every flop is a scan flop (SDFH, QN only, and the chains invert). There are 16
chains. Chains 0 to 14 are on ``clk`` and chain 15 holds the ``ring_clk``
flops. Chains are stitched after the clock tree, by placement within each
clock leaf. A chain takes the flops of one leaf in nearest-neighbour order and
then moves to the nearest leaf not yet visited, so that a shift path crosses
from one leaf to another only between groups. No chain ends on the first stage
of a synchronizer. A chain's scan-in and scan-out buffers stand at their
pins, and a connection from such a buffer to its chain's first or last flop
that is longer than 60 um gets BUFx4 repeaters along it. The design has
19,747 flops, so a ``clk`` chain holds
about 1,310 flops and a load takes about 13 us at 100 MHz. A project script
simulates a shift through every chain, and the floorplan check traces every
chain on the routed database.

Spare cells
-----------

Spare gates let a logic fault found after the masks are made be mended in
metal alone. The place stage adds them after global placement, before the
``rel_tready`` tree and the repairs, so that timing and routing see them from
the start.

- A cluster holds the mix that a small metal-only fix needs, in the two
  flavours the design mostly uses: NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2,
  AOI21x1 and OAI21x1 in LVT and RVT, INVx1 and BUFx2 in RVT, INVx4 and
  BUFx6f in LVT, one scan flop and a TIELO cell for each flavour, 21 cells.
- Every input is tied low to the cluster's tie cell of its flavour, and every
  gate output is open. The gates, the ties and the tie nets are
  ``dont_touch``. The flop's D is tied, its clock pin is on ``clk``
  (``ring_clk`` in the ring node), and it becomes an SDFH flop at the scan
  stage and joins a chain like every other flop. A spare flop therefore sits
  on a clock leaf from the start, and a metal-only change never reaches the
  clock tree. It is not ``dont_touch``, because the tree builder stops on a
  ``dont_touch`` sink.
- Every spare is named ``spare_<cluster>_<cell>``, the cluster being a
  region letter and an index: ``w`` west, ``a`` and ``b`` the bank channels,
  ``e`` east, ``n`` north strip and ``r`` the ring node fence. An ECO script
  and the ``[frozen]`` table's ``except`` list match them by the prefix
  ``spare_``.
- Clusters are placed region by region. Each region is cut into the fewest
  equal cells whose half-diagonal is within 24.5 um, and a cluster goes to
  the centre of each cell that has logic near it, moved off any macro and
  its keep-outs. If that gives fewer clusters than 1% of the instances
  calls for, more go one at a time to the region with the most logic per
  cluster, at its densest spot that no cluster serves within 12.5 um. Any
  logic cell still farther than 25 um from a cluster's centre gets a cluster
  at its own place. A signal pin counts as such a cell at the nearest point
  of the core, because its port buffer is placed there later in the stage.
  The ring node fence has one cluster.
- The cells of a cluster are legalized once, next to their centre, and then
  held FIRM, so that no later legalization or repair moves them.

The place stage writes the plan (``spares.rpt``: each cluster's region and
centre, the count and the farthest logic cell). The floorplan check compares
the placed and the routed database with it: every planned cluster with its
full mix and nothing more, every spare in its region, FIRM and within 8 um
of its cluster's centre, every input on a tie of its cluster, every gate
output open, the flop clocked by its region's clock, no logic cell farther
than 25 um from a cluster's centre, and spares between 0.7% and 1.5% of the
placed cells.

A metal-only change uses the cluster nearest the logic it mends. The ECO
script disconnects the spare's inputs from the tie net, connects them and its
output to the functional nets, and routes only those nets again; the base
layers (cells, their places and flavours) stay as they are. Run 31's plan
placed 49 clusters (west 12, channel A 5, channel B 5, east 10, north 16,
ring node 1) with 1,029 spares. The 25 um reach alone called for these 49,
more than the 43 that 1% of the 89,478 instances at that point gives, so no
cluster was added by logic density, and the clusters stand evenly over the
cell area, sparse regions included.

Power grid and IR
-----------------

- M1 and M2 follow the cell rails, M5 and M6 carry straps at the stock pitch,
  and M7 straps connect them to M8 and M9. The M6 offset is chosen so that
  two M6 rows of each net cross the 6 um slot-table SRAMs (IR change table,
  rows 4 and 5).
- The small SRAMs (slot tables and descriptor) have a macro grid of their
  own: M5 strap pairs at 1.08 um over their M4 stripes, with M5-M6 vias
  wherever a core M6 strap crosses them.
- M8 and M9 carry the power straps that take the bumps. The bump array has
  50 um pitch in x and y, checkerboard VDD and VSS, centered on the block, with
  16 um pads. Each bump feeds the M9 straps of its own net under its pad, and
  these points are the sources for static IR.
- Each rail has one bump per 2 x 50 x 50 = 5,000 um2, about 12 per rail over
  the core. At this density the drop is mostly spreading in M8 and M9 and is
  even over the block (design review, row R5).

The limit is 3% per rail at 1.25 times the power-virus power. Static drop
scales with current, and at the measured power the limit is therefore
3 / 1.25 = 2.4%. We budget 2.0% from the bumps through M8 and M9 and 0.4% from
M7 down to the rails, and size M8 and M9 over the whole block for that. Our
power estimate is 85 to 90 mW *(estimate)*, of which the SRAMs, all counted as
active, are 8 x 6 + 3 x 0.8 = 50.4 mW. IR is checked on the placed design
before routing. Extra metal at hot spots goes on M8, M9 and their vias first,
because M5 to M7 carry the buses.

Vt policy
---------

The first Vt of the flow's list, LVT, gives the flops, clock buffers and
repair buffers. Synthesis maps logic to LVT, RVT and SLVT at the slow corner,
and SLVT goes where timing needs it, mainly the retry pick, the
``rel_tready`` tree and the north port paths. SLVT is at most 35% of cells,
measured by a project script.

Resets
------

Every reset is synchronous, because no ASAP7 scan flop has an asynchronous
reset, and each acts on its own domain alone.

- ``rst_n`` resets the control flops (states, valid bits, pointers, counters,
  registers). Data registers and SRAM contents are not reset, and every use of
  them is qualified by a valid bit. ``rst_n`` is registered at its pin like
  every other input and is not pipelined further inside the block, so the
  core reset acts from the edge after the first edge that samples ``rst_n``
  low. ``rel_tvalid``, ``cred_valid`` and ``chn_issue_valid`` are cleared on
  that edge. ``in_ready`` (``ready_q`` in the intake) samples the ``rst_n``
  pin as well and falls one edge earlier, so no beat is taken on an edge from
  which the intake is reset.
- A core reset loses every codeword and restarts the sequence window at 0. The
  block does not drain. The decoder cluster, the command splitter and the
  sequencers must discard all pre-reset work before ``rst_n`` is released,
  because an old sequence number can fall inside the new window and cannot be
  told apart from new work.
- The core half of the register handshake is reset by ``ring_rst_n`` through
  its synchronizer, not by ``rst_n``, and answers status 1 while ``rst_n`` is
  low (design review, row R6).
- ``ring_rst_n`` resets the ring node and that core half. Codeword traffic
  carries on, and a frame on the ring is lost.

Verification
------------

The interface specification and a Python reference model come before the RTL.
The model takes arrivals, die-ready events, back-pressure and register accesses
and gives the release order, ``rel_tuser`` fields, issues and counters. Two
Murphi models check the ordering and replay protocol before the RTL of the
ring, the releaser and the scheduler is written. One models the messages, and a
message that a state does not expect is an error. The other models the ring
and releaser pipeline cycle by cycle. Both check slot ownership, data, order
and deadlock, and every counterexample becomes a bench case.

The self-checking SystemVerilog testbench is written from the interface
specification, independently of the RTL. Checkers that run in every test
compare each released beat and ``rel_tuser`` with the expected stream, hold
AXI4-Stream stability, and flag a second issue to a die before its ready bit
has fallen and risen.

=================  =========================================  ==========================
Run                Stimulus                                   Checked
=================  =========================================  ==========================
``workload``       Power virus: random data, ``in_valid``     ``workload_cycles``,
                   and ``rel_tready`` high, a quarter of      activity for power and IR
                   reads failing, every die toggling ready,
                   rereads back within 500 cycles, under
                   50,000 cycles
``throughput``     Every codeword passing, in order, both     ``beats_in_per_kcycle``,
                   ports at full rate                         ``beats_out_per_kcycle``,
                                                              at least 990
``latency``        Head codeword arriving last, older ones    ``release_latency_cycles``,
                   gone, ``rel_tready`` high                  at most 8
``core_reset``     ``rst_n`` in mid-traffic, old sequence     quiet ports in reset,
                   numbers below 64 withheld afterwards, an   restart at 0
                   access in the first cycle after
``ring_reset``     ``ring_rst_n`` in mid-traffic and          traffic undisturbed,
                   mid-frame, a frame in the first cycle      frame resent
                   after
``ring_access``    Every register, unmapped addresses, a      reset values, status codes
                   core reset at each handshake phase
``retry_exhaust``  Codewords failing up to the step limit     policy per step,
                                                              uncorrectable zero data
``queue_full``     More failing codewords than queue          ``in_ready`` high, no loss,
                   entries, dies held not ready, then freed   no deadlock
``hole_timeout``   A reread never returned, a late reread,    timeout release, tag 0,
                   an idle gap longer than the timeout        late reread dropped
``backpressure``   Random ``rel_tready``                      every beat once, in order
``bank_conflict``  Writes and reads meeting on each bank      no lost or repeated beat
``crc_inject``     ``ERROR_INJECT`` on chosen beats and bits  ``crc_error`` on tlast
                                                              only, counter
=================  =========================================  ==========================

Sign-off measures the coverage and the mutant score of the testbench. A
surviving mutant gets a better test, never a design change. The ``workload``
run also gives the switching activity for power and static IR on both rails. We
record the IR maps before and after each change to straps, vias or clock buffer
placement, and recheck timing each time.

Measured results
----------------

Measured figures are recorded in the run records.
