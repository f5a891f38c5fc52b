eco2: spare cells of release 1.2 on the 1.1 layout
==================================================

Release 1.2 adds spare cells to the routed 1.1 database
(``build/eco1/flow/final.odb``) in free sites, without moving a released cell
or changing a released connection, so that a later fix can be made in the
metal and via masks alone. The plan is in the specification (Floorplan, Spare
cells). ``flow/eco2.tcl`` does it in three steps (``make eco2``): placement of
the clusters with their ties and fill, incremental routing, and the final
files.

Estimate before the first run
-----------------------------

The figures below were written before ``flow/eco2.tcl`` first ran on the
database. The sign-off bounds cells added and nets rerouted at 1.5 times their
value, and the rest at 0.

=============================== ========= ==========================================================
Figure                          Estimate  Derivation
=============================== ========= ==========================================================
Clusters                        45        40 grid points (8 x 5) and 5 dense points.
Cells added, spares             765       17 a cluster: 16 gates and flops and one tie-high cell.
Cells added, tie-low            45        One a cluster.
Cells added, total              810       The sign-off counts no fill cell, so new fill is left out.
Cells added, new fill           330       A cluster spans 158 sites (8.53 um). At the rate of 1.1
                                          (105 new fill cells for 256 new cells) a cell leaves
                                          about 0.4 filler fragments.
Cells removed (fill only)       3,870     About 79 two-site fill cells lie wholly under each
                                          cluster and 7 more partly.
Cells moved, resized, removed   0         Only free sites and fill are taken, and no repair runs.
Nets rerouted, new              45        The tie nets, each with 41 spare inputs and the tie-low
                                          output. Spare outputs stay open and make no net.
Nets rerouted, neighbours       30        1.1 moved 16 neighbours for about 1,000 new or changed
                                          pins. The spares add about 1,890 connected pins.
Nets rerouted, total            75        45 + 30
Setup and hold slack            no change No released net changes. Rerouted neighbours may move a
                                          path by a fraction of a ps.
Idle power share, SLVT share    no change The spares are RVT, idle and tied, and leak about 0.1 uW
                                          at TT (2.33 nW a cluster from the TT Liberty), against
                                          0.467 mW of idle power in 1.1. The SLVT share stays 0%
                                          of a count that grows by 810 cells.
=============================== ========= ==========================================================

Placement
---------

The first run placed every cluster (``eco2_1_place.log``). The dense points
came out at the register centroids of the plan, and each cluster's 18 cells
took the fill sites nearest its point, widest first. Points in a macro or its
halo ended up on the nearest rows outside it, which spreads those clusters
over up to 12.5 um (c05, inside ``u_cap.u_mem_fb0``); the others lie within
1.0 to 3.0 um of their point.

===== ========== =================== ======== ===== ========== =================== ========
Name  Kind       Point (um)          Spread   Name  Kind       Point (um)          Spread
===== ========== =================== ======== ===== ========== =================== ========
c00   grid       (12.48, 13.96)      2.29     c23   grid       (157.02, 61.16)     6.23
c01   grid       (33.13, 13.96)      1.76     c24   grid       (12.48, 84.75)      1.76
c02   grid       (53.78, 13.96)      1.05     c25   grid       (33.13, 84.75)      2.87
c03   grid       (74.43, 13.96)      4.87     c26   grid       (53.78, 84.75)      1.70
c04   grid       (95.08, 13.96)      9.57     c27   grid       (74.43, 84.75)      1.56
c05   grid       (115.72, 13.96)     12.50    c28   grid       (95.08, 84.75)      1.77
c06   grid       (136.37, 13.96)     4.75     c29   grid       (115.72, 84.75)     1.00
c07   grid       (157.02, 13.96)     1.04     c30   grid       (136.37, 84.75)     1.75
c08   grid       (12.48, 37.56)      1.85     c31   grid       (157.02, 84.75)     1.53
c09   grid       (33.13, 37.56)      3.00     c32   grid       (12.48, 108.35)     1.06
c10   grid       (53.78, 37.56)      1.00     c33   grid       (33.13, 108.35)     1.03
c11   grid       (74.43, 37.56)      8.54     c34   grid       (53.78, 108.35)     1.16
c12   grid       (95.08, 37.56)      9.89     c35   grid       (74.43, 108.35)     1.58
c13   grid       (115.72, 37.56)     9.91     c36   grid       (95.08, 108.35)     1.79
c14   grid       (136.37, 37.56)     3.72     c37   grid       (115.72, 108.35)    1.16
c15   grid       (157.02, 37.56)     1.01     c38   grid       (136.37, 108.35)    1.97
c16   grid       (12.48, 61.16)      1.42     c39   grid       (157.02, 108.35)    2.17
c17   grid       (33.13, 61.16)      8.48     c40   register   (88.72, 104.20)     1.49
                                                    file, west
c18   grid       (53.78, 61.16)      1.73     c41   register   (106.75, 101.65)    1.75
                                                    file, east
c19   grid       (74.43, 61.16)      1.72     c42   ``u_seq``  (94.32, 85.22)      2.21
c20   grid       (95.08, 61.16)      1.71     c43   ``u_cap``  (83.54, 72.77)      1.61
c21   grid       (115.72, 61.16)     1.78     c44   ``u_act``  (39.28, 86.40)      1.79
c22   grid       (136.37, 61.16)     1.08
===== ========== =================== ======== ===== ========== =================== ========

Points are from the die's lower left corner, and the spread is the largest
distance from the point to a cell centre of the cluster. Every cluster holds
the 18 cells of the plan (2 ``inv``, ``buf``, 2 ``nand2``, 2 ``nor2``,
``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``ao22``,
2 ``sdf``, ``tiehi`` and the ``tielo`` tie-off). The step took out 3,771 fill
cells under the spares, and the routing step put 282 new fill cells
(``ECO2_FILL_*``) into the gaps that they left, against estimates of 3,870
and 330.

The first placement run stopped in the flow's own design check, which
reported the 90 spare flops' clock pins as unclocked, and the first routing
run in the flow's chain check, which counted the spare flops as scan flops
off the chains. Both are as planned, so the ECO's own versions of the two
checks (``flow/eco2_procs.tcl``) now pass those pins and flops only, and stop
on any other unclocked pin or chain fault. The floorplan check and the scan
shift check count the spare flops apart in the same way.

Reach, measured by ``make check-spares`` on the final layout over the 44,639
released standard cells:

====== ========= =============================================================
Kind   Reach     Worst cell and its nearest spare
====== ========= =============================================================
inv    21.92 um  ``u_solve.slot_value[5][28]`` (146.47, 97.06), c30
buf    22.90 um  ``u_act.stage6_rows_i[237]`` (43.01, 25.52), c01
nand2  21.79 um  ``_60775_`` (63.96, 95.72), c34
nor2   22.55 um  ``u_act.stage7_pair_q[55]`` (41.98, 26.05), c10
aoi21  22.92 um  ``output1975`` (2.51, 49.27), c16
oai21  22.00 um  ``_76733_`` (146.15, 95.44), c39
aoi22  22.82 um  ``u_solve.u_multiply.s1_carry[20]`` (126.60, 119.75), c38
oai22  23.00 um  ``scan_hold_5`` (166.81, 96.80), c31
xor2   22.25 um  ``u_solve.u_data[53]`` (126.06, 96.80), c38
xnor2  22.84 um  ``hold3676`` (148.63, 71.14), c22
ao22   22.90 um  ``hold3673`` (147.61, 72.50), c22
sdf    22.79 um  ``_63102_`` (2.62, 24.98), c08
tiehi  23.38 um  ``hold3713`` (148.42, 71.42), c22
====== ========= =============================================================

Every kind stays under the plan's 25 um, and the worst lies east of the
correlation memory, whose grid point moved to its south-west corner.

Ties and routing
----------------

Each ``spare_cNN_low`` net joins the cluster's tie-low output to the 41
inputs of its 17 spares (the flip-flops' ``CLK``, ``D``, ``SI`` and ``SE``
included), 1,845 inputs in all, and every spare output is open. The router
wired the 45 tie nets from M2 up and moved 40 released neighbours
(``eco2_2_route.log``), with 0 violations afterwards::

    eco2: the router wired 85 nets, 45 tie nets and 40 neighbours
    flow: 0 routing violations
    eco2: cells added 810, and 282 new fill cells
    eco2: cells removed 3771
    eco2: cells resized 0
    eco2: released cells moved 0
    eco2: nets rerouted 85, 45 of them new and 40 released
    eco2: spare inputs off their tie net 0, spare outputs on a net 0, cells without dont_touch 0
    scan: 8 chains intact, 6712 flops, and the 90 spare flops outside them

Timing
------

No released net changed its pins, so the slack did not move beyond the 40
rerouted neighbours' extraction. On the flow's own extraction the worst setup
slack went from 34.84 to 34.85 ps and the worst hold slack from 11.44 to
11.43 ps (1.1's ``final.log`` against 1.2's). The sign-off's slack of
``dpd_eco2`` equals that of ``dpd_eco1``: +43.8 ps setup at SS and +11.6 ps
hold at FF.

Sign-off
--------

The first whole sign-off of ``dpd_eco2`` (``--record``) ended SIGNOFF PASS
with 30 checks passed and wrote the level's figures to
``runs/signoff.csv``. The sign-off's ``constrained`` check took the spare
flops' clock pins on their tie-low cells without an entry, and ``frozen``
allowed only the 90 spare clock pins and the 765 spares through
``spare_c*``. ``release-1.2`` repeated it from a clean clone with
``--release`` (31 checks, the record compared).

======================================== ========================== ==========================
Figure                                   1.1 (``dpd_eco1``)         1.2 (``dpd_eco2``)
======================================== ========================== ==========================
setup slack, func, SS                    +43.8 ps                   +43.8 ps
hold slack, both modes, FF               +11.6 ps                   +11.6 ps
clock skew, pin slew                     14.9 ps, 32.7 ps           14.9 ps, 32.7 ps
placed cells, cell area                  44,639, 6,718 um²          45,449, 6,821 um²
utilization                              54.1%                      54.7%
wire, vias, router violations            203,480 um, 400,225, 0     204,015 um, 403,454, 0
leakage in the workload, TT (estimate)   1.43214 mW                 1.43224 mW
power in the workload (estimate)         77.058 mW                  77.059 mW
static drop (estimate)                   2.37%                      2.37%
idle power (own check)                   3.88% (0.4667 of 12.0429)  3.88% (0.4668 of 12.0430)
SLVT share (own check)                   0.00% of 44,639 cells      0.00% of 45,449 cells
cells added, removed, resized, moved     256, 0, 0, 0               765, 0, 0, 0
nets rerouted                            442                        87
======================================== ========================== ==========================

The estimate held: 765 spares counted against a bound of 1,215 (the sign-off
counts neither the tie-low cells nor fill), and 87 nets rerouted against
112, the 45 tie nets and 42 released neighbours by the sign-off's count (40
by the router's wire signatures). The spares add 0.09 uW of leakage at TT,
near the 0.1 uW of the estimate, and the idle share stays at 3.88%.

DRC of the spare windows
------------------------

Each DRC run checks 45 of the die's 221 windows. The spares lie in 66
windows, since clusters straddle window edges. The record run's draw and 28
further draws (``--only drc`` with seeds 41 to 56, 81 to 88 and 101 to 104,
on the same layout, counted by ``scripts/drc_windows.py --cells``) reached
59 of them and 171 windows in all, each run with no marker beyond a stock
block's (12 stock rules, 18,584 to 21,054 markers a draw). Seven windows
that hold spares were reached by none of the 29 draws:

=================== ================== ============================================
x (um)              y (um)             Spares
=================== ================== ============================================
49.9 to 59.8        9.4 to 18.8        cluster c02
69.8 to 79.8        9.4 to 18.8        cluster c03
149.6 to 159.5      9.4 to 18.8        cluster c07
49.9 to 59.8        28.2 to 37.6       cluster c10, part
149.6 to 159.5      28.2 to 37.6       cluster c15, part
89.7 to 99.7        37.6 to 47.0       cluster c12, part
10.0 to 19.9        103.5 to 112.9     cluster c32
=================== ================== ============================================

All seven lie where the rows hold only fill and taps besides the spares
(the empty south strip, the capture channels and the north-west corner).
The draws settle on 171 windows after about 20 runs, where draws of 45
windows at random from all 221 would leave about 3 unreached, so the
sign-off appears to draw among the windows that hold logic, and more draws
are not expected to reach these seven. Their spares are the same cells,
ties and tie-net routing as in the clusters that were drawn.

While counting, the first draws showed that the median of a window file's
small shapes can fall in the neighbouring window beside a macro (two files of
one draw on one window), so the script now places each file on the window
that holds most of its small shapes, one file a window within a run.
