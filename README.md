# tarawa-pnc

tarawa-pnc is the phase-noise and IQ-imbalance compensator of a 60 GHz
single-carrier receiver. It takes two equalized samples per cycle from the
frequency-domain equalizer on a 48-bit AXI4-Stream, corrects IQ imbalance with an
adaptive w, derotates every symbol by a phase interpolated between the Golay
guard intervals on either side plus the output of a second-order tracking loop,
and hands two corrected samples per cycle to the demapper, 320 cycles later. It
is one flat ASAP7 hard macro clocked at 1.0625 GHz, with four 128 x 64 SRAMs that
hold two blocks of samples, and it comes in four parts: the block, a derivative
in a compact outline, a speed grade of the block at 1.125 GHz and a derivative
with single-port SRAMs in the block's place.

| block, 119.88 x 79.92 µm | derivative, compact outline, 113.40 x 75.60 µm | speed grade at 1.125 GHz, 119.88 x 79.92 µm | single-port SRAMs, 119.88 x 79.92 µm |
| --- | --- | --- | --- |
| ![tarawa_pnc layout](doc/images/tarawa_pnc.png) | ![tarawa_pnc_compact layout](doc/images/tarawa_pnc_compact.png) | ![tarawa_pnc_fast layout](doc/images/tarawa_pnc_fast.png) | ![tarawa_pnc_sp layout](doc/images/tarawa_pnc_sp.png) |

**Status: signed off, release 1.6.** Release 1.6 adds a derivative of the
block with four single-port `fakeram7_128x64` SRAMs in place of the two-port
register files, for a chip whose memory set has no two-port macro of this size.
Its SRAM wrapper merges the two ports, which the ring buffer never uses on one
bank in the same cycle, and its function, ports, pin order, latency, outline,
pin positions and targets are the block's, so a chip can take it in the
block's place. The specification's section Single-port SRAMs gives the plan.
`make release SRAM=sp` from a clean checkout of the release commit ecd0d4c (run
release-1.6-sp) built the derivative from synthesis to GDS, and the sign-off
command gave SIGNOFF PASS with its release bars and nothing pending for
`signoff/tarawa_pnc_sp.toml`; the project's own checks, the slice, floorplan and
drop-in checks and the equivalence of the final netlist with the RTL passed, and
`make views SRAM=sp` built and checked its hand-off views. Its final layout is
that of run sp-1, file for file. The block of release 1.3, the derivative of
release 1.4 and the speed grade of release 1.5 stay as they were: built from
the 1.6 commit, their final layouts are those of their releases, file for file
(runs release-1.6-block, release-1.6-compact and release-1.6-fast).
signoff/pending is empty. The release notes are
[doc/release_notes.rst](doc/release_notes.rst), and the integration notes say
which part to take.

Each release builds from its own commit with `make release` (the derivative with
`make release OUTLINE=compact`, the speed grade with `make release GRADE=fast`,
the single-port derivative with `make release SRAM=sp`): release 1.6 from commit
ecd0d4c, release 1.5 from commit 4aa3039, release 1.4 from commit 2caca9f, release 1.3 from commit 757dc88, release 1.2
from commit 1187f6d, and releases 1.0 and 1.1 from commit 2a96212, where the 1.1
layout is the 1.0 layout changed by a functional ECO. At 4aa3039 the sign-off
command's lock check now fails beside the lock, since the lock holds the
single-port derivative's limits file, which that commit lacks; at 2caca9f and
at 757dc88 it fails as well, since those commits also lack the speed grade's
limits file, and 757dc88 the compact derivative's. The block's layout is the
same at 757dc88, 2caca9f, 4aa3039 and the 1.6 commit, the compact derivative's
at 2caca9f, 4aa3039 and the 1.6 commit, and the speed grade's at 4aa3039 and
the 1.6 commit. At
2a96212 the lock check fails as well, since the lock holds the 1.1 testbench,
which that commit keeps as a patch. The ECO stage (`make eco ECO_DESIGN=...`,
with `eco/netlist_cones.py` and `eco/eco.tcl`) was last run for release 1.1, at
commit 2a96212, and is kept for the next change on a routed database. A
metal-only change on the spare cells has not been run.

## Targets and results

### The block

Every figure is of the block's layout from run release-1.3 on commit 757dc88,
unless it names an earlier release. Run release-1.4-block on commit 2caca9f
built the same final layout and repeated every figure of the sign-off command;
the rows that name it hold checks new in 1.4.

| target | specification | measured | check |
| --- | --- | --- | --- |
| clk period at SS, 0.63 V, 100 C, with OCV | 941 ps, setup uncertainty 28 ps | setup slack +34.5 ps (1.2: +26.7 ps) | sign-off slack |
| hold at FF | hold uncertainty 8 ps, at least +5 ps | hold slack +7.2 ps (1.2: +7.6 ps) | sign-off slack |
| hclk | 200 MHz, asynchronous to clk | met, every crossing bounded | sign-off slack, crossings |
| scan shift mode | 100 MHz, every port 3 ns, `scan_en` timed | setup +796.8 ps, hold +7.2 ps; `scan_en` setup +6,614.8 ps at SS, hold +51.6 ps at FF | sign-off slack, `make views` read-back |
| stream ports | 376 ps in and out | met from the mean clock arrival | sign-off slack, clocks |
| AHB-Lite ports | 2.5 ns in and out | met | sign-off slack |
| throughput | 2 samples a cycle, no stall | 2.0 | sign-off bench (`+test=workload`) |
| latency | constant, at most 320 cycles | 320 for every beat | sign-off bench (`+test=workload`) |
| tracking loop round trip | at most 11 cycles | 9 (proportional), 10 (integrator) | `make check-loop` |
| outline | 3:2, long edge south, 53% at the floorplan | die 119.88 x 79.92 µm (9,580.8 µm²), core 113.40 x 75.60 µm, 53.51% | sign-off goals, `check_floorplan.py` |
| pins | streams south in pin order, the rest west | as flow/pin_order.txt, none north or east | `check_floorplan.py` |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps M8 and M9 | sign-off routing |
| power | at most 29.0 mW on the sign-off workload (goal of release 1.2) | 27.35 mW (1.2: 27.14 mW), of which the SRAMs 6.24 mW, their allowance 10 mW and the spares' leakage 1.4 µW | sign-off power, goals |
| static IR drop | 3% per rail, SRAMs at 2.5 mW | 0.19% on VDD and VSS (estimate) | sign-off ir |
| SLVT share | at most 28% of the placed logic cells, counted with and without the spares | 26.0% with the spares, 26.9% without (1.2: 25.5%) | `make check-vt` (both shares from 1.4) |
| bit slices | every lane register in its column and bit order after routing | 240 of 240 | `check_slices.py` |
| scan | full scan, chains of at most 500 | 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 106 spare flip-flops apart | `make check-scan` |
| spare cells | the plan of the specification, section Spare cells | 53 clusters, 901 cells (3.3% of placed cells, 132.9 µm²); every register within 9.6 µm of each kind near the slices and 13.6 µm elsewhere (allowed 11 and 15) | `make check-spares`, spare map of `make views` |
| size | 50,000 cells in the limits, the corrected plan of 25,000 doubled | 27,265 placed with the spares, 26,364 without, 23,310 synthesized | sign-off size |
| DRC, LVS | no error beyond a stock block's | 0 and pass | sign-off drc, lvs |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.9% of lines, 99.8% of branches, mutants 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| SRAM clocks | each pin behind its own gate, enabled by its port's select, within the flip-flops' arrivals | 8 of 8; SRAM pins 183.4 to 186.3 ps, flip-flops 177.2 to 191.1 ps at SS | `make check-sram-gates`, `make check-clocks` |
| hand-off SDCs | stand-alone, read back to the signed-off slacks | within 0.9 ps in every mode and corner (setup at FF 0.9 ps above), no unconstrained endpoint | `make views` |
| SRAM pin access | no M4 shape of a signal net within the M4 spacing of an SRAM's supply rects | nearest 0.024 µm (spacing 0.024 µm), run release-1.4-block | `make check-sram-access` |
| equivalence with the RTL | the final netlist | no difference at the outputs and SRAM pins, with `scan_en` low (run release-1.4-block) | `make equivalence-final` |

### The derivative in the compact outline

Every figure is of the derivative's layout from run release-1.4-compact on
commit 2caca9f; the block's figure of run release-1.3 stands in brackets.
Targets are the block's but for the outline.

| target | specification | measured | check |
| --- | --- | --- | --- |
| outline | 3:2, long edge south, die at most 8,622.7 µm² (90% of the block's), 60% at the floorplan | die 113.40 x 75.60 µm (8,573.0 µm²), core 106.92 x 71.28 µm, 60.16% at the floorplan, 64.9% final (block: 57.8%) | sign-off goals, `check_floorplan.py` |
| clk period at SS, with OCV | 941 ps, setup uncertainty 28 ps | setup slack +36.2 ps (+34.5 ps) | sign-off slack |
| hold at FF | hold uncertainty 8 ps, at least +5 ps | hold slack +6.9 ps (+7.2 ps) | sign-off slack |
| hclk | 200 MHz, asynchronous to clk | met, every crossing bounded | sign-off slack, crossings |
| scan shift mode | 100 MHz, every port 3 ns, `scan_en` timed | setup +790.9 ps, hold +6.9 ps; `scan_en` setup +6,562.8 ps at SS, hold +23.6 ps (into 2,934 endpoints) at FF | sign-off slack, `make views` read-back |
| stream and AHB ports | 376 ps and 2.5 ns in and out | met from the mean clock arrival; port skew at SS 10.4 ps (8.6 ps) | sign-off slack, clocks |
| throughput, latency | 2 samples a cycle, 320 cycles | 2.0 and 320, the block's RTL | sign-off bench |
| pins | streams south in pin order, the rest west | as flow/pin_order.txt, none north or east; south pitch 1.007 µm (1.070 µm) | `check_floorplan.py` |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps M8 and M9, 51 M9 pins a rail (54) | sign-off routing, grid |
| global route | no overflow after repair, most crowded region at 100% or less (specification, section Compact outline) | 24.48% of the tracks (22.81%); 9 gcell edges above their adjusted capacity, none short of tracks; most crowded region 93%, south of SRAM1 and SRAM2 (94%, same place) | the router's report |
| power | at most 29.0 mW on the sign-off workload | 27.20 mW (27.35 mW) | sign-off power, goals |
| static IR drop | 3% per rail, SRAMs at 2.5 mW | 0.19% (0.19%), estimate | sign-off ir |
| SLVT share | at most 28% of the placed logic cells, with and without the spares | 22.0% with the spares, 22.7% without | `make check-vt` |
| bit slices | every lane register in its column and bit order after routing | 240 of 240 | `check_slices.py` |
| scan | full scan, chains of at most 500 | 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 102 spare flip-flops apart | `make check-scan` |
| spare cells | the plan of the specification, section Spare cells, at the outline's count | 51 clusters (53), 867 cells, 127.9 µm²; every register within 9.6 µm of each kind near the slices and 13.6 µm elsewhere (allowed 11 and 15) | `make check-spares`, spare map of `make views` |
| size | 50,000 cells in the limits | 27,124 placed with the spares (27,265), 26,257 without; cell area 3,775.1 µm² (3,784.9 µm²); wire 115,162 µm (120,558 µm) | sign-off size |
| DRC, LVS | no error beyond a stock block's | 0 and pass | sign-off drc, lvs |
| SRAM clocks | each pin behind its own gate, within the flip-flops' arrivals | 8 of 8; SRAM pins 172.4 to 179.8 ps, flip-flops 168.6 to 188.2 ps at SS; clock latency 172 ps (180 ps), skew 18.8 ps (15.4 ps) | `make check-sram-gates`, `make check-clocks` |
| SRAM pin access | no M4 shape of a signal net within the M4 spacing of an SRAM's supply rects | nearest 0.024 µm (spacing 0.024 µm) | `make check-sram-access` |
| equivalence with the RTL | the final netlist | no difference at the outputs and SRAM pins, with `scan_en` low | `make equivalence-final` |
| hand-off SDCs | stand-alone, read back to the signed-off slacks | within 1.4 ps in every mode and corner (setup at FF 1.4 ps above), no unconstrained endpoint | `make views OUTLINE=compact` |

### The speed grade at 1.125 GHz

Every figure is of the grade's layout from run spin-1.5-fast on commit ec6b04f,
which runs spin2-1.5-fast and release-1.5-fast built again file for file, with
the read-back and `scan_en` figures of run spin2-1.5-fast; the block's figure of run
release-1.3 stands in brackets. Targets are the block's but for the clock.

| target | specification | measured | check |
| --- | --- | --- | --- |
| clk period at SS, 0.63 V, 100 C, with OCV | 888 ps, setup uncertainty 28 ps | setup slack +21.0 ps (941 ps: +34.5 ps) | sign-off slack |
| hold at FF | hold uncertainty 8 ps, at least +5 ps | hold slack +7.8 ps (+7.2 ps) | sign-off slack |
| hclk | 200 MHz, asynchronous to clk, crossings bounded to one clk period | met, every crossing bounded to 888 ps | sign-off slack, crossings |
| scan shift mode | 100 MHz, every port 3 ns, `scan_en` timed | setup +739.7 ps (+796.8 ps), hold +7.8 ps; `scan_en` setup +6,625.0 ps at SS (+6,614.8 ps), hold +20.2 ps at FF into 2,934 endpoints (+51.6 ps) | sign-off slack, `make views GRADE=fast` read-back |
| stream and AHB ports | 376 ps and 2.5 ns in and out, absolute | met from the mean clock arrival; port skew at SS 9.2 ps (8.6 ps) | sign-off slack, clocks |
| throughput, latency, loop | 2 samples a cycle, 320 cycles, loop in at most 11 cycles | 2.0, 320, 9 and 10 cycles: the block's RTL | sign-off bench, `make check-loop` |
| outline and pins | the block's die and pins, a drop-in | die 119.88 x 79.92 µm, 53.76% at the floorplan (53.51%); the LEF equals the block's in size and every pin and supply shape | sign-off goals, `check_floorplan.py`, `make check-dropin` |
| layers, grid | signals M1 to M7, power M8 and M9 | signals M2 to M7, 54 M9 pins a rail | sign-off routing, grid |
| power | at most 29.0 mW on the sign-off workload at 0.888 ns | 28.32 mW (27.35 mW at 941 ps) | sign-off power, goals |
| static IR drop | 3% per rail, SRAMs at 2.5 mW | 0.19% (0.19%), estimate | sign-off ir |
| SLVT share | at most 28% of the placed logic cells, with and without the spares | 26.3% with the spares, 27.2% without (26.0%, 26.9%) | `make check-vt` |
| bit slices | every lane register in its column and bit order after routing | 240 of 240 | `check_slices.py` |
| scan | full scan, chains of at most 500 | 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 106 spare flip-flops apart | `make check-scan` |
| spare cells | the plan of the specification, section Spare cells | 53 clusters, 901 cells; every register within 9.5 µm near the slices and 13.9 µm elsewhere (allowed 11 and 15); 98.5% of clk endpoints have the slack of a spare at 11 µm | `make check-spares`, `runs/grade_paths.py` |
| size | 50,000 cells in the limits | 27,547 placed with the spares (27,265), 23,440 synthesized at 888 ps (23,310); cell area 3,837.3 µm² (3,784.9 µm²); wire 118,987 µm (120,558 µm) | sign-off size |
| DRC, LVS | no error beyond a stock block's | 0 and pass | sign-off drc, lvs |
| SRAM clocks | each pin behind its own gate, within the flip-flops' arrivals | 8 of 8; SRAM pins 173.0 to 178.2 ps, flip-flops 165.9 to 183.2 ps at SS; clock latency 170.5 ps (180.2 ps), skew 18.4 ps (15.4 ps) | `make check-sram-gates`, `make check-clocks` |
| SRAM pin access | no M4 shape of a signal net within the M4 spacing of an SRAM's supply rects | nearest 0.024 µm (spacing 0.024 µm) | `make check-sram-access` |
| equivalence with the RTL | the grade's own netlist, synthesized at 888 ps | placed and final netlists: no difference at the outputs and SRAM pins, with `scan_en` low; the final netlist equal to the synthesized one, register by register | `make equivalence`, `make equivalence-final`, sign-off equiv |
| hand-off SDCs | at 888 ps, stand-alone, read back to the signed-off slacks | clk at 888 ps in the func SDC; within 1.8 ps in every mode and corner (setup at FF 1.8 ps below), no unconstrained endpoint; manifest names the part and gives each view's md5 | `make views GRADE=fast` |

### The derivative with single-port SRAMs

Every figure is of the derivative's layout from run sp-1 on commit 5f43536,
which run release-1.6-sp built again file for file, with the sign-off figures of
run sp-record, the SRAM paths of `runs/sram_paths.tcl`
and the checks of the run record "Release 1.6" on that layout; the block's
figure of run release-1.3 stands in brackets. Targets are the block's, with the
SRAM allowance named for `fakeram7_128x64`.

| target | specification | measured | check |
| --- | --- | --- | --- |
| clk period at SS, 0.63 V, 100 C, with OCV | 941 ps, setup uncertainty 28 ps | setup slack +31.1 ps (+34.5 ps) | sign-off slack |
| hold at FF | hold uncertainty 8 ps, at least +5 ps | hold slack +6.8 ps (+7.2 ps); SRAM inputs +10.5 ps at worst (+22.1 ps) | sign-off slack, `runs/sram_paths.tcl` |
| hclk | 200 MHz, asynchronous to clk | met, every crossing bounded | sign-off slack, crossings |
| scan shift mode | 100 MHz, every port 3 ns, `scan_en` timed | setup +788.2 ps (+796.8 ps), hold +6.8 ps; `scan_en` setup +6,655.4 ps at SS (+6,614.8 ps), hold +41.0 ps at FF (+51.6 ps) | sign-off slack, `make views SRAM=sp` read-back |
| stream and AHB ports | 376 ps and 2.5 ns in and out | met from the mean clock arrival; port skew at SS 5.5 ps (8.2 ps) | sign-off slack, clocks |
| throughput, latency, loop | 2 samples a cycle, 320 cycles, loop in at most 11 cycles | 2.0 and 320 on the derivative's RTL with the locked testbench, 9 and 10 cycles | sign-off bench, `make check-loop` |
| single-port rule | no bank read and written on one edge outside scan shift | never, in the testbench's runs; the wrapper's check stops a run with D = 100 | `make check-sram-port SRAM=sp`, sign-off faults |
| outline and pins | the block's die and pins, a drop-in | die 119.88 x 79.92 µm, 56.95% at the floorplan (53.51%), the derivative's own 57% ± 1; the LEF is the block's in size, every signal pin and every strap's place, 35 VSS strap ends 0.031 µm apart | sign-off goals, `check_floorplan.py`, `make check-dropin SRAM=sp` |
| SRAMs | four `fakeram7_128x64`, pins facing the channels | MY R0 MY R0 at x 3.524, 43.234, 59.954 and 99.664 µm, flush north, channels 22.99 µm | `check_floorplan.py` |
| layers, grid | signals M1 to M7, power M8 and M9 | signals M2 to M7, 54 M9 pins a rail | sign-off routing, grid |
| power | at most 29.0 mW on the sign-off workload | 27.24 mW (27.35 mW), of which the SRAMs 6.25 mW and their allowance 10 mW | sign-off power, goals |
| static IR drop | 3% per rail, each SRAM at 2.5 mW | 0.23% (0.19%), estimate | sign-off ir |
| SLVT share | at most 28% of the placed logic cells, with and without the spares | 25.1% with the spares, 25.9% without (26.0%, 26.9%) | `make check-vt` |
| bit slices | every lane register in its column and bit order after routing | 240 of 240 | `check_slices.py` |
| scan | full scan, chains of at most 500 | 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 94 spare flip-flops apart | `make check-scan` |
| spare cells | the plan of the specification, section Spare cells | 47 clusters, 799 cells; every register within 9.5 µm near the slices and 13.2 µm elsewhere (allowed 11 and 15); 5 clusters within 11 µm of the tracking loop's registers | `make check-spares`, `runs/spare_reach.py` |
| size | 50,000 cells in the limits | 26,934 placed with the spares (27,265), 23,334 synthesized (23,310); cell area 3,764.6 µm² (3,784.9 µm²); wire 120,202 µm (120,558 µm) | sign-off size |
| DRC, LVS | no error beyond a stock block's | 0 and pass | sign-off drc, lvs |
| SRAM clocks | each pin behind its own gate, within the flip-flops' arrivals | 4 of 4; SRAM pins 174.1 to 178.5 ps, flip-flops 169.1 to 181.1 ps at SS; clock latency 168.8 ps (180.2 ps) | `make check-sram-gates`, `make check-clocks`, four-state reset check |
| SRAM pin access | no M4 shape of a signal net within the M4 spacing of an SRAM's supply rects or its obstruction beyond them | nearest 0.024 µm (spacing 0.024 µm) | `make check-sram-access` |
| equivalence with the RTL | the derivative's netlist | placed and final netlists: no difference at the outputs and SRAM pins, with `scan_en` low | `make equivalence`, `make equivalence-final`, sign-off equiv |
| hand-off SDCs | stand-alone, read back to the signed-off slacks | within 0.0 ps in every mode and corner, no unconstrained endpoint; manifest names the part and gives each view's md5 | `make views SRAM=sp` |

Figures from the flow's own timing after global routing are estimates before
extraction. Every SRAM timing figure rests on the macro's typical-only view and
is an estimate.

The outline is fixed at a die of 119.88 x 79.92 µm since the 1.0 RTL freeze
(commit 15f65c5). The 1.1 RTL change was made as a patch at commit 2a96212 and
is applied to rtl/ on main. The 1.2 RTL change, the SRAM clock gates and the
settings delay lines' gate, is commit bd63326, made after its design review.
Release 1.3 changed no RTL.

## What is closed and what is open

Every target of the specification is met and signed off, for the block, for the
compact derivative, for the speed grade and for the single-port derivative, and
nothing is pending. These limits of the
checks stand:

- The sign-off command's RTL check does not prove every register. On the block
  (run release-1.4-block) it proves the next state of 2,408 of the 2,882 registers
  of the final netlist equal to the RTL; on the derivative (run
  release-1.4-compact) it proves 2,389 and leaves 493. The others (474 on the
  block) are the products, sums of products, multiply-adds and CORDIC steps of
  the two tracking lanes (157 each), the phase interpolator (41), the pilot
  estimator (34), the two IQ correctors (30 each) and the IQ adaptation (25),
  listed in the run's `rtl/points.txt`. On the speed grade (run fast-record) it
  leaves 458 of the same kinds (156 in each lane, 41, 32, 30 each and 13). The check's second proof level, of 3,000
  conflicts and 2 minutes, ran out of time on exactly these points, and they
  rest on 64 random runs of 20,000 cycles, which found no difference; the same
  proof given 600 s and 50,000 conflicts did not finish either (run
  r4-equivalence). The command's netlist check proves every register of the
  final netlist equal to the synthesized netlist. The project's own equivalence
  check proves the placed and the final netlist equal to the RTL with nothing
  open (run r4-equivalence on the 1.3 layout, and `make equivalence-final` in
  runs release-1.4-block and release-1.4-compact), but with the registers free: it holds the 86 outputs and the 584 SRAM
  input pins, and so everything that these registers feed where it can be
  seen, not each register's next state. A register value that reaches no
  output or SRAM pin is held by neither proof. The registers' next states are
  therefore an open limit.
- Both equivalence checks compare only with `scan_en` at 0, and leave out the
  nine scan outputs, which the RTL ties low. The scan path is tested by the scan
  shift simulation of `make check-scan` alone.
- SRAM timing, power and IR drop rest on the macro's typical-only views and are
  estimates. The IR drop is the block's own, fed at its M9 strap pins, and the
  chip's grid adds to it.
- The DRC deck ran on 36 of the die's 96 windows, as the command draws them; on
  each outline's final layout it also ran with seeds 2 to 7, six more draws of
  36, all passing, but which windows the draws took together is not reported
  (run record "Release 1.4", section DRC draws). LVS traced metal and vias to the cells' pins with no device extracted, because
  the kit has no LVS deck.
- Simulation has no delays, so the crossing tests check the handshake protocol,
  not metastability. The SRAM model's clock check allows 2% of a period and
  assumes one clock period in each simulation, and sign-off power counts no
  glitches.
- The power figure takes each SRAM's clock-pin energy from its typical view and
  adds the specification's 2.5 mW for each SRAM whatever it does, which is
  10 mW of the 27.35 mW.
- Hold at the fast corner has 7.2 ps of slack after sign-off extraction. The
  flow repairs hold to a margin of 7 ps, since 5 ps left 4.9 ps on a draft of
  the 1.2 change.
- A change on the spare cells must take a spare near enough for its path's
  setup slack, which the specification's section Spare cells tabulates; at the
  worst slack of +34.5 ps every kind fits only within 9 µm, and on the speed
  grade, at +21.0 ps, only within about 3 µm, with 98.5% of its clk endpoints
  holding the slack of a spare at 11 µm. A register added to
  a lane cannot use a spare and keep the slice check, and the metal-only method
  has not been run (design review, rows S-2 to S-4).
- In the sign-off draw, two mutants survive, and no port can show either: the
  settings delay lines clocked on every edge (`settings_moving[3]` stuck at 1),
  and the clock gate `u_tracking_1.gate[0]` held open (design review, row
  V-4 and the release notes of 1.1). A gate held open on an SRAM clock is caught
  by the project's SRAM gate check and the four-state reset check, not by the
  testbench (design review, row P-1). Two parts of the 1.1 change matter only
  where a synchronizer takes one more edge, which simulation cannot show
  (design review, rows E-0 and E-1).
- The sign-off command runs the testbench at design.json's 941 ps for every
  part (the speed grade's power workload at 888 ps), and the testbench counts
  the block's crossing bounds in clk cycles. At 888 ps the worst cases take a
  cycle or two more (interface, section Configuration and readback). `make
  bench-period GRADE=fast` ran its twelve runs on the RTL at 888 ps, all
  passing, with the ready bound after `hresetn` met at the testbench's 15
  cycles (run bench-888; design review, row G-8).
- The speed grade's recovery pass at global route rebuilds small cones of logic
  (189 in run spin-1.5-fast), which only the equivalence checks cover; its SLVT
  share without the spares is 27.2%, about 200 cells under the limit.
- On the single-port derivative the RTL check proves 2,402 of 2,878 registers'
  next states and leaves 476 of the same kinds to the random runs (run
  sp-record). One mutant in the new SRAM wrapper, bank 0's read select stuck
  at 1 in `ce_in`, was set aside by the sign-off command's rule: its extra reads
  are never selected, so no port shows it. It holds bank 0's clock gate open,
  which the SRAM gate check fails on a netlist.
- The single-port rule is checked in RTL simulation by the wrapper, on the
  testbench's runs; in the netlists it rests on the equivalence with the RTL.
  The model makes a macro's read data unknown after a write, which the Liberty
  view leaves undefined.
- The drop-in check allows the single-port derivative's 35 VSS strap ends to lie
  0.031 µm from the block's (run record "Release 1.6", section Drop-in).
- The single-port derivative's SLVT share was 28.5% in a trial build whose
  synthesis missed the SRAM derate and 25.1% in the committed build; the cause of
  the difference was not isolated.
- The only branch never taken is the default of the generated sine table's case,
  which no index reaches.

## Building and testing

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named in [tools/README.rst](tools/README.rst)),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout, Verilator and
the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout, the floorplan check, the SRAM gate check and the spare-cell check, the derivative's placement, early sign-off, floorplan check and spare-cell check, the speed grade's synthesis and placement, equivalence of its placed netlist, early sign-off, floorplan check and spare-cell check, and the single-port derivative's testbench, coverage and mutants on its RTL, synthesis and placement, equivalence of its placed netlist, early sign-off, floorplan check, SRAM gate check and spare-cell check |
| `make synth`, `make place`, `make finish` | the flow up to synthesis, global and detailed placement, and GDS. Each stage reruns only when the content of its inputs changes. |
| `make eco ECO_DESIGN=...` | a functional ECO of changed sources on the routed database, to GDS as the flow variant `eco` (last run for release 1.1) |
| `make signoff` | the whole flow, then the sign-off command, the project's own checks, the slice check, the floorplan check and the equivalence of the final netlist with the RTL (`make equivalence-final`) |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode, pin order, scan chains, spare-cell map and the slice script with its check), after `make signoff`, whose report the SDC read-back is held to |
| `make release` | `make signoff` with the sign-off command's release bars, then `make views` |
| `make own-checks` | the project's own checks of what the sign-off command does not measure, including the SRAM clock gates (`make check-sram-gates`), the spare cells (`make check-spares`) and the wiring at the SRAM pin edges (`make check-sram-access`) |
| `make ... OUTLINE=compact` | any of these targets for the derivative in the compact outline, from the block's synthesized netlist, in `build/tarawa_pnc_compact` with its sign-off configuration `signoff/tarawa_pnc_compact.toml`; views in `build/tarawa_pnc_compact/views` |
| `make ... GRADE=fast` | any of these targets for the speed grade at 888 ps, from its own netlist synthesized at that period, in `build/tarawa_pnc_fast` with its sign-off configuration `signoff/tarawa_pnc_fast.toml`; views in `build/tarawa_pnc_fast/views`. `make signoff GRADE=fast` also runs `make check-dropin`, which holds the grade's LEF to the block's |
| `make ... SRAM=sp` | any of these targets for the derivative with single-port SRAMs, from its own RTL file list (design_sp.json) and netlist, in `build/tarawa_pnc_sp` with its sign-off configuration `signoff/tarawa_pnc_sp.toml`; views in `build/tarawa_pnc_sp/views`. `make signoff SRAM=sp` also runs `make check-dropin`, and `make check-sram-port SRAM=sp` runs one testbench run on its RTL, in which the SRAM wrapper stops on a bank read and written on one edge |
| `make picture` | the layout picture of the part, in doc/images (generated; the README's pictures) |
| `make bench-period GRADE=fast` | the testbench's twelve runs on the RTL in the simulator at the part's clk period (a study outside `make signoff`) |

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
