Release 1.0
===========

Release 1.0 is commit 6823597. Its RTL, constraints, sign-off
configuration and the scripts that build the layout are those of the
north-pin layout (run records "North clock pins" and "Whole sign-off of the
north-pin layout"), and its testbench differs from that layout's only in
the ``linestore`` case, which now takes 639-pixel slices. The scripts of
the hand-off views, their read-back and the scan shift check have changed
since that sign-off.

We cloned the commit into a fresh folder, linked ``build`` to an empty
cache folder and ran ``make signoff SIGNOFF_FLAGS=--release``. The run
started at 11:16 and ended at 15:03. It rebuilt every stage from synthesis
to GDS and the hand-off views, ran ``signoff run signoff/cerknica_dsc.toml
-j 6 --release``, read the hand-off views back and ran every own check on
the rebuilt layout. With ``--release`` the command runs every check,
applies its release bars and compares its figures with
``runs/signoff.csv``. We ran the release bars inside this one ``make
signoff`` rather than run the command twice, because a whole run takes
three hours. The command was not run without the release bars at this
commit. It last ran without them, and with ``--record``, on the same layout
in the run of record "Whole sign-off of the north-pin layout", built by the
back-end stages rather than by ``make signoff``.

Earlier starts
--------------

Three earlier starts of the same target did not finish. The first was
stopped during the hand-off views to pin the command at six cores, since by
default it takes every core, which risks the machine's memory at this size.
The second was cut off when the machine restarted. The third, at commit
4173350, was stopped during the hand-off views after 11 minutes, when the
line-store case was found not to tell the word rule from a pixel count
(``linestore`` took 642-pixel slices, over 7,680 pixels as well as over
1,280 words). The release commit carries the new case. The third start and
this run rebuilt the final netlist, SPEF and DEF with the same MD5 sums, so
the flow repeats exactly from a clean checkout. The picture drawn from the
release DEF by ``make routed-picture`` has the same pixels as the committed
one (0 of 472,000 pixels differ), so the committed picture stands.

.. image:: cerknica_dsc_routed_1_0.png

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  structure    7 of 7 items passed, 135 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  crossings    19 of 19 items passed, 675 s
   PASS  lvs          7 of 7 items passed, 1107 s
   PASS  gatesim      24 of 24 items passed, 1918 s
   PASS  placement    4 of 4 items passed, 2081 s
   PASS  rtl          7 of 7 items passed, 2186 s
   PASS  grid         7 of 7 items passed, 2923 s
   PASS  mutants      2 of 2 items passed, 4045 s
   PASS  drc          3 of 3 items passed, 4348 s
   PASS  power        7 of 7 items passed, 4895 s
   PASS  macros       11 of 11 items passed, 5269 s
   PASS  electrical   19 of 19 items passed, 5312 s
   PASS  parasitics   3 of 3 items passed, 5322 s
   PASS  slack        72 of 72 items passed, 5340 s
   PASS  corners      14 of 14 items passed, 5344 s
   PASS  ir           2 of 2 items passed, 5588 s
   PASS  routing      6 of 6 items passed, 8698 s
   PASS  exceptions   3 of 3 items passed, 10515 s
   PASS  constrained  26 of 26 items passed, 10516 s
   PASS  clocks       27 of 27 items passed, 10516 s
   PASS  sdc          33 of 33 items passed, 10518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cerknica_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's 16 recorded figures with
``runs/signoff.csv``, which the whole sign-off of the north-pin layout
wrote, and every figure was equal to its recorded value (for example
``setup_slack_ns`` 0.13649, ``hold_slack_ns`` 0.011692, ``power_mw`` 76.6,
``wire_length_um`` 1.2479e+06, ``synth_cells`` 84616). The notes are those
of that run: DRC on 148 of 736 windows with 81,515 markers in 15 rules that
stock blocks also break left unjudged, LVS without device extraction and
with the SRAM macros as black boxes, equivalence with ``scan_en`` at 0 and
one compare point on random cycles, mutant 4 surviving, and macro timing,
power and IR drop from typical-only views, which makes them estimates.

Against the north-pin layout
----------------------------

=========================================  ==================  ==================
figure                                     north-pin layout    release 1.0
=========================================  ==================  ==================
setup, ``hr`` SS                           +136.5 ps           +136.5 ps
setup, ``lr`` and ``shift`` SS             +646.3 ps           +646.3 ps
hold, FF (every mode)                      +11.7 ps            +11.7 ps
hold, ``hr`` SS                            +35.0 ps            +35.0 ps
routed cells                               105,034             105,034
cell area (sign-off)                       16,996 um2          16,996 um2
wire length                                1.248 m             1.248 m
power (``workload``, TT)                   76.6 mW             76.6 mW
IR drop, VDD / VSS                         0.64 / 0.60%        0.64 / 0.60%
die area, goal 70,300 um2                  70,260 um2          70,260 um2
mutants, all / control                     29 of 30, 20 of 20  29 of 30, 20 of 20
line and branch coverage                   99.86 / 99.68%      99.86 / 99.68%
=========================================  ==================  ==================

Hand-off views and own checks
-----------------------------

``make handoff-readback`` read every view back and ended with HANDOFF
READBACK PASS. The own checks gave the figures of the north-pin layout:

========================================  ==========================================  ===========
check                                     result                                      limit
========================================  ==========================================  ===========
core skew, SS and FF                      28.4 ps and 28.5 ps                         80 ps
insertion, ``hr`` and ``lr`` at SS        332.1 ps and 332.2 ps                       350 ps
tree power, ``lr`` against ``hr`` (TT)    0.511 (6.272 and 12.278 mW)                 0.5, missed
rate change, RTL and netlist              6.62 and 6.66 ``ck_lp`` cycles, shortest    12 cycles,
                                          ``ck_out`` pulse 625 ps, 30,720 of 30,720   600 ps
                                          pixels, none lost, repeated or changed
scan shift                                8 of 8 chains, 22,709 flops                 every chain
four-state reset                          no unknown sample, RTL and netlist, three   none
                                          modes
SLVT share                                4.8% (5,066 of 105,034 cells)               28%
M7 reservation                            no shape in a band, 1,664 of 4,887          a third
                                          tracks (34.0%)
========================================  ==========================================  ===========

The sign-off command's part took 10,518 s, of which the routing check
alone ended at 8,698 s.

``make signoff`` ended with exit status 2, because the tree power check
fails, as it has on every layout. The item stays open in
``signoff/pending`` (run record "Tree power with the workload's enable
activity"), so the design is not signed off, and release 1.0 is handed over
from this layout with that item open.
