Release 1.0
===========

Release 1.0 is commit 1673774 of 2026-12-21. Its design, flow and sign-off
configuration are those of commit 60d5b72; 1673774 adds only
``runs/signoff.csv``, the figures that the release's sign-off run recorded.

Runs
----

- Run 29: ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on a clean
  checkout of 60d5b72, with ``build/`` linked to the build cache of runs 27
  and 28, so that every stage up to ``final`` came from those runs by its
  input hashes (the stages themselves ran at 8 threads). Verdict::

      SIGNOFF PASS lieksa_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The project's own scripts in the same run: ``signoff: 12 passed, 0 failed``
  (sign-off and the eleven own targets below).
- Run 30: ``signoff run signoff/lieksa_rrm.toml --release -j 6`` on a clean
  checkout of 1673774, on the same database, with its own output folder.
  The release bars compare the run's figures with the recorded ones, so they
  need a recorded run first, and ``--record`` and ``--release`` do not go
  together. Verdict::

      SIGNOFF PASS lieksa_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The record check compared 19 items with ``runs/signoff.csv`` and passed;
  every figure equals run 29's.

Figures of run 29
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, mode ``func``, SS / TT / FF
     - +18.9 / +136.8 / +190.5 ps
   * - Setup, mode ``shift``, SS / TT / FF
     - +72.8 / +352.4 / +424.4 ps
   * - Hold, both modes, SS / TT / FF
     - +6.9 / +3.8 / +0.29 ps
   * - Worst setup path at SS
     - ``head_seq[5]`` to ``u_scheduler.g_row[6].g_pair[18].pair_same_die``
   * - Worst hold path at FF
     - ``in_data[85]`` to ``u_intake.pin_data[85]``
   * - Timed endpoints, exceptions, excepted endpoints
     - 84,890, 10, 1,092
   * - Worst slew SS / TT / FF (limit 320 ps)
     - 303.0 / 246.0 / 245.3 ps
   * - Worst capacitance (limit 23.04 fF)
     - 18.4 fF
   * - Clock slew at TT (limit 60 ps)
     - 42.0 ps
   * - Sign-off's clock skew figure, clock latency at SS
     - 49.1 ps, 428.1 ps
   * - Port skew at SS / TT / FF, ``clk`` (limit 50 ps)
     - 22.5 / 21.2 / 24.5 ps
   * - Mean ``clk`` arrival SS / TT / FF
     - 428.1 / 325.0 / 266.2 ps
   * - IR drop VDD / VSS (limit 2.4%)
     - 2.02% at ``u_slots.u_sram_high.u_macro``, 2.25% at
       ``clkbuf_0_clk_regs``
   * - Power with the workload (TT)
     - 124.0 mW: SRAMs 82.0, internal 53.6, switching 18.4, leakage 1.5,
       clock 6.3 mW
   * - Workload
     - 40,293 cycles (41,483.5 ns simulated), 5,144 nJ
   * - Throughput in / out, release latency
     - 1000 / 1000 beats per 1000 cycles, 2 cycles
   * - Coverage, lines / branches
     - 100% (832 of 832) / 99.4% (309 of 311)
   * - Mutants, all / control
     - 29 of 30 / 16 of 20
   * - Cells synthesized / placed without fillers
     - 78,952 / 100,327
   * - Registers
     - 19,747
   * - Cell area, SRAM area
     - 15,026 um2, 22,588 um2
   * - Die, core
     - 344.304 x 217.620 um (74,927 um2), 339.984 x 213.3 um
   * - Utilisation (sign-off)
     - 52.2%
   * - Wire length, vias
     - 879,158 um (M2 185,016, M3 287,826, M4 184,211, M5 62,986, M6
       158,222, M7 897), 1,031,509
   * - Router markers, DRC, LVS
     - 0, pass (no class beyond a stock block's), pass
   * - Crossings
     - 2,363, pass

Own scripts of run 29
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Floorplan rules (``make check-floorplan``, ``make check-routed``)
     - 11 of 11 on the placed database, 12 of 12 on the routed one; the
       routed bad-input case fails as it should
   * - Utilization
     - 47.9% placed, 52.2% routed (target 53%)
   * - SLVT share (``scripts/vt_share.py``)
     - 7.3% synthesized, 3.7% placed, 3.2% routed (at most 35%)
   * - Four-state check
     - XCHECK PASS, 7 control outputs known after reset
   * - Scan shift
     - SCAN PASS, 16 chains, longest 1,311
   * - Clock skew (``scripts/clock_skew.tcl``)
     - 65.5 ps SS, 49.4 ps FF, 49.1 ps TT (within 80 ps)
   * - IR maps
     - ``runs/ir/06-run29/``; mean drop 0.568% VDD and 0.606% VSS over the
       supply pins; the split estimate puts 0.310% (VDD) and 0.395% (VSS)
       between M7 and the cell rails, and 1.706% and 1.854% from the bumps
       to M7
   * - Hand-off and read-back (``make handoff``, ``make check-views``)
     - CHECK_VIEWS PASS: LEF and netlist with the 1,317 port bits of the
       interface specification on their edges, GDS top cell
       ``lieksa_rrm``; every Liberty view within every port budget (worst
       setup +94.2 ps at ``chn_issue_tag[14]``, slow; worst hold +32.8 ps at
       ``in_data[85]``, fast); flat timing of netlist, SPEF and SDC +18.9 ps
       setup, +6.9 ps hold at SS; manifest in
       ``doc/handoff_manifest_run29.txt``

Differences from the README
---------------------------

None in the figures. The README names the same runs and commits.
