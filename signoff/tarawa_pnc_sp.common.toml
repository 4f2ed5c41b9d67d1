# The single-port derivative's part of the sign-off configuration, shared by its release 1.6
# layout and by the supply-pin ECO of release 1.7 (specification, section Single-port SRAMs): its
# RTL file list, in which the SRAM wrapper merges the two ports, its SRAM, modes, power goal and
# the fault of its access rule.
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

# the block's power goal, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0

# a bank read and written on one edge, from a D below 128, must stop the wrapper's check
[[fault]]
patch = "tests/faults/sp_bank_collision.patch"
command = "make check-sram-port SRAM=sp"
says = "read and write on one edge"
