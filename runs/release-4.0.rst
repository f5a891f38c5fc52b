release-4.0: the two-lane derivative signed off
===============================================

Release 4.0 is the 1.3 function with two correlation lanes, laid out by the
flow's own stages in the 1.x slot at 1.1 GHz (``lanes2-02``, final DEF
``4229d48a``). An update ends 32,560 cycles after its trigger, against
60,206 in 1.3 and the specification's bound of 35,000. The release run
rebuilt all seven layouts from a clean clone and signed each off with the
release bars.

Release run
-----------

The release run cloned commit cf48dda into a new folder, linked ``build/``
to an empty folder and ran the command below. The commits after it change
run records, the README and the runs table alone::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` built the 1.0 layout, the 1.1, 1.2 and 1.3 ECOs each on the
database before, the 2.0, 3.0 and 4.0 layouts from the 1.3 sources (4.0 with
two lanes), and the views of 1.3, 2.0, 3.0 and 4.0. It ran the seven
sign-offs two at a time at 6 cores each, all with ``--release``, and the own
checks of all seven layouts and of the four view sets beside them, each
level's after its sign-off. The make ended with exit 0 after 5,839 s (1 h
37 min). Memory in use, sampled every 10 s, peaked at 24.9 GB of the
machine's 47 GB::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_lanes2: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 4.0 exit status 0

In ``dpd_lanes2`` the locked bench's eleven runs passed on the 4.0 sources,
and the gate-level runs passed on the synthesized and the routed netlist from
four start states each. The release bars count only the design's own bench,
which caught 28 of 30 mutants and 17 of 20 of the control draw. Survivors 4
(the capture gate's wake term) and 21 (a gain table's chip enable), and 100
(the wake term again) and 104 (a solver slot's busy flag) of the control
draw, are of the kinds that the probe bench catches, and in the development
run ``lanes2-02``, which adds the extra benches, they were caught. Survivor
110 of the control draw, lane 1's ``finished`` flag reset to 1 instead of 0,
survived that run too. During a reset it copies lane 1's accumulators into
its result registers, and one edge after the reset it clears the
accumulators. Every update clears them again at its start, and lane 1's
result registers are loaded at each pass's end before its words are
written, so no output shows the change. This reasoning is not a proof, and
no test was added for it.

Layouts
-------

After the sign-offs the layouts had these checksums (sha256). Those of 1.0
to 3.0.1 equal ``release-3.0.1``'s, and that of 4.0 equals the layout of
``lanes2-02``:

==================================== ===========
Layout                               sha256
==================================== ===========
1.0 ``build/flow/final.def``         2d64cbda
1.0 ``build/flow/final.odb``         b635ad95
1.1 ``build/eco1/flow/final.def``    8e49bb82
1.2 ``build/eco2/flow/final.def``    7a2b52de
1.3 ``build/eco3/flow/final.def``    0771257b
2.0 ``build/compact/flow/final.def`` bb08e660
3.0.1 ``build/fast/flow/final.def``  afe91e72
4.0 ``build/lanes2/flow/final.def``  4229d48a
==================================== ===========

Figures
-------

Every figure recorded in ``runs/signoff.csv`` came out within the release
bars of the record. The figures of 1.0 to 3.0.1 equal those of
``release-3.0.1``.

================================== ============ ============ ============ ============= ============= =============
Figure                             1.0          1.3          2.0          3.0.1         4.0           limit
================================== ============ ============ ============ ============= ============= =============
core_clk period                    909 ps       909 ps       909 ps       813.8 ps      909 ps
correlation lanes                  1            1            1            1             2
die area                           20,732 um²   20,732 um²   17,979 um²   20,732 um²    20,732 um²
setup, func, SS                    +43.8 ps     +43.8 ps     +47.4 ps     +33.5 ps      +38.8 ps      met
hold, both modes, FF               +10.2 ps     +11.6 ps     +10.8 ps     +11.1 ps      +11.6 ps      met
setup, scan_shift, SS              +2,371 ps    +2,370 ps    +2,337 ps    +2,417 ps     +2,328 ps     met
clock skew, pin slew               14.2,        15.2,        19.4,        23.6,         16.3,
                                   26.5 ps      32.9 ps      31.3 ps      31.1 ps       27.3 ps
port register skew                 5.3 ps       5.4 ps       6.5 ps       3.8 ps        7.3 ps
static drop (estimate)             2.37%        2.37%        2.01%        2.06%         2.55%         3%
power, workload (estimate)         77.01 mW     77.06 mW     77.30 mW     85.41 mW      75.97 mW
placed cells                       44,383       45,449       45,240       46,493        52,208
utilization                        54.0%        54.7%        61.2%        55.5%         59.5%
wire                               202,109 um   204,369 um   217,366 um   207,189 um    251,122 um
vias, router violations            397,305, 0   403,777, 0   413,581, 0   399,382, 0    474,952, 0
synthesized cells                  40,802       40,615       40,615       42,088        46,621        105,000 (4.0)
coverage, lines and branches       98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6%  98.8%, 97.8%  90%
mutants caught, all and control    28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 18/20  28/30, 17/20  26/30, 14/20
update, cycles                     60,206       60,206       60,206       60,249        32,560        35,000 (4.0)
latency, sample rate               9, 983.138   9, 983.138   9, 983.138   9, 1,097.9    9, 983.138    9, 983.04
DRC markers beyond a stock block's 0            0            0            0             0             none
================================== ============ ============ ============ ============= ============= =============

1.1 and 1.2 are left out of the table, and their figures equal
``release-3.0.1``'s. The drop and the power rest on the SRAMs' typical-only
views and the stated macro powers, so they are estimates.

Own checks
----------

The own checks of 1.0 to 3.0.1 and of the 1.3, 2.0 and 3.0 views passed
with the figures of ``release-3.0.1``. Those of 4.0 passed inside the make
with the figures of ``lanes2-02``: scan shift (8 chains, 7,330 flops, 178,
1,021 and 1,022 long), the four-state run (2,183 samples, none unknown),
SLVT share (0.00% of 52,208), idle power over the first update (3.09%,
0.4924 of 15.9575 mW at TT, with 1.3 at 3.31% over the same window), grid
share (M6 10.7%, M7 10.4%), no shape on M8, M9, V7 or V8, M1 access, spares
(45 clusters, none used, reach 23.09 um), the abstract (2,393 checks on two
copies), the timing models (SS worst 0.90 ps, FF worst 0.38 ps), and the
bad cases of the spares, the SLVT share, the idle window, the floorplan and
the 1.x supply straps, each of which failed as it must::

    idle_power: build/lanes2/flow/final.def    idle 0.4924 of 15.9575 mW,   3.09%, over the update   window from 17659 to 46805 ns, PASS
    idle_power: build/eco3/flow/final.def      idle 0.4668 of 14.1172 mW,   3.31%, over the fixed    window from 17659 to 46805 ns, PASS

What was not run
----------------

- DRC runs 45 of 221 windows a draw, and the release run drew the default
  windows of each level. On the 4.0 layout 30 draws reached 184 of the 200
  windows that hold instances (``lanes2-02``), and the release rebuilt that
  layout with the same checksum.
- Survivor 110 of 4.0's control draw was reasoned about, not proved, and no
  test answers it.
- The seed-2 and seed-3 mutant draws were not run on 4.0.
