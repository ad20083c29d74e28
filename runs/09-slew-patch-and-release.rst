Slew patch, capture-register hold step and the release run
===========================================================

Run 27 had taken the power grid with the M6 offset and the scan-port
repeaters to global route. Its detailed route came from ``make route`` at
8 threads in the shared build folder; run 28 is a sign-off run of some
checks (``--only electrical,slack,ir,clocks``) on the eco stage that
followed, and run 29 is the full ``make signoff`` from a clean checkout of
the release commit.

Detailed route of run 27
------------------------

The route stage took 6,604 s and left no marker::

    slow_max_wns_ps -4.1
    fast_min_wns_ps 9.5
    cells 108753
    utilization_pct 52.2
    drc_markers 0

Hold at the input-port registers (eco stage)
--------------------------------------------

The eco stage's own timing, from the extraction read back at each corner,
went from -12.8 ps of hold at FF to -2.4 ps, and stopped there on two
``in_data`` pin registers::

    hold still short at fast: u_intake.pin_data[85]$_DFF_P_/D -2.4 ps
    hold still short at fast: u_intake.pin_data[112]$_DFF_P_/D -1.3 ps

The data path of ``in_data[85]`` is the port, the hold buffer and the input
buffer (both BUFx2 in RVT, 30.6 ps at FF) and the wire to D. The capture
leaf, the delay buffer above it and the first shared branch buffer were
already SLVT, and the register is clocked 33.4 ps after the reference
register of the port budgets. Faster flavours one branch further up were
tried in a scratch session: each moved the worst hold to the slot-table
SRAM's write data pins (-0.3 to -0.6 ps at FF) and was not kept.

The capture register itself was the remaining lever. An SDFHx1 in RVT has a
hold time at FF about 3 ps shorter than in LVT, and its later clock-to-output
only adds hold to its own fanout. In the scratch session the two registers
in RVT left the worst hold at FF at +0.02 ps, with setup unchanged. The eco
stage now has that step (``HOLD AT THE CAPTURE REGISTER``), kept under the
same conditions as the clock steps; it made 2 steps and left +0.1 ps in the
stage's own timing.

Sign-off checks on that database (run 28)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 28
     - Run 25
   * - Setup, worst (func, SS)
     - +18.6 ps
     - +19.3 ps
   * - Hold SS / TT / FF
     - +7.6 / +3.9 / +0.19 ps (``in_data[85]`` at FF)
     - +15.8 / +7.6 / +0.9 ps
   * - IR drop VDD
     - 2.02% at ``u_slots.u_sram_high.u_macro``
     - 2.70%, same SRAM
   * - IR drop VSS
     - 2.25% at ``clkbuf_0_clk_regs`` (141.9, 87.5)
     - 2.47% at ``u_slots.u_sram_low.u_macro``
   * - Clock slew at TT, skew, port skew at FF
     - 42.0 ps, 48.8 ps, 24.5 ps
     - 42.8 ps, 51.0 ps, 23.9 ps
   * - Slew
     - 8 pins at FF, worst 327.8 ps at ``_091025_/A2``
     - 1 pin at SS, 329.5 ps (scan chain 5's first SI pin)

The M6 offset (two M6 rows of each net across the slot-table SRAMs again)
closed the IR miss on the routed design, and the scan-port repeaters closed
the scan-in slew. The new slew miss is at FF only.

Slew on net9774 (patch stage)
-----------------------------

All eight pins are A2 inputs of AOI21x1 cells on one net, ``net9774``: a
BUFx10 (SLVT after the eco stage) drives 70 loads inside 18 x 21 um, from the
read pipeline's select towards the ``rd_data`` registers. The driver's own
output slew is 97.3 ps at SS, and the far loads read 304.8 ps at SS and
327.8 ps at FF, so the wire, on M2 and M3, sets the slew. Faster flavours of
the two cells that feed the driver, tried in a scratch session, left the far
pins at 327.8 ps. This is the kind of net that the global-route stage's
repair, with estimated parasitics, does not see.

The fix needs a second driver. A new stage, ``patch``, between route and
eco, extracts the routed design as the eco stage does, lists every pin over
95% of the limit (304 ps) at SS, TT or FF, and moves the half of each such
net's loads that lie farther from its driver, with every listed pin, to a
new buffer of the driver's type at their centre. Every other cell is locked
while the new buffers are legalised; the changed nets lose their wires, and
global and detailed routing run again incrementally. On run 27's route it
found one net::

    1 nets with loads over 304 ps
    net9774: 36 of 70 loads to slew_buffer_029574 (BUFx10_ASAP7_75t_L) at 230.84 104.05

The stage took 4,196 s at 8 threads, nearly all of it in the detailed
router, which went over the whole die again although only two nets had
lost their wires (the same behaviour as runs 19 and 20, but from a clean
route it converged): 248 markers after the first pass, 209 after the second
and third, and none after the fourth. The eco stage that followed left no pin over
320 ps at any corner in its own timing (worst 303.0 ps at SS, 245.3 ps at
FF), setup +18.9 ps at SS and hold +0.1 ps at FF.

Full sign-off (run 29) and release run (run 30)
-----------------------------------------------

Run 29 is ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on a clean
checkout of 60d5b72 (the patch stage, the capture-register step and an
empty pending list), with the build folder linked to the shared cache, so
that every stage up to ``final`` was taken from the runs above by its input
hashes. The sign-off command took 16 minutes and ended::

    SIGNOFF PASS lieksa_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (50704c9)
     - Run 29 (60d5b72)
   * - Verdict
     - FAIL (ir, electrical)
     - PASS
   * - Setup func SS / TT / FF
     - +19.3 / +118.5 / +170.1 ps
     - +18.9 / +136.8 / +190.5 ps
   * - Setup shift SS
     - +80.6 ps
     - +72.8 ps
   * - Hold SS / TT / FF, both modes
     - +15.8 / +7.6 / +0.9 ps
     - +6.9 / +3.8 / +0.29 ps
   * - Worst slew SS / TT / FF
     - 329.5 ps (1 pin over) / 292.0 / 308.1 ps
     - 303.0 / 246.0 / 245.3 ps
   * - Clock slew at TT
     - 42.8 ps
     - 42.0 ps
   * - Sign-off's skew figure, port skew at FF
     - 51.0 ps, 23.9 ps
     - 49.1 ps, 24.5 ps
   * - IR drop VDD / VSS
     - 2.70% / 2.47%
     - 2.02% / 2.25%
   * - Power with the workload
     - 124.0 mW
     - 124.0 mW
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Cells placed (sign-off's count, without fillers)
     - 100,375
     - 100,327
   * - Die area
     - 74,927 um2
     - 74,927 um2

The project's own scripts ran in the same ``make signoff`` on run 29's
database: the floorplan rules pass on the placed (11) and routed (12)
databases and on the routed bad-input case; utilization is 47.9% placed and
52.2% routed; SLVT is 7.3% of the synthesized cells, 3.7% placed and 3.2%
routed; the four-state check passes (7 control outputs known); the scan
shift passes through all 16 chains (longest 1,311); the clock skew script
reads 65.5 ps at SS, 49.4 ps at FF and 49.1 ps at TT, within 80 ps; the IR
maps are in ``runs/ir/06-run29/``. The hand-off
views were written from the final database and read back (CHECK_VIEWS
PASS). The whole ``make signoff`` ended ``signoff: 12 passed, 0 failed``.

Run 29's figures were committed as ``runs/signoff.csv`` in 1673774, the
release commit. Run 30, ``signoff run --release -j 6`` on a clean checkout
of it (its own output folder, the same database), ended::

    SIGNOFF PASS lieksa_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing 19 items, all equal to run 29's. The
release record is ``runs/release-1.0.rst``.

Notes and limits
----------------

- The patch stage's detailed route reroutes the whole die, so it costs as
  much as a route stage (70 minutes here). Nets near the slew limit should
  rather be caught before detailed routing, with the routed layers'
  resistance; that was not tried.
- Hold at FF is +0.29 ps (run 29). The two worst registers have no slower
  data cell and no faster clock cell left that keeps the other hold paths,
  so more margin there needs delay cells and another routing patch.
- CI (``.ci/run`` with an empty HOME at 4 threads) passed on a clean clone
  of 1673774: ``ci: 8 passed, 0 failed``, about 18 minutes beside the
  sign-off runs.
