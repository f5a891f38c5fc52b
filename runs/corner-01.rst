corner-01: the 1.0 and 1.3 sign-offs with the corner bench
==========================================================

The corner bench (``tests/bench/dpd_corner_tb.sv``) joins ``dpd`` as a
second ``[[extra_bench]]``. It answers five survivors of the seed-3 mutant
draw (``tests/bench/README.rst``). Since the configuration of a released level
changed, the whole sign-off of 1.0 was run again on the layout of
``release-1.0``, whose final DEF is still ``2d64cbda``::

    signoff run signoff/dpd.toml -j 6 --out build/signoff/dpd_corner

It ran at commit 390eaf0 in 1,138 s with a memory peak of 7.1 GB, beside
three DRC draws of 3.0 at three cores each, and ended::

    PASS  mutants      2 of 2 items passed, 1130 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ================ ================
Figure                      release-1.0      corner-01
=========================== ================ ================
setup slack                 +43.8 ps         +43.8 ps
hold slack                  +10.2 ps         +10.2 ps
lines covered               98.8%            98.8%
branches covered            97.6%            97.7%
mutants, all                30 of 30         30 of 30
mutants, control            20 of 20         20 of 20
=========================== ================ ================

Branches are covered at 97.73% (689 of 705) with both extra benches and at
97.6% by the design's own bench alone, which is what binds at a release.
Every other figure is that of the release. Gate
simulation does not run extra benches, and ``--release`` does not count
them, so the release bars of 1.0 are unchanged.

1.3
---

From 1.1 on the bench package's ``predistort`` also returns the clip flag,
which the corner bench passes under ``DPD_TB_CLIP_FLAG``. With that define
the bench joins ``dpd_eco3`` too, and the whole 1.3 sign-off was run again
on the layout of ``release-1.3`` (final DEF ``0771257b``, rebuilt in the
development tree) at commit b9863b6, with ``-j 10`` in 926 s and a memory
peak of 7.7 GB, beside the seed-3 draw at four cores::

    PASS  mutants      2 of 2 items passed, 915 s
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults

Setup (+43.8 ps) and hold (+11.6 ps) are those of the release. Lines are
covered at 98.79% and branches at 97.75% (694 of 710) with both extra
benches, and the default mutant draw catches 30 of 30 and 20 of 20. The
seed-3 draw on 1.3 (``--only mutants --seed 3``, run ``eco3_seed3``) catches
26 of 30 and 20 of 20 and leaves 0, 14, 16 and 29, as on 1.0. The corner
bench is not listed for 1.1, 1.2, 2.0 or 3.0.
