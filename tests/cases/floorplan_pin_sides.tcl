set die [[ord::get_db_block] getDieArea]
place_pin -pin_name in_valid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 100.044] -pin_size {0.5 0.024} -force_to_die_boundary
