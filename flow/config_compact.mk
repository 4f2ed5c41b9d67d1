# The area-recovery derivative: the block's configuration in the compact outline of the
# specification, section Compact outline. Everything else is the block's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# A 3:2 die of 113.400 x 75.600 um (8,573.04 um2, 89.5% of the block's 9,580.8 um2), with the
# block's margins of 3.24 um west and east and 2.16 um south and north
export CORE_AREA = 3.240 2.160 110.160 73.440
export DIE_AREA = 0.000 0.000 113.400 75.600
