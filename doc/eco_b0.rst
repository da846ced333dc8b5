B0 hold and transition ECO
==========================

B0 is the next stepping of ``cxl_link``. It takes up the foundry's revised
fast-corner and aging guidance, which raises the hold uncertainty from 5 ps to
10 ps in every mode and at every corner, and lowers the data transition limit
from 120 ps to 90 ps. Every other target is A0's: 27 ps of setup uncertainty,
the port budgets, SLVT on at most 25% of cells, hold buffers on at most 10% of
standard-cell area, 2% of static drop on each rail and routing on M1 to M7.

B0 is a script on A0's routed database, so A0's RTL, constraints and flow stay
as they are and make still rebuilds A0. The clock tree, macros, pins, outline
and function are frozen, and at most 3% of A0's standard cells may be added,
resized or moved. We count against the standard cells of A0's final database,
without macros, taps and fillers (67,750 cells, so the bar is 2,032).

Constraints
-----------

Both modes read A0's own constraints first and then
``constraints/cxl_link_b0.sdc``, which sets the 10 ps of hold uncertainty on
every clock and the 90 ps limit on the design and on its outputs. A0's files
are not edited, so A0 reads exactly what it read before, and the content
stamps of A0's synthesis and layout stages do not change.

The sign-off configuration ``signoff/cxl_link_b0.toml`` has its own limits,
which are A0's with only these two figures changed. Its ``[frozen]`` table
starts from A0's final DEF and keeps the ports, the clock tree, the pins and
their order, the outline and the logic. Its reference netlist is A0's final
netlist, so the equivalence check proves B0 against A0 with the scan chains
included. The variable ``layout`` selects the layout that is judged, and
``-D layout=build/flow`` times A0 itself at B0's limits.

The ECO script
--------------

``make b0`` runs ``eco/b0.tcl`` on A0's ``6_final.odb`` and writes B0's
database, DEF, netlist, SPEF and GDS to ``build/b0/``. The script runs these
steps:

1. Read A0's database with both modes at the slow and fast corners, and B0's
   constraints on top.
2. Read A0's parasitics as sign-off extracts them. Make gets them from a
   parasitics-only sign-off run of A0 in ``build/b0/a0_signoff/``. The router's
   own extraction puts the same capacitance on a net but spreads it evenly
   along the wire, and it read the north port nets up to 25 ps faster than
   sign-off does, which hid their misses.
3. Remove the fillers and open an incremental global route.
4. Keep input port nets that are within 5% of the limit out of the repairs
   (see below).
5. Repair transitions with a margin of 5% (85.5 ps), with ``scan_en`` freed as
   in the flow. Then repair hold at the ends that miss it, to 3 ps of slack,
   and check setup.
6. Lock every cell that the repairs left alone, legalise the new and changed
   cells, and unlock again.
7. Remove the wires of every net on a new, resized or moved cell and of the
   port nets, close the incremental global route, and route them in detail.
8. Where the router leaves markers, pad the cells at each marker by a site,
   legalise them alone and route their nets again, for up to three rounds.
   Any marker left fails the script.
9. Check antennas, fill, connect the supplies, and write the results.
10. Compare every standard cell with A0 and write ``build/b0/b0_cells.tsv``,
    one row for each added, removed, resized or moved cell, with the counts,
    the SLVT share and the hold-buffer share in the log.
11. Extract, and report slack, port-register skew and transitions.

The hold repair works only on ends that miss the margin. Without that
restriction it also pads ends that already meet it, and on the first trial it
inserted 1,394 buffers and resized 561 cells for two failing ends.

The north pins lie 88 um above the logic band, across the macro band, which
has no rows. An input port's wire to its first buffer therefore cannot be cut,
and the transition repair puts its buffer next to the port's own input buffer
at the edge of the band, where it only lengthens the wire. Such nets are kept
out of the repairs and routed again from the pin. A wider routing rule does not
help on this kit, because the router keeps wide rules at the minimum width
wherever the cuts below would have to be as wide as the metal.

Cells touched
-------------

On A0 final-f the ECO touched five cells. Two buffers repair transitions
on internal nets in ``u_tx_staging`` and ``u_crc_gen``, one XOR2 in
``u_crc_gen`` went from LVT to RVT in the same repair, and two hold buffers
mend the reset input ``reg_rst_n`` and one scan path in ``u_tx_staging``. The
counts below are sign-off's frozen figures, which agree with the script's own
comparison.

========= ===== ============================
kind      cells share of A0's 67,750 cells
========= ===== ============================
added     4     0.006%
resized   1     0.001%
moved     0     0
removed   0     0
touched   5     0.007% (the bar is 3%)
========= ===== ============================

Sign-off counted 13 nets routed again: the nets of the five cells and the three
north input port nets ``axi_awaddr[2]``, ``axi_wdata[4]`` and ``axi_wdata[6]``.
Neither A0's final DEF nor B0's holds an SLVT cell, and hold buffers take 3.9%
of B0's standard-cell area.

Timing
------

Both columns are sign-off's figures at B0's limits. The first is A0 judged with
``-D layout=build/flow``, the second is B0. Slack is in ps, and setup is the
functional mode at SS.

============================== ======= ===================== ==================
figure                         limit   A0 at B0's limits     B0
============================== ======= ===================== ==================
setup slack, SS                0       +47.8                 +47.8
hold slack, FF                 0       -1.6 (one end)        +3.4
hold slack, TT                 0       +4.2                  +7.7
hold slack, SS                 0       +14.9                 +14.9
worst data transition, SS      90 ps   90.5 ps, two pins     85.0 ps
                                       over
SLVT cells                     25%     0                     0
============================== ======= ===================== ==================

The one hold miss in A0 is the path from ``reg_rst_n`` to its first register,
and the two transitions over the limit are at the input buffers of
``axi_awaddr[2]`` and ``axi_wdata[6]``. In B0 the worst transition is on the
``scan_en`` tree (``scan_en_buffer_2_4/A``), at the repair's margin.

What was run and what was not
-----------------------------

B0 was built with ``make b0`` from A0 final-f, and a second run of
the script gave the same DEF and netlist. Sign-off then judged B0 at B0's
limits in three partial runs, each of which passed, and A0 in a fourth:

========================================= ==================================
checks                                    result
========================================= ==================================
frozen, equiv, structure                  passed (6, 6 and 7 items)
slack, electrical, corners, parasitics    passed (36, 13, 11 and 3 items)
placement, routing, grid, macros, power,  passed; static drop 1.59% on VDD
ir                                        at 162 mW
slack, electrical on A0                   failed as expected, see above
========================================= ==================================

The project's own scan shift simulation (16 chains, 12,970 bits) and the
four-state run after reset (no unknown in 23,858 output samples) both passed on
B0's netlist. The target measurement and the latency check were not run on B0,
since both read A0's layout and constraints.

A full sign-off run of B0 (``make signoff-b0``, without ``--record``) then
passed 29 checks, among them bench, gate simulation, mutants, DRC, LVS and
clocks, with 4 not applicable. It failed only ``record``, because
``runs/signoff.csv`` had no row for ``cxl_link-b0`` yet. The make target now
records by default, as A0's does. The recorded run that followed, ``make
signoff-b0`` on commit e2ac529, gave SIGNOFF PASS with 29 checks passed and
the same figures.

The run record "First B0 ECO" has the trials that led to this script.
