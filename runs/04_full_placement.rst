Placement of the complete design
================================

This run took the complete RTL at commit 250f9c7 (three lanes, scheduler
and context store in) through ``make place`` on the outline of
``03_outline.rst``. Timing is at SS (0.63 V, 100 C) in mode ``hr`` with scan
flops, the RTL's clock gates, 5% OCV and 40 ps of setup uncertainty, with
ideal clocks and wires estimated from placement.

.. image:: cerknica_dsc_place.png

The picture (``make picture``, drawn by ``flow/picture.tcl``) shows the
compressed buffer column at the north-west, the context store on the north
edge, the line store along the south edge with its channels, the clock
switch region at the centre of the register area, and the reserved M7
bands.

Results
-------

=====================  ==============
figure                 value
=====================  ==============
WNS (core_clk)         +56.2 ps
TNS                    0
cells placed           98,314
SLVT share             2.8%
utilization            54.5%
placement overflow     0.081
scan chains            6 x 3,513 to 3,522 core, 1,074 link, 537 fabric
=====================  ==============

Timing-driven global placement already met the clock, so the repair step
found nothing to do. The worst endpoints are the lanes' prediction
registers, after a 34-cell path from ``u_recon.s4_first`` through the
gradient adders and the median::

  g_lane[2].u_lane.u_recon.s5_prediction[5]$_DFFE_PP_/D   1179.11  1122.91   56.20 (MET)
  g_lane[2].u_lane.u_recon.s5_prediction[12]$_DFFE_PP_/D  1179.08  1121.85   57.23 (MET)
  u_sched.u_ctx.pw_step[0]$_DFFE_PP_/D                    1176.88  1116.31   60.56 (MET)

The clock switch region moved the core test mux from the north-west corner,
where the first placement had put it, to the centre (170, 152 um on the
earlier outline). Before that, the power grid estimate showed up to 110 mV
of drop at the mux, which drove the whole ideal core clock net.

Checks
------

* ``make floorplan-check`` passed every item, and failed on its turned-macro
  copy as it must.
* the equivalence target (``make equivalence``) proved the legalized netlist equal to the RTL in 41 s.
* ``make early`` (``signoff run --early`` on the legalized DEF) passed lock,
  placement (taps), constrained, exceptions and sdc in all three modes. It
  took 19 minutes on a loaded machine, against 9 for the smaller design.
* Hold, the clock tree, routing and IR drop were not checked here; they come
  after placement.

Port buffers
------------

The sign-off's electrical check wants a buffer at every switching port. The
legalization step now runs ``buffer_ports`` on inputs and outputs (177 and
172 buffers) and puts a buffer on each ``scan_in``, which case analysis hides
from it. Placed at commit 853fe9b, the design met ``hr`` at +64.0 ps with
93,329 cells, so the buffers cost no slack.

Clock pins
----------

``ck_hr``, ``ck_lp`` and ``scan_clk`` moved from under line-store macro 2 into
the channel between macros 2 and 3, nearest the clock switch. Placed again
at commit 31b5862 (93,085 cells), the design met ``hr`` at +47.5 ps. Part of
the change from +64.0 ps comes from the RTL, which moved between the runs.
