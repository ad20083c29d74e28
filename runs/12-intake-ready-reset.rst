Intake ready at the core reset (run 36)
=======================================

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
has no final database and no sign-off, and the RTL of ae72ed8 is not yet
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

