Release 1.1
===========

Release 1.1 is built from commit e5c4502. It leaves A0 as release 1.0 built
it and changes B0 alone: the transition repair works net by net, B0 carries
704 spare cells, and ``make check-b0`` holds B0's setup to within 10 ps of
A0's and checks the spares (run record "B0 repair by net, and spare cells").

A fresh clone of that commit, made beside the locked limits so that the lock
check compares them, with an empty ``build/``, ran ``make release``. That
target runs ``make signoff`` (A0 from the RTL to GDS, its full sign-off with
``--record``, the project's checks, the B0 ECO on A0's routed database, B0's
full sign-off at its own limits and B0's own checks), then ``make views``,
``make check-views`` and ``make readback``, and last ``signoff run --release``
on both configurations side by side on the same build. Nothing was carried
over from earlier builds. ``make picture-b0`` then drew the placement picture
from the same build.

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
   pass touched_pct: 1.07, at most 3 (cells added, removed, resized or moved, over A0's 68096 standard cells)
   pass setup_vs_a0_ps: -0.1, at most 10 (B0's worst setup slack in func mode at SS below A0's, 70.6 ps against 70.5 ps)
   pass spare_mix_faults: 0, at most 0 (clusters short of their mix, extra or mastered wrongly, or outside c00 to c43)
   pass spares_outside_area: 0, at most 0 (spares not 16 um inside the logic band's north and south edges and 20 um inside the core's west and east)
   pass spare_pin_faults: 0, at most 0 (spare inputs off their cluster's tie net, spare outputs connected, tie nets reaching other pins)
   check_views: PASS manifests of a0 and b0, cxl_link.lef and cxl_link.pins.tsv equal
   readback: PASS A0, 4 runs within the tolerance
   readback: PASS B0, 4 runs within the tolerance

and then, with ``--release`` on the same build:

.. code-block:: text

   SIGNOFF PASS cxl_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cxl_link-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

A0's run with ``--record`` rewrote ``runs/signoff.csv`` with every A0 figure
equal to release 1.0's, and the flow rebuilt final-n to the same 68,096
standard cells. Synthesis, placement and routing to GDS took 4 minutes, A0's
sign-off 37, the B0 ECO with its parasitics run and GDS 5, and B0's sign-off
36, so ``make signoff`` took 84 minutes and the views, their check and the
read-back 4 more. The two release runs took 42 minutes side by side.

Figures
-------

=================================== ================== ==================
figure                              A0                 B0
=================================== ================== ==================
setup slack, func SS                +70.5 ps           +70.6 ps
hold slack, FF                      +8.2 ps (5 ps)     +3.2 ps (10 ps)
worst data transition, SS           103.9 ps (120)     85.1 ps (90)
power, workload                     161.7 mW           161.7 mW
drop VDD / VSS                      1.69 / 1.48%       1.69 / 1.48%
standard cells                      68,096             68,808
SLVT share of cells                 5.29%              5.23%
hold buffers' share of area         4.43%              4.39%
cells touched against A0            n/a                728 (1.07%)
spare cells                         none               704 in 44 clusters
=================================== ================== ==================

The hold uncertainty and the transition limit of each revision are given in
parentheses. The SRAM has a typical view only, so every path into or out of
it is an estimate.

Worst paths
-----------

A0's worst paths are release 1.0's (run record "Release 1.0"). Setup at func
SS is the half-cycle write data from ``u_retry_buffer.slice_data[353]`` into
``g_bank[0].g_slice[2]``'s SRAM, and hold at func FF the scan hop from
``entry_slot[1669]`` to ``entry_slot[1028]`` across two clock-gate branches.

B0's worst setup path at func SS is now the same path as A0's, at +70.6 ps.
On the path that set B0's setup in release 1.0 (``slice_data[160]`` into
``g_slice[1]``), the driver of the 45 um wire along the band's edge,
``load_slew103352``, was sized up from BUFx6f to BUFx12f in its own SLVT
flavour (87.8 ps at the far load, 1.3 ps more slack through the net), where
release 1.0 had sized it down to a BUFx2 with two BUFx2 behind it. Its worst
hold path is the same scan hop, +3.2 ps under B0's 10 ps of
uncertainty, as in release 1.0. The ECO's repairs touched 24 nets: 16 drivers
were sized up (8 of them in the ``scan_en`` tree) and 8 nets took one buffer
each. No hold buffer was added.

Views and read-back
-------------------

``make views`` wrote both revisions' folders with their manifests, and B0's
timing and drop summaries in ``views/b0`` were written again from this run.
``make check-views`` found B0's LEF and pin order equal to A0's. ``make
readback`` read both revisions' models back within 0.9 ps of flat timing
under the wrapper's constraints, against a tolerance of 4 ps at SS and 2 ps at
FF.

What was not run
----------------

The hand-off folders of this run carry the documents of e5c4502, so B0's
folder holds the ECO note of release 1.0. The note with this run's figures
was committed after it, and ``make views`` on a later commit copies it in.

The spare cells were not used for any change, so the metal-only path that
they serve (a ``[frozen]`` table with ``base_layers``) has not been run. The
release runs repeated the full checks but not the flow, so their figures are
of the same build. CI ran from fresh clones of commits 1b93bdd and a371842, which build what
e5c4502 builds and add documents (8 passed, 0 failed each time).
