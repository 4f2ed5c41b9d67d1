Whole sign-off runs
===================

The sign-off command was run whole twice on the full-size layout, in both modes
(func and shift) at the slow, typical and fast corners, and once more by
``make signoff`` from a clean checkout.

First run
---------

The first run, on the layout with the 5 ps hold margin and the SLVT price of 0.3,
failed four checks::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]]
                 what = "constant_output": hreadyout, hresp
            fail unread_input: 27 unread inputs not listed under [[allow]]
                 what = "unread_input": haddr[0], haddr[1], hsize[0], hsize[1], hsize[2] and 22 more
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=clk_reset of tarawa_pnc_tb does not pass
                 on the RTL as Yosys reads it: BENCH FAIL: watchdog after 100000 ns
    FAIL  gatesim      20 of 22 items passed
            fail synth/test=clk_reset: fails from seed1, seed2, seed3, ones
            fail final/test=clk_reset: fails from seed1, seed2, seed3, ones
    ERROR record       runs/signoff.csv has no row for tarawa_pnc: run once with --record

The structure items are real and expected. The AHB-Lite slave has no wait states
and always answers OKAY, and it decodes neither haddr[1:0] nor hsize, nor the
hwdata bits of no register field. They were listed under [[allow]] with that
reason. The clk_reset failures came from a testbench change that was still being
written when the run read the working tree (its cases and its testbench did not
match yet), not from the design, and passed once the change was complete. The
record had never been written. The own Vt check on the same layout failed at
29.1% SLVT, which run slvt-leak-price answered.

Second run
----------

The second run, on the layout with the SLVT price of 0.45, recorded its figures
in runs/signoff.csv and passed::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tarawa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ============================
figure                     value
=========================  ============================
setup slack, func, SS      +26.1 ps
hold slack, func, FF       +7.0 ps (+20.5 at SS)
setup slack, shift, SS     +799.8 ps
hold slack, shift, FF      +7.0 ps
clock skew, all registers  19.4 ps
port-register skew, SS     10.2 ps (limit 47.1)
clock slew, TT             31.5 ps (limit 60)
static IR drop             0.38% on VDD and VSS (limit 3%)
power                      44.5 mW (33.4 mW in the SRAMs)
placed cells               25,964 (23,392 synthesized)
utilization, final         55.8%
router violations          0
DRC                        0 (101,101 stock markers in 17 rules, not judged)
coverage                   99.9% of lines, 99.8% of branches
mutants                    29 of 30, 20 of 20 in control logic
=========================  ============================

The sign-off command counts cells without the 1,632 tap cells and the
synthesized cells without the four SRAMs, so its 25,964 placed cells and
3,615 µm² are the flow's 27,596 cells and 3,662 µm² of run slvt-leak-price, and
its 23,392 synthesized cells are the synthesis report's 23,396.

The IR drop is the block's own, fed at its 54 M9 strap pins on each net, and the
SRAM timing and power rest on the macro's typical-only views, so those figures
are estimates. The one surviving mutant inverts an SRAM's write clock, which
moves the write to the falling edge. The write register holds still for the
whole cycle and the read bank never equals the written one, so no port shows
the change in a simulation without delays.

Not checked by these runs: the DRC deck ran on 36 of the die's 96 windows, as
the command draws them, and no device was extracted for LVS, because the kit has
no LVS deck. The project's own checks ran on the same final layout
(``make own-checks-final``, 5 passed), and the slice check passed on the routed
DEF with all 240 lane registers in their columns and bit order. The frozen
outline, set in the flow's configuration after these runs, rebuilt a
byte-identical final DEF.

Clean checkout
--------------

Run signoff-clean is ``make signoff`` from a clean checkout of commit 234aeeb,
with the frozen outline. It rebuilt the flow from synthesis to GDS, and its
final DEF is byte-identical to the one above. The sign-off command passed with
one check more than the second run, because the record check now compared the 15
figures with runs/signoff.csv and found each within its tolerance::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tarawa_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (5 passed) and the slice check (240 registers) passed
on the same layout, and every figure in the table above is unchanged.

The same was repeated from a clean checkout of commit d9b57cc (run
signoff-clean-2), after the clock-tree check was changed to read the flow's
parasitics and the documents were corrected. It gave the same verdict, 29 checks
passed, with the own checks (5 passed) and the slice check passing, in 7 minutes
39 seconds on 8 threads from synthesis to the last check.

Once the project's faults were listed (three patches that plant the second
review's faults, each caught by the testbench), the run was repeated from a
clean checkout of commit ea545ee (run signoff-clean-3): SIGNOFF PASS with 30
checks, the faults check among them, and the own checks and the slice check
passing, in 7 minutes 6 seconds.
