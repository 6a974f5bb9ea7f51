Whole sign-off of the third layout
==================================

The third layout is the floorplan of commit df8a0ea, whose M7 bands start at
the die origin. ``make gds handoff`` rebuilt it in ``build/flow`` at commit
aa947e6 (flow, constraints and RTL as in df8a0ea, RTL of the freeze), and
nothing else wrote to that folder during the run. We then ran
``signoff run signoff/cerknica_dsc.toml -j 6 --record`` on it, in modes
``hr``, ``lr`` and ``shift`` at SS, TT and FF. The run started at 23:31 and
ended at 03:08 with SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. With
``--record`` the run wrote its 16 main figures to ``runs/signoff.csv``,
which later whole runs are compared with.

.. image:: cerknica_dsc_routed.png

Flow
----

========================  =================================
figure                    third layout
========================  =================================
cells                     102,722
cell area                 38,048 um2 (56% of the core)
global route overflow     0 (20.1% of the resources used)
router markers            0, antenna faults 0
setup, flow's own timing  +141.0 ps (``hr``, SS)
hold, flow's own timing   +8.2 ps (also in ``shift``)
``ck_out`` at the tree    358.7 ps, its 158 registers 359.4 ps
========================  =================================

Results
-------

The checks in the order the run printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        19 of 19 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc          33 of 33 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cerknica_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's notes say what it left out or estimated:

* DRC ran on 148 of the die's 736 windows, and 81,690 markers in 16 rules
  that stock blocks also break were not judged.
* LVS traced metal and vias to the cells' pins with no device extraction,
  and took the SRAM macros as black boxes with their LEF pins.
* Equivalence was compared with ``scan_en`` at 0 and without the scan
  outputs, and 3 of 70,490 compare points (register-block word counts) rest
  on 20,000 random cycles rather than a proof.
* Macro power and timing come from typical-only views, so IR drop, power
  and paths through the macros are estimates. IR drop is static with ideal
  supplies on the 25 M7 pin shapes of each rail.

Worst slack in the run's own timing reports (``timing/MODE/CORNER``), in ps:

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
     - +156.4
     - +347.6
     - +434.7
     - +33.3
     - +20.9
     - +7.7
   * - ``lr``
     - +627.5
     - +838.1
     - +900.6
     - +33.3
     - +20.9
     - +7.7
   * - ``shift``
     - +713.1
     - +838.1
     - +900.6
     - +15.9
     - +20.9
     - +7.7

The worst setup path in ``hr`` runs from the lane's history buffer into the
predictor (``u_ich.history_y`` to ``u_recon.s5_prediction``). The worst hold
path at FF ends on the write data of a compressed-buffer macro, whose view
is typical only, so that figure is an estimate. Static IR drop is 0.60% on
VDD and 0.66% on VSS (``ir``, 4.2 mV and 4.6 mV).

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - core skew, SS and FF
     - 36.7 ps and 27.4 ps
     - 80 ps
   * - insertion, ``hr`` and ``lr`` at SS
     - 374.7 ps and 374.6 ps
     - 350 ps, missed
   * - tree power, ``lr`` against ``hr`` (TT)
     - 0.510 (6.30 and 12.36 mW)
     - 0.5, missed
   * - scan shift
     - 8 of 8 chains, 22,709 flops
     - every chain
   * - four-state reset
     - no unknown control output, RTL and netlist, three modes
     - none
   * - SLVT share
     - 4.8% (4,885 of 102,722 cells)
     - 28%
   * - M7 reservation
     - no shape in a band, 1,664 of 4,887 tracks (34.0%)
     - a third
   * - rate change
     - 16.6 ns, shortest ``ck_out`` pulse 625 ps
     - 30 ns, 600 ps

The M7 share now meets its target, so that item of the previous record is
closed. Insertion and tree power stay open with the causes given in
``signoff/pending``.

Surviving mutants
-----------------

The mutants check passed (26 of 30 in all, 19 of 20 in control, against
85% and 70%), but five mutants of its draw survive the testbench. None has a
better test yet, so each stands here as a known gap of the bench:

* ``dsc_regs``, line count snapshot: ``count_request`` stuck at 0.
* ``dsc_lane``, lane 2: bit 6 of ``line + 1`` stuck at 1 in ``line_next``.
* ``dsc_reset_sync`` of the switch's ``ck_lp`` side: the first stage stuck
  at 1.
* ``dsc_lane_ich``, lane 2: the restore word compare inverted in
  ``restore_mask``.
* ``dsc_lane_ich``, lane 1 (control): ``restore`` stuck at 0 as the
  condition that holds unselected history bits during a restore.

Their causes have not been traced. The last two point at the history
restore of a context switch, whose result the bench may not observe.

Insertion path
--------------

The latest register at SS (late derate) is a lane's history register
behind a copied clock gate. Its clock takes 101 ps from the ``ck_hr`` pin
to the switch, 65 ps through the switch gate, the joining gate and the test
mux, and 209 ps through six levels of the tree, the copied gate included:

.. code-block:: text

   11.4    11.4 ^ ck_hr (in)
   27.4    38.8 ^ ck_hr_feed_buffer_0/Y (BUFx24_ASAP7_75t_SL)
   31.5    70.3 ^ ck_hr_feed_buffer_1/Y (BUFx12f_ASAP7_75t_SL)
   30.6   100.9 ^ ck_hr_feed_buffer_2/Y (BUFx12f_ASAP7_75t_SL)
   14.2   115.0 ^ u_clock_reset.u_switch.u_gate_hr.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
   18.5   133.5 ^ u_clock_reset.u_switch.u_output/Y (OR2x2_ASAP7_75t_SL)
   32.1   165.6 ^ u_clock_reset.u_core_mux/Y (AO22x1_ASAP7_75t_SL)
   28.0   193.6 ^ clkbuf_0_core_clk_root/Y (BUFx12f_ASAP7_75t_SL)
   ...
   37.2   343.7 ^ clone_3_g_lane_2__u_lane_u_ich_g_gate_2__u_gate_u_icg/GCLK (ICGx5_ASAP7_75t_SL)
   27.5   371.2 ^ clkbuf_leaf_20__024687_/Y (BUFx12f_ASAP7_75t_SL)
    3.4   374.7 ^ g_lane[2].u_lane.u_ich.history_cg[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

A larger test mux (AO22x2) was tried on the tree step alone, outside this
layout. The tree step sized the cell back to AO22x1, so the trial measured
nothing and was not kept. It is not counted among the attempts listed in
``signoff/pending``.
