Release 1.3 clip flag in metal (eco3)
=====================================

Estimate
--------

The estimate was written from the patch netlist before the first sign-off run
of ``dpd_eco3``. The patch's synthesis maps ``STATUS.clipping`` onto 22 gates
of the spare kinds (4 INVx1, 9 NAND2x1, 7 NOR2x1, an AOI21x1 and an OAI21x1),
which fit in four clusters near the register file. The ECO then touches:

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
