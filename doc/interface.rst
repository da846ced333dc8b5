Bulldog-LL interface
====================

Bulldog-LL (``cxl_link``) sits between the CXL.cachemem transaction layer on the
west edge and the ARB/MUX on the east edge of the expander's x8 port. Its
registers are on an AXI4-Lite slave at the north edge. This page gives every
port and register, and the rules that the far side, the transaction layer and
the register master can rely on. The flit format, the CRC and the replay rules
are in the specification.

A cycle below is a cycle of ``clk`` (888.888 ps) unless it says ``reg_clk``.
Every input is sampled on the rising edge of its clock, and every output comes
from a register.

Ports
-----

Clocks, resets and scan (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ====== ===============================================
port                      dir   width  meaning
========================= ===== ====== ===============================================
``clk``                   in    1      link clock, 1.125 GHz
``reg_clk``               in    1      register clock, 562.5 MHz, edge-aligned with ``clk``
``rst_n``                 in    1      link reset, active low, synchronous to ``clk``
``reg_rst_n``             in    1      register reset, active low, synchronous to ``reg_clk``
``scan_en``               in    1      scan shift enable, 0 in functional mode
``scan_in``               in    16     scan chain inputs
``scan_out``              out   16     scan chain outputs, 0 in the RTL
========================= ===== ====== ===============================================

Transmit, transaction layer (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ====== ============================================
port                         dir   width  meaning
============================ ===== ====== ============================================
``tl_tx_valid``              in    1      a beat of slots is offered
``tl_tx_ready``              out   1      the block takes the beat in this cycle
``tl_tx_slot``               in    512    four 16-byte slots, slot 0 in bits 127:0
``tl_tx_slot_valid``         in    4      bit i marks slot i as present
``tl_tx_crd_used_req``       in    3      request credits that this beat uses (0 to 4)
``tl_tx_crd_used_rsp``       in    3      response credits that this beat uses
``tl_tx_crd_used_data``      in    3      data credits that this beat uses
``tl_tx_crd_avail_req``      out   8      transmit request credits held
``tl_tx_crd_avail_rsp``      out   8      transmit response credits held
``tl_tx_crd_avail_data``     out   8      transmit data credits held
``tl_link_up``               out   1      the link is up
============================ ===== ====== ============================================

A beat is taken in every cycle in which ``tl_tx_valid`` and ``tl_tx_ready`` are
both high. Slots are sent in the order taken, lane 0 before lane 3 within a
beat, and absent lanes are skipped. A header slot must have a format code
(bits 3:0) other than 0, since code 0 marks an empty slot on the link. A header
of code 8 to 15 must be followed by the four data slots of its line, in present
lanes of the same or later beats, and the block sends the header only once it
holds all four (see the specification, sections Slots and Building flits).
``tl_tx_ready`` depends only on the block's own state, never on
``tl_tx_valid``. From empty, with the packer stopped, the block takes at least
``STAGE_DEPTH`` beats (the depth of its staging queue) before ``tl_tx_ready``
falls.

The credit counts are 0 while the link is down and start from 0 when it comes
up (see the specification, section Link initialization). Credit returns from
the far side add to them, and the ``crd_used`` fields of
each beat taken subtract from them. The count shown in cycle n includes every
beat taken up to cycle n-2, and a credit return shows three cycles after the
beat 1 that carries its verdict was on ``am_rx``, in the same cycle as that
beat's slots on ``tl_rx``. The transaction layer must not use more credits
than the count shown less what it has used in the two cycles since. The counts
do not wrap: a return that would take a count past 255 holds it at 255, and a
use that would take it below 0 holds it at 0. A return and a use that show in
the same cycle are added together before the count is held between 0 and 255.

``tl_link_up`` is high while the link is up, in every cycle equal to
``STATUS`` bit 0, and ``tl_tx_ready`` is low while it is down. The link comes up or goes down on the verdict of a received flit's
half 0, and ``tl_link_up``, the credit counts and ``tl_tx_ready`` follow four
cycles after that flit's beat 1 was on ``am_rx``, one cycle after a credit
return of the same flit would show. Coming up, the counts show the returns of
the flit that brought the link up, and ``tl_tx_ready`` can be high from that
cycle on. Going down, the counts
read 0 and ``tl_tx_ready`` is low from that cycle on, and the beats taken
before it that have not yet left are dropped, the one taken in the cycle
before included.

Receive, transaction layer (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ====== ============================================
port                         dir   width  meaning
============================ ===== ====== ============================================
``tl_rx_valid``              out   1      a beat of slots is released
``tl_rx_slot``               out   512    up to four slots, the first in bits 127:0
``tl_rx_slot_valid``         out   4      bit i marks lane i as holding a slot
``tl_rx_early``              out   1      the beat is released ahead of its verdict
``tl_rx_commit``             out   1      the early beat of the last cycle is committed
``tl_rx_cancel``             out   1      the early beat of the last cycle is withdrawn
``tl_rx_crd_free_req``       in    3      request receive buffers freed (0 to 4)
``tl_rx_crd_free_rsp``       in    3      response receive buffers freed
``tl_rx_crd_free_data``      in    3      data receive buffers freed
============================ ===== ====== ============================================

The receive side has no back-pressure. Beats 0 and 2 of a flit can be released
before the CRC verdict of their half, and are then marked by ``tl_rx_early``. In
the next cycle exactly one of ``tl_rx_commit`` and ``tl_rx_cancel`` is high:
``tl_rx_commit`` when the half passed, also when beat 1 (or 3) has no slot to
release, and ``tl_rx_cancel`` otherwise, including a cycle without a beat on
``am_rx`` and a link reset. Neither is high in any other cycle, and they are
never high together. ``tl_rx_commit`` can be high with ``tl_rx_valid`` (beat 1
or 3 released as beat 0 or 2 commits), while ``tl_rx_valid`` and
``tl_rx_cancel`` are never high together. A beat without ``tl_rx_early`` is
committed as it is released.

A lane's slot is present when its ``tl_rx_slot_valid`` bit is set: every data
slot of a line, whatever its bits, and every header whose format code is not
0. Lane j holds the j-th whole slot of the
flit's beat in flit order (beat 0: slots 0 to 2 in lanes 0 to 2; beat 1: slots
3 to 6; beat 2: slots 7 to 10; beat 3: slots 11 to 13 in lanes 0 to 2), and
lanes are not packed together. ``tl_rx_slot`` carries zeros in absent
lanes and when ``tl_rx_valid`` is low.

The transaction layer must hold the slots of one early beat (four slots at
most) outside its credited receive buffers, act on them only after
``tl_rx_commit``, and assign credits then. A corrupted header that passes no CRC can still release up to three
slots that no credit covers, and these are always cancelled in the next cycle.

``crd_free`` counts receive buffers that the transaction layer has emptied. The
block returns them to the far side in the next sequenced flit that it builds,
at most 255 of each kind in one flit, and keeps the rest for the flits that
follow. It holds up to 4,095 returns of each kind, so a receive pool of up to
4,095 buffers of each kind is returned in full (the slots of 256 flits are
3,584). A buffer freed while 4,095 of its kind are due is not returned.
It counts ``crd_free`` given in cycle n only when ``tl_link_up`` is high in
cycles n and n+1. After ``tl_link_up`` rises, the
transaction layer declares every free receive buffer in this way, which gives
the far side its transmit credits.

Transmit, ARB/MUX (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ====== ============================================
port                         dir   width  meaning
============================ ===== ====== ============================================
``am_tx_valid``              out   1      a beat of a flit is sent
``am_tx_first``              out   1      the beat is beat 0 of its flit
``am_tx_data``               out   512    the beat, byte 0 in bits 7:0
``am_tx_ready``              in    1      the ARB/MUX can take new flits
============================ ===== ====== ============================================

A flit leaves as four beats in four consecutive cycles, with ``am_tx_first`` on
the first. The block samples ``am_tx_ready`` and starts no new flit while it is
low, but the beats already in its pipeline still leave. The ARB/MUX must
therefore take up to 8 beats after the first cycle in which it drives
``am_tx_ready`` low. The gap between flits is free. Bytes 250 to 255 of every
flit (the FEC field) are sent as zero.

Receive, ARB/MUX (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ====== ============================================
port                         dir   width  meaning
============================ ===== ====== ============================================
``am_rx_valid``              in    1      a beat of a flit is delivered
``am_rx_first``              in    1      the beat is beat 0 of its flit
``am_rx_data``               in    512    the beat, byte 0 in bits 7:0
``am_rx_corrected``          in    1      the beat belongs to a corrected copy
``am_rx_fec_valid``          in    1      ``am_rx_fec_status`` is valid this cycle
``am_rx_fec_status``         in    2      FEC result of the last raw flit: 0 clean, 1 corrected, 2 uncorrectable
============================ ===== ====== ============================================

The PHY delivers each flit raw, as four beats in four consecutive cycles with
``am_rx_first`` on the first, and gives exactly one FEC status for it. The
status comes in the cycle of the flit's last beat or in any later cycle before
the first beat of the next flit. After a ``corrected`` status the next flit is
the corrected copy of the same flit, marked by ``am_rx_corrected`` on all four
beats, and it gets no status of its own. There is no back-pressure. Value 3 of
the status is reserved and is taken as uncorrectable.

Registers (north edge)
~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite, 32-bit data and 8-bit byte addresses, on ``reg_clk``. The ports are
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[7:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and
``axi_rresp[1:0]``. Protection bits are not used.

The slave handles one transaction at a time. A write needs both its address
and its data, which may arrive in either order or together. When a write (both
channels) and a read are pending in the same ``reg_clk`` cycle, the write is
done first. Each write gets one response and each read one data beat, and the
next request is taken only after that response has been accepted. An address
with bits 1:0 not zero gets SLVERR and changes nothing. An unmapped aligned
address reads as 0 and ignores writes, with OKAY, and so does a write to a
read-only register. ``axi_wstrb`` selects the bytes written.

While idle the slave holds ``axi_awready`` and ``axi_wready`` high, so a write
channel is taken in its first cycle. A read that is pending while neither
write channel is valid gets ``axi_arready`` in the next ``reg_clk`` cycle,
and the write ready outputs stay low until its data beat has been accepted. A
write is applied at the edge that ends the cycle after its second channel is
taken, and ``axi_bvalid`` rises at that edge. A read takes its data at the
edge at which it is taken, and ``axi_rvalid`` rises at that edge.

====== ================ ====== ============ =================================================
offset name             access reset        fields
====== ================ ====== ============ =================================================
0x00   ``ID``           RO     0x434C0100   31:16 block identifier 0x434C, 15:8 base-layer revision, 7:0 metal revision; B1 reads 0x434C0101
0x04   ``CONTROL``      RW     0x00000000   B1 only (A0 and B0: reserved, reads 0, ignores writes): 0 ``FREEZE``
0x08   ``REPLAY_TIMER`` RW     0x00000800   15:0 cycles without acknowledgment progress before a timer replay; a value under 256 is stored as 256
0x0C   ``REPLAY_LIMIT`` RW     0x00000008   7:0 consecutive replays that raise the link error; 0 never raises it
0x10   ``STATUS``       RO     0x00000000   0 link up, 1 replay due or in progress, 2 retry buffer full, 3 receiver waiting for a replay, 25:16 next transmit sequence number
0x14   ``ERROR``        W1C    0x00000000   0 replay limit reached, 1 a half failed its CRC, 2 an uncorrectable FEC status was received
0x18   ``TX_FLITS``     RO     0            new sequenced flits sent, replays not counted
0x1C   ``RX_FLITS``     RO     0            sequenced flits whose half 1 was delivered
0x20   ``CRC_ERRORS``   RO     0            halves that failed their CRC
0x24   ``REPLAYS``      RO     0            replays started, on request or by the timer
0x28   ``TX_CREDITS``   RO     0            transmit credits held: request 7:0, response 15:8, data 23:16
====== ================ ====== ============ =================================================

``STATUS`` bit 1 is set from the cycle in which a replay is due until it stops
being in progress (see the specification, section Replay). Bits 2 and 25:16
count a new flit from the cycle before its beat 0 is on ``am_tx``, and an
acknowledgment from three cycles after its verdict (five cycles after beat 1
of the flit that carried it was on ``am_rx``).

Unlisted bits read as 0. The counters are 32 bits wide and wrap. ``STATUS``,
``ERROR``, the counters and ``TX_CREDITS`` are link state: a link reset clears
them and a register reset leaves them as they are. ``REPLAY_TIMER`` and
``REPLAY_LIMIT`` return to their reset values on a register reset alone, and
the link goes on running with those values. ``REPLAY_LIMIT`` acts from the
cycle after the write and ``REPLAY_TIMER`` from the cycle after that.

``ID`` reads 0x434C0100 in A0 and B0, whose function is the same, and
0x434C0101 in B1: base layers 0x01, as A0's, and metal revision 0x01.

``CONTROL`` exists in B1 only. Its bit 0, ``FREEZE``, is read-write, is
written when ``axi_wstrb[0]`` is 1, and returns to 0 on a register reset
alone; bits 31:1 read 0 and ignore writes. A write of ``FREEZE`` takes effect
at the ``reg_clk`` edge at which ``axi_bvalid`` rises. While ``FREEZE`` is 1,
``TX_FLITS``, ``RX_FLITS``, ``CRC_ERRORS`` and ``REPLAYS`` hold their values,
and the events that occur meanwhile are lost, not counted later. An event is
judged by the value of ``FREEZE`` that holds in its ``clk`` cycle (for a
replay, see the specification, section Replay): one in the
``clk`` cycle that ends at the write's edge is counted under the old value,
and one in any later ``clk`` cycle under the new value. A link reset still
clears the counters while ``FREEZE`` is 1, and a register reset clears
``FREEZE`` without touching the counters. To read the four counters from one
instant, software writes 1 to ``FREEZE``, waits for the write response, reads
the counters and writes 0.

A write of 1 clears an ``ERROR`` bit at the ``clk`` edge in the middle of the
``reg_clk`` cycle that follows the write's edge. When the link sets the bit in
that ``reg_clk`` cycle, in either of its two ``clk`` cycles, the bit stays
set. A read returns the state of the ``reg_clk`` edge at which the read
address is taken.

Resets
~~~~~~

Both resets are synchronous and are registered twice before they act. Let
cycle s be the first cycle in which ``rst_n`` is low at the pin, and cycle r
the first in which it is high again. The link logic takes its reset state at
the edges that end cycles s+2 to r+1, and the staging queue, which drives
``tl_tx_ready``, one cycle earlier. The ports then behave as follows.

======================================= ================================ ==========================================
port                                    in reset                         after the reset
======================================= ================================ ==========================================
``tl_tx_ready``                         low from cycle s+2               low until the link is up
``tl_tx_crd_avail_*``, ``tl_link_up``   0 from cycle s+3                 0 until the link is up
``tl_rx_valid``, ``tl_rx_early``        low from cycle s+3               as received
``tl_rx_commit``                        low from cycle s+3               as received
``tl_rx_cancel``                        high in cycle s+3 after an early as received
                                        beat in cycle s+2, then low
``am_tx_valid``                         low from cycle s+3               initialization flits
``am_rx_*``                             beats from cycle s+1 dropped     first beat received: the one in cycle r+2
======================================= ================================ ==========================================

The first initialization flit leaves in cycle r+6 when ``am_tx_ready`` is
high in cycle r+2. An early beat on ``tl_rx`` in cycle s+2 is cancelled in cycle
s+3, so the reset never leaves an early beat without its commit or cancel.

``reg_rst_n`` is the reset of the AXI4-Lite interface, so the register master
is reset with it, and a transfer in flight when it is asserted is dropped
without a response. The register reset acts alike on ``reg_clk`` cycles. Like
``tl_tx_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low
from cycle s+2, and ``axi_bvalid`` and ``axi_rvalid`` from cycle s+3, until
cycle r+2. The first request is taken in cycle r+3 of the register reset and
answered as usual.

The link's handshake relies on a link reset dropping every flit in flight in
both directions. The physical link must therefore be held down, and its
buffers emptied, while either end is in link reset.

Scan
~~~~

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The 16 chains
are stitched after placement, each on one clock: chain 15 on ``reg_clk``, the
others on ``clk``. The retry buffer's falling-edge registers form chain 0,
which begins and ends with rising-edge flops, and a run of falling-edge flops
between rising-edge ones shifts one cycle shorter than its length. The scan
flops have only an inverted output, so every stage inverts. The register
block's flops are on chain 15, so leaving shift mode needs both resets, each
held for at least two cycles of its own clock, before the first transfer.
