Spare cells (release 1.2)
=========================

The layout gets 63 clusters of spare cells for metal-only changes after
tape-out. They are made in the global placement stage, legalized with the
rest and held from repair, so that the flow that CI runs already has them.
This record covers the first routed layout with spares. It was built from
release 1.1's RTL and build with the spare-cell scripts as they stand at
commit 696e386 (before the field removal reached them), so that every
stage from global placement on ran again and synthesis, the floorplan and
the grid stayed those of release 1.1.

Clusters
--------

Each cluster holds 24 cells of the smallest RVT drives that the flow does
not bar:

=================  ===========  ============
cell               per cluster  tied inputs
=================  ===========  ============
NAND2x1            4            8
NOR2x1             4            8
INVx1              4            4
AOI22x1            2            8
OAI22x1            2            8
XOR2x1             2            4
BUFx2              2            2
SDFHx1             2            6
TIELOx1            2
=================  ===========  ============

A cluster's 48 tied inputs share two tie cells. Neither Liberty nor the
constraints limit fanout (the sign-off command's electrical check notes
so), and TIELOx1 has no capacitance limit either, so we took our own bound
of 24 inputs a tie net, which keeps every tie net inside its cluster.
Outputs are left open. Every spare is named ``spare_c<N>_<kind>_<index>``
and every tie net ``spare_c<N>_tie_<index>``.

The centres are fitted to the placed registers. The first fits were read
on the legalized DEF with the floorplan check:

=====================================================  ===============
fit                                                    farthest register
=====================================================  ===============
k-means on 5 um bins from an 8 by 8 grid, 64 clusters  31.0 um
9 by 7 grid, far bins weighted up, centres on registers  28.4 um
and then stepped towards the farthest bin to 18 um       27.4 um
and registers on a macro's halo counted at its edge      23.9 um
=====================================================  ===============

The two misses after the first came from registers that the placer left on
a macro or its halo, which legalization moved by up to 20 um. The worst
was the compressed buffer's ``read_done``, placed at (42.4, 218.2) um on
the buffer and legalized to (58.7, 218.2) um, east of it. The last fit
counts such a register at the nearest halo edge that lies 5 um or more
inside the core, because the strip between the buffer and the north edge
holds no rows.

Clock pins of the spare flops
-----------------------------

Two spare flops were added to release 1.1's legalized database in the
placer, one with its clock pin on the tie net and one on the core clock
net, and the constraints of ``hr`` were read:

.. code-block:: text

   Warning: There is 1 unclocked register/latch pin.
     spare_test_tied/CLK
   Warning: There are 2 unconstrained endpoints.
     ck_out
     u_clock_reset.u_core_rst_sync.stage1$_DFF_P_/D

The two unconstrained endpoints are those of release 1.1, which the flow
takes as bounded (a maximum delay and the forwarded clock). The tied flop
adds an unclocked register pin, which stops the flow's log check and
which the sign-off command's ``constrained`` check counts. The joined flop
adds nothing, and ``report_checks -unconstrained`` finds no path into
either. So every spare flop's clock pin is on the core clock net at global
placement, and the tree builder took all 126 as sinks of their nearest
leaves (126 spare flops on ``clknet_leaf_*`` nets in the routed DEF).

Results
-------

================================  =============  ===============
figure                            release 1.1    with spares
================================  =============  ===============
setup at placement, ``hr``        +54.3 ps       +54.0 ps
cell area at placement            36,218 um2     36,393 um2
setup after the tree and repair   +35.4 ps       +21.8 ps
setup at the finish (flow)        +76.0 ps       +22.8 ps
hold at the finish (flow)         +10.0 ps       +8.8 ps
core registers on the tree        21,110         21,236
skew, ``hr`` SS                   51.9 ps        33.6 ps
insertion, ``hr`` SS              325.6 ps       320.3 ps
tree power, ``lr`` against ``hr``  0.507          0.506
routed cells                      99,461         101,512
router markers                    0              0
================================  =============  ===============

The routed layout holds 100,000 logic cells and 1,512 spares (1.49%).
Every register of the legalized layout is within 23.9 um of a cluster
(``u_cbuf.g_macro[1].u_sram.rdata[202]``, from cluster 14). The tree,
the ECO round and the finish each counted 1,512 spares with every spare
and tie net still held. Tree power rose in both modes (7.674 mW in ``hr``
and 3.886 mW in ``lr``, against 7.258 and 3.677) with the spare flops'
clock pins and the larger tree, and the ratio stayed at 0.506.

Sign-off checks
---------------

``signoff run signoff/cerknica_dsc.toml --only slack,electrical,equiv,rtl``
ran on the routed layout with ``-j 4``, so that it and the tree power
check together kept to six threads:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  rtl          7 of 7 items passed, 1223 s
           note: not a full proof: 1 of 70514 compare points rest on 20000 random cycles (u_regs.used_chunk_beats[2])
   PASS  electrical   19 of 19 items passed, 3240 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 3245 s
   figures: period_ns=1.25 setup_slack_ns=0.03805 hold_slack_ns=0.008105

Equivalence proved 22,757 next states and the clocks of 22,755 registers,
the same counts as in release 1.1, so the 126 spare flops, which reach no
output, neither failed nor entered the comparison.
Setup in ``hr`` at SS fell from +83.2 to +38.1 ps. The worst path now runs
from lane 1's ``u_ich.history_cg[0]`` to its ``u_recon.s5_prediction[23]``,
where release 1.1's ran through the colour conversion of lane 2's output.
Hold at FF is +8.1 ps (release 1.1 +9.1 ps), from the ingress write data
into the compressed buffer.

Open
----

* Setup fell by 45 ps at sign-off (+38.1 against +83.2 ps) and by 14 ps
  after the tree, while placement stayed at +54 ps. Only the worst path
  was read, and the cause of the loss is not known.
* Clusters 9 and 10 came out 0.2 um apart at the foot of the compressed
  buffer, because two centres snapped onto the same register. A later
  commit sends such a centre to the bin farthest from the others. On its
  ``make flow-ci`` run the closest clusters are 5.9 um apart and the
  farthest register is still 23.9 um from a cluster. ``floorplan-check``
  passed with both self-tests, ``make check-scan`` shifted every chain with
  the 126 spare flops in none, and ``make equivalence`` proved the
  legalized netlist equal to the RTL. That layout was not routed.
* The whole sign-off, the hand-off views and their read-back, the scan
  shift simulation, the four-state reset and the rate change were not run
  on this layout.
