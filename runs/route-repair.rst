Routing repair stage
====================

The M9 strap-pitch trial (see its record) left four router markers at one
place on M4, all between the nets ``_06730_`` and ``_06736_`` at (142.20,
88.56) um. Both nets run from a macro's read data to a cell of the output mux
in ``u_tx_egress``, and the two cells sit in neighbouring rows with their B1
pins almost above each other, so the end-of-line rules on M4 between the two
pin accesses could not both be met.

A first version of the repair stage removed the wires of the two nets and
routed them again from the saved guides. Three rounds gave the same four
markers each time, because the pins had not moved.

.. code-block:: text

   route_repair: 4 markers after detailed routing
   route_repair: round 1, nets _06730_ _06736_
   route_repair: 4 markers after round 3
   route_repair: 4 markers left

The stage now gives the standard cells within a micron of each marker a site
of padding on either side, legalises, and routes again every net whose pins
moved together with the nets that the markers name. On the trial's routed
database this moved four cells and rerouted 18 nets in one round, with no
marker left and no antenna violation:

.. code-block:: text

   route_repair: round 1, cells u_tx_egress._4369_ u_tx_egress._4393_
   route_repair: round 1, 4 cells moved, 18 nets routed again
   route_repair: 0 markers after round 1

================== ======== =========
figure             before   after
================== ======== =========
router markers     4        0
cells moved        0        4
nets routed again  0        18
================== ======== =========

The stage (``flow/route_repair.tcl``) runs after detailed routing on every
layout and fails when a marker is left after three rounds. Timing of the
repaired trial database was not measured, since the trial was not taken
further. The first layout that passes through it is the next full run.
