North clock pins
================

The third layout missed the insertion limit of 350 ps by 25 ps. Its clock
path from the ``ck_hr`` pin to the latest register took 101 ps in the feed
to the switch gate, 64 ps through the switch gate, the OR gate and the test
mux, and 209 ps in the tree. The clock pins sat on the south edge, about
143 um below the switch at the register centre, and the feed was a chain of
three buffers at about 30 ps a stage. This is the fourth attempt at the
insertion delay, and the first at that feed.

Change
------

* ``ck_hr``, ``ck_lp`` and ``scan_clk`` moved to the north edge, in the gap
  between two M7 bands nearest the centre of the clock switch box
  (x = 189.4, 192.5 and 194.2 um, on M5). The AHB-Lite pins keep to the
  stretch of the north edge east of that gap, and ``core_rst_n`` and the
  test ports stay on the south edge.
* After the tree is built, each clock reaches the switch through one BUFx24
  at its pin, the port's only load, driving about 95 um of wire on M5 and M6
  with the tree's double spacing. The builder's branch to the switch flops
  hangs behind that buffer. ``scan_clk`` reaches the core test mux the same
  way.
* The core test mux is an AO22x2 and is held at that size with the feed
  buffers (set_dont_touch), because a single-strength mux gave the tree's
  root buffer a 35 ps edge. Timing repair had sized such a swap back
  before.
* The floorplan check now holds the three clock pins to the north edge, to
  one M7 gap, to within one band period of the switch box, and clear of the
  AHB-Lite pins. It failed on the third layout's placed DEF, as it must
  (``pin ck_hr is on the south edge, not the north``).

A first build with the builder's own branch left on the port gave feeds of
56.0 ps (``ck_hr``) and 70.4 ps (``ck_lp``) at SS, because the ``ck_lp``
port net carried 15.5 fF against 8.3 fF and its edge took 71 ps. With the
buffer as the port's only load both feeds came to 42 ps.

Results
-------

``make check-clock-tree`` on the routed layout of commit 1cb47e8, late
arrivals with the 5% derate. The before figures are the same check on the
third layout (commit aa947e6):

=====  ======  ======  =====  ======  =====  =====  ====
mode   corner  layout  feed   switch  tree   total  skew
=====  ======  ======  =====  ======  =====  =====  ====
hr     SS      third   101.5  64.2    209.1  374.7  36.7
hr     SS      north   41.8   57.6    232.6  332.1  28.4
hr     FF      third   70.6   37.4    138.4  246.3  27.4
hr     FF      north   29.5   34.5    160.8  224.7  28.5
lr     SS      third   101.2  64.4    209.1  374.6  36.7
lr     SS      north   42.4   57.2    232.6  332.2  28.4
lr     FF      third   69.3   37.3    138.4  245.0  27.4
lr     FF      north   30.6   34.1    160.8  225.4  28.5
=====  ======  ======  =====  ======  =====  =====  ====

All figures in ps. The switch column holds the switch gate, the OR gate and
the test mux, and skew is that of the core registers.

Both modes agree within 0.6 ps.

.. code-block:: text

   clock_tree: mode hr, corner slow, 21102 core registers on core_clk from ck_hr
     earliest 303.6 ps at g_lane[0].u_lane.u_recon.s3_field[41]$_DFFE_PP_/CLK
     latest 332.1 ps at u_linestore.g_return[2].held[217]$_DFF_P_/CLK
     skew 28.4 ps, latest macro clock pin 331.5 ps
     feed 41.8 ps to u_gate_hr, switch and test mux 57.6 ps, tree 232.6 ps

The insertion delay now meets its limit with 18 ps to spare. The feed is
within its 50 ps share, and the switch within its 65 ps. The tree took
23 ps more than in the third layout. On this placement the builder built
the upper levels in twos, and the latest path runs through eight buffers
and a copied clock gate of the line store's return registers. Two of those
buffers drive a single buffer each. We did not change the tree.

The three clock pins are on M5. At SS, with the BUFx4 driver of the block's
constraints, each port's edge takes 19.7 ps at its feed buffer, 5.8 ps after
the pin, and the feed arrives at the switch gate with a 37 ps (``ck_hr``)
and 39 ps (``ck_lp``) edge. The AO22x2 test mux gives the root buffer a
21.9 ps edge, against 35 ps from the AO22x1.

The ``ck_out`` pin came out at 334.0 ps at the tree step against a mean of
328.2 ps for its 158 port registers, the nearest of the four port buffer
sizes.

Tree power
----------

``make check-tree-power`` at TT, now with the power report's own leakage
column:

=====  ========  ========  ========
mode   total     dynamic   leakage
=====  ========  ========  ========
hr     12.278    12.198    0.079
lr     6.272     6.192     0.079
=====  ========  ========  ========

All in mW over 1,563 tree cells. The ratio is 0.511 against 0.5, and the
dynamic part alone gives 0.508, so no choice of tree cells can bring it to
one half by leakage. The excess over half the ``hr`` power is 0.133 mW, of
which 0.093 mW is dynamic and 0.040 mW leakage. The dynamic excess lies in
the 1,391 buffers (0.074 mW) and the 171 clock gates (0.021 mW), spread over
the tree rather than in one branch. Earlier records put the
leakage at 0.15 to 0.3 mW, inferred from the ratio, which the report's
column does not bear out.

With 18 ps of insertion to spare we tried lower-leakage leaf buffers as a
what-if in the timer on the routed layout and its parasitics, since LVT and
SLVT cells share their footprints. Every SLVT leaf buffer whose registers
all arrive 15 ps or more before the latest one was swapped to LVT (511 at
TT, 548 at SS):

==================  ========  ========  =====  ============  ========
case                hr (mW)   lr (mW)   ratio  latest (SS)   skew (SS)
==================  ========  ========  =====  ============  ========
as routed           12.278    6.272     0.511  332.1 ps      28.4 ps
LVT leaf buffers    11.285    5.764     0.511  332.1 ps      24.4 ps
==================  ========  ========  =====  ============  ========

Leakage fell from 0.079 to 0.060 mW and the tree's power by about 8% in
both modes, but the ratio stayed at 0.511. The swap was not put into the
layout, because the whole sign-off of this layout was already running.

Not checked here
----------------

The sign-off command was not run on this layout within this record. Setup,
hold, pulse width and the clocks check come from the whole sign-off run of
the same layout (run record "Whole sign-off of the north-pin layout").
