Clean rebuilds of A0 and B0
===========================

Both revisions must pass sign-off from one clean rebuild. Each run below
started from a fresh clone with an empty ``build/`` and ran ``make signoff``,
which builds A0 from the RTL to GDS, signs it off with ``--record``, runs the
project's own checks, builds B0 on A0's routed database and signs B0 off at
its own limits. Nothing was carried over from earlier builds.

Layout final-f, commit ec959b7
------------------------------

The first rebuild took the layout of the recorded A0 and B0 sign-offs, with
the locked limits that add the outline as a goal. It reproduced final-f to the
last figure (setup +47.8 ps, hold +3.4 ps, 67,750 cells, 162.2 mW) and passed
in 86 minutes, beside other runs:

.. code-block:: text

   SIGNOFF PASS cxl_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   RESET X PASS
   targets: all met
   latency: within the table and the cap
   SIGNOFF PASS cxl_link-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its clone had no copy of the locked limits beside it, so the lock check was
not applicable there. The files it would have compared are the ones committed.

Layout final-i, commit 2e5bce9
------------------------------

The second rebuild took the placement that holds the port registers beside
their pins and the clock tree step that keeps the SRAM clock branches short
(run record "Port registers beside their pins"). It reproduced final-i as the
flow had built it earlier in the checkout, and the lock check ran:

.. code-block:: text

   SIGNOFF PASS cxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   RESET X PASS
   targets: all met
   latency: within the table and the cap
   SIGNOFF PASS cxl_link-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 81 minutes, beside other runs. The worst paths of the
functional mode, from sign-off's reports (slack in ns):

.. code-block:: text

   A0 setup/func/SS  u_retry_buffer.slice_data[433]$_DFF_N_ -> g_bank[0].g_slice[3].u_ram.u_macro   0.0548
   A0 hold/func/FF   tx_in_slot[350]$_DFF_P_ -> tx_in_slot[353]$_DFF_P_                              0.0073
   B0 setup/func/SS  u_tx_egress.am_tx_data[8]$_DFF_P_ -> u_retry_buffer.slice_data[8]$_DFF_N_     0.0526
   B0 hold/func/FF   u_retry_buffer.slice_data[113]$_DFF_N_ -> u_retry_buffer.slice_data[73]$_DFF_N_ 0.0032
   VDD  Percentage drop  : 1.78 %
   VSS  Percentage drop  : 1.92 %

A0's worst setup path ends at an SRAM's write data pin half a cycle after its
falling-edge register, so that figure rests on the SRAM's typical-only view and
is an estimate. Both hold paths end at the scan input of the next flop on a
chain (positions 108 to 109 of chain 2, and 103 to 104 of chain 0), which the
functional mode times as well.

============================== ============== ==============
figure                         final-f        final-i
============================== ============== ==============
setup slack, SS                +47.8 ps       +54.8 ps
hold slack, FF                 +3.4 ps        +7.3 ps
power, workload                162.2 mW       164.0 mW
drop VDD / VSS                 1.59 / 1.55%   1.78 / 1.92%
standard cells                 67,750         69,964
hold buffers' share of area    3.87%          4.99%
SLVT cells                     0              472 (0.67%)
port-register skew, SS         15.5 / 24.8 /  18.2 / 7.1 /
(west / east / north)          13.2 ps        18.8 ps
B0 cells touched               5              30
B0 setup / hold (FF)           +47.8 / +3.4   +52.6 / +3.2
============================== ============== ==============

The drop on VSS rose by 0.37 points and now leaves 0.08 points to the limit.
The worst VSS node lies at the east edge (x = 177 um), where the port
registers and output buffers now stand in columns 13.5 um beyond the last VSS
strap on M9, and the worst VDD node at the west edge, 11.5 um before the first
VDD strap. Before, the same cells were spread over the logic band. A trial with
straps nearer both edges lowered the drop to 1.70% and 1.61% but moved the
placement and missed hold on one path, and was not taken (run record "M9
straps nearer the edges").

After this rebuild the scan shift check gained its trace of the chain order
(commit 56e92b8). ``make checks`` at that commit, on the same build, passed
again without rebuilding any stage, and ``make views`` there wrote the
hand-off of both revisions.
