Bulldog-LL specification
========================

Bulldog-LL (``cxl_link``) is the CXL link layer of the expander's x8 port. On
transmit it takes CXL.cachemem slots from the transaction layer on the west
edge, packs them into latency-optimized 256-byte flits with a CRC on each
128-byte half, keeps every sequenced flit until the far side acknowledges it,
and hands beats to the ARB/MUX on the east edge. On receive it checks each
half's CRC, releases slots to the transaction layer before the verdict, cancels
them when the half fails, and then takes the PHY's FEC-corrected copy or asks
for a replay. Each direction moves one 64-byte beat per cycle at 1.125 GHz,
which is 281.25 M flits/s against the 250 M that x8 needs at 64 GT/s.

The block is one hardened level in ASAP7 with 16 SRAM macros. Its ports and
registers are in the interface description. This page fixes the flit format,
the CRC, the transmit and receive rules, replay, link initialization, resets,
the pipelines and the floorplan.

Flit format
-----------

A flit is 256 bytes, sent as four 64-byte beats. Byte n of a flit is bits
8(n mod 64)+7 to 8(n mod 64) of beat n/64, so byte 0 is bits 7:0 of beat 0.
We keep the halves, the CRC size and the early release of the CXL 3.0
latency-optimized flit, but place 14 whole slots on a 16-byte grid so that no
slot crosses a half.

=========== ============================================== ========
bytes       field                                          beat
=========== ============================================== ========
0 to 9      header                                         0
10 to 121   slots 0 to 6, slot i at byte 10+16i            0, 1
122 to 127  CRC of half 0, over bytes 0 to 121             1
128 to 239  slots 7 to 13, slot i at byte 128+16(i-7)      2, 3
240 to 243  reserved, sent as zero                         3
244 to 249  CRC of half 1, over bytes 128 to 243           3
250 to 255  FEC, sent as zero and filled by the PHY        3
=========== ============================================== ========

Slot 3 is split: its bytes 0 to 5 are the last six bytes of beat 0 and its
bytes 6 to 15 open beat 1. Beats 0 to 3 therefore hold 3, 4, 4 and 3 whole
slots on receive (slots 0-2, 3-6, 7-10 and 11-13).

Slots
~~~~~

A slot is either a message header or 16 bytes of data. A header's bits 3:0 are
its format code, as in the transaction layer's slot formats. Code 0 marks an
empty slot, which is sent as 16 zero bytes. Codes 1 to 7 are messages without
data, and codes 8 to 15 are messages followed by one 64-byte line, which takes
the next four slots. Together with its header the line forms a run of five
slots. Data slots have no format code, so any value is valid data, zeros
included, and a receiver tells them from headers only by counting from their
header.

Slots are counted in flit order: slots 0 to 13 of a sequenced flit, then slot 0
of the next sequenced flit from the same end. A run can therefore cross a
beat, a half or a flit. Control and initialization flits carry no slots and do
not interrupt a run. No empty slot may stand inside a run, and the packer never
sends one there (see `Building flits`_). The one exception is a flit cut short
when the block goes down, whose slots are lost with it: a link reset stops
the flit on ``am_tx``, and a far end that has just been reset drops every
sequenced flit until it has received an initialization flit.

For example, a read response for a zeroed line is a header of code 9 in slot 5
and four slots of zeros in slots 6 to 9. The receiver releases all five, with
``tl_rx_slot_valid`` set for each, and the slot that follows in slot 10 is read
as a header again.

Header
~~~~~~

The header is bits 79:0 of beat 0.

======== ============== ===========================================================
bits     field          meaning
======== ============== ===========================================================
3:0      ``type``       0 reserved, 1 initialization, 2 control, 3 sequenced; 4 to 15 reserved
4        ``init_ack``   initialization flits only: the sender has received an initialization flit
7:5      reserved       0
17:8     ``seq``        sequence number of a sequenced flit, 0 otherwise
27:18    ``ack``        the sender's expected sequence number, acknowledging every flit before it
28       ``req_valid``  a replay request is outstanding
38:29    ``req_seq``    first sequence number to resend
40:39    ``req_tag``    tag of the request
47:41    reserved       0
55:48    ``crd_req``    request credits returned (initialization: 0)
63:56    ``crd_rsp``    response credits returned (initialization: 0)
71:64    ``crd_data``   data credits returned (initialization: 0)
79:72    reserved       0
======== ============== ===========================================================

A flit that carries slots or credit returns is sequenced. It has a sequence
number, is stored in the retry buffer and is delivered exactly once. A flit
that carries only an acknowledgment or a replay request is a control flit.
Control and initialization flits have no sequence number, carry no slots, and
are never stored. This is safe because acknowledgments are cumulative and a
replay request stands in every header until the flit that it names arrives.
Initialization flits carry neither ``ack`` nor a replay request, and both
fields are sent as zero.

Sequence numbers are 10 bits and wrap. Number a is behind number b when
(b - a) mod 1024 lies in 1 to 512, and ahead of it when (a - b) mod 1024 lies in
1 to 511.

CRC
~~~

Each half carries a 48-bit cyclic code with generator polynomial

    G(x) = x^48 + 0x6E3AD5B1C92F

where the constant gives the coefficients of x^47 down to x^0. G(x) has 28
terms, so it has the factor (x + 1) and every error of odd weight is detected.
The code is computed bit-serially over the covered bytes in order, byte 0
first and bit 0 of each byte first, in a shift register that starts at all
ones:

.. code-block:: text

    crc = 0xFFFFFFFFFFFF
    for each bit b:
        feedback = bit 47 of crc XOR b
        crc = (crc << 1) mod 2^48
        if feedback: crc = crc XOR 0x6E3AD5B1C92F

Bit i of the result is bit i of the 48-bit CRC field, so the field's byte 0
holds bits 7:0. There is no final inversion. Half 0 covers bytes 0 to 121 (976
bits) and half 1 covers bytes 128 to 243 (928 bits). A half passes when the
code computed over its covered bytes equals its CRC field.

Because the code is affine in the data, the difference between the codes of two
messages of one length is the code of their difference computed from a zero
start. The transmitter uses this to correct half 0's code when it refreshes a
replayed header.

Transmit
--------

Building flits
~~~~~~~~~~~~~~

Beats from the transaction layer pass the west input register and, when the
packer is stopped or busy, the staging queue of ``STAGE_DEPTH`` beats (8 by
default, 2 to 8 accepted). Their present slots enter a slot FIFO of seven
slots in order. At
each flit boundary the packer picks what to send next, in this order:

1. An initialization flit while the link is not up.
2. A replay, when one is due (see `Replay`_).
3. A new sequenced flit, when the retry buffer is not full and the packer holds
   a slot that it may send (see below) or credit returns are due.
4. A control flit, when a header is due.
5. Nothing, with ``am_tx_valid`` low.

A flit starts only when the last sampled ``am_tx_ready`` was high, and then
leaves in four consecutive cycles. The packer fills each beat of a sequenced
flit from the slots it holds when it builds that beat: at most 4 slots for beat
0 (slots 0 to 3), then 3, 4 and 3. A slot that arrives while a flit is in
progress joins that flit's next beat, and the places left empty are sent as
empty slots.

Because a beat cannot wait once its flit has started, the packer never takes a
run's header before it holds the whole run. It takes into a beat no slot beyond
the last slot that ends a run (a header without data, or the fourth data slot
of a line) among the slots in the slot FIFO and in the staging queue's oldest
beat. The rest of a run that continues into the next beat or the next flit is
therefore always already held, and no empty slot falls inside a run. For
example, with an empty slot FIFO and a staging beat that holds a header of code
8 and two of its data slots, beat 0 of a new flit is sent with no slots, and the
run waits for its last two data slots. The transaction layer may present a run
over several of its beats, with cycles without a beat between them. A sequenced flit carries the credit returns that are due when its
beat 0 is built, at most 255 of each kind, and these are taken off the
credit-return counters. The rest stays in the counters for the next sequenced
flit.

Every header carries the current acknowledgment (the receiver's expected
number) and the receiver's replay request, if any. A header takes these fields
when the packer starts its flit, a replayed flit included. From then on the
acknowledgment counts as sent and no header is due. The receiver marks a header
as due when half 1 of a flit is delivered (the acknowledgment changes), when it
drops a duplicate, when it raises a replay request, and when an initialization
flit with ``init_ack`` 1 reaches a block that is up. A due header goes out in
the next flit that the packer starts, as a control flit when no replay or
sequenced flit is ready, and no control flit is repeated while a request
stands. A header that becomes due in the cycle in which a header takes the
fields stays due, because that header was built from the older fields.

Throughput
~~~~~~~~~~

A flit carries 14 slots in four cycles, 3.5 a cycle, while the transaction
layer can offer 4. At full load ``tl_tx_ready`` therefore falls about one cycle
in eight while the link still sends one beat every cycle, 281.25 M flits/s.

Retry buffer
~~~~~~~~~~~~

The buffer holds 256 flits in 16 single-port macros of 256 words by 128 bits.
Bank b (four macros) holds beat b of every sequenced flit at address
``seq[7:0]``, and macro column s holds bits 128s+127 to 128s. A sequenced flit
is written as it leaves, one cycle after each beat passes the east output
register. A replay reads a flit's beats from banks 0 to 3 in consecutive
cycles, two cycles ahead of the east output register. A bank is therefore
written at most once and read at most once in any four cycles, and a write and
a read of one bank never fall in the same cycle. The macros' inputs come from
falling-edge registers, which gives the macros' 50 ps input hold time half a
cycle of margin.

The transmitter keeps two pointers: ``next``, the number of the next new
sequenced flit, and ``acked``, the oldest unacknowledged one. The buffer is full
when ``next - acked`` (mod 1024) is 256. Then no sequenced flit starts, but
control flits and replays go on.

An ``ack`` field of value A, received in a half 0 that passed, frees the flits
from ``acked`` to A-1 when (A - acked) mod 1024 is at most (next - acked) mod
1024. Any other value is ignored.

Replay
~~~~~~

A replay request is taken from a half 0 that passed, and only when its tag
differs from the last tag acted on. Its number R is taken as an acknowledgment
of every flit before R, under the rule above, and when R is not ``next`` a
replay from R is due. Flit R counts as sent for the request when its beat 0 was
on ``am_tx`` no later than four cycles after beat 1 of the flit that carried
the request was on ``am_rx``, and a later flit R serves the request as
``next``. The replay starts at the next flit boundary: the packer stops, and
the flits from R up to ``next - 1`` are read from the buffer and sent again in
order. New beats collect in the staging queue meanwhile. A request with a new
tag that arrives during a replay restarts it from its own number at the next
flit boundary, and a request that names ``next`` ends it. When an
acknowledgment frees flits that a replay has not yet resent, the replay goes on
from ``acked``, and it ends when nothing is left to resend. A replay stops
being in progress, for the timer and ``STATUS`` bit 1, in the cycle before
beat 0 of its last flit is on ``am_tx``.

A replayed flit keeps its sequence number, slots and credit returns. Its
``ack`` and replay-request fields (header bits 40:18) are taken when the packer
starts it, and the east output mux puts them into the stored beat 0 and
corrects half 0's CRC by the zero-start code of the changed bits.
Acknowledgments and replay requests therefore get through during a replay too.
The correction in beat 1 must use the fields as they were put into beat 0,
held in a register for that cycle. The receiver's fields can change in between
(a new request, or the expected number advancing), and a correction computed
from them would make half 0 fail at the far end.

The replay timer is a 16-bit counter that counts up in cycles in which the
link is up, some flit is unacknowledged and no replay is due or in progress.
It restarts from 0 at every acknowledgment that frees a flit, whenever a
replay starts, so that it does not fire again at once after a timer replay,
and in every cycle in which it does not count.
When it has counted ``REPLAY_TIMER`` cycles a replay from ``acked`` is due.
Every replay, on request or by the timer, adds one to a count of consecutive
replays, which an acknowledgment that frees a flit clears. The count holds at
255. A replay is counted in ``REPLAYS`` and in the consecutive count, judged
by ``FREEZE`` and compared with ``REPLAY_LIMIT`` in the cycle before its first
beat is on ``am_tx``. When the count, with that replay, is at least
``REPLAY_LIMIT`` (not 0), the link sets ``ERROR`` bit 0 in that cycle, so it
reads 1 from the next. The link goes on running.

Receive
-------

The receiver keeps the expected sequence number, a bit that says half 0 of
that flit has been delivered, the number of data slots still due from the last
delivered header, and the replay request that it sends.

Release and cancel
~~~~~~~~~~~~~~~~~~

Beat 0 of a flit is released as it arrives when its raw header shows a
sequenced flit with the expected number and half 0 has not been delivered. Beat
1 carries the verdict of half 0. When half 0 passes, beat 1's slots are
released, beat 0 is committed, and half 0 counts as delivered. When it fails,
``tl_rx_cancel`` withdraws beat 0. Beat 2 is released early only when half 0 of
the same copy passed and showed the expected number. Beat 3 carries the verdict
of half 1, which releases beat 3's slots and commits beat 2, or cancels beat 2.
When half 1 is delivered the expected number advances and the half-0 bit
clears. A beat with no present slot is not released.

An early beat (beat 0 or 2) is released with ``tl_rx_early`` set, and in the
next cycle exactly one of ``tl_rx_commit`` and ``tl_rx_cancel`` follows.
``tl_rx_commit`` follows when the verdict of its half passes, also when the
half's second beat holds no slot to release. ``tl_rx_cancel`` follows in every
other case: a failed half, a cycle without a beat on ``am_rx`` after beat 0 or
2, a new first beat, or a link reset. A beat released without ``tl_rx_early``
is committed as it is released. The transaction layer acts on an early beat's
slots only after ``tl_rx_commit``.

Slots and data
~~~~~~~~~~~~~~

A lane is present when it holds a data slot or a header whose code is not 0. The
receiver tells data from headers by counting from the last header with data
(see `Slots`_). It keeps the count of data slots still due at the start of the
next undelivered half, and updates it only when a half is delivered. Within one
copy of a flit the count runs on from beat to beat: beat 0 and the first
checked beat of a copy whose half 0 was delivered earlier start from the kept
count, and every other beat starts where the beat before it ended. A half that
fails, and every copy that is dropped, leave the kept count as it was. A link
reset and an accepted initialization flit clear it, so the first slot after the
link comes up is read as a header.

Header fields
~~~~~~~~~~~~~

The ``ack`` and replay-request fields of every sequenced or control flit take
effect when its half 0 passes, whatever its number. The credit returns of a
sequenced flit take effect when its half 0 is delivered, and so only once:
every later copy of the flit, corrected or replayed, skips half 0 and its
credits. A flit of reserved type is dropped and its fields are ignored.

A sequenced flit behind the expected number is a duplicate. It is dropped with
no replay request, and a header is marked as due, so that an acknowledgment
that was lost is sent again. A sequenced flit ahead of the expected number
means that flits were lost. It is dropped, and the receiver requests a replay
from the expected number unless a request is already outstanding.

Errors and FEC
~~~~~~~~~~~~~~

A half fails when its CRC does not match. Half 1 counts only for a flit that
is being delivered. After a failure the receiver waits for the PHY's FEC status
of that flit:

- ``corrected``: the copy that follows is checked as a new arrival, and its
  halves that were not yet delivered are released under the rules above.
- ``clean`` or ``uncorrectable``, or a copy that fails again: the receiver
  requests a replay from the expected number.

A failed half 0 counts whatever the flit was, since its header cannot be
trusted, so a control flit that fails also leads to a request. A corrected copy
of a flit that did not fail is dropped whole, fields included. It is not
checked, so its halves count no CRC failure.

The receiver holds the last FEC status until beat 0 of the next raw flit has
passed slot extraction, so a status that comes before the verdict of the half
is still paired with it. A raw flit that fails and has no status by then is
taken as uncorrectable, and so is the reserved status 3. When a raw flit
arrives where a ``corrected`` status announced the copy, the receiver stops
waiting for the copy, raises no request for it, and checks the raw flit as a
new arrival. ``ERROR`` bit 2 is set by every status 2 or 3, whether or not the
flit failed, and not by a missing status.

A request gets a new tag, one more than the last (mod 4, and 1 for the first
after initialization), and stands in every header until a sequenced flit with
the requested number passes half 0. Until then every other sequenced flit is
dropped. A new request marks a header as due, so one control flit carries it
at once when no sequenced flit is ready. Control flits are not repeated for a
request that stands. If the header that carries it is lost, the far end's
replay timer resends from its oldest unacknowledged flit, which serves the
request. A request can name the number that the far end has not used yet, for
example after a control flit fails at an idle link. It is then served by the
far end's next new flit, and ``STATUS`` bit 3 stays set until that flit
arrives.

The verdict updates the expected number, the half-0 bit and the request at the
end of its cycle, and the beat behind it in the verdict stage sees the new
values. No bypass is needed, because a flit's beat 0 reaches the verdict stage
no earlier than the cycle after the previous flit's beat 3, and the PHY gives a
flit's FEC status before the first beat of the next flit.

The transaction layer can be handed one beat of slots that a later cancel
withdraws, so it holds one beat outside its credited buffers and assigns
credits at commit.

Malformed beat sequences
~~~~~~~~~~~~~~~~~~~~~~~~

A flit starts with a beat that has ``am_rx_first`` set and takes the beats of
the next three cycles. The receiver drops a beat that arrives outside a flit.
A cycle without a beat, or a new first beat, ends the flit in progress, and
an early beat of that flit that no verdict has committed is cancelled in the
next cycle. A flit that starts before the previous one has ended, in place of
its beat 1, 2 or 3, has its beat 0 unpacked and checked as if it continued
that flit. That beat 0 is never released, its header fields are ignored, and
its half 0 fails whatever its CRC, so the rules for a failed half apply. A
flit cut after a half 0 that failed gets no FEC status, which counts as
uncorrectable. The PHY never sends such sequences, and these rules only keep
the receiver in step.

Link initialization
-------------------

After a link reset the block is down. While down it sends initialization flits,
back to back as ``am_tx_ready`` allows. Their credit fields are 0, and
``init_ack`` says whether it has received an initialization flit since it went
down. While down, ``tl_link_up`` and ``tl_tx_ready`` are low and the transmit
credits read 0. Going down, by a link reset or by an initialization flit, also
empties the staging queue and the slot FIFO and clears the receive count of
data slots due. Their slots are lost like flits in flight, since the credits
that they used belong to the far end's old pool. So is a beat taken in the
last cycle before ``tl_tx_ready`` falls. The interface description gives the
cycles.

The transaction layer learns of every restart from ``tl_link_up``. When it
falls, every slot already handed to the block and every run cut short in
either direction is lost, and the transaction layer drops what it holds of
them. After ``tl_link_up`` rises it starts again at a message header, and it
declares all of its free receive buffers through ``tl_rx_crd_free_*``. The
block counts ``crd_free`` only when it was given while ``tl_link_up`` was high
and the link is still up, and its credit-return counters hold 0 while the link
is down. The declared buffers go to the far end as ordinary credit returns in
sequenced flits, so each end's transmit credits start at 0 when it comes up
and grow with the returns. No figure from before the restart survives it, and
a pool that the transaction layer still partly holds is never granted in full.
A return that was counted but not yet sent when the link goes down is dropped,
since the declaration after the restart covers it.

The receive count of data slots restarts when the link goes down, not when it
comes up. The flit that brings the link up is taken as usual, and its slots,
if it has any, reach ``tl_rx`` one or two cycles before ``tl_link_up`` rises. A
far end that follows these rules has no credits yet at that point and sends
none.

Receiving an initialization flit whose half 0 passes resets the receiver's
expected number and half-0 bit, the receive count of data slots due, the
replay request and tags, the transmitter's ``next`` and ``acked`` pointers, the
replay state and the credit-return counters. Its credit fields are ignored.
Sequenced flits that were unacknowledged are lost. Then:

- A block that is down becomes up when the flit's ``init_ack`` is 1.
- A block that is up goes down when ``init_ack`` is 0, since the far side was
  reset, and answers with initialization flits.
- A block that is down and has received an initialization flit becomes up on a
  sequenced or control flit whose half 0 passes, and takes that flit as usual.

A block that is up and receives an initialization flit with ``init_ack`` 1
resets nothing and ignores its fields. The flit is either left over from a
handshake that has completed, or the far end is still down and waits for a
sequenced or control flit. The block therefore marks a header as due, so that
it sends a control flit when it has nothing else to send. Without this, an end
that came up on the far end's ``init_ack`` 1 and has no traffic would leave the
far end down for good.

A block that is down and has received no initialization flit since it went
down drops every sequenced and control flit, fields included. These flits come
from a far end that has not yet seen the reset, and their numbers belong to the
old sequence.

Both ends therefore start from sequence 0, whichever of them was reset.

The handshake relies on the link reset dropping every flit in flight in both
directions, as a reset or retraining of the physical link does. A flit from
before the reset that is received after it breaks the handshake: a left-over
initialization flit with ``init_ack`` 1 brings the reset end up at once, while
the far end never learns of the reset and goes on from its old numbers. The
integration must therefore hold the physical link down with a link reset of
either end.

Resets and modes
----------------

``rst_n`` resets the link and ``reg_rst_n`` the register block. Both are
synchronous and active low, registered at the north edge and distributed
through a short register tree. A link reset alone clears the link state,
keeps the registers and starts link initialization. Beats on ``am_rx`` during
the reset are dropped, and flits in flight in both directions are lost. A
register reset alone returns the configuration registers to their reset
values, which are working values, while the link keeps running. While either
reset holds, the ports behind it take no transfer. The cycle-exact timing is in
the interface description.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both
clocks run at 100 MHz and every clock gate is open through its test enable.
Capture at speed is the ``func`` mode. The ``reg_clk`` flops are on a scan chain
too, so shifting scrambles the configuration registers and the AXI4-Lite
slave's state as well as the link state. Leaving ``shift`` therefore needs both
resets, ``rst_n`` and ``reg_rst_n``. A link reset alone would keep whatever the
shift left in the registers, for example a replay timer near zero that replays
without end, or a read response that no request caused.

Clocks
------

============= =========== ================= =========
clock         port        func              shift
============= =========== ================= =========
``clk``       ``clk``     888.888 ps        10 ns
``reg_clk``   ``reg_clk`` 1777.777 ps       10 ns
============= =========== ================= =========

Both clocks come from one source and are edge-aligned at the block's pins.
Every path between them is timed as synchronous, with no exception. The
``reg_clk`` tree is built to the mean insertion delay of the ``clk`` tree at its
registers.

Pipelines and latency
---------------------

Transmit takes four cycles from the west pins to the east pins:

1. west input register;
2. staging bypass and packer, which reads the acknowledgment and
   credit-return counters and builds the header;
3. partial CRC of the beat, eight partial parities for each CRC bit;
4. the parities finished and combined with the half's other beat, the CRC
   inserted, the output mux between new and replayed beats, east output
   register.

Receive takes three cycles from the east pins to the west pins:

1. east input register;
2. partial CRC of the beat and slot extraction;
3. the verdict, which drives the west output valid and cancel registers, the
   acknowledgment count and the credit counters directly.

What else a verdict starts is registered first. An accepted initialization
flit, and a flit that brings the link up, act one cycle after the verdict, and
the link state shows the change one cycle later still. The ``ack`` and
replay-request fields of a received header reach the transmitter's pointers
three cycles after the verdict. That is safe because two headers are at least
four cycles apart, and a flit that the packer starts in between cannot be
acknowledged by them. The packer reads the acknowledgment and request to send one cycle after
the verdict writes them.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - case
     - cycles
     - note
   * - transmit, slot in beats 0 to 3 (slot 3: its first part)
     - 4
     -
   * - transmit, slot 3's second part
     - 5
     -
   * - transmit, behind a control or initialization flit already started
     - up to 7
     - contention
   * - transmit, a line's last data slot behind a control flit that started
       while the packer waited for it
     - up to 8
     - contention
   * - transmit, packer stopped (replay, ``am_tx_ready`` low, buffer full) or
       slots waiting in the slot FIFO
     - open
     - contention
   * - receive, a half's last beat on ``am_rx`` to its slots on ``tl_rx``
     - 3
     -
   * - receive, verdict to cancel, acknowledgment and credits
     - 0
     - same cycle

The cap is six cycles in each direction, port registers included, without
contention. The slots of a line count from the cycle in which its last data
slot is taken, because the packer holds the header until then. A header that
is due can start a control flit in that wait, and the line then follows the
control flit with its last data slot in beat 1, since a beat holds at most four
of a line's five slots.

Floorplan
---------

The core is a rectangle 1.5 times as tall as wide. The 16 SRAM macros (16.72
by 84 um each) sit in two bands of eight along the north and south edges, and
the logic band between them holds every standard cell. The transmit path runs
west to east along the upper half of the logic band, next to the north
macros, and the receive path east to west along the lower half.

Sizes
~~~~~

Utilization is the standard-cell area, with every flop counted at its scan
flop's size, over the row area left outside macros, halos and placement
blockages. Taps are not counted. The target at the floorplan is 52%. The
synthesized netlist at ``STAGE_DEPTH`` 8 has 8,560 um2 of cells at scan size,
so the rows need 16,461 um2. With a band height of 84 um plus halos, a core of
width w gives rows of about (1.5w - 2 x 86)(w - 2), which reaches that area
at w = 176.6 um.

A band of eight macros with channels of 9 um and a 10 um gap at the north
centre would be 179.8 um wide, so the flow narrows the four channels of each
band alike until the north band fits the core, to 8.15 um. It never narrows
them below 7 um, which still carries the pin escapes of two macros on M4. The
die is 177.66 by 266.49 um, with 0.54 um between core and die on every side.
The rows are those of the logic band (16,448 um2) and 40 port rows of 8 um at
the top of the north gap (86 um2), so the utilization at the floorplan is
51.8% (8,560 um2 over 16,535 um2).

Macros
~~~~~~

Each macro column holds one 128-bit slice of a beat, and the four banks of one
slice are two adjacent pairs. Slices 0 and 1 are in the north band and slices
2 and 3 in the south, so each slice's write fan-out and bank read mux stay
local. In each pair the two macros face their pin edges across a channel that
carries pin escapes and no cells, and the pairs' back edges abut. The north
band has a gap of 10 um between its middle macros for the clock trunk and the
north pins' wires. The top 10.8 um of the gap, right under the north pins,
holds 40 rows of 8 um (the port rows) for the north port buffers. The macros are turned so that their address, enable and
clock pins lie at the end of the channel nearest the logic band, because they
have half a cycle from the falling-edge registers, while the read data has a
whole cycle. The falling-edge input registers sit in the logic band at the
channel mouths, and each band has its own copy of the common address and
enable registers.

Pins
~~~~

West and east pins lie within the logic band's height on M4 and M6, in slot
and bit order, transmit in the upper half and receive in the lower. The north
pins (``axi_*``, clocks, resets and scan) lie above the central gap on M5 and
M7 at a pitch of 0.144 um, with ``clk`` at the centre on M7. Every west and
east port has its own register, with only buffers between pin and register,
or on an input with a synchronous reset one gate as well. The exceptions are
``tl_tx_valid`` and ``tl_tx_slot_valid``, which the staging queue's slot
accounting reads in the cycle they arrive, inside their 355 ps budget.

Placement holds each port register in the rows beside its pin's height
through global placement, packed from the core edge inward about 10.5 um
deep, and legalisation may then move it a little. On the layout of A0 every
port register lies within 18 um of its edge (median 5 um). Left to itself,
the placer had pulled the east input registers up to 157 um into the core,
where the wire from the pin used the chip's share of the port budget. The
north port registers sit at the logic band's north edge, about 90 um from
their pins, which the north budgets allow. Each north input and output other
than the two clocks has its port buffer in the port rows, so the wire between
pin and buffer is a few um and the buffer, sized for it, drives the 88 um
across the macro band. ``scan_en`` gets its buffer too, although it is held
constant in both modes. Without
those rows the first buffer of each north input stood at the logic band's edge,
and on the layout of A0 the worst transition on a north input wire was 87.2 ps
at SS (``axi_araddr[2]``), against B0's limit of 90 ps. Global placement keeps
the port rows free of other cells, because the placer would pull the north
port registers into them, away from the rest of their clock tree.

Clock tree
~~~~~~~~~~

``clk`` enters at the north centre, runs down the central gap and feeds a tree
over the logic band. The macros' clock pins and the falling-edge input
registers are on the register tree, on leaf buffers of their own beside the
input registers, and not on a separate macro tree. Of the falling-edge
registers within 30 um of the one nearest an SRAM, its buffer goes beside the
one whose parent driver is closest. That keeps the new branch short enough for
B0's 90 ps transition limit on a tree that B0 may not change. The ``reg_clk`` tree is
built to the mean insertion delay of ``clk`` at its registers. The tree's skew
bound is 40 ps, and the port registers of each edge are held to 30 ps.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over rows and macros, M7 straps
of 0.544 um under the M9 straps (which join M6 to M8, since M6 and M8 run the
same way), M8 straps of 1.6 um every 10.8 um per rail, and M9 straps of 1.6 um
every 14.88 um per rail (12 per rail), the first 3 um inside the core. M8 and M9 are the block's
supply pins and carry no signal. At about 100 mW, of which 48 mW are the 3 mW
assumed for each macro, the cells' 52 mW sit in the logic band at about 3.2
W/mm2. With the chip grid feeding each M9 strap every 40 um (VSS 20 um off
VDD), the first analysis of the placed design gave 9.1 mV of static drop on
VDD, 1.3% of 0.7 V, against the 2% limit. That analysis used the plan's power
spread by cell area, not a simulated workload, and is an estimate. Sign-off's
analysis with the workload's activity (155 mW) read 2.02% on VDD at a 20 um
strap pitch, where the west edge's cells lay 15.5 um from the first VDD strap,
so the pitch was reduced to 16 um. Once the port registers stood in columns
along the west and east edges, the east edge read 1.92% on VSS, 13.6 um beyond
the last VSS strap, and the pitch of 14.88 um brings both edges within about
10.5 um of both rails (see the run records). Sign-off judges the drop at SS
(0.63 V, 100 C), where the targets stand. On the mended RTL's layout A0 draws
150.5 mW there and drops 1.66% on VDD and 1.75% on VSS (10.5 and 11.1 mV of
0.63 V), worst beside the west and east port-register columns.

B0 stepping
-----------

B0 adopts the revised fast-corner and aging figures, and A0 tapes out on the
base figures. Both are delivered. B0 is made by a script on A0's routed
database. The clock tree, macros, pins, outline and function stay as in A0,
and B0 is proved equivalent to A0's netlist. Its limits differ from A0's as
follows.

=================================== ================ =====================
figure                              A0               B0
=================================== ================ =====================
hold uncertainty                    5 ps             10 ps
data transition                     120 ps           90 ps
standard cells added, removed,      (not limited)    3% of A0's standard
resized or moved                                     cells
SLVT share of cells                 25%              25%
hold buffers' share of cell area    10%              10%
port-register skew at each edge     30 ps            30 ps
macros' places and orientations     (placed)         as in A0
=================================== ================ =====================

Setup must stay met at the same uncertainty as A0's, and B0's worst setup
slack in func mode at SS may lie at most 10 ps below A0's. A cell counts once
against the 3%, whether it was added, removed, resized or moved, and taps and
fill are not counted. Spare cells count as added cells.

Transition repair
~~~~~~~~~~~~~~~~~

At B0's 90 ps limit, A0 has 24 nets with a pin over 85.5 ps (the limit less
5%) on sign-off's parasitics, 8 of them in the ``scan_en`` tree. Most are long
wires along the logic band's north edge on the way to an SRAM's write data,
and a few are flops that drive half a dozen loads. The ECO repairs each net on
its own, by these rules:

- The driver is sized up within its family and threshold voltage, never down.
  Registers and clock cells are never sized, because the clock tree is frozen
  and a larger flop loads its leaf net.
- Where no size fits, one buffer drives the loads over the limit (and any
  load within 10 um of them), placed halfway between the driver and those
  loads so that it splits the wire.
- A candidate fits when every pin of the net, and of the nets into a resized
  driver, meets the limit less 2% for a size (its wire is unchanged and is
  timed on sign-off's parasitics) or less 5% for a buffer (whose new wires are
  estimated), and when the worst setup slack through the net stays at or
  above A0's worst, or gains. Among the candidates that fit, the one that
  leaves the best slack through the net is taken.

``scan_en`` is held constant in both modes, so no timed path runs through its
tree, but its nets must meet the limit as well. They are found and sized with
``scan_en`` free and judged by their pins alone. The script prints every net
with each candidate's worst pin and slack, and the choice.

Spare cells
~~~~~~~~~~~

B0 is the stepping that can still change base layers, so it carries unused
cells for a later functional fix in metal only. There are 44 clusters of 16
cells, 704 in all, or 1.03% of A0's 68,096 standard cells. Each cluster has
this mix (``eco/spares.tsv``):

==================== ===================== ===== ==========================================
kind                 cell                  count use
==================== ===================== ===== ==========================================
tie                  TIELOx1_ASAP7_75t_R   1     drives every input of the cluster
inverter             INVx2_ASAP7_75t_R     2     inversion, the select of a mux
NAND2                NAND2xp5_ASAP7_75t_R  2
NOR2                 NOR2xp67_ASAP7_75t_R  2
AND-OR-invert        AOI21xp5_ASAP7_75t_R  1
OR-AND-invert        OAI21xp5_ASAP7_75t_R  1
2:1 mux function     AO22x1_ASAP7_75t_R    1     with a spare inverter on the select
AND2                 AND2x2_ASAP7_75t_R    1     the reset in front of a spare flop
buffer               BUFx2_ASAP7_75t_R     1
buffer               BUFx4_ASAP7_75t_R     1
flop, rising edge    SDFHx1_ASAP7_75t_L    2     one with reset, one without
flop, falling edge   SDFLx1_ASAP7_75t_L    1
==================== ===================== ===== ==========================================

The logic cells are RVT, the flavour of most of the design's logic, and the
flops are the design's own scan flops. ASAP7 has no mux cell, so a 2:1 mux is
built from the AO22 and an inverter. No flop of the design has a reset pin:
the resets are synchronous, and a register with reset is a flop with an AND2
(or the like) in front of its D. A spare register with reset is built the same
way, which is why each cluster has two rising-edge flops and an AND2.

Every input of a cluster, the flops' CLK, D, SE and SI included, is tied low
through the cluster's own tie cell (net ``spare_cNN_tie``), and every output
is left open. The clock pins are tied rather than joined to the tree because
the tree is frozen in B0. A spare flop on a leaf net would add a sink and load
to a tree that the ECO may not change. A fix that takes a spare flop cuts its
CLK from the tie and joins it to the nearest leaf net of its clock, and is
timed again with that leaf's extra load. SE and SI stay tied, so a spare flop
that is taken into use is outside the scan chains, and the scan shift
simulation leaves the spares out. Cells are named ``spare_cNN_KIND_I`` (for
example ``spare_c07_nand2_1``), with NN the cluster from 00 to 43.

Placement
^^^^^^^^^

Spares stay inside the logic band, at least 16 um from its north and south
edges and at least 20 um from the core's west and east edges. The edge strips
hold the channel mouths, where the falling-edge write registers and the
write-data buffers of the macros stand, and the port register columns. The
port rows lie outside the band and never get a spare. Inside that area a
cluster's centre also keeps 6 um from every falling-edge register and every
cell on a net into an SRAM input other than its clock, because those
half-cycle paths set the worst setup slack of both revisions.

Twenty clusters sit near the control logic, four for each group: the CRC
verdict (``u_crc_check``), the cancel, expected-number and acknowledgment path
of the unpacker (``u_rx_unpacker`` without its slot data), the replay
controller (``u_replay_ctrl``), the acknowledgment and credit counters
(``u_link_credit``) and the register slave (``u_reg_block``). A group's
registers inside the allowed area are ordered by x and cut into four parts,
and a cluster is centred on the median x and y of each part. The other 24
clusters are centred on a grid of 6 by 4 over the allowed area. Each centre is
moved to the nearest point of a 1 um grid that is at least 4 um inside the
allowed area, off the write-data paths and 5 um from every centre taken before
it. The register slave and the credit counters stand mostly in the north
strip, so their clusters sit at its inner edge, up to about 15 um from the
registers they serve.

The 16 cells of a cluster are put at its centre and legalised into free sites
with every other cell locked, so no cell of A0 moves. The script fails when a
spare comes to rest outside the allowed area, and it lists every spare with
its place in ``build/b0/b0_spares.tsv``.

A metal-only change
^^^^^^^^^^^^^^^^^^^

A fix picks the nearest cluster that has the kinds it needs, cuts their inputs
from the tie net on the metal layers, and wires them in. A tied NAND2 or NOR2
output already gives a constant 1 where a fix needs one. The change is proved
against the patched RTL, and its sign-off keeps ``base_layers`` in its
``[frozen]`` table, so that no cell, fill included, moves or changes.

B1 stepping
-----------

B1 is B0's base layers with new metal: the first metal revision of the
stepping. It keeps B0's limits and carries one functional change, made with
B0's spare cells alone.

The counter freeze
~~~~~~~~~~~~~~~~~~

Software reads ``TX_FLITS``, ``RX_FLITS``, ``CRC_ERRORS`` and ``REPLAYS`` one
AXI4-Lite read at a time, so a set of readings never comes from one instant,
and an error rate taken from them (CRC failures against received flits) is
skewed by the traffic between the reads. B1 therefore adds ``CONTROL`` at
0x04, which A0 and B0 keep reserved, with one bit, ``FREEZE``: while it is 1
the four counters hold their values and take no events. Its timing, reset and
read-back are stated in the interface description (registers), and ``ID``
reads 0x434C0101 in B1, its metal revision being 1. This is a functional
change after the RTL was frozen for A0; this section is its reason, and the
design review lists it.

In the RTL, the change stands under the define ``BULLDOG_LL_B1``, in
``rtl/reg_block.sv`` (the register, its write and read, and ``ID``),
``rtl/link_credit.sv`` (each counter's clock-gate enable becomes
``(event & ~FREEZE) | reset``) and ``rtl/cxl_link.sv`` (the wire between them).
B1's own source list (``rtl/files_b1.f``) and design description
(``design_b1.json``) set the define; A0's and B0's do not, and their synthesized
netlist is the same as before the change, byte for byte. ``FREEZE`` crosses
from ``reg_clk`` to ``clk`` directly, as the counters cross the other way,
because both clocks come from one source and share every other edge.

Outside the scan chains
^^^^^^^^^^^^^^^^^^^^^^^

The ``FREEZE`` register is a spare flop whose SE and SI stay tied low. Joining
it to a chain would move the scan input of an existing flop, and B0's chain
file, its scan shift check and the test program would all have to follow. So
it is a non-scan flop on the ``reg_clk`` tree. It is clocked in every shift
cycle like the rest, and its next state comes from scan cells (the held
address, strobe and data, and the register reset), so its value in a capture
cycle is the one its D input had at the last shift edge. An ATPG tool that
simulates the last shift cycle can set it: a pattern whose register reset
flop (``reg_rst``) holds 1 in the last shift cycle makes ``FREEZE`` 0 for the
capture, and the counters' clock gates then see A0's enables. A tool that takes it as unknown
loses the four counters' 128 flops and their increment logic as well.

The cost is test coverage of the change itself. Scan can neither observe
``FREEZE`` directly nor hold it at 1 through a capture, so the stuck-at faults
of its next-state gates, of the register, and of the freeze inputs of the
gating cells are left to a functional test through the AXI4-Lite port, which
the B1 bench runs. The B1 ECO note counts them.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

A script on B0's routed database (``make b1``) wires the change from spare
cells alone, as the B0 section's metal-only procedure states. The change is a
table (``eco/b1_patch.tsv``) of cells in groups: the write and hold logic of
``FREEZE`` with its register, the read decode of ``ID`` and ``CONTROL``, the
merge into read-data bit 0, and the counters' gating. Each group takes its
cells from the nearest cluster that still holds all the kinds it needs,
measured from the centre of the existing cells it connects to. The script cuts
each cell's inputs from the cluster's tie net, connects it, moves the listed
pins of existing cells to the new nets, and routes again only the nets it
changed. No cell is added, removed, resized or moved, fill included, and the
script checks that every cell of B0 has its master, place and orientation.
The ``FREEZE`` register's CLK joins the nearest leaf net of ``reg_clk``, whose
latency and slacks are printed before and after. The script prints every spare
taken (its cluster, its function and its nets) and every existing pin that it
moves to another net, and writes both lists beside the database.

The gates tap buffered copies of the existing signals wherever one exists
(the register reset, the held strobe, the read address bits), because a flop
or an input buffer in the north margin would otherwise drive the extra 15 to
20 um down to the clusters. The long nets of the change, from the ``FREEZE``
register to the read decode and the counters, from the counters' shared enable
to their four clock gates, and from the read merge to the read-data gate, are
driven by the clusters' BUFx4 cells. ID and CONTROL join read-data bit 0 on
the side of its gate away from the long address decode, so that the read
path's worst slack stays as in B0. The script fails when a changed net's
transition passes 88.2 ps (the limit less 2%) on the router's extraction after
detailed routing, or when any pin misses a limit that it met in B0.

B1's sign-off keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` frozen against B0's routed result; the spare
flop that joins the clock tree is the one exception. B1 is proved equivalent
to B1's resynthesized RTL. B1's worst setup slack in func mode at SS may lie
at most 10 ps below B0's, and the metal and via layers whose shapes differ
from B0's are listed: they are the masks that B1 costs.

1.25 GHz grade
--------------

The 1.25 GHz grade is a second speed grade of the block. It has B1's function
cycle for cycle, including ``CONTROL`` and ``FREEZE`` at 0x04 and ``ID``
0x434C0101, and it drops into A0's place in the chip: the same outline, ports,
pin shapes and pin order. Latency is counted in cycles (transmit 5, receive
3), so at 1.25 GHz the round trip through the block falls from 7.11 ns to
6.40 ns. It is a full-layer build of its own, from its design description
(``design_fast.json``) and sign-off configuration (``cxl_link-fast``), and A0,
B0 and B1 stay as they are.

Limits
~~~~~~

============================== ======================== ========================
figure                         A0                       1.25 GHz grade
============================== ======================== ========================
``clk``                        888.888 ps (1.125 GHz)   800 ps (1.25 GHz)
``reg_clk``                    1777.777 ps              1600 ps, edge-aligned
setup uncertainty              27 ps                    27 ps
hold uncertainty               5 ps                     10 ps (B0's)
data transition                120 ps                   90 ps (B0's)
port budgets                   355, 400 and 890 ps      355, 400 and 890 ps
throughput, each direction     281 M flits/s            312 M flits/s
outline                        177.66 by 266.49 um      A0's
SLVT cells, hold buffers       25%, 10% of area         25%, 10% of area
static drop, each rail         2%                       2%
============================== ======================== ========================

The hold uncertainty and transition limit are B0's, because the revised
fast-corner and aging guidance holds for every layout taped out after B0.

The port budgets stay in picoseconds. They are the time that the neighbours
take on their side of the pin (their clock-to-output, their wire and the
chip's route), which does not scale with this block's clock. The block's own
share of each port path therefore shrinks by the whole change of its clock's
period:

========================================= ========= ======== ========
port path                                 budget    A0       grade
========================================= ========= ======== ========
west, in or out (``clk``)                 355 ps    534 ps   445 ps
east, in or out (``clk``)                 400 ps    489 ps   400 ps
resets and scan in ``func`` (``clk``)     355 ps    534 ps   445 ps
AXI4-Lite, in or out (``reg_clk``)        890 ps    888 ps   710 ps
========================================= ========= ======== ========

The block's share holds the port register's setup or clock-to-output, the
uncertainty and the wire to the pin. The north registers sit about 90 um from
their pins, across the macro band, which the 710 ps of ``reg_clk`` still
cover. Every figure in this section that involves an SRAM rests on its
typical-only timing view and is an estimate.

The RTL is B1's (``rtl/files_b1.f``, define ``BULLDOG_LL_B1``). In a full-layer
build the ``FREEZE`` register is an ordinary flop that scan swaps and stitches
like any other, so scan observes and controls it. The stuck-at faults of its
register, of its next-state gates and of the freeze inputs of the four
counters' clock-gate enables, which B1 leaves to a functional test, are again
in reach of ATPG, and a tool no longer needs the last shift cycle to set
``FREEZE`` for a capture. The project has no ATPG flow, so no run measures the
coverage gained, and the figure stays unstated.

Plan
~~~~

A0's routed layout was timed at the grade's constraints, with sign-off's
extraction at SS and FF, as an analysis before any layout of the grade. The
table gives each path group's worst setup slack at SS and the endpoints under
0 and under 27 ps.

========================================== ======== ===== ======= ==============================
path group                                 worst    < 0   < 27    fix
========================================== ======== ===== ======= ==============================
west inputs into the staging accounting    -14.3    2     8       sizing, SLVT
transmit CRC, parities to their sum        -0.7     1     27      sizing, SLVT
replay controller, sequence compare        +2.7     0     9       sizing
receive verdict to the west edge           +9.9     0     18      sizing, LVT as in A0
AXI4-Lite read address to read data        +11.2    0     3       sizing
link state to the credit counters          +12.2    0     5       sizing
east port paths (``am_tx_ready``)          +16.0    0     6       none needed
staging queue to the packer                +16.9    0     4       none needed
receive verdict to the counters            +25.3    0     1       none needed
SRAM inputs, half cycle                    +26.1    0     1       placement as in A0
east output mux                            +26.7    0     1       none needed
receive CRC, partial parities              +40.8    0     0       none needed
``reg_clk`` to ``clk`` and back            +70.2    0     0       none needed
SRAM read data to the output mux           +147.2   0     0       none needed
========================================== ======== ===== ======= ==============================

Three endpoints miss, by 14.3 ps at most, and the worst are the west inputs
``tl_tx_valid`` and ``tl_tx_slot_valid``, which the staging queue reads in the
cycle they arrive, inside their 355 ps budget. A0's layout was repaired for
888.9 ps, so the flow run again at 800 ps from synthesis on is expected to
close every group with sizing and a few hundred SLVT cells. SLVT stays out
until the clock tree is built, as in A0, and we expect at most 10% of cells
against the cap of 25% (A0: 5.3%). The run records give the SLVT cells by
path group. No group needs a cycle-preserving RTL change or useful skew on
this evidence. An RTL change would stand under a define and a source list of
the grade's own, with a timing report as its reason and a row in the design
review.

The SRAM inputs keep half a cycle, now 400 ps, from falling-edge registers at
the channel mouths. Their hazard is transition repair: at 90 ps it once put
chains of small buffers on the write data of A0, and the half cycle lost 30 ps
(see the run records), which would now leave -3.9 ps. Before routing, setup
repair follows every transition repair and can size those chains back. After
routing, the repair on the extracted wires (to 85.5 ps) has no setup repair
behind it, so the clock tree, global route and final stages print the worst
slack into the SRAM inputs. A miss left there would be mended by an ECO stage
on the routed database. The first layout left none. The second one repairs
hold on the extracted wires in its route repair stage (see "Area and power
recovery").

The two worst paths, ``tl_tx_valid`` and ``tl_tx_slot_valid`` into the staging
queue's accounting, also have a minimum input budget of 0 ps, so they carry
hold buffers at FF while setup repair shortens them at SS. Their capture
registers are inside the queue, not port registers. Every repair stage of the
flow repairs setup first and hold after it over both modes, and the stage
reports give both for these endpoints.

Hold. At FF with 10 ps of uncertainty A0's layout has +3.2 ps of hold slack,
and its 24 endpoints under 5 ps are all scan inputs. A0's 5,337 hold buffers
(4.4% of cell area) sit mostly on scan paths and on the port inputs, whose
minimum budget is 0 ps from the mean clock arrival. A0's flow repaired hold to
11 ps (5 ps of uncertainty and a 6 ps margin), and the grade's repairs to 13 ps
(10 and 3), so each such path needs about 2 ps more delay. A0's hold buffers
average 0.085 um2 (456 um2 in 5,337 cells). If one padded endpoint in five
needs one more, that is about 1,100 buffers and one point of area, so we
expect the hold buffers to take about 5.5% of cell area. This is an estimate
by assumption, and the first layout measures it. The port registers of each edge stay
in one skew group within 30 ps of the mean clock arrival, as in A0. If the hold
buffers passed 8% of area, the port input registers would get an earlier
clock, which the input budgets can afford.

Power and drop. The grade switches 11% faster than A0, whose workload drew
161.7 mW (60.7 mW of it in standard cells), and adds the leakage of its extra
SLVT cells and hold buffers (A0: 2.1 mW of leakage in all). We expect about
178 mW. The drop is set by the standard cells near the port-register columns,
so it scales with their power, by 1.11 to 1.14: A0's 1.69% on VDD and 1.48% on
VSS become about 1.9% and 1.7%. The M8 and M9 straps are the block's supply
pins and stay as in A0, so that its abstract equals A0's. The first layout
keeps A0's grid and is measured with sign-off's drop analysis. If a rail read
over 1.95%, the M5 straps over the logic band would go from a 5.4 um to a
2.7 um pitch, which changes no pin and takes about 6% more of the M5 tracks.

Floorplan. The grade keeps A0's outline, macros, port rows, pins and pin
order. The flow is given A0's die (``FLOW_DIE_AREA``) in place of the outline
that its own cell area gives. The grade's netlist has 50,686 cells (A0: 50,669)
and 8,595 um2 at scan size, which is 52.0% of the same rows (the target is 52%
within 2 points). The abstract is written with each used layer blocked whole,
so it holds the outline, the signal pins, the M8 and M9 supply pins and
whole-layer obstructions of the routing and cut layers, and it equals A0's
when these do. The cells' Vt implant layers are left out of every revision's
abstract: they obstruct no wiring, and the grade's SLVT cells would otherwise
add SLVTN and SLVTP to its obstructions. They stand in the GDS. Macros and port
rows may move inside the outline only where a path group calls for it, with the
reason in the run records.

Results
~~~~~~~

The grade's first layout (release 1.3) passed sign-off at its limits with
+58.8 ps of setup slack at SS and +7.0 ps of hold slack at FF. It had 79,965
standard cells against A0's 68,096, 4.05% of them SLVT, and its hold buffers
took 4.85% of cell area. Its workload drew 178.8 mW against A0's 161.7 mW, and
the static drop read 1.83% on VDD and 1.90% on VSS against A0's 1.69% and
1.48%.

The second layout, with the changes of "Area and power recovery", passed
sign-off's slack, electrical, power and drop checks with +44.1 ps of setup
slack at SS and +1.9 ps of hold slack at FF. It has 71,122 standard cells
and 10,778.9 um2 without its 704 spare cells, draws 176.7 mW, and drops 1.74%
on VDD and 1.67% on VSS at the typical corner. It meets the cell, power and
drop targets and misses the area target by 0.7%. A further layout that also
sized first in the setup repair on the global routes met the area target
(10,682.7 um2) with +47.0 ps of setup slack, but one north port buffer read
103 ps at sign-off against the 90 ps transition limit, so it was not taken.

The third layout, on the mended RTL, passed sign-off at its limits with
+54.3 ps of setup slack at SS and +1.8 ps of hold slack at FF. The setup
repair after the clock tree now changes a few cells at a time where sizing
leaves an endpoint short. The layout has 71,581 standard cells and
10,827.8 um2 without its spare cells. At SS, where the drop is now judged, it
draws 164.1 mW and drops 1.79% on VDD and 1.86% on VSS, within the 2% target
but over the grade's own 1.80% on VSS, and it misses the area target by 1.2%.
The run records hold the details.

Area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~

The grade's first layout (release 1.3) carries 79,965 standard cells and
11,250 um2 against A0's 68,096 and 10,295, draws 178.8 mW, and drops 1.83% on
VDD and 1.90% on VSS. A census of every repair call of both layouts (run
record "1.25 GHz grade, area and power recovery") traced the difference to
three repairs, and the drop maps traced the VSS figure to the band's power and
one cluster of clock buffers. The second layout takes back the repairs that
were not needed, and keeps those that the limits need.

=============================================== ============================= ==================== =====================================
cause                                           fix                           expected back        risk
=============================================== ============================= ==================== =====================================
setup repair at placement, ideal clocks:        size cells only, and leave    up to 7,073 cells,   more left to the clock tree stage's
sizing met the aim, then buffering put 11,542   the rest to the clock tree    535 um2, most of the repair with propagated clocks and
buffers on paths that all had slack once the    stage                         14.3 mW of those     SLVT, which could buffer in turn
tree was built                                                                buffers
hold repair pads with BUFx2 and BUFx4, the      allow the kit's RVT delay     about a third of the weak drivers on long wires, which the
delay cells being on the dont_use list          cells (HB*) in hold repair    6,306 hold cells     transition repair after hold catches
hold repair also pads endpoints that meet the   pad only the endpoints that   most of the 587      hold at sign-off ends nearer the
3 ps margin (587 buffers at global route for    miss the margin               global-route ones    3 ps margin, against +7.0 ps now
two endpoints under it)
SLVT turned back at global route by the         none: kept as a recovery of   nothing              none
dont_use list of ``flow/setup.tcl``             leakage on met paths
transition repair to 81 ps, 2,674 buffers more  none: A0's repair to 90 ps    nothing              none
than A0's                                       read 103.9 ps at sign-off
three BUFx12f clock buffers on one VSS rail     measured again on the new     VSS back to the      a new cluster elsewhere
row at the east edge                            layout first                  band's 1.65 to 1.7%
=============================================== ============================= ==================== =====================================

The fixes are settings of the grade's flow, so A0, B0 and B1 build as before.
Setup slack is expected to fall from +58.8 ps towards the 30 ps that the
global-route repair keeps in hand, because the placement buffers had bought
slack that no path needed.

The targets of the second layout, beside the grade's locked limits, are:

===================================== ==================== =========================
figure                                target               release 1.3
===================================== ==================== =========================
standard cells, spares not counted    at most 72,000       79,965
standard-cell area, spares not        at most 10,700 um2   11,250 um2
counted
static drop, each rail                at most 1.80%        1.83% VDD, 1.90% VSS
workload power                        below 178.8 mW       178.8 mW
SLVT share, hold buffers' share       within 25% and 10%   4.05%, 4.85%
===================================== ==================== =========================

The cell and area targets are A0's figures plus about 6% and 4%. The drop
target holds 0.2 points under the 2% limit with 3 mW for each SRAM, as
before. ``make checks-fast`` holds the layout to each of them.

The grade also carries spare cells, as B0 does, so that a later metal-only
stepping of the grade has what B1 had: the 44 clusters of B0's mix, named and
tied as B0's (see "Spare cells"), with the same allowed area and centre rules.
They go in after the first global placement and the scan chains, so that no
chain takes a spare flop and the legalisation makes room for them, and every
repair leaves them alone. Where a control group's registers all lie outside
the allowed area after global placement, its centres start from all of its
registers and move to the nearest free points inside. Equivalence of the
grade's netlist with B1's RTL leaves out the spare cells by their names
(``spare_*``) and nothing else.

Implementation
~~~~~~~~~~~~~~

The grade runs A0's flow, stage for stage, with its own netlist, constraints
and results (``flow/fast.mk``). Its functional constraints set the period to
800 ps and read A0's (``constraints/cxl_link_func.sdc``) and then B0's, so
budgets and exceptions have one source. A0's file sets its own period only
where none is set before it, and ``reg_clk`` is twice that period, so A0's,
B0's and B1's synthesized netlists and A0's layout are the same as before,
byte for byte. Sign-off's clock check holds both periods to the grade's
limits. The testbench takes its period from the design description (800 ps)
and divides it by two for ``reg_clk``. Synthesis targets 800 ps. Only two
margins differ from A0's. A0 repairs transitions 25% under its own 120 ps
limit, to B0's 90 ps; the grade, whose limit is 90 ps, repairs 10% under it
(81 ps). A0 keeps a hold margin of 6 ps over its 5 ps of uncertainty, to stay
clear of B0's 10 ps; the grade keeps 3 ps over its own 10 ps. The grade also
fixes the root buffers of ``reg_clk`` in place once they are legal. Left free
on its first layout, the legalisation after hold repair spread them along the
crowded north edge of the logic band, and ``reg_clk`` arrived 32.7 ps after
``clk`` (see the run records).

The second layout adds six settings and the spare cells. Setup repair with
ideal clocks only sizes cells (``FLOW_PLACE_SIZING_ONLY``), and the one after
the clock tree sizes cells first and runs in full only where an endpoint
still misses (``FLOW_CTS_SIZING_FIRST``). Hold repair may use
the kit's RVT delay cells (``FLOW_HOLD_DELAY_CELLS``) and pads only the
endpoints under its margin (``FLOW_HOLD_MISSED_ONLY``). Because nothing is
padded ahead of detailed routing then, the route repair stage repairs hold
once more on the router's extraction of the routed wires
(``FLOW_ROUTED_HOLD_REPAIR``), and routes the nets of the new cells. Tree
buffers keep 10 um from the core's west and east edges
(``FLOW_CLOCK_EDGE_KEEPOUT``), because VDD has no M9 strap in the outer 11 um
of the west edge and VSS none in the outer 10 um of the east edge, and leaf
buffers among the west port registers gave the new layout's worst drop on
VDD (1.90%) before they moved. The spare
cells (``FLOW_SPARE_CLUSTERS``, ``FLOW_SPARE_MIX``) are placed by
``flow/spares.tcl``. A0 sets none of these, and its layout is the same as
before, byte for byte.

Protocol models
---------------

The replay and initialization rules above were checked in two Murphi models,
written alongside the first RTL of the replay controller and the unpacker,
which was then brought in line with the rules as the models corrected them. They are
in ``formal/`` and run with ``make model`` (rumur, outside CI), which fails
when a model finds an error or does not finish within five minutes. Both check
four things:

- ownership: each half of a flit, and with half 0 its credit returns, is
  delivered by exactly one copy;
- data: what is delivered is what was sent, so a replay that reads a stale
  retry-buffer entry is caught;
- order: halves are delivered in sequence order, none twice, and none is
  skipped unless a link reset discarded it;
- progress: from every reachable state, a state can be reached in which every
  flit is delivered or discarded and both ends are up and idle. Murphi's
  deadlock detection runs as well, and cover statements confirm that the
  collisions of interest (a request during a replay, both ends replaying, a
  corrected copy failing again, a full retry buffer) are reached.

A message or beat that the receiving state does not expect is an error in
both models, for example an acknowledgment or replay request outside the
window, or a corrected copy that no FEC status announced.

Message model
~~~~~~~~~~~~~

``link_messages.m`` has two link layers over two in-order channels. A flit is
one message with two halves, and the receiver chooses at each arrival whether
a half is corrupted, which FEC status follows and whether the corrected copy
fails again. It covers cumulative acknowledgments, tagged replay requests, the
replay timer, the retry-buffer bound, and link initialization from power-on and
after a reset of either end. The timer expires at any time when some flit is
unacknowledged, no replay is in progress, and nothing that would acknowledge a
flit is in flight or waiting to be sent, which stands for a ``REPLAY_TIMER``
longer than the round trip.

Every comparison of sequence numbers in the model goes through a difference
mod 4, just as the design's goes through a difference mod 1024. A run that
starts from 0 therefore stands for every starting number, and wrap-around needs
no flits of its own.

Cycle model
~~~~~~~~~~~

``rx_pipeline.m`` steps one clock at a time. It has the east input register,
the partial-CRC stage and the verdict stage, the expected number, the half-0
bit, the early-release and commit state of the current flit, FEC status
tracking with the corrected-copy flags, and the replay request with its tag.
On the transmit side it has the west input register, the staging queue, the
packer, which reads the acknowledgment and request one cycle after the verdict
writes them, the CRC stage, the east output mux with the header refresh of
replayed flits, the retry-buffer banks with their write one cycle after the
output register and their read two cycles ahead of it, and the replay pointers.
The far end is a simple transmitter and receiver at beat level. The PHY gives
each raw flit's status with its last beat or one cycle later, and inserts the
corrected copy. A status that comes later still is the same case with more
idle cycles, because the verdict state of the failed flit is held until its
status arrives.

Sizes and results
~~~~~~~~~~~~~~~~~

==================== ========================================== ========== ==========
model                size                                       states     time
==================== ========================================== ========== ==========
message              sequence numbers mod 4, retry buffer of 2  941,350    129 s
                     flits, channels 2 flits deep, 3 flits each
                     way from power-on, 2 faults (a corrupted
                     half, or at most once a link reset)
cycle                sequence numbers mod 4, retry buffer of 2  314,583    185 s
                     flits, 2 flits from the far end, 2 beats
                     from our transaction layer, staging queue
                     of 2, 2 corrupted halves on ``am_rx``,
                     a missing cycle before beat 1 or 3
==================== ========================================== ========== ==========

Times are with 4 threads on a busy machine and vary by about 10% from run
to run. Both models pass with the rules as now written.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has credit counts, slot contents or the count of data slots,
reserved flit types, ``am_tx_ready`` back-pressure, or the registers beyond a
count of consecutive replays. A corrupted half always fails its CRC. With two faults, no run issues
more than two replay requests, so the 2-bit tag never wraps. Tags are only
skipped when a request is served before the far end sees it, so a wrap needs
three skipped requests in a row, and its effect is that the fourth request is
ignored and served by the replay timer instead.

The cycle model checks that every early beat is followed by exactly one of
commit and cancel, and neither comes in any other cycle, also when the PHY
leaves out the cycle before beat 1 or 3. Each half there has one beat with
slots and one without, in both orders. The count of data slots and the
declaration of receive buffers after a restart are checked in the Python
reference model only, whose tests cover a zeroed line, runs across beats,
halves and flits, a failed half 1 after a delivered half 0 with a run across
the halves, and restarts with receive buffers still held.

The message model has no beats or pipeline timing, and takes a raw flit, its
status and its corrected copy as one step. It has no corrected copy of a flit
that did not fail. The cycle model has no link initialization or reset, so the cancel of an
early beat by a link reset is checked by the bench alone. It sends
our flits to the far end without faults, and takes one flit per beat from the
transaction layer. Its staging queue is the smallest accepted (2 beats) and is
never full during a replay.

Findings and rule changes
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - counterexample
     - old rule
     - new rule
   * - 1. A reset end receives a sequenced flit that the far end sent before
       it saw the reset.
     - not stated
     - A down end that has received no initialization flit drops sequenced
       and control flits.
   * - 2. An end comes up on the far end's ``init_ack`` 1 and has no traffic,
       so the far end stays down for good.
     - An up block ignores ``init_ack`` 1 altogether.
     - It marks a header as due and answers with a control flit.
   * - 3. A flit from before a link reset arrives after it, and the reset end
       comes up out of step.
     - Flits in flight are lost, with no requirement behind it.
     - The physical link must drop every flit in flight, in both directions,
       with a link reset.
   * - 4. A control flit fails at an idle link, the request names a number not
       yet used, and control flits never stop.
     - Control flits go on while a request is outstanding.
     - A new request marks a header as due, and control flits are not
       repeated for it.
   * - 5. The CRC of a replayed half 0 is corrected from fields that changed
       after beat 0 left.
     - Correction by the changed bits.
     - The correction uses the fields as put into beat 0.

The message model found 1 to 4, the cycle model 5 (with the correction taken
from the current fields instead of beat 0's, a setting of the model). Setting
``LATE_MAX`` to 1 in the message model shows 3 again.

Each counterexample is a bench test:

1. Bring the link up with traffic both ways. Reset the block alone for a few
   cycles while the far side goes on sending sequenced flits with its old
   numbers. No slot may reach ``tl_rx`` and the transmit credits may not change
   before the handshake completes, and the first slots after it must be the far
   side's sequence 0.
2. Bring the link up and leave both transaction layers idle. Reset the block
   alone. The far side goes down, answers with ``init_ack`` 1 and stays down
   until it receives a sequenced or control flit. The block must come up on the
   first ``init_ack`` 1 and then send a control flit, after which the far side
   comes up and traffic runs from sequence 0.
3. Reset the block alone right after a handshake completes, while the far
   side's initialization flits with ``init_ack`` 1 are still in flight, with
   the bench's physical link dropping them. Both ends must come up again at
   sequence 0 with no slot lost or delivered twice.
4. With the link up, idle and every flit acknowledged, let the far side send a
   control flit whose half 0 fails, followed by an uncorrectable status.
   ``STATUS`` bit 3 must rise, exactly one control flit must carry the request
   (tag 1, the far side's next number), and no other control flit may follow
   while the link stays idle. The far side's next sequenced flit must deliver
   its slots and clear ``STATUS`` bit 3.
5. Send two flits, withhold their acknowledgment until the replay timer
   expires (``REPLAY_TIMER`` at its minimum), and make a far-side flit fail in
   half 1 with an uncorrectable status so that the block raises a request
   between beats 0 and 1 of the first replayed flit. Sweep the far flit's phase
   over a few cycles. Half 0 of every flit on ``am_tx`` must pass its CRC.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

Besides the rule changes above, the models fix these points, which the rules
now state:

- A header is due after a dropped duplicate, a new request, and an
  initialization flit with ``init_ack`` 1 at an up block. It is cleared when a
  header takes the fields, and a header that becomes due in that same cycle
  stays due.
- A request that names ``next`` acknowledges every flit and ends a replay in
  progress. An acknowledgment that passes the replay pointer moves it to
  ``acked``.
- A failed half 0 counts whatever the flit was, so a failed control flit also
  leads to a request. A corrected copy of a flit that did not fail is dropped
  with its fields.
- The verdict needs no bypass. Its updates take effect at the end of the cycle,
  and the next beat or FEC status in the verdict stage sees them.
- A request can stand at an idle link until the far end sends its next new
  flit. The models accept that as the idle state.

In the models a failed half at an end that is down still raises a request,
which the next initialization flit clears. The RTL does the same, and sends
no control flit for it while down. A header that falls due while the block is
down is cleared, with the request, by the next initialization flit that the
block accepts. When a sequenced or control flit brings the block up first, the
header goes out once the block is up.
