# The area-recovery derivative in the compact outline (specification, section Compact outline):
# the block's design, modes and checks, its limits without the die-area goal, and the
# derivative's own goals. The synthesized netlist is the block's.
include = ["signoff/tarawa_pnc_compact.limits.toml", "signoff/tarawa_pnc.common.toml"]

# the RTL and the two-port register files
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

# the modes, with clk at 941 ps (specification, section Clocking and test)
[[mode]]
name = "func"
sdc = ["flow/constraints/tarawa_pnc_func.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarawa_pnc_shift.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "941" }

[files]
synth = "build/tarawa_pnc/synth/tarawa_pnc.v"
def = "build/tarawa_pnc_compact/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/tarawa_pnc_compact/flow/results/asap7/tarawa_pnc/base/6_final.gds"

# a 3:2 die of at most 90% of the block's 9,580.8 um2
[[goal]]
figure = "die_area_um2"
max = 8622.7

# the block's power goal, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0
