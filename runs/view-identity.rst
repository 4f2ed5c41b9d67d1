View identity
=============

Run view-identity compares the hand-off views of two builds of each part, to
find what an integrator who builds a part again will see in its manifest. Each
build is a release run from a clean checkout, but for sp-eco-1, whose views were
made at commit 7d05c48 in a checkout with uncommitted changes (its manifest reads
"modified tree"). Every pair has the same final DEF, byte for
byte. The GDS files were compared record by record and every other view byte by
byte, with a short comparison run apart from the flow and not kept in the
project. Besides the files below, the manifests differ, since they name their
run and give the GDS's and the SPEF's md5s.

===========================  ===================================  ============================
part                         runs compared                        files that differ
===========================  ===================================  ============================
block                        release-1.3, release-1.7-block       GDS, SPEF, ``layout_def.py``
compact derivative           release-1.4-compact,                 GDS, SPEF, ``layout_def.py``
                             release-1.7-compact
speed grade                  release-1.5-fast, release-1.7-fast   GDS, SPEF, ``layout_def.py``
single-port derivative       sp-eco-1, release-1.7-sp             GDS, SPEF
(ECO)
single-port derivative       release-1.6-sp, release-1.7-sp       GDS, the only file compared
(layout of 1.6)
===========================  ===================================  ============================

In each GDS pair the files have the same length and the same records, and only
the library header (BGNLIB, one record) and the cell headers (BGNSTR, 193 to 198
records) differ, in their modification and access dates. In each SPEF pair only
the ``*DATE`` line differs. ``slices/signoff/layout_def.py`` is the project's
own file, copied at the commit built, and it changed in release 1.6, so the
views of the block, the compact derivative and the speed grade built at 1.7
carry the newer copy. Every Liberty file, SDC, LEF, netlist, spare map, scan
chain list and pin order was the same file in each pair.

So the GDS's and the SPEF's md5s in a manifest hold for one build, and the final
DEF's md5 is the part's identity across builds. The integration notes' section
Views gives each part's final DEF md5 of its release run:

======================  ==================================  ===================
part                    final DEF md5                       release run
======================  ==================================  ===================
block                   8d239727c3fec45d18510a119c3ef860    release-1.3
compact derivative      a4a377bee7aba3729b1b88adb16413ef    release-1.4-compact
speed grade             81defb7853b2297cc387dc4d6c31dcec    release-1.5-fast
single-port derivative  2e663d7d8cf27695da05c616d5c45446    release-1.7-sp
(1.6 layout)            47eb16242b780f736d2808eb2472fe0f    release-1.6-sp
======================  ==================================  ===================

The single-port picture was drawn again by ``make picture SRAM=sp`` from the
final layout of run sp-eco-1 (DEF md5 2e663d7d…). The PNG was byte for byte the
committed one (md5 184c63d4…), drawn from the layout of 1.6, because the picture
hides M8, M9, V7 and V8, the only layers that the ECO changed.

The comparison script
---------------------

The comparison above was made with a short script that was run apart from the
flow and not kept. ``runs/view_identity.py`` was written later, from the method
described above, and committed at e753a13. It compares a GDS record by record
and sets aside the dates in BGNLIB and BGNSTR. It compares a SPEF without its
``*DATE`` line, and the manifest without its run line and without the md5s of the
views that differ only in dates. Every other file it compares byte for byte. It
exits 1 when a file differs in more than its dates or is in one folder only.

In run view-identity-2 it ran on the five comparisons of the table above and on
one more pair of builds of one layout. Given two files in place of two folders,
it compares them as one view (from commit 4b7b1f5), which served for the GDS of the
1.6 layout:

====================================  ======  ===================================================
views compared                        result  files that differ in more than their dates
====================================  ======  ===================================================
release-1.3, release-1.7-block        FAIL    ``slices/signoff/layout_def.py``, manifest
release-1.4-compact,                  FAIL    ``slices/signoff/layout_def.py``, manifest
release-1.7-compact
release-1.5-fast, release-1.7-fast    FAIL    ``slices/signoff/layout_def.py``, manifest
sp-eco-1, release-1.7-sp              PASS    none
GDS of the 1.6 layout,                PASS    none (the GDS alone)
release-1.6-sp and release-1.7-sp
rc-1.5-fast, release-1.5-fast         PASS    none
====================================  ======  ===================================================

In the three failing pairs, the GDS differs only in the dates of 194, 194 and 199
records, and the SPEF only in its ``*DATE`` line. The manifests of releases 1.3
and 1.4 have no md5 column, so from them every line of the manifest's file list
differs. Between the speed grade's two manifests only the md5 of
``layout_def.py`` differs. This is the table above, found again. In the passing
pairs, the GDS differs only in the dates of 196 of 4,548,319 records (sp-eco-1),
196 of 4,548,359 (the 1.6 layout) and 199 of 4,600,873 (rc-1.5-fast). Where the
pair was compared whole, the SPEF differs only in its ``*DATE`` line and the
other 15 files are the same. The views of sp-eco-1 were read from the folder
that its run wrote (manifest "run: 7d05c4848844, modified tree, release 1.7").
Its LEF was written again later, with the same md5, and every view matched the
md5 that the manifest gives.

The script fails on a view that differs in more than its dates. It failed on the
GDS of the single-port derivative's 1.6 layout against that of its 1.7 layout
(4,548,359 and 4,548,319 records). Run spare-map-block compared the block's views of release 1.8 with the views that
``make views`` wrote again from the same layout after the spare map's generator
changed (run record "Spare map of release 1.8"). It failed on the spare map and
on the manifest's md5 of it, and the same happened on the other three parts.

What went unchecked: the views of the single-port derivative's 1.6 layout were
not compared beyond its GDS, and no views of the release runs between the two of
each pair were compared, only their final DEFs, as their run records give them.
