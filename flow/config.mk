export DESIGN_NAME = tarawa_pnc
export DESIGN_NICKNAME = tarawa_pnc
export PLATFORM = asap7

export DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# netlist and constraints
export VERILOG_FILES = $(DESIGN_DIR)/../rtl/tarawa_pnc.v
export SYNTH_NETLIST_FILES = $(SYNTHESIZED_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/constraints/tarawa_pnc_flow.sdc
export TARAWA_FLOW_SDC = $(SDC_FILE)

# cells
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# DFFHQx4 has no scan twin, so flops must stay DFFHQN. The platform assigns this list after the
# design's configuration is read, and only an override survives that.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# timing corners, in which the SRAM's one typical view serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# The outline is fixed at RTL freeze. It is the 53% core that flow/floorplan.tcl derived from the
# frozen netlist (3,397 um2 of cells with scan flops, 49 um2 of taps and 1,124 um2 of SRAMs),
# which that script now only reports against.
export CORE_AREA = 3.240 2.160 116.640 77.760
export DIE_AREA = 0.000 0.000 119.880 79.920
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
# M9 strap pairs every quarter of the register file's width (specification, section Power)
export PDN_STRAP_PITCH = 2.09

# one site-row pitch of halo keeps the SRAM channels at two macro widths and the rows west
# and east of the macro row longer than 14 um, so that every row beside a macro gets taps
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_fixed.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# port delays follow the built tree, so timing is repaired only once the SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# repair
# 20 ps of margin took 3,229 hold buffers, 2,213 of them on the scan links; 5 ps took
# 1,085 and left 7 ps of hold at global route (run hold-margin-5). Rebuilt from synthesis,
# 5 ps left 5.1 ps after sign-off extraction (run power-1.1-rebuilt) and 4.9 ps with the
# SRAM clocks gated (run sram-gated-draft), below the 5 ps that the specification asks;
# 7 ps left 7.6 ps with no more hold buffers (run settings-gated-draft)
export HOLD_SLACK_MARGIN = 7
# A change on a spare cell needs setup slack on its path (specification, section Spare cells).
# With the spares in, repair to zero left 21.8 ps after sign-off extraction (run spares-trim),
# and a margin of 10 ps left 35.6 ps for 0.08 mW more (run spares-margin)
export SETUP_SLACK_MARGIN = 10

# global route
# recovery of the slack above a setup margin, for the SLVT share: the speed grade's from release
# 1.5 (run grade-trial-recovery), every part's from release 1.9, whose block left 28.3% without it
# (run slvt-1.9)
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/recover_vt.tcl
export RECOVER_SETUP_MARGIN ?= $(SETUP_SLACK_MARGIN)

# final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/power_layers_rc.tcl
