tarawa-pnc interface
====================

``tarawa_pnc`` takes equalized samples from the frequency-domain equalizer on one
AXI4-Stream and returns corrected samples to the demapper on another, two samples
in each cycle of ``clk`` at a constant latency. It does not stall. An AHB-Lite
slave on ``hclk`` sets the tracking and adaptation parameters and reads back the
IQ coefficient, the phases and the status. The function of the samples is given
bit by bit in the specification, and the reference model gives the expected
output for any input, idle pattern and reset timing.

Ports
-----

All clk-domain ports are sampled or driven on the rising edge of ``clk``, and all
AHB ports on the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 6 54

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - stream and datapath clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - clk domain reset, active low, sampled as data
   * - ``hclk``
     - in
     - 1
     -
     - west
     - register clock, 200 MHz, asynchronous to clk
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - hclk domain reset, active low, released synchronously to hclk
   * - ``s_axis_tdata``
     - in
     - 48
     - clk
     - south
     - two equalized samples
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - south
     - block start (bit 0) and guard interval (bit 1)
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - south
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - south
     - the block accepts beats
   * - ``m_axis_tdata``
     - out
     - 48
     - clk
     - south
     - two corrected samples, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - south
     - the beat's ``s_axis_tuser``, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - south
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - south
     - demapper ready, must be held high
   * - ``hsel``
     - in
     - 1
     - hclk
     - west
     - slave select
   * - ``haddr``
     - in
     - 8
     - hclk
     - west
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - west
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - west
     - write when high
   * - ``hsize``
     - in
     - 3
     - hclk
     - west
     - transfer size, not decoded
   * - ``hwdata``
     - in
     - 32
     - hclk
     - west
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - west
     - bus ready
   * - ``hrdata``
     - out
     - 32
     - hclk
     - west
     - read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - west
     - always high
   * - ``hresp``
     - out
     - 1
     - hclk
     - west
     - always low (OKAY)
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - holds the internal clk reset inactive, low in functional operation
   * - ``scan_in``
     - in
     - 9
     - clk, hclk
     - west
     - scan chain inputs, bits 7:0 on clk and bit 8 on hclk
   * - ``scan_out``
     - out
     - 9
     - clk, hclk
     - west
     - scan chain outputs, bits 7:0 on clk and bit 8 on hclk

Stream format
-------------

Both streams use the same beat. A beat carries two consecutive samples of 12-bit
two's complement I and Q, each of value n / 2048. Lane 0 is the earlier sample.

=======  ================
bits     content
=======  ================
11:0     lane 0, I
23:12    lane 0, Q
35:24    lane 1, I
47:36    lane 1, Q
=======  ================

A block is 256 beats (512 symbols). Its first 32 beats (64 symbols) are the guard
interval, which must carry the Golay sequence given in the specification, section
Pilot estimator. ``tuser`` marks the beats as follows, and the value 01 is not
used.

==========  ===========================================
tuser[1:0]  beat
==========  ===========================================
11          first beat of a block and of its guard interval
10          the other 31 beats of the guard interval
00          data beat
==========  ===========================================

The slicer expects the equalizer's constellations at unit power, which is an rms
amplitude of 1024 (half of full scale).

=====================  ==========================
symbols                levels of each part
=====================  ==========================
guard and pi/2-BPSK    ±1024 on one part
QPSK                   ±724
16QAM                  ±324 and ±972
=====================  ==========================

Handshake, latency and throughput
---------------------------------

A beat is accepted on a clk edge at which ``s_axis_tvalid`` and ``s_axis_tready``
are both high. ``s_axis_tready`` is high at all times except during a clk reset and
the configuration transfer that follows it (section Resets), so the equalizer
can send one beat in each cycle, which is 2.125 GS/s. A cycle in which no beat is
accepted is an idle cycle.

A beat accepted on edge E is presented on ``m_axis`` from edge E + 319 and taken
on edge E + 320. The latency is 320 cycles for all beats, so ``m_axis_tvalid``
repeats the input's pattern of accepted beats and idle cycles 320 cycles later.
``m_axis_tuser`` carries the beat's input ``tuser``.

The block cannot hold a beat back. The demapper must hold ``m_axis_tready`` high.
A beat presented while ``m_axis_tready`` is low is lost and sets DROP, and the
beats that follow it are not delayed. While ``m_axis_tvalid`` is low,
``m_axis_tdata`` and ``m_axis_tuser`` are zero.

Guard intervals and idle cycles
-------------------------------

The data of a block is derotated with a phase interpolated between the guard
interval that opens it and the next one, so the next guard interval's estimate
must be ready when the block's first data beat leaves the ring buffer. Let E_d be
the edge at which a block's first data beat is accepted and E_g the edge at which
the 32nd beat of the following guard interval is accepted. The estimate is in
time when E_g - E_d ≤ 298. At full rate E_g - E_d is 255, so 43 idle cycles in
that window are absorbed and the 44th makes the estimate late.

The equalizer must deliver each block's data and the following guard interval
(one FFT window) with at most G = 32 idle cycles inside, which leaves a margin of
11 cycles. The first guard interval after a clk reset may also hold at most G
idle cycles. Idle cycles between a guard interval and the data that follows it are
not limited, and they do not count against G. At the 1.76 GS/s symbol rate there
are about 53 idle cycles a block, which must therefore be placed after the guard
interval.

When an estimate is late, LATE is set and the whole block's data is derotated with
the guard phase of its block held (a slope of zero). The loop tracks as usual.
The late estimate still enters the queue and becomes the guard phase of the next
block, which its guard interval opens.

A guard interval that ends before its 32nd beat, or a block without one, gives no
estimate. Every estimate carries the number (modulo 4) of the block start that
opened it, and stored block starts are numbered the same way, so an estimate is
only ever used by its own block. The block before a missing guard interval is late
as above. The block itself keeps the previous guard phase, sets LATE, and takes its
slope toward the following guard interval if that estimate is in time. From the
next block on, pairing is normal again.

Registers
---------

Registers are 32 bits wide at word addresses. ``haddr[7:2]`` selects the register
and ``haddr[1:0]`` is not decoded. Bits not listed read as zero and ignore writes.
Unmapped addresses read as zero and ignore writes; these are 0x1C and 0x20 to
0xFC, and 0x18 in a part of release 1.7 or earlier.

=======  =========  ==========  =============
address  register   access      reset
=======  =========  ==========  =============
0x00     CTRL       rw          0x0000_0001
0x04     GAIN       rw          0x0000_0C02
0x08     STEP       rw          0x0000_0008
0x0C     STATUS     r, w1c      0x0000_0000
0x10     IQ_W       r           0x0000_0000
0x14     PHASE      r           0x0000_0000
0x18     ID         r           the part's code, from release 1.8
=======  =========  ==========  =============

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 64

   * - register
     - bits
     - field
     - function
   * - CTRL
     - 1:0
     - MODULATION
     - Slicer for data beats: 0 pi/2-BPSK, 1 QPSK, 2 and 3 16QAM. Guard beats always
       take the known Golay symbol as the decision.
   * - CTRL
     - 4
     - FREEZE_LOOP
     - The loop phase P and integrator I hold. Derotation continues with the held
       loop phase.
   * - CTRL
     - 5
     - FREEZE_IQ
     - w and its accumulator hold. IQ correction continues with the held w.
   * - GAIN
     - 4:0
     - KP
     - Proportional gain. The loop phase P takes (e · 2^16) >>> KP plus the
       integrator on each loop update.
   * - GAIN
     - 12:8
     - KI
     - Integral gain. The integrator I takes (e · 2^16) >>> KI on each loop
       update.
   * - STEP
     - 3:0
     - STEP
     - LMS step of w, μ = 2^-(8+STEP).
   * - STATUS
     - 0
     - LATE
     - Set when a block's next guard estimate was late or missing, or when a stored
       block start found the estimate queue empty.
   * - STATUS
     - 1
     - DROP
     - Set when a valid output beat was presented while ``m_axis_tready`` was low.
   * - STATUS
     - 2
     - QUEUE
     - Set when a guard estimate was dropped because the queue already held two.
   * - IQ_W
     - 15:0
     - w_re
     - Real part of w, n / 2^(C-1) with C = ``COEF_WIDTH`` (14), sign-extended.
   * - IQ_W
     - 31:16
     - w_im
     - Imaginary part of w, same format.
   * - PHASE
     - 15:0
     - L
     - Loop phase, the top 16 bits of P, n · 2π / 65536.
   * - PHASE
     - 31:16
     - θ_cur
     - Guard phase of the block now leaving the ring buffer, same format.
   * - ID
     - 3:0
     - PART
     - The part: 1 the block, 2 the compact derivative, 3 the speed grade at
       888 ps, 4 the single-port derivative. Software reads it to tell which
       part is fitted, and of the parts of releases 1.8 to 1.10 only one that
       reads 3 may run ``clk`` at 1.125 GHz. A part of release 1.7 or earlier, the
       speed grade of releases 1.5 to 1.7 among them, reads 0 here.
   * - ID
     - 7:4
     - METAL
     - Metal revision: 0 for the metal layers of releases 1.8 to 1.10, stepped
       by one at each later metal-only change of the part.
   * - ID
     - 11:8
     - BASE
     - Base-layer revision: 0 for the base layers of releases 1.3 to 1.6, 1 for
       those of release 1.9 and 2 for those of release 1.10, stepped by a new
       set of base layers, with METAL starting again at 0.

ID is a constant: it takes no reset, reads the same before, during and after a
clk reset and after an hclk reset, and ignores writes. The parts of release
1.10 read 0x0000_0201 (block), 0x0000_0202 (compact), 0x0000_0203 (speed grade)
and 0x0000_0204 (single-port). Those of release 1.9 read 0x0000_0101 to
0x0000_0104, and those of release 1.8 0x0000_0001 to 0x0000_0004.

The STATUS bits are sticky. They are set in the clk domain and cleared by writing
STATUS with the bit set. Writing a zero bit has no effect. A bit is set at most
two clk edges after its event, so its first snapshot can be one later than that
of w and L from the same beat.

AHB-Lite slave
--------------

The slave inserts no wait states and always answers OKAY. A transfer is taken when
``hsel`` and ``hready`` are high and ``htrans`` is NONSEQ or SEQ. ``hsize`` is not
decoded, so a write updates the whole register and a byte or halfword read
returns the whole word. A read in the cycle after a
write to the same register returns the new value. This holds for CTRL, GAIN and
STEP. IQ_W, PHASE and STATUS are read from the readback copy described below.
``hrdata`` gives the register of the read taken at the last hclk edge, and zero
in every other cycle and from edge H until ``hresetn`` is sampled high (section
hclk reset), so a read of any address in the first transfer after ``hresetn``
rises is answered normally. The same holds
for ID, whose 0x18 to 0x1B all read the word, while 0x1C to 0xFC read zero.

Configuration and readback
--------------------------

The hclk side keeps a snapshot of MODULATION, FREEZE_LOOP, FREEZE_IQ, KP, KI, STEP
and one clear toggle for each status bit. The snapshot is handed to clk by a toggle
handshake that repeats without pause, and the clk side keeps the last copy
delivered. A write is in the clk copy at most 30 clk cycles after
the hclk edge that ends its data phase. Every copy is a whole snapshot loaded on
one hclk edge.

The copy is put in force where a stored block start leaves the ring buffer. For a
block start accepted on edge E_s this is edge E_s + 312, and the configuration in
force becomes the clk copy as it stood before that edge. It then applies to the
block start and all beats up to the next stored block start: the modulation at
the slicer, KP, KI and FREEZE_LOOP at the loop update, and STEP and FREEZE_IQ at
the LMS update. A write whose data phase ends more than 30 clk
cycles before edge E_s + 312 is in force for that block. A later write is in force
for that block or the next one.

The clk side keeps a snapshot of w, L, θ_cur and the three status bits, loaded on
one clk edge, and hands it to hclk by the same kind of handshake. hclk answers
reads of IQ_W, PHASE and STATUS from a copy in the hclk domain, so a read does
not wait on clk and is answered while clk is in reset. A read returns a snapshot
that is at most 47 clk cycles old.

The bounds follow from the handshake. A toggle is acted on at most four periods
of the receiving clock after it changes (two synchronizer stages, the capture
edge and one period of phase), so one round trip takes at most
4·Th + 4·Tc = 23.8 ns, or 25.3 clk cycles, with Th = 5 ns and Tc = 0.941 ns. A
write that just misses a snapshot load waits for one round trip and is then
delivered within four clk periods, 4·Th + 8·Tc = 27.5 ns (29.3 clk cycles, stated
as 30). A readback snapshot is at most two hclk round trips old,
8·Th + 4·Tc = 43.8 ns (46.5 clk cycles, stated as 47).

A status clear reaches the clk domain with the configuration and shows in a read
once a snapshot taken after it has reached hclk. A clear written while an earlier
clear of the same bit still waits for a snapshot load joins it, so any number of
clears within one round trip act as one. A read soon after a STATUS write
can therefore still show the bit set. The clear shows at the latest
77 clk cycles after the write (30 + 47).

The bounds hold in nanoseconds for every part. The speed grade runs ``clk`` at
Tc = 0.888 ns with ``hclk`` at 5 ns as before, so a bound that counts hclk
periods takes more clk cycles there:

=====================================================================================  ===============  ===================
bound                                                                                  block, 941 ps    speed grade, 888 ps
=====================================================================================  ===============  ===================
one round trip, 4·Th + 4·Tc                                                            23.8 ns, 25.3    23.6 ns, 26.5
write in the clk copy, 4·Th + 8·Tc                                                     27.5 ns, 30      27.1 ns, 31
readback snapshot age, 8·Th + 4·Tc                                                     43.8 ns, 47      43.6 ns, 50
status clear visible                                                                   77               81
``s_axis_tready`` after ``rst_n``                                                      26               27
``s_axis_tready`` after ``hresetn`` rises or a stopped hclk starts again, 2·Th + 4·Tc  13.8 ns, 15      13.6 ns, 16
snapshot after a clk reset                                                             85 (78 derived)  85 (81 derived)
=====================================================================================  ===============  ===================

Counts are clk cycles, rounded up where stated. After a stopped hclk starts
again, the bound on ``s_axis_tready`` counts from its first rising edge. The
rest of this description gives the block's counts.

Resets
------

Both resets must be applied at power-up and after scan, and ``hresetn`` must be
sampled low before ``rst_n`` is released. Otherwise the clk side can deliver the
registers' contents from before the hclk reset. ``s_axis_tready`` rises only
after both domains are out of reset and a configuration has been delivered, so
the stream cannot start while hclk is stopped or held in reset.

clk reset
~~~~~~~~~

``rst_n`` is sampled by two flip-flops on clk with no asynchronous clear, so the
internal reset asserts and releases on clk edges. When ``rst_n`` is first sampled
low on edge R, the internal reset is asserted after edge R + 1 and clears the
registers from edge R + 2. It is released the same way, two edges after ``rst_n``
is first sampled high. ``rst_n`` must be low for at least three clk cycles.
``test_mode`` holds the internal reset inactive and must be low in functional
operation.

``s_axis_tready`` is low after edge R + 1, so no beat is accepted on an edge at
which the reset is applied. ``m_axis_tvalid`` is low after edge R + 2, and any
beat that has not yet been taken from ``m_axis`` by then is lost. The reset clears
the loop (P and I), w and its accumulator, the interpolator's guard phase and
slope, the estimator and its queue, the status bits and the configuration copy.

``s_axis_tready`` rises once the first configuration after the reset has been
delivered, at most 26 clk cycles after ``rst_n`` is first sampled high, or at
most 15 clk cycles after ``hresetn`` rises where an hclk reset ends later
(section Both resets). The first beat accepted after the reset leaves 320 cycles
later.

Beats accepted before the first block start after the reset leave with no phase
correction. The loop and w hold until that block start leaves the ring buffer, and
the interpolator gives these beats a phase of zero. Because w and the loop phase
are zero after the reset, such a beat leaves equal to the beat that entered.

After the reset ends the clk side waits 24 clk cycles before it loads its first
readback snapshot, so that a capture that hclk had begun before the reset ends
first. Until that snapshot reaches hclk, reads of IQ_W, PHASE and STATUS return
the last snapshot that reached hclk before the reset. A registered flag marks
the end of the wait to hclk. From the fourth hclk edge after edge R + 3 at the
latest, until the flag's rise at the end of the wait has reached hclk, hclk
captures no snapshot. A handover that meets a change of the flag is acknowledged
without a capture, so the last snapshot loaded before the reset and the first
loaded after the wait may never be read. Reads return a snapshot loaded after
the reset at the latest 85 clk cycles after ``rst_n`` is first sampled high.
That bound is the wait of 26 cycles, one round trip of 25.3 for a handover
acknowledged without a capture, 21.3 for the next capture and 5.3 for the read,
78 clk cycles in all, stated as 85. An AHB access is answered as usual during
and after a clk reset.

hclk reset
~~~~~~~~~~

``hresetn`` is used directly as a synchronous reset of the hclk domain, so the
slave takes a transfer in the first hclk cycle after ``hresetn`` rises. H is the
first hclk edge that samples ``hresetn`` low and H' the first that samples it
high. The registers return to their reset values on edge H. These values are
loaded into the configuration snapshot on edge H' + 1, reach the clk copy like a
write and are put in force at the next stored block start. The stream keeps
running and no beat is lost.

The configuration handshake stops for the reset. Its request toggle returns to
zero on edge H + 1, one hclk cycle after the clk side has been told that hclk is
in reset, so the clk side acknowledges that change without taking a copy. From
edge H until the snapshot of edge H' + 1 has been delivered, the clk copy does
not change and ``s_axis_tready`` does not rise.

The STATUS bits are not reset, but the clear toggles return to zero on edge H.
When the snapshot of edge H' + 1 reaches clk, each bit whose toggle stood at one
in the last snapshot loaded before edge H is cleared, so an hclk reset can clear
any status bit, depending on how many clears came before it. A clear written
after that last snapshot load takes effect then where its write set the toggle
to zero, and is lost where its write set it to one. A clear that must hold is
written again after the reset. Until the first snapshot after the reset reaches
hclk, reads of IQ_W, PHASE and STATUS return zero. hclk captures no snapshot on
edges H' to H' + 3, so reads whose address phase is sampled on those edges
return zero, and later reads return zero or the first snapshot after the reset.
Reads whose address phase is sampled one round trip (26 clk cycles, speed grade
27) or more after edge H' + 3 return a snapshot loaded after the reset. This
holds where no clk reset overlaps, and section Both resets covers the
overlapping cases. ``hresetn`` must be low for at least three hclk cycles while
clk runs.

Both resets
~~~~~~~~~~~

The two resets can overlap in either order and end in either order. Each domain
does what its own reset does, and the outcome at the ports depends only on which
reset ends last. R' is the clk edge at which ``rst_n`` is first sampled high.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - resets end
     - ``s_axis_tready``
     - reads of IQ_W, PHASE and STATUS
   * - hclk reset first
     - Rises at most 26 clk cycles after ``rst_n`` is first sampled high, as
       after a clk reset alone.
     - Zero until the first stored block start leaves the ring buffer.
   * - together, ``rst_n`` and ``hresetn`` rising at one time
     - Rises at most 15 clk cycles after ``hresetn`` rises.
     - Zero until the first stored block start leaves the ring buffer.
   * - clk reset first
     - Stays low while ``hresetn`` is low and rises at most 15 clk cycles after
       ``hresetn`` rises.
     - Zero until the first stored block start leaves the ring buffer.

The table holds for every overlap, that is whenever ``hresetn`` rises after
``rst_n`` falls and ``rst_n`` rises after edge H. In every order the first
configuration that the stream uses after the resets is the registers' reset
values or a later write, and no read after the resets returns a value from
before either reset.

``s_axis_tready`` does not rise from edge H until the configuration snapshot of
edge H' + 1 has been delivered, so it never rises while ``hresetn`` is sampled
low. Because ``hresetn`` is a synchronous reset, ``s_axis_tready`` can still rise
between the fall of ``hresetn`` and edge H, within four clk cycles of the fall,
with the configuration then in the registers. The clk side is told that hclk is in
reset on edge H, before the request toggle returns to zero on edge H + 1, and
takes no copy until the handshake starts again. A copy that hclk sent before edge
H reaches clk within four clk cycles, before edge H, and is either taken then or,
while clk is in reset, acknowledged without a copy. The snapshot of edge H' + 1
holds the reset values, since a write made in the first hclk cycle after
``hresetn`` rises changes its register on that edge and goes with the next
snapshot. ``s_axis_tready`` therefore rises at most 2·Th + 4·Tc = 13.8 ns (14.6
clk cycles, stated as 15) after ``hresetn`` rises, provided that ``hresetn`` was
low for at least three hclk cycles and the clk reset has ended by then. Where
``s_axis_tready`` had already risen before edge H, the hclk reset is one during
traffic, as in section hclk reset.

The registers hold their reset values, and the slave takes a transfer in the
first hclk cycle after ``hresetn`` rises. A write made in that cycle is in force
from the first stored block start after the resets, because that block start
leaves the ring buffer at least 312 clk cycles after ``s_axis_tready`` rises.
Beats accepted before it leave unchanged, and the loop and w hold, as after a
clk reset alone.

The hclk reset clears the readback copy. From the fourth hclk edge after edge
R + 3 at the latest until the end of the clk side's 24-cycle wait has reached
hclk, hclk captures no snapshot. A handover that clk began before edge R + 2,
and the return of the clk side's request toggle to zero on edge R + 2, are
captured or acknowledged by the fourth hclk edge after edge R + 2 at the latest.
hclk captures nothing on edges H' to H' + 3, so where ``hresetn`` rises after
``rst_n`` falls, no snapshot from before the clk reset is captured after the
hclk reset. The snapshots after a clk reset hold zero for w, L, θ_cur and the
status bits until the first stored block start leaves the ring buffer, so IQ_W,
PHASE and STATUS read zero whichever reset ends first.

Where ``hresetn`` rises before ``rst_n`` falls, the two resets do not overlap
and each gives the outcome of its own section.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are high, both clocks run at 10 ns,
and ``hresetn`` must be held high. Eight chains run on clk from ``scan_in[7:0]``
to ``scan_out[7:0]`` and one runs on hclk from ``scan_in[8]`` to ``scan_out[8]``,
each of at most 500 flip-flops. The two flip-flops that sample ``rst_n`` are in no
chain. Clock gates are open while ``scan_en`` is high, those of the SRAM clocks
included, so the SRAMs are written on shift edges and their contents after scan
are not defined; the ring buffer marks its words not valid for D cycles after
the clk reset, as after any clk reset. After scan the block must be reset in both
domains before functional use. In capture, with ``scan_en`` low, each SRAM clock
runs only on edges that read or write that bank.

In shift and capture both clocks come from the tester's shift clock, in phase.
``scan_en`` is an input of the clk domain there. It may change from the mean
clk arrival at the port registers up to 3 ns after it, and must then hold until
the next clk edge, both when it falls before a capture edge and when it rises
after it. The same window, counted from clk, holds for the hclk chain. The
scan chains' ports have the same 3 ns budget. Spare flip-flops in the layout
are on no chain.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AHB write, then read of the same register in the next cycle
     - The read returns the written value (CTRL, GAIN, STEP). Writes to IQ_W,
       PHASE and ID are ignored. A STATUS read follows the readback rule above.
   * - AHB write on the hclk edge at which the configuration snapshot is loaded
     - The snapshot takes the register as it stood before that edge. The write
       crosses with the next snapshot, within 30.
   * - Two writes within one handshake round trip
     - Both can arrive in one copy. A value of CTRL, GAIN or STEP overwritten
       before the next snapshot load never reaches clk. Two clears of one STATUS
       bit act as one clear, which reaches clk with the next snapshot.
   * - Write in the clk copy and a stored block start leaving the ring buffer
     - A copy delivered before edge E_s + 312 is in force for that block. A copy
       delivered on that edge or later is in force from the next block start.
   * - Sticky status event and its clear on the same clk edge
     - The set wins and the bit stays set.
   * - Sticky status event and a readback snapshot load on the same clk edge
     - The snapshot holds the bit as it stood before the edge. The event shows in
       the next snapshot.
   * - clk reset during an AHB read of IQ_W, PHASE or STATUS
     - The read returns one whole snapshot, either the old one or the new one,
       not a mix of the two.
   * - clk reset while a configuration transfer is under way
     - ``s_axis_tready`` waits for a copy that the clk side takes after its
       internal reset is released, whose transfer can have begun during the
       reset. That first copy can combine fields from before and after a write
       made in the same round trip. This is not visible at the ports, because the loop and w hold
       until the first stored block start, which takes the copy as it stands then.
   * - SRAM write and read in the same cycle
     - The written and the read bank always differ and the addresses never meet, so
       the order is free.
   * - Estimator push into a queue that holds two estimates
     - The estimate is dropped and QUEUE is set. With blocks of 256 beats the queue
       holds at most two, so this needs short or extra blocks.
   * - Stored block start and an estimate push on the same edge
     - The push comes first. The block start then takes the head if it belongs to
       its own block. A push into a full queue is dropped and sets QUEUE.
   * - First data beat and a late estimate of the next guard interval
     - E_g - E_d ≤ 298 is in time and 299 is late. A late block is derotated with
       its guard phase held and sets LATE.
   * - Valid output beat while ``m_axis_tready`` is low
     - The beat is lost and DROP is set. Later beats keep their timing.
   * - Beat offered while ``s_axis_tready`` is low
     - The beat is not accepted and no status bit is set.
   * - Beat offered in the first cycle after a clk reset ends
     - Not accepted, because ``s_axis_tready`` is still low until the configuration
       has been delivered.
   * - AHB transfer in the first hclk cycle after ``hresetn`` rises
     - Taken and answered as usual.
   * - hclk reset while clk is held in reset
     - The readback copy is cleared and stays clear until the first snapshot
       loaded after the clk reset's wait has reached hclk (section Both resets).
   * - clk and hclk resets ending in either order or together
     - The registers hold their reset values and IQ_W, PHASE and STATUS read
       zero. ``s_axis_tready`` rises after the later of the two, at most 26 clk
       cycles after ``rst_n`` is first sampled high or 15 after ``hresetn``
       rises, as given in section Both resets.
   * - hclk reset taking effect as a clk reset ends, before ``s_axis_tready``
       has risen
     - ``s_axis_tready`` stays low until the reset values loaded on edge H' + 1
       have been delivered (section Both resets).
   * - Scan shift and functional requests
     - No functional request is served while ``scan_en`` is high. ``hresetn``
       must be held high while shifting, and both domains must be reset
       afterwards.
