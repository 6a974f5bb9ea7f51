Equivalence of the complete design
==================================

The equivalence check of the legalized netlist against the RTL had proved
the design without the scheduler in under three minutes. With the scheduler
and the smaller register block in, it ended without an answer twice:

==============================  =========  =================================
job                             time       outcome
==============================  =========  =================================
x of the RTL free               17 min     no answer, 655 points open
x free, resets named            21 min     no answer, search budget used up
x of the RTL as any value       41 s       proved
==============================  =========  =================================

The open points were all ``hrdata`` bits and registers behind them. The
RTL reference holds two x values, most likely from reads past the end of an
array, which synthesis warns of in the compressed buffer and the line store. With those x values taken as free inputs, the netlist has to agree
with the RTL for every value they might take, which it cannot where synthesis
chose one. Taking an x of the RTL as any value that serves is what the
reference writer advises when its findings name x, and the job does that
now. Naming the resets did not help and was dropped.

The job still holds ``scan_en`` at 0, removes the scan outputs from both
sides, lists every clock and has no glitch rule. Its exact lines are in
``tools/README.rst``.
