Spare cells, fanout limit and hold margins (run 31)
===================================================

Release 1.1 adds spare cells for metal-only changes and answers three
findings on release 1.0: nets with many loads reached the router unbuffered,
the hold margin at FF was +0.29 ps, and five mutants survived with no
reason given. Run 31 is the first run of the new flow. Its stages came from
``make`` at 8 threads in the cached build folder, the patch, eco and final
stages and the sign-off run from a clean checkout of the commit named in the
run table.

What the fixes were fitted to
-----------------------------

Before the flow was changed, run 29's global-route estimate was compared with its
extraction. The route stage's own global route of run 29 was timed again in
a scratch session, and the patch stage's extraction of the same placement
was read back at SS and FF.

- Slew. Of the nets with 12 loads or more whose estimated slew was over
  150 ps, the extracted slew was at most 1.40 times the estimate (median
  0.98). net9774, the net that the patch stage split, read 254.7 ps
  estimated against 330.6 ps extracted, just under the old 20% margin
  (256 ps) before routing. The repair margin at global route is now 30%
  (320 / 1.40 = 229 ps), and both modes set ``max_fanout`` 32 (719 signal
  nets of run 29 had more loads).
- Hold. The extracted clock arrivals at FF came out 8.8 to 31.8 ps earlier
  than estimated (mean 20 ps), by leaf, and a linear fit does not narrow
  that spread (residual 3.5 ps rms). An endpoint's hold slack moved by -31.5
  to +12 ps; 95% of endpoints lost less than 6.2 ps. The largest losses were
  on input port registers (``in_data`` pin registers up to 25 ps, the
  ``chn_die_ready`` registers up to 14 ps) and SRAM input pins (up to
  31.5 ps). A single margin of 30 ps would have delayed 23,500 endpoints. By
  class, 30 ps for port registers and SRAM inputs and 14 ps elsewhere
  predicted about 3,200 delayed endpoints and about 20 endpoints under
  5 ps after extraction, worst -3.5 ps at FF.

The class margins went into ``flow/hold.tcl``. The groute stage adds the
delay cells as before, and the new preroute stage repairs setup on a fresh
global route and then tops the margins up, because on run 29 that setup
repair alone had taken hold at FF from +10 to -2.8 ps.

Placement to detailed route
---------------------------

The place stage put 49 clusters of 21 spares (1,029 cells) on the grid of
each region, farthest logic cell 23.7 um from a cluster's centre. Its
repair met 218 fanout violations and inserted 2,342 buffers in 874 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
     - Utilization
   * - place
     - +2.5
     - (ideal clocks)
     - 82,394 (taps aside)
     - 48.0%
   * - cts
     - -17.1
     - +9.3
     - 111,197
     - 52.3%
   * - groute, before repair
     - -49.4
     - -10.3
     - 111,197
     - 52.3%
   * - preroute, after setup repair
     - -17.8
     - +5.7
     - 115,022
     - 53.0%
   * - route, global route
     - -19.3
     - +6.3
     - 115,140
     - 53.0%

The groute stage found 602 slew misses against the 30% margin and
delayed 2,924 and then 249 endpoints (3,205 delay cells); the preroute
top-up delayed 118 more (3,323 in all, 26 endpoints limited by setup). No
global route overflowed.

The route stage took 4,460 s, against 4,610 s for the same stage in the
reproduction of release 1.0 and 6,604 s in run 29 itself. It left one
marker::

    violation type: Metal Spacing
        srcs: net:net10671 inst:u_holding.g_bank\[3\].u_sram_low.u_macro
        bbox = (247.9550, 134.8380) - (247.9680, 134.8560) on Layer M2

Patch and eco stages
--------------------

The patch stage's extraction found no net over 304 ps, so no net was split:
the fanout limit and the slew margin did their job. Two new faults sent it
to the router all the same:

- the marker above, whose net the stage now routes again;
- two spare flops in channel B whose clock pins read 65.7 and 60.4 ps of
  slew at TT (limit 60). The tree builder had hung ``spare_b1_flop`` on the
  branch net of ``clkbuf_5_20__f_clk_regs``, 56 um from that buffer, and no
  leaf of the ungated register tree lies within 20 um of either flop. Each
  now has a BUFx4 leaf buffer of its own beside it.

The eco stage's first run stopped in ``repair_timing -sequence vt_swap``,
which crashed in the global router's callback at its first swap on the
routed database (setup at SS was -8.2 ps, the first time the eco stage had
a setup endpoint to repair). Its setup step now walks each failing path
with the stage's own Vt steps.

Extracted timing of the route stage's database
----------------------------------------------

The eco stage's own timing reads the patch stage's extraction back at each
corner, as sign-off does. On the route stage's database (before the patch
stage's second route), in the failed eco run and again in a scratch session
of the eco stage::

    slow_max_wns_ps -8.2      slow_min_wns_ps 13.5
    fast_max_wns_ps 162.4     fast_min_wns_ps -2.2
    typical_max_wns_ps 109.2  typical_min_wns_ps 3.9
    slew misses 0 at every corner

.. list-table::
   :header-rows: 1

   * - Hold, extracted
     - Run 29, before the eco stage
     - Run 31, before the eco stage
   * - Worst at SS / TT / FF
     - -10.0 / -10.6 / -12.7 ps
     - +13.5 / +3.9 / -2.2 ps
   * - Endpoints under 0 ps at FF
     - 47
     - 1
   * - Endpoints under the 5 ps goal, any corner
     - 86 under 0 ps
     - 7

The only endpoint under 0 ps was a scan hop into
``u_releaser.fifo_data[4608]`` from ``spare_e1_flop``. In the scratch eco
session the hold steps took the last seven to the goal with six capture
registers to RVT and one leaf buffer to SLVT, and setup went from -8.2 to
+3.5 ps at SS with five swaps; that session walked each failing path from
its startpoint, while the committed step walks it from the endpoint and has
not run yet. Afterwards::

    slow_max_wns_ps 3.5       slow_min_wns_ps 25.0
    fast_min_wns_ps 5.4       typical_min_wns_ps 13.0
    clock pins over 57 ps at TT: spare_b1_flop/CLK 64.0, spare_b3_flop/CLK 58.6

So the margins before routing left the eco stage seven endpoints instead of
86, and the remaining clock slew on the spare flops is what the patch
stage's leaf buffers are for.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 reproduction (8 threads)
     - Run 31 (8 threads)
   * - route
     - 4,610 s
     - 4,460 s
   * - patch
     - 2,885 s (net9774 split and routed again)
     - no net split; the marker and clock reroute stopped after 2,555 s
       with DRT-1231 (see below)
   * - whole ``make signoff``
     - 3 h 20 min
     - not reached

The stages up to the route took 1,551 s (place 313 s, scan 56 s, cts 266 s,
groute 501 s, preroute 274 s). The patch stage's second route stopped at the
start of its third iteration::

    [ERROR DRT-1231] Pin u_holding.bank_rd_data\[507\]$_DFF_P_/SI does not have access point

on a net that the stage had not touched, 90 um from the new buffers. The
stage now destroys such a net's wires and routes again, at most three times.
With that version (97342c1) the same pin stopped the first attempt again
after 46 minutes. The second attempt was stopped in its second iteration
once the fence fault below made run 31's databases stale, so whether the
retry clears DRT-1231 has not been seen.

Ring node fence
---------------

The floorplan check on run 31's routed database failed one rule::

    FAIL spare_places     1 spare cells out of place: spare_r1_flop outside region r

The scan stage rebuilds every flop as an SDFH instance, and the new
instance was not in the ring node's exclusive group, so the legalizer pushed
it out of the fence. The same held for the ring node's own flops: all 48
``u_ring_node`` flops lay outside the fence on the routed database, so since
the scan stage was written the fence has shaped only global placement. The
scan stage now adds each rebuilt flop to its old group (96119ec). A scratch
scan stage on run 31's placement then has 120 members in the group (the 99
``ring_clk`` flops and the ring cluster's 21 spares) and none outside the
fence, and spare_places passes. The change invalidates every stage of run 31
from the scan stage on.

Run 32: the fixed scan stage to preroute
----------------------------------------

With 96119ec the stages from scan on ran again at 8 threads in the cached
build folder (placement unchanged)::

    scan 61 s, cts 296 s, groute 552 s, preroute 274 s
    clk sinks 19707, arrival at SS from 512.0 to 559.8 ps, spread 47.8 ps
    worst clock slew at SS 65.4 ps at spare_b1_flop/CLK
    hold round 0: 2715 endpoints delayed, 26 limited by setup, 2716 delay cells
    hold round 1: 248 endpoints delayed, 26 limited by setup, 2997 delay cells
    hold round top-up: 307 endpoints delayed, 26 limited by setup, 3304 delay cells

The preroute stage's setup repair left -1.8 ps at SS (TNS -4.1 ps) and
-1.3 ps of hold at FF before the top-up, against -17.8 and +5.7 ps on run 31;
utilization 53.0%, no overflow. Its route stage has not run.

What stays open
---------------

The record of run 33 (release 1.1 from an empty build folder) supersedes
this list where they differ.

- Run 32 has the fixed flow up to the preroute stage. Its route, patch, eco
  and final stages and the full sign-off of release 1.1 have not run. No sign-off
  figure of the 1.1 database exists yet: the hold goal, the fanout limit,
  clock slew and the router's checker are judged there.
- The patch stage's reroute goes over the whole die and costs as much as a
  route stage (35 minutes for two iterations here); a router marker or a
  clock sink that it has to mend is found only after the route stage.
- The tree builder left two spare flops on branch nets far from any leaf;
  the clock stage does not yet hang lone sinks on a leaf of their own.
- Clusters are spread evenly by the 25 um reach, which alone called for
  more clusters than the 1% share; none was placed by logic density.
- No IR run was made on the new placement, so the IR change table has no
  row for it yet.
