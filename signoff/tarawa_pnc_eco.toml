include = "signoff/tarawa_pnc_eco.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tarawa_pnc.v"
def = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/eco/6_final.def"
gds = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/eco/6_final.gds"

# the released routed layout, which the ECO changes in place
[frozen]
start = "build/tarawa_pnc/flow/results/asap7/tarawa_pnc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_26706_", "_26711_", "_26712_", "_26751_", "_46693_", "_46694_", "_46784_"]
reason = "the seven gates of 1.0 that fed only the inputs which 1.1 changes (the configuration request toggle and its copy and snapshot gate enables, the delivered flag and the readback copy gate enable) are removed once those inputs take the new logic"

[[mode]]
name = "func"
sdc = ["flow/constraints/tarawa_pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarawa_pnc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macro_models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties the scan outputs low"

# clk reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and is sampled as data by the two-stage reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the internal clk reset inactive while shifting, so rst_n reaches only the reset synchronizer, which is kept out of the chains"

# configuration, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_crossing.request"]
reason = "request toggle of the configuration handshake, taken by u_config_crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_crossing.acknowledge"]
reason = "acknowledge toggle of the configuration handshake, taken by u_config_crossing.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_crossing.snapshot"]
reason = "the snapshot holds still from its load until the acknowledge returns, and clk copies it only on a synchronized request edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_crossing.running"]
reason = "hclk reset flag of the configuration handshake, taken by u_config_crossing.u_running_sync"

# readback, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_readback_crossing.request"]
reason = "request toggle of the readback handshake, taken by u_readback_crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_readback_crossing.acknowledge"]
reason = "acknowledge toggle of the readback handshake, taken by u_readback_crossing.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_readback_crossing.snapshot"]
reason = "the snapshot holds still from its load until the acknowledge returns, and hclk captures it only on a synchronized request edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_readback_crossing.settled_flag"]
reason = "registered end of the clk side's wait after a clk reset, taken by u_readback_crossing.u_settled_sync"

# structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and answers every transfer OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[6]", "hwdata[7]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-wide at word addresses, so haddr[1:0] and hsize are not decoded, htrans[0] does not tell NONSEQ from SEQ for a slave without bursts, and these hwdata bits belong to no register field"

# the testbench must catch the 1.1 RTL with its fix taken out
[[fault]]
patch = "eco/faults/fix_removed.patch"
build = "make eco-src"
fails = "bench"


# faults of the 1.0 design review's second round, planted in the sources that the patched copy is made from
[[fault]]
patch = "tests/faults/readback_no_wait.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/loop_runs_before_block_start.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_asserts_asynchronously.patch"
build = "make eco-src"
fails = "bench"

# the ECO's own targets, derived in its run record from the patch
[[goal]]
figure = "cells_added"
min = 41
max = 53

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 120
