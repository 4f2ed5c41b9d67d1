Release 1.2
===========

Release 1.2 recovers power on the ports, outline, pins and slices of release
1.1. Its RTL gates each SRAM clock pin by the bank select of its port, and clocks
the phase interpolator's settings delay lines only after a load. The layout was
built again from synthesis. The run record "Power of release 1.1" gives where the
power went before the change.

Run release-1.2 is ``make release`` from a clean checkout of commit 1187f6d,
beside the lock, at 8 threads. It took 7 minutes 52 seconds. The sign-off
command gave SIGNOFF PASS with its release bars and nothing pending (30 checks,
record included). The project's own checks (6 of 6), the slice check and the
floorplan check passed on the final layout, and ``make views`` built the hand-off
views and read their constraints back. The final DEF has md5 6f59f7b4cc97…, the
same as that of run spin-1, and every figure below is the same in both.

Run spin-1 built the change on main (commit ce2649a) from synthesis to GDS at 8
threads with ``make signoff``, and then ran the sign-off command again with
``--record`` to renew runs/signoff.csv, which gave SIGNOFF PASS with nothing
pending. The project's own checks, the slice check and the floorplan check passed
on the final layout, and ``make views`` built the hand-off views and read their
constraints back within 0.3 ps of the signed-off slacks. Its figures equal, to
the last digit, those of run settings-gated-draft, which built the same RTL and
flow settings before they were committed.

Power
-----

``power_mw`` fell from 44.46 mW to 27.14 mW, against the goal of 29.0 mW.

=====================================  ============  ============
part (mW)                              release-1.1   release-1.2
=====================================  ============  ============
SRAMs, Liberty power                   23.39         6.24
SRAMs, allowance of 2.5 mW each        10.00         10.00
combinational logic                    5.66          5.70
flip-flops                             3.86          3.78
clock buffers                          1.47          1.34
clock gates                            0.06          0.07
total                                  44.46         27.14
internal                               29.12         11.89
switching                              4.76          4.66
leakage                                0.59          0.59
=====================================  ============  ============

=====================================  ============  ============
unit (mW)                              release-1.1   release-1.2
=====================================  ============  ============
u_ring_buffer with the SRAMs           23.92         6.80
u_tracking_0                           2.84          2.83
u_tracking_1                           2.81          2.83
clock tree                             1.47          1.34
u_iq_corrector_0                       0.81          0.84
u_iq_corrector_1                       0.80          0.82
u_phase_interp                         0.54          0.41
u_iq_adapt                             0.48          0.47
u_tracking_loop                        0.32          0.35
u_pilot_estimator                      0.17          0.17
the rest                               0.30          0.28
=====================================  ============  ============

Each SRAM now takes 1.55 to 1.58 mW from its Liberty, against 5.85 mW: each
clock pin runs on a quarter of the edges. The eight SRAM gates take 7 µW and the
eight buffers that the tree puts behind them 38 µW. The settings delay lines and
their gate fell from 0.140 mW to 0.019 mW, and the clock tree from 1.47 to
1.34 mW, since the buffers at the SRAM pins and the leaves of the settings lines
now run only when their gates open. The rest moved by less than the spread of
one placement to the next (the 1.1 sources rebuilt from synthesis gave 44.53 mW,
run power-1.1-rebuilt). The tables come from ``runs/power_breakdown.py`` on each
run's ``power/instances.tsv`` and final netlist.

Causes that were looked at and left alone
-----------------------------------------

After both changes the report shows no further cause that justifies a change.
The 149 flip-flops still clocked on every edge while their data holds take
0.20 mW together, in groups of at most 24 (the slice word, valid and update
lines), each of which would need a gate of its own to save at most 32 µW. Standard cells
leak 0.07 mW at the typical corner. The tracking lanes and IQ correctors, which
take 7.3 mW, switch with data that changes on every cycle of a
full-rate workload.

Timing, size and clocks
-----------------------

=====================================  ============  ============
figure                                 release-1.1   release-1.2
=====================================  ============  ============
setup slack, func, SS                  +26.1 ps      +26.7 ps
hold slack, func, FF                   +6.6 ps       +7.6 ps
hold slack, func, TT                   +10.1 ps      +11.9 ps
setup slack, shift, SS                 +802.5 ps     +794.2 ps
hold slack, shift, FF                  +6.6 ps       +7.6 ps
synthesized cells                      23,623        23,310
placed cells                           26,004        26,142
cell area                              3,621 µm²     3,633 µm²
wire length                            118,291 µm    116,784 µm
SLVT share                             22.1%         25.5%
static IR drop                         0.38%         0.19%
clock latency, SS                      177 ps        169 ps
clock skew                             27 ps         17 ps
skew at the port registers             9.7 ps        5.5 ps
=====================================  ============  ============

The SRAM gates' enable checks have +202 ps of setup slack at SS (read gates; the
write gates +537 ps) and +121 ps of hold at FF. The edge rate at the SRAM clock
pins is at most 28 ps at SS, under the registers' 38 ps. The project's
clock-tree check gives the SRAM pins between 176.4 and 180.4 ps at SS, inside
the flip-flops' 165.9 to 181.5 ps, and between 101.3 and 103.6 ps at FF, inside
93.8 to 105.0 ps. The tree builder drives each SRAM pin from its gate through a
BUFx12 and reaches the gate's clock pin about 55 ps before the registers'
arrival. The SRAM pins arrive where they did in releases 1.0 and 1.1 (176 to
180 ps, run signoff-pass) and 8 ps later than in the 1.1 sources rebuilt from
synthesis (168 to 172 ps). The ring buffer's logic has 227 hold buffers, against
223 in that rebuilt layout.

Causes of the figures that fell:

- Synthesized cells fell by 313 although the change adds 18 cells. Synthesis maps
  the flat design at once, and the mapping moved in units that the change does
  not touch: the pilot estimator lost 131 cells and the tracking lanes 156.
- The SLVT share rose from 22.1% to 25.5% (limit 28%). Timing repair chose SLVT
  for 250 more synthesized gates and 193 more remapped gates than in the 1.1
  sources rebuilt from synthesis (23.4%), on new placements of the same paths.
  Setup ends 0.6 ps better than in 1.1.
- Setup in shift fell by 8 ps, on a path far from the change, and keeps 794 ps.

Hold was 4.9 ps at FF on the first draft with the flow's hold margin of 5 ps, under
the specification's 5 ps. The margin is now 7 ps, which gave 7.6 ps with fewer
hold buffers than before (1,095 against 1,311), since their count follows the
placement more than the margin.

Checks
------

Both new project checks were seen to fail on a bad input. ``check_sram_gates.py``
fails on a netlist with one SRAM gate enable tied high, and on the 1.1 netlist,
which has no gate. The clock-tree check fails on the 1.1 layout, where no SRAM pin
is behind a gate, and on a copy of a layout with one SRAM pin moved onto the clock
port's net. The four-state reset check fails on the netlist with a gate enable
tied high (361 faults), since three SRAM clocks then run.

What failed or went unchecked
-----------------------------

- Of the 30 mutants drawn over all modules, one survives: ``settings_moving[3]``
  stuck at 1, which clocks the settings lines on every edge as 1.1 did. No port
  can show it, since the lines then hold the same words. The control mutant of
  1.1 (``u_tracking_1.gate[0]`` held open) still survives. Both are within the
  bars (29 of 30 and 19 of 20).
- SRAM power, timing and IR drop rest on the macro's typical-only view. The
  clock-pin energy is the view's, and the 2.5 mW allowance is added whatever the
  SRAMs do.
- The DRC deck ran on 36 of the die's 96 windows, and LVS traced metal with no
  device extracted, as in earlier releases.
- Sign-off power counts no glitches, since the activity comes from a simulation
  without delays.
