Release 1.9
===========

Release 1.9 mends three faults of release 1.8 that reach the ports or the scan
timing, and one in the SRAM simulation model. The guard sequence and the STATUS
clear change the RTL and the shift-mode hold the constraints, so every part is
laid out anew from the flow and takes the ID register again by its metal-only
change. The SRAM model changes no layout.

Guard sequence
--------------

The specification wrote the recursion of IEEE Std 802.11ad-2012, section 21.11,
forwards, and the RTL used that string for the correlation signs
(``NEGATE_LANE_0``, ``NEGATE_LANE_1``) and the known guard decisions
(``GOLAY``). The standard defines Ga64(n) as A6(64 − n), the recursion read
backwards. Against the standard's sequence the
correlation is zero, the CORDIC of (0, 0) gives 18182, and the loop and w took
the reversed sequence as their decisions. The constants are now
``32'h0c03f303``, ``32'h6a659565`` and ``64'he414e4eb1bebe4eb``. Bit k of
``GOLAY`` is set where a_k is -1, and bit b of each sign word where a_2b (lane
0) or a_2b+1 (lane 1), times (-1)^b for the pi/2-BPSK turn, is -1. The three
values were computed again from the standard's string with these rules, and
matched. The locked reference model carries the standard's sequence, and every
case was generated from it again.

The testbench's ``config`` run now holds three guard segments (channel phases
24117, 52345 and 3071 of 65536, two with noise at 30 dB), each three QPSK
blocks at full rate with the loop and w frozen. The case generator asserts that
PHASE[31:16] reads within 200 of the channel's phase and that every data symbol
is decided right, and the testbench compares every read and output beat with
the model. With the released constants put back in ``rtl/`` (run
guard-before), every run failed, since every case carries the standard's
sequence::

    fail run/test=config: BENCH FAIL: 4237 mismatches, after: MISMATCH at 333000 ps: segment edge 320,
        output beat 0: expected tuser 3 lane0 (-1124, -100) lane1 (-79, -1039), got tuser 3 lane0 (371, 1066) ...

STATUS clear
------------

Each STATUS write inverted the bit's clear toggle, the configuration snapshot
is loaded once a handshake round trip, and clk clears a bit when the delivered
toggle changes. Two writes within one round trip inverted the toggle twice
between loads, and neither clear reached clk. The crossing now hands the hclk
side its loaded snapshot, and a write leaves a toggle alone while it still
differs from its loaded value, since that clear is still waiting. So at most
one inversion goes with each snapshot, and a later clear joins the waiting one.

The ``drop_freeze`` run now writes two clears of a set DROP bit with data
phases one and two hclk cycles apart, five times each at phases that step by
three quarters of an hclk cycle against the snapshot loads, and reads STATUS
within the 77-cycle bound (the testbench applies 77 at 888 ps too). With the
released slave, crossing and registers put back (run clear-before)::

    fail run/test=drop_freeze: BENCH FAIL: 28 mismatches, after: MISMATCH at 3004000 ps: read 0x0c:
        expected 00000000, got 00000002

A clear written after the last snapshot load before an hclk reset is still
lost where its write set the toggle to one, since the reset returns the toggle
to zero before a snapshot takes it. The interface, section hclk reset, states
this.

SRAM model clock check
----------------------

The check learned the period from two equal intervals on one pin and then
called any rise off that grid an error. A change of period (scan shift at 10 ns
after functional traffic) and lone write pulses at equal gaps (a clk reset that
opens as bank 3's write window does) both stopped legal simulations. The
period is now the shortest interval between two rises of one pin, since gating
only removes edges. A rise off its own pin's grid (1%) is taken as a change of
period or phase, and the check learns again with no error. A rise of one pin
must still lie a whole number of periods, within 2%, after the other pin's last
rise, which a port on the falling edge breaks.

The ``overlap_reset`` run now shifts scan at 10 ns and returns to functional
traffic, and ``clk_reset`` resets clk at releases 798, 987 and 384 cycles
apart. With the released model put back (run sram-before)::

    fail run/test=clk_reset: %Error: fakeregfile_128x64.v:66: Assertion failed in
        tarawa_pnc_tb.dut.u_ring_buffer.u_sram_3.u_macro: wclk rose at 11532676, off the grid of the rclk rise
        at 11458337 (period 364167)
    fail run/test=overlap_reset: %Error: fakeregfile_128x64.v:66: ... u_sram_0.u_macro: wclk rose at 6883870,
        off the grid of the rclk rise at 6646063 (period 941)

The cadence catches the released check at 941 ps. At 888 ps (``make
bench-period GRADE=fast``) its lone pulses fall at other gaps, which was not
worked again. Right after a change of period, sparse pulses can still give a
false error until one pin has risen on two consecutive edges, and a glitch is
no longer reported. No run of the project does either.

Hold on the crossings in shift
------------------------------

In shift and capture both clocks come from the tester's shift clock in phase,
so a crossing between clk and hclk is an ordinary path between two trees. The
shift constraints set hold false paths between every clk and every hclk
register, both ways, and the hand-off SDC carried them. Release 1.9 removes
both; the max bounds of mode func stay. The flow's constraints undo the two
clocks' hold exceptions, so that the flow times that hold with the clocks in
phase and repairs it, while mode func keeps the clocks asynchronous.

Each 1.8 layout, rebuilt from commit 37149b8 to its release's final DEF, was
timed with the 1.8 shift constraints and then with the mended ones (runs
shift-hold-1.8-<part>, ``signoff run signoff/<part>_id.toml --only timing``).
The first passed; the second failed on 24 endpoints, every one in the
configuration copy and the first stages of the request, running and acknowledge
synchronizers::

    fail hold/shift/FF: -0.041394 ns (at least 0), u_registers.u_config_crossing.snapshot[4]$_DFF_P_/QN
        to u_registers.u_config_crossing.copy[4]$_DFF_P_/D; 24 of 9008 endpoints miss, by 0.9147 ns in all

============  ============  ===========  ===========  =========  ===========
part          final DEF     hold FF,     hold FF,     hold SS,   endpoints
              of 1.8        1.8 shift    1.9 shift    1.9 shift  missing
============  ============  ===========  ===========  =========  ===========
block         caf9d5344acc  +7.2         -41.4        -57.0      24 of 9,008
compact       9ac7db881d11  +6.9         -32.9        -43.5      24 of 9,008
speed grade   7212fce56510  +7.8         -33.8        -42.1      24 of 9,008
single-port   7bb8686e375e  +6.8         -31.7        -44.6      24 of 8,972
============  ============  ===========  ===========  =========  ===========

The slacks are in ps, from the sign-off command's timing check in mode shift;
the first column of slacks is the release's own figure with the 1.8
constraints.

On the layouts of release 1.9 hold in shift at FF is the part's hold figure of
mode func, since the crossings now hold as much as any path.

SLVT share
----------

The new base layers left more SLVT cells than the 28% limit (run slvt-1.9, on
the working trees of 37149b8 with this release's RTL and constraints, whose
logs were not kept): the block 28.3% without the recovery at global route,
which had run on the speed grade alone, and the speed grade 33.2% with its
recovery at a 10 ps margin. Synthesis leak prices of 0.6 and 0.8 gave the speed
grade 32.6% and 33.9%, and a setup margin of 0 at placement gave 29.5%. The
recovery now runs on every part (the block 23.0% in that run), and the speed
grade's keeps 2 ps of setup margin in place of 10 (27.3%). The setup slack
above 2 ps on the speed grade's paths thus goes to power, and the block's
setup slack fell from +34.5 to +22.7 ps.

Layouts and sign-off
--------------------

The release commit 657343b holds the RTL, constraints and scripts of commit
e4dbbfd, on whose working tree the runs rec-1.9-block, -compact, -fast and -sp
ran the flow and ``signoff run signoff/<part>_id.toml --record``, each with
SIGNOFF PASS. The commit adds their figures to ``runs/signoff.csv`` and sets each
``nets_rerouted`` goal to the nets that the change's log lists as touched (14,
14, 20 and 14). Goals of 15 and 21, from a count before the spare lists were
final, would have let one moved neighbour pass.

The release runs are ``make release`` (with ``OUTLINE=compact``, ``GRADE=fast``
or ``SRAM=sp``) from clean checkouts of 657343b beside the lock, with 8 flow
threads: release-1.9-block, release-1.9-compact, release-1.9-fast and
release-1.9-sp. Each built the base layers to the md5 that the Makefile
requires, made the ID change, gave SIGNOFF PASS with the release bars (31
checks, with antenna, rebuilt and levels not applicable) and passed the
project's own checks, the slice check, the floorplan check, the equivalence of
the final netlist with the RTL with the ID register and ``make views`` with its
read-back. The speed grade and the single-port derivative passed the drop-in
check. Each final DEF equals its rec-1.9 run's. The runs took 683 to 1,227 s,
three or four at once on 15 cores.

The base layers of each release build were then signed off with the part's own
configuration and ``--record`` (runs rec-1.9-base-block, -compact, -fast, -sp
and -sp-eco, the last the single-port derivative after its supply-pin ECO),
each with SIGNOFF PASS, so that ``runs/signoff.csv`` holds 1.9's figures for
every configuration. Their slacks, power and cell counts are those of the ID
layouts.

=========================  ==========  ==========  ==========  ==========
figure (1.8 → 1.9)         block       compact     grade       single-port
=========================  ==========  ==========  ==========  ==========
setup at SS, func (ps)     +34.5       +36.2       +21.0       +31.1
                           +22.7       +26.7       +19.2       +30.1
hold at FF (ps)            +7.2        +6.9        +7.8        +6.8
                           +7.1        +7.1        +6.7        +7.1
setup at SS, shift (ps)    +796.8      +790.9      +739.7      +788.2
                           +618.7      +670.3      +551.0      +645.7
power (mW)                 27.35       27.20       28.32       27.24
                           27.28       27.22       28.50       27.28
SLVT without spares (%)    26.9        22.7        27.2        25.9
                           23.0        20.3        27.3        24.3
placed cells               27,265      27,124      27,547      26,934
                           27,492      27,416      28,319      27,134
utilization at the         53.50       60.16       53.76       56.95
floorplan (%)              53.60       60.27       53.79       57.04
spares taken               3           3           6           3
                           6           6           9           6
nets rerouted              8           8           14          9
                           14          14          20          14
DRC, router violations     0, 0        0, 0        0, 0        0, 0
=========================  ==========  ==========  ==========  ==========

Setup in shift fell since the crossings, whose max bound of one clk period
stays, now carry the hold repair's delay. The abstracts are release 1.8's, byte
for byte: 885c82eb… for the block, the speed grade and the single-port
derivative, and b7377a33… for the compact derivative. Every other view is new,
the scan chains' order included. The final DEFs are f4a68b385144… (block),
88716606b4ec… (compact), 76efc4d85cd8… (speed grade) and d526d04c137e…
(single-port).

With BASE at 1 the ID term has one set bit more than release 1.8's (bit 8), and takes
six spares (nine on the speed grade). The binding passed over the spares that
some register needs, and took some up to 34 µm from the mean of their
neighbours (the speed grade's third AOI21x1), which the hclk paths to
``hrdata`` allow. The spare check holds the spares left to the plan's
distances: largest 9.53, 10.77, 9.53 and 9.10 µm in the near zone and 14.55,
13.04, 14.12 and 14.34 µm in the far zone (allowed 11 and 15).

Other checks on the new RTL and testbench: ``make bench-period GRADE=fast`` ran
the twelve runs at 888 ps with none failing (run bench-period-1.9), and ``make
check-sram-port SRAM=sp`` the twelve runs on the single-port RTL with none
failing (run sram-port-1.9).

DRC draws
---------

The sign-off DRC draws 36 of the 96 windows. On the release runs' default draw
``runs/drc_nets.py`` found wholly drawn 4 of the block's 14 changed nets, 1 of
the compact derivative's 14, none of the speed grade's 20 and none of the
single-port derivative's 14. ``signoff run signoff/<part>_id.toml --only drc
--seed N`` for N = 1 to 10 on every part's release build (run drc-seeds-1.9,
40 runs) each passed with no violation beyond the stock markers. With the
default draw and seeds 1 to 10, every changed net of every part lies wholly in
drawn windows; seeds 1 to 5 were enough on the single-port derivative alone.
``runs/drc_windows.py`` found 11 of the single-port derivative's 35 changed
VSS strap ends, all at the die's north edge, in a window of those eleven draws.
The rest of each new layout was checked only in the windows drawn, and the
router's own check found no violation on any part.
