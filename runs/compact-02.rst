compact-02: the reviewed compact floorplan, placed, routed and signed off
=========================================================================

The second run of the derivative (``make compact``) took the floorplan as
the review left it: the capture pairs ending at x 145.0, the scan pins at
die y 80 to 110, the M7 straps at 8.1 um, and well taps kept (see
``compact-01``). Every stage ran once, with no setting changed between
them, and the run went on to detailed routing because the global route was
as clean as that of 1.x and timing was met.

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
placement    +24.3 / 0 ps     --          45,240 with spares  10,398 um², 60%
tree         +26.8 / 0 ps     +9.8 ps     47,653              10,608 um², 61%
global route +25.1 / 0 ps     +12.1 ps    48,194              10,651 um², 61%
route        +39.5 / 0 ps     +11.6 ps    48,194              10,651 um², 61%
============ ================ =========== =================== ===================

The ECO stage found nothing to repair on the extracted parasitics. The
last global route left 2 tracks over on 2 gcell edges (1.x: 5), and its
tightest area, at the table column's west edge, was 86% of what detailed
routing can fill. Detailed routing ended with no violation and no antenna
fault, with 217,366 um of wire (1.0: 202,109 um) and 413,581 vias. After
placement the densest 10 x 10 um squares held 65.9% of their area in cells
and the actuator strip 52.0%. The spares took 45 clusters of 18 cells, those
at grid points in a macro or halo on the nearest free sites (within
13.6 um).

Sign-off
--------

``signoff run signoff/dpd_compact.toml -j 6`` on this layout passed every
check but ``record``, which fails until the level has a recorded row
(``runs/signoff.csv has no row for dpd_compact: run once with --record``).
It took 19 min 42 s.

======================================= ==================== =====================
Figure                                  1.3 (release-1.3)    2.0 (this run)
======================================= ==================== =====================
die                                     169.506 x 122.310    158.544 x 113.400
die area, aspect                        20,732.3 um², 1.386  17,978.9 um², 1.398
utilization                             54.7%                61.2%
placed standard cells                   45,449               45,240
setup, func, SS                         +43.8 ps             +47.4 ps
hold, FF                                +11.6 ps             +10.8 ps
setup, scan_shift, SS                   +2,370 ps            +2,337 ps
clock latency, skew, pin slew           --                   222 ps, 19.4 ps, 31.3 ps
port register skew                      --                   6.5 ps
static drop (estimate)                  2.37%, 16.6 mV       2.01%, 14.1 mV
power, workload (estimate)              77.06 mW             77.30 mW
wire                                    204,369 um           217,366 um
DRC markers beyond a stock block's      0                    0 (19,628 stock)
mutants caught, all and control         28 of 30, 18 of 20   28 of 30, 18 of 20
======================================= ==================== =====================

The drop is lower than in 1.x although the die is smaller, since the M7
straps stand at 8.1 um instead of 10.8 um (R27 in the design review).

Mutants are counted by the bench of the design description alone, as a
release counts them. The sign-off's ``mutants`` check gives 100% for both
draws (30 of 30 and 20 of 20, with 3 and 1 proved equivalent), because it
also counts the runs of the testbench with its probes. In
``build/signoff/dpd_compact/mutants/mutants.csv`` four mutants are caught by
those runs alone (3 and 21 of all, 99 and 103 of control), and the check's
notes give 93.3% and 90.0% for the bench alone. The table first gave the
check's percentages. The file is byte for byte that of ``dpd_eco3``, since
both levels mutate the 1.3 sources.

Own checks
----------

``make compact-checks`` and ``make compact-checks-fail`` on this layout:

================================ =========================================================
Check                            Result
================================ =========================================================
floorplan and scan (settings)    pass: die 17,978.9 um² of 18,000, aspect 1.3981, core
                                 chains 933 to 934 flops, ring chain 178
scan shift                       pass: 8 chains shift exactly their length (6,712 flops)
four-state run                   pass: 2,183 samples of the control outputs, none unknown
SLVT share                       pass: 0.00% of 45,240 cells
idle power                       pass: 0.623 mW, 5.11% of 12.20 mW full load (TT)
grid share                       pass: M6 10.7%, M7 13.6%
GDS layers                       pass: no shape on M8, M9, V7 or V8
router M1 over cell V0           pass
spares                           pass: 45 clusters of the planned mix, reach at most
                                 22.92 um of 25 um
views                            pass after the abstract check's mirrored copy was placed
                                 from the abstract's width (first try: 47 pins off the
                                 parent's M5 tracks with the 1.x placement)
bad cases                        spare tie and halo, floorplan: each failed as it must
================================ =========================================================

DRC windows
-----------

Each DRC run checks a draw of the die's windows (192 on the 2.0 die, 10 um
squares; each draw wrote 39 window files). The default draw of the sign-off,
the same in ``compact-02``, its ``--record`` run and ``release-2.0``, and 11
further draws (``signoff run signoff/dpd_compact.toml --only drc --seed N``,
seeds 301 to 311, each passed with no marker beyond a stock block's), 12
draws in all, reached 134 of the 192 windows, counted by
``scripts/drc_windows.py``. Of the 89 windows that hold spare cells, 72 were
reached. These 58 windows were never reached (um of the die, lower left x
and y, each 9.9 x 9.5 um):

- south band over and beside the capture pairs: (29.7, 0), (39.6, 0),
  (49.5, 0), (59.5, 0), (79.3, 0), (89.2, 0), (99.1, 0), (109.0, 0),
  (128.8, 0), (138.7, 0), (148.6, 0), (39.6, 9.5), (49.5, 9.5), (59.5, 9.5),
  (89.2, 9.5), (99.1, 9.5), (109.0, 9.5), (128.8, 9.5), (138.7, 9.5),
  (148.6, 9.5), (49.5, 18.9), (59.5, 18.9), (79.3, 18.9), (89.2, 18.9),
  (99.1, 18.9), (109.0, 18.9), (128.8, 18.9), (148.6, 18.9), (39.6, 28.4),
  (49.5, 28.4), (59.5, 28.4), (89.2, 28.4), (99.1, 28.4), (109.0, 28.4),
  (128.8, 28.4), (138.7, 28.4), (29.7, 37.8), (59.5, 37.8), (79.3, 37.8),
  (109.0, 37.8), (128.8, 37.8);
- beside the table column and the correlation memory: (29.7, 47.3),
  (59.5, 47.3), (29.7, 56.7), (59.5, 56.7), (118.9, 56.7), (138.7, 56.7),
  (29.7, 66.2), (39.6, 66.2), (138.7, 66.2), (148.6, 66.2);
- elsewhere: (89.2, 75.6), (0, 94.5), (9.9, 94.5), (0, 104.0), (49.5, 104.0),
  (99.1, 104.0), (148.6, 104.0).

Seventeen of them hold spares (those at (39.6, 9.5), (49.5, 9.5),
(109.0, 9.5), (138.7, 9.5), (148.6, 9.5), (39.6, 28.4), (49.5, 28.4),
(109.0, 28.4), (138.7, 28.4), (79.3, 37.8), (109.0, 37.8), (59.5, 47.3),
(59.5, 56.7), (118.9, 56.7), (89.2, 75.6), (0, 94.5) and (9.9, 94.5)). Most
unreached windows lie over the SRAMs, which are black boxes in the GDS, and
the draws seem to favour windows with standard cells.

Ten more draws on the same layout (``--only drc --seed 312`` to ``321``,
each with ``-j 3``, two side by side) all passed with no marker beyond a
stock block's (12 to 15 such rules a draw, 18,066 to 20,488 markers). With
the 58 windows above as boxes (``scripts/drc_windows.py --boxes``) they
reached 16 of them, among them 9 of the 17 with spares. After 22 draws, 150
of the 192 windows and 81 of the 89 with spares are reached. These 42 are
still never reached:

- south band: (39.6, 0), (49.5, 0), (59.5, 0), (79.3, 0), (89.2, 0),
  (109.0, 0), (128.8, 0), (138.7, 0), (148.6, 0), (89.2, 9.5), (99.1, 9.5),
  (109.0, 9.5), (128.8, 9.5), (138.7, 9.5), (148.6, 9.5), (49.5, 18.9),
  (59.5, 18.9), (79.3, 18.9), (89.2, 18.9), (99.1, 18.9), (109.0, 18.9),
  (128.8, 18.9), (148.6, 18.9), (49.5, 28.4), (59.5, 28.4), (89.2, 28.4),
  (99.1, 28.4), (109.0, 28.4), (128.8, 28.4), (138.7, 28.4), (29.7, 37.8);
- beside the table column and the correlation memory: (29.7, 47.3),
  (29.7, 56.7), (29.7, 66.2), (39.6, 66.2), (138.7, 66.2), (148.6, 66.2);
- elsewhere: (89.2, 75.6), (0, 94.5), (0, 104.0), (99.1, 104.0),
  (148.6, 104.0).

The eight with spares are (109.0, 9.5), (138.7, 9.5), (148.6, 9.5),
(49.5, 28.4), (109.0, 28.4), (138.7, 28.4), (89.2, 75.6) and (0, 94.5).

Wire against 1.x
----------------

The tables of this section and the next come from::

    python3 scripts/compare_layouts.py build/compare \
        1.0=build/flow/final.def \
        1.3=build/eco3/flow/final.def,build/signoff/dpd_eco3/parasitics/SS.spef \
        2.0=build/compact/flow/final.def,build/signoff/dpd_compact/parasitics/SS.spef

on the layouts of ``release-1.3`` (1.0 ``2d64cbda``, 1.3 ``0771257b``) and of
this run (``bb08e660``). The script reads each routed DEF in OpenROAD and
measures every signal and clock net: wire by layer from the routed paths, the
half-perimeter of its pins' box, and its class. Clock nets are traced from
the clock ports through buffers and clock gates, scan nets are those whose
loads are scan inputs or scan enables alone, and nets with an SRAM pin go to
the SRAM's group. Every other net goes to the unit of its driver. The
synthesized cells carry no hierarchy in their names, so each unnamed cell
takes the unit of most of its neighbours, starting from the named registers.
The measured wire equals the router's on every layer (202,109, 204,369 and
217,366 um). The 1.3 layout has the same function and spares as 2.0, so the
comparison below is against 1.3.

The routing added no detour. The pins' half-perimeter grew as much as the
wire did, so the ratio of wire to half-perimeter held. Two-pin nets, whose
ratio would show a detour directly, are no longer than before (it lies below
1 because the half-perimeter is taken between pin centres):

====== ================= ======= ============== ===== =============
Layout Die (um)          Wire    Half-perimeter Ratio Two-pin ratio
====== ================= ======= ============== ===== =============
1.0    169.506 x 122.310 202,109 182,186        1.109 0.947
1.3    169.506 x 122.310 204,369 184,028        1.111 0.948
2.0    158.544 x 113.400 217,366 196,581        1.106 0.939
====== ================= ======= ============== ===== =============

The growth was placed, not routed. Global placement ended with 173,496 um of
half-perimeter against 164,357 um in 1.x (``2_1_global.log``, +5.6%), before
scan stitching, repair, the spares and the tree. It lies inside the units.
Nets whose cells all belong to one unit grew from 164,065 to 175,182 um
(+11,117 um), nets between units from 25,437 to 27,231 um (+1,794 um). By
class, against 1.3:

================================= ======== ======== ========
Class                             1.3 (um) 2.0 (um) Change
================================= ======== ======== ========
solver (``u_solve``)              35,137   38,888   +3,751
actuator (``u_act``)              52,556   55,828   +3,272
basis (``u_basis``)               34,992   38,261   +3,269
table builder (``u_build``)       7,760    9,890    +2,131
registers (``u_regs``)            16,826   17,592   +767
correlator (``u_corr``)           18,698   19,385   +688
clock                             10,952   11,262   +311
gain tables, fakeram7_64x28       2,170    2,208    +38
capture memories, fakeram_256x64  3,121    3,084    -37
correlation, fakeram7_128x64      962      696      -266
scan                              3,915    3,690    -225
spares                            646      541      -105
capture (``u_cap``)               8,804    8,596    -208
other units, gates, ports         7,832    7,444    -388
================================= ======== ======== ========

The added wire sits in the longer nets, which the router takes up to M6 and
M7. Nets of 20 um half-perimeter or more grew from 1,784 to 1,963 and from
66,091 to 76,456 um of wire, and their wire on M6 and M7 by 5,668 um. By
layer, M6 gained
4,051 um (+30%), M7 1,926 um (+31%), M4 2,612 um and M2 1,975 um.

The units did not shrink with the die. Global placement kept its target
density of 0.60 (``flow/global_place.tcl``), while the cells' share of the
free area rose from 0.435 to 0.506 (GPL-1004), so each unit covers about the
area it covered in 1.x in a die with 13% less room around it. The mean
distance of a unit's cells to their centre stayed the same or grew
(``u_act`` 31.9 to 31.8 um, ``u_basis`` 42.0 to 43.8 um, ``u_solve`` 27.2 to
29.0 um, ``u_cap`` 43.1 to 48.0 um, ``u_xing`` 10.7 to 14.3 um), and
``u_build`` and ``u_regs`` moved west into the north band above the table
column (centres at x 35 and 83 instead of 64 and 102). The 10 um squares
filled up: the median square holds 52.7% of its free area in cells (1.3:
46.5%), and 71 of 151 squares hold more than 55% (1.3: 67 of 188). On a
grid of 4 x 3 regions over each die, the wire moved with ``u_build`` and
``u_regs``: the two western regions of the north row hold 35,205 um (1.3:
18,692 um) and the region east of the centre in that row 21,735 um (1.3:
36,417 um). The ratio of wire to half-perimeter was not split by square, so
detours local to the densest squares or the macros are bounded only by the
flat ratios above. That the
lost slack is what lengthened the nets inside the units is inferred; no
placement at another density or outline was run to confirm it.

The M7 straps did not push signals onto longer routes. The 8.1 um pitch puts
39 straps of 0.544 um on M7 instead of 32, and the global router's M7
capacity fell from 330,701 to 271,561 (``4_1_groute.log``, -17.9% against
-13.3% of die area). Signal wire on M7 still grew, from 6,273 to 8,199 um,
the last global route filled 10.7% of M7 (1.x: 8.3%) without overflow, and
the two-pin nets show no detour.

Idle power and clock skew
-------------------------

Idle power rose with the part of the clock tree that no clock gate stops.
The idle power check splits its figures by group
(``build/compact/checks/idle_power/power.log``). The 1.3 layout has no idle
power output under ``build/eco3/checks``, so its figures come from the 1.2
output (``build/eco2/checks/idle_power/power.log``), which gives 0.4668 of
12.0430 mW, the figure ``release-1.3`` gives for 1.3. The 1.3 ECO left every
clock net's wiring as it was (``eco3``).

============================================== =============== ===============
Figure                                         1.3             2.0
============================================== =============== ===============
idle, standard cells (TT, own check)           0.4668 mW       0.6230 mW
idle, of it clock                              0.2177 mW       0.3971 mW
full load, clock (TT, own check)               2.0453 mW       2.2038 mW
idle share of full load                        3.88%           5.11%
clock power (sign-off)                         1.851 mW        2.037 mW
core_clk ahead of the root gates: buffers      27 (13 x12)     59 (29 x12)
ahead of the root gates: levels, wire          9, 721 um       7, 919 um
ahead of the root gates: nets with sinks       14              26
core_clk behind the gates: buffers, wire       301, 9,972 um   261, 10,048 um
ring_clk ahead of its gates: buffers, wire     22, 209 um      25, 191 um
clock latency, skew (SS, sign-off)             248.1, 15.2 ps  222.2, 19.4 ps
============================================== =============== ===============

The clock part of idle power grew by 0.179 mW, more than the whole rise of
0.156 mW (combinational logic fell by 0.024 mW). In idle the 16 root gates
of ``core_clk`` are off, so what still switches is the tree ahead of them,
which feeds the gates, 74 ungated registers and the correlation memory's
clock buffer. In 2.0 that part has 59 buffers instead of 27 and 919 um of
wire instead of 721 um. The clock power at full load rose by a like amount
(+0.159 mW), since the gated part is about as large as before (261 buffers,
10,048 um). The 2.0 tree is two levels shallower and 26 ps earlier, and it
reaches the ungated sinks through chains of buffers. 17 of the 60 nets ahead
of the gates run from one buffer to the next with less than 1 um of wire
(1.3: 2 of 28), so they are delay that balances the ungated sinks against
the gated branches, where 1.3 got that delay from leaf wires of 51 to 57 um.
The clock port's net also grew from 3 to 40 um, since the root buffer sits
at y 75 under a port at the die's north edge. The 74 ungated registers sit on
11 leaves instead of 5, whose pins span 197 um of half-perimeter (1.3: 159 um).
Nine root gates sit each on a leaf of its own (1.3: two).

The spares placed and locked before the tree did not measurably move it: 99
of the 426 tree cells lie within 3 um of a spare cell, against 91 of 428 in
1.3, where the spares came after the tree. The denser rows gave the tree
larger buffers behind the gates (227 of 261 are x12, 1.3: 153 of 301) and
fuller leaves (up to 56 registers, 1.3: 43), which the tree stage's log also
shows as the largest register slew of 43.3 ps (1.x: 37.4 ps). Whether the
spare clusters at the control registers spread the ungated registers over
more leaves was not established.

The sign-off gives the skew (``clock_skew_ns`` in ``report.json``) but names
no pin for it; its clock check names only the pins of the worst slew and port
skew. The script times the register clock pins of ``core_clk`` in OpenSTA
with the flow's SS libraries, ``constraints/dpd_func.sdc`` and the
sign-off's SS parasitics. Its arrivals are later than the sign-off's, by
7.6% in 1.3 and by about 14% in 2.0 (against the sign-off's latency of
222.2 ps), and this was not reconciled:

====== ======== ============================================ =============================== ========
Layout End      Register clock pin                           Clock net                       Arrival
====== ======== ============================================ =============================== ========
1.3    latest   ``u_regs.clipped_count[4]$_SDFFE_PP0P_/CLK`` ``clknet_leaf_10_core_clk``     276.9 ps
1.3    earliest ``u_cap.tx_gap[12]$_SDFFE_PP0P_/CLK``        ``clknet_leaf_15__07193_``      260.6 ps
2.0    latest   ``u_seq.solve_start$_SDFF_PP0_/CLK``         ``clknet_leaf_19_core_clk``     252.5 ps
2.0    earliest ``u_solve.write_address[3]$_DFFE_PP_/CLK``   ``_07264_``                     234.1 ps
====== ======== ============================================ =============================== ========

The differences are 16.3 ps (1.3) and 18.5 ps (2.0) against the sign-off's
15.2 and 19.4 ps. The 1.3 latest pin is the one that ``eco3`` traced with a
setup that gave the sign-off's skew exactly. For 2.0 no such check was made,
so the pins above are OpenSTA's and may not be those the sign-off takes. In both
layouts the late end is an ungated leaf. In 2.0 it is a leaf of two
``u_seq`` registers at (114 to 125, 70 to 74) um, far from the other ungated
registers at x 55 to 92, reached at the seventh level through a branch of
22 um (``clknet_5_5__f_core_clk``). The early end is a gated group of the
solver.

A future tree plan should keep the ungated part of the tree small and close
to its root. Place the root clock gates and the ungated registers (enables,
``u_seq``, the port registers) as one group near the clock port and the root
buffer. Then the tree needs no delay chains to balance them, and the
buffers that run in idle stay near the 27 of 1.3 (0.22 mW) rather than the
59 of 2.0 (0.40 mW). Count the buffers and wire ahead of the root gates after
the tree stage, and time the ungated leaves against the gated ones, since
they set the late end of the skew in both layouts.
