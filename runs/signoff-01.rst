signoff-01: first whole sign-off of the frozen RTL
==================================================

``signoff run signoff/dpd.toml -j 6 --record`` ran every check on the
routed layout of the frozen RTL (commit 8316a24, layout from ``make finish``
with the outline frozen) in 31 minutes. It ended SIGNOFF FAIL on one DRC
marker, which now stands in ``signoff/pending``. Every other check passed.
``runs/signoff.csv`` holds its recorded figures.

Lines from the report::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    8 of 8 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  slack        42 of 42 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 687 s
    PASS  bench        13 of 13 items passed, 983 s
    PASS  clocks       16 of 16 items passed, 1046 s
    PASS  gatesim      18 of 18 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1494 s
    FAIL  drc          3 of 4 items passed, 1584 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
            along the direction perpendicular to the M1 length' at (107.21, 68.45) in dpd
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: drc

====================================== ====================
Figure                                 Value
====================================== ====================
setup slack, func, SS                  +43.0 ps
hold slack, func and scan_shift, FF    +13.4 ps
setup slack, scan_shift, SS            +2,336 ps
clock latency, skew, pin slew at TT    248 ps, 15.0 ps, 24.8 ps
port-register skew                     5.7 ps
static drop (estimate)                 2.37%, 16.6 mV
power in the workload (estimate)       76.9 mW, SRAMs included
placed cells, cell area                44,561, 6,683 um²
die                                    169.506 x 122.310 um, 20,732.3 um²
utilization                            54.0%
synthesized cells                      40,802
router violations                      0
coverage, lines and branches           98.8%, 97.6%
mutants caught, all and control        93.3%, 90.0%
update, latency, sample rate           60,206 cycles, 9 cycles, 983.138 Msps
====================================== ====================

The drop and power rest on the SRAMs' stated powers and typical-only views,
so they are estimates. The DRC deck ran on 45 of 221 windows, so the rest of
the die is unchecked by it in this run. The marker sits where the router
left a V0 on an M1 pin narrower than the M1 shape; the layout of the run
before the last two RTL changes had none in its windows.

Four mutants survived and are answered in the testbench's notes: the
capture gate's wake term stuck at 1 in capture and in correlation (it only
keeps a gated clock running), a gain table's chip enable stuck at 1 (reads
that no output uses), and a solver scoreboard test stuck at 1 (it only
slows the solver, by 54 cycles).

The project's own checks on the same layout, ``make checks``:

======================== ================================================= =======
Check                    Result                                            Limit
======================== ================================================= =======
scan shift               8 of 8 chains shift their length (178, 930, 931)  all
four-state after reset   2,183 samples of control outputs, none unknown    none
SLVT share               0.00% of 44,561 cells                             25%
idle power               0.366 mW, 3.07% of 11.90 mW at full load (TT)     15%
grid share of tracks     M6 10.7%, M7 10.4%                                30%
GDS above M7             no shape on M8, M9, V7 or V8                      none
======================== ================================================= =======
