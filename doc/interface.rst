Cerknica-DSC interface
======================

This note gives what is seen at the ports and registers of ``cerknica_dsc``.

Ports
-----

Clocks and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====================================================
port            dir   function
==============  ====  =====================================================
``ck_hr``       in    core PLL, 800 MHz, core clock in mode ``hr``
``ck_lp``       in    low-power PLL, 400 MHz, core clock in mode ``lr``
``scan_clk``    in    tester clock, 100 MHz, every register in ``shift``
``core_rst_n``  in    core reset, active low, asynchronous to every clock
``scan_mode``   in    selects ``scan_clk`` for every register; static
``scan_en``     in    scan shift enable
``scan_in``     in    eight chain inputs
``scan_out``    out   eight chain outputs
==============  ====  =====================================================

Ingress (west edge, ``lnk_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====================================================
port            dir   function
==============  ====  =====================================================
``lnk_clk``     in    link clock, 312.5 MHz
``lnk_rst_n``   in    link reset, active low, asynchronous
``in_valid``    in    a beat is offered
``in_ready``    out   the beat is taken when both are high
``in_data``     in    128-bit beat
``in_stream``   in    stream of the beat
``in_sof``      in    first beat of a picture (slice 0, line 0)
==============  ====  =====================================================

Output (east edge, ``ck_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output lane ``i`` uses ``out_valid[i]``, ``out_ready[i]``,
``out_pixel[36i + 35 : 36i]`` and ``out_tag[8i + 7 : 8i]``.

====================  ====  ===============================================
port                  dir   function
====================  ====  ===============================================
``ck_out``            out   forwarded core clock
``out_valid``         out   a pixel is offered on the lane
``out_ready``         in    the pixel is taken when both are high
``out_pixel``         out   ``{R, G, B}``, 12 bits each
``out_tag``           out   tag of the pixel, below
``out_credit``        in    one ``ck_out`` cycle pulse per line credit, a
                            bit per stream
``out_credit_ready``  out   the decoder counts credits; low during core
                            reset and for two cycles after it
====================  ====  ===============================================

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
