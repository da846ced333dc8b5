Run table
=========

One row for each layout run that decided something. Slack is setup at SS
(0.63 V, 100 C) in the functional mode, in ps. Before the clock tree the
clocks are ideal, hold is not judged and there is no routing, so those
columns read n/a. Area is standard-cell area in um2 without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-a
     - placement
     - -698.7
     - -102588
     - n/a
     - n/a
     - n/a
     - 8481
     - `first placement <place-first.rst>`_
   * - place-b
     - placement
     - -239.6
     - -21273
     - n/a
     - n/a
     - n/a
     - 8110
     - `first placement <place-first.rst>`_
   * - place-c
     - placement
     - -109.6
     - -216.8
     - n/a
     - n/a
     - n/a
     - 8120
     - `first placement <place-first.rst>`_
   * - place-d
     - placement
     - -123.2
     - -177.9
     - n/a
     - n/a
     - n/a
     - 8128
     - `first placement <place-first.rst>`_
   * - place-e
     - placement
     - -82.7
     - -125.9
     - n/a
     - n/a
     - n/a
     - 8128
     - `first placement <place-first.rst>`_
   * - place-f
     - placement
     - met (+53.9)
     - 0
     - n/a
     - n/a
     - n/a
     - 9360
     - `outline and scan chain 0 <place-outline.rst>`_
   * - cts-a
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `clock tree and routing <route-first.rst>`_
   * - final-a
     - final
     - +29.4 (sign-off +37)
     - 0
     - +2.0 (sign-off +4.2)
     - 0
     - 0
     - 9706
     - `clock tree and routing <route-first.rst>`_
   * - final-b
     - final
     - +38.6 (sign-off +43.8)
     - 0
     - +8.0 (sign-off +7.5)
     - 0
     - 0
     - 9667
     - `clock tree and routing <route-first.rst>`_
   * - final-c
     - final
     - +32.7
     - 0
     - +7.5
     - 0
     - 0
     - 9735
     - rebuilt from commit baa1278 (RTL with the link_up_next fix); figures in the README
   * - signoff-first
     - sign-off of final-c
     - +39.9
     - 0
     - +8.9
     - 0
     - 0
     - 9735
     - `first full sign-off <signoff-first.rst>`_
   * - final-d
     - final
     - +41.8 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 9737
     - `first full sign-off <signoff-first.rst>`_
   * - pdn-16um
     - final (trial)
     - +39.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 4
     - 9741
     - `M9 strap pitch <pdn-pitch.rst>`_
   * - signoff-full-c
     - sign-off of final-c, to the end
     - +39.9
     - 0
     - +8.2
     - 0
     - 0
     - 9735
     - `full sign-off to the end <signoff-full-c.rst>`_
   * - final-e
     - final
     - +41.5
     - 0
     - +4.5
     - 0
     - 0
     - 10309
     - RTL of design review R17 to R19, 16 um M9 pitch, routing repair stage (no marker to repair); `routing repair <route-repair.rst>`_
   * - final-f
     - sign-off (A0)
     - +47.8
     - 0
     - +3.4
     - 0
     - 0
     - 10309
     - `A0 sign-off <signoff-a0.rst>`_, SIGNOFF PASS
   * - b0
     - B0 ECO on final-f, sign-off at B0's limits
     - +47.8
     - 0
     - +3.4
     - 0
     - 0
     - 10310
     - `first B0 ECO <b0-first.rst>`_; 5 cells touched
   * - final-g
     - sign-off slack and transitions, A0 and B0
     - +56.6
     - 0
     - +6.9
     - 0
     - 0
     - 10503
     - `port registers beside their pins <port-registers.rst>`_; registers on the port net held
   * - final-h
     - sign-off slack and transitions, A0 and B0
     - +31.9
     - 0
     - +7.4
     - 0
     - 0
     - 10544
     - `port registers beside their pins <port-registers.rst>`_; reset gates held too; B0 failed transitions on the SRAM clock branch
   * - final-i
     - sign-off (A0), clean rebuild
     - +54.8
     - 0
     - +7.3
     - 0
     - 0
     - 10541
     - `port registers beside their pins <port-registers.rst>`_, `clean rebuilds <rebuild.rst>`_; SIGNOFF PASS
   * - b0-i
     - B0 ECO on final-i, sign-off at B0's limits, clean rebuild
     - +52.6
     - 0
     - +3.2
     - 0
     - 0
     - 10542
     - `clean rebuilds <rebuild.rst>`_; SIGNOFF PASS, 30 cells touched
   * - grid-14.88
     - final (trial), sign-off power, ir and slack
     - +50.1
     - 0
     - -0.04
     - 0
     - 0
     - 10630
     - `M9 straps nearer the edges <grid-edges.rst>`_; drop 1.70% VDD, 1.61% VSS; not taken
   * - final-j
     - final (flow), port rows and 14.88 um straps
     - +6.4
     - 0
     - +3.8
     - 0
     - 0
     - 10311
     - `port rows in the north gap <north-port-rows.rst>`_; setup given up at global route
   * - final-k
     - sign-off slack, electrical, power, ir
     - +58.3
     - 0
     - +7.3
     - 0
     - 0
     - 10399
     - `port rows in the north gap <north-port-rows.rst>`_; one net at 140 ps, SRAM clock buffers on one parent
   * - final-l
     - final (flow), repair on extracted wires to 90 ps
     - +20.0
     - 0
     - +8.4
     - 0
     - 0
     - 10296
     - `port rows in the north gap <north-port-rows.rst>`_; SRAM write data buffered
   * - final-m
     - final (flow), repair on extracted wires to 108 ps
     - +16.7
     - 0
     - +8.4
     - 0
     - 0
     - 10295
     - `port rows in the north gap <north-port-rows.rst>`_; SRAM write data buffered
   * - final-n
     - sign-off slack, electrical, power, ir
     - +70.5
     - 0
     - +8.2
     - 0
     - 0
     - 10295
     - `port rows in the north gap <north-port-rows.rst>`_; drop 1.69% VDD, 1.48% VSS
   * - final-n
     - sign-off (A0) and release bars, release run
     - +70.5
     - 0
     - +8.2
     - 0
     - 0
     - 10295
     - `release 1.0 <release.rst>`_; SIGNOFF PASS
   * - b0-n
     - B0 ECO on final-n, sign-off at B0's limits and release bars, release run
     - +38.2
     - 0
     - +3.2
     - 0
     - 0
     - 10297
     - `release 1.0 <release.rst>`_; SIGNOFF PASS, 45 cells touched
   * - b0-t1
     - B0 ECO trial on final-n, every candidate on estimates; router's timing
     - +66.8
     - 0
     - +3.4
     - 0
     - 0
     - n/a
     - `B0 repair by net, and spare cells <b0-spares.rst>`_; ten pins over 90 ps at the router's extraction
   * - b0-t3
     - B0 ECO trial on final-n with spares; sign-off partial
     - +70.6
     - 0
     - +3.2
     - 0
     - 0
     - 10390
     - `B0 repair by net, and spare cells <b0-spares.rst>`_; frozen and electrical fail
   * - b0-t5
     - B0 ECO trial on final-n, the flow's routing layers; sign-off partial
     - +70.6
     - 0
     - +3.2
     - 0
     - 0
     - n/a
     - `B0 repair by net, and spare cells <b0-spares.rst>`_; frozen, electrical, slack, clocks, constrained pass
   * - final-n
     - sign-off (A0) and release bars, release run of release 1.1
     - +70.5
     - 0
     - +8.2
     - 0
     - 0
     - 10295
     - `release 1.1 <release-1.1.rst>`_; SIGNOFF PASS, figures equal to release 1.0's
   * - b0-n
     - B0 ECO on final-n with spares, sign-off at B0's limits and release bars, release run of release 1.1
     - +70.6
     - 0
     - +3.2
     - 0
     - 0
     - 10390
     - `release 1.1 <release-1.1.rst>`_; SIGNOFF PASS, 728 cells touched, 704 of them spares
   * - b1-t3
     - B1 metal-only ECO on b0-n, sign-off at B1's limits (working build)
     - +70.4
     - 0
     - +3.2
     - 0
     - 0
     - 10390
     - `B1 on B0 <b1-first.rst>`_; 29 checks pass, record not yet written
   * - b1-n
     - B1 metal-only ECO on b0-n, sign-off at B1's limits and release bars, release run of release 1.2
     - +70.4
     - 0
     - +3.2
     - 0
     - 0
     - 10390
     - `release 1.2 <release-1.2.rst>`_; SIGNOFF PASS, 25 spares in use, 0 cells changed, 12 masks
   * - fast-a
     - 1.25 GHz grade, first layout at 800 ps in A0's outline, sign-off's slack, electrical, power and drop
     - +50.7
     - 0
     - +6.2
     - 0
     - 0
     - 11180
     - `1.25 GHz grade, first layouts <fast-first.rst>`_; ``reg_clk`` 32.7 ps after ``clk``
   * - fast-b
     - 1.25 GHz grade with the ``reg_clk`` root buffers fixed, full sign-off at the grade's limits
     - +58.8
     - 0
     - +7.0
     - 0
     - 0
     - 11250
     - `1.25 GHz grade, first layouts <fast-first.rst>`_; SIGNOFF PASS, 1.90% drop on VSS
   * - release 1.3
     - A0, B0, B1 and the 1.25 GHz grade from a fresh clone of e1d7e35, each at the release bars
     - +58.8
     - 0
     - +7.0
     - 0
     - 0
     - 11250
     - `release 1.3 <release-1.3.rst>`_; SIGNOFF PASS for all four; the grade's figures shown, A0's, B0's and B1's equal to release 1.2's
   * - fast-c
     - 1.25 GHz grade with placement setup repair by sizing, hold repair with delay cells and no padding, spare cells
     - +42.2
     - 0
     - -0.6
     - 0
     - 0
     - 10683
     - `area and power recovery <fast-recovery.rst>`_; router's extraction, one AXI4-Lite input short of hold; area without the 704 spares
   * - fast-d
     - fast-c with hold repaired on the extracted wires, full sign-off at the grade's limits
     - +44.1
     - 0
     - +1.9
     - 0
     - 0
     - 10688
     - `area and power recovery <fast-recovery.rst>`_; SIGNOFF PASS, 1.90% drop on VDD; area without the 704 spares
   * - fast-a5
     - fast-d with the tree buffers 10 um from the west and east edges and setup repair after the tree sizing first
     - +44.1
     - 0
     - +1.9
     - 0
     - 0
     - 10779
     - `area and power recovery <fast-recovery.rst>`_; drop 1.74% VDD and 1.67% VSS, area target missed by 0.7%; area without the 704 spares
   * - fast-a6
     - fast-a5 with setup repair on the global routes sizing first
     - +47.0
     - 0
     - +1.5
     - 0
     - 0
     - 10683
     - `area and power recovery <fast-recovery.rst>`_; SIGNOFF FAIL on one north port buffer's transition (103 ps against 90); drop 1.73% VDD and 1.67% VSS, 176.2 mW; not the grade's layout; area without the 704 spares
   * - final-o
     - A0 on the mended RTL, floorplan sized from the cell area (router's extraction)
     - +41.2
     - 0
     - +8.5
     - 0
     - 0
     - 10486
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; die grew to 178.2 by 267.3 um, pins moved; not taken
   * - final-p
     - A0 on the mended RTL in the frozen outline, full sign-off (working build)
     - +45.2
     - 0
     - +7.9
     - 0
     - 0
     - 10374
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; SIGNOFF PASS, drop at SS 1.66% VDD and 1.75% VSS, 150.5 mW
   * - fast-a7
     - the grade on the mended RTL with release 1.4's flow (router's extraction)
     - +49.4
     - 0
     - +3.1
     - 0
     - 0
     - 10944
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; 75,435 cells without spares, over 72,000; not taken
   * - fast-a8
     - fast-a7 with the few-cell setup repair after sizing at the clock tree, full sign-off (working build)
     - +54.3
     - 0
     - +1.8
     - 0
     - 0
     - 10828
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; SIGNOFF PASS; drop at SS 1.79% VDD and 1.86% VSS, 164.1 mW; area without the 704 spares
   * - b0-p
     - B0 ECO on final-p, sizing held to 85.5 ps, full sign-off at B0's limits (working build)
     - +44.3
     - 0
     - +3.5
     - 0
     - 0
     - 10468
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; SIGNOFF PASS; 742 cells touched, 704 of them spares
   * - b1-p
     - B1 metal-only ECO on b0-p, patch derived again, full sign-off at B1's limits (working build)
     - +44.5
     - 0
     - +3.5
     - 0
     - 0
     - 10468
     - `RTL mends and the drop at SS <rtl-mends.rst>`_; SIGNOFF PASS; 26 spares in 5 clusters
   * - release 1.6
     - A0, B0, B1 and the 1.25 GHz grade from a fresh clone of e2cdb83, each at the release bars, with the hand-off views
     - +45.2
     - 0
     - +7.9
     - 0
     - 0
     - 10374
     - `release 1.6 <release-1.6.rst>`_; SIGNOFF PASS for all four; A0's figures shown, every configuration's equal to its record run; the grade's abstract equals A0's
