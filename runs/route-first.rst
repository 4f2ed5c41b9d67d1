First route to the final report
===============================

After the clock tree and global routing the design met setup at SS with 11.4 ps
to spare and hold with 20 ps (the flow's hold margin), with an overflow of 11
tracks on 11 gcell edges east of SRAM3. Hold repair added 2,952 buffers after
the tree and 277 more at global routing.

Detailed routing stopped after four rounds with 41 violations left, none of
which the last rounds removed. The router's table counts them by layer:

=============  ==  ==  ==  ==  ==  ==
marker         V3  M4  V4  M5  V5  M6
=============  ==  ==  ==  ==  ==  ==
cut spacing    1       3       3
EOL keep-out       2       2
end of line        9       1
metal spacing      15      1
short              1       2       1
=============  ==  ==  ==  ==  ==  ==

The router's own summary line leaves out the four single markers (the end of
line and metal spacing markers on M5 and the shorts on M4 and M6).

Every marker lies at one of the four SRAMs' pin edges (x = 34.9, 51.6, 68.3 and
85.0 µm). The final report then stopped in extraction, because seven nets
touched metal of other nets, and no parasitics were written.

The M9 straps were checked first and found centred on the gaps at every pin
edge, so they are not the cause. The SRAM pins are 24 nm squares on M4 at a
pitch of 144 nm, with the macro's own M4 supply rects 24 nm inside them, so the
escapes crowd one another at the edge. The fix is recorded with the run that
closed the route.
