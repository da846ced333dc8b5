A0 sign-off
===========

``make signoff`` ran in a fresh clone of commit c9aeb35 from 06:52 UTC. It
rebuilt the layout from the route stage, where ``flow/route.tcl`` had changed,
into final-f, ran ``signoff run signoff/cxl_link.toml --record -j 8`` on it and
then the project's own checks. Both passed. ``runs/signoff.csv`` holds the
run's figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 473 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  bench        16 of 16 items passed, 831 s
   PASS  coverage     3 of 3 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  mutants      2 of 2 items passed, 2402 s
   PASS  clocks       16 of 16 items passed, 3521 s
   PASS  sdc          23 of 23 items passed, 3528 s
   SIGNOFF PASS cxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 12970 bits checked, 11 checks after leaving shift
   RESET X PASS
   targets: all met
   latency: within the table and the cap
   failed checks: none

How it got there
----------------

The RTL of design review R17 to R19 (commit bcad494) was laid out as final-e
with the 16 um M9 grid and the routing repair stage, which found no marker to
repair. Its full sign-off failed one pin on transitions, where the route
stage's hold repair had put a BUFx2 on the 64 um wire from an east input to
its register: 124.5 ps against 120 ps. The route stage now repairs
transitions once more after hold repair. The rebuilt layout, final-f, is
otherwise the same placement and tree, and the same figures up to global
route. The static drop passed already on final-e, at 1.59% on VDD.

==================== ============== ============== ===============
figure               final-c        final-e        final-f (A0)
==================== ============== ============== ===============
setup slack (SS)     +39.9 ps       passed         +47.8 ps
hold slack (FF)      +8.2 ps        passed         +3.4 ps
transitions over     14 pins        1 pin          0
drop VDD / VSS       2.02 / 1.67%   1.59 / 1.55%   1.59 / 1.55%
power (workload)     155.5 mW       162 mW         162.2 mW
cells (layout)       64,025         67,748         67,750
==================== ============== ============== ===============

The hold slack at FF is thin, 3.4 ps beyond the 5 ps uncertainty, and B0's
10 ps uncertainty takes it below zero at one endpoint, which the B0 ECO
repairs. The DRC deck ran on 98 of the die's 486 windows, as sign-off draws
them, and 74,984 markers in the 15 rules that stock blocks also break were
not judged. The SRAM's timing and power are typical-only estimates. The run
on final-e was stopped after its drop check, once the transition miss was
understood, so its slack figures were not kept.
