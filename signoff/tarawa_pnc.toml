include = ["signoff/tarawa_pnc.limits.toml", "signoff/tarawa_pnc.common.toml"]

[files]
synth = "build/tarawa_pnc/synth/tarawa_pnc.v"
def = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/base/6_final.gds"

# the block's power on the sign-off workload, derived in the run record "Power of release 1.1"
[[goal]]
figure = "power_mw"
max = 29.0
