# FLOORPLAN
# Six macros in mirrored pairs along the north edge with three pin channels between the pairs,
# and a band of rows along the south edge. Derivation of the outline in runs/.
export DIE_AREA = 0 0 120.474 149.070
export CORE_AREA = 1.080 1.080 119.394 147.990
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
# the macros are placed by script; rtl_macro_placer only sees them fixed
export MACRO_PLACE_HALO = 0 0
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY ?= 0.62
