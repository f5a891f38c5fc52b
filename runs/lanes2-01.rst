lanes2-01: the first two-lane layout
====================================

The first layout of release 4.0 runs the flow's stages on the 1.3 sources
with ``CORR_LANES`` set to 2 (commit 34347d3, ``make lanes2``), in the 1.x
outline with the 1.x signal pins and grid (``flow/lanes2.tcl``). It reached
GDS in 1 min 42 s on 8 threads, and its sign-off passed every check but the
record, which had no row for the new level yet.

Synthesis and placement
-----------------------

Synthesis of the 4.0 sources gives 46,632 cells, 7,338 of them registers,
and 10,185.3 um² with the SRAMs, against the plan's 46,453 cells from the
first two-lane synthesis of the 1.0 RTL (``synth-01-lanes.rst``). The 179
cells more are the 1.1 and 1.3 logic and the registers that synthesis keeps.
The floorplan check measured 56.47% utilization at the floorplan (cells with
scan twins, taps and macros over the core), which ``flow/lanes2.tcl`` sets
as the level's target of 56.5%.

Placed timing at SS with scan flops, clock gates, 5% OCV and 27 ps of
uncertainty, from ``scripts/class_slack.tcl``, which gained two classes for
the new paths:

==================================== ========= ============ ============
Class                                Endpoints Placement    Global route
==================================== ========= ============ ============
lane operands from the basis         222       +92.8 ps     +53.7 ps
correlation write data               55        +290.5 ps    +263.1 ps
lane product reduction               448       +33.8 ps     +31.7 ps
lane accumulator high word           96        +92.8 ps     +58.7 ps
basis fourth power                   94        +59.8 ps     +24.9 ps
solver multiplier first stage        110       +46.5 ps     +28.0 ps
actuator stage 6 rows                480       +89.3 ps     +28.6 ps
``tx_in`` to stage 1                           +196.1 ps    +194.8 ps
``fb_in`` to its registers                     +160.0 ps    +207.9 ps
stage 9 to ``tx_out``                          +277.9 ps    +244.1 ps
==================================== ========= ============ ============

The worst operand path runs from a lane's registered term select::

    Startpoint: u_corr.g_lane[0].u_lane.select_b[2]$_DFF_P_
    Endpoint: u_corr.g_lane[0].u_lane.b_sum[13]$_DFF_P_
        31   24.3  104.7   70.2  221.9 ^ rebuffer2148/Y (BUFx3_ASAP7_75t_L)
                                  92.8   slack (MET)

Neither new kind misses, let alone by 5% of the period, so the RTL is
unchanged (specification, Two-lane derivative, New paths).

Layout
------

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
floorplan    --               --          46,632 cells        56.47% (target 56.5%)
placement    +30.9 / 0 ps     --          --                  11,410 um², 59%
tree         +27.6 / 0 ps     +10.1 ps    54,888              11,564 um², 59%
global route +25.1 / 0 ps     +12.0 ps    55,293              11,588 um², 59%
route        +29.0 / 0 ps     +10.1 ps    55,293              11,588 um², 59%
============ ================ =========== =================== ===================

Global routing inserted 567 hold buffers and left 6 tracks over on 6 gcell
edges, tightest area 83% at the table column's west edge. Detailed routing
ended with no violation. The ECO stage had no sign-off parasitics, extracted
its own, found setup at +29.0 ps and hold at +10.07 ps, and repaired
nothing. All eight chains shift their length (1,021 and 1,022 flops on the
core chains, 178 on the ring chain), and the floorplan check found the 125
signal pins and the 32 supply straps of 1.x in place.

Sign-off
--------

``signoff run signoff/dpd_lanes2.toml -j 10`` ended SIGNOFF FAIL with 29
checks passed and only ``record`` failing, because ``runs/signoff.csv`` had
no row for ``dpd_lanes2``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpd_lanes2: run once with --record, and commit it

Its hold at FF was +9.27 ps, on a shift path that func mode times
(``u_build.operand_coefficient[18]`` to ``operand_coefficient[16]/SI``),
0.8 ps below the flow's own extraction. That meets the limit but not the
10 ps that the ECO stage keeps over sign-off's figures. The ECO stage reads
sign-off's parasitics when a sign-off has left them, so ``make lanes2`` after
this sign-off would have inserted hold buffers and changed the layout, and in
``make signoff`` the own checks of 4.0 would then have run on another layout
than the one signed off. The next run (``lanes2-02``) raises the hold target
on global routes for this level alone.
