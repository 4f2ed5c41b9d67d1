Release 1.8
===========

Release 1.8 adds the read-only register ID at 0x18 to all four parts by a
metal-only change through the spare cells, the method's first use on this
block. Each part starts from its layout of release 1.7, and its base layers,
cells, clock tree, pins, outline and supply wiring stay as released.

Cause
-----

The block, the speed grade and the single-port derivative share one abstract
and one pin map, and software could not tell which part was fitted, nor a later
metal spin from the first. The register map read zero from 0x18 to 0xFC. The
specification, section Identification, gives the register, and section
Metal-only change of release 1.8 the plan, which the design review's rows ID
reviewed.

The change
----------

The RTL change is ``eco/id_register.patch``, applied to a copy of the AHB-Lite
slave in ``build/id_rtl``; ``rtl/`` stays as released. Synthesis of the released
RTL gave the released netlists byte for byte, and the flow rebuilt each 1.7
layout with the release's final DEF md5, which the stage checks before it
starts. The ID's read term, synthesized with the spare kinds alone, took:

===========  =====  ======================================  ==========================================
part         ID     term                                    spares taken
===========  =====  ======================================  ==========================================
block        0x1    NOR2x2, AOI21x1, INVx2                  spare_28 nor2_0, aoi21_0, inv_1
compact      0x2    NOR2x2, AOI21x1, INVx2                  spare_20 nor2_0, aoi21_0, inv_1
speed grade  0x3    NAND2x2, 2 OAI21x1, 3 INVx2             spare_28 nand2_0, oai21_0, inv_0, inv_1;
                                                            spare_00 oai21_0; spare_14 inv_1
single-port  0x4    NOR2x2, AOI21x1, INVx2                  spare_28 nor2_0, aoi21_0; spare_21 inv_1
===========  =====  ======================================  ==========================================

The stage's log gives each binding, with the distance from the mean of the
gate's placed neighbours and how many spares of that kind some register needed::

    id eco: _008_ OAI21x1_ASAP7_75t_L bound to spare_28_oai21_0, 4.05 um from its neighbours' mean (nearest free 4.05 um, 37 needed)
    id eco: _010_ OAI21x1_ASAP7_75t_L bound to spare_00_oai21_0, 22.14 um from its neighbours' mean (nearest free 6.75 um, 38 needed)
    id eco: _006_ NAND2x2_ASAP7_75t_L bound to spare_28_nand2_0, 10.09 um from its neighbours' mean (nearest free 1.18 um, 39 needed)

Trials on the working tree of commit 9569f03 (run id-trial) first bound each
gate to the nearest free spare of its kind. The spare check then failed on two parts:

* speed grade: ``near oai21 14.34 um from u_pilot_estimator.stage_5_y_q\[20\]$_DFF_P_ (allowed 11.0)``
* single-port: ``near aoi21 13.15 um from u_registers.u_ahb_slave.kp\[4\]$_SDFF_PP0_ (allowed 11.0)``
  and ``near nor2 13.09 um from u_registers.u_ahb_slave.freeze_loop$_SDFF_PP0_``

The binding now passes over every spare that some register needs to keep the
plan's distances, and the block and the compact derivative kept the bindings
they had. A first script also took the near zone's top from the database's
placement status FIXED, which the database calls FIRM, so every register fell
into the far zone; the stage now asks the database whether a cell is fixed.

While ``make equivalence-final`` was tried on the block, the target's own
settings (the ID defines) passed down to the prerequisites and synthesized the
released RTL with them, which rebuilt the base layout from an ID netlist. The
stage stopped at once with ``the start's final DEF is not the release's
(8d239727c3fec45d18510a119c3ef860)``. The settings are private to their targets
now, and the rebuild in 83 s gave 8d239727… again.

Routing
-------

The incremental global route took the wires off the touched nets itself, and
detailed routing ended with no violation on the whole layout. Each part's
touched nets are the three read-index outputs, the released read data of each
changed bit, the tie nets of the clusters used and the new nets, and sign-off
counted exactly these as rerouted. ``runs/drc_nets.py`` gives each net's wire
in the final DEF; on the speed grade the longest are the decode's output to
spare_00 (26.1 µm), the read-index bit 2 (42.8 µm) and the new ``hrdata[1]``
(23.4 µm).

``runs/gds_layers.py`` compared each start's GDS with its final one, layer by
layer, on the builds of the runs id-rec, whose final DEFs the release runs
repeated:

============  ========================  ======================
part          layers changed            layers the same
============  ========================  ======================
block         M2 to M5, V1 to V4        the other 35 of 43
compact       M2 to M5, V1 to V4        the other 35
speed grade   M2 to M7, V1 to V6        the other 31
single-port   M2 to M5, V1 to V4        the other 35
============  ========================  ======================

The DEF's special nets, components and pins are the same in each start and
final layout.

Sign-off
--------

The release runs are ``make release`` (with ``OUTLINE=compact``,
``GRADE=fast`` or ``SRAM=sp``) from clean checkouts of commit b7e5ef0 beside
the lock: release-1.8-block, release-1.8-compact, release-1.8-fast and
release-1.8-sp. Each gave SIGNOFF PASS with the release bars and passed the
project's own checks, the slice check, the floorplan check and the equivalence
of the final netlist with the new RTL; the speed grade and the single-port
derivative also passed the drop-in check. The runs id-rec-block and id-rec-fast (on
the working tree of commit b602987) and id-rec-compact and id-rec-sp (on that
of f934a5e), with the scripts of b7e5ef0 uncommitted, wrote the figures of
``runs/signoff.csv`` and gave the same figures. The block's base layout was
rebuilt wrongly and restored while id-rec-block ran (above), so that run's
frozen and fault results are not relied on; release-1.8-block repeats them.

=========================  ==========  ==========  ==========  ==========
figure (1.7 → 1.8)         block       compact     grade       single-port
=========================  ==========  ==========  ==========  ==========
setup at SS, func (ps)     +34.5       +36.2       +21.0       +31.1
hold at FF (ps)            +7.2        +6.9        +7.8        +6.8
setup at SS, shift (ps)    +796.8      +790.9      +739.7      +788.2
power (mW)                 27.35       27.20       28.32       27.24
drop, VDD / VSS (%)        0.184 /     0.187 /     0.188 /     0.228 /
                           0.185       0.185       0.189       0.229
placed cells               27,265      27,124      27,547      26,934
wire (µm), 1.7             120,558     115,162     118,987     120,202
wire (µm), 1.8             120,574     115,175     119,093     120,293
cells added, removed,      0           0           0           0
resized, moved
nets rerouted              8           8           14          9
DRC, router violations     0, 0        0, 0        0, 0        0, 0
=========================  ==========  ==========  ==========  ==========

The slacks, power and drops round to the same figures in both releases. The
speed grade's shift setup moved from 739.727 to 739.691 ps and the single-port
derivative's from 788.223 to 788.181 ps. Power rose by at most 0.06 µW. The
changed ports, from ``runs/port_slack.py`` (setup at SS, hold at FF, mode
func, in ps):

===========  ==========  =========  =========  ========  ========
part         port        setup 1.7  setup 1.8  hold 1.7  hold 1.8
===========  ==========  =========  =========  ========  ========
block        hrdata[0]   2,089.2    2,049.0    67.9      75.4
compact      hrdata[1]   2,087.8    2,038.7    70.3      72.5
speed grade  hrdata[0]   2,056.2    2,004.8    73.2      78.5
speed grade  hrdata[1]   2,051.0    1,978.1    70.2      89.5
single-port  hrdata[2]   2,091.8    1,999.8    69.4      88.0
===========  ==========  =========  =========  ========  ========

The worst hold over ``hrdata`` stayed at each part's 1.7 figure (58.2 to 59.4
ps), and the worst setup fell by at most 73 ps on the speed grade.

Spares
------

The spare check holds the spares left to the plan's distances on every part:

============  ======  ===========================  ============================
part          taken   near zone largest, allowed   far zone largest, allowed
============  ======  ===========================  ============================
block         3       9.61, 11 µm                  13.55, 15 µm
compact       3       10.72, 11 µm                 13.58, 15 µm
speed grade   6       9.50, 11 µm                  13.90, 15 µm
single-port   3       9.53, 11 µm                  13.20, 15 µm
============  ======  ===========================  ============================

On the 1.7 layouts the same check gave 9.61, 9.61, 9.50 and 9.53 µm in the near
zone and 13.55, 13.58, 13.90 and 13.20 µm in the far one, so only the compact
derivative's near zone moved, from 9.61 to 10.72 µm (its AOI21x1 from 9.15 µm).
Its log gives the spares left of each kind in each zone. The block keeps 52
AOI21x1 (35 near, 17 far) and 52 NOR2x2 of 53, the speed grade 51 OAI21x1 (27
near, 24 far) and 52 NAND2x2. Whether a 1.1-sized change still fits near the
register unit was not worked again.

Views
-----

The release runs wrote these final DEFs, the same as the runs from the working
tree: block caf9d5344acc…, compact 9ac7db881d11…, speed grade 7212fce56510… and
single-port 7bb8686e375e…. Each start had its release's md5 before the change.
The runs took 18 to 21 minutes each, four at once on 15 cores.

The abstracts are the released ones byte for byte: 885c82eb… for the block,
the speed grade and the single-port derivative, and b7377a33… for the compact
derivative. The drop-in check passed with no allowance. Against the views of
release 1.7 (runs release-1.7-block, -compact, -fast and -sp), the GDS, SPEF,
Liberty files, netlist and manifest changed, and so did the spare map, whose
taken spares' inputs now name their drivers. The stand-alone SDCs of the
compact derivative, the speed grade and the single-port derivative changed too,
in the register that every port delay names as its reference pin and in nothing
else: the delays are the same. The SDC resolves the port delays against the
built tree's mean arrival at SS with the views' SPEF, which changed with the
rerouted nets, and another register of nearly the same arrival now stands for
it (``u_registers.u_readback_crossing.copy[19]`` for ``copy[47]`` on the
compact derivative). The read-back of every SDC repeated the sign-off figures.
The block's SDCs are the same files.

DRC draws
---------

The sign-off DRC draws 36 of the 96 windows, and its default draw, which the
release runs and the id-rec runs share, held few of the changed nets: on the
block one of its eight nets in part, and on the compact derivative none. ``signoff run signoff/<part>_id.toml --only drc --seed
N`` for N = 1 to 5 on every part, and 6 to 10 on the speed grade and the
single-port derivative (runs id-drc-seeds, on the builds of the runs id-rec),
each passed with 0 violations. With the draw of the part's id-rec run,
``runs/drc_nets.py`` then found every window of every changed net drawn at
least once::

    8 of 8 changed nets lie wholly in drawn windows, 0 in part      (block, 6 draws)
    8 of 8 changed nets lie wholly in drawn windows, 0 in part      (compact, 6 draws)
    14 of 14 changed nets lie wholly in drawn windows, 0 in part    (speed grade, 11 draws)
    9 of 9 changed nets lie wholly in drawn windows, 0 in part     (single-port, 11 draws)

A net that spans several windows may have had them checked in different draws.

Not checked
-----------

The rest of each layout was checked by the deck only in the windows drawn; the
router's own check found no violation on the whole layout. The equivalence
checks hold ``scan_en`` at 0, and the scan shift simulation does not reach the
changed nets, which lie between the read-index registers and the ports.
