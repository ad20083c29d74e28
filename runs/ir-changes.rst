IR drop changes
===============

Static IR drop is signed off with the power-virus workload (bench run
``test=workload``), fed at the bump points on the M9 straps that
``signoff/lieksa_rrm.toml`` lists. The limit is 2.4% per rail at that power,
which is the specification's 3% at 1.25 times power-virus power. Signoff gives
each SRAM its Liberty power plus the figure of ``power.macro_mw``, so a bank
SRAM draws 8.9 mW and each small SRAM 3.6 mW (5.2 mA per rail).

Every change to straps, vias or clock buffer placement gets a row below, with
the worst drop of each rail and where it lies, setup and hold WNS of mode
``func`` at SS and FF on the same database, and the two maps that
``scripts/ir_maps.py`` writes from that run's ``ir/`` folder.

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Commit
     - Database and run
     - Worst VDD drop
     - Worst VSS drop
     - Setup WNS SS / FF
     - Hold WNS SS / FF
     - Maps
   * - 1
     - none (run 12)
     - 861239d
     - run 12 routed, full sign-off
     - 3.40% at ``u_scheduler.u_descriptors.u_macro``
     - 2.91% at ``u_slots.u_sram_high.u_macro``
     - -45.9 / +90.7 ps
     - -19.3 / -21.2 ps
     - ``runs/ir/VDD.png``, ``VSS.png``
   * - 2
     - own M5 straps over the small SRAMs
     - bb269fc
     - run 12 routed with the new grid, scratch power and IR run
     - 2.15% at ``u_slots.u_sram_high.u_macro``
     - 2.04% at ``u_slots.u_sram_low.u_macro``
     - -45.9 / +89.7 ps
     - -19.3 / -21.2 ps
     - ``runs/ir/02-small-sram-grid/``
   * - 3
     - small-SRAM grid routed; new clock tree (branch balancing, root buffer
       at the pin, SRAM leaf buffers); two leaf clock buffers to SLVT in the
       eco stage
     - 53b2d57
     - run 18 routed, full sign-off
     - 2.10% at ``u_slots.u_sram_high.u_macro``
     - 1.99% at ``u_slots.u_sram_low.u_macro``
     - +4.7 / +189.0 ps
     - +7.4 / +0.5 ps
     - ``runs/ir/03-run18/``
   * - 4
     - 0.96 um gap between stacked macros (slot tables and descriptor 1.92 um
       higher); 27 buffers of split clock leaves; leaf and branch buffers to
       SLVT in the eco stage
     - 50704c9
     - run 25 routed, full sign-off
     - 2.70% at ``u_slots.u_sram_high.u_macro``
     - 2.47% at ``u_slots.u_sram_low.u_macro``
     - +19.3 / +170.1 ps
     - +15.8 / +0.9 ps
     - ``runs/ir/04-run25/``
   * - 5
     - M6 straps 2.048 um higher (offset 2.561 um), so that two M6 rows of each
       net cross the slot tables again
     - after 50704c9
     - run 25 routed with the new grid, scratch power and IR run
     - 2.01% at ``u_slots.u_sram_high.u_macro``
     - 2.10% at ``clkbuf_0_clk_regs`` (channel A, y = 87.5 um)
     - +15.0 / +169.7 ps
     - +3.1 / -5.6 ps (scratch layout, see below)
     - ``runs/ir/05-m6-offset/``
   * - 6
     - the grid of row 5 on a new placement, clock tree and route (scan-port
       repeaters, patch stage)
     - 60d5b72
     - run 29 routed, full sign-off
     - 2.02% at ``u_slots.u_sram_high.u_macro``
     - 2.25% at ``clkbuf_0_clk_regs`` (channel A, y = 87.5 um)
     - +18.9 / +190.5 ps
     - +6.9 / +0.29 ps
     - ``runs/ir/06-run29/``
   * - 7
     - the grid of row 5 with release 1.1's spare cells, hold delay cells
       and a new clock tree and route
     - 1f77d79
     - run 34 routed, full sign-off
     - 2.02% at ``u_slots.u_sram_high.u_macro``
     - 2.07% at ``u_slots.u_sram_low.u_macro``
     - +4.3 / +162.8 ps
     - +7.3 / +5.3 ps
     - ``runs/ir/07-run34/``
   * - 8
     - the grid of row 5 under release 1.2's design (the ``in_ready``
       change, a new placement, clock tree and route)
     - 61bd823
     - run 38 routed, full sign-off (run 39)
     - 2.02% at ``u_slots.u_sram_high.u_macro``
     - 2.07% at ``u_slots.u_sram_low.u_macro``
     - +2.1 / +161.4 ps
     - +19.4 / +6.7 ps
     - ``runs/ir/08-run39/``

Row 1: run 12
-------------

The full sign-off of run 12 failed IR at the three north-strip SRAMs only.
The worst standard cell reads 1.60% on VDD and 1.58% on VSS, and the cells
next to those SRAMs 1.0% to 1.1%:

.. code-block:: text

   fail drop/VDD: 3.3959 % (at most 2.4), 23.8 mV at u_scheduler.u_descriptors.u_macro (209.914, 175.584)
   fail drop/VSS: 2.9063 % (at most 2.4), 20.3 mV at u_slots.u_sram_high.u_macro (155.761, 172.896)

In the IR solver's model, an SRAM draws its current from one node at the
centre of its supply pins, which feeds every M4 stripe at that point. The table gives what reaches
those stripes in the grid of run 12, read from the power-grid database, with
one bank SRAM for comparison. M5-M6 vias are counted inside the SRAM's
outline.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Net
     - M4 stripes
     - M5 straps on them
     - M4-M5 vias (cuts)
     - M5-M6 vias (cuts)
   * - descriptor, fakeram_32x46
     - VDD / VSS
     - 14 / 15
     - 1 / 1
     - 14 (28) / 15 (30)
     - 3 (6) / 3 (6)
   * - slot table high, fakeram7_64x28
     - VDD / VSS
     - 8 / 8
     - 2 / 2
     - 16 (32) / 16 (32)
     - 4 (8) / 4 (8)
   * - slot table low, fakeram7_64x28
     - VDD / VSS
     - 8 / 8
     - 3 / 3
     - 24 (48) / 24 (48)
     - 6 (12) / 6 (12)
   * - bank 1 low, fakeram7_256x256
     - VDD / VSS
     - 109 / 110
     - 6 / 6
     - 654 (1308) / 660 (1320)
     - 90 (180) / 96 (192)

The bank SRAM passes about 0.14 mA through each M5-M6 via. The descriptor
SRAM is 6.08 um wide, so one M5 strap of each net crosses it, 2.06 um from
the centre of its pins. Its whole VDD current ran along 2.06 um of each 96 nm
stripe to that strap and left it through three M5-M6 vias of two cuts. From
the run's current file, with the sheet and via resistances that signoff uses
(M4 0.487 ohm a square, 11.8 ohm a V4 or V5 cut):

* The middle M5-M6 via carried 2.03 mA, which is 12.0 mV over its 5.9 ohm.
* The lowest stripe carried 0.67 mA, which is 7.0 mV over its 10.5 ohm of M4
  and 3.9 mV over its two-cut M4-M5 via.

The slot tables have two or three straps per net over their 14.6 um, each
meeting M6 twice inside the outline. The drop was therefore
the connection of the small SRAMs to the mesh, not the strength of the mesh.

Row 2: own straps over the small SRAMs
--------------------------------------

``flow/pdn.tcl`` now gives the SRAMs under 1,000 um2 (the two slot tables and
the descriptor SRAM) a macro grid of their own. Over them the core M5 straps
give way to pairs of the same 0.12 um straps at 1.08 um pitch, a fifth of the
core pitch, with the same M4-M5 and M5-M6 vias as the core grid. Where a core
M6 strap lies across the top or bottom edge of such an SRAM, pdngen ended
the new straps at the edge and dropped partial M5-M6 vias with square cuts,
which the deck's V5.M6.AUX.2 rule rejects. Those straps are carried across
the whole M6 strap and get the full via. Without those edge rows, VSS at the
slot tables read 2.70% in the relative check below.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Net
     - M5 straps on the stripes
     - M4-M5 vias (cuts)
     - M5-M6 vias (cuts)
   * - descriptor
     - VDD / VSS
     - 6 / 6
     - 84 (168) / 90 (180)
     - 18 (36) / 18 (36)
   * - slot table high
     - VDD / VSS
     - 12 / 12
     - 96 (192) / 96 (192)
     - 24 (48) / 24 (48)
   * - slot table low
     - VDD / VSS
     - 12 / 12
     - 88 (176) / 96 (192)
     - 24 (48) / 24 (48)

The 2 um halo of the small SRAMs also removes the core M5 straps from the top
2 um of the upper SRAMs of banks 1 and 2, which keep 642 and 652 to 657 of
their M4-M5 vias per net. Their drop is unchanged.

The grid was judged before any routing, on a scratch copy of run 12's final
database. Its VDD and VSS wiring and block pins were removed, and
``flow/pdn.tcl`` of bb269fc rebuilt them up to the bumps. The same rebuild
with the script of run 12 gives back its 166,817 supply shapes exactly, and
the new script on run 12's ``taps`` database gives exactly the supply shapes
of the scratch copy, with the same bumps and feed points.
``signoff run --only power,ir`` then ran on a copy of
``signoff/lieksa_rrm.toml`` whose ``files.odb`` names the scratch database.
Power was 129.0 mW, as in run 12:

.. code-block:: text

   pass drop/VDD: 2.1519 % (at most 2.4), 15.1 mV at u_slots.u_sram_high.u_macro (155.761, 173.28)
   pass drop/VSS: 2.0393 % (at most 2.4), 14.3 mV at u_slots.u_sram_low.u_macro (170.391, 172.896)
   fail pending/*: nothing fails under the pending row lieksa_rrm:ir: remove the row

The pending row stays, because the routed design still carries the grid of
run 12. The maps in ``runs/ir/02-small-sram-grid/`` come from
``scripts/ir_maps.py`` on that run's ``ir/`` folder, with the bumps of the
power-grid stage. The drop at each SRAM, from the two runs' voltage files:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD, row 1
     - VDD, row 2
     - VSS, row 1
     - VSS, row 2
   * - ``u_scheduler.u_descriptors.u_macro``
     - 3.40%
     - 1.91%
     - 2.82%
     - 1.22%
   * - ``u_slots.u_sram_high.u_macro``
     - 3.06%
     - 2.15%
     - 2.91%
     - 1.73%
   * - ``u_slots.u_sram_low.u_macro``
     - 2.37%
     - 1.92%
     - 2.51%
     - 2.04%
   * - worst bank SRAM
     - 1.25%
     - 1.25%
     - 1.27%
     - 1.27%
   * - worst standard cell
     - 1.60%
     - 1.60%
     - 1.58%
     - 1.58%

The slot tables now set both figures. Their current reaches M7 along M6
straps that run up to 5.4 um to the M7 straps on either side, and each M6-M7
via next to the high slot table carries 1.6 mA. More M6 over these SRAMs would
need M6 in their macro grid, and pdngen then cuts the core M6 straps across
them. The descriptor SRAM has no VDD M7 strap over it, so it would lose its
VDD connection.

``signoff run --only slack`` on the same scratch database, with parasitics
extracted from it, found run 12's worst paths at the same slack, except
setup at FF, which lost 1.0 ps to the new straps:

.. code-block:: text

   fail setup/func/SS: -0.045926 ns (at least 0), rel_tready to rel_tdata[321]$_DFFE_PP_/D; 210 of 41784 endpoints miss, by 3.109 ns in all
   pass setup/func/FF: 0.089708 ns (at least 0), rel_tready to rel_tdata[321]$_DFFE_PP_/D
   fail hold/func/SS: -0.01932 ns (at least 0), u_intake.pin_data[197]$_DFF_P_/QN to u_intake.i1_data[197]$_DFF_P_/D; 21 of 41783 endpoints miss, by 0.1515 ns in all
   fail hold/func/FF: -0.021222 ns (at least 0), u_intake.pin_data[197]$_DFF_P_/QN to u_intake.i1_data[197]$_DFF_P_/D; 148 of 41783 endpoints miss, by 0.9058 ns in all

Since the signal wiring is run 12's, these figures show only what the straps
themselves change. The figures of a routed design with this grid come from
the next full run.

A relative check (``analyze_power_grid`` with the sign-off currents, sheet
resistances and feed points) weighed two alternatives on the same scratch
copy. Straps at 0.54 um pitch gained only a tenth of a point and take 71% of
the M5 width over these SRAMs, against 36% at 1.08 um. Dropping the edge
vias, in place of carrying the straps across, left VSS at 2.70%.

Not checked for row 2:

* DRC. The deck was not run on the new shapes. They use the core grid's
  strap width, spacing and via types, and the edge straps reach up to 0.23 um
  beyond the SRAM outline, inside its halo.
* Routing. The scratch copy keeps run 12's signal wires, and about 31 signal
  nets have M5 wires across the new straps, so it is no valid layout. Only
  the next full run from the power-grid stage routes around them.

Row 3: run 18
-------------

Run 18 is the first routed design with the small-SRAM grid, and it also
carries the new clock tree and the eco stage's flavour swaps, so the maps
were drawn again. The full sign-off passes IR:

.. code-block:: text

   drop/VDD pass 2.0991 % (at most 2.4), 14.7 mV at u_slots.u_sram_high.u_macro (155.761, 173.28)
   drop/VSS pass 1.9943 % (at most 2.4), 14 mV at u_slots.u_sram_low.u_macro (170.391, 172.896)

The worst points are still at the slot tables, within 0.05 points of the
scratch figure of row 2. Power with the workload is 124.6 mW against
129.0 mW in run 12, of which 82.0 mW is the SRAMs' stated figure in both;
clock power fell from 11.1 to 6.2 mW with the smaller tree. Setup and hold
in the table are sign-off's, mode ``func``, on the same database.


Row 4: run 25
-------------

Run 25 stacks the macros 0.96 um apart, so the bank columns end at
y = 171.12 um and the slot tables and the descriptor SRAM stand 1.92 um
higher than in run 18. At the M6 offset of 0.513 um, the M6 rows of a 5.4 um
pitch then cross the 6 um slot tables with one full row per net; the row at
their bottom edge (y = 172.0 um, 0.9 um above the bank column) gets no M5-M6
via at all, where run 18's row at the same place of the edge got the edge
vias of row 2. Why pdngen makes none there was not found. The full sign-off
fails IR at the slot tables:

.. code-block:: text

   fail drop/VDD: 2.7023 % (at most 2.4), 18.9 mV at u_slots.u_sram_high.u_macro (155.761, 175.2)
   fail drop/VSS: 2.4674 % (at most 2.4), 17.3 mV at u_slots.u_sram_low.u_macro (170.391, 174.816)

M5-M6 vias inside each small SRAM's outline, counted on the power-grid
stage's database:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Run 25 (offset 0.513 um), VDD / VSS
     - Row 5 (offset 2.561 um), VDD / VSS
   * - descriptor
     - 12 / 12
     - 12 / 18
   * - slot table high
     - 12 / 12
     - 24 / 24
   * - slot table low
     - 12 / 12
     - 24 / 24

The next points are the descriptor SRAM (VDD 2.22%) and the clock buffers
of channel A beside the gap of bank 1's column (``clkbuf_0_clk_regs``, VDD
1.76%, VSS 2.18%), from ``scripts/ir_maps.py`` on the run's voltage files.
Power with the workload is 124.0 mW. Setup and hold in the table are
sign-off's, mode ``func``, on the same database.

Row 5: M6 offset
----------------

The core M6 straps move up by 2.048 um (32 M6 tracks), to an offset of
2.561 um: the first pair over the slot tables lies inside them, and the
second crosses their top edge, where the edge vias of row 2 carry the M5
straps across it. The offset of 2.433 um, which restores run 18's phase
exactly, gave VSS only one row again, since the row at the bottom edge got
no via, as in run 25. The grid was judged as in row 2: the supply
wiring of run 25's final database was removed, ``flow/pdn.tcl`` with the
new offset rebuilt it (the same script on run 25's ``taps`` database gives
the via counts above), and ``signoff run --only power,ir`` ran on a copy of
the configuration that names the scratch database. Power was 123.7 mW:

.. code-block:: text

   drop/VDD pass 2.013 % (at most 2.4), 14.1 mV at u_slots.u_sram_high.u_macro (155.761, 175.2)
   drop/VSS pass 2.103 % (at most 2.4), 14.7 mV at clkbuf_0_clk_regs (141.858, 87.48)

The worst VSS point moved to the clock buffers of channel A just above the
gap of bank 1's column. As in row 2, the scratch database keeps run 25's
signal wires, some of which cross the moved M6 straps, so it is no valid
layout; DRC and routing come only with the next full run from the
power-grid stage. ``signoff run --only slack`` on the scratch database read
setup +15.0 ps at SS and hold -5.6 ps at FF (11 endpoints, all on scan
paths, worst ``policy[75]`` to ``inject_arm`` SI), against +19.3 ps and
+0.9 ps on run 25 itself. The signal wires there are run 25's, extracted
against straps that some of them now cross, so these timing figures hold
only for that scratch layout; the next routed run gives the real ones.

Row 6: run 29
-------------

Row 5's grid, now under a new placement, clock tree and route (runs 27 to
29), with power 124.0 mW in the full sign-off of 60d5b72:

.. code-block:: text

   drop/VDD 2.0159 % (at most 2.4), 14.1 mV at u_slots.u_sram_high.u_macro (155.761, 175.2)
   drop/VSS 2.2496 % (at most 2.4), 15.7 mV at clkbuf_0_clk_regs (141.858, 87.48)

VDD reads as in the scratch run of row 5. VSS is 0.15 points higher at the
same clock buffers; the tree and the cells around them are new, and the
difference was not analysed further. Both rails pass, and at 1.25 times the workload's power the linear
solve scales them to 2.52% and 2.81%, against the specification's 3%.

Row 7: run 34
-------------

Row 5's grid under release 1.1's design (spare clusters, about 3,000 hold
delay cells, a new clock tree and route), with power 125.2 mW in the full
sign-off of run 34:

.. code-block:: text

   drop/VDD 2.0216 % (at most 2.4), 14.2 mV at u_slots.u_sram_high.u_macro (155.761, 175.2)
   drop/VSS 2.0693 % (at most 2.4), 14.5 mV at u_slots.u_sram_low.u_macro (170.391, 174.816)

VDD is as in row 6. The worst VSS point moved from the clock root buffer in
channel A (2.25% on run 29) to the power pins of the slot table's lower
SRAM; on run 34 the clock buffer ``clkbuf_1_0_0_clk`` at (141.86, 86.40) is
the next point at 1.82% (``make ir-maps``). The clock tree there is new,
and the cause of the drop at that buffer was not analysed further. At 1.25
times the workload's power the linear solve scales the two rails to 2.53%
and 2.59%, against the specification's 3%; that figure was computed, not
run.

Row 8: run 39
-------------

Row 5's grid under release 1.2's design. The power-grid script is that of
row 5; ae72ed8 changed only the comment above its M6 stripe, which now
gives the offset in use (2.561 um). Sign-off of run 39:

.. code-block:: text

   drop/VDD 2.0169 % (at most 2.4), 14.1 mV at u_slots.u_sram_high.u_macro (155.761, 175.2)
   drop/VSS 2.0677 % (at most 2.4), 14.5 mV at u_slots.u_sram_low.u_macro (170.391, 174.816)

Both rails are within 0.01 point of row 7. Away from the two slot-table
SRAMs the worst VSS point is 1.46%, at ``hold_delay_1374`` and
``sram_clock_buffer_3`` at (142.1, 85.9) um in channel A, level with the
gap between the stacked bank SRAMs (``make ir-maps``); on run 34 it was
1.82% at a clock buffer at the same place. At 1.25 times the workload's
power the linear solve scales the two rails to 2.52% and 2.59%, against the
specification's 3%; that figure was computed, not run.
