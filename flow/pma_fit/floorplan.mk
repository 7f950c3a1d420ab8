# FLOORPLAN
# Rows only, no macros. Derivation of the outline in runs/.
export DIE_AREA = 0 0 69.444 133.920
export CORE_AREA = 1.080 1.080 68.364 132.840
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY ?= 0.66
