Spare map of release 1.8
========================

Release 1.8 took spares for the ID register, and its spare maps still called
every output open, as the generator's header had said since release 1.3. On the
block, ``spare_28_inv_1`` drives the buffer of ``hrdata[0]``. The generator,
``flow/views_spares.py``, now gives each spare's outputs. A free spare's outputs
are called open. A tie cell that drives only spare inputs is marked ``ties``. For
a spare that a change has taken, the map gives each output's net and the pins on
it. The header names the change and lists the spares it took. With the part's
list ``flow/spares_used_<part>.txt``, the generator stops unless the spares that
drive a net are exactly that list. The views check, ``signoff/check_views.py``,
holds the new column to the final DEF and fails a map whose header calls every
output open while spares drive nets. The generator and the check changed at
commit a814b78.

Runs spare-map-block, spare-map-compact, spare-map-fast and spare-map-sp
------------------------------------------------------------------------

Each run is ``make views`` (with ``OUTLINE=compact``, ``GRADE=fast`` or
``SRAM=sp``) at commit e753a13. It ran in a clean clone at the checkout path of
the part's release run, on a copy of that run's build folder (release-1.8-block,
release-1.8-compact, release-1.8-fast and release-1.8-sp) with its views and
view logs removed. So every view was written again from the release's final
layout. No flow stage ran again, and the stamps held. Each run took 112 to 117 s.
The manifests read "run: e753a1354782, clean tree, release 1.8", followed by
the part's outline. ``make
views-fault`` (below) then ran at 6d8b3a5 in the same clones. It rewrote each
manifest's run line to "run: 6d8b3a5ebaf1, clean tree, release 1.8" and ran the
views check again, which passed. No other view changed.

A first try used clones at other paths and restarted placement. The stamps hash
the flow's results by their absolute paths, so a build folder moved to another
checkout path counts as changed. That try was stopped within a minute, and its
copies were deleted.

Every views check passed, and so did the timing read-back:

===========  ============================================================================  ========
part         spare map check                                                               new md5
===========  ============================================================================  ========
block        PASS, 901 spare and tie cells with cell, place, outputs and input drivers,    ea7cd6c4
             3 taken
compact      PASS, 867 cells, 3 taken                                                      c243f8cd
speed grade  PASS, 901 cells, 6 taken                                                      fdd13365
single-port  PASS, 799 cells, 3 taken                                                      681391b2
===========  ============================================================================  ========

The release's maps, written at b7e5ef0, had the md5s a0ccee80, bb18ba69, 00e33288
and 9b827e66. The new maps' header and the taken spares' outputs (excerpt)::

    block        # taken by the metal-only change of release 1.8: 3 of 848 spares
                 spare_28_aoi21_0  AOI21x1  Y=id_eco__002_>spare_28_inv_1/A
                 spare_28_inv_1    INVx2    Y=id_eco_hrdata_0>output499/A
                 spare_28_nor2_0   NOR2x2   Y=id_eco__001_>spare_28_aoi21_0/A2
    compact      # taken by the metal-only change of release 1.8: 3 of 816 spares
                 spare_20_aoi21_0  AOI21x1  Y=id_eco__002_>spare_20_inv_1/A
                 spare_20_inv_1    INVx2    Y=id_eco_hrdata_1>output510/A
                 spare_20_nor2_0   NOR2x2   Y=id_eco__001_>spare_20_aoi21_0/A2
    speed grade  # taken by the metal-only change of release 1.8: 6 of 848 spares
                 spare_00_oai21_0  OAI21x1  Y=id_eco_hrdata_1>output495/A
                 spare_14_inv_1    INVx2    Y=id_eco__004_>spare_00_oai21_0/B
                 spare_28_inv_0    INVx2    Y=id_eco__003_>spare_28_oai21_0/B
                 spare_28_inv_1    INVx2    Y=id_eco__001_>spare_28_nand2_0/B
                 spare_28_nand2_0  NAND2x2  Y=id_eco__002_>spare_00_oai21_0/A2,spare_28_oai21_0/A2
                 spare_28_oai21_0  OAI21x1  Y=id_eco_hrdata_0>output484/A
    single-port  # taken by the metal-only change of release 1.8: 3 of 752 spares
                 spare_21_inv_1    INVx2    Y=id_eco_hrdata_2>output251/A
                 spare_28_aoi21_0  AOI21x1  Y=id_eco__002_>spare_21_inv_1/A
                 spare_28_nor2_0   NOR2x2   Y=id_eco__001_>spare_28_aoi21_0/A2

The 53 tie cells of the block and the speed grade, 51 of the compact derivative
and 47 of the single-port derivative are marked ``ties``. Every other spare is
open. On every part, the spares that drive a net are the part's committed list.

The check seen to fail
----------------------

``make views-fault`` (commit 6d8b3a5) copies a part's views and calls the first
taken spare's outputs open in the copy's map. It makes the manifest's md5 match
the altered map, and it requires the views check to fail on the spare map and on
nothing else. It passed on each part, and the check gave:

===========  =====================================================================
part         spare map check on the altered copy
===========  =====================================================================
block        FAIL, spare_28_aoi21_0's outputs are called open, but Y drives
             spare_28_inv_1/A
compact      FAIL, spare_20_aoi21_0's outputs are called open, but Y drives
             spare_20_inv_1/A
speed grade  FAIL, spare_00_oai21_0's outputs are called open, but Y drives
             output495/A
single-port  FAIL, spare_21_inv_1's outputs are called open, but Y drives
             output251/A
===========  =====================================================================

The same check was also run on the views of release 1.8 as ``make views`` wrote
them at b7e5ef0, in the release runs' folders. It failed on each part's spare map
and on nothing else. For the block it reported "the map gives no outputs, but 3
spares drive nets (spare_28_aoi21_0 spare_28_inv_1 spare_28_nor2_0); the header
calls every output open, but 3 spares drive nets", and it gave the same on the
others with their own spares (6 on the speed grade). Those views passed the views
check of the release commit, which held only the inputs. They stay the views of
release 1.8, as written.

The views compared
------------------

``runs/view_identity.py`` (run record "View identity") compared each part's
release views with those of its spare-map run. Every pair failed, as it should:

- The spare map and the manifest differ. The manifest differs in the map's md5
  and, beyond the lines that the script sets aside, in nothing else.
- The SPEF differs only in its ``*DATE`` line.
- The GDS, a copy of the same final GDS, is the same file.
- Every other view (LEF, Liberty files, netlist, SDCs, pin order, scan chains,
  slice files) is the same, byte for byte.

What was not run: the sign-off command was not run again, since no layout,
netlist or constraint changed.
