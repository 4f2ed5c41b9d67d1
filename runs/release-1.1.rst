Release 1.1
===========

Run release-1.1 is ``make release`` from a clean checkout of commit 18502f5,
beside the locked limits, on 8 threads. It rebuilt the 1.0 layout from synthesis
to GDS, made the patched copy of the sources, synthesized it, ran the ECO on the
routed 1.0 database, and ran the sign-off command with its release bars on both
configurations, the project's own checks on both layouts and ``make views`` on
the 1.1 layout. It took DURATION.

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
``u_readback_crossing.u_copy_gate`` enable     captures after the wait and with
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

VERDICTS

Figures
-------

=======================  ==============  ==============
figure                   1.0             1.1
=======================  ==============  ==============
FIGURES
=======================  ==============  ==============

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
  which it never does in that copy. The check moved to ``make eco-fault-check``
  in CI. The same run had no row for the record yet.
- The DRC deck ran on 36 of the die's 96 windows. LVS traced metal without
  devices.
- The hold repair of the ECO judged placement estimates. The sign-off figure
  above is from the extracted layout.
- Mutants of the one-edge lead of ``running`` and of the capture block by
  ``settled_sync`` survive the testbench, because they matter only where a
  synchronizer takes one more edge.
