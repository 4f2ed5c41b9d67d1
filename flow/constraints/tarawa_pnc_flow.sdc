source flow/constraints/tarawa_pnc_func.sdc

# scan_en is left free so that placement and clock-tree repair see the scan links and fix their hold,
# which a held scan enable hides (the enable also gates the clock gates' test input)
unset_case_analysis [get_ports scan_en]
