Release 1.1 from an empty build folder (run 33)
===============================================

Run 33 is the first run of the release 1.1 flow from a clean checkout with
an empty build folder, meant to be the release run. It ran
``make final THREADS=8`` on a clean clone of commit fd31500 (the clock
stage's split of wide leaves now counts registers on every ``clk`` tree net,
not only on ``clknet_leaf_*`` nets), starting at 09:12 UTC on 2026-12-22.
Its stages up to the preroute stage, and the start of the patch stage, are
recorded here; the patch stage's second detailed route, the eco and final
stages and the sign-off run had not ended when the record was written.

An earlier start of the same commit, on another machine of the same kind,
was ended by a machine stop during its detailed route. Up to the preroute
stage it printed the same figures as run 33 (setup -3.0 ps at SS, hold
+5.7 ps at FF, 3,023 delay cells), so the stages repeat at 8 threads.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures of run 33
     - Run 32 (96119ec, run 31's placement)
   * - cts
     - 26 wide ``clk`` leaves split with 31 buffers
     - the level-5 net ``clknet_5_20__leaf_clk_regs`` with four spare flops
       over 133 um was not split
   * - groute
     - no overflow; 19,707 clock sinks, arrival at SS 512.4 to 559.7 ps
       (spread 47.2 ps); worst clock slew at SS 57.3 ps at
       ``u_releaser.fifo_data[947]$_DFF_P_/CLK``; hold rounds 2,572 and
       2,842 delay cells
     - worst clock slew at SS 65.4 ps at ``spare_b1_flop/CLK``; 2,716 and
       2,997 delay cells
   * - preroute
     - setup at SS -54.9 ps before repair, -3.0 ps after; hold at FF
       +5.7 ps after the top-up (181 endpoints, 3,023 delay cells);
       utilization 53.0%
     - setup -1.8 ps; 3,304 delay cells
   * - route, its own global route
     - setup at SS -25.4 ps, hold at FF +5.9 ps (placement-style estimate
       on the global route)
     - not run
   * - route, after detailed route
     - 1 router marker; wire 916,407 um, 1,082,379 vias; 115,416 cells,
       utilization 53.0%; setup at SS -31.8 ps, hold at FF +3.9 ps on the
       stage's placement estimate (not an extraction)
     - not run

The tree fix did what it was for: no spare flop is now the worst clock
sink, and the patch stage's clock check (57 ps at TT on the extraction of
the routed database) found no register clock pin to move, where run 31 had
two spare flops at 65.7 and 60.4 ps.

The patch stage's extraction found no net with loads over 304 ps, as on
run 31: the fanout limit and the 30% slew margin before routing again left
it no net to split.

Detailed route
--------------

The route stage took 12,061 s. Of its detailed route (3 h 2 min), the
first four iterations took 2 h 49 min (49, 66, 35 and 19 minutes, with
32,003, 5,668, 4,191 and 134 markers after them); from the eighth iteration
on (42 of the 49 iterations), one marker stayed; those iterations took
seconds each::

    violation type: Metal Spacing
        srcs: net:net10707 inst:u_holding.g_bank\[3\].u_sram_low.u_macro
        bbox = (247.9550, 135.9180) - (247.9680, 135.9360) on Layer M2

``u_holding.g_bank[3].u_sram_low.u_macro`` (fakeram7_256x256, R0) has its
west edge at x = 247.968 um, and its abstract blocks M2 over the whole macro
(one M2 obstruction from the west edge to the east edge); its pins on that
face (``wd_in[53]`` to ``wd_in[73]`` here) are on M4. The marker box is
the 13 nm gap between the end of an M2 wire (18 nm wide) and that
obstruction, less than the M2 spacing. net10707 is a placement repair buffer
(``place10707``, BUFx2) driving three XOR2 and a NOR2 input; it does not
connect to the SRAM. Run 31's only marker was the same kind on the same
macro edge, 1.08 um lower (net10671 at y = 134.838 um). The routed
net (route stage's DEF) comes from the west on M2 at y = 135.927 um, ends at
x = 247.941 um, drops a via to an M3 wire on the track at x = 247.941 um,
27 nm outside the macro edge, runs north along the face to y = 172.428 um,
above the macro, and turns east on M4. The M2 end of that via reaches
x = 247.955 um. The rows are cut in the macro halo, so no cell sits there,
but the halo is open to signal wiring, and the M3 track next to the face
serves as a bypass round the SRAM whose via ends violate spacing to the
M2 obstruction; the router does not mend it in the 42 iterations that keep
the one marker. The fix that follows from this is a routing keep-out on M2
and M3 along the faces of the bank SRAMs, wider than the track next to the
edge, which their M4 pins do not need; it has not been written or run.

The patch stage routes the marked net again, and its detailed route goes
over the whole die. It started that route at 14:18 UTC. On run 31, on the
faster machine, the same step had run 2,555 s when it stopped at the start
of its third iteration, so at run 33's pace (below) its outcome, the eco
stage and the sign-off run fall outside this record.

Run times
---------

The machine of run 33 is of the same kind as that of runs 31 and 32, but
every stage ran 2.2 to 2.7 times as long (the stages up to placement ran
beside a CI run at 4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 31 or 32 (8 threads)
     - Run 33 (8 threads)
   * - synth
     - 72 s (earlier start of fd31500)
     - 182 s
   * - place
     - 313 s
     - 877 s
   * - scan, cts
     - 61 s, 296 s (run 32)
     - 178 s, 633 s
   * - groute, preroute
     - 552 s, 274 s (run 32)
     - 1,211 s, 479 s
   * - route
     - 4,460 s (run 31)
     - 12,061 s

At that pace a release run (route, patch, eco, final and a 30-minute
sign-off on the faster machine) does not fit with its record in one working
period, and the patch stage's whole-die route for a single marker costs
the most.

What stays open
---------------

- Release 1.1 is not signed off: no sign-off run of the 1.1 database has
  ended, and runs/signoff.csv still holds release 1.0's figures.
- The M2 spacing marker at the west pin face of
  ``u_holding.g_bank[3].u_sram_low.u_macro`` recurs (runs 31 and 33); it
  has no fix yet (the M2 and M3 keep-out above is the next step), and while it
  stays, every run pays a second whole-die detailed route in the patch
  stage.
- The hold margin before routing (+5.7 ps at FF after the top-up) has not
  yet been judged on an extraction of run 33; run 31's extraction had 7
  endpoints under the 5 ps goal before the eco stage.
