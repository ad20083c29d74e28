# view: lieksa_rrm.lef
# expect: in_valid is on the north edge in the LEF, west in the specification
/^  PIN in_valid$/,/^  END in_valid$/s/RECT .*;/RECT  100.008 217.12 100.032 217.62 ;/
