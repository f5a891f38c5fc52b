fast-03: the 1.x pins, routed and signed off
=============================================

The third layout of the speed grade keeps the settings of ``fast-02`` and
takes every signal pin from the released 1.x abstract (setting
``pin_frame``, commit 935e2b5, ``make fast``, final DEF ``afe91e72``). The
floorplan check found all 125 pins at the place, layer and size that
``views/dpd.lef`` gives them, and the abstract of 3.0 holds the 17 VDD and
17 VSS straps of 1.x among its 32 of each.

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
floorplan    --               --          --                  52.85% (target 52%)
placement    +5.4 / 0 ps      --          46,493 with spares  10,579 um², 54%
tree         +29.7 / 0 ps     +10.0 ps    48,996              10,766 um², 55%
global route +24.9 / 0 ps     +11.4 ps    49,617              10,809 um², 55%
route        +28.3 / 0 ps     +11.3 ps    49,617              10,809 um², 55%
============ ================ =========== =================== ===================

The last global route left 4 tracks over on 4 gcell edges (1.0: 7), tightest
area 84% at the table column's west edge, and detailed routing ended with no
violation. The ECO stage read the parasitics of the ``fast-02`` sign-off and
found nothing to repair. No cell took SLVT.

The classes of the plan's endpoint table (``scripts/class_slack.tcl``):

================================== ============ =============
Class                              Placement    Global route
================================== ============ =============
actuator stage 2 squares           +43.5 ps     +29.4 ps
actuator stage 6 rows              +50.1 ps     +29.5 ps
actuator stage 7 pairs             +149.8 ps    +123.8 ps
actuator stage 8 add               +81.2 ps     +65.9 ps
basis fourth power                 +46.2 ps     +24.7 ps
basis fourth power to ``mag4_q``   +114.4 ps    +104.7 ps
solver multiplier first stage      +32.2 ps     +30.5 ps
solver adder stages                +58.6 ps     +38.0 ps
solver reciprocal and tests        +50.0 ps     +39.6 ps
lane product reduction             +40.0 ps     +34.2 ps
lane accumulator high word         +51.4 ps     +46.4 ps
builder evaluation                 +66.2 ps     +57.4 ps
clipped count                      +162.1 ps    +158.2 ps
``tx_in`` to stage 1               +140.1 ps    +113.9 ps
``fb_in`` to its registers         +102.4 ps    +74.5 ps
stage 9 to ``tx_out``              +142.2 ps    +121.3 ps
================================== ============ =============

Placement ran after the pins were fixed at their 1.x places, whose
registers the 1.0 floorplan had put there, and the port paths gained 30 to
60 ps against ``fast-02``.

Sign-off
--------

``signoff run signoff/dpd_fast.toml -j 6 --record`` took 14 min 54 s and
ended SIGNOFF OPEN, as for ``fast-02``: 25 checks passed, and ``bench``,
``coverage``, ``mutants`` and ``gatesim`` failed only on the locked bench's
``+test=clipping`` run, which ``signoff/pending`` lists with its cause
(``fast-02``, Sign-off). The run wrote the level's figures to
``runs/signoff.csv``.

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    3.0 (this run)
======================================= ==================== =====================
core_clk period                         909 ps               813.8 ps
die, aspect                             169.506 x 122.310,   169.506 x 122.310,
                                        1.386                1.386
utilization                             54.7%                55.5%
placed standard cells                   45,449               46,493
setup, func, SS (TT)                    +43.8 ps             +33.5 ps (+177.7 ps)
hold, FF (SS)                           +11.6 ps             +11.1 ps (+26.1 ps)
setup, scan_shift, SS                   +2,370 ps            +2,417 ps
clock latency, skew, pin slew           248 ps, 15.2 ps,     223 ps, 23.6 ps,
                                        32.9 ps              31.1 ps
port register skew                      --                   3.8 ps
static drop (estimate)                  2.37%, 16.6 mV       2.06%, 14.4 mV
power, workload (estimate)              77.06 mW             85.41 mW
clock power                             1.85 mW              2.06 mW
wire, vias                              204,369 um           207,189 um, 399,382
DRC markers beyond a stock block's      0                    0 (23,300 stock)
bench update, latency, rate             60,206, 9, 983.138   60,249, 9, 1,097.9
======================================= ==================== =====================

Own checks
----------

``make fast-checks`` on this layout passed every check:

======================================= ========================================================
Check                                   Result
======================================= ========================================================
floorplan and scan (placed layout)      pass, die exactly 169.506 x 122.310 um, 125 pins at
                                        the 1.x places
scan shift through every chain          8 chains shift exactly their length (933, 934, 178)
four-state run after reset              2,183 samples of the control outputs, none unknown
SLVT share                              0.00% of 46,493 standard cells
idle power at 813.8 ps                  0.6191 of 13.4399 mW, 4.61% (TT)
grid share                              M6 10.7%, M7 20.3%
GDS layers above M7                     none
router M1 over V0 cuts                  pass
spares                                  45 clusters of the planned mix, none used, reach
                                        23.17 um
abstract, two copies                    2,573 checks pass
timing models against flat timing       SS worst 0.67 ps, FF worst 0.32 ps
======================================= ========================================================

DRC windows
-----------

The sign-off's DRC runs on 45 of the die's 221 windows of 10 um, chosen by a
seed. Five draws were run on this layout: the whole sign-off's and
``--only drc --seed 401`` to ``404``. Each passed, with no marker beyond a
stock block's. ``scripts/drc_windows.py`` counts the windows that they
reached: 121 of 221, and 46 of the 67 windows that hold spare cells. The
100 windows that no draw reached, by the bottom edge of each row (y) and the
left edge of each window (x), in um:

======= ===============================================================================
y       x of the windows never drawn
======= ===============================================================================
0.0     0.0, 19.9, 39.9, 49.9, 69.8, 79.8, 89.7, 99.7, 109.7, 139.6, 149.6, 159.5
9.4     0.0, 19.9, 39.9, 49.9, 59.8, 69.8, 89.7, 99.7, 109.7, 129.6, 139.6, 149.6, 159.5
18.8    49.9, 59.8, 89.7, 99.7, 109.7, 139.6, 149.6, 159.5
28.2    29.9, 39.9, 49.9, 59.8, 89.7, 99.7, 109.7, 119.7, 139.6, 149.6, 159.5
37.6    29.9, 39.9, 59.8, 79.8, 89.7, 109.7, 119.7, 129.6, 149.6, 159.5
47.0    0.0, 19.9, 29.9, 39.9, 139.6, 159.5
56.5    29.9, 59.8, 139.6, 149.6, 159.5
65.9    0.0, 29.9, 39.9, 129.6, 149.6, 159.5
75.3    29.9, 39.9, 59.8, 119.7, 149.6
84.7    49.9, 109.7, 119.7
94.1    0.0, 10.0, 19.9, 29.9, 79.8, 109.7, 159.5
103.5   0.0, 19.9, 29.9, 39.9
112.9   0.0, 10.0, 19.9, 29.9, 39.9, 69.8, 99.7, 129.6, 139.6, 149.6
======= ===============================================================================

Many of them lie over the capture SRAMs (y 0 to 47, x 52 to 148), which are
black boxes in the GDS. Twenty-one of them hold spare cells. Fewer draws
were run than for 2.0 (twelve), since the release run needed the cores.

SLVT step
---------

No layout of the speed grade needed SLVT, so the flow's SLVT step
(``admit_slvt`` in ``flow/setup.tcl``) was run once by hand on this
layout's placement, with a margin of 90 ps and a cap of 2%, to see it act:
it swapped 13,326 cells to a faster threshold, 2,074 of them (4.38% of
47,369) to SLVT, setup went from +32.2 to +107.4 ps on the placement's
estimates, and the step stopped the run, since the share passed the cap.
The step counts SLVT cells by unit from the instance name, which the flat
netlist keeps on registers alone, so all 2,074 counted as ``top``.
