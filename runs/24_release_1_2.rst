Release 1.2
===========

Release 1.2 is commit 0ffd230. Its RTL, constraints, sign-off
configuration and layout scripts are those of commit d49259d, whose layout
had the whole sign-off with ``--record`` (run record "Tape-out preparation
(release 1.2)"). The commits between the two add the design review's rows,
run records, documents, the text of the open item and the recorded figures
only.

We cloned the commit into a fresh folder, linked ``build`` to an empty
cache folder and ran ``make signoff SIGNOFF_FLAGS=--release``. The run
started at 14:38 and ended at 16:20. It rebuilt every stage from synthesis
to GDS and the hand-off views, ran ``signoff run signoff/cerknica_dsc.toml
-j 6 --release``, read the hand-off views back and ran every own check on
the rebuilt layout. The command was not run a second time without the
release bars at this commit.

The routed DEF, the final netlist and the legalized DEF and netlist of
this run have the same MD5 sums as those of the recorded layout, which was
built in another folder, so the flow repeated exactly from a clean
checkout. The GDS files differ in their MD5 sums; what differs in them was
not read. The layout picture of the run record "Tape-out preparation
(release 1.2)" was drawn from the recorded DEF, which equals this run's.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        19 of 19 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  rtl          6 of 6 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  power        7 of 7 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  ir           2 of 2 items passed, 2142 s
   PASS  electrical   19 of 19 items passed, 2364 s
   PASS  slack        72 of 72 items passed, 2369 s
   PASS  routing      6 of 6 items passed, 3562 s
   PASS  constrained  26 of 26 items passed, 4425 s
   PASS  sdc          33 of 33 items passed, 4426 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=78434 die_area_um2=70260 cell_area_um2=16620 wire_length_um=1.1857e+06
            power_mw=65.763 setup_slack_ns=0.1304 hold_slack_ns=0.0097 logic_power_mw=24.394
   SIGNOFF PASS cerknica_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(The other passing checks, size, structure, placement, grid, macros,
crossings, parasitics, corners, exceptions and clocks, are left out of the
excerpt.) The ``record`` check compared the run's figures with
``runs/signoff.csv``, which the recorded run wrote, and passed; the
figures printed equal those of the recorded run. The goals passed: 2,295
and 1,147 Mpix/s, a die of 70,260 um2 against 70,300, and 24.394 mW of
logic power against 24.4.

Hand-off views and own checks
-----------------------------

``make handoff-readback`` ended with HANDOFF READBACK PASS, with the nine
timing models of ``hr``, ``lr`` and ``shift``; the hand-off constraints of
``hr`` gave +123.6 ps of setup and +23.2 ps of hold at SS with the
hand-off SPEF. The own checks gave the figures of the recorded layout:

.. code-block:: text

   clock_tree: hr slow: latest 334.5 ps at u_linestore.g_macro[3].u_sram.rdata[82], skew 45.1 ps; hr fast: skew 43.6 ps
   clock_tree: lr slow: latest 332.4 ps, skew 45.1 ps
   tree power in hr: 7.467 mW with the workload activity (dynamic 7.388, leakage 0.080), 9.421 mW with propagated activity
   tree power in lr: 3.785 mW with the workload_lr activity (dynamic 3.705, leakage 0.080), 4.918 mW with propagated activity
   FAIL: tree power in lr is 0.507 of hr, over 0.5
   rate change rtl: slowest 6.62 ck_lp cycles (limit 12), shortest ck_out pulse 0.625 ns (limit 0.600), 0 lost, repeated or changed
   rate change netlist: slowest 6.66 ck_lp cycles (limit 12), shortest ck_out pulse 0.625 ns (limit 0.600), 0 lost, repeated or changed
   SCAN SHIFT PASS: 0 failures
   rtl and netlist, hr, lr, shift: 0 unknown samples, resets applied together and alone
   SLVT SHARE PASS: 4.55% of 101745 cells, limit 28%
   M7 RESERVATION PASS: 0 failures

The sign-off command's part took 4,426 s and the whole target 1 hour and
42 minutes.

``make signoff`` ended with exit status 2, because the tree power check
fails, as it has on every layout. The item stays open in
``signoff/pending``, so the design is not signed off, and release 1.2 is
handed over from this layout with that item open.
