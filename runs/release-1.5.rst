Release 1.5
===========

Release 1.5 is built from commit 3a64b51: the four RTL mends merged at commit
ddb39d8, the outline frozen with the RTL, the drop judged at SS (0.63 V,
100 C) by the locked limits, and B0's script and B1's patch for the mended
netlists. A fresh clone of that commit beside the locked limits, with an empty
``build/``, ran ``make release`` from 09:35 to 12:33 (178 minutes). Nothing
was carried over from earlier builds. The sign-offs ran two at a time at 6
threads.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_link-fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cxl_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cxl_link-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxl_link-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   available memory during the sign-offs: 15.0 GB at the lowest
   failed checks: none
   failed B0 checks: none
   failed B1 checks: none
   MISS grade_standard_cell_area_um2: 10827.8, at most 10700 (standard-cell area of the measurement less 91.7 um2 of spares)
   MISS drop_VSS_pct: 1.8616, at most 1.8 (static drop on VSS, sign-off's ir check)
   grade: 2 misses: grade_standard_cell_area_um2, drop_VSS_pct
   failed checks of the 1.25 GHz grade: check-grade-fast
   check_views: PASS a0, manifest of commit 3a64b51
   check_views: PASS b0, manifest of commit 3a64b51, eco_b0.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal a0's
   check_views: PASS b1, manifest of commit 3a64b51, eco_b1.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal b0's
   check_views: FAIL cxl_link.lef of fast differs from a0's, first at line 18103: 'LAYER M1 ;' against 'LAYER SLVTN ;'
   readback: PASS A0, 4 runs within the tolerance
   readback: PASS B0, 4 runs within the tolerance
   readback: PASS B1, 4 runs within the tolerance
   readback: PASS FAST, 4 runs within the tolerance
   read-back failed: none
   make: *** [Makefile:136: release] Error 1

All four configurations are signed off at their locked limits and the release
bars, the lock check included. Every ``record`` check passed (19 of 19 items
each), so the figures of all four equal the committed rows of
``runs/signoff.csv``, which the record runs of the working build wrote: the
clean rebuild reproduces the layouts that were signed off. Final DEFs (sha256,
first 16 digits): A0 ``82edd6728c0394ae``, B0 ``0528e689c6591381``, B1
``33a9b208e8d6e259``, grade ``2697a24d6a0f8021``.

``make release`` exits 1 on three misses, each listed open in the README:

- the grade's standard-cell area target of release 1.4, 10,827.8 um2 against
  10,700;
- the grade's VSS drop target of release 1.4, 1.86% at SS against 1.80% (a
  bar set on figures at the typical corner; the required 2% is met);
- ``make check-views`` on the grade: its abstract LEF is not A0's. The grade
  now holds SLVT cells (2,368), so its abstract carries whole-outline
  obstructions on the SLVTN and SLVTP implant layers that A0's lacks. Its
  pins, pin order and outline equal A0's (sign-off's frozen check, and the
  pin order compared after the LEF was not reached). Not mended in this
  release.

Drop at SS
----------

The delivered drop reports (``views/*/cxl_link_ir.rpt``) are sign-off's at
0.630 V: A0 10.50 mV (1.66%) on VDD and 11.00 mV (1.75%) on VSS; B0 and B1
10.50 mV (1.66%) and 11.10 mV (1.76%); the grade 11.30 mV (1.79%) and
11.70 mV (1.86%).

Memory
------

The Makefile's sampler read 15.0 GB available at the lowest during the
sign-offs. A sampler of the whole machine read 13.7 GB at the lowest (10:05,
during the first two sign-offs); nothing else ran beside the release.
