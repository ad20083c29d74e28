Release 1.3
===========

Release 1.3 is commit 52a6d59 of 2026-12-23. Against release 1.2 it changes
the interface specification and one comment in the eco stage's script
(0e1e053), besides the documents and run records of release 1.2 itself
(17216b9). The RTL, bench, constraints, flow settings, sign-off
configuration and own scripts are those of release 1.2, and the committed
sign-off record ``runs/signoff.csv`` is unchanged, because the release's
sign-off run wrote exactly the same figures.

Specification changes
---------------------

The specification now states seven behaviours that a reader of the pins
had to guess. Each was read off the RTL and counted edge by edge before it
was written down.

.. list-table::
   :header-rows: 1

   * - Section
     - Now stated
     - Where in the RTL
   * - Ports, ``chn_issue_tag`` and ``chn_issue_offset``
     - ``in_tag`` and ``in_offset`` of the latest accepted arrival
     - the enqueue copies them from the slot table, which every accepted
       arrival's first beat rewrites
   * - Retry queue
     - six cycles an entry, one codeword at a time, one more for each
       cycle in which the slot-table read waits; a failing first read taken
       on edge T is on the north pins in the cycle that ends with T+13
     - ``enq_state`` idle, read, two waits, capture, write; entry valid on
       T+9, grant register on T+10, issue register on T+12
   * - Purge
     - with X the edge on which the head times out, an issue granted in the
       cycle that ends with X still goes out, so a ready bit on the pins in
       the cycle that ends with X-1 still gets the issue and one in the
       cycle that ends with X does not
     - ``fire_q`` clears the entry's ``valid`` on X, and ``grant_q`` takes
       the same cycle's grant
   * - Hole timer
     - the first zero beat is taken 13 cycles after X, or 14 when the
       codeword had arrived and its tag and offset are read first
     - peek register on X+1, ``prep_go`` on X+2, then the release pipeline;
       the slot-table read adds one cycle when ``peek_arrived`` is set
   * - Counters
     - the edge on which each counter counts
     - event registers one edge ahead of the counters
   * - Where requests meet
     - an arrival and the retry issue of its own entry in retry wait: the
       order is free
     - the lookup sees retry wait or retry out, depending on the edge of
       the issue
   * - Throughput
     - 990 beats in every 1,000 consecutive cycles after the first beat
       has left
     - no change

The bench was not changed. A copy of it with print statements added, run
outside the repository through ``signoff run --only bench``, gave these
figures on the release's RTL:

- Between the first beat of a failing arrival and its issue on the pins:
  at least 13 edges in every case (hole timeout run 25 of 25 at 13, retry
  exhaust 88 of 88, queue full 70 of 356, workload 615 of 636), never
  fewer.
- Throughput run: intake 1,000 beats in every 1,000-cycle window from the
  first release beat on. Release 998 in the windows that start on the first
  release beat (cycle 81), since the first codeword's tlast beat waits two
  cycles for its CRC check, and 1,000 in every window from cycle 96 on.

The bench itself measures throughput over one window of 4,000 cycles, so
the every-window figure rests on that probe and on the RTL.

Runs
----

- Run 41: ``make final THREADS=8`` on a clean clone of 0e1e053 with an
  empty build folder, the first of the release's runs. Every input of
  every stage is the same in 52a6d59, whose only further change is the
  specification, which no stage reads.
- Run 42: ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in the same
  checkout, fast-forwarded to 52a6d59, with every stage up to date.
  Verdict::

      SIGNOFF PASS lieksa_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The record it wrote equals the committed ``runs/signoff.csv``. The
  project's own scripts in the same run ended ``signoff: 11 passed, 1
  failed``: ``make ir-maps`` stopped with ``FAIL ir_maps: matplotlib is
  missing``, since this machine's Python had no matplotlib. After ``pip
  install matplotlib``, ``make ir-maps`` alone passed in the same checkout,
  with maps identical byte for byte to those of run 39.
- Run 43: ``signoff run signoff/lieksa_rrm.toml --release -j 12`` on a
  clean clone of 52a6d59, on run 41's database, with its own output
  folder. Verdict (about 1,300 s)::

      SIGNOFF PASS lieksa_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The record check compared 19 items with ``runs/signoff.csv`` and passed.

Run 41 repeated the layout of release 1.2 exactly. Its detailed route took
the same markers through its five iterations (32,727, 5,483, 4,063, 149,
0), its eco stage made the same swaps (1 for setup, 7 for hold, one
capture-clock step kept), and the hand-off of run 42 has the same bytes as
that of run 39 for the final database, netlist, LEF, Liberty views, SDC
and clock latencies. The GDS and SPEF files have the same sizes and other
hashes, and both carry the date they were written. The layout picture
drawn from run 41's database is identical to ``runs/layout.png``. So
release 1.2's layout, built over two runs, is also what its flow makes in
one run from an empty build folder.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 41 (8 threads)
     - Runs 37 and 38 (release 1.2)
   * - synth, floorplan to pdn
     - 84 s, 69 s
     - 80 s, 65 s
   * - place, scan, cts
     - 421 s, 81 s, 312 s
     - 313 s, 67 s, 252 s
   * - groute, preroute
     - 676 s, 220 s
     - 615 s, 231 s
   * - route
     - 5,227 s (detailed route 1 h 18 min, 5 iterations, peak 41.0 GB)
     - 4,299 s
   * - patch
     - 258 s (nothing to do)
     - 181 s (nothing to do)
   * - eco, final
     - 302 s, 145 s
     - 245 s, 131 s
   * - sign-off of ``make signoff``
     - 1,178 s (run 42)
     - 1,075 s (run 39)

The placement stage shared the machine with bench runs. The route stage
ran alone and took 22% longer than run 37's with the same markers, so this
machine was slower.

Figures of run 42
-----------------

Every sign-off figure equals run 39's, recorded in the release 1.2 record:
setup in mode ``func`` +2.1 / +105.2 / +161.4 ps at SS / TT / FF, shift
+91.8 / +368.6 / +500.6 ps, hold +19.4 / +13.5 / +6.7 ps, worst slew
288.9 ps at SS, IR drop 2.02% VDD and 2.07% VSS, power 124.7 mW, 79,085
cells synthesized and 105,993 placed, 906,950 um of wire. The own scripts
also repeat: utilization 52.9% routed, SLVT 7.1 / 3.7 / 3.0%, clock skew
64.5 / 48.2 / 51.1 ps at SS / FF / TT, 16 chains with the longest at
1,315, 49 spare clusters of 1,029 cells with the farthest logic cell
24.1 um from a centre, and CHECK_VIEWS PASS with the same Liberty port
margins (worst setup +72.1 ps at ``chn_die_ready[5]``, slow; worst hold
+41.7 ps at ``in_tag[15]``, fast). The hand-off manifest is
``doc/handoff_manifest_run42.txt``.

What stays thin or open
-----------------------

- The margins of release 1.2 stand: setup +2.1 ps at SS on
  ``u_scheduler.hold[26]`` to ``u_scheduler.valid[17]``, hold +6.7 ps at
  FF on ``in_tag[15]``, reached through the eco stage's swaps.
- The 0.3 to 0.4 ps difference between the eco stage's and sign-off's
  worst figures was not traced.
- Run 42's own scripts did not all pass in one run: ``make ir-maps`` was
  passed on its own after matplotlib was installed.
- The bench checks throughput on one 4,000-cycle window, and the new
  timing figures of the specification (enqueue, purge, dead release,
  counter edges) have no bench check of their own. They rest on the RTL
  and on the probe above.
