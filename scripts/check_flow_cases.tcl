source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage

# Each case is a bad constraint file, read in place of the mode's own, or a
# script that damages the placed design; the flow's checks must fail on it.
set case $::env(CASE)
if {[file extension $case] eq ".sdc"} {
  if {[catch {read_constraints $case} message]} {
    puts "FAIL constraints: $message"
    exit 1
  }
  set failures [constraint_checks]
} else {
  read_constraints $::env(FLOW_DIR)/constraints/func.sdc
  source $case
  set failures [flow_checks]
}
foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
