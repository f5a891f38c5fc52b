release-1.1: both sign-offs from a clean clone, with the release bars
=====================================================================

The release run cloned commit dddf1e2 into a new folder, linked ``build/``
to an empty folder and ran::

    make -j3 signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6
    make views check-views

``make signoff`` synthesized the 1.0 RTL and ran the 1.0 flow to the GDS,
built the 1.1 sources from ``eco/clipped.patch`` and synthesized them, ran
the sign-off's parasitics check alone on the 1.0 layout for the ECO, ran
the ECO and built the views from its database. It then ran the whole
sign-off of ``dpd`` (1.0) and, once that had ended, that of ``dpd_eco1``
(1.1), both with ``--release``, and the project's own checks on both layouts
and on the views beside them. It ended with exit 0 after 4,031 s. Four
further DRC draws on the 1.1 layout ran on the same machine during the run,
so the times are longer than on an idle machine. ``make views check-views``
then found the views up to date, placed the abstract twice in a parent and
compared the models with flat timing (SS 0.85 ps and FF 0.40 ps at worst,
bound 2 ps), and ended with exit 0 after 200 s.

The release was to be run with ``--release --record``, which the sign-off
refuses ("CI and releases compare figures with the record; write it in a
run of your own"). The figures of ``dpd_eco1`` were therefore recorded in a
whole run of its own with ``--record`` (SIGNOFF PASS, 30 checks), committed
in ``runs/signoff.csv`` at dddf1e2, and this release run compared both
levels with that file. The rows of ``dpd`` are those of ``release-1.0``,
since the 1.0 layout is rebuilt unchanged.

Both verdicts were SIGNOFF PASS with the release bars, so only the bench of
each level's design description counted for coverage and mutants, and
nothing was open. ``signoff/pending`` was empty.

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco1: 31 passed; not applicable: antenna, levels, faults

From the ``dpd_eco1`` report::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 18 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        14 of 14 items passed
    PASS  record       22 of 22 items passed

The start database
------------------

The 1.0 flow rebuilt ``build/flow/final.odb`` with sha256 b635ad95... and
``final.def`` with 2d64cbda..., the checksums of ``release-1.0``, so the ECO
started from the released database. The ECO's ``final.def`` had sha256
8e49bb82..., the same as in the development runs. The committed views equal
the rebuilt ones (the sign-off's rebuilt check, and a clean ``git status``
in the clone after the run).

While the sign-off of ``dpd`` ran, the 1.0 flow's repair stage ran once more,
since the sign-off's parasitics, which that stage reads when they exist, had
appeared. It found nothing to repair (43.5 ps setup, 10.2 ps hold on those
parasitics) and the final database, DEF and GDS were not rewritten.

Figures
-------

========================================= ======================== ========================
Figure                                    1.0 (``dpd``)            1.1 (``dpd_eco1``)
========================================= ======================== ========================
setup slack, func, SS                     +43.8 ps                 +43.8 ps
hold slack, func and scan_shift, FF       +10.2 ps                 +11.6 ps
setup slack, scan_shift, SS               +2,370 ps                +2,370 ps
clock latency, skew, pin slew             248 ps, 14.2 ps, 26.5 ps 248 ps, 14.9 ps, 32.7 ps
port-register skew                        5.3 ps                   5.4 ps
static drop (estimate)                    2.37%, 16.6 mV           2.37%, 16.6 mV
power in the workload (estimate)          77.01 mW                 77.06 mW
placed cells, cell area                   44,383, 6,687 um²        44,639, 6,718 um²
utilization                               54.0%                    54.1%
wire, vias, router violations             202,109 um, 397,305, 0   203,480 um, 400,225, 0
synthesized cells, registers              40,802, 6,702            41,014, 6,720
coverage, lines and branches              98.8%, 97.6%             98.8%, 97.6%
mutants caught, all and control           28 of 30, 18 of 20       28 of 30, 18 of 20
update, latency, sample rate              60,206, 9, 983.138 Msps  60,206, 9, 983.138 Msps
cells added, removed, resized, moved      --                       256, 0, 0, 0
nets rerouted                             --                       442
========================================= ======================== ========================

Mutants are counted by the bench of the design description alone, as a
release counts them. The pin slew grew by 6 ps because the clock leaf that
took the 16 count registers now drives 35 registers. The drop and the macro
power rest on the SRAMs' typical-only views and stated powers.

The project's own checks, from the same run:

==================== ================================= =================================
Check                1.0                               1.1
==================== ================================= =================================
scan shift           8 chains, 6,694 flops             8 chains, 6,712 flops (930 to 947
                                                       on core_clk, 178 on ring_clk)
four-state           2,183 samples, none unknown       2,183 samples, none unknown, and
                                                       8 reads of ``CLIPPED`` at 0
SLVT share           0.00% of 44,383 cells             0.00% of 44,639 cells
idle power           3.67% (0.440 of 11.99 mW)         3.88% (0.467 of 12.04 mW)
grid tracks          M6 10.7%, M7 10.4%                M6 10.7%, M7 10.4%
GDS layers           none above M7                     none above M7
router M1            none over a V0 beyond the cell    none over a V0 beyond the cell
floorplan targets    all passed                        all passed
abstract             --                                2,393 checks on two copies
models               --                                SS 0.85 ps, FF 0.40 ps worst
==================== ================================= =================================

Idle power rose by 0.027 mW, since the 16 count registers sit on the
ungated core clock.

Worst paths of 1.1
------------------

From ``scripts/worst_paths.py`` on the run's timing reports of ``dpd_eco1``.

Setup at SS, functional mode:

=================================== ======================================= ========== ===================================
Start point                         End point                               Slack (ps) Dominated by
=================================== ======================================= ========== ===================================
u_basis.mag2_pipe[2][23]            u_basis.fourth_carry_q[25]              +43.8      19 cells (725 ps), skew -12 ps
u_act.stage7_pair_i[32]             u_act.stage8_i[3]                       +45.4      20 cells (681 ps), skew -17 ps
u_solve.multiply_b[13]              u_solve.u_multiply.s1_carry[28]         +50.6      18 cells (715 ps), skew -17 ps
u_act.stage7_pair_i[32]             u_act.stage8_i[1]                       +50.7      20 cells (664 ps), skew -17 ps
u_solve.u_add.s2_leading[4]         u_solve.u_recip.inf                     +53.3      19 cells (701 ps), skew -13 ps
=================================== ======================================= ========== ===================================

Stage 8's own adder now stands second. The ECO's prefix tree loads each
``stage7_pair`` register once more, which took stage 8 from above the fifth
1.0 path (+54.7 ps) to +45.4 ps.

Hold at FF, both modes:

=================================== ====================================== ========== ===================================
Start point                         End point                              Slack (ps) Dominated by
=================================== ====================================== ========== ===================================
u_build.total_order[1]              u_build.total[33]                      +11.6      scan path, QN to SI, skew +9 ps
u_solve.pivot_value[28]             u_solve.half_value[1]                  +12.0      scan path, QN to SI, skew +7 ps
u_act.stage4_bypass                 u_basis.product_carry_q[1][11]         +12.0      scan path, QN to SI, skew +11 ps
u_solve.write_address[1]            u_solve.operation_pipe[0][23]          +12.3      flop to flop, skew +8 ps
u_solve.write_address[4]            u_solve.read_pipe[1][5]                +12.3      scan path, QN to SI, skew +8 ps
=================================== ====================================== ========== ===================================

The worst paths through the new logic are in ``eco1``: +66.3 ps setup and
+23.9 ps hold, from the router's own extraction.

DRC of the ECO's windows
------------------------

Each DRC run checks 45 of the die's 221 windows. The new cells lie in 16
windows. The record run's draw and fourteen further draws (``--only drc``
with seeds 21 to 34, on the same layout, counted by
``scripts/drc_windows.py``) reached 15 of them and 157 windows in all, each
run with no marker beyond a stock block's (12 to 15 stock rules, 18,950 to
20,269 markers a draw). The
window at x 39.9 to 49.9 um, y 37.6 to 47.0 um, which holds one new gate of
the clip flag's logic (``eco1_461_``, AO332x1), was reached by no draw.

What was run and what was not
-----------------------------

Every check of both sign-offs ran. The SRAM cells are empty in the GDS, so
DRC and LVS see their pins only, and the drop, the power and every path
through a macro rest on the SRAMs' typical-only views and are estimates.
The timing models are of the functional mode only and were compared with
flat timing at SS and FF, not at TT. The probe bench (``[[extra_bench]]``)
ran but does not count at a release. The bad cases of the own checks
(``make checks-fail``) were not part of this run. The 1.1 unit benches
(``make unit-eco1``) ran in development and in CI, not in this run.
