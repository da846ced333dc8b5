First B0 ECO
============

The ECO ran on the A0 layout final-f, whose route stage repairs transitions
once more after hold repair, and on the earlier layout final-e while the
script was written. Timed at B0's limits on sign-off's own parasitics, A0 has
one hold miss at the fast corner and two pins over 90 ps, both at the ends of
north input ports:

.. code-block:: text

   hold/func/FF: -0.001581 ns (at least 0), reg_rst_n to reg_rst_n_q$_DFF_P_/D; 1 of 24349 endpoints miss
   slew/func/SS: 2 pins over; worst input73034/A 0.0905 ns (at most 0.09), input73055/A 0.09002 ns (at most 0.09)

Setup is A0's, 47.8 ps at SS. The flow's own estimate of the exposure on
final-e (one hold end under 5 ps, one net between 90 and 120 ps) held for
hold, but sign-off found other nets over 90 ps than the flow did.

Router extraction against sign-off's
------------------------------------

The first script timed A0 on the router's own extraction, which showed five
pins over 90 ps on final-e, the worst ``rx_data[501]`` at 135.6 ps. Timed by the
same router on sign-off's parasitics of final-e, the list differed:
``rx_data[501]`` read 124.65 ps, against 124.54 ps in sign-off's own A0 run,
and the outputs ``axi_rdata[17]`` and ``axi_arready`` read 101.5 and 95.5 ps,
where the router's extraction gave 76 and 74 ps. Both extractions give the
``axi_rdata[17]`` net 17.6 to 17.8 fF and 1.8 kOhm, but sign-off's puts most of
the capacitance, couplings included, on two nodes of a six-segment network,
while the router's spreads it over 38 segments. The script now times A0 on
sign-off's parasitics, which make produces with a parasitics-only sign-off run
of A0. B0's constraints also set the 90 ps limit on the outputs themselves,
because the router's documentation says that it takes a limit on output ports
only from a setting on them.

Hold margin
-----------

With ``-hold_margin 3`` alone, the hold repair found two failing ends but
inserted 1,394 buffers and resized 561 cells, 3.08% of A0's standard cells,
because it also pads ends that meet the margin. ``-hold_missed_only`` limits it
to the failing ends, and the same two ends then took two buffers.

North input ports
-----------------

The north pins lie 88 um above the logic band, across the macro band, which
has no rows. On final-f the transition repair put a BUFx2 between
``axi_wdata[6]`` and its input buffer at the edge of the band. The router kept
the old wire and extended it to the new cell, and sign-off read 95.0 ps at its
input:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst load_slew91393/A 0.095 ns (at most 0.09)

A rule of twice the width and spacing on these nets was tried as well. The
router kept every segment at the minimum width (written as TAPER), because on
ASAP7 the cuts below a wide wire would have to be as wide as the metal.

The script now keeps input port nets within 5% of the limit out of the repairs
and routes them again from the pin. On final-f that was
``axi_awaddr[2]``, ``axi_wdata[4]`` and ``axi_wdata[6]``, and sign-off's
electrical check then passed all 13 items.

Trials
------

Each trial is the ECO script of its time on the A0 layout named, judged by
sign-off's timing checks at B0's limits.

===== ========== ============================== ======= ==============================
trial A0         change                         touched sign-off
===== ========== ============================== ======= ==============================
1     final-e    router extraction, hold        2,088   not judged
                 margin 3 ps
2     final-e    sign-off's parasitics, hold    17      slack passed, electrical
                 repair of missing ends only            failed (input73034/A 90.07 ps)
3     final-f    wide rule on three port nets   7       slack passed, electrical
                                                        failed (load_slew91393/A 95.0 ps)
4     final-f    port nets kept out of the      5       slack and electrical passed
                 repairs and routed again
===== ========== ============================== ======= ==============================

Result
------

``make b0`` then built B0 from final-f with the final script, and a
second run of the script gave the same DEF and netlist. The ECO log:

.. code-block:: text

   b0: 3 input port nets routed again: axi_awaddr[2] axi_wdata[4] axi_wdata[6]
   b0: 5 cells added, resized or moved by the repairs
   b0: 13 nets routed again
   b0: 0 markers after detailed routing
   b0: 4 added, 1 resized, 0 moved, 0 removed; 5 cells touched, 0.01% of A0's 67750 standard cells
   b0: SLVT 0 of 67754 cells (0.0%), hold buffers 3.9% of cell area

Sign-off at B0's limits, A0 judged with ``-D layout=build/flow``:

============================== ===================== ==================
figure                         A0                    B0
============================== ===================== ==================
setup slack, SS                +47.8 ps              +47.8 ps
hold slack, FF                 -1.6 ps (one end)     +3.4 ps
hold slack, TT                 +4.2 ps               +7.7 ps
worst data transition, SS      90.5 ps               85.0 ps
cells added, resized, moved    n/a                   4, 1, 0
nets routed again              n/a                   13
============================== ===================== ==================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        36 of 36 items passed, 651 s
   figures: period_ns=0.88889 setup_slack_ns=0.047781 hold_slack_ns=0.003368

The full sign-off run of B0 took 71 minutes beside other jobs and passed every
check but ``record``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 4263 s
   PASS  sdc          23 of 23 items passed, 4268 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cxl_link-b0: run once with --record, and commit it
   SIGNOFF FAIL cxl_link-b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

B0 is therefore not yet signed off. The run was made without ``--record``,
which ``make signoff-b0`` now passes, and the row for ``runs/signoff.csv``
comes with the next full run. B0's limits file is not in the locked set, so the
lock check notes that its limits are its own.
