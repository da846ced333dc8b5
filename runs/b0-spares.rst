B0 repair by net, and spare cells
=================================

On release 1.0, B0's worst setup slack at func SS was +38.2 ps against A0's
+70.5 ps. The stock transition repair had sized the BUFx6f that drives the
write data of ``slice_data[160]`` down to a BUFx2 and put two BUFx2 behind it,
on a half-cycle path into an SRAM. The ECO script now repairs each net over
the limit on its own (specification, "Transition repair"), and adds the spare
cells (specification, "Spare cells"). Five trial runs of the script on the A0
layout of release 1.0 (final-n) decided the rules, and sign-off runs of some
checks judged them. Every trial took about a minute.

Timed on sign-off's parasitics, A0 has 24 nets with a pin over 85.5 ps, 8 of
them in the ``scan_en`` tree, which the script finds with ``scan_en`` free:

.. code-block:: text

   b0: A0's worst setup slack 67.8 ps, the floor of every repair
   b0: 24 nets over 85.5 ps on sign-off's parasitics,  8 of them in the scan_en tree

Trials
------

Trial 1 timed every candidate, sizes included, on placement estimates of all
nets. Those read the long wires along the band's north edge far too fast
(``net98956``, the register slave's north input, 56 ps where sign-off reads 86
ps), so several larger drivers were taken that loaded their own input nets
beyond the limit. The router's extraction of the result showed ten pins over
90 ps, the worst 98.5 ps at ``u_tx_egress._5005_/B1``, none of them on the
repaired nets.

Trial 2 times the sizes on sign-off's parasitics, with the pins of the nets
into the driver counted too, and only the buffers on estimates. Sixteen nets
took a larger driver and eight took a buffer (the four flops' nets and four
long wires for which no size fitted), and the router's extraction showed no new
pin over the limit.

Trial 3 added the 704 spare cells. Sign-off's checks of some items on it:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed
           fail clock_tree: 132 changes: spare_c00_flop_fall_0 (added), ...
           fail logic: 132 changes: spare_c00_flop_fall_0 (added), ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew105252/A 0.09885 ns (at most 0.09)
   PASS  equiv, rtl, structure, placement, routing, slack, constrained

The frozen check counts every added flop against the clock tree and the logic,
so the B0 configuration lists the spares as an exception with its reason. The
electrical miss is on the net of ``load_slew105251``, which was sized from
BUFx5 to BUFx6f in place and read 87.9 ps on A0's route. The ECO routed the net
again on M2 to M4, where the flow had used M5 to M7. The same trial also
inserted one hold buffer, because the hold repair ran after the buffer phase
had replaced sign-off's parasitics with estimates.

Trial 4 moved hold and setup repair ahead of the buffer phase, which then found
no hold miss, as in release 1.0. Trial 5 gave the incremental router the flow's
own routing layers and track share (M2 to M7, 25% held back), and the net took
M5 and M6 again. Sign-off's checks of the items that the spares or the repairs
could touch then passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 132 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.070618 hold_slack_ns=0.003221

Results
-------

Sign-off's figures at B0's limits (trial 5 for the partial run of slack,
electrical, clocks, constrained and frozen). Release 1.1 repeats them from a
clean rebuild (run record "Release 1.1").

================================= ================ ===================
figure                            B0, release 1.0  B0, trial 5
================================= ================ ===================
setup slack, func SS              +38.2 ps         +70.6 ps
hold slack, func FF               +3.2 ps          +3.2 ps
hold buffers added                0                0
cells added, resized, moved       26, 19, 0        712, 16, 13
cells touched                     45 (0.07%)       728 (1.07%)
of them spare cells               none             704 in 44 clusters
SLVT share of cells               5.3%             5.2%
================================= ================ ===================

The router's own timing gave 66.8 ps against A0's 67.8 ps on its extraction in
every trial. With the spares in, ``make check-b0`` passed its spare checks on
trial 3 (704 cells, no fault). Not run on the trials: the bench on the final
netlist, DRC, LVS, power and drop, which the clean rebuild runs.
