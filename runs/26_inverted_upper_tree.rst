Inverted upper tree
===================

The whole sign-off of commit 99259f7 (run record "Output reset, slice-line
completion, realignment and the pulse floor") missed the 600 ps floor of
the low phase in ``hr`` at SS by 3.2 ps at 619 register clock pins. This
layout (commit 5bf198a) changes the clock tree only: floorplan, placement,
RTL, constraints and the tree builder's settings are those of 99259f7.

Cause
-----

A script on the final netlist and SPEF of 99259f7, in OpenSTA at SS with
the ``hr`` constraints, printed the late rising and falling arrivals along
the clock path of the worst register. From the PLL pin the falling edge
fell behind the rising one by 2.5 ps in the feed buffer, 3.5 ps in the
switch gate, 2.5 ps in the OR gate, 2.8 ps in the test mux, 1.9 ps in the
root buffer, 6.3 ps in the second-level buffer at the end of the root's
long trunk, and 0.7 to 2.9 ps in each buffer below: 27.3 ps in all, of the
25 ps that the 625 ps phase leaves over the floor.

Repair
------

A buffer whose input is the inverted clock delays the PLL's rising edge
by its slower, falling arc, so in an inverted stretch the same unevenness
widens the low phase. The test mux became an AOI22x1 on the same inputs,
which inverts, and the buffers two levels below the root became inverters
(INVx11 for BUFx12f, INVx13 for BUFx16f and BUFx24), with any buffer above
them that drives a sink; 11 cells in all. The mux, the root and the second
level, which gave most of the unevenness, then carry the inverted clock.
``flow/cts.tcl`` makes the swap right after the tree is built and stops if
the root drives a sink or if the ``ck_out`` buffer would hang on the
inverted clock.

Before the flow, the same script swapped the cells in the netlist of
99259f7 with its SPEF, which left the wires as they were:

==========================================  ========  ========  =====  ==========
variant (``hr``, SS)                        latest    skew      worst  pins under
                                            register            low    600 ps
==========================================  ========  ========  =====  ==========
99259f7 as routed                           345.1 ps  53.1 ps   597.7  222
root and every last buffer inverted         368.3     65.5      610.4  0
test mux and every last buffer inverted     361.7     65.4      611.1  0
test mux and root's children inverted       354.2     65.8      611.1  0
test mux and the second level inverted      344.7     55.5      611.3  0
==========================================  ========  ========  =====  ==========

Inverting the last buffers loads their parents with the inverters' larger
inputs (4.6 to 7.4 fF against 2.3 fF) and took insertion over its 350 ps
limit; the second level has 11 cells, so the change stays small. Matching
each inverted last buffer's size to its old arrival one cell at a time
made the latest register later (375.9 ps) and was not taken.

Results
-------

The flow ran from the placed database of 99259f7 with the new tree stage
(build of commit 5bf198a). At its last report setup was +53.7 ps and hold
+5.4 ps, against +111.9 and +8.4 ps for 99259f7: the worst setup path is a
different lane's reconstruction path after timing repair, and its clock
paths split at the root, so the common-path credit fell from 32.4 to
23.6 ps. The own checks on the routed layout gave:

.. code-block:: text

   pulse_width: hr slow switch output (u_clock_reset.u_switch.u_output/Y): high 632.6 ps, low 616.5 ps, 12.2 ps of pessimism removed
   pulse_width: hr slow ck_out driver (output10647/Y): high 628.8 ps, low 615.6 ps, 52.2 ps of pessimism removed
   pulse_width: hr slow worst register g_lane[1].u_lane.save_buffer[1079]$_DFF_P_/CLK (low): 610.59 ps against 600.00, slack 10.59 ps
   pulse_width: hr slow 0 register clock pins under the floor
   pulse_width: hr fast worst register spare_c3_sdfh_0/CLK (low): 616.82 ps against 600.00, slack 16.82 ps
   pulse_width: lr slow worst register g_lane[1].u_lane.save_buffer[1041]$_DFF_P_/CLK (low): 1234.62 ps against 600.00, slack 634.62 ps
   clock_tree: mode hr, corner slow: skew 53.9 ps, latest 344.7 ps at u_cbuf.g_macro[1].u_sram.rdata[165]$_DFF_P_/CLK
   clock_tree: mode hr, corner fast: skew 51.5 ps, latest 242.8 ps

The clock-tree check printed the test mux's share from the mux output's
rising arrival, which is now the edge launched by the PLL's falling edge;
it reads the earlier of the two edges there since this commit. Its skew
and insertion were right before and after. ``signoff run --only
equiv,structure`` on this layout passed 6 of 6 and 7 of 7 items, so the
inverting mux and the inverters are equal to the RTL's clock.

The whole ``make signoff SIGNOFF_FLAGS=--record`` of this commit, still
running when this record was written, had passed lock, size, design,
structure, bench, coverage, crossings, equiv, lvs, electrical,
parasitics, corners, power and macros. Its ``slack`` check met the pulse
floor and failed only on the pending row that this layout made stale:

.. code-block:: text

   FAIL  slack        72 of 73 items passed, 4487 s
           fail pending/pulse_width/hr/SS: nothing fails under the pending row cerknica_dsc:slack:pulse_width/hr/SS: remove the row

   u_linestore.g_macro[4].u_sram.rdata[108]$_DFF_P_/CLK (low)    0.600000    0.609644    0.009644 (MET)

The row was removed. The worst paths in its reports give setup +64.6 ps
in ``hr`` and +598.0 ps in ``lr`` at SS, and hold +4.6 ps at FF and
+25.5 ps at SS. Its verdict, the logic power against its goal and the
own checks that follow the command are not in this record.

.. image:: cerknica_dsc_routed.png

The picture was drawn by ``make routed-picture`` from the routed DEF of
this layout.
