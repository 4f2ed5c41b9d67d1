source flow/constraints/tarawa_pnc_func.sdc

# scan_en is left free so that placement and clock-tree repair see the scan links and fix their hold,
# which a held scan enable hides (the enable also gates the clock gates' test input)
unset_case_analysis [get_ports scan_en]

# In shift and capture both clocks come in phase from the tester's shift clock (interface, section
# Scan), so each crossing between clk and hclk is an ordinary path between two trees there, whose
# hold the shift mode checks. The flow times that hold at zero offset between the clocks, the
# in-phase case, and repairs it; the max bounds of the func mode stay.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
