set ::env(TARGET_UTIL) 0.30
