Runs
====

``runs.csv`` holds one row for each run that decided something, and each row
names its record in this folder. ``signoff.csv`` holds the figures that the
sign-off command recorded, against which later runs are compared, for the
configuration ``tarawa_pnc``, the block, from release 1.4 for
``tarawa_pnc_compact``, the derivative in the compact outline, and from release
1.5 for ``tarawa_pnc_fast``, the speed grade, from release 1.6 for ``tarawa_pnc_sp``, the
derivative with single-port SRAMs, and from release 1.7 for ``tarawa_pnc_sp_eco``, that
derivative's supply-pin ECO. From release 1.8 it holds ``tarawa_pnc_id``,
``tarawa_pnc_compact_id``, ``tarawa_pnc_fast_id`` and ``tarawa_pnc_sp_id``, the four
parts with the ID register, which are the parts signed off. Release 1.9 recorded every one of these
configurations again on its new layouts: the four ID configurations in the runs rec-1.9-block,
-compact, -fast and -sp, and the base configurations on the base layers of the release runs (run
record "Release 1.9"). Release 1.10 recorded the four ID configurations on its layouts in the runs
rec-1.10-block, -compact, -fast and -sp (run record "Release 1.10"); the base configurations keep the
figures of release 1.9's base layers. Up to release 1.1 it also held ``tarawa_pnc_eco``,
the 1.1 layout, whose configuration is at commit 2a96212. ``power_breakdown.py``
breaks a sign-off run's power down by kind of cell and by unit for the records,
and ``grade_paths.tcl`` with ``grade_paths.py`` gives the speed grade's tables
of endpoints, paths, threshold voltages and spare slack. ``sram_paths.tcl`` gives each SRAM
path group's worst slack, and ``spare_reach.py`` the spare clusters within reach of the tracking
loop's registers, for the record of release 1.6. ``drc_windows.py`` lists which of the
supply-pin ECO's changed strap ends lie in the windows that sign-off DRC runs drew, for the record
of release 1.7. For the record of release 1.8, ``drc_nets.py`` gives the same for the nets that the
ID change touched, with their wire lengths, ``gds_layers.py`` the GDS layers that differ between
a part's start and final layouts, and ``port_slack.py`` the slacks at the changed ports in two
sign-off runs. ``view_identity.py`` compares the views of two builds of one part, file by file,
for the record "View identity" and the record of the spare map of release 1.8.

In ``runs.csv`` the slacks are in ps at SS (setup) and FF (hold). They are the
flow's own figures with its parasitic estimates, except in the sign-off rows,
where they are the sign-off command's. Cells and cell area count standard cells
only, without the tap cells and the four SRAMs, and without fill and decap cells
in the routed rows. The commit is the one whose files made the run.
