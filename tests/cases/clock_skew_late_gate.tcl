set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*"] 0]
set_timing_derate -late 10 -cell_delay $gate
puts "case: late delay of clock gate [get_full_name $gate] times 10"
