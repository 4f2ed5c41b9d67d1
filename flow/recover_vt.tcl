# Placement's repair makes cells SLVT on paths that end with slack to spare. Once the routes are
# known, the slack above the setup margin goes back for power, which turns SLVT cells to LVT and
# shrinks cells, so that the SLVT share stays under 28% (specification, sections Power and Speed
# grade).
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)

# hold again on the cells that the recovery changed
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

repair_antennas
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
