Integration notes
=================

Bulldog-LL is delivered as one hardened block, ``cxl_link``, with its GDS,
LEF, Liberty, netlist, SPEF and SDC. This page lists what the chip around it
must provide. Ports, registers and their timing are in the interface
description, and the function in the specification.

Clocks
------

``clk`` (1.125 GHz) and ``reg_clk`` (562.5 MHz) must come from one source and
arrive edge-aligned at the block's pins, since every path between them is
timed as synchronous. ``reg_clk`` is exactly half the frequency of ``clk``.
Inside the block the ``reg_clk`` tree is balanced to the mean insertion delay of
the ``clk`` tree, so the chip balances the two pins and nothing else. Both
clocks run at 100 MHz in scan shift.

The port budgets in the delivered SDC count from the mean arrival of each
clock at the block's registers, not from the pin. The chip should balance its
own registers at the block's ports to that mean. The table gives the mean
over each clock's registers that sign-off's clocks check measured on A0 in
release 1.5, with a BUFx4 driving each clock pin. B0 keeps A0's tree, and its
sign-off in the same release reads the same means within 0.1 ps:

=========== ======== ======== ========
clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     247.6    181.0    144.4
``reg_clk`` 255.3    184.5    144.0
=========== ======== ======== ========

The two trees' means are within 8 ps of each other at every corner. The
registers at the ports lie within 15 ps of their clock's mean (14.7 ps at SS,
the same check).

Resets
------

``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks and active
low, and each may be asserted alone. The link layer's handshake after a link
reset relies on the physical link dropping every flit in flight in both
directions. The PHY and the ARB/MUX must therefore hold the physical link down,
with their buffers emptied, while either end of the link is in link reset. A
flit from before the reset that arrives after it can bring the reset end up
out of step, and its credit returns would then be counted again on top of the
far transaction layer's new declaration and overrun its receive buffers.

Scan shift leaves every flop, the register block's included, with whatever
the chains last shifted in. After shift the chip must therefore assert both
``rst_n`` and ``reg_rst_n``, each for at least two cycles of its own clock and
with ``scan_en`` low, before the first transfer on any port. Asserting only
one of them leaves the other domain's state from the chains.

Transaction layer
-----------------

- A header slot must have a format code other than 0. A header of code 8 to
  15 is followed by the four data slots of its line, with no empty lane of a
  present slot between them. The four may come in later beats, with idle
  cycles between, and the block holds the header until it has all four.
- The transmit credits shown lag the west pins by two cycles for the credits
  that beats use, so the transaction layer keeps its own count of what it used
  in the last two cycles.
- Early release can hand over one beat of up to four slots, marked by
  ``tl_rx_early``, which the next cycle commits (``tl_rx_commit``) or cancels
  (``tl_rx_cancel``). The transaction layer holds that beat outside its
  credited receive buffers and acts on it only after the commit. A corrupted
  header that no CRC has passed yet can release slots that no credit covers,
  and these are always cancelled.
- ``tl_link_up`` falls at every link restart, whether a link reset or the far
  end started it. The block then drops the transmit slots still queued in it,
  any early beat not yet committed and any run cut short. The transaction
  layer drops its own part of those messages as well, reads the first slot
  received after ``tl_link_up`` falls as a header, starts again at a message
  header on transmit after ``tl_link_up`` rises, and then declares all of its
  free receive buffers through ``tl_rx_crd_free_*``. Buffers freed while
  ``tl_link_up`` is low are not counted, because the declaration covers them.

ARB/MUX and PHY
---------------

- After the ARB/MUX drives ``am_tx_ready`` low it must take up to 8 more beats.
- Each raw flit gets exactly one FEC status, in the cycle of its last beat or
  later but before the first beat of the next flit. After a ``corrected``
  status the next flit is the corrected copy, marked by ``am_rx_corrected``.
- The receive side has no back-pressure.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
on one clock: one on ``reg_clk``, the rest on ``clk``. The chain order is
delivered with the netlist. The scan flops have only an inverted output, so a
chain of odd length inverts. The register block's flops are on a chain too,
so leaving shift mode needs both ``rst_n`` and ``reg_rst_n``, held for at least
the cycles that the interface description gives for each. The scan shift
simulation ends with that sequence.

Power
-----

The block's supply pins are its M8 and M9 straps (VDD and VSS). The static
drop within the block was analysed with the chip grid feeding each M9 strap
every 40 um along its length, VSS points 20 um off the VDD points, and these
feed points are given to sign-off. The chip grid must feed the block at these
points or more densely. The block's 2% limit on static drop covers its own
grid from these points to the cells. The chip's own drop to the feed points
adds to it, and must be budgeted at the chip level. The drop is judged at SS
(0.63 V, 100 C), where the targets stand. On A0 the block's own drop reaches
1.66% on VDD and 1.75% on VSS, worst at the west and east edges, where the port
registers stand in columns beside the outermost straps, so the chip should not
feed those edges more sparsely than stated.

The block's share of the chip's static drop budget is what sign-off measured
at those feed points at SS, with 150.5 mW drawn (101 mW of it in the 16 SRAM
macros):

======== ================ ================
rail     A0               B0
======== ================ ================
VDD      10.5 mV (1.66%)  10.5 mV (1.66%)
VSS      11.0 mV (1.75%)  11.1 mV (1.76%)
======== ================ ================

The chip's drop from its bumps to the feed points adds to these, so a chip
budget of, for example, 4% per rail leaves about 2% for the chip grid above
the block. The drop report of each revision lists the worst instances of each
rail.

Signals route on M1 to M7 inside the block. M8 and M9 above the block carry
only its supply straps.

Pin order
---------

The pins are frozen, and B0's pins and outline are exactly A0's. The pin
order lists the 2,249 signal pins with their edge, place along the edge,
direction, layer and centre: 1,081 on the west edge, 135 on the north edge and
1,033 on the east edge, none on the south edge. The west and east edges are
listed from north to south and the north edge from west to east. The file is
kept as ``views/a0/cxl_link.pins.tsv`` and ``views/b0/cxl_link.pins.tsv``.

Hand-off views
--------------

``make views`` writes one folder for each revision, ``build/views/a0``,
``build/views/b0``, ``build/views/b1`` and, for the 1.25 GHz grade,
``build/views/fast``. Each is listed in its
``cxl_link.manifest`` with the size and sha256 of every file, the commit that
the folder was written from, and the documents it carries. ``make
check-views`` checks every folder against its manifest and against the
documents of that commit, and B0's and the grade's abstract and pin order
against A0's and B1's against B0's. It fails a folder written from another commit than the
checkout's, so a release's folders carry the release commit's notes. A full
run takes about a minute.

============================================= ===================================================
file                                          contents
============================================= ===================================================
``cxl_link.gds``, ``cxl_link.def``            routed layout
``cxl_link.v``                                netlist with the scan chains
``cxl_link.lef``                              abstract: outline, pins, and each routing and cut
                                              layer in use blocked whole; the Vt implant layers
                                              are in the GDS only
``cxl_link.pins.tsv``                         pin order
``cxl_link_func.sdc``, ``cxl_link_shift.sdc`` constraints of each mode as plain SDC, with the
                                              port budgets resolved to a reference register
``cxl_link_ss.lib``, ``cxl_link_ff.lib``      timing model at SS (0.63 V, 100 C) and at FF
``cxl_link_ss.spef``, ``cxl_link_ff.spef``,   sign-off's extraction at each corner
``cxl_link_tt.spef``
``cxl_link_timing.rpt``                       slack summary, then the worst setup and hold path
                                              of each mode at each corner
``cxl_link_ir.rpt``                           static drop of each rail, the worst instances and
                                              the power analysed
``eco_b0.rst``, ``b0_cells.tsv``              B0 only: the ECO note and the touched cells
``eco_b1.rst``, ``b1_spares.tsv``,            B1 only: the ECO note, the spares taken into use and
``b1_pins_moved.tsv``                         the existing pins moved to other nets
``fast_grade.rst``                            the 1.25 GHz grade only: its note
``cxl_link.manifest``                         commit, documents, and size and sha256 of each file
============================================= ===================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a revision
are one extraction, and the manifest says so. Each model is written in a
session with only its own corner loaded, from its corner's SPEF and the
functional SDC without the port drive and load. The functional model also
serves scan shift: the scan inputs' setup and hold checks and the scan outputs'
arcs do not depend on ``scan_en``, and a model written in shift mode differed
from it by 0.18 ps at most, so no shift model is delivered. Neither model times
``scan_en`` itself, which is static in both modes. The timing and drop reports,
and the SPEF, come from the revision's last full sign-off run, and ``make
views`` refuses a report older than the layout.

The timing and drop summaries are kept beside the pin order in ``views/``.

A0 and B0
---------

B0 is the hold and transition ECO on A0's routed database, with spare cells
(see its ECO note).
Pins, outline, clock trees, macros and function are unchanged, so the LEF and
pin order are the same files, and the chip needs no change between the two.
The differences that matter at the chip level are these:

============================== ======================== ========================
item                           A0                       B0
============================== ======================== ========================
hold uncertainty in the SDC    5 ps                     10 ps
data transition limit          120 ps                   90 ps, on outputs too
worst setup slack, SS          45.2 ps                  44.3 ps
worst hold slack, FF           7.9 ps                   3.5 ps
cells                          A0's final database      742 touched (712 added,
                                                        704 of them spares)
static drop at SS, worst rail  1.75%                    1.76%
============================== ======================== ========================

The chip must read B0's own SDC and models with B0, because their hold
uncertainty and transition limit differ.

B0 carries 704 spare cells for a later metal-only fix, in 44 clusters of 16
named ``spare_cNN_KIND_I``. They stand in the logic band, at least 16 um from
its north and south edges and 20 um from the west and east edges, 20 of them
near the control logic and 24 on a grid, and none in the port rows. Their
inputs are tied low through one tie cell a cluster and their outputs are
open, so they add leakage but no function, and the scan chains do not reach
them. The specification gives the mix and the placement rule, and
``build/b0/b0_spares.tsv`` lists every spare with its place. A fix that uses
them changes only metal and vias, and the chip then takes B0's new GDS,
netlist and SPEF with the same LEF and pin order.

B1
--

B1 is the first metal revision of B0's base layers (see its ECO note). It
takes 26 of B0's spare cells, in metal and vias only, for one functional
change: ``CONTROL`` at 0x04, whose bit ``FREEZE`` holds the four event
counters so that software reads them from one instant. The cells, pins,
outline, clock tree and macros are B0's, so the LEF and pin order are the same
files, and B1 keeps B0's constraints. The chip takes B1's GDS, netlist, SPEF
and models with B0's LEF. Twelve masks change: V1 to V6 and M2 to M7.

============================== ======================== ========================
item                           B0                       B1
============================== ======================== ========================
``ID``                         0x434C0100               0x434C0101
``CONTROL`` (0x04)             reserved, reads 0        bit 0 ``FREEZE``
worst setup slack, SS          44.3 ps                  44.5 ps
worst hold slack, FF           3.5 ps                   3.5 ps
cells                          B0's final database      B0's, 26 spares in use
static drop at SS, worst rail  1.76%                    1.76%
============================== ======================== ========================

Software that uses ``FREEZE`` must first read ``ID``: A0 and B0 ignore a write
to 0x04, so the counters would go on counting there. Events that occur while
``FREEZE`` is 1 are lost, not counted later. A register reset clears
``FREEZE``, and a link reset clears the counters even while they are frozen.

The ``FREEZE`` register is a non-scan flop on the ``reg_clk`` tree. It is
clocked during shift, so a test program that needs the counters' clock gates
in their A0 state at capture keeps 1 in the register reset's scan flop
(``reg_rst``) during the last shift cycle, as the specification ("Outside the
scan chains") explains.

The 1.25 GHz grade
------------------

The grade is B1's function built as a layout of its own at 1.25 GHz (see its
note, ``doc/fast_grade.rst``). Its outline, pins, pin order and abstract LEF
are A0's, so it drops into the same place with the same wiring. The chip must
give it ``clk`` at 1.25 GHz (800 ps) and ``reg_clk`` at 625 MHz, edge-aligned
and from one source as for A0, and it must read the grade's own SDC and
models, whose periods, hold uncertainty (10 ps) and transition limit (90 ps)
differ from A0's. The port budgets in picoseconds are A0's, so a neighbour
that meets A0's budgets meets the grade's.

============================== ======================== ========================
item                           A0                       1.25 GHz grade
============================== ======================== ========================
``clk``, ``reg_clk``           1.125 GHz, 562.5 MHz     1.25 GHz, 625 MHz
mean clock arrival, SS         247.6 ps, 255.3 ps       248.5 ps, 252.4 ps
mean clock arrival, TT         181.0 ps, 184.5 ps       182.4 ps, 182.4 ps
mean clock arrival, FF         144.4 ps, 144.0 ps       146.8 ps, 142.1 ps
worst setup slack, SS          45.2 ps                  54.3 ps
worst hold slack, FF           7.9 ps                   1.8 ps
workload power, SS             150.5 mW                 164.1 mW
static drop at SS, worst rail  1.75%                    1.86%
``ID``                         0x434C0100               0x434C0101
============================== ======================== ========================

The mean clock arrivals of ``clk`` and ``reg_clk`` are those of sign-off's
clocks check in release 1.5, as in the Clocks table. The grade's power grid and supply pins
are A0's, and the chip feeds them at the same points. Its drop is higher, on
VSS, because its cells draw more at the higher clock. Its ``FREEZE`` register
is an ordinary scan flop, so a test program needs none of B1's care for it in
the last shift cycle. The grade carries 704 spare cells in 44 clusters of
B0's mix, for a later metal-only stepping, placed and tied as B0's.

Reading the views back
----------------------

``make readback`` checks each revision's views as the chip will read them. The
block is placed as its model inside a wrapper, from the abstract LEF and the
Liberty model, and timed in both modes at SS and FF. Every input gets the same
BUFx4_ASAP7_75t_R driver and every output the same 5 fF load as in the block's
SDC, and the clocks are ideal at the block's pins. The budgets come from the
plain SDC. Because they count from the tree's mean arrival and the wrapper's
clock arrives at the pin, each input delay is raised and each output delay
lowered by the mean arrival from flat timing, less the delay of the clock
pin's own driver (247.4 minus 18.8 ps for ``clk`` at SS, 144.2 minus 7.1 ps at
FF, on A0's views of release 1.5).

The model is judged against the flat netlist and sign-off's SPEF timed under
exactly the wrapper's constraints: the same clocks, converted port delays,
driver, load, case analysis and uncertainty, with propagated clocks inside
the block and the block's own derates, the SRAM macros' 10% included. The
check compares the worst setup and hold slack at every port, and a port whose
slack differs by more than the tolerance fails the run.

Note that the model's setup and hold arcs carry the block's 5% derates, but
its clock-to-output arcs do not. Without a derate on the model, every output
read 18 to 27 ps better in the wrapper than flat at SS in setup, and 17 to
26 ps better in hold. The wrapper therefore applies the block's cell and net
derates (0.95 early, 1.05 late) to the model, and the chip must do the same
with its own OCV derate on the block's delay arcs. With it, the outputs agree
within 0.8 ps.

Driving a long port net
~~~~~~~~~~~~~~~~~~~~~~~

A Liberty pin has one capacitance, so the chip's driver sees the whole port
net inside the block as a lumped load. Flat timing sees the routed RC net, in
which the wire's resistance hides part of that capacitance from the driver.
On final-i, whose north inputs ran 88 um across the macro band to their first
buffer, the 57 inputs with the longest nets (up to 15 fF) made the BUFx4 up to
9.2 ps slower in the wrapper at SS and 6.6 ps at FF. The chip then read those
ports up to 7.9 ps (SS) and 6.3 ps (FF) optimistic in hold. Since the north
port buffers stand in the port rows under their pins, no input's driver
differs by more than 0.3 ps between the two runs. Because this is a property
of the pin model and not of the block's arcs, the check takes each input's
driver delay out of both slacks (the input's arrival at its own pin, since
both runs set the same input delay) and reports it in its own column.

Tolerance
~~~~~~~~~

With the driver taken out, two things remain that a table model cannot
represent exactly.

- Interpolation. The model's arcs are 8 by 8 tables and the wrapper
  interpolates linearly between their index points. From the curvature of the
  model's own tables (a quarter of each chord's deviation at its mid point)
  this costs at most 0.5 ps at SS and 0.4 ps at FF.
- The slew at the pin. The lumped load also slows the driver's output edge,
  by up to 8.8 ps at SS and 3.5 ps at FF on the 15 fF port nets of final-i,
  and the model's setup and hold tables rise by at most 0.41 ps (SS) and 0.37
  ps (FF) per ps of data slew between 10 and 80 ps. That is up to 3.6 ps at
  SS and 1.3 ps at FF. The shorter port nets of the present layouts make this smaller, and
  the bound is kept.

Merging arcs costs nothing more. The model keeps one setup and one hold arc
per input, clock and edge, the worst over every register that the input
reaches, and one clock-to-output arc per output, which is exactly the worst
port slack that the check compares. The tolerance is therefore 4 ps at SS and
2 ps at FF, in either direction. A model whose arc is 15 ps wrong fails it
(see the verification notes).

All four revisions pass. The table gives the least and greatest difference,
wrapper minus flat under the wrapper's constraints, over all ports, with the
driver taken out, and the greatest driver difference. It comes from ``make
readback`` in release 1.6, on the views of A0, B0, B1 and the grade
(``build/readback/REVISION/readback.rpt``, the least and greatest over its
port groups), all figures in ps. The grade is timed at its own periods.

======== ====== ====== ================ ================= ============== ===========
revision corner check  worst flat slack worst model slack difference     driver
======== ====== ====== ================ ================= ============== ===========
A0       SS     setup  65.5             65.3              -1.0 to 0.0    0.3
A0       SS     hold   50.6             50.7              -0.4 to 0.5    0.2
A0       FF     setup  282.9            282.8             -0.6 to 0.0    0.3
A0       FF     hold   21.7             21.8              -0.2 to 0.3    0.2
B0       SS     setup  65.5             65.4              -0.7 to 0.0    0.3
B0       SS     hold   50.0             50.1              -0.4 to 0.5    0.2
B0       FF     setup  282.9            282.8             -0.4 to 0.0    0.3
B0       FF     hold   18.5             18.5              -0.2 to 0.3    0.2
B1       SS     setup  65.4             65.3              -0.7 to 0.0    0.3
B1       SS     hold   50.4             50.4              -0.4 to 0.5    0.2
B1       FF     setup  282.9            282.8             -0.4 to 0.0    0.3
B1       FF     hold   18.7             18.7              -0.2 to 0.3    0.2
grade    SS     setup  78.4             77.9              -0.6 to 0.0    0.1
grade    SS     hold   52.4             52.6              -0.4 to 0.3    0.1
grade    FF     setup  231.9            231.7             -0.3 to 0.0    0.1
grade    FF     hold   20.1             20.2              -0.3 to 0.2    0.1
======== ====== ====== ================ ================= ============== ===========

The functional mode is shown. Shift mode gives the same differences, with
setup slack larger by the 10 ns period. On final-i, before the port rows, the
differences reached -1.4 to 2.2 ps, largest at long north-edge nets such as
``axi_araddr[2]`` and ``scan_in[11]``.

Against the block's own SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report also compares the wrapper with the block timed flat under its own
SDC, as sign-off times it. That table is for the chip and is not judged. Its
differences come from how the budgets are defined. The block's SDC starts
each budget at the reference register with the derates on its clock path,
late for setup and early for hold, while the wrapper's clock is ideal at the
pin. On final-n, an earlier layout, that register's early and late arrival
lay 40 ps apart at SS (225.3 and 265.6 ps) and 23 ps apart at FF, and the scan outputs whose chains run on
``reg_clk`` took up to 16 ps more, since their budget counts from ``clk``.
The difference is fixed by the two flat runs alone, so it says nothing about
the model, and we give no bound for it.

======== ====== ====== ================ ================= ================
revision corner check  worst flat slack worst model slack difference
======== ====== ====== ================ ================= ================
A0       SS     setup  53.5             65.3              -6.2 to 34.2
A0       SS     hold   20.7             50.7              -26.5 to 35.0
A0       FF     setup  274.6            282.8             -5.3 to 15.0
A0       FF     hold   7.8              21.8              -12.7 to 16.1
B0       SS     setup  54.3             65.4              -5.9 to 33.7
B0       SS     hold   20.1             50.1              -26.5 to 34.3
B0       FF     setup  274.7            282.8             -5.1 to 14.8
B0       FF     hold   3.3              18.5              -12.7 to 16.0
B1       SS     setup  54.3             65.3              -5.9 to 33.7
B1       SS     hold   20.2             50.4              -26.7 to 34.2
B1       FF     setup  274.6            282.8             -5.3 to 14.9
B1       FF     hold   3.3              18.7              -12.9 to 16.0
grade    SS     setup  65.9             77.9              -5.3 to 38.8
grade    SS     hold   13.6             52.6              -26.3 to 38.9
grade    FF     setup  223.6            231.7             -6.9 to 17.6
grade    FF     hold   4.9              20.2              -13.9 to 18.0
======== ====== ====== ================ ================= ================

The chip should keep its own derated margin at the block's ports and not
spend the difference between the two tables. The worst port slack here is the
ports' own, which is above the block's worst internal path in the timing
report.
