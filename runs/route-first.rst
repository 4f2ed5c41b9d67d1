First route to the final report
===============================

After the clock tree and global routing the design met setup at SS with 11.4 ps
to spare and hold with 20 ps (the flow's hold margin), with an overflow of 11
tracks on 11 gcell edges east of SRAM3. Hold repair added 2,952 buffers after
the tree and 277 more at global routing.

Detailed routing stopped after four rounds with 41 violations::

    [WARNING DRT-9910] 41 violations are left after 4 rounds; this layout does not close.
    Violations left: 15 Metal Spacing on M4, 9 Lef58SpacingEndOfLine on M4,
    3 Cut Spacing on V4, 3 Cut Spacing on V5, 2 Lef58EolKeepOut on M4,
    2 Lef58EolKeepOut on M5, 2 Short on M5, 1 Cut Spacing on V3.

Every marker lies at one of the four SRAMs' pin edges (x = 34.9, 51.6, 68.3 and
85.0 µm). The final report then stopped because seven nets touched metal of
other nets::

    [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

The M9 straps were checked first and found centred on the gaps at every pin
edge, so they are not the cause. The SRAM pins are 24 nm squares on M4 at a
pitch of 144 nm, with the macro's own M4 supply rects 24 nm inside them, so the
escapes crowd one another at the edge. The fix is recorded with the run that
closed the route.
