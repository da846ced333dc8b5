1.25 GHz grade note
===================

The 1.25 GHz grade is B1's function, cycle for cycle, built as a full layout
of its own at a link clock of 1.25 GHz and a register clock of 625 MHz. It
drops into A0's place in the chip: the outline (177.66 by 266.49 um), the
ports, the pin shapes and the pin order are A0's, and so is the abstract LEF.
The specification ("1.25 GHz grade") gives the limits, the plan and the
reasons, and the design review rows G1 to G9 the outside reading of that plan.

What differs from A0
--------------------

================================= ============================= =============================
item                              A0                            1.25 GHz grade
================================= ============================= =============================
``clk``, ``reg_clk``              888.888 ps, 1777.777 ps       800 ps, 1600 ps
hold uncertainty, data transition 5 ps, 120 ps                  10 ps, 90 ps (B0's)
function                          A0 (``ID`` 0x434C0100)        B1's (``CONTROL`` at 0x04,
                                                                ``ID`` 0x434C0101)
``FREEZE`` register               none                          a scan flop like any other
synthesis target                  888.9 ps                      800 ps
transition repair before routing  to 90 ps                      to 81 ps
setup repair, ideal clocks        sizing and buffering          sizing only
setup repair after the tree       in full                       sizing first, in full only
                                                                where an endpoint misses
hold repair                       buffers, padding endpoints    delay cells too, only
                                  that meet the margin          endpoints under the margin
hold margin in the flow           6 ps                          3 ps
hold on the extracted wires       not repaired                  repaired in the route repair
                                                                stage
``reg_clk`` root buffers          placed by every legalisation  fixed once legal
clock tree buffers                anywhere in the rows          10 um from the west and east
                                                                edges at least
spare cells                       none (B0 adds 704)            704 in 44 clusters, placed
                                                                with the logic
sign-off configuration            ``cxl_link``                  ``cxl_link-fast``
================================= ============================= =============================

Everything else (macros, port rows, pins, power grid, clock tree structure,
scan chains by location, routing layers) is A0's flow run again. The spare
cells follow B0's mix, names, ties and placement rules, so a metal-only
stepping of the grade can take them as B1 took B0's.

Figures
-------

The figures come from the full sign-offs of A0 and the grade on the layouts
of release 1.5 in ``build/`` (run record "RTL mends and the drop at SS") and
``make checks`` and ``make checks-fast`` on the same layouts. Power and drop
are sign-off's at SS (0.63 V, 100 C). Cells and area leave out the grade's 704
spare cells (91.7 um2). Figures that involve the SRAM rest on its typical-only
views and are estimates.

================================== ================== ==================
figure                             A0                 grade
================================== ================== ==================
sign-off verdict                   SIGNOFF PASS       SIGNOFF PASS
setup slack, SS                    +45.2 ps           +54.3 ps
hold slack, FF                     +7.9 ps (5 ps)     +1.8 ps (10 ps)
worst data transition, SS          94.4 ps (120 ps)   80.3 ps (90 ps)
throughput, each direction         281.25 M flits/s   312.5 M flits/s
latency, transmit and receive      5 and 3 cycles     5 and 3 cycles
standard cells                     68,054             71,581
standard-cell area                 10,374 um2         10,828 um2
SLVT share                         0%                 3.28%
hold buffers, share of area        3.79%              2.26%
port-register skew, worst edge     18.1 ps (north)    17.7 ps (north)
``reg_clk`` against ``clk``, SS    +6.4 ps            +2.3 ps
workload power, SS                 150.5 mW           164.1 mW
static drop at SS, VDD and VSS     1.66%, 1.75%       1.79%, 1.86%
spare cells                        none               704 in 44 clusters
================================== ================== ==================

The grade's own targets of release 1.4 are at most 72,000 standard cells, at
most 10,700 um2 of them, at most 1.80% of drop on each rail and power below
release 1.3's 178.8 mW. The cells and the power are met (power now at SS, where
the bar was set at the typical corner). The area misses by 1.2% (10,827.8 um2)
and the drop on VSS by 0.06 points (1.86%). Release 1.4's layout read 1.73% and
1.77% at SS, so the mended RTL's layout draws its VSS drop higher at the east
edge's clock buffers.

What was not run
----------------

No ATPG was run, so the coverage that a scan ``FREEZE`` gives back is not
measured. The SRAM has a typical-only timing and power view, so every figure
that involves it is an estimate. The grade carries spare cells but has no ECO
stepping of its own yet.
