# tarawa-pnc

tarawa-pnc is the phase-noise and IQ-imbalance compensator of a 60 GHz
single-carrier receiver. It takes two equalized samples per cycle from the
frequency-domain equalizer on a 48-bit AXI4-Stream, corrects IQ imbalance with
an adaptive w and derotates every symbol by a phase interpolated between the
Golay guard intervals plus the output of a second-order tracking loop. The
demapper gets two corrected samples per cycle, 320 cycles later. The design is
one flat ASAP7 hard macro at 1.0625 GHz with four 128 x 64 SRAMs that hold two
blocks of samples. It comes in four parts: the block, a derivative in a compact
outline, a speed grade at 1.125 GHz and a derivative with single-port SRAMs.

![tarawa_pnc layout, the block, 119.88 x 79.92 µm](doc/images/tarawa_pnc.png)

**Status: signed off, release 1.10.** Release 1.10 mends two faults that only
simulation could show. A STATUS write in the first hclk cycle after the power-up
hclk reset left every later STATUS read unknown in four-state simulation, since
the flags that hold a clear until the next snapshot load were derived from the
configuration snapshot, which has no reset. They are now registers that
`hresetn` resets. The SRAM clock check, which could stop a legal simulation
after a change of clock period and reported no stray rise, is replaced by a
check in the two-port SRAM wrapper that holds every rise of the SRAM's clock
pins to a rise of clk. The hclk domain gains three flip-flops, so every part is
laid out anew and takes the ID register by its metal-only change on its new base
layers. The speed grade's recovery at global route now starts with threshold
swaps alone, and an SRAM clock pin that arrives before every flip-flop gets a
buffer ahead of its tree buffer. All four parts gave SIGNOFF PASS with the
release bars and passed the project's own checks, and the speed grade and the
single-port derivative the drop-in check, in runs release-1.10-block,
release-1.10-compact, release-1.10-fast and release-1.10-sp, from clean
checkouts of the release commit 6ac9d15. Every figure below comes from these
runs. signoff/pending is empty.

## Targets and results

Each column's figures are from the part's release run on commit 6ac9d15. The
runs rec-1.10-block, -compact, -fast and -sp, from a working tree with the same
RTL, constraints and scripts, built the same final DEFs and recorded the same
sign-off figures in runs/signoff.csv.

| target | specification | block | compact | speed grade | single-port |
| --- | --- | --- | --- | --- | --- |
| run | | release-1.10-block | release-1.10-compact | release-1.10-fast | release-1.10-sp |
| ID register | the part's code at 0x18, added in the metal layers alone | 0x0000_0201, 6 spares, 14 nets rerouted | 0x0000_0202, 6 spares, 13 nets | 0x0000_0203, 9 spares, 20 nets | 0x0000_0204, 6 spares, 16 nets |
| setup slack at SS, 0.63 V, 100 C, with OCV | clk 941 ps (speed grade 888 ps), uncertainty 28 ps | +34.8 ps | +35.6 ps | +12.5 ps | +35.6 ps |
| hold slack at FF | at least +5 ps, uncertainty 8 ps | +6.9 ps | +7.5 ps | +8.1 ps | +7.2 ps |
| hclk, stream and AHB ports | 200 MHz asynchronous, 376 ps and 2.5 ns each way | met | met | met, crossings bounded to 888 ps | met |
| scan shift setup and hold, crossings included, then `scan_en` setup at SS and hold at FF | 100 MHz, 3 ns at every port, `scan_en` timed | +655.2 ps, +6.9 ps, then +6,616.8 ps, +49.0 ps | +613.9 ps, +7.5 ps, then +6,602.7 ps, +27.6 ps | +580.5 ps, +8.1 ps, then +6,625.1 ps, +28.2 ps | +664.7 ps, +7.2 ps, then +6,654.2 ps, +41.2 ps |
| throughput, latency, tracking loop | 2 samples a cycle, constant and at most 320 cycles, loop at most 11 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles |
| outline, utilization at the floorplan | 3:2, long edge south, 53% (compact: die at most 8,622.7 µm² and 60%, single-port: 57% ± 1) | 119.88 x 79.92 µm, 53.74% | 113.40 x 75.60 µm, 60.43% | the block's die, 53.94% | the block's die, 57.12% |
| pins, drop-in | streams south in pin order, the rest west (speed grade and single-port: the block's LEF) | as flow/pin_order.txt, none north or east | as the block, south pitch 1.008 µm (block 1.070 µm) | LEF equal to the block's, byte for byte | LEF equal to the block's, byte for byte |
| power on the sign-off workload | at most 29.0 mW | 27.37 mW | 27.09 mW | 28.37 mW at 888 ps | 27.28 mW |
| static IR drop on the worse rail (estimate) | 3% per rail, each SRAM at 2.5 mW | 0.19% on VSS (VDD 0.18%) | 0.19% on VSS (VDD 0.18%) | 0.19% on VSS (VDD 0.19%) | 0.23% on VSS (VDD 0.23%) |
| SLVT share with and without the spares | at most 28% of the placed logic cells | 23.0%, 23.7% | 21.8%, 22.5% | 27.0%, 27.9% | 22.7%, 23.4% |
| size, placed cells with the spares | 50,000 cells in the limits | 28,067 | 27,700 | 28,019 | 27,319 |
| spare cells | the specification's plan, section Spare cells, its distances kept after a change | 53 clusters, 901 cells | 51 clusters, 867 cells | 53 clusters, 901 cells | 47 clusters, 799 cells |
| bit slices after routing | every lane register in its column and bit order | 240 of 240 | 240 of 240 | 240 of 240 | 240 of 240 |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.9% of lines, 99.2% of branches, mutants 29 of 30 and 19 of 20 | the same on its RTL | the same on its RTL | 99.9%, 99.8%, 29 of 30 and 19 of 20 on its RTL, one wrapper mutant set aside |
| equivalence with the RTL | final netlist, outputs and SRAM pins, `scan_en` low | no difference | no difference | no difference | no difference |

Every part has eight clk scan chains of 343 to 344 flip-flops and one hclk chain
of 127. Every SRAM timing, power and IR-drop figure rests on the macro's
typical-only views and is an estimate. The integration notes, section Parts,
give each part's full table and layout picture.

## What is closed and what is open

Every target is met and signed off for the four parts, and nothing is pending.
Since commit c4b1c4b, `signoff/check_part_id.py` holds each part's ID settings
and both part tables, the testbench's and the model's, to the specification. It
closes the case where the testbench alone passes a design file that names the
wrong part with that part's code. These limits stand (integration notes, section
Limits of the sign-off checks):

- The RTL check leaves the next state of 459 to 482 arithmetic registers, by part, to random runs.
- Both equivalence checks hold `scan_en` at 0, so only the scan shift simulation tests the scan path.
- SRAM timing, power and IR drop rest on typical-only views, and the chip's grid adds to the IR drop.
- DRC ran on 36 of the 96 windows per draw, and LVS traced metal and vias only (the kit has no LVS deck).
- Simulation has no delays, so the crossing tests check the handshake and not metastability.
- The SRAM clock check runs in RTL simulation only, since the netlists have no wrapper, and needs
  zero-delay clocks, in which a clock pin rises in the same time step as clk. It cannot see a missing
  pulse or one a whole cycle late. The single-port wrapper checks its one-access rule and has no clock
  check. Sign-off power counts no glitches.
- Power includes 2.5 mW for each SRAM whatever it does, 10 mW of the block's 27.37 mW.
- Hold at FF has 6.9 ps of slack on the block (7.2 to 8.1 ps on the other parts), and the flow repairs
  hold to a 7 ps margin.
- A change on the block's worst path (+34.8 ps) needs a spare within 9 µm. On the speed grade's (+12.5 ps)
  not every spare fits even at 3 µm, so a change there needs a nearer or stronger spare or a gate moved
  off the path (specification, section Spare cells). A lane register cannot use a spare and keep the slice
  check. The ID change of 1.10 took six spares (speed grade nine).
- The speed grade's recovery at global route, threshold swaps alone and then the usual recovery, keeps
  2 ps of setup margin, so little slack is left on its near-critical paths for a later spare change. Its
  SLVT share without the spares is 25 cells under the limit.
- The 1.10 layouts were checked in the sign-off DRC's default draw alone. Its windows hold wholly 1 of the
  block's 14 nets that the ID change touched, none of the compact derivative's 13, 1 of the speed grade's
  20 and 6 of the single-port derivative's 16 (`runs/drc_nets.py`). The rest of each layout was checked
  only in the windows drawn.
- Two mutants survive that no port can show, and a held-open SRAM clock gate escapes the testbench.
- Two parts of the 1.1 change matter only where a synchronizer takes one more edge, which simulation
  cannot show.
- The testbench runs at 941 ps for every part, and at 888 ps only in `make bench-period GRADE=fast`.
- Of the testbench's 2,743 ID reads, 69 fall inside a clk reset and 3 in the first hclk cycle after
  `hresetn` rises (runs release-1.10-block, -compact, -fast and -sp, which gave the same counts).
- The cones that the repair after the clock tree rebuilds (585 on the block, 295 on the compact
  derivative, 108 on the speed grade, 470 on the single-port derivative) rest on equivalence alone. The
  recovery at global route rebuilds none on any part.
- One mutant in the single-port wrapper was set aside by the sign-off command's rule.
- The single-port rule is checked in RTL simulation, and in the netlists by equivalence alone.
- The single-port derivative's top VSS rail in each channel joins M9 through 5 of its 10 stacks since the
  supply-pin ECO, and 3 of its 35 changed strap ends lie in a window of that draw
  (`runs/drc_windows.py`).
- The single-port derivative's SLVT share was 28.5% in a trial with uncommitted scripts (run sp-trial) and
  25.1% in the committed build (run sp-1, which every build up to release 1.8 repeats), for a cause not
  isolated.
- The default of the generated sine table's case is the only line never run. It and the three branches of
  the two-port wrapper's clock check that a clock rising to an unknown value would take are the branches
  never taken (single-port derivative: the sine table's alone).
- The locked reference model's part table gives the words of release 1.8 (BASE 0). The ID check holds it
  to the specification's words of 1.8, and the testbench and the design files to those of 1.10.
- A STATUS clear written after the last snapshot load before an hclk reset is lost where its write set the
  bit's clear toggle to one (interface, section hclk reset).

## Building and testing

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named in [tools/README.rst](tools/README.rst)),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout, Verilator and
the `signoff` command, which is the project's sign-off. A part is signed off
only when that command gives SIGNOFF PASS.

| command | what it does |
| --- | --- |
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout, the floorplan check, the SRAM gate check and the spare-cell check, the derivative's placement, early sign-off, floorplan check and spare-cell check, the speed grade's synthesis and placement, equivalence of its placed netlist, early sign-off, floorplan check and spare-cell check, and the single-port derivative's testbench, coverage and mutants on its RTL, synthesis and placement, equivalence of its placed netlist, early sign-off, floorplan check, SRAM gate check and spare-cell check, then each part's ID settings held to the specification and each part's testbench on its RTL with the ID register (with coverage and mutants on the block's), each part's ID term synthesized with its spare kinds, and the ID settings' check seen to fail on a wrong design file and on wrong part tables |
| `make synth`, `make place`, `make finish` | the flow up to synthesis, global and detailed placement, and GDS. Each stage reruns only when the content of its inputs changes. |
| `make eco ECO_DESIGN=...` | a functional ECO of changed sources on the routed database, to GDS as the flow variant `eco`, with `eco/netlist_cones.py` and `eco/eco.tcl` (last run for release 1.1) |
| `make signoff` | the whole flow to the part's base layers of release 1.10, then the ID register's metal-only change (`make id-eco`), the sign-off command (`signoff/<part>_id.toml`), the project's own checks, the slice check, the floorplan check and the equivalence of the final netlist with the RTL with the ID register (`make equivalence-final`) |
| `make id-rtl`, `make id-synth`, `make id-patch`, `make id-eco` | the ID register's change, first made in release 1.8: its RTL patch on a copy of the AHB-Lite slave, the new RTL synthesized whole, the ID's read term synthesized with the spare kinds, and the change on the routed database with `eco/id_register.tcl`, as the flow variant `id_register` |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode, pin order, scan chains, spare-cell map and the slice script with its check), after `make signoff`, whose report the SDC read-back is held to |
| `make release` | `make signoff` with the sign-off command's release bars, then `make views` |
| `make views-fault` | the spare-map check of `make views` seen to fail on a copy of the views whose map calls a taken spare's output open |
| `make own-checks` | the project's own checks of what the sign-off command does not measure, including the SRAM clock gates (`make check-sram-gates`), the spare cells (`make check-spares`) and the wiring at the SRAM pin edges (`make check-sram-access`) |
| `make ... OUTLINE=compact` | any of these targets for the compact derivative, from the block's synthesized netlist, in `build/tarawa_pnc_compact` with `signoff/tarawa_pnc_compact.toml` |
| `make ... GRADE=fast` | any of these targets for the speed grade at 888 ps, from its own netlist synthesized at that period, in `build/tarawa_pnc_fast` with `signoff/tarawa_pnc_fast.toml`. `make signoff GRADE=fast` also runs `make check-dropin`, which holds the grade's LEF to the block's |
| `make ... SRAM=sp` | any of these targets for the single-port derivative, from its own RTL file list (design_sp.json) and netlist, in `build/tarawa_pnc_sp`. `make finish SRAM=sp` builds its layout before the supply-pin ECO, `make supply-eco SRAM=sp` that ECO with `eco/supply_pins.tcl`, which completes the part's base layers, and `make id-eco SRAM=sp` the ID change on them. `make signoff SRAM=sp` also runs `make check-dropin`. `make check-sram-port SRAM=sp` runs the testbench's twelve runs on its RTL, each ended by the SRAM wrapper's first error on a bank read and written on one edge |
| `make picture` | the layout picture of the part, in doc/images (generated, the pictures of the README and the integration notes) |
| `make bench-period GRADE=fast` | the testbench's twelve runs on the RTL in the simulator at the part's clk period (a study outside `make signoff`) |

Build output goes to `build/`, each part's views to `views/` in its directory.
`.ci/run` installs what CI needs and runs `make ci`.

## Releases

Each release builds from its own commit with `make release` (the compact
derivative with `make release OUTLINE=compact`, the speed grade with `make
release GRADE=fast`, the single-port derivative with `make release SRAM=sp`).
The sign-off command's lock check passes beside the lock at the commits of
releases 1.9 and 1.10, whose reference model and limits files are the lock's,
byte for byte. At older commits it fails, because the lock holds files that the
commit lacks or has in another form.

| release | commit | content | lock check at that commit |
| --- | --- | --- | --- |
| 1.10 | 6ac9d15 | STATUS known in four-state simulation after a write in the first hclk cycle, the SRAM clock check held to clk in the two-port wrapper, every part laid out anew with the ID register | passes |
| 1.9 | 657343b | the guard sequence and the STATUS clear mended and hold timed on the clock crossings in shift, every part laid out anew with the ID register | passes |
| 1.8 | b7e5ef0 | the ID register added to all four parts by a metal-only change through the spare cells on their 1.7 layouts | fails, the lock's reference model has the standard's guard sequence |
| 1.7 | 8ef071b | the single-port derivative's supply pins made the block's by a metal-only ECO on its 1.6 layout, the other parts' layouts unchanged | fails, as 1.8 |
| 1.6 | ecd0d4c | single-port derivative added, the other parts' layouts unchanged | fails, as 1.8 |
| 1.5 | 4aa3039 | speed grade added, the block's and the compact derivative's layouts unchanged | fails, no single-port limits file |
| 1.4 | 2caca9f | compact derivative added, the block's layout unchanged | fails, no speed grade or single-port limits file |
| 1.3 | 757dc88 | the block with spare cells, no RTL change | fails, no compact, speed grade or single-port limits file |
| 1.2 | 1187f6d | the block, with the SRAM clock gates and the settings delay lines' gate (RTL commit bd63326, made after its design review) | fails, no compact, speed grade or single-port limits file |
| 1.0, 1.1 | 2a96212 | the block, its die of 119.88 x 79.92 µm fixed at the 1.0 RTL freeze (commit 15f65c5). The 1.1 layout is the 1.0 layout changed by a functional ECO, whose RTL change is a patch at this commit and is applied to rtl/ on main | fails, the lock holds the 1.1 testbench, which the commit keeps as a patch |

## Documents

| document | content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the function bit by bit, pipeline, clocking, floorplan and sizing |
| [doc/interface.rst](doc/interface.rst) | ports, stream format, registers, resets and orderings, as seen at the ports |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: the parts and their figures, views, pins, budgets, power, test and the limits of the checks |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/release_notes.rst](doc/release_notes.rst) | releases, their hand-off files and known limitations |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [signoff/pending](signoff/pending) | what is not met yet, with its figure |
