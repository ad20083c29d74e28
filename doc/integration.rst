Lieksa-RRM integration notes
============================

Lieksa-RRM is placed once in the controller as a hard block, ``lieksa_rrm``.
The LDPC hard-decoder cluster sits on its west edge, the host DMA and the
command splitter's credit return on its east edge, and the channel sequencers
on its north edge. The register ring, the clocks, the resets and scan enter on
the south edge. The ports and registers are fixed in the Lieksa-RRM interface
specification.

Release 1.3 of the block is commit 52a6d59, signed off with SIGNOFF PASS.
Every figure below comes from the routed design of run 41 (made from an
empty build folder with the stage files of the release) and its sign-off,
run 42, unless it names another run, and the hand-off views listed at the
end were written from that database. It is the same database, byte for
byte, as release 1.2's (commit 24187a5, runs 38 and 39), so every figure
of the two releases is the same. Releases 1.0 (commit 1673774) and 1.1
(commit 3792f97) have the same ports, outline, pins and budgets; in them ``in_ready`` falls one edge later at a core
reset, on e2, so a beat offered in the cycle that ends with e2 is
handshaked and then lost with the reset. What remains open is listed with
its figure.

Outline and pins
----------------

The block is a rectangle of 344.304 x 217.620 um (74,927 um2), long east-west,
with its origin at the lower left corner. Its core is 339.98 x 213.30 um.
Signals use M1 to M7. M8 and M9 are the block's power grid over its whole
area, so the chip routes no signal across the block.

Pins lie on the die edge, on M4 on the west and east edges and on M5 on the
north and south edges. The abstract LEF gives every pin's exact place.

=====  ====  ========================================  ==========================
Edge   Pins  Ports                                     Place along the edge (um)
=====  ====  ========================================  ==========================
west   562   ``in_*``                                  ``in_data`` over y 2.4 to
                                                       215.3, sideband at y 99.5
                                                       to 118.1
east   579   ``rel_*``, ``cred_*``                     ``rel_tdata`` over y 2.4
                                                       to 215.3, the rest at y
                                                       96.6 to 121.0
north  121   ``chn_*``                                 x 129.4 to 230.0
south  55    ``ring_*``, ``scan_*``, ``clk``,          ring and ``ring_clk`` at x
             ``rst_n``                                 5.7 to 69.2, ``scan_en``
                                                       at 72.5, ``clk`` and
                                                       ``rst_n`` at 230.5,
                                                       ``scan_in`` and
                                                       ``scan_out`` at 286.1 to
                                                       339.4
=====  ====  ========================================  ==========================

``clk`` and ``rst_n`` enter side by side at the south mouth of bank channel B,
nearest the clock sinks. The chip's clock route should arrive there.

Supply and bumps
----------------

The block has one supply, VDD and VSS at 0.7 V, with no level shifter or
power switch. Its M9 straps are the supply pins in the abstract LEF.

- Bumps sit on a 50 um grid in x and y, checkerboard VDD and VSS, centred on
  the block, with 16 um pads on the M9 straps. The chip's bump map must keep
  this grid over the block. The static IR figures below assume 18 VDD and 17
  VSS bumps, fed at 54 and 49 points on the straps under their pads.
- The IR drops of the levels add. The specification allows 3% per rail at
  1.25 times the power-virus power, from the bumps to the cell rails, which
  is 2.4% at the power-virus power. Drop in the package and above the bumps
  must come from the chip's own budget.

Clocks and resets
-----------------

========================  ==========================================================
Port                      Requirement
========================  ==========================================================
``clk``                   1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
``ring_clk``              100 MHz, asynchronous to ``clk``, in both modes
``rst_n``                 Active low, synchronous to ``clk``, driven within 450 ps
                          of the mean clock arrival at the block's registers
``ring_rst_n``            Active low, synchronous to ``ring_clk``, driven within
                          400 ps of its edge, because it also enters the ``clk``
                          domain through a synchronizer
========================  ==========================================================

Each reset may be asserted alone, in any traffic, and each acts on its own
domain only.

- Core reset alone. ``rst_n`` is registered at its pin, so the reset acts from
  e2, the ``clk`` edge after e1, the first edge that samples ``rst_n`` low. A
  single low sample is a full reset. From then on the inputs of the west, east
  and north ports are ignored. The ring keeps running: frames for other nodes
  are forwarded, and a frame for this block is answered with status 1. Every
  register returns to its reset value, every held codeword is lost and the
  sequence window restarts at 0. ``in_ready`` is high from the second edge
  that samples ``rst_n`` high, and beats are taken from the edge after it.
- The last edge on which each control output can be high after ``rst_n``
  falls:

  ===================  =========  ==============================================
  Output               Last edge  What can still pass
  ===================  =========  ==============================================
  ``in_ready``         e1         a beat, which the block then loses
  ``rel_tvalid``       e2         a beat, a tlast beat included (a tlast beat on
                                  e2 gets no credit)
  ``cred_valid``       e2         a credit
  ``chn_issue_valid``  e2         an issue
  ===================  =========  ==============================================

- Before ``rst_n`` is released, the command splitter, the decoder cluster and
  the sequencers must discard all work from before the reset, rereads in
  flight included. The block cannot recognize old work, because an old
  sequence number can fall inside the new window.
- The DMA must discard a codeword that has no tlast beat accepted by e2, and
  the sequencers an issue taken on e2.
- Ring reset alone. ``ring_rst_n`` acts from the first ``ring_clk`` edge that
  samples it low. ``ring_out_valid`` is low, and symbols arriving on the ring
  are dropped, not forwarded, so the ring is broken at this node while the
  reset lasts. A frame in flight is lost and the ring master sends it again.
  Codeword traffic and the registers are not affected. A frame may start on
  the first ``ring_clk`` edge after the release.

Port budgets by mode
--------------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The chip drives every input through the equivalent
of a ``BUFx2_ASAP7_75t_R`` and loads every output with 10 fF. Every minimum
delay is 0.

=======================================  =========  ======================  ======================
Ports                                    Clock      ``func``                ``shift``
=======================================  =========  ======================  ======================
``in_*`` (west)                          clk        450 ps in and out       4 ns in and out
``rel_*``, ``cred_*`` (east)             clk        450 ps in and out       4 ns in and out
``chn_*`` (north)                        clk        650 ps in and out       4 ns in and out
``rst_n``                                clk        450 ps                  4 ns
``scan_in``, ``scan_out`` 0 to 14        clk        450 ps                  4 ns
``ring_*`` but ``ring_rst_n``            ring_clk   4 ns                    4 ns
``scan_in``, ``scan_out`` 15             ring_clk   4 ns                    4 ns
``ring_rst_n``                           ring_clk   400 ps                  400 ps
=======================================  =========  ======================  ======================

Every input is registered at its pin and every output comes from a register,
except ``rel_tready``, which enables the release registers in the cycle it
arrives. It should come straight from a DMA register near the east edge. The
north budget is large because the sequencers sit at the far channel edge with
no room for repeater flops, so the chip route must fit in 650 ps without them.

The mean clock arrival at the block's registers, which the budgets count from,
is written beside each corner's timing view (``lieksa_rrm_CORNER.latency``),
measured like the views with a sharp clock edge at the pin. For the routed
design of run 41 it is (the same as for run 38):

==========  ============  ==============
Corner      ``clk``       ``ring_clk``
==========  ============  ==============
slow        442.1 ps       60.1 ps
typical     334.9 ps       46.1 ps
fast        273.2 ps       38.1 ps
==========  ============  ==============

The chip's clock tree must clock the registers on the other side of each
port at about that latency after the block's ``clk`` pin, or the difference
comes out of the budget.

Scan and test
-------------

The block has full scan: every flop is a mux-D scan flop, and every clock gate
opens while ``scan_en`` is high. There are 16 chains, stitched by placement
within each clock leaf.

=======  ============  ===========================
Chains   Clock         Flops a chain
=======  ============  ===========================
0 to 14  ``clk``       1,312 to 1,315
15       ``ring_clk``  100
=======  ============  ===========================

- Shift runs with ``scan_en`` high and both clocks at 100 MHz, under the
  ``shift`` constraints. The tester drives and strobes every port at 40% of
  the shift period. A full load takes 1,315 cycles, 13.2 us. The chains include the spare
  flops, one in each spare cluster.
- The scan flops have only an inverted output, so data inverts at every flop
  along a chain. The pattern generator takes the polarity of each flop from
  the netlist.
- ``scan_en`` is low in mode ``func`` and high in mode ``shift``, held so by
  case analysis, so its own transitions are timed in neither mode. The tester
  changes it only with both clocks stopped, or a full shift period before the
  next edge.
- Capture runs with ``scan_en`` low. No pattern set or fault coverage figure
  exists for the block, and the chip's pattern generation supplies them. A
  shift through every chain has been simulated on the final netlist (run 42).

Spare cells and metal-only changes
----------------------------------

From release 1.1 on, the block carries spare gates for a change in metal
alone, about 1% of its instances, in 49 clusters spread over the standard-cell area: 12 in the west
region, 5 in each bank channel, 10 in the east region, 16 in the north strip
and one in the ring node's fence. No logic cell is farther than 25 um from a
cluster's centre. Every spare's name starts with ``spare_`` and names its
cluster (``spare_e4_nand2_lvt``, for one).

==================  =====================  =======================================
Cells a cluster     Flavours               Connections
==================  =====================  =======================================
NAND2x1, NOR2x1,    LVT and RVT            Inputs tied low, output open,
AND2x2, OR2x2,                             ``dont_touch``
XOR2x2, AOI21x1,
OAI21x1
INVx1, BUFx2        RVT                    As above
INVx4, BUFx6f       LVT                    As above
SDFHx1              LVT                    D tied low, clock on a ``clk`` leaf
                                           (``ring_clk`` in the ring node), on a
                                           scan chain
TIELOx1             one for each flavour   Drives the cluster's tied inputs
==================  =====================  =======================================

A metal-only change takes the cluster nearest the logic it mends, disconnects
the spares' inputs from the tie net, connects them and their outputs to the
functional nets, and routes only those nets again. The cells, their places
and their flavours stay as they are, so the base layers do not change. A
spare flop already sits on a clock leaf and a scan chain, so using it changes
neither the clock tree nor the chain order; its D and QN move to the new
logic, and its SI keeps the chain. The chip's ECO flow and a sign-off
``[frozen]`` table match the spares by the prefix ``spare_``.

Channel sequencers
------------------

The sequencer keeps a one-command retry slot for every die.

- ``chn_die_ready[d]`` is high exactly when the slot of die d is empty. The
  sequencer's ordinary reads do not change it.
- An issue is captured whenever ``chn_issue_valid`` is high. There is no ready
  signal.
- After capturing an issue for die d, the sequencer drives
  ``chn_die_ready[d]`` low from the next cycle, runs the retry when the die is
  free, and raises ready again when the slot is empty, after at least one
  cycle low.
- The block sends nothing more to die d until it has seen that ready bit low
  and then high, so the sequencer never gets a second issue for a full slot.
- The reread returns through the decoder cluster as an ordinary codeword with
  the same ``in_seq``.

Decoder cluster, command splitter and host DMA
----------------------------------------------

- A codeword is exactly 16 beats of 512 bits with ``in_last`` on beat 15.
  Beats of one codeword may have gaps but never interleave with another.
  ``in_ready`` is high from the second edge that samples ``rst_n`` high until
  the first edge that samples it low, and the block never stalls intake on
  its retry queue.
- The splitter keeps at most 64 sequence numbers outstanding. It spends a
  credit for each codeword and gets it back on ``cred_valid`` with
  ``cred_seq``, one cycle after the codeword's tlast beat is accepted.
- Codewords leave in sequence order as 16 beats on AXI4-Stream, with
  ``rel_tlast`` on beat 15. ``rel_tvalid`` can fall between beats of one
  codeword.
- ``crc_error`` in ``rel_tuser`` is valid on the tlast beat only, and the DMA
  must take it from the accepted tlast beat before it completes the codeword.
  An uncorrectable or timed-out codeword carries zero data, and one that never
  arrived has tag 0 and offset 0, so the DMA finds its command by the sequence
  number.

Register ring
-------------

This node answers to address ``0x21`` and forwards everything else one
``ring_clk`` cycle later. The ring master keeps one frame on the ring at a
time and sends the next only after the response to the previous one has
returned. Status 1 means the core was in reset and nothing was executed, and
the master may send the request again. After a ring reset the master sends
again any frame that had no response. The registers, their fields, reset
values and side effects, and the outcome when a ring access meets a core
update, are given in the interface specification, section Register map.

Power-virus activity and IR
---------------------------

Power and static IR are judged on the ``workload`` run of the testbench: both
ports at full rate with random data, a quarter of the reads failing, and every
die toggling its ready bit. The sign-off command simulates that run on the
final netlist without cell delays, counts the transitions and the time high of
every pin over the whole run, and writes them as an activity file. It then
computes each instance's power with OpenSTA at the typical corner, with the
extracted parasitics and that activity, adds each SRAM's stated figure (6 mW
for a 256x256 SRAM, 0.8 mW for a small one), and solves the static drop of
each rail with those currents, fed at the bump points on M9. The activity file
is handed over as ``lieksa_rrm_workload_activity.tcl``, one line a pin with its
transitions per second and its fraction of time high.

The workload's run lasts 41,483 ``clk`` cycles, with reset and the last
checks included, and the workload itself takes 40,293 of them, from its first
codeword to its last release. Its mean toggle rates, measured from the activity
file of the sign-off power run on the run-12 database by
``scripts/activity_rates.py``, are:

=============================================  =======  =========================
Pins                                           Count    Transitions per ``clk``
                                                        cycle
=============================================  =======  =========================
``clk`` port                                   1        2.000
``ring_clk`` port                              1        0.199
Register and SRAM clock pins                   19,795   0.746
Data ports ``in_data``, ``rel_tdata``          1,024    0.428
Data register outputs (names with ``data``)    15,134   0.137
SRAM write data inputs                         2,150    0.086
Other register outputs                         4,613    0.028
Every annotated pin                            334,451  0.217
=============================================  =======  =========================

A clock pin that runs every cycle makes 2 transitions a cycle, so the register
clock pins run on average 37% of the time, through their clock gates. Random
data makes 0.5.

Quieter workload
~~~~~~~~~~~~~~~~

To see how the drop follows the load, the same check was run with a quieter
variant of the workload (``+load=quiet``): half the codewords, intake idle
half the cycles with its bus held, one read in twenty failing, and no filler
codewords. Both runs are ``signoff run --only power,ir`` on the final database
of run 12, with the testbench of commit b155b9b. The quiet run used a scratch
copy of the configuration whose only change is ``power.workload``.

==================================  ===============  ===============
Figure                              ``workload``     ``+load=quiet``
==================================  ===============  ===============
Simulated ``clk`` cycles            41,483           31,855
Data ports, transitions a cycle     0.428            0.237
Clock pins, transitions a cycle     0.746            0.611
Power                               128.98 mW        113.90 mW
SRAMs, as stated                    81.98 mW         81.75 mW
Standard cells                      47.00 mW         32.15 mW
VDD worst drop                      3.396%           3.354%
VSS worst drop                      2.906%           2.855%
VDD mean drop over supply pins      0.615%           0.523%
VSS mean drop over supply pins      0.639%           0.535%
==================================  ===============  ===============

The quieter load lowers the drop on both rails. The mean drop falls by 15%
(VDD) and 16% (VSS), less than the standard cells' power (32%), because the
SRAMs draw the same stated current in both runs. The worst point moves by
only 0.04 to 0.05 points. It sits at the power pins of the descriptor SRAM
(VDD) and a slot-table SRAM (VSS), whose current is mostly that fixed SRAM
power, so the IR miss there does not follow the workload and must be fixed in
those SRAMs' grid connection. Mean drops come from ``scripts/ir_maps.py`` on
each run's voltage files.

Sign-off state and open items
-----------------------------

The full sign-off run of the routed design, run 42, ended in SIGNOFF PASS,
and the pending list is empty. The static drop at the workload's power is
2.02% on VDD, at the power pins of the north strip's slot-table SRAM
``u_slots.u_sram_high``, and 2.07% on VSS, at the power pins of the other
slot-table SRAM ``u_slots.u_sram_low``. The check solves a linear network
with fixed currents, so at 1.25 times that power the drop scales to 2.52%
and 2.59%, against 3%; that figure was computed, not run. The SRAM points
are set by the M5 to M6 vias over the small SRAMs, two M6 rows of each net.
Away from those two SRAMs the worst VSS point, at 1.46%, lies among the
SRAM clock buffer and delay cells in channel A, level with the gap between
the stacked bank SRAMs (y = 85.9 um).

The timing margins are small. At SS the worst setup slack is +2.1 ps, from
``u_scheduler.hold[26]`` to ``u_scheduler.valid[17]``, and the worst port
path, ``chn_die_ready[5]`` to its pin register, has +4.3 ps. At FF the
worst hold slack is +6.7 ps, from ``in_tag[15]`` to its pin register; the ``in_tag`` pin registers reached the 5 ps hold goal
through slower flavours chosen after routing. Flat timing at the top can
read hold a few ps worse than the block alone, so the chip should time the
``chn_die_ready``, ``in_tag`` and ``in_data`` ports flat.

These points also limit what the views can be used for:

- The SRAMs are the kit's fakeram macros. They have no layout, so they are
  empty cells in the GDS, and their power and timing are estimates: one
  typical timing view with twice the cells' derate, and 6 mW or 0.8 mW of
  stated power each.
- The Liberty views count the outside delay from the mean clock arrival with
  a sharp edge, while the SDC counts it from one reference register's late,
  derated arrival with the port driver on ``clk``. The views are therefore
  more optimistic on the tightest port paths: on run 18 the slow view gave
  ``rel_tready`` +80.3 ps, while sign-off's setup slack over all paths was
  +4.7 ps. The chip should time ``rel_tready`` flat, with the netlist, SPEF
  and SDC.
- No scan pattern set or fault coverage exists for the block.

Hand-off views
--------------

``make handoff`` writes everything into ``build/lieksa_rrm/handoff`` from the
final database, which it reads as it is and never rebuilds. It takes the
power-virus activity and the voltage files from a sign-off run with the
workload (``POWER_RUN``, by default ``build/signoff/lieksa_rrm``), and
refuses a run that was made on another database. Each timing view and its
SPEF are written in an OpenROAD session with only that corner loaded, from a
copy of the ``func`` constraints without ``set_driving_cell``, so that no arc
counts the clock port's driver.

=======================================  =====================================================
File                                     Contents
=======================================  =====================================================
``lieksa_rrm.odb``                       Routed and filled database
``lieksa_rrm.gds``                       Layout, with the SRAMs as empty cells
``lieksa_rrm.lef``                       Abstract with signal pins, the M9 supply straps as
                                         supply pins, and obstructions
``lieksa_rrm.v``                         Final gate-level netlist with the scan chains
``lieksa_rrm_CORNER.lib``                Timing model for slow, typical and fast, in ps and fF
``lieksa_rrm_CORNER.spef``               Extracted parasitics. The kit has one extraction
                                         model, so the three files hold the same values
``lieksa_rrm_CORNER.latency``            Mean clock arrival at the registers, in ps
``lieksa_rrm_func.sdc``,                 Constraints of both modes, as read on the final
``lieksa_rrm_shift.sdc``                 database, port budgets resolved to reference pins
``lieksa_rrm_workload_activity.tcl``     Power-virus activity of every pin
``ir/VDD.png``, ``ir/VSS.png``           Static IR maps of both rails at the workload's power
``manifest.txt``                         Size and SHA-256 of every file, the commit of the
                                         database and of the views, and the power run's figures
=======================================  =====================================================

``make check-views`` reads the views back. The LEF and the netlist must have
the ports, directions and pin edges of the interface specification, and the
GDS must have ``lieksa_rrm`` as its only top cell, within the LEF outline.
Each Liberty view must read into OpenSTA and meet the specification's port
budgets at its corner, counted from that corner's mean clock arrival. The
netlist must read into OpenSTA with the slow SPEF, leaving no connected
driver without parasitics, and with both modes' SDC, leaving no name
unresolved. On the views of run 42 (from run 41's database) it passes, and the
flat timing reads +1.1 ps of setup and +19.4 ps of hold at the slow corner,
where sign-off reads +2.1 ps of setup over all paths and +4.3 ps on the
``chn_die_ready[5]`` path; the difference between the two readings was not
traced. The Liberty views meet every budget at every corner. The worst
setup is +72.1 ps at ``chn_die_ready[5]`` (slow), and the worst hold
+41.7 ps at ``in_tag[15]`` (fast). The manifest of the hand-off of run 42
is kept as an example in ``doc/handoff_manifest_run42.txt``, as
``scripts/manifest.py`` wrote it (those of releases 1.2, 1.1 and 1.0, runs
39, 34 and 29, in ``doc/handoff_manifest_run39.txt``,
``doc/handoff_manifest_run34.txt`` and ``doc/handoff_manifest_run29.txt``).
Its hashes equal run 39's for every file but the GDS and the SPEF files,
which carry the date they were written. The ``views_commit`` line of run
39's manifest says that the checkout held an uncommitted sign-off record
when the views were written, the figures that commit 24187a5 then added.

``make check-views-cases`` spoils one view at a time (``tests/cases/views_*``)
and expects that check to fail.
