place_pin -pin_name clk -layer M5 -location {5.004 0} -pin_size {0.024 0.5} -force_to_die_boundary
