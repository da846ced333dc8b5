Verification
============

The top-level testbench (``tb/``) drives ``cxl_link`` at its pins and checks
it against the specification and the interface description, never against the
RTL. It runs in Verilator, as ``signoff`` runs it, and in the four-state
simulator. Each run is one ``+test=NAME`` entry in ``design.json``, and every
run passes when its last line is ``BENCH PASS``. A watchdog ends a run that
hangs with ``BENCH FAIL``.

Structure
---------

The bench has four parts around the block: the far-side model, the receive
predictor, the transaction-layer agent and the register master.

Both ends of the bench send messages. A message is a header slot whose
bits 3:0 are its format code, and a code from 8 to 15 announces a 64-byte line
in the next four slots in flit order. The bench's own traffic maps codes 1 to 3
to request credits, 4 to 7 to response credits and 8 to 15 to data credits, and
one credit covers a message with its line. Line data is random, with bits 3:0
zero in about one data slot in four and a whole slot of zeros in about one in
twenty, and a test can raise both shares.

The far-side model (``far_side.sv``) is a second link layer on the east edge
that keeps the specification's rules with a retry buffer, tags and a replay
timer of its own. It checks every flit that the block sends: both CRCs, the
reserved and FEC bytes, the header fields of each flit type, the sequence
order of new and replayed flits, the replay rules (a replay starts only on a
request or a timer, resumes from ``acked`` and reaches the last flit sent), the
skid limit after ``am_tx_ready`` falls, and the latency of every slot. It finds
the data slots of the block's flits by counting from each header, with the
count carried from one new sequenced flit to the next and cleared at the
block's initialization flit. An empty place where the count expects data is
reported as an empty slot inside a run. Its initialization flits carry 0 in
the credit fields, and it checks that the block's do too. When its link comes
up it declares its own receive pool in credit returns, and it checks that the
block never holds more messages of a class than that pool.

Its own messages are packed the same way. The rest of a run always opens the
next sequenced flit at slot 0, even when the test has stopped its traffic, and
the empty places that a test asks for fall only between messages. A test can
also place a message at a chosen slot of a new flit. Toward the block it also
stands for the PHY, which is where errors are injected (see below). A test can
make it withhold or delay its acknowledgments, hold its own receive buffers,
drop ``am_tx_ready``, reject the block's flits so that it sends requests of its
own, ignore them so that they stay unacknowledged, and pause or reset itself.

The receive predictor (``rx_predictor.sv``) follows every beat on ``am_rx``
and predicts the west-edge output three cycles later (released lanes, slot
data, ``tl_rx_early``, commits and cancels), the credit changes, the link state
that ``tl_link_up`` must show, the replay requests that the block must raise
with their tags, and the figures of ``RX_FLITS``, ``CRC_ERRORS`` and
``ERROR``. It keeps the receiver state of the specification's Receive section
(expected number, half-0 bit, committed count of data slots due, FEC status and
corrected-copy tracking) on its own. Lane roles of a beat are counted from the
committed count at the start of its half, so a zero data slot is predicted as
present. Every early beat is followed by exactly one predicted commit or
cancel, also when the next cycle has no beat on ``am_rx`` or a new first beat.
A flit cut by a new first beat is predicted by the specification's rules for
malformed beat sequences. The early beat in front of it is cancelled, the new
beat 0 is not released, and the new flit's half 0 fails, whatever its CRC,
because the block checks it as the continuation of the cut flit. From there the
rules for a failed half apply, so the flit counts in ``CRC_ERRORS`` and its
status decides between a replay request and the corrected copy.

The transaction-layer agent (``tl_agent.sv``) offers messages on ``tl_tx``
within the credits shown, in full, random or scripted beats, or a preset list
of messages in full beats. A run is split across beats as the lanes fall, with
idle cycles and absent lanes (random data, ``tl_tx_slot_valid`` bit 0) in
between, and a line once begun is always finished, since the block sends a
header only with its whole run. Scripted beats carry messages without data, so
that their slots leave at once. The agent follows ``tl_link_up``: when it falls,
the message in progress is dropped, and the next one starts at a header.

On receive the agent holds every ``tl_rx`` cycle to the prediction. It uses an
early beat only after ``tl_rx_commit``, and checks in every cycle that an early
beat gets exactly one of ``tl_rx_commit`` and ``tl_rx_cancel`` in the next
cycle, that neither comes without an early beat before it, that they never
come together, and that ``tl_rx_early`` is never high without
``tl_rx_valid``. Its receive pool is finite (64 messages per class unless a
test sets it). Once ``tl_link_up`` rises it declares every free buffer on
``tl_rx_crd_free``, four a cycle at most, and it goes on freeing buffers as it
reads their slots, also while the link is down, when the block must ignore
them. A message received beyond the pool, or beyond the buffers declared while
``tl_link_up`` was high since the link came up, is an error. The agent also
checks ``tl_tx_crd_avail_*`` cycle by cycle against its own count and
``tl_link_up`` against the predicted link state. The register master
(``axi_master.sv``) drives AXI4-Lite with address and data together or in
either order, and checks the handshakes, one transaction at a time and the
ports' state during the register reset.

Two scoreboards connect them. Every slot taken on ``tl_tx`` must reach the far
side once, in order and in the role it was sent in (header or data), and every
slot that the far side sends must commit on ``tl_rx`` in the same way. A drain
step at the end of each part stops new traffic, waits for both scoreboards to
empty and every flit to be acknowledged, checks that the credit returns that
reached the far side equal the buffers that the agent declared, and then
compares the register counters with the bench's own counts. Before any test the bench checks its own CRC and header refresh
against the reference model's vectors in ``tests/cases/``.

Error injection
---------------

A test queues an injection for the next new, replayed, control or
initialization flit, or the far side draws one at random for a set share of
its new flits. The PHY then flips one bit in half 0's slots, in beat 1, in
half 1, in the header, or in both halves, or rewrites the header of a control
or credit-only flit so that it reads as the expected sequenced flit with three
slots. It gives the flit's status as clean, corrected, uncorrectable or
reserved, in the last beat or up to three cycles later, or gives none. After a
corrected status it sends the copy, which is good or damaged again. A random
draw damages half 0 or half 1 in six cases of ten and gives a corrected status
in five of ten, with a damaged copy in one of five. A test can also cut a flit
after its beat 0 or beat 2, with a cycle without a beat or with a new first
beat, and the PHY then sends the whole flit again from its beat 0. The cut
part gets no status, and the whole flit gets the status that the test chose.

Runs
----

In the sign-off run of the bench at commit 6da3dfc, which took 58 seconds with
its build, Verilator gave the twelve runs 1.3 seconds of wall time together.
The longest were ``test=random`` (0.24 s) and ``test=replay`` (0.18 s, 10,784
cycles against the watchdog's 20,000). All twelve also pass in the simulator
at that commit.

Sign-off allows twelve runs, so the tests of the specification's rules on data
runs, link restarts and early commits are parts of existing runs where they
fit, and ``test=zero_line`` is the one run added for them. All twelve are now
taken, so the tests of a new first beat and of the replay tags are parts of
``test=rx_full`` and ``test=replay``. ``+test=replay_tag`` runs the tag part
alone after its own bring-up, which is quicker while working on it, and is not
in the list.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - run
     - what it covers
     - findings
   * - ``test=workload``
     - Full load in both directions for 2,400 cycles. Prints
       ``FIGURE tx_mflit_per_s`` and ``FIGURE rx_mflit_per_s`` and fails
       under 281. Its activity gives power.
     -
   * - ``test=latency``
     - One to four slots into an idle link, a second beat at every phase of a
       flit in progress, back-to-back full beats, slots behind a control flit
       that the far side's traffic starts (up to 7 cycles), and receive
       latency with flits in every form. Prints ``FIGURE latency_tx_cycles``
       (slot 3's second part, 5) and ``FIGURE latency_rx_cycles`` (3).
     - R1
   * - ``test=crc_errors +seed=1``
     - Half 0, beat 1, half 1, the header or both halves damaged, each with a
       good corrected copy, a bad one, a clean, uncorrectable, reserved or
       late status. A corrected copy of a good flit, flits with no status at
       all, half 1 alone failing uncorrectably in flits with empty places,
       damaged replayed and control flits, then random damage with gaps.
     - R2
   * - ``test=replay``
     - A control flit failing at an idle link, a duplicate at an idle link,
       far-side requests one at a time and during a replay, uncorrectable
       errors in both directions at once, a timer replay, the consecutive
       replay limit and a limit of 0. Then acknowledgments that free part of
       the buffer, first while a timer replay is held by ``am_tx_ready`` and
       then while one is under way, at four phases against the replayed
       flits. Then, after a link reset, the replay tags through their wrap and
       the count of consecutive replays up to its hold (see `Cut flits and
       replay tags`_). Last, replays that start just before the far side's
       initialization flit takes the link down (see `Resets, cut flits,
       replays at link-down and credit backlogs`_).
     - R3, R14, counterexample 4
   * - ``test=full_replay``
     - A request raised between beats 0 and 1 of a replayed flit, swept over
       eight phases. Then 256 flits unacknowledged (``STATUS`` bit 2), a replay
       by the shortest timer, acknowledgments resuming past the replay's
       position, and everything acknowledged at once during a replay.
     - R3, R15, counterexample 5
   * - ``test=link_reset``
     - The link reset alone in mid-traffic with the far side still sending old
       numbers, the far side reset alone, resets between an early release and
       its verdict, a reset at an idle link, a reset right after a handshake
       with initialization flits in flight, initialization flits presented in
       cycles r+1 and r+2, one-cycle resets around the start of a replay, and
       an uncorrectable status in cycle s+1 of a one-cycle reset. Once, the far
       side's initialization flits carry credits in their reserved fields,
       which the block must ignore. Then the far side reset alone while the
       block sends lines, and the link reset alone while the transaction layer
       holds unread messages (see below).
     - R4, R11, R12, R13, R18, counterexamples 1 to 3
   * - ``test=rx_full``
     - Every receive buffer held, then a control flit damaged to read as the
       expected sequenced flit with slots, and a credit-only flit damaged to
       show slots. Each early beat must be cancelled. Then the early-commit
       cases (see below), among them flits cut by a new first beat, and last
       a new first beat in place of beat 2.
     - R5, R19
   * - ``test=backpressure``
     - Long stops of ``am_tx_ready`` (skid of 8 beats at most, ``tl_tx_ready``
       low), then random ready with far-side replays, random slots and gaps.
     -
   * - ``test=credits``
     - Small pools declared by the far side (5, 7 and 9), use and return,
       receive buffers freed in bursts, and a pool of 250 with a return past
       255. Last, returns of more than 255 buffers of a kind.
     - R16, R18
   * - ``test=reset_edges``
     - First the register tests (``+test=registers`` alone): reset values,
       write strobes, read-only and unmapped addresses (0x04 among them, in
       every order of address and data), misaligned addresses (SLVERR), a
       write and a read presented together, the ``ERROR`` bits and their
       clear, and the register reset alone in mid-traffic with a read and a
       write in the first cycle after it. Then requests at every phase of the
       shortest register resets and short link resets.
     - R18
   * - ``test=random +seed=3``
     - All of the above at random rates, in two parts (the second reseeded
       with 4): idle cycles, gaps, damage in both directions, ``am_tx_ready``
       low and freeing delays.
     -
   * - ``test=zero_line``
     - Lines of zeros in both directions whose runs cross a beat, a half and a
       flit boundary, then random lines in which half of the data slots have a
       zero format nibble and a quarter are all zero.
     - R17

Data runs, link restarts and early commits
------------------------------------------

Three review findings (R17 to R19) changed the receive and transmit rules, and
each has a directed test. Every run also carries lines in both directions,
about half of the messages, so the counting of data slots is checked
throughout. To see each test fail, we ran the bench against the RTL from
before the change, in a scratch copy with a wrapper that adds the three new
outputs (``tl_link_up`` from the link state, ``tl_rx_early`` from the early
release, and ``tl_rx_commit`` as an early beat with no cancel after it). In a
second copy the old ``CREDIT_GRANT`` reset value was set to 0, so that the
initialization flits carried no credits and the later checks could be reached.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - what the test checks
     - first failure on the old RTL
   * - zeroed line (R17), ``test=zero_line``
     - The far side places a line of zeros after headers at slots 1, 4, 9 and
       12 of new flits, so that the runs cross beats 0 and 1, the two halves,
       beats 2 and 3, and two flits. Every zero data slot must be released
       with its ``tl_rx_slot_valid`` bit set and commit as data. The
       transaction layer then sends a zero line behind 0 to 17 messages
       without data, in full beats into an idle link, and the far side must
       see the 18 lines whole, with runs across a beat, a half and a flit.
       Random lines with many zero nibbles follow in both directions.
     - ``west edge: slot c268...01aa delivered, expected 0000...0000 (cycle
       90)`` (the zero data slots were dropped, and the next header took their
       place); toward the far side, ``far side: empty slot 2 of flit 1 inside
       a run, expected 41a6...3460 (cycle 35)``.
   * - far-end reset with a run half sent (R18), last parts of
       ``test=link_reset``
     - The far side is reset alone six times while both ends send only lines,
       three times with ``am_tx_ready`` low for a few cycles so that the
       staging queue holds beats. In four of the six the block's last flit
       before the reset ended inside a run. Neither end may take a stale data
       slot for a header after the restart, the block's initialization flits
       must carry no credits, and the returns that reach the far side must
       equal the buffers declared since the link came up.
     - Unchanged RTL: ``far side: initialization flit carries credits 64 64
       64, expected 0 (cycle 16)``. With the grant at 0: ``far side: block
       returned 40 class 1 credits, only 33 were declared on tl_rx_crd_free
       (cycle 2415)`` (a ``crd_free`` while the link was down was counted),
       and ``west edge: class 0 transmit credits show 165, expected 128 (cycle
       1205)`` (the reserved credit fields of an initialization flit were
       taken).
   * - own reset with unread slots (R18), last part of ``test=link_reset``
     - With a pool of 16 messages per class, the transaction layer stops
       reading until it holds at least 20 (22 in the last run), and the link
       is reset for ten cycles. Inside the reset it reads for one cycle (12
       buffers freed, their ``crd_free`` driven while ``tl_link_up`` is low).
       After the restart the far side sends until the credits returned to it
       run out, and every class must then hold exactly 16, never more.
     - Unchanged RTL: the initialization flit's credits, as above. With the
       grant at 0 this part was not reached within the 40 errors that a run
       prints.
   * - early beats (R19), last part of ``test=rx_full``
     - A flit cut by a cycle without a beat after an early beat 0, and one
       after an early beat 2, twice each: cancel in the next cycle, then the
       whole flit is delivered once. Three flits with one slot in beat 0 and
       nothing in beat 1: a commit in the next cycle without ``tl_rx_valid``.
       A link reset whose first cycle follows an early beat on the port, three
       times: cancel in that cycle, with every west output low from the next.
     - ``west edge: tl_rx_valid 0 tl_rx_cancel 0 tl_rx_commit 1 after the
       early beat of cycle 2900, expected a cancel in reset (cycle 2901)``.
       The cut and lone-slot cases passed on the old RTL, which cancels in the
       cycle after a missing beat and sends no cancel after a lone slot, and
       with the wrapper's commit that reads as correct.
       They failed on scratch changes of the new RTL instead (see below).
   * - register 0x04 (R18), ``test=reset_edges``
     - The address reads 0 and ignores writes, with OKAY, in every order of
       address and data and across the register reset.
     - ``registers: 04 reads 00ffffff, expected 00000000 (mask ffffffff,
       cycle 268)``.

The five counterexamples of the specification's Protocol models section are
tests as listed there. Counterexample 1 is the first part of
``test=link_reset``, where the far side keeps sending sequenced flits with its
old numbers until it sees the block's initialization flit, and no slot or
credit may reach the west edge before the handshake. Counterexample 2 is the
reset at an idle link, and 3 the reset right after a handshake, where the
bench's physical link drops what was in flight, as the integration notes
require. Counterexample 4 opens ``test=replay`` and counts the control flits
that carry the request (exactly one, with tag 1). Counterexample 5 is the
sweep that opens ``test=full_replay``, where the far side checks half 0 of
every flit. R13 itself is a rule on the integration, so the bench can only
keep it. The review findings R6 to R10 are covered by layout runs, not here.

Cut flits and replay tags
-------------------------

Two later parts reach rules that no run had reached. Each check was seen to
fail on a scratch change to a copy of the RTL, run alone with the simulator
(``test=rx_full``, and ``+test=replay_tag`` for the tag part).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - what the test checks
     - first failure on a scratch change
   * - new first beat, ``test=rx_full`` after the cut flits
     - The far side sends beat 0 of a sequenced flit, or beats 0 to 2, and
       then the same flit whole, so that its new first beat stands in place
       of beat 1 or beat 3. Both places are sent with a clean status and with
       a corrected one. The early beat in front must be cancelled in the next
       cycle, the new beat 0 must not be released, and the new flit must fail
       its half 0 and count in ``CRC_ERRORS``. After the clean status the
       block must request a replay from the expected number, and after the
       corrected one the copy must be delivered.
     - Slot layout and CRC fields taken from ``am_rx_first``, so that the new
       flit is framed as one of its own and passes: ``west edge: tl_rx_valid
       1 tl_rx_cancel 0 tl_rx_commit 0, expected 0 0 0 (cycle 905)``.
   * - the block's request tags, ``test=replay`` after a link reset
     - Six far-side flits fail half 0 with a clean status, one at a time, and
       each request is served before the next flit. The tags in the block's
       headers must be exactly 1, 2, 3, 0, 1 and 2.
     - Tag counter that wraps from 3 to 1: ``far side: unexpected replay
       request from 7 with tag 1 (cycle 215)`` at the fourth request.
   * - far-side tags and consecutive replays, ``test=replay``
     - The far side ignores the block's flits, so one flit stays
       unacknowledged, with ``REPLAY_TIMER`` at 0xFFFF and ``REPLAY_LIMIT``
       at 255. It then sends 260 requests for that flit, one at a time, with
       tags 1, 2, 3, 0 and on. Each must start exactly one replay, and
       ``REPLAYS`` must rise by exactly 260. ``ERROR`` bit 0 must be clear
       after 254 replays and set after the 255th, and it is cleared and must
       be set again after each of the next five, because the count holds at
       255.
     - Count that wraps to 0 past 255: ``registers: 14 reads 00000002,
       expected 00000001 (mask 00000001, cycle 5024)`` after the 256th
       replay.
   * - a tag last acted on, ``test=replay``
     - The far side skips three tags, as if three requests were lost, so
       that its next request carries the tag last acted on. The block must
       ignore it, and its timer at 300 cycles must serve it with a replay
       that sets ``ERROR`` bit 0 once more.
     - Requests taken whatever their tag: ``a request with the tag last acted
       on started a replay``.

The runs with the unchanged RTL pass, so the RTL follows the specification in
all four cases.

Resets, cut flits, replays at link-down and credit backlogs
-----------------------------------------------------------

Four later parts each failed on the RTL before its mend and pass on the RTL as
it stands. Each also runs alone under its own ``+test=`` name, which is not in
the list of twelve.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - what the test checks
     - failure on the RTL before the mend
   * - register reset edges, ``test=reset_edges`` (``+test=reset_edges``)
     - A write to 0x2C presented from cycle s+2 and a read from cycle s+1 of
       a two-cycle register reset, then a write and a read at every phase
       against register resets of two and three cycles, also with a response
       left waiting. The three ready outputs must be low from s+2 to r+2, and
       each request taken in r+3 and answered. Two link resets of two and
       three cycles follow, in which ``tl_tx_ready`` must be low from s+2 until
       the link is up while the register slave takes a write and a read. The
       AXI4-Lite monitor holds the readies low from s+2 to r+2 in every run.
     - ``registers: awready 1 wready 1 arready 0 in reg cycle s+2, expected
       low from s+2 to r+2`` and ``write of 2c presented from s+2, register
       reset low for 2 cycles taken in reg cycle s+2 and never answered``.
   * - new first beat in place of beat 2, last part of ``test=rx_full``
       (``+test=new_first``)
     - Beats 0 and 1 of flit E-1 again with current fields, then flit E from
       cycle a+2 with a clean status. E's beat 0 must not be released in a+5
       (or must be cancelled in a+6), nothing of E may be released or
       committed up to a+8, ``CRC_ERRORS`` must rise by one with ``ERROR``
       bit 1, and the block must request a replay from E once the status is
       in. Twelve more cases put the new first beat in place of beat 1, 2 and
       3, behind a released beat or not, after a half 0 that passed or
       failed, with a clean, corrected, uncorrectable or missing status.
     - ``west edge: tl_rx_valid 1 tl_rx_cancel 0 tl_rx_commit 0, expected 0 0
       0 (cycle 97)``, with header bytes in lane 0.
   * - replay at link-down, last part of ``test=replay``
       (``+test=replay_at_init``)
     - With ``REPLAY_LIMIT`` at 1, the replay of one unacknowledged flit is
       held by ``am_tx_ready`` while the far side is reset, and released at
       each cycle around the far side's first initialization flit, on request
       and by the timer, so that ``tl_link_up`` falls one to four cycles after
       the packer starts the replay, or before it can start. Every replay that
       leaves must add one to ``REPLAYS`` and set ``ERROR`` bit 0, and one that
       never started must change neither. In B1 the case with ``tl_link_up``
       falling in p+1 is run again with ``FREEZE`` at 1, which must hold
       ``REPLAYS``. One-cycle link resets from p to p+4 must leave both at 0.
     - ``REPLAYS reads 264, expected 265, requested replay started in p,
       tl_link_up falling in p+1`` and ``ERROR bit 0 reads 0 with
       REPLAY_LIMIT 1, requested replay started in p, tl_link_up falling in
       p+2``, and the same for the timer replay.
   * - credit backlog, last part of ``test=credits``
       (``+test=return_backlog``)
     - After a restart with ``am_tx_ready`` held low, the transaction layer
       declares 300 data buffers, four a cycle for 75 cycles. The far side
       must see 255 in the first sequenced flit and 45 in the next, and a
       buffer freed later must come back as 1. The same is checked for 300
       ordinary returns, for 2,100, 2,600 and 3,000 buffers of the three
       kinds (255 a flit until the remainder), for flits that take 255 while
       more are freed, and for 4,096 to 4,200 buffers, of which exactly 4,095
       of each kind are returned.
     - ``300 data buffers declared: no flit 2, expected it to return 0 0 45
       (cycle 543)``.

How the checks were seen to fail
--------------------------------

Every kind of check has failed on a bad input. The table gives, for each, a
mutant of the last mutant run that it caught, a change that we made to a
scratch copy of the RTL, or a deliberate fault of the bench, and the first line
it printed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - bad input
     - first failure
   * - far side, CRC and format
     - ``crc_gen`` partial parity bit inverted (12)
     - ``far side: flit from the block fails its CRC (half 0 0, half 1 0, cycle 16)``
   * - transmit scoreboard
     - staging lane valid bit stuck at 1 (0)
     - ``far side: slot 0 of flit 59 is 8cbc...56a7, expected f19a...075b (cycle 510)``
   * - far side, empty slot inside a run
     - packer that takes slots past the last run end it holds (scratch change)
     - ``far side: empty slot 8 of flit 1 inside a run, expected 04aa...533d (cycle 35)``
   * - far side, replay rules
     - timer compare inverted (94)
     - ``far side: replay from 0 in cycle 32 without a request or timer (timer started 35, acked 1)``
   * - far side, request served
     - ``field_req_valid`` stuck at 0 (109)
     - ``far side: no replay from 61 after the request (cycle 1288)``
   * - far side, requests in headers
     - CRC pass stuck at 1 in ``request_served`` (90)
     - ``far side: header with req_valid 0, the block's request stands since cycle 220 (cycle 274)``
   * - far side, framing
     - ``rst_crc`` stuck at 0 (100)
     - ``far side: beat without am_tx_first in cycle 3466``
   * - far side, initialization credits
     - the RTL from before the change, whose ``CREDIT_GRANT`` resets to 0x404040
     - ``far side: initialization flit carries credits 64 64 64, expected 0 (cycle 16)``
   * - receive predictor, lanes
     - a lane's place behind the run count stuck (16)
     - ``west edge: released lanes 1111 0000...330c, expected 0111 0000...330c (cycle 1182)``
   * - early beat, commit or cancel
     - commit only together with a release (scratch change)
     - ``west edge: early beat of cycle 533 got neither commit nor cancel``
   * - early beat, cycle without a beat
     - a missing beat read as a commit (scratch change)
     - ``west edge: tl_rx_valid 0 tl_rx_cancel 0 tl_rx_commit 1, expected 0 1 0 (cycle 710)``
   * - early beat, link reset
     - the cancel register reset with the link (scratch change)
     - ``west edge: tl_rx_valid 0 tl_rx_cancel 0 tl_rx_commit 0 after the early beat of cycle 990, expected a cancel in reset (cycle 991)``
   * - ``tl_link_up``
     - receive CRC partial parity bit inverted (14)
     - ``west edge: tl_link_up 0, expected 1 (cycle 22)``
   * - transmit credit counts
     - used-credit bit inverted (7)
     - ``west edge: class 1 transmit credits show 127, expected 128 (cycle 25)``
   * - declared receive buffers
     - ``crd_free`` counted whatever ``tl_link_up`` was (scratch change)
     - ``far side: block returned 36 class 1 credits, only 32 were declared on tl_rx_crd_free (cycle 2414)``
   * - register values
     - write enable of ``REPLAY_LIMIT`` stuck at 1 (106)
     - ``registers: 0c reads 000000ff, expected 00000008 (mask ffffffff, cycle 592)``
   * - AXI4-Lite monitor
     - ``reg_rst_n_q`` inverted (95)
     - ``registers: AXI handshake output high in reset (reg cycle 3)``
   * - drain at the end of a part
     - ``ret_take`` inverted (104)
     - ``far side flits 149 to 150 never acknowledged``
   * - directed checks of a test
     - ``apply_ack_next`` stuck at 1 (92)
     - ``far side: new flit 181 after replayed flit 178 with 180 acknowledged (cycle 1396)``
   * - far side, skid limit
     - the block sees ``am_tx_ready`` six cycles late (fault ``late_tx_ready``)
     - ``far side: beat 9 after am_tx_ready fell in cycle 122 (cycle 131)``
   * - watchdog
     - the far side sees no beat of the block while its link is up (fault
       ``lost_east_link``)
     - ``watchdog: test replay still running in cycle 20001``

The scratch changes were made to a copy of an earlier state of the new RTL,
and built with the RTL's own assertions left out,
since several of them catch the same faults first. One more scratch change
was caught: the committed count of data slots left uncleared by an
initialization flit (``test=link_reset`` in the far-end reset part, ``west
edge: tl_rx_valid 1 tl_rx_cancel 0 tl_rx_commit 0, expected 0 0 0 (cycle
5469)``). The packer change was caught by ``test=zero_line`` and
``test=random`` but not by ``test=workload``, where every run is whole when
the packer looks.

No mutant of that draw tripped the latency check, the skid check or the
watchdog. We ran the latency check against a copy of the design with one more
register behind the east output register. ``test=latency`` then failed with
``far side: slot 0 of flit 0 left 5 cycles after it was taken (cycle 73)``
and printed ``FIGURE latency_tx_cycles 6``, and the latency script reported
the miss. (That copy was of the RTL before the rules on data runs.) With three extra registers the longest skid that
``test=backpressure`` measured was 8 beats, still within the limit, against 6
for the design itself.

The skid check and the watchdog are therefore made to fail by sign-off's own
fault check, on two deliberate faults of the bench that the sign-off
configuration lists. Each is a patch in ``tests/faults/`` that changes only the
bench's surroundings of the block. In ``late_tx_ready.patch`` the block sees
``am_tx_ready`` through six registers, and in ``lost_east_link.patch`` the far
side sees no beat of the block while its own link is up, so ``test=replay``
waits for a control flit that never comes. The fault check plants each patch
in a copy of the project, builds the bench and runs it, and passes only when
the named run fails there and passes without the patch. It can be run alone
with::

    signoff run signoff/cxl_link.toml --only faults --out build/signoff/faults -j 4

Our run at commit 6da3dfc gave ``PASS faults 2 of 2 items passed, 127 s``.
The first lines of the runs that the faults were named for:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - fault
     - run
     - first failure
   * - ``late_tx_ready``
     - ``test=backpressure``
     - ``far side: beat 9 after am_tx_ready fell in cycle 122 (cycle 131)``,
       then 22 more errors, all of the skid check
   * - ``lost_east_link``
     - ``test=replay``
     - ``watchdog: test replay still running in cycle 20001``, the run's only
       error

The late ready also fails ``test=link_reset`` and ``test=random``, and the lost
link fails every run. The fault check builds the bench three times (once
clean and once for each fault), which adds about two minutes to every full
sign-off run. We keep it there rather than at release only, so that a change
to the bench that blinds either check is seen at once.

Mutants
-------

``signoff run signoff/cxl_link.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and the bars are 26 and 14 caught. Our
last run (signoff 1.6d, default seed) was
``signoff run signoff/cxl_link.toml --only bench,coverage,mutants -j 6`` at
commit 6da3dfc, whose RTL is that of commit bcad494 with data runs, link
restarts and early commits. It reached 99.5% of the RTL's lines and 98.6% of
its branches, and its mutants gave:

================ ========= =========== ========== ===========
draw             mutants   caught      equivalent survivors
================ ========= =========== ========== ===========
all modules      30        30 (100%)   1          0
control logic    20        20 (100%)   0          0
================ ========= =========== ========== ===========

The draw follows the RTL's text, so it changed with the new rules. Mutant 1,
a stuck bit in the lane count of beat 3 in the unpacker, was proved to change
no output and replaced. Mutants 14 and 25, in the receive CRC, were caught
first by the check of ``tl_link_up``, and 16 and 18, in the receive lane
roles, by the predicted lanes. A run on an earlier state of the new RTL drew
three mutants in the packer and the staging queue that the far side's check
for an empty slot inside a run caught first. The run before the new rules
caught 29 and 20, and its one survivor, a reset value bit of the transmit
data-credit count, is not in the new draw.

Checks beside sign-off
----------------------

The project's own checks of the layout (``make checks``, ``make checks-b0``
and the floorplan check in CI) were each run on a bad copy of their input,
made from the routed layout final-f unless the row names B0, and on the
unchanged copy, which passed. The table gives the fault and the first line
that the check printed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - bad input
     - first failure
   * - scan shift, simulation
     - netlist with the scan input of ``u_link_credit.counter[1].value[26]``
       moved one flop on, so chain 3 skips a flop
     - ``scan: chain 3 cycle 744: scan_out is 1, expected 0``
   * - scan shift, simulation
     - chain file with a rising-edge and a falling-edge flop of chain 0
       swapped
     - ``scan: chain 0 cycle 560: scan_out is x, expected 0``
   * - scan shift, chain order
     - chain file with two rising-edge flops of chain 3 swapped, which the
       simulation alone passed
     - ``scan_shift: 3 differences between the chain file and the netlist,
       the first: chain 3 position 1: u_link_credit.counter[1].value[26]$_DFF_P_
       shifts from u_link_credit.counter[1].value[27]$_DFF_P_ ...``
   * - unknown outputs after reset
     - netlist with the ``tl_link_up`` register fed from its own output
     - ``reset_x: tl_link_up is unknown in cycle 4 (both resets)``
   * - targets
     - routed DEF with every third logic cell (22,583) changed to SLVT
     - ``MISS slvt_pct: 33.33, at most 25``
   * - targets
     - figures with the hold buffers' share at 10.5%
     - ``MISS hold_buffer_area_pct: 10.5, at most 10``
   * - targets
     - figures with an unreadable value, a repeated figure, a negative share,
       a missing figure, or no end line
     - ``unreadable line: FIGURE slvt_pct 0,00``, ``figure given twice``,
       ``hold_buffer_area_pct is negative``, ``port_skew_north_ff_ps was not
       measured``, ``the measurement did not finish``
   * - floorplan, utilization
     - floorplan DEF with its 35 highest rows removed
     - ``utilization at the floorplan FAIL 57.9%``
   * - floorplan, keep-outs
     - placed DEF with one cell moved into a pin channel
     - ``no cell in a keep-out FAIL ... 1 offenders ['_08869_']``
   * - floorplan, pins
     - placed DEF with ``tl_tx_valid`` on the east edge
     - ``pin sides and layers FAIL ... ['tl_tx_valid on the east edge']``
   * - floorplan, macros
     - placed DEF with one macro turned from FN to N
     - ``macro orientation FAIL ... pin edge faces no channel``
   * - floorplan, chains
     - chain file with two flops of chain 3 swapped
     - ``scan chains FAIL ... follows u_link_credit.counter[1].value[27]``
   * - floorplan, layers
     - copy of the flow with signal routing up to M8
     - ``signal layers M1 to M7 FAIL ... ['route.tcl signal routes up to M8']``
   * - floorplan, port registers
     - the placed DEF of final-f itself
     - ``port registers at their pins FAIL ... 1374 beyond``
   * - latency
     - see above
     - see above
   * - B0, touched cells
     - B0's DEF with every 25th standard cell (2,799) moved one site east
     - ``MISS touched_pct: 4.04, at most 3``
   * - B0, SLVT
     - A0's and B0's DEFs with every inverter and buffer changed to SLVT
       (30,191 and 30,211 cells), so that no further cell counts as touched
     - ``MISS slvt_pct: 43.84, at most 25``
   * - B0, hold buffers
     - A0's and B0's DEFs with every hold buffer changed to ``BUFx10``
     - ``MISS hold_buffer_area_pct: 11.23, at most 10``
   * - B0, macros
     - B0's DEF with slice 1 of bank 0 moved 1 um east
     - ``MISS macros_changed: 1`` and ``... moved from (91830, 181944) to
       (92830, 181944)``
   * - B0, macros
     - B0's DEF with slice 2 of bank 0 turned from FN to N
     - ``MISS macros_changed: 1`` and ``... turned from FN to N``
   * - B0, port-register skew
     - B0's figures with the west edge's skew at SS set to 31 ps
     - ``MISS port_skew_west_ss_ps: 31, at most 30``
   * - B0, inputs
     - A0's figures in place of B0's, B0's DEF cut off in its components or
       with one component removed, figures without their end line, or
       without ``port_skew_north_ff_ps``
     - ``MISS measured_layout: the measurement counted 69964 standard cells,
       B0's DEF has 69984``, ``no END COMPONENTS``, ``281611 components read,
       281612 declared``, ``the measurement did not finish``,
       ``port_skew_north_ff_ps was not measured``
   * - B0, setup against A0
     - release 1.0's sign-off reports of A0 and B0, whose worst setup slack
       in func mode at SS is 70.5 ps and 38.2 ps (a copy of B0's report set
       to 61.5 ps passed with 9 ps)
     - ``MISS setup_vs_a0_ps: 32.3, at most 10``
   * - B0, setup against A0
     - B0's report without ``setup_slack_func_SS_ns``, the report of a
       parasitics-only run in its place, or no report
     - ``B0's report has no setup_slack_func_SS_ns``, ``B0's sign-off run is
       PARTIAL and did not run the slack check``, ``No such file or
       directory``
   * - B0, spare mix
     - release 1.0's B0 DEF, which has no spare cells
     - ``MISS spare_mix_faults: 44, at most 0`` and ``c00 lacks 16 of its 16
       spares, such as spare_c00_and2_0``
   * - B0, spare cells
     - release 1.0's B0 DEF with 44 clusters of the mix added, each input
       on its cluster's tie net
     - none from the spare checks, which listed 704 cells. The measured cell
       count and the setup comparison missed, since the figures and reports
       are of B0 without spares.
   * - B0, spare mix
     - that copy with ``spare_c03_nor2_1`` changed to ``NOR2xp33``, or with
       ``spare_c43_bufx4_0`` renamed ``spare_c44_bufx4_0``
     - ``spare_c03_nor2_1 is NOR2xp33_ASAP7_75t_R, not
       NOR2xp67_ASAP7_75t_R``, ``spare_c44_bufx4_0 is outside clusters c00 to
       c43``
   * - B0, spare outputs
     - that copy with the output of ``spare_c07_inv_0`` joined to net
       ``_00001_``
     - ``MISS spare_pin_faults: 1, at most 0`` and ``spare_c07_inv_0/Y is on
       _00001_ and must be open``
   * - B0, spare tie nets
     - that copy with ``spare_c05_tie`` also reaching ``load_slew100674/A``
       and pin B of ``spare_c09_and2_0`` taken off its tie net
     - ``spare_c05_tie reaches load_slew100674/A`` and
       ``spare_c09_and2_0/B is on no net, not on spare_c09_tie``
   * - B0, spare area
     - that copy with ``spare_c00_inv_0`` moved to y 178.47 um, inside the
       16 um margin at the logic band's north edge (179.82 um)
     - ``MISS spares_outside_area: 1, at most 0`` and ``spare_c00_inv_0 at
       (25.110 178.470) to (25.326 178.740) um``
   * - B0, spare mix file
     - mix file with a count written as ``two``
     - ``MISS spares: could not check the spare cells: ValueError: unread
       line``
   * - B0, spare flops in the scan shift
     - a trial B0 netlist with spares, in which the scan enable of
       ``spare_c07_flop_rise_0`` is on ``scan_en`` in place of its tie net
     - ``scan_shift: 1 spare flops not held out of shift, the first:
       spare_c07_flop_rise_0/SE is on scan_en``
   * - B0, scan shift
     - B0's netlist with the scan input of
       ``u_link_credit.counter[1].value[26]`` taken from ``value[25]``
     - ``scan_shift: 1 differences between the chain file and the netlist,
       the first: chain 3 position 713: ...``
   * - B0, unknown outputs after reset
     - B0's netlist with the ``tl_link_up`` register fed from its own output
     - ``reset_x: tl_link_up is unknown in cycle 4 (both resets)``
   * - B0, all three
     - ``make checks-b0`` with ``B0_RESULTS`` naming a copy of B0 whose DEF
       has the turned macro
     - ``failed B0 checks: check-b0``, and make exits with status 2
   * - hand-off views, frozen pins
     - copy of B0's views with ``tl_tx_valid`` on M6 in the pin order, and a
       manifest written for it
     - ``check_views: FAIL cxl_link.pins.tsv of b0 differs from a0's, first
       at line 519``
   * - hand-off views, abstract
     - release 1.5's views of the grade, whose abstract carried SLVTN and
       SLVTP obstructions
     - ``check_views: FAIL cxl_link.lef of fast differs from a0's, first at
       line 18103: 'LAYER M1 ;' against 'LAYER SLVTN ;'``
   * - abstract obstructions (``flow/views.tcl``)
     - the procedure that keeps the routing and cut layers' obstructions,
       run in a scratch session on three hand-written abstracts (not
       committed): an obstruction line ``LAYER M1 SPACING 1 ;``, a macro
       without OBS, and an obstruction on a layer ``FOO``
     - ``has an obstruction line that is not read``, ``has no OBS
       section``, ``obstructs layer FOO, which the technology does not
       define``
   * - hand-off views, manifest
     - copy of A0's manifest with one digit of the netlist's checksum changed
     - ``check_views: FAIL a0/cxl_link.v differs from its manifest entry``
   * - read-back of the views
     - A0's SS model with the setup arc of ``tl_tx_valid`` lowered by 100 ps
     - ``readback: FAIL func_ss setup: tl_tx_valid reads 243.1 ps in the
       wrapper and 131.7 ps flat``
   * - read-back of the views
     - A0's SS model with both setup tables of ``tl_tx_valid`` lowered by
       15 ps
     - ``readback: FAIL func_ss setup: tl_tx_valid reads 158.0 ps in the
       wrapper and 143.1 ps flat, +15.0 ps without the driver``
   * - read-back of the views
     - A0's FF model written with both corners loaded
     - none: the port arcs equalled the good model's and the run passed (see
       below)

The scan simulation reads only each chain's length and its flops' clock
edges from the chain file, so it passed a file with two flops of one edge
swapped. The script that writes its bench now also traces every flop's scan
input in the netlist back through buffers and inverters and compares the
order with the file, which the two netlist and chain faults above now fail
before any simulation. The targets check took the last of two copies of a
figure and passed a negative share until it was changed to refuse both. These
runs also showed limits that remain, listed under known misses below.

The B0 rows were made from the build of the clean rebuild of final-i, on
which ``make checks-b0`` passed unchanged. The bad copies were written
outside the checkout, to the folder that ``bad/`` stands for below, and each
DEF was changed only in its components. The SLVT and hold-buffer faults were
put into both revisions alike, so that they do not also fail the touched
count. The commands were:

.. code-block:: sh

   # 2,799 cells moved one site east
   perl -pe 'if (/^COMPONENTS/../^END COMPONENTS/) { if (/^\s+- \S+ (?!FILLER|TAPCELL|DECAP|fakeram)\S+ .*PLACED \( -?\d+/
       && ++$n % 25 == 0) { s/PLACED \( (-?\d+)/"PLACED ( " . ($1 + 54)/e } }' build/b0/6_final.def > bad/b0_moved_cells.def

   # inverters and buffers to SLVT, hold buffers to BUFx10, in A0 (build/flow) and B0 alike
   perl -pe 'if (/^COMPONENTS/../^END COMPONENTS/) { s/^(\s+- \S+ (?:INV|BUF)\S*_ASAP7_75t_)[LR] /${1}SL / }' \
       build/b0/6_final.def > bad/b0_slvt.def
   perl -pe 'if (/^COMPONENTS/../^END COMPONENTS/) { s/^(\s+- hold\d+ )\S+ /${1}BUFx10_ASAP7_75t_R / }' \
       build/b0/6_final.def > bad/b0_hold_buffers.def

   # one macro moved, one turned
   perl -pe 'if (!$done && /^\s+- u_retry_buffer\.g_bank\\\[0\\\]\.g_slice\\\[1\\\]\.u_ram\.u_macro fakeram/) {
       s/FIXED \( (\d+)/"FIXED ( " . ($1 + 1000)/e; $done = 1 }' build/b0/6_final.def > bad/b0_macro_moved.def
   perl -pe 'if (!$done && /^\s+- u_retry_buffer\.g_bank\\\[0\\\]\.g_slice\\\[2\\\]\.u_ram\.u_macro fakeram/) {
       s/\) FN ;/) N ;/; $done = 1 }' build/b0/6_final.def > bad/b0_macro_turned.def

   # skew figure
   sed 's/^FIGURE port_skew_west_ss_ps .*/FIGURE port_skew_west_ss_ps 31.0/' \
       build/checks/b0/targets/measure.log > bad/measure_west_skew.log

   # each pair of layouts and figures, for example
   python3 scripts/check_b0.py --a0 bad/a0_slvt.def --b0 bad/b0_slvt.def \
       --figures build/checks/b0/targets/measure.log --platform $FLOW_HOME/platforms/asap7

   # netlist faults (line numbers of B0's netlist of final-i)
   sed '177163s/\.SI(_00701_)/.SI(_00732_)/' build/b0/6_final.v > bad/b0_scan_skip.v
   make check-scan CHECK_NETLIST=bad/b0_scan_skip.v CHECKS_DIR=bad/scan_skip
   sed '177830s/\.D(net88546),/.D(_04921_),/' build/b0/6_final.v > bad/b0_link_up_loop.v
   make check-reset CHECK_NETLIST=bad/b0_link_up_loop.v CHECKS_DIR=bad/link_up_loop

   # the whole target, on a copy of B0 with the turned macro (the other files linked to B0's)
   make checks-b0 B0_RESULTS=bad/b0 B0_CHECKS_DIR=bad/checks

The views check also failed once on a real leftover: after the shift-mode
models were dropped, their files were still in ``build/views`` and the check
reported each as not in the manifest. The fast model written with both corners
loaded differed from the good one only in the ``minimum_period`` of ``clk``
(804.65 ps, the slow corner's, against 513.59 ps), so the read-back, which
compares port slack, cannot catch that fault. The views are written one corner
to a session, which avoids it.

The 100 ps row was run when the read-back was judged against the block's own
SDC, with 65 ps of tolerance. The 15 ps fault is judged against the flat
netlist under the wrapper's constraints, whose tolerance at SS is 4 ps. The
same run's comparison with the block's own SDC read ``tl_tx_valid`` 26.3 ps
better in the wrapper, which the old tolerance would have passed. The 15 ps
run used ``READBACK_MODELS`` and a read-back folder of its own, so the good
views were not touched. Only the SS model was changed, and the FF runs passed.

B1's bench
----------

B1 adds ``CONTROL`` at 0x04 with one bit, ``FREEZE``, which holds
``TX_FLITS``, ``RX_FLITS``, ``CRC_ERRORS`` and ``REPLAYS`` while it is 1, and
changes ``ID`` to 0x434C0101. The testbench follows the RTL and takes the B1
behaviour under the define ``BULLDOG_LL_B1``, which ``design_b1.json`` passes
to it. Without the define the bench is A0's, with 0x04 reserved, reading 0
and ignoring writes, and it is used unchanged for A0 and B0.

B1's runs
~~~~~~~~~

``design_b1.json`` lists the same twelve runs as ``design.json``, except that
``test=crc_errors +seed=1`` becomes ``test=freeze +seed=1``. The freeze run
first does everything that ``test=crc_errors`` does, with the same seed, and
then goes on with the freeze parts, so B1 keeps the coverage of the CRC run
without a thirteenth run. Every run reads ``ID`` at bring-up, in the first
cycle after the register reset, and in B1 it must be 0x434C0101.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run and part
     - what it checks in B1
   * - every run, bring-up
     - ``ID`` reads 0x434C0101.
   * - ``test=reset_edges``, in traffic
     - ``CONTROL`` reads 0 after reset. Writes that must leave ``FREEZE`` at
       0 go to 0x04 in traffic: bit 0 clear, and bit 0 set with
       ``axi_wstrb[0]`` low, with address and data together, address first
       and data first. Misaligned writes of all ones to 0x05 and 0x07 get
       SLVERR and leave ``CONTROL`` at 0. ``CONTROL`` is written 0x00111110
       before the register reset in mid-traffic, so that no event is lost
       there.
   * - ``test=reset_edges``, at an idle link
     - After the run's last drain, where no event can be lost: all ones
       reads 0x00000001, a write of 0 with ``axi_wstrb[0]`` low leaves 1, a
       write to ``REPLAY_LIMIT`` and a misaligned write to 0x06 leave it,
       byte 0 alone clears and sets it, in every order of address and data.
       For these writes the register master drives the inverse of address,
       data and strobes once their channel is taken. A register reset alone
       then returns ``CONTROL`` to 0, and the counters must still equal the
       bench's own counts.
   * - ``test=freeze``, in traffic
     - Traffic in both directions, with 10% of the far side's flits damaged
       and a flit of the block rejected every 150 cycles, which it replays.
       ``FREEZE`` is set. Each counter must stop at a value that the bench's
       own count took within 12 ``clk`` cycles of the write's edge, and four
       reads over 1,200 cycles must give exactly that value. ``FREEZE`` is
       cleared, and after a drain each counter must equal its frozen value
       plus what the bench counted after the clearing edge, within the same
       window.
   * - ``test=freeze``, link reset
     - ``FREEZE`` is set in traffic and the link is reset. ``CONTROL`` must
       still read 1, and all four counters must read 0 after 900 cycles of
       traffic with errors and replays, and after the drain. ``FREEZE`` is
       cleared at the idle link, and the counters must then equal exactly
       what the bench counts in the traffic that follows.
   * - ``test=freeze``, register reset
     - ``FREEZE`` is set in traffic, then the link is drained. A register
       reset alone at the idle link must clear ``FREEZE`` and leave the
       counters at their frozen values, which then count exactly what
       follows.

``REPLAYS`` is held to the same bounds as in the other runs. A replay that
the bench cannot see on ``am_tx`` may still count, so the count may exceed
the replays seen by up to the far side's requests since the base. The hold
checks are exact for all four counters.

The freeze part of the freeze run counted, in the function run below (``fn``), 290
new flits sent, 267 flits received, 29 CRC failures and 8 replays while
``FREEZE`` was 1, and 203, 195, 14 and 6 after the link reset while it was
still 1. At the setting edge of cycle 3434 the counters stopped at
``TX_FLITS`` 725 (bench 721 to 727 across the window), ``RX_FLITS`` 553 (551
to 557), ``CRC_ERRORS`` 94 and ``REPLAYS`` 2.

B1's checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a scratch change to a copy of ``rtl/``
outside the checkout. Every copy was built with the final bench and the
define, and all twelve runs of ``design_b1.json`` were run against it::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
       +define+BULLDOG_LL_B1 --top-module cxl_link_tb \
       scratch/rtl/crc_pkg.sv ... scratch/rtl/cxl_link.sv \
       tb/fakeram_256x128.sv ... tb/cxl_link_tb.sv
   obj_dir/Vcxl_link_tb +test=freeze +seed=1 +period_ns=0.888889

The source files are those of ``design_b1.json`` in its order, the C++ was
compiled at -O0 to save build time, and each run is started from the
repository's root.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - scratch change
     - failing runs
     - first failure
   * - ``ID_VALUE`` left at 0x434C0100 under the define
     - all twelve
     - ``registers: ID reads 434c0100 (00) after reset``
   * - ``FREEZE`` written whatever ``held_strobe[0]`` is
     - ``registers``
     - ``registers: 04 reads 00000001, expected 00000000 (mask ffffffff,
       cycle 284)``
   * - ``FREEZE`` does not hold ``TX_FLITS`` (gate enable of counter 0
       without it)
     - ``freeze``
     - ``freeze: TX_FLITS frozen at 733, bench counts 721 to 727 around the
       write's edge``
   * - ``FREEZE`` does not hold ``CRC_ERRORS`` (counter 2)
     - ``freeze``
     - ``freeze: CRC_ERRORS reads 99 while frozen, expected 94 (cycle
       3826)``
   * - ``FREEZE`` without its register reset
     - ``registers``, ``freeze``
     - ``registers: 04 reads 00000001, expected 00000000 (mask ffffffff,
       cycle 1386)``
   * - link reset no longer clears a frozen counter (enable
       ``(event | rst) & ~freeze``)
     - ``freeze``
     - ``freeze: TX_FLITS reads 888 after a link reset while frozen,
       expected 0 (cycle 6934)``
   * - ``CONTROL`` reads ``FREEZE`` in all 32 bits
     - ``registers``, ``freeze``
     - ``registers: 04 reads ffffffff, expected 00000001 (mask ffffffff,
       cycle 1222)``
   * - ``CONTROL`` written by a misaligned address (``write_aligned``
       dropped from its decode)
     - ``registers``
     - ``registers: 04 reads 00000001, expected 00000000 (mask ffffffff,
       cycle 592)``
   * - ``FREEZE`` also cleared by the link reset
     - ``freeze``
     - ``registers: 04 reads 00000000, expected 00000001 (mask ffffffff,
       cycle 5986)``
   * - write data and strobes captured in every cycle, not only when taken
       (mutant 97 of the second draw below)
     - ``registers``
     - ``registers: 04 reads 00000001, expected 00000000 (mask ffffffff,
       cycle 1314)``
   * - ``FREEZE`` reaches the counters one ``reg_clk`` cycle late
     - none
     - none, see below

B1's function runs
~~~~~~~~~~~~~~~~~~

The three runs used signoff 1.6d on the working tree with the final bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``fn``: ``signoff run signoff/cxl_link_b1.toml --only
       design,bench,coverage,mutants -j 4``
     - ``SIGNOFF PARTIAL cxl_link-b1 (not signed off): 4 passed``, with
       design 14 of 14, bench 16 of 16 (all twelve runs ``BENCH PASS``,
       1.42 s of simulation together, 0.29 s of it the freeze run), lines
       99.51% (807 of 811), branches 98.59% (349 of 354), mutants 30 of 30
       (1 more proved equivalent) and 20 of 20 in control logic
   * - ``fn_a0``: ``signoff run signoff/cxl_link.toml --only design,bench -j
       4``
     - ``SIGNOFF PARTIAL cxl_link (not signed off): 2 passed``, with design
       14 of 14 and bench 16 of 16 (all twelve runs ``BENCH PASS``, 1.34 s of
       simulation)
   * - ``fn_seed2``: ``signoff run signoff/cxl_link_b1.toml --only mutants
       --seed 2 -j 4``
     - mutants 27 of 30 (1 more proved equivalent) and 19 of 20 in control
       logic, both above their bars of 26 and 14

The lines and branches left uncovered in ``fn`` are those of A0's RTL
(``replay_ctrl.sv`` lines 225, 226, 259 and 260, and the clamps of the credit
functions in ``link_credit.sv``). Every line and branch of the freeze is
reached. Only one mutant of the default draw lies in the new logic, number
109 (``rst`` stuck at 1 in a counter's gate enable ``(count_event[i] &
~freeze) | rst``), and ``test=registers`` caught it. The
second draw (``fn_seed2``) has no mutant in the freeze logic. In the same
draw run on the bench before the register master drove inverted address,
data and strobes after a handshake (``fn_seed2_first``, 27 of 30 and 18 of
20), mutant 97 (``data_taken`` stuck at 1 where ``held_data`` is captured)
survived, and ``test=registers`` now catches it. Four survivors remain,
all in A0's logic: 0 (``rst_n_q`` stuck at 1 in ``rst_staging``), 11 (a
constant bit in the reset of the consecutive-replay count), 16 (``stage_count
== 3'd4`` stuck at 1 in the packer's ``stage_take``) and 100
(``~apply_not_next`` stuck at 0 in ``request_end``). We left them to A0's
bench, since no B1 check reaches them.

Without the define the bench behaves as before. The twelve run logs of
``fn_a0`` equal those of release 1.1's sign-off run of A0 line for line, once
the simulator's closing report lines (``- Verilator: ...``) are left out.

B1 against B0
-------------

B1 is B0's routed database with the counter freeze wired from spare cells in
metal only, so everything that B1 changes must show up as spares taken into
use, pins of existing cells on new nets, and shapes on the metal and via
layers. ``make check-b1`` holds B1 to that. It reads both final DEFs and GDS
files, the two lists that the ECO writes beside its database
(``b1_spares.tsv`` and ``b1_pins_moved.tsv``) and the ``report.json`` of B0's
and B1's sign-off runs. It prints the spares taken by cluster, every moved pin
with its old and new net, every net whose connections changed, and every GDS
layer whose shapes differ, and it exits 1 on any of these misses:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - miss
     - when
   * - ``setup_vs_b0_ps``
     - B1's worst setup slack in func mode at SS lies more than 10 ps below
       B0's, or a report, its slack check or the figure is missing
   * - ``cells_changed``
     - a component, fill included, is added, removed, resized or moved
       against B0
   * - ``spare_faults``
     - a listed spare is not one of B0's spares or not as listed (cell,
       cluster, kind, or a pin on another net), has a moved pin that the list
       leaves out, still has an input on its tie net, or drives no net; or a
       spare that is not listed has left its spare state (inputs on
       ``spare_cNN_tie``, outputs open)
   * - ``pins_moved_unlisted``
     - the pins of existing cells that are on another net in B1 differ, either
       way, from ``b1_pins_moved.tsv``
   * - ``ports_moved``
     - a port is on another net than in B0
   * - ``base_layers_changed``
     - any GDS layer other than M1 to M9 and V0 to V9 differs in the
       flattened top
   * - (no run)
     - a DEF, GDS or list can't be read, or KLayout's Python module is missing

A taken flop may keep SE and SI on its tie net, because the ``FREEZE``
register stays out of the scan chains. Every other input left on the tie net
is a miss. M1 and V0 count as metal masks. Both lie above the cells'
middle-of-line layers (LIG and LISD), and the router draws on M1. The metal and
via names come from the platform's LEF/DEF layer map, so the GDS layers 19 to
95 of the layer list are metal or via and every other layer (wells, fins,
gate, active, selects, threshold implants, boundary, die area, placement
blockages) is a base layer.

The GDS comparison runs in KLayout's Python module and does not flatten the
whole block. Cells other than the top are compared by name, flattened per
layer. The top's instances are matched by cell and placement, and the top's
own wires are compared per layer by XOR. Only where one of these differs can
the flattened tops differ, so the flattened XOR is then taken only inside
those boxes, and it is this XOR that gives the polygon count and area of each
layer. Identical GDS files (B0 against itself) took 43 s, and A0 against B0,
with their 15,420 unmatched instances, took 65 s and 2.2 GB.

Failures of check-b1
~~~~~~~~~~~~~~~~~~~~

We developed the check on stand-ins: release 1.1's B0 as "B0", and as "B1" a
copy of B0's DEF in which a spare NAND2 and a spare rising-edge flop of
cluster c05 were wired (the flop's CLK on ``clknet_leaf_0_reg_clk``, SE and SI
left tied), ``load_slew100674/A`` was moved onto the NAND2's output, and that
new net got one M2 segment. Its GDS was merged by ``flow/gds.py``, and its
report is B0's with the setup slack 5 ps lower. On that stand-in the check
passed (``b1: all met``), with 2 spares in c05, 1 moved pin, 6 changed nets
and ``masks: M2`` (1 polygon, 0.0229 um2). Each bad variant changes one file
of it, and each ran through ``make check-b1`` with make's exit status 2:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - variant
     - change
     - line of the check
   * - setup 11 ps
     - B1's setup slack 11 ps below B0's
     - ``MISS setup_vs_b0_ps: 11, at most 10``
   * - report missing
     - no B1 ``report.json``
     - ``MISS setup_vs_b0_ps: could not read sign-off's figures``
   * - spare still tied
     - ``spare_c05_nor2_0`` listed, left as a spare
     - ``spare_c05_nor2_0/A is still on spare_c05_tie`` (4 faults)
   * - spare not listed
     - ``spare_c05_inv_0/A`` moved to ``_00002_``
     - ``spare_c05_inv_0/A is on _00002_, not spare_c05_tie, and the spare
       is not listed``
   * - spare moved
     - ``spare_c05_nand2_0`` one site to the east
     - ``MISS cells_changed: 1``, ``moved spare_c05_nand2_0``
   * - moved pin not listed
     - empty ``b1_pins_moved.tsv``
     - ``not listed: load_slew100674/A _00001_ -> b1_eco_net0``
   * - pin listed, not moved
     - an extra line for ``load_slew100677/A``
     - ``listed, not in the layouts: load_slew100677/A``
   * - port moved
     - port ``axi_wdata[5]`` joined to net ``scan_in[0]``
     - ``MISS ports_moved: 1``
   * - gate shape
     - a 0.02 by 0.2 um box on 7/0 in the top
     - ``MISS base_layers_changed: 1``, ``7/0: 1 polygons, 0.0040 um2``
   * - filler moved
     - one ``FILLERxp5_ASAP7_75t_R`` one site to the east
     - ``MISS base_layers_changed: 7`` (1/0, 2/0, 7/0, 10/0, 12/0, 13/0, 100/0)

The moved filler changed no M1 shape, because its rails continue into its
neighbours, and the XOR correctly reports none.

The GDS merge
-------------

``flow/gds.py`` runs in ``klayout -zz``, which exits with 0 when a script
calls ``sys.exit()`` with a message, and prints no message either. A DEF with
a cell that has no layout therefore ended with status 0 and no GDS file. The
make rules still stopped, but only at their ``test -f``, with a log that gave
no reason. The script now writes the names of the cells to stderr and exits
with 1, as ``flow/placement_picture.py`` already does.

``tests/faults/gds_unknown_cell.def`` places one inverter with a layout and
one cell (``INVx1_ASAP7_75t_X``) that no LEF or cell library holds. Before the
change, KLayout exited with 0 on it. After it:

.. code-block:: text

   gds: 1 cells from the libraries, 1 without a layout: INVx1_ASAP7_75t_X
   gds: standard cells without a layout: INVx1_ASAP7_75t_X
   make: *** [flow/flow.mk:87: .../make_fault/6_final.gds] Error 1

Release 1.1's A0 DEF merged with exit status 0 into a GDS of the same size as
release 1.1's (110,922,514 bytes). ``cmp`` finds the first difference at byte
16, which is the library's date. Record by record, the two files are equal
apart from the dates of the library and its structures (11,861,058 records),
so A0's layout does not change.

The 1.25 GHz grade
------------------

The grade runs the locked testbench unchanged. Sign-off gives it the period of
the grade's design description (``+period_ns=0.8``), and the bench divides it
by two for ``reg_clk``, so the workload measures the grade's own throughput.
Before any layout, ``--only lock,design,bench`` on B1's RTL at 800 ps passed
all twelve runs with 312.5 M flits/s in each direction and latencies of 5 and
3 cycles. The grade's full sign-off runs coverage, mutants, the bench faults
and the gate-level runs at its own period.

``make checks-fast`` runs the project's own checks on the grade's routed
netlist and database, each even when an earlier one fails:

=================== ==========================================================
check               what it does
=================== ==========================================================
check-scan-fast     shifts every chain of ``build/fast/scan_chains.tsv`` through
                    the routed netlist, then leaves shift with both resets
check-reset-fast    four-state run at the grade's period (the bench is made at
                    0.8 ns, and the check reads the period back from it)
check-targets-fast  SLVT share (25%), hold buffers' share of area (10%),
                    port-register skew of each edge at SS and FF (30 ps),
                    ``reg_clk`` against ``clk`` (30 ps), north port wires
                    (90 ps) and utilization at the floorplan (52% within 2)
check-grade-fast    the second layout's targets: standard cells (72,000) and
                    area (10,700 um2) without the spares, static drop of each
                    rail (1.80%), power (below 178.8 mW) with its split by
                    component beside A0's, and the spare cells by cluster with
                    B0's rules, none of them in a scan chain
check-latency-fast  latency from the grade's own sign-off report against the
                    specification's table and the cap of six cycles
=================== ==========================================================

A0's own SLVT plan (20%) and the next stepping's exposure do not apply to the
grade, and the targets check prints both as not applied rather than leaving
them out silently. Each limit was seen to fail once on a doctored input in a
scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - limit
     - bad input
     - line of the check
   * - SLVT, hold buffers, skew (six figures), ``reg_clk`` against ``clk``
       (two), north port wires
     - the grade's measurement log with one figure pushed over its limit, one
       run each (11 runs)
     - for example ``MISS slvt_pct: 25.5, at most 25`` and ``MISS
       north_port_slew_ps: 90.5, at most 90``
   * - utilization
     - the floorplan DEF with every tenth row removed
     - ``MISS utilization_floorplan_pct: 57.67, 52 +/- 2``
   * - latency
     - a report with a transmit or receive latency of 7, with the latency run
       failed, or missing
     - ``MISS transmit: 7 cycles, table 5, cap 6``, ``MISS receive: 7 cycles,
       table 3, cap 6``, ``latency: 1 misses: the latency run did not pass``,
       exit 1
   * - reset
     - a netlist with ``tl_tx_ready`` left floating
     - ``RESET X FAIL: 1087 unknown output samples``
   * - reset period
     - a bench at A0's period left in the folder
     - ``... is not at the grade's clk period of 0.8 ns``
   * - scan
     - a chain file with two places swapped; a netlist with an inverter on
       ``scan_out[0]`` bypassed; a bench that leaves shift with the link reset
       alone
     - ``3 differences between the chain file and the netlist``; ``SCAN SHIFT
       FAIL: 941 of 12969 bits wrong``; ``3 of 11 checks after leaving shift
       failed``

The limits of ``check-grade-fast`` were seen to fail on B0's passing inputs
(its final DEF with its 704 spares, its measurement and sign-off report) with
one input doctored each time: a spare renamed (``spare_mix_faults`` 2), one
removed (``spare_cells`` 703), one moved to x = 5.1 um
(``spares_outside_area`` 1), a spare output joined to its tie net
(``spare_pin_faults`` 2), a chain file that names a spare flop
(``spares_in_chains`` 1), the measured cell count raised to 72,808 and the area
by 1,000 um2, the drop raised to 1.85% on VDD and 1.81% on VSS, and the power
by 20 mW. A missing file, report section or figure, and an unreadable line,
each end as a miss. On release 1.3's grade the check misses cells, area,
drop, power and spares, and on the second layout the area alone.

On the grade's first layout the targets check failed for real, on the north
port registers' skew (37.4 ps) and ``reg_clk`` against ``clk`` (32.7 ps), both
at SS (run record "1.25 GHz grade, first layouts").

The scan check's trace of the chain order now passes through ``CKINVDC``
inverters, which the grade's repair put on two scan outputs, and A0's, B0's and
B1's generated benches are the same as before, byte for byte.

Known misses
------------

No mutant of the last draw survived. Other limits of the bench:

- The credits and ``tl_link_up`` at link-up and link-down are due one cycle
  after a credit return of the same verdict would show. The checks also
  accept them in the cycle of that return.
- ``REPLAYS`` is checked exactly only when the far side raised no request,
  and in the tag part of ``test=replay``, where the far side sends each
  request alone and waits for its replay. A replay that a new request
  restarts at the flit that was next anyway, or that an acknowledgment ends
  before it sends anything, cannot be seen on ``am_tx``, so with requests in
  play elsewhere the count is only bounded. The same
  holds for ``TX_FLITS`` when the far side dropped flits while it was down.
- A timer replay is accepted from 300 to 312 cycles after the last
  acknowledgment that freed a flit, because the far side sees a replay only
  when its first beat leaves.
- The 32-bit counters never wrap, and timer replays are only run at settings
  of 256 and 300 cycles. The count of consecutive replays is seen only through
  ``ERROR`` bit 0, which is checked at limits of 0, 3 and 255.
- The replay tags wrap in directed parts with one request at a time. A tag
  equal to the last one acted on is made only by the far side skipping three
  tags on purpose, not by requests that were really served before the far end
  saw them.
- A flit with no FEC status is outside the PHY's rules in the interface
  description. ``test=crc_errors`` sends three on purpose, and the receive
  predictor accepts a missing status only while that test allows it.
- A flit cut by a cycle without a beat is predicted to count no CRC failure
  and to raise no request, since the specification states only the cancel.
  The same holds for the flit that a new first beat cuts, whose verdict never
  comes.
- A new first beat starts either the cut flit again or the flit before it
  sent again, never an unrelated flit. The predictor expects the new beat 0
  never to be released, which the specification states. A cut flit whose
  request is raised and served before any header of the block carries it is
  left out, because the far side then never matches the request.
- The register slave takes a write or read presented in cycle s+1 of a
  register reset at the edge that ends s+1, one edge before its readies
  fall. A read is still answered in s+2, but a write is lost with the reset
  and gets no response, as for any transfer in flight when ``reg_rst_n`` is
  asserted. The bench presents no write in s+1.
- The transaction-layer agent checks ``tl_tx_ready`` low from cycle s+3 of a
  link reset. Only ``test=reset_edges`` checks it from s+2.
- A replay at link-down is run with ``FREEZE`` held at 1 for the whole case.
  A ``FREEZE`` write that lands in p+1 or p+2 of such a replay is not swept.
  After the restart the count of consecutive replays starts again at 1, from
  that replay, and no test reads its value there.
- No mutant of sign-off falls in the 12-bit credit-return counters. Six
  scratch changes were each seen to fail the credit backlog part (frees lost
  in the cycle of a take, a wrap at the top, the share taken from the low 8
  bits, the remainder dropped, and bit 11 missing from the count or from the
  share test).
- When the block goes down while one of its flits leaves, the slots that it
  had not yet placed are lost and their places go out empty. The far side
  drops such a flit and compares its slots only up to the first place that
  differs, so an empty place inside a run of a flit that is lost anyway is not
  reported.
- The own-reset case with unread slots was seen to fail on the old RTL only
  through its initialization credits, and not on the part itself.
- About half of all messages carry a line, and the mapping of format codes to
  credit classes (1 to 3, 4 to 7, 8 to 15) is the bench's own.
- Counterexample 3 passes because the bench's physical link drops what is in
  flight at a link reset. The block cannot enforce that rule itself.
- Scan shift is not run by this bench. The project's scan simulation of the
  routed netlist (``make check-scan``) shifts every chain, then leaves shift
  with both resets, checks that the register slave is idle and reads
  ``REPLAY_TIMER``, ``REPLAY_LIMIT`` and ``ERROR`` back. With the link reset
  alone it failed as it should (seed 2: ``REPLAY_TIMER`` read 0x2e29), and
  with seed 3 it passed by chance, because the shifted data happened to leave
  the register reset's own flops asserted.
- The random run uses two seeds, 3 and 4, in one run.
- The floorplan check reads the signal layers from the flow's
  ``set_routing_layers`` lines, so a layer bound given to the router's own
  commands is not seen.
- The four-state check after reset finds unknown outputs only. A register
  whose reset term was removed, but whose other inputs are themselves reset,
  passes it even where its behaviour changes.
- The targets measurement reads the routed database. Run on the routed DEF of
  the same layout, it gives clock insertion 3 to 4 ps higher and counts more
  nets over B0's transition limit, so only the database's figures are used.
- The check of B0 matches cells by instance name and compares their master,
  place and orientation. A cell whose pins were moved to other nets, with its
  master and place unchanged, is not counted as touched. B0's equivalence
  check in sign-off covers its function.
- B0's skew is measured under A0's constraints, because B0's own file changes
  only the hold uncertainty and the transition limit. The skew limit was seen
  to fail on edited figures only, not on a measured tree.
- The targets check records the worst transition on the north port wires
  (``north_port_slew_ps``) but holds it to no limit of its own. Sign-off's
  electrical check holds every pin of B0 to 90 ps.
- B0's transition repair times a buffer's new wires on placement estimates,
  which read the long wires along the logic band's north edge up to a third
  faster than sign-off does (56 against 86 ps on ``net98956``). Four long
  nets took such a buffer because no size fitted, and only sign-off's
  electrical check, after routing, shows whether they meet 90 ps.
- The incremental router can give a net that the ECO routes again other
  layers than the flow gave it, and a size that met the limit on A0's route
  can then miss it (98.9 ps in a trial). The ECO gives the router the flow's
  layers, and sign-off's electrical check catches what is left. Nothing in
  the ECO itself times the routed result on sign-off's parasitics.
- The spares keep 6 um from the cells of the write-data paths, but not from
  the wires between them, so a tie net or a later metal-only change can still
  be routed across a write-data wire.

B1's bench:

- The edge rule of a ``FREEZE`` write is checked only to within 12 ``clk``
  cycles, because the bench sees a flit some cycles before or after the
  block counts it and the documents give no cycle for the count. A scratch
  copy in which ``FREEZE`` reaches the counters one ``reg_clk`` cycle late
  passed all twelve runs (``TX_FLITS`` stopped at 726 in place of 725, still
  inside the window).
- ``REPLAYS`` is only bounded after a clear, by the far side's requests, as
  elsewhere in the bench. The hold checks are exact.
- The register reset in mid-traffic of ``test=reset_edges`` runs with
  ``FREEZE`` at 0. The register reset with ``FREEZE`` at 1 is run at an idle
  link only.
- The counters do not wrap, and ``FREEZE`` is never held across a counter's
  carry from the low half to the high half.
- The B1 bench was not run in the four-state simulator. Sign-off's gatesim
  ran it on B1's resynthesized and final netlists in the run "B1 on B0" and
  passed (24 of 24). No bench fault of ``tests/faults/`` was added for B1,
  whose sign-off configuration lists none.
- The scratch faults are RTL changes checked by hand with the commands
  above. Sign-off does not repeat them.

B1's comparison with B0 (``make check-b1``):

- The failures were seen on edited copies of B0, not on ECO runs, and the
  setup figures were edited JSON. On the real B1 (run "B1 on B0") every limit
  passed, setup 0.2 ps below B0's.
- The spare lists are matched by instance and net name. If the ECO renamed a
  net of B0, every pin on it would show up as moved. This is a loud failure,
  not a silent one.
- Taken flops are allowed SE and SI on the tie net whatever their function,
  so a spare flop that should have joined a scan chain would pass.
- Only polygons are compared. Text labels and the net names that the merge
  attaches to wire shapes are not compared, and the same geometry drawn as
  other shapes counts as no difference.
- The changed nets are those whose connections changed. A net whose wires the
  router moved without a change of connection shows up only in the mask list,
  not by name.
- A cell drawn differently in B1 on M1 or V0 alone would count as a metal
  change. The figure ``gds_cells_changed`` shows it, but it is not a miss.

B1's ECO:

- The plan of the change was read by a review with no part in it only after
  the script's first trial runs, not before its first layout (design review,
  "B1 findings").
- The script times its result on the router's extraction after detailed
  routing, with 2% of margin on the transition of the changed nets. Sign-off
  judges the result on its own extraction.
- The patch table names B0's nets by their generated names (for example
  ``u_reg_block._0021_`` and ``net117345``), so it belongs to one B0 netlist.
  A name that is gone stops the script, but a name that the next netlist
  gives to another signal would be wired without a word, and only B1's
  equivalence check in sign-off would find it. Each tap was traced again by
  its source and loads when A0 and B0 were laid out again.
- The router routes each changed net whole, the ``reg_clk`` leaf of the
  ``FREEZE`` flop included, and shifted a few neighbours' wires as well
  (the script routes 51 nets again). The masks that
  differ are counted by ``make check-b1``; no attempt was made to keep the
  change to fewer metal layers.
- No ATPG was run. The coverage cost of the non-scan ``FREEZE`` register is
  counted from the change's cells (152 stuck-at faults at most), not measured.

The 1.25 GHz grade:

- CI runs the grade's bench but not its coverage and mutants, which it runs
  for the same RTL and bench in B1's configuration, at B1's period. The
  grade's own coverage and mutants run only in its full sign-off.
- The latency check reads the transmit latency under contention from the
  bench log beside the sign-off report, since the report holds no such
  figure.
- The targets check holds the grade to the SLVT cap of the requirements
  (25%) only. No tighter plan of its own is checked.
- No ATPG was run, so the coverage that a scan ``FREEZE`` gives back is not
  measured.
- ``make check-grade-fast`` reads the drop of each rail from the text of
  sign-off's ``ir`` items, since the report gives the worse rail alone as a
  figure, and holds that worse rail to the figure. It judges power to 0.1 mW,
  the precision of release 1.3's figure that it must stay below. It reads the
  cell count and area that ``check-targets-fast`` measured, so it runs after
  that check and holds the measurement to the DEF's own count.
- The spare check reuses B0's rules and reader. Those rules say nothing of how
  far the clusters of one control group lie apart, and four of the grade's
  groups put their clusters within a few microns of each other on the east
  side of the band.
- The grade's own equivalence check (``make equiv-place-fast``) leaves out the
  spare cells by name. The placed netlist was also proved equal to B1's RTL
  with them left in, since no spare output is read.
- The grade's area target is missed by 0.7% (run record "1.25 GHz grade, area
  and power recovery"). The fourth attempt, a6, met it but failed sign-off's
  transition limit on one north port buffer (103 ps against 90 ps), which the
  layout's repairs read at 70 ps: the router's timer reads transitions at the
  end of long resistive wires lower than sign-off does, and no check of the
  project's own sees such a pin before sign-off.
- ``make slvt-groups-fast`` counts each SLVT cell on its worst setup path in
  the functional mode at SS only. It exits 1 when the extraction is missing
  (seen on a folder without ``6_final.spef``) or the groups do not add up to
  the SLVT cells. The groups are the units where a path starts and ends, so
  two paths of different kinds between the same units share a group.
