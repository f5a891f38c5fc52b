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
