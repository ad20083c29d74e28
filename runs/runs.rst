Runs
====

Every run is of the full design in ``lieksa_rrm``, from the commit named,
with 8 OpenROAD threads. Slack is at the slow corner in mode ``func`` with
ideal clocks before the clock tree; hold before the tree is not repaired and
is shown only for reference.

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

Area is the design area that synthesis or placement reports, SRAMs (22,588 um2) included. Records of the runs that
decided something:

- :doc:`01-reset-pin-register` (runs 2 and 3)
- :doc:`02-retry-depth` (runs 1 and 4)
- :doc:`03-placement-depth24` (run 5)
