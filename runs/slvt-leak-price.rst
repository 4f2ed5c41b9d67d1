SLVT share of the final layout
==============================

The own Vt check on the first final layout with the 5 ps hold margin failed::

    vt        cells    share
    LVT       18610    70.9%
    SLVT       7622    29.1%
    vt FAIL: SLVT 29.1% of 26232 cells, limit 28%

Synthesis prices the SLVT twins above their area so that it takes them only
where timing needs them, and after placement the share was 25.1%. Repair after
the clock tree swaps further cells to SLVT for setup, and with fewer hold buffers
(all LVT) in the count the share rose above the limit. The price was raised from
0.3 to 0.45, which leaves synthesis more LVT cells to spend on the same paths.

===============================  ==========  ==========
figure                           price 0.3   price 0.45
===============================  ==========  ==========
synthesized cells                23,050      23,396
SLVT share, final layout         29.1%       22.2%
setup WNS at SS, final (flow)    +10.7 ps    +18.2 ps
hold WNS at FF, final (flow)     +6.6 ps     +7.7 ps
standard cells with taps, final  27,864      27,596
router violations                0           0
===============================  ==========  ==========

Setup improved as well, because fewer SLVT swaps were left to repair after the
tree, where they moved cells that had already been placed.
