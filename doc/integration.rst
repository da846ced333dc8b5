Integration notes
=================

Bulldog-LL is delivered as one hardened block, ``cxl_link``, with its GDS,
LEF, Liberty, netlist, SPEF and SDC. This page lists what the chip around it
must provide. Ports, registers and their timing are in the interface
description, and the function in the specification.

Clocks
------

``clk`` (1.125 GHz) and ``reg_clk`` (562.5 MHz) must come from one source and
arrive edge-aligned at the block's pins, since every path between them is
timed as synchronous. ``reg_clk`` is exactly half the frequency of ``clk``.
Inside the block the ``reg_clk`` tree is balanced to the mean insertion delay of
the ``clk`` tree, so the chip balances the two pins and nothing else. Both
clocks run at 100 MHz in scan shift.

Resets
------

``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks and active
low, and each may be asserted alone. The link layer's handshake after a link
reset relies on the physical link dropping every flit in flight in both
directions. The PHY and the ARB/MUX must therefore hold the physical link down,
with their buffers emptied, while either end of the link is in link reset. A
flit from before the reset that arrives after it can bring the reset end up
out of step, and its credit returns would then be counted again on top of the
far transaction layer's new declaration and overrun its receive buffers.

Transaction layer
-----------------

- A header slot must have a format code other than 0. A header of code 8 to
  15 is followed by the four data slots of its line, with no empty lane of a
  present slot between them. The four may come in later beats, with idle
  cycles between, and the block holds the header until it has all four.
- The transmit credits shown lag the west pins by two cycles for the credits
  that beats use, so the transaction layer keeps its own count of what it used
  in the last two cycles.
- Early release can hand over one beat of up to three slots, marked by
  ``tl_rx_early``, which the next cycle commits (``tl_rx_commit``) or cancels
  (``tl_rx_cancel``). The transaction layer holds that beat outside its
  credited receive buffers and acts on it only after the commit. A corrupted
  header that no CRC has passed yet can release slots that no credit covers,
  and these are always cancelled.
- ``tl_link_up`` falls at every link restart, whether a link reset or the far
  end started it. The block then drops the transmit slots still queued in it,
  any early beat not yet committed and any run cut short. The transaction
  layer drops its own part of those messages as well, reads the first slot
  received after ``tl_link_up`` falls as a header, starts again at a message
  header on transmit after ``tl_link_up`` rises, and then declares all of its
  free receive buffers through ``tl_rx_crd_free_*``. Buffers freed while
  ``tl_link_up`` is low are not counted, because the declaration covers them.

ARB/MUX and PHY
---------------

- After the ARB/MUX drives ``am_tx_ready`` low it must take up to 8 more beats.
- Each raw flit gets exactly one FEC status, in the cycle of its last beat or
  later but before the first beat of the next flit. After a ``corrected``
  status the next flit is the corrected copy, marked by ``am_rx_corrected``.
- The receive side has no back-pressure.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
on one clock: one on ``reg_clk``, the rest on ``clk``. The chain order is
delivered with the netlist. The scan flops have only an inverted output, so a
chain of odd length inverts. The register block's flops are on a chain too,
so leaving shift mode needs both ``rst_n`` and ``reg_rst_n``, held for at least
the cycles that the interface description gives for each. The scan shift
simulation ends with that sequence.

Power
-----

The block's supply pins are its M8 and M9 straps (VDD and VSS). The static
drop within the block was analysed with the chip grid feeding each M9 strap
every 40 um along its length, VSS points 20 um off the VDD points, and these
feed points are given to sign-off. The chip grid must feed the block at these
points or more densely. The block's 2% limit on static drop covers its own
grid from these points to the cells. The chip's own drop to the feed points
adds to it, and must be budgeted at the chip level. On A0 the block's own drop
reaches 1.92% on VSS at the east edge and 1.78% on VDD at the west edge, where
the port registers stand in columns beyond the outermost strap of that rail,
so the chip should not feed those edges more sparsely than stated.

Signals route on M1 to M7 inside the block. M8 and M9 above the block carry
only its supply straps.
