tarawa-pnc specification
========================

tarawa-pnc corrects IQ imbalance and phase noise in the receive path of a 60 GHz
single-carrier receiver. It sits between the frequency-domain equalizer and the
demapper, takes two equalized samples per cycle of ``clk`` (1.0625 GHz) and returns
two corrected samples per cycle at a constant latency of 320 cycles. The block is
one flat ASAP7 hard macro, ``tarawa_pnc``. Ports, the stream format, the register
map and the behaviour seen at the ports are given in the interface description.
This document gives the function bit by bit, the pipeline,
the clocking and the floorplan.

The reference model (model/) implements this document and is the source of every
expected value in the testbench.

Units
-----

=====================  =========================  ===========================================
unit                   instance                   function
=====================  =========================  ===========================================
IQ corrector           ``u_iq_corrector_0``, _1   y = x + w·conj(x) for one lane
IQ adaptation          ``u_iq_adapt``             sign-error LMS update of w
pilot estimator        ``u_pilot_estimator``      guard-interval correlation and its angle
ring buffer            ``u_ring_buffer``          delay line of D cycles in four SRAMs
phase interpolator     ``u_phase_interp``         phase of each symbol between guard intervals
tracking path          ``u_tracking_0``, _1       derotation, slicer, phase error, LMS error
tracking loop          ``u_tracking_loop``        second-order loop shared by both lanes
registers              ``u_registers``            AHB-Lite slave and the crossings to clk
=====================  =========================  ===========================================

Number formats
--------------

All arithmetic is two's complement. ``C`` is the parameter ``COEF_WIDTH`` (14).

==================  ======  ===============================  =========================
quantity            bits    value                            note
==================  ======  ===============================  =========================
sample I or Q       12      n / 2048                         x, y and z
phase               16      n · 2π / 65536, modulo 2π        unsigned, wraps
w (re, im)          C       n / 2^(C-1)                      limited to ±(2^(C-1) - 1)
w accumulator       28      n / 2^27                         saturates
sine, cosine        C+1     n / 2^(C-1)                      0 to ±2^(C-1)
loop phase P        32      n · 2π / 2^32                    top 16 bits are the phase
loop integrator I   32      same scale as P                  saturates
==================  ======  ===============================  =========================

These operators are used throughout:

- ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``, rounding half up, for s ≥ 1.
- ``sat12(v)`` limits v to -2048 … 2047. ``satN`` limits to N-bit two's complement.
- ``sgn(v)`` is +1 for v ≥ 0 and -1 otherwise.
- ``>>>`` is an arithmetic right shift, which rounds toward minus infinity.

Samples are written as complex numbers, ``x = xi + j·xq``.

Pipeline and latency
--------------------

Every stage takes a beat on every cycle. A beat's valid bit travels with it and is
never behind a clock gate. A beat accepted at ``s_axis`` on clock edge E is taken
from ``m_axis`` on edge E + 320. The stages, counted by the edge at which their
register captures the beat, are:

===========  ===========================================  ==============
edge         register                                     unit
===========  ===========================================  ==============
E            input register                               top
E+1 … E+3    products, sums, round and saturate: y         IQ corrector
E+4          buffer write register                        ring buffer
E+5          SRAM write                                   ring buffer
E+5+D        SRAM read register, bank select              ring buffer
E+6+D        read register (the beat leaves the buffer)    ring buffer
E+7+D        phase sum ψ                                  tracking path
E+8+D        table lookup                                 tracking path
E+9+D        quadrant fold and sign: cos ψ, sin ψ          tracking path
E+10+D       partial products                             tracking path
E+11+D       product sums                                 tracking path
E+12+D       round and saturate: z                        tracking path
E+13+D       output register                              top
===========  ===========================================  ==============

The output register is stage 14 + D, so the latency is 14 + D = 320 and
**D = 306**. Writing ``X = E + 313`` for a beat's phase-sum edge, the loop's own
stages follow it: slicer at X+6, phase error summed over both lanes at X+7, and
the loop registers at X+8. The beat at the phase sum on edge X therefore uses a
loop phase that contains the errors of all beats whose phase sum was at or before
edge X-9, and none later. The loop's round trip is 9 cycles through the
proportional path and 10 through the integrator, because P adds the integrator's
value from before the same edge. Both are within the 11 allowed.

IQ corrector
------------

Both lanes use the same w. The beat accepted on edge E is corrected with w as it
stands after edge E::

    yi = sat12(rnd((2^(C-1) + w_re)·xi + w_im·xq, C-1))
    yq = sat12(rnd(w_im·xi + (2^(C-1) - w_re)·xq, C-1))

This is y = x + w·conj(x) written as two sums of two products, so that synthesis
builds one Booth partial-product array and one compression tree per output, as
sections three and four of the note "Datapath operator implementation: how
synthesis selects adders, multipliers and comparators, and when to intervene"
describe. The derotator and the error rotation use the same form, with sine and
cosine split into a high and a low half whose sums of products are joined in the
next stage, so that each stage fits the cycle. With w = 0
the corrector passes x unchanged.

IQ adaptation
-------------

w is adapted by sign-error LMS against the decisions of both lanes. For a beat at
the phase sum on edge X, with lane samples y_l (as read from the buffer),
derotated samples z_l, decisions d_l and the lane's cosine and sine (c_l, s_l)
from the phase sum, the tracking path forms the decision error and turns it back
into the y domain, where only its signs are kept::

    er = zr - A·dr,  ei = zi - A·di
    sr = sgn(er·c - ei·s),  si = sgn(er·s + ei·c)

A is the nominal amplitude of a decision unit (table below). The adaptation then
forms, over both lanes::

    Δr = Σ_l (sr·yr - si·yi)
    Δi = Σ_l (sr·yi + si·yr)
    acc_re ← sat28(acc_re - ((Δr · 2^8) >>> STEP))
    acc_im ← sat28(acc_im - ((Δi · 2^8) >>> STEP))

which is a step of μ = 2^-(8+STEP). The update is made on edge X+10. w follows its
accumulator on the same edge::

    w = limit(rnd(acc, 28-C)),  limit to ±(2^(C-1) - 1)

The update is skipped, and w holds, when the beat is not valid, when the beat's
FREEZE_IQ is set, or when no block start has left the buffer since the last clk
reset.

Pilot estimator
---------------

Every block opens with a 64-symbol guard interval, the Golay sequence a_k
(k = 0 … 63) sent as pi/2-BPSK, g_k = a_k · j^k. The sequence is the Golay
complementary sequence of length 64 built by the recursive construction of
IEEE Std 802.11ad-2012, section 21.11 (Golay sequences), with delays
2, 1, 4, 8, 16, 32 and weights +1, +1, -1, -1, +1, -1. As in that section,
the sequence is the recursion's last sequence A_6 read backwards. Written from a_0
to a_63::

    --+-+--- ++-++--- --+-+--- --+--+++ --+-+--- ++-++--- ++-+-+++ ++-++---

Spaces are for reading only. The equalizer must send this guard interval.

The estimator counts the beats of a guard interval. A beat with ``tuser[0]`` set
starts a new guard interval as its beat 0, whatever came before. Each following
beat with ``tuser[1]`` set is the next beat of that interval. A beat with
``tuser[1]`` clear ends the interval, and an interval ended before 32 beats gives no
estimate. Beat c of the interval holds symbols 2c and 2c+1 and adds to the
correlation::

    acc += y_0·conj(g_2c) + y_1·conj(g_2c+1)

where y_0 and y_1 are the beat's lane samples after the IQ corrector. Multiplying
by conj(g) only swaps and negates parts, and the sum fits 19 bits.

When the 32nd beat has been added, the angle θ of acc is found by CORDIC in
vectoring mode, bit-exact as follows, with x, y of 21 bits and z of 16::

    if acc_re < 0:  x = -acc_re, y = -acc_im, z = 32768
    else:           x =  acc_re, y =  acc_im, z = 0
    for i in 0 … 15:
        if y ≥ 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
    θ = z modulo 2^16

with atan_i = round(atan(2^-i) · 32768 / π) = 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1, 1, 0.

The estimator numbers the accepted block starts (``tuser[0]``) modulo 4, the first
after a clk reset being number 0, and each estimate carries the number of the block start that
opened its guard interval. θ and its number are pushed into a queue of two
entries. The numbers keep estimates paired with their own blocks when a guard
interval is missing. A push into a full queue is dropped and sets the sticky bit
QUEUE. The push's timing is part of the late test below.

Ring buffer
-----------

Four ``fakeregfile_128x64`` SRAMs form one 512 x 64 circular buffer. The write
address advances on every cycle, idle or not, and the read address is the write
address less D, so the buffer delays everything by D cycles. Address bits 8:7
choose the bank and bits 6:0 the row. Since 128 < D < 384, the written and the read
bank always differ. A word holds the two samples (bits 47:0), ``tuser`` (49:48)
and the valid bit (50). Bits 63:51 are written as zero and every mask bit is
set.

After a clk reset the buffer holds old or unknown words, so the read side takes
every word as not valid until D cycles have passed since the reset ended.

Each SRAM's read clock and write clock pass through a clock gate of their own (the
clock-gate wrapper, an ICG cell), enabled by that bank's read select and write
select, the same signals that drive ``ren_in`` and ``wen_in``. The selects are
decoded from the write address register and from the write address less D, so
from the first reset edge on, outside scan shift, exactly one bank is read and
another written on every clk edge: two of the eight SRAM clock pins rise and six
rest. The two pins of one SRAM never rise on the same edge. Since no SRAM access happens
with its enable low, the gated SRAMs hold and return the same words as with
free-running clocks. The gates do not open in reset: the SRAMs have no reset, and
the selects are defined there (bank 0 is written and bank 1 read while the write
address is held at 0). ``scan_en`` opens all eight gates while shifting.

In RTL simulation the two-port SRAM wrapper checks the gated clocks at the
model's ``rclk`` and ``wclk`` pins. A rise of either pin while clk is low is an
error at once. A rise while clk is high must be that pin's only rise in the clk
cycle and come in the same time step as the rise of clk, which the wrapper
judges at the next fall of clk or at the end of the simulation. The model of the
register file checks nothing itself. The check is simulation code, which
synthesis leaves out, so the netlists have no such check.

Phase interpolation
-------------------

The interpolator follows the beats that leave the buffer (edge E+6+D) and gives
each one a phase per lane, φ_l, that the phase sum adds to the loop phase.

It keeps the current guard phase θ_cur and the slope Δ, both zero after a clk
reset, and counts the valid beats since the last block start as b (b = 0 on the
block start). Stored block starts are numbered modulo 4 in the same way as at the
estimator. A stored block start numbered n pops the queue's head into θ_cur, and
clears Δ, if the head is numbered n. Otherwise θ_cur is kept and LATE is set. An
estimate always enters the queue before its own block start leaves the buffer, so
the head is never older than the block that reaches it. On an edge with both a
push and a block start, the push comes first.

The first beat after a block start that has ``tuser[1]`` clear is the block's first
data beat, and the late test is made on it. The estimate numbered n+1 is in time
when it is then at the head of the queue, which holds when its guard interval's
last beat was accepted no more than 298 cycles after the first data beat was
accepted (E_guard - E_data ≤ 298). At full rate the distance
is 255 cycles, so 43 idle cycles can fall between them. If the estimate is in
time, ``Δ = θ(n+1) - θ_cur`` as a signed 16-bit number, and the estimate stays in
the queue for the next block start. Otherwise Δ = 0 for the whole block and LATE
is set.

The phase of symbol s = 2b + l of a beat is then::

    guard beat (tuser[1] set):  φ_l = θ_cur
    data beat:                  φ_l = (θ_cur·1024 + Δ·(2s - 63) + 512) >>> 10, modulo 2^16

This is the straight line through the centres of the two guard intervals, 512
symbols apart. Beats before the first block start after a clk reset have φ = 0,
and the loop and w hold for them, so they leave with no phase correction.

Tracking path
-------------

Each lane derotates its sample by ψ_l = φ_l + L (modulo 2^16), where L is the top
16 bits of the loop phase P.

Sine and cosine come from a quarter-wave table of 257 entries,
T[i] = round(2^(C-1) · sin(π·i / 512)), i = 0 … 256. With p = ((ψ + 32) >> 6)
modulo 1024, q = p >> 8 and i = p modulo 256:

=====  ============  ============
q      c             s
=====  ============  ============
0      T[256 - i]    T[i]
1      -T[i]         T[256 - i]
2      -T[256 - i]   -T[i]
3      T[i]          -T[256 - i]
=====  ============  ============

The derotated sample is z = y · (c - j·s)::

    zr = sat12(rnd(yr·c + yi·s, C-1))
    zi = sat12(rnd(yi·c - yr·s, C-1))

With ψ = 0, z equals y. z is the output sample.

Slicer
~~~~~~

The decision d is a pair of small integers. k = 2b + l is the symbol's index in
its block.

=================  ==============================================  ======
beat or mode       decision                                        A
=================  ==============================================  ======
guard beat         the known symbol g_k = a_(k mod 64) · j^k       1024
pi/2-BPSK (0)      d = sgn(Re(z · (-j)^k)) · j^k                   1024
QPSK (1)           d = (sgn(zr), sgn(zi))                          724
16QAM (2 and 3)    each part: -3 below -648, -1 below 0,           324
                   +1 below 648, +3 from 648 up
=================  ==============================================  ======

A is the nominal amplitude of one decision unit, so the equalizer's constellations
are expected at unit power = 1024 (half of full scale). Beats before the first
block start after a clk reset count from b = 0 at the reset.

Phase error
~~~~~~~~~~~

Each lane forms ``pe_l = zi·dr - zr·di``, which is ``|d|²·|z|·sin`` of the residual
angle. The loop takes ``e = pe_0 + pe_1``.

Tracking loop
-------------

For each valid beat, on edge X+8, unless the beat's FREEZE_LOOP is set or no block
start has left the buffer since the last clk reset::

    I_new = sat32(I + ((e · 2^16) >>> KI))
    P_new = (P + ((e · 2^16) >>> KP) + I) modulo 2^32

P uses the integrator's value from before the same edge. L = P[31:16] is the loop
phase, which both lanes' phase sums read. The loop holds on idle cycles and while
frozen.

Configuration
-------------

The registers live on hclk. Their values reach clk through a
toggle handshake that repeats continuously, and the clk side keeps the last copy
delivered. Each beat is processed with the configuration in force when it left the
buffer (modulation at its slicer, KP, KI and FREEZE_LOOP at its loop update, STEP
and FREEZE_IQ at its LMS update). The configuration in force changes only when a
stored block start leaves the buffer, to the clk copy as it stands then, so that a
whole block is sliced and tracked with one setting. Before the first stored block
start after a clk reset no configuration is in force, which cannot be seen,
because the loop and w hold and decisions are not used until then.

KP and KI travel with the beats through a delay line of seven stages to the
loop update, and STEP through nine stages to the LMS update. The settings in
force change only on the edges that load them, a stored block start leaving the
buffer or a clk reset, so these lines are clocked through a clock gate only on
the nine edges that follow such a load, and hold their words otherwise.

Resets
------

``rst_n`` is sampled by a two-stage synchronizer without asynchronous clear, so
the internal reset asserts and releases on clk edges. ``test_mode`` holds the
internal reset inactive. ``rst_n`` must be low for at least three clk cycles.
``hresetn`` is used directly as a synchronous reset of the hclk domain.

A clk reset clears the datapath's valid bits, the loop, w, the interpolator, the
estimator, the status bits and the configuration copy, and drops
``s_axis_tready`` until the first configuration after the reset has been
delivered. An hclk reset returns the registers to their defaults, which the
tracking path adopts at the next stored block start, and the stream keeps
running. Where the two resets overlap, each domain does what its own reset does,
and neither handshake hands over a snapshot from before a reset once the other
side has been told of it. The interface description, section Both resets, gives
the outcome for each end order.

Registers and crossings
-----------------------

The AHB-Lite slave has no wait states and always answers OKAY. Registers are
32 bits wide at word addresses. ``hsize`` is not decoded, so every write updates a
whole register. Unmapped addresses, 0x1C and 0x20 to 0xFC among them, read as
zero and ignore writes. ID ignores writes too.

=======  =========  ======  ====================================================  =========
address  name       access  fields                                                reset
=======  =========  ======  ====================================================  =========
0x00     CTRL       rw      1:0 MODULATION (0 pi/2-BPSK, 1 QPSK, 2 and 3 16QAM),   0x0000_0001
                            4 FREEZE_LOOP, 5 FREEZE_IQ
0x04     GAIN       rw      4:0 KP, 12:8 KI                                       0x0000_0C02
0x08     STEP       rw      3:0 STEP                                              0x0000_0008
0x0C     STATUS     r, w1c  0 LATE, 1 DROP, 2 QUEUE (sticky, set on clk)           0
0x10     IQ_W       r       15:0 w_re, 31:16 w_im (sign-extended)                 0
0x14     PHASE      r       15:0 loop phase L, 31:16 guard phase θ_cur            0
0x18     ID         r       3:0 PART, 7:4 METAL, 11:8 BASE (section               constant
                            Identification)
=======  =========  ======  ====================================================  =========

A read of CTRL, GAIN or STEP in the cycle after a write to it returns the new
value. STATUS, IQ_W and PHASE are read from the readback copy below.

Configuration (hclk to clk). The hclk side keeps a snapshot of MODULATION, the
freeze bits, KP, KI, STEP and three clear toggles. When its request toggle equals
the synchronized acknowledge, it loads the snapshot from the registers and inverts
the request. The clk side synchronizes the request in two stages, and when it
differs from its acknowledge, it copies the snapshot and inverts the acknowledge.
The snapshot's data registers have no reset. The acknowledge follows the
synchronized request, in a reset as well. A flag on hclk (running) follows
``hresetn`` one edge late and is synchronized to clk in two stages. The request
toggle returns to zero one hclk edge after the flag falls, and the clk side copies
nothing while the synchronized flag is low, so the change of the toggle in a reset
is acknowledged without a copy. The snapshot is loaded again from the second hclk
edge after ``hresetn`` rises.

The slave keeps a waiting flag for each status bit, which ``hresetn`` resets
with the clear toggles. Writing STATUS with a bit set inverts that bit's clear
toggle and sets its flag, unless the flag is already set. The snapshot's load
strobe clears the flags, so a set flag marks a clear that has not been loaded
yet, and a second clear of that bit joins it, since a second inversion would
cancel it. A write on the edge of a load is not in that snapshot, and its flag
stays set until the next load. The clk side clears a sticky bit when its
delivered clear toggle changes. A bit set on the same edge stays set.

Readback (clk to hclk). The clk side keeps a snapshot of w, L, θ_cur and the
status bits, loaded and handed over by the same kind of handshake in the other
direction, and hclk reads IQ_W, PHASE and STATUS from its own copy. An AHB read
never waits on clk. After a clk reset ends, the clk side waits 24 clk cycles
before it loads its first snapshot, so that a capture that hclk had already begun
ends first. Only the toggles of the readback snapshot are reset, so a clk reset
never changes a snapshot while hclk captures it. A registered copy of the end of
the wait (settled_flag) is synchronized to hclk, which captures nothing while it
is low. hclk also captures nothing on the first four hclk edges after
``hresetn`` rises, by which time a handover that clk began before its own reset,
and the return of its request toggle to zero in that reset, have been captured
or acknowledged.

Identification
--------------

The block and its derivatives share one abstract and one pin map, and the block,
the speed grade and the single-port derivative drop in for each other, so software
needs a register that tells them apart. From release 1.8 the read-only register
ID at 0x18 gives the part and its revisions. A part of release 1.7 or earlier has
no such register and reads 0x0000_0000 there, so a part code of 0 is never used.

=====  =====  ==================================================================
bits   field  value
=====  =====  ==================================================================
3:0    PART   1 the block ``tarawa_pnc``, 2 the compact derivative, 3 the speed
              grade at 888 ps, 4 the single-port derivative; 0 and 5 to 15 are
              not used
7:4    METAL  the metal revision: 0 for the first metal layers that carry ID
              (release 1.8); each later metal-only change of the part steps it
              by one
11:8   BASE   the base-layer revision: 0 for the base layers of the block of
              release 1.3, the compact derivative of release 1.4, the speed
              grade of release 1.5 and the single-port derivative of release
              1.6, 1 for the base layers of release 1.9 and 2 for those of
              release 1.10 of every part; a new set of base layers steps it,
              and METAL then starts again at 0
31:12  --     read as zero
=====  =====  ==================================================================

So the parts of release 1.10 read 0x0000_0201 (block), 0x0000_0202 (compact),
0x0000_0203 (speed grade) and 0x0000_0204 (single-port). The parts of release 1.9
read 0x0000_0101 (block), 0x0000_0102 (compact), 0x0000_0103 (speed grade) and
0x0000_0104 (single-port). The parts of release 1.8
read 0x0000_0001 (block), 0x0000_0002 (compact), 0x0000_0003 (speed grade) and
0x0000_0004 (single-port).

ID is a constant. It holds no register and takes no reset, so it reads the same
before and after a reset of either domain and while ``rst_n`` holds the clk side
in reset. A read of ID answers in the data phase like any other register; while
``hresetn`` is low the slave answers no transfer. A write to 0x18 changes no
register and no later read.

**Build settings.** The part's code and its metal revision are build settings,
not RTL text. Each part's design file with ID (``design_id.json``,
``design_compact_id.json``, ``design_fast_id.json`` and ``design_sp_id.json``)
gives them to the RTL as the defines ``TARAWA_PART_CODE`` and
``TARAWA_METAL_REVISION``, and the flow gives synthesis the same values, read from
that file. BASE is in the RTL, since only a change of the base layers changes it.
The RTL in ``rtl/`` has no ID register, and the flow builds the base layers from
it. The ID register is the metal-only change's patch of the AHB-Lite slave
(section Metal-only change of release 1.8), which the design files with ID name.
The design files of the base layers (``design.json`` for the block, the compact derivative and the
speed grade, ``design_sp.json`` for the single-port derivative) name the RTL
in ``rtl/`` and give no code. The testbench takes the part's name from the
design file's bench settings (``TARAWA_BENCH_PART``) and holds ID to the code and
revisions that this section gives for that name, so a wrong code in a part's
build settings fails its runs. Without a name it holds 0x18 to zero, as in the
base layers.

**Cost in spares.** ID is added to the base layers by a metal-only change through
the spare cells (section Metal-only change of release 1.8), and each set bit
costs spares. The read term
of ID, synthesized with the spare kinds alone, takes three cells for each set
bit (trial synthesis of the term for the codes 0x01, 0x03 and 0x07):

========  =====================================================
set bits  spare cells
========  =====================================================
1         NOR2x2, AOI21x1 and INVx2
2         NAND2x2, two OAI21x1 and three INVx2
3         NOR2x2, three AOI21x1 and five INVx2
========  =====================================================

A cluster holds one AOI21x1 and one OAI21x1, so each set bit takes one of them.
The parts of releases 1.9 and 1.10 set two bits (block, compact, single-port) or
three (speed grade), and take six or nine spares. A later step of METAL is a metal-only
change of its own on the part's final layout. Its term is synthesized for the new value
of ID, and the change returns the spares of the old term to their ties before it
binds the new one, so that bits can be cleared as well as set.

Sizing
------

The first synthesis, with scan-capable flip-flops and every register kept, gave
these counts (SS corner, 941 ps, runs synth-coef-10, synth-coef-12 and
synth-coef-14). The area includes the four SRAMs.

===========  =========  =========  =========
COEF_WIDTH   cells      registers  area µm²
===========  =========  =========  =========
10           19,846     2,720      3,847
12           21,616     2,788      4,082
14           23,050     2,856      4,256
===========  =========  =========  =========

COEF_WIDTH is set to 14, the width nearest the planned 50,000 placed cells. The
design is still about half that size, because the planned figure counted about
4,000 flip-flops and larger sine tables than the pipeline needs. The planned size
is therefore corrected to about 25,000 placed cells (23,050 synthesized, plus
clock tree and repair buffers, without the tap cells), with neither padding nor
function removed. The limits' size of 50,000 cells is the corrected size doubled,
so the synthesis ceiling that the sign-off command derives from it is 75,000
cells.

Floorplan
---------

The core is sized from the synthesized netlist with its flip-flops taken as scan
flip-flops. For the frozen netlist the floorplan script counts cells of 3,397 µm²,
taps of 49 µm² and the four SRAMs at 1,124 µm², together 4,570 µm². At 53%
utilization this needs 8,623 µm². At 3:2 with an even number of 0.27 µm rows the
nearest core is 113.40 x 75.60 µm (280 rows, 8,573 µm²). The die adds 3.24 µm
on the west and east and 2.16 µm on the south and north, 119.88 x 79.92 µm. The
outline is fixed at RTL freeze.

The SRAMs stand in one row flush with the north edge, near the middle, as
SRAM0 (MY), SRAM1 (R0), SRAM2 (MY) and SRAM3 (R0). SRAM0 and SRAM1 face each
other across a channel of 16.72 µm, as do SRAM2 and SRAM3, and SRAM1 and SRAM2
stand back to back. The rows in each channel are 14.56 µm long, so they get
tap cells, and five hold buffers for each of the 144 inputs of the two facing
macros take 105 of the channel's 489 µm². The rows west and east of the macro
row are longer than 14 µm. A halo of one site-row pitch (1.08 x 0.54 µm) keeps
cells off the macro edges. An M5 obstruction from 0.037 µm to 0.1 µm inside each
pin edge keeps the router from dropping vias onto the pins there, because such a
via's M4 pad would come within 7 nm of the macro's own M4 supply rects.

The input stream's 52 pins take the west half of the south edge and the output
stream's 52 pins the east half, each in the order written in flow/pin_order.txt
(valid, tuser, ready, then data bits ascending from west to east). The AHB,
clock, reset and scan pins are on the west edge. The lane registers are placed
in bit slices above their pins before global placement: the input register and
the IQ corrector outputs above s_axis, and the buffer read register, the
derotator outputs and the output register above m_axis. Alternate bits go on
alternate rows, because a scan flip-flop (1.35 µm) is wider than the pin pitch.

Power
-----

The cell rails are on M1 and M2. Horizontal straps on M8 and vertical straps on
M9 form the grid, and the M9 straps are the block's supply pins. Via stacks join
the straps to the rails and to the SRAMs' M4 supply pins. Signals are routed on
M2 to M7. The static drop must stay within 3% on each rail with each SRAM taken
at 2.5 mW.

The block's power is the sign-off command's figure ``power_mw`` on the workload
run, with the SRAMs' Liberty energies and 2.5 mW for each SRAM on top. In release
1.1 it was 44.46 mW, of which 23.39 mW was the SRAMs' Liberty power, nearly all
of it clock-pin energy (1.345 pJ for each edge of ``rclk`` and of ``wclk``, 2.86 mW
a pin at 1.0625 GHz), and 10 mW the allowance. Gating each SRAM clock pin by its
bank select stops six of the eight pins on every edge, about 17.2 mW. The
block's power must be at most 29.0 mW on the sign-off workload, a goal of the
project's sign-off configuration, which the run record "Power of release 1.1"
derives. With the SRAM clocks gated and the settings delay lines clocked only
after a load, run spin-1 gave 27.14 mW, of which the SRAMs' Liberty power was
6.24 mW.

SLVT cells may make at most 28% of the placed standard cells, for leakage. The
share is counted on the final layout over the standard cells that hold logic:
fill, decap and tap cells and the SRAMs are left out of both numerator and
denominator. It is held twice, and both figures must be at most 28%: once over
all those cells, the spare cells included, and once over the function's own
cells, without the spare cells and their tie cells. The spares are all LVT, so
the second share is the higher one. The recovery of setup slack at global route
runs on every part (section Speed grade). On the layouts of release 1.10 it
changes no cell of the block and of the two derivatives, whose shares are under
28% without it, and only the speed grade needs it.

Clocking and test
-----------------

clk drives about 2,750 flip-flops and 62 clock gates, and hclk 127
flip-flops. Eight of the clock gates, two in each SRAM wrapper, drive the eight
SRAM clock pins and nothing else. The two clocks are asynchronous, and every path
between them is a handshake toggle into a two-stage synchronizer or data held
stable by that handshake. Each crossing path is bounded to one clk period and has
no hold check in mode func.

The flow's tree builder takes the flip-flops and the clock gates as sinks of one
clk tree, with a non-default rule on its root nets. An SRAM clock pin is the
only load of its gate, reached through one buffer that the tree builder adds
behind the gate. A trim after the tree (``flow/sram_clock_trim.tcl``) compares
each SRAM pin with the flip-flops' arrivals. It upsizes the gate of a pin that
arrives in the latest quarter of their range, and puts a BUFx4f ahead of the
tree buffer of a pin that arrives before the earliest flip-flop, which makes
that pin about 10 ps later. The SRAM pins are held to the registers' arrivals:
on the final layout, at SS and at FF, each SRAM clock pin must arrive within the
range of the clk flip-flops' clock arrivals. The project's clock-tree check
(``make check-clocks``) tests this, together with the rule that every SRAM clock
pin is reached from a clock gate of its own through buffers only. On the block
of release 1.10 it gives the flip-flops between 166.9 and 185.8 ps at SS and the
SRAM pins between 173.9 and 178.6 ps, and at FF 94.8 to 108.6 ps and 100.9 to
105.5 ps (run release-1.10-block). The sign-off constraints are read again after
the tree, so that the port budgets count from the built tree's mean arrival.

The SRAM gates' enables are launched by the write address register at the
registers' clock arrival, and the gate samples them at its own clock pin. The
tree builder drives each SRAM pin from its gate through one buffer (two where
the trim adds one) and reaches the gate's clock pin that much earlier than the
registers, so that the SRAM pin is balanced with them. The enable therefore has
one period less the gate and buffer delays, the gate's setup and the uncertainty
for the address register's clock-to-output, the subtraction of D from the
address and the bank decode. The gate's latch is transparent while clk is low,
and its hold is checked against the rising edge, where the enable only changes
after the register's clock-to-output, so the gated clock cannot glitch. The
sign-off command times the gates' enable checks in mode func, and in mode shift
their enables and test enables at the shift period. The run record of release
1.2 gives the slack of these checks and the edge rate at the SRAM pins, and the
sign-off command holds the pins' edge rate and pulse width to the Liberty
limits.

In scan shift (``scan_en`` at 1) all eight gates are open and the SRAMs are
clocked on every shift edge, with their selects taken from whatever the chains
hold, as they were with free-running clocks; their contents after scan are not
defined, which the reset order after scan already covers. In capture
(``scan_en`` at 0) the gates follow the selects decoded from the scanned-in write
address. The SRAMs are not on a chain.

Every flip-flop but the reset synchronizer's two is replaced by its scan twin
after the floorplan and stitched by location after the first global placement,
into eight clk chains and one hclk chain. Because the ASAP7 scan flip-flop has
only an inverted output, the chains invert at every stage. The spare
flip-flops are in no chain. In the sign-off mode shift, ``test_mode`` is 1 by
case analysis and both clocks run at 10 ns, in phase, as the tester's shift
clock drives them. ``scan_en`` is free in that mode (from release 1.3): it is
timed like the other clk-domain inputs, with an input delay of 0 to 3 ns from
clk's mean arrival, into the scan enable of every chained flip-flop and the
test enable of every clock gate, at SS and FF, for its fall into capture and its
rise back into shift. The bounds on the crossings between the clocks are set
between the two clocks' registers, so that ``scan_en``, whose budget counts from
clk, is timed into the hclk chain at the shift period too. The functional paths
that a free ``scan_en`` opens in shift are timed at 10 ns. The crossings between
the clocks keep that max bound in shift, and their hold is timed like that of any
other path, since both clocks come in phase from the shift clock and a capture
cycle can pulse both. In mode func ``scan_en`` is 0 and the clocks are
asynchronous. The flow's own constraints leave ``scan_en`` free at the func
budget, so that the scan links and the enable tree get hold repair, and time the
crossings' hold with the two clocks in phase, so that it is repaired too.

Spare cells
-----------

A change found after the masks are made must be made in the metal layers alone.
The block therefore carries spare cells in its base layers: clusters of unused
gates and flip-flops, each input tied, whose outputs a metal change can connect.
Release 1.3 adds them. This section is the plan; the flow, the checks and the
hand-off views follow it.

**Mix.** The mix is derived from three sources.

* The 1.1 change, the largest functional change so far, added 9 registers and 32
  gates in the register unit: 17 inverters and 15 others (an AO221, three
  OA211, two OA331, two NAND2, an XOR2, an OR4, an OR2, an AND5, an AND3, an AND2
  and an AOI21). Written with two-input gates and AOI/OAI cells, the 15 others
  take about 30 cells.
* The netlist's own mix (the 1.2 layout, 26,142 cells): inverters 21%, scan
  flip-flops 11%, full adders 11%, buffers 7.5%, AND-OR and OR-AND gates about
  27%, two-input AND, OR, NAND and NOR gates 12%, XOR and XNOR 5%, clock gates
  0.2%. 2,514 of the 2,872 scan flip-flops are SDFHx1 in LVT, and all 62 clock
  gates are ICGx1.
* The distance below, which sets the number of clusters. A 1.1-sized change in
  the smallest unit, the tracking loop, must find its 9 registers, its 17
  inverters and the gates that its 15 others take among the spares within that
  distance of the unit's registers. On the trial layouts 5 or 6 clusters lay
  wholly within reach of the tracking loop's registers, and 7 to 22 for the
  other units. With three inverters and one AO22 a cluster, 5 clusters did not
  hold the change (design review, row S-1); with four and two they do.

Each cluster therefore holds 16 spares and one tie cell, all LVT:

==========  =====  ==========================================================
cell        count  why
==========  =====  ==========================================================
SDFHx1      2      the design's own scan flip-flop, so that an added register
                   joins a chain by its SI and SE pins; two, so that 5
                   clusters near the tracking loop hold 10 for 9
ICGx1       1      the design's own clock gate, at least one in each cluster
INVx2       4      the largest share of the netlist and of the 1.1 change (20
                   in 5 clusters for 17); the scan flip-flop has only an
                   inverted output
BUFx4       1      a driver for a longer new wire
NAND2x2     1      two-input gates
NOR2x2      1
AOI21x1     1      the AOI/OAI pair; x1 is the kit's largest AOI21 and OAI21
OAI21x1     1
XOR2x2      1      XOR/XNOR, also the parts of a changed adder bit
XNOR2x2     1
AO22x2      2      the 2:1 mux: the kit has no mux cell, and AO22 with one of
                   the cluster's inverters on the select makes one; also an
                   AND2 or OR2 with inputs tied, and two of them make the
                   AO221, OA211 and AND3 of a change like 1.1's
TIELOx1     1      the cluster's tie cell
==========  =====  ==========================================================

The gates are x2 where the kit has them, for the distance below. Full adders
are not spared: a changed adder bit is made of XOR, XNOR and AOI/OAI cells.

**Distance.** A spare within D of the register that a new gate drives makes the
net from the old driver to the spare at most D longer than the net that it
replaces, and the spare's own net at most D long (Manhattan distance, triangle
inequality). ``runs/spare_distance.py`` computes the delay that this adds at SS
from the kit's Liberty tables, with each arc's own edges, the old driver's
slower output edge carried into the spare, the spare's input capacitance, the
platform's wire resistance and capacitance per µm and the late derate of 1.05.
The setup slack that a path needs to take any spare gate at D is then (generated
table, in ps):

==============================  ======  ======  ======  ======  ======
old driver, D in µm              3       7       9       11      15
==============================  ======  ======  ======  ======  ======
scan flip-flop (SDFHx1)          20.9    29.6    33.7    38.0    46.6
unit inverter (INVx1)            14.5    22.2    26.1    30.1    38.2
==============================  ======  ======  ======  ======  ======

The worst pairings are the two-input NAND and NOR, whose x2 inputs load the old
driver, and the x1 AOI/OAI. A spare flip-flop's own net adds 15.3 ps at 11 µm and
20.3 ps at 15 µm. No cluster pitch that the block can afford puts every kind
within reach of the design's most critical paths. At the block's worst setup
slack of release 1.10, +34.8 ps (run release-1.10-block), every pairing fits
only within 9 µm. D is therefore a
distance for changes on paths with slack to spare: 11 µm near the datapath
slices and the tracking loop, where a change is most likely, and 15 µm
elsewhere. A change on a path with less slack than the table asks for must take
a nearer spare, a stronger one (the BUFx4, the AO22 or the XOR/XNOR), or an
arrangement that moves the new gate off the critical path. The flow repairs
setup to a margin of 10 ps, so that more paths have that slack, and the recovery
at global route keeps the same margin on every part but the speed grade, which
keeps 2 ps (section Speed grade). The near zone is
every row below the highest slice register row plus 4 µm (y < 35.32 µm); it is
set before placement, when no path's slack is known. The largest distance is
measured from the centre of each register to the centre of the nearest spare of
each kind.

**Count.** The clusters sit on a diamond lattice whose points are 2r apart along
a row and r apart between rows, every other row shifted by r, with r the zone's
D less the reach of the cluster's cells from its centre (1.67 µm) and 0.5 µm for
a room that lies off its lattice point. Where the lattice leaves a point of the
rows farther than D, a cluster is added; clusters that the others make
redundant are dropped; of sixteen phases of the lattice, the one with the fewest
clusters is kept. On the 1.2 floorplan this gives 53 clusters: 848 spares and 53
tie cells, 901 cells and 132.9 µm², 3.3% of the placed cells and 3.5% of the
cell area with the spares counted in (run spares-mix), and 1.55 points of core
utilization. The share is above the
usual 1 to 2%, and above 3%, for two reasons: the two distances, which the
slack sets, and a 1.1-sized change in the tracking loop, which needs the fourth
inverter and the second AO22 in each of the 5 clusters near it.

**Tie-offs.** Every spare input, clock, data, scan and enable pins included, is
on the net of its cluster's TIELOx1, so that a metal change can lift one input
from it. A TIELOx1 has no load limit in Liberty; a cluster's 38 inputs load it
with 36 fF. Spare outputs are left open. The spare flip-flops and clock gates
take no clock from the tree and join no scan chain. Gates, tie cells and tie
nets are marked so that repair may neither remove, resize nor buffer them; the
flip-flops and clock gates are not, because the tree builder stops on a
flip-flop so marked, and nothing else touches a cell whose pins are all tied.

**Placement.** ``flow/spares.tcl`` places the clusters before global placement,
after the slice registers, and fixes them. It finds free room by querying the
rows, less the placed cells and these keep-outs:

* the rows of the slice registers, over each stage's width;
* each SRAM with 2 µm beyond its edge, wider than its keep-out of
  1.08 x 0.54 µm, and the SRAM channels' placement blockages;
* the pin access: the four rows along the south edge below the first slice
  row, which the slice script keeps for the port buffers, and 1 µm along the
  west edge.

A cluster is 3.13 x 0.81 µm, three rows of cells. The flow's checks list the
spare flip-flops' clock pins as unclocked and count them apart.

**Checks.** ``signoff/check_spares.py`` holds a placed or final layout to this
plan: the count and kinds of every cluster, every input on its cluster's tie,
no output loaded, no spare in a chain or on a clock tree, every spare cell
fixed, and the largest distance from a register to the nearest spare of each
kind in each zone. CI runs it on the placed design and the own checks on the
final one. The scan checks count the spare flip-flops apart from the chained
ones.

**Use.** A metal-only change connects spares by new wires on the signal layers
and lifts their inputs from the tie; the base layers stay. Equivalence of the
changed netlist with the changed RTL is then proved as for any netlist, and the
unused spares stay as they are. The change lists every spare that it takes in the
part's list, ``flow/spares_used_<part>.txt``; the base layers' list,
``flow/spares_used.txt``, is empty. The spare check then leaves the listed spares
out of its tie, output, scan and distance rules, and the scan checks treat a
listed flip-flop as an ordinary one, which must be in a chain. Release 1.8 is the
method's first use (section Metal-only change of release 1.8), and the
integration notes describe it.

The spares keep out of the slice rows, so a register added to a lane lands
outside its bit column and fails the slice check. Such a change, like a new lane
stage, needs new base layers. The spares serve the control and datapath logic
around the slices and registers added outside the lanes.

The block holds 106 spare flip-flops, enough for 11 changes of 9 registers at
once, and the logic for at most 12 changes of the 1.1 change's gates (each needs
60 cells less one for each AO22 that it uses). Near the tracking loop, one such
change fits.

Up to release 1.7 the spares served no function. From release 1.8 a few of them
carry the ID register (section Identification), and the rest are there so that a
later fix needs no new base layers. The size and area figures count them apart.

Compact outline
---------------

Release 1.4 adds an area-recovery derivative of the block: the same RTL,
function, ports, pin order and SRAMs in a smaller outline. The block at the
outline of section Floorplan stays the released block and is built as before;
the derivative is built beside it from the same synthesized netlist
(``make ... OUTLINE=compact``, in a build folder of its own). Every target but the
outline is the block's: the clocks and their uncertainties, the port budgets,
the pins and their order, the layers, the static drop, the SLVT share, the slice
check, full scan, the power goal and the spare-cell plan. This section derives
the derivative's floorplan from the block's figures in release 1.3 (run
release-1.3) before any flow change. The derivative's sign-off configuration,
``signoff/tarawa_pnc_compact.toml``, includes the specification's limits without
the block's die-area goal and adds the derivative's own goals: a die of at most
8,622.7 µm² and at most 29.0 mW on the sign-off workload. The floorplan check
holds the derivative to its outline and its 60% at the floorplan, and the spare
check to its cluster count, as they hold the block to its own.

**Die and core.** The die is a 3:2 rectangle with its long edge south, of at
most 90% of the block's 9,580.8 µm², 8,622.7 µm². Its height is a whole number
of site rows and its width a whole number of 0.054 µm sites, so at 3:2 the
height is an even number of 0.27 µm rows: H = 0.54·k µm and W = 0.81·k µm. The
largest k with W·H at most 8,622.7 µm² is 140 (k = 141 gives 8,695.9 µm²):

=================================  ======================  ======================
figure                             block (1.3)             compact
=================================  ======================  ======================
die                                119.880 x 79.920 µm     113.400 x 75.600 µm
die area                           9,580.8 µm²             8,573.0 µm² (89.5%)
margins, west/east, south/north    3.24 µm, 2.16 µm        the same
core                               113.400 x 75.600 µm     106.920 x 71.280 µm
core area                          8,573.0 µm²             7,621.3 µm² (88.9%)
rows                               280                     264
=================================  ======================  ======================

The margins keep the block's pin-access bands and keep the core at 3:2 too.
The outline is the flow configuration's input (``flow/config_compact.mk``); the
floorplan, pin, grid, slice and spare scripts take it from the database and
hold no figure of the block's outline.

**Utilization.** At the floorplan the netlist's cells, counted with their scan
twins, take 3,396.8 µm², the SRAMs 1,123.6 µm² and the taps about 46 µm² (six
a row over 264 rows): 4,567 µm², or 59.9% of the compact core against 53.3% of
the block's. The floorplan check, which counts the floorplan's own cells, holds
it to 60% ± 1; it reads the floorplan, before the spares are placed, so that
their 127.9 µm² (1.68 points) stay out of the figure. In the final block of
release 1.3 the standard cells took 3,784.9 µm², the 132.9 µm² of spares
included, and the core was 57.8% used.
With the same growth from the floorplan to the final layout, the compact core
ends at about 65% (4,955 µm² of 7,621 µm²). The SRAM row with its keep-outs and
its channels takes 69.04 x 34.14 µm, 2,357 µm², in both outlines, so the logic's
own density in the rest of the core rises from 61.6% (3,832 of 6,216 µm²) to at
most 72.8% (3,832 of 5,264 µm²). That is an upper bound, since the hold buffers
that repair puts into the channels (up to about 210 µm²) count in the cells and
not in the area; without them it is about 68.8%. The density is the derivative's
main risk; it is judged at global placement and global route by the placer's
overflow, the router's overflow and its most crowded region. The placer's
density setting stays at the block's 0.62; the flow raises the placer's target
to its own utilization count where that is higher.

**SRAMs and channels.** The SRAMs keep the block's arrangement: one row, flush
with the north edge, centred, SRAM0 (MY), SRAM1 (R0), SRAM2 (MY), SRAM3 (R0),
with a channel of two macro widths (16.72 µm, rows 14.56 µm long) between each
facing pair. The channel width follows from the macro's width, the tap rule on
row length and the keep-out, none of which the outline changes, and each
channel keeps its 489 µm² for the hold buffers at the 2 x 144 inputs of its two
macros (105 µm² at five BUFx2 an input, an upper bound, since 77 inputs of each
macro are tied off). The group is 66.88 µm wide. The rows west and east of it
are 18.94 µm long (block: 22.18 µm), above the 14 µm that a row needs for taps.
The SRAMs' south edge lies at y = 39.84 µm, and below the keep-out 137 full rows,
36.99 µm, remain (block: 153 rows, 41.31 µm). The M5 obstruction inside each pin edge
stays. The group moves 3.24 µm against the M5 tracks, 67.5 of their 0.048 µm
pitches, so the tracks cross the pin edges at other places than in the block.
A via that lands on an SRAM pin more than 0.001 µm inside the edge brings its M4
pad within the M4 spacing of the macro's supply rects, whatever the phase. The
project's SRAM access check (``make check-sram-access``) measures every M4 via
pad and wire of the signal nets at the pin edges of the final layout against the
macro's M4 supply rects and obstructions, in both outlines.

**Slice columns against the pin pitch.** The 104 stream pins share the south
edge less 1.08 µm at each end: 104.76 µm, a planned pitch of 1.007 µm (block:
1.070 µm), 20 or 21 tracks of M5 at its 0.048 µm pitch once snapped. A scan
flip-flop is 1.35 µm wide, so alternate bits still go on alternate rows: two
bits of one row are 2.015 µm apart, which leaves about 0.66 µm between two
flip-flops before the pins snap to tracks and the cells to sites, and no less
than a tap cell's 0.108 µm after it (in run compact-trial the smallest such gap
was 0.486 µm, block 0.594 µm). A register's centre may lie half a pitch, 0.504
µm, from its pin's column. The slice script tries up to three sites either way
and then the stage's other rows; each stage has four rows, two for the even bits
and two for the odd ones, so a bit that a tap displaces takes the stage's second
row of its parity. The gaps below the slice stages hold the logic between them
at the script's density of 0.6 over the narrower side, so they grow by the pitch
ratio, from 50 to 54 rows in the input lane and from 92 to 98 rows in the output
lane. The output lane's last stage then starts at row 4 + 4 + 2 + 4 + 98 = 112
and ends at y = 33.48 µm (block: row 106, 31.86 µm), 5.8 µm below the SRAMs'
keep-out (block: 11.8 µm). The placer does not keep the gaps at 0.6; they set
the stages' spacing, and the band between the last stage and the SRAM row, where
the read data turns toward the output lane, is judged with the rest at global
route. The 106 west pins go on M4 at a pitch of 0.672 µm (block: 0.713 µm on
average), 14 tracks.

**Power grid against the drop limit.** The grid's pitches follow the SRAM, not
the outline: an M9 pair every quarter of the macro width (2.09 µm) and an M8
strap every 1.08 µm, so that every macro has the same straps over it. The grid
script takes the M9 phase from SRAM0's place by query, so the straps keep their
place on the macros although the group moves against the core. The narrower core
holds 51 M9 pairs, and the block has 54 supply pins of each rail where the
derivative has 51. In release 1.3 the block dropped 0.19% on its worse rail at
27.35 mW (run release-1.3). The SRAMs' current stays where it was, and the logic's
current is drawn from 5,264 µm² instead of 6,216 µm², so each rail segment between
two via stacks carries up to 1.18 times the current over the same length, and the
drop should be about 0.22%, far inside the 3% limit. The pitches stay. In release
1.10 the derivative and the block both drop 0.185% on their worse rail (runs
release-1.10-compact and release-1.10-block).

**Routing demand.** The same nets in an outline 0.943 times as wide
(√0.889) should need about 0.943 times the wire: 158,900 µm at global route
against the block's 168,465 µm. M5 to M7 keep their tracks over the SRAMs and
scale with the core area, 0.889 times; M2 to M4 have none over the macros and
scale with the core less the macros, 0.872 times. The global router's usage
should rise from 22.81% to about 24.4% overall, from 31.7% to about 34.3% on
M3 and from 27.6% to about 29.8% on M4. The block's most crowded region, south
of the back-to-back SRAM1 and SRAM2 (94% of what detailed routing can fill),
should be the compact one's as well. Its traffic from the SRAM pins does not
shrink with the outline, and with the logic's demand rising by about 1.08 it
can reach 102%. The pass mark at global route is no overflow after repair and
that region at 100% or less. Were it missed, the relief in turn would be a
partial placement blockage over the band south of SRAM1 and SRAM2, smaller
slice gaps, which give the band back up to 4.6 µm, and a routing-layer
adjustment that moves the east-west SRAM traffic to M6.

**Spare clusters.** The spare-cell plan's distances set a lattice of diamonds of
radius 8.83 µm in the near zone (11 µm less the cells' reach of 1.67 µm and
0.5 µm) and 12.83 µm elsewhere, one cluster to 156 µm² and to 329 µm². The
near zone, the rows below the highest slice row plus 4 µm, reaches to
y = 35.32 µm in the block and, with the taller slice gaps, to about 37 µm in the
derivative. By area the block's core takes 24 near and 15 far
lattice points, 39, against the 42 that the script placed; the compact core
takes 24 and 12, 36, or about 39 at the block's ratio. The coverage pass added
12 clusters in the block along the keep-outs and the edges, which the outline
does not change, so the derivative should need about 50 clusters, some 850
cells. The number is the placement script's, not a target: on this floorplan
the script places 51 (42 from the lattice, 12 added, 3 dropped; run
compact-trial), and the spare
check holds each outline to its own count, 53 for the block and 51 for the
derivative. No spare can sit in a channel or within 2 µm of an SRAM, so a
register in a channel above about y = 52.7 µm would be more than 15 µm from a
spare. The channels' placement blockages keep the logic's registers out of
them, and the spare check measures every register of the layout.

**Timing.** The paths are the block's and the distances between the units a
little shorter. The block's worst setup path at SS, in the pilot estimator
(``stage_3_xy_q`` to ``stage_4_xy_q``), had +34.5 ps in release 1.3. The higher
density can lengthen detailed placement's moves and the wires around the SRAM
row's south edge. The flow's setup and hold margins stay.

**Trial and review.** A trial build of this plan (run compact-trial) and an
independent review of the derivation (design review, rows C-1 to C-13) followed
it. The review corrected the routing scaling, the drop factor and several
figures, and added the pass mark for the crowded region, the account of the
M5 tracks at the SRAM pin edges and the SRAM access check, which this section
now carries. At global route the trial used 24.48% of the tracks (M3 33.65%,
M4 30.28%), its most crowded region lay south of SRAM1 and SRAM2 at 93%, and no
edge was short of tracks after repair, so no relief was needed. The run record
"Release 1.4" gives the trial's and the release's figures against this
derivation.

Speed grade
-----------

Release 1.5 adds a speed grade of the block: the same RTL, function, ports, pin
order, SRAMs, outline and pin positions, closed with ``clk`` at 1.125 GHz. The
period is 888 ps, 1/1.125 GHz rounded down. A chip takes the grade in place of
the block with no change to its floorplan or to its routing to the pins. Every
other target is the block's: the uncertainties of 28 ps for setup and 8 ps for
hold, the +5 ps hold margin at FF, ``hclk`` at 200 MHz, scan shift at 100 MHz
with ``scan_en`` timed, the stream ports' 376 ps and the AHB-Lite ports' 2.5 ns
in absolute terms, the die of 119.88 x 79.92 µm, the pins, layers and static
drop, the SLVT share of at most 28% on both counts, the slice check, full scan
with chains of at most 500, the spare-cell plan, 320 cycles of latency, two
samples a cycle, a tracking loop of at most 11 cycles and at most 29.0 mW on the
sign-off workload. The crossings between the clocks stay bounded to one ``clk``
period, now 888 ps.

The grade is built beside the block (``make ... GRADE=fast``, in a build folder of
its own) from a netlist synthesized at 888 ps, with the block's floorplan, pin,
grid, slice and spare scripts. The constraints take the period from the
environment, which the make file and each sign-off configuration set: 941 ps for
the block in either outline and 888 ps for the grade. The grade's sign-off
configuration, ``signoff/tarawa_pnc_fast.toml``, includes the specification's
limits with ``clk`` at 0.888 ns and the block's die-area goal, and adds the power
goal. Its power workload runs the testbench's clock at 0.888 ns. The RTL,
testbench, model and cases are the block's.

This section derives the plan from the released 1.3 layout (final DEF md5
8d239727c3fe…), retimed at 888 ps by the sign-off timer: the grade's sign-off
configuration run on that layout (``-D part=tarawa_pnc``) with the slack, clock,
power and drop checks (run grade-retime). The tables of endpoints and paths come from
``runs/grade_paths.tcl`` and ``runs/grade_paths.py``, an OpenSTA session on the
sign-off run's slow-corner extraction, whose worst slack and endpoint count
equal the sign-off run's.

**Failing endpoints.** At 888 ps the 1.3 layout misses setup at SS on 79 of its
6,075 endpoints, by -18.5 ps at worst and -526.3 ps in all. Every miss is a
``clk`` register-to-register path inside the datapath; no port, SRAM or crossing
path misses, and TT (+226.8 ps), FF (+302.8 ps) and shift (+743.8 ps) pass.
Since the uncertainty and the port budgets are absolute, every ``clk`` path
loses exactly the 53 ps by which the period shrinks.

====================  ======  ========  =========  ===============
unit                  missed  WNS ps    TNS ps     within 20 ps
====================  ======  ========  =========  ===============
u_pilot_estimator     31      -18.5     -272.0     91
u_tracking_0          14      -13.7     -87.6      30
u_tracking_1          15      -10.9     -85.0      27
u_phase_interp        7       -8.5      -42.4      12
u_iq_corrector_1      5       -7.3      -15.4      19
u_iq_adapt            1       -6.0      -6.0       5
u_iq_corrector_0      6       -4.5      -17.8      16
u_tracking_loop       0       +1.3      0          6
====================  ======  ========  =========  ===============

The last column counts every endpoint under +20 ps, the misses included: 206
in all.

**Worst paths.** Each unit's worst path is an arithmetic cone between two
pipeline registers: the pilot estimator's CORDIC stages, the tracking lanes'
derotator products, the phase interpolator's phase accumulation and the IQ
correctors' products. The paths are deep and made of cell delay. Wire delay is
under 1% of each path, and the largest fanout on a worst path is 21.

====================  =====  =========  ========  ========  ======  ============
unit                  depth  clock-to-  cells ps  wires ps  fanout  SLVT cells
                             output ps
====================  =====  =========  ========  ========  ======  ============
u_pilot_estimator     32     60.5       777.7     6.3       15      27 of 32
u_tracking_0          23     67.7       758.9     4.0       20      12 of 23
u_tracking_1          24     61.9       762.0     4.1       13      15 of 24
u_phase_interp        26     72.4       767.7     4.2       11      13 of 26
u_iq_corrector_1      28     61.7       761.3     6.8       13      16 of 28
u_iq_adapt            22     99.2       707.1     2.5       6       9 of 22
u_iq_corrector_0      24     69.2       754.0     7.0       21      15 of 24
u_tracking_loop       31     80.0       739.7     4.3       20      25 of 31
====================  =====  =========  ========  ========  ======  ============

The worst path of all runs from ``stage_3_xy_q[20]`` to ``stage_4_xy_q[39]`` in
the pilot estimator, where 27 of its 32 cells are SLVT already, so a change of
threshold voltage on that path gains little. The SRAM paths keep a wide margin:
the read data reaches the phase interpolator with +160.7 ps, and the write
address reaches the SRAM clock gates' enables with +181.2 ps. The tracking loop's own
integrator path has +1.3 ps, so the loop's 11-cycle closure, a count of
registers, needs no change.

**SLVT headroom.** The 1.3 layout had 7,079 SLVT cells, 26.0% of its 27,265
placed cells and 26.9% of the function's 26,364, which left 555 and 302 cells
under 28%. At 888 ps, 989 of the SLVT cells were on paths that missed, 2,148 had
0 to 20 ps, and 3,909 had 20 ps or more, 2,085 of them at least 40 ps
(``runs/grade_paths.tcl``). Repair makes cells SLVT during timing-driven placement,
where the estimate is pessimistic, and leaves them so once the path has slack
to spare.

**Power.** The sign-off workload at 0.888 ns gave 28.35 mW on the 1.3 layout,
against 27.35 mW at 941 ps. The 10 mW of SRAM allowance does not scale with the
clock and the rest does, nearly in full (leakage was 0.60 mW), so the grade had
0.65 mW in hand under 29.0 mW for the cells that closure adds.

**Hold and clock tree.** Hold does not depend on the period, so the retimed 1.3
layout kept its +7.2 ps at FF. At SS its tree's mean latency was 180.2 ps, the
skew 15.4 ps and the port skew 8.2 ps in mode func, and the clock slew, which the
sign-off command measures at TT, was 27.8 ps (run release-1.3). The tree's
on-chip variation cost more than its skew. On the worst path the two registers'
clock pins arrived 0.7 ps apart, but with the 5% derates the launch was timed at
189.6 ps and the capture at 160.6 ps, and reconvergence gave back only the
10.3 ps of the shared part, so the path paid 18.7 ps. Over the 79 misses the skew
averaged +0.8 ps and the derate on the unshared part of the tree 18.2 ps, which
is more than 77 of them missed by. A shorter tree, or a later point where the
launch and capture branches part, gains time on such paths. Useful skew could
have served most misses: 76 of the 79 registers that missed had more setup slack
on the paths that they start than they missed by, so a later edge there would
have cured them. The three that had not are ``stage_3_xy_q`` bits of the pilot
estimator, whose next stage was also short of slack. The tree builds each clock
gate's registers into one leaf, so a later edge moves a whole gated group.

**Spare cells.** The delay that a spare at a distance adds depends on the cells
and wires, not on the period, so the table of section Spare cells holds. What
changes is the slack that paths have. On the retimed 1.3 layout the share of the
5,878 ``clk`` setup endpoints with at least the slack that a spare at D needs is:

======================  ======  ======  ======  ======  ======
D (from a scan flop)    3       7       9       11      15
======================  ======  ======  ======  ======  ======
slack needed, ps        20.9    29.6    33.7    38.0    46.6
share at 941 ps         100%    100%    100%    99.9%   99.4%
share at 888 ps         96.5%   95.7%   95.2%   94.7%   94.0%
======================  ======  ======  ======  ======  ======

Up to release 1.8 the grade's worst slack was +21.0 ps (run release-1.8-fast),
so a change on the most critical paths could take a spare only within about
3 µm. In release 1.10, with the recovery's margin of 2 ps, it is +12.5 ps (run
release-1.10-fast), below the 20.9 ps that a spare 3 µm from a scan flip-flop
needs, so a change on those paths needs a nearer spare, a stronger one or an
arrangement that moves the new gate off them (section Spare cells). The cluster
lattice, the near zone and the count stay, and the spare check holds the grade
to the block's 53 clusters.

**Fixes.** Each cause gets its own fix:

* Depth of the arithmetic cones. The grade has its own netlist, synthesized with
  the constraints at 888 ps. On synthesis's own estimate the latest datapath
  arrival falls from 952 ps (the block's netlist at 941 ps) to 912 ps, for 0.5%
  more cell area (4,308.9 µm² against 4,288.1 µm²). The flow then repairs at
  888 ps with the block's setup margin of 10 ps and hold margin of 7 ps.
  Expected gain: about 40 ps of the 53 ps from synthesis, the rest from repair.
* SLVT share. At global route, after timing repair, a recovery pass gives back
  the slack above a setup margin for power (``flow/recover_vt.tcl``). It
  changes threshold voltages, sizes cells down and up and rebuilds small cones
  of logic; the equivalence of the final netlist with the RTL covers the rebuilt
  cones. It then repairs hold again on what it changed and repairs antennas on
  the rerouted nets. Expected gain: about 1,200 SLVT cells (run
  grade-trial-recovery), enough to stay under 28% on both counts, with about
  200 cells in hand on the function's count. Up to release 1.8 the pass ran on
  the grade alone and kept 10 ps. From release 1.9 it runs on every part with
  the flow's setup margin of 10 ps, and the grade keeps 2 ps
  (``RECOVER_SETUP_MARGIN``). On the base layers of release 1.9 the block left
  28.3% of its cells SLVT without the pass, and the grade 33.2% with the pass
  at 10 ps (run slvt-1.9, trials on working trees whose logs were not kept).
  Synthesis leak prices of 0.6 and 0.8 gave the grade 32.6% and 33.9%, and no
  setup margin at placement 29.5%, all over the limit.
* Threshold swaps first. On the grade a pass of threshold swaps alone
  (``flow/recover_vt_fast.tcl``) runs ahead of the usual recovery. Each step
  of the usual pass mixes sizing, buffering and threshold swaps, and a step
  that breaks the setup margin is taken back whole. On the grade's base layers
  of release 1.10 every step was taken back, so the usual pass alone changed
  no cell and left 34.3% of the cells SLVT, while swaps alone keep the margin
  (run fast-vt-1.10). In run release-1.10-fast the swaps move 2,092 cells to
  LVT, with a worst slack of 7.1 ps at global route, and the usual pass that
  follows changes no cell.
* Power. The recovery pass lowers leakage a little (0.61 to 0.60 mW in the
  trials). About 28.3 mW is expected.
* The tree's variation and useful skew are not planned: the router's repair may
  move leaves of the tree on its own, and a gated group moves as a whole. They
  are the next attempt if the first leaves misses.

The floorplan is the block's. The grade's netlist of release 1.10 fills 53.94%
of the core by the floorplan check (run release-1.10-fast), which holds it to
53% ± 1 as it holds the block.

**Crossings.** ``hclk`` stays at 5 ns, so every crossing bound of the interface
(section Configuration and readback) keeps its length in nanoseconds and takes
more ``clk`` cycles: a write reaches the clk copy within 31 cycles instead of 30,
a readback snapshot is at most 50 cycles old instead of 47, and
``s_axis_tready`` rises at most 16 cycles after ``hresetn`` instead of 15. The
interface gives the grade's counts. The readback crossing waits 24 cycles after
a clk reset before its first load, so that a capture that ``hclk`` began on a
request from before the reset has ended. The request last changes on the first
edge of the reset, the capture follows within four ``hclk`` periods (20 ns), and
the first load comes at least 26 ``clk`` cycles after that edge: 23.1 ns at
888 ps against 24.5 ns at 941 ps, 3.1 ns to spare. The RTL's comment counts the
acknowledgement's return too (23.6 ns at 888 ps), which the capture does not
wait for. The testbench counts the block's cycle bounds, and the sign-off
command runs it at 941 ps; ``make bench-period GRADE=fast`` runs its twelve
runs on the RTL at 888 ps.

**Trials and review.** A netlist synthesized at 888 ps taken through the
block's flow unchanged (run grade-trial) met setup at SS with +35.4 ps and hold
with +7.3 ps at sign-off, at 28.35 mW, but its final SLVT share was 30.6% of all
cells and 31.7% of the function's: placement's repair had taken the share from
11.4% to 28.9% and the tree's repair to 31.1%. A first form of the recovery pass,
without the hold and antenna steps (run grade-trial-recovery), took the final
share to 26.4% and 27.3% and the flow's slack after it to +16.3 ps, and
sign-off gave +21.2 ps setup, +7.5 ps hold and 28.30 mW. The committed pass (run
spin-1.5-fast) gave +21.0 ps setup, +7.8 ps hold, 28.32 mW and 26.3% and 27.2%,
202 cells under 28% on the function's count. On that layout every ``clk``
endpoint had the 20.9 ps that a spare 3 µm from a scan flip-flop needs, and
98.5% and 97.3% had the 38.0 ps and 46.6 ps of 11 µm and 15 µm. An
independent review of this derivation (design review, rows G-1 to G-7) added the
tree's variation, the recovery pass's true moves, the spare shares on the
grade's own layout and the SRAM gates' figure. The run record "Release 1.5"
gives these runs and the release's figures against this derivation. On the base
layers of release 1.10 the grade has 27.0% and 27.9% SLVT, 25 cells under 28%
on the function's count, +8.1 ps of hold at FF and 28.37 mW (run
release-1.10-fast).

Single-port SRAMs
-----------------

Release 1.6 adds a derivative of the block for a chip whose memory set has no
two-port macro of this size. It replaces the four ``fakeregfile_128x64``
register files with four single-port ``fakeram7_128x64`` SRAMs of the same kit.
The ring buffer still holds 512 words of 64 bits in four banks of 128 words. The
function, ports, pin order, latency, throughput, outline, pin positions and
every target are the block's, so a chip takes the derivative in place of the
block with no change to its floorplan or to its routing to the pins. It is built
with ``make ... SRAM=sp`` in a build folder of its own, from its own netlist, and
was signed off in release 1.6 with ``signoff/tarawa_pnc_sp.toml``. From release
1.7 the supply-pin ECO (below) is made on its routed database and signed off
with ``signoff/tarawa_pnc_sp_eco.toml``, and from release 1.8 the ID register's
metal-only change is made on the result (section Metal-only change of release
1.8). Its RTL is the block's with one file changed: the SRAM wrapper
(``rtl/single_port/tarawa_sram.v`` in place of ``rtl/tarawa_sram.v``), behind
which stands the project's own model of the macro.

**Access rule.** The write address advances on every cycle and the read address
is the write address less D, with 128 < D < 384 (section Ring buffer), so the
bank written and the bank read always differ and each SRAM makes at most one
access on any edge. The wrapper merges the two ports of each bank:

=============  ================================================================
macro pin      driven by
=============  ================================================================
``ce_in``      the bank's read select OR its write select
``we_in``      the bank's write select
``addr_in``    the write row while the bank is written, the read row otherwise
``wd_in``      the write word, bits 63:51 tied low as before
``clk``        ``clk`` through the bank's own clock gate, enabled by ``ce_in``
=============  ================================================================

Outside scan shift exactly two of the four macro clock pins rise on every edge:
the written bank's, with ``we_in`` high, and the read bank's. Reset does not
force a gate open (its reset input is tied off, as in the two-port wrapper), but
the selects are defined in reset: the write address is held at 0, so bank 0 is
written at row 0 and bank 1 read at row 78 on every edge, and those two clock
pins rise as the register files' write and read pins did. The four-state reset
check holds this: exactly two macro clocks rise on each edge after reset, on the
banks whose ``ce_in`` is high, one of them with ``we_in`` high. In the first D
cycles after a clk reset the banks hold old or unknown words, and the read side
takes every word as not valid (section Ring buffer). In scan shift ``scan_en``
opens all four gates, and each macro reads or writes at whatever address the
chains hold; its contents after scan are not defined. A read and a write of one
bank on the same edge outside scan shift breaks the rule, and the wrapper
reports an error on every such edge. It has no check of the clock pins like the
two-port wrapper's (section Ring buffer). The simulator would print the error
and run on to the end (a D of 100 gave one on every colliding edge and then
``BENCH FAIL: 7108 mismatches``), so ``make check-sram-port SRAM=sp`` runs every
testbench run on the derivative's RTL, the reset runs included, with the
simulator told to end a run at its first error, and fails on any run that ends
so or does not pass. The sign-off fault with D = 100 must trip it. The macro's
read data after a write are not defined by its Liberty view, so the model makes
them unknown, and the bank select captured with the read picks only the bank
that was read.

**Macro.** The two macros compare as follows (kit LEF and Liberty, typical
corner only).

==========================  ===========================  ===========================
figure                      ``fakeregfile_128x64``       ``fakeram7_128x64``
==========================  ===========================  ===========================
size                        8.36 x 33.60 µm (280.9 µm²)  16.72 x 21.60 µm (361.2 µm²)
signal pins                 210 on the x = 0 edge, M4    138 on the x = 0 edge, M4
clock pins                  ``rclk``, ``wclk``           ``clk``
inputs, outputs read         144 and 2 clocks, 51 of 64  73 and a clock, 51 of 64
clock-to-output, setup      218 ps, 50 ps                218 ps, 50 ps
clock-pin energy            1.345 pJ an edge, each pin   1.345 pJ an edge
supply pins                 M4 rects from 0.048 µm       M4 rects from 0.048 µm
M4 obstruction              from 0.1 µm, pins open       whole macro, pins included
==========================  ===========================  ===========================

The pins run from the bottom of the edge: read data (0.05 to 9.1 µm), write data
(9.8 to 18.9 µm), then the address, ``we_in``, ``ce_in`` and ``clk`` (19.5 to
21.4 µm).

**Placement.** The write words come from the buffer write register, fed by the
IQ correctors' slices over the west half of the south edge, and the read words
go to the read register and the phase interpolator, over the east half. Every
bank takes writes and gives reads, so the banks keep the block's row at the
north edge, pins facing the datapath's channels, in the block's order and
orientations: SRAM0 (MY), SRAM1 (R0), SRAM2 (MY), SRAM3 (R0), with SRAM0 and
SRAM1 facing each other across one channel, SRAM2 and SRAM3 across the other,
and SRAM1 and SRAM2 back to back. The row is 21.6 µm deep instead of 33.6 µm, so
53.5 µm of the core's height stays open below it. Four macros of 16.72 µm take
66.88 of the core's 113.40 µm. Two channels with rows of at least 14 µm need at
least 16.16 µm each, which leaves less than 14 µm for the rows beside the outer
macros, and such rows get no tap cells. The outer macros therefore stand against
the core's west and east edges with no row beside them, and the channels take
the rest. The columns are a whole number of strap pitches (2.09 µm) from the
block's banks, so the straps cross every macro where they cross the block's:

======  ======  ===================  ====================
bank    orient  x (µm)               pin edge x (µm)
======  ======  ===================  ====================
SRAM0   MY      3.524 to 20.244      20.244
SRAM1   R0      43.234 to 59.954     43.234
SRAM2   MY      59.954 to 76.674     76.674
SRAM3   R0      99.664 to 116.384    99.664
======  ======  ===================  ====================

SRAM2 stands where the block's does, so the back-to-back edge at 59.954 µm is
the block's, and SRAM1 stands 4 pitches (8.36 µm) west of the block's. The
channels are 22.99 µm (11 pitches) with rows 20.79 µm long (385 sites), against
the block's 16.72 µm and 14.56 µm. The
outer macros are 0.284 µm and 0.256 µm from the core's edges, inside the halo,
so no row is cut beside them. The row is flush with the north edge, with the
pins on M4 tracks (y 56.16 to 77.76 µm). The block's halo (1.08 x 0.54 µm), the
soft blockage that keeps logic out of the channels but lets repair place
buffers there, and the M5 obstruction 0.037 to 0.1 µm inside each pin edge
apply unchanged. The single-port macro's supply rects start 0.048 µm inside the
pin edge as the register file's do, so the same M5 obstruction keeps the vias
off them. Its abstract draws the M4 obstruction over the whole macro, pins
included, so the SRAM access check's rule is stated for both macros as: no M4
shape of a signal net within the M4 spacing of a supply rect, or of the
obstruction where it lies at or beyond the supply rects' 0.048 µm from the pin
edge. A wire that reaches a pin inside its own shape is legal. Five hold buffers for each of the 2 x 73 inputs of two facing
macros take 53 µm² of a channel's 450 µm². The west edge's 30 AHB pins north of
56 µm reach the core over SRAM0, on M5 to M7 from the 3.5 µm between the die
edge and the macro.

**Utilization.** The floorplan script counts the derivative's netlist at 3,395.6
µm² of cells with scan flip-flops, 50.7 µm² of taps and 1,444.6 µm² of SRAMs. In
the block's core of 8,573.0 µm² that is 57.05% at the floorplan, against the
block's 53.30% by the same count (the floorplan check, which counts the
floorplan's own cells and taps, gives 57.12% in run release-1.10-sp against the
block's 53.74% in run release-1.10-block). The larger macros raise the
utilization in the block's die, so 57% ± 1 is the derivative's own target at the
floorplan, as 60% is the compact outline's, and the floorplan check holds it.

**Power grid.** The grid is the block's: rails on M1 and M2, M8 straps every
1.08 µm and M9 strap pairs every 2.09 µm. The strap phase is taken from the west
edge of SRAM2, which stands at the same place in both parts, so the straps and
the supply pins are the block's. Eight strap pairs cross each macro (four over a
register file) and reach its M4 supply rects through via stacks. Release 1.6
left 35 of the 54 VSS pin shapes on M9 ending 0.031 µm from the block's at the
north end, and release 1.7 makes them the block's by a metal-only change
(below). Each SRAM is taken at 2.5 mW, as in the block, and the rails north of
56 µm are only those of the channels. The block's static drop was 0.19% on its
worse rail (run release-1.3), and the derivative's is expected within 0.3%, far
inside 3%. In release 1.10 it is 0.229% (run release-1.10-sp).

**SRAM paths.** The SRAM clock pins are balanced with the registers, so each
path has one period less the uncertainty and the macro's 50 ps setup, with its
typical delays derated by 10% (typical-only views, so every figure here is an
estimate). The block's worst slacks at SS come from its final layout timed on the
sign-off extraction (``runs/sram_paths.tcl``, run sram-paths-1.3). The
derivative adds a 2:1 multiplexer on the address and an OR on ``ce_in``, and
moves the outer pin edges 14.6 µm and the inner ones 8.4 µm away from the
middle of the row, with the pins up to 12 µm farther north.

==================================  ===========  ==========  ==========
path at SS                          block, 1.3   trial       expected
==================================  ===========  ==========  ==========
address: write address register,    +366.0 ps    +315.5 ps   +290 ps
less D, select, to ``addr_in``
``ce_in`` (block ``ren_in``,        +287.4 ps    +283.6 ps   +250 ps
``wen_in``)
``we_in``, the write select         +533.0 ps    +535.5 ps   +450 ps
write data to ``wd_in``             +578.7 ps    +600.8 ps   +500 ps
SRAM gate enables                   +234.2 ps    +218.6 ps   +200 ps
read data through the bank select   +213.7 ps    +161.5 ps   +150 ps
to the phase interpolator
==================================  ===========  ==========  ==========

The block's ``ren_in`` gives its row for ``ce_in``, and its ``wen_in`` its row
for ``we_in``. The ``we_in`` row first gave the block's ``ren_in`` figure by
mistake (design review, row S6-5).

The expected figures allow for the recovery pass planned below, which trades
slack above its 10 ps margin for LVT cells. The trial's ``we_in`` is one decode of the
write address register, and its write data come from the buffer write register. Hold at FF into the macros is the
tightest check of the derivative: the trial's worst hold, +5.4 ps, is on the
write data into SRAM3, against +22.1 ps on the block's write data. The cause is
a write register that drives the pin through one inverter and no hold buffer,
not the wire (10.6 ps); SRAM2 and SRAM3, east of the middle, were at +7.1 and
+5.4 ps, and SRAM0 and SRAM1 at +12.3 and +13.9 ps. The flow's hold repair at
global route estimated these paths at +8.8 ps or more, 3.4 ps above sign-off.

**Clock tree.** The tree takes the flip-flops and 58 clock gates (62 in the
block), of which four drive the SRAM clock pins, each through one buffer that
the tree builder adds behind the gate. Section Clocking and test's rule applies
to each of the four pins: it arrives within the range of the clk flip-flops'
arrivals at SS and at FF, from a gate of its own through buffers only. The outer
pins are about 17 µm from the core's edges, where flip-flops also stand, so the
latency and skew were expected at the block's 180.2 ps and 15.4 ps at SS, and
the port skew in mode func at its 8.2 ps (run release-1.3). The trial
contradicts this: its clk sinks span 159.7 to 180.9 ps at SS (21.1 ps), and its
SRAM2 and SRAM3 pins arrived 1 ps before the earliest flip-flop, which the clock
check fails. The clock tree is therefore a risk of its own below. In run
release-1.10-sp three of the four pins arrived before the earliest flip-flop
after the tree was built, and the trim put a BUFx4f ahead of their tree buffers
(section Clocking and test).

**Power.** Two macro clock pins rise on every edge, as two of the block's eight
did, at the same 1.345 pJ, so the SRAMs' Liberty power stays near the block's
6.24 mW. The four gates fewer and the 256 mask ties that the single-port macro
does not need save a little; the longer write and read buses cost a little
(51 bits over about 40 µm more each). The derivative is expected at 27.3 to
27.6 mW against the block's 27.35 mW (run release-1.3), of which 10 mW is the
SRAMs' allowance, under the 29.0 mW goal. In release 1.10 the derivative gives
27.28 mW and the block 27.37 mW (runs release-1.10-sp and
release-1.10-block).

**Spare cells.** The placement script's lattice places clusters at the
farthest uncovered points of free room. The macro row now spans the core's
width, with free room only in its two channels, so 47 clusters fit against the
block's 53 (trial), and the spare check holds the derivative to 47. Every
register south of the row or in a channel stays within the plan's 11 µm and
15 µm, since no register stands north of the macros. The tracking loop moves
north with the datapath (its registers at y 19 to 38 µm against 13 to 28 µm),
and section Spare cells asks for 5 clusters wholly within 11 µm of its
registers for a 1.1-sized change, which ``runs/spare_reach.py`` counts on each
final layout.

**SLVT share.** The block's final layout of release 1.3 had 26.0% over all logic
cells and 26.9% over the function's own. The trial had 28.5% and 29.4%, over the
limit of 28%: 7,777 SLVT cells, 145 and 369 too many on the two counts. The
derivative runs the recovery at global route as every part does. On its base
layers of release 1.10 the recovery changes no cell, and it has 22.7% and
23.4% (run release-1.10-sp).

**Risks and planned fixes.**

==========================================  ===========================================
risk                                        planned fix and expected gain
==========================================  ===========================================
SLVT share over 28% (trial)                 the speed grade's recovery at global route
                                            (flow/recover_vt.tcl), which took the grade
                                            from 30.6% to 26.3%; 2 to 3 points expected
hold at FF into SRAM2's and SRAM3's         a hold repair on the routed database at a
write data under +5 ps (trial +5.4 ps)      10 ps margin on the sign-off extraction,
                                            for the macros' inputs; 5 to 10 ps expected
SRAM clock pins before the earliest         a BUFx4f ahead of such a pin's tree
flip-flop (trial, by 1 ps)                  buffer, put in by the trim after the
                                            tree (flow/sram_clock_trim.tcl)
the AHB pins north of 56 µm over SRAM0      routing over the macro on M5 to M7, no
                                            change expected
read data through the bank select           none needed at +150 ps; the bank select's
                                            multiplexer stays near the read register
drop-in: VSS strap ends over the macros     release 1.6 allowed 0.031 µm at a strap's
                                            end in the drop-in check; release 1.7
                                            makes the ends the block's (below)
==========================================  ===========================================

**Supply pins (release 1.7).** Every VSS strap on M9 runs from the bottom rail
to the north end of the grid, which lies on the outer edge of the top row's rail
(y 77.769 µm, half the rail's 0.018 µm north of the core). The top rail at
y 77.760 µm is VSS, and where it runs under a VSS strap, the grid's generator
puts a via stack from M2 to M9 on it. The stack's V8 cuts (0.04 µm, y 77.740 to
77.780 µm) take the 0.02 µm of M9 end enclosure that the kit's M9_M8 via rule
asks for, so their M9 landing reaches y 77.800 µm, and the generator draws the
strap over it to 77.800 µm. The abstract takes the strap with its landing as the
pin shape. Where a macro stands at the north edge, its rows are cut with the
halo, the top rail is absent, and the strap ends at 77.769 µm. The VDD straps
meet no rail at the north end in either part, and the bottom rail runs the whole
width in both, so only the VSS north ends differ. The top rail runs in four
pieces in the block (x 3.240 to 25.434, 35.964 to 50.490, 69.444 to 83.916 and
94.500 to 116.640 µm) and only in the two channels in the derivative (21.330 to
42.120 and 77.760 to 98.550 µm). Of the 54 VSS straps, 35 of the block's and 20
of the derivative's therefore end at 77.800 µm. In 25 places the derivative's
strap ends 0.031 µm short of the block's (8 over SRAM0, 4 over SRAM1's halo and west part,
4 over the east part of SRAM2 and 9 over SRAM3 and its halo), and in 10 places, in the
derivative's channels over the block's SRAM0 and SRAM3, it reaches 0.031 µm
beyond.

The derivative has been released, so its base layers stay as they are, and
release 1.7 changes its routed database by a script (the supply-pin ECO), as a
flow variant of its own. The target shapes are the block's abstract's VSS and
VDD pin shapes on M9, as ``make views`` writes them from the block's final
layout, one rectangle for each strap. Each M9 strap of the derivative takes the
ends of the one pin shape of its net with the same x extent, and the script
stops if a strap has none or more than one, or if the two parts' counts of
straps differ:

* The 25 short straps are lengthened to 77.800 µm on M9 only. No cut is added
  under the 0.031 µm, since the strap is already joined to the grid along its
  length.
* The 10 long straps are shortened to 77.769 µm. A V8 cut at the top rail ends at
  77.780 µm and needs M9 to 77.800 µm, so no cut there can stay under the block's
  end. The script removes the M8-to-M9 via at the top rail on these 10 straps
  (40 V8 cuts with their M8 and M9 enclosures) and keeps the stack below it to
  the rail. Each channel's top rail then joins M9 through 5 of its 10 stacks, and
  every other rail keeps all of its stacks. The removed stacks are the middle
  five in each channel, so the rail's nearest stacks there stand 12.54 µm apart
  and its cells are fed along M1 and M2 from up to 6.27 µm away. Moving the cuts
  0.031 µm south would keep the stacks, but the M8 pads under them would have to
  grow by as much, a change to M8 that the removal avoids.
* The supply pins in the layout's pin list take the straps' new shapes.

The script changes M9 and V8, and M8 only where a removed via's M8 enclosure
reaches outside the M8 that stays. The sign-off command's frozen check counts a
removed via on M8 as well, since the via holds its M8 enclosure, so its frozen
table leaves M8, V8 and M9 free, and the script reports how many removed
enclosures the M8 that stays does not cover. It checks its result, and stops if
any strap of either net differs from the block's pin shape, or if any shape on
another net or layer has changed. No cell, signal wire or clock wire is touched,
so the timing and power are expected to stay within 0.1 ps and 0.01 mW of the
database that it changes. The static drop was 0.23% in release 1.6 (run
sp-record, on the layout of run sp-1); the top row's feed in the channels is
longer, so the drop there can rise, but far less than to 3%, and the change's
sign-off run measures it. The change has its own sign-off configuration, with
the derivative's limits, a frozen table that keeps the ports, netlist, logic,
clock tree, placement, base layers, pin order and outline of that database and
every layer below M8, and goals of no cell added, removed, resized or moved.
The drop-in check then allows no difference at all and is held to every pin
shape of the block's, supply pins included. It must fail on the 1.6 abstract,
listing the 35 shapes, and pass on the changed one.

A trial of this floorplan through the flow was run before this section was
written (run sp-trial, uncommitted scripts). The run record "Release 1.6" gives
it and every run of the derivative against these estimates.

Metal-only change of release 1.8
--------------------------------

Release 1.8 added the ID register (section Identification) to all four parts in
their metal layers alone, and releases 1.9 and 1.10 add it in the same way to
their new base layers. The change leaves the base layers as the flow builds
them, and so every cell, its place and its master, the clock tree, the pins, the
outline and the supply grid on V7 to M9. This section is the plan for the
change. Trial runs of the stage on the four layouts of release 1.7, with
uncommitted scripts, came before it and gave the distances below.

**Starts.** Each part starts from its base layers of release 1.10, which the
flow builds from the RTL in ``rtl/`` and the scripts:

============  =========================  ============================  ===================
part          base layers                built by                      final DEF md5
============  =========================  ============================  ===================
block         run release-1.10-block     ``make finish``               119f91e82eec…
compact       run release-1.10-compact   ``make finish OUTLINE=...``   008a0138c8a7…
speed grade   run release-1.10-fast      ``make finish GRADE=fast``    1dd00d5d8997…
single-port   run release-1.10-sp, the   ``make supply-eco SRAM=sp``   a72856c81a81…
              supply-pin ECO on its
              routed database
============  =========================  ============================  ===================

The stage stops unless the start's final DEF has the release's md5 (integration
notes, section Views), so the change is made on the base layers that were
released and on no rebuild that differs from them. The compact derivative has
an abstract of its own; the other three share the block's.

**Logic.** The RTL in ``rtl/`` and the scripts stay as they are. The RTL change is
``eco/id_register.patch``, which the flow applies to a copy of the AHB-Lite
slave in ``build/id_rtl`` (``make id-rtl``). It adds the case item of ID and
``tarawa_id.vh`` with the ID constants, and each part's design file with ID
names the copy in place of the slave in ``rtl/``. The metal change is the ID's
term of the read mux. The released mux gives zero where the read index is 6, so
the new read data is the released read data with each set bit of ID ORed in
where the index is 6. ``eco/id_patch.v`` states this term, with the copy's ID
constants and the part's defines, between the released read data and the ports. Each ``hrdata``
port is driven by an output buffer that the flow placed beside it, and the term
goes between the read mux and that buffer, so the buffer still drives the port.
The term's inputs are the inverted outputs of the three read-index registers,
the only outputs that their scan flip-flops have. The stage reads each bit's
polarity from the start's register record of synthesis and stops unless every
bit is kept with an inverted QN.

**Mapping.** The term is synthesized alone with the combinational spare kinds that
the start layout holds (``eco/spare_kinds.py`` lists every other cell of the LVT
libraries as not to be used). An output that the synthesized term only passes
through keeps its released connection. ``eco/id_register.tcl`` then works on the
start database:

* It finds by query the read-index registers (``u_registers.u_ahb_slave.read_index``)
  and their inverted outputs, each changed port's output buffer and the net at its
  input, and the free spares: cells of the clusters whose every input is on a net
  driven by a tie cell and whose output drives nothing. It stops unless it finds
  exactly one register for each bit, a buffer at each port, and no load on the
  buffer's input net but the buffer.
* It binds the term's gates one at a time, the gate with most placed neighbours
  first, each to the free spare of its kind nearest to the mean of those
  neighbours, among the spares that no register needs. A register needs a spare
  when it is the only free one of its kind within the plan's distance of that
  register (11 µm in the near zone, 15 µm elsewhere), so that the spares left
  still meet the plan. Ties go to the gate first in the term and the spare
  first in the database, so that a rebuild takes the same spares.
* It lifts each taken spare's inputs from the tie onto the term's nets, makes new
  nets for the term's own nets and its outputs, and moves each changed output
  buffer's input onto the term's output. The dont_touch marks of the taken spares
  and of their tie nets are lifted for the edit and set again. The new nets are
  not marked.
* It writes the spares that it takes. The part's list in
  ``flow/spares_used_<part>.txt`` must equal it, since the spare and scan checks
  read that list.

**Routing.** The edits are made inside an incremental global route, whose end
takes the wires off every touched net: the read-index outputs, the released read
data of each changed bit, the tie nets of the clusters used and the new nets.
Detailed routing then routes them on the signal layers, M2 to M7, through the
vias V1 to V6 to the cells' M1 pins, and may move the wires of neighbouring
signal nets on those layers. It draws no supply wire, and the supply nets keep
their wiring on every layer. The flow's final report and GDS follow as the flow
variant ``id_register``. No cell is placed, so the filler cells stay. The mask
layers that may change are thus V1 to V6 and M2 to M7, and M1 only where the
router draws on it. The kit has no antenna rules, so no diode is needed.

**Timing.** The only new paths run from the read-index registers on hclk to
``hrdata``, whose output budget is 2.5 ns of the 5 ns period (integration
notes, section Clocks and port budgets), so three gates and a few µm of wire
cost little. A shorter new path from the registers to ``hrdata`` would bear on hold,
whose output budget is 0 ns. Paths on clk change only where the router moves a
neighbouring wire. ``nets_rerouted`` counts the nets whose wires changed, and
each part's configuration holds it to the nets that the change touches, so that
a moved neighbour, a clock net among them, fails the run.

**Distances.** The register unit sits in the near zone, where a cluster's AOI21x1,
OAI21x1 and NOR2x2 are often the only ones within 11 µm of some register. On the
trial runs, the nearest spares alone broke the plan's distances for the speed
grade (an OAI21x1 14.3 µm from the nearest register) and the single-port
derivative (an AOI21x1 13.2 µm, a NOR2x2 13.1 µm), so the binding passes over
the spares that a register needs. The spares that it takes instead lay up to
about 22 µm from their neighbours on the trial runs, and up to 32.6 µm on the
base layers of release 1.10 (the speed grade's third AOI21x1, run
release-1.10-fast), which the hclk paths allow. The spare check
holds the spares left to the plan's distances, and gives per zone how many of
each kind remain. A mapping of one shared NOR2x2 and an AO22x2 for each bit, its
inputs joined in pairs, would take fewer spares and keep the AOI21x1 and OAI21x1,
but synthesis does not join a cell's inputs, and the mapping is to come from
synthesis, so it is not used.

**Sign-off.** Each part has a configuration of its own,
``signoff/<part>_id.toml``, with the part's locked limits. Its ``[frozen]`` table
starts from the final DEF of the part's base layers in the table above and keeps
ports, clock_tree, placement, base_layers, pins, pin_order and outline, with the
supply layers V7 to M9 held.
Its goals allow no cell added, removed, resized or moved, and record
``nets_rerouted``. ``files.synth`` is the whole new RTL synthesized with the part's
defines, so the equiv and rtl checks hold the changed netlist to the new function,
and the testbench runs hold the RTL and both netlists to the part's ID. The
abstract covers each routing layer whole, so it must stay the part's released
LEF byte for byte, and the drop-in check passes with no allowance. Of the
hand-off views, the GDS, the SPEF, the Liberty files, the netlist, the manifest
and the spare map (whose taken spares now name their drivers) are expected to
change.

**Risks.** A router that moves neighbouring wires can leave the sign-off DRC with
faults outside the changed nets, which the deck checks only in the windows that
it draws, so the run record states which changed nets those windows held. The
taken spares are then no longer available to a later change near the register
unit.

**Result.** On the base layers of release 1.10 all four parts gave SIGNOFF PASS
with the release bars on the change (runs release-1.10-block,
release-1.10-compact, release-1.10-fast and release-1.10-sp, on commit
6ac9d15), with 14, 13, 20 and 16 nets rerouted, none beyond those that the
change touches. The abstracts are those of release 1.8, byte for byte. The run
record "Release 1.10" gives these runs, the run record "Release 1.9" the change
on the base layers of that release, and the run record "Release 1.8" the change
on the layouts of release 1.7 (runs release-1.8-block to release-1.8-sp).

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 15f65c5. The outline is
fixed with it at a die of 119.88 x 79.92 µm and a core of 113.40 x 75.60 µm, where
the frozen netlist filled 53.3% of the core by the floorplan script's count and
53.52% by the floorplan check, which counts the cells of the floorplan itself
(CI on commit 234aeeb). A later change to the RTL needs a reason from a report,
a review or a failing test. Release 1.1 changed the two handshakes, for the
timings of overlapping resets that verification found, and release 1.2 the SRAM
clocks and the settings delay lines, for the power that the sign-off report
showed. The outline stayed, and the 1.2 netlist filled 53.51% of the core by the
floorplan check. Release 1.9 changed the guard constants and the STATUS clear,
for faults that tests found, and release 1.10 the STATUS clear's waiting flags,
for unknown STATUS reads in four-state simulation after a write in the first
hclk cycle after power-up. Both kept the outline. The netlist of release 1.10
fills 53.74% of the core by the floorplan check (run release-1.10-block).
