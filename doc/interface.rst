Kindu-DPD interface
===================

This is what integration sees of ``kdpd_top``: its ports, the capture and
coefficient streams, the registers and the interrupt. The arithmetic behind
the streams is in the specification.

Ports
-----

=================  ===  =====  =======  ==========================================
port               dir  bits   clock    meaning
=================  ===  =====  =======  ==========================================
``clk``            in   1               core clock, 1.35 GHz
``rst_n``          in   1      async    core reset, active low
``pclk``           in   1               APB clock, 250 MHz, asynchronous to ``clk``
``presetn``        in   1      async    APB reset, active low
``cap_valid``      in   1      clk      capture beat valid
``cap_ready``      out  1      clk      capture beat accepted when both are high
``cap_data``       in   512    clk      8 samples, lane ``n`` in bits ``64n+63:64n``
``cap_last``       in   1      clk      last beat of a source block
``coef_valid``     out  1      clk      coefficient beat valid
``coef_ready``     in   1      clk      coefficient beat taken when both are high
``coef_data``      out  64     clk      four 16-bit coefficients
``coef_last``      out  1      clk      last beat of a filter set
``irq``            out  1      pclk     interrupt, active high, level
``apb_paddr``      in   12     pclk     APB4 address (byte address)
``apb_psel``       in   1      pclk
``apb_penable``    in   1      pclk
``apb_pwrite``     in   1      pclk
``apb_pwdata``     in   32     pclk
``apb_pstrb``      in   4      pclk
``apb_pprot``      in   3      pclk     ignored
``apb_prdata``     out  32     pclk
``apb_pready``     out  1      pclk
``apb_pslverr``    out  1      pclk
``scan_en``        in   1               scan shift enable
``test_mode``      in   1               test mode: reset synchronizers bypassed
``scan_in``        in   37              chain inputs: ``4s+c`` is chain ``c`` of
                                        slice ``s``, 32 to 35 the top's core
                                        chains, 36 its APB chain
``scan_out``       out  37              chain outputs, numbered as ``scan_in``
=================  ===  =====  =======  ==========================================

Capture stream
--------------

A beat moves in a cycle with ``cap_valid`` and ``cap_ready`` both high. The
source presents the 128 beats of each 1,024-sample block in order and marks
beat 127 with ``cap_last``. ``cap_ready`` comes from a register and may fall
at any beat; ``cap_valid`` may fall between beats.

After a core reset the top is not aligned. It accepts and discards beats up to
and including the first beat with ``cap_last``, and the next beat starts a
block. So the first source block after a reset, or its remainder, is lost even
when the source restarts at beat 0, and a source that continues from the
middle of a block is aligned again at its next ``cap_last``.

While aligned, the top counts beats 0 to 127. A block is well formed when
``cap_last`` is high on beat 127 and on no other beat. A malformed block is
discarded whole, counted in ``MALFORMED_COUNT`` and flagged in
``IRQ_STATUS.MALFORMED``:

* ``cap_last`` on beat ``b < 127``: the block ends there, and the next beat
  starts a new block.
* no ``cap_last`` on beat 127: the top is no longer aligned, and discards
  beats up to and including the next ``cap_last``. The block is counted once,
  at beat 127, and the beats discarded after it count nothing.
  ``MALFORMED_COUNT`` and the ``MALFORMED`` event follow in the cycle after
  beat 127 is accepted.

A well-formed block is taken into the block flow and counted in
``BLOCK_COUNT`` in the cycle after its last beat is accepted. At most one
block is transformed every 512 cycles, and the top holds two blocks, so a
source that sends faster sees ``cap_ready`` fall. After an idle time the two
blocks let a source send two blocks back to back. A source that offers a beat
every cycle gets one block every 512 cycles. With ``LANES = 1`` these figures
are 1,024 cycles, ``cap_ready`` is high in every other cycle at most, and the
counts follow two cycles after the beat.

Coefficient stream
------------------

Each window ends with one filter set of 128 beats, beat ``4n + r`` holding
row ``r`` of tap ``n`` (the specification gives the arithmetic). A beat moves
in a cycle with ``coef_valid`` and ``coef_ready`` both high, and
``coef_last`` marks beat 127. Once ``coef_valid`` is high, ``coef_valid``,
``coef_data`` and ``coef_last`` hold until the beat is taken, except after a
core reset. ``coef_valid`` does not fall within a set while
``coef_ready`` is high, except after a core reset. ``coef_ready`` may stay low
for any time. That lengthens the guard between windows and never holds the
capture port.

Reset behaviour at the ports
----------------------------

``cap_ready`` and ``coef_valid`` are low from the third rising edge of ``clk``
after ``rst_n`` falls, one cycle before the logic behind them enters reset,
and stay low until it has left reset. No beat is accepted and none is offered
while any part of the core domain is in reset. A filter set in progress is
abandoned, and a set is never resumed after a reset.

``presetn`` is synchronized like ``rst_n``. ``apb_pready`` is low from the
second rising edge of ``pclk`` after ``presetn`` falls (the second
synchronizer stage) until the APB logic has left reset, so a transfer can
still complete at the first edge after the fall, while the logic behind the
port is not yet in reset. An APB access in the first cycle after
``presetn`` rises waits until the APB logic has left reset and is then
served normally. A read of a core register
while the core domain is in reset ends with ``apb_pslverr`` high and zero
data, and so does one after a core reset until the core has loaded the config
word resent after it. A ``READ_DATA`` read just after a core reset therefore
returns either the word of the index that ``READ_INDEX`` holds or
``apb_pslverr`` with zero data, never another index's word.

Registers
---------

Byte addresses, 32-bit registers. ``core`` registers live in the ``clk``
domain and are read through a handshake, which holds ``apb_pready`` low for
up to 12 cycles of ``pclk``. Writes to ``CTRL`` and ``READ_INDEX`` are sent to
the core through a handshake. A write that arrives while the previous one is
still in transfer waits with ``apb_pready`` low. An address with
``apb_paddr[1:0]`` other than 0 is unmapped. Unmapped addresses read zero
and end with ``apb_pslverr`` high; writes to them are ignored with
``apb_pslverr`` high. Writes to read-only registers are ignored without
``apb_pslverr``. Bits outside the named fields read zero and ignore writes.
``pstrb`` selects the bytes written.

=======  ===================  ======  ===========  ============================
offset   name                 access  reset        fields
=======  ===================  ======  ===========  ============================
0x000    ``ID``               RO      0x4B445044   ``"KDPD"``
0x004    ``CTRL``             RW      0x00000003   2:0 ``WINDOW_LOG2``
0x008    ``STATUS``           RO      core         0 ``ALIGNED``, 1 ``SOLVING``
                                                   (solve or inverse transform),
                                                   2 ``IN_WINDOW``
0x00C    ``IRQ_STATUS``       W1C     0            0 ``SET_DONE``, 1
                                                   ``MALFORMED``, 2
                                                   ``WINDOW_DONE``
0x010    ``IRQ_ENABLE``       RW      0            as ``IRQ_STATUS``
0x014    ``BLOCK_COUNT``      RO      core, 0      well-formed blocks since core
                                                   reset
0x018    ``MALFORMED_COUNT``  RO      core, 0      malformed blocks since core
                                                   reset
0x01C    ``WINDOW_COUNT``     RO      core, 0      windows solved since core
                                                   reset, each counted when its
                                                   solve has written the last
                                                   response
0x020    ``FIRST_BLOCK``      RO      core, 0      number of the first block of
                                                   the last window started
0x024    ``THRESHOLD``        RO      0            residual threshold; reads
                                                   zero in the base revision
0x028    ``READ_INDEX``       RW      0            5:0 pair, 8:6 field, 18:16
                                                   slice
0x02C    ``READ_DATA``        RO      core         indexed read of the selected
                                                   slice (specification, slice
                                                   interface)
0x030    ``GUARD_BLOCKS``     RO      core, 0      guard blocks before the last
                                                   window started
=======  ===================  ======  ===========  ============================

``IRQ_STATUS`` bits are set by events in the core domain: ``SET_DONE`` when
the last beat of a filter set moves, ``MALFORMED`` when a block is discarded
as malformed, and ``WINDOW_DONE`` when the top starts a window's solve. A
write of 1 clears a bit. An event and a clearing write in the same cycle leave
the bit set. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set, and comes from a register.

``CTRL.WINDOW_LOG2`` takes effect at the next window's first block. Two writes
to ``CTRL`` within one window leave the later value.

Resets alone
------------

``rst_n`` alone resets the core domain and the slices: capture alignment,
frame timer, window state, counters and status. The APB registers keep their
values, and the APB side sends ``CTRL`` and ``READ_INDEX`` to the core again
after the core has left reset, so the core always runs with the register
values. ``presetn`` alone resets the APB registers and ``IRQ_STATUS``; the
block flow goes on, and the reset values of ``CTRL`` and ``READ_INDEX`` are
sent to the core. The reset ``WINDOW_LOG2`` takes effect at the next window.
A core read waits for this resend, so ``READ_DATA`` then returns the word of
the reset index (slice 0). Events that reach the APB side while ``presetn``
is low are lost.

Where requests meet
-------------------

================================================  ===============================
case                                              outcome
================================================  ===============================
``IRQ_STATUS`` event and W1C write, same cycle     bit stays set
``CTRL`` write while the previous is in transfer   write waits (``apb_pready``
                                                   low), then both take effect in
                                                   order
``WINDOW_LOG2`` change inside a window             takes effect at the next window
``CTRL`` word loaded as a window starts            the word and the first block
                                                   race, so that window or the
                                                   next takes the new
                                                   ``WINDOW_LOG2``
``cap_last`` early or missing                      block discarded, see above
``coef_ready`` low past a window's end             guard lengthens; capture goes on
core read during or just after core reset         ``apb_pslverr``, zero data,
                                                   until the core has loaded the
                                                   config resend
``READ_INDEX`` write and ``READ_DATA`` read        the read returns data for the
                                                   index that was in the core when
                                                   the read's handshake arrived
================================================  ===============================
