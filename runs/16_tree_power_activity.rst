Tree power with the workload's enable activity
==============================================

``make check-tree-power`` gives the core tree 0.511 of its ``hr`` power in
``lr``, against half. The check sets the switch output to the selected
clock and leaves every other pin to the power engine's propagated activity.
The 171 clock gates of the tree then take their enable activity from that
propagation, not from the testbench's ``workload`` runs, which are meant
to give the activity for power. We measured how much of the excess
comes from this, on the netlist and SPEF that the release build rebuilt
from commit 6823597.

How it was measured
-------------------

The testbench was built with a probe module bound into every
``dsc_clock_gate``. On each edge of the gate's input clock it counts the
cycles, the cycles with the enable high and the enable's changes. The
``workload`` and ``workload_lr`` runs then gave each of the 44 gates of the
RTL its enable density (changes per second over the run) and duty. Copies
of a gate in the layout (``clone_N_`` names) take the activity of their
original. A copy of ``checks/tree_power.tcl`` set these on the 171 enable
pins of the tree and summed the power of the same 1,563 cells at TT. The
probe module and the copy of the check are not in the repository.

Before the main runs, the copy set the engine's own propagated enable
densities back on the pins in ``hr``, which gave 12.285 mW against the
check's 12.278 mW, so the unit of the set activity is right. The small
difference comes from the three digits of duty that the engine prints.

Results
-------

==========================  ==========  ==========  =====
enable activity             hr (mW)     lr (mW)     ratio
==========================  ==========  ==========  =====
propagated (the check)      12.278      6.272       0.511
``workload`` runs           11.865      6.001       0.506
==========================  ==========  ==========  =====

With the workload's activity the clock gates take 0.354 and 0.187 mW, and
the buffers and the test mux 11.511 and 5.814 mW. Leakage is 0.079 mW in
both modes.

Only the enable pins changed between the two cases, yet the rest of the
tree changed by 0.4 mW in ``hr``. The engine derives a gated clock's
activity from the enable's changes as well as from its duty, although the
latch of the cell holds the enable while the clock is high. We did not
separate the two terms.

The propagated enable densities fall by less than half in ``lr`` (on the
first gate from 3.23e8 to 1.94e8 changes per second, and on the busiest from
8.31e8 to 5.76e8), so in ``lr`` the enables change more often per cycle than
in ``hr``. With the workload's activity they change about half as often per
second in ``lr``, and the ratio falls from 0.511 to 0.506.

The rest of the excess is not in the activity. Leakage does not scale with
the clock, so with the same activity per cycle in both modes the ratio
cannot fall below (D/2 + L) / (D + L), with D the dynamic and L the
leakage power in ``hr``, which is 0.503 with the tree's 0.079 mW of
leakage. The dynamic part alone gives 0.502 with the workload's
activity. The ``workload_lr`` run spends a larger share of its cycles busy
than ``workload`` (duty 0.320 against 0.309 on the ICH gates of lane 0),
because configuration and the link clock take the same time in both runs,
which would explain that.

A try that failed
-----------------

We first scaled the engine's own enable densities by the ratio of the
periods in ``lr``. That gave 5.958 mW and a ratio of 0.485, but the engine's
densities already fall in ``lr``, so the scaling counts the change twice.
The figure is not used.

Outcome
-------

Tree power stays open in ``signoff/pending``. The check still judges the
propagated activity, which gives the highest of these figures. No activity
with equal work per cycle brings the ratio to half while the tree leaks,
and the lower-leakage leaf buffers of the run record "North clock pins",
which cut leakage from 0.079 to 0.060 mW and the tree's power by 8%, move
that floor by less than 0.001.
