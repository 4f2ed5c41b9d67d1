Hold margin of the flow's repair
================================

The first routed layouts carried 3,229 hold buffers, about 11% of the cells.
Counting what each buffer drives in the global-route database showed where they
went::

    hold cells 3229
    SDFH/SI 2213
    SDFH/D 167
    BUF/A 762, INV/A 522 (chains of the same buffers)

Most of them delay the scan links, where a flip-flop's output goes straight to
the next one's scan input. The flow repaired hold to a margin of 20 ps, on top
of the 8 ps hold uncertainty in the constraints, so nearly every link was
buffered. The margin was lowered to 5 ps, which still leaves the uncertainty
and the 5% derates in place.

===========================  ==============  ==============
figure                       margin 20 ps    margin 5 ps
===========================  ==============  ==============
hold buffers (tree, route)   2,952 + 277     716 + 369
standard cells with taps     30,036          27,864
setup WNS at SS, final       +10.6 ps        +10.7 ps
hold WNS at FF, final        +18.2 ps        +6.6 ps
router violations            0               0
===========================  ==============  ==============

Both figures of slack are the flow's own, with its parasitic estimates. The
sign-off command's hold at the fast corner, with extracted parasitics, decides
whether 5 ps is enough. The SLVT share rose from 27.2% to 29.1% of the cells,
because fewer LVT hold buffers now dilute the SLVT cells that setup repair
chose, which breaks the 28% limit and is handled in its own run.
