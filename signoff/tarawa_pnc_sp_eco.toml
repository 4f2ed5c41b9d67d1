# The single-port derivative of release 1.7: the routed database of release 1.6 with its VSS strap
# ends on M9 made the block's by a metal-only change (specification, section Single-port SRAMs).
include = ["signoff/tarawa_pnc_sp.limits.toml", "signoff/tarawa_pnc.common.toml", "signoff/tarawa_pnc_sp.common.toml"]

[files]
synth = "build/tarawa_pnc_sp/synth/tarawa_pnc.v"
def = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/supply_pins/6_final.def"
gds = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/supply_pins/6_final.gds"

[frozen]
start = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/base/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "the change lengthens 25 VSS straps on M9 and shortens 10, whose M8-to-M9 vias at the top rail it removes, so that the supply pins are the block's; a removed via counts on M8 too, since it holds its M8 enclosure, which the M8 that stays covers; every cell, signal and clock wire and every layer below M8 stay as released in 1.6"

# a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
