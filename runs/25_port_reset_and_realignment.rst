Output reset, slice-line completion, realignment and the pulse floor
=====================================================================

This layout repairs four defects of release 1.2 at the output and in the
realignment, and restores the timing of the 600 ps pulse floor at the clock
switch. Floorplan, outline, pins, grid, M7 bands and clock structure are
those of release 1.2. The record covers ``make signoff
SIGNOFF_FLAGS=--record`` of commit c48aa13. Its layout stages had been
built earlier in the same build folder from the same committed inputs
(commit d4ecdda's flow, equal stamps) and were taken as built, and the GDS,
the hand-off views and the sign-off command ran afresh. The run was
stopped after 100 minutes, before it ended.

Defects and repairs
-------------------

Each defect has a test in the top-level testbench that fails on the RTL of
release 1.2 and passes on this one. The bench holds at most twelve runs,
so the tests are phases at the end of existing runs, and the four-lane
cases run on an RTL build with ``NUM_LANES`` = 4 (``make bench-lanes4``,
in CI).

=====================================  ===========================  ==============================================
defect                                 run that shows it            on release 1.2
=====================================  ===========================  ==============================================
ports from before a switch reset at    ``reset_core`` (switch       ``out_valid 010 during core reset`` at the
the first edge of the restarted clock  resets, from hr and lr)      first edge of the restarted clock
``out_credit_ready`` high after a      ``reset_core`` (short        ``out_credit_ready high during core reset``,
short core reset, credit wiped         pulses at four phases)       then the next picture never starts
slice-line with its last pixel still   ``credits +seed=3``;         ``S_LINES of stream 0 is 51, expected 52``,
in the lane never counted finished     ``inflight_shared``,         stream still busy after its disable
                                       ``inflight_random`` (4
                                       lanes)
drop or link reset discards whole      ``stall_drop`` (cuts a, b,   ``line 1 x 0: got tag 0xa1 ... expected tag
lines of an earlier picture            c); ``drop_whole`` (4        0x21``: line 1 of the whole picture is lost
                                       lanes)
=====================================  ===========================  ==============================================

* Output ports in reset: a reset synchronizer on the core clock, the port
  hold, is cleared by ``core_rst_n`` at once and gates ``out_valid`` and
  ``out_credit_ready``. It opens two edges after ``core_rst_n`` rises,
  when the registered reset has cleared the output registers. The pin to
  port path is bounded to one core cycle with the ports' output delay.
* Slice-line completion: each lane keeps up to four saved slice-lines
  with their slots, and matches last pixels and last line-store words to
  them in line order, so a lane may take new work while an earlier
  slice-line's last pixels are still in its output stage.
* Realignment: ingress reports the line at which the cut picture began,
  and the scheduler decodes the pictures before it on their credits before
  it finishes the cut line and flushes the slots.
* Pulse floor: the crossings out of the core started their exceptions at
  the core clock, which made the timer drop every pulse-width check of
  that clock, so nothing judged the 600 ps floor. They now start at the 83
  crossing registers by name, the timer checks the floor at all 21,277
  core register clock pins (42,554 checks with both phases), and ``make
  check-pulse-width`` times the switch output and the ``ck_out`` port
  buffer. The core test mux takes the switch clock at its ``A2`` input,
  whose arc delays a falling edge least against a rising one.

On release 1.2's layout with the corrected constraints, the timer found
the low phase 1.5 ps under the floor at five spare flops in ``hr`` at SS
(598.5 ps, 314 pins under 600 ps). Every buffer of the switch, test mux
and tree delays a falling edge 2 to 6 ps more than a rising one, so the
low phase loses about 22 ps from the source to the latest registers, and
the derates not removed by the timer's common-path credit take the rest.
In an experiment on the new layout, other sizes of the switch gates, the
feed buffer and the tree root moved the worst register by at most 1.6 ps,
and BUFx16f in place of every BUFx12f tree buffer made it 5.6 ps worse,
so none was taken.

Sign-off
--------

A first whole run on the same layout was stopped after its ``crossings``
check failed on the port hold, whose reset crossing had no entry, and its
``slack`` check found the pulse floor missed. The entry and a pending row
for the floor went in (commits 4c695ba to c48aa13), and ``signoff run
--only crossings`` on the same layout then passed 20 of 20 items. The
recorded run of c48aa13 gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 1035 s
   PASS  grid         7 of 7 items passed, 1712 s
   PASS  rtl          7 of 7 items passed, 2221 s
   PASS  gatesim      24 of 24 items passed, 2377 s
   PASS  placement    4 of 4 items passed, 2439 s
   PASS  power        7 of 7 items passed, 3109 s
   PASS  mutants      2 of 2 items passed, 4213 s
   PASS  drc          3 of 3 items passed, 4231 s
   PASS  crossings    20 of 20 items passed, 4364 s
   PASS  ir           2 of 2 items passed, 4670 s
   PASS  macros       11 of 11 items passed, 4671 s
   PASS  parasitics   3 of 3 items passed, 5253 s
   PASS  electrical   19 of 19 items passed, 5253 s
   OPEN  slack        71 of 72 items passed, 5266 s
           fail pulse_width/hr/SS: -0.000299 ns (at least 0), spare_c8_sdfh_0/CLK; 7 of 22914 endpoints miss, by 0.001623 ns in all [open: the low phase of the core clock is 599.70 ps against the 600 ps  ...
   PASS  corners      14 of 14 items passed, 5267 s

The checks ``constrained``, ``sdc``, ``exceptions``, ``clocks``, ``goals``
and ``record`` had not reported when the run was stopped, and the own
checks of ``make signoff`` had not started, so the verdict, the logic's
power against its goal, skew and insertion, tree power and the rate change
on the netlist of this run are not in this record. The worst paths in the
command's reports give setup +76.6 ps in ``hr`` and +578.9 ps in ``lr`` at
SS, and hold +11.0 ps at FF and +36.3 ps at SS; static IR drop is 0.58% on
VDD and 0.45% on VSS. Before these repairs, release 1.2 had +130.4 ps of
setup in ``hr``; the router's last report fell from +115.3 ps on the port
hold alone to +66.5 ps with the lane and realignment repairs, and which
paths they lengthened was not read.

After the recorded run
----------------------

A CI run of the same design found three faults in the project's own
files, mended in the commits after c48aa13:

* The bounds from ``core_rst_n`` to ``out_valid`` and ``out_credit_ready``
  matched no path (check ``exceptions``), because the timer does not trace
  a flop's asynchronous clear, and were removed.
* The locked limits name a mode ``capture`` for ``scan_clk``, which binds
  no mode of the block (check ``sdc``). The requirements give ``scan_clk``
  to scan shift only, so the limit is listed in ``signoff/pending`` and no
  mode was added.
* Scan chain 2 ended on ``u_regs.u_core.g_params[3].copy[33]``, whose D
  comes from a register on ``hclk``, which the scan shift check fails. The
  stitcher now makes the unit nearest the end that is not fed from another
  clock the last one.

The new chain order gave a new layout (commit 2757698, setup +111.9 ps
and hold +8.4 ps at the router's last report). On it we ran the flow, the
own checks and the crossings check. Scan shift, four-state reset, SLVT
share, M7 reservation and the clock tree check passed (skew 53.1 ps and
insertion 345.1 ps in ``hr`` at SS, against 80 and 350 ps); the pulse-width check failed in ``hr`` at
SS:

.. code-block:: text

   pulse_width: hr slow switch output (u_clock_reset.u_switch.u_output/Y): high 632.7 ps, low 616.5 ps, 11.2 ps of pessimism removed
   pulse_width: hr slow ck_out driver (output10647/Y): high 637.8 ps, low 606.7 ps, 46.7 ps of pessimism removed
   pulse_width: hr slow worst register u_linestore.g_macro[0].u_sram.rdata[212]$_DFF_P_/CLK (low): 597.69 ps against 600.00, slack -2.31 ps
   pulse_width: hr slow 222 register clock pins under the floor

Whole sign-off of the final layout
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 99259f7, from an empty
build folder, ended SIGNOFF FAIL after 8,770 s of the sign-off command:

.. code-block:: text

   OPEN  slack        71 of 72 items passed, 4391 s
           fail pulse_width/hr/SS: -0.003171 ns (at least 0), u_linestore.g_macro[0].u_sram.rdata[212]$_DFF_P_/CLK; 619 of 22914 endpoints miss, by 0.4326 ns in all [open: ...]
   OPEN  sdc          32 of 33 items passed, 8770 s
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] capture matches no mode [open: ...]
   FAIL  goals        3 of 4 items passed, 0 s
           fail logic_power_mw: 24.983 (at most 24.4)
   SIGNOFF FAIL cerknica_dsc (not signed off): 25 passed; failed: goals; open: slack, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: bench 19 of 19, equiv 6 of 6, gatesim 24 of
24, crossings 20 of 20, electrical 19 of 19, clocks 27 of 27, drc 3 of 3,
lvs 7 of 7, ir 2 of 2. The worst paths in its reports give setup
+123.8 ps in ``hr`` and +588.9 ps in ``lr`` at SS, and hold +7.0 ps at FF
and +26.7 ps at SS. Of the own checks that followed, the hand-off
read-back, rate change (6.62 ``ck_lp`` cycles on RTL, 6.66 on the
netlist), clock tree, scan shift, four-state reset, SLVT share and M7
reservation passed; tree power failed at 0.507 (3.856 of 7.612 mW), and
pulse width failed at 597.69 ps. The figures are in ``runs/signoff.csv``
as the run wrote them. The logic power rose 0.589 mW from release 1.2's
24.394 mW with 141 more registers from synthesis; by class it is 8.742 mW
in flops, 7.111 mW in the clock tree and 2.472 mW in repair buffers
(``flow/power_breakdown.py``).

No picture of this layout is kept; ``runs/cerknica_dsc_routed.png`` shows
the layout of the run record "Inverted upper tree", which has the same
floorplan, macros and grid.

Open
----

* The 600 ps floor of the low phase in ``hr`` at SS (``signoff/pending``).
* Tree power in ``lr`` against half of ``hr`` (``signoff/pending``).
* The capture-mode limit (``signoff/pending``).
* The logic power goal, failed at 24.983 mW against 24.4.
* ``make equivalence-release`` was not run. The Murphi models do not model
  the drain step of the realignment.
* The pulse floor is taken up in the run record "Inverted upper tree".
