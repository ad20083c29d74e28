source $::env(FLOW_DIR)/setup.tcl
load_stage

# WELL TAPS
# Checkerboard taps every TAP_DISTANCE in each row keep every cell within the
# kit's 30 um of a tap on both of its wells; rows end in a tap against each
# macro keep-out.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt

save_stage
