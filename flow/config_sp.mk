# The single-port derivative: the block's configuration, outline and pins with four fakeram7_128x64
# in place of the register files (specification, section Single-port SRAMs), from its own netlist.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan
# Four macros twice as wide as the register files leave no room for rows of 14 um beside the
# outer ones, so those stand against the core's west and east edges. Each column is a whole
# number of strap pitches from the block's SRAM0 at 26.514 um, so that the straps and the
# supply pins stay the block's, and the channels are 11 pitches (22.99 um).
export SRAM_COLUMNS = 3.524 43.234 59.954 99.664
