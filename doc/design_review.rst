Design review
=============

The architecture was reviewed before design work by three separate reviews
that had no part in writing it and were given only the requirements and the
plan. Each worked concrete cases through the plan and reported only faults that
it could show with a failing case. A second review of the plan, again from the
plan and the requirements alone, found R17 to R20 after the first layout. The
table keeps each finding, the fix now in the specification, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot-valid mask in beat 0 fixed a flit's slots at its start, so a slot
       that arrived one cycle after an idle flit began left 7 or 8 cycles after
       entry, over the cap of 6.
     - high
     - Each header slot carries its own validity (format code 0 is empty), and
       data slots are counted from their header (R17). The packer fills each
       beat from the slots it holds when it builds that beat. A wait
       behind a control flit already started is listed as contention.
     - bench run ``test=latency``
   * - R2
     - Half 0 passed and half 1 failed uncorrectably. The replay then either
       delivered half 0 and its credits twice, or never resent half 1.
     - high
     - The receiver keeps a half-0-delivered bit with the expected number and
       advances both the number and the acknowledgment only when half 1 is
       delivered. Later copies skip half 0 and its credits.
     - bench run ``test=crc_errors``; message model
   * - R3
     - Replayed flits kept their stored headers. Uncorrectable errors both ways
       made each side's replays restart the other's, and a full-buffer replay
       sent no fresh acknowledgment for 1,024 cycles.
     - high
     - A replayed flit gets the current acknowledgment and replay-request
       fields at the east output mux, with half 0's CRC corrected by the code
       of the changed bits. Requests carry a tag and are acted on once.
     - bench runs ``test=replay`` and ``test=full_replay``; message model
   * - R4
     - A link reset of one end left the two ends' sequence numbers and credits
       apart for good.
     - high
     - Link initialization with credit grants and an ``init_ack`` bit resets
       both ends to sequence 0. Beats during reset are dropped.
     - bench run ``test=link_reset``; message model
   * - R5
     - A bit error that FEC missed turned empty slots of beat 0 into valid ones
       when every credit was in use, so early release handed over uncredited
       slots.
     - medium
     - The transaction layer holds one beat outside its credited buffers and
       assigns credits at commit, as the integration notes require.
     - bench run ``test=rx_full``
   * - R6
     - A0 closed to its own figures would leave about 1,850 cells for B0 to
       touch, against the 1,500 that 3% allows.
     - high
     - Every A0 layout is also timed at B0's figures, and A0's margins keep that
       exposure under half of B0's budget.
     - B0-exposure figures in the run table for each layout
   * - R7
     - The drop budget used the block's average power density. The logic band
       runs at about 3.2 W/mm2, which reads 2.6 to 5.4% of drop with sparse feed
       points.
     - medium
     - M8 and M9 straps sized for the logic band, with the feed points stated
       in the integration notes and given to sign-off.
     - drop analysis on the placed database; sign-off's ir check
   * - R8
     - The outline gave 52% utilization under neither definition.
     - medium
     - The specification defines utilization as cell area, flops at their scan
       size, over the free row area. The CI floorplan check computes exactly
       that, and the outline follows the first synthesis.
     - CI floorplan check
   * - R9
     - The north band had no channel for the clock and north pins, and the
       falling-edge registers had no room in the cell-free channels.
     - medium
     - A gap between the north band's middle macros, 6 um in the plan and 10
       um since L2. North port registers sit at the logic band's north edge,
       and the falling-edge registers at the channel mouths.
     - floorplan picture; early sign-off of the placed database
   * - R10
     - The setup estimates were optimistic: clock-to-Q and setup are 110 to 120
       ps at SS, the verdict reaches about 110 endpoints, and replay reads
       travel up to 300 um.
     - medium
     - The timing plan carries these figures, the verdict path is LVT, and the
       partial CRC stage stays.
     - placed timing at SS in the run table
   * - R11
     - After a link reset of this end, a sequenced flit that the far end sent
       before it saw the reset arrived first and was taken under the old
       numbers. Found by the message model.
     - high
     - A down end that has received no initialization flit drops sequenced and
       control flits, fields included.
     - message model; bench run ``test=link_reset``
   * - R12
     - An up end ignored the far end's ``init_ack`` 1 flits. With no traffic
       the far end, waiting for a sequenced or control flit, stayed down for
       good. Found by the message model and the reference model.
     - high
     - An up end that receives ``init_ack`` 1 marks a header as due and sends a
       control flit.
     - message model; reference model test of a reset with a lost control
       flit; bench run ``test=link_reset``
   * - R13
     - A flit sent before a link reset and received after it broke the
       handshake, which no rule inside the block can prevent with a one-bit
       ``init_ack``. Found by the message model.
     - medium
     - The integration notes require the physical link to drop every flit in
       flight while either end is in link reset.
     - message model, which fails with one late flit allowed
   * - R14
     - A request that named a number not yet sent stood for good at an idle
       link, and control flits were repeated back to back. Found by the
       message model.
     - medium
     - One control flit for each new request, and the far end's replay timer
       serves a request whose header was lost.
     - message model; bench run ``test=replay``
   * - R15
     - A request raised between beats 0 and 1 of a replayed flit changed the
       fields from which half 0's CRC correction was computed, so half 0
       failed at the far end. Found by the cycle model.
     - medium
     - The correction uses the fields as put into beat 0, held in a register.
     - cycle model; bench run ``test=full_replay``
   * - R16
     - Every initialization flit received while down reset the transmit
       credits to the grant, so credits used in between were granted twice
       and the far end's buffers overflowed. Found by the reference model and
       the bench.
     - high
     - Credits read 0 while the link is down. Since R18 they start from 0 when
       it comes up and grow only with credit returns. ``tl_tx_ready`` is low while down, and going
       down empties the staging queue and the slot FIFO.
     - bench run ``test=credits``; reference model tests
   * - R17
     - A 64-byte line fills four slots and data slots have no format field. A
       read response for a zeroed line was taken for four empty slots and lost
       with both CRCs passing, so the next message's slots stood in for the
       data. On random data one data slot in 16 disappeared.
     - high
     - Codes 8 to 15 announce a line in the next four slots, and both ends
       count data slots from their header. The packer takes a header with data
       only once it holds the whole run, so no empty slot falls inside a run.
     - bench run ``test=zero_line``; the far side's check of every flit for an empty
       slot inside a run
   * - R18
     - After a reset of either end, slots staged under the old credits led the
       new sequence, a run cut in half was completed after the restart, and
       granting the full receive pool overflowed a transaction layer that still
       held unread slots. No port told the transaction layer of the restart.
     - high
     - ``tl_link_up`` reports every restart. Initialization flits grant
       nothing; the transaction layer declares its free buffers through
       ``crd_free`` after the link comes up, and the block counts ``crd_free``
       only while it was up. ``CREDIT_GRANT`` is removed.
     - bench runs ``test=link_reset`` (far-end reset with a run half sent, own
       reset with unread slots), ``test=credits`` and ``test=registers``
   * - R19
     - With ``valid`` and ``cancel`` only, an idle PHY cycle between beats 0
       and 1 left a transaction layer that took a quiet cycle for a commit
       free to execute slots that the verdict later failed, and one that
       waited for the next beat could wait for good after a lone slot.
     - high
     - ``tl_rx_early`` marks an early beat, and in the next cycle exactly one
       of ``tl_rx_commit`` and ``tl_rx_cancel`` follows, also when no beat
       arrives and across a link reset.
     - bench run ``test=rx_full`` (idle cycle or new first beat after an early
       beat, lone slot in beat 0, link reset after an early beat)
   * - R20
     - The ``reg_clk`` flops are on a scan chain, so after shift a link reset
       alone left a random replay timer, replay limit and AXI4-Lite state.
     - medium
     - Leaving shift needs both resets, in the specification and the
       integration notes.
     - scan shift simulation, which ends with both resets and reads the
       registers back; with the link reset alone it failed (seed 2:
       ``REPLAY_TIMER`` read 0x2e29)

Layout findings
---------------

A reading of the first signed-off layout found L1 to L4. The change that
answers L2 widens the north gap and adds rows to it, so it was reviewed once
more before its first placement, by a reader who had no part in it and was
given the requirements, the specification, the change and the floorplan it
produced. That review found L5 to L8, and each was fixed before the layout
was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Port registers were not at their pins. On final-f the east input
       registers lay 40 to 158 um from the east edge, so the block's port
       timing carried internal wire and changed with every layout.
     - high
     - Placement holds every west and east port register, with its reset
       gate, in the rows beside its pin through global placement.
     - floorplan check "port registers at their pins" (20 um), which failed on
       final-f; run record "Port registers beside their pins"
   * - L2
     - The north pins lay 88 um above the logic band, over a macro band
       without rows, so no north input wire could be cut. On final-i the
       worst reached 87.2 ps at SS against B0's 90 ps, and B0 of final-f had
       to route two such nets again.
     - medium
     - A 10 um north gap (channels 8.15 um) with 40 port rows at its top,
       fenced for the north port buffers.
     - targets figure ``north_port_slew_ps``; run record "Port rows in the
       north gap"
   * - L3
     - B0's touched cells, SLVT share and hold buffers were printed and never
       judged, macros were not compared with A0, and scan shift and reset
       were not run on B0's netlist.
     - medium
     - ``make checks-b0``, run by ``make signoff``, fails on each limit of B0
       and on a moved or turned macro.
     - ``make checks-b0``, seen to fail on each item (verification document)
   * - L4
     - The sign-off records gave slack figures but not the paths.
     - low
     - Each record gives the worst setup and hold path of each mode with its
       stages, and what would be tried next.
     - run record "Release 1.0"
   * - L5
     - With the port rows in place, the port-register placement took them as
       rows beside the west and east pins: 44 registers and inverters of
       ``tl_tx_slot`` and ``am_tx_data`` would have been held 86 to 91 um from
       their edges.
     - high
     - Only rows that span the logic band take port registers.
     - floorplan check on final-j (worst 17.3 um)
   * - L6
     - ``scan_en`` got no port buffer, because port buffering passes over an
       input under case analysis, and the specification named every north
       port as buffered, the clocks included.
     - medium
     - The case analysis is lifted while the ports are buffered. The
       specification names the two clocks as the exceptions.
     - placement log of final-j (115 north port buffers in the port rows)
   * - L7
     - The change rebuilds A0, so the signed-off A0 and the B0 built on it
       would no longer be what the checkout builds.
     - medium
     - A0 and B0 are signed off again from one clean rebuild, and B0's
       touched cells are counted again.
     - run record "Release 1.0"
   * - L8
     - R9, the README's floorplan utilization, the layout picture and a
       comment of the B0 script still described the 6 um gap without rows.
     - low
     - Updated with the change.
     - this table; README

Spare-cell findings
-------------------

The spare cells of B0 were planned before their first layout, and the plan was
read once by a review that had no part in it, given the requirements, the
specification, the ECO script and A0's routed layout. The review modelled
legalisation on A0's free sites and found S1 to S6. Each was fixed in the plan
before the first layout with spares was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The 132 spare flops are on no chain, so B0's scan shift simulation
       would count 11,195 scan flops against the chain file's 11,063 and stop.
     - high
     - The scan shift leaves out flops named ``spare_*`` and fails when one's
       SE or SI is off its cluster's tie net.
     - ``make checks-b0``; the check seen to fail with a spare flop's SE on
       ``scan_en`` (verification document)
   * - S2
     - Cutting all of the unpacker's 1,211 registers into four by x put two
       clusters at the west edge, among its port registers, about 100 um from
       the cancel, expected-number and acknowledgment registers, and a third
       among the slot data.
     - medium
     - A group's centres come from its registers inside the allowed area,
       without the unpacker's slot data (``lane``).
     - ECO log, clusters 04 to 07 at x 125 to 141
   * - S3
     - Only centres outside the allowed area were moved in, so a centre 0.4 um
       inside its east limit left six spares outside it after legalisation.
     - medium
     - Centres lie at least 4 um inside the area, and the ECO fails when a
       spare comes to rest outside it.
     - ECO log; ``make check-b0`` (``spares_outside_area``)
   * - S4
     - The plan claimed that the 16 um margins hold the falling-edge write
       registers. 120 of the 556 stand inside the allowed area, and 21 of the
       44 centres had one within 5 um.
     - medium
     - A centre keeps 6 um from every falling-edge register and every cell on
       a net into an SRAM input other than its clock (1,995 cells), found by
       query. The wires between those cells are not kept out.
     - ECO log; B0's setup against A0's in ``make check-b0``
   * - S5
     - The register slave and the credit counters stand mostly in the north
       margin, so their centres were pulled up to 15 um away, and nine
       centres piled up within 9 um of one point.
     - low
     - The specification gives those distances. Every centre keeps 5 um from
       the centres placed before it.
     - placement picture of B0
   * - S6
     - The plan did not name the tie net, which the check of B0 needs.
     - low
     - The net of cluster NN is ``spare_cNN_tie``.
     - ``make check-b0`` (``spare_pin_faults``)

B1 findings
-----------

B1's counter freeze is a functional change after the RTL was frozen for A0.
Its reason is in the specification ("B1 stepping"), and it is row F1. The plan
of the metal-only change (``eco/b1_patch.tsv`` and ``eco/b1.tcl``) was read
once by a review that had no part in it, given the interface description, the
specification, the RTL change, B0's netlist and spare list, and the log of a
trial run. That reading came after the script's first trial runs on the
working build, not before its first layout as planned; the layout that was
signed off was built after every finding below had been dealt with. The review
checked the gates against the RTL by a random simulation of the register
slave's netlist with the patch applied (three seeds, no mismatch, and five
deliberately wrong patches caught) and found M1 to M13.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Software reads the four counters one read at a time, so an error rate
       taken from them is skewed by the traffic between the reads.
     - medium
     - B1 adds ``CONTROL.FREEZE`` at 0x04, which holds the counters, and ID
       0x434C0101. A0 and B0 keep 0x04 reserved and ID 0x434C0100.
     - B1 bench; B1's equivalence with its RTL in sign-off
   * - M1
     - Two new nets had swapped names: the ERROR-read term was called its
       inverse.
     - low
     - Renamed (``b1_read_error``, ``b1_read_none``).
     - ``eco/b1_patch.tsv``
   * - M2
     - The trial left about 40 pins over B0's 90 ps transition limit, on new
       nets and on B0 nets that had grown, and the script did not fail.
     - high
     - M3 to M6, and the script now fails when a changed net passes 88.2 ps
       on the router's extraction, or a pin misses a limit that B0 met.
     - ECO log; sign-off's ``electrical``
   * - M3
     - The read decode tapped the AXI address input buffers at the north
       pins, whose nets grew from 0.5 to 130 um.
     - high
     - It taps the buffered copies of address bits 2 and 3 near the register
       slave, driven by a BUFx5 and a BUFx10.
     - ECO log
   * - M4
     - The ``FREEZE`` flop's QN drove 63 um to three clusters at 166 ps.
     - high
     - The flop's own cluster's BUFx4 drives the read decode and the counters.
     - ECO log
   * - M5
     - The counters' shared enable (a NAND2xp5 on 25 um to four AND2s), the
       held strobe and the read-data gate's new input were over the limit.
     - high
     - A BUFx4 drives the enable and another the read-data gate; the strobe
       and the register reset come from their buffered copies.
     - ECO log
   * - M6
     - Cells were taken one by one from the nearest cluster of each kind, so
       the ``FREEZE`` logic spread over three clusters, against the
       specification's nearest cluster that holds the kinds needed.
     - medium
     - Cells are taken by group, each group from the nearest cluster that
       holds all its kinds (write logic c40, read decode c15, read merge c16,
       counters c09, c08, c15 and c10).
     - ECO log
   * - M7
     - The whole ``reg_clk`` leaf that gains the ``FREEZE`` flop is routed
       again (39 to 56 um of wire).
     - low
     - Kept: the router routes a changed net whole. The leaf's latency rises
       about 1 ps and its worst hold at FF goes from 5.1 to 5.0 ps on the
       router's extraction, both printed by the script.
     - ECO log; sign-off's ``clocks`` and hold
   * - M8
     - The leaf is chosen by distance alone, and the log did not show its
       load or hold.
     - low
     - The log prints every ``reg_clk`` leaf's latency, setup and hold in B0
       and the chosen leaf's in B1.
     - ECO log
   * - M9
     - Timing was read with the transition misses still in.
     - medium
     - Read again after M2 to M6: worst setup and hold equal B0's on the
       router's extraction.
     - ECO log; sign-off
   * - M10
     - In scan capture ``FREEZE`` is not 0 by itself: it is clocked in every
       shift cycle from scan cells, and an unknown value there takes the
       counters' 128 flops out of coverage.
     - medium
     - The specification now says how an ATPG tool sets it (a pattern with 1
       in the register reset's flop) and what scan cannot cover.
     - specification ("Outside the scan chains"); not run, since the project
       has no ATPG flow
   * - M11
     - The reference names the register ``u_reg_block.freeze`` and the layout
       a spare flop holding its complement; the frozen check's exception
       names the flop by hand.
     - medium
     - Sign-off's equivalence is the judge. The exception names the one flop
       that the ECO takes, and ``check-b1`` lists it.
     - sign-off's ``equiv`` and ``frozen``
   * - M12
     - 49 nets were routed again whole, among them B0 nets that only gained a
       load.
     - low
     - Buffered copies are tapped where they exist. The nets changed and the
       masks that differ are listed by ``check-b1``.
     - ``make check-b1``
   * - M13
     - Software that writes ``CONTROL`` on A0 or B0 gets no freeze, and
       events while frozen are lost.
     - low
     - The integration notes tell software to read ``ID`` first.
     - integration notes

1.25 GHz grade findings
-----------------------

The plan of the 1.25 GHz grade (specification, "1.25 GHz grade") was read once
by a review that had no part in it, given the requirements, the grade's job
and limits, and the specification. The grade's synthesis and its floorplan
in A0's outline had run before the reading, to size the plan, and a first
placement had been started and stopped unfinished. The first layout of the
grade was built after the plan was changed for every finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The SRAM inputs have +26.1 ps at 800 ps on A0's layout, and transition
       repair at 90 ps once cost them 30 ps, which would leave -3.9 ps. Repair
       on the extracted wires has no setup repair behind it.
     - high
     - The clock tree, global route and final stages print the worst slack
       into the SRAM inputs, and a miss left there would be mended by an ECO
       stage on the routed database. The repair on the extracted wires
       touched no cell, and the SRAM inputs kept +58.8 ps, so none was needed.
     - run record "1.25 GHz grade, first layouts"; sign-off ``slack``
   * - G2
     - If the locked testbench kept B1's 888.9 ps, the throughput figure
       could not pass 281.25 M flits/s against the goal of 312, and the power
       activity would be 10% low.
     - high
     - The bench takes its period from the design description (800 ps) and
       derives ``reg_clk``; the grade's bench was run on B1's RTL before any
       layout.
     - sign-off ``bench`` and ``goals`` of ``cxl_link-fast``
   * - G3
     - Reading A0's constraints after the grade's period could restore A0's
       period, and editing them could change A0's, B0's and B1's netlists.
     - medium
     - A0's file sets its period only where none is set, ``reg_clk`` follows
       it, and the three netlists and A0's layout were rebuilt and compared
       byte for byte.
     - rebuild of A0, B0 and B1 (run record of the grade's first layout);
       sign-off ``clocks``
   * - G4
     - Scaling only the cells' power gives 1.93% of drop on VDD, near a 1.95%
       trigger, and VSS was not projected. Denser straps take tracks.
     - medium
     - Both rails projected (about 1.9% and 1.7%), the first layout measured
       with sign-off's drop analysis, and the fall-back (M5 straps at half the
       pitch, about 6% more of the M5 tracks) stated.
     - sign-off ``ir`` of ``cxl_link-fast``
   * - G5
     - "Abstract equal to A0's" was not defined, and a new layout changes any
       obstruction that follows its shapes.
     - medium
     - The abstract blocks each used routing and cut layer whole, so it holds
       outline, pins and whole-layer obstructions; the Vt implant layers,
       which follow the cells' Vt mix, are left out. Sign-off's frozen check holds ports,
       pins, pin order and outline to A0's.
     - ``make check-views``; sign-off ``frozen`` of ``cxl_link-fast``
   * - G6
     - ``tl_tx_valid`` and ``tl_tx_slot_valid`` miss setup by 14.3 ps and have
       a 0 ps minimum budget, so setup and hold repair work on the same paths,
       whose capture registers are not port registers.
     - medium
     - Each repair stage repairs setup and then hold over both modes, and the
       run records give both slacks of these endpoints.
     - run records of the grade's layouts
   * - G7
     - The port paths on ``reg_clk`` lose 177.8 ps, not 88.9, and the table
       left out the west outputs, AXI4-Lite and the north inputs.
     - low
     - The specification gives every port group's share at both periods.
     - specification
   * - G8
     - The coverage given back by a scan ``FREEZE`` left out the counters'
       clock-gate enables, and no run measures it.
     - low
     - Named, and stated as not measured, since the project has no ATPG flow.
     - specification; not run
   * - G9
     - Utilization had no tolerance, SLVT no share by path group, the hold
       share no derivation, the SRAM rows no mark as estimates, and an RTL
       change no file list or review row.
     - low
     - Each added to the specification or the run records.
     - specification; run records
