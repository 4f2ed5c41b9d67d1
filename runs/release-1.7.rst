Release 1.7
===========

Release 1.7 makes the single-port derivative's VSS pin shapes the block's by a
metal-only change on its routed database of release 1.6, runs the single-port
rule over every testbench run, and puts the README in its short form. The
block, the compact derivative and the speed grade are unchanged.

Cause
-----

The two abstracts that ``make views`` wrote for release 1.6 differed in 35 of
the 54 VSS pin shapes on M9, at the north end only. In both layouts every VSS
strap is drawn from y 2.120 µm, where the bottom rail's via stack reaches, to
the grid's north edge at 77.769 µm (the top rail's outer edge), unless the top
rail at y 77.760 µm runs under it. There the grid's generator puts a via stack
from M2 to M9 on the rail, whose four V8 cuts (y 77.740 to 77.780 µm) take the
kit's 0.02 µm of M9 end enclosure, and it draws the strap over the landing to
77.800 µm. From the 1.6 DEF of the derivative, a strap with the stack and one
without::

    VSS NEW M9 480 + SHAPE STRIPE ( 25992 2120 ) ( 25992 77800 )
    VSS NEW M8 0 + SHAPE STRIPE ( 25992 77760 ) via8_9_480_49_1_4_114_114
    VSS NEW M9 480 + SHAPE STRIPE ( 13452 2120 ) ( 13452 77769 )

The macros stand at the north edge and cut the rows, and with them the top rail,
under their footprint and halo. The block's top rail runs in four pieces (x
3.240 to 25.434, 35.964 to 50.490, 69.444 to 83.916 and 94.500 to 116.640 µm),
the derivative's in its two channels only (21.330 to 42.120 and 77.760 to
98.550 µm), so 35 of the block's VSS straps end at 77.800 µm and 20 of the
derivative's. The VDD straps meet no rail at the north end, and the bottom rail
runs the whole width in both parts, so nothing else differed.

The change
----------

Run sp-eco-1 is ``make signoff SRAM=sp SIGNOFF_FLAGS=--release`` on commit
7d05c48, with the documents of the next commits uncommitted. It built the
supply-pin ECO (``make supply-eco SRAM=sp``) on the 1.6 database, whose final
DEF was 47eb16242b78…, as in release 1.6. ``eco/supply_pins.tcl`` took the
target shapes from the block's abstract (md5 885c82eb…) and logged::

    [INFO ECO-0110] VSS strap x 115.622 to 116.102: y 2.120 to 77.769 becomes 2.120 to 77.800
    [INFO ECO-0110] VSS strap x 92.632 to 93.112: y 2.120 to 77.800 becomes 2.120 to 77.769
    [INFO ECO-0111] VDD: 54 straps on M9, 0 lengthened, 0 shortened, 0 vias to M8 removed (0 V8 cuts), 0 of their M8 enclosures outside the M8 that stays; 0 shapes removed, 0 added
    [INFO ECO-0111] VSS: 54 straps on M9, 25 lengthened, 10 shortened, 10 vias to M8 removed (40 V8 cuts), 0 of their M8 enclosures outside the M8 that stays; 45 shapes removed, 35 added

The flow's final report and GDS then ran as the variant ``supply_pins``. The
final netlist is the 1.6 netlist, byte for byte, and the final DEF (2e663d7d…)
differs from the 1.6 DEF in the VSS pin's 54 rectangles, whose reference point
moved with the first of them, and in the VSS net's changed straps and removed
vias.

======================================  =================  =================
figure                                  1.6 (sp-1)         1.7 (sp-eco-1)
======================================  =================  =================
VSS straps ending at 77.800 µm          20                 35
VSS straps ending at 77.769 µm          34                 19
VSS pin shapes unlike the block's       35                 0
V8 cuts at the top rail                 80                 40
cells added, removed, resized, moved    (start)            0, 0, 0, 0
nets rerouted (frozen check)            (start)            1, the VSS net
DRC violations, stock markers           0, 102,640         0, 102,640
setup at SS, hold at FF                 +31.1 ps, +6.8 ps  +31.1 ps, +6.8 ps
power                                   27.24 mW           27.24 mW
static drop, worst                      1.603 mV, 0.229%   1.603 mV, 0.229%
VSS drop, west channel's top row        0.148 mV           0.696 mV
======================================  =================  =================

The sign-off command counts the VSS net, which is special, as one rerouted net,
and the frozen check passed its 22 items: ports, netlist, logic, clock tree,
placement, base layers, pin order and outline, and M1 to V7 with 0 changes
each. The worst drop on the die stays at SRAM1's supply pin. In the channels the
removed stacks were the middle five, so the top rail's cells there are fed along
M1 and M2 from up to 6.27 µm away; the east channel's top row draws no current
that the analysis sees.

Sign-off
--------

The sign-off run of sp-eco-1 gave::

    PASS  frozen       22 of 22 items passed, 106 s
    PASS  ir           2 of 2 items passed, 249 s
    SIGNOFF PASS tarawa_pnc_sp_eco: 31 passed; not applicable: antenna, rebuilt, levels

and the other steps of ``make signoff``: the project's own checks 8 of 8, the
slice check (240 registers), the floorplan check (56.95%), the equivalence of
the final netlist with the RTL and the drop-in check, 6 of 6. The SRAM clock
pins arrived at 174.1 to 178.5 ps within the flip-flops' 169.1 to 181.1 ps at
SS, as in 1.6. ``make views SRAM=sp`` read the hand-off SDCs back to the
signed-off slacks within 0.0 ps in every mode and corner, and its manifest
names the part and release 1.7. The abstract's md5 is the block's, 885c82eb….

Two earlier sign-off runs of the change failed, both on the configuration:

- The first (sp-eco-draft) named the 1.6 ``.odb`` as the frozen table's start, which the
  sign-off command's OpenROAD cannot read (``incompatible database schema
  revision 0.139 > 0.129``), and its goals then found no frozen figures. The
  start is now the 1.6 DEF.
- The second (sp-eco-frozen, ``--only frozen``) froze M8 and failed on it: ``layer/M8: 1
  changes: VSS (via8_9_480_49_1_4_114_114 gone from 25.992 77.76)``. The
  command counts a removed via on its bottom layer, since the via holds its M8
  enclosure. M8 is now free, with that reason in the table, and the script
  checks instead that the M8 that stays covers each removed enclosure.

Drop-in
-------

``make check-dropin SRAM=sp`` now compares every shape. On the ECO's abstract it
passed: ``supply pins PASS 2 of 2 alike``. On the 1.6 abstract, which
``own-checks-damaged`` writes from the 1.6 database, it failed and listed the 35
shapes, of which::

    supply pins   FAIL  1 of 2 differ (VSS): VSS: part has 35 shapes, ...
    shape         VSS: part M9 RECT 4.852 2.12 5.332 77.769, reference M9 RECT 4.852 2.12 5.332 77.8
    shape         VSS: part M9 RECT 25.752 2.12 26.232 77.8, reference M9 RECT 25.752 2.12 26.232 77.769
    drop-in FAIL

Single-port rule
----------------

``make check-sram-port SRAM=sp`` ran the testbench's twelve runs on the
derivative's RTL, the four reset runs included, and all passed with no bank read
and written on one edge. In release 1.6 it ran ``+test=qpsk_step`` alone, and
the simulator printed the wrapper's error on every colliding edge and ran on.
With ``--stop-after-errors 1`` (tools/README.rst) the first error ends a run. On
a copy with the fault patch (D = 100) all twelve runs failed, each at its first
collision::

    ERROR: rtl/single_port/tarawa_sram.v:46: read and write on one edge of the single-port bank tarawa_pnc_tb.dut.u_ring_buffer.u_sram_0 at 136225
    single-port rule: 12 testbench runs on the derivative's RTL, 12 failed

and the sign-off command's fault check caught it in run sp-eco-1.

Release runs
------------

Each release run is ``make release`` from a clean checkout of the release
commit 8ef071b beside the lock, with build/ pointing to an empty folder and the
flow at 8 threads. Run release-1.7-sp (``SRAM=sp``) came first and then
release-1.7-block, release-1.7-compact (``OUTLINE=compact``) and
release-1.7-fast (``GRADE=fast``) side by side.

====================  ==================  ==================  ========================
run                   final DEF md5       sign-off            other steps, views
====================  ==================  ==================  ========================
release-1.7-sp        2e663d7d8cf2…       PASS, 31 checks     6 of 6, views checked;
                      (1.6 base           (frozen included)   LEF 885c82eba957…
                      47eb16242b78…)
release-1.7-block     8d239727c3fe…       PASS, 30 checks     5 of 5, views checked;
                                                              LEF 885c82eba957…
release-1.7-compact   a4a377bee7ab…       PASS, 30 checks     5 of 5, views checked
release-1.7-fast      81defb7853b2…       PASS, 30 checks     6 of 6 (drop-in),
                                                              views checked;
                                                              LEF 885c82eba957…
====================  ==================  ==================  ========================

The single-port derivative's base layout is that of release 1.6 and its ECO
layout that of run sp-eco-1, by their final DEFs, byte for byte, and its
sign-off figures repeat sp-eco-1's (setup +31.1 ps, hold +6.8 ps, 27.24 mW,
0.229%, no cell added, removed, resized or moved, one net rerouted). The
block's, the compact derivative's and the speed grade's final DEFs are those
of their releases, byte for byte. The block's, the speed grade's and the
single-port derivative's abstracts are the same file. The single-port views'
manifest reads::

    run: 8ef071b28a02, clean tree, release 1.7, outline block
    part: tarawa_pnc_sp, the single-port SRAMs at 941 ps, on the supply-pin ECO of release 1.7

Each part's GDS differs from an earlier build's in its time stamps only.

What failed or went unchecked
-----------------------------

- DRC: the sign-off command checks 36 of the die's 96 windows, drawn mostly
  from the rows of logic, and the north row, where every changed strap end
  lies, is seldom drawn. Run sp-eco-1 and eight more draws (``signoff run
  signoff/tarawa_pnc_sp_eco.toml --only drc --seed N`` for N = 1 to 8, run
  sp-eco-drc-seeds, each 0 violations) held 11 of the 35 changed strap ends by
  ``runs/drc_windows.py``: 9 of the 25 lengthened straps and 2 of the 10
  shortened ones with their vias removed. The other 24 were not checked by the
  deck. Their geometry is the block's, whose own strap ends were drawn in its
  releases' runs, but no run here shows them clean.
- ``runs/drc_windows.py`` now takes the layers V8 and DIEAREA by name from the
  platform's KLayout technology file, from its symbols and its LEF/DEF layer
  map. Run again on the sign-off folders of sp-eco-1 and sp-eco-drc-seeds, it
  gave the same "11 of 35 changed strap ends lie in a drawn window". With
  ``--layer V10`` it stops with "... holds no layer named V10" and lists
  the names that the file holds.
- The east channel's top row shows no drop in the analysis, so the effect of
  the removed stacks there was not measured.
- LVS traces metal and vias only, and the SRAM views are typical-only, as before.
