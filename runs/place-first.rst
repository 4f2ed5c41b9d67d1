First placement at full size
============================

The first run through global placement at COEF_WIDTH 14 placed 24,560 standard
cells and 1,632 taps around the four SRAMs in a 113.40 x 75.60 µm core at
53.1% utilization, with SLVT at 25.1% of the cells.

The floorplan check failed on the macros::

    macros       FAIL  a row of 12.85 um at (3.240, 44.010) beside bank 0;
                       a row of 12.85 um at (103.788, 44.010) beside bank 3

With the platform's default macro halo of 2 µm the two channels grew to 25 µm,
which pushed the outer SRAMs toward the core's edges and left rows of 12.85 µm
west of SRAM0 and east of SRAM3. Rows under 14 µm beside a macro get no tap
cells. The halo was set to one site-row pitch (1.08 x 0.54 µm) in the flow's
configuration, which gives channels of exactly two macro widths (16.72 µm) and
outer rows longer than 14 µm. The check then passed on every item.

===================  ==================  ==================
figure               halo 2 µm           halo 1.08 µm
===================  ==================  ==================
floorplan check      macros FAIL         PASS
WNS at SS (ps)       -9.3                -21.0
TNS at SS (ps)       -33.1               -89.1
worst hold (ps)                          -1.7 (before the tree)
===================  ==================  ==================

Both runs are within 5% of the 941 ps period after placement, with ideal clocks.
The worst paths lie in the pilot estimator's CORDIC stages, where two or three
add-subtract iterations share one stage, and were left for repair after the
clock tree.
