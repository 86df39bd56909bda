Gourdon-MLAA interface
======================

You connect Gourdon-MLAA to tile fetch and writeback through two AXI4-Stream
links on ``clk_core``, to the host through a request/acknowledge register port
on ``clk_cfg``, and to the L2 return bus, which only passes through, on
``clk_l2``.

Ports
-----

=====================  =====  =====  =========  ==========================================
port                   dir    width  clock      function
=====================  =====  =====  =========  ==========================================
``clk_core``           in     1                 engine clock, 1.05 GHz
``rst_core_n``         in     1      async      engine reset, active low
``clk_l2``             in     1                 L2 return bus clock, 1.0 GHz
``clk_cfg``            in     1                 register clock, 100 MHz
``rst_cfg_n``          in     1      async      register reset, active low
``pix_in_tdata``       in     256    clk_core   eight pixels, pixel 0 in bits 31:0
``pix_in_tvalid``      in     1      clk_core
``pix_in_tready``      out    1      clk_core
``pix_in_tlast``       in     1      clk_core   last beat of a line
``pix_in_tuser``       in     1      clk_core   first beat of a strip
``pix_out_tdata``      out    256    clk_core
``pix_out_tvalid``     out    1      clk_core
``pix_out_tready``     in     1      clk_core
``pix_out_tlast``      out    1      clk_core
``pix_out_tuser``      out    1      clk_core
``l2_w_data``          in     512    clk_l2     bus from the west
``l2_w_ctrl``          in     64     clk_l2
``l2_e_data``          out    512    clk_l2     the same bus, two cycles later, to the east
``l2_e_ctrl``          out    64     clk_l2
``cfg_req``            in     1      clk_cfg    register request
``cfg_we``             in     1      clk_cfg    1 for a write
``cfg_addr``           in     8      clk_cfg    byte address
``cfg_wdata``          in     32     clk_cfg
``cfg_ack``            out    1      clk_cfg    one-cycle acknowledge
``cfg_rdata``          out    32     clk_cfg    valid while ``cfg_ack`` is high
``cfg_irq``            out    1      clk_cfg    interrupt, active high
``scan_en``            in     1                 scan shift enable
``test_mode``          in     1                 1 in every test mode
``scan_in``            in     16                chain inputs
``scan_out``           out    16                chain outputs
=====================  =====  =====  =========  ==========================================

Each pixel holds R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. The engine's
output is undefined while either is 1, because every clock gate is then open.

Pixel streams
-------------

A strip line is exactly 64 beats of eight pixels. The engine frames the input
by its own count of beats and lines, and ``tlast`` and ``tuser`` only check it.

While the engine is idle, ``pix_in_tready`` rises one ``clk_core`` cycle
after the core's shadow copy of the settings holds CONTROL.ENABLE at 1 and
valid settings. A beat transferred while idle starts a strip when its
``tuser`` is high, and it is discarded and counted as a framing error when
``tuser`` is low. The strip runs on the bundle that the shadow copy held in
the ``clk_core`` cycle before the one in which its first beat is transferred,
which is the bundle that raised ``pix_in_tready`` for that beat. A bundle
that reaches the core later, even one with ENABLE at 0, does not change that
strip, and no transferred beat is lost.

During a strip the engine takes ``64 * H`` beats. The first beat is a framing
error when its ``tlast`` is high, and every later beat when ``tlast`` differs
from "last beat of its line" or ``tuser`` is high. A beat in error is used as
it is, and the framing does not change. After the strip's last beat
``pix_in_tready`` stays low until the strip's last output beat has been
accepted. With ENABLE at 1 it rises two ``clk_core`` cycles after that
transfer.

The output carries all 512 pixels of every line, in order, in the same
framing: ``tlast`` on the last beat of each line and ``tuser`` on the first
beat of the strip. Writeback crops the aprons. While ``pix_out_tvalid`` is
high and ``pix_out_tready`` low, the beat does not change.

Throughput and latency
----------------------

The engine works on one group of six pixels a cycle, so a line of 64 beats
passes in 86 cycles. When tile fetch always has a beat valid and writeback
is always ready, ``pix_in_tready`` and ``pix_out_tvalid`` are each high in
64 of every 86 cycles on average once the strip is running, and one line
leaves every 86 cycles. A slower source or sink sets the pace instead.

The engine holds 4 input beats and 16 output words, 15 in the output buffer
and one in the output register. Each launch that completes an output word
reserves a place in the buffer, and the place is freed when its word moves
into the output register. When writeback holds ``pix_out_tready`` low,
launches stop once the output register and all 15 places are taken, and
``pix_in_tready`` falls once the 4 input beats are full. No beat is dropped,
and the engine resumes at full rate when writeback is ready again. The
output buffer covers the 20 cycles that a reserved place takes to return, so
a writeback that is always ready never holds back the input.

Output line ``o`` is formed while input line ``o + 8`` arrives, and its
words trail the input by about three beats of that line. After the strip's
last input beat, the engine makes about 8 * 86 + 3 = 691 more launches, one
a cycle, to deliver its last eight lines, and the last output beat leaves
20 cycles after the last launch. With a ready writeback, ``pix_in_tready``
is therefore low for about 715 cycles between two strips.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reads of unused addresses
return 0, and writes to them and to read-only registers are ignored. Bits not
listed read 0.

=======  ============  ======  ==========  ============================================================
address  name          access  reset       fields
=======  ============  ======  ==========  ============================================================
0x00     ID            RO      0x4D4C4141  identifier
0x04     CONTROL       RW      0           bit 0 ENABLE, bit 1 IRQ_DONE_EN, bit 2 IRQ_ERROR_EN
0x08     THRESHOLD     RW      0x10        bits 7:0, luma contrast threshold
0x0C     STRIP_HEIGHT  RW      0x640       bits 11:0, lines a strip, 0 is taken as 1
0x10     STATUS        RO                  bit 0 CORE_RESET, bit 1 SETTINGS_PENDING, bit 2 STRIP_ACTIVE
0x14     IRQ_STATUS    RW1C    0           bit 0 STRIP_DONE, bit 1 FRAME_ERROR
0x18     STRIP_COUNT   RO      0           bits 15:0, strips completed (wraps)
0x1C     ERROR_COUNT   RO      0           bits 15:0, framing errors (saturates)
0x20     CORE_RESET    WO                  bit 0 RESET, a write of 1 resets the core, reads 0
=======  ============  ======  ==========  ============================================================

CONTROL, THRESHOLD and STRIP_HEIGHT are the settings. ENABLE, THRESHOLD and
STRIP_HEIGHT reach the core as one bundle and take effect at the next strip
start (see Pixel streams). The interrupt enables act on the ``clk_cfg`` side
at once. The times given for a register count to the ``clk_cfg`` edge at
which it changes, and a read taken at a later edge returns the new value.

STATUS.CORE_RESET is 1 from a core reset until the core has received its
settings again (see Resets alone). After a write of 1 to CORE_RESET.RESET it
is 1 from the cycle after the write's acknowledge, so a read that follows the
write never sees 0 before the core has been reset and has its settings
again. STATUS.SETTINGS_PENDING is 1 from a write to a settings register until
the core has acknowledged a bundle with the newest values. It clears 4
``clk_cfg`` cycles after the acknowledge of the last write, or within 9 when
a bundle is already in flight. STATUS.STRIP_ACTIVE is 1 while a strip is in
progress, and reads 0 while CORE_RESET is 1.

IRQ_STATUS.STRIP_DONE is set within 4 ``clk_cfg`` cycles and one ``clk_core``
cycle after a strip's last output beat has been accepted.
IRQ_STATUS.FRAME_ERROR is set when ERROR_COUNT changes while the
core holds valid settings. ``cfg_irq`` is high while (STRIP_DONE and
IRQ_DONE_EN) or (FRAME_ERROR and IRQ_ERROR_EN). Writing 1 to a bit of
IRQ_STATUS clears it. An event in the same cycle as a write of 1 to its bit
wins, so the bit stays set.

STRIP_COUNT is counted on the ``clk_cfg`` side and survives a core reset.
ERROR_COUNT is the core's count of framing errors since its last reset, as
the core last reported it. The core reports its status every 6 ``clk_cfg``
cycles, and a report takes 3 to 5 more to reach the registers. STRIP_ACTIVE
therefore changes within 9 ``clk_cfg`` cycles of a change in the core,
ERROR_COUNT within 10 cycles of the transfer of a beat in error,
and FRAME_ERROR within 11. While the core is held in reset, ERROR_COUNT keeps
the last count reported, and it reads 0 within 10 ``clk_cfg`` cycles once the
core leaves reset.

Any write to CONTROL, THRESHOLD or STRIP_HEIGHT sends the bundle again, even
one that changes only the interrupt enables. CORE_RESET exists from release
1.2 in both speed grades. All eight address bits are decoded, so an address
that is not a multiple of four reads 0.

Register port
-------------

A request is taken on a ``clk_cfg`` edge where ``cfg_req`` is high and
``cfg_ack`` is low. The block answers with ``cfg_ack`` high for exactly one
cycle, in the cycle after it takes the request, with read data in
``cfg_rdata`` (0 for a write). The host keeps ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable while ``cfg_req`` is high, and drops ``cfg_req`` at the
edge where it sees ``cfg_ack``. A request still high in the cycle after the
acknowledge is a new request.

Resets alone
------------

A core reset alone clears the engine and drops the strip in progress.
``pix_in_tready`` and ``pix_out_tvalid`` are low from the first ``clk_core``
edge at which the core is in reset. STATUS.CORE_RESET changes to 1 within 2
``clk_cfg`` cycles and 3 ``clk_core`` cycles of the fall of ``rst_core_n``.
It reads 1 until the core has its settings again, which the register block
sends by itself once the core leaves reset, and 0 within 12 ``clk_cfg``
cycles of the rise of ``rst_core_n``, or within 17 when a settings register
is written meanwhile. No strip starts before the settings arrive. The
registers keep their values, except ERROR_COUNT. No interrupt is raised by
the reset itself. A status report that the core took before the reset is
still delivered, and the first report after it carries a count of 0 from a
core without settings, which sets no FRAME_ERROR. A strip that completes
within about one ``clk_cfg`` period before a core reset may lose its
STRIP_DONE. A framing error within 6 ``clk_cfg`` cycles before a core reset
may be cleared before the core reports it, and then it never reaches
ERROR_COUNT or sets FRAME_ERROR.

A cfg reset alone returns the registers to their reset values, raises
SETTINGS_PENDING, and sends the reset values to the core's shadow copy. They
reach it within 5 ``clk_cfg`` cycles and 3 ``clk_core`` cycles of the rise
of ``rst_cfg_n``. A strip in progress, or one whose first beat is transferred
before they arrive, runs on the settings that it started with. After that no
strip starts until the host sets ENABLE. ERROR_COUNT returns to the core's
count with the first status report after the reset, within 9 ``clk_cfg``
cycles of the rise, and that report raises no FRAME_ERROR. A strip that
completes while the register block is in reset, or before the fifth rising
edge of ``clk_cfg`` after ``rst_cfg_n`` rises, sets no STRIP_DONE and is not
counted. ``cfg_ack`` is low from the first ``clk_cfg`` edge at which the
register block is in reset.

Software reset
--------------

A write of 1 to CORE_RESET.RESET resets the core exactly as a core reset alone
does, and ``rst_core_n`` is not needed. A write with bit 0 at 0 does nothing.
The core is held in reset for at least two ``clk_core`` cycles and never for
part of a cycle. The reset reaches the core within three ``clk_core`` cycles
of the write's acknowledge. STATUS.CORE_RESET reads 1 and
STATUS.STRIP_ACTIVE reads 0 from the cycle after the acknowledge until the
core has its settings again, which takes at most 12 ``clk_cfg`` cycles from
the acknowledge, or 17 when a settings register is written meanwhile. Tile
fetch and writeback are not reset.

The write withdraws a valid output beat and cuts the strip in progress short,
as the pin does. A beat that tile fetch holds valid on the input stream cannot
be withdrawn, so once the settings return with ENABLE at 1 the idle core takes
that beat without ``tuser``, discards it and counts a framing error. To
recover the engine without that error, the driver must use this sequence:

#. Write CONTROL with ENABLE at 0.
#. Write 1 to CORE_RESET.
#. Reset tile fetch and discard the partial strip that writeback holds.
#. Read STATUS until CORE_RESET reads 0.
#. Write CONTROL with ENABLE at 1.

A strip whose first beat was transferred before the bundle of step 1 reached
the core still runs until step 2 cuts it short. After the sequence,
ERROR_COUNT reads 0, no interrupt has been raised, and the next strip is
processed as after ``rst_core_n``.

The software reset is held off while ``scan_en`` or ``test_mode`` is high, so
scan shift and capture see only ``rst_core_n``.

Power-up
--------

Both resets must be applied at power-up, with both clocks running, because
the handshake acknowledge flops have no reset of their own and only follow
their requests, and the core's status request takes a known value from the
register block's reset. Hold
``rst_cfg_n`` low for at least two ``clk_cfg`` rising edges, and
``rst_core_n`` for at least two ``clk_core`` rising edges, at power-up.

Requests that meet
------------------

=============================================  ==========================================================
case                                           outcome
=============================================  ==========================================================
settings write while a bundle is in flight     the holding copy is not changed, the newer values follow
                                               in the next bundle, SETTINGS_PENDING stays 1 until then
status read while the core is in reset         STATUS reads CORE_RESET 1 and STRIP_ACTIVE 0
write of 1 to an IRQ_STATUS bit with an event  the bit stays set
tuser beat while a strip is in progress        framing error, the beat is used as pixel data
tlast on a beat that does not end a line       framing error, the beat is used, framing is unchanged
beat without tuser while idle                  discarded, framing error
beat arriving during the flush                 not accepted, ``pix_in_tready`` is low
CORE_RESET write while one is in progress      the request is held for two more ``clk_cfg`` cycles and the
                                               core stays in reset until it ends, STATUS.CORE_RESET reads
                                               1 until the settings return after the last write
CORE_RESET write while ``rst_core_n`` is low   no further effect, STATUS.CORE_RESET reads 1 until the
                                               core leaves reset and has its settings again
CORE_RESET write with a bundle in flight       the bundle updates the core's shadow copy only, the core
                                               stays without settings until the register block sends the
                                               settings again, SETTINGS_PENDING follows the bundle
CORE_RESET write in the cycle of a strip's     the beat is accepted and the strip is complete, STRIP_DONE
last output beat                               and STRIP_COUNT may or may not count it
cfg reset while the request is crossing        the core may or may not be reset, and if it is, it is held
                                               in reset for at least two ``clk_core`` cycles
=============================================  ==========================================================
