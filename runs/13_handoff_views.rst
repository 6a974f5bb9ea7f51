Hand-off views read back
========================

The chip is given the block as GDS, a LEF abstract, the final netlist, SPEF,
Liberty models and the constraints of each mode. We rebuilt these views for
the third layout, which was built at commit aa947e6 and passed the whole
sign-off (see the record of that run), with the view scripts of commit
c912b2a, and read every view back with ``make handoff-readback``. The layout was a copy of that run's
``13_final.odb``, DEF, netlist, SPEF and GDS, because ``build/flow`` was
being rebuilt at the time, and nothing under ``build/flow`` or
``build/handoff`` was written. The rate change was simulated with the
targets of commit 1df0151 on the same netlist.

What was wrong
--------------

The former ``make handoff`` wrote one model per corner, always in ``hr``. In
that mode the switch's ``ck_lp`` input is held off at the output gate, so
the model had no arc from ``ck_lp`` into the core, and the top could not time
the block in ``lr``. Read as an ``lr`` model at SS, the read-back reports::

   FAIL: lr ss: the model gives ck_lp no internal latency
   FAIL: lr ss: out_pixel[0] is timed from ck_hr and ck_hr, not ck_lp
   FAIL: lr ss: out_pixel[0] misses its budget in the model (setup -401.3, hold 417.4 ps)

The mode constraints were written by the router's timer. Port delays count
from the register nearest the mean clock arrival, and in ``shift`` the
router picked ``g_lane[0].u_lane.u_ich.history_cg[96]``, a register behind a
clock gate whose test enable is held high. OpenSTA gives that register no
clock edge, so when the file is read there, the tester's input delays are
lost and 1,062 more endpoints are left unconstrained, 1,049 of them in the
ingress FIFO.

We now write a model for each mode at each corner, each in a session of its
own, and write the constraints in ``sta``, where the reference pin is chosen
as in sign-off. The finish stage extracts once, and the kit has one set of
extraction rules, so the SPEF of each corner is that one extraction under the
corner's name.

=============================  ====================================  =================================
view                           before                                after
=============================  ====================================  =================================
Liberty                        ``_slow``, ``_typical``, ``_fast``,   ``_hr_ss`` to ``_lr_ff``, six
                               all in ``hr``                         models, a library name each
timing groups of the SS        4, the pin's own checks and the       304 in the ``lr`` model
model tied to ``ck_lp``        switch's resets
``shift`` SDC read in sta,     16,044                                14,982, as with the block's
unconstrained endpoints                                              own constraints
``shift`` SDC, worst hold at   +34.1 ps                              +22.9 ps
SS with the hand-off SPEF
SPEF                           one file                              ``_ss``, ``_tt``, ``_ff``, the
                                                                     same extraction
=============================  ====================================  =================================

Layout views
------------

.. code-block:: text

   readback abstract: cerknica_dsc, 312.768 x 224.640 um, class BLOCK
   readback abstract: 398 signal pins on M4, M5, 398 ports in the netlist
     west   135 pins: in_data[128] in_ready in_sof in_stream[2] in_valid lnk_clk lnk_rst_n
     east   144 pins: ck_out out_credit[4] out_credit_ready out_pixel[108] out_ready[3] out_tag[24] out_valid[3]
     north   97 pins: haddr[12] hburst[3] hclk hmastlock hprot[4] hrdata[32] hready hreadyout hresetn hresp hsel hsize[3] htrans[2] hwdata[32] hwrite irq
     south   22 pins: ck_hr ck_lp core_rst_n scan_clk scan_en scan_in[8] scan_mode scan_out[8]
   readback abstract: 26 M7 bands of 4.096 um every 12.288 um from x = 0.000 um; 2589 M7 obstructions and 50 M7 supply straps, 0 of them in a band
   readback gds: cerknica_dsc, 312.768 x 224.640 um
   readback gds: 8 SRAM macros as black boxes (fakeram7_256x256 7, fakeram_256x128 1)
   readback gds: 398 signal pins, west 135, east 144, north 97, south 22, none 0
   readback gds: 26 M7 bands, 31271 M7 shapes, 0 of them in a band

The abstract is read in a fresh layout session with only the technology LEF.
Every port of the netlist has one pin, on one edge, and the GDS labels sit
on pin shapes at the same edges. Ingress is on the west edge, the output
lanes and ``ck_out`` on the east and AHB-Lite on the north, as the
specification places them. The bands are those of the integration notes,
from the die origin. No M7 obstruction of the abstract and no M7 shape of the
GDS enters one, and every M7 supply strap lies between two of them.

Timing models
-------------

Each model is read into ``sta`` under a wrapper with the netlist's ports that
holds the block as one instance. The read-back takes periods, uncertainties
and the budgets of ``in_data``, ``hwdata``, ``hrdata`` and ``out_pixel`` from
``constraints/hr.sdc`` or ``lr.sdc``. Budgets that count from the mean clock
arrival get the model's earliest or latest insertion, whichever is worse, and
those of the pixel lanes count from the ``ck_out`` pin, generated from the
core clock through the model's own arc. Margins are left after the block's
uncertainty, in ps:

====  ======  =============  ================  ===============  ================  ================
mode  corner  core clock     ``in_data[0]``    ``hwdata[0]``    ``hrdata[0]``     ``out_pixel[0]``
              insertion      setup / hold      setup / hold     setup / hold      setup / hold
====  ======  =============  ================  ===============  ================  ================
hr    SS      288.4-340.6    1096.8 / 271.2    1871.4 / 51.6    1819.5 / 192.6    489.3 / 104.4
hr    TT      224.9-265.0    1256.1 / 185.4    2064.9 / 30.6    2118.1 / 124.8    543.4 / 67.1
hr    FF      191.4-231.8    1339.2 / 131.3    2170.5 / 21.3    2285.2 / 85.9     572.7 / 45.5
lr    SS      111.2-339.7    1061.8 / 271.2    1836.4 / 51.6    1784.5 / 192.6    1143.7 / 103.8
lr    TT      92.2-263.6     1221.1 / 185.4    2029.9 / 30.6    2083.1 / 124.8    1197.9 / 66.7
lr    FF      82.7-226.2     1304.2 / 131.3    2135.5 / 21.3    2250.2 / 85.9     1227.3 / 45.1
====  ======  =============  ================  ===============  ================  ================

The clocks of every model are ``ck_hr``, ``ck_lp``, ``ck_out``, ``hclk`` and
``lnk_clk``. ``out_pixel[0]`` is launched by ``ck_hr`` in the ``hr`` models and
by ``ck_lp`` in the ``lr`` models, and the other PLL clock reaches only the
switch's own flops (no insertion reported). In ``lr`` the earliest ``ck_lp``
insertion at SS, 111.2 ps, equals that of the ``ck_lp`` side of the switch in
the ``hr`` model. At SS in ``hr`` the pixel outputs
change 112.4 ps and settle 160.7 ps after the ``ck_out`` pin, against the 690
ps that the 560 ps budget leaves. The smallest margin is the hold of
``hwdata`` at FF, 21.3 ps, counted from the earliest ``hclk`` insertion.

Constraints
-----------

Each mode's file is read alone in ``sta`` on the hand-off netlist, and the
block's own constraints are read the same way for comparison. Clocks and
counts are equal in all three modes:

=======  ================================  ==============  =============================
mode     clocks                            unconstrained   worst setup / hold at SS with
                                           endpoints       the hand-off SPEF (sign-off)
=======  ================================  ==============  =============================
hr       ck_hr, ck_lp, ck_out, core_clk,   2               +148.8 / +34.1 ps
         hclk, lnk_clk                                     (+156.4 / +33.3 ps)
lr       the same                          2               +624.4 / +34.1 ps
                                                           (+627.5 / +33.3 ps)
shift    ck_hr, ck_lp, ck_out, scan_clk    14,982          +709.0 / +22.9 ps
                                                           (+713.1 / +15.9 ps)
=======  ================================  ==============  =============================

The files name no other file and no procedure of the sign-off installation.
They still need the ASAP7 libraries and the two SRAM views, whose cells the
driving cells and derates name. The slack figures differ from the sign-off
run's because sign-off extracts its own parasitics and picks its reference
pins at each corner, while the hand-off files pick them at SS.

Rate change
-----------

``make rate-change`` runs the testbench's ``rate_change`` run, under traffic
with two streams, on the RTL and on the final netlist:

===========================  ====================  ====================
figure                       RTL                   final netlist
===========================  ====================  ====================
change to ``lr``             16.560 ns, 6.62       16.660 ns, 6.66
                             ``ck_lp`` cycles      ``ck_lp`` cycles
change to ``hr``             16.230 ns, 6.49       16.330 ns, 6.53
                             ``ck_lp`` cycles      ``ck_lp`` cycles
shortest ``ck_out`` pulse    0.625 ns              0.625 ns
pixels                       30,720 of 30,720,     30,720 of 30,720,
                             none lost, repeated   none lost, repeated
                             or changed            or changed
===========================  ====================  ====================

The limit is 12 ``ck_lp`` cycles and a 600 ps pulse. The netlist run took
about three minutes in the four-state simulator, the RTL run one second in
the testbench's Verilator build.

Fourth layout
-------------

The layout with the clock pins on the north edge (the north clock pins
record, commit 1cb47e8) was finished in ``build/flow`` during this work. We
copied it as well and ran ``make handoff``, ``make handoff-readback`` and
``make rate-change`` on the copy with the scripts of commit f522dfb, whose
read-back also compares the TT and FF SPEF with the SS one. Every step
passed, and the self-test of the read-back failed on its bad copy of these
views as it must:

.. code-block:: text

     north  100 pins: ck_hr ck_lp haddr[12] hburst[3] hclk hmastlock hprot[4] hrdata[32] hready hreadyout hresetn hresp hsel hsize[3] htrans[2] hwdata[32] hwrite irq scan_clk
     south   19 pins: core_rst_n scan_en scan_in[8] scan_mode scan_out[8]
   readback abstract: 26 M7 bands of 4.096 um every 12.288 um from x = 0.000 um; 2458 M7 obstructions and 50 M7 supply straps, 0 of them in a band
   readback gds: 398 signal pins, west 135, east 144, north 100, south 19, none 0
   readback gds: 26 M7 bands, 30683 M7 shapes, 0 of them in a band
   HANDOFF READBACK PASS

========================================  ==============  ==============
figure                                    third layout    fourth layout
========================================  ==============  ==============
``ck_hr`` insertion in the SS model (ps)  288.4-340.6     265.0-341.8
``out_pixel[0]`` margin, hr SS (ps)       489.3 / 104.4   494.5 / 102.6
``out_pixel[0]`` margin, lr SS (ps)       1143.7 / 103.8  1148.3 / 101.4
smallest margin: ``hwdata`` hold, FF      21.3            17.3
hand-off SDC, hr at SS (ps)               +148.8 / +34.1  +127.4 / +34.7
hand-off SDC, lr at SS (ps)               +624.4 / +34.1  +642.2 / +34.7
hand-off SDC, shift at SS (ps)            +709.0 / +22.9  +642.2 / +36.2
slowest rate change, netlist              6.66 cycles     6.66 cycles
========================================  ==============  ==============

Self-tests
----------

* ``make handoff-readback-selftest`` reads a copy of the views in which the
  ``lr`` model at SS has lost every timing group tied to ``ck_lp`` and the
  ``shift`` constraints are missing. The read-back fails with
  ``FAIL: view .../cerknica_dsc_shift.sdc is missing`` and
  ``FAIL: lr ss: out_pixel[0] has no timing arc in the model``.
* ``make rate-change-selftest`` ties the test enable of the switch's
  ``ck_hr`` gate high in a copy of the netlist. The testbench fails with
  ``rate 1: no edge of the new clock at ck_out within 400 ns``, and so does
  the check.
* ``make check-rate-change-selftest`` feeds the check a log with a 31.25 ns
  change, a 0.58 ns pulse and a lost pixel, and it reports all three.

Not checked
-----------

* Both layouts above were read from copies. ``make handoff`` then ran on the
  fourth layout in ``build/flow`` with the scripts of commit f522dfb, and
  ``make handoff-readback`` passed on ``build/handoff`` with the figures of
  the copy. The first read-back there failed with ``FAIL: gds: 3 pins sit
  on another edge than in the abstract: ['ck_hr', 'ck_lp', 'scan_clk']``,
  because ``make`` had been told to take the layout's GDS as old and left
  the third layout's GDS in ``build/handoff``. The GDS was copied again and
  the read-back passed.
* The three SPEF files hold the same extraction, since the kit has one set of
  extraction rules.
* The models leave out path exceptions with ``-through`` or ``-to``, and the
  router warns that this can make a model too tight. No model is written for
  ``shift``.
* The read-back times one bit of each port. The netlist simulation has no
  cell delays, so its pulse widths are the clocks' own phases, and the
  switch's duty-cycle distortion is left to the sign-off's pulse-width check.
  Both simulations ran with seed 1 only.
