B0 ECO note
===========

B0 is the next stepping of ``cxl_link``. It takes up the foundry's revised
fast-corner and aging guidance, which raises the hold uncertainty from 5 ps to
10 ps and lowers the data transition limit from 120 ps to 90 ps. Every other
target is A0's. B0 is a script (``eco/b0.tcl``, ``make b0``) on A0's routed
database, so A0's RTL, constraints and flow stay as they are. The clock tree,
macros, pins, outline and function are frozen, and at most 3% of A0's 68,096
standard cells (2,042) may be added, resized or moved. B0 also carries the
spare cells for a later metal-only fix, because it is the stepping that still
changes base layers.

What the script does
--------------------

It times A0 at B0's limits on sign-off's own parasitics, where 24 nets have a
pin over 85.5 ps and hold already meets its 10 ps. Each of those nets is
repaired on its own: the driver sized up within its family, or else one buffer
halfway to the loads over the limit, whichever leaves the best setup slack
through the net, and never below A0's worst slack. Hold and setup repair then
act only on ends that miss (none did). The script adds 44 clusters of 16 spare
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
added     712   704 spare cells and 8 transition buffers, no hold buffer
resized   16    drivers of repaired nets, sized up
moved     13    of the resized drivers, moved by legalisation
removed   0
touched   728   1.07% of A0's 68,096 standard cells (the bar is 3%)
========= ===== ==========================================================

Result
------

Sign-off's figures in the release run "Release 1.1", in ps, A0 at its own
limits and B0 at B0's.

============================== ======= ============ ============ ============
figure                         limit   A0           B0, 1.0      B0, 1.1
============================== ======= ============ ============ ============
setup slack, func SS           0       +70.5        +38.2        +70.6
hold slack, func FF            0       +8.2 (5 ps)  +3.2         +3.2
worst data transition, SS      90      103.9 (120)  85.1         85.1
SLVT share of cells            25%     5.3%         5.3%         5.2%
hold buffers' share of area    10%     4.4%         4.4%         4.4%
static drop, worst rail        2%      1.69%        1.69%        1.69%
============================== ======= ============ ============ ============

B0's worst setup slack is now 0.1 ps above A0's, where ``make check-b0``
allows 10 ps below, because no repair sized a driver down or lengthened a
chain on a path near A0's worst.

What was run
------------

In the release run, ``make release`` built A0 and then B0 from a fresh clone
and gave SIGNOFF PASS for both, B0 at its own limits with the spares listed as
an exception of the frozen check, and both passed ``signoff run --release`` on
that build. ``make checks-b0`` passed B0's scan shift (spares outside the
chains), its reset check, the touched cells, SLVT, hold buffers, macros,
port-register skew, setup against A0's, and the spare cells by cluster. The
trials that led to the script are in the run record "B0 repair by net, and
spare cells".
