Release 1.0
===========

Release 1.0 is built from commit 0b49e7d. A fresh clone of that commit, made
beside the locked limits so that the lock check compares them, with an empty
``build/``, ran ``make release``. That target runs ``make signoff`` (A0 from
the RTL to GDS, its full sign-off with ``--record``, the project's checks,
the B0 ECO on A0's routed database, B0's full sign-off at its own limits and
B0's own checks), then ``make views``, ``make check-views`` and ``make
readback``, and last ``signoff run --release`` on both configurations side by
side on the same build. Nothing was carried over from earlier builds.

The layout is final-n (run record "Port rows in the north gap"), and the
flow rebuilt it to the same figures: 68,096 standard cells, setup +56.5 ps
and hold +8.4 ps at the flow's own last timing.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   RESET X PASS
   targets: all met
   latency: within the table and the cap
   SIGNOFF PASS cxl_link-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === check-scan (B0)
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   === check-reset (B0)
   RESET X PASS
   === check-b0 (B0)
   pass touched_pct: 0.07, at most 3 (cells added, removed, resized or moved, over A0's 68096 standard cells)
   check_views: PASS manifests of a0 and b0, cxl_link.lef and cxl_link.pins.tsv equal
   readback: PASS A0, 4 runs within the tolerance
   readback: PASS B0, 4 runs within the tolerance

and then, with ``--release`` on the same build:

.. code-block:: text

   SIGNOFF PASS cxl_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cxl_link-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Synthesis, placement and routing to GDS took 5 minutes, A0's sign-off 38,
the B0 ECO 6 and B0's sign-off 32, so ``make signoff`` took 82 minutes and
the views, their check and the read-back 2 more. The two release runs took
43 minutes side by side.

Figures
-------

================================ ================== ==================
figure                           A0                 B0
================================ ================== ==================
setup slack, func SS             +70.5 ps           +38.2 ps
hold slack, FF                   +8.2 ps (5 ps)     +3.2 ps (10 ps)
worst data transition, SS        under 120 ps       85.1 ps
power, workload                  161.7 mW           161.7 mW
drop VDD / VSS                   1.69 / 1.48%       1.69 / 1.48%
standard cells                   68,096             68,122
SLVT share of cells              5.29%              5.28%
hold buffers' share of area      4.43%              4.4%
cells touched against A0         n/a                45 (0.07%)
================================ ================== ==================

The hold uncertainty of each revision is given in parentheses.

Worst paths
-----------

The worst paths of each mode, from sign-off's reports (``timing/MODE/CORNER``
of each run). The shift mode's worst setup path is the functional one with
the 10 ns period (+4626.1 ps in A0, +4593.8 ps in B0), and its worst hold
path is the functional one.

A0, setup, func SS, +70.5 ps. From ``u_retry_buffer.slice_data[353]``, a
falling-edge register, to the write data of ``g_bank[0].g_slice[2]``'s SRAM,
in half a cycle. The launch clock reaches the register at 707.5 ps (fall at
444.4). Clock to QN 94, an INVx2 28, then four buffers through the channel
(36, 37, 38 and 45 ps) and the pin's wire 7, arriving at 991.4 ps. The
SRAM's clock arrives at 1127.2 ps through its own buffer, less 27 ps of
uncertainty and 50 ps of setup, plus 12 ps of reconvergence, for 1061.9 ps.
The SRAM has a typical view only, so this slack is an estimate.

A0, hold, func FF, +8.2 ps. A scan hop between two staging entries,
``entry_slot[1669]`` to ``entry_slot[1028]`` at SI, whose clocks leave the
tree through different clock gates (``g_entry[3]`` and ``g_entry[2]``). Clock
to QN 31 ps and no gate between, against a capture clock 21 ps later than
the launch, 5 ps of uncertainty and 7 ps of hold time, less 10 ps of
reconvergence.

B0, setup, func SS, +38.2 ps. The same kind of path, from
``slice_data[160]`` to ``g_bank[0].g_slice[1]``'s write data. The B0 ECO's
transition repair sized the first buffer on that net down from a BUFx6f to a
BUFx2 and put two more BUFx2 in series behind it (37, 41 and 53 ps), which
leaves B0's worst setup 32 ps below A0's.

B0, hold, func FF, +3.2 ps. The same scan hop as A0's, under B0's 10 ps of
uncertainty.

What would be tried next: the half-cycle write data paths into the SRAMs set
setup in both revisions. Placing each falling-edge write register at its
channel mouth with one sized driver, rather than a chain of buffers, would
gain margin for A0, and B0's transition repair should size those drivers up
rather than down. For hold, ordering the scan chains so that a hop stays
under one clock gate would lift the worst scan hops, which set hold in both
revisions.

Views and read-back
-------------------

``make views`` wrote both revisions' folders with their manifests.
``make check-views`` found B0's LEF and pin order equal to A0's. ``make
readback`` read both revisions' models back within 0.9 ps of flat timing
under the wrapper's constraints, against a tolerance of 4 ps at SS and 2 ps
at FF (integration notes, "Reading the views back").

What was not run
----------------

The latency check reads A0's sign-off run only, and was not run on B0. A0 at
B0's limits (the first column of the ECO note) was judged by a partial run of
the same layout built in another checkout, not in this one.
