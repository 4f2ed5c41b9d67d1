Release 1.5
===========

Release 1.5 adds a speed grade of the block: the RTL, function, ports, pin
order, SRAMs, outline and pin positions of release 1.3, closed with ``clk`` at
888 ps (1.125 GHz) from a netlist synthesized at that period. The
specification's section Speed grade derives the plan from the 1.3 layout
retimed at 888 ps. The block of release 1.3 and the derivative of release 1.4
stay as they were.

Runs
----

Run grade-retime is the grade's sign-off configuration run on the released 1.3
layout (``-D part=tarawa_pnc``, commit d38e25e's configuration) with the slack,
clock, power and drop checks. It missed setup at SS on 79 of 6,075 endpoints,
-18.5 ps at worst and -526.3 ps in all, and gave 28.35 mW at 0.888 ns, a drop of
0.19% and hold +7.2 ps at FF. Its first form ran the power check with the
testbench's clock at 0.941 ns, which the check refused; the configuration then
gained the power workload at 0.888 ns (design review, row G-7). A later form
failed to build the power workload because a ``LIBS`` variable of the shell
reached the simulator's link; it was run again without it.

Run grade-trial took the grade's netlist, synthesized at 888 ps, through the
block's flow unchanged (commit d38e25e). It was judged at each stage by the
flow's slack and by the SLVT count of each stage's database:

==================  ===================  ============================
stage               flow's worst slack   SLVT, all / function's cells
==================  ===================  ============================
floorplan           +5.0 ps              11.4% / 11.4%
global placement    -1.6 ps              28.9% / 30.0%
detailed placement  +3.5 ps              28.9% / 29.9%
clock tree          -22.3 ps             31.1% / 32.2%
global route        +25.9 ps             30.6% / 31.7%
final               +30.9 ps             30.6% / 31.7%
==================  ===================  ============================

Sign-off gave +35.4 ps setup at SS, +7.3 ps hold at FF and 28.35 mW, but the
SLVT check failed (30.6% and 31.7%, limit 28%). The timing-driven global
placement's repair had turned 4,738 cells SLVT, and the tree's repair 1,014
more, most of them on paths that ended with slack to spare: on the retimed 1.3
layout 3,909 of the 7,079 SLVT cells had 20 ps or more at 888 ps.

Run grade-trial-recovery added a recovery pass at global route. The flow's own
``RECOVER_POWER`` stopped in its power report with two corners loaded, so the
pass became a hook of the project's, ``flow/recover_vt.tcl``, which then held
only the recovery and the incremental route. It turned 1,234 cells to another
threshold voltage, sized 404 up and 163 down and rebuilt 189 cones, the flow's
slack fell from +25.9 ps to +16.3 ps, and the final SLVT share to 26.4% and
27.3%. Sign-off of slack, clocks and power gave +21.2 ps, +7.5 ps and 28.30 mW.

The derivation was committed next (commit 80d6d56), then the pass with a hold
repair and an antenna repair after it (commit ec6b04f), and run spin-1.5-fast
is ``make signoff GRADE=fast`` on that commit. Its recovery table was the
trial's, and the hold repair after it added 70 buffers. Sign-off passed every
check but the record, since runs/signoff.csv had no row for the grade. Of the
project's checks, the SRAM gate check failed on two SRAM1 gates: their test
enable came from ``scan_en`` through an ``INVx3`` and a ``CKINVDCx20``, which the
check took for logic. The check now reads each cell's function from Liberty
(commit d704b93); it passes on the grade and the block and still fails on a
gate whose enable is tied high. Every other own check, the slice check, the
floorplan check and the equivalence of the final netlist passed.

Run fast-record is the sign-off command with ``--record`` on that layout: SIGNOFF
PASS, 29 checks, and the grade's rows in runs/signoff.csv (commit d6e31a1).
Run spin2-1.5-fast is ``make release GRADE=fast`` on commit d6e31a1, in the
build folder of run spin-1.5-fast, whose stages were current (final DEF md5
81defb7853b2…): SIGNOFF PASS with the
release bars, 30 checks with the record, nothing pending; own checks 8 of 8, the
slice, floorplan and drop-in checks and the equivalence of the final netlist
passed, and ``make views GRADE=fast`` built the views and read their SDCs back
within 1.8 ps of the sign-off slacks. It took 8 minutes 17 seconds at 8
threads.

Runs rc-1.5-fast and rc-1.5-block are ``make release GRADE=fast`` and ``make
release`` from a clean checkout of commit e927362, the first release commit,
beside the lock, at 8 threads (8 minutes 51 seconds and 8 minutes 12 seconds).
Both gave SIGNOFF PASS with the release bars (30 checks, the record included,
nothing pending), own checks 8 of 8, the slice, floorplan and equivalence
checks, the grade's drop-in check, and ``make views`` with the read-back. The
grade's final DEF was that of run spin-1.5-fast (md5 81defb7853b2…) and the
block's that of release 1.3 (md5 8d239727c3fe…). Finding G-8 followed, and the
release commit is the one after it.

Runs release-1.5-fast, release-1.5-block and release-1.5-compact are ``make
release GRADE=fast``, ``make release`` and ``make release OUTLINE=compact`` from
clean checkouts of the release commit 4aa3039, beside the lock, at 8 threads
(8 minutes 50 seconds, 7 minutes 55 seconds and 7 minutes 53 seconds). Each gave
SIGNOFF PASS with the release bars (30 checks, the record included, nothing
pending), own checks 8 of 8, the slice, floorplan and equivalence checks, and
``make views`` with the read-back (the grade within 1.8 ps, the block 0.9 ps, the
derivative 1.4 ps); the grade's drop-in check passed. The final DEFs were the
grade's of run spin-1.5-fast (md5 81defb7853b2…), the block's of release 1.3
(8d239727c3fe…) and the derivative's of release 1.4 (a4a377bee7ab…). Each
manifest names its run as ``4aa303940661, clean tree, release 1.5`` and its part.

Run bench-888 is ``make bench-period GRADE=fast`` (commit cc04f1f): the
testbench's twelve runs on the RTL in the simulator with ``+period_ns=0.888``.
All twelve passed. The testbench reports its bounds in the block's clk cycles,
and at 888 ps ``s_axis_tready`` rose 15 cycles after ``hresetn`` in three
resets of ``+test=reset_timings``, at its bound of 15; the interface's worst case
at 888 ps is 15.3 cycles (design review, row G-8). With the RTL of the fault
patch ``readback_no_wait`` it failed, as it must (``+test=clk_reset``, 69
mismatches).

Attempts
--------

The target was met in the first attempt, so no second or third was made.

=====================  =================================  ==============================
attempt                aimed at                           gained
=====================  =================================  ==============================
1: netlist at 888 ps   the 79 misses in the datapath's    setup -18.5 to +35.4 ps
(grade-trial)          arithmetic cones, 22 to 32 levels  (sign-off), at 31.7% SLVT
                       of cell delay
1: recovery pass       the 3,909 SLVT cells on paths      SLVT 31.7% to 27.2%, setup
(spin-1.5-fast)        with 20 ps or more                 +35.4 to +21.0 ps, power
                                                          28.35 to 28.32 mW
=====================  =================================  ==============================

The clock tree's variation (design review, row G-4) was not worked on: the
grade's tree came out at 170.5 ps, 9.7 ps shorter than the block's, and setup
met.

Before and after
----------------

The block's figures are those of run release-1.3 (the same layout as runs
spin-1.4-block and release-1.5-block), the grade's those of run spin-1.5-fast.
Slacks are the sign-off command's, in ps, at the block's 941 ps and the grade's
888 ps.

=====================================  ====================  ====================
figure                                 block (1.3), 941 ps   speed grade, 888 ps
=====================================  ====================  ====================
setup, func, SS / TT / FF              +34.5 / +279.8 /      +21.0 / +251.1 /
                                       +355.8                +324.7
hold, func, SS / TT / FF               +19.8 / +12.0 / +7.2  +21.4 / +12.6 / +7.8
setup, shift, SS / TT / FF             +796.8 / +843.7 /     +739.7 / +788.1 /
                                       +869.3                +814.7
hold, shift, SS / TT / FF              +19.8 / +12.0 / +7.2  +21.4 / +12.6 / +7.8
``scan_en`` in shift, setup SS, hold   +6,614.8, +51.6       +6,625.0, +20.2
FF
clk endpoints within 20 ps of zero     0                     0
placed cells, spares included          27,265                27,547
placed cells without spares            26,364                26,646
synthesized cells                      23,310                23,440
cell area, spares included             3,784.9 µm²           3,837.3 µm²
utilization at the floorplan, final    53.50%, 57.81%        53.76%, 58.42%
SLVT, all placed logic cells /         26.0% / 26.9%         26.3% / 27.2%
without spares
power on the sign-off workload         27.355 mW             28.320 mW
static IR drop                         0.185%                0.189%
wire length (sign-off)                 120,558 µm            118,987 µm
global-route wire                      168,465 µm            166,911 µm
global route: usage, edges above       22.81%, 1             22.53%, 4 (all with
adjusted capacity after repair                               free tracks)
most crowded region at global route    94%, (55.9, 39.9) to  89%, (99.2, 73.0) to
                                       (58.1, 42.2) µm       (101.5, 75.2) µm
clock latency at SS (mean at the       180.2 ps              170.5 ps
port registers)
clock skew, port skew at SS            15.4 ps, 8.6 ps       18.4 ps, 9.2 ps
(the report's summary, the worst       (func 8.2 ps)         (func 5.2 ps)
over both modes, from shift)
spare clusters, cells                  53, 901               53, 901
largest register-to-spare distance,    9.61 / 13.55 µm       9.50 / 13.90 µm
near / far zone
clk endpoints with the slack of a      99.9%, 99.4%          98.5%, 97.3%
spare at 11 µm, at 15 µm
=====================================  ====================  ====================

Each unit's worst setup slack at SS, from ``runs/grade_paths.py --units`` on
the sign-off extraction of each layout:

====================  ====================  ====================
unit                  block (1.3), 941 ps   speed grade, 888 ps
====================  ====================  ====================
u_pilot_estimator     +34.5                 +21.0
u_tracking_0          +39.3                 +28.3
u_tracking_1          +42.1                 +31.0
u_phase_interp        +44.5                 +26.8
u_iq_corrector_1      +45.7                 +31.5
u_iq_adapt            +47.0                 +34.8
u_iq_corrector_0      +48.5                 +37.4
u_tracking_loop       +54.3                 +29.8
u_ring_buffer         +183.6                +235.1
top level             +208.3                +190.0
====================  ====================  ====================

The worst path is in the pilot estimator in both. The tracking loop lost most,
24.5 ps against the 53 ps that the period gives up; the recovery pass gave its
slack back down toward the margin like the others'. The SLVT share without the
spares rose by 0.3 points. Power rose by 0.97 mW: the 1.3 layout itself draws
0.99 mW more at 888 ps (run grade-retime), and the grade 0.03 mW less than that.

Drop-in
-------

``make check-dropin GRADE=fast`` compares the grade's abstract with the block's,
both written by ``make views`` from each final layout:

.. code-block:: text

   size          PASS  SIZE 119.88 BY 79.92
   pins          PASS  212 pins alike
   signal pins   PASS  210 of 210 alike in DIRECTION, USE, SHAPE, ANTENNA* and every port's LAYER, RECT, POLYGON, VIA and CLASS, in dbu
   supply pins   PASS  2 of 2 alike in DIRECTION, USE, SHAPE, ANTENNA* and every port's LAYER, RECT, POLYGON, VIA and CLASS, in dbu
   drop-in PASS

The two LEF files are the same, byte for byte (md5 885c82eba957…). On a copy of
the grade's LEF with ``m_axis_tdata[0]`` moved by one M5 track it failed, as it
must: ``signal pins FAIL 1 of 210 differ (m_axis_tdata[0]): m_axis_tdata[0]: M5
shape moved by 0.048 um in x (1 M5 track)``.

Damaged inputs
--------------

``make own-checks-damaged GRADE=fast`` on the final layout of run spin-1.5-fast
ran each own check on damaged copies of its input: all 13 cases failed as they
must, the drop-in case among them. ``make views-damaged GRADE=fast`` on the
views of run spin2-1.5-fast ran the read-back comparison and the views check on
damaged inputs: all 8 cases failed as they must, the three new ones among them
(``manifest md5 FAIL tarawa_pnc.lef differs from its md5``, ``manifest part
FAIL part: tarawa_pnc_other, ...`` and ``sdc func period FAIL clk at 999.0000
ps, the part's 888 ps``).

What was not run
----------------

- No second or third attempt was needed, so the tree's variation (row G-4) and
  useful skew were not tried.
- The RTL check left 458 of its 9,300 compare points on the grade to random
  runs, as on the block (474); the equivalence check proves the grade's placed
  and final netlists at the outputs and SRAM pins with the registers free.
- The DRC deck ran on its draw of 36 of the 96 windows; no further seeds were
  run on the grade.
- The metal-only method on the spares was not run on the grade.

CI
--

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 728ccf6,
the head after the release commit, whose later commit changes only the tools'
README: 16 steps passed, none failed, in 4 minutes 52 seconds. Five of them are
the grade's: its synthesis and placement, the equivalence of its placed netlist,
its early sign-off, its floorplan check and its spare check.
