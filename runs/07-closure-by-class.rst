Closure of the routed design by class
=====================================

Runs 15 to 18 take the misses of run 12's sign-off one class at a time, each
at the stage that makes it, and carry them together into one detailed route.
Runs 13 and 14 (clock tree balanced by branch) are the clock part of this
work. Runs 15 to 18 ran from ``make`` in one build folder at 8 threads,
except run 15 (4 threads).

Slew at global route (run 15)
-----------------------------

Run 12's sign-off found 296 pins over the 320 ps slew limit at SS, most of
them on data nets that left a flop's QN or a placement buffer and ran on M2
and M3 (``rd_data[308]`` QN 432.7 ps, ``place8862/A`` 468.5 ps). The
placement estimate had called them short. The global-route stage now runs
``repair_design`` with a 20% slew margin on the routed parasitics before the
setup repair, and the route stage does the same after its own global route.
On run 12's tree (83a7e0e, 4 threads) it found 139 slew violations and
inserted 228 buffers; setup and hold before repair were unchanged (-104.5 ps,
-32.5 ps at FF).

Placement (runs 16 to 18)
-------------------------

- Pin-side keep-out. Every macro's rows are cut 4 um deep in front of its
  pin face (``MACRO_PIN_KEEPOUT``), 2 um beyond the halo. Run 12's seven M4
  spacing markers stood beside bank 0's pins where cells sat against them.
  The floorplan check has a rule and a failing case for it.
- ``rel_tready`` tree. The placer had built the 1,125 enables as a BUFx24
  driving 126 loads, with a 180 ps last stage once routed. The place stage
  now removes those buffers and builds a tree of fanout 6 by location over
  the enables along the east edge, held by ``dont_touch`` through repair.
  The path to the output register went from +18.9 to +167.0 ps at placement.
- Ring node fence. The 99 ``ring_clk`` registers had spread from y = 3 to
  151 um, and their leaves spanned 140 um. They now sit in an exclusive
  region over the ring pins on the south edge.

.. code-block:: text

   place/rel_tready_tree.rpt
   level 2: 6 nets, fanout 6 to 6, widest net 50.1 um (half perimeter)
   level 3: 36 nets, fanout 5 to 6, widest net 20.7 um (half perimeter)
   level 4: 214 nets, fanout 5 to 6, widest net 16.1 um (half perimeter)

Small-SRAM supply grid
----------------------

The IR miss sat only at the supply pins of the two slot tables and the
descriptor SRAM. The core mesh crossed each with one to three M5 straps per
net, so each SRAM's 5.2 mA passed a few M5-M6 vias and up to 2 um of its
96 nm M4 stripes. They now have a macro grid of their own with M5 strap
pairs at 1.08 um. The table of straps and vias per SRAM and the scratch
evaluation on run 12's database (2.15% VDD, 2.04% VSS) are in the IR change
table (runs/ir-changes.rst, row 2).

Clock tree and global route (runs 16 to 18)
-------------------------------------------

The clock stage of runs 13 and 14 on the new placement (e0db989) removed 8
builder delay buffers and added 513 of its own:

.. code-block:: text

   balance round 0: sinks from 366.2 to 531.3 ps, target 531.3, 386 nodes delayed, 413 buffers
   balance round 3: sinks from 503.8 to 539.7 ps, target 531.3, 0 nodes delayed, 513 buffers
   [INFO RSZ-0032] Inserted 19846 hold buffers.

Run 16 stopped in global route because its script was edited while the
tool was reading it; its figures before repair are those of run 18. Run 17
balanced the tree a second time on the global route's parasitics inside the
global-route stage. The spread of the sink arrivals at SS was 494.3 to
544.9 ps before that balancing, so it had little to gain, and the edits left
the resizer's parasitics inconsistent:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Run 18 (1ff8304) keeps the tree as the clock stage builds it and reports the
spread and the clock slew at global route instead.

.. list-table::
   :header-rows: 1

   * - At global route, before repair
     - Run 15 (run 12's tree)
     - Run 18
   * - Setup WNS at SS
     - -104.5 ps
     - -64.9 ps
   * - Setup TNS at SS
     - -20.81 ns
     - -3.75 ns
   * - Hold WNS at SS / FF
     - -52.6 / -32.5 ps
     - +4.4 / +2.1 ps
   * - Clock arrival spread at SS (registers and SRAMs)
     - not measured
     - 48.2 ps (495.7 to 543.9)
   * - Worst clock slew at SS
     - not measured
     - 84.9 ps (channel B data register)
   * - Hold delay cells added
     - 3,009
     - 147
   * - Setup WNS after repair
     - not kept
     - +0.05 ps

ECO with rerouting on run 12 (runs 19 and 20)
---------------------------------------------

A first ECO stage was tried on run 12's routed database before the new
placement existed. It extracts the routed design, runs ``repair_design``
with a 25% slew margin, and puts HB4xp67 delay cells next to each endpoint
within 8 ps of a hold miss, limited by the endpoint's setup slack at SS.

Run 12's slew misses at SS were 296 pins on 79 nets, none on a hold delay
chain: 106 pins on the QN nets of scan flops (SDFHx1, the only size)
driving 40 to 75 um, 94 pins on three high-fanout placement buffers (one of
them the old ``rel_tready`` BUFx24), 45 pins behind INVx1 cells on 45 to
90 um nets, 35 behind undersized buffers on 75 to 123 um nets, and 16 behind
AO221x1 and XNOR2x2 cells. The 148 hold misses at FF were nearly all
``u_intake.pin_data[*]`` through an INVx1 to ``i1_data[*]``, with the
capture clock 67 ps after the launch clock.

The edits added 644 cells (285 slew buffers, 359 delay cells) and changed
1,380 nets. Both detailed routes failed. The first (4 threads) was killed
for lack of memory at 28.4 GB, 10% into the first pass, while other runs
shared the machine. The second (8 threads) had 1,288,152 markers at 30% of
the first pass and 43.3 GB, and was stopped. Track assignment covered as
many wires as the full route, so the router was routing every net again over
its old wires. No ECO database came out of either run, and the rerouting ECO
was set aside. The ECO stage that followed (``flow/eco.tcl``) changes only
threshold-voltage flavours, which keep every footprint, pin and wire.

Quieter workload
----------------

The power and IR check on run 12's database with a quieter workload
(``+load=quiet``) gave 113.90 mW against 128.98 mW, and a mean drop 15 to 16%
lower, while the worst drop moved only from 3.396% to 3.354% (VDD) and from
2.906% to 2.855% (VSS), because it sat at the small SRAMs, whose stated
current is the same in both runs. The figures and the method are in the
integration notes, section Quieter workload.

Detailed route and eco stage (run 18)
-------------------------------------

The route stage's own global route and repair gave setup +0.1 ps at SS and
hold +1.8 ps at FF, so detailed routing started. It took 2 h 03 min at 8
threads and peaked at 40.7 GB, close to run 12 (2 h 14 min). The markers by
iteration were 31,716, 5,084, 3,650, 110, 10, 8, 8 and 7.

The seven markers that remain are the same kind as run 12's, and the
pin-side keep-out did not touch their cause. Each lies between the
``rdata[0]`` pin of an SRAM and the SRAM that abuts it from above, at
y = 86.16 um in the bank columns and y = 170.16 um under the north strip:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_holding.g_bank\[0\].u_sram_high.u_macro net:u_holding.g_bank\[0\].u_sram_low.rdata\[0\]
     bbox = (111.4180, 86.1600) - (111.4420, 86.2080) on Layer M4

The ``rdata[0]`` pin sits at the macro's top edge, so its M4 access wire is
within spacing of the next macro's M4 obstruction wherever two macros are
stacked without a gap. No placement of standard cells changes that. The fix
is a gap between stacked macros in the floorplan, which needs a new
placement and detailed route and was not run.

The eco stage read the routed design with extracted parasitics at all three
corners, as sign-off reads it. Before it, the rename of the 258 nets that
share an instance's name was needed: their SPEF nodes had read as pins of
the ``rel_tready`` tree buffers (STA-1652), and those nets lost their
parasitics.

.. list-table::
   :header-rows: 1

   * - Eco stage, run 18
     - Before
     - After
   * - Setup WNS at SS / FF / TT
     - +2.0 / +189.1 / +142.1 ps
     - +2.0 / +189.1 / +142.1 ps
   * - Hold WNS at SS / FF / TT
     - +7.4 / -2.1 / +6.8 ps
     - +7.4 / +0.7 / +8.6 ps
   * - Hold endpoints short
     - 3 at FF
     - 0
   * - Slew misses at any corner
     - 0
     - 0
   * - Flavour swaps
     -
     - 2 leaf clock buffers LVT to SLVT (75.3 and 75.7 ps at SS), 3 input
       buffers LVT to RVT (hold)

Sign-off of run 18
------------------

The full ``make signoff`` on a clean checkout of 53b2d57 ended SIGNOFF FAIL
with 26 checks passed, one failed and one open:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1699 s
           fail slew/func/TT: 62.708 ps (at most 60), u_holding.g_bank[2].u_sram_low.wdata[63]$_DFF_P_/CLK; 11 of 19747 pins over
   OPEN  routing      5 of 6 items passed, 2667 s
   SIGNOFF FAIL lieksa_rrm (not signed off): 26 passed; failed: clocks; open: routing

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 12 (861239d)
     - Run 18 (53b2d57)
   * - Setup WNS, func SS / TT / FF
     - -45.9 / +49.2 / +90.7 ps
     - +4.7 / +142.2 / +189.0 ps
   * - Setup WNS, shift SS
     - +33.1 ps
     - +80.8 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - -19.3 / -19.0 / -21.2 ps
     - +7.4 / +8.6 / +0.5 ps
   * - Pins over the slew limit, SS / TT / FF
     - 296 / 111 / 143
     - 0 / 0 / 0
   * - Clock pins over 60 ps at TT
     - 21 (ring_clk, 178.9 ps)
     - 11 (clk, 62.7 ps)
   * - Clock skew (sign-off's figure) and port register skew at SS
     - not recorded
     - 52.7 ps, 26.1 ps
   * - IR drop VDD / VSS
     - 3.40% / 2.91%
     - 2.10% / 1.99%
   * - Router markers
     - 7
     - 7
   * - Power with the workload
     - 129.0 mW
     - 124.6 mW
   * - Cells routed (without fillers)
     - 106,418
     - 111,794
   * - Utilization routed
     - 52.3%
     - 52.5%

The 11 clock pins over the limit sit on two leaves, the channel B data leaf
and the bank 2 write leaf, both on M2 and M3 wires. At SS the worst clock
pin reads 70.8 ps, only about a tenth above TT, so the leaf wire and not the
driver sets the slew.

Clock slew in the eco stage (run 21)
------------------------------------

The eco stage now reads the TT clock slews in a session of that corner alone
and gives every buffer that drives a clock pin over 57 ps, and the buffer
that feeds it, the SLVT flavour. Run on run 18's routed database in a
scratch folder, it swapped three leaf buffers and their three feeders. In
that session's own TT timing the worst pin went from 65.0 to 62.7 ps, and 17
pins stayed over 57 ps; sign-off read the same pin 2.3 ps lower than this
session before the swaps. So the swaps take about 2.3 ps off, not enough to
meet 60 ps with margin, and the database was not signed off. A leaf that is
split or driven by a larger buffer needs a new placement of its buffers and
a detailed route, which the rerouting ECO cannot yet do (runs 19 and 20).

Classes after run 18
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause found
     - State after run 18
   * - Clock tree, skew
     - builder's delay chains, leaf padding, SRAM pins early
     - open: 121.3 ps at SS, 85.9 ps at TT, 64.6 ps at FF by the project's
       script (sign-off's own figure is 52.7 ps)
   * - ring_clk tree
     - ring node spread over 148 um
     - met (no ring_clk pin over 60 ps)
   * - Setup on ``rel_tready``
     - BUFx24 over 126 loads, capture on early leaves
     - met (+4.7 ps worst setup, not on ``rel_tready``)
   * - Hold
     - leaves of a flop pair far apart
     - met (+0.5 ps at FF)
   * - Slew
     - long M2 and M3 nets behind weak drivers
     - met (0 pins over)
   * - Routing
     - ``rdata[0]`` pin at the edge of a macro that another abuts
     - open, 7 markers; the keep-out was aimed at the wrong cause
   * - IR drop
     - few M5 straps and vias over the small SRAMs
     - met (2.10% and 1.99%)
   * - Clock slew at TT (new)
     - leaf wires on two wide leaves
     - open, 62.7 ps on 11 pins

Clock skew on the routed design
-------------------------------

The project's skew script measures the spread of the clock arrival over all
register and SRAM clock pins, without derates. On run 18's final database it
reads 121.3 ps at SS, against 36 ps at the tree and 48 ps at global route
by the flow's own measures. The earliest pin, ``cred_valid``, hangs on the
free register tree (238.9 ps, twelve buffers of about 22 ps). The latest,
the releaser's CRC registers, are behind the east clock gate (360.2 ps): the
gate, a BUFx12, two delay buffers and two more levels, each stage 25 to
31 ps once routed. The gated east subtree became later after detailed
routing than the balancing had measured, and the balancing is not repeated
on routed parasitics. Sign-off's own skew figure for the same database is
52.7 ps, and its port-skew check finds every port register within 26.1 ps
of the mean arrival, so the two measures differ in what they compare; the
specification's 80 ps is held here to the global spread.

