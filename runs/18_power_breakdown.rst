Power breakdown of release 1.0
==============================

Release 1.0 takes 76.6 mW on the ``workload`` run at TT. The macros take
41.4 mW of it (18.9 mW from their views and 22.5 mW that the sign-off run
adds for them), so the logic takes 35.2 mW. Release 1.1 must bring the
logic to 28.6 mW or less with clock gates on register groups that hold
their value in most cycles. Before any RTL change we split the 1.0 power
by unit and by class, measured the load duty of each candidate group and
estimated what a gate in front of each group saves.

Every figure here is read from the release 1.0 sign-off run (run record
"Release 1.0"): its instance power report at TT with the ``workload``
activity, its ``power_mw`` and ``macro_power_mw`` figures, and the routed
netlist and SPEF of that build. The duties come from an RTL simulation of
commit 6823597.

How it was measured
-------------------

``flow/power_breakdown.py`` reads the instance power report, the routed
netlist, the SPEF and the TT Liberty files, and prints the tables below.
With the probe's log it also prints the gate estimate. It stops with
``FAIL`` on a report line it cannot parse, a figure missing from the
sign-off report, an instance absent from the netlist, a net missing from
the SPEF, a group that matches no flop, a group without a duty, and a
probe log without ``BENCH PASS``. We fed it a report with a cut line and a
probe log with the pass line removed, and it failed on both (exit 1).

.. code-block:: text

   python3 flow/power_breakdown.py --instances POWER/instances.tsv \
     --report SIGNOFF/report.json --netlist FLOW/cerknica_dsc.v \
     --spef FLOW/cerknica_dsc.spef --liberty TT_LIBERTY_FILES \
     --duty workload.log --goal 28.6

The clock tree is taken from the netlist, not from names. A cell belongs
to it when every load of its output is a clock pin, the ``ck_out`` port or
another tree cell. This gives 1,494 cells. All 1,483 cells with tree names
(``clkbuf_*``, the feed buffers and the test-mux copies) are among them.
The other 11 are the ``clkgate_enable*`` buffers, which carry
``scan_clk`` to the test-mux copies, and the input buffer of
``scan_clk``. Without the port rule the branch from the root to
``ck_out`` dropped out of the tree, so the port is listed. Repair buffers
are the cells named ``rebuffer*``, ``hold*``, ``load_slew*``,
``input*``, ``output*`` and ``scan_in_buffer*`` that the netlist does not
place in the tree.

Synthesis leaves the combinational cells with flat names. The script gives
each one the unit of the nearest named cell that it drives, walking back
through repair buffers. Cells that reach no named cell (1,928, 0.34 mW)
are listed as the top level.

The load duty is the share of core clock cycles in which a group's present
load condition is true. ``flow/load_duty_probe.sv`` is bound into the RTL
modules and counts them. The testbench was built with Verilator as the
testbench makefile builds it, with the probe file added, in a build folder
of its own, and run with ``+test=workload +period_ns=1.25``. The probe
follows the signal names of the 1.0 RTL. The run
passed (30,720 pixels checked, 0 mismatched) and counted 11,913 core
cycles. A macro read register loads every cycle today, so its duty is the
share of cycles after a read. Where a load condition would include the
synchronized core reset (a register with synchronous reset), the probe
counts the reset cycles too.

Power by class
--------------

=====================  ======  ==========  ==========
class                  cells   dynamic     share of
                               (mW)        the logic
=====================  ======  ==========  ==========
flops                  22,747  14.636      42%
clock tree             1,494   11.318      32%
combinational          61,588  5.735       16%
repair buffers         18,948  3.052       9%
clock gates            257     0.294       1%
leakage, all cells             1.182
=====================  ======  ==========  ==========

Of the flops, 11,733 see every edge (more than 0.5 uW each), with
12.598 mW. Nearly all flop power is clock-pin internal power (13.745 mW
internal against 0.890 mW switching).

Power by unit
-------------

The tree, the gates, the repair buffers and the macros are kept apart.

===============  ======  =========  =========  =============
unit             cells   total      flops      combinational
                         (mW)       (mW)       (mW)
===============  ======  =========  =========  =============
lane 0           19,210  5.104      3.358      1.746
 parse           5,738   1.928      1.170      0.759
 line buffer     2,072   0.793      0.753      0.040
 reconstruction  4,388   1.189      0.465      0.724
 ICH             2,877   0.593      0.486      0.107
 output          1,250   0.406      0.353      0.053
 rest            2,885   0.195      0.131      0.064
lane 1           19,173  4.917      3.287      1.630
lane 2           19,719  4.903      3.280      1.623
line store       4,973   1.975      1.705      0.270
compressed buf.  2,640   0.951      0.935      0.016
scheduler        6,429   0.639      0.621      0.019
registers        3,834   0.550      0.545      0.005
ingress          4,803   0.666      0.541      0.124
output router    1,538   0.447      0.357      0.090
clock and reset  98      0.025      0.019      0.006
top level        1,928   0.339                 0.339
clock tree       1,494   11.286
clock gates      257     0.303
repair buffers   18,948  3.080
macros (views)   8       18.915
===============  ======  =========  =========  =============

Lanes 1 and 2 split as lane 0 does, within 0.1 mW per unit.

Hot flops by register group
---------------------------

The largest groups of flops that see every edge, with bit indices taken
off and the lanes and macros summed:

==========================================  =====  =========
group                                       flops  power (mW)
==========================================  =====  =========
``u_linestore.g_macro[*].u_sram.rdata``     1,140  1.433
``g_lane[*].u_lane.u_parse.word_buffer``    1,536  1.398
``g_lane[*].u_lane.u_linebuf.word_buffer``  1,368  1.296
``g_lane[*].u_lane.u_parse.bits``           576    0.791
``g_lane[*].u_lane.u_output.hold_pixel``    684    0.658
``g_lane[*].u_lane.u_linebuf.ls_wr_data``   684    0.655
``u_cbuf.g_macro[*].u_sram.rdata``          512    0.629
``g_lane[*].u_lane.u_parse.candidate``      288    0.374
``g_lane[*].u_lane.u_parse.unit_window``    192    0.267
``u_regs.u_core.params``                    244    0.239
``g_lane[*].u_lane.u_parse.piece_data``     192    0.204
``u_ingress.head_data``                     128    0.139
``u_sched.u_ctx.u_sram.rdata``              128    0.132
``u_outrouter.out_pixel``                   108    0.124
``g_lane[*].u_lane.u_output.pix_data``      108    0.122
``g_lane[*].u_lane.u_linebuf.left_pixel``   114    0.109
==========================================  =====  =========

The parse window and piece registers (``bits``, ``candidate``,
``unit_window``, ``piece_data``) and the reconstruction stages load on every
unit or pixel and are not candidates. The output router's ``out_pixel``
(duty 0.85 to 0.89) and the lane's ``pix_data`` (0.89) load too often to
gain from a gate.

Gate candidates
---------------

The saving of a gate is estimated as the group's flop power times
(1 - duty), plus the power of the leaf buffers whose loads are all in the
group times (1 - duty), plus the share of the remaining leaf nets'
switching power that the group's clock pins carry, minus the new gates.
Where a group has several entries (``word_buffer[0]`` and ``[1]``, the
two output hold slots, the low and high halves of ``ls_wr_data``, one per
stream or slot), each entry gets its own gate and its own duty. The SPEF
holds wire capacitance only, so the pin capacitance of every load is added
from Liberty to get a leaf net's load. A new gate costs 1.18 uW, the mean
of the 257 gates in the report, and one copy is counted for every 11.9
flops, the mean fanout of the present copies. Duties below are per entry.

=====================================  =====  ======  ===============  =======  ======  =====  ======
group (x3: one per lane)               flops  power   load duty        stopped  leaf    moved  saving
                                              (mW)                     leaf     power   pins   (mW)
                                                                       buffers  (mW)
=====================================  =====  ======  ===============  =======  ======  =====  ======
prefetch word buffers (parse), x3      1,536  1.398   0.019 to 0.022   8        0.087   1,408  1.537
line-buffer word buffers, x3           1,368  1.296   0.054            27       0.285   936    1.487
output hold registers, x3              732    0.702   0.141 to 0.148   22       0.236   380    0.741
line-store write data, x3              684    0.655   0.141 to 0.148   1        0.011   668    0.583
slice parameters and base, x3          159    0.153   0.002            0        0       159    0.162
previous pixel (``left_pixel``), x3    114    0.108   0.107            0        0       114    0.102
line-store read registers, x5          1,140  1.433   0.064            23       0.225   879    1.578
compressed-buffer read registers, x2   512    0.629   0.062            10       0.101   370    0.695
context read register                  128    0.132   0.051            1        0.011   112    0.142
stream parameters, core copy           244    0.239   0.000            6        0.064   148    0.301
line counts                            64     0.062   0.000 to 0.003   0        0       64     0.064
count snapshot                         64     0.062   0.083            0        0       64     0.060
drop timeout                           16     0.016   0.010            0        0       16     0.016
credited line limits                   64     0.062   0.000 to 0.001   0        0       64     0.064
stream cursors                         124    0.120   0.000 to 0.003   0        0       124    0.128
slot streams                           32     0.031   0.000            0        0       32     0.034
lane commands                          15     0.013   0.005            0        0       15     0.014
parameter walk (context store)         28     0.027   0.004            0        0       28     0.029
ingress head                           131    0.143   0.242            1        0.011   115    0.118
compressed-buffer slot write pointers  192    0.175   0.008            6        0.063   96     0.215
**total**                              7,347  7.456                    105      1.094          **8.070**
=====================================  =====  ======  ===============  =======  ======  =====  ======

The parts of the total are:

* flops: 6.972 mW
* stopped leaf buffers: 0.966 mW
* pin load taken off the leaf nets that still toggle: 0.923 mW
* 672 new gate copies: -0.793 mW

The estimate brings the logic from 35.185 mW to 27.1 mW against 28.6 mW,
a margin of about 1.5 mW. With 2 uW a gate the copies cost 1.34 mW and
the logic comes to 27.7 mW.

The lane groups are the largest. The prefetch word buffers load in about
2% of the cycles on each entry and the line-buffer word buffers in 5.4%.
The output hold slots and the two halves of the line-store write data load
in 14 to 15%, close to the plan's one in six. The macro read registers are
read in 5 to 6.4% of the cycles. The core copy of the stream registers
loads once per enabled stream in the whole run. The scheduler's counters
(``limit``, ``line_seq`` and the cursors) load in at most 0.3% of the
cycles, including the reset cycles.

Not measured
------------

* The saving is an estimate from 1.0's reports. The flow has not been run
  with any new gate, so insertion, skew, the enables' setup at the gates,
  hold repair, area and IR drop are unchecked.
* A gated flop is counted at zero power with its clock stopped. Its leakage
  and data-pin power (together under 0.01 uW on a word-buffer flop) stay.
* The new gates' clock pins land on the leaf nets that the flops leave, and
  the gate copies may take the place of leaf buffers. Neither is counted
  beyond the gate's own power.
* The hold muxes that go with the gates are not counted. On the word
  buffers a hold mux takes about 0.005 uW, so this is small.
* A stopped leaf buffer is counted with the duty of its whole group, while
  a buffer feeding both entries of a word buffer could stop less often.
* The duties come from ``workload`` alone. ``workload_lr`` and the other
  runs were not probed.
* The macros' clock power is not counted, since the goal is on the logic.
