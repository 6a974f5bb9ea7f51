Outline from the complete count
===============================

Once the scheduler and the context store were in the RTL (commit 250f9c7),
we repeated the trial synthesis at three and four lanes and fixed the
outline from the three-lane count.

==========  =======  ======  ===========
lanes       cells    flops   area
==========  =======  ======  ===========
3           89,272   22,739  34,250 um2
4           113,244  28,292  37,935 um2
==========  =======  ======  ===========

Areas include the 20,955 um2 of the eight macros. Three lanes stay, being
nearest 50,000. The count is 1.8 times the plan's, mostly because a lane
takes about 20,000 cells against 12,000, and the count grew by about 18,000
with the scheduler (3,000 in the plan). It is within the 1.5 times 100,000
that the size check allows.

Outline
-------

=============================  ===============================  ============
item                           derivation                       size
=============================  ===============================  ============
cells after the scan swap      22,705 flops to SDFH             15,266 um2
macros                         7 x 2,793 + 1,404                20,955 um2
core at 53%                    (15,266 + 20,955) / 0.53         68,343 um2
outline at 1.4:1                                                309.3 x 220.9 um
height on a 2.16 um step       816 rows                         220.32 um
width                          1.4 x 220.32, on the 0.054 site  308.45 um
=============================  ===============================  ============

The height is a multiple of 2.16 um, the common step of the 0.27 um rows
and the 0.048 um M4 pitch, so that the compressed buffer and the context
store sit flush with the north edge and keep their M4 pins on track. The
die adds a 2.16 um margin on each side (312.77 x 224.64 um). The line-store
channels come to 15.1 um, so they carry soft blockages.

Before the outline grew, the same design on the old 290.2 x 207.4 um core
legalized at 61.5% and failed the floorplan check.
