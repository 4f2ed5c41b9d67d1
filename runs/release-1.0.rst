Release 1.0
===========

Run release-1.0 is ``make release`` from a clean checkout of commit 1dff256, beside
the locked limits, on 8 threads. It rebuilt the layout from synthesis to GDS, ran
the sign-off command with its release bars (``--release``), the project's own
checks and the slice check, and then ``make views``. It took 8 minutes 40
seconds. ``make ci-floorplan`` and ``make picture`` were run afterwards on the same
build.

The run was made against the corrected limits, whose size is 50,000 cells and
which add a goal on the die area of 9,580.0 to 9,581.6 µm². No file that the
flow reads has changed since commit ea545ee (run signoff-clean-3), and every
layout figure is unchanged. The sign-off command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 26 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tarawa_pnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The other 23 checks passed as in run signoff-clean-3. The own checks and the
hand-off views ended with::

    loop PASS: round trip at most 10 stages, limit 11
    vt PASS: SLVT 22.2% of 25964 cells, limit 28%
    scan shift PASS: 9 chains
    reset check PASS: no X or Z on the control outputs after reset
    5 passed, 0 failed
    slices PASS: 240 registers in their columns and in bit order
    views PASS
    views timing PASS

What changed since run signoff-clean-3 is the testbench and the SRAM model. The
model now fails any write that does not land in the time step of a rising read
clock, which catches the mutant that inverts SRAM 1's write clock, and a
twelfth run, ``+test=overlap_reset``, overlaps the two resets in both orders. No
figure that runs/signoff.csv holds moved, so the record was not renewed.

=========================  ====================  ====================
figure                     signoff-clean-3       release-1.0
=========================  ====================  ====================
setup slack, func, SS      +26.1 ps              +26.1 ps
hold slack, func, FF       +7.0 ps               +7.0 ps
setup slack, shift, SS     +799.8 ps             +799.8 ps
hold slack, shift, FF      +7.0 ps               +7.0 ps
placed cells               25,964                25,964
die area                   9,580.8 µm²           9,580.8 µm² (goal met)
static IR drop             0.38%                 0.38%
testbench runs             11                    12
gate-level runs            22                    24
mutants caught             29 of 30, 20 of 20    30 of 30, 20 of 20
coverage                   99.9%, 99.8%          99.9%, 99.8%
SDC read-back              not run               within 0.1 ps
=========================  ====================  ====================

The SDC read-back holds each mode's stand-alone SDC, read into a fresh timing
session per corner with the final netlist and the hand-off SPEF, to the sign-off
run's worst setup and hold slack. Every mode and corner agreed within 0.1 ps, and
no endpoint was unconstrained.

Not checked by this run: the DRC deck ran on 36 of the die's 96 windows, and
LVS traced metal with no device extracted. The testbench avoids the timing at
which ``s_axis_tready`` rises with ``hresetn`` low, so that outcome is stated in
the interface description but not simulated. The same run from a clean checkout
elsewhere gave the same verdict with the lock check not applicable, since no
locked limits lay beside it.

Release commit
--------------

Commit b621ad0 adds the release note, this record and the picture to 1dff256.
``make release`` from a clean checkout of b621ad0, beside the locked limits (run
release-1.0-commit), gave the same verdict, SIGNOFF PASS with 30 checks, with the
own checks, the slice check and the views passing, and its final DEF is
byte-identical to that of run release-1.0. It took 9 minutes 31 seconds.
