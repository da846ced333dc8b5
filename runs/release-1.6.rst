Release 1.6
===========

Release 1.6 is built from commit e2cdb83. It is release 1.5's design, flow
and layouts, with one change to the hand-off views: the abstract LEF keeps
the obstructions of the routing and cut layers only, so that the 1.25 GHz
grade's abstract equals A0's. A fresh clone of that commit beside the locked
limits, with an empty ``build/``, ran ``make release`` from 17:28 to 18:49
(81 minutes). Nothing was carried over from earlier builds. The sign-offs ran
two at a time at 6 threads.

Cause
-----

In release 1.5, ``make check-views`` failed the grade: its abstract differed
from A0's, first at line 18103 (``LAYER M1 ;`` against ``LAYER SLVTN ;``).
``write_abstract_lef -bloat_occupied_layers`` blocks every layer that a cell
in the block uses, the Vt implant layers included. A0 uses LVT and RVT cells,
so its abstract carried whole-outline LVTN, LVTP, RVTN and RVTP
obstructions; the grade also holds 2,368 SLVT cells, so its abstract carried
SLVTN and SLVTP as well. Implant obstructions block no wiring at the next
level, and the set of them follows each layout's Vt mix.

Fix: the views session (``flow/views.tcl``) takes every obstruction off
layers that are neither routing nor cut layers, by the technology's layer
types, and writes the layers it took out to its log. It fails on an
obstruction line that it cannot read, on a layer that the technology does not
define, and on an abstract without an OBS section; each was seen to fail on
such a file before the release. The implants stay in the GDS.

Before the release, the new session was run on the release clone's routed A0
and grade databases into a scratch folder: the two abstracts and pin orders
were equal byte for byte.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_link-fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS cxl_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cxl_link-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cxl_link-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   available memory during the sign-offs: 15.8 GB at the lowest
   failed checks: none
   failed B0 checks: none
   failed B1 checks: none
   MISS grade_standard_cell_area_um2: 10827.8, at most 10700 (standard-cell area of the measurement less 91.7 um2 of spares)
   MISS drop_VSS_pct: 1.8616, at most 1.8 (static drop on VSS, sign-off's ir check)
   grade: 2 misses: grade_standard_cell_area_um2, drop_VSS_pct
   failed checks of the 1.25 GHz grade: check-grade-fast
   check_views: PASS a0, manifest of commit e2cdb83
   check_views: PASS b0, manifest of commit e2cdb83, eco_b0.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal a0's
   check_views: PASS b1, manifest of commit e2cdb83, eco_b1.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal b0's
   check_views: PASS fast, manifest of commit e2cdb83, fast_grade.rst as committed, cxl_link.lef and cxl_link.pins.tsv equal a0's
   views failed: none
   readback: PASS A0, 4 runs within the tolerance
   readback: PASS B0, 4 runs within the tolerance
   readback: PASS B1, 4 runs within the tolerance
   readback: PASS FAST, 4 runs within the tolerance
   read-back failed: none
   make: *** [Makefile:136: release] Error 1

All four configurations are signed off at their locked limits and the release
bars, the lock check included. Every ``record`` check passed (19 of 19 items
each), so the figures of all four equal the committed rows of
``runs/signoff.csv``. The final DEFs are release 1.5's, byte for byte
(sha256, first 16 digits): A0 ``82edd6728c0394ae``, B0 ``0528e689c6591381``,
B1 ``33a9b208e8d6e259``, grade ``2697a24d6a0f8021``. The committed view
summaries (``views/*/``: pin order, timing summary, drop report) came out
unchanged. The four abstracts are equal (sha256 ``32f119459826a238``); each
session's log names LVTN, LVTP, RVTN and RVTP as taken out, and the grade's
SLVTN and SLVTP too.

``make release`` exits 1 on the grade's two listed misses, both targets of
release 1.4 and both open in the README:

- standard-cell area, 10,827.8 um2 against 10,700;
- drop on VSS, 1.86% at SS against 1.80% (a bar set on figures at the typical
  corner; the required 2% is met).

Read-back
---------

The integration notes' read-back tables (section "Reading the views back")
now give this run's figures for all four revisions, taken from
``build/readback/REVISION/readback.rpt`` as the least and greatest over the
port groups, functional mode. Every port of every revision is within 1.0 ps of
flat timing under the wrapper's constraints (tolerance 4 ps at SS, 2 ps at FF).

Memory
------

The Makefile's sampler read 15.8 GB available at the lowest during the
sign-offs. A sampler of the whole machine read 13.8 GB at the lowest (17:38,
while the four layouts ran); nothing else ran beside the release but the two
abstract sessions of the check above.
