Release 1.3
===========

Release 1.3 adds spare cells to the base layers of release 1.2 and times
``scan_en`` in the shift mode. The RTL, ports, pins, pin order, outline, SRAM
placement and slices are those of release 1.2, and the layout was built again
from synthesis on the same floorplan.

Run release-1.3 is ``make release`` from a clean checkout of commit 757dc88,
beside the lock, at 8 threads. It took 7 minutes 26 seconds. The sign-off
command gave SIGNOFF PASS with its release bars and nothing pending (30 checks,
record included). The project's own checks (7 of 7), the slice check and the
floorplan check passed on the final layout, and ``make views`` built the hand-off
views, the spare-cell map among them, and read their constraints back within
0.9 ps. The final DEF has md5 8d239727c3fe…, the same as that of run spin-1.3,
and every figure below is the same in both.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 757dc88:
7 steps passed, none failed, in 1 minute 58 seconds, the new step ci-spares
among them.

The flow's placement check now counts the spare flip-flops' clock pins, which
check_setup lists as unclocked, apart. Its parsing was run alone on three
listings: it passed one that names only spare clock pins, and failed one that
adds a register of the tracking loop and one with an unconstrained endpoint.

From the sign-off command's output of run release-1.3:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 39 s
   PASS  clocks       16 of 16 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 126 s
   PASS  power        4 of 4 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3784.9 wire_length_um=1.2056e+05 power_mw=27.355 period_ns=0.941 setup_slack_ns=0.034463 hold_slack_ns=0.007201 timed_endpoints=15270 exceptions=15 excepted_endpoints=364 max_delays_ns=3.941
   SIGNOFF PASS tarawa_pnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run spin-1.3 built the committed flow on main (commit 8f95614) from synthesis
to GDS at 8 threads with ``make signoff`` in 6 minutes 46 seconds. The sign-off
command passed every check but record, whose figures the spare cells and the
new shift constraints moved, and a second run with ``--record`` renewed
runs/signoff.csv. The project's own checks (7 of 7), the slice check and the
floorplan check passed on the final layout. Its final DEF is the same file as
that of run spares-mix, which built the same scripts before they were committed.

Spare cells
-----------

``flow/spares.tcl`` placed 53 clusters of 17 cells before global placement: 42
from the lattice, 12 added where a point of the rows was farther than the
zone's distance, and one dropped as redundant. The placement log reads:

.. code-block:: text

   spare cells: 53 clusters of 17 cells (42 from the lattice, 12 added for coverage, 1 dropped as redundant), 901 cells, 3.13 x 0.81 um each
   spare cells: cells reach 1.67 um from their cluster's centre
   spare cells: near zone below y = 35.32 um; largest distance from a point of the rows to the farthest cell of the nearest cluster 10.91 um there (allowed 11.0) and 14.98 um elsewhere (allowed 15.0)

The spare check on the final layout (``make check-spares``):

.. code-block:: text

   count      PASS  53 clusters of 17 cells (16 spares and a tie cell each): 901 cells, 132.9 um2, 0 taken by a change
   tied       PASS  2014 spare inputs, each on its cluster's tie-low net
   open       PASS  848 spare outputs, none loaded
   apart      PASS  106 spare flip-flops and 53 spare clock gates clocked and enabled from ties, none in the scan_chains.txt chain list
   fixed      PASS  901 spare and tie cells FIXED
   distance   PASS  2874 registers; near zone (y < 35.32 um) largest 9.61 um, allowed 11.0; far zone (y >= 35.32 um) largest 13.55 um, allowed 15.0

Largest distance from a register to the nearest spare of each kind (µm, centre
to centre):

=======  ==========  =========
kind     near zone   far zone
=======  ==========  =========
SDFHx1   8.59        12.20
ICGx1    9.15        13.09
INVx2    9.10        12.99
BUFx4    9.61        13.55
NAND2x2  8.94        13.04
NOR2x2   8.94        13.15
AOI21x1  8.99        12.99
OAI21x1  9.53        13.26
XOR2x2   9.02        13.12
XNOR2x2  8.91        13.12
AO22x2   9.10        12.99
=======  ==========  =========

The check failed as it must on a copy of the layout with one spare input taken
off its tie, and on one with cluster 5 removed. ``make own-checks-damaged`` on
the final layout of run spin-1.3 saw all ten of its damaged cases fail, these two
among them. The scan preparation failed on a list of taken spares that names a
spare left out of the chains.

Scan enable in shift
--------------------

``scan_en`` reaches 2,965 endpoints in the shift mode: the scan
enable of every chained flip-flop, the test enable of every clock gate and the
functional loads of the clock gates' enables. The read-back of the hand-off SDC
gives its worst slacks (ps, runs spin-1.3 and release-1.3). The worst setup path ends at a
clock gate's test enable in the tracking lane, and the worst hold paths at scan
enables in the IQ correctors.

======  ==================  ==================
corner  setup               hold
======  ==================  ==================
SS      +6,614.8            +89.6
TT      +6,717.4            +65.6
FF      +6,774.0            +51.6
======  ==================  ==================

Leaving ``scan_en`` free with the bounds between the clocks set from clock to
clock failed setup by 2.45 ns at SS, on 129 endpoints of the hclk chain: the
port's budget counts from clk, and the 941 ps bound from clk to hclk then
covered its paths into the hclk chain. Dropping the bounds in shift, with both
clocks in phase, failed hold by 44.5 ps on 24 crossing paths from hclk to clk,
which the flow does not repair. With the bounds set between the two clocks'
registers every check passed, and the functional paths that a free ``scan_en``
opens in shift meet at 10 ns with no exception of their own (both tried on a
draft layout, with ``signoff run --only slack,constrained,exceptions,sdc,clocks``).

Before and after
----------------

Figures of run release-1.2 and of this release (``runs/layout_figures.py`` for
cells, area, utilization and SLVT share; ``runs/spare_power.tcl`` for the
spares' leakage; the sign-off command for the rest).

========================================  ============  ============
figure                                    release-1.2   release 1.3
========================================  ============  ============
setup slack, func, SS                     +26.7 ps      +34.5 ps
hold slack, func, SS                      +20.1 ps      +19.8 ps
setup slack, func, TT                     +273.0 ps     +279.8 ps
hold slack, func, TT                      +11.9 ps      +12.0 ps
setup slack, func, FF                     +359.5 ps     +355.8 ps
hold slack, func, FF                      +7.6 ps       +7.2 ps
setup slack, shift, SS                    +794.2 ps     +796.8 ps
hold slack, shift, SS                     +20.1 ps      +19.8 ps
setup slack, shift, TT                    +841.7 ps     +843.7 ps
hold slack, shift, TT                     +11.9 ps      +12.0 ps
setup slack, shift, FF                    +868.2 ps     +869.3 ps
hold slack, shift, FF                     +7.6 ps       +7.2 ps
``scan_en`` in shift, setup SS, hold FF   not timed     +6,614.8, +51.6 ps
placed cells without spares               26,142        26,364
spare and tie cells                       none          901
placed cells with spares                  26,142        27,265
cell area without spares                  3,632.8 µm²   3,652.0 µm²
cell area with spares                     3,632.8 µm²   3,784.9 µm²
utilization, without and with spares      56.04%        56.26%, 57.81%
wire length                               116,784 µm    120,558 µm
SLVT share, without and with spares       25.5%         26.9%, 26.0%
power on the sign-off workload            27.14 mW      27.35 mW
of which the spares' leakage at TT        none          1.4 µW
static IR drop                            0.19%         0.19%
clock latency, SS (mean)                  169 ps        180 ps
clock skew                                17 ps         15 ps
skew at the port registers, func, SS      5.5 ps        8.2 ps
SRAM clock pins, SS                       176.4-180.4   183.4-186.3
flip-flops, SS                            165.9-181.5   177.2-191.1
========================================  ============  ============

Causes of the figures that moved:

- Setup rose from +26.7 to +34.5 ps, since the flow now repairs setup to a
  margin of 10 ps. With repair to zero the spares' placement left +21.8 ps (run
  spares-trim), and the margin cost 0.08 mW. The worst path moved from the
  tracking lane to the pilot estimator.
- Hold at FF fell from +7.6 to +7.2 ps, on a new placement with the same hold
  margin of 7 ps.
- Cell area without the spares rose by 19 µm² (0.5%) and wire length by 3.2%,
  from the setup margin and the placement around the 53 fixed clusters.
- The SLVT share rose to 26.9% without the spares (limit 28%), as setup repair
  to a margin swapped more cells to SLVT. The LVT spares bring the share of all
  placed cells to 26.0%.
- Clock latency rose by 11 ps, and the SRAM pins with it. With the spares in,
  two SRAM pins arrived 0.2 and 0.8 ps after the latest flip-flop at SS (run
  spares-draft); ``flow/sram_clock_trim.tcl`` upsizes each SRAM gate whose pin
  arrives in the latest quarter of the flip-flops' range after the tree, all
  eight here, and the pins now arrive 4.8 ps or more before the latest
  flip-flop.
- Skew at the port registers rose from 5.5 to 8.2 ps at SS, within the limit of
  47 ps.

What failed or went unchecked
-----------------------------

- The first mix (three inverters and one AO22 a cluster, 52 clusters) did not
  hold a 1.1-sized change near the tracking loop (design review, row S-1), and
  the first distance table underestimated the added delay (row S-2). Both are
  fixed in the plan and the flow, and the review's fit search on run spares-mix
  fits every unit.
- A change on a path with less setup slack than the distance table asks for
  cannot take a spare at the largest distance. With the worst slack at +34.5 ps,
  every spare kind fits only within 9 µm of such a path's registers.
- A register added to a lane cannot use a spare and keep the slice check (row
  S-4). The metal-only method has not been run on this block.
- The mutant survivors and the limits of DRC, LVS and the SRAM views stand as in
  release 1.2.
