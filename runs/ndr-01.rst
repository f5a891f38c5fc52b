ndr-01: clock trunks at double spacing
======================================

The clock trees of ``core_clk`` (909 ps) and ``ring_clk`` (10 ns) had been
routed on the default rule since the first routed layout, whose tree rule
the sign-off could not read (``route-01``, run 1). This run finds why, gives
the trunk nets a double-spacing rule again and carries it to the final DEF.

Cause
-----

The sign-off reads the DEF with the kit's nine-layer technology LEF. Its DEF
reader wants a non-default rule to name every routing layer of that LEF, and
a rule made in the flow can name only M1 to M7, the layers of the derived
stack. A small routed DEF (the ``ring_clk`` tree and its registers, 19 trunk
nets on the rule) showed it in the export step of
``signoff run ... --only routing``::

    [WARNING ODB-0387] error: Non-default rule (clock_trunk) has no rule for layer M8.
    [WARNING ODB-0387] error: Non-default rule (clock_trunk) has no rule for layer M9.
    [ERROR ODB-0421] DEF parser returns an error!

With two more lines in the same rule (M8 and M9 at their default width of
40 and spacing of 80) the routing check read the DEF and passed, with the note
"nets with a non-default rule were held to the LEF's spacing, not to that
rule's". That nine-layer form is refused in turn by every reader that takes
the seven-layer LEF (the layout picture and the project's own checks)::

    [WARNING ODB-0115] error: Cannot find layer M8
    [ERROR ODB-0421] DEF parser returns an error!

No rule form is read by both stacks, and the sign-off does not judge the
rule's spacing even where it can read the rule.

Fix
---

The tree is still built without a rule of its own, because the builder's
levels take in leaf nets too. Once the SRAMs hang on the tree, every clock
net that drives a clock buffer or gate (90 nets, 29 of them into clock
gates) gets the rule ``clock_trunk`` of default width and double spacing on
every layer.
The 321 leaf nets into registers and the 11 SRAM clock nets keep the default
rule. Global routing, detailed routing and the ECO stage route the trunks on
the rule, and ``final.odb`` keeps it. The final stage writes the DEF without
the rule section, the nets' rule and the tapers. Because the rule keeps every
width, the wires are unchanged (the stage stops if a rule ever widens a
layer). A small DEF stripped in this way passed the routing check with the
same wire length as the nine-layer form (2,816.8 um).

Results
-------

Before is the current flow on the default rule, run again from the same
placement, and after is the trunk rule. Both used 4 threads. The tree stage
is the same in both, since its estimates do not see a routing rule: latency
248.5 to 262.4 ps for ``core_clk``, 13.9 ps of tree skew, setup +33.3 ps and
hold +10.1 ps. The clock skew lines count the root gates' clock pins, which
the tree reaches up to 171 ps before its last register, so they are larger
than the spread of the registers. The slowest clock edge is at an SRAM pin.

At global route, where the rule was judged::

    clock: 90 trunk nets at double spacing
    clock: core_clk ss mean 267.6 ps, 89 port registers, worst 3.9 ps off (u_cap.fb_q[2]$_DFF_P_/CLK)
    clock: core_clk ff mean 157.0 ps, 89 port registers, worst 6.6 ps off (u_act.tx_out_valid$_DFF_P_/CLK)
    clock: slowest register clock edge 65.1 ps at u_corr_mem.u_macro/clk
    worst slack max 27.32
    worst slack min 11.41

=============================================== ===================== =====================
Figure                                          Default rule          Trunk rule
=============================================== ===================== =====================
*Global route*
Overflow of the last pass's first routes        1,402 tracks, 691     1,573 tracks, 753
                                                edges                 edges
Overflow before the extra iterations            2 tracks, 2 edges     2 tracks, 2 edges
Overflow in the final congestion report         0                     0
Fullest gcell area                              78%                   84%
Wire length                                     284,491 um            284,889 um
Setup at SS, hold at FF after repair            +29.9 ps, +11.6 ps    +27.3 ps, +11.4 ps
``core_clk`` mean arrival, SS and FF            266.6 ps, 155.5 ps    267.6 ps, 157.0 ps
Port registers off the mean, SS and FF          4.7 ps, 5.2 ps        3.9 ps, 6.6 ps
Slowest clock edge at a clock pin               64.8 ps               65.1 ps
Clock skew, ``core_clk`` and ``ring_clk``       196.5 ps, 76.5 ps     198.2 ps, 76.3 ps
*Detailed route, extracted*
Wire length, router violations                  202,505 um, 0         202,781 um, 0
Setup at SS, hold at FF                         +36.9 ps, +9.5 ps     +33.5 ps, +10.4 ps
``core_clk`` mean arrival, SS and FF            246.0 ps, 142.4 ps    246.4 ps, 142.6 ps
Register arrival spread of ``core_clk``, SS     48.1 ps               48.9 ps
Clock skew, ``core_clk`` and ``ring_clk``       184.8 ps, 75.6 ps     184.2 ps, 75.8 ps
Slowest clock edge at a clock pin               64.1 ps               64.1 ps
Trunk wire and its wire capacitance at SS       3,279 um, 381.6 fF    3,300 um, 377.7 fF
Other nets' parallel run within double spacing  53.1 um (35.9 on      3.4 um (none on
of a trunk                                      M4 to M7)             M4 to M7)
*After the ECO stage*
Repair                                          342 cells for hold,   none needed
                                                83 nets rerouted
Setup at SS, hold at FF                         +36.9 ps, +13.4 ps    +33.5 ps, +10.4 ps
*Sign-off, slack and clocks groups*
Setup at SS, hold at FF                         +43.0 ps, +13.4 ps    +39.8 ps, +10.3 ps
``core_clk`` arrival at SS, clock skew          248.1 ps, 15.0 ps     248.3 ps, 13.8 ps
Port skew, clock slew at TT                     5.7 ps, 24.8 ps       5.8 ps, 24.8 ps
=============================================== ===================== =====================

The rule adds no overflow and holds setup and hold at their margins, so it
is kept. It costs 0.1% of global-route wire and about 1 ps of estimated
latency, and gains little that the figures show: on this block, at 14% of
the routing resource in use, only 1.6% of the trunk wire had a neighbour
within double spacing on the default rule. What it buys is a tree whose
trunks stay clear of other wires as the block fills and as ECOs route
beside them. The other-net parallel run was measured from the routed DEFs
over same-direction segments of the same layer. What remains on M2 and M3
lies at the pins, where the router tapers to the default rule.

On the final DEF, ``signoff run signoff/dpd.toml --only
routing,layout,slack,clocks`` passed placement, slack, grid, routing,
macros, clocks, power and IR (antenna not applicable), with 202,781 um of
wire, zero router violations, 76.9 mW and 2.37% static drop. The GDS merge
and the layout picture read the same DEF.

The five worst setup paths at SS and hold paths at FF of that run
(``scripts/worst_paths.py`` on its timing reports) show no path through the
trees that the rule moved. Setup is held by the basis unit's fourth-power
reduction and the lanes' and actuator's products, hold by scan paths from QN
straight to SI.

=============================================== ==================================================== ========== ============================================================
Start point                                     End point                                            Slack (ps) Dominated by
=============================================== ==================================================== ========== ============================================================
u_basis.mag2_pipe[2][12]                        u_basis.fourth_sum_q[31]                             +39.8      15 cells (732 ps), largest FAx1 126 ps, clock skew -7 ps
u_basis.mag2_pipe[2][12]                        u_basis.fourth_carry_q[32]                           +40.2      14 cells (731 ps), largest FAx1 126 ps, clock skew -8 ps
u_corr.g_lane[0].u_lane.b_difference[7]         u_corr.g_lane[0].u_lane.product_sum_q[1][15]         +43.5      15 cells (703 ps), largest FAx1 88 ps, clock skew -8 ps
u_act.stage5_digits[74]                         u_act.stage6_rows_i[77]                              +44.6      17 cells (689 ps), largest XNOR2x2 83 ps, clock skew -1 ps
u_act.stage5_digits[93]                         u_act.stage6_rows_i[100]                             +45.7      18 cells (692 ps), largest XNOR2x2 68 ps, clock skew -14 ps
u_solve.u_multiply.s2_product[16]               u_solve.u_multiply.s1_sum[23]                        +10.3      scan path, QN straight to SI, clock skew +11 ps
u_regs.update_command                           u_regs.coefficients[421]                             +10.6      scan path, QN straight to SI, clock skew +13 ps
u_solve.pivot_value[30]                         u_solve.u_recip.exponent[7]                          +12.0      scan path, QN straight to SI, clock skew +9 ps
u_solve.pivot_value[28]                         u_solve.half_value[1]                                +12.4      scan path, QN straight to SI, clock skew +6 ps
u_act.stage2_bypass                             u_basis.product_carry_q[3][11]                       +12.4      scan path, QN straight to SI, clock skew +11 ps
=============================================== ==================================================== ========== ============================================================

The first five rows are setup at SS and the last five hold at FF. Register
names drop their ``$_DFF_P_`` suffixes, and the clock skew is the capture
clock's arrival less the launch clock's, after pessimism removal.

Unchecked
---------

The sign-off holds the trunks to the LEF's spacing only, so the double
spacing is checked by the router in the flow and by the measurement above,
not at sign-off. The final DEF does not state the rule: a reroute that
starts from it, rather than from ``final.odb``, routes the trunks on the
default rule. The placement and global-route estimates price clock wires by
layer alone and do not credit the spacing, and crosstalk was not analysed.
The setup slack at route is 3.4 ps lower with the rule, which comes from
repair taking other paths rather than from the tree, whose arrivals moved by
under 1 ps. The function, logic and deck groups and the project's own checks
were not run.
