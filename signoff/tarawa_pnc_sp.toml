# The derivative with single-port SRAMs as released in 1.6 (specification, section Single-port
# SRAMs): the block's outline, pins, modes and checks, with four fakeram7_128x64 in place of the
# register files. Its routed database is the start of the supply-pin ECO.
include = ["signoff/tarawa_pnc_sp.limits.toml", "signoff/tarawa_pnc.common.toml", "signoff/tarawa_pnc_sp.common.toml"]

[files]
synth = "build/tarawa_pnc_sp/synth/tarawa_pnc.v"
def = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/base/6_final.def"
gds = "build/tarawa_pnc_sp/flow/results/asap7/tarawa_pnc/base/6_final.gds"
