Cerknica-DSC integration notes
==============================

``cerknica_dsc`` is hardened flat in ASAP7 and placed in the hub as one
macro of 312.8 x 224.6 um, with its signal pins on M4 and M5 and its supply
pins on M7. Ingress pins are on the west edge, output pins and ``ck_out`` on
the east, AHB-Lite and the core clocks on the north, and ``core_rst_n`` and
scan on the south. The ports, registers and their timing are given in the
interface specification. These notes give the rules that the chip around
the block must keep.

Release 1.1
-----------

Release 1.1 (commit 084c896, run record "Release 1.1") adds clock gates in
front of register groups that load in few cycles and is otherwise a
drop-in replacement of release 1.0:

* The outline, the pins (position, layer and size of every pin), the M7
  bands and the supply straps are those of release 1.0, so its LEF
  abstract has the same pins.
* The ports, the register map and the constraints are unchanged. The timing
  models, SPEF and netlist must be taken again, because every path was
  placed and routed anew.
* The block takes 65.2 mW on the sign-off workload at TT, of which
  23.9 mW are logic, against 76.6 mW and 35.2 mW in release 1.0. The
  macros' part is an estimate from their typical-only views.
* The scan chains keep their ports and domains, and their lengths changed
  slightly (section Scan).

Pins
----

Positions are along the edge from the die origin, in um, on the layout of
release 1.0 (run record "Release 1.0"), rebuilt from a clean checkout with
the figures of the run record "Whole sign-off of the north-pin layout".
Release 1.1 places every pin at the same position, on the same layer and
with the same size, from a table written from that layout, so its LEF pins
equal those of release 1.0.

======================================  =====  =====  =====  ==============
pins                                    count  edge   layer  position
======================================  =====  =====  =====  ==============
``in_data``, ``in_stream``, ``in_sof``  133    west   M4     112.7 to 187.5
``in_valid``, ``in_ready``
``lnk_clk``, ``lnk_rst_n``              2      west   M4     192.4 to 192.5
``out_pixel``, ``out_tag``,             138    east   M4     106.9 to 196.1
``out_valid``, ``out_ready``
``out_credit``, ``out_credit_ready``    5      east   M4     206.6 to 215.5
``ck_out``                              1      east   M4     133.5
``scan_clk``, ``ck_lp``, ``ck_hr``      3      north  M5     189.4, 192.5,
                                                             194.2
AHB-Lite, ``hclk``, ``hresetn``,        97     north  M5     197.7 to 310.6
``irq``
``core_rst_n``, ``scan_mode``,          19     south  M5     68.5 to 310.6
``scan_en``, ``scan_in``, ``scan_out``
VDD, VSS                                2      top    M7     25 straps each
======================================  =====  =====  =====  ==============

The three core clock pins lie above the clock switch, in the gap between
two M7 bands (188.4 to 196.6 um), 80 um from the switch. Each drives one
BUFx24 input (2.5 fF at TT) next to the pin, so the chip's clock driver sees
a small, equal load on ``ck_hr`` and ``ck_lp``. The block's constraints
drive every clock pin from a BUFx4.

Clocks
------

=============  =======  ===================================================
clock          period   rule at the chip
=============  =======  ===================================================
``ck_hr``      1.25 ns  from the core PLL, asynchronous to the others
``ck_lp``      2.5 ns   from the low-power PLL, asynchronous to the others
``lnk_clk``    3.2 ns   the link layer's clock, the one its ingress beats
                        are launched on
``hclk``       5.0 ns   the fabric clock of the AHB-Lite master
``scan_clk``   10 ns    from the tester, used in scan shift only
=============  =======  ===================================================

* ``ck_hr`` and ``ck_lp`` must both run while ``CTRL.RATE`` changes, because
  the switch stops the old clock and starts the new one on their own edges.
  A change to a clock that is stopped completes only once that clock runs,
  and the core clock is stopped until then.
* The core clock selected by ``CTRL.RATE`` must run while ``core_rst_n`` is
  low, because the core reset is applied through a synchronizer on it. A
  ``core_rst_n`` pulse must last at least one cycle of that clock plus
  setup, and a shorter one may be missed.
* ``scan_mode`` and ``scan_en`` are tied low in functional use.

Forwarded clock
~~~~~~~~~~~~~~~

``ck_out`` leaves the east edge next to the output lanes. It is a branch of
the core tree, so it runs at 800 MHz in ``hr`` and 400 MHz in ``lr``,
carries ``scan_clk`` in scan shift, and stops low for up to 12 ns during a
rate change before it resumes at the new rate. The output router
writes its FIFOs on ``ck_out``, so its logic must take both rates and the
missing edges of a change.

Every output lane signal, ``out_credit`` and ``out_credit_ready`` is timed
against the ``ck_out`` pin. The block meets the budgets below at its pins,
and the chip wiring between the block and the output router must fit in what
is left of the cycle:

======  ===============================  ===============================
mode    block outputs settle at the pin  block inputs must arrive at the
        within this time after the       pin within this time after the
        ``ck_out`` edge                  ``ck_out`` edge
======  ===============================  ===============================
``hr``  1.25 - 0.56 = 0.69 ns            0.5 ns
``lr``  2.5 - 1.12 = 1.38 ns             1.0 ns
======  ===============================  ===============================

``ck_out`` and the output bus should be routed side by side to the output
router so that their delays track.

Resets
------

Each reset may be asserted at any time. The block synchronizes it into its
own domain, and no port accepts a transfer while the logic behind it is in
reset. What each reset alone does is given in the specification under
resets. In short:

==============  ===========================================================
reset           seen at the ports
==============  ===========================================================
``core_rst_n``  ``out_valid`` and ``out_credit_ready`` low, ``in_ready``
                low, credits ignored, every stream waits for its next
                ``in_sof``, registers keep their values
``lnk_rst_n``   ``in_ready`` low, every stream waits for its next
                ``in_sof``, cut lines are completed with fill lines
``hresetn``     registers to their reset values, every stream disabled at
                its next slice-line boundary, ``CTRL.RATE`` back to
                ``ck_hr``
==============  ===========================================================

The link layer should restart each stream with a new picture after a link
or core reset, since beats before the next ``in_sof`` are dropped. At
power-up ``core_rst_n`` and ``hresetn`` must be low together, because only
then is the clock switch itself reset. The core clock and ``ck_out`` are
stopped while both are low, and start on ``ck_hr`` about three ``ck_hr``
cycles after either rises.

Downstream credits
~~~~~~~~~~~~~~~~~~

The output router grants line credits to the decoder on ``out_credit``, one
bit per stream. Each ``ck_out`` cycle in which a bit is high grants one line
of that stream (every slice of the line). The decoder counts credits only
while ``out_credit_ready`` is high, so the output router must:

* reset its credit state for every stream whenever ``core_rst_n`` is low
* issue its first credit only after it has sampled ``out_credit_ready``
  high on ``ck_out``
* issue one credit for each line that it can hold, and one more each time
  it frees a line

A credit issued while ``out_credit_ready`` is low is lost. After a drop, a
disable or a link reset the decoder completes the cut line with fill lines
(pixels of zero residuals), so the output router receives whole lines only
and counts them as usual. Only a core reset cuts a line, and the output
router resets its state then. Tag bit 7 marks line 0 of a picture.

M7 reservation
--------------

A third of the M7 tracks belongs to the upstream PHY buses that cross the
block at the top level. M7 runs vertically at a 64 nm pitch, and the block
leaves vertical bands of 64 tracks (4.096 um) every 192 tracks (12.288 um)
free of signal wires and supply straps. The first band starts at the die
origin, and there are 26 whole bands, 1,664 tracks in all. The 128 tracks
(8.192 um) between two bands carry the block's M7 wiring and its supply
pins. The bands are fixed to the block's origin, so the block must be
placed where they line up with the PHY bus tracks. The LEF abstract leaves
the bands open on M7, with no obstruction over them, and the flow reads the
abstract back to confirm it. On the north-pin layout the M7 check found no
block shape in a band, with 1,664 of 4,887 tracks (34.0%) reserved.

Supply pins and IR drop
-----------------------

VDD and VSS are M7 straps between the reserved bands, one pair in each of
the 25 gaps, 0.544 um wide, with VSS centred 6.144 um and VDD 10.24 um from
the die origin and then every 12.288 um. The chip grid connects to them from
M8. Static IR drop inside the block is at most 2.5% on each rail, fed over
these pins, with 3.0 mW for each of the seven 256x256 macros and 1.5 mW for
the 256x128. The block has no partition, so its limit is the whole 2.5%
that the requirements give. The release run of release 1.1 read 0.63% on
VDD and 0.62% on VSS (0.64% and 0.60% on
release 1.0), with ideal supplies at the pins and macro power from the
figures above. The drop of the chip grid down to the M7 pins adds to it,
so if the chip holds the same 2.5% from its bumps to the cells, 1.87%
on VDD and 1.88% on VSS are left to the levels above the block.

Scan
----

=============  =============================================================
port           use
=============  =============================================================
``scan_mode``  held high for the whole test, selects ``scan_clk`` for
               every register of the three domains but the clock switch's
               flops on ``ck_hr`` and ``ck_lp``
``scan_en``    high to shift, low to capture
``scan_clk``   100 MHz shift clock, the only clock the test needs
``scan_in``    eight chain inputs
``scan_out``   eight chain outputs
=============  =============================================================

Six chains of 3,515 to 3,525 flops are in the core domain, one of 1,074 in
the link domain and one of 537 in the fabric domain, so a load takes 3,525
``scan_clk`` cycles on release 1.1 (3,523 on release 1.0). ``scan_mode`` is static. It is tied low in functional
use and held high for the whole test, because a change of ``scan_mode``
reaches the clock and the reset of the output lane registers by two paths
and can give a pulse. No chain crosses a domain, so the chains need no lockup
latches. The reset synchronizers and the clock switch's own flops are not
on the chains. Every chain flop inverts, so a bit at ``scan_in`` before
edge k of ``scan_clk`` appears at ``scan_out`` after edge k + N - 1 of a
chain of N flops, inverted when N is odd. In scan mode the three resets
reach the logic straight from their pins.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
layout, and ``make handoff-readback`` reads each one back.

================================  ===========================================
file                              content
================================  ===========================================
``cerknica_dsc.gds``              layout, with the SRAM macros as black boxes
``cerknica_dsc.lef``              abstract, 312.768 x 224.64 um, pins on their
                                  edges, no M7 obstruction over a band
``cerknica_dsc.v``                final netlist without taps and fillers
``cerknica_dsc_ss.spef``,         parasitics of the routed layout, one file a
``_tt.spef``, ``_ff.spef``        corner
``cerknica_dsc_hr_ss.lib`` to     timing models of ``hr``, ``lr`` and ``shift`` at
``cerknica_dsc_shift_ff.lib``     SS, TT and FF, nine files
``cerknica_dsc_hr.sdc``,          constraints of each mode as the timer read
``_lr.sdc``, ``_shift.sdc``       them, for timing the block alone
================================  ===========================================

* A timing model holds one mode. In ``hr`` the core is clocked from
  ``ck_hr`` and ``ck_lp`` reaches only the switch's own flops, and in
  ``lr`` the reverse. The chip loads the model of the mode it times.
* The ``shift`` models (``cerknica_dsc_shift_ss.lib``, ``_tt.lib`` and
  ``_ff.lib``) hold scan shift. ``scan_clk`` clocks every chain flop through
  the test muxes and leaves on ``ck_out``, and ``ck_hr`` and ``ck_lp`` reach
  only the switch's own flops. The chip times its scan chains in shift with
  the ``shift`` model of each block, from its scan inputs through each
  block's ``scan_in`` and ``scan_out`` to its scan outputs, against
  ``scan_clk``, with setup at SS and hold at FF. The functional ports keep
  their tester budgets of the table in the interface notes.
* ``scan_mode`` and ``scan_en`` are held high in shift, and ``lnk_clk`` and
  ``hclk`` are not used, so the ``shift`` models have no arc from or to these
  four ports. The change of ``scan_en`` between shift and capture is timed
  by no model.
* Each model was written in a session of its own, from constraints without
  a driving cell, so the chip's own driver delay adds to every arc. Path
  exceptions with ``-through`` are left out of the models, so a model can
  be tighter than the block's sign-off but never looser.
* A port budget given against a clock's mean arrival counts from one
  register clock pin near that mean. Each model names this register and
  its early and late arrival at the model's corner in a comment ahead of
  its library group, and the chip lays those budgets on that arrival.
* ``ck_out`` is a clock output. The chip defines it as a generated clock
  at the block's ``ck_out`` pin, from ``ck_hr`` in ``hr`` and ``ck_lp`` in
  ``lr``, divided by one, and times the output lanes against it.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction under each corner's name.
* The SDC files name no other file. They need the kit's libraries and the
  hand-off netlist, because port delays count from a named register clock
  pin near the mean arrival of the tree.

Rate-change test
----------------

``make rate-change`` runs the testbench's ``rate_change`` run on the RTL
and on the final netlist (zero delay, cell models from the kit's Liberty).
It changes ``CTRL.RATE`` under traffic three times and prints, for each
netlist, the completion time of each change in ``ck_lp`` cycles, the
shortest pulse at ``ck_out`` and the pixels lost, repeated or changed. A
change must complete within 12 ``ck_lp`` cycles with no pulse under 600 ps
and no pixel lost or repeated.

Estimates
---------

The SRAM macros have a typical timing view only, which every corner reads
with a 10% derate. Setup and hold of paths into and out of the macros, the
macros' clock pin arrival and the hold slack at FF, whose worst path ends
at a macro, are estimates until views of the macros at SS and FF are
available. The IR drop takes the macros' power from the figures above, not
from a power view.
