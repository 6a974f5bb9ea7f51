First placement
===============

This run took the integrated RTL at commit 86287e9 (three lanes, no
scheduler or context store yet) through ``make place``: synthesis,
floorplan, scan swap, power grid, global placement, chain stitch,
legalization, then timing repair and detailed placement. Timing is at SS
(0.63 V, 100 C) in mode ``hr`` with 5% OCV, 40 ps setup uncertainty, ideal
clocks and wires estimated from placement.

Results
-------

=====================  ================  =================
figure                 after legalizing  after repair
=====================  ================  =================
WNS (core_clk)         -32.5 ps          +87.2 ps
TNS                    -61.3 ps          0
failing endpoints      3                 0
utilization            53.3%             53.4%
=====================  ================  =================

The three failing endpoints before repair were lane reconstruction
registers (``g_lane[1].u_lane.u_recon.s5_prediction[25]`` and its
neighbours). Repair resized 20,228 cells, most of them to another threshold
voltage, and rebuilt 1,518 small cones. The worst endpoints afterwards are
still in the lanes' reconstruction and parse stages::

  g_lane[0].u_lane.u_recon.s5_prediction[2]$_DFFE_PP_/D   1168.23  1081.04   87.19 (MET)
  g_lane[1].u_lane.u_recon.s4_gradient[12]$_DFFE_PP_/D    1178.28  1084.38   93.90 (MET)
  g_lane[0].u_lane.u_parse.bit_count[7]$_DFF_P_/D         1176.66  1079.09   97.57 (MET)

SLVT cells are 1.8% of the placed cells. The global placement ended at a
density overflow of 0.099, and its routing estimate put the top 1% of
bins at 1.07 of their target.

Checks
------

* the equivalence target (``make equivalence``) proved the legalized netlist (scan chains stitched)
  equal to the RTL, with ``scan_en`` held at 0.
* ``make floorplan-check`` passed every item but the count of the 256x128
  macro, which the RTL does not have yet. Its self-test, a copy with one
  macro turned to E, failed as it must.
* ``signoff run --early`` on the legalized DEF passed lock, placement (taps),
  constrained and exceptions. The sdc check then failed on the functional
  budget of ``scan_out``, which we had set to 0 ns. It is 250 ps now, and
  the fix has not yet been through a second early run.

Not checked: hold, the clock tree, routing and IR drop, which come after
placement.
