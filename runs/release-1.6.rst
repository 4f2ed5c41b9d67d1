Release 1.6
===========

Release 1.6 adds a derivative of the block with four single-port
``fakeram7_128x64`` SRAMs in place of the two-port register files, for a chip
whose memory set has no two-port macro of this size. Its RTL is the block's with
its own SRAM wrapper, which merges the two ports, and its function, ports, pins,
outline and targets are the block's. The specification's section Single-port
SRAMs gives the plan. The block of release 1.3, the derivative of release 1.4
and the speed grade of release 1.5 stay as they were.

Runs
----

Run sp-bench is ``signoff run signoff/tarawa_pnc_sp.toml --only
lock,design,bench,coverage,mutants`` on the derivative's RTL (commit 011e513).
The locked testbench, model and cases passed unchanged: 16 of 16 items, 320
cycles of latency and 2 samples a cycle. Coverage passed, and mutants caught 29
of 30 and 19 of 20 with the block's two survivors. One mutant fell in the new
wrapper, bank 0's ``read_enable`` stuck at 1 in ``ce_in``, and the sign-off
command set it aside by its rule (it changes only a RAM's idle pins): the extra
reads are never selected, so no port shows it. It holds bank 0's clock gate
open, which the SRAM gate check fails on a netlist (the damaged case below).

Run sp-port is ``make check-sram-port SRAM=sp``, one testbench run
(``+test=qpsk_step``) on the derivative's RTL in the simulator. It passed with no
bank read and written on one edge. With the fault patch
``tests/faults/sp_bank_collision.patch`` (D = 100, below one bank) applied to a
copy, the wrapper's check stopped the run::

    ERROR: rtl/single_port/tarawa_sram.v:46: read and write on one edge of the
    single-port bank tarawa_pnc_tb.dut.u_ring_buffer.u_sram_0 at 137166
    BENCH FAIL: 7108 mismatches

The sign-off configuration holds this as a fault whose command must print that
message; the sign-off runs below caught it.

Run sp-trial took the derivative through the flow before the plan was written,
with scripts that were not committed. Its synthesis read constraints that
named the register file for the SRAM derate, so it saw no derate on the macro.
The sign-off timer (``--only parasitics,slack``) gave +33.6 ps setup at SS and
+5.4 ps hold at FF, on SRAM3's write data. Its SLVT share was 28.5% and 29.4%,
over the limit, and at SS SRAM2's and SRAM3's clock pins arrived about 1 ps
before the earliest flip-flop, which the clock check fails. The plan's risks
and the review (design review, rows S6-1 to S6-10) start from this run.

Run sram-paths-1.3 times the block's released layout with
``runs/sram_paths.tcl`` on the sign-off extraction, for the plan's SRAM path
table.

Run sp-1 is ``make finish SRAM=sp`` on commit 5f43536, the first build from the
committed scripts. The constraints now find the SRAM by query, so synthesis saw
the macro's derate. Every stage was read before the next:

==================  ===================================  ==========================
stage               figure                               against the plan
==================  ===================================  ==========================
floorplan           56.95% by the floorplan check,       57% ± 1
                    columns at 3.524, 43.234, 59.954,
                    99.664 µm, channels 22.99 µm
placement           flow checks passed, 47 spare         47 clusters
                    clusters
global route        23.20% of the tracks, no overflow,   no overflow
                    4 gcells over their capacity
final               flow's worst slack +22.9 ps,         SLVT under 28%
                    SLVT 25.1% and 25.9%
==================  ===================================  ==========================

Its first sign-off run, sp-1-signoff, passed every check but two. The fault
check refused the single-port fault because ``make check-sram-port`` echoed its
own commands, which hold the message, so the message was printed without the
fault too; the recipe is now silent there. The record check failed because
runs/signoff.csv had no row for the derivative. Run sp-record is ``signoff run
signoff/tarawa_pnc_sp.toml --record`` on the same layout: SIGNOFF PASS, 29
checks, with the fault caught and the figures written to runs/signoff.csv.

The risks that the trial showed did not appear in run sp-1, so none of the
planned fixes was needed and no attempt followed:

=================================  ===================  ==================
risk (trial figure)                run sp-1             planned fix
=================================  ===================  ==================
SLVT 28.5% and 29.4%               25.1% and 25.9%      recovery pass, not
                                                        added
hold on the write data +5.4 ps     +10.5 ps             routed hold
                                                        repair, not added
SRAM pins before the earliest      174.1 to 178.5 ps,   gate upsizing, not
flip-flop at SS                    flip-flops 169.1 to  extended
                                   181.1 ps
=================================  ===================  ==================

The trial and run sp-1 differ in their netlists (23,392 and 23,338 cells by
the synthesis count), since only run sp-1's synthesis saw the derate. The cause
of the 3.4 points of SLVT between them was not isolated, so the share is a
figure to watch in later changes.

After the review the grid takes its phase from SRAM2's west edge (commit
24ca4da). The four parts' floorplans were byte for byte the same with the
change, so run sp-1's layout stands.

Checks
------

``make own-checks-final SRAM=sp`` passed 8 of 8 on run sp-1's final layout, with
the slice check (240 of 240), the floorplan check and ``make equivalence-final``
(equivalent, the four macros compared at their pins, ``scan_en`` low). ``make
check-clocks`` on that layout:

======  ======================  ==========  ==========  ==========
corner  group                   earliest    latest      spread
======  ======================  ==========  ==========  ==========
SS      flip-flops (2,750)      169.1 ps    181.1 ps    12.0 ps
SS      SRAM clock pins (4)     174.1 ps    178.5 ps    4.4 ps
FF      flip-flops              93.9 ps     105.5 ps    11.6 ps
FF      SRAM clock pins         102.3 ps    103.8 ps    1.5 ps
======  ======================  ==========  ==========  ==========

``make own-checks-damaged SRAM=sp`` on the final inputs failed, as it must, on
each of its 14 damaged inputs. Those that serve the derivative alone: bank 0's
gate enable tied high (the SRAM gate check and the four-state reset check, which
saw clocks ``0111`` against ``ce_in`` ``0110``), a via pad 0.005 µm from
SRAM1's M4 supply, the macro clock ungated (the clock check), bank 1 turned to
MY (the floorplan check), a spare cluster removed (46 against 47) and a stream
pin moved by one M5 track in the abstract (the drop-in check). The block's 12
damaged inputs failed as before. ``make views-damaged SRAM=sp`` failed on a
changed md5, another part's name and an SDC at 999 ps.

The checks' outputs on the block, the compact derivative and the speed grade
were compared with those of the unchanged scripts on the same layouts: the
same, but for the views check, whose derate comparison now resolves the
constraints' SRAM query (before the change it failed on the new constraints).

Drop-in
-------

``make check-dropin SRAM=sp`` compares the derivative's abstract with the
block's, each written by ``make views`` from its final layout. Size, every
signal pin's name, layer and shapes, the supply pins' names and every strap's
place and width are the block's. 35 of the VSS pin shapes end 0.031 µm from the
block's at the north end: the grid's generator stops a VSS strap that short
over a macro, and the derivative's macros lie under other straps than the
block's, so some end lower and some higher. The check allows that for this part
(``--strap-ends 0.031``) and prints it. A chip's grid connects to the M9 straps
along their length, so the difference does not change its floorplan or its
routing to the pins.

Against the block
-----------------

Figures of the derivative are of runs sp-1 and sp-record; the block's are of
its release 1.3 layout, rebuilt from this release's scripts with the same final
DEF and signed off again (run block-1.6-check, SIGNOFF PASS).

=====================================  ======================  ======================
figure                                 block (1.3)             single-port derivative
=====================================  ======================  ======================
SRAM macro area (LEF)                  1,123.6 µm², 4 x 280.9  1,444.6 µm², 4 x 361.2
SRAM row, x of banks 0 to 3            26.514, 51.594,         3.524, 43.234,
                                       59.954, 85.034 µm;      59.954, 99.664 µm;
                                       y 44.16 to 77.76 µm     y 56.16 to 77.76 µm
utilization at the floorplan, final    53.50%, 57.81%          56.95%, 61.15%
setup at SS, TT, FF (func)             +34.5, +279.8, +408.2   +31.1, +285.9, +370.2
                                       ps                      ps
hold at SS, TT, FF (func and shift)    +19.8, +12.0, +7.2 ps   +19.8, +11.2, +6.8 ps
setup in shift at SS, TT, FF           +796.8, +843.8, +869.3  +788.2, +837.6, +864.8
                                       ps                      ps
``scan_en`` in shift, setup SS, hold   +6,614.8, +51.6 ps      +6,655.4, +41.0 ps
FF
worst path by unit                     u_pilot_estimator       u_tracking_0 +31.1 ps
                                       +34.5 ps
endpoints within 20 ps of zero         0                       0
placed cells, with and without spares  27,265, 26,364          26,934, 26,135
synthesized cells (sign-off count)     23,310                  23,334
cell area, spares included             3,784.9 µm²             3,764.6 µm²
SLVT, all / without spares             26.0% / 26.9%           25.1% / 25.9%
power on the sign-off workload         27.355 mW               27.237 mW
of which the SRAMs' Liberty power,     6.244 mW, 10 mW         6.247 mW, 10 mW
their allowance
clock buffers, clock gates             1.451 mW, 0.073 mW      1.423 mW, 0.073 mW
static IR drop                         0.185%                  0.229%
wire length (sign-off)                 120,558 µm              120,202 µm
global-route wire, usage               168,465 µm, 22.81%      167,094 µm, 23.20%
gcells over capacity in the            7, most 13 of 12 at     4, most 14 of 13 at
congestion report                      (111.2, 17.1) µm        (67.3, 46.2) µm, 9 µm
                                                               south of SRAM2
clock latency at SS (mean at the       180.2 ps                168.8 ps
port registers)
skew at SS (all clk registers, own     13.8 ps, 8.2 ps         12.0 ps, 5.5 ps
clock check), port skew at SS in func
SRAM clock pins at SS, FF              183.4 to 186.3 ps,      174.1 to 178.5 ps,
                                       105.5 to 107.7 ps       102.3 to 103.8 ps
spare clusters, cells                  53, 901                 47, 799
largest register-to-spare distance,    9.61 / 13.55 µm         9.53 / 13.20 µm
near / far zone
clusters within 11 µm of the tracking  5                       5
loop's registers
=====================================  ======================  ======================

Each SRAM path's worst slack, from ``runs/sram_paths.tcl`` on the sign-off
extraction of each layout (setup at SS, hold at FF):

=================================  ================  ================
path                               block (1.3)       derivative
=================================  ================  ================
address (setup, hold)              +366.0, +28.6     +347.4, +17.2
read select: ``ren_in``,           +287.4, +28.3     +252.2, +21.1
``ce_in``
write select: ``wen_in``,          +533.0, +26.3     +484.6, +30.0
``we_in``
write data                         +578.7, +22.1     +558.2, +10.5
SRAM gate enables                  +234.2, +82.4     +194.3, +122.8
read data to the registers         +213.7, +186.4    +147.2, +197.7
=================================  ================  ================

The paths lost what the plan expected, and the read data a little more: the
expected figures were +290, +250, +450, +500, +200 and +150 ps. The read path
runs from bank 0's ``rd_out[50]`` (the valid bit) through the bank select into
the phase interpolator, 17.3 ps of it in wires against the block's 9.4 ps.
Power fell by 0.12 mW, most of it in the clock tree, which has four gates and
their buffers fewer. The drop rose from 0.185% to 0.229%, at SRAM0 and SRAM1,
whose rails north of 56 µm are only the channels'. Every figure here rests on
the SRAMs' typical-only views, so the SRAM paths, power and drop are estimates.

Release runs
------------

Each release run is a clean checkout beside the lock, at 8 threads, with its
build folder empty.

- Run rc-1.6-sp (release-1.6-sp-first in the message of commit ecd0d4c),
  ``make release SRAM=sp`` on commit 097c5b1, 10 min 0 s: the sign-off command gave SIGNOFF PASS with its release bars (30 checks,
  the record included, nothing pending), and the own checks (8 of 8), the slice
  check, the floorplan check and ``make equivalence-final`` passed, but the
  drop-in check failed. Its sub-make for the block's reference abstract
  inherited ``SRAM=sp`` from the command line and found no rule for
  ``build/tarawa_pnc/views/tarawa_pnc.lef``; in the working tree that file had
  been built before, so the fault had not shown. The sub-make now names
  ``SRAM=regfile`` (commit ecd0d4c). The final DEF's md5 was 47eb16242b78…,
  that of run sp-1.
- Run rc-1.6-block, ``make release`` on commit 097c5b1, 10 min 59 s:
  SIGNOFF PASS with the release bars, own checks 8 of 8, 5 of 5 steps, views
  checked and read back. Final DEF md5 8d239727c3fe…, the block of release 1.3.
- Run rc-1.6-ci, ``.ci/run`` with an empty ``HOME`` on a clean clone of 097c5b1,
  beside the two runs above: 23 passed, 0 failed, in 11 min 24 s.
- Run release-1.6-sp, ``make release SRAM=sp`` on commit ecd0d4c, 15 min 3 s
  beside the next two: SIGNOFF PASS with the release bars (30 checks, nothing
  pending), own checks 8 of 8, then the slice, floorplan, equivalence and
  drop-in checks, 6 of 6 steps; the drop-in check printed the 35 VSS strap ends
  at 0.031 µm. ``make views SRAM=sp`` built and checked the views; the SDCs read
  back every signed-off slack within 0.0 ps, and the manifest names
  ``tarawa_pnc_sp``. Final DEF md5 47eb16242b78…, that of run sp-1. The block's
  reference abstract was built in the same checkout from the block's final DEF,
  8d239727c3fe….
- Run release-1.6-compact, ``make release OUTLINE=compact`` on commit ecd0d4c,
  13 min 15 s: SIGNOFF PASS with the release bars, 5 of 5 steps, views checked.
  Final DEF md5 a4a377bee7ab…, the derivative of release 1.4.
- Run release-1.6-fast, ``make release GRADE=fast`` on commit ecd0d4c, 14 min
  52 s: SIGNOFF PASS with the release bars, 6 of 6 steps with the drop-in check
  (the grade's LEF still the block's byte for byte), views checked. Final DEF
  md5 81defb7853b2…, the speed grade of release 1.5.
- Run release-1.6-block, ``make release`` on commit ecd0d4c, after the three
  above, 11 min 20 s: SIGNOFF PASS with the release bars, own checks 8 of 8, 5 of 5 steps,
  views checked. Final DEF md5 8d239727c3fe…, the block of release 1.3.

Not run or not met
------------------

- The locked testbench runs on the derivative's RTL; no gate-level run of the
  merged port other than the sign-off command's and the four-state reset check
  exercises a bank changeover at speed.
- The wrapper's access check is a simulation check of the RTL; in the netlist
  the rule rests on the equivalence with the RTL.
- DRC sampled 36 of 96 windows in each sign-off run; LVS traced metal without
  devices; the SRAM views are typical only; the metal-only method has not been
  run, as for the other parts.
