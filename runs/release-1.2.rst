release-1.2: the three sign-offs from a clean clone, with the release bars
==========================================================================

The release run cloned commit 4e87f92 into a new folder, linked ``build/``
to an empty folder and ran::

    make -j4 signoff SIGNOFF_ARGS=--release
    make views check-views

``make signoff`` synthesized the 1.0 RTL and ran the 1.0 flow to the GDS,
built the 1.1 sources from ``eco/clipped.patch`` and synthesized them, ran
the sign-off's parasitics check alone on the 1.0 layout, ran the 1.1 ECO,
placed and routed the 1.2 spare cells on its database and built the views
from the 1.2 database. It ran the whole sign-off of ``dpd`` (1.0) while the
ECOs built, then those of ``dpd_eco1`` (1.1) and ``dpd_eco2`` (1.2) side by
side at 6 cores each, all with ``--release``, and the project's own checks on
the three layouts and on the views beside them. It ended with exit 0 after
2,402 s. Memory, sampled every 15 s, peaked at 31.5 GB of the machine's
47 GB. Two further DRC
draws on the 1.2 layout of the development tree ran on the same machine
throughout, so the times are longer than on an idle machine. ``make views
check-views`` then found the views up to date, placed the abstract twice in
a parent and compared the models with flat timing (SS 0.85 ps and FF
0.40 ps at worst, bound 2 ps), and ended with exit 0 after 106 s.

The figures of ``dpd_eco2`` had been recorded in a whole run of its own with
``--record`` (SIGNOFF PASS, 30 checks), since the sign-off refuses
``--release`` and ``--record`` together, and this run compared all three
levels with ``runs/signoff.csv``. All three verdicts were SIGNOFF PASS with
the release bars, so only the bench of each level's design description
counted for coverage and mutants, and nothing was open. ``signoff/pending``
was empty.

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults

From the ``dpd_eco2`` report::

    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 90 changes
            note: netlist: frozen.except allows 765 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       passed

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement,
clock tree and netlist, and its ``except`` (``spare_c*``) covers the 90
spare flops' clock pins, which sit on tie-low cells, and the 765 spares of
the netlist.

The start databases
-------------------

The 1.0 flow rebuilt ``build/flow/final.odb`` with sha256 b635ad95... and
``final.def`` with 2d64cbda..., and the 1.1 ECO ``build/eco1/flow/final.def``
with 8e49bb82..., the checksums of ``release-1.0`` and ``release-1.1``, so
the spares were added to the released 1.1 database. The spare run's
``final.def`` had sha256 7a2b52de..., the same as in the development runs.
The committed views equal the rebuilt ones (the sign-off's rebuilt check,
and a clean ``git status`` in the clone after the run).

Figures
-------

========================================= ======================== ======================== ========================
Figure                                    1.0 (``dpd``)            1.1 (``dpd_eco1``)       1.2 (``dpd_eco2``)
========================================= ======================== ======================== ========================
setup slack, func, SS                     +43.8 ps                 +43.8 ps                 +43.8 ps
hold slack, func and scan_shift, FF       +10.2 ps                 +11.6 ps                 +11.6 ps
setup slack, scan_shift, SS               +2,370 ps                +2,370 ps                +2,370 ps
clock latency, skew, pin slew             248 ps, 14.2 ps, 26.5 ps 248 ps, 14.9 ps, 32.7 ps 248 ps, 14.9 ps, 32.7 ps
port-register skew                        5.3 ps                   5.4 ps                   5.4 ps
static drop (estimate)                    2.37%, 16.6 mV           2.37%, 16.6 mV           2.37%, 16.6 mV
power in the workload (estimate)          77.01 mW                 77.06 mW                 77.06 mW
leakage in the workload, TT (estimate)    1.43210 mW               1.43214 mW               1.43224 mW
placed cells, cell area                   44,383, 6,687 um²        44,639, 6,718 um²        45,449, 6,821 um²
utilization                               54.0%                    54.1%                    54.7%
wire, vias, router violations             202,109 um, 397,305, 0   203,480 um, 400,225, 0   204,015 um, 403,454, 0
synthesized cells, registers              40,802, 6,702            41,014, 6,720            41,014, 6,720
coverage, lines and branches              98.8%, 97.6%             98.8%, 97.6%             98.8%, 97.6%
mutants caught, all and control           28 of 30, 18 of 20       28 of 30, 18 of 20       28 of 30, 18 of 20
update, latency, sample rate              60,206, 9, 983.138 Msps  60,206, 9, 983.138 Msps  60,206, 9, 983.138 Msps
DRC markers beyond a stock block's        0                        0                        0
cells added, removed, resized, moved      --                       256, 0, 0, 0             765, 0, 0, 0
nets rerouted                             --                       442                      87
========================================= ======================== ======================== ========================

Mutants are counted by the bench of the design description alone, as a
release counts them. The registers of 1.2 are those of 1.1: the sign-off
counts the spare flops in neither ``registers`` nor ``cells_added``, which
holds the 765 spares and leaves out the 45 tie-low cells and the fill. The
spares add 0.09 uW of leakage at TT. The drop and the macro power rest on
the SRAMs' typical-only views and stated powers.

The project's own checks, from the same run:

==================== ============================ ============================ ============================
Check                1.0                          1.1                          1.2
==================== ============================ ============================ ============================
scan shift           8 chains, 6,694 flops        8 chains, 6,712 flops        8 chains, 6,712 flops, the
                                                                               90 spare flops on none
four-state           2,183 samples, none unknown  2,183 samples, none unknown  2,183 samples, none unknown
SLVT share           0.00% of 44,383 cells        0.00% of 44,639 cells        0.00% of 45,449 cells
idle power           3.67% (0.4403 of 11.9885 mW) 3.88% (0.4667 of 12.0429 mW) 3.88% (0.4668 of 12.0430 mW)
grid tracks          M6 10.7%, M7 10.4%           M6 10.7%, M7 10.4%           M6 10.7%, M7 10.4%
GDS layers           none above M7                none above M7                none above M7
router M1            none over a V0 beyond the    none over a V0 beyond the    none over a V0 beyond the
                     cell                         cell                         cell
floorplan targets    all passed                   all passed                   all passed, no spare flop on
                                                                               a chain
spare cells          --                           --                           45 clusters as planned, reach
                                                                               at most 23.38 um
abstract             --                           --                           2,393 checks on two copies
models               --                           --                           SS 0.85 ps, FF 0.40 ps worst
==================== ============================ ============================ ============================

The spares raise the idle power by 0.1 uW, from their leakage alone, since
their inputs are tied and they never switch.

What was run and what was not
-----------------------------

Every check of the three sign-offs ran. Each DRC run checks 45 of the die's
221 windows; the draws on the 1.2 layout and the windows with spares that no
draw reached are in ``runs/eco2.rst``. The SRAM cells are empty in the GDS,
so DRC and LVS see their pins only, and the drop, the power and every path
through a macro rest on the SRAMs' typical-only views and are estimates. The
timing models are of the functional mode only and were compared with flat
timing at SS and FF, not at TT. The probe bench (``[[extra_bench]]``) ran
but does not count at a release. The bad cases of the own checks (``make
checks-fail``) were not part of this run; the spare check's bad cases and
the early checks of every level run in CI. The unit benches ran in CI, not
in this run.
