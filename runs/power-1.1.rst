Power of release 1.1
====================

Run release-1.1 (commit 14971a6) gave ``power_mw`` 44.46 mW on the sign-off
workload (``+test=workload``) for the 1.1 layout. The sign-off command takes the
activity of every pin from a simulation of the final netlist, reads the typical
corner's Liberty with the extracted parasitics, and adds the specification's
2.5 mW for each SRAM on top of the SRAMs' own Liberty power. The tables below
come from that run's ``power/instances.tsv`` and ``report.json`` and the 1.1
final netlist, through ``runs/power_breakdown.py``, which gives each unnamed
logic cell to the unit whose registers its output reaches.

By kind
-------

====================================  =========  ======
part                                  mW         share
====================================  =========  ======
SRAMs, Liberty power                  23.39      52.6%
SRAMs, allowance of 2.5 mW each       10.00      22.5%
combinational logic                   5.67       12.7%
flip-flops                            3.86       8.7%
clock buffers                         1.47       3.3%
clock gates                           0.06       0.1%
total                                 44.46
====================================  =========  ======

Internal power is 29.12 mW, switching 4.76 mW and leakage 0.59 mW, of which the
SRAMs leak 0.52 mW. Standard cells leak only 0.07 mW at the typical corner, so
a change of threshold voltage cannot recover anything worth its risk.

The SRAMs
---------

Each ``fakeregfile_128x64`` takes 5.85 mW from its Liberty. Its ``rclk`` and
``wclk`` pins each take 1.345 pJ on every rising and every falling edge, whatever
``ren_in`` and ``wen_in`` are, which at 1.0625 GHz is 2.86 mW a pin and 5.72 mW a
macro. The rest is 0.13 mW of leakage and a few µW on the data and address pins.
The ring buffer reads one bank and writes another on every edge, so two of the
eight clock pins do useful work and six toggle with nothing to do:
6 x 2.86 = 17.2 mW, 39% of the block.

By unit
-------

====================================  =========  ======
unit (cells)                          mW         share
====================================  =========  ======
u_ring_buffer with the SRAMs (831)    23.92      53.8%
u_tracking_0 (5,576)                  2.84       6.4%
u_tracking_1 (5,603)                  2.81       6.3%
clock tree (206)                      1.47       3.3%
u_iq_corrector_0 (1,536)              0.81       1.8%
u_iq_corrector_1 (1,553)              0.80       1.8%
u_phase_interp (2,046)                0.54       1.2%
u_iq_adapt (1,129)                    0.48       1.1%
u_tracking_loop (878)                 0.32       0.7%
u_pilot_estimator (5,195)             0.17       0.4%
shared by several units (595)         0.17       0.4%
driving ports only (301)              0.07       0.2%
u_registers (548)                     0.06       0.1%
the rest (11)                         0.01
SRAM allowance                        10.00      22.5%
====================================  =========  ======

Without the SRAMs, the ring buffer's logic takes 0.53 mW. The two tracking
lanes, with their derotators' multipliers and the sine tables, take most of the
logic, and their data changes on every cycle of the workload, which runs at full
rate. Most flip-flops are already behind clock gates. The largest group still
clocked on every edge while its data holds is the phase interpolator's delay
lines for the loop gains and the adaptation step (``gain_word`` and
``step_word``, 106 flip-flops), which change only when a block start loads new
settings, 0.14 mW with their share of the clock tree.

Planned changes and their expected savings
------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
   * - gate each SRAM clock pin by its bank select
     - 17.2 mW, less about 0.05 mW for the eight gates and their buffers
   * - clock the gain and step delay lines only while a block start's settings
       move through them
     - about 0.1 mW

The goal
--------

With the SRAM clocks gated the block is expected at 44.46 - 17.15 = 27.3 mW.
The block is rebuilt from synthesis, not changed by ECO. The 1.1 sources built
that way gave 44.53 mW (run power-1.1-rebuilt below, 0.07 mW above the ECO
layout), and the logic's 11.1 mW can move by several per cent with a new
placement and tree. The goal is therefore set at 29.0 mW, 1.7 mW (15% of the
logic power) above the expected figure. It stands in ``signoff/tarawa_pnc.toml``
as a ``[[goal]]`` on ``power_mw``.

Rebuilt from synthesis
----------------------

Run power-1.1-rebuilt built the 1.1 sources on main (commit 41b0398) from
synthesis, on the floorplan, pins and slices of 1.0, and ran the sign-off command
on it, to separate the effect of a new implementation from that of the change.

==========================  ==================  ==================
figure                      release-1.1 (ECO)   power-1.1-rebuilt
==========================  ==================  ==================
power_mw                    44.46               44.53
setup slack, SS             +26.1 ps            +26.8 ps
hold slack, FF              +6.6 ps             +5.1 ps
cells synthesized           23,623              23,623
cell area                   3,621 µm²           3,633 µm²
==========================  ==================  ==================

That run failed two checks. ``crossings`` found the two 1.1 handshake flags
unlisted, since their entries were still in the ECO's configuration; they were
added to the block's configuration at commit b59fbff. ``record`` found 364
excepted endpoints against the 356 recorded for 1.0. Its hold slack at FF, on the
AHB input ``hwdata[5]`` to ``freeze_iq``, is only 0.1 ps above the limit.
