Scan by clock leaf, bounded clusters and hold at global route
===============================================================

Runs 9 to 12 start from the placement of run 5 and change the stages after
it. They answer the causes found in run 8, where hold repair at global route
stalled on 5,278 endpoints.

Scan stitched by clock leaf (run 9)
-----------------------------------

In run 8 most hold misses were shift paths, QN to SI, between flops of
different clock-gate branches. Scan insertion now only swaps the flops and
buffers ``scan_en``. The chains are stitched in the clock-tree stage, after the
tree and the leaf balancing, one clock leaf at a time. The shift simulation
passed on the tree's netlist (``SCAN PASS: 16 chains shifted, longest 1312``).

The balancing target also moved from the 98th percentile of the leaf arrivals
to the latest leaf, because the west port registers above the old target set
the skew. That cost 5,487 balancing buffers against 3,324.

Hold misses before repair at the tree fell from 15,335 endpoints to 7,047,
but the repair still inserted 17,779 buffers, and global route then showed
what the tree's estimate had missed:

.. code-block:: text

   slow_max_wns_ps -204.9
   fast_min_wns_ps -80.8
   fast_min_tns_ps -34356.7
   [INFO RSZ-0046] Found 1648 endpoints with hold violations.

Hold repair on the global route's parasitics again made no progress, with or
without incremental routing, and the run was stopped. The worst endpoint,
``u_intake.i2_data[102]``, showed the cause. Its capture leaf ran 45 um
across, from x = 73 um to 118 um, and the router put it on M2 and M3, where
the tree had estimated M5. Its last wire took 38.6 ps and 116 ps of slew at
the fast corner, against 5.9 ps in the estimate. Clock nets above the leaves
do route on M5 to M7.

Bounded clusters (run 10, commit f22cd61)
-----------------------------------------

The tree now keeps register leaves within 25 um and 20 sinks, and the clock
gates, which form the tree's upper level, within 40 um (they had been grouped
across 168 um).

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Run 9
     - Run 10
   * - Setup WNS, slow
     - +0.2 ps
     - 0.0 ps
   * - Hold WNS, fast
     - -15.5 ps
     - +9.6 ps
   * - Leaves, balancing buffers
     - 2,393, 5,487
     - 1,032, 3,001
   * - Clock buffers, hold buffers
     - 10,260, 17,779
     - 4,331, 9,749
   * - Cells
     - 117,328
     - 103,375
   * - Utilization
     - 54.0%
     - 51.9%

Hold at global route (runs 11 and 12)
-------------------------------------

On run 10's tree, global route gave setup -104.5 ps and hold -32.5 ps at the
fast corner and -52.6 ps at the slow corner. Since the stock hold repair does
not finish on routed parasitics, the route stage gives each endpoint short of
a 10 ps margin at either corner a chain of HB4xp67 delay cells (about 30 ps
each at the fast corner and 65 ps at the slow one), no longer than the
endpoint's setup slack allows, and routes the design again.

Run 11 did so after one setup repair. Hold came to -9.5 ps fast and -1.6 ps
slow with 3,003 delay cells on 2,606 endpoints (13 limited by setup), but the
second route cost the bank write paths their setup again:

.. code-block:: text

   slow_max_wns_ps -106.7
   fast_min_wns_ps -9.5
   Error: route.tcl, 133 global route leaves setup at -106.7 ps and hold at -9.5 ps

The worst path runs from ``u_holding.wr_beat[3]`` through the write-data
select to ``u_holding.g_bank[3].u_sram_low.wdata[125]``, whose gated clock
arrives 86 ps before the launching flop's. A second setup repair after the
second route stopped with ``[ERROR EST-0104] inconsistent parasitics state``,
with incremental routing and without it, in the session that had added the
delay cells. The delay cells therefore end a stage of their own, ``groute``,
and the route stage starts a new session from its database: global route,
setup repair, and then the gate before detailed routing.

Routed (run 12, commits c81eef0 and 861239d)
---------------------------------------------

The ``groute`` stage took 471 s and ended with the delay cells of run 11. The
route stage's new session routed again (no overflow, 17.7% of the resources)
and repaired setup on 84 endpoints:

.. code-block:: text

   slow_max_wns_ps 0.3
   slow_min_wns_ps -1.6
   fast_min_wns_ps -9.5
   fast_min_tns_ps -259.4
   cells 106418
   utilization_pct 52.3

Detailed routing took 2 h 14 min on 8 threads (peak 39.9 GB). It left 30,174
violations after the first pass, 4,694 after the second and 7 from the fifth
on, all ``Metal Spacing``, which the remaining iterations to the 64th did not
clear. The fill after it then stopped:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Each Vt has its own implant, and the filler list named only LVT cells. With
fillers of every Vt (commit 861239d), the fill ran on the database saved
after detailed routing and placed 177,900 fillers, and the stage's input
stamp was renewed for the fixed script, since the part before the fill is
unchanged. On placement estimates the routed design reads setup +7.7 ps and
hold -14.4 ps at the fast corner; the extracted figures come from the final
stage.

The final stage took 157 s; its own extraction read setup -14.2 ps at the
slow corner and hold -21.2 ps at the fast one. The full ``make signoff`` from
a clean clone of 861239d then judged the routed design. Equivalence, LVS
(traced metal, no device deck for the kit), crossings, structure, placement,
grid, antenna, coverage and the bench passed. Timing and slew did not:

.. code-block:: text

   fail setup/func/SS: -0.045926 ns (at least 0), rel_tready to rel_tdata[321]$_DFFE_PP_/D; 210 of 41784 endpoints miss, by 3.11 ns in all
   fail hold/func/FF: -0.021222 ns (at least 0), u_intake.pin_data[197]$_DFF_P_/QN to u_intake.i1_data[197]$_DFF_P_/D; 148 of 41783 endpoints miss, by 0.9058 ns in all
   fail hold/func/SS: -0.01932 ns (at least 0), u_intake.pin_data[197]$_DFF_P_/QN to u_intake.i1_data[197]$_DFF_P_/D; 21 of 41783 endpoints miss, by 0.1515 ns in all
   fail slew/func/SS: 296 pins over; worst _124192_/B 0.4685 ns (at most 0.32), place8862/A 0.4685 ns (at most 0.32)

The project's skew script on the routed database read 136.0 ps at SS, 78.7 ps
at FF and 99.3 ps at TT, from the clock pin of
``u_holding.g_bank[0].u_sram_low`` (earliest) to
``u_releaser.u_crc.data_term[11]`` (latest).

The run ended in 2,670 s with ``SIGNOFF FAIL``. Routing, IR, slack, clock
slew and electrical slew missed their limits; the other failures were rows of
the pending list, written before the run, for checks that passed (DRC ran on
154 of the die's 770 windows, and 143,637 markers in rules that stock blocks
break too were not judged). The recorded figures are in ``runs/signoff.csv``:
power 129.0 mW with the workload, 886 mm of wire.

.. code-block:: text

   fail drop/VDD: 3.3959 % (at most 2.4), 23.8 mV at u_scheduler.u_descriptors.u_macro (209.914, 175.584)
   fail drop/VSS: 2.9063 % (at most 2.4), 20.3 mV at u_slots.u_sram_high.u_macro (155.761, 172.896)
   fail slew/func/TT: 178.92 ps (at most 60), ring_out_data[1]$_SDFF_PN0_/CLK; 21 of 19747 pins over
   fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt
   SIGNOFF FAIL lieksa_rrm (not signed off)

Slack by mode and corner in that run (ns; worst paths in
``runs/worst-paths-run12.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup endpoints missing, TNS
     - Hold WNS
     - Hold endpoints missing, TNS
   * - func, SS
     - -0.0459
     - 210, -3.11
     - -0.0193
     - 21, -0.152
   * - func, TT
     - +0.0492
     - 0
     - -0.0190
     - 41, -0.257
   * - func, FF
     - +0.0907
     - 0
     - -0.0212
     - 148, -0.906
   * - shift, SS
     - +0.0331
     - 0
     - -0.0193
     - 21, -0.152
   * - shift, TT
     - +0.3120
     - 0
     - -0.0190
     - 41, -0.257
   * - shift, FF
     - +0.3740
     - 0
     - -0.0212
     - 148, -0.906

The worst setup path is ``rel_tready`` through its enable tree to
``rel_tdata[321]``, and the worst hold path runs from ``u_intake.pin_data``
to ``i1_data``, the intake's first two stages, whose clocks the router moved
apart after the delay cells were placed.

The IR maps (``runs/ir/VDD.png`` and ``VSS.png``, from ``make ir-maps``) show
that the drop over the standard cells is at most 1.60% on VDD and 1.58% on
VSS, within the 2.4% limit, and that only the power pins of the three
north-strip SRAMs exceed it: the descriptor SRAM (3.40% VDD) and both slot
table SRAMs (3.06% and 2.37% VDD). The bank SRAMs stay under 1.3%. The
script's split estimate takes the drop at the pin nearest each bump as the
share of M7 down to the rails, 0.40% on VDD and 0.38% on VSS; the rest of the
worst figure is the SRAM pins' own connection rather than spreading in M8
and M9, whose share over the cells is at most about 1.2%.

Of the project's own scripts, the floorplan and chain rules passed on the
placed and routed databases, SLVT was 3.1% of the routed cells, the
four-state check and the shift simulation through all 16 chains passed, and
clock skew failed at 136.0 ps.

Open after these runs:

- Skew. The leaves lie within 26 ps of each other at the slow corner, but the
  SRAM clock pins arrive about 180 ps before the latest leaf, so the skew over
  register and SRAM pins stays far above 80 ps. The SRAM clock nets should
  join the leaf balancing, with hold buffers at the SRAM inputs.
- 13 endpoints where the hold delay would break setup were left short.
- 7 M4 metal-spacing markers beside bank SRAM pins after detailed routing.
- IR at the three north-strip SRAMs: their grid connection needs more straps
  and vias over their M4 pins.
- Setup (-45.9 ps on the ``rel_tready`` fan-out), hold (-21.2 ps in the
  intake's first stage), 296 pins over the 320 ps slew limit and the
  ``ring_clk`` tree's clock slew: an ECO stage on the routed database with
  extracted parasitics.
- Detailed routing of 106,000 cells takes over two hours, so the route stage
  should keep its global-route database as a restart point, as ``groute`` now
  does.
