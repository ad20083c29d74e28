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

Version 1.1 is commit 3792f97, the signed-off release. Its design and flow
files are those of commit 1f77d79; the full ``make signoff`` of run 34, from
an empty build folder, ended in SIGNOFF PASS, 3792f97 adds the figures that
run recorded, and ``signoff run --release`` on 3792f97 (run 35) passed the
release bars. It keeps version 1.0's RTL and adds spare cells for metal-only
changes, a fanout limit in both modes, hold margins before routing with a
5 ps hold goal that sign-off judges, routing keep-outs along the macro
faces, and the reasons for the surviving mutants. No target is open, and the
sign-off pending list is empty. The integration notes give the limits that
remain: thin margins (setup +4.3 ps at SS on a ``chn_die_ready`` input
path, hold +5.3 ps at FF), SRAM timing and power that rest on the fakeram
models' typical view and stated figures, and no scan pattern set.

The RTL has changed since version 1.1, in commit ae72ed8: ``in_ready`` falls
on the first edge that samples ``rst_n`` low, one edge earlier than in 1.0
and 1.1, so that no beat is taken on the edge from which the core reset
acts. That RTL is not yet signed off: its layout, run 36, stopped in the
patch stage.

Version 1.0 is commit 1673774. Its design and flow files are those of
commit 60d5b72, on whose clean checkout the full ``make signoff`` (run 29)
ended in SIGNOFF PASS; 1673774 adds the figures that run recorded, and a
checkout of it still rebuilds it.
