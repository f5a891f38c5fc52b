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
