Release 1.2
===========

Release 1.2 is commit 24187a5 of 2026-12-23. Its design, flow, sign-off
configuration and own scripts are those of commit 20fc8c8, and 24187a5 adds
only ``runs/signoff.csv``, the figures that the release's sign-off run
recorded. The layout was made by the flow of 61bd823; 20fc8c8 changes only
``scripts/check_views.py``, which reads the hand-off views and makes no
stage.

Against release 1.1 it changes the RTL once (ae72ed8): ``in_ready`` loads
the ``rst_n`` pin, so it falls on the first edge that samples ``rst_n`` low
and no beat is handshaked on the edge from which the core reset acts
(interface specification, Clocks and resets). The bench checks it in every
run (4caef68). The flow counts the port pins in the spare-cell plan
(f75a179), repairs slew and capacitance on the route stage's own global
route (6daf5b9), and the eco stage aims 1 ps past sign-off's setup and hold
figures (61bd823). The runs and their causes are recorded in
``runs/12-intake-ready-reset.rst``.

Runs
----

- Runs 37 and 38: the layout, ``make final THREADS=8`` in a clean clone.
  Its build folder was run 36's, whose stages up to the preroute stage had
  all been built again from synthesis on a31cf5d (the same files for those
  stages as 61bd823); run 36's route and patch folders were moved out
  first. Run 37 built the route stage and all after it on 6daf5b9, and its
  sign-off failed the hold goal (+4.9 ps at FF); run 38 rebuilt the eco and
  final stages on 61bd823. So every stage of the released database was
  built once from the files of 61bd823, though not in one run from an
  empty build folder.
- Run 39: ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the same
  clean clone at 20fc8c8, beside the project's sign-off limits, with every
  stage up to date. Verdict::

      SIGNOFF PASS lieksa_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The project's own scripts in the same run: ``signoff: 12 passed, 0
  failed``.
- Run 40: ``signoff run signoff/lieksa_rrm.toml --release -j 14`` on a
  clean clone of 24187a5, on run 38's database, with its own output folder.
  Verdict (about 1,100 s)::

      SIGNOFF PASS lieksa_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The record check compared 19 items with ``runs/signoff.csv`` and passed;
  every figure equals run 39's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs 37 and 38 (8 threads)
     - Run 34 (release 1.1)
   * - synth, floorplan to pdn
     - 80 s, 65 s
     - 72 s, 59 s
   * - place, scan, cts
     - 313 s, 67 s, 252 s
     - 320 s, 62 s, 283 s
   * - groute, preroute
     - 615 s, 231 s
     - 619 s, 346 s
   * - route
     - 4,299 s (detailed route 1 h 4 min, 5 iterations)
     - 5,515 s
   * - patch
     - 181 s (nothing to do)
     - 219 s (nothing to do)
   * - eco, final
     - 245 s, 131 s (run 38)
     - 277 s, 148 s
   * - sign-off of ``make signoff``
     - 1,075 s (run 39)
     - 1,013 s

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Source
   * - groute, before repair
     - -59.5 ps
     - -15.1 ps
     - global route estimate
   * - preroute, after repair
     - +1.4 ps
     - -1.5 ps before the top-up (170 endpoints, 3,935 delay cells)
     - global route estimate
   * - route, its own global route
     - -16.1 ps before its slew repair, -29.4 ps after
     - +3.6 ps
     - global route estimate
   * - eco, before its swaps
     - -2.9 ps
     - +3.1 ps
     - extraction at each corner
   * - eco, after its swaps (run 38)
     - +1.1 ps
     - +6.2 ps
     - extraction at each corner
   * - sign-off (run 39)
     - +2.1 ps
     - +6.7 ps
     - sign-off's extraction

The route stage's slew repair put 12 buffers on 7 nets and took the pins
over 224 ps at SS on its global route from 73 to none; one of them
(``wire30967``, BUFx16f) lies on the two worst setup paths of that route,
to the bank 2 and 3 ``wdata[37]`` registers, and cost them 13 ps. The
detailed route gained that back. The patch stage then found no net with
loads over 304 ps. The eco stage of run 38 made 1 setup swap, 7 hold swaps
(the AND2 gates before the ``in_tag`` pin registers, LVT to RVT) and kept
one capture-clock step (``clkbuf_leaf_46_clk_regs`` to SLVT, for
``u_intake.pin_tag[7]``); two other clock steps were undone.

Worst paths of the sign-off run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, ``func``, SS
     - +2.1 ps
     - ``u_scheduler.hold[26]`` to ``u_scheduler.valid[17]``
   * - Setup, ``func``, TT and FF
     - +105.2 ps, +161.4 ps
     - ``chn_die_ready[5]`` to ``u_scheduler.ready_q[5]``
   * - Hold, SS (both modes)
     - +19.4 ps
     - ``spare_b3_flop`` to ``rd_data[170]``
   * - Hold, TT (both modes)
     - +13.5 ps
     - ``spare_e3_flop`` to ``u_releaser.fifo_data[5806]``
   * - Hold, FF (both modes)
     - +6.7 ps
     - ``in_tag[15]`` to ``u_intake.pin_tag[15]``

Figures of run 39
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, mode ``func``, SS / TT / FF
     - +2.1 / +105.2 / +161.4 ps
   * - Setup, mode ``shift``, SS / TT / FF
     - +91.8 / +368.6 / +500.6 ps
   * - Hold, both modes, SS / TT / FF
     - +19.4 / +13.5 / +6.7 ps (goal at least +5 ps: met)
   * - Timed endpoints, exceptions, excepted endpoints
     - 84,988, 10, 1,092
   * - Worst slew SS / TT / FF (limit 320 ps)
     - 288.9 / 276.8 / 270.7 ps, at ``rd_data[287]``
   * - Worst capacitance (limit 23.04 fF), worst fanout (limit 32)
     - 12.0 fF, 32
   * - Clock slew at TT (limit 60 ps)
     - 48.4 ps
   * - Sign-off's clock skew figure, clock latency at SS
     - 51.7 ps, 450.9 ps
   * - Port skew at SS / TT / FF, ``clk`` (limit 50 ps)
     - 26.4 / 19.8 / 17.6 ps
   * - Mean ``clk`` arrival SS / TT / FF
     - 450.9 / 340.6 / 277.3 ps
   * - IR drop VDD / VSS (limit 2.4%)
     - 2.02% at ``u_slots.u_sram_high.u_macro``, 2.07% at
       ``u_slots.u_sram_low.u_macro``
   * - Power with the workload (TT)
     - 124.7 mW: SRAMs 82.0, internal 53.9, switching 18.8, leakage 1.5,
       clock 6.5 mW
   * - Workload
     - 40,293 cycles (41,483.5 ns simulated), 5,172 nJ
   * - Throughput in / out, release latency
     - 1000 / 1000 beats per 1000 cycles, 2 cycles
   * - Coverage, lines / branches
     - 100% / 99.4%
   * - Mutants, all / control
     - 29 of 30 / 16 of 20 (the five survivors of ``doc/mutants.rst``)
   * - Cells synthesized / placed without fillers
     - 79,085 / 105,993
   * - Registers
     - 19,747
   * - Cell area, SRAM area
     - 15,558 um2, 22,588 um2
   * - Die, core
     - 344.304 x 217.620 um (74,927 um2), 339.984 x 213.3 um
   * - Utilisation (sign-off)
     - 52.9%
   * - Wire length, vias
     - 906,950 um (M2 184,802, M3 301,939, M4 190,467, M5 69,333, M6
       158,940, M7 1,469), 1,078,361
   * - Router markers, DRC, LVS
     - 0, pass (no class beyond a stock block's), pass
   * - Crossings
     - 2,363, pass

Own scripts of run 39
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Floorplan and spare-cell rules (``make check-floorplan``, ``make
       check-routed``)
     - 16 of 16 on the placed database, 17 of 17 on the routed one; the
       routed bad-input cases (a short chain, an untied spare, an
       over-full core) fail as they should
   * - Spare cells
     - 49 clusters of 49 planned, 1,029 cells, all in place and tied;
       1.26% of the placed cells, 0.97% of the routed ones; farthest logic
       cell 24.1 um from a cluster's centre
   * - Utilization
     - 47.9% placed, 52.9% routed (target 53%)
   * - SLVT share (``scripts/vt_share.py``)
     - 7.1% synthesized, 3.7% placed, 3.0% routed (at most 35%)
   * - Four-state check
     - XCHECK PASS, 7 control outputs known after reset
   * - Scan shift
     - SCAN PASS, 16 chains, longest 1,315
   * - Clock skew (``scripts/clock_skew.tcl``)
     - 64.5 ps SS, 48.2 ps FF, 51.1 ps TT (within 80 ps)
   * - IR maps
     - ``runs/ir/08-run39/``; mean drop 0.571% VDD and 0.617% VSS over the
       supply pins; the split estimate puts 0.317% (VDD) and 0.403% (VSS)
       between M7 and the cell rails, and 1.700% and 1.665% from the bumps
       to M7
   * - Hand-off and read-back (``make handoff``, ``make check-views``)
     - CHECK_VIEWS PASS: LEF and netlist with the 1,317 port bits of the
       interface specification on their edges, GDS top cell
       ``lieksa_rrm``; every Liberty view within every port budget (worst
       setup +72.1 ps at ``chn_die_ready[5]``, slow; worst hold +41.7 ps at
       ``in_tag[15]``, fast); flat timing of netlist, SPEF and SDC +1.1 ps
       setup, +19.4 ps hold at SS; manifest in
       ``doc/handoff_manifest_run39.txt``

What stays thin or open
-----------------------

- Setup at SS is +2.1 ps, on a scheduler path, and hold at FF is +6.7 ps
  against the goal of +5 ps; both margins are small.
- Sign-off's worst setup and hold came out 0.34 and 0.4 ps below the eco
  stage's worst on run 37; the eco stage's 1 ps aim covers that, and the
  cause of the difference was not traced.
- The hold goal at FF on the ``in_tag`` pin registers is reached through
  the eco stage's flavour swaps after routing, not through the hold repair
  before routing alone.
- Mutant 97 survives because the interface specification does not define
  ``cred_seq`` between credits (``doc/mutants.rst``).
- The bench does not follow a beat taken on e1 inside the block, and it
  counts only core resets whose second edge also samples ``rst_n`` low
  (record of runs 36 to 39).
