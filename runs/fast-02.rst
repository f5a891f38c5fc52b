fast-02: cells barred for the timing model, routed and signed off
==================================================================

The layout of ``fast-01`` signed off in every check but the bench's, but its
timing model failed the model check (``make fast-check-views``) at SS on
three of 208 figures:

==================================== ============ ============ ==========
Figure at SS                         Model        Flat         Difference
==================================== ============ ============ ==========
``ring_clk`` minimum period          769.02 ps    747.32 ps    +21.70 ps
``tx_in_valid`` setup                43.74 ps     39.42 ps     +4.32 ps
``tx_in_frame`` setup                22.67 ps     18.59 ps     +4.08 ps
==================================== ============ ============ ==========

The model is written by the router's timer and the check times the same
netlist and SPEF flat in OpenSTA, the sign-off's timer. Timing the paths in
both showed the two timers part on single cells of the worst paths, with
the same slews and loads: an ``OA332x1`` 103.81 against 83.60 ps, an
``OA331x1`` about 5 ps, and, once those were barred, an ``OA33x2`` 86.48
against 74.88 ps. The Liberty gives these cells 19 to 91 arcs a pin, each
under a ``when`` condition, and the two timers take different arcs among
them. Arc by arc, the largest values agree within 0.5 ps
(``report_dcalc`` on three instances of each cell kind). The timer census
of ``census-01`` later showed that both timers take the same, largest arc,
and that the router's timer adds a term of its own where inputs of a gate
carry one signal, which these instances had. The fix is a
setting of the level, ``dont_use`` in ``flow/fast.tcl``, which bars
``OA331``, ``OA332``, ``AO331``, ``AO332``, ``OA33x`` and ``AO33x`` from
synthesis and repair. With only the first four barred, the ring clock's
period still differed by 12.3 ps (1.8%). With all six the model check
passes at SS (worst port figure 0.66 ps, periods 0.10%) and at FF (0.35 ps,
0.11%). This run is that layout (``make fast``, commit d3fc0f3, final DEF
``3ba9ef57``).

========================= ======================= =======================
Figure                    3.0 synthesis, fast-01  3.0 synthesis, fast-02
========================= ======================= =======================
cells                     42,069                  42,099
area                      9,513.3 um²             9,525.7 um²
========================= ======================= =======================

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
floorplan    --               --          --                  52.85% (target 52%)
placement    +5.9 / 0 ps      --          46,452 with spares  10,556 um², 54%
tree         +30.0 / 0 ps     +10.0 ps    48,989              10,772 um², 55%
global route +22.7 / 0 ps     +11.9 ps    49,576              10,822 um², 56%
route        +32.0 / 0 ps     +10.3 ps    49,576              10,822 um², 56%
============ ================ =========== =================== ===================

The tree stage swapped 7,873 cells from RVT to LVT. The SLVT step ran after
every setup repair and swapped no cell, so the layout holds 32,492 RVT and
13,960 LVT cells besides the taps and no SLVT cell. The last global route
left 3 tracks over on 3 gcell edges (1.0: 7), tightest area 87% at the
table column's west edge, and detailed routing ended with no violation,
207,714 um of wire and 400,093 vias. The ECO stage read the parasitics of
the sign-off of ``fast-01`` and found nothing to repair, so the layout is
that of the routing stage.

The classes of the plan's endpoint table (``scripts/class_slack.tcl``):

================================== ============ =============
Class                              Placement    Global route
================================== ============ =============
actuator stage 2 squares           +5.9 ps      +34.9 ps
actuator stage 6 rows              +25.4 ps     +35.6 ps
actuator stage 7 pairs             +130.4 ps    +117.4 ps
actuator stage 8 add               +59.0 ps     +53.1 ps
basis fourth power                 +30.8 ps     +28.4 ps
basis fourth power to ``mag4_q``   +90.8 ps     +84.6 ps
solver multiplier first stage      +8.7 ps      +22.8 ps
solver adder stages                +28.2 ps     +34.3 ps
solver reciprocal and tests        +42.7 ps     +34.5 ps
lane product reduction             +20.2 ps     +30.2 ps
lane accumulator high word         +73.3 ps     +62.0 ps
builder evaluation                 +40.1 ps     +44.5 ps
clipped count                      +73.0 ps     +159.5 ps
``tx_in`` to stage 1               +79.0 ps     +79.2 ps
``fb_in`` to its registers         +179.2 ps    +126.7 ps
stage 9 to ``tx_out``              +180.2 ps    +163.7 ps
================================== ============ =============

Sign-off
--------

``signoff run signoff/dpd_fast.toml -j 8 --record`` on this layout took
17 min 49 s and ended SIGNOFF OPEN: 25 checks passed, and ``bench``,
``coverage``, ``mutants`` and ``gatesim`` failed only on the items listed in
``signoff/pending``, all of them the locked bench's ``+test=clipping`` run.
That run sweeps the cycle in which a ``STATUS`` read follows a ``CLIPPED``
read around the read's delay plus 45 core cycles, a figure that holds 11
core cycles for each 10 ns ring byte. At 813.8 ps a ring byte takes 12.3
cycles, so the sweep covers 69 to 78 cycles after the first byte, while
the read is taken at about 80 (the ``CLIPPED`` value still rises at 78:
118 to 126), and it finds no read with a clipped sample in its cycle. At
909 ps the same RTL and bench sweep 66 to 75 and find 2 such reads
(``release-1.3``). The bench is the specification's and stays as it is, so
coverage and mutants are not measured at 813.8 ps. The first run, on the
``fast-01`` layout, ended the same way (SIGNOFF FAIL, since the rows were
not yet listed, and ``record`` had no row).

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    3.0 (this run)
======================================= ==================== =====================
core_clk period                         909 ps               813.8 ps
die, aspect                             169.506 x 122.310,   169.506 x 122.310,
                                        1.386                1.386
utilization                             54.7%                55.5%
placed standard cells                   45,449               46,452
setup, func, SS                         +43.8 ps             +38.0 ps
setup, func, TT                         --                   +185.8 ps
hold, FF (SS)                           +11.6 ps             +10.1 ps (+29.8 ps)
setup, scan_shift, SS                   +2,370 ps            +2,378 ps
clock latency, skew, pin slew           248 ps, 15.2 ps,     230 ps, 12.7 ps,
                                        32.9 ps              31.5 ps
port register skew                      --                   6.1 ps
static drop (estimate)                  2.37%, 16.6 mV       2.06%, 14.4 mV
power, workload (estimate)              77.06 mW             85.59 mW
clock power                             1.85 mW              2.25 mW
wire                                    204,369 um           207,714 um
DRC markers beyond a stock block's      0                    0 (23,562 stock)
bench update, latency, rate             60,206, 9, 983.138   60,249, 9, 1,097.9
======================================= ==================== =====================

The update takes 60,249 cycles of the bench's pattern, which streams
1,097.9 Msps at the new clock (specification, Update time and bench rate).
The drop is 2.06% with the M7 straps at 5.4 um and the scaled macro
powers, against the plan's estimate of about 2%.

Own checks
----------

``make fast-checks`` on this layout passed every check:

======================================= ========================================================
Check                                   Result
======================================= ========================================================
floorplan and scan (placed layout)      pass, die exactly 169.506 x 122.310 um
scan shift through every chain          8 chains shift exactly their length (933, 934, 178)
four-state run after reset              2,183 samples of the control outputs, none unknown
SLVT share                              0.00% of 46,452 standard cells
idle power at 813.8 ps                  0.6485 of 13.5883 mW, 4.77% (TT, estimate of 4.9%)
grid share                              M6 10.7%, M7 20.3%
GDS layers above M7                     none
router M1 over V0 cuts                  pass
spares                                  45 clusters of the planned mix, none used, reach
                                        23.30 um
abstract, two copies                    2,573 checks pass
timing models against flat timing       SS worst 0.66 ps, FF worst 0.35 ps
======================================= ========================================================

The bad cases (``make fast-checks-fail``: spares, SLVT, the floorplan with
the die widened past the slot) failed as they must. The equivalence of the
placed netlist with the 1.3 sources (``make fast-equivalence``) was proved
in 14 s.

Idle power and the tree
-----------------------

The part of ``core_clk``'s tree ahead of the root gates, which runs in
idle, has 40 buffers and 803 um of wire (1.3: 27 and 721 um, 2.0: 59 and
919 um), measured by ``scripts/compare_layouts.py``. The plan expected
about 27, since the floorplan and density are those of 1.x. The fast-01
layout had 71 there, and idle power of 6.07%, so the count moves with
small changes of the netlist. The tree builder's balancing of the ungated
leaves against the gated branches is the likely cause, as in 2.0
(``compact-02``); it was not traced further, since idle is 4.77% against
the 15% limit.

Pins
----

The abstract of this layout put the signal pins in the same regions as 1.x
but not at the same places: the flow's pin placer had placed them anew
within their regions, for the new netlist (``core_clk`` at x 84.972 in
place of 84.204, the feedback pins 8 um further east). A block meant for
the 1.x slot must have the 1.x pins, so the level now takes every signal pin
from the released abstract ``views/dpd.lef`` (setting ``pin_frame``), and
the floorplan check holds each pin to it. ``fast-03`` is that layout.
