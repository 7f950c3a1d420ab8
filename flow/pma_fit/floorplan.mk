# FLOORPLAN
# Rows only, no macros. Derivation of the outline in runs/.
export DIE_AREA = 0 0 72.036 138.780
export CORE_AREA = 1.080 1.080 70.956 137.700
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY ?= 0.66
