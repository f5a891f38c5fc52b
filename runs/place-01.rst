place-01: first placement of the full RTL
=========================================

``make place`` at commit 5be92c4 takes the synthesized netlist through the
floorplan, the grid, taps, the swap to scan flops, global placement, chain
stitching and repair in 48 s on 6 threads.

======================== ===================================
Figure                   Value
======================== ===================================
core                     164.916 x 117.720 um (1.40:1)
die                      169.236 x 122.040 um
utilization, floorplan   52.03%
placed instances         44,768 (41,650 cells, 3,107 taps, 11 SRAMs)
scan chains              7 of about 931 flops on core_clk, 1 of 178 on ring_clk
worst setup slack        +35.7 ps, TNS 0, ideal clocks
======================== ===================================

The closest endpoints, all met:

======= ============================================== ==============================================
Slack   Path                                           Cause
======= ============================================== ==============================================
+35.7   ``u_solve.pivot_value`` to ``pivot_fail``      pivot compare in one cycle, 22 levels
+42.4   ``u_act.stage1_q`` to ``stage2_square_*``      I² and Q² partial products and carry-save
+42.5   ``u_solve.multiply_b`` to multiplier stage 1   Booth rows and reduction of the 25x25 product
+42.6   ``u_solve.add_x`` to adder stage 1             FP add alignment
+46.1   ``u_corr.clear`` to lane accumulators          fan-out of the clear
======= ============================================== ==============================================

A clock-tree trial outside the flow, with no repair after it, gave 255 to
270 ps of insertion, 14.7 ps of skew and +4 ps on ``u_act.stage2_square_*``.
These two paths are the first to pipeline if routing costs more. Hold was
not repaired at placement, and nothing was routed.
