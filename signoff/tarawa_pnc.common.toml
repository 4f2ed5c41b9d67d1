# The design's part of the sign-off configuration, shared by every part: the scan ports, the
# crossings, the allowed structure and the bench's faults. Each part's configuration includes it
# beside its locked limits, names its RTL and its SRAM, and sets the modes, whose constraints take
# clk's period from the part.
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

# faults of the design review's second round, each of which the testbench must catch
[[fault]]
patch = "tests/faults/readback_no_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/loop_runs_before_block_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_asserts_asynchronously.patch"
fails = "bench"

# the defect that release 1.1 fixed: the reset handshakes as release 1.0 had them
[[fault]]
patch = "tests/faults/handshake_fix_removed.patch"
fails = "bench"
