route-01: first clock trees, routing and sign-off of the layout
===============================================================

The first pass beyond placement built the trees, routed with M7 on top,
merged the GDS and ran the sign-off's timing and layout groups
(``signoff run signoff/dpd.toml --only timing,layout``) five times. Each
run's cause and fix follows.

==== ========= ======== ============================= ==================================================
Run  Setup SS  Hold FF  Result                        Cause and fix
==== ========= ======== ============================= ==================================================
1    --        --       every check ERROR             The sign-off reads the DEF with the kit's
                                                      nine-layer LEF, which refused the tree's non-default
                                                      rule defined for M1 to M7 only. The tree is now
                                                      built with no non-default rule.
2    +45.9 ps  +8.4 ps  electrical FAIL, power ERROR  Thirteen input ports met logic with no buffer
                                                      (``core_rst_n``, ``ring_in_data`` and others).
                                                      Placement now buffers every port.
3    +46.7 ps  +9.6 ps  14 checks pass                Hold was under the flow's 10 ps margin. The ECO
                                                      stage on this run's parasitics added 566 hold
                                                      buffers with 157 nets rerouted and no violation.
4    +46.9 ps  +12.8 ps 14 checks pass                The ECO on the sign-off's own parasitics.
5    +46.9 ps  +10.8 ps 14 checks pass                The global-route hold margin was raised to 12 ps,
                                                      so a clean build meets the margin with no ECO.
==== ========= ======== ============================= ==================================================

Run 5 figures, from the sign-off's report: die 169.24 x 122.04 um
(20,654 um²), 44,161 placed cells, 54.1% utilization, core_clk mean arrival
237 ps at SS with 21.3 ps skew and 4.8 ps of port-register skew, clock-pin
slew 27.4 ps at TT, zero router violations, 207,660 um of wire, static drop
2.39% (estimate, from the stated SRAM powers and the typical-only SRAM
views). The flow's own stage figures:

============ ================ =========== =================== ===================
Stage        Setup WNS / TNS  Worst hold  Instances, no fill  Area, utilization
============ ================ =========== =================== ===================
placement    +40.5 / 0 ps     --          45,313              10,258 um², 53%
tree         +26.6 / 0 ps     +10.0 ps    46,758              10,469 um², 54%
global route +28.8 / 0 ps     +11.8 ps    47,279              10,510 um², 54%
route        +41.5 / 0 ps     +11.3 ps    47,279              10,510 um², 54%
============ ================ =========== =================== ===================

Before repair the tree left hold at -48 ps. The global route's first pass
had 998 overflowing tracks and ended with none. The routing used M2 to M7,
with nothing above. The function, logic and deck groups were not run here.
The SRAM cells are empty in the GDS, since the kit ships no GDS for them, so
DRC and LVS over the macros see only their abstracts.
