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
database, without macros, taps and fillers (68,096 cells, so the bar is
2,042). The check of B0 (``make check-b0``) reads both final DEFs and matches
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

A0 is the layout final-n. Timed at B0's limits, it already meets hold (+3.2
ps at FF) but has 15 pins over 90 ps at SS, the worst 103.9 ps. The ECO
touched 45 cells:

========= ===== ==========================================================
kind      cells what
========= ===== ==========================================================
added     26    transition buffers, no hold buffer
resized   19    buffers and inverters of the repaired nets
moved     0
removed   0
touched   45    0.07% of A0's 68,096 standard cells (the bar is 3%)
========= ===== ==========================================================

Both columns below are sign-off's figures at B0's limits, in ps. The first is
A0 judged with ``-D layout=build/flow``.

============================== ======= ===================== ==================
figure                         limit   A0 at B0's limits     B0
============================== ======= ===================== ==================
setup slack, func SS           0       +70.5                 +38.2
hold slack, FF                 0       +3.2                  +3.2
hold slack, TT                 0       +9.0                  +9.0
hold slack, SS                 0       +14.2                 +14.2
worst data transition, SS      90      103.9 (15 pins over)  85.1
SLVT share of cells            25%     5.3%                  5.3%
static drop, worst rail        2%      1.69%                 1.69%
============================== ======= ===================== ==================

Setup fell by 32 ps because the transition repair put two small buffers on
the write data of one SRAM and sized its driver down, on a path that has half
a cycle from its falling-edge register.

What was run
------------

In the release run, ``make release`` built A0 and then B0 from a fresh clone
and gave SIGNOFF PASS for both, B0 at its own limits, and both passed
``signoff run --release`` on that build (the run record "Release 1.0").
``make checks-b0`` passed B0's scan shift, its reset check and its comparison
with A0 (45 cells touched, SLVT on 5.28% of cells, no macro moved or turned,
port-register skew within its window). A0 at B0's limits was judged by a
partial run (slack and electrical) on the same layout built in another
checkout. The latency check reads A0's sign-off run and was not run on B0.
The trials that led to the script are in the run record "First B0 ECO".
