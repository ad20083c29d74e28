# view: lieksa_rrm.v
# expect: in_last is in the interface specification but not in the netlist
s/\<in_last\>/in_lost/g
