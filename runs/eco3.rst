Release 1.3 clip flag in metal (eco3)
=====================================

Release 1.3 sets ``STATUS`` bit 3 (``clipping``) while the ``CLIPPED``
count is not 0 (interface description, Registers). The RTL change is one
line in ``dpd_regs``. It was made on the released 1.2 database in the metal
and via masks alone, with 21 of the spare cells that 1.2 placed, by
``make eco3`` (``flow/eco3*.tcl``). No cell was added, removed, resized or
moved, and no fill changed.

Estimate
--------

The estimate was written from the patch netlist before the first sign-off run
of ``dpd_eco3``. The patch's synthesis then mapped ``STATUS.clipping`` onto 22
gates of the spare kinds (4 INVx1, 9 NAND2x1, 7 NOR2x1, an AOI21x1 and an
OAI21x1), which fit in four clusters near the register file. The ECO was to
touch:

========================================================= =====
Nets                                                      Count
========================================================= =====
count taps (16) and STATUS decode terms (4)               20
read data net that loses the register's data pin          1
new nets of the 22 gates, the last one the data pin's     22
tie-low nets of the four clusters used                    4
new tie-high nets for AOI stand-ins                       2
========================================================= =====

That is 49 rerouted nets, so the bound in ``signoff/dpd_eco3.toml`` is 73
(1.5 times). No cell is added, removed, resized or moved. The ECO's own
development run on the 1.2 database had already given 49 nets when this was
written, so the estimate is no independent prediction of that figure.

Gate-level change
-----------------

``eco/clipping_logic.sv`` states the patch in terms of the layout's nets:
the read data bit 3 ahead of ``u_regs.access_rdata[3]`` becomes the old one
OR'ed with a ``STATUS`` read and a non-zero count. ``tools/eco3_synth.tcl``
synthesizes it with every cell barred but the eleven gate kinds of a spare
cluster, RVT only, into 21 gates: 3 INVx1, 8 NAND2x1, 8 NOR2x1, an AOI21x1
and an OAI21x1 (``make eco3-logic``). The edit stage (``flow/eco3_edit.tcl``)
finds each net that the patch taps by query on the 1.2 database and checks
its function where it is not a register output:

=================================== ==========================================================================
Patch input                         Net of the 1.2 layout, and how it is found
=================================== ==========================================================================
count bits 3, 4 and 7 to 15         QN of ``u_regs.clipped_count[k]`` (the layout's flops drive QN only), by
                                    the register's name
count bits 0, 1, 2, 5 and 6         output of the 1.1 inverter on that QN, found as the INVx cell that loads
                                    it: bits 2, 5 and 6 because their QN nets reach M5, bits 0 and 1 because
                                    their QN nets carry the count's own carry path (R21)
STATUS read decode, four terms      the inputs A to D of the OR4 ``_75438_``, whose output ``_41311_`` is the
                                    only net within four gates of the address, valid and write registers that
                                    is low exactly on a read of 0x02 (``!(addr == 2 && !write)``, by exhaustive
                                    evaluation of its cone over the ten register outputs); the OR of the four
                                    terms is checked against it in the same way
read data bit 3                     the D net of ``u_regs.access_rdata[3]`` (``eco1_read_data_3``); the
                                    register's clock gate enable is checked to be ``access_valid``, so the
                                    decode may leave valid out
=================================== ==========================================================================

The decode's terms and the read data net are used as they stand, so the
patch needs no ``access_valid`` or ``access_write`` tap. Every tapped net
reaches M4 at most, which the edit stage checks, since a tapped net is
rerouted whole.

Spares used
-----------

The edit stage places each gate at the mean of what it connects to, takes
the free spare of its kind, or of a kind that stands in for it, that costs
the least wire, and then moves and swaps gates while that shortens the wire
(460 to 490 um by the estimate). An OAI21, OAI22, AOI21 or AOI22 stands in
for a NAND2 with its unused inputs left on the cluster's tie-low net, and an
XNOR2 with input B low for an inverter. A stand-in that needs a high input
is not used, because the spare tie-high cell's output is open in 1.2 and
the sign-off counts such a cell as added once it drives a net (the first
``frozen,goals`` run counted the two tie-high cells of the first
assignment, ``cells_added`` 2). Clusters c12 and c36, whose tie nets reach M5,
are passed over.

================= ================ =============== =====================================
Spare             Serves as        Cluster         Inputs
================= ================ =============== =====================================
spare_c40_oai22_0 NAND2, A2 B2 low c40 (88.5, 104) count bits 15, 14 (QN)
spare_c40_nand2_1 NAND2            c40             count bits 12, 13 (QN)
spare_c40_aoi21_0 NAND2, B low     c40             count bits 11, 10 (QN)
spare_c40_aoi22_0 NAND2, B1 B2 low c40             count bits 8, 9 (QN)
spare_c40_nor2_0  NOR2             c40
spare_c40_nor2_1  NOR2             c40
spare_c40_nand2_0 NAND2            c40
spare_c42_nand2_0 NAND2            c42 (93.5, 85)  count bits 3, 4 (QN)
spare_c42_nand2_1 NAND2            c42             count bit 7 (QN)
spare_c42_nor2_0  NOR2             c42             count bit 6 (inverted)
spare_c42_nor2_1  NOR2             c42             decode terms ``_41310_``, ``_41270_``
spare_c42_xnor2_0 INV, B low       c42             decode term ``net881``
spare_c42_oai21_0 OAI21            c42
spare_c42_aoi21_0 AOI21            c42             read data ``eco1_read_data_3``
spare_c42_inv_0   INV              c42             drives ``access_rdata[3]/D``
spare_c28_nor2_0  NOR2             c28 (95, 84.5)  decode term ``_41297_``
spare_c28_nor2_1  NOR2             c28             count bit 2 (inverted)
spare_c28_nand2_1 NAND2            c28
spare_c28_inv_1   INV              c28
spare_c27_nor2_0  NOR2             c27 (73.6, 84)  count bit 5 (inverted)
spare_c43_nor2_0  NOR2             c43 (83.5, 73)  count bits 1, 0 (inverted)
================= ================ =============== =====================================

The spare check (``make check-spares`` on the 1.3 DEF) lists these 21 as
used, holds the other 744 to the plan, and finds every live input of a used
gate to matter. Clusters c40 and c42 have no NAND2, NOR2 or AOI21 left, c40
no AOI22 or OAI22, c42 no OAI21 or XNOR2 and c28 no NOR2. Over the unused
spares alone, the reach left is 21.8 um (NAND2) to 23.4 um (tie-high), and
22.6 um for NOR2, against the 25 um of the plan with every spare free.

Nets and layers
---------------

The edit stage takes the wires off the 26 released nets that the change
touches (20 taps, the old read data net, the tie-low nets of c27, c28, c40,
c42 and c43) and creates the 21 gate nets. The routing stage
(``flow/eco3_route.tcl``) gives every other routed net, 47,023 of them, a
copy of its wire as special wiring for this step alone, so that the router
treats it as fixed, routes the 47 touched nets on M2 and M3 alone, and takes
the copies off again. The detailed router's passes went from 16 violations
to 0 at the sixth. Its count at the end of that run (402,842 cut shorts)
sets each held copy's vias against the net's own, and is not used: its
check on the whole die after the copies are taken off finds 0 violations.
M2 runs one way only, so two layers are the fewest that route the change,
and M4 and above were left out to keep their masks unchanged. The router
changed no other net.

The finish stage compares every net's wire with 1.2: 47 nets differ, 26
released and 21 new. Against the estimate's 49, the final patch has one gate
fewer, uses five clusters' tie-low nets instead of four, and needs no
tie-high net. ``scripts/gds_diff.py`` compares the 1.2 and 1.3 GDS:
the same 329,726 cells in the same places, and the wiring differs on

====== ============================================ ===================
Layer  Wiring that differs                          Mask that differs
====== ============================================ ===================
M1     via pads of VIA12, inside the cells' pins    none
V1     new and removed VIA12 cuts                   yes
M2     new and removed wires                        yes
V2     new and removed VIA23 cuts                   yes
M3     new and removed wires                        yes
V3     removed VIA34 cuts of touched nets           yes
M4     removed wires of touched nets                yes
====== ============================================ ===================

V4, M5, V5, M6, V6 and M7 are unchanged, and so is every base layer. M4 and
V3 change only where a touched net's released wire ran on them (17 of the 47
nets). The sign-off's ``[frozen]`` table holds V4 to M7 as ``layers``; it
counts a VIA12 as a shape on M1 as well, so M1 cannot be held there although
its mask is unchanged (the first ``frozen`` run, with M1 held, failed on 44
VIA12). A scratch configuration that also held M3 failed on 44 changes
(``fail layer/M3: 44 changes: _41270_ (VIA23 new at 93.357 84.699) ...``),
which confirms that the key compares the listed layers.

Timing
------

``scripts/patch_timing.tcl`` (``make check-patch-timing``) times, in
OpenSTA on the sign-off's SPEF of each layout and with the sign-off's
constraints and propagated clocks, the worst path through each used spare
and through each released net that the change taps, at SS for setup and at
FF for hold, in both modes, and the worst path into the count's and the read
data's registers. The 1.2 run times the same nets on the 1.2 layout. The
figures below are from ``make check-patch-timing`` in the release run
``release-1.3``, on the SPEF of its sign-offs of ``dpd_eco3`` and
``dpd_eco2``; the sign-off's timing of the whole block found setup +43.8 ps
and hold +11.6 ps in both.

=============================================== ========== ========== =========================================
Path, func mode                                 1.2 (ps)   1.3 (ps)   Endpoint
=============================================== ========== ========== =========================================
SS, through the used spares (new)               --         +96.4      ``u_regs.access_rdata[3]/D``
SS, through ``eco1_read_data_3``                +161.9     +96.4      ``u_regs.access_rdata[3]/D``
SS, into the count's registers                  +79.5      +76.9      ``u_regs.clipped_count[14]/D``
SS, through ``eco1_004_`` (count bit 3 QN)      +142.9     +113.8     ``u_regs.clipped_count[14]/D``
SS, through ``eco1_005_`` (count bit 4 QN)      +139.6     +114.1     ``u_regs.clipped_count[14]/D``
SS, through decode term ``_41310_``             +223.2     +143.3     ``u_regs.access_rdata[3]/D``
SS, through decode term ``net881``              +177.1     +145.4     ``u_regs.access_rdata[3]/D``
FF hold, through the used spares (new)          --         +84.2      ``u_regs.access_rdata[3]/D``
FF hold, through the tapped nets, worst         +24.8      +32.6      scan inputs of the count's neighbours
FF hold, into the count's registers             +50.8      +51.1      ``u_regs.clipped_count[1]/D``
=============================================== ========== ========== =========================================

In ``scan_shift`` the scan enable deselects every data pin that the patch
reaches, so no path through the used spares is timed there, and the shift
paths through the tapped nets keep 9.2 ns of setup and 24.8 ps (1.2) and
32.6 ps (1.3) of hold. The new path is the read mux of 1.2 with two spare
gates behind it: ``access_rdata[3]`` loses 65.4 ps of its 161.9 ps and keeps
96.4 ps, near the 100 ps of the spare plan's rule (R14), at the nearest
clusters (c42, 10.6 um from the register). The count's carry path, 79.5 ps
in 1.2 and named in the review (R21), keeps 76.9 ps, since bits 0 and 1 are
taken after their inverters; the 2.6 ps it loses come from the rerouted
inverter outputs of those bits. Every other path through a tapped net keeps
more than 110 ps, and hold improves wherever a tapped net gained load. No
other slack of the block moved: the sign-off's worst setup and hold paths
and figures are those of 1.2.

Sign-off
--------

``dpd_eco3`` ended SIGNOFF PASS in its ``--record`` run (30 checks) and
with the release bars in ``release-1.3`` (31 checks, ``runs/release-1.3.rst``).
From the release run's report::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        14 of 14 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults

The ``[frozen]`` table keeps ports, pins, pin order, outline, base layers,
placement and clock tree, holds V4, M5, V5, M6, V6 and M7, and needs no
``except``. The 1.3 netlist differs from the 1.2 one in the connections of
the 21 spares, so ``netlist`` is not kept; ``equiv`` proves it against the
synthesis of the 1.3 RTL, and ``rtl`` against the RTL.

========================================= ========================= =========================
Figure                                    1.2 (``dpd_eco2``)        1.3 (``dpd_eco3``)
========================================= ========================= =========================
setup slack, func, SS                     +43.8 ps                  +43.8 ps
hold slack, func and scan_shift, FF       +11.6 ps                  +11.6 ps
setup slack, scan_shift, SS               +2,370.4 ps               +2,370.3 ps
clock latency, skew, pin slew             248.1 ps, 14.9 ps, 32.7   248.1 ps, 15.2 ps, 32.9
                                          ps                        ps
port-register skew                        5.41 ps                   5.42 ps
static drop (estimate)                    2.37%, 16.6 mV            2.37%, 16.6 mV
power in the workload (estimate)          77.0588 mW                77.0593 mW
leakage in the workload, TT (estimate)    1.43224 mW                1.43224 mW
placed cells, cell area                   45,449, 6,821 um²         45,449, 6,821 um²
wire, vias, router violations             204,015 um, 403,454, 0    204,369 um, 403,777, 0
synthesized cells, registers              41,014, 6,720             40,615, 6,720
coverage, lines and branches              98.8%, 97.6%              98.8%, 97.6%
mutants caught, all and control           28 of 30, 18 of 20        28 of 30, 18 of 20
DRC markers beyond a stock block's        0                         0
cells added, removed, resized, moved      765, 0, 0, 0              0, 0, 0, 0
nets rerouted                             87                        47
========================================= ========================= =========================

The 47 rerouted nets are those the ECO touched, within the bound of 73. The
new wire is 354 um with 323 vias. The clock pin slew (+0.25 ps) and the skew
(+0.27 ps) are the only clock figures that moved, although no clock net was
touched. Both come from the coupling of new wires to clock nets (Clock slew
and skew, below). The synthesized cell count is that of the 1.3 RTL's own
synthesis, the equivalence reference.

Clock slew and skew
-------------------

The ECO left the clock nets' wiring as it was. Each of the 442 nets marked
``USE CLOCK`` has the same text in the 1.2 and 1.3 ``final.def``, the special
nets and components are unchanged, and in the sign-off's SPEF every clock net
keeps its connections and its resistance. What moved is capacitance. The new
M2 and M3 wires of the touched nets run on tracks next to clock wires, the
extractor gives the clock nets coupling to them, and the timer counts that
coupling as load. 33 clock nets changed, by +1.9 fF in all (of 1,358 fF), and
each lies within 0.14 um of a touched net's wire. Extracting each layout again
(``signoff run ... --only parasitics,clocks`` on the rebuilt ``final.def``)
gave the same SPEF as the earlier whole sign-off run, apart from its date
line, and the same clock figures, so the change is no extraction noise.

The pins that set both figures are the same in 1.2 and 1.3.
``u_regs.clipped_count[4]`` has the highest clock pin slew (TT) and the latest
arrival (SS), and ``u_cap.fb_write`` the earliest arrival, which moved by
0.002 ps::

    1.2  slew/func/TT  32.681 ps (at most 60), u_regs.clipped_count[4]$_SDFFE_PP0P_/CLK
    1.3  slew/func/TT  32.928 ps (at most 60), u_regs.clipped_count[4]$_SDFFE_PP0P_/CLK

    skew, SS   1.2  256.970 - 242.044 = 14.926 ps
               1.3  257.238 - 242.046 = 15.192 ps

That register's leaf net and three nets above it in the tree gained
capacitance. The neighbours are count taps that now run to cluster c40
(``eco1_009_``, ``eco1_014_`` and ``eco1_015_`` are the QN nets of bits 8, 13
and 14) and the new net ``eco3_09_`` from ``spare_c40_nand2_0`` to
``spare_c42_oai21_0``. M3 tracks are 36 nm apart.

=========================== ======== ======== ======== ==================================================
Clock net                   1.2 (fF) 1.3 (fF) Change   Main new neighbour
=========================== ======== ======== ======== ==================================================
``clknet_leaf_10_core_clk`` 6.829    7.012    +0.183   ``eco3_09_`` +0.139 fF (M3, next track, 1.48 um),
                                                       ``eco1_009_`` +0.093 fF (M3, next track, 0.98 um),
                                                       ``eco1_015_`` +0.057 fF (M3, next track, 0.85 um,
                                                       two tracks away in 1.2)
``clknet_3_1_0_core_clk``   0.155    0.199    +0.044   ``eco1_014_`` +0.063 fF (M3, next track, 0.67 um)
``clknet_4_1_0_core_clk``   3.345    3.361    +0.016   ground capacitance, where nine new M3 wires cross
                                                       under its M4 wire
``clknet_2_0_0_core_clk``   0.720    0.728    +0.008   ground capacitance, where seven of them cross
                                                       under its M4 wire
=========================== ======== ======== ======== ==================================================

OpenSTA on the sign-off's SPEF, with the functional constraints, splits the
change along the launch clock path of ``u_regs.clipped_count[4]``. At SS, with
the late derate of 1.05, the arrival at the pin grows by 0.283 ps, of which
0.104 ps comes from the tree above the leaf buffer and 0.179 ps from the leaf
net's own load. At TT the input slew of ``clkbuf_leaf_10_core_clk`` is the
same (11.494 and 11.496 ps), and the leaf net alone raises the slew:

==================================================== ========== ==========
Launch clock path, ``u_regs.clipped_count[4]/CLK``   1.2        1.3
==================================================== ========== ==========
load of ``clkbuf_leaf_10_core_clk``, SS              22.491 fF  22.674 fF
arrival at ``clkbuf_leaf_10_core_clk/A``, SS         231.130 ps 231.234 ps
arrival at the clock pin, SS                         276.603 ps 276.886 ps
slew at ``clkbuf_leaf_10_core_clk/Y``, TT            30.783 ps  30.991 ps
slew at the clock pin, TT                            32.681 ps  32.928 ps
==================================================== ========== ==========

The largest shift of a sink is elsewhere. The 14 ``u_xing.access_wdata``
registers behind ``clockgate$_11`` arrive 0.74 ps later at SS, because their
gated clock net ``_07206_`` gained 0.48 fF, mostly as coupling to the QN nets
of count bits 9, 12 and 13. They still arrive about 5 ps before ``u_regs.clipped_count[4]``, so they do not
set the skew. The sign-off's latency is computed in its own way and grew by
0.268 ps against the 0.283 ps above. The split between leaf and tree is taken
from OpenSTA and was not checked against the sign-off's figure.

DRC of the changed windows
--------------------------

Each DRC run checks 45 of the die's 221 windows. The pieces that differ
between the 1.2 and 1.3 GDS (``scripts/gds_diff.py --regions``, 1,975 pieces
on M1 to M4 and V1 to V3, the used spares' pins among them) lie in 11
windows. The ``--record`` run's draw and eight further draws (``--only drc``
with seeds 201 to 208, on the same layout, counted by
``scripts/drc_windows.py --boxes``) reached all 11, and 140 windows in all,
each run with no marker beyond a stock block's (19,219 to 21,012 stock
markers a draw). After three draws, the windows at x 79.8 to 89.7 um, y 65.9
to 75.3 um (cluster c43), x 69.8 to 79.8 um, y 75.3 to 84.7 um (c27) and
x 79.8 to 89.7 um, y 94.1 to 103.5 um (the count's registers) had not been
reached; the next six reached them. The seven windows of 1.2 spares that no
1.2 draw reached (``runs/eco2.rst``) hold no change of 1.3 and were not
drawn again on purpose.
