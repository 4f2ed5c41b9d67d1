# The speed grade: the block's configuration, outline and pins with clk at 888 ps (specification,
# section Speed grade), from its own netlist synthesized at that period. The make file sets the
# period in the environment, which the constraints read.
# The recovery at global route keeps 2 ps of setup margin in place of 10. With 10 the grade's SLVT
# share of release 1.9 was 32.6% to 33.9% (run slvt-1.9).
export RECOVER_SETUP_MARGIN = 2
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
# threshold swaps alone ahead of the recovery (run fast-vt-1.10)
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/recover_vt_fast.tcl
