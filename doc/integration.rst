Cerknica-DSC integration notes
==============================

``cerknica_dsc`` is hardened flat in ASAP7 and placed in the hub as one
macro of 312.8 x 224.6 um, with its signal pins on M4 and M5 and its supply
pins on M7. Ingress pins are on the west edge, output pins and ``ck_out`` on
the east, AHB-Lite and the core clocks on the north, and ``core_rst_n`` and
scan on the south. The ports, registers and their timing are given in the
interface specification. These notes give the rules that the chip around
the block must keep.

Release 1.2
-----------

Release 1.2 (commit 0ffd230, run records "Tape-out preparation (release
1.2)" and "Release 1.2") prepares the
block for tape-out and is otherwise a drop-in replacement of release 1.1:

* Logic with no effect at any port is removed: each lane's ``line`` and
  ``height`` registers with the next-line logic, and the height and slot
  fields of the context store's parameter word. The 12 bits of the slice
  context and the bits of the parameter word that held the two fields are
  written as 0 and ignored on restore, and the specification shows them as
  reserved. No port,
  register of the register map or output changes.
* The layout holds 1,512 spare cells in 63 clusters for metal-only changes
  (section Spare cells).
* The hand-off has timing models of scan shift at SS, TT and FF (section
  Hand-off views).
* The outline, the pins (release 1.0's table), the M7 bands, the supply
  straps, the constraints and the clock structure are those of release
  1.1. The timing models, SPEF and netlist must be taken again, because
  every path was placed and routed anew.
* The block takes 65.8 mW on the sign-off workload at TT, of which
  24.4 mW are logic, spares included, against 65.2 mW and 23.9 mW in
  release 1.1. The macros' part is an estimate from their typical-only
  views.
* The scan chains keep their ports and domains. The core chains are 3,497
  to 3,506 flops long (section Scan), and no spare flop is on a chain.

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
* ``ck_lp`` must be held low whenever it is stopped, also from power-up,
  because the switch's ``ck_lp`` gate has no reset.
* The core clock selected by ``CTRL.RATE`` must run while ``core_rst_n`` is
  low, because the core reset is applied through a synchronizer on it. A
  ``core_rst_n`` pulse must last at least one cycle of that clock plus
  setup. A pulse that can fall in a rate change must last at least 15 ns,
  because the switch may hold the core clock low for up to 12 ns. A shorter
  one may be missed.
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
``core_rst_n``  ``out_valid`` and ``out_credit_ready`` low from the pin's
                fall, ``in_ready`` low, credits ignored, every stream
                waits for its next ``in_sof``, registers keep their values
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
that the requirements give. The whole sign-off of release 1.2 read 0.70% on
VDD and 0.66% on VSS (0.63% and 0.62% on release 1.1), with ideal
supplies at the pins and macro power from the figures above. The drop of
the chip grid down to the M7 pins adds to it, so if the chip holds the
same 2.5% from its bumps to the cells, 1.80% on VDD and 1.84% on VSS are
left to the levels above the block.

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

Six chains of 3,497 to 3,506 flops are in the core domain, one of 1,074 in
the link domain and one of 537 in the fabric domain, so a load takes 3,506
``scan_clk`` cycles on release 1.2 (3,525 on release 1.1 and 3,523 on
release 1.0). The 126 spare flops are on no chain. ``scan_mode`` is static. It is tied low in functional
use and held high for the whole test, because a change of ``scan_mode``
reaches the clock and the reset of the output lane registers by two paths
and can give a pulse. No chain crosses a domain, so the chains need no lockup
latches. The reset synchronizers and the clock switch's own flops are not
on the chains. Every chain flop inverts, so a bit at ``scan_in`` before
edge k of ``scan_clk`` appears at ``scan_out`` after edge k + N - 1 of a
chain of N flops, inverted when N is odd. In scan mode the three resets
reach the logic straight from their pins.

Spare cells
-----------

The layout holds spare cells for metal-only changes after tape-out: 63
clusters of 24 cells of the smallest RVT drives, placed where the logic is
dense, so that every register has a cluster within about 25 um. Every
spare's inputs are tied low, its output is open, and its name is
``spare_c<N>_<kind>_<index>`` for cluster N. The two spare flops of each
cluster (SDFHx1, scan flops without a reset) have their clock pins on the
nearest leaf net of the core tree, so they are clocked and timed already,
and they are on no scan chain. Their scan enable and scan input are tied
low with their data input.

The text and tables below were written by ``flow/spare_table.py`` from the
routed DEF of release 1.2 (run record "Tape-out preparation (release
1.2)"). A cluster's position is the mean of its cells' lower left
corners, in um from the die origin.

100,233 logic cells and 1,512 spares (1.49% of 101,745 cells, taps, fill and macros apart), in 63 clusters of 24 cells. 3,024 inputs are tied low by 126 tie cells, at most 24 on one, and every output is open.

.. list-table:: Spare cells by kind
   :header-rows: 1
   :widths: 12 28 12 10

   * - Kind
     - Cell
     - Per cluster
     - Total
   * - inv
     - INVx1_ASAP7_75t_R
     - 4
     - 252
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 4
     - 252
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 4
     - 252
   * - aoi22
     - AOI22x1_ASAP7_75t_R
     - 2
     - 126
   * - buf
     - BUFx2_ASAP7_75t_R
     - 2
     - 126
   * - oai22
     - OAI22x1_ASAP7_75t_R
     - 2
     - 126
   * - sdfh
     - SDFHx1_ASAP7_75t_R
     - 2
     - 126
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 2
     - 126
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 2
     - 126
   * - all
     -
     - 24
     - 1,512

.. list-table:: Spare cluster positions (um)
   :header-rows: 1
   :widths: 8 8 8 8 8 8 8 8 8

   * - Cluster
     - x
     - y
     - Cluster
     - x
     - y
     - Cluster
     - x
     - y
   * - c0
     - 105.1
     - 4.2
     - c1
     - 113.1
     - 5.2
     - c2
     - 63.2
     - 5.0
   * - c3
     - 210.4
     - 5.9
     - c4
     - 251.9
     - 8.1
     - c5
     - 156.6
     - 15.5
   * - c6
     - 258.4
     - 16.7
     - c7
     - 210.7
     - 28.0
     - c8
     - 58.7
     - 34.2
   * - c9
     - 250.7
     - 34.7
     - c10
     - 113.3
     - 35.0
     - c11
     - 159.9
     - 38.4
   * - c12
     - 46.4
     - 39.6
     - c13
     - 210.6
     - 49.2
     - c14
     - 104.8
     - 50.7
   * - c15
     - 60.0
     - 66.0
     - c16
     - 156.9
     - 87.0
     - c17
     - 254.9
     - 87.0
   * - c18
     - 295.1
     - 88.6
     - c19
     - 121.4
     - 93.3
     - c20
     - 228.8
     - 97.5
   * - c21
     - 184.1
     - 97.8
     - c22
     - 11.7
     - 98.4
     - c23
     - 61.9
     - 101.6
   * - c24
     - 89.4
     - 104.1
     - c25
     - 289.7
     - 105.8
     - c26
     - 189.7
     - 113.4
   * - c27
     - 155.4
     - 113.8
     - c28
     - 238.3
     - 119.3
     - c29
     - 75.7
     - 123.5
   * - c30
     - 117.7
     - 123.6
     - c31
     - 264.2
     - 123.7
     - c32
     - 17.3
     - 126.3
   * - c33
     - 294.7
     - 127.3
     - c34
     - 210.4
     - 128.0
     - c35
     - 179.3
     - 138.4
   * - c36
     - 65.1
     - 142.6
     - c37
     - 103.7
     - 147.6
     - c38
     - 145.3
     - 149.6
   * - c39
     - 235.8
     - 152.4
     - c40
     - 10.7
     - 152.7
     - c41
     - 267.4
     - 160.8
   * - c42
     - 168.2
     - 164.5
     - c43
     - 207.2
     - 166.1
     - c44
     - 83.0
     - 168.4
   * - c45
     - 61.3
     - 176.8
     - c46
     - 10.4
     - 177.3
     - c47
     - 290.2
     - 177.7
   * - c48
     - 143.1
     - 178.2
     - c49
     - 112.7
     - 180.7
     - c50
     - 291.2
     - 181.8
   * - c51
     - 249.0
     - 186.7
     - c52
     - 182.9
     - 187.9
     - c53
     - 218.5
     - 191.0
   * - c54
     - 161.9
     - 196.1
     - c55
     - 85.0
     - 203.5
     - c56
     - 251.5
     - 209.3
   * - c57
     - 146.8
     - 214.2
     - c58
     - 182.7
     - 217.7
     - c59
     - 114.6
     - 217.8
   * - c60
     - 215.7
     - 219.0
     - c61
     - 18.1
     - 220.2
     - c62
     - 140.4
     - 221.4

A metal-only change uses the spares in this way:

* The change is made in the RTL first, as a patch of its own in ``eco/``
  against the release's RTL, and passes the testbench and the equivalence
  of the patched RTL with the netlist after the change.
* A script on the routed database of the release joins the spares that the
  change needs: it takes their inputs off the tie nets, connects them and
  their outputs to the logic, removes the wires of every net whose pins
  changed and routes those nets again on the metal layers. No cell is
  added, moved, resized or removed, so the base layers stay as taped out.
  A spare near the logic that changes is taken from the cluster table
  above.
* The change has its own sign-off configuration, which takes that of the
  release and adds a ``[frozen]`` table: its start is the routed database
  of the release, it keeps ``base_layers``, ``pins`` and ``outline``, and
  ``except`` lists the spares that the change uses
  (``spare_c<N>_<kind>_<index>``), with the change as its reason. The
  whole sign-off then runs on the changed layout as for a release.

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
