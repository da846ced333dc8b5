Port rows in the north gap
==========================

The north pins stand 88 um above the logic band, over the north macro band,
which had no rows. Each north input's wire therefore ran from its pin to a
buffer at the logic band's edge and could not be cut. On final-i the worst of
them reached 87.2 ps at SS (``axi_araddr[2]``, from the targets
measurement), against B0's transition limit of 90 ps, and B0 of final-f had
to route two such nets again.

The north gap is now 10 um wide in place of 6, and the four channels of each
band narrow from 9 to 8.15 um to pay for it, so the outline stays the same.
The top 10.8 um of the gap holds 40 rows of 8 um under the pins. Global
placement sees them blocked. Once the ports are buffered the blockage goes
and the rows become a fence for the 115 north port buffers, ``scan_en``'s
among them. The M9 straps moved to a pitch of 14.88 um in the same layout
(run record "M9 straps nearer the edges"). The change was reviewed before its
first placement (design review L5 to L8), and two of the findings changed the
placement script before any layout was built.

Five layouts
------------

final-j was the first layout. Its routing stage lost 35 ps of setup on the
west edge's unregistered inputs (``tl_tx_slot_valid`` into the staging
queue's counts), because setup repair on the global routes resized 3,177
cells for area on paths that met (``Resized 3177 instances: 1504 up, 509
down, 1164 VT``). The flow ended at +6.4 ps. That repair now keeps 30 ps in
hand.

final-k, with that margin, met setup and hold at sign-off but failed the
transition check on one net:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew105775/A 0.14 ns (at most 0.12), u_tx_egress._4957_/B2 0.1373 ns (at most 0.12)

That net runs 90 um along the logic band's north edge, and the global routes
had put it under 90 ps. Its clock tree also hung six SRAM clock buffers on
one upper-level net, whose edges reached 101 ps at SS (the flow's limit on
clock pins is 85 ps). Two changes followed. The routing repair stage now
repairs transitions on the extracted wires and routes the changed nets again,
and a parent clock net takes at most two SRAM buffers while another within
reach is free.

The new repair first worked to the earlier stages' 90 ps (final-l), then to
108 ps (final-m). Both times it also put chains of small buffers on the SRAM
write data of a falling-edge register, whose half cycle fell to +20.0 and
+16.7 ps in the flow. At 114 ps (final-n) it changed 7 cells and left the
write data alone.

Results
-------

Quick sign-off runs (slack, electrical, corners, parasitics, power, ir) of
final-n:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=161.68 period_ns=0.88889 setup_slack_ns=0.070547 hold_slack_ns=0.008223
   Percentage drop  : 1.69 %   (VDD)
   Percentage drop  : 1.48 %   (VSS)

============================== ============== ==============
figure                         final-i        final-n
============================== ============== ==============
worst north port wire, SS      87.2 ps        68.8 ps
setup slack, SS                +54.8 ps       +70.5 ps
hold slack, FF                 +7.3 ps        +8.2 ps
drop VDD / VSS                 1.78 / 1.92%   1.69 / 1.48%
power, workload                164.0 mW       161.7 mW
standard cells                 69,964         68,096
utilization at the floorplan   52.0%          51.8%
worst port register distance   17.4 um        17.3 um
(placement)
============================== ============== ==============

The north figure is ``north_port_slew_ps`` of the targets measurement, run
on both layouts with the same script (67.6 ps on final-k). ``make
check-targets`` on final-n met every target, with port-register skew at SS of
6.2, 8.3 and 12.5 ps (west, east, north) and 5.3% SLVT. B0 built on final-n
by its script touched 45 cells (0.07%). The full sign-off of both revisions
is in the release run record.
