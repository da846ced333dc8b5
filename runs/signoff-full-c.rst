Full sign-off to the end
========================

``signoff run signoff/cxl_link.toml -j 8 --record`` ran from 04:12 to 05:18
UTC on the layout final-c (the routed database of the first full pass, RTL of
commit bd2aad6), this time to the end. It is the first run that reached the
clock, constraint and exception checks. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 369 s
           fail slew/func/SS: 14 pins over; worst load_slew84917/A 0.1584 ns (at most 0.12)
   PASS  slack        36 of 36 items passed, 384 s
   OPEN  ir           1 of 2 items passed, 1596 s
           fail drop/VDD: 2.0166 % (at most 2), 14.1 mV at clkbuf_leaf_57_clk (4.158, 113.67)
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  mutants      2 of 2 items passed, 2701 s
   PASS  exceptions   3 of 3 items passed, 3967 s
   FAIL  clocks       16 of 17 items passed, 3968 s
           fail pending/*: nothing fails under the pending row cxl_link:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 3968 s
   PASS  sdc          23 of 23 items passed, 3972 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL cxl_link (not signed off): 25 passed; failed: clocks, electrical; open: ir

Every item of the clock check passed, port-register skew and clock slew
included, and it failed only on its stale pending row, which is now removed.
The check took 66 minutes of the run. The electrical misses are the
``scan_en`` tree's 14 pins, which the flow has repaired since (the first full
sign-off's record), but this database was built before that repair. The drop
on VDD is the 20 um strap pitch, which the flow has also changed since.

================== ===============
figure             final-c
================== ===============
setup slack (SS)   +39.9 ps
hold slack (FF)    +8.2 ps
cells (synthesis)  47,108
cell area          9,735 um2
power (workload)   155.5 mW
throughput         281.25 M flits/s each way
latency            5 (transmit), 3 (receive)
================== ===============

Not run on this layout: the project's own checks, which ran on it in the
first full pass.
