Tests for the surviving mutants
===============================

The whole sign-off of the third layout passed the mutants check with five
survivors of its draw (numbers as in the mutants report): 3 in the
``S_LINES`` handshake of ``dsc_regs``, 4 in the line field of lane 2, 17 in
the ``ck_lp`` reset synchronizer of the clock switch, and 23 and 90 in the
history restore of lanes 2 and 1. The sign-off applies each mutant to the
flattened netlist that Yosys reads from the RTL, switched on by a plusarg,
and runs every bench run on it.

We read each change from the mutants report and from that netlist, and
made each one again by hand as a single edit in a scratch copy of the RTL
(``build/bench-mut/``). Every check below was seen to fail with the hand
copy and with the sign-off's own mutated netlist, and to pass without a
mutant. The bench already has the twelve runs that the sign-off allows, so
the new checks sit in existing runs.

History restore (23 and 90)
---------------------------

Each of these mutants touches one history bit. In lane 2 (23) the restore
mask of bit 967, ``Co`` bit 4 of entry 25 in context word 7, is inverted.
The bit is then loaded by every restore word but its own and ends as bit 71
of word 9, which is bit 7 of ``fullness``. In lane 1 (90) ``Y`` bit 10 of
entry 21 is not held while the other words are restored, so it shifts and
ends with the bit of entry 18. The history case reads nine entries of each
restored history, chosen as 31, 16, 2, 28, 7, 0, 20, 11 and 5, and neither
25 nor 21, so neither mutant showed.

We added the ``restore`` case to the case generator. Stream 0 has six
96-pixel slices of random colours at 16 bpp and one picture of eight lines.
Every line but the first opens with a copy of the last 32 pixels of its
slice's previous line, which the encoder codes as ICH groups of indices 31,
30 and 29, so the opening reads every restored entry. The generator stops
unless each entry is read on eight lines or more (it is read on 19 to 39 of
the 42 restored slice-lines). The ``modes`` run sends the case twice. Both
mutants fail at the first restored line on their lane:

.. code-block:: text

   ERROR downstream: lane 2 stream 0 slice 5 line 1 x 6: got tag 0x14 RGB e88 ec0 bf8, expected tag 0x14 RGB e80 ec0 c00
   ERROR downstream: lane 1 stream 0 slice 4 line 1 x 10: got tag 0x10 RGB 5c0 2c0 000, expected tag 0x10 RGB 9c0 6c0 0c0

Clock switch reset (17)
-----------------------

The first stage of the synchronizer that releases the switch's ``ck_lp``
side is stuck at 1, so that side leaves reset on the first ``ck_lp`` edge
instead of the second. This shows only when the ``ck_lp`` select
synchronizer still holds a select of ``ck_lp`` from before the reset,
which needs a power-up reset during which ``ck_lp`` has no edge. The
``ck_lp`` enable then sets for one cycle while ``ck_hr`` runs the core, and
both gates are open.

The ``errors`` run now ends with such a case. The core runs on ``ck_lp``,
``ck_lp`` stops, a power-up reset restarts the switch on ``ck_hr``, and
``ck_lp`` starts again 20 ns after the release. For the next 60 ns every
rise of ``ck_out`` must come from ``ck_hr``, 1.25 ns after the previous
one, and every high phase must last 0.625 ns, as the specification states
for the switch output. With the mutant:

.. code-block:: text

   ERROR bench: ck_out high for 1.875 ns with CTRL.RATE at 0
   ERROR bench: ck_out period of 5.000 ns with CTRL.RATE at 0

Line count snapshot (3)
-----------------------

The netlist shows that the change is in the hold path of ``count_request``.
Whenever the handshake condition is false, the request falls to 0 instead
of holding, so a request is withdrawn before its acknowledge returns, and
the bus side loads ``count_hold`` while the core is writing it again. In
hardware this can tear the 16-bit value. In simulation the final count is
still right, which is all the bench checked, but ``S_LINES`` shows a
slice-line far sooner than the specification's lag of about four ``hclk``
and three core cycles. From the last pixel of a slice-line at the port to
the load of ``S_LINES``, a probe measured:

=========  ================  ================
mode       without mutant    with mutant
=========  ================  ================
``hr``     12.4 to 26.2 ns   2.4 to 6.2 ns
``lr``     15.8 to 30.8 ns   3.3 to 15.8 ns
=========  ================  ================

The ``workload`` and ``workload_lr`` runs now read ``S_LINES`` of stream 0
back to back while the pictures decode, with ``out_ready`` high. A
slice-line must not show within one ``hclk`` cycle after its last pixel
has left, and must show within twice the nominal lag (47.5 ns in ``hr``,
55 ns in ``lr``). Without the mutant the count shows more than two ``hclk``
cycles after the core took it, and the core counts a slice-line one core
cycle before its last pixel is at the port, so the lower bound holds with at
least 2.5 ns to spare. The runs measured 18.8 ns (``hr``)
and 15.9 ns (``lr``) as the closest approach over 967 and 1,887 reads. With
the mutant:

.. code-block:: text

   ERROR bench: slice-line 1 of stream 0 in S_LINES 3.770 ns after it left
   ERROR bench: slice-line 9 of stream 0 in S_LINES 3.440 ns after it left

A run with fewer reads than slice-lines, or with none, fails. That guard was
seen to fail on a copy of the bench that watched a stream without traffic.

Line field (4)
--------------

This mutant cannot be observed at the block's ports, so no test was
written for it. The lane's ``line`` register is read only by ``line_next``,
and ``height`` only there too. ``line_next`` goes only into the save
buffer, from there into bits 89 to 100 of context word 9, and those bits
are read back only into ``line`` when the context is restored. The first
line of a picture is set by the scheduler's command, not by this field, and
the context store has no other reader. The sign-off's proof cannot show it,
because it cuts out the context-store macro, whose write data then counts
as an output.

Results
-------

====  =========================  ==============  ===============  ================
no.   place                      before          after            caught by
====  =========================  ==============  ===============  ================
3     ``dsc_regs.sv:383``        survived        caught           ``workload``
4     ``dsc_lane.sv:419``        survived        survived         cannot be seen
17    ``dsc_reset_sync.sv:11``   survived        caught           ``errors``
23    ``dsc_lane_ich.sv:63``     survived        caught           ``modes``
90    ``dsc_lane_ich.sv:92``     survived        caught           ``modes``
====  =========================  ==============  ===============  ================

``signoff run signoff/cerknica_dsc.toml --only mutants -j 3`` on the bench
of commit 2e01993 (``build/bench-mut/signoff-mutants``) passed in 673 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 673 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The whole sign-off of the third layout had 26 of 30 and 19 of 20. An earlier
run on commit f9865af, before the ``S_LINES`` check, caught 28 of 30 and
20 of 20. ``signoff run signoff/cerknica_dsc.toml --only lock,design,bench``
(``build/bench-mut/signoff-bench``) passed on the same commit. Its twelve
runs took 12.9 s of wall time together (11.1 s at commit f9865af), against
the limit of 40 s, and ``make sim-bench`` passed all twelve in four states.

Survivor 4 stays in the draw. The ``S_LINES`` check needs ``out_ready`` high,
so it runs only in the two workload runs.
