fast-01: trial synthesis, placement and global route at 813.8 ps
=================================================================

The first run of the speed grade took the 1.3 sources through the flow's
own stages with ``core_clk`` at 813.8 ps (``make fast-groute``, then
``make fast``), with scan flops, clock gates, 5% OCV and 27 ps of setup
uncertainty in, and no RTL change. The settings were those of
``flow/fast.tcl`` at commit 73935f6: the 1.x slot, M7 straps at 5.4 um, the
1.2 spare grid and SLVT admitted under a 20% cap. Synthesis ran before the
plan's review, the floorplan and placement after it.

========================= ======================= =======================
Figure                    1.3 synthesis, 909 ps   3.0 synthesis, 813.8 ps
========================= ======================= =======================
cells                     40,626                  42,069
registers                 6,720                   6,720
area                      9,366.3 um²             9,513.3 um²
estimate of the layout    met with 4 ps           missed by 2 ps
========================= ======================= =======================

Synthesis reads RVT and LVT alone and gave 3.6% more cells and 1.6% more
area. Its own estimate of the layout missed the period by 2 ps, within the
3% by which layouts part from it.

================ ================= =========== ===========================================
Stage            Setup WNS / TNS   Worst hold  Note
================ ================= =========== ===========================================
floorplan        --                --          utilization 52.79% (1.x target 52%)
placement        +22.8 / 0 ps      --          10,529 um², 54%, 2,976 cells RVT to LVT
clock tree       −1.2 ps before    −52.9 ps    after repair +26.4 ps and +10.0 ps, 8,516
                 repair            before      cells RVT to LVT, 11,878 resized in all
global route     +42.6 / 0 ps      +11.8 ps    no overflow in the final congestion
                                               report, 1 track over on 1 gcell edge in
                                               the last route of the repair loop (1.0:
                                               7), tightest area 82% at (30, 55)
detailed route   +43.4 / 0 ps      +10.8 ps    0 violations, 49,483 cells and macros
                                               (3,113 taps), 10,811 um²
================ ================= =========== ===========================================

The classes of the plan's endpoint table, timed with
``CLASS_STAGE=... scripts/class_slack.tcl`` on the placed and globally
routed databases (worst setup slack at SS):

================================== ========= ============ =============
Class                              Endpoints Placement    Global route
================================== ========= ============ =============
actuator stage 2 squares           56        +22.8 ps     +46.9 ps
actuator stage 6 rows              480       +32.0 ps     +46.8 ps
actuator stage 7 pairs             120       +140.6 ps    +142.9 ps
actuator stage 8 add               31        +40.0 ps     +59.1 ps
basis fourth power                 94        +36.4 ps     +42.6 ps
basis fourth power to ``mag4_q``   25        +120.8 ps    +81.5 ps
solver multiplier first stage      110       +29.2 ps     +43.6 ps
solver adder stages                111       +26.3 ps     +62.4 ps
solver reciprocal and tests        3         +30.3 ps     +59.1 ps
lane product reduction             224       +40.8 ps     +49.5 ps
lane accumulator high word         48        +91.8 ps     +78.8 ps
builder evaluation                 130       +56.6 ps     +53.7 ps
clipped count                      16        +137.5 ps    +206.3 ps
``tx_in`` to stage 1               --        +107.2 ps    +86.3 ps
``fb_in`` to its registers         --        +225.2 ps    +119.4 ps
stage 9 to ``tx_out``              --        +133.4 ps    +133.4 ps
================================== ========= ============ =============

Every class of the plan closes with sizing and RVT to LVT swaps alone. The
SLVT step ran after each setup repair and swapped no cell, since setup
already held the margin, so the layout has no SLVT cell (13,255 LVT and
33,104 RVT cells besides the 3,113 taps, 29% LVT, against 8,206 LVT of the
45,449 cells of 1.3, 18%). The plan expected 4,000 to 7,000 SLVT cells,
since it counted the speed-up from LVT to SLVT, while most cells of 1.3 are
RVT and the repair had the larger step from RVT to LVT in hand first. No
RTL change is needed, and none was made. The tree kept the port registers
within 8.1 ps of the mean arrival at SS, and the root gates' pins see the
clock 99.7 to 137.3 ps after the root.

The decision for each class is therefore to keep the flow as it stands and
leave the SLVT step armed for the routed and sign-off parasitics. The
overflow and timing met the bar for detailed routing, which ran at once and
routed clean. The sign-off of this layout is ``fast-02``.
