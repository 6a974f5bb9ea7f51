Clock gating (release 1.1)
==========================

Release 1.1 puts a clock gate in front of each register group that the
power breakdown of release 1.0 showed loading in few cycles (run record
"Power breakdown of release 1.0"): the eight SRAM read registers, the
prefetch and line-buffer entries of every lane, the line buffer's previous
pixel and the two halves of its write word, the lane output's two hold
slots, and the core copy of the stream registers with the drop timeout,
the line counts and their snapshot. That adds 42 gates to the 44 of
release 1.0. The specification's section "Clock gating" lists every gate
and its enable. The testbench and its cases are those of release 1.0, and
``signoff lock`` passes on them.

RTL
---

Each change went in its own commit. Synthesis gave 78,693 cells against
84,616 in release 1.0, since each gate takes the place of a hold mux on
every bit of its group, and 22,755 registers (eight more, the SRAM
wrappers' ``read_done``). The testbench passed every run with the figures
of release 1.0 (2,295 and 1,147 Mpix/s, 16.56 ns rate change), as did the
unit and lane benches.

``make equivalence-release`` compares the RTL with that of release 1.0
(commit 6823597, taken from the history) unit by unit, with clock gates
taken as enables and ``scan_en`` held low. Each changed module is compared
with its 1.0 version, and the top is compared with those modules as boxes,
their new ``scan_en`` pin tied low on the 1.0 side. The SRAM wrappers are
compared with their read register on ``clk``, because in 1.0 it loaded on
every edge and the macro output is unknown after a cycle without a read. A
formal check of the line store, the compressed buffer and the context store
proves that ``rd_stage``, ``cb_rvalid`` and ``read_valid[2]`` are high only
in a cycle whose read register loaded at the edge before. On commit
b7e7ac1 every unit was equal (1 to 22 s each), the read-path check passed
in its three units, and the self-test saw a counterexample for a lane
output slot enabled on the other slot's load and a read-path failure for a
read gate opened one cycle early. That no logic other than the three
consumers samples the read data is taken from the RTL, not proved. A first
form of the check, one job on the whole design, gave no answer in 1,500 s.

Layout
------

The floorplan, outline, grid and M7 bands are those of release 1.0. The
first layout of the gated RTL missed insertion:

.. code-block:: text

   clock_tree: mode hr, corner slow, 21110 core registers on core_clk from ck_hr
     earliest 304.9 ps at u_ingress.u_fifo.rptr[1]$_SDFFE_PP0P_/CLK
     latest 358.8 ps at g_lane[1].u_lane.save_buffer[289]$_DFF_P_/CLK
     skew 53.9 ps, latest macro clock pin 342.3 ps
     feed 51.3 ps to u_gate_hr, switch and test mux 63.4 ps, tree 244.1 ps
   FAIL: insertion delay 375.2 ps from ck_lp is over 350.0 ps (lr, slow)

The tree step moves the switch cells to the register centre (175.7,
144.4 um), but the tree builder then moved the ``ck_hr`` gate, the OR gate
and the test mux to its root buffer at about (162, 120), 25 um off the
centre, so the feeds from the north pins grew by 9 ps. Repair also took the
``ck_lp`` gate back to RVT 4 um away, which cost 27 ps in ``lr``. With the
switch held (FIRM) at the centre, the builder still put its root buffer
28 um away, so the test mux drove that wire, and the switch cells stayed in
RVT: 377.7 ps. The tree step now swaps the switch cells to SLVT, holds them
and the test mux at the centre with ``dont_touch``, and moves the root
buffer beside the test mux. That layout gave 328.7 ps and 325.7 ps with
36.8 ps of skew.

Its pins were not those of release 1.0. The pin placer follows the cells,
and had moved 370 of the 398 signal pins, by up to 108 um, on the same
sides and in the same bands. The floorplan now places every pin from a
table of release 1.0's positions (``flow/pins_1_0.tsv``, written by
``flow/freeze_pins.py`` from that layout's DEF), and the routed DEF has all
398 pins at the position, layer and size of release 1.0. A whole sign-off
of the layout with the moved pins had passed lock, size, design, structure,
bench, coverage, equiv, lvs, rtl, placement, gatesim, crossings and grid
when it was stopped after 38 minutes to start the sign-off of the layout
with the frozen pins. The layout with the frozen pins gave:

.. code-block:: text

   clock_tree: mode hr, corner slow, 21110 core registers on core_clk from ck_hr
     earliest 273.6 ps at g_lane[2].u_lane.u_output.pix_data[17]$_DFFE_PP_/CLK
     latest 325.6 ps at g_lane[0].u_lane.u_ich.history_y[378]$_DFFE_PP_/CLK
     skew 51.9 ps, latest macro clock pin 315.6 ps
     feed 42.2 ps to u_gate_hr, switch and test mux 57.7 ps, tree 225.7 ps
   clock_tree: mode hr, corner slow, sinks of core_clk among registers and macros
     latest sink clock gates u_clock_reset.u_switch.u_gate_hr.u_icg (ICGx1_ASAP7_75t_SL), g_lane[0].u_lane.u_ich.g_gate[0].u_gate.u_icg (ICGx8DC_ASAP7_75t_SL)
   clock_tree: mode lr, corner slow, 21110 core registers on core_clk from ck_lp
     latest 324.4 ps at g_lane[0].u_lane.u_ich.history_y[378]$_DFFE_PP_/CLK
     skew 51.9 ps, latest macro clock pin 314.4 ps

In release 1.0 the latest sink was a line-store return register
(``u_linestore.g_return[2].held[217]``, 332.1 ps) behind a copy of the
return gate. The latest sink is now an ICH history register behind its
component's gate, and the earliest an ungated output register of a lane.
The tree builder made 712 gate copies and sized them itself, 349 in SLVT,
353 in LVT and 10 in RVT.

Setup at the gates' enables was read on the routed layout at SS in ``hr``.
The worst of the new gates are the output hold slots with 257.9 ps, then
the previous-pixel gate (318.3 ps) and the line-buffer write halves
(418.8 ps and 469.4 ps). The worst of all 712 gate copies is an ICH history
gate of release 1.0 with 200.0 ps.

Power
-----

The whole sign-off below gave ``power_mw`` 65.230 mW against 76.6 mW in
release 1.0, with the macros at 41.374 mW, so the logic takes 23.86 mW
against the goal of 28.6 mW and 35.19 mW in release 1.0. The layout with
the moved pins had given 65.381 mW and 24.05 mW in a run of the power and
crossings checks alone, and those checks passed the gated core copy of the
stream registers (19 of 19 crossings items). ``flow/power_breakdown.py``
split the instance reports of the two whole sign-offs:

=====================  ===========  ===========
class (mW)             release 1.0  release 1.1
=====================  ===========  ===========
flops                  14.636       8.510
clock tree             11.318       6.759
clock gates            0.294        0.724
combinational          5.735        5.491
repair buffers         3.052        2.238
leakage                1.182        1.164
logic                  35.185       23.856
macros                 41.415       41.374
=====================  ===========  ===========

=====================  ===========  ===========
unit (mW)              release 1.0  release 1.1
=====================  ===========  ===========
lane 0                 5.104        3.735
of it, parse           1.928        1.392
of it, line buffer     0.793        0.161
of it, output          0.406        0.210
line store             2.113        0.743
compressed buffer      1.048        0.520
scheduler              0.643        0.523
registers              0.550        0.177
ingress                0.666        0.692
output router          0.447        0.449
=====================  ===========  ===========

The saving of 11.3 mW is larger than the breakdown's estimate of
7.3 mW for these groups, because the tree lost 382 cells
(1,494 to 1,112) and the flops that still see every edge fell from
11,733 to 5,047. The macros' own clock pins were not gated.

Tree power in ``lr`` against ``hr`` (``make check-tree-power``, TT):

==========================  ==================  ==================
activity                    release 1.0         release 1.1
==========================  ==================  ==================
``workload`` runs (judged)  0.504 (11.401 mW    0.507 (7.258 mW
                            and 5.748 mW)       and 3.677 mW)
propagated                  0.511 (12.278 mW    0.521 (9.491 mW
                            and 6.272 mW)       and 4.941 mW)
tree cells                  1,563               1,658
==========================  ==================  ==================

The ratio rises, as design review row 22 expects: gating cuts the part that
scales with the selected clock in both modes while the 0.075 mW of leakage
stays, which moves the floor for equal work per cycle from 0.503 to 0.505.
The item stays open in ``signoff/pending``. The layout with the moved pins
gave 0.507 as well (7.252 mW and 3.675 mW).

Sign-off
--------

``signoff run signoff/cerknica_dsc.toml -j 6 --record`` ran from a clean
clone of commit 24fa3b1 on the layout that ``make final`` and ``make gds``
had built from the same commit, from 21:58 to 00:35 UTC:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  structure    7 of 7 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  placement    4 of 4 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  grid         7 of 7 items passed, 728 s
   PASS  lvs          7 of 7 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 2150 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   PASS  crossings    19 of 19 items passed, 2969 s
   PASS  power        7 of 7 items passed, 3658 s
   PASS  macros       11 of 11 items passed, 3704 s
   PASS  mutants      2 of 2 items passed, 4245 s
   PASS  drc          3 of 3 items passed, 4370 s
   PASS  ir           2 of 2 items passed, 4836 s
   PASS  parasitics   3 of 3 items passed, 5309 s
   PASS  electrical   19 of 19 items passed, 5309 s
   PASS  slack        72 of 72 items passed, 5321 s
   PASS  corners      14 of 14 items passed, 5321 s
   PASS  routing      6 of 6 items passed, 7495 s
   PASS  exceptions   3 of 3 items passed, 9414 s
   PASS  constrained  26 of 26 items passed, 9415 s
   PASS  clocks       27 of 27 items passed, 9416 s
   PASS  sdc          33 of 33 items passed, 9417 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_hr_mpix_per_s=2295 bench_lr_mpix_per_s=1147 bench_rate_change_ns=16.56 synth_cells=78693 die_area_um2=70260 core_area_um2=67957 cell_area_um2=16384 wire_length_um=1.1761e+06 power_mw=65.23 period_ns=1.25 setup_slack_ns=0.083178 hold_slack_ns=0.009129 timed_endpoints=1.4465e+05 exceptions=40 excepted_endpoints=5644 max_delays_ns=18.75 logic_power_mw=23.856
   SIGNOFF PASS cerknica_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on the same layout with the make targets of that
commit: ``check-clock-tree`` (above), ``check-tree-power`` (above, FAIL at
0.507 as the open item), ``check-scan`` (8 of 8 chains, 22,717 scan flops,
core chains of 3,515 to 3,525), ``check-xstate`` (no unknown sample on the
RTL or the netlist in any mode), ``check-slvt`` (3.60% of 99,461 cells),
``check-m7`` (no shape in a band), ``check-rate-change`` (6.62 ``ck_lp``
cycles on the RTL and 6.66 on the netlist, shortest pulse 625 ps, 30,720 of
30,720 pixels) and ``handoff`` with ``handoff-readback`` (HANDOFF READBACK
PASS). They were run one by one rather than by ``make signoff``, since the
layout was already built. The release run of ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout came later (run record
"Release 1.1").

=================================  ====================  ====================
figure                             release 1.0           release 1.1
=================================  ====================  ====================
power_mw, TT (mW)                  76.6                  65.2
logic power (mW)                   35.2                  23.9
setup, hr SS (ps)                  136.5                 83.2
setup, lr SS (ps)                  646.3                 657.9
hold, FF (ps)                      11.7                  9.1
insertion, hr and lr SS (ps)       332.1, 332.2          325.6, 324.4
skew, SS (ps)                      28.4                  51.9
latest sink                        line-store return     ICH history
tree power, workload               0.504                 0.507
tree power, propagated             0.511                 0.521
cells after synthesis              84,616                78,693
cells, routed                      105,034               99,461
registers                          22,747                22,755
cell area (um2)                    16,996                16,384
wire length (um)                   1,247,905             1,176,145
static IR drop, VDD                0.64%                 0.63%
=================================  ====================  ====================

Setup in ``hr`` at SS fell from 136.5 ps to 83.2 ps and still passes with
its 40 ps of uncertainty. Its worst path was not read for this record.

Two mutants of the draw survive. Survivor 3 is the line field of a lane's
saved context, numbered 4 in release 1.0's draw (run record "Tests for the
surviving mutants"). Survivor 15 holds bit 6 of ``blue`` at 0 at the input
of the comparison ``value > 15'sd4095`` in the lane output's clamp. The
clamp returns 0 for a negative value first, and for a value of 0 or more
the comparison depends on bits 12 and 13 alone, so the mutant cannot change
any output and no test can catch it. The clamp is that of release 1.0, and
the draw, which follows the RTL, picked this point only now.

.. image:: cerknica_dsc_routed_1_1.png
