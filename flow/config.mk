# SETUP
export DESIGN        = lieksa_rrm
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export THREADS       = 8
export VT_LIST       = LVT RVT SLVT
export FLOW_CORNERS  = slow fast
export MACROS        = fakeram7_256x256 fakeram7_64x28 fakeram_32x46

# SYNTHESIS
export CLOCK_PERIOD_PS = 1000
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_PARAMS    =
export SLVT_MAX_PCT    = 35

# FLOORPLAN
export CORE_ASPECT    = 1.6
export TARGET_UTIL    = 0.53
export ROUTED_GROWTH  = 0.30
export CORE_MARGIN    = 2.16
# Outline fixed from the predicted routed area that the floorplan stage
# reports (core.rpt); leave both empty to derive it from the netlist.
export CORE_WIDTH     = 339.984
export CORE_HEIGHT    = 213.3
export NORTH_STRIP    = 22
export WEST_REGION    = 60
export EAST_REGION    = 48
export CHANNEL_WIDTH  = 35
export MACRO_HALO     = 2
# Cells stay this far from a macro's pin face. The pins stand on every third
# M4 track (0.144 um) and each needs its stub, a via landing and end-of-line
# clearance before it turns; 2 um beyond the halo leaves about 40 M5 and 55 M3
# tracks free of cell pin access, over which the router staggers those turns.
export MACRO_PIN_KEEPOUT = 4
# Stacked macros stand this far apart (20 M4 tracks). Abutted, the lowest
# signal pin of the upper SRAM (rd_out[0], at its bottom edge on M4) came
# within M4 spacing of the lower SRAM's M4 obstruction, and the router left
# a spacing marker at each of the seven stacks.
export MACRO_STACK_GAP = 0.96
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_LAYER    = M5

# PINS
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5

# TAPS
export TAP_DISTANCE = 25

# POWER GRID
export BUMP_PITCH = 50
export BUMP_SIZE  = 16

# PLACEMENT
export PLACE_DENSITY = 0.62
export CHN_PIN_REACH = 40

# SPARE CELLS
# Clusters of spare gates for metal-only changes, about 1% of the instances,
# with every logic cell within 25 um of the centre of one.
export SPARE_SHARE = 0.01
export SPARE_REACH = 25
