# view: lieksa_rrm_func.sdc
# expect: could not read the netlist with
0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing./
