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

**Status: signed off, release 1.9.** Release 1.9 mends the guard sequence,
which was the time reverse of the standard's Ga64, two clears of one STATUS bit
that cancelled each other, and the hold of the crossings between clk and hclk in
scan shift, which the constraints had left untimed. It also mends the SRAM
simulation model's clock check. Every part is laid out anew from the mended RTL
and constraints and takes the ID register by its metal-only change on these base
layers. All four gave SIGNOFF PASS with the release bars and passed the
project's own checks, and the speed grade and the single-port derivative the
drop-in check, in runs release-1.9-block, release-1.9-compact, release-1.9-fast
and release-1.9-sp, from clean checkouts of the release commit 657343b. Every
figure below comes from these runs. signoff/pending is empty.

## Targets and results

Each column's figures are from the part's release run on commit 657343b. The
runs rec-1.9-block, -compact, -fast and -sp, from a working tree with the same
RTL, constraints and scripts, built the same final DEFs and recorded the same
sign-off figures in runs/signoff.csv (run record "Release 1.9").

| target | specification | block | compact | speed grade | single-port |
| --- | --- | --- | --- | --- | --- |
| run | | release-1.9-block | release-1.9-compact | release-1.9-fast | release-1.9-sp |
| ID register | the part's code at 0x18, added in the metal layers alone | 0x0000_0101, 6 spares, 14 nets rerouted | 0x0000_0102, 6 spares, 14 nets | 0x0000_0103, 9 spares, 20 nets | 0x0000_0104, 6 spares, 14 nets |
| setup slack at SS, 0.63 V, 100 C, with OCV | clk 941 ps (speed grade 888 ps), uncertainty 28 ps | +22.7 ps | +26.7 ps | +19.2 ps | +30.1 ps |
| hold slack at FF | at least +5 ps, uncertainty 8 ps | +7.1 ps | +7.1 ps | +6.7 ps | +7.1 ps |
| hclk, stream and AHB ports | 200 MHz asynchronous, 376 ps and 2.5 ns each way | met | met | met, crossings bounded to 888 ps | met |
| scan shift setup and hold, crossings included, then `scan_en` setup at SS and hold at FF | 100 MHz, 3 ns at every port, `scan_en` timed | +618.7 ps, +7.1 ps, then +6,581.2 ps, +24.5 ps | +670.3 ps, +7.1 ps, then +6,599.6 ps, +47.3 ps | +551.0 ps, +6.7 ps, then +6,628.2 ps, +44.2 ps | +645.7 ps, +7.1 ps, then +6,620.4 ps, +50.8 ps |
| throughput, latency, tracking loop | 2 samples a cycle, constant and at most 320 cycles, loop at most 11 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles | 2.0, 320, 9 and 10 cycles |
| outline, utilization at the floorplan | 3:2, long edge south, 53% (compact: die at most 8,622.7 µm² and 60%, single-port: 57% ± 1) | 119.88 x 79.92 µm, 53.60% | 113.40 x 75.60 µm, 60.27% | the block's die, 53.79% | the block's die, 57.04% |
| pins, drop-in | streams south in pin order, the rest west (speed grade and single-port: the block's LEF) | as flow/pin_order.txt, none north or east | as the block, south pitch 1.008 µm (block 1.070 µm) | LEF equal to the block's, every pin and supply shape | LEF equal to the block's, byte for byte |
| power on the sign-off workload | at most 29.0 mW | 27.28 mW | 27.22 mW | 28.50 mW at 888 ps | 27.28 mW |
| static IR drop on the worse rail (estimate) | 3% per rail, each SRAM at 2.5 mW | 0.19% on VSS (VDD 0.18%) | 0.19% on VSS (VDD 0.18%) | 0.19% on VSS (VDD 0.19%) | 0.23% on VSS (VDD 0.23%) |
| SLVT share with and without the spares | at most 28% of the placed logic cells | 22.3%, 23.0% | 19.7%, 20.3% | 26.4%, 27.3% | 23.6%, 24.3% |
| size, placed cells with the spares | 50,000 cells in the limits | 27,492 | 27,416 | 28,319 | 27,134 |
| spare cells | the specification's plan, section Spare cells, its distances kept after a change | 53 clusters, 901 cells | 51 clusters, 867 cells | 53 clusters, 901 cells | 47 clusters, 799 cells |
| bit slices after routing | every lane register in its column and bit order | 240 of 240 | 240 of 240 | 240 of 240 | 240 of 240 |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.9% of lines, 99.8% of branches, mutants 29 of 30 and 19 of 20 | the same on its RTL | the same on its RTL | 99.9%, 99.8%, 29 of 30 and 19 of 20 on its RTL, one wrapper mutant set aside |
| equivalence with the RTL | final netlist, outputs and SRAM pins, `scan_en` low | no difference | no difference | no difference | no difference |

Every part has eight clk scan chains of 343 to 344 flip-flops and one hclk chain
of 124. Every SRAM timing, power and IR-drop figure rests on the macro's
typical-only views and is an estimate. The integration notes, section Parts,
give each part's full table and layout picture.

## What is closed and what is open

Every target is met and signed off for the four parts, and nothing is pending.
Since commit c4b1c4b, `signoff/check_part_id.py` holds each part's ID settings
and both part tables, the testbench's and the model's, to the specification. It
closes the case where the testbench alone passes a design file that names the
wrong part with that part's code. These limits stand (integration notes, section
Limits of the sign-off checks):

- The RTL check leaves the next state of 467 to 484 arithmetic registers, by part, to random runs.
- Both equivalence checks hold `scan_en` at 0, so only the scan shift simulation tests the scan path.
- SRAM timing, power and IR drop rest on typical-only views, and the chip's grid adds to the IR drop.
- DRC ran on 36 of the 96 windows per draw, and LVS traced metal and vias only (the kit has no LVS deck).
- Simulation has no delays, so the crossing tests check the handshake and not metastability.
- The SRAM model's clock check allows 2% of a period, takes a rise off its own grid as a change of period and
  reports no glitch. Right after such a change, sparse pulses can give a false error. Sign-off power counts
  no glitches.
- Power includes 2.5 mW for each SRAM whatever it does, 10 mW of the block's 27.28 mW.
- Hold at FF has 7.1 ps of slack on the block (speed grade 6.7 ps), and the flow repairs hold to a 7 ps
  margin.
- A change on the block's worst path (+22.7 ps) needs a spare within 3 µm, and on the speed grade's
  (+19.2 ps) a nearer or stronger spare or a gate moved off the path (specification, section Spare
  cells). A lane register cannot use a spare and keep the slice check. The ID change of 1.9 took six
  spares (speed grade nine) near the register unit.
- The ID change's nets lie wholly in windows that 11 draws of the sign-off DRC held on every part, all
  passing (run record "Release 1.9"). The rest of each layout was checked in the windows drawn.
- Two mutants survive that no port can show, and a held-open SRAM clock gate escapes the testbench.
- Two parts of the 1.1 change matter only where a synchronizer takes one more edge, which simulation
  cannot show.
- The testbench runs at 941 ps for every part, and at 888 ps only in `make bench-period GRADE=fast`.
- Of the testbench's 2,689 ID reads, 63 fall inside a clk reset and 1 in the first hclk cycle after
  `hresetn` rises (runs release-1.9-block, -compact, -fast and -sp, which gave the same counts).
- The cones that the recovery at global route rebuilds (107 on the block, 87 on the compact derivative,
  240 on the speed grade, none on the single-port derivative) rest on equivalence alone, and the speed
  grade's SLVT share without the spares is 187 cells under the limit.
- One mutant in the single-port wrapper was set aside by the sign-off command's rule.
- The single-port rule is checked in RTL simulation, and in the netlists by equivalence alone.
- The single-port derivative's top VSS rail in each channel joins M9 through 5 of its 10 stacks
  since the supply-pin ECO, and 11 of its 35 changed strap ends lay in the windows of 11 DRC draws
  (run record "Release 1.9").
- The single-port derivative's SLVT share was 28.5% in a trial with uncommitted scripts (run sp-trial)
  and 25.1% in the committed build (run sp-1, which every build up to release 1.8 repeats), for a cause
  not isolated.
- The default of the generated sine table's case is the only branch never taken.
- The locked reference model's part table gives the words of release 1.8 (BASE 0). The ID check holds it to
  the specification's words of 1.8, and the testbench and the design files to those of 1.9.
- A STATUS clear written after the last snapshot load before an hclk reset is lost where its write set the
  bit's clear toggle to one (interface, section hclk reset).
- The configuration snapshot has no reset, so in simulation a STATUS write in the first hclk cycle
  after the power-up hclk reset can leave the clear toggles unknown. No bit can be set then (found by
  reading the RTL, not simulated).
- The testbench's clk-reset cadence catches the SRAM model's clock check of release 1.8 at 941 ps only.
- The speed grade's recovery at global route keeps 2 ps of setup margin, so little slack is left on its
  near-critical paths for a later spare change.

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
| `make signoff` | the whole flow to the part's base layers of release 1.9, then the ID register's metal-only change (`make id-eco`), the sign-off command (`signoff/<part>_id.toml`), the project's own checks, the slice check, the floorplan check and the equivalence of the final netlist with the RTL with the ID register (`make equivalence-final`) |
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
At older commits the sign-off command's lock check now fails beside the
lock, because the lock holds files that the commit lacks or has in another form.

| release | commit | content | lock check at that commit |
| --- | --- | --- | --- |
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
