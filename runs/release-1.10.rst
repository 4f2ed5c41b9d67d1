Release 1.10
============

Release 1.10 mends two faults that release 1.9 left or made: STATUS went
unknown in four-state simulation after a clear in the first hclk cycle after
the power-up reset, and the SRAM clock check stopped legal simulations after a
change of clock period and no longer reported a stray rise. The first changes
the RTL, so every part is laid out anew and takes the ID register again by its
metal-only change, with BASE at 2. The second changes no layout.

STATUS clear after a first-cycle write
--------------------------------------

Release 1.9 decided whether a clear still waited for a snapshot load by
comparing each clear toggle with the configuration snapshot, which has no
reset. The snapshot's first load after power-up is on edge H' + 1, the edge on
which a write with its address phase on H' updates the toggle, so in four-state
simulation that write met an unknown snapshot and left the toggles unknown. The
snapshot, the clk copy, ``clear_seen`` and every status bit once set followed.
The slave now keeps one waiting flag per bit, reset with the toggles; a write
that inverts a toggle sets the flag, and the crossing's snapshot-load strobe
clears it. In two-state simulation the clears act as before. The hclk domain
gains three flip-flops, so its scan chain holds 127.

The project's four-state reset check now writes STATUS in the first hclk cycle
after the power-up reset, sets LATE and DROP with one block start, and reads
STATUS after each clear. On the synthesized netlist of the 1.9 RTL (run
reset-status-1.9)::

    read STATUS with LATE and DROP set: 0x0c = 0000000X
    reset check FAIL: 4 STATUS reads after the first-cycle STATUS write have unknown bits

On the mended RTL (run reset-status-1.10) the reads give 00000003, 00000001 and
00000000, and the check passes on the synthesized and final netlists of every
part in the release runs.

SRAM clock check
----------------

Release 1.9's check in the SRAM model learned a period from the pins. After a
rise off its own pin's grid it forgot the period, and the next pin to rise
twice set it again from its own interval, however many cycles that was, so a
scan at 10 ns followed by sparse gated pulses could stop a legal simulation. It
also took any rise off its grid as a change of period, so a stray rise went
unreported.

The check now holds each rise of an SRAM clock pin to a rise of clk and learns
no period. A rise while clk is low is an error at once; a rise while clk is
high must be the pin's only rise in that clk cycle and come with the clk rise,
which is judged at the next fall of clk or at the end of the simulation,
because in one time step the pin can rise before the clk rise is seen. A first
version in the model followed clk by an upward reference to the top, which the
sign-off's own read of the model refused::

    error model/fakeregfile_128x64: the model cannot be read: %Error: rtl/macro_models/fakeregfile_128x64.v:39:20:
        Can't find definition of scope/variable: 'tarawa_pnc'

and a version bound to the model from the testbench broke the sign-off's rule
that the bench does not reach inside the design (``fail bench/inside``). The
check is therefore in the two-port SRAM wrapper's simulation code, like the
single-port wrapper's one-access rule, and runs in RTL simulation only. The
synthesized netlists are byte-identical with it.

The ``hclk_reset`` run now ends with the sequence that stopped the old check:
both resets, 811 idle clk edges, 520 shift edges at 10 ns with the write
address counting to 305, bank 3's only read on the first functional edge, an
hclk reset, and a clk reset that lets bank 3 be written once, at 384, before
it is read again from write address 178. With the model of release 1.9 (run
sram-scan-1.9)::

    fakeregfile_128x64.v:90: rclk rose at 8245271, off the grid of the wclk rise at 8072127 (period 247483)

and at 888 ps with a period of 233,544 ps. With release 1.10 all twelve runs
pass at 941 and 888 ps, and in the sign-off bench (run sram-scan-1.10). The
sign-off's gate simulation of the final block netlist first failed the new
sequence on the sample of edge R + 2 ("beat with no beat expected" at
8072000 ps), which still shows the scanned-in state; the testbench now judges
the outputs from edge R + 3, as the interface's clk reset rule gives.

Copies of the wrapper under ``build/`` (run sram-check-faults), each run once
with the workload:

=====================================  ==============================================================
fault                                  first error
=====================================  ==============================================================
one wclk pulse at a clk fall           wclk of ...u_sram_1 rose at 1411750 while clk was low
one wclk pulse in a clk high phase     wclk of ...u_sram_1 rose 1 times, last at 1411480, in the clk
                                       cycle that rose at 1411280
read gate clocked by ~clk              rclk of ...u_sram_1 rose at 3073 while clk was low
=====================================  ==============================================================

Release 1.9's model reported nothing for the first.

Speed grade SLVT share
----------------------

On the grade's new base layers the recovery at global route changed no cell.
Every step, each a mix of sizing, buffering and threshold swaps, was taken
back, and sign-off found 34.3% of the placed cells SLVT (35.4% without the
spares), over the limit of 28% (run s-1.10-fast)::

    FAIL SLVT 35.4% of 27118 cells, of the function's own cells, without the 901 spare cells, limit 28%

Repeated on the saved step with one kind of move at a time (run fast-vt-1.10),
threshold swaps alone were kept (2,092 cells to LVT, worst slack at global
route 7.1 ps) and so was sizing alone (1,494 cells), while the mix was taken
back again; with no setup margin even the swaps were taken back. The grade's
hook now runs a pass of threshold swaps first and then the usual recovery,
which finds nothing more to give. The other parts' recovery also changes no
cell on their 1.10 layouts, and their shares are under the limit without it.

Single-port SRAM clock pins
---------------------------

After the tree was built two of the derivative's SRAM clock pins arrived at
186.5 and 186.7 ps, before the earliest flip-flop at 189.9 ps, and after
routing the project's clock-tree check failed them (run s-1.10-sp)::

    SRAM pin u_ring_buffer.u_sram_2.u_macro/clk   gate u_ring_buffer.u_sram_2.u_gate.u_icg  165.5 ps,
        flip-flops 167.7 to 184.1 ps: FAIL (outside the flip-flops' arrivals)

The trim after the tree only upsized the gates of late pins. On the saved step
(run sp-clock-1.10) a smaller tree buffer moved such a pin 1.1 ps earlier
(BUFx12f) or 0.8 ps later (BUFx8), since the gate then drives less load, and a
BUFx4f ahead of the tree buffer moved the three early pins to 196.0 to
198.4 ps. The trim now does that for any pin that arrives before the earliest
flip-flop. The other parts have no such pin, and their trees, built again with
the new script, are byte-identical.

Layouts and sign-off
--------------------

The runs rec-1.10-block, -compact, -fast and -sp ran ``signoff run
signoff/<part>_id.toml --record`` on the working tree of commit da8a958 after
the flow, each with SIGNOFF PASS, and commit 6ac9d15 adds their figures to
``runs/signoff.csv``. The ID change's ``nets_rerouted`` goals are the nets that
its log lists as touched (14, 13, 20 and 16).

The release runs are ``make release`` (with ``OUTLINE=compact``, ``GRADE=fast``
or ``SRAM=sp``) from clean checkouts of 6ac9d15 with 8 flow threads:
release-1.10-block, release-1.10-compact, release-1.10-fast and
release-1.10-sp. Each built the base layers to the md5 that the Makefile
requires, made the ID change, gave SIGNOFF PASS with the release bars (31
checks, with antenna, rebuilt and levels not applicable) and passed the
project's own checks, the slice check, the floorplan check, the equivalence of
the final netlist with the RTL with the ID register and ``make views`` with its
read-back. The speed grade and the single-port derivative passed the drop-in
check. The block's and the compact derivative's final DEFs equal their rec-1.10
builds'. The runs took 17 to 21 minutes, four at once on 15 cores.

=========================  ==========  ==========  ==========  ==========
figure (1.9 → 1.10)        block       compact     grade       single-port
=========================  ==========  ==========  ==========  ==========
setup at SS, func (ps)     +22.7       +26.7       +19.2       +30.1
                           +34.8       +35.6       +12.5       +35.6
hold at FF (ps)            +7.1        +7.1        +6.7        +7.1
                           +6.9        +7.5        +8.1        +7.2
setup at SS, shift (ps)    +618.7      +670.3      +551.0      +645.7
                           +655.2      +613.9      +580.5      +664.7
power (mW)                 27.28       27.22       28.50       27.28
                           27.38       27.09       28.37       27.29
SLVT without spares (%)    23.0        20.3        27.3        24.3
                           23.7        22.5        27.9        23.4
placed cells               27,492      27,416      28,319      27,134
                           28,067      27,700      28,019      27,319
nets rerouted              14          14          20          14
                           14          13          20          16
=========================  ==========  ==========  ==========  ==========

The block's setup slack rose and the speed grade's fell, since the recovery
at global route gave no slack away on the block, the compact derivative and
the single-port derivative, and the grade's threshold swaps took its slack
down to the recovery's margin. The grade's SLVT share without the spares is
27.9%, 25 cells under the limit. The abstracts are release 1.9's, byte for
byte: 885c82eb… for the block, the speed grade and the single-port derivative
and b7377a33… for the compact derivative. The final DEFs are 83460f9612ed…
(block), 98f281326769… (compact), 6462e3c270d0… (speed grade) and
254bde97a582… (single-port). The spare check holds the spares left to the
plan's distances: largest 9.29, 10.99, 10.29 and 9.04 µm in the near zone
(allowed 11) and 14.61, 13.91, 13.26 and 14.66 µm in the far zone (allowed 15).
