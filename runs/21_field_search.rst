Search for logic without effect at the ports
============================================

The requirements ask that every cell serve the function. Synthesis already
deletes a register that has no path to a port or to a macro, but a register
whose value is written into a macro and read back only into itself survives.
The design has eight macros: the context store (one 256x128 in
``dsc_sched_ctx``), the line store (five 256x256 in ``dsc_linestore``) and
the compressed buffer (two 256x256 in ``dsc_cbuf``). We therefore traced each
field of each word type in them on its own. A field is live only if the
registers that its read-back loads reach an output port, directly or through
another live field. This record covers the RTL of release 1.1 (commit
084c896), before anything was removed.

How it was traced
-----------------

We read every file in ``rtl/`` and followed each macro's write data back to
the registers that drive it, and each read-back register forward until it
reached a port or closed on itself. ``grep`` over ``rtl/`` listed every bit
slice taken from the context read data (``ctx_data``, ``restore_data``) and
every assignment into the parameter words (``pw_data``) and the save buffer,
so that no reader was missed. The ports are ``out_pixel``, ``out_tag``,
``out_valid``, ``out_credit_ready``, ``in_ready``, ``hrdata``, ``hreadyout``,
``hresp``, ``irq`` and ``ck_out``. ``scan_out`` is tied to zero in the RTL.

A short Python script, not in the repository, then read the synthesized
netlist of release 1.1 and walked back from every output port through every
cell, stopping at the macros. A flop that this walk does not reach has no
path to a port except through a macro. A second walk from the macros' data,
address and enable pins showed whether each such flop reaches a macro.

.. code-block:: text

   cells 78701 macros 8
   flops 22755 reach a port 15847

All 6,908 other flops reach a macro input, so the design holds no register
loop without an exit. They are the groups below, and each was settled by the
field tables that follow.

=================================================  ======  =========================  ==========================
flops (netlist names, ``*`` for any index)         count   macro input                field
=================================================  ======  =========================  ==========================
``g_lane[*].u_lane.save_buffer``                   3,759   context data               live, but 1252:1241 dead
``g_lane[*].u_lane.line``                          36      context data               dead
``g_lane[*].u_lane.height``                        36      context data               dead
``u_sched.u_ctx.word_data``, ``port_wdata``        256     context data               live
``u_sched.u_ctx.port_addr``, ``rs_slot``           12      context address            live
``u_sched.u_ctx.pw_base``, ``pw_step``             21      context data, word 14      live
``u_regs.u_core.g_params[*].copy``                 112     words 13 and 14            live
``u_linebuf.write_low``, ``write_high``            684     line-store data            live
``u_linestore.row``                                48      line-store address         live
``u_ingress`` FIFO, head, half-word, output word   1,920   compressed-buffer data     live
``u_cbuf.read_addr``                               24      compressed-buffer address  live
=================================================  ======  =========================  ==========================

The 112 parameter copy bits are the slice width, BPP and line-store base of
the four streams, which reach the lanes only through words 13 and 14. The
height copy is not among them, because the scheduler's cursor and the
ingress line counter use it. Every bit of ``word_data`` and ``port_wdata``
carries a live field of some word (history bits 89 to 100 in words 0 to 8,
for example), so these registers stay even though some of their bits write
dead fields in word 9 or word 13.

Context store
-------------

Slot ``s`` holds words ``16s`` to ``16s + 15``. Words 0 to 12 are written
from the lane's save buffer (``dsc_lane.sv:432``), which packs ``{line_next,
sp, fullness, packed_history}``, and read back by a restore of words 13, 14
and 0 to 9. Words 13 to 15 are written from ``pw_data``
(``dsc_sched_ctx.sv:233-245``), which takes the core copy of the stream
registers. The context store has no reader but the lane restore
(``ctx_data``). The bus reads only the register block (``hrdata``,
``dsc_regs.sv:398-421``).

========  =======  ================  ===========================  ==========================  ==========================
word      bits     field             written from                 read back into              reaches
========  =======  ================  ===========================  ==========================  ==========================
0 to 8    127:0    history           ``save_buffer[1151:0]``      ``u_ich`` history           ``out_pixel``
9         63:0     history           ``save_buffer[1215:1152]``   ``u_ich`` history           ``out_pixel``
9         76:64    ``fullness``      ``save_buffer[1228:1216]``   ``u_recon.fullness``        ``out_pixel``
9         88:77    ``sp``            ``save_buffer[1240:1229]``   ``u_parse.size_predictor``  ``out_pixel``
9         100:89   ``line``          ``save_buffer[1252:1241]``   ``line``                    none
9         127:101  zero              constant                     nothing                     none
10 to 12  127:0    zero              constant                     nothing                     none
13        11:0     slice width       ``slice_width``              ``width``                   ``out_pixel``, ``out_tag``
13        16:12    BPP               ``bpp``                      ``group_budget``            ``out_pixel``
13        28:17    height            ``height``                   ``height``                  none
13        33:29    chunk words       ``chunk_words[4:0]``         ``chunk_words``             ``out_pixel``
13        35:34    stream            ``pw_stream``                ``stream``                  ``out_tag``
13        38:36    slice index       ``pw_slice``                 ``slice_index``             ``out_tag``
13        42:39    slot              ``pw_slot``                  nothing                     none
13        127:43   zero              constant                     nothing                     none
14        10:0     line-store base   ``pw_base``                  ``base``                    ``out_pixel``
14        127:11   zero              constant                     nothing                     none
15        127:0    zero              constant                     nothing                     none
========  =======  ================  ===========================  ==========================  ==========================

History reaches the port through the newest pixels and the ICH and block
predictions, ``fullness`` through the quantization parameter and ``sp``
through the unit sizes of the parse. Width and chunk words also set the
line length, the last-pixel tag and the chunk release. The base sets the
previous-line read addresses.

Line store and compressed buffer
--------------------------------

Pixel ``p`` of a line-store word sits in bits ``38p + 37`` to ``38p`` as
``{Y, Co, Cg}``. The lane writes pixels 0 to 2 from ``write_low`` and 3 to 5
from ``write_high``, both loaded from the reconstructed pixels. A read lands
in the crossbar register (``held``) and then in one of the lane's two word
entries. The previous-line values of stage 3 take every pixel of the head
entry, and pixel 5 also loads ``left_pixel``. All three components reach
``out_pixel`` through the median, block and gradient predictions. Bits 255
to 228 are written as zero and read into the macro wrappers' read
registers, which synthesis deletes (140 flops).

A compressed-buffer word holds two link beats, the earlier in bits 255 to
128, or a single last beat in bits 255 to 128 over 128 zeros. It carries no
tag or control bits, since the slot and word are given by the address. The
lane's parse loads each word into a prefetch entry and feeds it to its bit
window in four 64-bit pieces, so every bit reaches ``out_pixel`` through the
unit fields.

============================  ========  ==============================  ===========================  ===========
word                          bits      written from                    read back into               reaches
============================  ========  ==============================  ===========================  ===========
line store, pixels 0 to 2     113:0     ``write_low``                   ``held``, word entries       ``out_pixel``
line store, pixels 3 to 5     227:114   ``write_high``                  ``held``, ``left_pixel``     ``out_pixel``
line store                    255:228   constant zero                   wrapper register, removed    none
compressed buffer             255:0     ``u_ingress.wr_data``           parse word entries           ``out_pixel``
============================  ========  ==============================  ===========================  ===========

Groups found
------------

Two groups have no effect at any port.

* ``line`` and ``height``. Each lane loads ``height`` from word 13 bits 28
  to 17 (``dsc_lane.sv:156``) and ``line`` from word 9 bits 100 to 89
  (``dsc_lane.sv:164-168``, cleared by a first-line command).
  ``line_next`` (``dsc_lane.sv:422``) is computed from the two and saved in
  ``save_buffer[1252:1241]`` (``dsc_lane.sv:432``), which the write-back
  puts into word 9 bits 100 to 89. Nothing else reads ``line``, ``height``
  or ``line_next``. The scheduler's command sets the line that a lane
  decodes, and the scheduler and ingress keep their own line counters from
  the height register. The loop therefore closes on itself through the
  macro. Word 13 bits 28 to 17 are written from the height copy through
  ``pw_data[28:17]`` (``dsc_sched_ctx.sv:238``), whose only reader is this
  loop, so the ``height`` input of ``dsc_sched_ctx`` serves nothing else.
  In the synthesized netlist the group holds 108 flops (36 a lane) and 290
  combinational cells that lie only in their input cones.
* Slot field of word 13. Bits 42 to 39 are written from ``pw_slot``
  (``dsc_sched_ctx.sv:242``) and no lane reads them. ``pw_slot`` itself
  stays, since it forms the parameter words' address
  (``dsc_sched_ctx.sv:307``). The field has no register of its own, so only
  the select logic into ``port_wdata[42:39]`` goes with it.

Both groups were removed, each in its own commit: the lanes' ``line`` and
``height`` registers with the next-line logic and word 9 bits 100 to 89
(2f06f2d), word 13 bits 28 to 17 with the context port's ``height`` input
(108c381), and word 13 bits 42 to 39 (9aa3ad5). The bits are written as 0,
and the specification's context table and context store layout show them as
reserved.

The lane's ``received`` bits 10, 11, 12 and 15 (``dsc_lane.sv:185``) are
set by context words that a restore never sends and are never read.
Synthesis already deletes them (12 flops), so they cost no cell.

The write-back of words 10 to 12 and the parameter write of word 15 carry
only zeros that are never read. They are not on the list, because each one
takes a cycle of the context port. That cycle sets when a write-back ends
and so when a slot can run again, which moves pixels at the ports. Dropping
them would change the swap schedule that the specification gives.

What was not traced
-------------------

* Both walks are structural. A register with a path to a port counts as
  live even if no reachable state lets its value change an output. Reading
  the RTL found no such case, but we did not prove it.
* Address and enable pins of a macro count as live when the word they
  select holds a live field. Their bits were not traced one by one.
* The walk used the synthesized netlist, not the routed one, and the design
  with three lanes only.
* No constraint or flow script names ``line``, ``height`` or the save
  buffer, so their removal needs no other change there. The testbench
  reaches the design only through its ports.
