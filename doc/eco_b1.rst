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
write     c40     10    decode of a write to 0x04 with strobe 0, the next state
                        with the register reset, the ``FREEZE`` flop on
                        ``clknet_leaf_0_reg_clk``, and a BUFx4 for its output
read      c15     5     read decode of ``ID`` and ``CONTROL`` for data bit 0
error     c16     3     merge into the read-data gate of bit 0, with a BUFx4
counters  c09     4     ``FREEZE`` into the link domain, the shared enable
                        (not frozen, or the link reset) and its BUFx4, and the
                        ``TX_FLITS`` gate enable
counters  c08,    3     the gate enables of ``RX_FLITS``, ``CRC_ERRORS`` and
          c15,          ``REPLAYS``
          c10
========= ======= ===== ========================================================

25 spares are taken in 6 clusters and 679 stay unused. Six pins of existing
cells move to new nets: the enable of each counter's clock gate, and both OR
inputs of ``u_reg_block._0392_``, the gate that forms read-data bit 0. The
``FREEZE`` flop keeps SE and SI tied, so it is outside the scan chains.
``build/b1/b1_spares.tsv`` and ``b1_pins_moved.tsv`` list every spare and pin
with its nets, and both are in the hand-off folder. The script routed 51 nets
again (25 new, 26 of B0's), and sign-off counts 55 nets whose wires differ
from B0's, since the router also shifted a few neighbours. Twelve masks differ
from B0's: V1 to V6 and M2 to M7. The base layers, M1 and V0 are unchanged.

The freeze register and its next-state gates are the change's own test cost.
Scan cannot hold ``FREEZE`` at 1 or capture its next state, so the stuck-at
faults of the 25 cells' pins, 144 at most, are left to the functional test
through the AXI4-Lite port, as the specification ("Outside the scan chains")
explains.

Result
------

Sign-off's figures in ps, B0 from release 1.1's run and B1 from the run
"B1 on B0" (``runs/b1-first.rst``), both at B0's limits.

============================== ======= ============ ============
figure                         limit   B0           B1
============================== ======= ============ ============
setup slack, func SS           0       +70.6        +70.4
hold slack, func FF            0       +3.2         +3.2
worst data transition, SS      90      85.1         85.1
cells added, removed, resized  0       (B0's ECO)   0, 0, 0, 0
or moved against B0
static drop, worst rail        2%      1.69%        1.69%
power, workload run                    161.69 mW    161.70 mW
============================== ======= ============ ============

``make check-b1`` holds B1's setup within 10 ps of B0's (0.2 ps below) and
found no base-layer difference. The leaf that took the ``FREEZE`` flop went
from 26 to 27 sinks, and its latency rose by about 1 ps on the router's
extraction.

What was not run
----------------

No ATPG was run, so the coverage cost above is counted from the cells, not
measured. The bench checks the edge at which a write of ``FREEZE`` acts only
to within 12 ``clk`` cycles (verification notes, known misses). The plan of
the change was read by an outside review after the script's first trial runs,
not before them, and its findings are in the design review (M1 to M13).
