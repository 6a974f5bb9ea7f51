Cerknica-DSC interface
======================

This note gives what is seen at the ports and registers of ``cerknica_dsc``,
and the outcome wherever two requests meet on one address or resource.

Ports
-----

Clocks and test (core clocks north, reset and test south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====  ===============================================
port            width  dir   function
==============  =====  ====  ===============================================
``ck_hr``       1      in    core PLL, 800 MHz, core clock in mode ``hr``
``ck_lp``       1      in    low-power PLL, 400 MHz, core clock in mode
                             ``lr``
``scan_clk``    1      in    tester clock, 100 MHz, every register in
                             ``shift`` except the clock switch's flops on
                             ``ck_hr`` and ``ck_lp``
``core_rst_n``  1      in    core reset, active low, may change at any time
                             and is synchronized to the core clock inside
``scan_mode``   1      in    static, 1 selects ``scan_clk`` for every
                             register but the clock switch's flops on
                             ``ck_hr`` and ``ck_lp``
``scan_en``     1      in    scan shift enable, 0 in ``hr`` and ``lr``
``scan_in``     8      in    chain inputs, one a chain
``scan_out``    8      out   chain outputs, low until the chains are
                             inserted after synthesis
==============  =====  ====  ===============================================

Ingress (west edge, ``lnk_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====  ===============================================
port            width  dir   function
==============  =====  ====  ===============================================
``lnk_clk``     1      in    link clock, 312.5 MHz
``lnk_rst_n``   1      in    link reset, active low, asserted asynchronously
                             and released on ``lnk_clk`` inside
``in_valid``    1      in    a beat is offered
``in_ready``    1      out   the beat is taken when both are high at a
                             rising edge of ``lnk_clk``
``in_data``     128    in    beat, first bit of the chunk in bit 127
``in_stream``   2      in    stream of the beat
``in_sof``      1      in    first beat of a picture (slice 0, line 0)
==============  =====  ====  ===============================================

``in_stream`` and ``in_sof`` are sampled with ``in_data``, in the cycle that
takes the beat. ``in_valid`` may fall before the beat is taken.

``in_ready`` falls as ``lnk_rst_n`` falls. After ``core_rst_n`` falls it
falls once the core reset has crossed into the link domain, within four
core cycles and four ``lnk_clk`` cycles. It rises again only when both sides
are out of reset and both FIFO pointers are zero. Beats taken before it
falls belong to a picture that the reset cuts, and are dropped.

Output (east edge, ``ck_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output lane ``i`` uses ``out_valid[i]``, ``out_ready[i]``,
``out_pixel[36i + 35 : 36i]`` and ``out_tag[8i + 7 : 8i]``.

====================  =====  ====  =========================================
port                  width  dir   function
====================  =====  ====  =========================================
``ck_out``            1      out   forwarded core clock
``out_valid``         3      out   a pixel is offered on the lane
``out_ready``         3      in    the pixel is taken when both are high at
                                   a rising edge of ``ck_out``
``out_pixel``         108    out   ``{R, G, B}``, 12 bits each
``out_tag``           24     out   tag of the pixel, below
``out_credit``        4      in    a bit per stream, each ``ck_out`` cycle
                                   in which it is high is one line credit
``out_credit_ready``  1      out   the decoder counts credits, low during
                                   core reset and for two ``ck_out``
                                   cycles after it
====================  =====  ====  =========================================

Every signal of this interface is launched and captured on the rising edge
of ``ck_out``, except that ``out_valid`` and ``out_credit_ready`` fall as
``core_rst_n`` falls. ``out_pixel`` and ``out_tag`` of a lane hold while its
``out_valid`` is high and ``out_ready`` is low. ``out_valid`` stays high
until its pixel is taken, except in core reset.

=========  ===================================================
tag bits   meaning
=========  ===================================================
1:0        stream
4:2        slice index within the line
5          first pixel of the slice-line
6          last pixel of the slice-line
7          the slice-line is on line 0 of its picture
=========  ===================================================

AHB-Lite (north edge, ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  ====  ==============================================
port             width  dir   function
===============  =====  ====  ==============================================
``hclk``         1      in    fabric clock, 200 MHz
``hresetn``      1      in    fabric reset, active low, asserted
                              asynchronously and released on ``hclk`` inside
``hsel``         1      in    slave select
``haddr``        12     in    byte address
``htrans``       2      in    transfer type
``hwrite``       1      in    write
``hsize``        3      in    transfer size
``hburst``       3      in    burst type, not used
``hprot``        4      in    protection, not used
``hmastlock``    1      in    locked transfer, not used
``hwdata``       32     in    write data
``hready``       1      in    the previous transfer on the bus has ended
``hreadyout``    1      out   this slave's transfer has ended
``hrdata``       32     out   read data
``hresp``        1      out   transfer response, 0 OKAY, 1 ERROR
``irq``          1      out   interrupt, high level, on ``hclk``
===============  =====  ====  ==============================================

The slave takes 32-bit word accesses on ``haddr[11:2]``. ``irq`` is a
register. It rises in the ``hclk`` cycle after a bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and falls in the cycle after no such bit
is left.

Registers
---------

Global registers
~~~~~~~~~~~~~~~~

==========  ================  ======  ==========  ============================
offset      name              access  reset       fields
==========  ================  ======  ==========  ============================
``0x000``   ``ID``            RO      0x0D5C0001
``0x004``   ``CTRL``          RW      0           ``[0]`` ``RATE``, 0 ``ck_hr``,
                                                  1 ``ck_lp``
``0x008``   ``STATUS``        RO                  ``[0]`` rate in use, ``[1]``
                                                  rate change in progress,
                                                  ``[7:4]`` stream busy,
                                                  ``[8]`` core in reset
``0x00C``   ``IRQ_STATUS``    W1C     0           ``[3:0]`` stream dropped,
                                                  ``[7:4]`` enable refused,
                                                  ``[8]`` rate change done
``0x010``   ``IRQ_ENABLE``    RW      0           as ``IRQ_STATUS``
``0x014``   ``DROP_TIMEOUT``  RW      0x1000      ``[15:0]`` link cycles that
                                                  a beat may wait at the head
                                                  of the link FIFO
``0x018``   ``ERROR``         RO      0           ``[2:0]`` cause of the last
                                                  refused enable, ``[5:4]``
                                                  its stream
==========  ================  ======  ==========  ============================

``STATUS`` reads 0 once the core is out of reset and the clock switch has
settled on ``ck_hr`` after a power-up reset. Until then ``STATUS[8]`` and
``STATUS[1]`` may read 1.

Stream registers
~~~~~~~~~~~~~~~~

Stream ``t`` (0 to 3) has its registers at ``0x100 + 0x20 * t``.

==========  ===============  ======  =====  ================================
offset      name             access  reset  fields
==========  ===============  ======  =====  ================================
``+0x00``   ``S_CTRL``       RW      0      ``[0]`` ``ENABLE``
``+0x04``   ``S_WIDTH``      RW      0      ``[11:0]`` slice width in pixels
``+0x08``   ``S_SLICES``     RW      0      ``[3:0]`` slices a line, 1 to 8
``+0x0C``   ``S_BPP``        RW      0      ``[4:0]`` bits per pixel
``+0x10``   ``S_HEIGHT``     RW      0      ``[11:0]`` lines a picture
``+0x14``   ``S_SLOT``       RW      0      ``[3:0]`` first compressed-buffer
                                            slot
``+0x18``   ``S_LSBASE``     RW      0      ``[10:0]`` first line-store word
``+0x1C``   ``S_LINES``      RO      0      ``[15:0]`` slice-lines decoded
                                            since core reset, modulo 2^16
==========  ===============  ======  =====  ================================

``IRQ_STATUS[3:0]`` is set by a drop of its stream for any cause but a core
reset or the disable itself, as the specification lists them under streams,
limits and drops. Every beat that arrives for a stream that is not enabled
sets it again. Beats of an enabled stream that waits for its ``in_sof`` are
thrown away without a report.
``IRQ_STATUS[8]`` is set when a rate change completes. A write of the rate
in use while no change is in progress starts no change and sets no bit.

Register access
~~~~~~~~~~~~~~~

A word access (``hsize`` 2) to a listed address completes with OKAY and
without wait states, except just after ``hresetn``. Writes to RO registers
are ignored, and reads of unused bits return 0. A byte or halfword access,
an unaligned address or an address outside ``0x000`` to ``0x018`` and
``0x100`` to ``0x17C`` completes with the two-cycle ERROR response and
changes nothing. The registers leave reset on the second ``hclk`` edge after
``hresetn`` rises. A transfer whose data phase falls before that gets at
most two wait states (``hreadyout`` low, OKAY) until the registers are out
of reset and then completes, so a transfer in the first cycle after
``hresetn`` is taken like any other and a write in it takes effect.

A stream is busy, and its bit in ``STATUS[7:4]`` is high, while it is
enabled, while the core still holds state of it (a lane owns one of its
slices, a context write-back is pending, or ingress holds state of it), and
for seven ``hclk`` cycles after its enable changes, which covers the round
trip through the synchronizers. The core's activity and its drop reports
are used only while ``STATUS[8]`` shows the core out of reset. ``hresetn``
clears the seven-cycle count but not the core's activity, and the slots and
line-store words of every accepted enable stay reserved while the stream is
busy, also across ``hresetn``.

While a stream is busy, writes to its ``S_WIDTH`` to ``S_LSBASE`` are
ignored, and while any stream is busy, writes to ``DROP_TIMEOUT`` are
ignored. ``CTRL.RATE`` may be written at any time. ``S_LINES`` is a snapshot
of a core counter and lags it by about four ``hclk`` and three core cycles.
``ENABLE`` written during core reset reaches the core after it.

Writing 1 to ``ENABLE`` of a disabled stream checks its parameters. When a
check fails the enable is refused, ``ENABLE`` stays 0, ``IRQ_STATUS[4 + t]``
is set and ``ERROR`` takes the cause of the first failing check and the
stream. Writing 1 to an enabled stream changes nothing, and writing 0 always
disables.

=====  ========  ==============================================================
cause  name      refused when
=====  ========  ==============================================================
1      geometry  the slice width is 0 or not a multiple of 3, or the height is 0
2      slices    ``S_SLICES`` is 0 or more than 8
3      chunk     ``S_BPP`` is 0, or ``ceil(width * bpp / 256)`` is over 32 words
4      slots     the slots run past slot 15 or overlap another busy stream's
5      lines     the line-store words run past word 1,279 or overlap another
                 busy stream's, which also keeps all streams within the
                 1,280 words
6      busy      the stream itself is still busy
=====  ========  ==============================================================

A stream needs ``ceil(width / 6)`` line-store words a slice, starting at
``S_LSBASE``, and slots ``S_SLOT`` to ``S_SLOT + S_SLICES - 1``.

Ordering
--------

Where two requests meet on one address or resource, the outcome is fixed as
below, or the order is free and the testbench must accept every order.

Registers
~~~~~~~~~

* A W1C write and a hardware event on the same ``IRQ_STATUS`` bit in one
  ``hclk`` cycle leave the bit set.
* Two drops of one stream before the first reaches the bus side set its bit
  once.
* ``ENABLE`` changes only by an AHB write and by ``hresetn``. No hardware
  event clears it.
* The enable check reads the parameter registers directly, so an enable
  written in the transfer right after a parameter write is checked against
  the new value.
* ``CTRL.RATE`` written while a change is in progress is taken once that
  change has completed, so the switch ends on the last value written and
  ``STATUS[1]`` stays high until then. ``STATUS[1]`` rises one ``hclk``
  cycle after the write, so a read in the transfer right after it can still
  show the old rate and no change.

Output order
~~~~~~~~~~~~

* Between different (stream, slice) pairs the order of slice-lines is free,
  on one output lane and across lanes.
* Within one (stream, slice) pair the order is fixed. Slice-lines leave in
  line order and the pixels of a slice-line in ``x`` order, and every pixel
  leaves exactly once. A slice-line leaves whole on one output lane, from
  the pixel with tag bit 5 to the pixel with tag bit 6. The next slice-line
  of a slice starts decoding only after the last pixel of the previous one
  has been taken at the port, so two slice-lines of one slice never overlap
  at the ports, even on different lanes.

Streams and credits
~~~~~~~~~~~~~~~~~~~

* A stream enabled in mid-picture is dropped until its next ``in_sof``, so
  its first decoded slice-line is line 0 of a picture.
* A stream disabled in mid-picture stops at its next slice-line boundary.
  Slice-lines that a lane has started leave whole, and the slices behind the
  most advanced one then complete the line, as fill lines where their chunk
  is not whole, so the last line leaves whole.
  Beats that arrive after the disable are dropped, and its busy bit in
  ``STATUS`` stays high until its lanes and write-backs have finished.
* A drop and a link reset end only the picture that was arriving, and every
  earlier picture leaves whole. The cut picture leaves a whole number of
  lines from its line 0, possibly none, with fill lines where its chunks are
  not whole. A fill line carries the usual tags, and its pixels are the
  decoder's prediction with zero residuals.
* An enable that needs slots or line-store words of a busy stream is
  refused.
* A credit counts only when ``out_credit_ready`` is high in the same
  ``ck_out`` cycle as the credit bit, and others are ignored. The credited
  line limits restart at zero after core reset.

Shared memories
~~~~~~~~~~~~~~~

* Compressed buffer. Each of the two macros has its own round-robin arbiter
  over the lanes' reads and the ingress write (four requesters with three
  lanes), and the requester granted last goes to the back, so each waits at
  most ``NUM_LANES`` cycles. A lane has one read in flight, and its words
  return in grant order, three or more cycles after the request. A lane
  reads only whole chunks, and a word is written again only after the lane
  that read it has released its chunk, so the write and the reads never
  meet on one word. A flush and a release of one slot in the same cycle
  leave the read pointer at the flush position. During a fill line the
  lane's reads of its slot return zero words, and its release leaves the
  slot's read pointer where it was.

* Line store. Each of the five macros has its own round-robin arbiter over
  the read and the write request of every lane (six requesters with three
  lanes). A request is held until it is granted, one access per macro is
  granted a cycle, and a read returns its word three cycles after its
  grant. A request waits at most ``2 * NUM_LANES`` cycles. Accesses to a
  macro happen in grant order, also a read and a write of one word, and a
  lane requests the write of a word only after the read of that word has
  been granted. Two lanes never address one word, because every word
  belongs to one slice, a slice has one owner, and a slice becomes eligible
  only after its previous line has been written back.
* Context store. The scheduler drives its single port with one access a
  cycle. In each cycle a restore read goes before a write-back word, and a
  write-back word before a parameter word. A lane is commanded only while
  no restore is in progress, so when two lanes finish together their
  restores run one after the other and the second swap waits up to 12
  cycles. Write-backs run one lane at a time, whole, taken in turn among the
  lanes whose save buffers are full, in the cycles that restores leave free.
  A slice is never restored before its own write-back has completed,
  because it becomes eligible only then.

Port timing
-----------

All budgets are at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked
at FF. Setup uncertainty is 40 ps in ``hr`` and 75 ps in ``lr`` on every
clock, and hold uncertainty is 8 ps.

=========================  ==========  ===========  ============  ======================
ports                      mode        input delay  output delay  reference
=========================  ==========  ===========  ============  ======================
``in_valid``, ``in_data``  ``hr``,     1.6 ns                     ``lnk_clk``
``in_stream``, ``in_sof``  ``lr``
``in_ready``               ``hr``,                  1.6 ns        ``lnk_clk``
                           ``lr``
AHB-Lite inputs            ``hr``,     2.5 ns                     ``hclk``
                           ``lr``
``hreadyout``, ``hrdata``  ``hr``,                  2.25 ns       ``hclk``
``hresp``, ``irq``         ``lr``
``out_*``                  ``hr``      0.5 ns       0.56 ns       ``ck_out`` at its pin
``out_*``                  ``lr``      1.0 ns       1.12 ns       ``ck_out`` at its pin
``scan_out``               ``hr``,                  0.25 ns       clock of the chain's
                           ``lr``                                 domain
``scan_in``, ``scan_en``   ``shift``   4.0 ns                     ``scan_clk``
``scan_out``               ``shift``                4.0 ns        ``scan_clk``
every other port           ``shift``   4.0 ns       4.0 ns        ``scan_clk``
=========================  ==========  ===========  ============  ======================

The ``out_*`` budgets cover ``out_credit`` and ``out_credit_ready``.
References other than ``ck_out`` are the mean arrival of the clock at the
block's registers. Minimum delays are 0 on every port, for hold.

* ``core_rst_n``, ``lnk_rst_n`` and ``hresetn`` are asynchronous and have
  no input delay. Their paths to the registers are bounded by a maximum
  delay of 1.25 ns in ``hr``, 2.5 ns in ``lr`` and 5 ns in ``shift``.
* In ``shift``, ``lnk_rst_n`` reaches ``in_ready`` through the reset
  bypass. That path is bounded to 10 ns, the output delay of ``in_ready``
  included.
* In ``hr`` and ``lr``, ``lnk_rst_n`` reaches ``in_ready`` through the link
  reset synchronizer, whose flops it clears asynchronously. The bound in the
  first item covers the path from the pin to the synchronizer, and the
  constraints set no bound from the pin to ``in_ready``.
* ``core_rst_n`` reaches ``out_valid`` and ``out_credit_ready`` through
  the port hold, whose flops it clears asynchronously. As for ``in_ready``,
  the first item bounds the path from the pin to those flops, and the
  constraints set no bound from the pin to the ports, since the timer
  does not time through a flop's asynchronous clear.
* ``scan_mode`` is static and set by case analysis in each mode.
* Inputs are driven by ``BUFx2_ASAP7_75t_R``, clock inputs by
  ``BUFx4_ASAP7_75t_R``, and every output drives 3 fF.
