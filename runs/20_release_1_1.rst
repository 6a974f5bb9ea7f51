Release 1.1
===========

Release 1.1 is commit 084c896. Its RTL, constraints, sign-off
configuration and layout scripts are those of commit 24fa3b1, whose layout
had the whole sign-off with ``--record`` (run record "Clock gating
(release 1.1)"). The commits between the two add run records, documents,
the text of the open item and the recorded figures only.

We cloned the commit into a fresh folder, linked ``build`` to an empty
cache folder and ran ``make signoff SIGNOFF_FLAGS=--release``. The run
started at 01:08 and ended at 04:26. It rebuilt every stage from synthesis
to GDS in 9 minutes and the hand-off views by 01:25, ran ``signoff run
signoff/cerknica_dsc.toml -j 6 --release``, read the hand-off views back
and ran every own check on the rebuilt layout. With ``--release`` the
command runs every check, applies its release bars and compares its
figures with ``runs/signoff.csv``. As for release 1.0, the command was not
run a second time without the release bars at this commit.

The routed DEF, the final netlist and the placed and legalized DEF and
netlist of this run have the same MD5 sums as those of the layout in run
record "Clock gating (release 1.1)", which was built in another folder from
commit 24fa3b1, so the flow repeated exactly from a clean checkout. The
picture drawn from the release DEF with ``flow/routed_picture.tcl`` and
reduced as ``make routed-picture`` does has the same pixels as the
committed one (0 of 472,000 pixels differ), so the committed picture
stands. It was drawn outside the release checkout, so that the run's
folder kept its committed files.

.. image:: cerknica_dsc_routed_1_1.png

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  structure    7 of 7 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  grid         7 of 7 items passed, 567 s
   PASS  crossings    19 of 19 items passed, 575 s
   PASS  placement    4 of 4 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 2041 s
   PASS  rtl          7 of 7 items passed, 2079 s
   PASS  macros       11 of 11 items passed, 3047 s
   PASS  mutants      2 of 2 items passed, 3768 s
   PASS  drc          3 of 3 items passed, 3804 s
   PASS  power        7 of 7 items passed, 4018 s
   PASS  ir           2 of 2 items passed, 4789 s
   PASS  parasitics   3 of 3 items passed, 5102 s
   PASS  electrical   19 of 19 items passed, 5102 s
   PASS  slack        72 of 72 items passed, 5112 s
   PASS  corners      14 of 14 items passed, 5112 s
   PASS  routing      6 of 6 items passed, 5191 s
   PASS  exceptions   3 of 3 items passed, 8905 s
   PASS  constrained  26 of 26 items passed, 8907 s
   PASS  clocks       27 of 27 items passed, 8907 s
   PASS  sdc          33 of 33 items passed, 8908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cerknica_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's 17 recorded figures with
``runs/signoff.csv``, which the whole sign-off of run record "Clock gating
(release 1.1)" wrote, and every figure equalled its recorded value, for
example ``setup_slack_ns`` 0.083178, ``hold_slack_ns`` 0.009129,
``power_mw`` 65.23, ``logic_power_mw`` 23.856, ``synth_cells`` 78693 and
``wire_length_um`` 1.1761e+06 (recorded 1.1762e+06, within its bar). The
goals passed: 2,295 and 1,147 Mpix/s, a die of 70,260 um2 against 70,300,
and 23.856 mW of logic power against 28.6.

The command's notes are those of the recorded run:

* DRC ran on 148 of the die's 736 windows, and 85,132 markers in 13 rules
  that stock blocks also break are not judged.
* LVS traced metal and vias to the cells' pins with no device extraction,
  and took the SRAM macros as black boxes.
* Equivalence held ``scan_en`` at 0 and left the scan outputs out, and one
  of 70,514 compare points (``u_regs.used_chunk_beats[1]``) rests on 20,000
  random cycles.
* Mutants: 28 of 30 caught and 20 of 20 in control. The survivors are 3,
  bit 6 of ``line + 12'd1`` in the lane's line count, and 15, bit 6 of
  ``blue`` at the input of the lane output's ``value > 4095``. Neither can
  be seen at a port (README, "Status").
* Paths, power and IR drop through the SRAM macros rest on their
  typical-only views and are estimates; activity for power comes from a
  run without cell delays, so glitch power is left out.

The worst setup path in ``hr`` at SS (+83.2 ps) runs from the lane output's
``convert_t[0]`` in lane 2 to its ``pix_data[26]``, through a chain of 14
full adders of the colour conversion. Neither end sits behind a gate that
release 1.1 added; the path was read in the command's setup report of this
layout, and its cause was not worked on, since it meets.

Against the README
------------------

The README's status table took its figures from the recorded run of
24fa3b1. This run gave the same figure for every row that the command
measures:

==========================================  ==================  ==================
figure                                      recorded run        release 1.1
==========================================  ==================  ==================
setup, ``hr`` SS                            +83.2 ps            +83.2 ps
setup, ``lr`` SS                            +657.9 ps           +657.9 ps
hold, FF (every mode)                       +9.1 ps             +9.1 ps
hold, SS                                    +27.4 ps            +27.4 ps
pulse width, SS                             +529.8 ps           +529.8 ps
power (``workload``, TT)                    65.23 mW            65.23 mW
logic power, goal 28.6 mW                   23.856 mW           23.856 mW
IR drop, VDD / VSS                          0.63 / 0.62%        0.63 / 0.62%
die area, goal 70,300 um2                   70,260 um2          70,260 um2
cells after synthesis                       78,693              78,693
routed cells                                99,461              99,461
cell area (sign-off)                        16,384 um2          16,384 um2
wire length                                 1.176 m             1.176 m
line and branch coverage                    99.86 / 99.68%      99.86 / 99.68%
mutants, all / control                      28 of 30, 20 of 20  28 of 30, 20 of 20
gate simulation                             24 of 24            24 of 24
==========================================  ==================  ==================

Hand-off views and own checks
-----------------------------

``make handoff-readback`` read every view back and ended with HANDOFF
READBACK PASS: 398 signal pins in the abstract and the GDS, 26 M7 bands
with no shape in them, eight SRAM macros, six timing models and the three
modes' constraints. The hand-off constraints gave +77.6 ps of setup in
``hr`` and +27.6 ps of hold at SS with the hand-off SPEF in the plain timer,
timed as the block's own constraints are. The own checks gave the figures
of the recorded layout:

========================================  ==========================================  ===========
check                                     result                                      limit
========================================  ==========================================  ===========
core skew, SS and FF                      51.9 ps and 47.6 ps                         80 ps
insertion, ``hr`` and ``lr`` at SS        325.6 ps and 324.4 ps; latest sink          350 ps
                                          ``g_lane[0].u_lane.u_ich.history_y[378]``
tree power, ``lr`` against ``hr`` (TT)    **0.507** with the ``workload`` runs'       0.5, missed
                                          activity (3.677 and 7.258 mW), 0.521
                                          with propagated activity
rate change, RTL and netlist              6.62 and 6.66 ``ck_lp`` cycles, shortest    12 cycles,
                                          ``ck_out`` pulse 625 ps, 30,720 of 30,720   600 ps
                                          pixels, none lost, repeated or changed
scan shift                                8 of 8 chains, 22,717 flops, core chains    every chain
                                          of 3,515 to 3,525
four-state reset                          no unknown sample, RTL and netlist, three   none
                                          modes
SLVT share                                3.6% (3,580 of 99,461 cells)                28%
M7 reservation                            no shape in a band, 1,664 of 4,887          a third
                                          tracks (34.0%)
========================================  ==========================================  ===========

The sign-off command's part took 8,908 s, against 10,518 s for release
1.0, and the whole target 3 hours and 18 minutes.

``make signoff`` ended with exit status 2, because the tree power check
fails, as it has on every layout. The item stays open in
``signoff/pending``, so the design is not signed off, and release 1.1 is
handed over from this layout with that item open.
