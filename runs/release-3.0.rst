release-3.0: the six sign-offs from a clean clone, with the release bars
========================================================================

The release run cloned commit f14524e into a new folder, linked ``build/``
to an empty folder and ran the command below. The commits after it change
run records and ``tools/README.rst`` alone::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` built the 1.0 layout, the 1.1, 1.2 and 1.3 ECOs each on the
database before, the 2.0 layout from the 1.3 sources with
``flow/compact.tcl``, and the 3.0 layout from the same sources with
``flow/fast.tcl`` (``make fast``), with the views of 1.3, 2.0 and 3.0. The
sign-offs ran two at a time at 6 cores each, all with ``--release``:
``dpd`` and ``dpd_eco3`` first, then ``dpd_eco1`` after 1.0, ``dpd_eco2``
after 1.3, ``dpd_compact`` after 1.1 and ``dpd_fast`` after 1.2. The own
checks of the five earlier layouts and of the 1.3 and 2.0 views ran beside
them. Memory, sampled every 10 s, peaked at 26.6 GB of the machine's 47 GB.
The make ended with exit 2 after 4,267 s, because the 3.0 sign-off ended
SIGNOFF FAIL, and so the 3.0 own checks, which wait for that sign-off, did
not start. They were then run in the same clone (``make fast-checks
fast-checks-fail``, below).

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL dpd_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The release bars take no pending row, so the five items of
``signoff/pending`` fail ``dpd_fast`` here, where the development run
``fast-03`` ended SIGNOFF OPEN on them. All five are the locked bench's
``+test=clipping`` run, which fails at 813.8 ps for a reason of its own
(``fast-02``, Sign-off): in ``bench``, in ``coverage`` and ``mutants``,
which need every bench run to pass, and in ``gatesim`` on the synthesized
and routed netlists. Every other check of ``dpd_fast`` passed, ``record``
among them, so its figures equal those recorded from ``fast-03``. Release
3.0 is therefore not signed off.

Layouts
-------

The stages that 3.0 shares with 1.x and 2.0 read their values from the
level's settings, with the 1.x values as defaults. After the sign-offs, at
the end of the run, the layouts had these checksums (sha256):

==================================== =========== ===========
Layout                               release-2.0 release-3.0
==================================== =========== ===========
1.0 ``build/flow/final.def``         2d64cbda    2d64cbda
1.0 ``build/flow/final.odb``         b635ad95    b635ad95
1.1 ``build/eco1/flow/final.def``    8e49bb82    8e49bb82
1.2 ``build/eco2/flow/final.def``    7a2b52de    7a2b52de
1.3 ``build/eco3/flow/final.def``    0771257b    0771257b
2.0 ``build/compact/flow/final.def`` bb08e660    bb08e660
3.0 ``build/fast/flow/final.def``    --          afe91e72
==================================== =========== ===========

The 3.0 layout equals that of ``fast-03``. The own checks' make calls ran the
timing repair stage of 1.0 and 2.0 again on the sign-off's parasitics, and
it found nothing to repair (1.0: +43.5 ps setup, +10.2 ps hold; 2.0:
+46.3 ps, +10.9 ps).

Figures
-------

================================== ============ ============ ============ ============ ============= =============
Figure                             1.0          1.1          1.2          1.3          2.0           3.0
================================== ============ ============ ============ ============ ============= =============
core_clk period                    909 ps       909 ps       909 ps       909 ps       909 ps        813.8 ps
die area                           20,732 um²   20,732 um²   20,732 um²   20,732 um²   17,979 um²    20,732 um²
utilization                        54.0%        54.1%        54.7%        54.7%        61.2%         55.5%
setup, func, SS                    +43.8 ps     +43.8 ps     +43.8 ps     +43.8 ps     +47.4 ps      +33.5 ps
hold, both modes, FF               +10.2 ps     +11.6 ps     +11.6 ps     +11.6 ps     +10.8 ps      +11.1 ps
setup, scan_shift, SS              +2,371 ps    +2,370 ps    +2,370 ps    +2,370 ps    +2,337 ps     +2,417 ps
clock skew, pin slew               14.2,        14.9,        14.9,        15.2,        19.4,         23.6,
                                   26.5 ps      32.7 ps      32.7 ps      32.9 ps      31.3 ps       31.1 ps
port register skew                 5.3 ps       5.4 ps       5.4 ps       5.4 ps       6.5 ps        3.8 ps
static drop (estimate)             2.37%        2.37%        2.37%        2.37%        2.01%         2.06%
power, workload (estimate)         77.01 mW     77.06 mW     77.06 mW     77.06 mW     77.30 mW      85.41 mW
placed cells                       44,383       44,639       45,449       45,449       45,240        46,493
cell area                          6,687 um²    6,718 um²    6,821 um²    6,821 um²    6,826 um²     6,976 um²
wire                               202,109 um   203,480 um   204,015 um   204,369 um   217,366 um    207,189 um
vias, router violations            397,305, 0   400,225, 0   403,454, 0   403,777, 0   413,581, 0    399,382, 0
synthesized cells                  40,802       41,014       41,014       40,615       40,615        42,088
coverage, lines and branches       98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6%  not measured
mutants caught, all and control    28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 18/20  not measured
update, latency, sample rate       60,206, 9,   60,206, 9,   60,206, 9,   60,206, 9,   60,206, 9,    60,249, 9,
                                   983.138      983.138      983.138      983.138      983.138       1,097.9
DRC markers beyond a stock block's 0            0            0            0            0             0
================================== ============ ============ ============ ============ ============= =============

The drop and the power rest on the SRAMs' typical-only views and the stated
macro powers (scaled to 1,228.8 MHz for 3.0). The 3.0 bench figures are
those of the bench's fixed pattern, 1,098 Msps at the new clock.

Own checks
----------

The run's own checks of 1.0 to 1.3 and 2.0, and of the 1.3 and 2.0 views,
passed as in ``release-2.0``: scan shift, the four-state run, SLVT share
(0%), idle power (3.67% for 1.0, 3.88% for 1.1 to 1.3, 5.11% for 2.0),
grid share, GDS layers, M1 access, spares of 1.2, 1.3 and 2.0, the masks of
1.3 against 1.2, the paths through the used spares, the abstracts and the
timing models at SS and FF (worst 0.92 ps), and their bad cases.

The 3.0 own checks ran after the make in the same clone (``make fast-checks
fast-checks-fail``, exit 0 in 563 s) and passed:

================== ================================================================
Check              3.0
================== ================================================================
floorplan, scan    all passed with the level's settings: die exactly 169.506 x
                   122.310 um, 125 signal pins where ``views/dpd.lef`` has them,
                   core chains 933 to 934 flops, ring chain 178
scan shift         8 chains shift exactly their length, 6,712 flops
four-state         2,183 samples of the control outputs, none unknown
SLVT share         0.00% of 46,493
idle power         4.61% (0.6191 of 13.4399 mW, TT, at 813.8 ps)
grid share         M6 10.7%, M7 20.3%
GDS layers         no shape on M8, M9, V7 or V8
M1 access          every router M1 shape over a V0 within the cell's own M1
spares             45 clusters of the planned mix, none used, reach 23.17 um
abstract           2,573 checks on two copies
timing models      SS worst 0.67 ps, FF worst 0.32 ps, periods within 0.44%
bad cases          spare ties, spare in a halo, SLVT share, floorplan with the
                   die widened past the slot: each failed, as it must
================== ================================================================

What was not run
----------------

- The 3.0 own checks did not run inside the make, as said above, and ran
  after it in the same clone.
- Coverage and mutants of 3.0 were not measured, since the locked bench's
  clipping run fails at the new clock.
- DRC runs 45 of 221 windows a draw. The release run drew the default
  windows of each level; the windows of 3.0 that other draws reached are in
  ``fast-03``.
