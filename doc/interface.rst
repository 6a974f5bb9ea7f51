Cerknica-DSC interface
======================

This note gives what is seen at the ports and registers of ``cerknica_dsc``,
and the outcome wherever two requests meet on one address or resource.

Ports
-----

Clocks and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====  ===============================================
port            width  dir   function
==============  =====  ====  ===============================================
``ck_hr``       1      in    core PLL, 800 MHz, core clock in mode ``hr``
``ck_lp``       1      in    low-power PLL, 400 MHz, core clock in mode
                             ``lr``
``scan_clk``    1      in    tester clock, 100 MHz, every register in
                             ``shift``
``core_rst_n``  1      in    core reset, active low, may change at any time
                             and is synchronized to the core clock inside
``scan_mode``   1      in    static, 1 selects ``scan_clk`` for every
                             register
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
                             rising edge of ``lnk_clk``, low while either
                             the link or the core side is in reset
``in_data``     128    in    beat, first bit of the chunk in bit 127
``in_stream``   2      in    stream of the beat
``in_sof``      1      in    first beat of a picture (slice 0, line 0)
==============  =====  ====  ===============================================

``in_stream`` and ``in_sof`` are sampled with ``in_data``, in the cycle that
takes the beat.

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
of ``ck_out``. ``out_pixel`` and ``out_tag`` of a lane hold while its
``out_valid`` is high and ``out_ready`` is low.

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

The slave takes 32-bit word accesses on ``haddr[11:2]``. ``hclk`` is the
fabric clock at 200 MHz and ``hresetn`` its reset. ``irq`` is high while any
enabled interrupt status bit is set.

Registers
---------

Global registers
~~~~~~~~~~~~~~~~

==========  ================  ======  =====================================
offset      name              access  fields
==========  ================  ======  =====================================
``0x000``   ``ID``            RO      ``0x0D5C0001``
``0x004``   ``CTRL``          RW      ``[0]`` ``RATE``: 0 ``ck_hr``, 1
                                      ``ck_lp``
``0x008``   ``STATUS``        RO      ``[0]`` rate in use, ``[1]`` rate
                                      change in progress, ``[7:4]``
                                      stream busy, ``[8]`` core in reset
``0x00C``   ``IRQ_STATUS``    W1C     ``[3:0]`` stream dropped, ``[7:4]``
                                      enable refused, ``[8]`` rate change
                                      done
``0x010``   ``IRQ_ENABLE``    RW      as ``IRQ_STATUS``
``0x014``   ``DROP_TIMEOUT``  RW      ``[15:0]`` link cycles that a full
                                      slot may hold its stream; reset
                                      ``0x1000``
``0x018``   ``ERROR``         RO      ``[2:0]`` cause of the last refused
                                      enable, ``[5:4]`` its stream
==========  ================  ======  =====================================

Stream registers
~~~~~~~~~~~~~~~~

Stream ``t`` (0 to 3) has its registers at ``0x100 + 0x20 * t``.

==========  ===============  ======  ======================================
offset      name             access  fields
==========  ===============  ======  ======================================
``+0x00``   ``S_CTRL``       RW      ``[0]`` ``ENABLE``
``+0x04``   ``S_WIDTH``      RW      ``[11:0]`` slice width in pixels
``+0x08``   ``S_SLICES``     RW      ``[3:0]`` slices a line, 1 to 8
``+0x0C``   ``S_BPP``        RW      ``[4:0]`` bits per pixel
``+0x10``   ``S_HEIGHT``     RW      ``[11:0]`` lines a picture
``+0x14``   ``S_SLOT``       RW      ``[3:0]`` first compressed-buffer slot
``+0x18``   ``S_LSBASE``     RW      ``[10:0]`` first line-store word
``+0x1C``   ``S_LINES``      RO      ``[15:0]`` slice-lines decoded
==========  ===============  ======  ======================================

Ordering
--------

Where two requests meet on one address or resource, the outcome is fixed as
below, or the order is free and the testbench must accept every order.

Output order
~~~~~~~~~~~~

* Between different (stream, slice) pairs the order of slice-lines is free,
  on one output lane and across lanes.
* Within one (stream, slice) pair the order is fixed. Slice-lines leave in
  line order and the pixels of a slice-line in ``x`` order, and every pixel
  leaves exactly once. A slice-line leaves whole on one output lane, from
  the pixel with tag bit 5 to the pixel with tag bit 6.

Streams and credits
~~~~~~~~~~~~~~~~~~~

* A stream enabled in mid-picture is dropped until its next ``in_sof``, so
  its first decoded slice-line is line 0 of a picture.
* A stream disabled in mid-picture stops at its next slice-line boundary.
  Slice-lines that a lane has started leave whole. Beats that arrive after
  the disable are dropped, and its busy bit in ``STATUS`` stays high until
  its lanes and write-backs have finished.
* An enable that needs slots or line-store words of a busy stream is
  refused.
* Credit pulses while ``out_credit_ready`` is low are ignored. The credited
  line limits restart at zero after core reset.

Shared memories
~~~~~~~~~~~~~~~

* Line store. Each of the five macros has its own round-robin arbiter over
  the read and the write request of every lane (six requesters with three
  lanes). A request is held until it is granted, one access per macro is
  granted a cycle, and a read returns its word three cycles after its
  grant. A request waits at most ``2 * NUM_LANES`` cycles. Two lanes never
  address one word, because every word belongs to one slice, a slice has one
  owner, and a slice becomes eligible only after its previous line has been
  written back.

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
``scan_in``, ``scan_en``   ``shift``   4.0 ns                     ``scan_clk``
``scan_out``               ``shift``                4.0 ns        ``scan_clk``
every other port           ``shift``   4.0 ns       4.0 ns        ``scan_clk``
=========================  ==========  ===========  ============  ======================

The ``out_*`` budgets cover ``out_credit`` and ``out_credit_ready``.
References other than ``ck_out`` are the mean arrival of the clock at the
block's registers. Minimum delays are 0 on every port, for hold.

* ``core_rst_n``, ``lnk_rst_n`` and ``hresetn`` are asynchronous. Their
  paths to the first synchronizer flop are bounded by a maximum delay and
  have no input delay.
* ``scan_mode`` is static and set by case analysis in each mode.
* Inputs are driven by ``BUFx2_ASAP7_75t_R``, clock inputs by
  ``BUFx4_ASAP7_75t_R``, and every output drives 3 fF.
