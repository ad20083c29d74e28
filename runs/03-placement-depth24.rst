Placement at depth 24
=====================

``make ci-flow`` from commit e0ffd49 placed 80,381 cells in a core of
339.98 x 213.30 um (die 344.3 x 217.6 um, aspect 1.59), at 47.7% utilization
placed and 51.9% predicted after routing. The floorplan check passed all ten
rules, and ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passing.

.. code-block:: text

   slow_max_wns_ps 11.5
   slow_max_tns_ps 0.0
   register_to_register 11.5 ps at u_ring.hole_count[23]$_SDFF_PN0_/D
   rel_tready 18.9 ps at rel_tdata[230]$_DFFE_PP_/D
   register_to_output 83.1 ps at cred_valid
   into_sram 179.9 ps at u_scheduler.u_descriptors.u_macro/addr_in[0]

The worst path runs from the head pointer through the 64-entry state select
of the ring to the hole timer's condition and its 24-bit counter, 14 levels.
The ``rel_tready`` tree to the output register enables is next. Hold at the
fast corner (-16.5 ps before the tree) is at the SRAM inputs, which need
50 ps of hold, and is repaired after the clock tree.

What was not run: clock tree, routing, extraction, and the drop check
against the grid budget. An estimate on the placed design with default
activity (73 mW at the slow corner) gave 0.4% average and about 2.5% regional
worst drop; it is not a sign-off figure.
