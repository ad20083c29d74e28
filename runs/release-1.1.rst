Release 1.1
===========

Release 1.1 is commit 3792f97 of 2026-12-22. Its design, flow and sign-off
configuration are those of commit 1f77d79 (the RTL is still 173962c's);
b25c6f1 adds a section of the design plan, and 3792f97 adds only
``runs/signoff.csv``, the figures that the release's sign-off run recorded.

Against release 1.0 it adds spare cells for metal-only changes, a fanout
limit of 32 in both modes' constraints with a 30% slew margin in the repair
at global route, hold margins by endpoint class before routing with a hold
goal of +5 ps at FF in ``signoff/lieksa_rrm.toml``, the M2 and M3 routing
keep-outs along the macro faces, the floorplan picture and the reasons for
the surviving mutants (``doc/mutants.rst``).

Runs
----

- Run 34: a clean clone of the project with an empty build folder (a new
  cache folder on a machine whose cache was empty). ``make cts THREADS=8``
  started on ebd7cc8; 1f77d79 was then pulled into the clone, whose
  changes touch only the groute and final stages, and ``make final
  THREADS=8`` went on from the unchanged stamps of synthesis to the clock
  tree, so every stage was built once, in this run, from the content of
  1f77d79. ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` then ran on
  a clean clone of b25c6f1 beside the project's sign-off limits, with
  ``build/`` linked to the same cache, and found every stage up to date.
  Verdict::

      SIGNOFF PASS lieksa_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The project's own scripts in the same run: ``signoff: 12 passed, 0
  failed``.
- Run 35: ``signoff run signoff/lieksa_rrm.toml --release -j 14`` on a
  clean clone of 3792f97, on run 34's database, with its own output
  folder (1,300 s). The release bars compare the run's figures with the
  recorded ones. Verdict::

      SIGNOFF PASS lieksa_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The record check compared 19 items with ``runs/signoff.csv`` and passed;
  every figure equals run 34's.

Stage times of run 34
---------------------

The stages up to the clock tree ran beside a CI run at 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 (8 threads)
     - Before: rebuild of fc9e750 (release 1.0's flow), same kind of machine
   * - synth, floorplan to pdn
     - 72 s, 59 s
     - not recorded
   * - place, scan, cts
     - 320 s, 62 s, 283 s
     - not recorded
   * - groute, preroute
     - 619 s, 346 s
     - no preroute stage
   * - route
     - 5,515 s (detailed route 1 h 21 min)
     - 4,610 s
   * - patch
     - 219 s (nothing to do)
     - 2,885 s (a whole-die detailed route for one net, net9774)
   * - eco, final
     - 277 s, 148 s
     - not recorded
   * - ``make final`` in all
     - 7,920 s (2 h 12 min)
     - not recorded
   * - ``make signoff`` after it (sign-off 1,013 s, own scripts)
     - 2,455 s
     - about 30 min of sign-off; whole run 3 h 20 min
   * - whole run
     - 10,375 s (2 h 53 min)
     - 3 h 20 min

The route stage takes longer than release 1.0's because the design has
about 15,000 more cells (spares and hold delay cells); the patch stage,
which cost release 1.0 a second whole-die detailed route, found nothing:
no net with loads over 304 ps, no router marker and no register clock pin
over 57 ps at TT.

Detailed route
--------------

With the M2 and M3 keep-outs along the macro faces (88 strips), the router
ended its fifth iteration with no marker, where runs 31 and 33 kept one M2
spacing marker at the west face of bank 3's lower SRAM through 42
iterations. Markers after iterations 0 to 4: 32,130, 5,683, 4,074, 121 and
0; the iterations took 24.6, 29.8, 15.9, 8.6 and 1.4 minutes, and the
router's peak memory was 41.1 GB. Wire 918,085 um, 1,083,243 vias.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Source
   * - groute, before repair
     - -75.3 ps
     - -8.6 ps
     - global route estimate
   * - preroute
     - -1.6 ps
     - +4.9 ps (3,037 delay cells after the top-up)
     - global route estimate
   * - route, its own global route
     - -39.9 ps
     - -2.8 ps
     - global route estimate
   * - eco, before its swaps
     - -24.1 ps
     - +1.8 ps
     - extraction at each corner
   * - eco, after its swaps
     - +4.9 ps
     - +5.1 ps
     - extraction at each corner
   * - sign-off
     - +4.3 ps
     - +5.3 ps
     - sign-off's extraction

The eco stage made 32 flavour swaps and undid 2 of them
(``swaps.rpt`` of the stage): 4 for setup (the ``wr_beat`` to bank
write-data paths); 24 slower flavours for hold on the last cells before 25
endpoints under the 5 ps goal (22 AND2 cells in front of
``u_scheduler.ready_q``, on the ``chn_die_ready`` input paths, one in front
of ``u_releaser.meta_info[4]``, and the spare flop ``spare_w2_flop``, which
feeds ``policy[18]``'s scan input), of which 22 endpoints met the goal so;
and for two endpoints (``policy[136]`` and ``u_scheduler.ready_q[50]``) the
faster flavour on the capture clock's leaf buffer and on the buffer above
it, the upper step undone each time. So the hold margin before routing did
not reach the routed design in full: the last 2 to 5 ps at FF on those
endpoints came from swaps after routing.

Worst paths of the sign-off run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, ``func``, SS
     - +4.3 ps
     - ``chn_die_ready[14]`` to ``u_scheduler.ready_q[14]``
   * - Hold, SS (both modes)
     - +7.3 ps
     - ``spare_b3_flop`` QN to ``u_holding.channel_b_data[51]`` SI
   * - Hold, TT (both modes)
     - +10.8 ps
     - ``spare_b3_flop`` QN to ``u_holding.channel_b_data[51]`` SI
   * - Hold, FF (both modes)
     - +5.3 ps
     - ``u_holding.stage_a_data[120]`` QN to ``u_holding.read_pipe[17]`` SI
   * - Output hold, FF
     - +50.5 ps
     - ``ring_out_data[4]``

Figures of run 34
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, mode ``func``, SS / TT / FF
     - +4.3 / +107.8 / +162.8 ps
   * - Setup, mode ``shift``, SS / TT / FF
     - +66.7 / +368.2 / +492.6 ps
   * - Hold, both modes, SS / TT / FF
     - +7.3 / +10.8 / +5.3 ps (goal at FF at least +5 ps: met)
   * - Timed endpoints, exceptions, excepted endpoints
     - 84,988, 10, 1,092
   * - Worst slew SS / TT / FF (limit 320 ps)
     - 279.4 / 260.2 / 254.3 ps, at ``rd_data`` registers
   * - Worst capacitance (limit 23.04 fF), worst fanout (limit 32)
     - 12.1 fF, 32
   * - Clock slew at TT (limit 60 ps)
     - 48.4 ps
   * - Sign-off's clock skew figure, clock latency at SS
     - 50.2 ps, 458.9 ps
   * - Port skew at SS / TT / FF, ``clk`` (limit 50 ps)
     - 20.6 / 21.0 / 22.0 ps
   * - Mean ``clk`` arrival SS / TT / FF
     - 458.9 / 346.6 / 282.1 ps
   * - IR drop VDD / VSS (limit 2.4%)
     - 2.02% at ``u_slots.u_sram_high.u_macro``, 2.07% at
       ``u_slots.u_sram_low.u_macro``
   * - Power with the workload (TT)
     - 125.2 mW: SRAMs 82.0, internal 54.3, switching 19.0, leakage 1.5,
       clock 6.5 mW
   * - Workload
     - 40,293 cycles (41,483.5 ns simulated), 5,194 nJ
   * - Throughput in / out, release latency
     - 1000 / 1000 beats per 1000 cycles, 2 cycles
   * - Coverage, lines / branches
     - 100% / 99.4%
   * - Mutants, all / control
     - 29 of 30 / 16 of 20 (the five survivors of ``doc/mutants.rst``)
   * - Cells synthesized / placed without fillers
     - 78,952 / 107,004
   * - Registers
     - 19,747
   * - Cell area, SRAM area
     - 15,629 um2, 22,588 um2
   * - Die, core
     - 344.304 x 217.620 um (74,927 um2), 339.984 x 213.3 um
   * - Utilisation (sign-off)
     - 53.0%
   * - Wire length, vias
     - 918,086 um (M2 183,899, M3 302,251, M4 197,366, M5 71,435, M6
       160,580, M7 2,555), 1,083,243
   * - Router markers, DRC, LVS
     - 0, pass (no class beyond a stock block's), pass
   * - Crossings
     - 2,363, pass

Own scripts of run 34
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
       1.25% of the placed cells, 0.96% of the routed ones; farthest logic
       cell 24.1 um from a cluster's centre
   * - Utilization
     - 48.0% placed, 53.0% routed (target 53%)
   * - SLVT share (``scripts/vt_share.py``)
     - 7.3% synthesized, 3.7% placed, 3.2% routed (at most 35%)
   * - Four-state check
     - XCHECK PASS, 7 control outputs known after reset
   * - Scan shift
     - SCAN PASS, 16 chains, longest 1,315
   * - Clock skew (``scripts/clock_skew.tcl``)
     - 67.8 ps SS, 46.5 ps FF, 51.0 ps TT (within 80 ps)
   * - IR maps
     - ``runs/ir/07-run34/``; mean drop 0.578% VDD and 0.618% VSS over the
       supply pins; the split estimate puts 0.309% (VDD) and 0.427% (VSS)
       between M7 and the cell rails, and 1.712% and 1.642% from the bumps
       to M7
   * - Hand-off and read-back (``make handoff``, ``make check-views``)
     - CHECK_VIEWS PASS: LEF and netlist with the 1,317 port bits of the
       interface specification on their edges, GDS top cell
       ``lieksa_rrm``; every Liberty view within every port budget (worst
       setup +76.4 ps at ``chn_die_ready[14]``, slow; worst hold +40.7 ps at
       ``chn_die_ready[45]``, fast); flat timing of netlist, SPEF and SDC
       +4.9 ps setup, +7.3 ps hold at SS; manifest in
       ``doc/handoff_manifest_run34.txt``

The flat timing of the views reads setup 0.6 ps better than sign-off on the
same ``chn_die_ready[14]`` path, because the views' constraints leave out
the port's driving cell; hold reads the same.

What stays thin or open
-----------------------

- Setup at SS is +4.3 ps, on a ``chn_die_ready`` input path, and hold at
  FF is +5.3 ps against the goal of +5 ps; both margins are small.
- 25 endpoints reached the hold goal only through the eco stage's flavour
  swaps after routing (above), not through the hold repair before routing
  alone.
- Mutant 97 survives because the interface specification does not define
  ``cred_seq`` between credits (``doc/mutants.rst``).
