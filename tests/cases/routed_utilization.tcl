# With a target of 30%, the routed design lies far outside one point of it.
set ::env(TARGET_UTIL) 0.30
