Whole sign-off of the second layout
===================================

We ran ``signoff run signoff/cerknica_dsc.toml -j 6`` on the second routed
layout (``runs/08_clock_tree_and_route.rst``), rebuilt in ``build/flow`` by
``make gds handoff`` at commit 3b9b62c. The RTL is that of the freeze
(4255778). The run started at 20:31 and used modes ``hr``, ``lr`` and
``shift`` at SS, TT and FF.

A first whole run, started 35 minutes earlier, was stopped. A back-end run
had rewritten the final DEF and GDS in the same folder one minute after it
started, so it had read the DEF of one layout and the GDS of another, and
LVS failed on the mixture::

  fail gds/wires: 1012770 wires, vias or pins of the database are missing from the GDS
  fail gds/cells: 46151 cells differ between the GDS and the database

The second run read one layout throughout. Its DEF, GDS and netlist hashes
were taken before it started and compared after it.

Results
-------

Checks that had finished when this record was written, in the order the
run printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      14 of 14 items passed
   N/A   antenna      the kit has no antenna rules

Worst slack in the run's own timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``hr``
     - +64.7
     - +356.0
     - +444.9
     - +29.0
     - +20.2
     - +6.6
   * - ``lr``
     - +565.5
     - +801.0
     - +875.6
     - +29.0
     - +20.2
     - +6.6
   * - ``shift``
     - +657.2
     - +801.0
     - +875.6
     - +25.3
     - +22.3
     - +6.6

The clocks, sdc, constrained, exceptions, routing, ir, goals and record
checks had not finished when the work stopped, so they
have no verdict here, and the run as a whole has none. Paths through the
SRAM macros rest on their typical-only view and are estimates.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - core skew, SS and FF
     - 38.2 ps and 32.2 ps
     - 80 ps
   * - insertion, ``hr`` and ``lr`` at SS
     - 382.8 ps and 383.0 ps
     - 350 ps, missed
   * - tree power, ``lr`` against ``hr`` (TT)
     - 0.511 (6.16 and 12.05 mW)
     - 0.5, missed
   * - scan shift
     - 8 of 8 chains, 22,709 flops
     - every chain
   * - SLVT share
     - 3.6%
     - 28%
   * - M7 reservation
     - no shape in a band, 1,623 of 4,887 tracks (33.2%)
     - a third, missed

The M7 miss came from the band phase: the bands started 4.096 um from the
die origin, so the east edge cut the last one to 23 tracks. Commit df8a0ea
starts them at the origin, which gives 26 whole bands and 1,664 tracks
(34.0%). That floorplan was taken to GDS once in ``build/m7fix`` (0 router
markers, hold +8.2 ps, insertion 374.7 ps, skew 36.7 ps at SS) and passes
the M7 and floorplan checks, but it has not had a whole sign-off run.
