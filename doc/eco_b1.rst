B1 ECO note
===========

B1 is the first metal revision of B0's base layers. It adds one register for
software, ``CONTROL`` at 0x04 with bit 0 ``FREEZE``, which holds
``TX_FLITS``, ``RX_FLITS``, ``CRC_ERRORS`` and ``REPLAYS`` while it is 1, so
that the four counters can be read from one instant. ``ID`` reads 0x434C0101.
The interface description gives the register's timing, and the specification
("B1 stepping") gives the reason for this change after RTL freeze. B1 keeps
B0's limits, pins, outline, clock tree and every cell of B0, fill included.

What changed
------------

The change is wired from B0's spare cells by a script on B0's routed database
(``eco/b1.tcl``, ``make b1``), from the table in ``eco/b1_patch.tsv``. Each
group of cells comes from the nearest cluster that holds all its kinds.

========= ======= ===== ========================================================
group     cluster cells what they do
========= ======= ===== ========================================================
strobe    c18     1     a BUFx4 that repeats byte 0's strobe toward the write
                        decode, which reached 99 ps when tapped 40 um away
write     c16     9     decode of a write to 0x04 with strobe 0, the next state
                        with the register reset, and a BUFx4 for the
                        ``FREEZE`` output
register  c40     1     the ``FREEZE`` flop on ``clknet_leaf_0_reg_clk``
read      c18     5     read decode of ``ID`` and ``CONTROL`` for data bit 0
error     c19     3     merge into the ``ERROR`` term of read-data bit 0, with a
                        BUFx4
counters  c41     4     ``FREEZE`` into the link domain, the shared enable
                        (not frozen, or the link reset) and its BUFx4, and the
                        ``TX_FLITS`` gate enable
counters  c18,    3     the gate enables of ``RX_FLITS`` (AND2), ``CRC_ERRORS``
          c19,          (AND2) and ``REPLAYS`` (an AO22 with both terms alike,
          c18           since the nearest free AND2 stood 22 um away)
========= ======= ===== ========================================================

26 spares are taken in 5 clusters and 678 stay unused. Seven pins of existing
cells move to new nets: the enable of each counter's clock gate, and the three
OR inputs of the ``ERROR`` term of read-data bit 0 (``u_reg_block._0377_``).
The ``FREEZE`` flop is ``spare_c40_flop_rise_0``, the one spare flop that
B1's frozen check lets join the clock tree, and it keeps SE and SI tied, so it
is outside the scan chains. ``build/b1/b1_spares.tsv`` and
``b1_pins_moved.tsv`` list every spare and pin with its nets, and both are in
the hand-off folder. The script routed 51 nets again. Twelve masks differ from
B0's: V1 to V6 and M2 to M7. The base layers, M1 and V0 are unchanged.

The patch names B0's nets as synthesis and the layout's repairs named them.
The synthesized names follow the RTL, and the repairs' names (such as
``net117345``, byte 0's strobe after its buffer) follow A0's layout, so the
patch is derived again whenever either changes. The header of
``eco/b1_patch.tsv`` says what each tapped net carries.

The freeze register and its next-state gates are the change's own test cost.
Scan cannot hold ``FREEZE`` at 1 or capture its next state, so the stuck-at
faults of the 26 cells' pins, 152 at most, are left to the functional test
through the AXI4-Lite port, as the specification ("Outside the scan chains")
explains.

Result
------

Sign-off's figures in ps from the record runs of the mended RTL, both at B0's
limits (run record "RTL mends and the drop at SS").

============================== ======= ============ ============
figure                         limit   B0           B1
============================== ======= ============ ============
setup slack, func SS           0       +44.3        +44.5
hold slack, func FF            0       +3.5         +3.5
worst data transition, SS      90      85.1         85.2
cells added, removed, resized  0       (B0's ECO)   0, 0, 0, 0
or moved against B0
static drop at SS, worst rail  2%      1.76%        1.76%
power at SS, workload run              150.53 mW    150.53 mW
============================== ======= ============ ============

``make check-b1`` holds B1's setup within 10 ps of B0's (0.2 ps above it)
and found no base-layer difference. The leaf that took the ``FREEZE`` flop
gained one sink.

What was not run
----------------

No ATPG was run, so the coverage cost above is counted from the cells, not
measured. The bench checks the edge at which a write of ``FREEZE`` acts only
to within 12 ``clk`` cycles (verification notes, known misses). The plan of
the change was read by an outside review after the script's first trial runs,
not before them, and its findings are in the design review (M1 to M13).
