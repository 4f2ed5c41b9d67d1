Release 1.1
===========

Run release-1.1 is ``make release`` from a clean checkout of commit 14971a6,
beside the locked limits, on 8 threads. It rebuilt the 1.0 layout from synthesis
to GDS, made the patched copy of the sources, synthesized it, ran the ECO on the
routed 1.0 database, and ran the sign-off command with its release bars on both
configurations, the project's own checks on both layouts and ``make views`` on
the 1.1 layout. It took 16 minutes 9 seconds. Its 1.0 layout equals that of
run release-1.0 (final DEF md5 36def667…), and its 1.1 final DEF has md5
e6dfc463…. The views' manifest says "modified tree" because the run's own logs
lay untracked in the checkout.

The change
----------

The patch ``eco/release-1.1.patch`` changes two RTL files and the testbench.
Synthesis of the patched copy with the release's own script gave 23,623 cells
against 23,392 for 1.0. Synthesis renames and rebalances gates across the whole
netlist, so the two netlists are compared by function and not by name.
``eco/netlist_cones.py`` simulates the combinational logic in front of every
register input, clock-gate enable, macro input and output port of both netlists
with 1,024 random patterns on the register outputs and ports, which match by
name, and lists each input whose logic differs. It found 14:

=============================================  ======================================
input                                          change
=============================================  ======================================
``u_config_crossing.request``                  returns to zero from ``running``
``u_config_crossing.delivered``                takes a copy only with ``running_sync``
``u_config_crossing.u_copy_gate`` enable       the same
``u_config_crossing.u_snapshot_gate`` enable   loads only with ``running``
``u_readback_crossing.u_copy_gate`` enable     captures only from the fifth hclk
                                               edge out of reset, and with
                                               ``settled_sync``
``running``, ``u_running_sync`` (2)            new registers on hclk and clk
``settled_flag``                               new register on clk
``u_settled_sync`` (2), ``wait_count`` (3)     new registers on hclk
=============================================  ======================================

The edit list ``eco/edits.tcl`` is the logic of those inputs in the new netlist:
9 registers and 32 gates. Gates that synthesis put as buffers on shared nets are
left out, since the few new loads do not need them. ``make`` writes the list again
from the two netlists and stops if it differs from the committed one.

The ECO
-------

``eco/eco.tcl`` runs on ``6_final.odb`` of 1.0. It builds the listed cells,
connects their inputs to the outputs of the named registers and to the ports
behind their input buffers, and moves each changed input to the new logic. It
then removes the gates that were left without a load, back to registers, clock
gates and ports: 7 gates.

Every start cell is held in place while the new cells are legalized, from the
centre of the pins that each connects to, into the free sites that the fill had
taken. 66 of the 29,790 fill cells lay under a new cell and were removed; every
other one was put back under its own name and at its own place, and 62 new fill
cells closed the remaining gaps. No start cell moved.

Each new register takes its clock from a new leaf buffer of the same type as
the leaf that the nearest register of its clock hangs on, fed from that leaf's
driver: one for the six new hclk registers and two for the three on clk. A first
try put the six hclk registers on the leaf itself, and hold at FF from
``haddr[4]`` to ``u_ahb_slave.read_index[2]`` fell to +4.3 ps, because that
leaf's latency rose. The new registers go into their clock's chain after the
nearest chained register, behind any hold buffers of that link, and the chain
file is written again (clk chains of 342 to 344, hclk chain of 124).

Hold is repaired only on the new paths: each input of a new cell, and each pin
that a new cell drives, whose hold slack at placement estimates is under 10 ps
gets a buffer. Three scan links took one each. No start cell was resized.

The nets whose pins changed lost their wires in the incremental global route and
were routed again by the detailed router, which ended with no violation and no
antenna fault. The flow's final report and GDS merge then ran as the flow variant
``eco``.

Sign-off
--------

The ECO's own configuration ``signoff/tarawa_pnc_eco.toml`` includes the locked
``signoff/tarawa_pnc_eco.limits.toml``, takes the patched copy as its design and
its synthesized netlist as ``files.synth``, and freezes the 1.0 layout's ports,
pin shapes, pin order, outline and placement. The seven removed gates are named
under ``except``. Its goals bound the change, derived from the patch:

===============  =====  ===========================================================
figure           bound  derivation
===============  =====  ===========================================================
cells_added      41-53  the 41 cells of the edit list, at most three clock leaf
                        buffers (one for each leaf that new registers join) and at
                        most one hold buffer for each of the nine new registers
cells_removed    ≤ 7    the gates of 1.0 that fed only the 5 changed inputs
nets_rerouted    ≤ 120  the 89 nets that the edits touch (pins of the new and
                        removed cells, the changed inputs and the scan links),
                        with a third more for neighbours that the router moves
===============  =====  ===========================================================

The verdicts of the two configurations, and the own checks on the 1.1 layout::

    SIGNOFF PASS tarawa_pnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tarawa_pnc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    loop PASS: round trip at most 10 stages, limit 11
    vt PASS: SLVT 22.1% of 26004 cells, limit 28%
    scan shift PASS: 9 chains
    reset check PASS: no X or Z on the control outputs after reset
    slices PASS: 240 registers in their columns and in bit order
    floorplan PASS
    views PASS
    views timing PASS

The frozen check found no port, pin shape, pin order or outline changed and no
start cell moved, and its figures were 47 cells added, 7 removed, none resized
or moved, and 94 nets rerouted. The sign-off draw of mutants caught 30 of 30 and
19 of 20. The survivor holds the clock gate ``u_tracking_1.gate[0]`` open, so
that the lane's first stage also loads on idle cycles. The second stage copies
the first only on the edge after a valid beat, when the first still holds that
beat, so no port can show it; the proof of that did not finish in the check's
time. The 1.0 draw did not include it. Coverage is 99.9% of lines and 99.8% of
branches, and gatesim passed 24 of 24.

Figures
-------

============================  ==========  ============
figure                        1.0         1.1
============================  ==========  ============
setup slack, func SS (ps)     +26.1       +26.1
hold slack, func FF (ps)      +7.0        +6.6
setup slack, shift SS (ps)    +799.8      +802.5
hold slack, shift FF (ps)     +7.0        +6.6
IR drop, VDD and VSS          0.38%       0.38%
synthesized cells             23,392      23,623
placed cells                  25,964      26,004
SLVT share                    22.2%       22.1%
cell area (µm²)               3,614.8     3,620.5
wire length (µm)              118,042     118,291
power (mW)                    44.46       44.46
timed endpoints               12,246      12,282
scan chain lengths, clk       342         342 to 344
scan chain length, hclk       118         124
============================  ==========  ============

Setup slack is unchanged, since no new path comes near the clk period. Hold at
FF fell from +7.0 to +6.6 ps. The worst path is now the input ``haddr[3]`` to
``u_ahb_slave.write_gain``. Port budgets are set from the register nearest the
mean clock arrival of their clock, and the six hclk registers that 1.1 added,
on their own leaf buffer, moved that reference on hclk from
``u_config_crossing.snapshot[8]`` to ``u_readback_crossing.copy[27]``, whose
clock arrives 0.4 ps later. The path itself is unchanged.

What failed or went unchecked
-----------------------------

- The first whole sign-off run of the ECO's configuration failed faults, because
  the build of the fault's copy checked that the fault matched the release patch,
  which it never does in that copy. That check moved to ``make eco-fault-check``,
  which CI runs. The same run had no row for the record yet, and the next whole
  run wrote it (``--record``).
- The read-back of the hand-off SDCs first failed on 1.1, because it looked up
  the sign-off input by file name, and the ECO's run also reads the 1.0 layout of
  the same name. It now matches the path.
- CI first failed on ``ci-eco``, whose rule named the patched copy by a variable
  that the Makefile defines further down. It now names the phony target.
- ``make release`` ran whole once before, on commit 18502f5, and passed with the
  same layouts (1.0 DEF md5 36def667…, 1.1 DEF md5 e6dfc463…). The two commits
  that followed changed the CI rule above, the source of the layout picture and
  documents.
- The project's new checks were each seen to fail on a damaged input: the patch
  with one context line changed (``the ECO patch no longer applies``), the fault
  patch with a line appended, the edit list with one gate's size changed, and a
  final DEF with one scan link cut (``check_floorplan.py``, which now follows
  inverter pairs in the links of the final layouts).
- The DRC deck ran on 36 of the die's 96 windows. LVS traced metal without
  devices.
- The hold repair of the ECO judged placement estimates. The sign-off figures
  above are from the extracted layout.
- Mutants of the one-edge lead of ``running`` and of the capture block by
  ``settled_sync`` survive the testbench (tried by hand on copies of the RTL),
  because they matter only where a synchronizer takes one more edge. The
  design review's rows E-0 and E-1 give the reasoning for both.
