Release 1.4
===========

Release 1.4 adds an area-recovery derivative of the block: the RTL, function,
ports, pin order, SRAMs and constraints of release 1.3 in a 3:2 die of
113.40 x 75.60 µm, 89.5% of the block's. The specification's section Compact
outline derives its floorplan from the 1.3 figures. The block of release 1.3
stays as it was.

Runs
----

Run baseline-1.3 is ``make signoff`` from a clean checkout of commit 9fc736d,
the head after release 1.3, beside the lock, at 8 threads, in 6 minutes 42
seconds. It gave SIGNOFF PASS (30 checks) and the final DEF of release 1.3 (md5
8d239727c3fe…), and its sign-off output is the one that review finding R-4
quotes. Run r4-equivalence read that run's logs and ran the project's
equivalence check on its placed netlist and, by hand, on its final netlist
(section Equivalence below).

Run compact-trial built the block's flow with ``flow/config_compact.mk`` before
it was committed, from the block's synthesized netlist. The derivation was
written while this run went on: it computes its figures from the 1.3 figures
and the kit, and quotes from this run only the placement script's cluster count
(51). The run was judged at each stage:

- Global placement: 51 spare clusters, the slices placed (240 registers), the
  placer's final overflow 0.0990 (block 0.0993), its utilization count 66.4%,
  which raised its target density from 0.62 to 0.67. The floorplan check read
  60.16% at the floorplan and the spare check passed but for its count, which
  was then set from 53 to the outline's 51.
- Global route: 24.48% of the tracks against 22.81% in the block, no edge short
  of tracks after repair (9 gcell edges used tracks beyond their adjusted
  capacity, 1 in the block), the most crowded region south of SRAM1 and SRAM2
  at 93% (block: 94%, at the same place), setup +24.8 ps in the flow's own
  estimate (block +27.4 ps). That met the derivation's pass mark, so detailed
  routing followed with the block's settings.
- Detailed route: no violation. ``make signoff OUTLINE=compact`` then gave SIGNOFF
  FAIL with only the record failing, since runs/signoff.csv had no row for the
  derivative; every own check, the slice check and the floorplan check passed.

A second sign-off run of the same layout with ``--record`` (run compact-record,
on commit 38e817c, which committed that configuration unchanged) gave SIGNOFF
PASS with the record not compared and wrote the derivative's 15 figures.

Run spin-1.4-block and run spin-1.4-compact are ``make release`` and ``make
release OUTLINE=compact`` from a clean checkout of commit b24ff87, beside the
lock, at 8 threads, one after the other (7 minutes 31 seconds for the block,
7 minutes 39 seconds for the derivative, synthesis shared). Each gave SIGNOFF
PASS with its release bars and nothing pending (30 checks, record included),
the own checks (8 of 8), the slice check, the floorplan check and the
equivalence of the final netlist, and ``make views`` built and checked the
views and read their constraints back within 0.9 ps for the block and 1.4 ps
for the derivative (in both, setup at FF read back above the signed-off
figure). The block's final DEF is the file of
release 1.3 (md5 8d239727c3fe…), and its figures are those of run release-1.3.
The derivative's final DEF has md5 a4a377bee7ab…, the file of run
compact-trial.

Run release-1.4-block and run release-1.4-compact are the same two commands
from a clean checkout of the release commit 2caca9f, beside the lock, at 8
threads (7 minutes 50 seconds for the block, 7 minutes 36 seconds for the
derivative). The release commit changes only documents, run records and the
picture against b24ff87, and f99b240 before it a damaged-input case and the
release number. Each gave SIGNOFF PASS with its release bars and nothing pending
(30 checks), the own checks (8 of 8), the slice check, the floorplan check and
the equivalence of the final netlist, and ``make views`` read the constraints
back within the same 0.9 ps and 1.4 ps. Both final DEFs are the files of the
spin runs (md5 8d239727c3fe… and a4a377bee7ab…), and every figure of the
sign-off command is the same in both runs but the RTL simulation's time. The
manifests read "run: 2caca9f3910c, clean tree, release 1.4, outline block" and
"... outline compact". ``make own-checks-damaged`` on both final layouts then
failed all 12 cases as they must, the SLVT case with 303 and 1,385 converted
cells.

From the sign-off command's output of run spin-1.4-compact, which run
release-1.4-compact repeated:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 49 s
   PASS  ir           2 of 2 items passed, 207 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9
   PASS  drc          3 of 3 items passed, 224 s
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 300 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 493 of 9300 compare points rest on 20000 random cycles (u_iq_adapt.gradient_im[10], u_iq_adapt.gradient_im[11], u_iq_adapt.gradient_im[12] and 490 more)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=8573 core_area_um2=7621.3 cell_area_um2=3775.1 wire_length_um=1.1516e+05 power_mw=27.196 period_ns=0.941 setup_slack_ns=0.036214 hold_slack_ns=0.006866 timed_endpoints=15270 exceptions=15 excepted_endpoints=364 max_delays_ns=3.941
   SIGNOFF PASS tarawa_pnc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Derivation against the trial
----------------------------

=================================  ======================  ======================
figure                             derivation              run compact-trial
=================================  ======================  ======================
utilization at the floorplan       59.9% (check 60 ± 1)    60.16%
final utilization                  about 65%               64.88%
logic's density outside the SRAM   at most 72.8%           not measured
row
global-route wire                  about 158,900 µm        162,427 µm
global-route usage, all layers     about 24.4%             24.48%
M3, M4                             about 34.3%, 29.8%      33.65%, 30.28%
most crowded region                up to 102%, south of    93%, south of SRAM1
                                   SRAM1 and SRAM2         and SRAM2
slice rows, output lane's last     112 to 115, top at      112 to 115, top at
stage                              33.48 µm                33.48 µm
M9 supply pins a rail              51                      51
static drop                        about 0.22%             0.187%
spare clusters                     about 50                51
=================================  ======================  ======================

The routing figures were revised after the review (design review, row C-3),
which the first figures (24.2%, M3 33.6%, M4 29.3%) had missed.

Before and after
----------------

The block's figures are those of run release-1.3 (the same layout as run
spin-1.4-block), the derivative's those of run spin-1.4-compact. Slacks are the
sign-off command's, in ps.

=====================================  ====================  ====================
figure                                 block (1.3)           derivative (1.4)
=====================================  ====================  ====================
die                                    119.88 x 79.92 µm,    113.40 x 75.60 µm,
                                       9,580.8 µm²           8,573.0 µm² (89.5%)
core                                   113.40 x 75.60 µm,    106.92 x 71.28 µm,
                                       8,573.0 µm²           7,621.3 µm²
utilization at the floorplan, final    53.50%, 57.81%        60.16%, 64.88%
placed cells, spares included          27,265                27,124
placed cells without spares            26,364                26,257
cell area, spares included             3,784.9 µm²           3,775.1 µm²
wire length (sign-off)                 120,558 µm            115,162 µm
setup, func, SS / TT / FF              +34.5 / +279.8 /      +36.2 / +278.1 /
                                       +355.8                +373.4
hold, func, SS / TT / FF               +19.8 / +12.0 / +7.2  +19.8 / +11.8 / +6.9
setup, shift, SS / TT / FF             +796.8 / +843.7 /     +790.9 / +840.4 /
                                       +869.3                +867.4
hold, shift, SS / TT / FF              +19.8 / +12.0 / +7.2  +19.8 / +11.8 / +6.9
``scan_en`` in shift, setup SS, hold   +6,614.8, +51.6       +6,562.8, +23.6
FF
global route: usage, edges above       22.81%, 1             24.48%, 9
adjusted capacity after repair
most crowded region                    94%, (55.9, 39.9) to  93%, (57.0, 35.3) to
                                       (58.1, 42.2) µm       (59.3, 37.6) µm
power on the sign-off workload         27.355 mW             27.196 mW
static IR drop                         0.185%                0.187%
SLVT, all placed logic cells /         26.0% / 26.9%         22.0% / 22.7%
without spares
spare clusters, cells                  53, 901               51, 867
largest register-to-spare distance,    9.61 / 13.55 µm       9.61 / 13.58 µm
near / far zone
clock latency at SS (mean at the       180.2 ps              171.9 ps
port registers)
clock skew, port skew at SS            15.4 ps, 8.6 ps       18.8 ps, 10.4 ps
(the report's summary, the worst       (func 8.2 ps)         (func 6.2 ps)
over both modes, from shift)
=====================================  ====================  ====================

The worst setup path of the derivative at SS is in tracking lane 1
(``u_tracking_1.sine_2[1]`` to ``u_tracking_1.real_low[12]``, +36.2 ps), and
its worst hold path at FF a scan link in the same lane (``back_real_low[11]`` to
``error_real[5]``, SI, +6.9 ps). The block's were in the pilot estimator and in
tracking lane 0. The SLVT share fell by four points; its cause was not
analysed, and the shorter wires of the smaller outline are only a likely one.

SRAM pin access
---------------

The derivative moves the SRAM group by 3.24 µm, 67.5 M5 pitches, against the
block (design review, row C-2). In the final DEF of run compact-trial no M4-M5
via lies over an SRAM pin inside the pin edge: those at the pin edges lie 0.054
to 0.058 µm outside it (0.050 µm in the block), and the router joins the pins by
M4. The new check ``make check-sram-access`` reads:

.. code-block:: text

   u_ring_buffer.u_sram_0.u_macro: pin edge at x 31.634, 199 signal M4 shapes within 0.3 um of it
   u_ring_buffer.u_sram_1.u_macro: pin edge at x 48.354, 397 signal M4 shapes within 0.3 um of it
   u_ring_buffer.u_sram_2.u_macro: pin edge at x 65.074, 362 signal M4 shapes within 0.3 um of it
   u_ring_buffer.u_sram_3.u_macro: pin edge at x 81.794, 207 signal M4 shapes within 0.3 um of it
   sram access PASS: 1165 M4 shapes at the pin edges, the nearest 0.024 um from an SRAM's M4 supply or obstruction (wire of _02904_), spacing 0.024 um

On the 1.3 layout it passed with 1,233 shapes, the nearest also at 0.024 µm. On
a copy of the derivative's DEF with one VIA45 added 0.02 µm inside an SRAM1 pin
it failed, as it must ("VIA45 pad of net damaged_access at (48.374, 41.052) is
0.005 um from the M4 supply or obstruction of u_ring_buffer.u_sram_1.u_macro").

Damaged inputs
--------------

``make own-checks-damaged`` on the final layouts of runs spin-1.4-block and
spin-1.4-compact (commit b24ff87) ran each own check on damaged copies of its
input. On the block all 12 cases failed as they must, the two new ones among
them: the SLVT check on a layout with 350 of the function's LVT cells made SLVT
(27.2% of all placed logic cells, 28.2% of the function's) and the SRAM access
check on a layout with one via added inside an SRAM1 pin. On the derivative 11
of 12 failed: the same 350 cells left the function's share at 24.1%, since the
derivative's function holds 22.7% SLVT, and the SLVT check passed, as it
should on that input. The case was then sized from the layout's own counts
(commit f99b240): it converts 303 cells on the block and 1,385 on the
derivative, which puts the function's share just above 28% and keeps the share
over all cells at 27.1%, and the check fails on both.

Equivalence
-----------

Review finding R-4 asked for the cause of the sign-off RTL check's note "not a
full proof". Run r4-equivalence read the output of run baseline-1.3:

- The note is the RTL check's (``rtl``), which compares the final netlist with
  the RTL. Its 9,300 compare points are 2,882 next states, 2,874 clocks, 2,874
  resets, 86 outputs and 584 SRAM pins, and all but 474 next states are proved.
  The command's netlist check (``equiv``) proves all 2,882 next states of the
  final netlist against the synthesized netlist.
- The 474 are listed in the run's ``rtl/points.txt``: products, sums of
  products, multiply-adds, wide adders and CORDIC steps in tracking lanes 0 and 1
  (157 each), the phase interpolator (41), the pilot estimator (34), the two IQ
  correctors (30 each) and the IQ adaptation (25). No control, synchronizer or
  AHB register is among them.
- The check's second proof level (3,000 conflicts, 2 minutes) was asked exactly
  these 474 points, and it left no answer: its question file holds 474 open
  outputs, and its log and answer are empty. The same question given 150 s,
  and 600 s at 50,000 conflicts and with another prover, did not finish either.
  The points rest on 64 random runs of 20,000 cycles, which found no difference.
- The project's equivalence check of the placed netlist found no difference in
  13.0 s (856 of 856 compare points, none open), and the same check of the final
  netlist, run by hand, in 13.4 s. It runs with the registers free: it proves the
  outputs and the SRAM pins for every start of the netlist, not each register's
  next state. ``make signoff`` now runs it on the final netlist as well
  (``make equivalence-final``).

On the derivative (run spin-1.4-compact) the RTL check proves 2,389 next states
and leaves 493 to the random runs.

DRC draws
---------

The sign-off command runs the DRC deck on 36 of the die's 96 windows of 10 µm,
and ``--seed`` draws others. With ``--only drc`` and seeds 2 to 7 the deck ran
six more times on the derivative's final layout (run compact-trial's, the
release file) and six more on the block's (run spin-1.4-block's, the 1.3
file), about 2.5 minutes a draw at 6 threads. All twelve draws passed. The
command does not report which windows a draw took, so how many of the 96 the
seven draws of each layout covered together is not stated here.

CI
--

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 38e817c,
the first with the derivative's steps: 11 steps passed, none failed, in 3
minutes 31 seconds. The derivative's placement, early sign-off, floorplan check
and spare check are four of them. On a clean clone of commit b809ce6, the head
after the release commit, it passed again: 11 passed, none failed, in 3 minutes
53 seconds.
