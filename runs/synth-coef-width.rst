Trial synthesis at three coefficient widths
===========================================

The first synthesis of the full RTL gave 21,616 cells at COEF_WIDTH 12, far
below the planned 50,000 placed cells. The width was tried at both ends of the
accepted range with the same script, libraries and constraints (SS corner,
941 ps, registers kept one to one, flip-flops mapped to scan-capable DFFHQN).
The area includes the four SRAMs.

===========  ======  =========  =========  ===============================
COEF_WIDTH   cells   registers  area µm²   estimate at 941 ps
===========  ======  =========  =========  ===============================
10           19,846  2,720      3,847      missed by 58 ps
12           21,616  2,788      4,082      missed by 61 ps
14           23,050  2,856      4,256      missed by 66 ps
===========  ======  =========  =========  ===============================

The estimate's miss is the same path at every width, from ``hresetn`` into the
readback copy, which static timing with the real constraints passes with more
than 2 ns to spare. The width moves the size by only 8% per two bits, because the
multipliers are a small part of the design and the pipeline registers and the
CORDIC do not depend on it.

COEF_WIDTH was set to 14, the width nearest the planned size, and the planned
size in the specification was corrected to about 25,000 placed cells. No logic
was added or removed to reach a size.
