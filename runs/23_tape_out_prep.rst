Tape-out preparation (release 1.2)
==================================

Release 1.2 changes three things against release 1.1 (commit 084c896) and
nothing else: logic with no effect at any port is removed, the layout gets
spare cells for metal-only changes, and the hand-off gets timing models of
scan shift. The floorplan, outline, pins (release 1.0's table), grid, M7
bands, constraints and clock structure are those of release 1.1.

This record covers the whole sign-off with ``--record`` of commit d49259d
(the commits after it up to this record change documents only).
We linked ``build`` to an empty cache folder and ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt every stage from synthesis to GDS
and the hand-off views, ran ``signoff run signoff/cerknica_dsc.toml -j 6
--record``, read the hand-off views back and ran every own check. The
sign-off command took 3,944 s and the whole target about 1 hour and
30 minutes. The floorplan check, ``make equivalence-release``, the
hand-off read-back's self-test and the self-test of the release
equivalence ran afterwards on the same build.

Logic with no effect at any port
--------------------------------

The run record "Search for logic without effect at the ports" traced every
field of every macro word on its own and found two groups, both in the
context store. Each was removed in its own commit, with the requirements'
rule that every cell serves the function as the reason:

=======  ==============================================================
commit   removed
=======  ==============================================================
2f06f2d  each lane's ``line`` and ``height`` registers and the next-line
         logic; the 12 context bits [100:89] that held the line are
         written as 0 and ignored on restore
108c381  bits [28:17] of parameter word 13 (the stream's height), which
         only the lane's line logic read; the context port loses its
         ``height`` input
9aa3ad5  bits [42:39] of parameter word 13 (the slice's slot), which no
         lane reads
=======  ==============================================================

The specification's context tables show the three fields as reserved.
Synthesis gave 78,434 cells and 22,647 registers, against 78,693 and
22,755 for release 1.1.

``make equivalence-release`` compares the RTL of 1.2 with that of 1.1 with
clock gates as enables. The lane and the scheduler are compared on their
own and are black boxes at the top. On the 1.1 side the three removed
fields are forced to 0 by patches that must each match exactly once, so
the expected result is "equal" everywhere:

.. code-block:: text

   release equivalence of dsc_lane: equal in 2 s
   release equivalence of dsc_sched: equal in 1 s
   release equivalence of cerknica_dsc: equal in 5 s

and the formal check of the read path passed its three properties. Its
self-test failed on each bad input, as it must: without the forced zeros
the lane differs at exactly the 12 removed bits (``12 points found to
differ: save_data[100] save_data[89] ... save_data[99]``), a wrong slot
gate differs at ``u_output.g_slot[0].u_gate.u_icg`` and
``g_slot[1].u_gate.u_icg``, the lane's ``scan_en`` at 1 differs at the
top's box pins, and a read gate one cycle early fails the read-path proof.

The mutant draw follows the RTL. In this run 29 of 30 mutants were caught
(96.7%) and 20 of 20 in control (release 1.1: 28 of 30 and 20 of 20).
Mutants 14 and 16 were set aside by the command's rule. The only survivor
is 15, ``blue[6]`` held at 0 in the lane output's clamp comparison
``value > 15'sd4095``, which cannot change any output (run record "Clock
gating (release 1.1)"). Release 1.1's survivor in the line field is gone
with the field.

Spare cells
-----------

The spares are made in the global placement stage, as the run record
"Spare cells (release 1.2)" describes: 63 clusters of 24 cells (4 NAND2x1,
4 NOR2x1, 4 INVx1, 2 AOI22x1, 2 OAI22x1, 2 XOR2x1, 2 BUFx2, 2 SDFHx1 and
2 TIELOx1, all RVT), 1,512 cells, every input tied low, every output open,
no spare flop on a scan chain, and every spare flop's clock pin on the core
clock net, so that the tree builder hangs it on its nearest leaf. A tied
clock pin would be an unclocked register, which the sign-off command's
``constrained`` check counts. The floorplan check of this build:

.. code-block:: text

   pass 1512 spares in 63 clusters: aoi22 126, buf 126, inv 252, nand2 252, nor2 252, oai22 126, sdfh 126, tielo 126, xor2 126
   pass farthest register u_regs.u_core.g_params[2].copy[40]$_DFF_P_ is 22.3 um from spare cluster 53 (at most 25 um), 22647 registers
   pass 126 tie nets, widest 24 inputs (at most 24)
   FLOORPLAN CHECK PASS: 0 failures

and its self-tests failed, as they must, on the layout without spares
(``FAIL the layout has no spare cells``) and on the layout without
cluster 61 (``FAIL farthest register u_ingress.tick_count[2]$_DFF_P_ is
45.5 um from spare cluster 46``). The tree, the ECO round and the finish
each counted 1,512 spares with no fault. The routed layout holds 100,233
logic cells and 1,512 spares (1.49% of 101,745). The closest two clusters,
47 and 50, lie 4.2 um apart on the east edge. The integration notes give
the cluster table that ``flow/spare_table.py`` wrote from the routed DEF.

The spare flops' clocks were decided by the flow's checks: no
unconstrained endpoint (sign-off ``constrained`` 26 of 26), skew and
insertion within their limits (below) and tree power in ``lr`` against
``hr`` not above release 1.1's 0.507. The ratio is 0.507 in both releases
(3.785 / 7.467 = 0.5069 here, 3.677 / 7.258 = 0.5066 in release 1.1), so
it holds at the three places that the bound gives, and is 0.0003 higher.

Scan-shift timing model
-----------------------

``make handoff`` wrote the ``shift`` models at SS, TT and FF, each in a
timer run of its own from the shift constraints, and ``make
handoff-readback`` read all nine models back:

.. code-block:: text

   readback timing shift ss: model cerknica_dsc_shift_ss, 398 pins, clock pins ck_hr, ck_lp, ck_out, scan_clk
   readback timing shift ss: PASS
   readback timing shift tt: PASS
   readback timing shift ff: PASS
   readback sdc shift handoff: worst setup 597.4 ps, worst hold 26.6 ps at SS with the hand-off SPEF
   HANDOFF READBACK PASS

The read-back checks the scan ports' budgets against ``scan_clk`` and that
no arc starts or ends at a functional port that shift holds constant.
``make handoff-readback-selftest`` on this build failed, as it must, on
the ``lr`` model without ``ck_lp`` arcs, the ``shift`` models with an arc
from a held port, without ``scan_out`` arcs and without a budget
reference, the ``hr`` model with an unreadable budget reference, and the
missing ``shift`` constraints.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  rtl          6 of 6 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 1726 s
           note: survivor 15 (all): rtl/dsc_lane_output.sv:140: g_lane[0].u_lane.u_output.blue[6] stuck at 0 in 'value > 15'sd4095', ...
   PASS  drc          3 of 3 items passed, 1739 s
           note: the deck ran on 148 of the die's 736 windows; --seed draws others
   PASS  power        7 of 7 items passed, 2026 s
   PASS  electrical   19 of 19 items passed, 2095 s
   PASS  slack        72 of 72 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  constrained  26 of 26 items passed, 3944 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=16620 wire_length_um=1.1857e+06 power_mw=65.763 period_ns=1.25
            setup_slack_ns=0.1304 hold_slack_ns=0.0097 ... logic_power_mw=24.394
   SIGNOFF PASS cerknica_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``logic_power_mw 24.394 (at most 24.4)``, ``die_area_um2
70260 (at most 70300)`` and the two throughputs. The logic's power meets
its goal by 0.006 mW. The run wrote ``runs/signoff.csv``.

The own checks, as ``make signoff`` ran them:

.. code-block:: text

   clock_tree: mode hr, corner slow: earliest 289.3 ps, latest 334.5 ps at u_linestore.g_macro[3].u_sram.rdata[82], skew 45.1 ps
   clock_tree: mode hr, corner fast: skew 43.6 ps
   clock_tree: mode lr, corner slow: latest 332.4 ps, skew 45.1 ps
   tree power in hr: 7.467 mW with the workload activity (dynamic 7.388, leakage 0.080), 9.421 mW with propagated activity
   tree power in lr: 3.785 mW with the workload_lr activity (dynamic 3.705, leakage 0.080), 4.918 mW with propagated activity
   FAIL: tree power in lr is 0.507 of hr, over 0.5
   rate change rtl: slowest 6.62 ck_lp cycles (limit 12), shortest ck_out pulse 0.625 ns (limit 0.600), 0 lost, repeated or changed
   rate change netlist: slowest 6.66 ck_lp cycles (limit 12), shortest ck_out pulse 0.625 ns (limit 0.600), 0 lost, repeated or changed
   pass 126 spare flops, none in a chain
   SCAN SHIFT PASS: 0 failures
   netlist hr, lr, shift: 0 unknown samples, resets applied together and alone
   SLVT SHARE PASS: 4.55% of 101745 cells, limit 28%   (spares 1512, counted like every other cell)
   M7 RESERVATION PASS: 0 failures

Every check passed but tree power, which stays open in
``signoff/pending``, so ``make signoff`` ended with exit status 2.

Before and after
----------------

Release 1.1's figures are those of its release run (run record "Release
1.1"). Cell area is the sign-off figure (standard cells); utilization is
standard cells, taps (266 um2) and macros (20,955 um2) over the core of
67,957 um2.

=================================  ====================  ====================
figure                             release 1.1           release 1.2
=================================  ====================  ====================
cells after synthesis              78,693                78,434
registers (logic)                  22,755                22,647
logic cells, routed                99,461                100,233
spare cells                        0                     1,512 (126 flops)
cell area (um2)                    16,384                16,620
utilization                        55.3%                 55.7%
wire length (um)                   1,176,145             1,185,680
setup, ``hr`` SS (ps)              +83.2                 +130.4
setup, ``lr`` SS (ps)              +657.9                +601.9
hold, FF (ps)                      +9.1                  +9.7
insertion, ``hr`` and ``lr`` SS    325.6, 324.4          334.5, 332.4
skew, SS and FF (ps)               51.9, 47.6            45.1, 43.6
latest sink                        ICH history           line-store read data
power_mw, TT (mW)                  65.2                  65.8
logic power (mW)                   23.86                 24.39
tree power ``hr``, ``lr`` (mW)     7.258, 3.677          7.467, 3.785
tree power, workload               0.507 (0.5066)        0.507 (0.5069)
tree power, propagated             0.521                 0.522
static IR drop, VDD and VSS        0.63%, 0.62%          0.70%, 0.66%
mutants, all and control           28 of 30, 20 of 20    29 of 30, 20 of 20
SLVT share                         3.6%                  4.55%
=================================  ====================  ====================

The removal took 108 registers and 259 synthesized cells away, and the
spares added 1,512 cells. The routed logic grew by 772 cells; which
stage added them was not broken down. The logic's power rose by
0.54 mW, of which 0.21 mW is the tree in ``hr``, which now also clocks
the 126 spare flops; the rest was not broken down.

The release review of 1.1 asked whether two things move:

* Skew fell from 51.9 to 45.1 ps at SS. The earliest sinks are still
  ungated output router registers (289.3 ps), and the latest is now a
  line-store read register behind its read gate (334.5 ps), where it was
  an ICH history register in release 1.1. Insertion rose by 8.9 ps to
  334.5 ps, within the 350 ps limit.
* The worst ``hr`` path is no longer the colour conversion's ripple chain
  (+83.2 ps in release 1.1). It now runs from lane 1's
  ``u_ich.history_co[1]`` to its ``u_recon.s5_prediction[21]`` at
  +130.4 ps. The conversion path's own slack in this layout was not read.

The first routed layout with spares (run record "Spare cells (release
1.2)") lost 45 ps of setup against release 1.1 at sign-off, on release
1.1's RTL and with two cluster centres on one register. This layout, with
the new RTL and separated clusters, gained 47 ps instead. Which of the two
changes moved setup was not measured, so the cause of the earlier loss
stays unknown.

Hold at SS is +24.1 ps, into a scan input of the lane output (``SI`` of
``u_output.g_slot[1].pixel[95]``), and at FF +9.7 ps, into the scan input
of a lane's save buffer.

.. image:: cerknica_dsc_routed_1_2.png

The layout picture marks the 63 spare clusters. It was drawn by ``make
routed-picture`` from the routed DEF of this run.

Open
----

* Tree power: 0.507 of ``hr`` against half, open in ``signoff/pending``.
* The release run from a clean checkout followed at commit 0ffd230 (run
  record "Release 1.2").
