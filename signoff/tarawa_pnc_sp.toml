# The derivative with single-port SRAMs (specification, section Single-port SRAMs): the block's
# outline, pins, modes and checks, with its own RTL file list, in which the SRAM wrapper merges the
# two ports, and four fakeram7_128x64 in place of the register files.
include = ["signoff/tarawa_pnc_sp.limits.toml", "signoff/tarawa_pnc.common.toml"]

# the RTL and the single-port SRAMs
design = "design_sp.json"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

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
synth = "build/tarawa_pnc_sp/synth/tarawa_pnc.v"
def = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/base/6_final.gds"

# the block's power goal, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0

# a bank read and written on one edge, from a D below 128, must stop the wrapper's check
[[fault]]
patch = "tests/faults/sp_bank_collision.patch"
command = "make check-sram-port SRAM=sp"
says = "read and write on one edge"
