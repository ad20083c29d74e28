# view: lieksa_rrm_fast.lib
# expect: could not read or time
2000q
