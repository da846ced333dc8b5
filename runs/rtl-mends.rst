RTL mends and the drop at SS
============================

Four defects of the RTL were mended in one change, each with a test that
failed before its mend (verification notes, "Resets, cut flits, replays at
link-down and credit backlogs"):

- the register slave's three ready outputs are cleared from the first
  register of ``reg_rst_n``, one edge ahead of the rest of the slave, so no
  request is taken at the edge at which the register reset acts;
- a first beat that cuts a flit short is marked in the input register, never
  released, and fails its half, also in beat 2's place, where no CRC field
  fell in its lanes and its half 0 had passed;
- a replay start is counted from the packer's report and a due flag that only
  the link reset clears, so an initialization flit acting one or two cycles
  after the start no longer hides it from ``REPLAYS`` and ``ERROR`` bit 0;
- the credit-return counters are 12 bits wide, a header takes at most 255 of
  each kind, and the rest stays for the next.

Synthesis gave 50,543 cells (50,669 before), and the locked limits now judge
the static drop at SS. Every configuration was laid out again with the mended
RTL, and each layout change below was made after reading the run that needed
it.

A0's outline
------------

final-o, the first A0 on the mended RTL, grew the die from 177.66 by 266.49 to
178.2 by 267.3 um. The floorplan sized the core from the cell area at 52%, and
8,590 um2 at scan size needed a core of 177.12 um, one width step over the
frozen one. Every pin moved, and the grade, which keeps A0's outline, failed
sign-off's frozen check against it (``fail outline: 2 changes``). The
floorplan now keeps the frozen outline and only reports the width that the
area would need. final-p, in that outline, is at 52.0% at the floorplan.

B0's register clusters
----------------------

In final-o only 3 of the register slave's 97 flops lay inside the area where
B0 may put spare clusters, and B0's ECO stopped (``control group registers
has no register in the allowed area``). In final-p five lay inside, all at the
slave's east end, so its four clusters stood at x = 105 to 134 um, and B1's
write decode, whose flops sit at x = 85 um, took a grid cluster 20.8 um off.
Its taps reached 99.2 ps against the 88.2 ps that B1's ECO allows. A group
with under a tenth of its registers inside now takes all of them, each centre
moving to the nearest free point inside, and the slave's clusters stand at
x = 85 to 114 um. The other groups keep their clusters.

B0's transition margin
----------------------

B0's first sign-off on final-p failed its 90 ps transition limit on one pin,
in both modes:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer126533/A 0.09058 ns (at most 0.09)

The ECO had sized the inverter that drives that pin from INVx8 to INVx11 at
86.9 ps on A0's sign-off parasitics, within the 2% margin that sizing had,
but the larger cell was legalised elsewhere and its net routed again. Sizing
is now held to the 5% of a buffer (85.5 ps). That net takes a buffer in front
of its far load, and one other net a larger inverter (INVx11 at 83.1 ps in
place of INVx8 at 85.9 ps). Sign-off's electrical check on the new B0 passed
with the worst pin at 85.1 ps (``output115420/A``).

B1's patch
----------

The patch names B0's nets as synthesis and the layout's repairs named them,
and both changed. Each tap was traced again by its source and its loads in
the new B0. The read-data gate of bit 0 is now an AO32, so ``ID`` and
``CONTROL`` join the three OR inputs of its ``ERROR`` term (seven pins move,
where six did). Byte 0's strobe, tapped 40 um from its buffer, reached
98.9 ps, and a BUFx4 now repeats it. The ``FREEZE`` flop is anchored on
``spare_c40_flop_rise_0``, the one spare flop that B1's frozen check lets join
the clock tree. Last, the ``REPLAYS`` enable took the last free AND2, 21.7 um
from its clock gate, and its NAND2x1 source reached 97.3 ps. An AO22 with both
terms alike forms the same AND in cluster c18, 12.0 um off, and no changed net
is over 88.2 ps.

The grade's clock tree repair
-----------------------------

fast-a7, the grade on the mended RTL with release 1.4's flow, ended with
76,139 cells. After the clock tree, sizing left five endpoints 1.9 ps short
(``tl_rx_slot``), and the whole setup repair that followed removed 7,143
buffers and inserted 13,390:

.. code-block:: text

   cts: worst setup slack -2.5 ps at SS after sizing
   [INFO RSZ-0059] Removed 7143 buffers.
   [INFO RSZ-0040] Inserted 13417 buffers.

That repair now changes a few cells at a time (``FAST_SETUP_FEW_CELLS``, with
the router's own option in a hook). In fast-a8 it added no buffer at the
clock tree, which ended at -2.0 ps, and the global-route repair took setup to
+37.4 ps.

========================== ============ ============
figure (router's timer)    fast-a7      fast-a8
========================== ============ ============
cells after the clock tree 75,899       69,553
final cells, spares in     76,139       72,285
cell area, spares in       11,035.8 um2 10,919.5 um2
setup at SS, hold at FF    +49.4, +3.1  +43.6, +3.1
========================== ============ ============

fast-a8 is the grade's layout.

Sign-off
--------

Each configuration was signed off in full at its locked limits in the working
build, with ``signoff run --record``, which wrote the figures to
``runs/signoff.csv``. A0's and B0's runs gave SIGNOFF PASS (29 checks each).
The first run of the grade on fast-a8 failed only where it could not judge:
the frozen check against final-o's grown outline, and the timing audit behind
the clocks, sdc, constrained and exceptions checks, which had not finished
after 60 minutes while four sign-offs and a layout shared the machine. The
configurations now lengthen every time-out (``patience = 6``). A second run
of the grade was stopped by the machine running out of memory with four
sign-offs and CI side by side, and the third ran with two. The third run gave SIGNOFF PASS (30 checks), and ``make checks-fast`` missed only the grade's area and VSS drop targets.
B1's run gave SIGNOFF PASS (29 checks). A0's, B0's and the grade's passing runs were
started before ``patience`` was set and B1's after it.

====================== ============ ============ ============ ============
figure                 A0           B0           B1           grade
====================== ============ ============ ============ ============
setup slack, SS        +45.2 ps     +44.3 ps     +44.5 ps     +54.3 ps
hold slack, FF         +7.9 ps      +3.5 ps      +3.5 ps      +1.8 ps
worst transition, SS   94.4 ps      85.1 ps      85.2 ps      80.3 ps
power at SS            150.5 mW     150.5 mW     150.5 mW     164.1 mW
drop at SS, VDD        1.66%        1.66%        1.66%        1.79%
drop at SS, VSS        1.75%        1.76%        1.76%        1.86%
====================== ============ ============ ============ ============

The drop at SS meets 2% on both rails of every configuration with A0's grid,
so the grid was not changed. Release 1.4's layouts, built again at the start
of this work, read 1.71% on VDD and 1.56% on VSS at SS for A0 (150.5 mW,
against 1.69% and 1.48% at the typical corner and 161.7 mW) and 1.73% and
1.77% for the grade (163.7 mW). The lower current at 0.63 V nearly offsets
the larger share that a millivolt is of the supply. The grade's
own bar of 1.80%, set on figures at the typical corner, is missed on VSS by
0.06 points, and its area target by 1.2%. Both are listed as open.

Not run: the release run (a fresh clone at the release bars, with the views
and their read-back), which makes release 1.5.
