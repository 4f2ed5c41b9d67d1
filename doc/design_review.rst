tarawa-pnc design review
========================

The plan was reviewed before design work, and the revised plan once more (rows
R2), by reviewers who had no part in it and who reported only faults that they
could show with a concrete case. Rows V record what verification and the
sign-off runs showed after RTL freeze. Rows E record the review of the release 1.1
change to the two handshakes, which a reviewer with no part in it worked through
clock edge by clock edge, each reset alone, both orders, both end orders, the two
timings of row V-2, accesses in the first cycle after each reset, power-up from an
unknown state and scan. Rows P record the review of the release 1.2 change, the
SRAM clocks gated by their bank selects, which a reviewer with no part in it
worked through before the RTL was committed: every bank changeover for read and
for write, the read bank 306 words behind the write bank, a clk reset in
mid-traffic and the first access after it, scan shift and capture, and a gate
held open or held closed. The reviewer simulated the ring buffer alone from
random and all-ones starts, in two and four states, the SRAM model alone with
distorted clocks, and the locked testbench on copies of the RTL with a gate held
open, held closed or inverted. No fault changed the function. Rows Q record the
review of release 1.2 as built, and rows S the review of the spare-cell plan of
release 1.3, which a reviewer with no part in it worked before the flow was
changed, on a trial build of the plan: a 1.1-sized change mapped onto the spares
within reach of each unit's registers, a register added to a lane, a spare
flip-flop in scan shift, and the equivalence, LVS, grid, IR, power and flow
checks with the spares in. The reviewer decomposed the 1.1 change's gates into
the cluster's kinds, with every decomposition checked by truth table, searched
the fits exhaustively over those alternatives, recomputed the distance table,
moved lane registers onto spares in copies of the trial layout and ran the slice
check on them, and ran the scan preparation on a chain list with a spare in it.
The reviewer did not run a metal-only change, the flow or the sign-off command.
Rows C record the review of the compact outline's derivation (specification,
section Compact outline), which a reviewer with no part in it worked through
with only the specification and the kit's files: the pin pitch against the slice
columns, the taps and the site grid, the SRAM channels and the pin access at the
M5 track phase, the grid's phase and strap count, the spare lattice and its
room, the utilization and routing arithmetic and the 3:2 grid. The reviewer
placed the four SRAMs alone in both outlines with the kit's tap command to
measure the row cuts and tap columns, and did not run the project's flow; its
figures from that toy floorplan differ from the project's placement by up to
0.014 µm in x. The fixes were made after the derivation was committed and after
the trial build, run compact-trial, and the rows say what that run measured.
Rows G record the review of the speed grade's derivation (specification, section
Speed grade), which a reviewer with no part in it worked from the specification
and the reports alone: the 1.3 layout retimed at 888 ps, the synthesis reports at
both periods and the two trial builds. The reviewer recomputed every table and
figure of the derivation from the reports and did not run the flow. Rows S6
record the review of the single-port derivative's plan (specification, section
Single-port SRAMs) and its wrapper's access rule, which a reviewer with no part
in it worked from the specification, the interface description, the kit's views
of both macros and the reports of the block's layout and of the trial build (run
sp-trial), without the RTL, the flow scripts or the checks. The reviewer modelled
the address and bank rule cycle by cycle for every D, in reset and for every
scanned-in write address, recomputed the geometry, grid, power and path budgets,
and retimed both layouts on their extraction. The fixes were made after the
trial, and the rows give what the first build from the committed scripts (run
sp-1) measured. Rows S7 record the review of the plan of release 1.7's
supply-pin change (specification, section Single-port SRAMs, Supply pins),
which a reviewer with no part in it worked from that section and the
requirements alone, without the layouts, scripts or reports. The reviewer
recomputed the rail pieces, strap counts and via geometry from the section's
figures and did not run the flow. Rows ID record the review of the plan of
release 1.8's identification register and its metal-only change (specification,
sections Identification, Spare cells and Metal-only change of release 1.8),
which a reviewer with no part in it read with the requirements alone, without
the RTL, scripts, layouts or reports. The plan had been written after trial runs
of the stage on the four layouts; the reviewer recomputed the spare lattice's
gaps from the Spare cells section's figures and did not run the flow. Each row gives
that case, its severity, the fix now in the design and the testbench run,
sign-off check or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-1
     - high
     - Guard beats went through the data slicer. In QPSK each guard symbol gave a
       45 degree kick of random sign, 64 of them a block outweighed the data, and
       the blind slicers could hold a 90 degree slip for good.
     - On guard beats the known Golay symbol is the decision, for the phase error
       and for the LMS error.
     - ``+test=qpsk_step_a``, ``+test=qpsk_step_b`` and ``+test=qam16_step``: a 90
       degree step under phase noise, against the model
   * - DR-2
     - high
     - A register behind a clock gate that is closed during reset never saw the
       synchronous reset. An hclk reset without writes left the old register
       values, and an all-ones start left the frozen loop and w at all ones.
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - ``+test=hclk_reset`` (an hclk reset with no writes, then reads of the reset
       values), the four-state reset check (``make check-reset``), sign-off check
       gatesim (random and all-ones starts)
   * - DR-3
     - high
     - A two-stage synchronizer on ``hresetn`` kept the slave in reset for two hclk
       edges after the bus left reset, so a first NONSEQ was answered OKAY and
       lost.
     - ``hresetn`` is used directly as a synchronous reset.
     - ``+test=hclk_reset``: a write and a read in the first hclk cycle after
       ``hresetn`` rises. The four-state reset check writes STATUS in the first
       hclk cycle after the power-up hclk reset, then sets and clears LATE and
       DROP, and fails on any unknown STATUS bit (``make check-reset`` on the
       synthesized and final netlists, runs release-1.10-block, -compact, -fast
       and -sp). It fails on the synthesized netlist of release 1.9 (run
       reset-status-1.9).
   * - DR-4
     - high
     - Gating the estimator outside guard intervals stopped its pipeline before
       the estimate was out, so every block was late. A gated valid bit repeats a
       beat.
     - Each estimator stage is enabled by its own valid bit, and valid bits are
       not gated.
     - ``+test=late``, where LATE reads clear after the block with 100 idle
       cycles after its guard interval and the latency stays constant, and
       ``+test=workload``
   * - DR-5
     - medium
     - Configuration taken at the input's block start reached the slicer 319
       cycles later, so parts of two blocks were sliced with the wrong modulation.
     - The copy is put in force where a stored block start leaves the ring
       buffer, and directly after a clk reset.
     - ``+test=config``: modulation, gains and freeze changed in mid-block, against
       the model
   * - DR-6
     - medium
     - A clk reset could clear the readback snapshot on the edge at which hclk
       captured it, and the read returned a mix of old bits and zeros.
     - The snapshot's data registers have no reset, only its toggle has.
     - ``+test=clk_reset``: IQ_W and PHASE read continuously across clk resets,
       each read a whole snapshot
   * - DR-7
     - medium
     - At the 1.76 GS/s cadence at least 21 idle cycles follow each guard
       interval, and interpolating the guard beats toward the next guard interval
       needed a phase 10 to 42 cycles too late for every block.
     - Guard beats are derotated with their own guard phase held, and the late
       test is made at the first data beat.
     - ``+test=bpsk_cadence``: the 1.76 GS/s cadence with 53 idle cycles after each
       guard interval, no LATE
   * - DR-8
     - medium
     - The SRAM has 210 signal pins including the 64-bit ``wmask_in``, not 146. A
       model without it fails the macro check and leaves 256 macro inputs
       floating.
     - The model and the wrapper carry ``wmask_in``, driven from cells outside the
       pin channel, and channels are sized for 210 pins a macro.
     - sign-off check macros, the floorplan check (``signoff/check_floorplan.py``)
       in CI
   * - DR-9
     - medium
     - Channels of 6 to 10 um between mirrored SRAMs hold rows shorter than 14 um,
       which get no tap cells, so hold buffers there broke the tap rule.
     - A pin edge faces open core or a channel whose rows are at least 14 um long.
     - the tap rule of ``signoff run --early`` in CI, sign-off check placement
   * - DR-10
     - medium
     - The outline was sized from the die, while utilization is measured over the
       core with taps. The plan's figures gave 55.7% instead of 53%.
     - The core is (cells + taps + SRAMs) / 0.53 at 3:2, with the margin outside
       it.
     - the floorplan check's utilization item in CI (53.52% at the floorplan on
       commit 234aeeb)
   * - DR-11
     - medium
     - With ``scan_en`` held at 1 by case analysis, no clock edge passes the
       clock gates, so the flow left the gated scan links without hold repair,
       with 7 to 14 ps of margin at FF before skew.
     - The flow's constraints leave ``scan_en`` free. The case analysis stays in
       the sign-off mode shift.
     - sign-off check slack in mode shift at the fast corner
   * - DR-12
     - medium
     - The loops close in cycles, so moving one idle cycle changes the output
       bits, and a model indexed by sample cannot be bit-exact.
     - The reference model steps cycle by cycle with the valid pattern and the
       reset timing.
     - ``+test=qpsk_step_a`` and ``+test=qpsk_step_b``: the same samples with two
       idle patterns, both against the model
   * - DR-13
     - medium
     - The configuration round trip is up to 4 hclk + 3 clk cycles (about 25 clk
       cycles), not about 10, so ``s_axis_tready`` stays low longer after a clk
       reset than the plan said.
     - The bounds (26 clk cycles to ready, 30 from write to the clk copy) are derived and stated
       in the interface description. The testbench waits on ``s_axis_tready``.
     - ``+test=clk_reset`` (tready within 26 cycles of a clk reset) and
       ``+test=config`` (writes in force for the block whose start leaves at least
       30 cycles later)
   * - DR-14
     - low
     - After a clk reset ``m_axis_tuser`` came from unwritten SRAM words for D
       cycles and was unknown in a four-state simulation.
     - ``m_axis_tuser`` and ``m_axis_tdata`` are zero while ``m_axis_tvalid`` is
       low.
     - every run checks ``m_axis_tuser`` and ``m_axis_tdata`` zero while
       ``m_axis_tvalid`` is low, the four-state reset check
   * - R2-1
     - high
     - After a clk reset in mid-block, beats whose opening guard interval was never
       received let the loop and w adapt on data that had no guard phase.
     - The loop and w hold, and the interpolator gives a phase of zero, until the
       first stored block start after the reset leaves the ring buffer.
     - ``+test=clk_reset``: 120 16QAM beats at 40 degrees with no guard interval
       after a clk reset, against the model. The sign-off fault
       ``loop_runs_before_block_start`` plants the fault and the testbench catches
       it.
   * - R2-2
     - high
     - Asynchronous assertion of ``rst_n`` reached ``s_axis_tready`` and the
       synchronously reset registers within a clk cycle, so the equalizer could
       see tready change in its setup window and the demapper a half-reset beat.
     - ``rst_n`` is sampled as data by a two-stage synchronizer without
       asynchronous clear. The internal reset asserts and releases on clk edges,
       and ``s_axis_tready`` is a function of registers only.
     - ``+test=clk_reset``: ``rst_n`` driven off the clock edge, outputs checked to
       change only on clk edges, tready and tvalid low at the stated edges. The
       sign-off fault ``reset_asserts_asynchronously`` plants the fault and the
       testbench catches it.
   * - R2-3
     - medium
     - A short clk reset could make the first readback snapshot load after the
       reset coincide with a capture that hclk had begun before it.
     - The clk side waits 24 clk cycles after a clk reset before its first
       snapshot load.
     - ``+test=clk_reset``: eight resets of 3 or 4 cycles during continuous
       readback at eight hclk phases. The sign-off fault ``readback_no_wait``
       plants the fault and the testbench catches it.
   * - V-1
     - medium
     - With the write clock of one SRAM inverted (the sign-off mutant at
       ``wclk`` of SRAM 1), its writes moved to the falling clk edge. Every word
       is read D cycles after it is written, so at zero delay no port showed it
       and the mutant survived.
     - In release 1.0 the SRAM model raised an error for a write that did not
       land in the time step of a rising ``rclk``. Since release 1.2 the two
       ports run on separate gated clocks, and the check is now the one of row P-2,
       which holds every rise of both pins to a rise of ``clk``.
     - every testbench run on the RTL, and not the gate-level simulations,
       whose netlists have no wrapper. The sign-off check mutants catches the
       mutant that inverts ``wclk`` of SRAM 1 (run release-1.10-block).
   * - V-2
     - medium
     - The specification gave each reset alone. A clk reset that ended while hclk
       was still in reset left ``s_axis_tready`` low past the stated 26 cycles. An
       hclk reset that took effect as a clk reset ended handed clk the snapshot
       from before it and raised ``s_axis_tready`` with ``hresetn`` low, and one
       that ended within four hclk cycles after edge R + 2 refilled the readback
       copy with a snapshot from before the clk reset.
     - None in the frozen RTL of 1.0, whose interface description stated the
       outcomes for either end order, the bound of 10 clk cycles after
       ``hresetn`` rises and the two timings. Release 1.1 removes the two
       timings (row E-0).
     - ``+test=overlap_reset``: seven overlapping resets in mid-traffic, which
       are both start orders with all three end orders and one hclk reset that
       ends within four hclk cycles after edge R + 2. After each, a transfer in
       the first hclk cycle and a beat at the first ``s_axis_tready`` are checked
       against the model. The run fails when ``s_axis_tready`` rises with
       ``hresetn`` low, so its resets keep clear of that timing.
   * - V-3
     - low
     - Hold slack at FF was +7.0 ps after the 8 ps hold uncertainty, with the
       flow repairing hold to a margin of 5 ps. The worst paths are short
       register-to-register hops (``u_phase_interp.gain_word``) and AHB inputs to
       the configuration registers, each repaired to that margin.
     - None needed while the slack stays positive. A rebuild that moved it below
       +5 ps would be mended in the flow's hold repair, never in the limits.
     - sign-off check slack, item hold/func/FF, and the record check on every
       whole run. Run release-1.0 gave +7.0 ps, as every sign-off run of this
       layout before it. For release 1.2 a draft rebuilt from synthesis gave
       +4.9 ps, and the flow's hold margin was raised to 7 ps, which gave +7.6 ps
       (run spin-1).
   * - V-4
     - low
     - In the sign-off draw of release 1.2, the mutant that holds bit 3 of the
       settings delay lines' load history at 1 survives. It clocks the KP, KI
       and STEP lines on every edge, as release 1.1 did, so the lines hold the
       same words and no port can show it. Only power changes (0.12 mW).
     - None. The draw and the design stay as they are, and the mutant is listed
       as a survivor. The bars are met with 29 of 30 and 19 of 20.
     - the sign-off check mutants, run spin-1
   * - E-0
     - medium
     - The two timings of row V-2. An hclk reset that took effect just after a
       clk reset ended, with the configuration request toggle at one, raised
       ``s_axis_tready`` with ``hresetn`` low and the snapshot from before the
       hclk reset. An hclk reset that began before edge R + 2 and ended within
       four hclk cycles after it refilled the readback copy with a snapshot from
       before the clk reset.
     - Release 1.1. A flag (running) tells clk of the hclk reset one hclk edge
       before the request toggle returns to zero, and clk copies nothing while
       it is low. hclk captures no readback snapshot on the first four edges
       after ``hresetn`` rises, nor while the registered end of clk's wait
       (``settled_flag``) is low.
     - ``+test=reset_timings``: six hclk resets just after a clk reset ends and
       seven that end within four hclk cycles after edge R + 2, in mid-traffic,
       against the model. It fails on the 1.0 RTL, which the sign-off fault
       ``eco/faults/fix_removed.patch`` shows on every run of the ECO's
       configuration.
   * - E-1
     - medium
     - In the first draft of the
       fix the readback request toggle was no longer reset, but cleared in the
       ninth cycle of the 24-cycle wait. In a four-state netlist the first load
       after power-up, on edge R' + 26, then found the toggle still unknown, and
       the handshake stayed X (11 of 28 power-up timings).
     - The toggle is reset by the clk reset, as in 1.0. The return to zero in
       the reset is covered like a handover begun before it, by the four-edge
       wait on hclk and by ``settled_flag``.
     - ``make check-reset`` on the synthesized and final 1.1 netlists, and the
       sign-off check gatesim from random and all-ones starts
   * - E-2
     - medium
     - With ``rst_n`` released before an hclk reset takes effect, as at power-up
       or after scan, the clk side delivers the registers' unreset contents and
       ``s_axis_tready`` rises with them (also so in 1.0).
     - The interface description requires ``hresetn`` to be sampled low before
       ``rst_n`` is released, at power-up and after scan.
     - the interface description, section Resets. No run makes the other order,
       whose outcome is not specified.
   * - E-3
     - low
     - ``hresetn`` is a synchronous reset, so a copy that hclk sent on the edge
       before edge H can still raise ``s_axis_tready`` up to four clk cycles
       after ``hresetn`` falls at the port. No design can keep it low from the
       fall itself.
     - The rule is stated from edge H, the first hclk edge that samples
       ``hresetn`` low, to the delivery of the snapshot of edge H' + 1.
     - ``+test=reset_timings`` and every run with an hclk reset check that
       ``s_axis_tready`` does not rise from edge H to edge H' + 1
   * - E-4
     - low
     - An hclk reset that ends shortly before ``rst_n`` falls can leave a read
       after both resets returning a snapshot from before the clk reset.
     - The resets do not overlap there, and each gives the outcome of its own
       section. The interface description says so in section Both resets.
     - the interface description. ``+test=reset_timings`` makes only overlapping
       timings.
   * - E-5
     - low
     - The text did not say which snapshot a read returns around a clk reset. A
       handover that meets the change of ``settled_flag`` is acknowledged
       without a capture, so the last snapshot before the reset or the first
       after the wait may never reach hclk, and no bound was given.
     - The interface description states this and bounds the return of a
       snapshot loaded after the reset to 85 clk cycles after ``rst_n`` is
       first sampled high.
     - ``+test=clk_reset``, ``+test=overlap_reset`` and ``+test=reset_timings``
       hold reads to that window against the model
   * - E-6
     - low
     - The interface description said that the first configuration after a clk
       reset is put in force directly. It is put in force at the first stored
       block start, as the specification gives (also so in 1.0).
     - The sentence is removed.
     - ``+test=clk_reset``: beats before the first block start leave unchanged
   * - E-7
     - low
     - Found by reasoning. ``settled`` is a compare of the wait counter, and on
       its step from 15 to 16 the counter's bits can pass through 24, so the
       compare could glitch into the hclk synchronizer.
     - The compare is registered (``settled_flag``) before it crosses.
     - the sign-off check crossings, with ``settled_flag`` listed as the
       synchronizer's source
   * - E-8
     - low
     - In the ECO layout, six new hclk registers joined the one ungated hclk
       leaf beside them. Its latency rose, and hold from ``haddr[4]`` to
       ``read_index[2]`` at FF fell from above +7 ps to +4.3 ps.
     - The new registers of each leaf hang on a new leaf buffer of the same
       kind, fed from that leaf's own driver, so the start registers keep their
       latency.
     - the sign-off check slack on the ECO layout, item hold/func/FF (+6.6 ps,
       run release-1.1)
   * - P-1
     - medium
     - With all eight SRAM gate enables tied high, the locked testbench still
       passes 16 of 16 runs and the SRAM model says nothing, since every access
       is still enabled by ``ren_in`` and ``wen_in``. The power saving would be
       lost with no check in CI failing.
     - A project check (``signoff/check_sram_gates.py``) requires each SRAM clock
       pin to be reached from a clock gate of its own, through buffers only, with
       the gate's enable taken from the same source as the port's ``ren_in`` or
       ``wen_in`` and its test enable from ``scan_en``. It runs in CI on the
       synthesized and placed netlists and in the own checks on the final one.
       The four-state reset check now also requires, on every clk edge after
       reset, exactly one read clock and one write clock running, on different
       SRAMs. Both fail on a copy of the netlist with one gate's enable tied high.
     - ``make ci`` (step ci-sram-gates), ``make check-sram-gates``,
       ``make check-reset``, ``make own-checks-damaged``, and the sign-off goal
       on ``power_mw``
   * - P-2
     - low
     - The first draft of the SRAM model's clock check judged a rise off the
       grid at 0.1% of the period, below the simulation's 1 ps precision, so
       1 ps of skew between the two pins gave an error. A glitch set a wrong
       period, and the check used it from then on.
     - The check learns no period. It is in the simulation code of the
       two-port SRAM wrapper and holds each rise of the model's ``rclk`` and
       ``wclk`` to a rise of ``clk``. A rise while ``clk`` is low is an error
       at once. A rise while ``clk`` is high must be the pin's only rise in
       that clk cycle and come in the time step of the clk rise, which is
       judged at the next fall of ``clk`` or at the end of the simulation. RTL
       simulation has no delays, so no skew arises, and a stray pulse is
       reported. The netlists have no wrapper and run without the check.
     - ``+test=hclk_reset``, which ends with a scan shift at 10 ns with clk out
       of reset and functional traffic after both resets, and which the check
       of release 1.9 stops at 941 and 888 ps (run sram-scan-1.9);
       ``+test=overlap_reset`` and ``+test=clk_reset``; copies of the wrapper
       with a stray ``wclk`` pulse at a clk fall, a stray pulse in the high
       phase and a read gate on the inverted clock, each reported (run
       sram-check-faults); the sign-off check bench
   * - P-3
     - low
     - The clock check cannot see both pins of one SRAM inverted, or a pin a
       whole cycle late, because it relates the two pins only to each other.
     - The check of row P-2 holds each pin to ``clk``, so a pin on the falling
       edge is an error at once, whether one pin or both. A missing pulse or a
       pulse a whole cycle late still passes the check and is left to the
       testbench's compare with the model, which in the review failed every
       run with a gate held closed.
     - the copy of the wrapper with a read gate on the inverted clock (run
       sram-check-faults); the sign-off checks bench and mutants (a mutant
       inverting ``u_sram_1``'s write clock is caught, run release-1.10-block)
   * - P-4
     - low
     - The enable timing text rested on unstated conditions: the tree reaching
       each gate early, the edge rate at the SRAM pin, whether the enable checks
       are timed in shift, and the ``scan_en`` change between shift and capture,
       which no mode times.
     - The specification's Clocking and test section states that the tree builder
       puts one buffer behind each gate, that the enable checks are timed in mode
       func, and that the run record gives their slack and the pins' edge rate,
       which the sign-off command holds, with the pulse width, to the Liberty
       limits. The interface's Scan section asks for ``scan_en`` to be
       settled one clk period around the capture edge.
     - the sign-off checks slack and electrical, ``make check-clocks`` (SRAM pin
       rule), run spin-1
   * - P-5
     - low
     - "On every clk edge, reset included, exactly one bank is read and another
       written" did not hold before the reset has acted, when the selects are
       unknown, or in scan shift, when all eight pins rise.
     - The text now says from the first reset edge on, outside scan shift. The
       four-state reset check now samples the eight SRAM clock pins while clk is
       high on every edge after reset, and fails on an unknown pin.
     - ``make check-reset`` on the synthesized and final netlists
   * - P-6
     - low
     - The saving of 17.2 mW was a subtraction that left out the eight new gates
       and the buffers that the tree adds behind them.
     - The run record of release 1.2 gives the measured ``power_mw`` and the
       gates' and buffers' own power.
     - the sign-off check power, run spin-1
   * - P-7
     - low
     - The count of clock gates in the specification (58) was not the netlist's.
     - The final netlist has 62 clock gates: 53 of release 1.1, the eight SRAM
       gates and the gate of the settings delay lines.
     - the final netlist of run spin-1
   * - Q-1
     - medium
     - ``scan_en`` was held constant in both sign-off modes, by case analysis in
       the func and shift constraints. Its tree to the scan enables of the 2,872
       chained flip-flops and the 62 clock gates was timed in no mode, and
       neither was its fall from shift into capture or its rise back.
     - In mode shift ``scan_en`` is free and ``test_mode`` stays constant. The
       shift budget of 3 ns at 10 ns times it at SS and FF into every scan
       enable and every clock gate's test enable. The crossing bounds between
       clk and hclk are set between the two clocks' registers, so that they do
       not cover ``scan_en``'s paths into the hclk chain. The functional paths
       that this opens in shift meet at 10 ns. The crossings between the clocks
       keep the max bound of mode func in shift, and their hold is timed there
       and repaired by the flow, since both clocks are in phase in shift and
       capture.
       The interface's Scan section states the budget, and the hand-off SDC of
       mode shift carries it.
     - the sign-off check slack in mode shift, and the ``scan_en`` lines of the
       views' read-back, runs release-1.10-block, release-1.10-compact,
       release-1.10-fast and release-1.10-sp; the crossings' hold in shift
       failed on the four layouts of release 1.8 (runs shift-hold-1.8-block,
       -compact, -fast and -sp)
   * - Q-2
     - low
     - No release had a spare cell, so any fix after the masks are made would
       need new base layers, however small. The 1.1 change needed 9 registers
       and 32 gates in one unit.
     - 53 clusters of 16 spares and a tie cell, placed and fixed before global
       placement by the plan of the specification's section Spare cells, with
       their map among the hand-off views.
     - ``make ci`` (step ci-spares), ``make check-spares``,
       ``make own-checks-damaged``, the spare map of ``make views``, run
       release-1.3
   * - S-1
     - high
     - With three inverters and one AO22 a cluster, a 1.1-sized change did not
       fit around the tracking loop: 5 clusters lay within reach of its
       registers on the trial layout, with 15 inverters for 17 and 50 logic cells
       where the decomposed gates need 56. Six clusters did not fit either.
     - The cluster now holds four INVx2 and two AO22x2 (17 cells). On the
       rebuilt trial the change fits in every unit's neighbourhood, the tracking
       loop's included, by the review's search. The share rises to 3.3% of the
       placed cells, for which the specification gives the reason.
     - the review's fit search on run spares-mix, ``make check-spares`` (count
       and kinds), run release-1.3
   * - S-2
     - high
     - The distance table mixed rise and fall edges, ignored the slower edge into
       the spare and the spare's own input capacitance, and so underestimated
       the added delay: a scan flip-flop into a NAND2x2 at 11 µm adds 38.0 ps,
       not about 26 ps, and every pairing fits within 5.5 µm at +26.7 ps.
     - ``runs/spare_distance.py`` pairs the edges, carries the slew and loads the
       spare's input. The specification no longer claims that every pairing fits
       at D. It gives the slack that a path needs to take a spare at each
       distance (38.0 ps at 11 µm and 46.6 ps at 15 µm from a scan flip-flop),
       and the flow repairs setup to a 10 ps margin, so that more paths have it.
     - ``runs/spare_distance.py``, the sign-off check slack, run release-1.3
   * - S-3
     - medium
     - Far-zone endpoints just above the zone line had +22.4 ps, less than a
       15 µm spare needs.
     - The near zone is set before placement, when no slack is known, so the line
       stays. The specification states that a change on a path with less slack
       than the table asks for takes a nearer or stronger spare. With the setup
       margin the worst slack of the release is +34.5 ps.
     - the sign-off check slack, run release-1.3
   * - S-4
     - medium
     - A spare flip-flop cannot serve a lane register: only 6 to 16 of a stage's
       bits have one in their own column, and a lane register moved onto its
       nearest spare failed the slice check in both cases tried.
     - None in the layout: the spares keep out of the slice rows, as the slice
       placement requires. The specification states that a register added to a
       lane needs new base layers.
     - the slice check, run release-1.3
   * - S-5
     - medium
     - The checks recognised spares by name only, so a spare taken by a change and
       put into a chain failed the scan checks, while a taken spare left out of a
       chain passed.
     - A change lists the spares that it takes in ``flow/spares_used.txt``. The
       spare check leaves those out of its tie, output, scan and distance rules,
       and both scan checks require a listed flip-flop to be in a chain. The
       integration notes name the cluster's BUFx4 as the clock buffer of a new
       register where a leaf's latency must not change.
     - ``signoff/scan_shift.py`` fails on a list that names a spare left out of
       the chains (seen once), ``make check-spares``
   * - S-6
     - low
     - The plan gave no capacity for several changes at once. With the first mix
       the block held at most 9 changes of the 1.1 size.
     - The specification states the capacity of the new mix: 106 spare
       flip-flops, enough for 11 changes of 9 registers, logic for at most 12,
       and one change near the tracking loop.
     - the specification, section Spare cells
   * - S-7
     - low
     - The sign-off record failed on cell area, since the spares add 119.8 µm²,
       and the plan's shares were taken against the area without the spares.
     - The record is renewed with the spares in, and the shares are given with
       the spares counted in.
     - the sign-off check record, run release-1.3
   * - S-8
     - low
     - The cell reach in the plan (1.73 µm) was not the script's (1.593 µm).
     - The specification quotes the reach that the placement script prints for
       the new cluster, 1.67 µm.
     - the flow log of the placement, run release-1.3
   * - S-9
     - low
     - The plan gave no reason for cells that serve no function.
     - The specification states that the spares are there so that a later fix
       needs no new base layers, and the size and area figures count them apart.
     - the specification, section Spare cells; ``runs/layout_figures.py``
   * - C-1
     - high
     - The most crowded region, south of SRAM1 and SRAM2 (94% in the block), was
       only scaled with the averages. Its SRAM traffic does not shrink, and with
       the logic's demand rising by about 1.08 it projects to 102 to 105%. The
       derivation planned no relief.
     - The derivation states the projection, a pass mark at global route (no
       overflow after repair and the region at 100% or less) and the relief in
       turn: a partial placement blockage over the band, smaller slice gaps and a
       layer adjustment. At global route the trial's most crowded region was
       south of SRAM1 and SRAM2 at 93%, and no edge was short of tracks, so none
       was needed.
     - the global route of run compact-trial and of the release run
   * - C-2
     - high
     - The group moves 67.5 M5 pitches against the block, so the M5 tracks cross
       the SRAM pin edges at other places, which the M5 obstruction (0.037 to
       0.1 µm inside the edge) was not drawn for. A via on a pin more than
       0.001 µm inside the edge brings its M4 pad within 0.024 µm of the macro's
       M4 supply rects, on 77 of the 210 signal pins of each macro.
     - A new own check, ``signoff/check_sram_access.py`` (``make
       check-sram-access``), measures every M4 via pad and wire of the signal
       nets at the pin edges against the macro's M4 supply rects and
       obstructions. In both outlines no via landed on a pin inside the edge
       (the M4-M5 vias at the pin edges lay 0.05 to 0.06 µm outside it), and the
       nearest shape lay at the spacing, 0.024 µm. The check fails on a layout with one via added 0.02 µm inside an
       SRAM1 pin (``make own-checks-damaged``). The group was not moved.
     - ``make check-sram-access`` on the final layouts of run compact-trial, of
       release 1.3 and of the release run
   * - C-3
     - medium
     - The routing usage was scaled by the core area alone, but M2 to M4 have no
       tracks over the macros: their capacity scales by 0.872, not 0.889, which
       gives about 34.3% on M3 and 29.8% on M4.
     - The derivation scales each layer with its own capacity. The trial used
       24.48% overall, 33.65% on M3 and 30.28% on M4.
     - the global route of run compact-trial
   * - C-4
     - medium
     - The slice gaps are sized at the script's density of 0.6 while the core
       averages about 73%, which narrows the band between the last slice stage
       and the SRAM keep-out from 11.8 µm to 5.8 µm. The reviewer's count of the
       top stage's rows differed from the script's by two rows.
     - None in the flow: the gaps set the stages' spacing, and the placer fills
       them at its own density. The derivation gives the row count of the last
       stage (4 + 4 + 2 + 4 + 98 = 112, from the script's log), names the band
       and judges it at global route, where the trial's most crowded region
       reached 93%.
     - the slice script's log and the global route of run compact-trial
   * - C-5
     - medium
     - Tap columns meet four slice bits of one row parity in the compact outline
       (two in the block), and the reviewer took a stage to have two rows.
     - None in the flow: each stage has four rows, and a displaced bit takes the
       stage's second row of its parity. The derivation says so. All 240 lane
       registers were placed in their columns and passed the slice check after
       routing.
     - the slice check on the final layout of run compact-trial and of the
       release run
   * - C-6
     - medium
     - The M9 pairs would land 1.15 µm differently on each macro if their phase
       were counted from the core edge, and the pair count falls from 54 to 51.
     - The grid script takes the phase from SRAM0's place by query, and the
       derivation says so and gives the counts (51 supply pins a rail against
       54).
     - the sign-off grid and ir checks of run compact-trial (51 pin shapes a
       rail)
   * - C-7
     - medium
     - The placer's target density was not derived; the placer counts 53 to 64%
       in the compact core against the kit's default of 0.60.
     - The derivation states that the density setting stays at the block's 0.62
       and that the flow raises the placer's target to its own count where that
       is higher (0.67 against a count of 66.4% in the trial).
     - the global placement log of run compact-trial
   * - C-8
     - low
     - The drop factor is 1.18, not 1.13, since the SRAMs' current stays and only
       the logic's is drawn from a smaller area.
     - Corrected to about 0.22%. The trial dropped 0.187%.
     - the sign-off ir check of run compact-trial
   * - C-9
     - low
     - The 72.8% counts the hold buffers in the channels but not the channels'
       area, and the hold-buffer figure counts 144 inputs per macro of which 77
       are tied.
     - The derivation calls 72.8% an upper bound (about 68.8% without those
       buffers) and the 105 µm² an upper bound.
     - the specification, section Compact outline
   * - C-10
     - low
     - No spare may stand in a channel, so a register in a channel above about
       y = 52.7 µm would be more than 15 µm from every spare.
     - The derivation states it. The channels' blockages keep the logic out, and
       the spare check measures every register: the trial's largest distance
       was 13.58 µm in the far zone.
     - the spare check on the layouts of run compact-trial and of the release run
   * - C-11
     - low
     - Figures: 36.99 µm of full rows below the keep-out, not 37.14; pins 20 or
       21 M5 tracks apart; nine sites are 0.486 µm, not 0.504; the flip-flop gap
       after snapping; the block's taps 47.6 µm², not 49.
     - Corrected in the derivation, where they appear.
     - the specification, section Compact outline
   * - C-12
     - low
     - Counted with the spares, the floorplan utilization would read about 61.8%
       and fail 60% ± 1; the derivation did not say what the check counts.
     - The derivation states that the check reads the floorplan, before the
       spares are placed. The trial read 60.16%.
     - the floorplan check of run compact-trial
   * - C-13
     - low
     - The derivation did not say which configuration holds the compact outline,
       its 60% and its cluster count.
     - The derivation names ``signoff/tarawa_pnc_compact.toml`` with its goals,
       and the floorplan and spare checks' figures for each outline.
     - the specification, section Compact outline
   * - G-1
     - medium
     - The trial of the recovery pass ran a first form of the script, without the
       hold repair and the antenna repair that the committed one has, so its
       figures did not cover the committed flow. 1,801 cells were resized after
       the last hold repair.
     - The committed script was run in full (run spin-1.5-fast): setup +21.0 ps,
       hold +7.8 ps at FF, SLVT 26.3% and 27.2%. The derivation quotes both runs
       and says which script made each.
     - runs spin-1.5-fast and release-1.5-fast, sign-off slack
   * - G-2
     - medium
     - The derivation said that the recovery pass only turns SLVT cells to LVT and
       sizes cells down, and expected most of 3,909 SLVT cells back. The trial's
       log shows 404 cells sized up, 163 down, 1,234 changed in threshold voltage
       and 189 cones rebuilt; the final SLVT count fell by 1,195 cells, which left
       183 cells under 28% on the function's count.
     - The derivation states the pass's moves, the gain of about 1,200 cells and
       the cells in hand. The rebuilt cones are covered by the equivalence of the
       final netlist with the RTL, which ``make signoff`` runs.
     - the SLVT check and ``make equivalence-final`` of run release-1.5-fast
   * - G-3
     - medium
     - The spare shares came from the 1.3 layout retimed at 888 ps, while the
       recovery pass gives back the slack above the 10 ps margin, against the
       reason that section Spare cells gives for that margin. The shares on the
       grade's own layout were not measured.
     - Measured on the layout of run spin-1.5-fast: every ``clk`` endpoint has the
       20.9 ps of a spare 3 µm from a scan flip-flop, 98.5% the 38.0 ps of 11 µm
       and 97.3% the 46.6 ps of 15 µm. The derivation gives these figures.
     - ``runs/grade_paths.py`` on the layout of run spin-1.5-fast
   * - G-4
     - medium
     - The clock tree's on-chip variation was missing from the causes. On the
       worst path the clock pins arrive 0.7 ps apart, but the 5% derates on the
       unshared part of the tree cost 18.7 ps after reconvergence; over the 79
       misses that term averages 18.2 ps and exceeds 77 of the misses, so useful
       skew cannot remove it.
     - The derivation lists the tree's variation as a cause, with a shorter tree
       or a later parting point as its levers. No step was needed: the grade's
       tree came out 9.7 ps shorter (170.5 ps) and setup met.
     - the specification, section Speed grade; sign-off clocks and slack of run
       release-1.5-fast
   * - G-5
     - low
     - The SRAM enable margin was quoted at the macro's read-enable pin
       (+234.4 ps); the SRAM clock gates' enable checks, which section Clocking
       and test is about, have +181.2 ps at worst.
     - The derivation quotes the gates' figure.
     - the specification, section Speed grade
   * - G-6
     - low
     - The SLVT shares called "at global route" were read from the final layout,
       and the flow's global-route report is written before the recovery pass, so
       it never shows the pass's effect.
     - The derivation calls them final shares and takes the slack after the pass
       from the flow's log.
     - the specification, section Speed grade
   * - G-7
     - low
     - The retimed figures came from two runs, one whose power check failed with
       the workload at 0.941 ns, and 27.35 mW was written as 27.36 mW.
     - Run grade-retime was run once more with the committed configuration,
       with the slack, clock, power and drop checks, and the figure corrected.
     - run grade-retime
   * - G-8
     - medium
     - Found by reasoning after the review: ``hclk`` stays at 5 ns, so at 888 ps
       the crossing bounds that the interface states in clk cycles grow (write
       to the clk copy 30.5 cycles against the stated 30, snapshot age 49.0
       against 47, ready after ``hresetn`` 15.3 against 15). The locked
       testbench holds the block's counts and the sign-off command runs it at
       941 ps, so no run showed the grade's. The readback's 24-cycle wait after
       a clk reset shrinks from 24.5 ns to 23.1 ns.
     - The interface gives the grade's counts (31, 50, 81, 27, 16). The
       specification, section Speed grade, shows that the 24-cycle wait still
       covers a capture begun before the reset (20 ns needed). ``make
       bench-period GRADE=fast`` runs the testbench's twelve runs on the RTL at
       888 ps: all passed, with ``s_axis_tready`` 15 cycles after ``hresetn``,
       at the testbench's bound of 15; it failed, as it must, on the RTL with
       the readback's wait removed.
     - run bench-888
   * - S6-1
     - medium
     - The trial's SLVT share was 28.5% of all logic cells and 29.4% of the
       function's (7,777 SLVT cells, 145 and 369 over the limit), while the plan
       expected it only near the limit.
     - The plan states the trial's figures and keeps the speed grade's recovery
       pass as the fix. It was not needed: run sp-1, the first build from the
       committed scripts, whose synthesis saw the SRAM derate that the trial's
       did not, gave 25.1% and 25.9%. The cause of the 3.4 points between the
       two builds was not isolated, so the share is a watched figure.
     - ``make check-vt`` on run sp-1 and on the release run
   * - S6-2
     - medium
     - The trial's worst hold at FF was +5.4 ps on SRAM3's write data, behind
       one inverter and no hold buffer; the flow's hold repair at global route
       had estimated it at +8.8 ps, so the plan's first fix was the step already
       run. SRAM2 and SRAM3 were the tight banks, not the outer ones.
     - The plan names the banks and the cause and plans a hold repair on the
       routed database at 10 ps. Run sp-1 gave +10.5 ps on the write data at FF
       (SRAM2), +17.2 ps on the address and +6.8 ps for the whole design, on a
       scan link, so the repair was not added.
     - sign-off hold at FF and ``runs/sram_paths.tcl`` at FF on run sp-1
   * - S6-3
     - medium
     - The trial contradicted the plan's clock figures: clk sinks from 159.7 to
       180.9 ps at SS, the stream port registers 20.1 ps apart, and SRAM2's and
       SRAM3's pins about 1 ps before the earliest flip-flop, which the clock
       check fails.
     - The plan states the trial's figures and adds the risk with its fix. Run
       sp-1 gave flip-flops from 169.1 to 181.1 ps at SS with the SRAM pins at
       174.1 to 178.5 ps, 93.9 to 105.5 ps and 102.3 to 103.8 ps at FF, and a
       port skew of 5.5 ps at SS in the sign-off clocks check, so the upsizing
       was not extended.
     - ``make check-clocks`` and the sign-off clocks check on run sp-1
   * - S6-4
     - medium
     - The single-port abstract draws its M4 obstruction over the whole macro,
       pins included, so the SRAM access check as defined would flag all 500 M4
       wires that reach the pins.
     - The rule is stated for both macros: the obstruction counts from the
       supply rects' 0.048 µm inward, and a wire inside its pin's shape is
       legal. The check applies it and passes on run sp-1 (598 shapes, nearest
       0.024 µm), and fails on a via pad 0.005 µm from a supply rect.
     - ``make check-sram-access``; own-checks-damaged with ``SRAM=sp``
   * - S6-5
     - low
     - Figures: the block's ``wen_in`` is +533.0 ps, not the +287.4 ps of
       ``ren_in``; the read data risk gave +165 ps against the table's +150 ps;
       utilization compared the script's count with the check's; 3,395.6 µm² of
       cells, not 3,402.3; channel rows 20.79 µm after snapping.
     - Corrected in the plan. ``runs/sram_paths.tcl`` reports the read and the
       write select apart.
     - the specification, section Single-port SRAMs
   * - S6-6
     - low
     - The plan said every target was the block's, but the floorplan check holds
       the derivative to 57%, not the block's 53%.
     - The plan names 57% ± 1 as the derivative's own floorplan target, as the
       compact outline has 60%. The check read 56.95% on run sp-1.
     - the floorplan check in CI (``ci-sp-floorplan``)
   * - S6-7
     - low
     - SRAM1 moves 8.36 µm west of the block's; only SRAM2's west edge stays. The
       strap phase survived only because 8.36 µm is four pitches.
     - The grid takes its phase from SRAM2's west edge, which stands at 59.954 µm
       in both parts. The block's, the compact derivative's and the grade's
       floorplans are byte for byte the same with the change.
     - the drop-in check's supply pins; the released parts' final DEFs
   * - S6-8
     - low
     - The section Ring buffer says the gates do not open in reset, while this
       plan has banks 0 and 1 clocked on every edge in reset.
     - Both hold: reset does not force a gate open, and the selects in reset
       open those two. The plan says so, and the four-state reset check's
       single-port form wants exactly two macro clocks per edge after reset, on
       the banks with ``ce_in`` high, one of them written.
     - ``make check-reset`` with ``SRAM=sp``
   * - S6-9
     - low
     - The plan gave no cluster count, and the tracking loop moves north (y 22 to
       38 µm in the trial), where only 4 clusters lay wholly within 11 µm of its
       registers by the reviewer's count, against 5 that the spare plan needs.
     - The plan gives 47 clusters, which the spare check holds.
       ``runs/spare_reach.py`` counts 5 clusters wholly within 11 µm of the
       loop's registers on run sp-1, as on the block.
     - ``make check-spares``; ``runs/spare_reach.py`` on run sp-1
   * - S6-10
     - low
     - 35 VSS pin shapes of the derivative's abstract end 0.031 µm from the
       block's, so the drop-in check as described fails on a sound derivative.
     - The drop-in check allows 0.031 µm at a strap's end for this part alone
       (``--strap-ends``), prints each such pin, and still fails on a stream pin
       moved by one M5 track. Release 1.7 makes those ends the block's and
       removes the allowance (rows S7).
     - ``make check-dropin SRAM=sp``; own-checks-damaged with ``SRAM=sp``
   * - S7-1
     - medium
     - The plan said that no V8 cut could stay under the block's strap end. Four
       cuts moved 0.031 µm south (y 77.709 to 77.749 µm) keep the 0.02 µm M9
       end enclosure inside 77.769 µm, if the stack's M8 pad grows by as much,
       so the 10 stacks need not be removed.
     - The plan gives both ways and keeps the removal, which leaves M8 as it
       was: the script found every removed via's M8 enclosure inside the M8
       that stays, and changes no M8 wire.
     - the ECO log (``ECO-0111``); sign-off frozen on run sp-eco-1
   * - S7-2
     - low
     - The removed stacks are the middle five of each channel, so the top rail's
       nearest stacks there stand 12.54 µm apart, and the plan's claim of a
       drop within 0.01 points of 0.23% was not shown.
     - The claim is replaced by the measured drop. The die's worst stays
       1.603 mV (0.229%, at SRAM1's supply pin, as in run sp-1), and the worst
       VSS drop in the west channel's top row rose from 0.148 to 0.696 mV.
     - sign-off ir on run sp-eco-1
   * - S7-3
     - medium
     - The target rule had no meaning where an abstract gives a strap several
       rectangles (say, one for each via landing) or a rectangle that only
       partly overlaps it.
     - The block's abstract gives one rectangle a strap, 54 for VSS and 54 for
       VDD. The script stops where a strap matches none or more than one of its
       net's rectangles by x extent, or the counts differ, and after the change
       where any M9 shape of either net reaches outside its rectangle or the pin
       shapes differ from the block's.
     - eco/supply_pins.tcl (messages ECO-0104 to ECO-0108); ``make check-dropin
       SRAM=sp``
   * - S7-4
     - low
     - Nothing in the plan checked M8 outside the removed vias, and a trimmed M8
       pad could fall below M8's minimum area.
     - The sign-off configuration freezes every layer below M8. It counts a
       removed via on M8, since the via holds its M8 enclosure, so M8 stays
       free, and the script instead checks that the M8 that stays covers every
       removed enclosure (all 10 were covered) and stops on any changed wire off
       M9. No M8 wire changed, so no pad was trimmed.
     - sign-off frozen and drc on run sp-eco-1
   * - S7-5
     - low
     - Freezing the ports would fail on supply pins changed on purpose, and a
       drop-in check of every pin shape would fail on supply shapes below M9
       that the target does not cover.
     - The frozen table keeps the ports (names and directions) and pin order,
       not the pin shapes. Both abstracts draw the supply pins on M9 alone, so
       the drop-in check compares every shape of them.
     - sign-off frozen; ``make check-dropin SRAM=sp``
   * - S7-6
     - low
     - The plan's drop of 0.23% named no run.
     - It names run sp-1.
     - the specification, section Single-port SRAMs
   * - ID-1
     - high
     - The start is a rebuild, and a netlist that synthesis gives byte for byte does
       not by itself give the released layout, so the change could be routed on base
       layers that were never released.
     - The stage stops unless the start's final DEF has the md5 of its release run
       (release-1.3, release-1.4-compact, release-1.5-fast, release-1.7-sp). All four
       starts matched.
     - ``make id-eco`` for each part; run record "Release 1.8"
   * - ID-2
     - high
     - The ID register was added to the released RTL behind a define, where an ECO
       keeps the frozen RTL as it is and makes its RTL change a patch applied to a
       copy.
     - ``rtl/`` is the released RTL again. The change is ``eco/id_register.patch``,
       applied by ``make id-rtl`` to a copy of the AHB-Lite slave in ``build/id_rtl``,
       and the design files of release 1.8 name the copy. The testbench's additions
       stay in ``tb/``, since they only add checks and also hold the released RTL (0x18
       reads zero without a part name).
     - sign-off bench, rtl and equiv on each part; ``signoff/tarawa_pnc.toml`` bench on
       the released RTL
   * - ID-3
     - medium
     - The start of each part was given three ways, "the part's 1.7 DEF" seemed to
       exist for the single-port derivative alone, and whether the compact derivative
       shares the abstract was not said.
     - The plan gives a table of the four starts with their build commands and DEF
       md5s. Release 1.7 rebuilt the other three unchanged, so each part has a 1.7
       layout. The compact derivative has an abstract of its own. METAL counts the
       metal layers that carry ID.
     - the specification, section Metal-only change of release 1.8
   * - ID-4
     - high
     - The term takes the read-index registers' inverted outputs on trust. With a
       register stored inverted, the decode would find index 1 and ID would answer at
       0x04; a port driven through an inverter or a read-data net with other loads
       would also break it.
     - The stage reads each bit's polarity from the start's register record and stops
       unless all three are kept with an inverted QN (ECO-212, ECO-213). It also stops
       unless it finds one register a bit (ECO-201), a buffer at each changed port
       (ECO-204) and no other load on the buffer's input (ECO-214). That index 6 reads
       zero in each start rests on the equivalence of each final netlist with the new
       RTL and the testbench on it.
     - ``make id-eco``; sign-off equiv, rtl and gatesim on each part
   * - ID-5
     - medium
     - The binding rule could pick spares away from the read mux, gave no wire lengths
       and no tie-break, while the committed list of taken spares must come out the
       same at every rebuild.
     - Ties go to the gate first in the term and the spare first in the database. The
       run record gives each taken spare's distance from its neighbours' mean and the
       length of every new net.
     - run record "Release 1.8"; ``make id-eco`` compares the list with the committed
       one
   * - ID-6
     - medium
     - One shared NOR2x2 and an AO22x2 a bit, its inputs joined in pairs, would take 1
       + n spares and no AOI21x1 or OAI21x1, where the synthesized term takes 3n, and
       the figure of three a bit came from few runs.
     - Not taken: the mapping is to come from synthesis, which joins no inputs, and the
       spares left still meet the plan's distances (row ID-7). The cost table names the
       three syntheses that it comes from.
     - spare check on each final layout
   * - ID-7
     - high
     - A cluster holds one AOI21x1 and one OAI21x1, and the lattice puts the next
       cluster about 25.7 µm away in the far zone and 17.7 µm in the near one, so
       taking the nearest would break the plan's distances and fail the spare check.
     - It did on the trials of the speed grade (an OAI21x1 14.3 µm from a register,
       against 11 µm) and of the single-port derivative (an AOI21x1 13.2 µm, a NOR2x2
       13.1 µm). The binding now passes over every spare that a register needs. The
       spare check passes on all four final layouts and gives the spares left by kind
       and zone. Whether a 1.1-sized change still fits near the register unit was not
       worked again.
     - spare check in ``make own-checks-final`` on each part
   * - ID-8
     - medium
     - METAL stepping by one in binary must clear bits, which an OR term cannot do, and
       the testbench's expected METAL had no source apart from the define.
     - A later step synthesizes the term for the new value and returns the old term's
       spares to their ties before it binds the new one. The testbench and the model
       hold METAL and BASE to the specification's 0, not to the define.
     - the specification, section Identification; testbench
   * - ID-9
     - medium
     - The interface did not say what 0x19 to 0x1B, 0x1C and the higher addresses read,
       what a sub-word read returns, or what ``hrdata`` shows outside a read's data
       phase and in reset.
     - The interface description gives them: ``hsize`` is not decoded, so a byte or
       halfword read returns the word, 0x18 to 0x1B read ID and 0x1C to 0xFC zero, and
       ``hrdata`` is zero outside a read's data phase and while ``hresetn`` is low. The
       testbench reads ID in the cycle after each write to it and in the first hclk
       cycle after ``hresetn`` rises, at 0x18 to 0x1B in turn.
     - the interface description, section AHB-Lite slave; testbench
   * - ID-10
     - medium
     - The plan gave no figure for the ``hrdata`` paths before and after, ignored hold
       at the ports, and set no bound on the neighbours that the router may move.
     - The run record gives setup at SS and hold at FF on the changed bits before and
       after for each part. Each configuration holds ``nets_rerouted`` to the nets that
       the change touches, so a moved neighbour fails the run.
     - run record "Release 1.8"; sign-off goals
   * - ID-11
     - high
     - The plan named no mask layer that may change, and froze the supply only on V7 to
       M9, while its wiring also runs on M1 to M7.
     - A layer-by-layer comparison of each start's GDS with its final one
       (``runs/gds_layers.py``) gives the layers that changed: M2 to M5 and V1 to V4
       on the block, the compact and the single-port derivative, and M2 to M7 and V1
       to V6 on the speed grade, whose second OAI21x1 lies 22 µm away. M1, V0, the
       base layers and V7 to M9 are the same. The DEF's special nets, components
       and pins are the same in each start and final layout, so the supply wiring
       stays on every layer.
     - run record "Release 1.8"; sign-off frozen
   * - ID-12
     - medium
     - Rip-up was unbounded and could move clock wires, and the plan named only the
       spares' dont_touch marks.
     - ``nets_rerouted`` is held to the touched nets (row ID-10), none of them a clock
       net, and clock_tree stays frozen. The tie nets' marks are lifted and set again
       with the spares', and the new nets are not marked.
     - sign-off frozen and goals
   * - ID-13
     - high
     - The sign-off DRC checks only the windows that it draws, and antennas were not
       addressed, though with no cell added no diode can be.
     - The sign-off DRC ran with further seeds (1 to 5 on every part, 6 to 10 on the
       speed grade and the single-port derivative), all passing, until the drawn
       windows held every window of every changed net (``runs/drc_nets.py``). The
       kit has no antenna rules, the router's own antenna check found none, and the
       router left no violation.
     - run record "Release 1.8"; sign-off drc and routing
   * - ID-14
     - medium
     - The Spare cells section named one list of taken spares and said the method had
       not been run, while the plan named a list for each part and rested on unrecorded
       trials.
     - The Spare cells section names the part's list and release 1.8 as the method's
       first use. ``make id-eco`` stops where the spares taken differ from the
       committed list. The trials are in the run record.
     - the specification, section Spare cells; run record "Release 1.8"
