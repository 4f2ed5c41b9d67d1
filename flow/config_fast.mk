# The speed grade: the block's configuration, outline and pins with clk at 888 ps (specification,
# section Speed grade), from its own netlist synthesized at that period. The make file sets the
# period in the environment, which the constraints read.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
