fast-03: the 1.x pins, routed and signed off
=============================================

The third layout of the speed grade keeps the settings of ``fast-02`` and
takes every signal pin from the released 1.x abstract (setting
``pin_frame``, commit 935e2b5, ``make fast``, final DEF ``afe91e72``). The
floorplan check found all 125 pins at the place, layer and size that
``views/dpd.lef`` gives them, and the abstract of 3.0 holds the 17 VDD and
17 VSS straps of 1.x among its 32 of each.

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
floorplan    --               --          --                  52.85% (target 52%)
placement    +5.4 / 0 ps      --          46,493 with spares  10,579 um², 54%
tree         +29.7 / 0 ps     +10.0 ps    48,996              10,766 um², 55%
global route +24.9 / 0 ps     +11.4 ps    49,617              10,809 um², 55%
route        +28.3 / 0 ps     +11.3 ps    49,617              10,809 um², 55%
============ ================ =========== =================== ===================

The last global route left 4 tracks over on 4 gcell edges (1.0: 7), tightest
area 84% at the table column's west edge, and detailed routing ended with no
violation. The ECO stage read the parasitics of the ``fast-02`` sign-off and
found nothing to repair. No cell took SLVT.

The classes of the plan's endpoint table (``scripts/class_slack.tcl``):

================================== ============ =============
Class                              Placement    Global route
================================== ============ =============
actuator stage 2 squares           +43.5 ps     +29.4 ps
actuator stage 6 rows              +50.1 ps     +29.5 ps
actuator stage 7 pairs             +149.8 ps    +123.8 ps
actuator stage 8 add               +81.2 ps     +65.9 ps
basis fourth power                 +46.2 ps     +24.7 ps
basis fourth power to ``mag4_q``   +114.4 ps    +104.7 ps
solver multiplier first stage      +32.2 ps     +30.5 ps
solver adder stages                +58.6 ps     +38.0 ps
solver reciprocal and tests        +50.0 ps     +39.6 ps
lane product reduction             +40.0 ps     +34.2 ps
lane accumulator high word         +51.4 ps     +46.4 ps
builder evaluation                 +66.2 ps     +57.4 ps
clipped count                      +162.1 ps    +158.2 ps
``tx_in`` to stage 1               +140.1 ps    +113.9 ps
``fb_in`` to its registers         +102.4 ps    +74.5 ps
stage 9 to ``tx_out``              +142.2 ps    +121.3 ps
================================== ============ =============

Placement ran after the pins were fixed at their 1.x places, whose
registers the 1.0 floorplan had put there, and the port paths gained 30 to
60 ps against ``fast-02``.

Sign-off
--------

``signoff run signoff/dpd_fast.toml -j 6 --record`` took 14 min 54 s and
ended SIGNOFF OPEN, as for ``fast-02``: 25 checks passed, and ``bench``,
``coverage``, ``mutants`` and ``gatesim`` failed only on the locked bench's
``+test=clipping`` run, which ``signoff/pending`` lists with its cause
(``fast-02``, Sign-off). The run wrote the level's figures to
``runs/signoff.csv``.

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    3.0 (this run)
======================================= ==================== =====================
core_clk period                         909 ps               813.8 ps
die, aspect                             169.506 x 122.310,   169.506 x 122.310,
                                        1.386                1.386
utilization                             54.7%                55.5%
placed standard cells                   45,449               46,493
setup, func, SS (TT)                    +43.8 ps             +33.5 ps (+177.7 ps)
hold, FF (SS)                           +11.6 ps             +11.1 ps (+26.1 ps)
setup, scan_shift, SS                   +2,370 ps            +2,417 ps
clock latency, skew, pin slew           248 ps, 15.2 ps,     223 ps, 23.6 ps,
                                        32.9 ps              31.1 ps
port register skew                      --                   3.8 ps
static drop (estimate)                  2.37%, 16.6 mV       2.06%, 14.4 mV
power, workload (estimate)              77.06 mW             85.41 mW
clock power                             1.85 mW              2.06 mW
wire, vias                              204,369 um           207,189 um, 399,382
DRC markers beyond a stock block's      0                    0 (23,300 stock)
bench update, latency, rate             60,206, 9, 983.138   60,249, 9, 1,097.9
======================================= ==================== =====================

Own checks
----------

``make fast-checks`` on this layout passed every check:

======================================= ========================================================
Check                                   Result
======================================= ========================================================
floorplan and scan (placed layout)      pass, die exactly 169.506 x 122.310 um, 125 pins at
                                        the 1.x places
scan shift through every chain          8 chains shift exactly their length (933, 934, 178)
four-state run after reset              2,183 samples of the control outputs, none unknown
SLVT share                              0.00% of 46,493 standard cells
idle power at 813.8 ps                  0.6191 of 13.4399 mW, 4.61% (TT)
grid share                              M6 10.7%, M7 20.3%
GDS layers above M7                     none
router M1 over V0 cuts                  pass
spares                                  45 clusters of the planned mix, none used, reach
                                        23.17 um
abstract, two copies                    2,573 checks pass
timing models against flat timing       SS worst 0.67 ps, FF worst 0.32 ps
======================================= ========================================================

DRC windows
-----------

The sign-off's DRC runs on 45 of the die's 221 windows of 10 um, chosen by a
seed. Five draws were run on this layout at first: the whole sign-off's and
``--only drc --seed 401`` to ``404``. They reached 121 of the 221 windows.
Twenty-eight more draws followed on the same layout, seeds 405 to 432, each
with ``-j 3``, three side by side, 10 to 12 minutes each. All 33 passed,
with no marker beyond a stock block's (11 to 14 such rules a draw, 23,906 to
24,259 markers)::

    PASS  drc          3 of 3 items passed, 742 s
            note: 24003 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counts the windows that they reached, with
``--cells build/fast/flow/final.def spare_`` for the spares: 179 of 221, and
63 of the 67 windows that hold spare cells. The 42 windows that no draw
reached, by the bottom edge of each row (y) and the left edge of each window
(x), in um:

======= ===============================================================================
y       x of the windows never drawn
======= ===============================================================================
0.0     39.9, 49.9, 69.8, 89.7, 109.7, 139.6, 149.6
9.4     49.9, 69.8, 89.7, 99.7, 109.7, 149.6, 159.5
18.8    49.9, 59.8, 99.7, 109.7, 139.6, 149.6, 159.5
28.2    49.9, 59.8, 89.7, 99.7, 109.7, 139.6, 159.5
37.6    59.8
47.0    39.9
56.5    159.5
65.9    149.6, 159.5
94.1    0.0, 19.9
103.5   19.9
112.9   0.0, 10.0, 19.9, 29.9, 39.9, 139.6
======= ===============================================================================

Most of them lie over the capture SRAMs (y 0 to 47, x 52 to 148), which are
black boxes in the GDS, and the rest by the upper left corner and the right
edge. Four hold spare cells: clusters 02, 03 and 07 at y 9.4 and cluster 10
at y 28.2, all in the band of the capture SRAMs. The draws reached windows at a falling rate (121
after 5, 136 after 7, 159 after 12, 179 after 33), so further draws would
add few.

SLVT step
---------

No layout of the speed grade needed SLVT, so the flow's SLVT step
(``admit_slvt`` in ``flow/setup.tcl``) was run once by hand on this
layout's placement, with a margin of 90 ps and a cap of 2%, to see it act:
it swapped 13,326 cells to a faster threshold, 2,074 of them (4.38% of
47,369) to SLVT, setup went from +32.2 to +107.4 ps on the placement's
estimates, and the step stopped the run, since the share passed the cap.
The step counts SLVT cells by unit from the instance name, which the flat
netlist keeps on registers alone, so all 2,074 counted as ``top``.

Clock tree ahead of the root gates
----------------------------------

The part of ``core_clk``'s tree ahead of the 16 root clock gates keeps
switching in idle. In this layout it has 54 buffers, against 27 in 1.3 and
59 in 2.0. The 40 that ``fast-02`` gives were measured on that run's layout,
before the pins moved to their 1.x places and the block was placed anew. The
idle figure of 4.61% above is that of this layout, with the 54. The tree
stage sets the count. Its ``3_cts.def`` holds the same 54 (1.x: 27, 2.0:
59), and the later stages add no buffer to this part.

``scripts/ungated_tree.tcl`` walks the net from the ``core_clk`` port
through buffers to the first clock gates, and times the pins in OpenSTA with
the SS libraries, the functional constraints and the sign-off's SS
parasitics. For 3.0 you run it as::

    TREE_DEF=build/fast/flow/final.def \
    TREE_SPEF=build/signoff/dpd_fast/parasitics/SS.spef \
    TREE_PERIOD=813.8 TREE_LABEL=3.0 \
        openroad -no_splash -exit scripts/ungated_tree.tcl

Its setup slack equals the sign-off's in all three layouts (+43.8, +47.4 and
+33.5 ps). Its arrivals are the latest rising ones at SS. Like those of
``compact-02`` they lie later than the sign-off's latency figure (223 ps for
3.0), and this was not reconciled.

============================================== ================ ================ ================
Figure                                         1.3              2.0              3.0
============================================== ================ ================ ================
core_clk period                                909 ps           909 ps           813.8 ps
buffers ahead of the root gates                27               59               54
of them x4, x8, x12                            8, 6, 13         24, 6, 29        24, 16, 14
levels                                         9                7                7
root buffer: pins it drives, place (um)        1, (84.5, 119.3) 3, (80.0, 74.8)  4, (82.9, 100.4)
solver gate: level, clock                      3, 110.0 ps      1, 78.4 ps       1, 75.4 ps
solver gate to its latest register             166.5 ps         168.4 ps         173.2 ps
earliest gate to last register, tree stage     163.0 ps         169.3 ps         174.7 ps
buffers that serve one gate alone              3                16               23
buffers that feed ungated sinks alone          7                32               20
buffers that are the only load of a buffer     8                24               28
wire ahead of the gates, routed                720.8 um         919.2 um         773.2 um
leaves with ungated sinks                      6                12               7
clock at the 11 small gates, their level       231.6 to 236.3   197.4 to 222.0   201.3 to 226.0
                                               ps, 7            ps, 5 to 6       ps, 5 to 6
clock at the 74 ungated registers              264.6 to 276.9   239.6 to 252.5   236.5 to 257.3
                                               ps               ps               ps
============================================== ================ ================ ================

Besides the five unit gates, 11 gates from synthesis are root gates, each
with 11 to 14 registers behind it, so the tree must bring them the clock
late, only 22 to 42 ps ahead of their registers in 3.0. In 1.3 the root
buffer sits under the port and drives one trunk, which reaches the unit
gates at levels 3 to 5 and the 11 small gates together at level 7, with no
buffer of their own. In 3.0 the root buffer drives the solver's gate
directly, and every other branch is padded on its own to the delay it needs.
Each of the two small gates at x 8 gets four buffers of its own, where 1.3
feeds both from one leaf::

    tree: 1.3: L1 clkbuf_0_core_clk BUFx12f_ASAP7_75t_L at (84.510, 119.340) 1 pins 38.4 um 38.5 um, below 16 74 1 gates and ungated
    tree: 1.3: gate clockgate$_13 at (10.098, 80.190) L7, clock 235.1 ps, 0 buffers serve it alone, 14 registers behind it, the latest 33.9 ps later
    tree: 3.0: L1 clkbuf_0_core_clk BUFx12f_ASAP7_75t_L at (82.944, 100.440) 4 pins 128.1 um 116.0 um, below 16 74 1 gates and ungated
    tree: 3.0: gate u_gate_solve.u_cell at (123.336, 91.260) L1, clock 75.4 ps, 0 buffers serve it alone, 2043 registers behind it, the latest 173.2 ps later
    tree: 3.0: gate clockgate$_13 at (7.776, 79.110) L6, clock 218.1 ps, 4 buffers serve it alone, 14 registers behind it, the latest 22.4 ps later
    tree: 3.0: gate clockgate$_14 at (9.018, 85.590) L6, clock 218.2 ps, 4 buffers serve it alone, 14 registers behind it, the latest 24.9 ps later

The delay that 1.3 builds once on its trunk is built again on each branch in
3.0. The buffers that serve one gate alone or feed ungated registers alone
are 43 of the 54 (1.3: 10 of 27).

To find what sets this shape, the tree stage's commands up to the SRAM
hook-up (``flow/cts.tcl``) were run again at 2 threads on the placed
layouts, each with one input changed. The whole stage, run at 2 threads,
rewrote this layout's ``3_cts.def`` byte for byte, although the layout was
built at 8 threads. The results rule out the following causes:

- The period. The 3.0 placement at 909 ps gave 61 buffers, and the 1.0
  placement gave 27 at 909 ps and 17 at 813.8 ps. The period moves the count
  by 7 to 10 either way, while the placement sets its size.
- The places of the gates and ungated registers. With the 16 root gates
  moved to their 1.0 places on the 3.0 placement, the tree had 65 buffers,
  and with the 58 ungated registers that 1.0 also has moved too, 59.
- The SRAM clock pins. Only the correlation memory's pin is ahead of the
  gates, through a buffer of its own that is hung on after the tree, in all
  three layouts.
- Slew and wire limits. The builder aims at 37.5 ps at the registers in the
  1.0 and 3.0 tree logs, and at 35.7 ps only for the 1.0 placement at 813.8
  ps, the trial with the fewest buffers. ``flow/cts.tcl`` sets no buffer
  distance or wire limit, and ``flow/fast.tcl`` changes none of the stage's
  options.

What follows the count is the span that the tree log gives between the
earliest gate and the last register. It was 161.6 and 163.0 ps on the 1.0
placement (17 and 27 buffers), 169.3 ps in 2.0 (59), and 171.1 to 180.7 ps
on the 3.0 placement in every trial with the 15 ps bound (54 to 65). In 2.0
and 3.0 the solver's gate is the earliest, and its subtree sets that span
(173.2 ps from the gate to its latest register in 3.0, 166.5 ps in 1.3). The
3.0 tree has fuller leaves behind the gates, driving up to 57 pins against
43 in 1.0, and its slowest register edge at the tree stage is 44.9 ps against
37.4 ps. That this deeper subtree makes the
builder hang the solver's gate on the root buffer, and so gives up the
shared trunk, is inferred from these numbers and not proven. Why the 3.0
placement makes the subtree deeper was not traced. Its netlist, the spares
placed before the tree and the barred cells all shape that placement, and
none of them was isolated.

One option of the tree builder gives a cheaper tree. With ``-max_skew 30``
in place of 15 on the same placement, the root buffer returns under the port
with one load, the solver's gate moves to level 2, and the part ahead of the
gates has 35 buffers (12 serve one gate alone, 13 feed ungated sinks alone).
A bound of 48 ps gave the same tree. It costs some skew and a little setup.
Run through the whole tree stage at 2 threads, the builder's skew rose from
14.4 to 17.1 ps on ``core_clk`` and from 1.6 to 6.4 ps on ``ring_clk``,
setup after repair fell from +29.7 to +27.3 ps, hold stayed at +10.0 ps, the
port registers moved up to 9.3 ps off the mean arrival (5.5 ps, limit 20
ps), and repair added 1,278 hold buffers instead of 1,331. The trial was not
taken past the tree stage, so its routed skew, idle power and sign-off are
not known.

The bound is shared by every level in ``flow/cts.tcl``, so it would have to
become a level setting, or 1.0 to 2.0 would no longer rebuild to their
released checksums. Even at 30 ps the 3.0 tree keeps 8 buffers more than
1.3. The flow was not changed.

The script fails on a layout that it cannot measure. On a copy of the 3.0
tree with the clock pins of all 90 clock gates disconnected, it stopped with
exit 1::

    tree: FAIL: core_clk reaches no clock gate in build/tree/bad/no_gate.def

The layouts of ``fast-01`` (71 buffers) and ``fast-02`` (40) are no longer
on disk, so their counts were not measured again.