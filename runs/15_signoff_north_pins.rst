Whole sign-off of the north-pin layout
======================================

The north-pin layout has the core clock pins on the north edge above the
clock switch, each fed to the switch through one buffer (run record "North
clock pins"). It was built in ``build/flow`` by the back-end stages of
commit 1cb47e8, from the placement of the same floorplan, with the frozen
RTL. Nothing wrote to ``build/flow`` during the run. We then ran
``signoff run signoff/cerknica_dsc.toml -j 6 --record`` at commit 3f6e9fd,
whose layout scripts, constraints, RTL and configuration equal those of
1cb47e8, and whose testbench holds the tests for the surviving mutants. The
run covered ``hr``, ``lr`` and ``shift`` at SS, TT and FF, with the locked
die-area goal. It started at 05:58 and ended at 08:51 with SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. With ``--record`` it wrote its 16 main figures to
``runs/signoff.csv``.

.. image:: cerknica_dsc_routed_1_0.png

Flow
----

========================  =================================
figure                    north-pin layout
========================  =================================
cells                     105,034
cell area                 38,217 um2 with macros and taps
global route overflow     0 (20.5% of the resources used)
router markers            0, antenna faults 0
setup, flow's own timing  +127.3 ps (``hr``, SS)
hold, flow's own timing   +11.8 ps
``ck_out`` at the tree    334.0 ps, its 158 registers 328.2 ps
========================  =================================

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  structure    7 of 7 items passed, 141 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  placement    4 of 4 items passed, 392 s
   PASS  grid         7 of 7 items passed, 519 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  crossings    19 of 19 items passed, 997 s
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  gatesim      24 of 24 items passed, 2062 s
   PASS  macros       11 of 11 items passed, 2094 s
   PASS  rtl          7 of 7 items passed, 2169 s
   PASS  power        7 of 7 items passed, 3681 s
   PASS  mutants      2 of 2 items passed, 4271 s
   PASS  drc          3 of 3 items passed, 4633 s
   PASS  parasitics   3 of 3 items passed, 5636 s
   PASS  electrical   19 of 19 items passed, 5636 s
   PASS  slack        72 of 72 items passed, 5648 s
   PASS  corners      14 of 14 items passed, 5648 s
   PASS  ir           2 of 2 items passed, 5847 s
   PASS  routing      6 of 6 items passed, 8691 s
   PASS  exceptions   3 of 3 items passed, 9916 s
   PASS  constrained  26 of 26 items passed, 9917 s
   PASS  clocks       27 of 27 items passed, 9917 s
   PASS  sdc          33 of 33 items passed, 9917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cerknica_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the third layout
------------------------

=========================================  ==================  ==================
figure                                     third layout        north-pin layout
=========================================  ==================  ==================
setup, ``hr`` SS                           +156.4 ps           +136.5 ps
setup, ``lr`` SS                           +627.5 ps           +646.3 ps
setup, ``shift`` SS                        +713.1 ps           +646.3 ps
hold, FF (every mode)                      +7.7 ps             +11.7 ps
hold, ``hr`` SS                            +33.3 ps            +35.0 ps
hold, ``shift`` SS                         +15.9 ps            +35.2 ps
insertion at SS, ``hr`` / ``lr``           374.7 / 374.6 ps    332.1 / 332.2 ps
skew at SS / FF                            36.7 / 27.4 ps      28.4 / 28.5 ps
routed cells                               102,722             105,034
cell area (sign-off)                       16,827 um2          16,996 um2
wire length                                1.224 m             1.248 m
power (``workload``, TT)                   76.6 mW             76.6 mW
IR drop, VDD / VSS                         0.60 / 0.66%        0.64 / 0.60%
die area, goal 70,300 um2                  70,260 um2          70,260 um2
mutants, all / control                     26 of 30, 19 of 20  29 of 30, 20 of 20
line and branch coverage                   99.86 / 99.68%      99.86 / 99.68%
=========================================  ==================  ==================

Slack is the worst of each mode and corner in the run's own timing reports.
The worst setup path in ``hr`` at SS now ends at
``g_lane[1].u_lane.u_recon.fullness[6]``, and the worst hold at FF is still
the write data of a compressed-buffer macro, whose view is typical only, so
that figure is an estimate. Setup in ``hr`` is 20 ps lower than in the
third layout. The clock arrives about 42 ps earlier at every register, so
the change lies in the data paths of the new placement. In ``lr`` and
``shift`` the worst setup path ends at the enable of the switch's ``ck_hr``
gate.
The pulse-width items pass in every mode and corner, with at least
531.5 ps at SS.

The run's notes say what it left out or estimated:

* DRC ran on 148 of the die's 736 windows, and 81,515 markers in 15 rules
  that stock blocks also break were not judged.
* LVS traced metal and vias to the cells' pins with no device extraction,
  and took the SRAM macros as black boxes with their LEF pins.
* Equivalence was compared with ``scan_en`` at 0 and without the scan
  outputs, and 1 of 70,490 compare points
  (``u_regs.used_chunk_beats[1]``) rests on 20,000 random cycles rather than
  a proof.
* Macro power and timing come from typical-only views, so IR drop, power
  and paths through the macros are estimates. IR drop is static with ideal
  supplies on the 25 M7 pin shapes of each rail.
* Nets with a non-default rule were held to the LEF's spacing, not to the
  rule's.
* Mutant 4 survives, the line field of lane 2's saved context, which
  reaches no port (run record "Tests for the surviving mutants").

Own checks on the same layout
-----------------------------

========================================  ==========================================  ===========
check                                     result                                      limit
========================================  ==========================================  ===========
core skew, SS and FF                      28.4 ps and 28.5 ps                         80 ps
insertion, ``hr`` and ``lr`` at SS        332.1 ps and 332.2 ps                       350 ps
tree power, ``lr`` against ``hr`` (TT)    0.511 (6.272 and 12.278 mW)                 0.5, missed
scan shift                                8 of 8 chains, 22,709 flops                 every chain
four-state reset                          no unknown control output, RTL and          none
                                          netlist, three modes
SLVT share                                4.8% (5,066 of 105,034 cells)               28%
M7 reservation                            no shape in a band, 1,664 of 4,887          a third
                                          tracks (34.0%)
floorplan                                 clock pins north in one M7 gap, every pin   as the
                                          on its side                                 specification
rate change, RTL and netlist              6.62 and 6.66 ``ck_lp`` cycles, shortest    12 cycles,
                                          ``ck_out`` pulse 625 ps, no pixel lost      600 ps
hand-off read-back                        every view, both modes' models              pass
========================================  ==========================================  ===========

The scan shift check first failed on this layout (``chain 7 (bus) has flops
clocked from {'other': 505, 'bus': 32}``). The tree builder had copied the
fabric domain's test mux next to its registers, and the check knew the mux
by its own name only. It now takes a copy that is the same AO22 function on
``hclk`` and ``scan_clk``, and it still fails on a netlist whose copy lost
its ``scan_clk`` input. Tree power stays open with its cause in
``signoff/pending``.
