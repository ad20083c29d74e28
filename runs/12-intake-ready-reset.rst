Intake ready at the core reset (runs 36 to 39)
==============================================

The interface specification lets a core reset lose only a transfer on the
first edge that samples ``rst_n`` low (e1). Up to release 1.1, ``in_ready``
(``ready_q`` in the intake) was cleared by the registered core reset on the
same edge as the rest of the intake, the second edge (e2). It stayed high
through the cycle that ends with e2, so a beat offered there was handshaked
on the edge on which every intake register takes its reset value, and no
register kept it. This happened at every core reset in mid-traffic.

The bench did not see it. Its port check started one edge after e2 and, on
e2 itself, asked for ``in_ready`` high as if the core were out of reset, and
the core reset run dropped ``rst_n`` at no particular point of a codeword.

Fix
---

- RTL (ae72ed8): ``ready_q`` loads the ``rst_n`` pin itself, so
  ``in_ready`` falls on e1 and no beat is taken on e2. The release edge is
  unchanged: ``in_ready`` still rises on the second edge that samples
  ``rst_n`` high. ``rel_tvalid``, ``cred_valid`` and ``chn_issue_valid``
  keep their behaviour, and the interface specification and integration
  notes now give e2 as the last edge on which each can be high.
- Bench (4caef68): in every run, ``in_ready`` must be low one edge after
  ``rst_n`` is sampled low. The core reset run takes its long and short
  resets on a middle beat of a codeword, adds a one-edge ``rst_n`` pulse on
  a middle beat, lets the decoder hold ``in_valid`` into e2, and fails when
  no reset did so.

Bench results
-------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench of 4caef68
   * - release 1.1 (``rtl/`` of e21f299)
     - ``test=core_reset`` fails with 4 errors, the first ``ERROR cycle
       2080 (2080000): beat taken on the edge from which the core reset
       acts: in_ready high one edge after rst_n was sampled low``; the last
       at cycle 14296 is the one-edge pulse. ``test=ring_access`` fails
       with 10 errors of the same two kinds.
   * - ae72ed8
     - all twelve runs BENCH PASS; the core reset run reports 3 resets with
       ``in_valid`` high from a middle beat into e2. The other eleven runs
       keep their cycle counts.

Coverage and mutants on ae72ed8 with this bench (``signoff run --only
coverage,mutants``): 100% of lines, 99.36% of branches, 29 of 30 and 16 of
20 mutants, the same five survivors as before. No mutant of the draw fell on
``ready_q`` or ``rst_pin_n``.

Not checked: the bench does not follow a beat taken on e1 inside the block
(the intake monitor skips e1 and e2), and it counts only resets whose
second edge also samples ``rst_n`` low, so the one-edge pulse is held by the
port check alone.

Layout
------

The RTL change needs a new layout. Run 36 is a clean clone of ae72ed8 with
an empty build folder, ``make final THREADS=8``, started at 04:31 UTC on
2026-12-23.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 36
     - Run 34 (release 1.1)
   * - synth
     - 79,096 cells, 80 s
     - 78,952 cells, 72 s
   * - place, scan, cts
     - 349 s, 86 s, 285 s; setup at SS -32.1 ps after the tree
     - 320 s, 62 s, 283 s
   * - groute
     - no overflow; setup at SS -56.3 ps before repair; 576 s
     - -75.3 ps before repair; 619 s
   * - preroute
     - setup at SS +0.3 ps after repair, hold at FF -1.2 ps before the
       top-up (530 endpoints, 4,032 delay cells); 218 s
     - -1.6 ps, +4.9 ps after the top-up (3,037 delay cells); 346 s
   * - route
     - 0 markers after 8 iterations (32,088, 5,382, 3,917, 164, 3, 1, 1,
       0), detailed route 1 h 22 min; global-route estimate -15.4 ps setup
       at SS, -1.6 ps hold at FF; 5,573 s
     - 0 markers after 5 iterations; 5,515 s
   * - patch
     - 6 nets with loads over 304 ps (worst 382 ps at
       ``u_holding.g_bank[3].u_sram_low.wdata[138]`` D), each split by a
       buffer; the detailed route that follows stopped three times at the
       start of its third iteration on a pin with no access point
       (DRT-1231: ``u_ring.step[102]`` SE, ``u_holding.g_bank[1].rd_line[3]``
       D, ``u_releaser.meta_last[0]`` D), and each restart began again over
       the whole die (markers after two iterations: 402 and 247, 654 and
       494, 914 and 741); after the third stop the stage ended with an
       error at 08:48 UTC, as it is written to
     - nothing to do, 219 s

Each restart of the patch stage's detailed route takes about 20 minutes an
iteration over the whole die and starts from more markers than the one
before, because the nets whose wires are destroyed add up. Run 36 therefore
has no final database and no sign-off, and it left the RTL of ae72ed8 not
signed off. The six nets were read on run 36's routed database. Each is
driven by a buffer that the placement's repair put in channel A (x 119 to
136 um), a BUFx2 or BUFx6f, and runs about 100 um east to channel B:

- ``net7649`` and ``net7700`` (BUFx6f) feed ``wdata[138]`` and ``wdata[174]``
  of all four banks' lower SRAM write registers, and ``net10573`` (BUFx2)
  ``wr_line[0]`` of all four banks, at x 120 and 139 um and at x 218 to
  232 um;
- ``net9390``, ``net9380`` and ``net9376`` (BUFx2) each feed one AOI21 in
  channel B, at x 227 to 234 um.

Extraction after routing put their far pins over 304 ps. The next run
should bring such long nets under that before routing, for example with a
wire-length bound in the repair before routing, so that the patch stage has
nothing to do, as in run 34. A patch stage that destroys
only the wires of the named nets and keeps the rest would cut each restart
short; that has not been tried.

Spare-cluster reach
-------------------

The placement of ae72ed8 also failed one of the project's floorplan rules.
CI on a clean clone of bb59534 (8 threads, the same placement as run 36's,
whose plan also had 48 clusters) printed::

    FAIL spare_reach      farthest logic cell 36.0 um from a cluster's centre (input12199), reach 25 um

``input12199`` is the port buffer of ``in_data[28]`` at the west edge, 13 um
above the core's bottom. The spare plan is made before the place stage adds
the port buffers, so no cell stood there when the clusters were placed; in
run 34 a logic cell near that corner had drawn the 49th cluster. From
f75a179 each signal pin counts as a cell at the nearest point of the core
when the last clusters are placed. CI on a clean clone of f75a179 then
printed ``PASS spare_reach      farthest logic cell 24.1 um from a
cluster's centre (output13027), reach 25 um`` with 49 clusters and 1,029
spare cells, and ended ``ci: 8 passed, 0 failed`` (1,049 s). Run 36's
stages predate this change, so the next layout run starts from the place
stage.


Run 37: slew repair on the route stage's own global route
---------------------------------------------------------

The route stage makes a new global route after the preroute stage's hold
top-up, and the preroute stage's slew repair ran on another one. A global
route made again on run 36's routed database (same settings as the route
stage) gave the far pins of the patch stage's nets 252 to 345 ps at SS,
and 93 pins over the repair's 224 ps target (320 ps less 30%). A
wire-length bound was not taken: 2,575 signal nets of run 36 reach more
than 70 um from their driver, and all but six stayed under the limit. From
6daf5b9 the route stage runs ``repair_design`` with the groute stage's
margins on its own global route, outside the router's incremental mode,
and reports the pins over 224 ps at SS before and after.

Run 37 is ``make final THREADS=8`` in a clean clone, on
the build folder of run 36. Every stage of that folder up to the preroute
stage had been built again from synthesis on a31cf5d (whose files for those
stages are those of 6daf5b9); run 36's route and patch folders were moved
out before the run, so the route stage and all after it ran on 6daf5b9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 37
   * - synth
     - 79,096 cells, 80 s
   * - place, scan, cts
     - 313 s (49 spare clusters), 67 s, 252 s; setup at SS +0.8 ps, hold at
       FF +8.9 ps after the tree (placement estimate)
   * - groute
     - no overflow; setup at SS -59.5 ps, hold at FF -15.1 ps before
       repair; hold rounds 0 and 1: 3,440 and 235 endpoints delayed; 615 s
   * - preroute
     - setup at SS +1.4 ps after repair; hold top-up of 170 endpoints
       (3,935 delay cells); 231 s
   * - route
     - its global route: 73 pins over 224 ps at SS before the repair, 0
       after (12 buffers on 7 nets); setup at SS -16.1 ps before, -29.4 ps
       after (``wire30967``, a BUFx16f on the bank 2 and 3 ``wdata[37]``
       net, on the two worst paths), hold at FF +3.6 ps; detailed route
       0 markers after 5 iterations (32,727, 5,483, 4,063, 149, 0; 1 h
       4 min, peak 41.3 GB); wire 906,950 um, 1,078,361 vias; 4,299 s
   * - patch
     - nothing to do: 0 nets with loads over 304 ps, 0 router markers;
       181 s
   * - eco
     - before: setup at SS -2.9 ps, hold at FF +3.1 ps; 1 setup swap and
       4 hold swaps; after: setup +1.1 ps, hold +5.3 ps; 228 s
   * - final
     - 124 s

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the same clone then
ended::

    SIGNOFF FAIL lieksa_rrm (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``fail hold_slack_ns: 0.0049 (at least 0.005)``: sign-off read hold
+4.9 ps at FF on the ``in_tag[13]`` and ``in_tag[7]`` pin registers, where
the eco stage read every endpoint at +5.3 ps or more, and a worst setup of
+0.76 ps at SS against the eco stage's worst of +1.1 ps (the sign-off
reports of run 37 were overwritten by run 38, so its setup endpoint is not
on record). Every other check passed. On run 39 the difference goes both
ways: ``chn_die_ready[5]``, +1.1 ps in the eco stage, reads +4.3 ps in
sign-off, whose worst setup is +2.1 ps on another path.

Run 38: eco targets past sign-off's reading
-------------------------------------------

From 61bd823 the eco stage aims setup at +1 ps at SS and hold at 6 ps, 1 ps
past what sign-off judges, and its hold steps keep setup at SS at +1 ps or
no worse than it was. Run 38 pulled 61bd823 into the same clone; ``make
final`` reran only the eco and final stages (245 s and 131 s): 1 setup
swap, 7 hold swaps (the AND2 gates before the ``in_tag`` pin registers, to
RVT), one capture-clock step kept (``clkbuf_leaf_46_clk_regs`` to SLVT);
setup at SS +1.1 ps, hold at FF +6.2 ps. ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS lieksa_rrm: 28 passed``
(setup +2.06 ps, hold +6.74 ps) and the project's own scripts ``signoff:
11 passed, 1 failed``: ``make check-views`` could not parse the new table
of the last edge each control output can be high, which the interface
specification's Clocks and resets section gained in 96cb35a. 20fc8c8 reads
only the first table of a section; on run 38's hand-off the check then
passed.

Run 39 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the same
clone at 20fc8c8, on run 38's database (no stage rebuilt): the release
1.2 sign-off, recorded in ``runs/release-1.2.rst``.
