# tarawa-pnc

tarawa-pnc is the phase-noise and IQ-imbalance compensator of a 60 GHz
single-carrier receiver. It takes two equalized samples per cycle from the
frequency-domain equalizer on a 48-bit AXI4-Stream, corrects IQ imbalance with an
adaptive w, derotates every symbol by a phase interpolated between the Golay
guard intervals on either side plus the output of a second-order tracking loop,
and hands two corrected samples per cycle to the demapper, 320 cycles later. It
is one flat ASAP7 hard macro clocked at 1.0625 GHz, with four 128 x 64 SRAMs that
hold two blocks of samples.

![tarawa_pnc layout](doc/images/tarawa_pnc.png)

**Status: release 1.1 is signed off; main is working towards release 1.2.**
Release 1.1 is a functional ECO of release 1.0 that changed the two clock-domain
handshakes, so that overlapping clk and hclk resets hand over no snapshot from
before a reset. `make release` from a clean checkout of commit 14971a6 (run
release-1.1) gave SIGNOFF PASS with the sign-off command's release bars and
nothing pending for both layouts. The release notes are
[doc/release_notes.rst](doc/release_notes.rst).

Releases 1.0 and 1.1 build from commit 2a96212: `make release` there builds the
1.0 layout from synthesis and the 1.1 layout by the ECO on it, signs both off and
makes the 1.1 views. On main, the RTL, testbench, model and cases are those of
1.1, and `make finish` builds them from synthesis on the floorplan, pins and
slices of 1.0. Release 1.2 recovers power on the same ports.

The ECO stage (`make eco ECO_DESIGN=...`, with `eco/netlist_cones.py` and
`eco/eco.tcl`) was last run for release 1.1, at commit 2a96212; it is kept for
the next change on a routed database, and has not been run on main since.

## Targets and results

Every figure is of the 1.1 layout, from run release-1.1 on commit 14971a6, unless it names 1.0. Release 1.2 will replace them.

| target | specification | measured | check |
| --- | --- | --- | --- |
| clk period at SS, 0.63 V, 100 C, with OCV | 941 ps, setup uncertainty 28 ps | setup slack +26.1 ps | sign-off slack |
| hold at FF | hold uncertainty 8 ps, at least +5 ps | hold slack +6.6 ps (1.0: +7.0 ps) | sign-off slack |
| hclk | 200 MHz, asynchronous to clk | met, every crossing bounded | sign-off slack, crossings |
| scan shift mode | 100 MHz, every port 3 ns | setup +802.5 ps, hold +6.6 ps | sign-off slack |
| stream ports | 376 ps in and out | met from the mean clock arrival | sign-off slack, clocks |
| AHB-Lite ports | 2.5 ns in and out | met | sign-off slack |
| throughput | 2 samples a cycle, no stall | 2.0 | sign-off bench (`+test=workload`) |
| latency | constant, at most 320 cycles | 320 for every beat | sign-off bench (`+test=workload`) |
| tracking loop round trip | at most 11 cycles | 9 (proportional), 10 (integrator) | `make check-loop` |
| outline | 3:2, long edge south, 53% at the floorplan | die 119.88 x 79.92 µm (9,580.8 µm²), core 113.40 x 75.60 µm, 53.52% | sign-off goals, `check_floorplan.py` |
| pins | streams south in pin order, the rest west | as flow/pin_order.txt, none north or east | `check_floorplan.py` |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps M8 and M9 | sign-off routing |
| static IR drop | 3% per rail, SRAMs at 2.5 mW | 0.38% on VDD and VSS (estimate) | sign-off ir |
| SLVT share | at most 28% of cells | 22.1% | `make check-vt` |
| bit slices | every lane register in its column and bit order after routing | 240 of 240 | `check_slices.py` |
| scan | full scan, chains of at most 500 | 8 clk chains of 342 to 344, 1 hclk chain of 124, shift simulated | `make check-scan` |
| size | 50,000 cells in the limits, the corrected plan of 25,000 doubled | 26,004 placed, 23,623 synthesized (1.0: 25,964 and 23,392) | sign-off size |
| DRC, LVS | no error beyond a stock block's | 0 and pass | sign-off drc, lvs |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.9% of lines, 99.8% of branches, mutants 30 of 30 and 19 of 20 | sign-off coverage, mutants |
| ECO | ports, pins, pin order, outline and placement of 1.0 kept | 47 cells added, 7 removed, none moved or resized, 94 nets rerouted | sign-off frozen, goals |
| hand-off SDCs | stand-alone, read back to the signed-off slacks | setup equal in every mode and corner, hold up to 0.5 ps above at TT and FF (reference register chosen at SS), no unconstrained endpoint | `make views` |

Figures from the flow's own timing after global routing are estimates before
extraction. Every SRAM timing figure rests on the macro's typical-only view and
is an estimate.

The outline is fixed at a die of 119.88 x 79.92 µm since the 1.0 RTL freeze
(commit 15f65c5). The 1.1 RTL change was made as a patch at commit 2a96212 and
is applied to rtl/ on main.

## What is closed and what is open

Every target of the specification is met and signed off, and nothing is pending.
These limits of the checks stand:

- SRAM timing, power and IR drop rest on the macro's typical-only views and are
  estimates. The IR drop is the block's own, fed at its M9 strap pins, and the
  chip's grid adds to it.
- The DRC deck ran on 36 of the die's 96 windows, as the command draws them, and
  LVS traced metal and vias to the cells' pins with no device extracted, because
  the kit has no LVS deck.
- Simulation has no delays, so the crossing tests check the handshake protocol,
  not metastability. The SRAM model's write-timing check also assumes clocks
  without delay.
- Hold at the fast corner has 6.6 ps of slack after sign-off extraction (7.0 ps
  in 1.0). The registers that 1.1 added moved the reference of the hclk port
  budgets.
- Two parts of the 1.1 change matter only where a synchronizer takes one more
  edge, which simulation cannot show, and mutants that remove them survive the
  testbench (doc/design_review.rst, rows E-0 and E-1). In the sign-off draw of
  1.1, one control mutant survives: the clock gate `u_tracking_1.gate[0]` held
  open.
- The only branch never taken is the default of the generated sine table's case,
  which no index reaches.

## Building and testing

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named in [tools/README.rst](tools/README.rst)),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout, Verilator and
the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check |
| `make synth`, `make place`, `make finish` | the flow up to synthesis, global and detailed placement, and GDS. Each stage reruns only when the content of its inputs changes. |
| `make eco ECO_DESIGN=...` | a functional ECO of changed sources on the routed database, to GDS as the flow variant `eco` (last run for release 1.1) |
| `make signoff` | the whole flow, then the sign-off command, the project's own checks, the slice check and the floorplan check on the final layout |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode, pin order, scan chains and the slice script with its check), after `make signoff`, whose report the SDC read-back is held to |
| `make release` | `make signoff` with the sign-off command's release bars, then `make views` |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |

Build output goes to `build/`. `.ci/run` installs what CI needs and runs
`make ci`.

## Documents

| document | content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the function bit by bit, pipeline, clocking, floorplan and sizing |
| [doc/interface.rst](doc/interface.rst) | ports, stream format, registers, resets and orderings, as seen at the ports |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, pins, budgets, power and test |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/release_notes.rst](doc/release_notes.rst) | releases, their hand-off files and known limitations |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [signoff/pending](signoff/pending) | what is not met yet, with its figure |
