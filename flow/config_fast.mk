# The speed grade: the block's configuration, outline and pins with clk at 888 ps (specification,
# section Speed grade), from its own netlist synthesized at that period. The make file sets the
# period in the environment, which the constraints read.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# global route
# recovery of the slack above the setup margin, for the SLVT share (run grade-trial-recovery)
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/recover_vt.tcl
