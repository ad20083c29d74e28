Stacked-macro gap, wide clock leaves and the skew measure
=========================================================

After run 18, three classes were still open: the router's seven M4 markers,
clock slew at TT on two leaves, and the clock skew of the project's own
script. Run 23 reads run 18's final database again with the skew script
changed; run 22 is a new placement, tree and route with the two layout
fixes, from ``make`` at 8 threads in the shared build folder; run 24 tried
the eco stage's new hold step on it, run 25 ran the full sign-off on it, and run 26 judged
a power-grid fix for run 25's IR miss on a scratch copy.

Clock skew measure (run 23)
---------------------------

Run 18's own skew figure (121.3 ps at SS) and sign-off's skew figure
(52.7 ps) came from the same database. The skew script extracted the routed
wires and timed them in the same session. Sign-off, the final stage and the
eco stage write the extraction out as SPEF and read it back for each corner.
The two ways time the same clock tree very differently:

.. list-table::
   :header-rows: 1

   * - Parasitics of run 18's final database
     - ``u_releaser.beat_in`` clock at SS
     - Earliest and latest clk sink at SS
     - Spread SS / FF / TT
   * - extracted, kept in the session (run 18's check)
     - 323.9 ps
     - 238.9 to 360.2 ps
     - 121.3 / 64.6 / 85.9 ps
   * - extracted, written and read back per corner (run 23)
     - 454.3 ps
     - 408.2 to 478.2 ps
     - 70.0 / 42.7 / 52.7 ps
   * - sign-off's SS and FF SPEF read into a session of the project's
     - not read
     - 408.2 to 478.2 ps
     - 70.0 / 42.7 / not read

Read back, the script finds the same earliest and latest pins and arrivals
as with sign-off's own SPEF, and its TT spread equals sign-off's skew
figure. Why the in-session parasitics time the tree about 150 ps earlier was not
found; the script now writes the SPEF to its own folder and reads it back
for each corner, so that it times what sign-off times.

The same commit sets the platform's via resistances (``setRC.tcl``) on the
cut layers before each extraction of the flow and of the skew script. The
SPEF of run 18's final stage (without them), the skew script's SPEF of
run 23 (with them) and sign-off's SS SPEF give the channel B data leaf the
same 84 resistors and 5,293.7 ohm, so the setting changed nothing here.

Layout changes (run 22)
-----------------------

- Gap between stacked macros. Each of run 18's seven markers stood between
  the lowest signal pin of an upper SRAM, on M4 at its bottom edge, and the
  M4 obstruction of the SRAM below it (bank columns at y = 86.16 um, north
  strip at y = 170.16 um). The 4 um pin-side keep-out of run 18 could not
  reach them. Stacked macros now stand ``MACRO_STACK_GAP`` = 0.96 um
  (20 M4 tracks) apart, so the bank columns end at y = 171.12 um and the
  north-strip SRAMs start at y = 172.08 um. The die is unchanged.
- Wide clock leaves. Run 18's two leaves over the TT slew limit spanned
  92 um (bank 2 write) and 109 um (channel B data) with 20 registers each,
  against a median leaf of 22 um. The clock stage now splits every clk leaf
  whose register pins span more than 50 um: registers within 20 um of each
  other form a group, and each group away from the leaf buffer gets a
  buffer of the leaf buffer's size on the leaf buffer's own feed net, so no
  level is added. On run 22's placement it split 21 leaves (51 to 117 um)
  with 27 buffers (``cts/wide_leaves.rpt``).
- Repairs at global route. With ``repair_design`` and ``repair_timing``
  inside ``global_route -start_incremental``, run 22's first global-route
  stage stopped in the setup repair with GRT-0229 (an edge usage of 65535,
  that is, below zero). Both global-route stages now repair outside the
  incremental mode, which only wraps the legalisation, as the stock flow
  does.

.. list-table::
   :header-rows: 1

   * - Stage (run 22)
     - Figure
   * - Tree (placement estimate)
     - 21 wide leaves split, 27 buffers; balancing left the sinks from 486.0
       to 524.2 ps at SS (293 delay buffers)
   * - Global route, before repair
     - no overflow; clk sinks from 477.2 to 527.8 ps at SS (50.6 ps); worst
       clock slew at SS 55.6 ps (run 18: 84.9 ps at the channel B data leaf)
   * - Global route, after repair and hold
     - setup -9.8 ps at SS after repair; 210 hold delay cells
   * - Route stage, global route after repair
     - setup +0.8 ps SS, hold -0.8 ps FF, utilization 52.2%
   * - Route stage (detailed route, 8 threads)
     - 0 markers after the 2nd optimisation pass; detailed route 1 h 51 min,
       peak 40.6 GB; stage 7,640 s

Eco stage on run 22's routed database
-------------------------------------

The eco stage of 10578c2 read run 22's routed database
with its own extraction at SS, FF and TT (``eco/timing_before.rpt``):
setup +15.9 ps at SS, hold -7.3 ps at SS, -9.5 ps at FF and -7.3 ps at TT,
and one slew miss at SS. Its data-side hold swaps met 74 of 105 short
endpoints and left hold at -6.3 ps at FF (27 endpoints), so the sign-off run
of that database was stopped, and its figures are not used.

Of the 27, 25 were pin registers of ``in_data`` (``u_intake.pin_data``) and
two were bank 1 SRAM write-data pins. The worst path:

.. code-block:: text

   in_data[75] -> hold18178 (BUFx2 RVT) -> input11403 (BUFx2 RVT) -> u_intake.pin_data[75]/D
   launch reference clock (port budgets' reference register) at FF   248.4 ps
   capture clock at u_intake.pin_data[75]/CLK at FF                   288.7 ps
   slack                                                               -6.3 ps

Both buffers were already RVT, the slowest flavour, so the data side had
nothing slower left. The capture leaf sits 40 ps after the reference
register of the port budgets. The eco stage now gives an endpoint that is
still short the faster flavours on its leaf buffer, on each buffer above it
that feeds its branch alone, and on the first buffer above those that feeds
other branches too, one step at a time. A step stays only while setup at SS
is no worse, the worst hold slack over the three corners is no worse and the
summed hold TNS improves.

Run 24 ran the eco stage so in scratch folders on run 22's routed database
(4 threads). The first variant, with only the buffers that feed one branch
alone, reached -2.0 ps at FF; the second, committed in 50704c9, adds the
first shared buffer:

.. list-table::
   :header-rows: 1

   * - Eco stage on run 22's route
     - Hold SS / FF / TT (ps)
     - Setup SS (ps)
     - Clock buffer steps kept / undone
   * - data-side swaps only (10578c2)
     - +3.9 / -6.3 / -1.2
     - +15.9
     - none
   * - with the leaf and its own feeders (run 24, first variant)
     - +9.5 / -2.0 / +6.4
     - +15.9
     - 13 / 2
   * - with the first shared buffer too (run 24, 50704c9)
     - +13.3 / +0.1 / +6.7
     - +15.9
     - 11 / 8

The one slew miss stayed: ``u_holding.stage_a_data[260]/SI`` reads 329.5 ps
at SS against 320 ps after its driver, ``scan_in_buffer_5`` (BUFx2), took
the SLVT flavour (354.2 ps before). That buffer stands at the ``scan_in[5]``
pin on the south edge at x = 294.7 um and drives the first register of
chain 5, at x = 141.4 um, over 153 um of wire. The scan stitching puts one
buffer at each scan-in pin, however far the chain's first register is, and
a footprint-keeping swap cannot mend that; a repeater on that net needs a
new route of it.

Sign-off of run 25
------------------

Run 25 is the full ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean checkout of 50704c9 whose build folder links to the shared cache, so
``make`` found every stage up to the detailed route of run 22 up to date by
content and ran the eco and final stages, sign-off and the project's own
scripts. Sign-off ended SIGNOFF FAIL, 24 checks passing; ``routing`` and
``clocks`` failed only on their pending rows from run 18, under which
nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (53b2d57)
     - Run 25 (50704c9)
   * - Setup func SS / TT / FF
     - +4.7 / +142.2 / +189.0 ps
     - +19.3 / +118.5 / +170.1 ps
   * - Setup shift SS
     - +80.8 ps
     - +80.6 ps
   * - Hold SS / TT / FF, both modes
     - +7.4 / +8.6 / +0.5 ps
     - +15.8 / +7.6 / +0.9 ps
   * - Slew over 320 ps
     - none
     - 1 pin at SS (329.5 ps, ``u_holding.stage_a_data[260]/SI``), open
   * - Clock slew at TT (limit 60 ps)
     - 62.7 ps, 11 pins over
     - 42.8 ps, met
   * - Clock skew, own script SS / FF / TT
     - 121.3 / 64.6 / 85.9 ps in session (70.0 / 42.7 / 52.7 read back, run 23)
     - 62.8 / 60.5 / 56.5 ps, read back, met
   * - Sign-off's skew figure and port skew at SS
     - 52.7 ps, 26.1 ps
     - 51.0 ps, 23.9 ps
   * - IR drop VDD / VSS
     - 2.10% / 1.99%
     - 2.70% / 2.47%, open
   * - Router markers
     - 7
     - 0, met
   * - Power with the workload
     - 124.6 mW
     - 124.0 mW
   * - Cells placed in the final netlist
     - 111,794 with fillers counted by sign-off
     - 100,375 (sign-off's ``placed_cells``)
   * - Utilization routed (project script)
     - 52.5%
     - 52.2%
   * - SLVT share routed
     - 3.1%
     - 3.3%

The project's own scripts on run 25's database: floorplan rules pass on the
placed (11) and routed (12) databases, SLVT 3.3%, the four-state check and
the scan shift through all 16 chains pass (longest 1,311), and clock skew
passes at 62.8 ps. The IR miss is the subject of rows 4 and 5 of the IR
change table (``runs/ir-changes.rst``): the gap between stacked macros took
one M6 row off each net over the slot tables. The slew miss is the scan-in
connection of chain 5 described above.

Next
----

The commit after 50704c9 (0751dc2) moves the core M6 straps (offset
2.561 um), which a scratch power and IR run on run 25's database (run 26)
read at 2.01% VDD and 2.10% VSS (IR change table, row 5; its timing, on
signal wires that cross the moved straps, is not that of a valid layout),
and puts BUFx4 repeaters on scan-port connections longer
than 60 um (77 on run 22's placement). Both need a new run from the
power-grid stage: about 4 hours to the routed database, and 80 minutes for
sign-off and the own scripts.

Run 27 took the head (61c116b) through ``make groute`` at 8 threads in the
shared build folder: the power-grid stage with the new M6 offset, then
placement (the same slack as run 22, +0.4 ps), the clock stage with 77
scan-port repeaters and the same 21 split leaves, and global route. The
global route has no overflow; clk sinks spread from 476.8 to 525.0 ps at SS
(48.2 ps), the worst clock slew at SS is 54.7 ps, setup went from -52.5 ps
before repair to +0.6 ps after it, and 161 hold delay cells went in
(run 22: 210). It was not routed, so neither fix has been judged on a
routed database yet.

