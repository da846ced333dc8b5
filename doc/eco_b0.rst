B0 hold and transition ECO
==========================

B0 is the next stepping of ``cxl_link``. It takes up the foundry's revised
fast-corner and aging guidance, which raises the hold uncertainty from 5 ps to
10 ps in every mode and at every corner, and lowers the data transition limit
from 120 ps to 90 ps. Every other target is A0's: 27 ps of setup uncertainty,
the port budgets, SLVT on at most 25% of cells, hold buffers on at most 10% of
standard-cell area, 2% of static drop on each rail, routing on M1 to M7 and
the outline.

B0 is a script on A0's routed database, so A0's RTL, constraints and flow stay
as they are and make still rebuilds A0 first. The clock tree, macros, pins,
outline and function are frozen, and at most 3% of A0's standard cells may be
added, resized or moved. We count against the standard cells of A0's final
database, without macros, taps and fillers (69,964 cells, so the bar is
2,098). The check of B0 (``make check-b0``) reads both final DEFs and matches
cells by instance name. A cell counts once, as added, as removed, as resized
when its master differs (a threshold-voltage swap included), or as moved when
its place or orientation differs. Decap cells are left out as well, and
neither layout has any.

How it is made
--------------

``make b0`` runs ``eco/b0.tcl`` on A0's ``6_final.odb`` and writes B0's
database, DEF, netlist, SPEF and GDS to ``build/b0/``. Both modes read A0's
constraints and then ``constraints/cxl_link_b0.sdc``, which sets the two new
figures. The script times A0 on sign-off's own parasitics, repairs transitions
to 85.5 ps, then repairs hold only at the ends under 3 ps of slack, locks every
cell that the repairs left alone while the new and changed cells are
legalised, and routes again only the nets of those cells. It then writes
``build/b0/b0_cells.tsv``, one row for each touched cell. The sign-off
configuration ``signoff/cxl_link_b0.toml`` judges B0 at B0's limits, with a
``[frozen]`` table that starts from A0's final DEF and an equivalence check
against A0's final netlist, scan chains included.

Result on A0
------------

A0 is the layout final-i. Timed at B0's limits, it already meets hold (+2.3
ps at FF) but has three pins over 90 ps, the worst 105.4 ps at a transition
buffer of a wide select. The ECO touched 30 cells:

========= ===== ==========================================================
kind      cells what
========= ===== ==========================================================
added     20    18 transition buffers, 2 hold buffers
resized   9     buffers and inverters of the repaired nets, one AO21
moved     2     one of them also resized
removed   0
touched   30    0.04% of A0's 69,964 standard cells (the bar is 3%)
========= ===== ==========================================================

Both columns below are sign-off's figures at B0's limits, in ps. The first is
A0 judged with ``-D layout=build/flow``.

============================== ======= ===================== ==================
figure                         limit   A0 at B0's limits     B0
============================== ======= ===================== ==================
setup slack, func SS           0       +54.8                 +52.6
hold slack, FF                 0       +2.3                  +3.2
hold slack, TT                 0       +9.1                  +9.5
hold slack, SS                 0       +14.3                 +14.3
worst data transition, SS      90      105.4 (3 pins over)   85.0
SLVT cells                     25%     472 (0.7%)            472 (0.7%)
============================== ======= ===================== ==================

What was run
------------

In one clean rebuild, ``make signoff`` built A0 and then B0 from a fresh clone
and gave SIGNOFF PASS for both, B0 at its own limits (the run record "Clean
rebuilds of A0 and B0"). A0 at B0's limits was judged by a partial run
(slack and electrical). Run later on the build of that rebuild, without
rebuilding any stage, ``make checks-b0`` passed B0's scan shift, its reset
check and its comparison with A0 (30 cells touched, SLVT on
0.67% of cells, hold buffers on 4.99% of cell area, no macro moved or turned,
and at most 18.8 ps of port-register skew at SS). The latency check reads A0's
sign-off run and was not run on B0. The earlier B0 on final-f
touched five cells, and the run record "First B0 ECO" has the trials that led
to the script.
