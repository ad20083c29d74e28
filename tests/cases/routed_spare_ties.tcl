# The same broken tie as on the placed design, on the routed one.
source tests/cases/floorplan_spare_ties.tcl
