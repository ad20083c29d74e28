Runs
====

Every run is of the full design in ``lieksa_rrm``, from the commit named,
with 8 OpenROAD threads. WNS and TNS are setup at the slow corner in mode
``func``, and hold is the worst hold slack at the fast corner. Clocks are ideal
before the clock tree, so hold there is shown only for reference. Runs 6 to 8
ran the stage scripts by hand on the placement of run 5, before they were
committed in be2c2e3; they have not been rerun from ``make``. Runs 9 and 11
ran from ``make`` with the working trees that the commit column describes,
and run 12's fill was finished on its saved database after a fix to the fill
(record of runs 9 to 12). Runs 13 and 14 ran from ``make`` at 4 threads on
run 12's scan database, and their slack at global route was timed in a
session that routes the stage's database again. Runs 19 and 20 ran the first
ECO stage on run 12's routed database; their figures are from before the
edits.
Every stage of run 29 came from 8 threads; its sign-off run and own scripts
ran at 14, and run 30's sign-off at 6. Run 34 likewise: stages at 8
threads, sign-off and own scripts at 14; run 35's sign-off at 14. Runs 37
to 39 likewise; run 40's sign-off at 14. Run 41's stages at 8 threads, run
42's sign-off and own scripts at 14, and run 43's sign-off at 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1 synthesis, depth 32
     - 823016f
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 85,411
     - 34,389
   * - 2 first placement
     - 823016f
     - placement
     - -199.1
     - -152.7
     - -16.7
     - not run
     - not run
     - not recorded
     - not recorded
   * - 3 placement, rst_n registered
     - 173962c (depth 32 trial)
     - placement
     - +11.1
     - 0
     - -16.6
     - not run
     - not run
     - not recorded
     - 35,149
   * - 4 synthesis, depth 24
     - 173962c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 78,963
     - 33,814
   * - 5 placement, depth 24
     - e0ffd49
     - placement
     - +11.5
     - 0
     - -16.5
     - not run
     - not run
     - 80,381
     - 34,586

   * - 6 scan
     - be2c2e3
     - scan insertion
     - -5.1
     - -0.065
     - -12.4
     - n/a
     - n/a
     - 89,269
     - 36,178
   * - 7 clock tree and repair
     - be2c2e3
     - clock tree
     - -27.9
     - -0.028
     - -47.0
     - n/a
     - n/a
     - 116,156
     - 38,887
   * - 8 global route
     - be2c2e3
     - global route
     - -101.4
     - -15.7
     - -82.1
     - 0
     - not run
     - 116,156
     - 38,887
   * - 9 scan by leaf, tree
     - f22cd61 without the cluster bounds
     - global route, stopped in hold repair
     - -204.9
     - -30.95
     - -80.8
     - 0
     - not run
     - 117,328
     - 39,165
   * - 10 bounded tree clusters
     - f22cd61
     - clock tree
     - 0.0
     - 0
     - +9.6
     - n/a
     - n/a
     - 103,375
     - 37,620
   * - 11 delay cells at global route
     - f22cd61 with the first hold script
     - global route, stopped by the stage gate
     - -106.7
     - -1.82
     - -9.5
     - 0
     - not run
     - 106,415
     - 37,937
   * - 12 routed
     - 861239d
     - final database and GDS, sign-off timing
     - -45.9
     - -3.11
     - -21.2
     - 0
     - 7 router markers
     - 106,418
     - 37,939
   * - 13 tree balanced by branch
     - 3758b53
     - global route
     - -86.6
     - not measured
     - -21.0
     - 0
     - not run
     - 115,278
     - 38,398
   * - 14 branch delays rounded down
     - eb767b4
     - global route
     - -46.9
     - not measured
     - -14.1
     - 0
     - not run
     - 111,237
     - 38,038
   * - 15 slew repair at global route, run 12's tree
     - 83a7e0e
     - global route (4 threads); figures before repair
     - -104.5
     - -20.81
     - -32.5
     - 0
     - not run
     - 103,375
     - 37,620
   * - 16 keep-outs, rel_tready tree, ring region, small-SRAM grid, new tree
     - e0db989
     - global route, stopped (script edited during the run); figures before repair
     - -64.9
     - -3.75
     - +2.1
     - 0
     - not run
     - 111,525
     - 38,046
   * - 17 tree balanced again at global route
     - 5765194
     - global route, stopped by EST-0104
     - -64.9
     - -3.75
     - +2.1
     - 0
     - not run
     - 111,525
     - 38,046
   * - 18 routed, with the eco stage
     - 1ff8304, eco 53b2d57
     - final database and GDS, sign-off timing
     - +4.7
     - 0
     - +0.5
     - 0
     - 7 router markers
     - 111,794
     - 38,085
   * - 21 eco stage with clock slew read at TT, on run 18
     - eco.tcl after 53b2d57
     - eco stage in a scratch folder (6 threads); not signed off
     - +2.0
     - 0
     - +0.7
     - n/a
     - n/a
     - 111,794
     - 38,085
   * - 22 stacked-macro gap, wide clock leaves split, repairs outside the router's incremental mode
     - 502c0ab, de99a33, 10578c2
     - detailed route and the eco stage; its sign-off stopped (eco timing left hold at -6.3 ps FF)
     - +15.9
     - 0
     - -9.5 before the eco stage
     - 0
     - 0 router markers
     - 108,802 (route stage's count)
     - 37,868
   * - 23 skew script reading its extraction back, on run 18
     - 502c0ab
     - run 18's final database, own skew script only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 111,794
     - 38,085
   * - 24 eco stage with hold at the capture clock, on run 22
     - 50704c9
     - eco stage in scratch folders (4 threads); not signed off
     - +15.9
     - 0
     - +0.1
     - n/a
     - n/a
     - 108,802
     - 37,868
   * - 25 full sign-off of run 22's route with the eco stage of 50704c9
     - 50704c9
     - final database and GDS, sign-off timing
     - +19.3
     - 0
     - +0.9
     - 0
     - 0 router markers
     - 100,375 (sign-off's count, without fillers)
     - 37,622
   * - 26 power grid with the M6 offset of 0751dc2, on run 25's final database
     - 0751dc2
     - supply wiring rebuilt in a scratch copy; signoff power, ir and slack only; not a valid layout
     - +15.0
     - 0
     - -5.6
     - n/a
     - n/a
     - 100,375
     - 37,622
   * - 27 M6 offset and scan-port repeaters, up to global route
     - 61c116b
     - global route with repair and hold delay cells; not routed
     - +0.6
     - 0
     - n/a
     - 0
     - not run
     - 100,313 (legaliser's count)
     - n/a
   * - 28 detailed route of run 27, eco stage with the capture-register step
     - 4589a24
     - eco database; sign-off electrical, slack, ir and clocks only
     - +18.6
     - 0
     - +0.19
     - 0
     - 0 router markers
     - n/a
     - n/a
   * - 29 patch stage on run 28's route, full sign-off (SIGNOFF PASS)
     - 60d5b72
     - final database and GDS, sign-off timing
     - +18.9
     - 0
     - +0.29
     - 0
     - 0 router markers
     - 100,327 (sign-off's count, without fillers)
     - 37,614
   * - 30 ``signoff run --release`` on run 29's database
     - 1673774
     - sign-off only, release bars
     - +18.9
     - 0
     - +0.29
     - 0
     - 0 router markers
     - 100,327
     - 37,614
   * - 31 spare cells, fanout limit 32, slew margin 30%, hold margins by class, preroute stage
     - 530c5e2 (stages to route), 97342c1 (patch on)
     - route stage; eco stage's timing on its extraction in a scratch session; patch stage's reroute stopped (DRT-1231), rerun with 97342c1
     - -19.3 at global route; -8.2 extracted, +3.5 after the scratch eco stage
     - -0.15 at global route; -0.11 extracted
     - -2.2 extracted, +5.4 after the scratch eco stage
     - 0
     - 1 router marker (net10671 at bank 3's pin face)
     - 115,140 (route stage's count, taps included)
     - 38,442
   * - 32 run 31's placement with the scan stage keeping the fence group
     - 96119ec
     - preroute stage (setup repair and hold top-up on a global route); not routed
     - -1.8 at global route
     - -0.004
     - -1.3 at global route, before the top-up
     - 0
     - not run
     - 114,828 (taps included)
     - n/a
   * - 33 empty build folder, wide-leaf split on every clk tree net
     - fd31500
     - route stage; patch stage's second detailed route running when recorded
     - -3.0 at preroute; -25.4 at the route stage's global route; -31.8 on the routed database's placement estimate
     - -0.129 on the routed database's placement estimate
     - +5.7 at preroute; +3.9 on the routed database's placement estimate
     - 0
     - 1 router marker (net10707 at bank 3's pin face)
     - 115,416 (route stage's count, taps included)
     - 38,458
   * - 34 release 1.1: M2 and M3 keep-outs along the macro faces, empty build folder
     - 1f77d79 (stages), b25c6f1 (sign-off run)
     - final database and GDS, sign-off timing (``make signoff --record``)
     - +4.3
     - 0
     - +5.3
     - 0
     - 0 router markers
     - 107,004 (sign-off's count, without fillers)
     - 38,217
   * - 35 ``signoff run --release`` on run 34's database
     - 3792f97
     - sign-off only, release bars
     - +4.3
     - 0
     - +5.3
     - 0
     - 0 router markers
     - 107,004
     - 38,217
   * - 36 ``in_ready`` from the ``rst_n`` pin, empty build folder
     - ae72ed8
     - routed; the patch stage ended with an error (DRT-1231 three times)
     - -15.4 (route's global-route estimate)
     - -0.16
     - -1.6
     - 0
     - 0 router markers after route
     - 113,947 (route stage's count, taps included)
     - 38,348
   * - 37 slew repair on the route stage's global route (build folder of run 36, stages up to preroute rebuilt on a31cf5d)
     - 6daf5b9
     - final database; ``make signoff --record``: SIGNOFF FAIL (goals: hold 4.9 ps at FF)
     - +0.76
     - 0
     - +4.9
     - 0
     - 0 router markers
     - 105,993 (sign-off's count, without fillers)
     - 38,146
   * - 38 eco stage aimed 1 ps past sign-off, on run 37's route
     - 61bd823
     - eco and final again; ``make signoff --record``: SIGNOFF PASS, own scripts 11 of 12 (check-views could not parse the interface)
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 39 release 1.2 sign-off on run 38's database
     - 20fc8c8
     - sign-off timing and own scripts (``make signoff --record``)
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 40 ``signoff run --release`` on run 38's database
     - 24187a5
     - sign-off only, release bars
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 41 release 1.3 layout, empty build folder
     - 0e1e053
     - final database (``make final``), the same bytes as run 38's
     - +1.1 (eco stage)
     - 0
     - +6.2 (eco stage)
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 42 release 1.3 sign-off on run 41's database
     - 52a6d59
     - ``make signoff --record``: SIGNOFF PASS, own scripts 11 of 12 (ir-maps: no matplotlib on the machine; passed alone after its install)
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 43 ``signoff run --release`` on run 41's database
     - 52a6d59
     - sign-off only, release bars
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 105,993
     - 38,146
   * - 19 and 20 rerouting ECO on run 12
     - be7c761
     - eco detailed route, killed (memory) and stopped (every net rerouted)
     - -46.2
     - -3.16
     - -21.2
     - n/a
     - not finished
     - 107,073
     - n/a

Area is the design area that synthesis or placement reports, SRAMs (22,588 um2) included. Records of the runs that
decided something:

- Reset into 20,000 registers (runs 2 and 3)
- Retry queue depth (runs 1 and 4)
- Placement at depth 24 (run 5)
- Scan, clock tree and global route (runs 6 to 8)
- Scan by clock leaf, bounded clusters and hold at global route (runs 9 to 12)
- Clock tree balanced by branch (runs 13 and 14)
- Closure of the routed design by class (runs 15 to 21)
- Stacked-macro gap, wide clock leaves and the skew measure (runs 22 to 27)
- Slew patch, capture-register hold step and the release run (runs 28 to 30)
- Release 1.0 (runs 29 and 30)
- Spare cells, fanout limit and hold margins (runs 31 and 32)
- Release 1.1 from an empty build folder (run 33)
- Release 1.1 (runs 34 and 35)
- Intake ready at the core reset, release 1.2's layout (runs 36 to 39)
- Release 1.2 (runs 39 and 40)
- Release 1.3: the interface specification's timing figures, and release
  1.2's layout made again from an empty build folder (runs 41 to 43)
