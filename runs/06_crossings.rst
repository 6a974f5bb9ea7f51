Clock-domain crossings and netlist structure
============================================

The sign-off checks ``crossings`` and ``structure`` were first run on the
placed design of commit 75c2c89. Both failed. ``structure`` found 9 constant
outputs and 17 unread inputs without a written reason. ``crossings`` found
2,768 crossings in each of ``hr`` and ``lr`` with no entry, and 1,335 of them
were a raw reset pin reaching a register directly::

  fail unlisted/hr: 2768 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
      u_clock_reset.u_switch.u_bus_rst.stage2 (hclk), ... core_rst_n (asynchronous) to
      u_sched.wait_save[9] (ck_hr) and 36 more.

Cause
-----

Both function-mode constraint files hold ``scan_mode`` at 0, so the scan
bypass of each reset should have dropped out. Synthesis had built the core
bypass, ``scan_mode ? ~core_rst_n : ~(sync & start)``, as one OA222 with a
consensus term::

  (~scan_mode | core_rst_n) & (scan_mode | X) & (core_rst_n | X)

With ``scan_mode`` at 0 the last term still has ``core_rst_n`` on a live
input. Case analysis cannot remove it, so the crossing search saw the pin
reach all 1,313 core registers that reset from ``core_rst``. The link bypass
had the same form and reached 22 link registers. The fabric bypass came out
as an AO32 with ``scan_mode`` in its own term and was clean.

A second fault was behind it. ``STATUS[8]`` crossed to ``hclk`` as one
synchronizer bit fed by ``core_rst``, which is a gate of two core flops, so
the first stage had two sources.

Fix
---

* The three bypasses are cells (``u_core_rst_mux``, ``u_link_rst_mux``,
  ``u_bus_rst_mux``, AO22x2), built like the clock test muxes, so
  ``scan_mode`` at 0 removes the pin exactly.
* ``u_core_in_reset`` takes both core reset flops as two bits, and the bus
  side ANDs them.
* Every remaining crossing is listed in the sign-off configuration by
  scheme, with its reason, and the unused AHB inputs and constant read-data
  bits are listed with theirs.

Results
-------

The rerun (commit 5f46f40, netlist legalized by ``make flow-ci``) passed both
checks::

  PASS  structure    7 of 7 items passed, 71 s
  PASS  crossings    19 of 19 items passed, 249 s

======================================  ==========  =========
figure, each of ``hr`` and ``lr``       before      after
======================================  ==========  =========
crossings found                         2,768       1,436
crossings without an entry              2,768       0
raw reset pin to a plain register       1,335       0
unlisted constant outputs               9           0
unlisted unread inputs                  17          0
======================================  ==========  =========

Of the 1,436 crossings, 1,372 are qualified words (FIFO entries, stream
parameters, the drop timeout and the line counts), 40 enter two-flop
synchronizers and 24 are resets into reset synchronizers. The top-level
testbench passed all twelve runs with the change, and the clock and reset
unit testbench passed its six seeds.

The review of the listed crossings found two faults that the command does
not judge, and both were fixed in the RTL. The ingress head register loaded
on every pop, also from an empty FIFO whose entry the link side might be
writing, and now loads only a word that the synchronized write pointer shows
written. A drop that came during the acknowledge of the previous one made a
one-cycle flag that ``hclk`` could miss, and now waits until the acknowledge
has fallen. The register unit testbench has a case for it, which failed
before the fix. A rerun at commit 74defb4 passed both checks with the same
1,436 crossings.

Not checked
-----------

Mode ``shift`` was not searched, because it only shifts the chains. The
command does not judge Gray coding, pulse widths, data stability or
reconvergence. Those rest on the unit testbenches of the FIFO and the
register block. ``scan_mode`` is listed as static and is not verified.
