# On the speed grade the recovery's steps, which mix sizing, buffering and threshold swaps, overshot
# the setup margin and were all taken back (release 1.10), which left 34.3% of the cells SLVT. A pass
# of threshold swaps alone, which the repair keeps, comes first.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -sequence vt_swap
global_route -end_incremental

source $::env(DESIGN_DIR)/recover_vt.tcl
