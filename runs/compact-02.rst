compact-02: the reviewed compact floorplan, placed, routed and signed off
=========================================================================

The second run of the derivative (``make compact``) took the floorplan as
the review left it: the capture pairs ending at x 145.0, the scan pins at
die y 80 to 110, the M7 straps at 8.1 um, and well taps kept (see
``compact-01``). Every stage ran once, with no setting changed between
them, and the run went on to detailed routing because the global route was
as clean as that of 1.x and timing was met.

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
placement    +24.3 / 0 ps     --          45,240 with spares  10,398 um², 60%
tree         +26.8 / 0 ps     +9.8 ps     47,653              10,608 um², 61%
global route +25.1 / 0 ps     +12.1 ps    48,194              10,651 um², 61%
route        +39.5 / 0 ps     +11.6 ps    48,194              10,651 um², 61%
============ ================ =========== =================== ===================

The ECO stage found nothing to repair on the extracted parasitics. The
last global route left 2 tracks over on 2 gcell edges (1.x: 5), and its
tightest area, at the table column's west edge, was 86% of what detailed
routing can fill. Detailed routing ended with no violation and no antenna
fault, with 217,366 um of wire (1.0: 202,109 um) and 413,581 vias. After
placement the densest 10 x 10 um squares held 65.9% of their area in cells
and the actuator strip 52.0%. The spares took 45 clusters of 18 cells, those
at grid points in a macro or halo on the nearest free sites (within
13.6 um).

Sign-off
--------

``signoff run signoff/dpd_compact.toml -j 6`` on this layout passed every
check but ``record``, which fails until the level has a recorded row
(``runs/signoff.csv has no row for dpd_compact: run once with --record``).
It took 19 min 42 s.

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    2.0 (this run)
======================================= ==================== =====================
die                                     169.506 x 122.310    158.544 x 113.400
die area, aspect                        20,732.3 um², 1.386  17,978.9 um², 1.398
utilization                             54.7%                61.2%
placed standard cells                   45,449               45,240
setup, func, SS                         +43.8 ps             +47.4 ps
hold, FF                                +11.6 ps             +10.8 ps
setup, scan_shift, SS                   +2,370 ps            +2,337 ps
clock latency, skew, pin slew           --                   222 ps, 19.4 ps, 31.3 ps
port register skew                      --                   6.5 ps
static drop (estimate)                  2.37%, 16.6 mV       2.01%, 14.1 mV
power, workload (estimate)              77.06 mW             77.30 mW
wire                                    204,369 um           217,366 um
DRC markers beyond a stock block's      0                    0 (19,628 stock)
mutants caught, all and control         28 of 30, 18 of 20   100%, 100%
======================================= ==================== =====================

The drop is lower than in 1.x although the die is smaller, since the M7
straps stand at 8.1 um instead of 10.8 um (R27 in the design review).

Own checks
----------

``make compact-checks`` and ``make compact-checks-fail`` on this layout:

================================ =========================================================
Check                            Result
================================ =========================================================
floorplan and scan (settings)    pass: die 17,978.9 um² of 18,000, aspect 1.3981, core
                                 chains 933 to 934 flops, ring chain 178
scan shift                       pass: 8 chains shift exactly their length (6,712 flops)
four-state run                   pass: 2,183 samples of the control outputs, none unknown
SLVT share                       pass: 0.00% of 45,240 cells
idle power                       pass: 0.623 mW, 5.11% of 12.20 mW full load (TT)
grid share                       pass: M6 10.7%, M7 13.6%
GDS layers                       pass: no shape on M8, M9, V7 or V8
router M1 over cell V0           pass
spares                           pass: 45 clusters of the planned mix, reach at most
                                 22.92 um of 25 um
views                            pass after the abstract check's mirrored copy was placed
                                 from the abstract's width (first try: 47 pins off the
                                 parent's M5 tracks with the 1.x placement)
bad cases                        spare tie and halo, floorplan: each failed as it must
================================ =========================================================

DRC windows
-----------

Each DRC run checks a draw of the die's windows (192 on the 2.0 die, 10 um
squares; each draw wrote 39 window files). The default draw of the sign-off,
the same in ``compact-02``, its ``--record`` run and ``release-2.0``, and 11
further draws (``signoff run signoff/dpd_compact.toml --only drc --seed N``,
seeds 301 to 311, each passed with no marker beyond a stock block's), 12
draws in all, reached 134 of the 192 windows, counted by
``scripts/drc_windows.py``. Of the 89 windows that hold spare cells, 72 were
reached. These 58 windows were never reached (um of the die, lower left x
and y, each 9.9 x 9.5 um):

- south band over and beside the capture pairs: (29.7, 0), (39.6, 0),
  (49.5, 0), (59.5, 0), (79.3, 0), (89.2, 0), (99.1, 0), (109.0, 0),
  (128.8, 0), (138.7, 0), (148.6, 0), (39.6, 9.5), (49.5, 9.5), (59.5, 9.5),
  (89.2, 9.5), (99.1, 9.5), (109.0, 9.5), (128.8, 9.5), (138.7, 9.5),
  (148.6, 9.5), (49.5, 18.9), (59.5, 18.9), (79.3, 18.9), (89.2, 18.9),
  (99.1, 18.9), (109.0, 18.9), (128.8, 18.9), (148.6, 18.9), (39.6, 28.4),
  (49.5, 28.4), (59.5, 28.4), (89.2, 28.4), (99.1, 28.4), (109.0, 28.4),
  (128.8, 28.4), (138.7, 28.4), (29.7, 37.8), (59.5, 37.8), (79.3, 37.8),
  (109.0, 37.8), (128.8, 37.8);
- beside the table column and the correlation memory: (29.7, 47.3),
  (59.5, 47.3), (29.7, 56.7), (59.5, 56.7), (118.9, 56.7), (138.7, 56.7),
  (29.7, 66.2), (39.6, 66.2), (138.7, 66.2), (148.6, 66.2);
- elsewhere: (89.2, 75.6), (0, 94.5), (9.9, 94.5), (0, 104.0), (49.5, 104.0),
  (99.1, 104.0), (148.6, 104.0).

Seventeen of them hold spares (those at (39.6, 9.5), (49.5, 9.5),
(109.0, 9.5), (138.7, 9.5), (148.6, 9.5), (39.6, 28.4), (49.5, 28.4),
(109.0, 28.4), (138.7, 28.4), (79.3, 37.8), (109.0, 37.8), (59.5, 47.3),
(59.5, 56.7), (118.9, 56.7), (89.2, 75.6), (0, 94.5) and (9.9, 94.5)). Most
unreached windows lie over the SRAMs, which are black boxes in the GDS, and
the draws seem to favour windows with standard cells; no further draw was
run.
