# view: lieksa_rrm_slow.lib
# expect: slow: setup slack
/^    pin("rel_tready") {$/,/^    }$/{
  /setup_rising/,/^      }$/s/values("[^"]*")/values("120.0")/
}
