include = ["signoff/tarawa_pnc.limits.toml", "signoff/tarawa_pnc.common.toml"]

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
def = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/base/6_final.gds"

# the block's power on the sign-off workload, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0
