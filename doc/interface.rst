=====================
MCE interface
=====================

This document gives what software, the SoC and the testbench see of the MCE:
its ports, its registers, its memory formats and the outcome wherever two
requests can meet on one address or resource.

Ports
=====

Core clock, reset and strobe
----------------------------

=================  =====  =====  =======================================================
Port               Dir    Width  Function
=================  =====  =====  =======================================================
``clk``            in     1      core clock, 1.0 GHz
``rst_n``          in     1      core reset, active low, at least 64 ``clk`` cycles
``field_start``    in     1      field strobe, asynchronous, high and low at least 3 cycles
=================  =====  =====  =======================================================

AXI4 read master
----------------

=====================  =====  =====  ==================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================
``m_axi_arid``         out    2      stream: 0 current block, 1 window refill,
                                     2 source tile, 3 vectors
``m_axi_araddr``       out    40     byte address, 32-byte aligned
``m_axi_arlen``        out    8      beats minus one (0 or 1)
``m_axi_arcache``      out    4      ``AXI_ATTR.ARCACHE``
``m_axi_arprot``       out    3      ``AXI_ATTR.ARPROT``
``m_axi_arvalid``      out    1
``m_axi_arready``      in     1
``m_axi_rid``          in     2
``m_axi_rdata``        in     256
``m_axi_rresp``        in     2      any response but OKAY sets the AXI error event
``m_axi_rlast``        in     1
``m_axi_rvalid``       in     1
``m_axi_rready``       out    1
=====================  =====  =====  ==================================================

Bursts are INCR of 32-byte beats. ARSIZE (5) and ARBURST (INCR) are tied by the
interconnect. Data of one ID returns in order, and IDs may interleave.

AXI4 write master
-----------------

=====================  =====  =====  ==================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================
``m_axi_awid``         out    1      stream: 0 vector beats, 1 plane words
``m_axi_awaddr``       out    40     byte address, 32-byte aligned
``m_axi_awlen``        out    8      beats minus one (0 or 7)
``m_axi_awcache``      out    4      ``AXI_ATTR.AWCACHE``
``m_axi_awprot``       out    3      ``AXI_ATTR.AWPROT``
``m_axi_awvalid``      out    1
``m_axi_awready``      in     1
``m_axi_wdata``        out    256
``m_axi_wstrb``        out    32
``m_axi_wlast``        out    1
``m_axi_wvalid``       out    1
``m_axi_wready``       in     1
``m_axi_bid``          in     1
``m_axi_bresp``        in     2      any response but OKAY sets the AXI error event
``m_axi_bvalid``       in     1
``m_axi_bready``       out    1
=====================  =====  =====  ==================================================

The first W beat of a burst is presented (``m_axi_wvalid``) no earlier than
the burst's ``m_axi_awvalid``, and its beats may be transferred before the AW
handshake. Bursts are written in the order of their AW requests.
``m_axi_awlen`` bits 7 to 3 and ``m_axi_arlen`` bits 7 to 1 are always zero.

APB4 slave and interrupt
------------------------

=================  =====  =====  =======================================================
Port               Dir    Width  Function
=================  =====  =====  =======================================================
``pclk``           in     1      APB clock, 100 MHz
``presetn``        in     1      APB reset, active low, at least 64 ns
``paddr``          in     12     byte address; bits 1:0 are ignored
``psel``           in     1
``penable``        in     1
``pwrite``         in     1
``pwdata``         in     32
``pstrb``          in     4      byte write strobes
``prdata``         out    32
``pready``         out    1
``pslverr``        out    1
``irq``            out    1      level, ``IRQ_STATUS & IRQ_ENABLE`` not zero
=================  =====  =====  =======================================================

Scan
----

=================  =====  =====  =======================================================
Port               Dir    Width  Function
=================  =====  =====  =======================================================
``scan_en``        in     1      shift enable, and the clock gates' test enable
``scan_in``        in     32     chain inputs
``scan_out``       out    32     chain outputs, low until the chains are stitched
=================  =====  =====  =======================================================

Registers
=========

All registers are 32 bits. Unused bits read as zero and ignore writes.
``pstrb`` selects the bytes that a write changes. An access to an address that
is not listed completes with PSLVERR and has no effect. A write to a read-only
register is ignored without error, except during a core reset (see Requests
that meet).

An address register holds bits 39:8 of a byte address, so every base is
256-byte aligned. A pitch register holds a byte pitch whose bits 4:0 are zero.

======  ==================  ======  ===========  ===============================================
Offset  Name                Access  Reset        Fields
======  ==================  ======  ===========  ===============================================
0x000   ``ID``              RO      0x4D434501   block identifier and revision
0x004   ``CTRL``            RW      0            [0] ``WARP_EN``
0x008   ``CMD``             WO      0            [0] ``START_EST``, [1] ``COMMIT_FRAME``; reads 0
0x00C   ``STATUS``          RO      1            [0] ``CORE_RESET``
0x010   ``IRQ_STATUS``      W1C     0            [0] ``EST_DONE``, [1] ``FIELD_DONE``,
                                                 [2] ``OVERRUN``, [3] ``AXI_ERROR``
0x014   ``IRQ_ENABLE``      RW      0            same bits as ``IRQ_STATUS``
0x018   ``CORE_STATUS``     RO      0            [0] ``EST_BUSY``, [1] ``WARP_BUSY``,
                                                 [2] ``FRAME_PENDING``, [6:4] ``FIELD``,
                                                 [31:16] ``OVERRUN_COUNT``
0x01C   ``AXI_ATTR``        RW      0x00000303   [3:0] ``ARCACHE``, [6:4] ``ARPROT``,
                                                 [11:8] ``AWCACHE``, [14:12] ``AWPROT``
0x020   ``FRAME_SIZE``      RW      0x021C0078   [6:0] ``WIDTH`` (blocks, 1 to 120),
                                                 [25:16] ``HEIGHT`` (half-resolution rows,
                                                 1 to 544)
0x024   ``LUMA_PITCH``      RW      0x3C0        [15:5] luma line pitch in bytes
0x028   ``PLANE_PITCH``     RW      0x780        [15:5] color plane line pitch in bytes
0x02C   ``VEC_PITCH``       RW      0x1E0        [15:5] vector row pitch in bytes
0x030   ``SMOOTH_SAD``      RW      0x200        [13:0] smoothing threshold
0x040   ``EST_CUR_BASE``    RW      0            current luma plane
0x044   ``EST_PREV_BASE``   RW      0            previous luma plane (forward reference)
0x048   ``EST_NEXT_BASE``   RW      0            next luma plane (backward reference)
0x04C   ``EST_VEC_BASE``    RW      0            vectors written by the estimation
0x050   ``WARP_VEC_BASE``   RW      0            vectors read by the warp
0x054   ``WARP_R_BASE``     RW      0            red plane
0x058   ``WARP_G_BASE``     RW      0            green plane
0x05C   ``WARP_B_BASE``     RW      0            blue plane
0x060   ``FIELD_BASE0``     RW      0            plane words of field 0; fields 1 to 5
                                                 follow at 0x064 to 0x074
0x080   ``FIELD_TIME_A``    RW      0x80552B00   [7:0] t(0), [15:8] t(1), [23:16] t(2),
                                                 [31:24] t(3)
0x084   ``FIELD_TIME_B``    RW      0x0000D5AB   [7:0] t(4), [15:8] t(5)
======  ==================  ======  ===========  ===============================================

``EST_BUSY`` is 1 from the ``START_EST`` that starts a frame until the frame's
last write response has returned, and a ``START_EST`` in that time is ignored.
``WARP_BUSY`` is 1 while a field is being warped, as defined under Field
sequencing in the MCE block specification. ``FIELD`` is the number of the last
field that started a warp. ``FRAME_PENDING`` is set by ``COMMIT_FRAME`` and
cleared when a field-0 start takes the descriptor. ``OVERRUN_COUNT`` counts
skipped fields and wraps at 65,536.

Commands
--------

A write to ``CMD`` with one or both bits set is a command. It is held (PREADY
low) until the core has captured the descriptor and acknowledged, which takes 6
wait states at the rated clocks. Every other access completes without a wait
state, except one whose setup phase is sampled at the first or second rising
``pclk`` edge after ``presetn`` rises, which takes two or one. ``START_EST``
captures ``FRAME_SIZE``, the pitches, ``SMOOTH_SAD`` and the ``EST_*`` bases and
starts one frame of estimation. ``COMMIT_FRAME`` captures ``FRAME_SIZE``,
``PLANE_PITCH``, ``VEC_PITCH``, the ``WARP_*`` bases, the field bases and the
field times into the core's pending descriptor. Outside a core reset, a write to
``CMD`` with no bit set completes at once and does nothing.

``AXI_ATTR``, captured by every command (an ignored ``START_EST`` too), gives
the attributes of every later request of both engines. After a core reset they
are the register's reset value until the first command.

Memory formats
==============

Planes
------

A luma or color plane holds one byte a pixel, row ``y`` at ``base + y pitch``.
The luma pitch must be at least ``32 ceil(W / 4)`` bytes and the color plane
pitch at least ``16 W`` bytes rounded up to 32.

Vectors
-------

One 32-bit word a block, at ``base + by VEC_PITCH + 4 bx``:

=======  ======================================================
Bits     Field
=======  ======================================================
6:0      ``mx``, horizontal motion, -32 to +32, two's complement
12:7     ``my``, vertical motion, -16 to +16, two's complement
26:13    SAD of the chosen direction
27       direction, 1 for backward
31:28    zero
=======  ======================================================

The motion is in half-resolution pixels a frame. The vector pitch must be at
least ``32 ceil(W / 8)`` bytes.

Every read lies inside rows 0 to ``H - 1`` of a luma plane or rows 0 to
``2H - 1`` of a color plane, within the minimum pitch, or inside vector rows 0
to ``ceil(H / 8) - 1`` within the minimum vector pitch. ``H`` is
``FRAME_SIZE.HEIGHT``.

Plane words
-----------

Field ``f`` is written at ``FIELD_BASE(f)``, 256 bytes a block in raster block
order. Beat ``k`` of a block's burst is plane ``k``, and its bit ``16 r + c`` is
bit ``k`` of the warped pixel at column ``c``, row ``r`` of the block.

Requests that meet
==================

=============================================  ===========================================================
Case                                           Outcome
=============================================  ===========================================================
APB write to a descriptor register while its   Allowed. The engine uses the values captured by its last
engine runs                                    command; the new values count from the next command.
``START_EST`` while an estimation runs         The command is acknowledged and ignored; the running frame
(``EST_BUSY``)                                 completes. ``CORE_STATUS.EST_BUSY`` tells software when to
                                               start.
``COMMIT_FRAME`` while a commit is pending      The new descriptor replaces the pending one.
Field start while a field is being warped      The start is counted (``OVERRUN``, ``OVERRUN_COUNT``), the
                                               running field completes and the late field is skipped. The
                                               field counter advances, and a field-0 start still takes a
                                               pending descriptor.
Field start with no committed descriptor       The field is warped from the frame register as it stands
                                               (all zero after a core reset).
Field start or ``START_EST`` with a zero       The frame has no block. The field or estimation makes no
``WIDTH`` or ``HEIGHT``                        AXI transfer and ends at once, and ``FIELD_DONE`` or
                                               ``EST_DONE`` is set.
Access to ``CMD`` or ``CORE_STATUS`` while     Every such access, read or write, with or without command
``STATUS.CORE_RESET`` reads 1                  bits, completes with PSLVERR and has no effect.
Core reset while a command write is held       The request is withdrawn and the write completes with
                                               PSLVERR. The command has no effect. A write whose command
                                               the core captured before its reset may still complete
                                               OKAY up to 5 ``pclk`` cycles after ``rst_n`` falls, and
                                               the reset cancels the command.
W1C clear of an ``IRQ_STATUS`` bit and the     An event that arrives in the cycle of its bit's clear
bit's event in one ``pclk`` cycle              leaves the bit set.
Refill write and sweep read on one bank        The sweep read goes first; the refill write takes a cycle
                                               in which that bank is not read. The two never conflict
                                               on a word, since a chunk's slot is reused only after every
                                               block that needs it has been searched.
Two read streams on AXI                        The four streams share one AR channel in round-robin order
                                               and return data by ID. While the capture buffer of the R
                                               channel is full, RREADY is low. Every stream drains its
                                               data without waiting for another stream. At 3, 4, 5 and 6
                                               lanes RREADY stays low for at most 7, 8, 12 and 21 ``clk``
                                               cycles while data waits. The longest wait is a window
                                               refill beat's, for a refill entry whose bank writes fit
                                               between the sweep's reads.
Two write streams on AXI                       Bursts are granted in round-robin order, one at a time;
                                               the W beats of a burst are never interleaved with another.
Error response (RRESP or BRESP not OKAY)       The data is used as returned, the engine completes its
                                               frame or field, and ``IRQ_STATUS.AXI_ERROR`` is set.
=============================================  ===========================================================
