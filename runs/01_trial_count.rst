Trial cell count
================

The plan keeps the number of lanes that brings the design nearest 50,000
cells. We synthesized the integrated RTL at commit 86287e9 with
``NUM_LANES`` at 3 and at 4 (``make synth``, and ``make synth NUM_LANES=4
FLOW_OUT=build/flow-trial4``), at the slow corner and 1.25 ns.

==========  ======  =====  ===========  ===================
lanes       cells   flops  cell area    slack (estimate)
==========  ======  =====  ===========  ===================
3           71,320  17,832 10,428 um2   +5 ps
4           93,722  22,092 13,415 um2   +22 ps
==========  ======  =====  ===========  ===================

Cell areas leave out the 19,551 um2 of the seven 256x256 macros. The
context store and the scheduler were not in the RTL yet.

Three lanes come nearest 50,000, so ``NUM_LANES`` stays at 3. Both counts
are well above the plan, because one lane synthesizes to about 20,000 cells
against the estimate of 12,000. The lane owner is reducing it, so we took
the outline from this count only provisionally:

* cell area after the scan swap (17,798 flops to SDFH): 12,013 um2
* macros: 19,551 um2 (the 1,404 um2 context store will add to it)
* core at 53%: 59,555 um2, so 288.8 x 206.3 um at 1.4:1

The flow uses 290.2 x 207.4 um (``CORE_WIDTH``, ``CORE_HEIGHT``). It is
fixed again from the count of the complete RTL, with the context store.
