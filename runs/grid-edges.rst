M9 straps nearer the edges
==========================

On final-i the static drop is 1.92% on VSS at the east edge and 1.78% on VDD
at the west edge. The port registers now stand in columns along both edges,
and the last VSS strap on M9 lies 13.6 um from the east edge, the first VDD
strap 11 um from the west edge (run record "Clean rebuilds of A0 and B0").

This trial, grid-14.88, put the M9 straps and the M7 straps under them at a
pitch of 14.88 um per rail from the same start, 12 straps per rail in place
of 11, so that each edge lies within about 10.5 um of both rails. Only
``flow/pdn.tcl`` and the feed points of the sign-off configuration changed.
It was built from the floorplan through the final stage, and judged by
sign-off's power, ir and slack checks:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -3.7e-05 ns (at least 0), reg_rst_n to reg_rst_n_q$_DFF_P_/D; 1 of 24349 endpoints miss
   Percentage drop  : 1.70 %   (VDD)
   Percentage drop  : 1.61 %   (VSS)

====================== ============== ==============
figure                 final-i        grid-14.88
====================== ============== ==============
drop on VDD            1.78%          1.70%
drop on VSS            1.92%          1.61%
setup slack (SS)       +54.8 ps       +50.1 ps
hold slack (FF)        +7.3 ps        -0.04 ps
standard cells         69,964         74,593
power                  164.0 mW       164.2 mW
====================== ============== ==============

The straps do what was meant: the east edge's VSS drop fell from 13.4 to 11.3
mV. But placement came out differently on the new grid, and the layout that
followed took 4,600 more cells and missed hold by 0.04 ps on the path from the
``reg_rst_n`` pin to its first register. That path crosses the north macro
band with nothing in between, and its hold depends on where the register
lands. The B0 ECO of final-f had to mend the same path. The change was not
taken. It can go in together with a hold margin on that input of its own, and
with a full sign-off of the new layout.
