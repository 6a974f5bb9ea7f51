Reset bound after the reset muxes became cells
==============================================

The constraints of ``hr`` and ``lr`` bounded a path from ``lnk_rst_n`` to
``in_ready`` on its own (one link cycle, the output delay included),
because synthesis had merged the reset's scan bypass into gates that case
analysis could not cut. Once the RTL built the three reset bypass muxes as
cells (commit 5f46f40), the early sign-off run on the legalized layout
failed its exception check::

  FAIL  exceptions   2 of 3 items passed, 671 s
        fail paths: 2 of 42 exceptions match no path in any mode: set_max_delay at constraints/hr.sdc:72,
        set_max_delay at constraints/lr.sdc:72

With ``scan_mode`` held at 0 the path is gone, so the bound left ``hr`` and
``lr``. It stays in ``shift``, where the bypass drives ``in_ready`` from the
port. The next early run (commit d0b06d9) passed lock, placement (taps),
constrained, exceptions and sdc in all three modes:

============  ===========  =========  ==========
run           exceptions   failures   time
============  ===========  =========  ==========
before        42           2          11 min
after         40           0          14.5 min
============  ===========  =========  ==========

Both ran on a machine that other jobs loaded to between 8 and 15 of its 15
cores.
