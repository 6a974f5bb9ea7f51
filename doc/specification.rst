Cerknica-DSC specification
==========================

Cerknica-DSC decodes up to four compressed display streams that share one
upstream link and hands reconstructed 36-bit RGB pixels to the downstream
ports of a DisplayPort MST hub. One pipeline of slice lanes serves every
stream. A lane changes context at each slice-line boundary, so the decoder is
time-shared and keeps the state of every slice in SRAM between slice-lines.

The block is hardened flat in ASAP7 as one level, ``cerknica_dsc``, with eight
SRAM macros and about 100,000 cells. There is no partition, so every budget
of the requirements belongs to this level, the static IR-drop limit
included.

Units and pipeline
------------------

=====================  ====================================================  ========
unit                   function                                              estimate
=====================  ====================================================  ========
``dsc_ingress``        ``lnk_clk`` capture, 8-entry asynchronous FIFO of     4,000
                       128-bit beats, chunk demultiplexer, 256-bit packer
                       with a half-word register per stream
``dsc_cbuf``           compressed buffer, 16 slots of 8 kbit in two          2,000
                       256x256 macros, one writer and three lane readers
``dsc_sched``          slice table, line credits, eligibility, lane          3,000
                       allocation, swap sequencer, context-store port
``dsc_lane``           bit fetch, entropy decode, rate control, ICH,         12,000
                       prediction, inverse quantization, reconstruction,     each
                       YCoCg-R to RGB
``dsc_linestore``      five 256x256 macros interleaved by word, per-macro    3,000
                       arbitration, read and write crossbar to the lanes
``dsc_outrouter``      a 4-entry FIFO per decoder lane, three tagged output  2,000
                       lanes, credit capture
``dsc_regs``           AHB-Lite slave, stream parameters, control and        3,000
                       status, synchronizers to the core
``dsc_clock_reset``    clock switch, scan clock muxes, reset                 200
                       synchronizers, forwarded clock
=====================  ====================================================  ========

``NUM_LANES`` sets the number of slice lanes, and 3 and 4 both elaborate.
The plan estimated about 53,000 cells with three lanes and kept the count
nearest 50,000. There are always three output lanes, and decoder lane ``i``
feeds output lane ``i`` when ``NUM_LANES`` is 3. With four lanes, lanes 2
and 3 share output lane 2 by whole slice-lines.

Unit synthesis of one lane at 1,250 ps (RVT, SS) gives about 20,700 cells,
5,100 of them flops, against the estimate of 12,000. The contexts, the word
buffers and the previous-line words set the flop count, and ASAP7 flops
have only an inverted output, which adds about 2,600 inverters. The count
of the whole block keeps ``NUM_LANES`` at 3, as the floorplan section
shows.

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``dsc_sram_256x256``, ``dsc_sram_256x128``, ``dsc_clock_gate``,
``dsc_sync``, ``dsc_reset_sync``).

A lane decodes one component unit per cycle and hands out one pixel per
cycle, so a group of three pixels takes three cycles. Its stages are:

======  =====================================================================
stage   work
======  =====================================================================
window  the next 64 stream bits registered off the two-word buffer, placed
        into a 192-bit window when 128 bits or fewer are left
P1      header, BP code, ICH indices, prefix, unit length and window shift
S2      residual fields, group bits, fullness at the Cg unit, ``qp``
S3      sign extension and ``q << qp``, previous-line values
S4      left neighbour, MMAP, BP, MPP and ICH predictions
S5      add and clamp, history update of the unit's component
G       group complete, line-store write half-word, save copy at the end
C1, C2  YCoCg-R to RGB and the clamps into the pixel register
======  =====================================================================

The reconstruction loop (prediction from the left neighbour, residual add and
two clamps) is S4 and S5. It closes in two 1.25 ns cycles because a
component's history is written at the end of S5 and read by the same
component's next group in S4 three cycles later. The previous line arrives
from the line store six pixels a word, two words ahead of the position, and
the current line is written back in place once its old word has been read.
Stalls come only from registers (a full output hold, a busy write-back
register or save buffer, or a missing previous-line word), so the grants of
the shared memories and ``pix_ready`` never reach a stall path.

Coding
------

The coding follows the DSC 1.2 pattern for 4:4:4 video at 12 bits per
component, but the bitstream is our own and is defined here and by the
reference model (``model/``). It is not bit-compatible with VESA DSC and has
no substream multiplexing.

Pictures, slices and chunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A picture of a stream is cut into ``SLICES`` vertical slices of
``SLICE_WIDTH`` pixels and ``HEIGHT`` lines. ``SLICE_WIDTH`` is a multiple of
three. One line of one slice (a slice-line) is coded as one chunk of fixed
size:

* ``chunk_beats = ceil(SLICE_WIDTH * BPP / 128)`` link beats of 128 bits
* ``chunk_words = ceil(chunk_beats / 2)`` compressed-buffer words of 256 bits

The encoder pads each chunk with zeros up to ``chunk_beats * 128`` bits. The
decoder stops after ``SLICE_WIDTH / 3`` groups and never reads the padding.

The link sends the chunks of a picture in order: slice 0 to ``SLICES - 1`` of
line 0, then line 1, and so on. ``in_sof`` marks the first beat of slice 0 of
line 0. Bits are sent most significant first: the first bit of a chunk is
bit 127 of its first beat. Beat ``2k`` of a chunk fills bits 255 to 128 of
chunk word ``k`` and beat ``2k + 1`` fills bits 127 to 0. A chunk with an odd
number of beats ends in a word whose low half is zero.

Pixels and color space
~~~~~~~~~~~~~~~~~~~~~~

RGB components are 12 bits. The decoder works in YCoCg-R:

* ``Y`` is 12 bits unsigned, 0 to 4095
* ``Co`` and ``Cg`` are 13 bits signed, -4095 to 4095

The forward transform, used by the encoder, is::

    Co = R - B
    t  = B + (Co >>> 1)
    Cg = G - t
    Y  = t + (Cg >>> 1)

and the inverse, used by the decoder, is::

    t = Y - (Cg >>> 1)
    G = Cg + t
    B = t - (Co >>> 1)
    R = B + Co

``>>>`` is an arithmetic shift. The decoder clamps each of R, G and B to 0 to
4095 after the inverse transform. A stored pixel is 38 bits, packed as
``{Y[11:0], Co[12:0], Cg[12:0]}`` with ``Y`` in bits 37 to 26.

Groups
~~~~~~

A slice-line is coded in groups of three horizontally adjacent pixels. Group
``g`` covers pixels ``x0 = 3g``, ``x0 + 1`` and ``x0 + 2``. Each group starts
with a header, followed by one unit for each component in the order Y, Co,
Cg:

=========  ==========  ==========================================================
header     mode        what follows
=========  ==========  ==========================================================
``00``     MMAP        three size-prefixed units
``01``     BP          a 2-bit distance code ``v``, then three size-prefixed units
``10``     MPP         three size-prefixed units
``11``     ICH         three 5-bit history indices, pixel 0 first
=========  ==========  ==========================================================

A size-prefixed unit is a prefix and three residuals. The prefix is ``u``
ones followed by one zero, with ``u`` from 0 to 15. It gives the change of
the unit's size against the component's size predictor ``sp[c]``:

=====  ========
``u``  change
=====  ========
0      0
odd    ``+(u + 1) / 2``
even   ``-u / 2``
=====  ========

so ``size = sp[c] + change``, which lies in 0 to 14 in every valid stream.
The three residuals follow, pixel 0 first, each ``size`` bits in two's
complement. A size of 0 means three zero residuals and no residual bits.
``sp[c]`` is then set to ``size``. ICH groups leave ``sp`` unchanged.

Quantization and rate control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Residuals are quantized by the parameter ``qp`` (0 to 11), the same for all
three components of a group. The decoder's inverse quantization is
``r = q << qp``. The encoder quantizes with
``q = sign(e) * ((|e| + ((1 << qp) >> 1)) >> qp)``; only the decoder side is
binding.

Rate control keeps a signed buffer fullness ``fullness``. After each group::

    fullness = clamp(fullness + group_bits - 3 * BPP, -1024, 4095)

where ``group_bits`` counts every bit of the group, header and distance code
included. The ``qp`` used by group ``g`` is derived from the fullness after
group ``g - 1``::

    qp = 0                              if fullness <= 0
    qp = min(11, (fullness + 31) >> 5)  otherwise

so the parse of a group never waits for its own rate control.

Prediction
~~~~~~~~~~

A lane reconstructs one component of all three pixels of a group in one
cycle, in the order Y, Co, Cg, so it needs the left neighbour of a component
once per group. Every prediction of a group uses only the previous line and
pixels of earlier groups.

Names, for one component:

* ``A[x]`` is the previous line's reconstructed value at ``x``. On the first
  line of a picture every ``A[x]`` is the midpoint (2048 for Y, 0 for Co and
  Cg). ``A[-1]`` reads as ``A[0]``.
* ``R[x]`` is the current line's reconstructed value.
* ``L`` is ``R[x0 - 1]``, or ``A[0]`` for the first group of a line.
* ``lo`` and ``hi`` are the component's range (0 and 4095 for Y, -4095 and
  4095 for Co and Cg), and ``clamp`` limits a value to them.

For pixel ``j`` (0 to 2) of the group, with ``x = x0 + j``:

=====  ==============================================================
mode   prediction ``P[j]``
=====  ==============================================================
MMAP   ``median(L, A[x], clamp(L + A[x] - A[x - 1]))``
BP     ``R[x - d]`` with ``d = 3 + v``; ``A[x]`` where ``x - d < 0``
MPP    the midpoint (2048 for Y, 0 for Co and Cg)
=====  ==============================================================

The reconstructed value is ``R[x] = clamp(P[j] + (q[j] << qp))``. These are
the two clamps of the reconstruction loop (the gradient clamp of MMAP and the
result clamp).

Indexed color history
~~~~~~~~~~~~~~~~~~~~~

The history holds 32 pixels, entry 0 the newest, and is kept per component.
In an ICH group, pixel ``j`` is entry ``i[j]`` of the history as it stands at
the start of the group, exactly, so one index selects all three components of
the entry. After every group, in every mode, each
component's history moves down by three entries, entries 29 to 31 are lost,
and the group's pixels enter as entry 0 (pixel 2), entry 1 (pixel 1) and
entry 2 (pixel 0).

Slice context
~~~~~~~~~~~~~

The state carried from one line of a slice to the next is its context:

============  ======  ================================================
field         bits    meaning
============  ======  ================================================
``ich``       1,216   32 history entries of 38 bits
``fullness``  13      rate-control fullness, two's complement
``sp``        12      size predictors ``{sp[Y], sp[Co], sp[Cg]}``, 4 bits
                      each
reserved      12      written as 0, ignored on restore
============  ======  ================================================

At line 0 of a picture the lane starts from the reset context: every history
entry is ``{2048, 0, 0}``, ``fullness`` is 0 and every ``sp`` is 0.

The 12 reserved bits held a ``line`` field up to release 1.1. The lane kept
``line`` and ``height`` registers, loaded ``line`` from a restored context,
computed the next line from both into the save buffer and wrote it back, and
nothing else read them, since the scheduler's command sets the line that a
lane decodes. Release 1.2 removes the registers and the next-line logic,
because every cell must serve the function, and writes the bits as 0.

Context store layout
~~~~~~~~~~~~~~~~~~~~

Slot ``s`` (0 to 15) of the context store holds words ``16s`` to ``16s + 15``.
Words 0 to 12 hold the context, words 13 to 15 the stream parameters of the
slice. The context is packed as one 1,664-bit vector,
``{zeros, reserved, sp, fullness, ich[31], ..., ich[0]}``, with ``ich[0]`` in bits
37 to 0, and word ``k`` holds bits ``128k + 127`` to ``128k``. The parameter
words hold:

======  =============================================================
word    bits
======  =============================================================
13      ``[11:0]`` slice width, ``[16:12]`` BPP, ``[28:17]`` reserved,
        ``[33:29]`` chunk words, ``[35:34]`` stream, ``[38:36]`` slice
        index, ``[42:39]`` reserved
14      ``[10:0]`` line-store base word of the slice
15      reserved, zero
======  =============================================================

Reserved bits are written as 0 and never read. Bits ``[28:17]`` of word 13
held the stream's height up to release 1.1, and only the lane's ``line``
logic read them, so they went with it. Bits ``[42:39]`` held the slice's
slot, which no lane reads, because the lane takes its slot from the
scheduler's command.

Compressed buffer
~~~~~~~~~~~~~~~~~

Slot ``s`` holds 32 words of slice ``s`` in macro ``s / 8``, rows ``32 * (s
mod 8)`` to ``32 * (s mod 8) + 31``, as a circular buffer with its own write
and read pointers counted in words. Slice ``i`` of a stream uses slot
``SLOT_BASE + i``.

Line store
~~~~~~~~~~

The line store holds 1,280 words of six pixels. Word ``w`` is in macro ``w
mod 5`` at row ``w / 5``. Pixel ``p`` of a word (0 to 5) sits in bits ``38p +
37`` to ``38p``. Slice ``i`` of a stream uses words ``LS_BASE + i * ceil(
SLICE_WIDTH / 6)`` onwards, and pixel ``x`` of its line is pixel ``x mod 6``
of its ``x / 6``-th word. The lane reads a word of the previous line before it
writes the same word of the current line, so one copy of the line is kept.

Memories
--------

=================  ========================  =============================================
memory             macros                    use
=================  ========================  =============================================
compressed buffer  2 x ``fakeram7_256x256``  written by the ingress packer, read by the
                                             lane that owns the slice
context store      1 x ``fakeram_256x128``   slice context restored and saved by the
                                             lanes, stream parameters of each slot
line store         5 x ``fakeram7_256x256``  previous line read ahead and current line
                                             written back by the lanes
=================  ========================  =============================================

The layouts of the three memories are given in the coding section above.
Every macro is single-port. Its Liberty view is typical only, with 218 ps
from clock to output and 50 ps setup and hold, so we derate it by 10% at
sign-off and mark timing through the macros as an estimate. The wrapper
registers the macro output, so read data is valid two cycles after the
cycle in which ``ce`` is high (read on the first edge, registered on the
second), and no logic sits between a macro output and a flop.

Load on each port, with three lanes on 480-pixel slices at 12 bpp in
``hr``:

=================  ===============================================  ==========
memory             accesses                                         load
=================  ===============================================  ==========
compressed buffer  ingress writes 0.20 words a cycle (40 Gbit/s at  0.17 of
                   800 MHz), lanes read 3 x 12 / 256 = 0.14         each macro
context store      12 reads and 13 writes a swap, one swap a lane   0.15
                   every 516 cycles
line store         one read and one write a lane every six pixels,  0.20 of
                   spread over five macros by word address          each macro
=================  ===============================================  ==========

In ``lr`` the link writes the same 40 Gbit/s at half the clock, so the
ingress share of the compressed buffer doubles to 0.39 words a cycle and
each of its macros is busy 0.27 of the cycles. Every other load stays the
same per cycle.

Scheduling and swap
-------------------

The scheduler holds up to 16 slices over at most four streams, with at most
eight slices a line in one stream. Each stream walks its slice-lines in link
order (slice 0 to ``SLICES - 1`` of a line, then the next line), so it offers
exactly one candidate, its oldest slice-line not yet dispatched. Each stream
also has a credited line limit, a 16-bit count that starts at zero after core
reset and advances by one for each ``ck_out`` cycle in which its
``out_credit`` bit is high, and a 16-bit count of the lines it has started.
The counts run on across pictures and are compared modulo 2^16. A candidate
is eligible when:

* its stream is enabled and its parameter words are in the context store,
  and after a drop the slice-line comes before the cut picture
* its stream has started fewer lines than its credited limit, where every
  slice of a line runs on the credit of that line
* its whole chunk is in the compressed buffer
* the slice's previous slice-line is finished: the lane has reported it
  done with its last line-store word written, its chunk is released, its
  context write-back is complete, and its last pixel has been taken at the
  output port

The scheduler dispatches eligible candidates round-robin among streams, at
most one a cycle and only while no restore is in progress, each to the next
idle lane in turn. A dispatch takes nothing from the credit count, so all
slices of one line run on one credit, and slice 0 of the next line waits for
the next credit. Because the next slice-line of a slice waits until the last
pixel of the previous one has left the port, the slice-lines of one slice
leave in order even when they run on different lanes.

The context store has one port, which the scheduler drives with one
registered request a cycle. Restores go first, then write-backs, then the
parameter words that the scheduler writes when a stream is enabled. The
context uses 1,253 of the 1,664 bits of words 0 to 12, all in words 0 to 9
(1,280 bits), and words 10 to 12 are zero. A restore therefore reads 12
words (13, 14, then 0 to 9), and only the two parameter words on line 0 of a
picture, where the lane starts from the reset context. A write-back writes
words 0 to 12.

A swap must take at most 36 core cycles from the last pixel of one slice-line
to the first pixel of the next one on the same lane, when nothing else uses
the context store and the next slice-line is of another slice. The lane copies
its context into a save buffer at its last group, so it takes the next command
before the last pixel has left, and the save buffer is written back behind the
restore. It reports each slice-line done, with that slice-line's slot, once its
last pixel and last line-store word have left the lane. It holds up to four
slice-lines that wait for this and takes no command while it holds four. The
lane's unit testbench, with the scheduler's word order and three-cycle memory
latency, gives this schedule for a slice-line that is not on line 0, where C is
the command cycle:

================  ==========================================================
cycle             event
================  ==========================================================
C - 8             last unit of the old slice-line parsed
C - 3             last group in the group stage, context into the save buffer
C - 1             lane idle, chunk released
C                 command, read of chunk word 0 requested
C + 2             last pixel of the old slice-line at the lane output
C + 3             context word 13, old slice-line reported done
C + 4             context word 14, chunk word 0 returns
C + 5             first previous-line read requested
C + 5 to C + 14   context words 0 to 9
C + 15            first unit parsed
C + 19            first unit in S5
C + 22            first group in the group stage
C + 25            first pixel at the lane output
================  ==========================================================

Last pixel to first pixel is 23 cycles, 13 under the limit. With the context
words in index order it is 27 cycles, and a scheduler that takes a cycle from
idle to command adds one. The 5-bit chunk-words field of word 13 holds 0 for
a chunk of 32 words.

With 480-pixel slices each lane spends 480 + 36 = 516 cycles on a slice-line,
which gives:

======  ============================  ===========  ========
mode    three lanes                   throughput   required
======  ============================  ===========  ========
``hr``  3 x 800 MHz x 480 / 516       2.23 Gpix/s  2.0
``lr``  3 x 400 MHz x 480 / 516       1.12 Gpix/s  1.0
======  ============================  ===========  ========

The margin is 11.6% in both modes at the 36-cycle limit. The swap alone cuts
the 2.4 Gpix/s peak of three lanes by 7%. With the 23-cycle swap of the lane
testbench a slice-line takes 503 cycles, which gives 2.29 and 1.15 Gpix/s.
The testbench's ``workload`` runs (two streams of eight 480-pixel slices at
12 bpp) measure 2,295 Mpix/s in ``hr`` and 1,147 Mpix/s in ``lr`` on the
RTL with the scheduler, and a probe on the lanes sees 15 to 25 cycles from
a slice-line's last pixel to the next one's first.

Streams, limits and drops
-------------------------

A stream is enabled by ``S_CTRL.ENABLE``. The register block refuses the
enable, keeps the stream disabled and reports the cause, unless:

* every chunk fits its slot, so ``ceil(SLICE_WIDTH * BPP / 256)`` is at most
  32 words (8,192 bits)
* its line-store words, ``ceil(SLICE_WIDTH / 6)`` a slice from
  ``LS_BASE``, end at or below word 1,279
* its slots and line-store words overlap none of an enabled or busy stream

The last two rules keep the sum of ``ceil(SLICE_WIDTH / 6)`` over all slices
of all enabled and busy streams within the 1,280 words of the line store, so
the sum is not checked on its own. The line store keeps 7,680 pixels when
slice widths are multiples of six, as with eight 480-pixel slices on a
3840-pixel line. With other widths the last word of each slice is partly
used. Twelve 639-pixel slices, eight in one stream and four in another, hold
7,668 pixels but need 1,284 words, so the second stream is refused.

The core takes a copy of the stream's parameters when the enable reaches
it, and works from the copy until the stream is enabled again. A stream
that is disabled stops at its next slice-line boundary. Its slots and
line-store words count as occupied until its lanes are idle and its last
write-backs have finished, and its busy bit in ``STATUS`` stays high until
then. The register block keeps the ranges of every accepted enable in
registers that ``hresetn`` does not clear, so both hold across ``hresetn``.
An enable that needs any of those words is refused, so a new stream never
gets storage that a stopping one still uses.

Ingress packs each stream's beats into 256-bit words with a half-word
register per stream, so streams never share a word. Every chunk starts on a
word boundary of its slot, and the packer pads and writes the last word at
each chunk end. Slot fill is counted in words.

Ingress follows each enabled stream's position (slice, beat and line) from
the ``in_sof`` that brought it into step. A stream is dropped until its next
``in_sof`` when:

* a beat of the stream waits at the head of the link FIFO for room in its
  full slot for more than ``DROP_TIMEOUT`` link cycles, counted in steps of
  four (0 turns the time-out off)
* an ``in_sof`` comes anywhere but on the first beat of a picture, or the
  first beat of a picture comes without it
* it is disabled
* a link or core reset has cut its picture (see resets)

A drop discards the partial chunk and the half-word. Every cause but the core
reset and the disable itself sets the stream's bit in ``IRQ_STATUS``. A link
reset sets it for each stream that was in step, and every beat that arrives
for a disabled stream sets it again. A beat still in the link FIFO when the
disable reaches ingress counts as arriving after it. While a stream is
dropped its beats are taken and thrown away, so one stalled stream never
holds ``in_ready`` low for the others. Beats of an enabled stream that waits
for its ``in_sof`` are thrown away without a report.

The scheduler then realigns the stream. It first decodes every picture that
had arrived whole, on its credits as usual. Ingress reports the line at
which the cut picture began, counted modulo 8,192 from the ``in_sof`` that
brought the stream into step, and the scheduler counts the lines it begins
in the same way and stops there. Their difference is exact because it lies
between -4,094 and 33: a slot holds at most 32 chunks, so the scheduler is
never more than 33 lines behind ingress, and a cut picture has fewer lines
than the 4,095 of the largest ``S_HEIGHT``, so the scheduler is at most
4,094 lines into it. Where the scheduler had already begun the cut
picture, slice-lines that a lane has started finish, and every slice that
is behind the most advanced slice of the stream completes the cut line,
from its chunk when the chunk is whole, or else as a fill line on a chunk
of zero words, which is a valid line of MMAP groups with zero residuals.
The cut line thus reaches the downstream whole. Once no lane owns a slice
of the stream and ingress holds nothing of it, the scheduler flushes its
slots, which discards the remaining complete chunks of the cut picture, and
sets every slice to line 0 with equal line counts. A disabled stream is
realigned from its next slice-line boundary instead, and the flush discards
every chunk left in its slots. Because the whole pictures wait for their
credits, a realignment can last as long as the downstream takes to free
their lines.
Ingress takes the stream's next ``in_sof`` only after this, so the new
picture starts with empty slots and equal line numbers. An ``in_sof`` that
arrives before the realignment has finished waits at the head of the link
FIFO and holds ``in_ready`` low, for at most ``DROP_TIMEOUT`` link cycles,
after which it is dropped too. A misplaced ``in_sof`` that causes a drop
then waits at the head of the link FIFO like any ``in_sof`` that arrives
during the realignment, and starts the next picture. In the same way, the
first ``in_sof`` after an enable is taken only once the scheduler has
written the stream's parameter words into the context store. Only a core reset cuts a line at
the downstream, and the downstream then clears its own state.

Invalid streams
~~~~~~~~~~~~~~~

The decoder does not check the stream. An invalid chunk gives undefined
pixels but cannot hang a lane, because sizes are clamped to 0 to 14, sixteen
ones are read as prefix 15, and the parse ends after ``SLICE_WIDTH / 3``
groups whatever the bits.

Clocks and modes
----------------

=============  =============  =======  =========================================
clock          source         period   drives
=============  =============  =======  =========================================
``ck_hr``      core PLL       1.25 ns  the core in mode ``hr``
``ck_lp``      low-power PLL  2.5 ns   the core in mode ``lr``
``lnk_clk``    link layer     3.2 ns   the link side of ingress
``hclk``       fabric         5.0 ns   the AHB-Lite slave and the registers
``scan_clk``   tester         10 ns    every register in mode ``shift`` but
                                       the switch's flops on ``ck_hr`` and
                                       ``ck_lp``
=============  =============  =======  =========================================

The five clocks are asynchronous to each other. We sign off three modes,
``hr`` and ``lr`` with ``ck_hr`` or ``ck_lp`` as the core clock, and
``shift`` for scan shift.

Clock switch and rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock is the output of a glitch-free switch between ``ck_hr`` and
``ck_lp``, followed by a static test mux to ``scan_clk``. One tree behind the
test mux drives every core register, the eight macros and ``ck_out``. The
switch gates each clock with an ASAP7 clock gate and joins the two gated
clocks in an OR gate. A clock gate takes its enable only while its clock is
low, so a clock can stop and start only in its low phase.

``CTRL.RATE`` selects the rate (0 ``ck_hr``, 1 ``ck_lp``). A change under
traffic runs in five steps:

1. The switch takes the new value into its select flop on the next ``hclk``
   edge, once any previous change has completed.
2. The select is synchronized into the running clock by two flops, and that
   clock's enable flop clears on the following edge. Its gate closes in the
   next low phase, so the output stops low after a whole high phase.
3. The cleared enable is synchronized into the new clock by two flops, and
   that clock's enable flop sets on the following edge.
4. The new clock's gate opens in its next low phase, so the first pulse at
   the output is a whole high phase.
5. The completion is synchronized back to ``hclk`` and sets
   ``IRQ_STATUS[8]``.

A two-flop synchronizer is counted as three destination edges, because the
first edge may miss a changing input. Measured from the register write to
the first rising edge of the new clock at the switch output, the worst case
computed from the circuit is:

=====================================  ==================  ==================
step                                   ``hr`` to ``lr``    ``lr`` to ``hr``
=====================================  ==================  ==================
select flop, one ``hclk`` cycle        5.0 ns              5.0 ns
synchronizer and enable, old clock     4 x 1.25 = 5.0 ns   4 x 2.5 = 10.0 ns
synchronizer and enable, new clock     4 x 2.5 = 10.0 ns   4 x 1.25 = 5.0 ns
gate opens, first rising edge          2.5 ns              1.25 ns
total                                  22.5 ns             21.25 ns
in ``ck_lp`` cycles                    9.0                 8.5
=====================================  ==================  ==================

The requirement is 12 ``ck_lp`` cycles (30 ns), so the margin is three
cycles. The old gate closes 0.6 ns or 1.25 ns after its enable clears, long
before the new one can open, so the output is low for up to 12 ns in a
change. ``STATUS[1]`` is high while a change is in progress. The core logic
sees only missing edges, so no pixel is lost or repeated.

The switch's unit testbench measured at most 18.1 ns (7.3 ``ck_lp`` cycles)
in six runs of 41 changes at random clock phases, and no phase at the switch
output shorter than 625 ps. The testbench's ``rate_change`` run, under
traffic, measured 16.6 ns. Simulation has no metastability, so it stays
below the computed bound.

Every pulse at the switch output is a whole phase of ``ck_hr`` (625 ps) or
``ck_lp`` (1,250 ps), or a longer low time during a change. The 625 ps phase
of ``ck_hr`` leaves only 25 ps of duty-cycle distortion against the 600 ps
minimum pulse. The switch gates, the test mux and every tree buffer delay a
falling edge a few picoseconds more than a rising one, so an upright tree
narrows the low phase from the switch to the registers, by up to 27 ps at
SS. The test mux therefore inverts, and the tree turns the clock back two
levels below its root: in the upper tree the low phase of ``ck_hr`` is the
high phase, which the same unevenness widens. The constraints set a 600 ps
minimum pulse width on the core clock, which the timer checks at every
register clock pin, and ``make check-pulse-width`` also times both phases at
the switch output and at the ``ck_out`` port buffer, in ``hr`` and ``lr`` at
the slow and fast corners. No timing exception starts from the core clock,
because the timer then drops its pulse-width checks.

Scan clocking
~~~~~~~~~~~~~

In mode ``shift`` the static input ``scan_mode`` selects ``scan_clk`` at the
test mux behind the switch and at test muxes in front of the ``lnk_clk`` and
``hclk`` trees. Scan shift therefore needs only ``scan_clk`` running, and
``ck_hr`` and ``ck_lp`` may be stopped on the tester. The switch's own flops
and the reset synchronizers stay out of the chains.

Forwarded clock
~~~~~~~~~~~~~~~

``ck_out`` is a branch of the core tree, driven at the east edge. It carries
``ck_hr`` in ``hr``, ``ck_lp`` in ``lr`` and ``scan_clk`` in ``shift``, and
stops low with the switch output during a rate change. The output lanes,
``out_credit`` and ``out_credit_ready`` are timed against the ``ck_out`` pin,
so the pin must arrive close to the mean arrival at the 158 port registers,
or output hold fails. ``ck_out`` is therefore taken off the tree root before
the tree is built and hung back on afterwards through its own driver, from
the net just above the leaves of those registers, with the size that brings
the pin nearest their mean. On the layout with the clock pins on the north
edge the pin arrived at 334.0 ps against a mean of 328.2 ps, the nearest of
the four port buffer sizes (run record "North clock pins").

Resets
------

Each domain has its own reset. A reset is asserted asynchronously at the
pin and reaches the logic through a synchronizer in its own domain.

==============  ===========  =============================================
reset           domain       synchronizer
==============  ===========  =============================================
``core_rst_n``  core clock   two flops on the selected core clock, which
                             assert and release the reset on a clock edge
``lnk_rst_n``   ``lnk_clk``  ``dsc_reset_sync``, released on ``lnk_clk``
``hresetn``     ``hclk``     ``dsc_reset_sync``, released on ``hclk``
==============  ===========  =============================================

Core control registers reset synchronously from the registered core reset,
and datapath registers have no reset. Only the reset synchronizers and the
switch's own flops reset asynchronously, because the ASAP7 scan flop
(``SDFH``) has no reset pin.

Core reset alone
~~~~~~~~~~~~~~~~

A ``core_rst_n`` pulse of one core clock cycle plus setup is seen outside a
rate change. A pulse that can fall in a rate change must last at least
15 ns, because the switch may hold the core clock low for up to 12 ns. A
shorter one may be missed. The core stays in reset for two core edges after
``core_rst_n`` rises.

* The selected core clock keeps running and the switch does not change, so
  the synchronous resets act and the switch never changes its output on a
  reset edge.
* ``out_valid`` and ``out_credit_ready`` fall as ``core_rst_n`` falls. A
  reset synchronizer on the core clock, the port hold, is cleared by the pin
  at once and gates both ports, so they are low at every ``ck_out`` edge of
  the reset, also while the core clock is stopped and the registered reset
  has not acted yet. It opens two edges after ``core_rst_n`` rises, once the
  registered reset has cleared the output registers, so no pixel leaves
  during reset and ``out_valid`` rises only on a ``ck_out`` edge.
* ``out_credit_ready`` is low during core reset and for two ``ck_out``
  cycles after it. Credit pulses in that time are ignored, and every credited
  line limit restarts at zero. The downstream side resets its credit state
  with ``core_rst_n`` and issues its first credit only after it has sampled
  ``out_credit_ready`` high.
* Both pointers of the ingress FIFO are cleared, the reset being
  synchronized into the link domain. ``in_ready`` stays low until both sides
  are out of reset, and every stream is dropped until its next ``in_sof``.
* The registers keep their values, so enabled streams stay enabled and
  restart with their next picture. AHB accesses complete as usual, because
  every register is in the ``hclk`` domain. ``STATUS[8]`` reads 1, the busy
  bits leave out the core's activity, an ``ENABLE`` written then reaches the
  core after the reset, and ``S_LINES`` counts from 0 again.

Link reset alone
~~~~~~~~~~~~~~~~

* Both pointers of the ingress FIFO are cleared, the reset being
  synchronized into the core. ``in_ready`` stays low until both sides are
  out of reset.
* Every stream is dropped until its next ``in_sof`` and realigned, as
  described under drops. Pictures that had arrived whole are decoded, fill
  lines complete the cut lines, and the remaining chunks of the cut pictures
  are discarded.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* The registers return to their reset values, which disables every stream.
  Each stream stops at its next slice-line boundary, and its busy bit shows
  when its storage is free.
* ``CTRL.RATE`` returns to 0, so a core that ran on ``ck_lp`` changes to
  ``ck_hr`` by the normal sequence.
* ``IRQ_STATUS`` clears, so ``irq`` falls.

Power-up and scan
~~~~~~~~~~~~~~~~~

The clock switch itself is reset only while ``core_rst_n`` and ``hresetn`` are
both low, as at power-up. The core clock is stopped during that reset,
apart from the first high phase of a ``ck_hr`` or ``ck_lp`` that is high at
power-up. The switch restarts on ``ck_hr`` about three ``ck_hr`` cycles
after either reset rises, and the core reset is held for the first two edges
of the restarted clock, so the synchronous resets see clock edges even when
``core_rst_n`` rose while the clock was off. The port hold keeps
``out_valid`` and ``out_credit_ready`` low through those edges. In
``scan_mode`` the three
resets reach the logic straight from their pins, bypassing the
synchronizers.

Protocol models
---------------

The slice ownership and swap protocol (scheduler, lanes, context store, line
store, compressed buffer, ingress and credits) was model-checked in Murphi
before the scheduler RTL was written. ``make murphi``, which ``make model``
also runs, checks both models outside CI with one thread, and fails on an
error, on a run past 300 s or on a missing verdict.

=============  ===============================================  =========  ======
run            size                                             states     time
=============  ===============================================  =========  ======
messages       2 streams (2 slices and 1 slice), 2 lanes,       1,726,011  71 s
               3 slots, 1 line of downstream room, height 2,
               four scenarios
swap           2 lanes, 3 slices, context-store port cycle by   65,336     4 s
               cycle
swap_3lanes    the swap model with 3 lanes on 3 slices          223,424    50 s
=============  ===============================================  =========  ======

The message model holds the slice table, two lanes with save buffers, the
context store, the line store, the compressed buffer, ingress on the shared
link, a downstream with one line of room per stream, separately
synchronized enable views in the scheduler and in ingress, and a core reset
in four phases. It starts from four scenarios: a core reset, a drop on
time-out, a disable followed by an enable of the same stream, and a disable
followed by an enable of the other stream on the same slot. It checks that
no slot is on two lanes, that a restore returns the last saved context and
never meets an unfinished write-back, that the line store holds the previous
line, that chunk, context and command agree on the line, that no new line
starts while the downstream has no room, and that every stream can always
deliver another whole line (no deadlock).

The swap model follows each lane through run, command, restore (16 reads),
fill and first pixel, with its save buffer (13 writes) and the context
store's single port. It checks that every restored word comes from the last
save, that the port serves one access a cycle, that no slice is on two lanes,
that every lane restarts and every save buffer empties, and that an
uncontended swap ends within 36 cycles. With 16 reads the uncontended swap
is 27 cycles (a limit of 27 passes and 26 fails). A lane that takes back the
slice it has just saved, as with a stream of one slice and nothing else to
run, waits for its own write-back, and its first pixel comes 41 cycles after
the last at best, so the 36-cycle bound holds only for a change of slice.

The models settled these rules, which the scheduler keeps:

* Nothing is taken from the credit count at dispatch (a credit taken per
  slice-line deadlocks in 12 steps).
* Credit pulses do not count during core reset, and the counts restart at
  zero (counting them deadlocks in 14 steps).
* An enable is refused while its slots belong to a busy stream, and a
  stream is busy while the register block, the scheduler or ingress still
  sees it enabled, or while one of its slices is owned, has a write-back
  pending or has not been flushed. Ingress must have seen the disable before
  the slots are flushed, or a late chunk of the old stream lands in the new
  one's slot.
* A slice is eligible again only after the last word of its write-back has
  been written. There is no bypass from the save buffer.
* A lane raises its save request no later than its done report, and owns
  its slice until that report. It holds its last pixel while its save buffer
  is still full.
* A drop or a stop must never leave a partial line at the downstream. Two
  counterexamples showed why. Holding back the old chunks of line 0
  deadlocked, and restarting every slice at line 0, with the line count
  rounded up or not, either overran or deadlocked the downstream with one
  line of room. The rule below (fill lines) was adopted instead.

The models leave out more than one line of room, heights above 2, more than
two slices a stream, more than one drop, reset or disable in a run, link reset
and ``hresetn``, slots that hold more than one chunk, and the cut of a
slice-line by core reset, to stay under five minutes. Messages are taken in
the cycle they are sent. The swap model serves the port in arrival order by
whole bursts, whereas the RTL gives restores priority word by word, and it
restores 16 words where the RTL restores 12. The message model decodes all
whole chunks that are left after a drop, whereas the scheduler decodes those
of the pictures that had arrived whole and of the cut line, fills the rest
of that line and flushes the other chunks of the cut picture, and that
combination was not run. Each counterexample is a protocol scenario for the testbench's
``protocol`` run.

Floorplan
---------

The plan derived the outline from its cell estimate. Synthesis of the
complete RTL then counted 89,272 cells with three lanes and 113,244 with
four, so ``NUM_LANES`` stays at 3, and the three-lane count sets the
outline:

==============================  ======================  ===================
item                            plan                    complete RTL
==============================  ======================  ===================
cells                           53,000                  89,272
flops                           14,000                  22,739
standard-cell area after the    14,000 x 0.35 +         15,266 um2
scan swap                       39,000 x 0.125 =
                                9,800 um2
macros                          7 x 33.25 x 84.0 +      20,955 um2
                                16.72 x 84.0 =
                                20,955 um2
core at 53%                     58,000 um2              68,343 um2
core at 1.4:1                   285 x 204 um            309.3 x 220.9 um
==============================  ======================  ===================

The count is 1.8 times the plan's, because a lane takes about 20,000 cells
and the scheduler about 18,000 more than estimated. Utilization counts the
macros as placed area. The core height is set to 220.32 um (816 rows), a
multiple of 2.16 um, the common step of the 0.27 um rows and the 0.048 um
M4 pitch, so that the north macros sit flush and keep their M4 pins on
track. The width is 1.4 times that, 308.45 um on the 0.054 um site grid.
The core sits 2.16 um inside the die, so the die is 312.77 x 224.64 um, or
70,261 um2. The outline is frozen with the RTL, and the specification's
goal holds it: the die area stays at or under 70,300 um2 (``die_area_um2``
in the locked limits), so that a later layout can change the floorplan
inside the outline but not grow it. The placed design reaches 54.5%
utilization.

=================  =====================================================  ======
macros             place                                                  orient
=================  =====================================================  ======
compressed buffer  a column 21 um east of the west core edge, from the    MY
                   north edge down, 12 um between the two macros
line store         a row on the south edge from x = 66.25 um, each macro  MY
                   followed by a 15.1 um channel to its east
context store      on the north edge, its east side 20 um west of the     MY
                   centre line
=================  =====================================================  ======

All macros face east (MY), because their M4 pins must lie on a vertical
edge, and the lanes and the scheduler lie east of them.

* The link FIFO fills the 21 um strip between the compressed-buffer column
  and the west pins, and its read port crosses in the gap between the two
  macros. A 12 um channel separates the column from the line-store row.
* The line-store pins face the lanes through their channels, and the
  crossbar registers sit in the band just above the row.
* The lanes run west to east between the compressed buffer and the output
  router in three stripes, entropy decode on the west and reconstruction on
  the east.
* The output router and the ``ck_out`` driver sit at the east edge, the
  register block at the north edge, and the clock switch at the centre of
  the core registers.

Each macro has a 2 um halo, and every gap under 20 um between two macros,
or between a macro and the core edge, gets a soft blockage, so that global
placement leaves it to the buses and their buffers. Pins are on M4 and M5:
ingress on the west edge, output on the east, and reset and test on the
south edge between the line-store macros. The north edge takes the AHB-Lite
pins and the core clock pins (``ck_hr``, ``ck_lp`` and ``scan_clk``). The
clock pins lie in the gap between two M7 bands nearest the centre of the
clock switch box (x = 188.4 to 196.6 um), and the AHB-Lite pins keep to the
stretch east of that gap. Release 1.0 placed the pins by these rules. From
release 1.1 on, every pin is placed at its release 1.0 position from a
table written from that layout, because the pin placer follows the cells
and moved 370 of the 398 pins for the gated netlist.

The switch box is centred 152 um above the core's south edge and 68 um below
its north edge. The core registers centre about 143 um above the south edge
(run record "North clock pins"), where the tree step places the switch, so a
clock pin on the north edge is about 80 um from the switch in y, against
about 143 um from the south edge where the earlier layouts had their clock
pins.

A line-store macro connects 467 of its 523 pins (228 read bits, 228 write
bits, address, enables and clock) on one 84 um edge. A 15.1 um channel
holds 419 M3 and 314 M5 tracks, and the macros block only M1 to M4, so the
buses can also leave over the macro on M5 to M7.

Signal routing uses M2 to M7. A third of the M7 tracks is reserved for the
upstream PHY buses that cross the block at the top level. The first band
starts at the die origin:

=========================  ==========================  =============
item                       derivation                  size
=========================  ==========================  =============
M7 pitch (vertical)        technology LEF              64 nm
reserved band              64 tracks                   4.096 um
period                     192 tracks                  12.288 um
free between bands         128 tracks                  8.192 um
tracks across the die      312.8 / 0.064               4,887
bands                      from 0 um, every            26
                           12.288 um
reserved tracks            26 x 64                     1,664 (34.0%)
=========================  ==========================  =============

The bands are M7 routing blockages that neither signal wires nor supply
straps may use. Every band is whole, since the last one ends 1.5 um inside
the east edge of the die. An earlier layout started the bands 4.096 um from
the origin, so the east edge cut the last band to 23 tracks and only 33.2%
of the tracks were reserved.

Power grid
----------

=======  ==========================================================
layer    supply wiring
=======  ==========================================================
M1, M2   rails and followpins on every row
M4       the macros' own supply stripes, tied to M5 over the macros
M5       0.12 um straps at a 5.4 um pitch over the core and macros
M6       0.288 um straps at a 5.4 um pitch over the core and macros
M7       one VSS and one VDD strap, 0.544 um wide, in each gap between
         two bands, centred 6.144 um and 10.24 um from the die origin
         and then every 12.288 um (25 pairs), 2.048 um from the nearest
         band; these are the pins
=======  ==========================================================

Static IR drop is at most 2.5% on each of VDD and VSS (17.5 mV at the
nominal 0.7 V), fed over the M7 pins. The block takes the whole 2.5%,
because it has no partition. The macros add 7 x 3.0 + 1.5 = 22.5 mW to the
cell power of the workload.

Clock gating
------------

Every clock gate is a ``dsc_clock_gate``, the ASAP7 latch-based ICG, at the
leaf level beside its registers, with ``scan_en`` as its test enable so that
scan shift clocks every chain flop. A gate stands in front of a register
group that loads in few cycles, in place of the group's hold mux. For a
register without reset the gate's enable is exactly the register's load
condition. For a register with a synchronous reset the enable is the load
condition or the synchronized core reset, so that the reset reaches it while
its unit is idle. No gate stops a whole lane, because a lane that owns no
slice-line can still hold its last pixels and a pending write-back. The parse
window and piece registers load on every unit and the reconstruction
pipeline on every pixel, so they run on the free clock.

=====================================  ===========  =====================================
group                                  gates        enable
=====================================  ===========  =====================================
ICH history, per component             3 a lane     restore, reset load or a write of it
save buffer                            1 a lane     context saved at the last group
line-store return register             1 a lane     ``rd_stage``
ingress half words and write word      4 and 1      write of that word
ingress FIFO entries (``lnk_clk``)     8            write of that entry
context-store word and write data      2            word fetch, word or parameter write
output router entries                  4 a lane     write of that entry
SRAM read register                     1 a macro    read in the previous cycle
prefetch entries (entropy decoder)     2 a lane     ``cb_rvalid`` into that entry
line-buffer entries                    2 a lane     ``ls_rvalid`` into that entry
previous pixel of the line buffer      1 a lane     pop of the head word
line-store write word, each half       2 a lane     ``store_low``, ``store_high``
output hold slots                      2 a lane     group load into that slot
core copy of a stream's registers      4            that stream's enable rises
drop timeout                           1            every stream enable low
line counts                            1            a line done, or core reset
line-count snapshot                    1            count request, or core reset
=====================================  ===========  =====================================

The groups from the SRAM read registers down were added in release 1.1,
from the power breakdown of release 1.0 (run record "Power breakdown of
release 1.0"). The SRAM read register loads only in the cycle after a read,
when the macro output holds the word read. The consumer of each macro (the
line-store return, the compressed buffer's lane return and the context
restore) samples it in exactly that cycle. The macros' own clock pins are
not gated.

Gating leaves the part of the tree's power that does not scale with the
selected clock (leakage, and the feed of the unselected clock) and cuts the
part that does in both modes, so tree power in ``lr`` against ``hr`` rises a
little. Stopping the unselected clock ahead of its feed would add a gate to
the selected path, about 20 ps against the insertion margin, so it is not
done.

Clock tree and scan
-------------------

The switch drives one tree to every core register, the eight macros and the
``ck_out`` port. Skew at the core registers is at most 80 ps, and insertion
delay from ``ck_hr`` or ``ck_lp`` through the switch is at most 350 ps, in
both modes. The clock gates of the section above sit below the tree's leaf
level. ``lnk_clk`` and ``hclk`` have trees of their own behind their test
muxes.

* The switch cells (the two clock gates, the OR gate and the core test mux)
  are moved to the measured centre of the core registers before the tree is
  built, in SLVT cells, and held there. The tree's root buffer is moved
  beside the test mux.
* The tree uses SLVT buffers (BUFx12f to BUFx24) in clusters of 16, with a
  skew target of 50 ps and no useful skew, and the clock gates are cloned.
* Each of ``ck_hr``, ``ck_lp`` and ``scan_clk`` reaches the switch through
  one BUFx24 at its pin, the port's only load, which drives the 95 um wire
  to the switch gate (or the test mux) on M5 and M6 with the tree's double
  spacing. A chain of buffers costs about 30 ps a stage at SS with the late
  derate however short its wire, so the feed takes one stage. The tree is
  built in ``hr``, and the equal feeds keep both rates alike.
* The core test mux is written as an AO22x2 in the RTL. The layout takes an
  AOI22x1 on the same inputs, held at that size, which inverts the clock
  into the tree's root buffer, and the buffers two levels below the root
  are inverters (INVx11 or INVx13), as is any buffer above them that drives
  a register or clock gate. Every sink thus sees
  the clock through two inversions, and the ``ck_out`` buffer's net is
  checked for it when the buffer is hung on.
* Every level above the leaves is routed with double spacing, and the trunks
  stay on M5 and M6.
* The macros stay in the tree. Their clock pins came out within 2 ps of the
  latest registers in the trial.

A routed trial of the RTL before the scheduler (80,900 cells) gave 20 ps of
skew and 316 ps of insertion at the core registers at SS, with the late
derate, and met setup (+36.9 ps) and hold (+6.7 ps) in ``hr`` after
extraction. The table below gives the routed layout of the complete RTL.
Timing through the macros rests on their typical-only views and is an
estimate.

The insertion delay is budgeted by stage at SS with the late derate:

=====================================  ======  ==========================
part                                   budget  release 1.1, routed
=====================================  ======  ==========================
feed, one buffer and the wire          50 ps   42.2 ps (``hr``), 42.0 ps
                                               (``lr``)
switch gate, OR gate and test mux      65 ps   57.7 ps, 56.8 ps
tree and the clock gates               210 ps  225.7 ps
total                                  325 ps  325.6 ps, 324.4 ps
=====================================  ======  ==========================

The figures are those of the gated layout of release 1.1 with the pins of
release 1.0 (run record "Clock gating (release 1.1)"), where skew is
51.9 ps and the latest sink is an ICH history register behind its
component's gate. The tree is deeper than its share, so the total keeps
24 ps under the 350 ps limit. Release 1.0
gave 332.1 ps and 332.2 ps with 28.4 ps of skew (run record "North clock
pins"). The third layout, with the clock pins on the south edge, took
101 ps in the feed and gave 374.7 ps (run record "Whole sign-off of the
third layout").

There are eight scan chains: six in the core domain, one in the link domain
and one in the fabric domain, so no chain crosses a domain and no lockup latch
is needed. The stitch of the release 1.1 layout gives core chains of 3,515
to 3,525 flops, a link chain of 1,074 and a fabric chain of 537, so a load
takes 3,525 ``scan_clk`` cycles (35.3 us). A synchronizer's second stage always
follows its first on a chain. ``scan_out`` is tied low in the RTL, and the
chains are inserted after synthesis. SLVT cells are at most 28% of all cells.
