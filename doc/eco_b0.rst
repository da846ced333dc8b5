B0 ECO note
===========

B0 is the next stepping of ``cxl_link``. It takes up the foundry's revised
fast-corner and aging guidance, which raises the hold uncertainty from 5 ps to
10 ps and lowers the data transition limit from 120 ps to 90 ps. Every other
target is A0's. B0 is a script (``eco/b0.tcl``, ``make b0``) on A0's routed
database, so A0's RTL, constraints and flow stay as they are. The clock tree,
macros, pins, outline and function are frozen, and at most 3% of A0's 68,054
standard cells (2,041) may be added, resized or moved. B0 also carries the
spare cells for a later metal-only fix, because it is the stepping that still
changes base layers.

What the script does
--------------------

It times A0 at B0's limits on sign-off's own parasitics, where 20 nets have a
pin over 85.5 ps and two hold ends lie within the 3 ps margin. Each of those nets is
repaired on its own: the driver sized up within its family, or else one buffer
halfway to the loads over the limit, whichever leaves the best setup slack
through the net, and never below A0's worst slack. Both are held to 85.5 ps,
because a resized driver is legalised elsewhere and its net routed again as
well. Hold and setup repair then act only on ends that miss. The script adds 44 clusters of 16 spare
cells inside the logic band, 6 um off the write-data paths, with every input
on the cluster's tie cell and every output open. The new and changed cells are
legalised with every other cell locked, and only their nets are routed again,
on the flow's layers. The specification ("B0 stepping") gives the rules, and
the script prints every net with its candidates and choice.

Touched cells are counted by ``make check-b0`` from both final DEFs, matched by
instance name. A cell counts once, as added, removed, resized (a threshold
swap included) or moved. Taps and fill are not counted.

========= ===== ==========================================================
kind      cells what
========= ===== ==========================================================
added     712   704 spare cells, 6 transition buffers and 2 hold buffers
resized   14    drivers of repaired nets, sized up
moved     16    moved by legalisation
removed   0
touched   742   1.09% of A0's 68,054 standard cells (the bar is 3%)
========= ===== ==========================================================

Result
------

Sign-off's figures in ps from the record runs of the mended RTL (run record
"RTL mends and the drop at SS"), A0 at its own limits and B0 at B0's.

============================== ======= ============ ============
figure                         limit   A0           B0
============================== ======= ============ ============
setup slack, func SS           0       +45.2        +44.3
hold slack, func FF            0       +7.9 (5 ps)  +3.5
worst data transition, SS      90      94.4 (120)   85.1
SLVT share of cells            25%     0%           0%
hold buffers' share of area    10%     3.8%         3.75%
static drop at SS, worst rail  2%      1.75%        1.76%
============================== ======= ============ ============

B0's worst setup slack is 0.8 ps below A0's, where ``make check-b0`` allows 10 ps, and two hold buffers went in on ends within the 3 ps margin.

What was run
------------

``make b0`` built B0 on A0's routed database in the working build, its full
sign-off (``signoff run --record``) gave SIGNOFF PASS (29 checks) at B0's limits, and
``make checks-b0`` passed B0's scan shift (spares outside the chains), its reset check, the touched cells, SLVT, hold buffers, macros, port-register skew, setup against A0's, and the spare cells by cluster. The trials that led to the script are
in the run record "B0 repair by net, and spare cells", and the changes made
for the mended RTL in "RTL mends and the drop at SS".
