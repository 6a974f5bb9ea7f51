Cerknica-DSC specification
==========================

Cerknica-DSC decodes up to four compressed display streams that share one
upstream link and hands reconstructed 36-bit RGB pixels to the downstream
ports of a DisplayPort MST hub. One pipeline of slice lanes serves every
stream. A lane changes context at each slice-line boundary, so the decoder is
time-shared and keeps the state of every slice in SRAM between slice-lines.

The block is hardened flat in ASAP7 as one level, ``cerknica_dsc``.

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

=========  ==========  =================================================
header     mode        what follows
=========  ==========  =================================================
``00``     MMAP        three size-prefixed units
``01``     BP          a 2-bit distance code ``v``, then three units
``10``     MPP         three size-prefixed units
``11``     ICH         three 5-bit history indices, pixel 0 first
=========  ==========  =================================================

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
the start of the group, exactly. After every group, in every mode, each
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
``sp``        12      size predictors of Y, Co and Cg, 4 bits each
``line``      12      line of the picture that the slice decodes next
============  ======  ================================================

At line 0 of a picture the lane starts from the reset context: every history
entry is ``{2048, 0, 0}``, ``fullness`` is 0 and every ``sp`` is 0.

Context store layout
~~~~~~~~~~~~~~~~~~~~

Slot ``s`` (0 to 15) of the context store holds words ``16s`` to ``16s + 15``.
Words 0 to 12 hold the context, words 13 to 15 the stream parameters of the
slice. The context is packed as one 1,664-bit vector,
``{zeros, line, sp, fullness, ich[31], ..., ich[0]}``, with ``ich[0]`` in bits
37 to 0, and word ``k`` holds bits ``128k + 127`` to ``128k``. The parameter
words hold:

======  =============================================================
word    bits
======  =============================================================
13      ``[11:0]`` slice width, ``[16:12]`` BPP, ``[28:17]`` height,
        ``[33:29]`` chunk words, ``[35:34]`` stream, ``[38:36]`` slice
        index, ``[42:39]`` slot
14      ``[10:0]`` line-store base word of the slice
15      reserved, zero
======  =============================================================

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
