# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TARAWA_FLOW_SDC)

estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clock_trim.tcl]
repair_timing_helper

detailed_placement
check_placement -verbose
