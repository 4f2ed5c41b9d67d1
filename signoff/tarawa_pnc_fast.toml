# The speed grade of the block (specification, section Speed grade): the block's design, outline,
# pins and checks with clk at 888 ps, from a netlist synthesized at that period. part names the
# build folder; the section's derivation retimes the released block's layout with
# '-D part=tarawa_pnc'.
include = ["signoff/tarawa_pnc_fast.limits.toml", "signoff/tarawa_pnc.common.toml"]

# the RTL and the two-port register files
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[vars]
part = "tarawa_pnc_fast"

# the modes, with clk at 888 ps
[[mode]]
name = "func"
sdc = ["flow/constraints/tarawa_pnc_func.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarawa_pnc_shift.sdc"]
vars = { TARAWA_CLK_PERIOD_PS = "888" }

# the sign-off workload with clk at the grade's period; the bench reads the first period given
[power]
workload = "test=workload +period_ns=0.888"

[files]
synth = "build/$part/synth/tarawa_pnc.v"
def = "build/$part/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/$part/flow/results/asap7/tarawa_pnc/base/6_final.gds"

# the block's power goal, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0
