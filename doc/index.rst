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

Version 1.3 is commit 52a6d59, the signed-off release. Its layout was made
from an empty build folder (run 41), the full ``make signoff`` of run 42
ended in SIGNOFF PASS with the figures of version 1.2, and ``signoff run
--release`` on 52a6d59 (run 43) passed the release bars. Against version
1.2 it changes only the interface specification, which now gives the retry
queue's enqueue rate and latency, the purge against a grant in pin cycles,
the delay from a hole timeout to the dead release, the edge on which each
counter counts, the race of an arrival with its own retry issue, and the
window of the throughput figure. No target is open, and the sign-off
pending list is empty. The integration notes give the limits that remain:
thin margins (setup +2.1 ps at SS on a scheduler path, hold +6.7 ps at FF
on an ``in_tag`` pin register), SRAM timing and power that rest on the
fakeram models' typical view and stated figures, and no scan pattern set.

Version 1.2 is commit 24187a5. Its design and flow files are those of
commit 20fc8c8; the full ``make signoff`` of run 39, on the layout of runs
37 and 38, ended in SIGNOFF PASS, 24187a5 adds the figures that run
recorded, and ``signoff run --release`` on 24187a5 (run 40) passed the
release bars.
Against version 1.1 it changes the RTL once: ``in_ready`` falls on the
first edge that samples ``rst_n`` low, one edge earlier than in 1.0 and
1.1, so that no beat is taken on the edge from which the core reset acts.
The flow repairs slew on the route stage's own global route and aims the
eco stage 1 ps past sign-off's setup and hold figures.

Version 1.1 is commit 3792f97. Its design and flow files are those of
commit 1f77d79 (run 34, and run 35 for the release bars). It keeps version
1.0's RTL and adds spare cells for metal-only changes, a fanout limit in
both modes, hold margins before routing with a 5 ps hold goal that
sign-off judges, routing keep-outs along the macro faces, and the reasons
for the surviving mutants.

Version 1.0 is commit 1673774. Its design and flow files are those of
commit 60d5b72, on whose clean checkout the full ``make signoff`` (run 29)
ended in SIGNOFF PASS; 1673774 adds the figures that run recorded, and a
checkout of it still rebuilds it.
