Port registers beside their pins
================================

The plan puts every west and east port register next to its pin. On final-f
the placer had put each one where the logic behind it pulled, and only the
west output registers stayed near the edge. The port budgets passed at
sign-off, but the wire from pin to register then sat inside the chip's share
of each budget, and the README listed the difference as open.

Distance of each port's register from its edge on the routed layout, in um,
measured from the register's centre (the five inputs that the staging queue
reads before any register are left out):

================ ======= ============== ==============
ports            count   final-f        final-i
================ ======= ============== ==============
east inputs      519     median 120.8,  median 5.7,
                         max 157.1      max 10.1
east outputs     514     median 38.7,   median 4.9,
                         max 124.8      max 13.3
west inputs      530     median 48.0,   median 5.8,
                         max 128.7      max 17.4
west outputs     546     median 6.2,    median 4.6,
                         max 76.3       max 8.7
================ ======= ============== ==============

Placement now finds each port's register by the netlist (through the
inverter behind a scan flop's QN on outputs, through a synchronous reset's
gate on inputs), packs the registers into the rows beside the pin's height
from the core edge inward (about 10.5 um deep on each edge) and holds them
through global placement. Legalisation is free to move them afterwards. The
floorplan check now traces the same path in the placed DEF and requires each
register within 20 um of its edge. On final-f's placement it fails with 1,374
registers beyond that.

Three layouts
-------------

final-g held only registers that sit directly on the port net. Sixteen ports
whose register has a reset gate in front (``am_rx_valid``,
``am_rx_fec_valid``, ``am_tx_ready`` and the ``tl_rx_crd_free_*`` bits) kept
registers 84 to 143 um from the pin, so final-h held those gates and
registers too.

final-h timed well for A0, but the B0 ECO on it failed sign-off's transition
check on the clock tree, which B0 freezes:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst sram_clock_buffer_6/A 0.1134 ns (at most 0.09), sram_clock_buffer_2/A 0.1134 ns (at most 0.09)

The clock tree step hangs each SRAM's clock buffer on the parent net of the
nearest falling-edge register's leaf buffer. With the registers moved, three
SRAM buffers landed on one parent, a leaf net that also drives four leaf
buffers, 96 to 102 um from its driver. A0's limit of 120 ps passes that net,
but B0's 90 ps does not, and its ECO may not touch the tree. The flow's own
report of the next stepping's exposure skipped clock nets, so it did not show
this. The SRAM buffer now goes beside the falling-edge register, among those
within 30 um of the nearest, whose parent driver is closest, and the exposure
report counts clock pins over 90 ps apart. final-i, with both changes, has no
clock pin over 90 ps at the flow's last stage.

Figures before and after
------------------------

Sign-off figures of final-g to final-i are from runs with ``--only`` (slack,
electrical, corners and parasitics, and for B0 frozen and equivalence), those
of final-f from its full runs. B0's are at B0's limits. Flow figures are the
final stage's own.

============================== ========== ========== ============ ==========
figure                         final-f    final-g    final-h      final-i
============================== ========== ========== ============ ==========
setup slack, SS (sign-off)     +47.8 ps   +56.6 ps   +31.9 ps     +54.8 ps
hold slack, FF (sign-off)      +3.4 ps    +6.9 ps    +7.4 ps      +7.3 ps
setup slack, SS (flow)         +41.8 ps   +47.2 ps   +27.1 ps     +46.6 ps
hold slack, FF (flow)          +4.0 ps    +7.5 ps    +7.8 ps      +5.1 ps
standard cells                 67,750     69,580     70,052       69,964
hold cells after the tree      3,124      4,495      4,531        4,637
SLVT cells                     0          705        1,054        472
east port skew, SS (flow)      24.7 ps    11.5 ps    13.8 ps      7.1 ps
B0 cells touched               5          35         71           30
B0 setup, SS (sign-off)        +47.8 ps   +56.6 ps   +31.9 ps     +52.6 ps
B0 hold, FF (sign-off)         +3.4 ps    +4.0 ps    +3.3 ps      +3.2 ps
B0 transitions (sign-off)      passed     passed     8 pins over  passed
============================== ========== ========== ============ ==========

The 1,500 added hold cells are the price of the short port wires: an input
register next to its pin sees its data a few picoseconds after its clock, and
hold repair pads each one to the flow's 6 ps margin. Hold buffers stay at
3.7% of cell area after the tree, against the 10% cap. The setup slack moves
by 20 ps between layouts that differ only in a few dozen held cells, because
the worst path (a sequence comparison in ``replay_ctrl``) depends on where the
tree's leaves fall. final-i became A0, and its full sign-off is in the run table.
