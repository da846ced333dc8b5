Release 1.2
===========

Release 1.2 is built from commit 96d1e6f. It adds B1, the first metal
revision of B0's base layers, which wires the counter freeze (``CONTROL`` at
0x04, ``ID`` 0x434C0101) from B0's spare cells (run record "B1 on B0"). A0 and
B0 are built as in release 1.1, and the GDS merge now fails on a standard cell
without a layout.

A fresh clone of that commit, made beside the locked limits so that the lock
check compares them, with an empty ``build/``, ran ``make release``. That
target runs ``make signoff`` (A0 from the RTL to GDS with its full sign-off,
``--record`` and checks; the B0 ECO with its sign-off and checks; then the B1
ECO on B0's routed database, B1's RTL resynthesized, B1's sign-off and
``make checks-b1``), then ``make views``, ``make check-views`` and ``make
readback`` for all three revisions, and last ``signoff run --release`` on the
three configurations side by side on the same build. Nothing was carried over
from earlier builds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   failed checks: none
   SIGNOFF PASS cxl_link-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed B0 checks: none
   SIGNOFF PASS cxl_link-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === check-scan (B1)
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   === check-reset (B1)
   RESET X PASS
   === check-b1 (B1)
   pass setup_vs_b0_ps: 0.2, at most 10 (B1's worst setup slack in func mode at SS below B0's, 70.4 ps against 70.6 ps)
   pass cells_changed: 0, at most 0 (components added, removed, resized or moved against B0)
   masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   pass base_layers_changed: 0, at most 0 (layers other than M1 to M9 and V0 to V9 whose shapes differ from B0's)
   b1: all met
   failed B1 checks: none
   check_views: PASS a0, manifest of commit 96d1e6f
   check_views: PASS b0, manifest of commit 96d1e6f, eco_b0.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal a0's
   check_views: PASS b1, manifest of commit 96d1e6f, eco_b1.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal b0's
   readback: PASS A0, 4 runs within the tolerance
   readback: PASS B0, 4 runs within the tolerance
   readback: PASS B1, 4 runs within the tolerance

and then, with ``--release`` on the same build:

.. code-block:: text

   SIGNOFF PASS cxl_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cxl_link-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxl_link-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A0's and B0's final DEFs are byte for byte release 1.1's, and the recorded
sign-off left their rows of ``runs/signoff.csv`` unchanged, so every figure
of A0 and B0 equals release 1.1's. B1's DEF is byte for byte that of the run
"B1 on B0", and its rows are new in the file. Synthesis, placement and routing
to GDS took 5 minutes, A0's sign-off 41, B0's ECO and GDS 5 and its sign-off
33, B1's ECO, resynthesis and GDS 2 and its sign-off 31, so ``make signoff``
took 118 minutes with the checks, and the views, their check and the read-back
2 more.
The three release runs took 55 minutes side by side at 4 threads each, and
``make release`` 175 minutes in all.

Figures
-------

=================================== ================ ================ ================
figure                              A0               B0               B1
=================================== ================ ================ ================
setup slack, func SS                +70.5 ps         +70.6 ps         +70.4 ps
hold slack, FF                      +8.2 ps (5 ps)   +3.2 ps (10 ps)  +3.2 ps (10 ps)
worst data transition, SS           103.9 ps (120)   85.1 ps (90)     85.1 ps (90)
power, workload                     161.7 mW         161.7 mW         161.7 mW
drop VDD / VSS                      1.69 / 1.48%     1.69 / 1.48%     1.69 / 1.48%
standard cells                      68,096           68,808           68,808
cells changed against the start     n/a              728 (1.07%)      0
spare cells in use                  none             none             25 of 704
masks changed against the start     n/a              all              12 (V1 to V6,
                                                                      M2 to M7)
=================================== ================ ================ ================

Worst paths of B1
-----------------

B1's worst paths are B0's. Setup at func SS is the half-cycle write data from
``u_retry_buffer.slice_data[353]`` into ``g_bank[0].g_slice[2]``'s SRAM at
+70.4 ps (B0 +70.6 ps). The path and its cells are B0's; its clock
reconvergence credit is 0.2 ps smaller, and the ``clk`` input's net reads
0.3 fF lighter on sign-off's extraction. Which wire of the change moved that
net's capacitance was not traced. Hold at func FF is the scan hop from
``u_tx_staging.entry_slot[1669]`` to ``entry_slot[1028]`` at +3.2 ps, as in
B0. On the router's extraction in the ECO's log, the worst setup slack through
any cell of the change is +257.5 ps at func SS (the read-data merge of bit 0,
from the AXI read address), and the worst hold slack +44.6 ps at func FF (the
``FREEZE`` register's next state). The ``reg_clk`` leaf that took the
``FREEZE`` flop keeps its worst hold at +5.0 ps at FF (B0 +5.1 ps), with its
latency about 1 ps later.

What was not run
----------------

No ATPG was run for B1, so the coverage cost of its non-scan ``FREEZE``
register is counted from the change's cells (144 stuck-at faults at most),
not measured. The bench checks the edge at which a ``FREEZE`` write acts only
to within 12 ``clk`` cycles. The plan of the change was read by an outside
review after the script's first trial runs, not before them. The release runs
repeated the full checks but not the flow, so their figures are of the same
build. Releases 1.0 and 1.1 were not built again; built beside the locked
limits as they now stand, their lock check fails, because the lock holds B1's
limits file, which their commits lack (seen on a clone of e5c4502).
