Lieksa-RRM
==========

Lieksa-RRM is the read-retry and ordered-release manager of the 16-channel SSD
controller, one flat ASAP7 block at 1.0 GHz. The interface specification is
the contract at the ports and registers. The design plan gives the structure,
floorplan and clocking behind it.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   model_checking
   integration
   mutants

Release
-------

Version 1.0 is commit 1673774. Its design and flow files are those of
commit 60d5b72, on whose clean checkout the full ``make signoff`` (run 29)
ended in SIGNOFF PASS; 1673774 adds the figures that run recorded. No
target is open, and the sign-off pending list is empty. The integration
notes give the limits that remain: a hold margin of +0.29 ps at FF on the
``in_data`` pin registers, SRAM timing and power that rest on the fakeram
models' typical view and stated figures, and no scan pattern set.

Version 1.1 is open. It adds spare cells for metal-only changes, a fanout
limit in both modes, hold margins before routing with a 5 ps hold goal that
sign-off judges, and the reasons for the surviving mutants. Its runs 31
and 33 have reached the routed design, each with one router marker at the
same SRAM pin face; no sign-off of it has ended, so the hand-off and these
notes still describe version 1.0.
