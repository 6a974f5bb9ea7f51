Cerknica-DSC design review
==========================

The plan was reviewed before design work by working concrete cases through
it against the requirements: areas and pin counts against the floorplan,
budgets across clocks and corners, the clock and power plans, and the
design's own hazards. Every fault below was shown with a failing case, and
the plan was fixed as stated before the RTL was written. A second review of
the fixed plan added rows 11 to 15, a review of the move of the core
clock pins to the north edge added rows 16 and 17, a review of the
clock gating of release 1.1 added rows 18 to 22, and a review of the
tape-out preparation of release 1.2 added rows 23 to 26.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Credits counted per stream but spent per slice-line. Taking one credit
       at dispatch leaves slices 1 to 7 of line 0 waiting forever, and taking
       it at line end lets slice 0 of line 1 start while the downstream has
       room for line 0 only.
     - high
     - Each stream keeps a credited line limit, which every ``out_credit``
       pulse advances, and a count of the lines it has started. A slice-line
       runs while fewer lines have been started than the limit, and every
       slice of a line runs on the credit of that line.
     - testbench run ``credits``, protocol model ``messages`` (one line of
       room, two slices of one stream)
   * - 2
     - A 960-pixel slice at 12 bpp needs 11,520 bits against an 8,192-bit
       slot. The chunk never becomes whole, the slice never runs, and the
       full slot stops the link for every stream.
     - high
     - The enable is refused unless ``ceil(width * bpp / 256)`` is at most
       32 words, with an error status.
     - testbench runs ``limits`` (refusal) and ``errors`` (beats of a stream
       that is not enabled are dropped while the others run), register block
       unit testbench
   * - 3
     - A stream without credits, or disabled in mid-picture, fills its slot
       and holds ``in_ready`` low, so every other stream underruns.
     - high
     - A stream whose slot stays full beyond ``DROP_TIMEOUT`` link cycles,
       or whose beats arrive while it is disabled, is dropped until its
       next ``in_sof`` and flagged.
     - testbench run ``stall_drop``, ingress unit testbench (stall, disable)
   * - 4
     - An asynchronous reset of the clock switch cuts the running clock in
       mid-phase (a 0.3 ns pulse) while ``out_valid`` is high, so the
       downstream can store a pixel twice.
     - high
     - The switch reset enters through its per-clock synchronizers and the
       selected clock keeps running through core reset. The core reset is
       asserted and released on a core clock edge (row 15).
     - testbench run ``reset_core``, clock and reset unit testbench
   * - 5
     - A reset of one side of the ingress FIFO leaves its pointers apart
       (write pointer 0 against read pointer 10), stale beats are popped and
       every later chunk of the stream lands at the wrong offset.
     - high
     - Either reset clears both pointers, synchronized into the other
       domain. ``in_ready`` stays low until both sides are out of reset, and
       every stream is dropped until its next ``in_sof``.
     - testbench runs ``reset_link`` and ``reset_core``, ingress FIFO and
       ingress unit testbenches
   * - 6
     - Credits are lost or doubled across a core reset alone. Pulses during
       a 10 us reset are missed, and a count reset to 2 doubles after a
       short one.
     - high
     - Credit counts restart at zero and pulses during core reset are
       ignored. The downstream resets its credit state with ``core_rst_n``
       and issues its credits again (row 12).
     - testbench run ``reset_core``, output router unit testbench, protocol
       model ``messages`` (core reset scenario)
   * - 7
     - Twelve 640-pixel slices (eight in one stream, four in another) hold
       7,680 pixels but need 1,284 line-store words against 1,280, because
       the last word of each slice is partly used, and the row address
       wraps onto the previous line of slice 0.
     - high
     - The enable is refused unless the sum of ``ceil(width / 6)`` over all
       slices in use is at most 1,280 words. A slice width must also be a
       multiple of 3, so the test takes twelve 639-pixel slices (7,668
       pixels in 1,284 words).
     - testbench run ``limits``, register block unit testbench
   * - 8
     - A 45-beat chunk ends in half a 256-bit word. A shared packer either
       holds the last beat for a whole line or packs two streams into one
       word.
     - medium
     - A half-word register per stream. Every chunk starts on a word
       boundary, the last word is padded and written at each chunk end, and
       slot fill is counted in words.
     - testbench runs ``workload`` and ``workload_lr``, ingress unit testbench
   * - 9
     - The cell area of the first outline left out the 14,000 flops that the
       plan implies, so 280 x 200 um is 55% utilized instead of 53%.
     - medium
     - Outline 285 x 204 um from 9,800 um2 of cells, to be fixed by the
       first synthesis count.
     - floorplan check of the placed design (utilization and aspect ratio)
   * - 10
     - The 625 ps phase of ``ck_hr`` leaves 25 ps of duty-cycle distortion
       against the 600 ps minimum pulse.
     - medium
     - A 600 ps minimum pulse width is set on the core clock, and no timing
       exception starts from that clock, since the timer then drops its
       pulse-width checks. Every gate and buffer of the switch and tree
       delays a falling edge more than a rising one, which missed the floor
       in ``hr`` at SS (596.83 ps at sign-off of the layout of 99259f7), so
       the core test mux inverts and the tree's second level turns the clock
       back: the upper tree carries the inverted clock, whose unevenness
       widens the low phase. The sign-off of that layout (commit 5bf198a)
       reads 609.64 ps.
     - sign-off ``slack`` (pulse width at every core register clock pin),
       ``make check-pulse-width`` (switch output, ``ck_out`` port buffer and
       registers, ``hr`` and ``lr`` at SS and FF), pulse monitor on
       ``ck_out`` in every testbench run, clock and reset unit testbench
   * - 11
     - A link reset after 20 beats of slice 4, line 500 leaves 10 stale
       words in slot 4, slices 0 to 3 at line 501 and slices 4 to 7 at line
       500. At the next ``in_sof`` new words follow the stale ones and the
       lane decodes a mixture. An overflow drop leaves the same partial
       chunk.
     - high
     - A drop or reset discards the partial chunk and the half-word. The
       pictures that had arrived whole are decoded first, up to the line at
       which ingress found the cut picture to begin. The slices behind the
       most advanced one complete the cut line, with a fill line (a zero
       chunk) where their chunk is not whole. The slots are then flushed
       and all slices restart at line 0 with equal counts before the next
       ``in_sof`` is taken. Ingress and the scheduler count lines modulo
       8,192, so the line of the cut stays exact up to 4,094 lines into a
       picture.
     - testbench runs ``reset_link``, ``stall_drop`` (with cuts 140 and 194
       lines into pictures of 324 and 296 lines) and ``limits``, four-lane
       runs ``drop_whole`` and ``drop_tall``
   * - 12
     - A credit sent in the first cycles after core reset can be missed, and
       the stream then waits forever.
     - high
     - A new output, ``out_credit_ready``, is low in core reset and for two
       cycles after it, and the downstream issues credits only after
       sampling it high. It falls with ``core_rst_n`` itself, through the
       port hold, also while the core clock is stopped.
     - testbench run ``reset_core``, output router and clock and reset unit
       testbenches
   * - 13
     - With the functional clocks stopped on the tester the core scan
       chains get no clock.
     - high
     - ``scan_mode`` selects ``scan_clk`` at a static test mux after the
       ``ck_hr`` and ``ck_lp`` switch.
     - testbench run ``errors``, clock and reset unit testbench (scan mode
       with ``ck_hr`` and ``ck_lp`` stopped), scan shift check through all
       eight chains with only ``scan_clk`` running
   * - 14
     - A new stream can be given slots or line-store words that a lane of a
       just disabled stream still reads or writes.
     - high
     - A disabled stream's storage counts as occupied until its lanes and
       write-backs finish, a conflicting enable is refused, and ``STATUS``
       shows a busy bit per stream, also after ``hresetn``.
     - testbench run ``limits``, register block unit testbench
   * - 15
     - ``out_valid`` gated by the asynchronous core reset can fall between
       ``ck_out`` edges and corrupt the downstream FIFO.
     - high
     - The core reset is asserted and released through its synchronizer,
       so ``out_valid`` changes only on ``ck_out`` edges, and the
       constraints time it from ``ck_out``.
     - ``out_valid`` edge monitor in every testbench run, clock and reset unit
       testbench
   * - 16
     - A chain of two large buffers on the north feed takes about 71 ps at
       SS with the late derate (31 to 33 ps a stage and about 11 ps of
       wire), against a feed share of 50 ps, which leaves about 7 ps under
       350 ps.
     - medium
     - Each feed is a single BUFx24 at its pin driving the wire to the
       switch. The insertion budget is written by stage, and the tree step
       and the clock tree check report the feed of each clock apart.
     - clock tree check on the routed layout, per mode and corner (run
       record "North clock pins")
   * - 17
     - The plan put the register centre 68 um below the north edge and
       147 um above the south edge, which does not add up to the 220.32 um
       core, and scaled the feed by distance.
     - low
     - The distances are taken from the layout (switch box 152 um above the
       core's south edge, register centre about 143 um), and the feed budget
       comes from the stage count.
     - same run as row 16
   * - 18
     - A gate on a whole lane, open while the lane owns a slice-line, closes
       at the line's last pixel while the reconstruction tail and the last
       line-store write-back are still in the lane. With one stream of one
       slice, line 1 waits for line 0's write-back forever, and at the end
       of a picture the last pixels stay in the lane.
     - high
     - No gate on a whole lane. Only register groups are gated, each on its
       own load condition.
     - testbench runs ``workload``, ``credits`` and ``limits`` on the RTL
       and both netlists (sign-off ``bench`` and ``gatesim``)
   * - 19
     - A gate whose enable is only the load condition stops a synchronously
       reset register from seeing reset while its unit is idle, so control
       registers stay unknown after power-up and stale valid bits survive a
       core reset.
     - high
     - For a register with a synchronous reset the enable is the load
       condition or the synchronized core reset (the line counts and their
       snapshot).
     - four-state reset check on the RTL and the netlist in all three modes
       (``make check-xstate``), testbench run ``reset_core``
   * - 20
     - The plan's estimate (about 6 mW from the listed groups) does not
       reach the 70.0 mW target, which needs 6.6 mW.
     - high
     - The parse window and the reconstruction stay ungated. The estimate
       counts the leaf buffers and pin load below each gate, read from
       1.0's reports, and every other low-duty group with a load condition
       was weighed (run record "Power breakdown of release 1.0").
     - sign-off ``power`` at TT with the goal on the logic's power
   * - 21
     - A whole-lane gate changes registers that loaded every cycle in 1.0,
       so neither the equivalence proof nor the locked testbench can show it
       right, and a mutant forcing it open survives.
     - medium
     - No whole-lane gate. Gates on groups replace existing enables, and an
       equivalence check of 1.1's RTL against 1.0's, with clock gates as
       enables, shows that each gated register loads as before. The SRAM
       read registers, which loaded every cycle in 1.0, have a formal check
       of their read path instead. A survivor that needs a new test is
       listed while the testbench is locked.
     - ``make equivalence-release`` at release 1.1 (run record "Clock
       gating (release 1.1)"), sign-off ``equiv``, ``rtl`` and ``mutants``
   * - 22
     - The plan said the tree-power ratio does not change. The part of the
       tree's power that does not scale with the selected clock stays while
       gating cuts the part that does, so the ratio rises a little.
     - low
     - The specification says so, and the ratio stays open with its new
       figure. Stopping the unselected clock ahead of its feed would cost
       about 20 ps of the 18 ps insertion margin, so it is not done.
     - ``make check-tree-power`` in ``hr`` and ``lr`` with the workload
       runs' activity, on 1.0 and on 1.1
   * - 23
     - The search rule "reaches no port, directly or through a macro whose
       read data reaches one" calls the ``line`` field live, because other
       fields of the same context word reach ``out_pixel``, so the search
       misses the case it was written for. Synthesis already deletes
       registers with no path at all. Had the search removed a group outside
       the lane, "every unit but the lane is equal" would have failed.
     - medium
     - Each field of a macro word is traced on its own and is live only if
       its own read-back reaches a port. The expected result of the
       equivalence run follows from the list of removed fields.
     - run record "Search for logic without effect at the ports" (every
       field traced, two groups found), ``make equivalence-release`` of 1.2
       against 1.1 with the removed fields forced to 0 on the 1.1 side
   * - 24
     - "Every target of release 1.1 holds" and "tree power must hold", as a
       rule for the spare flops' clock pins, name a check that already
       fails.
     - low
     - Every target that 1.1 meets still holds. Tree power must not rise
       above 1.1's 0.507 and stays open with its three attempts. Stopping
       the unselected clock ahead of its feed does not change the figure,
       because the check counts the core test mux and what lies behind it,
       not the feeds.
     - ``make check-tree-power`` on 1.1 and 1.2 with the workload runs'
       activity, in the before-and-after table of the run record
       "Tape-out preparation (release 1.2)"
   * - 25
     - One tie-low cell a cluster would drive 36 to 54 spare inputs, and the
       spares are kept from repair, so a fanout limit would fail at sign-off.
     - low
     - Each cluster has as many tie cells as the fanout bound needs, and
       they are counted in the mix.
     - sign-off ``electrical`` on the new layout, the floorplan check's
       count of the widest tie net
   * - 26
     - The goal on the logic's power (28.6 mW) cannot fail at 1.1's
       23.86 mW, so a loss from the spares or the removal would not show.
     - low
     - The goal is at most 24.77 mW, the figure of the layout with the
       repairs of the output and the realignment; release 1.2 met 24.4 mW,
       1.1's figure and 0.5 mW for the spares. The macros stay out of the
       goal.
     - sign-off ``goals`` in the whole run with ``--record``

The first review also checked, and found sound, the throughput (2.23 Gpix/s
in ``hr`` and 1.12 in ``lr``), the swap schedule (about 28 to 30 cycles
against 36), the context-store load with colliding swaps, the bandwidth of
the line store and the compressed buffer, the memory maps, the rate change
(about 5 to 8 ``ck_lp`` cycles against 12), the port budgets, the macro read
slack, the pins per edge, the M7 reservation and the routing capacity across
the line-store row. Static IR drop was not checked, because the plan gives
no grid resistances.

The review of the north clock pins found no fault in the ``ck_out`` port
budgets, the M7 bands, the room for pins on the north edge or scan shift. It
did not check the ``ck_lp`` and ``scan_clk`` feeds with the tree built in
``hr``, the pulse width at the switch with the derate, the layer of the
north pins or the slew of the port driver at the top level. The run record
"North clock pins" gives the ``ck_lp`` feed, the pin layer (M5) and the edge
at each clock pin with the driver of the block's constraints. The whole
sign-off of that layout passed its pulse-width items in every mode and
corner. No check reports the ``scan_clk`` feed, and the tree step prints
only an estimate of it from placement.

The review of the clock gating found that a leaf gate taking a leaf
buffer's place keeps insertion and skew, that the enable's setup at the gate
roughly trades for the old mux and flop setup, that the 600 ps pulse check
is untouched, and that scan shift and the rate change are safe with
latch-based gates. It did not check the setup slack of each enable at its
gate, whether the crossings check accepts a gate-qualified capture of the
core copy of the stream registers, hold-repair growth, IR drop and area from
the new gates, or whether the macro models hold their outputs between reads.
The crossings check passed the gated copy. The kit's macro model drives its
output unknown in a cycle without a read, so the SRAM read registers load
only in the cycle after a read.
