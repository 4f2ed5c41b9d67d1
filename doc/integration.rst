tarawa-pnc integration notes
============================

``tarawa_pnc`` is delivered as one flat ASAP7 hard macro of 119.88 by 79.92 um, a
3:2 rectangle with its long edge south. It sits between the frequency-domain
equalizer and the demapper, which abut its south edge. Behaviour at the ports and
registers is given in the interface description, and the function, clocking and
floorplan in the specification.

These notes describe release 1.8, which delivers four parts of the one design
(section Parts): the block above at 1.0625 GHz, whose base layers are those of
release 1.3, a compact derivative of 113.40 by 75.60 um at the same clock from
release 1.4, a speed grade of the block at 1.125 GHz in the block's outline from
release 1.5, and a derivative with single-port SRAMs from release 1.6, whose
supply pins release 1.7 made the block's by a metal-only ECO, so that it drops
into the block's place pin shape for pin shape, supply pins included. Release
1.8 adds the read-only register ID at 0x18 to every part, so that software can
tell which part is fitted and which revision it is (section Identification).
The register is added by a metal-only change through the spare cells on each
part's layout of release 1.7 (section Spare cells). The base layers, cells,
clock tree, pins, outline and supply wiring stay as released, and so does each
abstract, byte for byte. A chip that holds release 1.7 therefore keeps its
floorplan, its routing to the pins and its budgets, and takes the other views of
1.8 (section Views). Where the notes give a size, a pitch, a count or a figure,
it is the block's unless it says otherwise, and section Parts gives the other
parts'. Section Changes in release 1.3 lists what an integrator holding 1.2 must
take over, and the sections after it what 1.2 and 1.1 changed. Releases 1.4 to
1.7 left the block's layout as it was, and release 1.8 changes it in the metal
layers alone.

Parts
-----

The four parts have the same function, ports, pin order, port budgets in ns,
scan and spare-cell plan, and the cell is ``tarawa_pnc`` in each, so a chip
takes exactly one of them. They differ in the part code that ID reads. The
first three have the same SRAMs and the same RTL but for that code; the fourth
differs in its SRAM wrapper and its SRAMs. Every part of release 1.8 is built
from the release commit by its own command, which builds the part's layout of
release 1.7 from the released RTL and scripts and then makes the change on it
(``make id-eco``).

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - part
     - release
     - commit
     - command, and what it builds
   * - block
     - 1.8
     - b7e5ef0
     - ``make release``: the layout of release 1.3 (``make finish``), then the
       change
   * - compact derivative
     - 1.8
     - b7e5ef0
     - ``make release OUTLINE=compact``: the layout of release 1.4, then the
       change
   * - speed grade
     - 1.8
     - b7e5ef0
     - ``make release GRADE=fast``: the layout of release 1.5, then the change
   * - single-port derivative
     - 1.8
     - b7e5ef0
     - ``make release SRAM=sp``: the layout of release 1.7, which is the
       supply-pin ECO on the routed database of 1.6 (``make supply-eco
       SRAM=sp``), then the change

The layouts of release 1.7 are the starts of the change, and the stage stops
unless a start's final DEF has the md5 that its release gave (section Views).
The release runs of 1.8 (release-1.8-block, release-1.8-compact,
release-1.8-fast and release-1.8-sp) built every start to that md5 before the
change. A part of an earlier release is built by the same command from the
commit of that release: the block of 1.3 from 757dc88, the compact derivative
of 1.4 from 2caca9f, the speed grade of 1.5 from 4aa3039, and the single-port
derivative of 1.6 from ecd0d4c and of 1.7 from 8ef071b. Every release commit
up to 1.7 built the block, the compact derivative and the speed grade of the
earlier releases again to their final DEFs, byte for byte (at 1.7, runs
release-1.7-block, release-1.7-compact and release-1.7-fast).

* The block (base layers of release 1.3, ID 0x0000_0001): ``clk`` at 941 ps in
  a die of 119.88 by 79.92 um. Take it where the block's views are already in
  use.
* The compact derivative (base layers of release 1.4, ID 0x0000_0002): ``clk``
  at 941 ps in a die of 113.40 by 75.60 um, 1,007.8 um2 smaller. Take it where
  the area counts.
* The speed grade (base layers of release 1.5, ID 0x0000_0003): ``clk`` at
  888 ps (1.125 GHz) in the block's die, with the block's pins. Take it where
  the receiver runs its clock faster. It drops into the block's place: its LEF
  has the block's size and every pin's name, layer and shapes, supply pins
  included (``make check-dropin``), so the floorplan and the routing to the pins
  stay as they are. What changes is its timing views, its SDCs at 888 ps, its
  internal layout and GDS, its netlist and SPEF, its scan chains' order, its
  spare map and its code in ID. The neighbours' budgets of 376 ps at the stream
  ports and 2.5 ns at the AHB-Lite ports are absolute and do not change with
  the clock.
* The single-port derivative (base layers of release 1.6, its supply pins
  changed in release 1.7, ID 0x0000_0004): ``clk`` at 941 ps in the block's
  die, with the block's pins, and four single-port ``fakeram7_128x64`` SRAMs in
  place of the two-port register files.
  Take it where the chip's memory set has no two-port macro of this size. It
  drops into the block's place. In release 1.6 its LEF had the block's size,
  every signal pin's name, layer and shapes, and every supply strap's place and
  width, but 35 VSS straps ended 0.031 µm from the block's at their north end,
  within the length over which a chip's grid connects to them (``make
  check-dropin SRAM=sp``). Release 1.7 makes its VSS pin shapes on M9 the
  block's by a metal-only ECO on the routed database of 1.6, so that every pin,
  supply pins included, has the block's shapes. What changes is its timing
  views and SDCs (the same port budgets, its own arcs), its GDS, netlist and
  SPEF, the memories it needs (the chip's library must hold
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
Views). The block's and the speed grade's LEFs are the same file, byte for byte
(runs spin2-1.5-fast and release-1.5-fast, md5 ``885c82eb…``). In release 1.6
the single-port derivative's LEF differed from the block's only in those 35
strap ends, which release 1.7 makes the block's, and the release runs of 1.8
wrote the same file for all three. The LEF alone therefore cannot tell these
three parts apart. Software tells them apart by ID (section Identification).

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
     - the block's (release 1.7); in release 1.6, 35 VSS ends 0.031 um
       apart
   * - setup at SS, hold at FF
     - +34.5 ps, +7.2 ps
     - +36.2 ps, +6.9 ps
     - +21.0 ps, +7.8 ps
     - +31.1 ps, +6.8 ps
   * - power, IR drop
     - 27.35 mW, 0.19%
     - 27.20 mW, 0.19%
     - 28.32 mW, 0.19%
     - 27.24 mW, 0.23%
   * - clk arrival at the port registers, SS (mean)
     - 180 ps
     - 172 ps
     - 171 ps
     - 169 ps
   * - spare clusters
     - 53
     - 51
     - 53
     - 47
   * - ID register
     - 0x0000_0001
     - 0x0000_0002
     - 0x0000_0003
     - 0x0000_0004
   * - spares taken by release 1.8
     - 3: NOR2x2, AOI21x1, INVx2
     - 3: NOR2x2, AOI21x1, INVx2
     - 6: NAND2x2, 2 OAI21x1, 3 INVx2
     - 3: NOR2x2, AOI21x1, INVx2

The block's figures are those of run release-1.3 and the compact derivative's
those of run release-1.4-compact. The speed grade's figures are those of run
spin-1.5-fast, which the release run repeats, and the single-port derivative's
those of release 1.6, runs sp-1 and sp-record, which its supply-pin ECO of
release 1.7 repeated (run sp-eco-1). The tables of each part below keep the
figures of these runs of releases 1.3 to 1.7. The release runs of 1.8 gave the
same slacks, power, IR drop, cell counts and utilization to the digits given,
as the run record "Release 1.8" lists. The exceptions are the wire length, which
grew by 13 to 106 µm, and the compact derivative's largest distance from a
register to a spare in the near zone, which rose from 9.6 to 10.7 µm (section
Spare cells).

The equalizer and the demapper must follow the pins of the part taken: the
compact derivative's stream pins are 6% closer together, while the speed
grade's and the single-port derivative's are the block's. The scan chains have
the same lengths in every part, with other flip-flops in them, so the tester's
patterns belong to one part. A chip that changes from the block to the speed
grade must take the grade's Liberty and SDC, and time its own paths to the
stream ports at 888 ps: the grade's clock-to-output and setup arcs at the ports
are its own. A chip that changes
from the block to the single-port derivative must take its Liberty, SDC, GDS and
netlist, and the ``fakeram7_128x64`` views in place of the register file's; its
floorplan, its routing to the pins and its budgets stay.

The block
~~~~~~~~~

Every figure is of the block's layout from run release-1.3 on commit 757dc88,
unless it names an earlier release. Run release-1.4-block on commit 2caca9f
built the same final layout and repeated every figure of the sign-off command,
and the rows that name it hold checks new in 1.4. The block's layout picture is
in the README.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - clk period at SS, 0.63 V, 100 C, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +34.5 ps (1.2: +26.7 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +7.2 ps (1.2: +7.6 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed
     - setup +796.8 ps, hold +7.2 ps; ``scan_en`` setup +6,614.8 ps at SS, hold
       +51.6 ps at FF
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
     - die 119.88 x 79.92 µm (9,580.8 µm²), core 113.40 x 75.60 µm, 53.50%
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
     - 27.35 mW (1.2: 27.14 mW), of which the SRAMs 6.24 mW, their allowance 10
       mW and the spares' leakage 1.4 µW
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.18% on VDD and 0.19% on VSS (estimate)
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, counted with and without the
       spares
     - 26.0% with the spares, 26.9% without (1.2: 25.5%); the share without
       the spares from run release-1.4-block
     - ``make check-vt`` (both shares from 1.4)
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 106
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 53 clusters, 901 cells (3.3% of placed cells, 132.9 µm²); every register
       within 9.6 µm of each kind near the slices and 13.6 µm elsewhere
       (allowed 11 and 15)
     - ``make check-spares``, spare map of ``make views``
   * - size
     - 50,000 cells in the limits, the corrected plan of 25,000 doubled
     - 27,265 placed with the spares, 26,364 without, 23,310 synthesized
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 99.9% of lines, 99.8% of branches, mutants 29 of 30 and 19 of 20
     - sign-off coverage, mutants
   * - SRAM clocks
     - each pin behind its own gate, enabled by its port's select, within the
       flip-flops' arrivals
     - 8 of 8; SRAM pins 183.4 to 186.3 ps, flip-flops 177.2 to 191.1 ps at SS
     - ``make check-sram-gates``, ``make check-clocks``
   * - hand-off SDCs
     - stand-alone, read back to the signed-off slacks
     - within 0.9 ps in every mode and corner, the most on setup at FF in
       func (section Read-back), no unconstrained endpoint
     - ``make views``
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects
     - nearest 0.024 µm (spacing 0.024 µm), run release-1.4-block
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the final netlist
     - no difference at the outputs and SRAM pins, with ``scan_en`` low (run
       release-1.4-block)
     - ``make equivalence-final``

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

Every figure is of the derivative's layout from run release-1.4-compact on
commit 2caca9f, and the block's figure of run release-1.3 stands in brackets.
Targets are the block's but for the outline.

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
     - die 113.40 x 75.60 µm (8,573.0 µm²), core 106.92 x 71.28 µm, 60.16% at
       the floorplan, 64.9% final (block: 57.8%)
     - sign-off goals, ``check_floorplan.py``
   * - clk period at SS, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +36.2 ps (+34.5 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +6.9 ps (+7.2 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed
     - setup +790.9 ps, hold +6.9 ps; ``scan_en`` setup +6,562.8 ps at SS, hold
       +23.6 ps (into 2,934 endpoints) at FF
     - sign-off slack, ``make views`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out
     - met from the mean clock arrival; port skew at SS in mode func 6.2 ps
       (8.2 ps)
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
     - 24.48% of the tracks (22.81%); 9 gcell edges above their adjusted
       capacity, none short of tracks; most crowded region 93%, south of SRAM1
       and SRAM2 (94%, same place)
     - the router's report
   * - power
     - at most 29.0 mW on the sign-off workload
     - 27.20 mW (27.35 mW)
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.19% on either rail (0.18% on VDD, 0.19% on VSS), estimate
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 22.0% with the spares, 22.7% without
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 102
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells, at the outline's
       count
     - 51 clusters (53), 867 cells, 127.9 µm²; every register within 9.6 µm of
       each kind near the slices and 13.6 µm elsewhere (allowed 11 and 15)
     - ``make check-spares``, spare map of ``make views``
   * - size
     - 50,000 cells in the limits
     - 27,124 placed with the spares (27,265), 26,257 without; cell area
       3,775.1 µm² (3,784.9 µm²); wire 115,162 µm (120,558 µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 8 of 8; SRAM pins 172.4 to 179.8 ps, flip-flops 168.6 to 188.2 ps at SS;
       sign-off clock latency 172 ps (180 ps) and skew 18.8 ps (15.4 ps)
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
     - within 1.4 ps in every mode and corner (setup at FF 1.4 ps above), no
       unconstrained endpoint
     - ``make views OUTLINE=compact``

The speed grade
~~~~~~~~~~~~~~~

Every figure is of the grade's layout from run spin-1.5-fast on commit ec6b04f,
which run release-1.5-fast built again to the same final DEF (run spin2-1.5-fast
ran ``make release`` on that run's current stages). The read-back, ``scan_en``,
SRAM gate and drop-in figures are those of run spin2-1.5-fast, since run
spin-1.5-fast ran neither the views nor the drop-in check, and its SRAM gate
check failed on two gates until the check was mended (run record "Release 1.5").
The block's figure of run release-1.3 stands in brackets. Targets are the
block's but for the clock.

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
     - setup slack +21.0 ps (941 ps: +34.5 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +7.8 ps (+7.2 ps)
     - sign-off slack
   * - hclk
     - 200 MHz, asynchronous to clk, crossings bounded to one clk period
     - met, every crossing bounded to 888 ps
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed
     - setup +739.7 ps (+796.8 ps), hold +7.8 ps; ``scan_en`` setup +6,625.0 ps
       at SS (+6,614.8 ps), hold +20.2 ps at FF into 2,934 endpoints (+51.6 ps)
     - sign-off slack, ``make views GRADE=fast`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out, absolute
     - met from the mean clock arrival; port skew at SS in mode func 5.2 ps
       (8.2 ps)
     - sign-off slack, clocks
   * - throughput, latency, loop
     - 2 samples a cycle, 320 cycles, loop in at most 11 cycles
     - 2.0, 320, 9 and 10 cycles: the block's RTL
     - sign-off bench, ``make check-loop``
   * - outline and pins
     - the block's die and pins, a drop-in
     - die 119.88 x 79.92 µm, 53.76% at the floorplan (53.50%); the LEF equals
       the block's in size and every pin and supply shape
     - sign-off goals, ``check_floorplan.py``, ``make check-dropin``
   * - layers, grid
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, 54 M9 pins a rail
     - sign-off routing, grid
   * - power
     - at most 29.0 mW on the sign-off workload at 0.888 ns
     - 28.32 mW (27.35 mW at 941 ps)
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, SRAMs at 2.5 mW
     - 0.19% on either rail (0.18% on VDD, 0.19% on VSS), estimate
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 26.3% with the spares, 27.2% without (26.0%, 26.9%; the block's share
       without the spares from run release-1.4-block)
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 106
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 53 clusters, 901 cells; every register within 9.5 µm near the slices and
       13.9 µm elsewhere (allowed 11 and 15); 98.5% of clk endpoints have the
       slack of a spare at 11 µm
     - ``make check-spares``, ``runs/grade_paths.py``
   * - size
     - 50,000 cells in the limits
     - 27,547 placed with the spares (27,265), 23,440 synthesized at 888 ps
       (23,310); cell area 3,837.3 µm² (3,784.9 µm²); wire 118,987 µm (120,558
       µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 8 of 8; SRAM pins 173.0 to 178.2 ps, flip-flops 165.9 to 183.2 ps at SS;
       sign-off clock latency 170.5 ps (180.2 ps) and skew 18.4 ps (15.4 ps)
     - ``make check-sram-gates``, ``make check-clocks``
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects
     - nearest 0.024 µm (spacing 0.024 µm)
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the grade's own netlist, synthesized at 888 ps
     - placed and final netlists: no difference at the outputs and SRAM pins,
       with ``scan_en`` low; the final netlist equal to the synthesized one,
       register by register
     - ``make equivalence``, ``make equivalence-final``, sign-off equiv
   * - hand-off SDCs
     - at 888 ps, stand-alone, read back to the signed-off slacks
     - clk at 888 ps in the func SDC; within 1.8 ps in every mode and corner
       (setup at FF 1.8 ps below), no unconstrained endpoint; manifest names
       the part and gives each view's md5
     - ``make views GRADE=fast``

The single-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is of the derivative's layout of release 1.6 from run sp-1 on
commit 5f43536, which run release-1.6-sp built again to the same final DEF on
commit ecd0d4c. The sign-off figures are those of run sp-record, the SRAM paths
those of ``runs/sram_paths.tcl`` and the checks those of the run record "Release
1.6" on that layout. The block's figure of run release-1.3 stands in brackets.
Targets are the block's, with the SRAM allowance named for ``fakeram7_128x64``.
The supply-pin ECO of release 1.7 changes this layout in its VSS straps on M9
and in the M8-to-M9 vias under ten of them, and nowhere else. Its sign-off run
(sp-eco-1, on commit 7d05c48) and run release-1.7-sp (commit 8ef071b) gave every
sign-off figure below again, and the rows marked 1.7 are theirs.

.. image:: images/tarawa_pnc_sp.png
   :alt: tarawa_pnc_sp layout, the derivative with single-port SRAMs, 119.88 x 79.92 µm

The picture is drawn by ``make picture SRAM=sp`` from the part's final layout,
which from release 1.8 is the layout with ID (DEF md5 ``7bb8686e…``). The
picture of release 1.7, drawn from the ECO's final layout of run sp-eco-1 (DEF
md5 ``2e663d7d…``, run record "View identity"), was byte for byte the one drawn
from the layout of 1.6, because the picture hides M8, M9, V7 and V8, where the
supply-pin ECO's changes lie. The change of release 1.8 lies on M2 to M7, which
the picture shows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - check
   * - clk period at SS, 0.63 V, 100 C, with OCV
     - 941 ps, setup uncertainty 28 ps
     - setup slack +31.1 ps (+34.5 ps)
     - sign-off slack
   * - hold at FF
     - hold uncertainty 8 ps, at least +5 ps
     - hold slack +6.8 ps (+7.2 ps); SRAM inputs +10.5 ps at worst (+22.1 ps)
     - sign-off slack, ``runs/sram_paths.tcl``
   * - hclk
     - 200 MHz, asynchronous to clk
     - met, every crossing bounded
     - sign-off slack, crossings
   * - scan shift mode
     - 100 MHz, every port 3 ns, ``scan_en`` timed
     - setup +788.2 ps (+796.8 ps), hold +6.8 ps; ``scan_en`` setup +6,655.4 ps
       at SS (+6,614.8 ps), hold +41.0 ps at FF (+51.6 ps)
     - sign-off slack, ``make views SRAM=sp`` read-back
   * - stream and AHB ports
     - 376 ps and 2.5 ns in and out
     - met from the mean clock arrival; port skew at SS in mode func 5.5 ps
       (8.2 ps)
     - sign-off slack, clocks
   * - throughput, latency, loop
     - 2 samples a cycle, 320 cycles, loop in at most 11 cycles
     - 2.0 and 320 on the derivative's RTL with the locked testbench, 9 and 10
       cycles
     - sign-off bench, ``make check-loop``
   * - single-port rule
     - no bank read and written on one edge outside scan shift
     - never, in the testbench's twelve runs, the reset runs included (1.7);
       each run ends at the wrapper's first error, and with D = 100 all twelve
       end so
     - ``make check-sram-port SRAM=sp``, sign-off faults
   * - outline and pins
     - the block's die and pins, a drop-in
     - die 119.88 x 79.92 µm, 56.95% at the floorplan (53.50%), the
       derivative's own 57% ± 1; the LEF is the block's, byte for byte (1.7);
       in release 1.6, 35 VSS strap ends lay 0.031 µm from the block's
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
     - 27.24 mW (27.35 mW), of which the SRAMs 6.25 mW and their allowance 10
       mW
     - sign-off power, goals
   * - static IR drop
     - 3% per rail, each SRAM at 2.5 mW
     - 0.23% on either rail (0.18% on VDD, 0.19% on VSS), estimate; 0.229%
       on VSS before and after the ECO (1.7)
     - sign-off ir
   * - SLVT share
     - at most 28% of the placed logic cells, with and without the spares
     - 25.1% with the spares, 25.9% without (26.0%, 26.9%; the block's share
       without the spares from run release-1.4-block)
     - ``make check-vt``
   * - bit slices
     - every lane register in its column and bit order after routing
     - 240 of 240
     - ``check_slices.py``
   * - scan
     - full scan, chains of at most 500
     - 8 clk chains of 343 to 344, 1 hclk chain of 124, shift simulated; 94
       spare flip-flops apart
     - ``make check-scan``
   * - spare cells
     - the plan of the specification, section Spare cells
     - 47 clusters, 799 cells; every register within 9.5 µm near the slices and
       13.2 µm elsewhere (allowed 11 and 15); 5 clusters within 11 µm of the
       tracking loop's registers
     - ``make check-spares``, ``runs/spare_reach.py``
   * - size
     - 50,000 cells in the limits
     - 26,934 placed with the spares (27,265), 23,334 synthesized (23,310);
       cell area 3,764.6 µm² (3,784.9 µm²); wire 120,202 µm (120,558 µm)
     - sign-off size
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 and pass
     - sign-off drc, lvs
   * - SRAM clocks
     - each pin behind its own gate, within the flip-flops' arrivals
     - 4 of 4; SRAM pins 174.1 to 178.5 ps, flip-flops 169.1 to 181.1 ps at SS;
       clock latency 168.8 ps (180.2 ps)
     - ``make check-sram-gates``, ``make check-clocks``, four-state reset check
   * - SRAM pin access
     - no M4 shape of a signal net within the M4 spacing of an SRAM's supply
       rects or its obstruction beyond them
     - nearest 0.024 µm (spacing 0.024 µm)
     - ``make check-sram-access``
   * - equivalence with the RTL
     - the derivative's netlist
     - placed and final netlists: no difference at the outputs and SRAM pins,
       with ``scan_en`` low
     - ``make equivalence``, ``make equivalence-final``, sign-off equiv
   * - hand-off SDCs
     - stand-alone, read back to the signed-off slacks
     - within 0.0 ps in every mode and corner, no unconstrained endpoint;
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

The parts of release 1.8 read 0x0000_0001 to 0x0000_0004, with METAL and BASE
at 0. Only a part that reads PART 3 may run ``clk`` at 1.125 GHz. A speed grade
of releases 1.5 to 1.7 reads 0 like every other part of those releases, so for
such a part the chip's own records, not the register, must say which part is
fitted.

A later metal-only change of a part steps METAL by one and leaves PART as it
is, and a new set of base layers steps BASE and starts METAL again at 0. A later
metal revision of the speed grade would thus read 0x0000_0013. Software must
therefore select its settings by PART alone and accept any METAL and BASE, and
must not compare the whole word with the readings of release 1.8. Where it needs
the revision, for example for a workaround that only some metal layers need, it
tests METAL and BASE together with PART.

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
       (the tie cell, or for a spare taken by release 1.8 the cell that now
       drives it). Maps written before commit a814b78, those of release 1.8
       among them, give no outputs (section Spare cells)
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
of runs release-1.3 and release-1.7-block, release-1.4-compact and
release-1.7-compact, release-1.5-fast and release-1.7-fast, and sp-eco-1 and
release-1.7-sp, and the GDS of the 1.6 layout in runs release-1.6-sp and
release-1.7-sp. The comparison is ``runs/view_identity.py``, committed after
that record was first written. Run on every pair again, it found the same (run
view-identity-2), and it fails on a view that differs in more than its dates. A part's reproducible identity is therefore the md5 of its final
DEF, below, which is not among the views. From release 1.8 ``make id-eco``
writes it as ``flow/results/asap7/tarawa_pnc/id_register/6_final.def`` in the
part's build directory (``build/tarawa_pnc`` for the block, section Parts). The
start of the change, the part's layout of release 1.7, stays where the flow of
that release wrote it: in ``base/`` in place of ``id_register/``, where ``make
finish`` writes it, and for the single-port derivative in ``supply_pins/``,
where ``make supply-eco SRAM=sp`` writes it. ``make views`` copies the GDS that
the build's own sign-off read, and it is not streamed again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - part
     - final DEF md5 of release 1.8, release run
     - start, the layout of release 1.7, and its release runs
   * - block
     - ``caf9d5344accfcefde088dec5d98f849``, release-1.8-block
     - ``8d239727c3fec45d18510a119c3ef860``, release-1.3, then every release
       run of the block up to release-1.7-block
   * - compact derivative
     - ``9ac7db881d11b576aab4a9503845db8a``, release-1.8-compact
     - ``a4a377bee7aba3729b1b88adb16413ef``, release-1.4-compact, then up to
       release-1.7-compact
   * - speed grade
     - ``7212fce565107c07e178a505eaed0dcb``, release-1.8-fast
     - ``81defb7853b2297cc387dc4d6c31dcec``, release-1.5-fast, then
       release-1.6-fast and release-1.7-fast
   * - single-port derivative
     - ``7bb8686e375eb6db70538eb74402f377``, release-1.8-sp
     - ``2e663d7d8cf27695da05c616d5c45446`` (the supply-pin ECO),
       release-1.7-sp after sp-eco-1, built on
       ``47eb16242b780f736d2808eb2472fe0f`` (the layout of 1.6,
       release-1.6-sp)

Against release 1.7, each part's LEF is the same file, byte for byte
(``885c82eb…`` for the block, the speed grade and the single-port derivative,
and the compact derivative's own), and the drop-in check of the speed grade and
the single-port derivative passed with no allowance. The GDS, the SPEF, the
Liberty files, the netlist and the manifest changed, and so did the spare map,
in which the inputs of the taken spares now name their drivers. Views built
from commit a814b78 on also give what the taken spares' outputs drive (section
Spare cells), so their spare map and manifest differ from the release's. The stand-alone
SDCs of the compact derivative, the speed grade and the single-port derivative
name another register as the reference pin of their port delays, with the same
delays: the port delays resolve against the built tree's mean arrival with the
views' SPEF, which the rerouted nets changed slightly. The block's SDCs are the
same files. The GDS differs
from the start's on M2 to M5 and V1 to V4, and on the speed grade on M2 to M7
and V1 to V6 (run record "Release 1.8").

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

The SPEF is extracted by OpenROAD from the final DEF with the kit's rules and
the platform's via resistances, as the sign-off command extracts it, and the two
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
       violation judged and 102,218 markers in 17 rules that stock blocks also
       break. Sign-off comparison of every wire, via, pin and cell with the
       database, and a trace of metal and vias to the cells' pins with no short
       and no open.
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

The project's own constraints source the sign-off command's helper for the mean
clock arrival, which no integration tool has. The hand-off SDCs are written
without it. For each mode a router session reads the SS libraries, the final
database and the views' SPEF, marks the clock tree as built, reads the mode's
constraints, so that every port delay is resolved to ``-reference_pin`` on the
register nearest the mean clock arrival, and writes them with ``write_sdc``.

The written files keep the clocks with their uncertainty and propagation, every
port delay with its reference pin, the driving cell and load of each port, the
case analysis, the max delays, the hold false paths of mode func, and the 5%
derates, early and late, on cells and nets together with the 10% derates on the
SRAM's library cell. The comments are lost, so the reasons for the exceptions are given
here. Times are in ps and loads in fF, the units of the kit's libraries, and the
files set no units of their own, so they must be read after the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - exception
     - reason
   * - ``set_case_analysis`` on ``scan_en`` (func) and ``test_mode`` (both)
     - both 0 in func; ``test_mode`` 1 in shift, where ``scan_en`` is timed
   * - max delay of 941 ps between clk and hclk in both directions and both
       modes, ignoring clock latency; in func with no hold check, in shift
       between the two clocks' registers and with hold timed
     - every crossing goes through a toggle handshake whose data is held for
       several cycles. In shift the bound leaves out the paths from
       ``scan_en``, which are timed into the hclk chain at 10 ns. Both clocks
       are in phase in shift and capture, so hold is checked there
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
ICG cells' clock arc has no ``when`` condition. With the stock libraries OpenSTA
passes no clock through the clock gates while ``scan_en`` holds their test enable
high, and 5,035 endpoints behind them are unconstrained in shift mode. The
read-back makes such a copy at run time.

Read-back
~~~~~~~~~

``make views`` reads each hand-off SDC into a fresh OpenSTA session per corner,
with that corner's libraries alone, the final netlist (``read_verilog`` and
``link_design``) and the views' SPEF, and with no helper sourced. A check then
holds each worst setup and hold slack to the sign-off run's figure for that mode
and corner, and the worst of all to runs/signoff.csv, each within 2% of the
mode's clk period (18.8 ps in func, 17.8 ps on the speed grade, and 200 ps in
shift). It fails on any unconstrained endpoint, on a warning or error in the
session, on a missing or unparsed figure, and on a sign-off report that is
missing or that read another DEF or other constraints. The report is
``build/signoff_full/report.json`` unless ``SIGNOFF_REPORT`` names another.
``make views-damaged`` shows the check failing on a hand-off SDC with 50 hclk
input delays moved from 0 to -25 ps, on an unconstrained endpoint, on an
unparsed figure, on a missing read-back and on a missing report.

On the 1.3 layout the read-back gave the following (slack in ps, run
release-1.3, the same as run spin-1.3).

======  ======  ==============  ===============  =============  ==============
mode    corner  setup read      setup signed     hold read      hold signed
                back            off              back           off
======  ======  ==============  ===============  =============  ==============
func    SS      34.5            34.5             19.8           19.8
func    TT      279.8           279.8            12.0           12.0
func    FF      356.8           355.8            7.2            7.2
shift   SS      796.8           796.8            19.8           19.8
shift   TT      843.7           843.7            12.0           12.0
shift   FF      869.3           869.3            7.2            7.2
======  ======  ==============  ===============  =============  ==============

The check gives each difference from the unrounded slacks, as +0.9 ps for setup
at FF in func, where the rounded figures above differ by 1.0 ps, and as +0.0 ps
for every other slack.

In mode shift the read-back also gives ``scan_en``'s worst slacks, into 2,965
endpoints: setup +6,614.8 ps at SS and hold +51.6 ps at FF.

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
77.80 um (the compact derivative: VDD to 73.45 um, VSS to 73.45 or 73.48 um), as the
views' LEF of run release-1.3 (release-1.4-compact) gives them. Below them the
block has horizontal M8 straps 0.12 um wide every 1.08 um, cell rails on M1 and
M2, and via stacks down to the SRAMs' M4 supply pins. Its signals route on M2 to
M7. The chip's grid must reach every M9 strap of both nets.

The static IR-drop limit is 3% of the supply on each rail. The block's own drop,
measured with ideal supplies on its M9 pins at 27.35 mW with each SRAM taken at
its Liberty power plus 2.5 mW, is 0.18% on VDD and 0.19% on VSS (run
release-1.3). The chip's drop to those pins adds to it, so the chip's grid may
lose no more than 2.81% on each rail up to the pins.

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
Run release-1.3 gives that arrival on clk as 180 ps at SS, 131 ps at TT and 104
ps at FF, with a port skew of 8.2 ps at SS in mode func, and on hclk as 89, 64
and 50 ps. The report's summary port skew, 8.6 ps, is the worst over both modes
and comes from mode shift, where the 2,748 clk flip-flops that ``scan_en``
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
1       ``hclk``  ``scan_in[8]``      ``scan_out[8]``      124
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
from ``scan_en``. ``test_mode`` holds the internal clk reset
inactive, and the clock gates are open while ``scan_en`` is high. After scan both
domains must be reset before functional use. A chip that joins a clk chain to an
hclk chain must add its own lockup latch. The order of the flip-flops in each
chain, from scan input to scan output, is in ``scan_chains.txt``. The
scan-shift simulation of ``make signoff`` shifts a pattern through every chain of
the final netlist in that order. The SRAMs are on no chain, and their clock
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
the mix, the count and the distances. Release 1.8 takes three of the block's
spares for ID (below), and the others are free.

``tarawa_pnc_spares.txt`` among the hand-off views is the map: each spare and
tie cell with its cell, its place and orientation in the block, and the cell
that drives each of its inputs, which is the cluster's tie cell for a free
spare. From release 1.8 the inputs of the taken spares name the cells that now
drive them. The outputs column reads ``open`` for a free spare and ``ties`` for a
tie cell that drives only spare inputs. For a spare that a change has taken, it
gives each output pin's net and the pins on that net, as
``Y=id_eco_hrdata_0>output499/A`` for the block's ``spare_28_inv_1``, which
drives the buffer of ``hrdata[0]``. The header names the change and lists the
spares that it took. The map is written from the final DEF, and ``make views``
holds it to that DEF. The generator stops unless the spares that drive a net
are the part's committed list, below. The outputs column first appears in views
built from commit a814b78. The maps of release 1.8 as released (written at
b7e5ef0) list no outputs, and their header calls every output open, which is not
true of the taken spares. The views check from commit a814b78 on fails on them
(run record "Spare map of release 1.8"). Their inputs column gives the taken
spares' new drivers. The spares that a part has taken are
listed in ``flow/spares_used_<part>.txt`` (``block``, ``compact``, ``fast`` or
``sp``), which the spare and scan checks read.

The change of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 added ID to every part by the following method, its first use on
this block. The specification's section Metal-only change of release 1.8 gives
the plan, and the run record "Release 1.8" the runs. ``make release`` runs
every step.

1. The RTL change is the patch ``eco/id_register.patch``, which ``make id-rtl``
   applies to a copy of the AHB-Lite slave in ``build/id_rtl``. The released
   RTL in ``rtl/`` stays as it is, so that the flow still builds the layouts of
   release 1.7 from it. Each part's design file of release 1.8 names the copy
   and gives the part's code and metal revision as defines, and ``make
   id-synth`` synthesizes the whole new RTL for the equivalence checks.
2. The change itself is the ID's term of the read mux, which ORs each set bit
   of ID into the released read data where the read index is 6.
   ``eco/id_patch.v`` states it between the released read data and each
   changed ``hrdata`` port's output buffer, with the inverted outputs of the
   three read-index registers as its inputs. ``make id-patch`` synthesizes the
   term alone with the combinational spare kinds that the layout holds, and
   ``eco/spare_kinds.py`` excludes every other LVT cell.
3. ``make id-eco`` checks that the start's final DEF has the md5 of its release
   (section Views) and runs ``eco/id_register.tcl`` on the start's database.
   The script finds by query the read-index registers, the port buffers and the
   free spares, whose every input is on a tie net and whose output drives
   nothing. It binds the term's gates one at a time, the gate with most placed
   neighbours first, each to the free spare of its kind nearest to the mean of
   those neighbours. It passes over every spare that some register needs, being
   the only free one of its kind within the plan's distance of that register,
   so that the spares left still meet the plan. Its log gives each binding with
   its distance.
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
   with the part's locked limits and a frozen table that starts from its 1.7
   DEF. The table keeps ports, clock tree, placement, base layers, pins, pin
   order and outline, and holds the supply layers V7 to M9. The goals allow no
   cell added, removed, resized or moved, and hold the count of rerouted nets
   to the number of nets that the change touches. The project's own checks,
   the slice check, the floorplan check, the equivalence of the final netlist
   with the new RTL and, for the speed grade and the single-port derivative,
   the drop-in check follow.

Each part took the spares below. The distances are the largest from a register
to the nearest free spare of each kind after the change, against the plan's 11
µm in the near zone and 15 µm elsewhere (runs release-1.8-block,
release-1.8-compact, release-1.8-fast and release-1.8-sp).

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
     - ``spare_28_nor2_0``, ``spare_28_aoi21_0``, ``spare_28_inv_1``
     - 8
     - 9.61, 13.55 µm
   * - compact derivative
     - 2
     - ``spare_20_nor2_0``, ``spare_20_aoi21_0``, ``spare_20_inv_1``
     - 8
     - 10.72, 13.58 µm
   * - speed grade
     - 3
     - ``spare_28_nand2_0``, ``spare_28_oai21_0``, ``spare_28_inv_0``,
       ``spare_28_inv_1``, ``spare_00_oai21_0``, ``spare_14_inv_1``
     - 14
     - 9.50, 13.90 µm
   * - single-port derivative
     - 4
     - ``spare_28_nor2_0``, ``spare_28_aoi21_0``, ``spare_21_inv_1``
     - 9
     - 9.53, 13.20 µm

The taken spares lie beside the register unit, where a later change finds
fewer. The block keeps 52 of its 53 AOI21x1 (35 near, 17 far) and 52 NOR2x2,
and the speed grade 51 OAI21x1 (27 near, 24 far) and 52 NAND2x2. The nearest
spares alone would have broken the plan's distances on the speed grade and the
single-port derivative, which is why the binding passes over the spares that a
register needs. The spares that it takes instead lie up to about 22 µm from the
mean of their gates' placed neighbours, which the hclk paths to ``hrdata``
allow.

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
METAL is a metal-only change of its own on the layout of release 1.8. Its term
is synthesized for the new value of ID, and the change returns the spares of
the old term to their ties before it binds the new one, so that bits can be
cleared as well as set (specification, section Identification).

Limits of the sign-off checks
-----------------------------

Every target of the specification is met and signed off for the four parts, and
nothing is pending. The checks have the following limits.

- The sign-off command's RTL check does not prove every register. On the block
  (run release-1.4-block) it proves the next state of 2,408 of the 2,882
  registers of the final netlist equal to the RTL, and on the compact derivative
  (run release-1.4-compact) it proves 2,389 and leaves 493. The others (474 on
  the block) are the products, sums of products, multiply-adds and CORDIC steps
  of the two tracking lanes (157 each), the phase interpolator (41), the pilot
  estimator (34), the two IQ correctors (30 each) and the IQ adaptation (25),
  listed in the run's ``rtl/points.txt``. On the speed grade (run fast-record)
  it leaves 458 of the same kinds (156 in each lane, 41, 32, 30 each and 13). On
  the single-port derivative it proves 2,402 of 2,878 registers' next states and
  leaves 476 of the same kinds (run sp-record). The check's second proof level,
  of 3,000 conflicts and 2 minutes, ran out of time on exactly these points, and
  they rest on 64 random runs of 20,000 cycles, which found no difference. The
  same proof given 600 s and 50,000 conflicts did not finish either (run
  r4-equivalence). The command's netlist check proves every register of the
  final netlist equal to the synthesized netlist. The project's own equivalence
  check proves the placed and the final netlist equal to the RTL with nothing
  open (run r4-equivalence on the 1.3 layout, ``make equivalence-final`` in
  runs release-1.4-block and release-1.4-compact, and the final netlist against
  the new RTL in the four release runs of 1.8), but with the registers free.
  It holds the 86 outputs and the 584 SRAM input pins, and so everything that
  these registers feed where it can be seen, not each register's next state. A
  register value that reaches no output or SRAM pin is held by neither proof.
  The registers' next states are therefore an open limit.
- Both equivalence checks compare only with ``scan_en`` at 0, and leave out the
  nine scan outputs, which the RTL ties low. The scan path is tested by the scan
  shift simulation of ``make check-scan`` alone. The nets that release 1.8
  changed are therefore tested in scan only by that simulation, which does not
  reach them.
- SRAM timing, power and IR drop rest on the macro's typical-only views and are
  estimates. The IR drop is the block's own, fed at its M9 strap pins, and the
  chip's grid adds to it.
- The DRC deck ran on 36 of the die's 96 windows, as the command draws them. On
  each outline's layout of release 1.4 it also ran with seeds 2 to 7, six more
  draws of 36, all passing, but which windows the draws took together is not
  reported (run record "Release 1.4", section DRC draws). On the final layouts
  of release 1.8 it ran with seeds 1 to 5 as well, and on the speed grade and
  the single-port derivative with seeds 6 to 10, all passing. Together with the
  release runs' draws these held every window of every changed net (run record
  "Release 1.8"). The rest of each layout was checked only in the windows drawn,
  and the router's own check found no violation on the whole layout. LVS traced
  metal and vias to the cells' pins with no device extracted, because the kit
  has no LVS deck.
- Simulation has no delays, so the crossing tests check the handshake protocol,
  not metastability. The SRAM model's clock check allows 2% of a period and
  assumes one clock period in each simulation, and sign-off power counts no
  glitches.
- The power figure takes each SRAM's clock-pin energy from its typical view and
  adds the specification's 2.5 mW for each SRAM whatever it does, which is
  10 mW of the block's 27.35 mW.
- Hold at the fast corner has 7.2 ps of slack after sign-off extraction. The
  flow repairs hold to a margin of 7 ps, since 5 ps left 4.9 ps on a draft of
  the 1.2 change (run record "Release 1.2").
- A change on the spare cells must take a spare near enough for its path's
  setup slack, which the specification's section Spare cells tabulates. At the
  block's worst slack of +34.5 ps every kind fits only within 9 µm, and on the
  speed grade, at +21.0 ps, only within about 3 µm, with 98.5% of its clk
  endpoints holding the slack of a spare at 11 µm. A register added to a lane
  cannot use a spare and keep the slice check (design review, rows S-2 to S-4).
  The metal-only method has run in release 1.8 alone, which took three spares
  on the block, the compact derivative and the single-port derivative and six
  on the speed grade, all combinational gates on hclk paths to ``hrdata`` with
  about 2 ns of setup slack. No change on a clk path, with a spare flip-flop or
  clock gate, or with a new register in a chain has been run. The spares taken
  lie beside the register unit, so a later change there finds one NOR2x2 and
  one AOI21x1 fewer (on the speed grade one NAND2x2 and two OAI21x1), besides
  inverters. Whether a change of the size of release 1.1's still fits near the
  register unit was not worked out again.
- The testbench's ID checks take the part's name and its code from one design
  file, so on its own the testbench passes a design file that names the wrong
  part and gives that part's code. It also keeps its own part table, and the
  model keeps another. Since commit c4b1c4b, ``signoff/check_part_id.py`` holds
  each part's design file of release 1.8 to the part that OUTLINE, GRADE and
  SRAM select. It checks the code, the metal revision, the part named to the
  testbench, the flow configuration and the SRAM against the specification's
  section Identification, and also the sign-off configuration's design file,
  BASE in the RTL and both tables. From commit 7625533 it also requires the
  design file to name the testbench, the model and the patched slave that it
  reads, and each table to set each part once. The synthesis of the ID waits on it, and CI
  runs it on the four parts. CI's step ``ci-part-id-faults`` requires it to fail
  on the block's design file naming the compact derivative with code 2, and on
  each table with one wrong code. The release runs of 1.8 were made at b7e5ef0,
  without it.
- Few of the testbench's ID reads fall in the reset windows. In the sign-off
  runs release-1.8-block, release-1.8-compact, release-1.8-fast and
  release-1.8-sp, which gave the same counts, the eleven runs other than the
  workload read ID 1,682 times. Of these reads, 18 fall inside a clk reset (17 in
  ``overlap_reset``, 1 in ``saturate``). One has its address phase in the first
  hclk cycle after ``hresetn`` rises (edge H', in ``hclk_reset``).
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
  888 ps, all passing, with the ready bound after ``hresetn`` met at the
  testbench's 15 cycles (run bench-888 and design review, row G-8).
- The speed grade's recovery pass at global route rebuilds small cones of logic
  (189 in run spin-1.5-fast), which only the equivalence checks cover. Its SLVT
  share without the spares is 27.2%, about 200 cells under the limit.
- One mutant in the single-port derivative's SRAM wrapper, bank 0's read select
  stuck at 1 in ``ce_in``, was set aside by the sign-off command's rule. Its
  extra reads are never selected, so no port shows it. It holds bank 0's clock
  gate open, which the SRAM gate check fails on a netlist.
- The single-port rule is checked in RTL simulation by the wrapper, on the
  testbench's runs, and in the netlists it rests on the equivalence with the
  RTL. The model makes a macro's read data unknown after a write, which the
  Liberty view leaves undefined.
- The single-port derivative's SLVT share was 28.5% in a trial build with
  uncommitted scripts, whose synthesis missed the SRAM derate (run sp-trial),
  and 25.1% in the committed build (run sp-1), which every later build
  repeated. The cause of the difference was not isolated.
- The only branch never taken is the default of the generated sine table's
  case, which no index reaches.

Chip-level checks
-----------------

The block was signed off alone. At chip level the integrator must still check
the following.

- IR drop with the chip's grid, package and the memories' real power, against the
  3% per rail that the block's own 0.19% shares.
- DRC over the whole block, because the deck ran on 36 of its 96 windows in a
  sign-off run (seven draws of 36 on each outline in release 1.4, all passing,
  without a count of the windows that they covered together), and in release 1.8
  the further draws covered the changed nets' windows alone. DRC is also needed
  over the memories' layout once it fills the empty SRAM cells.
- LVS with devices, because the kit has no LVS deck and the sign-off command
  only traced metal and vias to the cells' pins.
- Timing of the stream and AHB interfaces with the chip's clock tree, against
  the assumption on the clock arrival given above.
- SRAM timing and power with the memories' own corner views.

Figures
-------

The block's figures are those of run release-1.3 on commit 757dc88, and the
compact derivative's those of run release-1.4-compact on commit 2caca9f. Runs
release-1.8-block and release-1.8-compact on commit b7e5ef0 gave the same
figures on the layouts with ID. The slacks and power equal the ones recorded in
runs/signoff.csv, which holds no placed-cell count or utilization. Section Parts
gives the figures of every part.

=========================  =========================  ==========================
figure                     block                      compact derivative
=========================  =========================  ==========================
placed cells               27,265, of which 901       27,124, of which 867 spare
                           spare and tie cells        and tie cells
core utilization           57.8 %                     64.9 %
setup slack at SS          +34.5 ps                   +36.2 ps
hold slack at FF           +7.2 ps                    +6.9 ps
power                      27.35 mW                   27.20 mW
=========================  =========================  ==========================
