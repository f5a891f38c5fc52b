release-1.3: the four sign-offs from a clean clone, with the release bars
=========================================================================

The release run cloned commit 9034849 into a new folder, linked ``build/``
to an empty folder and ran::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` synthesized the 1.0 RTL and ran the 1.0 flow to the GDS,
built the 1.1 and 1.3 sources from ``eco/clipped.patch`` and
``eco/clipping.patch``, ran the sign-off's parasitics check alone on the 1.0
layout, ran the 1.1 ECO, the 1.2 spare cells and the 1.3 ECO each on the
database before, synthesized the 1.1 and 1.3 RTL and the 1.3 patch, and built
the views from the 1.3 database. It ran the sign-offs two at a time at 6
cores each: ``dpd`` (1.0) while the ECOs built and ``dpd_eco3`` (1.3) once its
layout was built, then ``dpd_eco1`` (1.1) after 1.0 and ``dpd_eco2`` (1.2)
after 1.3, all with ``--release``. The project's own checks on the four
layouts and on the views ran beside them, and the timing of the patch's paths
(``make check-patch-timing``) after the 1.2 and 1.3 sign-offs. The run ended
with exit 0 after 3,504 s. Memory, sampled every 15 s, peaked at 25.8 GB of
the machine's 47 GB. The views check (``make check-views``) ran within the 1.3
checks, so no separate ``make views check-views`` was needed.

The figures of ``dpd_eco3`` had been recorded in a whole run of its own with
``--record`` (SIGNOFF PASS, 30 checks), since the sign-off refuses
``--release`` and ``--record`` together, and this run compared all four
levels with ``runs/signoff.csv``. All four verdicts were SIGNOFF PASS with
the release bars, so only the bench of each level's design description
counted for coverage and mutants, and nothing was open. ``signoff/pending``
was empty.

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults

The start databases
-------------------

The 1.0 flow rebuilt ``build/flow/final.odb`` with sha256 b635ad95... and
``final.def`` with 2d64cbda..., the 1.1 ECO ``build/eco1/flow/final.def``
with 8e49bb82... and the 1.2 spare run ``build/eco2/flow/final.def`` with
7a2b52de..., the checksums of ``release-1.0``, ``release-1.1`` and
``release-1.2``, so the clip flag was made on the released 1.2 database. The
1.3 ECO's ``final.def`` had sha256 0771257b..., the same as in the
development run. The committed views equal the rebuilt ones (the 1.3
sign-off's rebuilt check).

Figures
-------

========================================= =================== =================== =================== ===================
Figure                                    1.0 (``dpd``)       1.1 (``dpd_eco1``)  1.2 (``dpd_eco2``)  1.3 (``dpd_eco3``)
========================================= =================== =================== =================== ===================
setup slack, func, SS                     +43.8 ps            +43.8 ps            +43.8 ps            +43.8 ps
hold slack, func and scan_shift, FF       +10.2 ps            +11.6 ps            +11.6 ps            +11.6 ps
setup slack, scan_shift, SS               +2,370 ps           +2,370 ps           +2,370 ps           +2,370 ps
clock skew, pin slew                      14.2 ps, 26.5 ps    14.9 ps, 32.7 ps    14.9 ps, 32.7 ps    15.2 ps, 32.9 ps
static drop (estimate)                    2.37%, 16.6 mV      2.37%, 16.6 mV      2.37%, 16.6 mV      2.37%, 16.6 mV
power in the workload (estimate)          77.01 mW            77.06 mW            77.06 mW            77.06 mW
leakage in the workload, TT (estimate)    1.43210 mW          1.43214 mW          1.43224 mW          1.43224 mW
placed cells, cell area                   44,383, 6,687 um²   44,639, 6,718 um²   45,449, 6,821 um²   45,449, 6,821 um²
wire, vias, router violations             202,109 um,         203,480 um,         204,015 um,         204,369 um,
                                          397,305, 0          400,225, 0          403,454, 0          403,777, 0
synthesized cells, registers              40,802, 6,702       41,014, 6,720       41,014, 6,720       40,615, 6,720
coverage, lines and branches              98.8%, 97.6%        98.8%, 97.6%        98.8%, 97.6%        98.8%, 97.6%
mutants caught, all and control           28 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20
update, latency, sample rate              60,206, 9, 983.138  60,206, 9, 983.138  60,206, 9, 983.138  60,206, 9, 983.138
DRC markers beyond a stock block's        0                   0                   0                   0
cells added, removed, resized, moved      --                  256, 0, 0, 0        765, 0, 0, 0        0, 0, 0, 0
nets rerouted                             --                  442                 87                  47
========================================= =================== =================== =================== ===================

The drop and the macro power rest on the SRAMs' typical-only views and
stated powers. Each DRC run draws 45 of the die's 221 windows; the windows
that 1.3 changed are counted in ``runs/eco3.rst``.

The project's own checks, from the same run:

================== ===================== ===================== ===================== =============================
Check              1.0                   1.1                   1.2                   1.3
================== ===================== ===================== ===================== =============================
scan shift         8 chains, 6,694 flops 8 chains, 6,712 flops 8 chains, 6,712 flops 8 chains, 6,712 flops
four-state         2,183 samples, none   2,183 samples, none   2,183 samples, none   2,183 samples, none unknown,
                   unknown               unknown               unknown               STATUS bit 3 known and 0
SLVT share         0.00% of 44,383       0.00% of 44,639       0.00% of 45,449       0.00% of 45,449
idle power         3.67%                 3.88%                 3.88%                 3.88% (0.4668 of 12.0430 mW)
grid tracks        M6 10.7%, M7 10.4%    M6 10.7%, M7 10.4%    M6 10.7%, M7 10.4%    M6 10.7%, M7 10.4%
GDS layers         none above M7         none above M7         none above M7         none above M7
router M1          none beyond the cell  none beyond the cell  none beyond the cell  none beyond the cell
floorplan targets  all passed            all passed            all passed            all passed
spare cells        --                    --                    45 clusters, none     45 clusters, 21 used, reach
                                                                                     used                  at most 23.38 um
masks against 1.2  --                    --                    --                    V1, M2, V2, M3, V3, M4 only
patch paths        --                    --                    --                    +96.4 ps setup, +32.6 ps hold
abstract           --                    --                    --                    2,393 checks on two copies
models             --                    --                    --                    SS 0.85 ps, FF 0.40 ps worst
================== ===================== ===================== ===================== =============================

What was not run
----------------

The release run ran no extra DRC draws, no mutant draw other than the
default, and no CI; those are recorded in ``runs/eco3.rst`` and the README.
