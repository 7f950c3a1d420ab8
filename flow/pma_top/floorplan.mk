# FLOORPLAN
# The outline follows from the partitions' views: four slices stacked with 12 um channels between
# them make the die's height, and the west strip, the slice column and the east strip its width.
# Derivation in runs/.
PMA_LEF_SIZE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(1) | head -1)
export PMA_SLICE_SIZE := $(call PMA_LEF_SIZE,$(filter %/pma_slice,$(PMA_VIEWS)).lef)
export PMA_FIT_SIZE := $(call PMA_LEF_SIZE,$(filter %/pma_fit,$(PMA_VIEWS)).lef)
export PMA_WEST_STRIP = 45
export PMA_CHANNEL = 12
export PMA_EAST_MARGIN = 6
export PMA_DIE := $(shell echo $(PMA_SLICE_SIZE) $(PMA_FIT_SIZE) | awk '{ \
  pitch = int(($$2 + $(PMA_CHANNEL)) / 0.192) * 0.192; \
  h = int((3 * pitch + $$2 + 2 * 0.54 + 0.192) / 0.27 + 0.999) * 0.27; \
  w = $(PMA_WEST_STRIP) + $$1 + $(PMA_CHANNEL) + $$3 + $(PMA_EAST_MARGIN); \
  printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, h }')
export DIE_AREA = 0 0 $(PMA_DIE)
export CORE_AREA = 1.08 0.54 $(shell echo $(PMA_DIE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 0.54}')
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY ?= 0.55
