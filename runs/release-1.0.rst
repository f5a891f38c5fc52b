release-1.0: the whole sign-off from a clean clone
==================================================

The release run cloned commit 69b9c0a into a new folder, linked ``build/``
to an empty folder and ran::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
    make views check-views

``make signoff`` synthesized the RTL, ran every flow stage to the GDS, built
the views, ran the whole sign-off with ``--record`` and then ``make
checks``. It ended with exit 0 after 2,628 s, and the views and their checks
after another 158 s. The sign-off's verdict was SIGNOFF PASS, with 29 checks
passed and 4 not applicable (frozen, antenna, levels, and record, which a
recording run writes rather than compares). ``signoff/pending`` was empty.

Time
----

========================================== ==========
Step                                        Wall time
========================================== ==========
synthesis                                   16 s
floorplan, global placement, scan stitch    16 s
placement repair                            13 s
clock tree                                  26 s
global routing                              21 s
detailed routing                            16 s
ECO stage (nothing to repair), final, GDS   22 s
views                                       34 s
sign-off, 8 cores                           1,259 s
own checks (idle power 822 s of them)       about 1,200 s
========================================== ==========

Report
------

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  coverage     3 of 3 items passed, 671 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  power        4 of 4 items passed, 1021 s
    PASS  bench        13 of 13 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1045 s
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
            note: 19795 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      18 of 18 items passed, 1110 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  mutants      2 of 2 items passed, 1259 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

====================================== ===========================================
Figure                                 Value
====================================== ===========================================
setup slack, func, SS                  +43.8 ps
hold slack, func and scan_shift, FF    +10.2 ps
setup slack, scan_shift, SS            +2,370 ps
clock latency, skew, pin slew          248 ps (SS), 14.2 ps, 26.5 ps
port-register skew                     5.3 ps
static drop (estimate)                 2.37%, 16.6 mV
power in the workload (estimate)       77.0 mW, 67.9 mW of it in the SRAMs
placed cells, cell area                44,383, 6,687 um²
die                                    169.506 x 122.310 um, 20,732.3 um²
utilization                            54.0%
wire, vias, router violations          202,109 um (none on M1), 397,305, 0
synthesized cells, registers           40,802, 6,702
coverage, lines and branches           98.8%, 97.6%
mutants caught, all and control        30 of 30, 20 of 20 (28 and 18 by the bench of ``design.json`` alone)
update, latency, sample rate           60,206 cycles, 9 cycles, 983.138 Msps
====================================== ===========================================

The project's own checks, from ``make checks`` in the same run:

==================== ===========================================================================
Check                Result
==================== ===========================================================================
scan shift           8 of 8 chains shift exactly their length (6,694 flops, 178, 930 and 931)
four-state           2,183 samples of the control outputs, ``scan_out`` included, none unknown
SLVT share           0.00% of 44,383 standard cells, limit 25%
idle power           0.4403 mW, 3.67% of full load 11.9885 mW (standard cells, TT), limit 15%
grid tracks          M6 10.7%, M7 10.4%, limit 30% each
GDS layers           no shape on M8, M9, V7 or V8
router M1            every router M1 shape over a V0 lies within the cell's own M1
abstract             2,393 checks pass on two copies in a parent
models               SS worst 0.85 ps and FF worst 0.41 ps from flat timing, bound 2 ps
==================== ===========================================================================

Worst paths
-----------

From ``scripts/worst_paths.py`` on the run's timing reports. Register names
drop their ``$_DFF_P_`` and similar suffixes, and the clock skew is the
capture clock's arrival less the launch clock's, after pessimism removal.

Setup at SS, functional mode:

=================================== ======================================= ========== ============================================
Start point                         End point                               Slack (ps) Dominated by
=================================== ======================================= ========== ============================================
u_basis.mag2_pipe[2][23]            u_basis.fourth_carry_q[25]              +43.8      19 cells (725 ps), clock skew -12 ps
u_solve.multiply_b[13]              u_solve.u_multiply.s1_carry[28]         +50.5      19 cells (715 ps), clock skew -17 ps
u_solve.u_add.s2_leading[4]         u_solve.u_recip.inf                     +53.3      19 cells (701 ps), clock skew -13 ps
u_basis.mag2_pipe[2][0]             u_basis.fourth_carry_q[23]              +54.6      17 cells (724 ps), largest FAx1 86 ps, skew -12 ps
u_act.stage5_digits[55]             u_act.stage6_rows_i[74]                 +54.7      15 cells (693 ps), clock skew -15 ps
=================================== ======================================= ========== ============================================

The basis unit's fourth-power reduction, the solver's multiplier and the
reciprocal's special-case flag, and the actuator's first reduction stage
hold setup. Each is logic of 15 to 19 cells with no cell over 86 ps.

Hold at FF, both modes:

=================================== ====================================== ========== ================================================
Start point                         End point                              Slack (ps) Dominated by
=================================== ====================================== ========== ================================================
u_act.stage7_pair_q[10]             u_act.stage6_rows_i[127]               +10.2      scan path, QN straight to SI, clock skew +6 ps
u_act.stage4_bypass                 u_basis.product_carry_q[1][11]         +11.3      scan path, QN straight to SI, clock skew +11 ps
u_build.total_order[1]              u_build.total[33]                      +11.6      scan path, QN straight to SI, clock skew +9 ps
u_solve.pivot_value[28]             u_solve.half_value[1]                  +12.0      scan path, QN straight to SI, clock skew +7 ps
u_solve.write_address[1]            u_solve.operation_pipe[0][23]          +12.3      flop to flop, no logic, clock skew +8 ps
=================================== ====================================== ========== ================================================

Hold is held by scan links with no logic between neighbours whose clock
arrives a few ps later at the capture end. They sit at the flow's 10 ps hold
margin, so the ECO stage had nothing to repair.

What was run and what was not
-----------------------------

Every check of the sign-off ran. The DRC deck checked the 45 windows of this
run's draw; the further draws and the windows that no draw reached are in
``drc-01``. The SRAM cells are empty in the GDS, so DRC and LVS see their
pins only, and the drop, the power and every path through a macro rest on
the SRAMs' typical-only views and stated powers and are estimates. The
timing models are of the functional mode only and were compared with flat
timing at SS and FF, not at TT. No ``signoff run --release`` was made.

While the own checks ran, a ``make`` call from another checkout, pointed at
this run's build folder, reran the flow stages into it. The rerun wrote the
same ``final.def`` and ``final.odb`` (sha256 2d64cbda... and b635ad95...), and
a GDS that differs only in its header's date, so the checks that read these
files after it saw the same layout. The sign-off itself had ended before.

CI (``.ci/run``, from a clean clone with an empty HOME) failed at 89f602b in
its floorplan and scan targets, whose chain trace stopped at the gate that
now holds each ``scan_out``. The check reads the placed layout and feeds no
stage, so the fix (611ffba) leaves the release layout as it was, and CI then
passed in 953 s at 404c8ed.
