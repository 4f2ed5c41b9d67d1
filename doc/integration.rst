tarawa-pnc integration notes
============================

``tarawa_pnc`` is delivered as one flat ASAP7 hard macro of 119.88
by 79.92 um, a 3:2 rectangle with its long edge south. It sits
between the frequency-domain equalizer and the demapper, which abut its south edge.
Behaviour at the ports and registers is given in the interface description.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/tarawa_pnc/views/``. None of them is committed.

=============================  ==============================================
file                           content
=============================  ==============================================
``tarawa_pnc.gds``             merged layout with the four SRAMs
``tarawa_pnc.lef``             abstract with the signal pins, the M9 supply
                               straps as pins and obstructions
``tarawa_pnc_SS.lib``          timing model at SS (0.63 V, 100 C)
``tarawa_pnc_TT.lib``          timing model at TT (0.7 V, 25 C)
``tarawa_pnc_FF.lib``          timing model at FF (0.77 V, 0 C)
``tarawa_pnc.v``               routed Verilog netlist with scan
``tarawa_pnc.spef``            parasitics extracted from the routed layout
``tarawa_pnc.sdc``             func-mode constraints, as signed off
``pin_order.txt``              pin order of both edges
=============================  ==============================================

Each timing model is written in a session of its own with only that corner's
LVT and SLVT libraries and the SRAM's typical view, and from the func-mode
constraints without ``set_driving_cell``, so that the clock pins carry no
driver delay. The kit's extraction rules hold one RC model, so one SPEF serves
all three corners. The area in the Liberty files is the area of the placed
cells, not of the outline. The target ends with a check that the LEF and
Liberty pins equal the netlist's ports, that the LEF's size equals the die,
that every stream input has setup and hold and every stream output a
clock-to-output arc on ``clk``, and that clock-to-output falls from SS to TT
to FF.

The SDC is the file the block was signed off with. It sources the sign-off
command's helper for the mean clock arrival (``at_mean_arrival``), so a tool
without that helper needs the port delays written out with ``write_sdc`` first.

Pins
----

The streams have their pins on the south edge, ``s_axis_*`` on the west part and
``m_axis_*`` on the east part. AHB, clocks, resets and scan are on the west edge.
There are no pins on the north or east edge. The pin order is in
``flow/pin_order.txt``, one line per pin in edge and position order. The tdata bits
of each stream ascend from west to east, with the stream's control pins beside
them. The equalizer and the demapper must place their pins in the same order so
that the 96 stream wires run straight.

Clocks and port budgets
-----------------------

``clk`` runs at 941 ps and ``hclk`` at 5 ns. The two are asynchronous, and every
crossing between them is inside the block. Uncertainty is 28 ps for setup and
8 ps for hold.

=============================================  =========  ==========================
ports                                          mode       external delay each way
=============================================  =========  ==========================
``s_axis_*``, ``m_axis_*``                     func       376 ps of 941 ps
``h*`` (AHB and ``hresetn``)                   func       2.5 ns of 5 ns
``scan_en``, ``test_mode``, scan bits 7:0      func       376 ps of 941 ps
``scan_in[8]``, ``scan_out[8]``                func       376 ps of 5 ns (hclk)
every port but ``rst_n``                       shift      3 ns of 10 ns
=============================================  =========  ==========================

``rst_n`` is asynchronous and has no external delay. Its path from the pin to the
first flip-flop of the reset synchronizer is bounded to 941 ps in func and 3 ns
in shift, with no hold check.

Budgets are taken from the mean clock arrival at the block's port registers, with
a BUFx4_ASAP7_75t_L driver and a 10 fF load. The insertion delay from the ``clk``
pin to those registers averages 177 ps at SS, 128 ps at TT and 101 ps at FF, and
their skew is 10 ps at SS. The budgets assume that the chip's clock reaches
the equalizer's and the demapper's stream registers at the same arrival as the
block's port registers.

Resets
------

``rst_n`` can assert and release at any time. It is sampled by two flip-flops on
``clk`` and must be low for at least three clk cycles. ``hresetn`` must be
released synchronously to ``hclk``, as AHB requires. Both resets must be applied at
power-up. ``s_axis_tready`` waits for a configuration transfer from the hclk
domain after a clk reset, so ``hclk`` must run with ``hresetn`` high before the
stream can start.

Power
-----

The supply nets are VDD and VSS. The block's supply pins are its vertical M9
straps, which the chip's grid must reach at every strap. Below them the block has
horizontal M8 straps and cell rails on M1 and M2, and its signals route on M2 to
M7.

The static IR-drop limit is 3% of the supply on each rail. The block's own drop,
measured from its M9 pins at 44.5 mW with each SRAM taken at
2.5 mW, is 0.38 % on VDD and 0.38 % on
VSS. The chip's drop to those pins adds to it, so the chip's grid may lose no more
than the rest of the 3% on each rail.

Test
----

The block has full scan with separate chains for the two clocks, so no lockup
latch is needed inside it. Eight chains run on ``clk`` from ``scan_in[7:0]`` to
``scan_out[7:0]`` and one runs on ``hclk`` from ``scan_in[8]`` to ``scan_out[8]``,
each of at most 500 flip-flops (eight of 342 and one of 118). Shift runs with
``scan_en`` and ``test_mode`` high, both clocks at 10 ns and ``hresetn`` held high.
``test_mode`` holds the internal clk reset inactive, and the two flip-flops that
sample ``rst_n`` are in no chain. A chip that joins a clk chain to an hclk chain
must add its own lockup latch. ``scan_en`` and ``test_mode`` must be low in
functional operation.

SRAM estimates
--------------

The four ``fakeregfile_128x64`` macros have a typical view only. Timing at SS and
FF uses that view with a 10% derate, and power and IR drop take each SRAM at
2.5 mW. Slack on paths to and from the SRAMs, the block's power and its IR drop
are therefore estimates.

Figures
-------

The figures are those of the sign-off run recorded in runs/signoff.csv
(run signoff-pass in the run table).

=========================  ==================================
figure                     value
=========================  ==================================
placed cells               25,964
core utilization           55.8 %
setup slack at SS          +26.1 ps
hold slack at FF           +7.0 ps
=========================  ==================================
