tarawa-pnc integration notes
============================

``tarawa_pnc`` is delivered as one flat ASAP7 hard macro of 119.88 by 79.92 um, a
3:2 rectangle with its long edge south. It sits between the frequency-domain
equalizer and the demapper, which abut its south edge. Behaviour at the ports and
registers is given in the interface description, and the function, clocking and
floorplan in the specification.

These notes describe release 1.10, which delivers four parts of the one design
(section Parts): the block above at 1.0625 GHz, a compact derivative of 113.40
by 75.60 um at the same clock, a speed grade of the block at 1.125 GHz in the
block's outline, and a derivative with single-port SRAMs that drops into the
block's place pin shape for pin shape, supply pins included. Every part holds
the read-only register ID at 0x18, so that software can tell which part is
fitted and which revision it is (section Identification). Release 1.10 resets
the flags that hold a STATUS clear until the next configuration snapshot, so
that a STATUS write in the first hclk cycle after the power-up reset leaves no
bit unknown in four-state simulation. Every part therefore has new base layers
of release 1.10, which the flow builds from the release commit, and ID is added
on them by the metal-only change through the spare cells that release 1.8
introduced (section Spare cells). The floorplan, pins, outline and supply grid
are those of release 1.8, and so is each abstract, byte for byte. A chip that
holds release 1.9 therefore keeps its floorplan, its routing to the pins and its
budgets, and takes every other view of 1.10 (section Views). Where the notes
give a size, a pitch, a count or a figure, it is the block's unless it says
otherwise, and section Parts gives the other parts'. Section Changes in release
1.10 lists what an integrator holding 1.9 must take over, and the sections
after it what 1.9, 1.3, 1.2 and 1.1 changed. The compact derivative was added
in release 1.4, the speed grade in 1.5 and the single-port derivative in 1.6,
and release 1.7 made the single-port derivative's supply pins the block's.
Releases 1.4 to 1.7 left the block's layout of 1.3 as it was, release 1.8
changed it in the metal layers alone, and releases 1.9 and 1.10 build it
anew.

Parts
-----

The four parts have the same function, ports, pin order, port budgets in ns,
scan and spare-cell plan, and the cell is ``tarawa_pnc`` in each, so a chip
takes exactly one of them. They differ in the part code that ID reads. The
first three have the same SRAMs and the same RTL but for that code; the fourth
differs in its SRAM wrapper and its SRAMs. Every part of release 1.10 is built
from the release commit by its own command, which builds the part's base layers
of release 1.10 from the RTL and scripts and then adds ID on them (``make
id-eco``).

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - part
     - release
     - commit
     - command, and what it builds
   * - block
     - 1.10
     - 6ac9d15
     - ``make release``: the base layers (``make finish``), then the change
   * - compact derivative
     - 1.10
     - 6ac9d15
     - ``make release OUTLINE=compact``: the base layers in the compact
       outline, then the change
   * - speed grade
     - 1.10
     - 6ac9d15
     - ``make release GRADE=fast``: the base layers from the grade's own
       netlist at 888 ps, then the change
   * - single-port derivative
     - 1.10
     - 6ac9d15
     - ``make release SRAM=sp``: the base layers, whose last step is the
       supply-pin ECO on the routed database (``make supply-eco SRAM=sp``),
       then the change

The base layers are the start of the change, and the stage stops unless a
start's final DEF has the md5 of the part's base layers of release 1.10
(section Views). The release runs of 1.10 (release-1.10-block,
release-1.10-compact, release-1.10-fast and release-1.10-sp, each from a clean
checkout of 6ac9d15) built every start to that md5 before the change. A part of
an earlier release is built by the same command from the commit of that
release: the four parts of 1.9 from 657343b and of 1.8 from b7e5ef0, the block
of 1.3 from 757dc88, the compact derivative of 1.4 from 2caca9f, the speed
grade of 1.5 from 4aa3039, and the single-port derivative of 1.6 from ecd0d4c
and of 1.7 from 8ef071b. At the commits before 657343b the sign-off command's
lock check now fails (README, section Releases).

* The block (base layers of release 1.10, ID 0x0000_0201): ``clk`` at 941 ps in
  a die of 119.88 by 79.92 um. Take it where the block's views are already in
  use.
* The compact derivative (base layers of release 1.10, ID 0x0000_0202): ``clk``
  at 941 ps in a die of 113.40 by 75.60 um, 1,007.8 um2 smaller. Take it where
  the area counts.
* The speed grade (base layers of release 1.10, ID 0x0000_0203): ``clk`` at
  888 ps (1.125 GHz) in the block's die, with the block's pins. Take it where
  the receiver runs its clock faster. It drops into the block's place: its LEF
  has the block's size and every pin's name, layer and shapes, supply pins
  included (``make check-dropin``), so the floorplan and the routing to the pins
  stay as they are. What changes is its timing views, its SDCs at 888 ps, its
  internal layout and GDS, its netlist and SPEF, its scan chains' order, its
  spare map and its code in ID. The neighbours' budgets of 376 ps at the stream
  ports and 2.5 ns at the AHB-Lite ports are absolute and do not change with
  the clock.
* The single-port derivative (base layers of release 1.10, ID 0x0000_0204):
  ``clk`` at 941 ps in the block's die, with the block's pins, and four
  single-port ``fakeram7_128x64`` SRAMs in place of the two-port register files.
  Take it where the chip's memory set has no two-port macro of this size. It
  drops into the block's place. In release 1.6 its LEF had the block's size,
  every signal pin's name, layer and shapes, and every supply strap's place and
  width, but 35 VSS straps ended 0.031 µm from the block's at their north end,
  within the length over which a chip's grid connects to them (``make
  check-dropin SRAM=sp``). Since release 1.7 the supply-pin ECO, a metal-only
  change on the routed database, makes its VSS pin shapes on M9 the block's, so
  that every pin, supply pins included, has the block's shapes. From release
  1.9 that ECO is the last step of the part's base layers. What changes is its
  timing views and SDCs (the same port budgets, its own arcs), its GDS, netlist
  and SPEF, the memories it needs (the chip's library must hold
  ``fakeram7_128x64``'s LEF, Liberty and layout, and none of
  ``fakeregfile_128x64``), its scan chains' order and its spare map (47
  clusters). The function, latency and registers seen at the ports are the
  block's, but for its code in ID.

``make views`` builds the block's views into ``build/tarawa_pnc/views``,
``make views OUTLINE=compact`` the compact derivative's into
``build/tarawa_pnc_compact/views``, ``make views GRADE=fast`` the speed grade's
into ``build/tarawa_pnc_fast/views`` and ``make views SRAM=sp`` the single-port
derivative's into ``build/tarawa_pnc_sp/views``, all with the same file names.
Each manifest's second line names the part (``part: tarawa_pnc_fast, the speed
grade at 888 ps``), and its table gives the md5 of every view. To tell which
part a set of views belongs to, compare ``md5sum`` of each file with its
manifest: the GDS, Liberty, SDC and netlist of one part never match another's
manifest, and a chip that mixes one part's GDS with another's Liberty fails that
comparison. A GDS or SPEF matches only the manifest of its own build, since
each holds its write date, and a rebuilt part is told by its final DEF (section
Views). The block, the speed grade and the single-port derivative have the same
LEF, byte for byte (md5 ``885c82eb…`` in runs release-1.10-block,
release-1.10-fast and release-1.10-sp, as in releases 1.8 and 1.9). The LEF
alone therefore cannot tell these three parts apart. Software tells them apart
by ID (section Identification).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - figure
     - block
     - compact derivative
     - speed grade
     - single-port derivative
   * - clk period
     - 941 ps
     - 941 ps
     - 888 ps
     - 941 ps
   * - SRAMs
     - 4 ``fakeregfile_128x64``
     - 4 ``fakeregfile_128x64``
     - 4 ``fakeregfile_128x64``
     - 4 ``fakeram7_128x64``
   * - die
     - 119.88 x 79.92 um, 9,580.8 um2
     - 113.40 x 75.60 um, 8,573.0 um2
     - the block's
     - the block's
   * - south pins (streams), M5
     - 104, from x 4.860 to 115.020 um, 1.070 um apart on average
     - 104, from x 4.812 to 108.588 um, 1.008 um apart on average
     - the block's
     - the block's
   * - west pins, M4
     - 106, from y 2.508 to 77.388 um, 0.713 um apart on average
     - 106, from y 2.508 to 73.116 um, 0.672 um apart
     - the block's
     - the block's
   * - M9 supply pins, each rail
     - 54; VDD from y 2.151 to 77.769 um, VSS from 2.120 to 77.769 um (19)
       or 77.800 um (35)
     - 51; VDD from y 2.151 to 73.449 um, VSS from 2.120 to 73.449 um (19)
       or 73.480 um (32)
     - the block's
     - the block's (since release 1.7)
   * - setup at SS, hold at FF
     - +34.8 ps, +6.9 ps
     - +35.6 ps, +7.5 ps
     - +12.5 ps, +8.1 ps
     - +35.6 ps, +7.2 ps
   * - power, IR drop
     - 27.37 mW, 0.19%
     - 27.09 mW, 0.19%
     - 28.37 mW, 0.19%
     - 27.28 mW, 0.23%
   * - clk arrival at the port registers, SS (mean)
     - 170 ps
     - 183 ps
     - 175 ps
     - 172 ps
   * - spare clusters
     - 53
     - 51
     - 53
     - 47
   * - ID register
     - 0x0000_0201
     - 0x0000_0202
     - 0x0000_0203
     - 0x0000_0204
   * - spares taken by the ID change
     - 6: NAND2x2, 2 OAI21x1, 3 INVx2
     - 6: NAND2x2, 2 OAI21x1, 3 INVx2
     - 9: NOR2x2, 3 AOI21x1, 5 INVx2
     - 6: NAND2x2, 2 OAI21x1, 3 INVx2

Each column's figures are those of the part's release run of 1.10 on commit
6ac9d15: release-1.10-block, release-1.10-compact, release-1.10-fast and
release-1.10-sp. Runs rec-1.10-block, rec-1.10-compact, rec-1.10-fast and
rec-1.10-sp, on the working tree of commit da8a958, which differs from 6ac9d15
only in runs/signoff.csv, built the same final DEFs and recorded the same
sign-off figures there. The tables of each part below give the full
figures.

The equalizer and the demapper must follow the pins of the part taken: the
compact derivative's stream pins are 6% closer together, while the speed
grade's and the single-port derivative's are the block's. The scan chains have
the same lengths in every part, with other flip-flops in them, and their order
changes with each set of base layers, so the tester's patterns belong to one
part of one release. A chip that changes from the block to the speed grade must
take the grade's Liberty and SDC, and time its own paths to the stream ports at
888 ps: the grade's clock-to-output and setup arcs at the ports are its own. A
chip that changes from the block to the single-port derivative must take its
Liberty, SDC, GDS and netlist, and the ``fakeram7_128x64`` views in place of the
register file's; its floorplan, its routing to the pins and its budgets stay.

The block
~~~~~~~~~

Every figure is of the block's layout of release 1.10, from run
release-1.10-block on commit 6ac9d15. The block's layout picture is in the
README.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - clk period at SS, 0.63 V, 100 C, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +34.8 ps
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +6.9 ps
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed, hold timed on the
       crossings between clk and hclk
     - setup +655.2 ps, hold +6.9 ps; ``scan_en`` setup +6,616.8 ps at SS,
       hold +49.0 ps at FF
     - sign-off slack, ``make views`` read-back
   * - stream ports
     - 376 ps in and out
     - met from the mean clock arrival
     - sign-off slack, clocks
   * - AHB-Lite ports
     - 2.5 ns in and out
     - met
     - sign-off slack
   * - throughput
     - 2 samples a cycle, no stall
     - 2.0
     - sign-off bench (``+test=workload``)
   * - latency
     - constant, at most 320 cycles
     - 320 for every beat
     - sign-off bench (``+test=workload``)
   * - tracking loop round trip
     - at most 11 cycles
     - 9 (proportional), 10 (integrator)
     - ``make check-loop``
   * - outline
     - 3:2, long edge south, 53% at the floorplan
     - die 119.88 x 79.92 µm (9,580.8 µm²), core 113.40 x 75.60 µm, 53.74% at
       the floorplan, 58.6% final
     - sign-off goals, ``check_floorplan.py``
   * - pins
     - streams south in pin order, the rest west
     - as flow/pin_order.txt, none north or east
     - ``check_floorplan.py``
   * - layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, straps M8 and M9
     - sign-off routing
   * - power
     - at most 29.0 mW on the sign-off workload (goal of release 1.2)
     - 27.37 mW, of which the SRAMs 6.24 mW and their allowance 10 mW
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.18% on VDD and 0.19% on VSS (estimate)
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, counted with and without the
       spares
     - 23.0% with the spares, 23.7% without
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 127, shift simulated; 106
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 53 clusters, 901 cells (3.2% of placed cells, 132.9 µm²); every register
       within 9.29 µm of each kind near the slices and 14.61 µm elsewhere
       (allowed 11 and 15), with the ID change's spares taken
     - ``make check-spares``, spare map of ``make views``
   * - size
     - 50,000 cells in the limits, the corrected plan of 25,000 doubled
     - 28,067 placed with the spares, 27,166 without, 23,270 in the netlist
       synthesized with ID
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 99.9% of lines, 99.2% of branches, mutants 29 of 30 and 19 of 20
     - sign-off coverage, mutants
   * - SRAM clocks
     - each pin behind its own gate, enabled by its port's select, within the
       flip-flops' arrivals
     - 8 of 8; SRAM pins 173.9 to 178.6 ps, flip-flops 166.9 to 185.8 ps at SS
     - ``make check-sram-gates``, ``make check-clocks``
   * - hand-off SDCs
     - stand-alone, read back to the signed-off slacks
     - within 0.6 ps in every mode and corner, the most on hold at SS (section
       Read-back), no unconstrained endpoint
     - ``make views``
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects
     - nearest 0.024 µm (spacing 0.024 µm), of 1,177 M4 shapes at the pin
       edges
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the final netlist
     - no difference at the outputs and SRAM pins, with ``scan_en`` low
     - ``make equivalence-final``

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

Every figure is of the derivative's layout of release 1.10, from run
release-1.10-compact on commit 6ac9d15, and the block's figure of run
release-1.10-block stands in brackets. Targets are the block's but for the
outline.

.. image:: images/tarawa_pnc_compact.png
   :alt: tarawa_pnc_compact layout, the derivative in the compact outline, 113.40 x 75.60 µm

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - outline
     - 3:2, long edge south, die at most 8,622.7 µm² (90% of the block's), 60%
       at the floorplan
     - die 113.40 x 75.60 µm (8,573.0 µm²), core 106.92 x 71.28 µm, 60.43% at
       the floorplan, 65.5% final (block: 58.6%)
     - sign-off goals, ``check_floorplan.py``
   * - clk period at SS, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +35.6 ps (+34.8 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +7.5 ps (+6.9 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed, hold timed on the
       crossings between clk and hclk
     - setup +613.9 ps (+655.2 ps), hold +7.5 ps; ``scan_en`` setup +6,602.7 ps
       at SS (+6,616.8 ps), hold +27.6 ps at FF into 2,984 endpoints (+49.0 ps)
     - sign-off slack, ``make views`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out
     - met from the mean clock arrival; port skew at SS in mode func 13.5 ps
       (6.8 ps)
     - sign-off slack, clocks
   * - throughput, latency
     - 2 samples a cycle, 320 cycles
     - 2.0 and 320, the block's RTL
     - sign-off bench
   * - pins
     - streams south in pin order, the rest west
     - as flow/pin_order.txt, none north or east; south pitch 1.008 µm (1.070
       µm)
     - ``check_floorplan.py``
   * - layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, straps M8 and M9, 51 M9 pins a rail (54)
     - sign-off routing, grid
   * - global route
     - no overflow after repair, most crowded region at 100% or less
       (specification, section Compact outline)
     - 24.70% of the tracks (22.71%); after the last repair no gcell edge
       above its adjusted capacity (1, with free tracks); most crowded region
       92% of what detailed routing can fill (90%)
     - the router's report
   * - power
     - at most 29.0 mW on the sign-off workload
     - 27.09 mW (27.37 mW)
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.18% on VDD and 0.19% on VSS (the same), estimate
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 21.8% with the spares, 22.5% without (23.0%, 23.7%)
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 127, shift simulated; 102
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells, at the outline's
       count
     - 51 clusters (53), 867 cells, 127.9 µm²; every register within 10.99 µm
       of each kind near the slices and 13.91 µm elsewhere (allowed 11 and 15),
       with the ID change's spares taken
     - ``make check-spares``, spare map of ``make views``
   * - size
     - 50,000 cells in the limits
     - 27,700 placed with the spares (28,067), 26,833 without; cell area
       3,819.6 µm² (3,854.1 µm²); wire 116,895 µm (119,906 µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 8 of 8; SRAM pins 183.7 to 188.8 ps, flip-flops 172.0 to 196.5 ps at SS;
       sign-off clock latency 183 ps (170 ps) and skew 22.8 ps (20.8 ps)
     - ``make check-sram-gates``, ``make check-clocks``
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects
     - nearest 0.024 µm (spacing 0.024 µm)
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the final netlist
     - no difference at the outputs and SRAM pins, with ``scan_en`` low
     - ``make equivalence-final``
   * - hand-off SDCs
     - stand-alone, read back to the signed-off slacks
     - within 0.5 ps in every mode and corner (setup at FF in func 0.5 ps
       above), no unconstrained endpoint
     - ``make views OUTLINE=compact``

The speed grade
~~~~~~~~~~~~~~~

Every figure is of the grade's layout of release 1.10, from run
release-1.10-fast on commit 6ac9d15, which also built the block's views and held
the grade's LEF to the block's with the drop-in check. The block's figure of run
release-1.10-block stands in brackets. Targets are the block's but for the
clock.

.. image:: images/tarawa_pnc_fast.png
   :alt: tarawa_pnc_fast layout, the speed grade at 1.125 GHz, 119.88 x 79.92 µm

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - clk period at SS, 0.63 V, 100 C, with OCV
     - 888 ps, setup uncertainty 28 ps
     - setup slack +12.5 ps (941 ps: +34.8 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +8.1 ps (+6.9 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk, crossings bounded to one clk period
     - met, every crossing bounded to 888 ps
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed, hold timed on the
       crossings between clk and hclk
     - setup +580.5 ps (+655.2 ps), hold +8.1 ps; ``scan_en`` setup +6,625.1 ps
       at SS (+6,616.8 ps), hold +28.2 ps at FF into 2,937 endpoints (+49.0 ps)
     - sign-off slack, ``make views GRADE=fast`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out, absolute
     - met from the mean clock arrival; port skew at SS in mode func 9.8 ps
       (6.8 ps)
     - sign-off slack, clocks
   * - throughput, latency, loop
     - 2 samples a cycle, 320 cycles, loop in at most 11 cycles
     - 2.0, 320, 9 and 10 cycles: the block's RTL
     - sign-off bench, ``make check-loop``
   * - outline and pins
     - the block's die and pins, a drop-in
     - die 119.88 x 79.92 µm, 53.94% at the floorplan (53.74%); the LEF equals
       the block's in size and every pin and supply shape
     - sign-off goals, ``check_floorplan.py``, ``make check-dropin``
   * - layers, grid
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, 54 M9 pins a rail
     - sign-off routing, grid
   * - power
     - at most 29.0 mW on the sign-off workload at 0.888 ns
     - 28.37 mW (27.37 mW at 941 ps)
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.19% on either rail (0.18% on VDD, 0.19% on VSS), estimate
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 27.0% with the spares, 27.9% without (23.0%, 23.7%); without the spares
       7,568 of 27,118 cells, 25 under the limit
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 127, shift simulated; 106
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 53 clusters, 901 cells; every register within 10.29 µm near the slices
       and 13.26 µm elsewhere (allowed 11 and 15), with the ID change's spares
       taken
     - ``make check-spares``
   * - size
     - 50,000 cells in the limits
     - 28,019 placed with the spares (28,067), 27,118 without, 23,582 in the
       netlist synthesized at 888 ps with ID (23,270); cell area 3,858.9 µm²
       (3,854.1 µm²); wire 118,794 µm (119,906 µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 8 of 8; SRAM pins 176.6 to 182.0 ps, flip-flops 166.4 to 187.0 ps at SS;
       sign-off clock latency 175 ps (170 ps) and skew 19.4 ps (20.8 ps)
     - ``make check-sram-gates``, ``make check-clocks``
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects
     - nearest 0.024 µm (spacing 0.024 µm)
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the grade's own netlist, synthesized at 888 ps
     - final netlist: no difference at the outputs and SRAM pins, with
       ``scan_en`` low; the final netlist equal to the synthesized one,
       register by register
     - ``make equivalence-final``, sign-off equiv
   * - hand-off SDCs
     - at 888 ps, stand-alone, read back to the signed-off slacks
     - clk at 888 ps in the func SDC; within 0.9 ps in every mode and corner
       (hold at SS 0.9 ps above, setup at FF in func 0.9 ps below), no
       unconstrained endpoint; manifest names the part and gives each view's
       md5
     - ``make views GRADE=fast``

The single-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is of the derivative's layout of release 1.10, from run
release-1.10-sp on commit 6ac9d15, which also built the block's views and held
the derivative's LEF to the block's with the drop-in check. The block's figure
of run release-1.10-block stands in brackets. Targets are the block's, with the
SRAM allowance named for ``fakeram7_128x64``. The part's base layers end with
the supply-pin ECO of release 1.7, which changes the routed layout in its VSS
straps on M9 and in the M8-to-M9 vias under some of them, so that its VSS pin
shapes are the block's.

.. image:: images/tarawa_pnc_sp.png
   :alt: tarawa_pnc_sp layout, the derivative with single-port SRAMs, 119.88 x 79.92 µm

The picture is drawn by ``make picture SRAM=sp`` from the part's final layout,
the layout with ID (in release 1.10, DEF md5 ``254bde97…``). It hides M8, M9, V7
and V8, where the supply-pin ECO's changes lie, and shows M2 to M7, where the ID
change lies.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - clk period at SS, 0.63 V, 100 C, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +35.6 ps (+34.8 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +7.2 ps (+6.9 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed, hold timed on the
       crossings between clk and hclk
     - setup +664.7 ps (+655.2 ps), hold +7.2 ps; ``scan_en`` setup +6,654.2 ps
       at SS (+6,616.8 ps), hold +41.2 ps at FF into 2,960 endpoints (+49.0 ps)
     - sign-off slack, ``make views SRAM=sp`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out
     - met from the mean clock arrival; port skew at SS in mode func 6.6 ps
       (6.8 ps)
     - sign-off slack, clocks
   * - throughput, latency, loop
     - 2 samples a cycle, 320 cycles, loop in at most 11 cycles
     - 2.0 and 320 on the derivative's RTL with the locked testbench, 9 and 10
       cycles
     - sign-off bench, ``make check-loop``
   * - single-port rule
     - no bank read and written on one edge outside scan shift
     - never in the sign-off bench's twelve runs on the derivative's RTL, the
       reset runs included. Their logs hold no error of the wrapper, which the
       sign-off fault with D = 100 prints. ``make check-sram-port SRAM=sp``,
       which ends each run at the wrapper's first error, passed its twelve runs
       at commit 6ac9d15 (run sram-port-1.10)
     - sign-off bench and faults
   * - outline and pins
     - the block's die and pins, a drop-in
     - die 119.88 x 79.92 µm, 57.12% at the floorplan (53.74%), the
       derivative's own 57% ± 1; the LEF is the block's, byte for byte
     - sign-off goals, ``check_floorplan.py``, ``make check-dropin SRAM=sp``
   * - SRAMs
     - four ``fakeram7_128x64``, pins facing the channels
     - MY R0 MY R0 at x 3.524, 43.234, 59.954 and 99.664 µm, flush north,
       channels 22.99 µm
     - ``check_floorplan.py``
   * - layers, grid
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, 54 M9 pins a rail
     - sign-off routing, grid
   * - power
     - at most 29.0 mW on the sign-off workload
     - 27.28 mW (27.37 mW), of which the SRAMs 6.25 mW and their allowance 10
       mW
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, each SRAM at 2.5 mW
     - 0.23% on either rail (0.18% on VDD, 0.19% on VSS), estimate
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 22.7% with the spares, 23.4% without (23.0%, 23.7%)
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 127, shift simulated; 94
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 47 clusters, 799 cells, 117.9 µm²; every register within 9.04 µm near
       the slices and 14.66 µm elsewhere (allowed 11 and 15), with the ID
       change's spares taken
     - ``make check-spares``
   * - size
     - 50,000 cells in the limits
     - 27,319 placed with the spares (28,067), 26,520 without, 23,386 in the
       netlist synthesized with ID (23,270); cell area 3,794.7 µm² (3,854.1
       µm²); wire 120,827 µm (119,906 µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 4 of 4; SRAM pins 173.9 to 177.3 ps, flip-flops 166.8 to 184.4 ps at SS;
       sign-off clock latency 172 ps (170 ps) and skew 18.9 ps (20.8 ps)
     - ``make check-sram-gates``, ``make check-clocks``, four-state reset check
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects or its obstruction beyond them
     - nearest 0.024 µm (spacing 0.024 µm)
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the derivative's netlist
     - final netlist: no difference at the outputs and SRAM pins, with
       ``scan_en`` low
     - ``make equivalence-final``, sign-off equiv
   * - hand-off SDCs
     - stand-alone, read back to the signed-off slacks
     - equal to 0.1 ps in every mode and corner, no unconstrained endpoint;
       manifest names the part and gives each view's md5
     - ``make views SRAM=sp``

Figures from the flow's own timing after global routing are estimates before
extraction. Every SRAM timing figure rests on the macro's typical-only view and
is an estimate.

Identification
--------------

From release 1.8 every part holds the read-only register ID at 0x18, which
gives the part and the revisions of its metal and base layers. The interface
description, section Registers, gives its fields, and the specification,
section Identification, their encoding. ID is a constant and takes no reset. It
reads the same before, during and after a clk reset and after an hclk reset, so
software can read it while ``rst_n`` still holds the clk side in reset, before
it chooses the clk rate or configures the stream.

Software reads the word at 0x18 once ``hresetn`` is high. While ``hresetn`` is
low the slave answers no transfer and ``hrdata`` is zero, which would read as a
part without ID. ``haddr[1:0]`` is not decoded, so 0x18 to 0x1B all return the
word, while 0x1C to 0xFC read zero. A write to 0x18 is ignored. Software then
decodes PART (bits 3:0), METAL (bits 7:4) and BASE (bits 11:8), and bits 31:12
read zero.

====  ========================  ===================  ==============================
PART  part                      shortest clk period  views
====  ========================  ===================  ==============================
0     a part of release 1.7     from the chip's      the command of its release
      or earlier, with no ID    records              (section Parts)
1     block                     941 ps               ``make views``
2     compact derivative        941 ps               ``make views OUTLINE=compact``
3     speed grade               888 ps (1.125 GHz)   ``make views GRADE=fast``
4     single-port derivative    941 ps               ``make views SRAM=sp``
====  ========================  ===================  ==============================

The parts of release 1.10 read 0x0000_0201 to 0x0000_0204, with BASE at 2 and
METAL at 0. Those of release 1.9 read 0x0000_0101 to 0x0000_0104, with BASE at
1, and those of release 1.8 read 0x0000_0001 to 0x0000_0004, with BASE and METAL
at 0. Their views are built at their releases' commits (section Parts). Only a
part that reads PART 3 may run ``clk`` at 1.125 GHz. A speed grade of releases
1.5 to 1.7 reads 0 like every other part of those releases, so for such a part
the chip's own records, not the register, must say which part is fitted. A part
that reads BASE 0 has the guard sequence and the STATUS clear of release 1.8
(section Changes in release 1.9), and one that reads BASE 1 the STATUS clear of
release 1.9 (section Changes in release 1.10).

A later metal-only change of a part steps METAL by one and leaves PART as it
is, and a new set of base layers steps BASE and starts METAL again at 0. A later
metal revision of the speed grade of release 1.10 would thus read 0x0000_0213.
Software must therefore select its settings by PART alone and accept any METAL
and BASE, and must not compare the whole word with the readings of one release.
Where it needs the revision, for example for a workaround that only some metal
layers need, it tests METAL and BASE together with PART.

Changes in release 1.10
-----------------------

Release 1.10 changes how the AHB-Lite slave decides whether a STATUS clear still
waits for a configuration snapshot (release notes, section Release 1.10), and
every part is laid out anew from the changed RTL. Port names, pin shapes, pin
order, outline, supply pins, SRAM placement, slices, every port budget and the
function at the ports, but for the write below, are those of 1.9. Each part's
LEF is the one of 1.8 and 1.9, byte for byte, and so are the pin order and the
slice script with its check. Every other view is new and must be replaced: the
GDS, the Liberty files, both SDCs, the netlist, the SPEF, ``scan_chains.txt``,
the spare map and the manifest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - seen at
     - release 1.9
     - release 1.10
   * - STATUS write whose address phase is on edge H', the first hclk edge
       that samples ``hresetn`` high
     - inverts a bit's clear toggle only where the configuration snapshot from
       before the reset, which has no reset, holds that toggle at zero. In
       four-state simulation such a write after power-up makes the clear
       toggles unknown, and STATUS reads 0x0000000X after it (run
       reset-status-1.9)
     - inverts the clear toggle of every bit written, and the clears go with
       the next snapshot
   * - ID
     - 0x0000_0101 to 0x0000_0104
     - 0x0000_0201 to 0x0000_0204
   * - scan chains
     - 8 clk chains of 343 to 344, 1 hclk chain of 124
     - 8 clk chains of 343 to 344, 1 hclk chain of 127, with the flip-flops in
       another order on every part
   * - spares taken by the ID change
     - 6 (speed grade 9)
     - 6 (speed grade 9), in other places (section Spare cells)

Every rule of the interface description, section hclk reset, holds in both
releases. The tester's patterns must be generated again from the new
``scan_chains.txt`` and netlist.

Changes in release 1.9
----------------------

Release 1.9 mends two faults seen at the ports and one in the scan timing
(release notes, section Release 1.9), and every part is laid out anew from the
mended RTL and constraints. Port names, pin shapes, pin order, outline, supply
pins, SRAM placement, slices, the function at the ports but for the faults
below, and every port budget are those of 1.8. Each part's LEF is 1.8's, byte
for byte, so a chip keeps its floorplan and its routing to the pins, and so are
the pin order and the slice script with its check. Every other view is new and
must be replaced: the GDS, the Liberty files, both SDCs, the netlist, the SPEF,
``scan_chains.txt``, the spare map and the manifest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - seen at
     - release 1.8
     - release 1.9
   * - guard sequence that the pilot estimator and the tracking path take as
       known
     - the time reverse of the standard's Ga64, so the standard's guard
       intervals give no estimate (PHASE[31:16] reads 18182 whatever the
       channel's phase)
     - the standard's Ga64 (IEEE Std 802.11ad-2012, section 21.11)
   * - two clears of one STATUS bit within a handshake round trip
     - cancel each other, and the bit stays set
     - the second joins the first, and the bit reads clear within 77 clk
       cycles (speed grade 81)
   * - hold between clk and hclk registers in mode shift
     - not timed (a hold false path both ways in the shift SDC)
     - timed in sign-off and in the hand-off shift SDC, and repaired by the
       flow
   * - ID
     - 0x0000_0001 to 0x0000_0004
     - 0x0000_0101 to 0x0000_0104
   * - scan chains
     - 8 clk chains of 343 to 344, 1 hclk chain of 124
     - the same lengths, with the flip-flops in another order on every part
   * - spares taken by the ID change
     - 3 (speed grade 6)
     - 6 (speed grade 9), in other places

An equalizer that sends the standard's guard sequence needs a part of release
1.9 or later. The interface description, section hclk reset, states what an hclk
reset does to the STATUS bits and to a clear written just before it. In shift
and capture both clocks are in phase, and from release 1.9 the shift-mode SDC
times hold on the crossings between them like that of any other path. No capture
rule is added, so clk and hclk may be pulsed in one capture cycle. On the
layouts of release 1.8 that hold missed by 31.7 to 41.4 ps at FF on 24
endpoints, all in the configuration copy and the first synchronizer stages (runs
shift-hold-1.8-block, shift-hold-1.8-compact, shift-hold-1.8-fast and
shift-hold-1.8-sp). The tester's patterns must be generated again from the new
``scan_chains.txt`` and netlist.

Changes in release 1.3
----------------------

Release 1.3 adds spare cells to the base layers and times ``scan_en`` in the
shift mode. Port names, pin shapes, pin order, outline, supply pins, SRAM
placement, slices, the function at the ports and every port budget are those of
1.2. The layout was built again from synthesis on the same floorplan, so
placement, clock tree, scan chains and timing are new, and every hand-off view
must be replaced. The views add ``tarawa_pnc_spares.txt``, the spare-cell map
(section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - spare and tie cells
     - none
     - 901 in 53 clusters, 132.9 µm²
   * - placed cells, spares included
     - 26,142
     - 27,265
   * - setup slack at SS, hold slack at FF
     - +26.7 ps, +7.6 ps
     - +34.5 ps, +7.2 ps
   * - ``scan_en`` in shift, worst setup at SS and hold at FF
     - not timed
     - +6,614.8 ps, +51.6 ps
   * - power on the sign-off workload
     - 27.14 mW
     - 27.35 mW
   * - clk arrival at the port registers, SS (mean)
     - 169 ps
     - 180 ps
   * - scan chains
     - clk chains of 343 to 344, hclk chain of 124
     - clk chains of 343 to 344, hclk chain of 124, spare flip-flops on no
       chain

A tester must now hold ``scan_en`` to the shift budget of section Test, which
the sign-off run times, in place of the one clk period around the capture edge
that 1.2 asked for.

Changes in release 1.2
----------------------

Release 1.2 recovers power. Nothing changed at the ports: port names, pin
shapes, pin order, outline, supply pins, the function at the ports and every
port budget are those of 1.1. The layout was built again from synthesis on the
same floorplan, pins and slices, so placement, clock tree, scan chains and
timing are new, and every hand-off view must be replaced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - power on the sign-off workload, SRAMs at their Liberty power plus 2.5 mW
       each
     - 44.46 mW
     - 27.14 mW
   * - SRAMs' own power (four macros)
     - 23.39 mW
     - 6.24 mW
   * - static IR drop of the block, worse rail
     - 0.38%
     - 0.19%
   * - setup slack at SS, hold slack at FF
     - +26.1 ps, +6.6 ps
     - +26.7 ps, +7.6 ps
   * - clk arrival at the port registers, SS (mean)
     - 177 ps
     - 169 ps
   * - scan chains
     - clk chains of 342 to 344, hclk chain of 124
     - clk chains of 343 to 344, hclk chain of 124 (``scan_chains.txt``)

Each SRAM clock pin now runs only on the edges that read or write its bank. With
``scan_en`` high every SRAM clock runs, as before. In 1.2 ``scan_en`` was timed in
neither sign-off mode, so a tester had to settle it one clk period around the
capture edge.

Changes in release 1.1
----------------------

Release 1.1 changes the two clock-domain handshakes so that overlapping clk and
hclk resets hand over no snapshot from before a reset. Ports, pin shapes, pin
order, outline, supply pins and every placed cell of 1.0 are unchanged. The ECO
added 47 cells in free sites (9 registers, 32 gates, 3 clock leaf buffers and 3
hold buffers), removed 7 gates that fed only the changed logic, and rerouted 94
nets (run release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - seen at
     - release 1.0
     - release 1.1
   * - ``s_axis_tready`` after an hclk reset that ends with or after a clk reset
     - at most 10 clk cycles after ``hresetn`` rises
     - at most 15 clk cycles after ``hresetn`` rises
   * - ``s_axis_tready`` during an hclk reset that takes effect before it has
       risen after a clk reset
     - could rise with ``hresetn`` low, with the configuration from before the
       hclk reset
     - stays low until the reset values loaded on the second hclk edge after
       ``hresetn`` rises have been delivered
   * - reads of IQ_W, PHASE and STATUS after overlapping resets
     - could return a snapshot from before the clk reset
     - zero until a snapshot loaded after the clk reset arrives
   * - reads of IQ_W, PHASE and STATUS in the first four hclk cycles after
       ``hresetn`` rises
     - zero or the first snapshot after the reset
     - zero
   * - order of the resets at power-up and after scan
     - not stated
     - ``hresetn`` must be sampled low before ``rst_n`` is released
   * - scan chains
     - eight clk chains of 342, one hclk chain of 118
     - clk chains of 342 to 344, hclk chain of 124 (``scan_chains.txt``)

The interface description, section Both resets, gives the new behaviour in full.
The timing views and SDCs of 1.1 replace those of 1.0. The port budgets are met
as before, and the run record "Release 1.1" gives each figure of run
release-1.1.

Views
-----

``make views`` builds the hand-off views from the final layout of the block,
which from release 1.8 is the layout with ID, into ``build/tarawa_pnc/views/``,
after the flow and after a sign-off run of that layout, and ``make views
OUTLINE=compact``, ``make views GRADE=fast`` and ``make views SRAM=sp`` those of
the other parts into their own build directories (section Parts). None of them
is committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``tarawa_pnc.gds``
     - final layout, with the four SRAM instances as empty cells
   * - ``tarawa_pnc.lef``
     - abstract with the signal pins, the M9 supply straps as pins and
       obstructions
   * - ``tarawa_pnc_SS.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``tarawa_pnc_TT.lib``
     - timing model at TT (0.7 V, 25 C)
   * - ``tarawa_pnc_FF.lib``
     - timing model at FF (0.77 V, 0 C)
   * - ``tarawa_pnc.v``
     - routed Verilog netlist with scan
   * - ``tarawa_pnc.spef``
     - parasitics extracted from the routed layout
   * - ``tarawa_pnc_func.sdc``
     - func-mode constraints, stand-alone
   * - ``tarawa_pnc_shift.sdc``
     - shift-mode constraints, stand-alone
   * - ``pin_order.txt``
     - pin order of both edges
   * - ``scan_chains.txt``
     - each scan chain's clock, ports, length and flip-flops in shift order
   * - ``tarawa_pnc_spares.txt``
     - spare-cell map: each spare and tie cell, its cell, place and
       orientation, what its outputs drive and the cell that drives each input
       (the tie cell, or for a spare taken by the ID change the cell that now
       drives it). The maps of release 1.8 as released give no outputs
       (section Spare cells)
   * - ``slices/flow/slices.tcl``
     - bit-slice placement script, with ``slice_registers.txt`` beside it
   * - ``slices/signoff/check_slices.py``
     - slice check, with ``layout_def.py``, which it imports
   * - ``MANIFEST.txt``
     - each file, what built it and from what, and the run

The manifest names the run in its first line. By default this is the checkout's
commit and whether its tree was clean when the views were made. A run can be
named instead with ``make views VIEWS_RUN=NAME``, which does not start the flow
again. The target removes files of an earlier set that are no longer views.

The GDS and the SPEF hold the date and time at which they were written, the GDS
in its library header and in the header of each cell (records BGNLIB and BGNSTR)
and the SPEF in its ``*DATE`` line, so the md5 that the manifest gives for each
of them belongs to that build alone. Two builds of one part give the same final
DEF, byte for byte, and GDS and SPEF files that differ in those dates and
nowhere else. The other views are the same files, but for the slice check's copy
of ``layout_def.py``, which follows the commit built and changed in release 1.6.
Run view-identity (run record "View identity") found this by comparing the views
of the layouts of releases 1.3 to 1.7 built at two commits each, and
``runs/view_identity.py``, which makes that comparison and fails on a view that
differs in more than its dates, found the same when run again (run
view-identity-2). A part's reproducible identity is therefore the md5 of its
final DEF, below, which is not among the views. ``make id-eco`` writes it as
``flow/results/asap7/tarawa_pnc/id_register/6_final.def`` in the part's build
directory (``build/tarawa_pnc`` for the block, section Parts). The start of the
change, the part's base layers, is in ``base/`` in place of ``id_register/``,
where ``make finish`` writes it, and for the single-port derivative in
``supply_pins/``, where ``make supply-eco SRAM=sp`` writes it after the routed
layout in ``base/``. ``make views`` copies the GDS that the build's own sign-off
read, and it is not streamed again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - part
     - final DEF md5 of release 1.10
     - start, the base layers of release 1.10
   * - block
     - ``83460f9612edff4cf839456bd3de158a``
     - ``119f91e82eeccf455df45544ef96a951``
   * - compact derivative
     - ``98f281326769227acbaf5993ca28ad4c``
     - ``008a0138c8a7f9a08c4e8f4347685f27``
   * - speed grade
     - ``6462e3c270d067a106f55b4006c3ad6c``
     - ``1dd00d5d899797979335ddafdb1a0829``
   * - single-port derivative
     - ``254bde97a5826e1e08b9c721592e8177``
     - ``a72856c81a8183291326a4267ea6d809`` (the supply-pin ECO), built on
       ``2afc11fdac5c707d44be292210c5bdaf`` (the routed layout in ``base/``)

The release runs of 1.10 (release-1.10-block, release-1.10-compact,
release-1.10-fast and release-1.10-sp) gave these md5s, and runs
rec-1.10-block, rec-1.10-compact, rec-1.10-fast and rec-1.10-sp built the same
final DEFs. The final DEFs of release 1.9 were ``f4a68b38…`` (block),
``88716606…`` (compact derivative), ``76efc4d8…`` (speed grade) and
``d526d04c…`` (single-port derivative), from runs release-1.9-block,
release-1.9-compact, release-1.9-fast and release-1.9-sp.

Against releases 1.8 and 1.9, each part's LEF is the same file, byte for byte
(``885c82eb…`` for the block, the speed grade and the single-port derivative,
and ``b7377a33…`` for the compact derivative), and the drop-in check of the
speed grade and the single-port derivative passed with no allowance.
``pin_order.txt`` and the slice script with its check are the same files too.
The GDS, the SPEF, the Liberty files, the netlist, both SDCs,
``scan_chains.txt``, the spare map and the manifest changed.

Each timing model is written in a session of its own with only that corner's LVT
and SLVT libraries and the SRAM's typical view, from the func-mode constraints
without ``set_driving_cell``, so that the clock pins carry no driver delay. The
models are of the func mode only. The kit's extraction rules hold one RC model, so
one SPEF serves all three corners. The area in the Liberty files is the area of
the placed cells, not of the outline.

What each view rests on
~~~~~~~~~~~~~~~~~~~~~~~

The four ``fakeregfile_128x64`` SRAMs have a typical Liberty view, an abstract LEF
and no layout. Timing at SS and FF uses the typical view with a 10% derate on the
macro's own delays, and power and IR drop take each SRAM at 2.5 mW. Slack on paths
to and from the SRAMs, the block's power and its IR drop are therefore estimates,
and the SRAM instances in the GDS are empty cells that the chip's memories must
fill.

The SPEF is extracted from the final DEF with the kit's rules and the
platform's via resistances, as the sign-off command extracts it, and the two
files are equal but for their headers. On a layout before release 1.0, the
router's own extraction gave 12% more wire capacitance than the sign-off
command's (19.8 pF against 17.7 pF over the nets that both contain), so it is
not used for the views. That comparison was not repeated on later layouts. The
timing models are written from this SPEF too.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - view
     - run on it
     - not run
   * - GDS
     - Sign-off DRC with the kit's deck on 36 of the die's 96 windows, with no
       violation judged and 100,139 markers in 18 rules that stock blocks also
       break (run release-1.10-block). Sign-off comparison of every wire, via,
       pin and cell with the database, and a trace of metal and vias to the
       cells' pins with no short and no open.
     - DRC on the other 60 windows. LVS with devices, because the kit has no LVS
       deck. Any check of the SRAMs, which are empty cells.
   * - LEF
     - ``make views`` holds its size to the die, finds one pin with a shape and
       the netlist's direction for every port bit, and VDD and VSS on M9 with 54
       straps each.
     - Pin shapes compared with the GDS.
   * - Liberty
     - ``make views`` checks the pins and clock pins, setup and hold to ``clk`` on
       every stream input, clock-to-output on every stream output, and that
       clock-to-output falls from SS to TT to FF.
     - Comparison of the models with flat timing of the block in a chip. The shift
       mode has no model.
   * - netlist
     - Sign-off equivalence with the synthesized netlist and gate-level
       simulation of the testbench. The scan-shift simulation and the four-state
       reset check of ``make signoff``. Read back with the SDCs below.
     - Nothing beyond these.
   * - SPEF
     - Read back with the netlist and the SDCs below. Its ports are held to the
       netlist's.
     - Nothing beyond this. It was compared with the sign-off run's own
       extraction once, apart from ``make views``.
   * - SDC
     - ``make views`` reads each back per corner and holds it to the sign-off run,
       as given in section Constraints.
     - The timing models' arcs against the SDC.
   * - slices
     - ``make views`` holds the copies to the project's files and runs the shipped
       check on the final layout, which finds 240 registers in their columns and
       bit order.
     - Nothing beyond this.

Constraints
-----------

The project's own constraints source the sign-off command's procedure for the
mean clock arrival (``at_mean_arrival``), which no integration tool has. The
hand-off SDCs are written without it. For each mode a router session reads the
SS libraries, the final database and the views' SPEF, marks the clock tree as
built, reads the mode's constraints, so that every port delay is resolved to
``-reference_pin`` on the register nearest the mean clock arrival, and writes
them with ``write_sdc``.

The written files keep the clocks with their uncertainty and propagation, every
port delay with its reference pin, the driving cell and load of each port, the
case analysis, the max delays, the hold false paths, and the 5%
derates, early and late, on cells and nets together with the 10% derates on the
SRAM's library cell. The comments are lost, so the reasons for the exceptions are given
here. Times are in ps and loads in fF, the units of the kit's libraries, and the
files set no units of their own, so they must be read after the kit's libraries.
The func SDC holds three max delays and three hold false paths, and the shift
SDC three max delays and one hold false path. The sign-off command counts 13
exceptions over both modes, covering 274 endpoints (release 1.8: 15 and 364,
when the shift SDC also cut hold between the clocks).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - exception
     - reason
   * - ``set_case_analysis`` on ``scan_en`` (func) and ``test_mode`` (both)
     - both 0 in func; ``test_mode`` 1 in shift, where ``scan_en`` is timed
   * - max delay of one clk period (941 ps, speed grade 888 ps) between clk
       and hclk in both directions and both modes, ignoring clock latency; in
       func between the clocks with no hold check, in shift between the two
       clocks' registers with hold timed
     - every crossing goes through a toggle handshake whose data is held for
       several cycles. In shift the bound leaves out the paths from
       ``scan_en``, which are timed into the hclk chain at 10 ns. Both clocks
       are in phase in shift and capture, so the crossings' hold is timed
       there like that of any other path, and clk and hclk may be pulsed in
       one capture cycle. Up to release 1.8 the shift SDC cut that hold
   * - max delay from ``rst_n`` of 941 ps in func and 3 ns in shift, with a zero
       input delay and no hold check
     - ``rst_n`` is asynchronous and is sampled as data by a two-stage
       synchronizer

The reference pins are chosen at SS, one register for clk and one for hclk, and
serve at every corner. The sign-off command chooses the register nearest the
mean at each corner on its own, so a read-back slack at TT or FF can differ
slightly from the signed-off one (section Read-back). On a layout before release
1.0, without the SRAM derates, the FF setup slack rose by 4.9 ps, in a session
run apart from ``make views``.

Timing the shift mode needs a copy of the kit's sequential libraries in which the
ICG cells' clock arc has no ``when`` condition. With the stock libraries the
timer passes no clock through the clock gates while ``scan_en`` holds their test
enable high, and the endpoints behind them (5,035 on a layout of an earlier
release) are unconstrained in shift mode. The read-back makes such a copy at run
time.

Read-back
~~~~~~~~~

``make views`` reads each hand-off SDC into a fresh static timing session per
corner, with that corner's libraries alone, the final netlist (``read_verilog``
and ``link_design``) and the views' SPEF, and with nothing of the sign-off
command sourced. A check then
holds each worst setup and hold slack to the sign-off run's figure for that mode
and corner, and the worst of all to runs/signoff.csv, each within 2% of the
mode's clk period (18.8 ps in func, 17.8 ps on the speed grade, and 200 ps in
shift). It fails on any unconstrained endpoint, on a warning or error in the
session, on a missing or unparsed figure, and on a sign-off report that is
missing or that read another DEF or other constraints. The report is the
part's full sign-off report (``build/signoff_id_full/report.json`` for the
block) unless ``SIGNOFF_REPORT`` names another.
``make views-damaged`` shows the check failing on a hand-off SDC with 50 hclk
input delays moved from 0 to -25 ps, on an unconstrained endpoint, on an
unparsed figure, on a missing read-back and on a missing report.

On the block's layout of release 1.10 the read-back gave the following (slack
in ps, run release-1.10-block).

======  ======  ==============  ===============  =============  ==============
mode    corner  setup read      setup signed     hold read      hold signed
                back            off              back           off
======  ======  ==============  ===============  =============  ==============
func    SS      34.8            34.8             22.2           22.9
func    TT      283.3           283.3            12.0           12.0
func    FF      380.2           380.2            6.9            6.9
shift   SS      655.2           655.2            22.2           22.9
shift   TT      742.6           742.6            12.0           12.0
shift   FF      790.8           790.8            6.9            6.9
======  ======  ==============  ===============  =============  ==============

The check gives each difference from the unrounded slacks, as -0.6 ps for hold
at SS in either mode, and as +0.0 ps for every other slack. In mode shift the
hold figures equal those of mode func, so the crossings between the clocks, now
timed for hold, hold at least as much as the worst path of mode func.

In mode shift the read-back also gives ``scan_en``'s worst slacks, into 2,992
endpoints: setup +6,616.8 ps at SS and hold +49.0 ps at FF. The other parts'
figures are in their tables (section Parts).

No endpoint was unconstrained.

Pins
----

The streams have their pins on the south edge on M5, at a pitch of 1.070 um on
average (the compact derivative: 1.008 um),
``s_axis_*`` on the west part and ``m_axis_*`` on the east part. AHB, clocks,
resets and scan have their pins on the west edge on M4. There are no pins on the
north or east edge. The pin order is in ``pin_order.txt``, one line per pin in
edge and position order. The tdata bits of each stream ascend from west to east,
with the stream's control pins to their west. The equalizer and the demapper must
place their pins in the same order so that the 96 stream wires run straight.

The LEF obstructs M1 to M9 over the whole die, so no chip wiring may cross the
block.

Supplies
--------

The supply nets are VDD and VSS. The block's supply pins are its vertical M9
straps, 0.48 um wide, with a VDD and a VSS strap every 2.09 um (a quarter of the
SRAM width) across the core, 54 of each (the compact derivative: 51). They run
the height of the core, VDD from 2.15 to 77.77 um and VSS from 2.12 to 77.77 or
77.80 um (the compact derivative: VDD to 73.45 um, VSS to 73.45 or 73.48 um), as
the views' LEF of run release-1.10-block (release-1.10-compact) gives them.
Below them the block has horizontal M8 straps 0.12 um wide every 1.08 um, cell
rails on M1 and M2, and via stacks down to the SRAMs' M4 supply pins. Its
signals route on M2 to M7. The chip's grid must reach every M9 strap of both
nets.

The static IR-drop limit is 3% of the supply on each rail. The block's own drop,
measured with ideal supplies on its M9 pins at 27.37 mW with each SRAM taken at
its Liberty power plus 2.5 mW, is 0.18% on VDD and 0.19% on VSS (run
release-1.10-block). The chip's drop to those pins adds to it, so the chip's
grid may lose no more than 2.81% on each rail up to the pins.

Clocks and port budgets
-----------------------

``clk`` runs at 941 ps and ``hclk`` at 5 ns in func, and both at 10 ns in shift.
The two are asynchronous, and every crossing between them is inside the block.
Uncertainty is 28 ps for setup and 8 ps for hold.

=============================================  =========  ==========================
ports                                          mode       external delay each way
=============================================  =========  ==========================
``s_axis_*``, ``m_axis_*``                     func       376 ps of 941 ps
``h*`` (AHB and ``hresetn``)                   func       2.5 ns of 5 ns
``scan_en``, ``test_mode``, scan bits 7:0      func       376 ps of 941 ps
``scan_in[8]``, ``scan_out[8]``                func       376 ps of 5 ns (hclk)
every port but ``rst_n``                       shift      3 ns of 10 ns
=============================================  =========  ==========================

Each budget is the largest external delay, and the smallest is 0 on every port.
``rst_n`` is asynchronous and has no external delay. Its path from the
pin to the first flip-flop of the reset synchronizer is bounded to 941 ps in func
and 3 ns in shift, with no hold check.

Budgets are taken from the mean clock arrival at the block's port registers,
with a BUFx4_ASAP7_75t_L driver on every input and a 10 fF load on every output.
Run release-1.10-block gives that arrival on clk as 170 ps at SS, 124 ps at TT
and 99 ps at FF, with a port skew of 6.8 ps at SS in mode func, and on hclk as
89, 64 and 50 ps. The report's summary port skew, 11.5 ps, is the worst over
both modes and comes from mode shift, where the 2,748 clk flip-flops that ``scan_en``
reaches count as port registers. The budgets assume that the chip's clock
reaches the equalizer's and the demapper's stream registers at the same arrival
as the block's port registers.

Resets
------

Both resets must be applied at power-up, and ``scan_en`` and ``test_mode`` must be
low in functional operation. The block is brought out of reset as follows.

1. ``rst_n`` is held low for at least three clk cycles, and ``hresetn`` for at
   least three hclk cycles while ``clk`` runs.
2. Both are released. ``hresetn`` must be released synchronously to ``hclk``, as
   AHB requires. It is a synchronous reset of the hclk domain, so the slave takes
   a transfer in the first hclk cycle after it rises. ``rst_n`` is sampled by two
   flip-flops on ``clk`` with no asynchronous clear, so it can assert and release
   at any time, and the internal reset is released two clk edges after ``rst_n``
   is first sampled high.
3. ``s_axis_tready`` rises once both domains are out of reset and the first
   configuration after the clk reset has been delivered from the hclk domain, at
   most 26 clk cycles after ``rst_n`` is first sampled high when ``hclk`` runs
   with ``hresetn`` high, or at most 15 clk cycles (speed grade 16) after
   ``hresetn`` rises where the hclk reset ends later. The stream cannot start
   while hclk is stopped or held in reset.

When ``rst_n`` is first sampled low on edge R, the internal reset is asserted
after edge R + 1 and clears the registers from edge R + 2. A clk reset alone
drops ``s_axis_tready`` after edge R + 1 and ``m_axis_tvalid`` after edge R + 2,
and loses any beat not yet taken from ``m_axis``. An hclk reset alone returns the
registers to their reset values, which the tracking path takes at the next stored
block start, and the stream keeps running. The interface description, section
Resets, gives the readback registers' values around either reset.

Test
----

The block has full scan with separate chains for the two clocks, so no lockup
latch is needed inside it. Every flip-flop but the two that sample ``rst_n`` is a
scan flip-flop.

======  ========  ==================  ===================  ======
chains  clock     in                  out                  length
======  ========  ==================  ===================  ======
8       ``clk``   ``scan_in[7:0]``    ``scan_out[7:0]``    343 to 344
1       ``hclk``  ``scan_in[8]``      ``scan_out[8]``      127
======  ========  ==================  ===================  ======

The ASAP7 scan flip-flop has only an inverted output, so every chain inverts at
each stage. Shift runs with ``scan_en`` and ``test_mode`` high, both clocks at
10 ns, in phase from the tester's shift clock, and ``hresetn`` held high.

From release 1.3 the shift-mode SDC times ``scan_en``. It is a clk-domain input
with the shift budget of every port: it may change from the mean clk arrival at
the port registers up to 3 ns after it, and must hold from then to the next
edge. That window holds for its fall before a capture edge and its rise after
it, and it is timed at SS and FF into the scan enable of every chained
flip-flop and the test enable of every clock gate, the hclk chain's included,
with clk's edge as the reference there too. The bounds on the paths between the
two clocks are set between their registers, so that they do not cover the paths
from ``scan_en``. From release 1.9 the shift-mode SDC also times hold on those
paths, since both clocks are in phase, so a capture cycle may pulse both clocks.
``test_mode`` holds the internal clk reset inactive, and the clock gates are open
while ``scan_en`` is high. After scan both domains must be reset before
functional use. A chip that joins a clk chain to an hclk chain must add its own
lockup latch. The order of the flip-flops in each chain, from scan input to scan
output, is in ``scan_chains.txt``. It changes with every new set of base layers,
and release 1.10 changed it on every part. The scan-shift simulation of ``make
signoff`` shifts a pattern through every chain of the final netlist in that
order. The SRAMs are on no chain, and their clock
gates are open while ``scan_en`` is high, so their contents after scan are not
defined.

Spare cells
-----------

From release 1.3 the block carries 53 clusters of spare cells in its base
layers, for a change made in the metal layers alone after the masks are made.
Each cluster holds two SDFHx1 scan flip-flops, an ICGx1 clock gate, four INVx2,
a BUFx4, a NAND2x2, a NOR2x2, an AOI21x1, an OAI21x1, an XOR2x2, an XNOR2x2 and
two AO22x2 (an AO22 with one of the inverters on the select makes a 2:1 mux),
all LVT, and a TIELOx1. A free spare has every input, clock, scan and enable
pins included, on the net of its cluster's TIELOx1, and its output open. The
spare flip-flops take no clock and are on no chain. The spares are fixed in
place and lie within 11 µm of every register in the rows below y = 35.32 µm,
near the datapath slices and the tracking loop, and within 15 µm elsewhere
(Manhattan, centre to centre). The specification's section Spare cells derives
the mix, the count and the distances. The base layers of release 1.10 carry the
same plan. The ID change takes six of the block's spares (below), and the others
are free.

``tarawa_pnc_spares.txt`` among the hand-off views is the map: each spare and
tie cell with its cell, its place and orientation in the block, and the cell
that drives each of its inputs, which is the cluster's tie cell for a free
spare. The inputs of the taken spares name the cells that now drive them. The
outputs column reads ``open`` for a free spare and ``ties`` for a tie cell that
drives only spare inputs. For a spare that a change has taken, it gives each
output pin's net and the pins on that net, as
``Y=id_eco_hrdata_0>output496/A`` for the block's ``spare_28_oai21_0``, which
drives the buffer of ``hrdata[0]`` (run release-1.10-block). The header names the
change, by the name of its method (the metal-only change of release 1.8), and
lists the spares that it took. The map is written from the final DEF, and
``make views`` holds it to that DEF. The generator stops unless the spares that
drive a net are the part's committed list, below. The maps of release 1.8 as
released (written at b7e5ef0) list no outputs, and their header calls every
output open, which is not true of the taken spares (run record "Spare map of
release 1.8"). The spares that a part has taken are listed in
``flow/spares_used_<part>.txt`` (``block``, ``compact``, ``fast`` or ``sp``),
which the spare and scan checks read.

The ID change
~~~~~~~~~~~~~

Release 1.8 added ID to every part by the following method, its first use on
this block, and releases 1.9 and 1.10 add it in the same way to their new base
layers. The specification's section Metal-only change of release 1.8 gives the
plan, and the run records "Release 1.8", "Release 1.9" and "Release 1.10" the
runs. ``make release`` runs
every step.

1. The RTL change is the patch ``eco/id_register.patch``, which ``make id-rtl``
   applies to a copy of the AHB-Lite slave in ``build/id_rtl``. The RTL in
   ``rtl/`` stays without ID, and the flow builds the base layers from it. Each
   part's design file with ID names the copy and gives the part's code and
   metal revision as defines, and ``make id-synth`` synthesizes the whole new
   RTL for the equivalence checks.
2. The change itself is the ID's term of the read mux, which ORs each set bit
   of ID into the read data of the base layers where the read index is 6.
   ``eco/id_patch.v`` states it between that read data and each changed
   ``hrdata`` port's output buffer, with the inverted outputs of the three
   read-index registers as its inputs. ``make id-patch`` synthesizes the term
   alone with the combinational spare kinds that the layout holds, and
   ``eco/spare_kinds.py`` excludes every other LVT cell. The codes of release
   1.10 set ``hrdata[9]`` and the part's own bits: ``hrdata[0]`` on the block,
   ``hrdata[1]`` on the compact derivative, both on the speed grade and
   ``hrdata[2]`` on the single-port derivative. The term is therefore six gates
   (speed grade nine).
3. ``make id-eco`` checks that the start's final DEF has the md5 of the part's
   base layers of release 1.10 (section Views) and runs ``eco/id_register.tcl``
   on the start's database. The script finds by query the read-index registers,
   the port buffers and the free spares, whose every input is on a tie net and
   whose output drives nothing. It binds the term's gates one at a time, the
   gate with most placed neighbours first, each to the free spare of its kind
   nearest to the mean of those neighbours. It passes over every spare that
   some register needs, being the only free one of its kind within the plan's
   distance of that register, so that the spares left still meet the plan. Its
   log gives each binding with its distance.
4. The script lifts each taken spare's inputs from the tie onto the term's nets,
   makes new nets for the term and its outputs, and moves each changed port
   buffer's input onto the term's output, so that the buffer still drives the
   port. No cell is added, removed, resized or moved, and the filler cells stay.
   The stage stops unless the spares taken equal the part's list in
   ``flow/spares_used_<part>.txt``.
5. The edits are made inside an incremental global route, whose end takes the
   wires off every touched net. Detailed routing routes those nets again on M2
   to M7, with the other nets kept, and draws no supply wire. The flow then
   writes the final report and GDS as its variant ``id_register``.
6. Each part is signed off by its own configuration
   (``signoff/tarawa_pnc_id.toml``, ``signoff/tarawa_pnc_compact_id.toml``,
   ``signoff/tarawa_pnc_fast_id.toml`` and ``signoff/tarawa_pnc_sp_id.toml``),
   with the part's locked limits and a frozen table that starts from the final
   DEF of its base layers. The table keeps ports, clock tree, placement, base
   layers, pins, pin order and outline, and holds the supply layers V7 to M9.
   The goals allow no cell added, removed, resized or moved, and hold the count
   of rerouted nets to the number of nets that the change touches. The
   project's own checks, the slice check, the floorplan check, the equivalence
   of the final netlist with the new RTL and, for the speed grade and the
   single-port derivative, the drop-in check follow.

On the base layers of release 1.10 each part took the spares below. The router
rerouted the nets that the change touched and no other. The distances are the
largest from a register to the nearest free spare of each kind after the
change, against the plan's 11 µm in the near zone and 15 µm elsewhere (runs
release-1.10-block, release-1.10-compact, release-1.10-fast and
release-1.10-sp).

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 12 18

   * - part
     - PART
     - spares taken
     - nets rerouted
     - largest distance, near and far
   * - block
     - 1
     - ``spare_28_inv_1``, ``spare_28_inv_2``, ``spare_28_nand2_0``,
       ``spare_28_oai21_0``, ``spare_29_inv_0``, ``spare_36_oai21_0``
     - 14
     - 9.29, 14.61 µm
   * - compact derivative
     - 2
     - ``spare_12_oai21_0``, ``spare_20_inv_0``, ``spare_20_inv_1``,
       ``spare_20_inv_2``, ``spare_20_nand2_0``, ``spare_20_oai21_0``
     - 13
     - 10.99, 13.91 µm
   * - speed grade
     - 3
     - ``spare_00_aoi21_0``, ``spare_14_inv_0``, ``spare_14_inv_1``,
       ``spare_21_inv_1``, ``spare_28_aoi21_0``, ``spare_28_inv_0``,
       ``spare_28_inv_1``, ``spare_28_nor2_0``, ``spare_30_aoi21_0``
     - 20
     - 10.29, 13.26 µm
   * - single-port derivative
     - 4
     - ``spare_21_inv_1``, ``spare_21_inv_3``, ``spare_28_oai21_0``,
       ``spare_29_nand2_0``, ``spare_30_inv_1``, ``spare_37_oai21_0``
     - 16
     - 9.04, 14.66 µm

Most of the taken spares lie in the clusters beside the register unit, where a
later change finds fewer. The block keeps 51 of its 53 OAI21x1 (28 near, 23 far)
and 52 NAND2x2, and the speed grade 50 AOI21x1 (33 near, 17 far) and 52 NOR2x2.
On trial runs on the layouts of release 1.7 the nearest spares alone broke the
plan's distances on the speed grade and the single-port derivative, which is
why the binding passes over the spares that a register needs. The spares that
it takes instead lie up to 24.3 µm (block) and 32.6 µm (speed grade) from the
mean of their gates' placed neighbours, as the stage's logs in the release runs
give them, which the hclk paths to ``hrdata`` allow.

Later changes
~~~~~~~~~~~~~

The following has not been run on this block. A change that adds logic to a
register's input cone finds that logic by synthesizing the changed RTL and
comparing the two synthesized netlists, as the ECO stage
(``eco/netlist_cones.py``) does, and then binds and routes it by the method
above. A new register uses a spare SDFHx1. Its clock comes from the nearest
clock leaf of its domain, and it joins a chain after the nearest chained
flip-flop: its SI from that flip-flop's output, its SE from the ``scan_en``
tree, and the next flip-flop's SI from its QN. ``scan_chains.txt`` and the
chain lengths then change, the scan-shift simulation must run on the new
chains, and the scan checks hold every listed flip-flop to a chain. A step of
METAL is a metal-only change of its own on the part's final layout of release
1.10. Its term is synthesized for the new value of ID, and the change returns the
spares of the old term to their ties before it binds the new one, so that bits
can be cleared as well as set (specification, section Identification).

Limits of the sign-off checks
-----------------------------

Every target of the specification is met and signed off for the four parts, and
nothing is pending. The checks have the following limits.

- The sign-off command's RTL check does not prove every register. On the block
  (run release-1.10-block) it proves the next state of 2,403 of the 2,885
  registers of the final netlist equal to the RTL and leaves 482: the products,
  sums of products, multiply-adds and CORDIC steps of the two tracking lanes
  (157 and 155), the pilot estimator (44), the phase interpolator (41), the two
  IQ correctors (30 each) and the IQ adaptation (25), listed in the run's
  ``rtl/points.txt``. Of the same kinds it leaves 464 on the compact derivative,
  459 on the speed grade and 477 of 2,881 on the single-port derivative (runs
  release-1.10-compact, release-1.10-fast and release-1.10-sp). The check's
  second proof level, of 3,000 conflicts and 2 minutes, ran out of time on
  exactly these points, and they rest on 64 random runs of 20,000 cycles, which
  found no difference. The same proof given 600 s and 50,000 conflicts did not
  finish either on the layout of release 1.3 (run r4-equivalence). The command's
  netlist check proves every register of the final netlist equal to the
  synthesized netlist. The project's own equivalence check proves the final
  netlist equal to the RTL with ID with nothing open (``make equivalence-final``
  in the four release runs of 1.10), but with the registers free. It holds the
  86 outputs and the 584 SRAM input pins (296 on the single-port derivative),
  and so everything that these registers feed where it can be seen, not each
  register's next state. A register value that reaches no output or SRAM pin is
  held by neither proof. The registers' next states are therefore an open limit.
- Both equivalence checks compare only with ``scan_en`` at 0, and leave out the
  nine scan outputs, which the RTL ties low. The scan path is tested by the scan
  shift simulation of ``make check-scan`` alone. The nets that the ID change
  touches are therefore tested in scan only by that simulation, which does not
  reach them.
- SRAM timing, power and IR drop rest on the macro's typical-only views and are
  estimates. The IR drop is the block's own, fed at its M9 strap pins, and the
  chip's grid adds to it.
- The DRC deck ran on 36 of the die's 96 windows, as the command draws them. On
  the layouts of release 1.10 only the release runs' own draw was made. It held
  wholly 1 of the block's 14 changed nets and 5 more in part, none of the
  compact derivative's 13, 1 of the speed grade's 20 and 5 in part, and 6 of the
  single-port derivative's 16 and 7 in part (``runs/drc_nets.py`` on the
  sign-off output of each release run of 1.10). No draw with further seeds was
  made on these layouts, so the deck checked many changed nets only in part or
  not at all, and none of the compact derivative's. The further draws of
  releases 1.4, 1.8 and 1.9 were made on layouts that release 1.10 replaces. The
  rest of each layout was checked only in the windows drawn, and the router's
  own check found no violation on the whole layout. LVS traced metal and vias to
  the cells' pins with no device extracted, because the kit has no LVS deck.
- Simulation has no delays, so the crossing tests check the handshake protocol,
  not metastability. Sign-off power counts no glitches.
- The SRAM clock check is simulation code in the two-port SRAM wrapper
  (specification, section Ring buffer), so it runs in RTL simulation only. The
  netlists have no wrapper, and the gate simulations have no such check. It
  needs clocks without delay, since a pin's rise must come in the same time
  step as the rise of clk. It cannot see a missing pulse or a pulse a whole
  cycle late. The single-port derivative's model has no clock check, only the
  wrapper's one-access rule.
- The power figure takes each SRAM's clock-pin energy from its typical view and
  adds the specification's 2.5 mW for each SRAM whatever it does, which is
  10 mW of the block's 27.37 mW.
- Hold at the fast corner has 6.9 ps of slack on the block (speed grade 8.1 ps)
  after sign-off extraction, in both modes. The flow repairs hold to a margin
  of 7 ps, since 5 ps left 4.9 ps on a draft of the 1.2 change (run record
  "Release 1.2").
- A change on the spare cells must take a spare near enough for its path's
  setup slack, which the specification's section Spare cells tabulates. On the
  layouts where this was worked out (run record "Release 1.6"), at the block's
  worst slack of +34.5 ps every kind fitted only within 9 µm, and on the speed
  grade, at +21.0 ps, only within about 3 µm. It was not worked out again on the
  layouts of 1.10. There the block's worst slack is +34.8 ps, and the speed
  grade's +12.5 ps is below the 20.9 ps that a spare 3 µm from a scan flip-flop
  needs, so a change on the grade's near-critical paths needs a nearer or
  stronger spare, or a gate moved off those paths. The grade's recovery at
  global route keeps only 2 ps of setup margin. A register added to a lane
  cannot use a spare and keep the slice check (design review, rows S-2 to S-4).
  The metal-only method has run in releases 1.8 to 1.10 alone. In 1.10 it took
  six spares on the block, the compact derivative and the single-port
  derivative and nine on the speed grade, all combinational gates on hclk paths
  to ``hrdata``. No change on a clk path, with a spare
  flip-flop or clock gate, or with a new register in a chain has been run. Most
  of the spares taken lie beside the register unit, so a later change there
  finds one NAND2x2 and two OAI21x1 fewer (on the speed grade one NOR2x2 and
  three AOI21x1), besides inverters. Whether a change of the size of release
  1.1's still fits near the register unit was not worked out again.
- The testbench's ID checks take the part's name and its code from one design
  file, so on its own the testbench passes a design file that names the wrong
  part and gives that part's code. It also keeps its own part table, and the
  model keeps another. Since commit c4b1c4b, ``signoff/check_part_id.py`` holds
  each part's design file to the part that OUTLINE, GRADE and SRAM select. It
  checks the code, the metal revision, the part named to the testbench, the flow
  configuration and the SRAM against the specification's section
  Identification, and also the sign-off configuration's design file, BASE in
  the RTL and both tables. From commit 7625533 it also requires the design file
  to name the testbench, the model and the patched slave that it reads, and
  each table to set each part once. The synthesis of the ID waits on it, CI runs
  it on the four parts, and the release runs of 1.10 passed it on every part.
  CI's step ``ci-part-id-faults`` requires it to fail on the block's design file
  naming the compact derivative with code 2, and on each table with one wrong
  code. The locked reference model's part table gives the words of release 1.8
  (BASE 0), so the check holds that table to the specification's words of
  release 1.8, and the testbench's table and the design files to those of
  1.10.
- Few of the testbench's ID reads fall in the reset windows. In run
  release-1.10-block the eleven runs other than the workload read ID 2,743
  times. Of these reads, 69 fall inside a clk reset (19 in ``clk_reset``, 18 in
  ``config``, 6 in ``drop_freeze``, 6 in ``hclk_reset``, 19 in
  ``overlap_reset`` and 1 in ``saturate``). Three have their address phase in
  the first hclk cycle after ``hresetn`` rises (edge H', in ``hclk_reset``).
  The other parts run the same testbench, and their release runs gave the same
  counts.
- A STATUS clear written after the last snapshot load before an hclk reset is
  lost where its write set the bit's clear toggle to one (interface
  description, section hclk reset).
- In the sign-off draw, two mutants survive, and no port can show either: the
  settings delay lines clocked on every edge (``settings_moving[3]`` stuck at
  1), and the clock gate ``u_tracking_1.gate[0]`` held open (design review, row
  V-4 and the release notes of 1.1). A gate held open on an SRAM clock is caught
  by the project's SRAM gate check and the four-state reset check, not by the
  testbench (design review, row P-1). Two parts of the 1.1 change matter only
  where a synchronizer takes one more edge, which simulation cannot show
  (design review, rows E-0 and E-1).
- The sign-off command runs the testbench at the 941 ps of the design files for
  every part (the speed grade's power workload at 888 ps), and the testbench
  counts the block's crossing bounds in clk cycles. At 888 ps the worst cases take
  one to four cycles more (interface description, section Configuration and
  readback). ``make bench-period GRADE=fast`` ran its twelve runs on the RTL at
  888 ps, all passing, at the release commit 6ac9d15 (run bench-period-1.10).
  Run bench-888 showed the ready bound after ``hresetn`` met at
  the testbench's 15 cycles (design review, row G-8).
- The recovery pass at global route runs on every part. In the release runs of
  1.10 it changed no cell of the block, the compact derivative and the
  single-port derivative, and on the speed grade only its pass of threshold
  swaps changed cells (2,092 to LVT), so it rebuilt no cone of logic on any
  part. The timing repair after the clock tree rebuilds cones of logic on every
  part (585 on the block, 295 on the compact derivative, 108 on the speed grade
  and 470 on the single-port derivative in the same runs), which only the
  equivalence checks cover. The speed grade's SLVT share without the spares is
  27.9%, 25 cells under the limit.
- One mutant in the single-port derivative's SRAM wrapper, bank 0's read enable
  stuck at 1 in its select (``read_enable | write_enable``), was set aside by
  the sign-off command's rule (run release-1.10-sp). Its extra reads are never
  selected, so no port shows it. It holds bank 0's clock gate open, which the
  SRAM gate check fails on a netlist.
- The single-port rule is checked in RTL simulation by the wrapper, on the
  testbench's runs, and in the netlists it rests on the equivalence with the
  RTL. The model makes a macro's read data unknown after a write, which the
  Liberty view leaves undefined.
- The single-port derivative's supply-pin ECO leaves the top VSS rail in each
  channel joined to M9 through 5 of its 10 stacks (run record "Release 1.7", on
  the layout of that release; release-1.10-sp removed the same 10 vias). Of its
  35 changed strap ends, 3 lay in the windows of the release run's draw
  (``runs/drc_windows.py`` on the sign-off output of release-1.10-sp), and no
  further draw was made on this layout.
- The single-port derivative's SLVT share was 28.5% in a trial build with
  uncommitted scripts, whose synthesis missed the SRAM derate (run sp-trial),
  and 25.1% in the committed build (run sp-1), which every later build up to
  release 1.8 repeated. The cause of the difference was not isolated. On the
  base layers of release 1.10 it is 22.7% (run release-1.10-sp).
- The only branch never taken is the default of the generated sine table's
  case, which no index reaches.

Chip-level checks
-----------------

The block was signed off alone. At chip level the integrator must still check
the following.

- IR drop with the chip's grid, package and the memories' real power, against the
  3% per rail that the block's own 0.19% shares.
- DRC over the whole block, because the sign-off deck ran only in the windows
  that its draws took (36 of the 96 in each release run of 1.10). DRC is also
  needed over the memories' layout once it fills the empty SRAM cells.
- LVS with devices, because the kit has no LVS deck and the sign-off command
  only traced metal and vias to the cells' pins.
- Timing of the stream and AHB interfaces with the chip's clock tree, against
  the assumption on the clock arrival given above.
- SRAM timing and power with the memories' own corner views.

Figures
-------

The block's figures are those of run release-1.10-block and the compact
derivative's those of run release-1.10-compact, both on commit 6ac9d15. The
slacks and power equal the ones recorded in runs/signoff.csv, which holds no
placed-cell count or utilization. Section Parts gives the figures of every part.

=========================  =========================  ==========================
figure                     block                      compact derivative
=========================  =========================  ==========================
placed cells               28,067, of which 901       27,700, of which 867 spare
                           spare and tie cells        and tie cells
core utilization           58.6 %                     65.5 %
setup slack at SS          +34.8 ps                   +35.6 ps
hold slack at FF           +6.9 ps                    +7.5 ps
power                      27.37 mW                   27.09 mW
=========================  =========================  ==========================
