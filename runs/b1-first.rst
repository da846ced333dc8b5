B1 on B0
========

B1 wires the counter freeze from B0's spare cells on B0's routed database of
release 1.1 (specification, "B1 stepping"). Three trial runs of the script
decided the plan in ``eco/b1_patch.tsv``, each about half a minute, and one
full sign-off judged the last of them. The working build held release 1.1's
A0 and B0, whose synthesized netlist the RTL with the define off reproduces
byte for byte.

Trials
------

Trial 1 merged ID and ``CONTROL`` into read-data bit 0 with an AO22 in front
of the gate's critical input. On the router's extraction that path lost 37 ps:

.. code-block:: text

   b1: slack func_ss    setup    57.6 ps  hold    13.4 ps
     1    2.9   53.1   76.6 1841.7 ^ spare_c15_ao22_0/Y (AO22x1_ASAP7_75t_R)

Trial 2 joined them on the gate's other side (the ERROR term), which left
B0's worst slacks as they were. A review of the plan then found about 40 pins
over the 90 ps limit (design review, M2 to M6): cells had been taken one by
one from the nearest cluster of each kind, the read decode tapped the AXI
input buffers at the north pins, and three long nets hung on weak drivers.

Trial 3, the layout judged here, takes each group from the nearest cluster
that holds all its kinds, taps buffered copies, and drives the long nets with
the clusters' BUFx4 cells. Tapping the inverted copy of ``held_address[2]``
(an INVx1) in place of the flop's own QN was tried and gave 116 ps, so the QN
stayed (86.1 ps, the worst of the changed nets).

.. code-block:: text

   b1: 25 spares taken, 6 pins moved, 51 nets changed
   b1: 0 markers after detailed routing
   b1: slack func_ss    setup    66.8 ps  hold    13.4 ps
   b1: slack func_ff    setup   198.2 ps  hold     3.4 ps
   b1: 0 changed nets over 88.2 ps; 0 pins over a limit that B0 met:
   b1: leaf clknet_leaf_0_reg_clk func_ff, 27 sinks, latency 134.2 to 135.5 ps, setup 613.0 ps, hold 5.0 ps

Sign-off
--------

``signoff run signoff/cxl_link_b1.toml -j 8``, without ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1494 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cxl_link-b1: run once with --record, and commit it
   SIGNOFF FAIL cxl_link-b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed. The row for ``cxl_link-b1`` is written by
the recorded sign-off of the release run. Setup +70.4 ps at func SS (B0
+70.6), hold +3.2 ps at FF, worst transition 85.1 ps, static drop 1.69%; the
worst setup path is B0's, a half-cycle write into an SRAM
(``u_retry_buffer.slice_data[353]`` to ``g_bank[0].g_slice[2]``). The frozen
check found 0 changes to base layers, ports, pins, pin order, outline and
clock tree, with the one allowed change of the clock tree (the ``FREEZE``
flop) used. ``make checks-b1`` then passed: scan shift along A0's chains,
the reset check, setup 0.2 ps below B0's, 25 spares in 6 clusters, 6 pins
moved as listed, no base-layer change, and twelve masks changed (V1 to V6, M2
to M7).

The script was run again after it learnt to write the list of changed nets.
Its DEF and netlist came out byte for byte the same, so the sign-off above
stands for that layout.
