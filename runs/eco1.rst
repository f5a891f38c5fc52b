eco1: the functional ECO of release 1.1 on the released layout
==============================================================

Release 1.1 adds the clip flag beside stages 8 and 9 of the actuator and the
CLIPPED count at address 0x0A of the register file. The ECO adds this logic
to the routed 1.0 database (``build/flow/final.odb``) without moving a
released cell. The patch is synthesized alone from ``eco/clipped_logic.sv``
(``make eco1-logic``), and ``flow/eco1.tcl`` adds it to a copy of the
database in four steps (``make eco1``): the netlist edit, placement with
clocks, scan and repair, incremental routing, and the final files.

Estimate before the first run
-----------------------------

The figures below were written before ``flow/eco1.tcl`` first ran on the
database. The sign-off bounds each at 1.5 times its value.

=============================== ========= ==========================================================
Figure                          Estimate  Derivation
=============================== ========= ==========================================================
Cells added, patch logic        226       Synthesis of the patch: 244 cells, of which 18 registers.
Cells added, scan registers     18        The 18 registers of the patch, mapped to ``DFFHQNx1`` and
                                          swapped to ``SDFHx1``. They replace the plain flops, so the
                                          patch adds 244 cells in all.
Cells added, repair             40        About 10 buffers from design repair, on the 45 um from
                                          ``tx_out_clip`` to the register file and on the prefix
                                          tree's inputs, which spread over 40 um. About 30 hold
                                          buffers: one or two on each of the 18 new scan links
                                          (QN to the next SI, between neighbours) and a few on short
                                          functional paths such as ``stage8_clip`` to
                                          ``tx_out_clip``.
Cells added, new fill           200       One filler fragment at most on each side of the 284 new
                                          cells, where a cell leaves part of a two-site filler free.
Cells added, total              484       244 + 40 + 200
Cells removed (fill only)       1,300     The new cells span about 2,210 sites (2,010 for the patch
                                          with ``SDFHx1`` at 25 sites, 200 for the repair). The
                                          fill averages two sites a cell, so about 1,100 fill cells
                                          lie wholly under them and some 200 more partly.
Cells resized                   0         Every released cell is set dont_touch during repair. Patch
                                          cells that repair resizes count as added.
Nets rerouted, new              290       About 250 nets of the patch (235 inner nets and 17 new data
                                          nets of the read registers) and 40 from repair.
Nets rerouted, pins changed     180       132 register outputs that the patch reads (120 of
                                          ``stage7_pair_i/q``, ``stage7_bypass``, ``tx_out_valid``,
                                          ``access_valid``, ``access_write`` and 8 of
                                          ``access_addr``), the 17 old data nets, the reset net,
                                          about 4 clock leaves, about 6 ``scan_en`` nets and 18 scan
                                          links that now end at a new register.
Nets rerouted, neighbours       150       The 120 ``stage7_pair`` outputs lie in the densest part of
                                          the actuator, so the router is expected to move about one
                                          neighbour for each three nets it routes there.
Nets rerouted, total            620       290 + 180 + 150, or 330 of the released nets
=============================== ========= ==========================================================

Netlist patch
-------------

The patch module ``dpd_clipped_logic`` reads the QN nets of the released
registers, the old data nets of ``access_rdata[15:0]`` and
``access_unmapped``, the synchronized reset and two clock leaves. Its outputs
are the new data nets of those 17 registers. The carry into bit 25 of each
30-bit sum comes from a parallel prefix over bits 24:0, and both carries are
tried on bits 29:25, so the late carry only selects. Synthesis gives 244
cells (226 gates and 18 registers) with 98 ps of slack by its own estimate.

The edit checks that the 17 read registers load only through clock gates
whose enable is ``access_valid``, since the new data is the old data ORed
with the count under a read of 0x0A. It also checks that each new register
name stands in the 1.1 netlist. The equivalence check (``tools/equivalence.sh``
on ``final.v`` without fill, against the RTL with ``eco/clipped.patch``
applied and the hints of the 1.1 synthesis) answered EQUIVALENT in 23 s. The
released 1.0 netlist against the same RTL answered NOT-EQUIVALENT, as it
must.

Result
------

=============================== ========= ======== ================================================
Figure                          Estimate  Result   Where
=============================== ========= ======== ================================================
Cells added, patch              244       244      93 cells in the register file, x 83.8 to 92.3 um,
                                                   y 91.5 to 99.6 um; 133 between the stage 7
                                                   registers and ``tx_out_valid``, x 4.9 to 63.2 um,
                                                   y 10.5 to 86.7 um
Cells added, repair             40        12       hold buffers (10 ``BUFx2``, 2 ``BUFx4``), 8 in
                                                   the register file and 4 beside the clip flags
Cells added, new fill           200       105      ``ECO1_FILL_*``, in the gaps beside new cells
Cells removed (fill only)       1,300     1,110    under the new cells
Cells resized                   0         0
Released cells moved            0         0
Nets rerouted                   620       441      262 new nets and 179 released ones; 425 nets
                                                   had changed pins and 16 neighbours were moved
=============================== ========= ======== ================================================

The sign-off's frozen check counted 256 cells added, 0 removed, 0 resized,
0 moved and 442 nets rerouted; it leaves fill out of the cell counts.

The registers are placed as follows, each on the nearest leaf that drives
only register clock pins, and on the nearest ``scan_en`` net.

================================ ================ =========================== ======== =====================
Register                         Place (um)       Clock leaf                  scan_en  Chain, position
================================ ================ =========================== ======== =====================
``u_act.stage8_clip``            (56.48, 66.69)   ``clknet_leaf_24__07195_``  net2402  3, 405
``u_act.tx_out_clip``            (59.08, 78.03)   ``clknet_leaf_30__07195_``  net2431  4, 313
``u_regs.clipped_count[15:0]``   (85.7 to 90.8,   ``clknet_leaf_10_core_clk`` net2455  5, 561 to 584
                                 93.9 to 98.0)
================================ ================ =========================== ======== =====================

Each register was stitched ahead of the nearest flop of a core_clk chain.
The chains now hold 930, 931, 931, 932, 932, 947, 931 and 178 flops (chain 7
on ring_clk is unchanged). Chain 5 is 16 flops longer than the others.

Note that the first placement run hooked the count on
``clknet_leaf_3_core_clk``, the nearest net of that name, but that net only
clocks the store gate ``u_regs.u_gate_store``. Leaves that feed clock gates
or buffers are now left out, so the count went to ``clknet_leaf_10_core_clk``,
which then holds 35 registers. The same run read the constraints without
``::clock_tree_built`` and saw port and scan paths fail by up to 175 ps that
the released layout meets; the step now sets it as the flow's stages do.

Timing
------

Repair ran on the release's parasitics for the 46,581 untouched nets and on
placement estimates for the 161 touched ones, with every released cell and
untouched net set dont_touch. It added the 12 hold buffers and no setup
change. The figures after routing are from the place-and-route tool's own
extraction, as in the flow's final reports.

========================================= ============ ============
Measure                                   Setup, SS    Hold, FF
========================================= ============ ============
Worst through the patch, after routing    +66.3 ps     +23.9 ps
Worst overall, after routing              +34.8 ps     +11.4 ps
Worst overall, 1.0 with the same tools    +36.9 ps     +10.5 ps
Worst overall at sign-off (slack check)   +43.8 ps     +11.6 ps
========================================= ============ ============

The worst setup path through the patch runs from ``clipped_count[1]``
through the saturation test and the increment to ``clipped_count[14]``
(1,074 ps arrival against 1,140 ps required). The clip flag itself has
72.7 ps at ``stage8_clip/D``, beside 66 ps on stage 8's own adder. The worst
hold path through the patch is the new scan link from ``tx_out_clip`` to
``u_basis.product_carry_q[0][12]/SI``.

Routing and run time
--------------------

The router took the wires off 151 released nets, routed 425 nets with changed
pins and ended with 0 violations after three iterations (59, 7, 1, 0). The
sign-off's routing, slack and electrical checks passed, and its frozen check
passed with the 18 new registers listed as the expected clock-tree change.

===================== ==========
Step                  Wall time
===================== ==========
Netlist edit          4 s
Placement and repair  27 s
Routing and fill      14 s
Final files and GDS   37 s
===================== ==========

Sign-off and reproduction
-------------------------

The ECO starts from ``build/flow/final.odb`` of the 1.0 flow, which a clean
clone rebuilds with the same checksums as ``release-1.0`` (``final.odb``
sha256 b635ad95..., ``final.def`` 2d64cbda...). The sign-off's database
reader refuses the router's ``.odb`` (schema 0.139 against 0.129), so the
``[frozen]`` start of ``signoff/dpd_eco1.toml`` is that ``final.def``, which
the finish stage writes from the same database. The ECO is deterministic:
runs at 6 and at 8 threads and the release run gave the same ``final.def``
(sha256 8e49bb82...).

The whole sign-off of ``dpd_eco1`` with ``--record``, on the layout and
sources of commit dddf1e2 (the bench notes of the patch aside), ended
SIGNOFF PASS with 30 checks passed: frozen (7 of 7, with the 18 new
registers as the only clock-tree change), equiv, rtl, slack, drc, lvs, power,
ir, mutants (30 of 30 and 20 of 20, 28 and 18 by the bench of the design
alone), goals (cells moved 0, added 256 against a bound of 426, removed 0,
resized 0, nets rerouted 442 against 930) and the rest. ``release-1.1``
repeated it from a clean clone with ``--release``.

The sign-off figures of the two levels, from ``release-1.1``:

========================================= ======================== ========================
Figure                                    1.0                      1.1
========================================= ======================== ========================
setup slack, func, SS                     +43.8 ps                 +43.8 ps
hold slack, both modes, FF                +10.2 ps                 +11.6 ps
setup slack, scan_shift, SS               +2,370 ps                +2,370 ps
clock skew, pin slew                      14.2 ps, 26.5 ps         14.9 ps, 32.7 ps
placed cells, cell area                   44,383, 6,687 um²        44,639, 6,718 um²
wire, vias, router violations             202,109 um, 397,305, 0   203,480 um, 400,225, 0
power in the workload (estimate)          77.01 mW                 77.06 mW
static drop (estimate)                    2.37%                    2.37%
idle power (own check)                    3.67%                    3.88%
registers, scan flops                     6,702, 6,694             6,720, 6,712
========================================= ======================== ========================

The clock trunks keep their double-spacing rule: 113 nets carry it in the
released database and in the 1.1 database (the release record of 1.0 did not
give this count, and ``ndr-01`` gave 90 for an earlier layout).

Open items
----------

The placement pulls ``stage8_clip`` 25 um from the stage 8 registers, toward
``tx_out_clip``, since its nets pull it there; its slack is 72.7 ps. Chain 5
is 16 flops longer than the other core chains, which lengthens a full scan
load by 16 cycles. The new cells lie in 16 of the die's 221 DRC windows;
fifteen draws reached 15 of them with no marker beyond a stock block's, and one
was reached by none (``release-1.1``).
