census-01: the router's timer against the sign-off timer, cell by cell
======================================================================

Release 3.0 bars the ``OA33x``, ``AO33x``, ``OA331``, ``OA332``, ``AO331``
and ``AO332`` cells, because the router's timer and OpenSTA timed them up to
20 ps apart on the worst paths of the first 3.0 layout (record fast-02).
That difference was put down to the two timers picking different arcs among
the many ``when`` conditions of these cells. This census times every
combinational cell of the RVT, LVT and SLVT libraries in both timers, and
finds another cause: the router's timer adds a delay of its own where two or
more inputs of a gate carry one signal.

``make census`` (commit 7476e75, 24 min on two cores) writes a netlist from the platform's SS
Liberty with 501 cells (TIEHI and TIELO, which have no input, are left
out), each in three layouts: every input on a port of its own (501
instances), each pair of inputs joined on one port (3,594), and all inputs
joined (318 cells with three or more inputs). Every input sees 30 ps of
transition and every output 3 fF. The same script of OpenROAD commands
times each arc from input port to output port for the four edge pairs,
23,016 edge pairs in all, and lists each pin pair's conditional arcs with
``report_dcalc``. Each timer ran at SS and at FF, one corner a session: the
router's timer in 14 s, OpenSTA in 2.5 min.

Own inputs
----------

With every input on its own port, no cell parts. The largest difference is
0.001 ps at both corners. On every one of the 2,202 edge pairs that have
more than one condition (2,256 at FF) both timers take the largest
conditional arc at the given slew and load, and the arc values of the two
timers' ``report_dcalc`` agree within 0.5 ps. The choice between ``when``
arcs is therefore the same in both timers, and a census with independent
inputs alone would miss the barred cells.

Joined inputs
-------------

Where inputs carry one signal, on one net or through buffers, the router's
timer times them as switching together and adds a delay and a slew that
OpenSTA does not have. Its ``report_dcalc`` prints the term below the arc.
Small test netlists, not kept, showed the same for copies of one register
(flip-flops with one D net), and none for inputs that only share a source
through logic.

=========== ======= ================ ================ ================ ==========
Layout      Corner  Cells over 1 ps  Cells over 2 ps  Cells over 5 ps  Largest
=========== ======= ================ ================ ================ ==========
own ports   SS      0 of 501         0                0                0.001 ps
own ports   FF      0 of 501         0                0                0.001 ps
two joined  SS      390 of 390       390              100              7.40 ps
two joined  FF      390 of 390       383              0                4.90 ps
all joined  SS      318 of 318       318              263              35.03 ps
all joined  FF      318 of 318       318              193              17.78 ps
=========== ======= ================ ================ ================ ==========

Every cell with two or more inputs parts by more than 2 ps at SS once two of
its inputs are joined, so the list of cells over 2 ps is all 390 of them.
Only the 111 cells with a single input (inverters, buffers and the ``HB``
cells) never part. The 30 barred cells part by 4.8 to 6.8 ps with two
inputs joined and by 10.5 to 26.4 ps with all joined. The largest terms
are on the cells with three-high stacks, among them ``OA333`` and
``AO333`` (up to 35.0 ps on ``OA333x2_ASAP7_75t_R``), which 3.0 does not use.

The 3.0 block
-------------

Of the 39,319 instances of census cells in the 3.0 netlist, 4,760 have two
or more inputs on one signal (tie nets left out). Almost all are
``AO32x1`` with A1 and B1 on one net, the multiplexer form that synthesis
writes. Each of those instances, and every 20th other one, was timed in the
routed block with its SS parasitics and the 813.8 ps constraints, on the
worst path through the probed input for each input edge. Of 9,512 joined
probe edges, 5,139 part by more than 2 ps, up to +15.7 ps, always with the
router's timer the slower. The sign-off slack of those paths is 50.6 ps or
more, so none sets the block's worst slack. Of 3,472 other probe edges, 12
part by more than 2 ps (full adders and ``XOR2x2``, whose worst paths pass
joined gates before or after them).

================== =========== ============ ========= ============ =============
Cell               Two joined  All joined   3.0 uses  With joined  In the block
================== =========== ============ ========= ============ =============
``AO32x1``         4.75 ps     11.18 ps     5,272     4,471        +13.85 ps
``OA222x2``        5.37 ps     17.29 ps     875       74           +15.73 ps
``AO222x2``        5.89 ps     18.35 ps     745       39           +13.11 ps
``AO221x1``        4.82 ps     13.56 ps     377       115          +12.13 ps
``AO32x2``         5.60 ps     14.20 ps     45        25           +10.19 ps
``AO322x2``        6.20 ps     25.84 ps     42        31           +14.75 ps
``AO221x2``        5.55 ps     16.55 ps     5         3            +4.97 ps
``AOI221x1``       4.24 ps     7.83 ps      3         2            +3.61 ps
barred (30 cells)  4.78 to     10.53 to     0         0            --
                   6.80 ps     26.36 ps
================== =========== ============ ========= ============ =============

Figures are the largest over the RVT, LVT and SLVT versions at SS. The
other 44 kinds with two or more inputs that 3.0 uses (20,768 instances)
part by 2.2 to 7.1 ps with two inputs joined, but none of their instances
has two inputs on one signal, so they time alike in both timers.

With the router's joint inputs off (``make census-joint-off``), the census matches OpenSTA within 0.001 ps in all
three layouts, every probe of the block agrees within 0.2 ps, and the
comparison fails its check of the method, as it must, since the barred
cells no longer part.

No further cell kind needs to be barred. The parting belongs to the way an
instance is connected, not to the cell, and barring the worst kinds only
moved it off the checked paths: ``AO32x1``, the most used cell, carries
most of it in 3.0. Turning the router's joint inputs off would make its
timing and its models those of the sign-off timer. That setting was not
tried in the flow, so the 3.0 layout and its model check are as released.

Checks and what was not run
---------------------------

``make census-fails`` cuts the router's SS log to 12,000 lines, and the
comparison stops with ``no end line, the log is cut short``, as it must.
The comparison also fails where a timer's path takes another than the
largest conditional arc, where the two timers' arc lists differ by more
than 0.5 ps, or where a barred cell parts by 2 ps or less.

The block probes ran at SS only. The census uses one slew and one load, so
its figures are smaller than those of the block, where slews and loads are
larger. Copies of one register and inputs joined through inverters are not
counted among the joined instances of the 3.0 netlist. The netlist of the
first 3.0 layout, whose ``OA332x1`` parted by 20 ps, no longer exists, so
that instance was not timed again. Sequential cells and clock gates are
outside the census.
