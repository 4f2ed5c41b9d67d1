# The single-port derivative of release 1.10: its base layers of release 1.10, the supply-pin ECO on
# its routed database, with the ID register added by a metal-only change through the spare cells
# (specification, section Metal-only change of release 1.8).
include = ["signoff/tarawa_pnc_sp.limits.toml", "signoff/tarawa_pnc.common.toml"]

# the RTL with the part's code
design = "design_sp_id.json"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

# the modes, with clk at 941 ps
[[mode]]
name = "func"
sdc = ["flow/constraints/tarawa_pnc_func.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarawa_pnc_shift.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "941" }

[files]
synth = "build/tarawa_pnc_sp/synth_id/tarawa_pnc.v"
def = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/id_register/6_final.def"
gds = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/id_register/6_final.gds"

[frozen]
start = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/supply_pins/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ID register is added by a metal-only change through the spare cells: the single-port derivative's base layers of release 1.10 take spare gates from its clusters, and new signal wires on M2 to M7 join them; the router may move the wires of neighbouring signal nets on those layers, so the netlist and the signal layers are not held, while every cell keeps its master and place and the supply layers V7 to M9 stay as the base layers have them"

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

# the nets that the change touches, and no neighbour: the read-index outputs, the released read
# data of each changed bit, the tie nets of the clusters used and the new nets (run record
# "Release 1.10")
[[goal]]
figure = "nets_rerouted"
max = 16

# the ID decode and a wrong part code, each of which the testbench must catch
[[fault]]
patch = "tests/faults/id_decode.patch"
build = "make id-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/id_wrong_part_sp.patch"
fails = "bench"

# the block's power goal, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0

# a bank read and written on one edge, from a D below 128, must stop the wrapper's check
[[fault]]
patch = "tests/faults/sp_bank_collision.patch"
command = "make check-sram-port SRAM=sp"
says = "read and write on one edge"
