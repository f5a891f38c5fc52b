lanes2-02: the 4.0 layout, signed off
=====================================

.. image:: lanes2.png
   :width: 560

The second layout of release 4.0 keeps the settings of ``lanes2-01`` and
sets the hold target of the global-route repair to 14 ps instead of the
flow's 12 ps (setting ``groute_hold_margin``, commit 803eb01, ``make
lanes2``, final DEF ``4229d48a``). Every stage before global routing is that
of ``lanes2-01``. The sign-off with ``--record`` ended SIGNOFF PASS, and its
figures are the level's row in ``runs/signoff.csv`` (commit 743c05e).

Layout
------

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
tree         +27.6 / 0 ps     +10.1 ps    54,888              11,564 um², 59%
global route +25.0 / 0 ps     +13.5 ps    55,332              11,588 um², 59%
route        +29.7 / 0 ps     +11.7 ps    55,332              11,588 um², 59%
============ ================ =========== =================== ===================

Global routing inserted 606 hold buffers (567 in ``lanes2-01``), and the last
global route left 1 track over on 1 gcell edge, which detailed routing
cleared with no violation. The ECO stage, run again once the sign-off had
left its parasitics, read setup at +38.84 ps and hold at +11.63 ps and
repaired nothing, so the layout that ``make lanes2`` builds is the same with
or without them.

Sign-off
--------

``signoff run signoff/dpd_lanes2.toml -j 10 --record`` took 14 min 40 s::

    SIGNOFF PASS dpd_lanes2: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    4.0 (this run)
======================================= ==================== =====================
correlation lanes                       1                    2
update, trigger to armed swap           60,206 cycles        32,560 cycles
synthesized cells (sign-off's count)    40,615               46,621
placed standard cells                   45,449               52,208
utilization                             54.7%                59.5%
setup, func, SS (TT)                    +43.8 ps             +38.8 ps (+272.4 ps)
hold, FF (SS)                           +11.6 ps             +11.6 ps (+34.7 ps)
setup, scan_shift, SS                   +2,370 ps            +2,328 ps
clock latency, skew, pin slew           248 ps, 15.2 ps,     234 ps, 16.3 ps,
                                        32.9 ps              27.3 ps
port register skew                      --                   7.3 ps
static drop (estimate)                  2.37%, 16.6 mV       2.55%, 17.9 mV
power, workload (estimate)              77.06 mW             75.97 mW
clock power                             1.85 mW              1.89 mW
wire                                    204,369 um           251,122 um
coverage, lines and branches            98.8%, 97.6%         98.8%, 97.9%
mutants, all and control                28 of 30, 18 of 20   30 of 30, 19 of 20
======================================= ==================== =====================

The mutant and coverage figures of this run count the extra benches too.
The drop peaks on VSS at a gain table macro (``u_act.g_tap[1].g_bank[0]``,
17.9 mV), as in 1.3, where the macros' estimated power dominates, and the
lanes' centre does not set it. The power of the whole workload run is
1.1 mW below 1.3's. The run holds two updates, which end sooner with two
lanes, so more of it streams without adaptation. The idle power check below
therefore measures full load over the first update alone.

Own checks
----------

The own checks on this layout (``make lanes2-checks`` and ``make
lanes2-checks-fail``, 14 min 56 s) passed, and each bad case failed as it
must. All eight chains shift their length, no control output
is unknown after reset, no cell is SLVT (0.00% of 52,169), the grid takes
10.7% of the M6 and 10.4% of the M7 tracks, the GDS has no shape on M8, M9,
V7 or V8, and the 45 spare clusters are complete with a reach of at most
23.09 um. The abstract is byte for byte ``views/dpd.lef``, and the timing
models match flat timing within 0.90 ps at SS and 0.38 ps at FF.

Idle power
----------

Full load is the actuator streaming while an update runs. The bench's
workload window (14,729 to 76,009 ns) holds the first update's 32,560 cycles
in 48% of its length, so for 4.0 the check takes full load over the update
itself (``FULL_LOAD_WINDOW=update``): from the start of the bench's rate
window at 17,658.2 ns, where the stream runs, to the trigger at 17,208.7 ns
plus 32,560 cycles, 17,659 to 46,805 ns. The check confirms from the dump
that ``tx_in_valid`` and ``tx_out_valid`` are high for the stream's share of
that window (0.893681 against 0.893673). It then measures the 1.3 layout over
the same window, in which its update of 60,206 cycles also runs throughout::

    idle_power: build/lanes2/flow/final.def    idle 0.4924 of 15.9575 mW,   3.09%, over the update   window from 17659 to 46805 ns, PASS
    idle_power: build/eco3/flow/final.def      idle 0.4668 of 14.1172 mW,   3.31%, over the fixed    window from 17659 to 46805 ns, PASS

================================ ============= ================ ========
Layout and window                Idle (mW)     Full load (mW)   Share
================================ ============= ================ ========
1.3, bench's workload window     0.4668        12.0430          3.88%
1.3, update window of 1.3        0.4668        14.0313          3.33%
1.3, update window of 4.0        0.4668        14.1172          3.31%
4.0, update window of 4.0        0.4924        15.9575          3.09%
================================ ============= ================ ========

Figures are standard-cell power at TT, 0.7 V, 25 C, on the routed
netlists. The second lane adds 0.026 mW of idle power, mostly the leakage of its cells behind
the shut gate, and 1.84 mW to full load, so the share falls
slightly against 1.3 in the same window. The released figures of 1.0 to
3.0.1 used the bench's workload window, which for a one-lane update holds
adaptation in 83% of its length.

DRC windows
-----------

The sign-off's DRC runs on 45 of the die's 221 windows of 10 um, chosen by a
seed. Beside the sign-off's own draw, 29 draws ran on this layout with
``signoff run signoff/dpd_lanes2.toml --only drc --seed N -j 3``, seeds 601
to 628 and 632, four side by side, 523 to 678 s each. All 30 passed, with no
marker beyond a stock block's (11 to 15 such rules a draw, 19,180 to 21,463
markers). ``scripts/drc_windows.py`` counts the windows that they reached:
134 after 5 draws, 165 after 9, 172 after 13, 183 after 21 and 189 of 221
after 30, so the last nine draws added six windows, and the draws were
stopped there. 200 windows hold an instance of the DEF, filler and taps
included, and 184 of those were reached, with 61 of the 63 windows that hold
spare cells.

The 16 windows that hold instances and that no draw reached, by the lower
left corner of each window in um, with the logic cells whose origin lies in
the window:

=============== ============================================================
Window (x, y)   Content
=============== ============================================================
0.0, 0.0        4 cells, taps and filler, south-west corner
10.0, 0.0       29 cells and filler, south edge
29.9, 0.0       filler only, below the table column
99.7, 0.0       the feedback capture macro ``u_mem_fb0`` only
149.6, 0.0      taps and filler, east of the feedback pair
159.5, 0.0      taps and filler, south-east corner
159.5, 9.4      4 cells, taps and filler, east edge
109.7, 37.6     61 cells, above the feedback pair (spare cluster 13)
39.9, 56.5      41 cells, by the table column
149.6, 56.5     6 cells beside the correlation memory (spare cluster 23)
159.5, 56.5     1 cell beside the correlation memory
159.5, 75.3     20 cells above the correlation memory
39.9, 84.7      43 cells, north of the table column
159.5, 103.5    34 cells, east edge by the scan pins
0.0, 112.9      taps and filler, north-west corner
10.0, 112.9     filler only, north edge
=============== ============================================================

The other 16 windows never reached lie over the capture macros, and two of
them over the correlation memory, and hold no instance of their own.
