release-2.0: the five sign-offs from a clean clone, with the release bars
=========================================================================

The release run cloned commit 7264224 into a new folder, linked ``build/``
to an empty folder and ran::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` synthesized the 1.0 RTL and ran the 1.0 flow to the GDS,
built the 1.1 and 1.3 sources from ``eco/clipped.patch`` and
``eco/clipping.patch``, ran the sign-off's parasitics check alone on the 1.0
layout, ran the 1.1 ECO, the 1.2 spare cells and the 1.3 ECO each on the
database before, and built the views of 1.3. Beside them it synthesized the
1.3 sources again for the derivative and ran the flow's stages on them with
``flow/compact.tcl`` (``make compact``), and built the 2.0 views
(``make compact-views``). The sign-offs ran two at a time at 6 cores each:
``dpd`` (1.0) and ``dpd_eco3`` (1.3) first, then ``dpd_eco1`` (1.1) after
1.0, ``dpd_eco2`` (1.2) after 1.3 and ``dpd_compact`` (2.0) after 1.1, all
with ``--release``. The project's own checks on the five layouts and on both
sets of views ran beside them (``make checks`` by level, ``make
check-patch-timing``, ``make compact-checks compact-checks-fail``). The run
ended with exit 0 after 4,245 s. Memory, sampled every 10 s, peaked at
26.4 GB of the machine's 47 GB.

The figures of ``dpd_compact`` had been recorded in a whole run of its own
with ``--record`` on the same layout (``compact-02``, SIGNOFF PASS), and this
run compared all five levels with ``runs/signoff.csv``. ``signoff/pending``
was empty.

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, faults

A first release run, of commit c851d3c, was stopped after 25 minutes. The
floorplan check had gained a test that the core chains lie within one flop
of each other, and the own checks of 1.1 and 1.2 failed it (930 to 947
flops, since the 1.1 ECO lengthened three chains). The test now applies to
a level that sets a spread (2.0: one flop), and 7264224 was cloned anew.
Its 1.0 sign-off had passed, and its layouts had the checksums below.

Layouts
-------

The stages that 2.0 shares with 1.x read their values from the level's
settings, with the 1.x values as defaults, and the 1.x layouts were rebuilt
with the checksums of ``release-1.3`` (sha256):

==================================== =========== ===========
Layout                               release-1.3 release-2.0
==================================== =========== ===========
1.0 ``build/flow/final.def``         2d64cbda    2d64cbda
1.0 ``build/flow/final.odb``         b635ad95    b635ad95
1.1 ``build/eco1/flow/final.def``    8e49bb82    8e49bb82
1.2 ``build/eco2/flow/final.def``    7a2b52de    7a2b52de
1.3 ``build/eco3/flow/final.def``    0771257b    0771257b
2.0 ``build/compact/flow/final.def`` --          bb08e660
==================================== =========== ===========

The 2.0 layout equals that of the development run ``compact-02`` and of the
first release run. After the sign-offs, the own checks' make calls ran the
timing repair stage of 1.0 and 2.0 again, now on the sign-off's parasitics,
which it reads when their net count fits the database. It found nothing to
repair in either (1.0: +43.5 ps setup, +10.2 ps hold; 2.0: +46.3 ps,
+10.9 ps), and the checksums above were taken after that.

The 1.3 patch lost its four document hunks (three in the interface
description, one in the specification), since ``doc/`` now describes 1.3:
1,124 to 1,057 lines, 37 to 33 hunks, the other 33 hunks byte for byte
the same, and 1.3 rebuilt with 0771257b as before.

Figures
-------

================================== =============== =============== =============== =============== ================
Figure                             1.0             1.1             1.2             1.3             2.0
================================== =============== =============== =============== =============== ================
die (um)                           169.506 x       169.506 x       169.506 x       169.506 x       158.544 x
                                   122.310         122.310         122.310         122.310         113.400
die area, aspect                   20,732 um²      20,732 um²      20,732 um²      20,732 um²      17,979 um², 1.398
utilization                        54.0%           54.1%           54.7%           54.7%           61.2%
setup, func, SS                    +43.8 ps        +43.8 ps        +43.8 ps        +43.8 ps        +47.4 ps
hold, both modes, FF               +10.2 ps        +11.6 ps        +11.6 ps        +11.6 ps        +10.8 ps
setup, scan_shift, SS              +2,370 ps       +2,370 ps       +2,370 ps       +2,370 ps       +2,337 ps
clock skew, pin slew               14.2, 26.5 ps   14.9, 32.7 ps   14.9, 32.7 ps   15.2, 32.9 ps   19.4, 31.3 ps
port register skew                 5.3 ps          5.4 ps          5.4 ps          5.4 ps          6.5 ps
static drop (estimate)             2.37%           2.37%           2.37%           2.37%           2.01%, 14.1 mV
power, workload (estimate)         77.01 mW        77.06 mW        77.06 mW        77.06 mW        77.30 mW
placed cells, cell area            44,383,         44,639,         45,449,         45,449,         45,240,
                                   6,687 um²       6,718 um²       6,821 um²       6,821 um²       6,826 um²
wire, vias, router violations      202,109 um,     203,480 um,     204,015 um,     204,369 um,     217,366 um,
                                   397,305, 0      400,225, 0      403,454, 0      403,777, 0      413,581, 0
synthesized cells                  40,802          41,014          41,014          40,615          40,615
coverage, lines and branches       98.8%, 97.6%    98.8%, 97.6%    98.8%, 97.6%    98.8%, 97.6%    98.8%, 97.6%
mutants caught, all and control    28/30, 18/20    28/30, 18/20    28/30, 18/20    28/30, 18/20    28/30, 18/20
update, latency, sample rate       60,206, 9,      60,206, 9,      60,206, 9,      60,206, 9,      60,206, 9,
                                   983.138         983.138         983.138         983.138         983.138
DRC markers beyond a stock block's 0               0               0               0               0
================================== =============== =============== =============== =============== ================

The drop and the macro power rest on the SRAMs' typical-only views and
stated powers.

Own checks of 2.0
-----------------

From the same run (``make compact-checks compact-checks-fail``):

================== ================================================================
Check              2.0
================== ================================================================
floorplan, scan    all passed with the level's settings: die 17,978.9 um² of 18,000,
                   aspect 1.3981, core chains 933 to 934 flops, ring chain 178
scan shift         8 chains shift exactly their length, 6,712 flops
four-state         2,183 samples of the control outputs, none unknown
SLVT share         0.00% of 45,240
idle power         5.11% (0.6230 of 12.2037 mW, TT)
grid tracks        M6 10.7%, M7 13.6%
GDS layers         none above M7
router M1          none beyond the cell
spare cells        45 clusters of the planned mix, none used, reach at most 22.92 um
abstract           2,435 checks on two copies, the mirrored one at x 181.656
models             SS 0.92 ps, FF 0.40 ps worst against flat timing
bad cases          spare tie, spare in a halo, floorplan: each failed as it must
================== ================================================================

The utilization at the floorplan (58.25% against the planned 58.2%) is held
by ``make compact-check-floorplan``, which CI runs; the release run checks
the final layout. ``make views check-views`` ran for 1.3 within its checks
and ``make compact-views compact-check-views`` for 2.0 within its own.

What was not run
----------------

The release run drew the sign-off's default DRC windows only (39 of the
2.0 die's 192); the further draws are counted in ``runs/compact-02.rst``.
It ran no mutant draw other than the default, and no CI; CI is recorded in
the README.
