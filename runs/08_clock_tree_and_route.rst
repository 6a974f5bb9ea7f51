Clock tree and first route
==========================

This run took the full placement of commit 250f9c7 (three lanes, scheduler
and context store, core 308.45 x 220.32 um) through the back end: clock
tree, global and detailed routing, the ECO round and the finish
(``flow/cts.tcl`` to ``flow/finish.tcl``, 6 threads). Setup is timed at SS
with 5% OCV in mode ``hr``, hold at SS and FF, and shift hold in a pass of
its own. Clock figures are from our own check on the extracted layout
(``make check-clock-tree``).

.. image:: cerknica_dsc_routed.png

The picture (``make routed-picture``) is now of the third layout
(``runs/11_signoff_third_layout.rst``). It shows the signal and clock
wiring without the supply mesh. The vertical stripes are the reserved M7
bands, which no wire enters.

Results
-------

==========================  ============  ============  ======================
stage                       setup WNS     hold WNS      other
==========================  ============  ============  ======================
placement                   +56.2 ps      not timed
tree, before repair         +29.5 ps      -21.2 ps      hold TNS -5,868 ps
tree, after repair          +47.6 ps      +15.0 ps      shift hold +15.0 ps
global route                +46.4 ps      +11.9 ps      overflow 0, 20.2% used
detailed route, extracted   +45.6 ps      +11.5 ps      0 violations, shift hold +11.5 ps
==========================  ============  ============  ======================

The tree step took 93 s, global routing 50 s and detailed routing 69 s.
The final netlist has 107,380 cells, 3.6% of them SLVT, in 38,019 um2
(56% of the core). There are no antenna or wiring faults.

=============  ======  ==========  ==========  ========
core clock     corner  earliest    latest      skew
=============  ======  ==========  ==========  ========
hr (ck_hr)     SS      334.5 ps    367.1 ps    32.6 ps
hr (ck_hr)     FF      214.3 ps    243.0 ps    28.8 ps
lr (ck_lp)     SS      332.4 ps    364.9 ps    32.6 ps
lr (ck_lp)     FF      213.6 ps    242.4 ps    28.8 ps
=============  ======  ==========  ==========  ========

Arrivals are the late ones from the PLL port through the switch, with the
5% derate. The ``ck_out`` pin lands at 360.7 ps against a mean of 359.4 ps
over its 158 port registers, and the macro clock pins within 9 ps of the
latest register.

Second layout
-------------

The flow then took the placement with the clock pins in the line-store
channel nearest the switch and the port buffers (commit 74defb4) to GDS in
``build/flow``, together with the hand-off views. The nets of
``scan_mode``, ``scan_en`` and ``scan_in`` were now repaired with their
case analysis lifted (52 buffers), since sign-off had found seven of their
pins over the 320 ps slew limit.

=========================  ============  ============  =======================
figure                     first         second
=========================  ============  ============  =======================
cells                      107,380       102,725
setup WNS, extracted       +45.6 ps      +48.8 ps
hold WNS, extracted        +11.5 ps      +8.3 ps
shift hold WNS             +11.5 ps      +8.3 ps
overflow, router markers   0, 0          0, 0
core skew (SS)             32.6 ps       38.2 ps
insertion, hr / lr (SS)    367 / 365 ps  383 / 383 ps
=========================  ============  ============  =======================

The pins moved, but the feed to the switch gate still took about 110 ps,
and the tree builder chose LVT for some clock gates on the latest branch.

Causes and fixes
----------------

The first tree, on a trial layout, reached 549 ps. The ``ck_out`` port sat
on the root net, so the test mux drove the long wire to the east edge with a
192 ps slew. The port now comes off the root before the tree and hangs on a
buffer at the level of the output registers, the switch moves to the
measured centre of the core registers, and the tree uses SLVT buffers in
clusters of 16. That gave 331 ps on the earlier, smaller placement:

.. code-block:: text

   clock_tree: mode hr, corner slow, 16216 core registers on core_clk from ck_hr
     latest 331.4 ps at u_ingress.wr_data[169]$_DFF_P_/CLK
   clock_tree: mode lr, corner slow, 16216 core registers on core_clk from ck_lp
     latest 363.8 ps at u_ingress.wr_data[169]$_DFF_P_/CLK

The tree is built in ``hr``, where the ``ck_lp`` side of the switch ends at
a gate input held low, so the builder sized its feed for the few switch
flops alone. Each switch gate now has its own copy of the ``ck_hr`` feed,
and both modes agree within 2.2 ps.

The first sign-off run on a trial layout failed shift hold by 80 ps, from
``scan_in`` to the first flop of each core chain, because ``scan_in`` is
timed against the mean arrival of all three scan trees. The flow repairs
shift hold in a second pass after the tree and after global routing.

Open
----

* Insertion is 367 ps (first layout) and 383 ps (second) against 350 ps.
  The PLL pins sat 145 um south of the register centre, below the line
  store, and the feed alone took 111 ps. A
  switch placed straight above the pins, wider settings of the tree
  builder (clusters, sizes, inverters, slew, spacing) and the clock pins in
  the channel nearest the switch did no better.
* The core tree takes 12.32 mW in ``hr`` and 6.31 mW in ``lr`` at the
  typical corner (``make check-tree-power``, 1,500 cells), 0.512 against
  the limit of 0.5. Dynamic power halves, and the leakage of the SLVT tree,
  about 0.3 mW (twice the ``lr`` power less the ``hr`` power), does not.
* ``signoff run --only slack,electrical,clocks`` on the first layout
  passed slack, 72 of 72 items (setup and hold in ``hr``, ``lr`` and
  ``shift`` at SS, TT and FF). Electrical failed on the slew of the static
  test nets, repaired in the second layout, and on 41 ports without a
  buffer, which the second placement buffers. Its clocks check, and the
  same run on the second layout, had not finished when this was written.
  DRC, LVS, IR drop and power were not run.
