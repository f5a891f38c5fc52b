Integration of the dpd block
============================

The dpd block predistorts one transmit chain, so the transceiver holds two
copies of it, one for each chain. It is hardened flat in ASAP7 with M1 to M7
only, runs ``core_clk`` at 1.1 GHz (1,228.8 MHz in release 3.0) and holds 11
SRAM macros. Its outline is frozen at 169.506 x 122.310 um in the 1.x
releases and in 3.0, and 158.544 x 113.400 um in release 2.0. This guide tells you how to place the two
copies, feed their supplies and clocks, meet their port budgets and reach
them over the register ring and the scan chains. The ports and registers
themselves are defined in the interface description (*Interface of the dpd
block*).

Release 1.1 adds one register to 1.0, the read-only ``CLIPPED`` at address
0x0A. It counts the output samples whose I or Q part was clamped since the
last read, and a read or a core reset clears it (interface description,
Registers). The logic was added as a functional ECO on the routed 1.0
layout, and nothing changed at the ports. The abstract ``views/dpd.lef`` is
byte-identical to that of 1.0, and the ports, pins, pin order, outline and
the released part of the clock tree are frozen. In the timing models, the
clock to output of ``tx_out_valid`` is about 41 ps longer at SS (19 ps at
FF), because the new logic also loads the register that drives it. The minimum period of
``core_clk`` grew by 2.0 ps at SS, 7.3 ps at TT and 6.6 ps at FF, and every
other arc moved by less than 1.5 ps. The 18 new flops lengthen three scan
chains, so a full load now takes 947 shift cycles.

Release 1.2 is the 1.1 layout with 765 spare cells and 45 tie-low cells in
45 clusters, placed in free sites so that a later fix can be made in the
metal and via masks alone (specification, Floorplan, Spare cells). Nothing
changed at the ports: ``views/dpd.lef`` is byte-identical to that of 1.1,
and no released cell, connection or clock sink moved. In the timing models
the area grows by 103.7 um² and every arc moves by 0.02 ps at most. The
spares are idle RVT cells with their inputs tied low, so they add only
leakage, 0.09 uW at TT in the sign-off's power report of ``release-1.2``
(1.43224 mW against 1.43214 mW for 1.1), near the 0.1 uW that the Liberty's
leakage of the cells gives. Their
flops are on no scan chain and take no clock, so scan and clocking are
those of 1.1.

Release 1.3 sets bit 3 of ``STATUS`` (address 0x02), ``clipping``, while
the ``CLIPPED`` count is not 0. Bit 3 read 0 in every earlier release, so
software that ignores it is unaffected, and software that polls ``STATUS``
for ``busy`` now sees clipping without taking the clear-on-read count from
the owner of ``CLIPPED``. The register map changes in that bit alone
(interface description, Registers). The change was made in the metal and
via masks alone, on 21 of the 1.2 spare cells, so no cell was added, removed,
resized or moved. Nothing changed at the ports: ``views/dpd.lef`` is
byte-identical to that of 1.2, and the ports, pins, pin order, outline,
placement, clock tree and the masks from V4 up are frozen. In the timing
models, compared value by value with those of 1.2, no figure moves by more
than 0.12 ps at SS, 0.27 ps at TT and 0.21 ps at FF. Leakage is that of 1.2,
since the cells are the same. The used spares sit on no scan chain and take no clock.

Release 2.0 is the compact derivative: the function of 1.3 in a new
layout of 158.544 x 113.400 um (17,978.9 um², 13% less than 1.x), built by
the flow's own stages from the 1.3 sources (specification, Compact
derivative). Registers, their fields and reset values, and the cycle
behaviour of every port are those of 1.3, so software and the parent's
logic need no change. The ports keep their edges, layers and order, and
their spans move with the smaller outline:

====== ===== ===================================== ================================
Edge   Layer Pins                                  Span of pin centres in 2.0 (um)
====== ===== ===================================== ================================
west   M4    ``tx_*`` (60)                         y 41.772 to 71.628
south  M5    ``fb_in_*`` (25)                      x 118.380 to 127.212
north  M5    clocks, resets, ring (22)             x 64.140 to 92.364
east   M4    ``scan_*`` (18)                       y 80.076 to 109.164
====== ===== ===================================== ================================

The views of 2.0 are built by ``make compact-views`` into
``build/views_compact/`` and committed under ``views_compact/``, beside
those of 1.3. Against the 1.3 models, value by value, the clock to output
of ``tx_out_*`` is 73 to 108 ps shorter at SS (46 to 60 ps at FF), because
the clock tree of the smaller die has less insertion. The setup of the
scan inputs grows by up to 58 ps at SS and that of ``core_rst_n`` by 110 ps
(549 ps), and the minimum period of ``ring_clk`` by 98 ps (803 ps), all far
inside their budgets. The minimum period of ``core_clk`` is 869.5 ps at SS
(874.2 ps in 1.3). Of the 195 arcs, 119 move down and 68 up by more than
2 ps at SS. The two copies are placed as for 1.x (R0 and MY, side by side).
With the 2.0 outline the abstract check puts the first copy at (8.640,
8.640) and the mirrored one at (181.656, 8.640), 14.472 um east of it, where
its north and south pins land on the parent's M5 tracks.

Release 3.0 is the 1,228.8 MHz speed grade: the function of 1.3 laid out
anew by the flow's own stages for ``core_clk`` at 813.8 ps, ten times
122.88 MHz, so the block runs from the digital front end's clock instead of
a separate 1.1 GHz one (specification, Speed grade at 1,228.8 MHz). The
outline, the 125 signal pins (each at the place, layer and size of the 1.x
abstract), the registers with their fields and reset values, and the cycle
behaviour of every port are those of 1.3, so a 3.0 copy drops into a 1.x
slot and software needs no change. The port budgets are the same times in
ps, now against the shorter period. The supply pins keep every 1.x M7 strap
and add one between each pair (M7 pitch 5.4 um instead of 10.8 um), so a
parent that feeds the 1.x straps feeds 3.0. The ring clock, scan shift and
the scan chains (seven core chains of 933 and 934 flops and the ring chain
of 178) are as in 2.0.

The views of 3.0 are built by ``make fast-views`` into
``build/views_fast/`` and committed under ``views_fast/``. Against the 1.3
models, value by value (``scripts/compare_models.py``), the minimum period
of ``core_clk`` falls from 874.2 to 785.5 ps at SS (471.3 to 428.3 ps at
FF), under the new 813.8 ps. The clock to output of ``tx_out_*`` spans 721
to 751 ps at SS against 724 to 809 ps in 1.3, the setup of ``tx_in_*`` 10
to 128 ps against 41 to 134 ps, and their hold 132 to 166 ps against 121 to
183 ps. Of the 195 arcs at SS, 71 move up and 113 down by more than 2 ps,
by 8 ps down on average. The models' arcs come from the flow's timer, which
times a gate slower than the sign-off timer where two or more of its inputs
carry one signal, because it takes them as switching together
(``runs/timer-census.rst``). 3.0 leaves out the ``OA33x``, ``AO33x``,
``OA331``, ``OA332``, ``AO331`` and ``AO332`` cells, where that term was
largest on its worst paths, and its models then match flat timing within
0.67 ps at SS and FF.

Release 3.0.1 signs off the 3.0 layout at 1,228.8 MHz and changes no view
of 3.0. Its layout, GDS, netlist, abstract and timing models are those of
3.0 (``build/fast/flow/final.def`` afe91e72), built by the same stages, and
the committed ``views_fast/`` files are unchanged. Only the testbench's
``clipping`` run changed, so that its sweep of the ``STATUS`` read follows
the ratio of the core and ring clocks.

Release 4.0 is the two-lane derivative: the function of 1.3 with two
correlation lanes (``CORR_LANES`` = 2), laid out anew by the flow's own
stages at 909 ps, so that an update ends within 35,000 cycles of its
trigger instead of 65,000 (specification, Two-lane derivative). The bench
measures 32,560 cycles from the trigger to the armed swap, against 60,206
in 1.3. Every correlation entry, coefficient and table word is the same as
in 1.3, and the outline, the registers with their fields and reset values
and the cycle behaviour of every port are those of 1.3, so software sees
only the shorter update and a 4.0 copy drops into a 1.x slot. The abstract
``views_lanes2/dpd.lef`` is byte for byte that of 1.3 (``views/dpd.lef``):
the 125 signal pins and the 16 VDD and 16 VSS M7 straps have the same
places, layers and sizes, so a parent that feeds the 1.x straps feeds 4.0.
The scan chains are longer, seven core chains of 1,021 and 1,022 flops and
the ring chain of 178.

The views of 4.0 are built by ``make lanes2-views`` into
``build/views_lanes2/`` and committed under ``views_lanes2/``. Only the
timing models differ from 1.3. Against the 1.3 models value by value
(``scripts/compare_models.py``), the minimum period of ``core_clk`` rises
from 874.2 to 879.3 ps at SS (471.3 to 475.3 ps at FF), still under
909 ps. Of the 195 arcs at SS, 45 move up and 137 down by more than 2 ps,
by 11 ps down on average. The clock to output of ``tx_out_*`` falls by up to
66 ps at SS, and the clock tree paths by 7 to 24 ps, so a parent that
balances its tree against a 1.3 copy must take the 4.0 model's latency.
The models match flat timing within 0.90 ps at SS and 0.38 ps at FF
(``make lanes2-check-views``).

Releases 1.4, 2.1, 3.1 and 4.1 mend three faults of the RTL that every
earlier release carries (design review, F1 to F3), and are laid out anew by
the flow's own stages: 1.4 is the function of 1.3 in the 1.x slot at
909 ps, and 2.1, 3.1 and 4.1 follow 2.0, 3.0 and 4.0. The registers, their
fields and reset values, the outlines, the signal pins and the supply
straps are those of the release each one follows, and every abstract is
byte for byte the released one, so each copy drops into the slot of the
release it replaces. What you see changes as follows:

* An update commanded while the transmitter is off now pairs x(0) with
  feedback counted from x(0)'s cycle, and a feedback pause before x(0) no
  longer fails it (interface description, Updates). Updates in continuous
  traffic give the same coefficients as before.
* ``STATUS`` reads idle and armed together from the cycle after the edge
  that arms the swap, and a command in that cycle is taken.
  ``UPDATE_CYCLES`` counts up to that edge, one cycle fewer than before.
* The ring side takes the core reset through a synchronizer, so it sees a
  reset of any length from the second ``ring_clk`` edge after
  ``core_rst_n`` falls until the fourth after it rises, two edges longer
  than before (interface description, Resets). The crossing holds each
  answer for three ``ring_clk`` edges before it responds, so a ring access
  takes three ``ring_clk`` cycles (30 ns) longer.

Every timing model moves, since each layout is new. Against the released
models value by value (``scripts/compare_models.py``), the minimum period of
``core_clk`` at SS goes from 874.2 to 878.9 ps in 1.4, 869.5 to 872.6 ps in
2.1, 785.5 to 767.5 ps in 3.1 and 879.3 to 872.9 ps in 4.1. The clock tree
paths move by up to 28 ps at SS in 1.4 (``ring_clk`` later, ``core_clk``
earlier) and up to 45 ps in 2.1, and the setup arc of ``core_rst_n`` grows
by about 150 ps at SS in 1.4, 2.1 and 3.1, since it now also reaches the
ring side's catching flops. A parent that balanced its tree against a
released copy must take the new models' latency.

Figures in the sections below come from the view build and checks of the
1.3 layout and from the sign-off of ``dpd_eco3`` in the release run
``release-1.3`` (commit 9034849), unless they name another run. The views
of 1.4 that replace those of 1.3 under ``views/`` differ as given above.

Views
-----

``make lanes1-views`` builds every view from the final routed database of
1.4 (``build/lanes1/flow/final.odb``, written by ``make lanes1``) into
``build/views/``. A step reruns only when the content of its inputs changes.
The abstract and the three timing models are also committed under ``views/``,
and the sign-off holds each committed file equal to the one just built, so a
layout change that moves them shows at once. Copy them again with
``make lanes1-update-views`` after such a change.

=============================================== ===================================================================
File in ``build/views/``                        Content
=============================================== ===================================================================
``dpd.odb``, ``dpd.def``                        routed database and its DEF
``dpd.gds``                                     GDS with the standard cells and the filler cells drawn
``dpd.lef`` (also ``views/dpd.lef``)            abstract on the seven-layer stack
``dpd_ss.lib``, ``dpd_tt.lib``, ``dpd_ff.lib``  timing models of the functional mode (also under ``views/``)
``dpd_ss.spef``, ``dpd_tt.spef``,               parasitics of the routed block at each corner
``dpd_ff.spef``
``dpd.v``                                       netlist without the physical-only cells (fillers and taps)
``dpd_physical.v``                              netlist with fillers, taps and the supply connections
``dpd_func.sdc``, ``dpd_scan_shift.sdc``        constraints of each mode, as the block is signed off
``dpd_func_views.sdc``                          functional constraints without ``set_driving_cell``, from which
                                                the models are written
``kit/``                                        seven-layer technology LEF, layer RC (``setRC.tcl``), extraction
                                                rules, tracks and the routing layer set
=============================================== ===================================================================

The constraints source the sign-off command's SDC helper, whose
``at_mean_arrival`` counts the port budgets from the mean clock arrival at the
block's registers. ASAP7 has one set of extraction rules, so the three SPEF
files hold the same RC and differ only in the corner they were written for.

Abstract
~~~~~~~~

The abstract is a BLOCK macro of 169.506 x 122.310 um with 125 signal pins
and the supply pins VDD and VSS. Every signal pin is a 0.024 x 0.084 um
rectangle that touches the outline on its frozen edge, on M4 at the west and
east edges and on M5 at the north and south edges. The pin positions below
are measured from the block's lower left corner in R0. On the west edge the
pins stand 0.096 um apart (every second M4 track) in two groups, the output
data at y 46.188 to 48.780 and the valid and frame bits with the input data
at y 73.164 to 76.140. The bits of a bus are not in index order along an
edge, so take the order from the abstract.

===== ===== ====================================================== ======================
Edge  Layer Pins                                                   Span of pin centres
===== ===== ====================================================== ======================
west  M4    ``tx_in_*``, ``tx_out_*`` (60)                          y 46.188 to 76.140
south M5    ``fb_in_*`` (25)                                        x 124.908 to 127.404
north M5    ``core_clk`` (x 84.204), ``core_rst_n``, ``ring_clk``,  x 82.572 to 90.348
            ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` (22)
east  M4    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``   y 17.580 to 108.204
            (18)
===== ===== ====================================================== ======================

Inside the block, signals are routed on M2 to M7, and M1 is left to the cells.
M1 to M7 are obstructed over the whole outline, and so are the
threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP). No cut layer is
listed, because no via can land between two obstructed metals. You can
therefore route nothing across a copy, and you reach it only at its pins. The
abstract holds no shape on M8, M9, V7 or V8, and it reads with the seven-layer
technology of ``build/views/kit``.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell ``dpd`` in ps and fF, written in a session of
its own with only that corner's libraries loaded, on that corner's extracted
parasitics and from the functional constraints without ``set_driving_cell``.
The SRAMs inside have typical views only, so every corner's model times them
with their typical Liberty and the 10% derate of the constraints.

=============================================== =====================================================================
Pins                                            Arcs
=============================================== =====================================================================
``core_clk``, ``ring_clk``                      minimum period, minimum pulse width, and the earliest and latest
                                                clock tree path to the registers and SRAMs
``tx_in_*``, ``fb_in_*``                        setup and hold against the rising edge of ``core_clk``
``ring_in_*``                                   setup and hold against the rising edge of ``ring_clk``
``tx_out_*``, ``ring_out_*``                    latest and earliest clock to output from their clock (the earliest
                                                are the timing groups with an ``sdf_cond``)
``core_rst_n``, ``ring_rst_n``                  setup against both clocks, no hold (the constraints take it out)
``scan_in``                                     setup and hold on the clock of each chain
``scan_out``                                    capacitance only, since ``scan_mode`` holds them at 0 in the
                                                functional mode
``scan_en``, ``scan_mode``                      capacitance only, since both are held at 0 in the functional mode
=============================================== =====================================================================

Every pin carries its capacitance and transition limit. At SS the inputs
load 0.68 to 1.91 fF, except the clock pins (``core_clk`` 2.55 fF,
``ring_clk`` 3.57 fF). The minimum period of ``core_clk`` is 874.2 ps at SS,
611.7 ps at TT and 471.3 ps at FF.

Time the parent with propagated clocks. The setup and hold arcs then count
from the edge at the block's clock pin. With ideal clocks OpenSTA also
counts the model's clock tree path, so its figures differ from the ones
here. The delay arcs (clock to output and the clock tree paths) are written
without on-chip variation, so your constraints' 5% derate on cell delays
applies to them as to any cell. Do not set another derate on the copies. The
setup and hold arcs already hold the block's own 5% derate. The models leave
out the exceptions that name a ``-to`` point. In the functional constraints
these are only the bounds between the two clocks. The model check finds
every port figure within 0.85 ps of flat timing, which applies them, so no
port arc is affected.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs two checks, and ``make check-views-fails`` shows
each of them failing on its bad case.

The abstract check reads the abstract with the seven-layer technology and
places two copies in a parent as the next section does. Every pin must lie
inside the outline on M7 or below, on its frozen edge and layer, within its
planned span (the transmit pins within 15 um of the middle of the west edge,
``core_clk`` within 1 um and the other north pins within 20 um of the middle
of the north edge) and on your M4 or M5 tracks. Its bad case moves
``tx_out_valid`` to the east edge.

The model check times the routed netlist flat in OpenSTA on the corner's SPEF,
with the constraints that the model was written from, and times the model
alone in a parent. Both sides set every budgeted port's delay to 0 at the
clock port and leave out the clock uncertainty, which the model leaves to you.
Each port's setup and hold, or latest and earliest clock to output, must agree
within 2 ps. Both sides start from the same netlist, parasitics and
constraints, so only three things separate them: two timers' delay calculation
on the same RC (the layout tool writes the model, and OpenSTA times flat), the
linear interpolation of the output tables at the 4 fF port load between their
first point (the pin's own load) and 5.76 fF, and the rounding of table values
to 0.01 ps. The bound is twice the worst difference seen, a tenth of the
flow's 20 ps setup margin and a fifth of its 10 ps hold margin, so a model
that passes cannot hide a miss that the margins would have caught.

The check also compares each clock's minimum period, within 1% of the
period. Each timer finds that figure on its own worst inner path, so the
difference grows with the path, and 1% is what the sign-off allows a
rebuilt Liberty figure. It has two bad cases. One writes the SS model with
the extraction left unread, so that the model times the block without its
wires. The other writes the FF model in a session with both corners
loaded, which gives it the slow corner's minimum period in place of its
own.

======== ======= ==================================== ================================= =================
Corner   Ports   Worst port difference (ps)           Worst minimum period difference   Result
======== ======= ==================================== ================================= =================
SS       103     +0.85 (``ring_in_data[6]`` setup)    +2.34 ps, 0.27% (``core_clk``)    pass
FF       103     +0.40 (``tx_in_valid`` setup)        +3.51 ps, 0.75% (``core_clk``)    pass
======== ======= ==================================== ================================= =================

Where the model is optimistic, it is by 0.06 ps at most (the hold of
``fb_in_valid`` at SS and of ``tx_in_frame`` at FF).

Placing the two copies
----------------------

Place the copy of chain 0 in R0 and the copy of chain 1 in MY, side by side
along x, so that their east edges face each other across a channel. Each
copy then turns its transmit pins outwards to its own chain and its
feedback pins south to its own observation receiver, and both keep the
clocks, resets and ring on the north side.

========= ================================== =============================================================
Edge      Pins                               Neighbour
========= ================================== =============================================================
west (R0) transmit in and out                the chain's crest-factor reduction and interpolator. In the MY
                                             copy this edge faces east, away from the other copy.
south     feedback in                        the observation receiver's decimator of the same chain
north     clocks, resets, register ring      the clock and reset source, the host's ring and the other copy
east (R0) scan and test                      the channel between the copies, which leads to the test
                                             controller
========= ================================== =============================================================

The abstract check places the copies as follows, in um, and you can take
the same numbers or shift both copies together by a multiple of 2.16 um.

=========== ======= ======================= =====================================================
Instance    Orient  Lower left              Why
=========== ======= ======================= =====================================================
``u_dpd_0`` R0      (8.640, 8.640)          x and y on the 0.048 um grid of the M4 and M5 tracks
``u_dpd_1`` MY      (192.582, 8.640)        x is 0.006 um past that grid, so that the mirrored
                                            north and south pins fall on the M5 tracks too
=========== ======= ======================= =====================================================

The channel between the copies is then 14.436 um wide. Keep it free of
standard cells with a placement blockage and use it for the 36 scan and test
wires. With a halo at both edges its rows would be under 14 um long, and
rows that short beside a macro get no tap cells. On the other three sides,
keep a placement halo of 2.16 um (the block's own core margin) so that your
port buffers leave room to fan out from the pins, which stand 0.096 um
apart. The block's obstruction is the routing keep-out, so no further
routing blockage is needed.

Power
-----

The block's grid has M1 and M2 follow-pin rails, M5 straps of 0.12 um at a
5.4 um pitch (and at 2.7 um over the SRAMs), M6 straps of 0.288 um at 5.4 um
and M7 straps of 0.544 um at 10.8 um, with 0.64 um between a VDD and a VSS
strap. The M7 straps are the block's supply pins, 16 for each rail, running
from y 2.151 to 120.159 um. The grid takes 10.7% of the M6 and 10.4% of the M7
tracks (the view build of the 1.3 layout).

========== ============================= =============================
Copy       VDD straps (left edge, um)    VSS straps (left edge, um)
========== ============================= =============================
R0         5.072 + 10.8 k                3.888 + 10.8 k
MY         1.890 + 10.8 k                3.074 + 10.8 k
========== ============================= =============================

Here k is 0 to 15, and x counts from the copy's lower left corner. Your
stack also ends at M7, so nothing of yours can cross a copy, and the straps
stop 2.15 um inside the outline, where your M7 cannot reach them. Feed each
copy's straps from the package as the block's own sign-off does, with the
supply bumps or pads landing on the straps themselves. Put your M7 straps
outside the copies on the same 10.8 um pitch so that one bump pattern serves
the whole die.

The static drop is at most 3% of the supply on each rail, from the package
to every cell. The sign-off of ``dpd_eco3`` in ``release-1.3`` measured 2.37% (16.6 mV of
0.7 V at TT) inside the block, fed at its M7 straps. That leaves you 0.63%
(4.4 mV) from the package to each copy's straps. Each copy drew 77.1 mW in
the workload of the same run, about 110 mA or 6.9 mA a strap on each rail.
Both figures rest on the stated SRAM powers and are estimates.

Clocks
------

Each copy has its own ``core_clk`` and ``ring_clk`` pins on the north edge.
The clock tree inside takes each clock from the pin to the registers and
SRAMs, and the models give that insertion delay as their clock tree paths. The
nets of both trees that drive clock buffers or gates are routed at double
spacing (run ``ndr-01``). The port budgets count from the mean arrival at the
block's registers, which the view build prints for each corner.

========= ======= ======================== ======================== ==============
Clock     Corner  Clock tree path (ps)     With 5% OCV (ps)         Mean arrival
========= ======= ======================== ======================== ==============
core_clk  SS      200.0 to 256.6           190.0 to 269.5           212.8 ps
core_clk  TT      149.3 to 189.3           141.8 to 198.8           158.8 ps
core_clk  FF      119.4 to 151.8           113.4 to 159.4           128.4 ps
ring_clk  SS      71.8 to 79.7             68.2 to 83.6             76.3 ps
ring_clk  TT      53.4 to 59.3             50.7 to 62.2             56.8 ps
ring_clk  FF      43.2 to 47.6             41.0 to 50.0             45.7 ps
========= ======= ======================== ======================== ==============

The clock tree paths are the rising edges at a 0 ps input transition. The
latest ``core_clk`` arrival is at an actuator table SRAM's clock pin, 269.5 ps
at SS in flat timing. Build your tree so that the edge reaches each copy's
``core_clk`` pin one mean arrival ahead of your registers that exchange data
with it, 212.8 ps at SS. Your registers then see the edge when the block's
registers do, on average, and the budgets below are what you have. Drive both
copies from the same point of your tree with equal delay, so that their mean
arrivals match.

Port budgets
------------

The functional constraints give each port a budget counted from the mean
arrival. An input budget of 410 ps lets your data reach the pin up to 410 ps
after the edge reaches the block's registers, and a minimum of 0 asks it to
change no earlier than that edge. An output budget of 365 ps is the time
that your logic may take from the pin to the setup of your capturing
register. The uncertainty of 27 ps (setup) and 8 ps (hold) comes on top.

============================== ======== ================= ======================================================
Ports                          Clock    Budget (ps)       At the pin, from the edge at the clock pin
============================== ======== ================= ======================================================
``tx_in_*``                    core_clk input 0 to 410    block accepts up to 814.7 ps at SS, budget 622.8
``fb_in_*``                    core_clk input 0 to 455    block accepts up to 928.7 ps at SS, budget 667.8
``tx_out_*``                   core_clk output 0 to 365   block delivers by 499.4 ps at SS, you capture by 729.8
``ring_in_*``                  ring_clk input 0 to 4,000  block accepts up to 9,436.8 ps at SS
``ring_out_*``                 ring_clk output 0 to 4,000 block delivers by 262.1 ps at SS
``scan_in``                    either   1 period (909)    bound only, in the functional mode
``scan_out``                   none     none              held at 0 while ``scan_mode`` is low
``core_rst_n``, ``ring_rst_n`` none     1 period (909)    bounds only, the release is synchronized inside
============================== ======== ================= ======================================================

The block's own margin on each budget is large at SS. Hold binds at FF,
where the block needs ``tx_in_*`` to hold 104.2 ps after the edge at its
pin (the 8 ps uncertainty included), against the 128.4 ps that a minimum
budget of 0 gives, so 24.2 ps are to spare. The feedback pins keep 23.3 ps
and the ring inputs 15.5 ps, and the earliest outputs leave at least
53.3 ps over your hold requirement. The figures at the pin are the model's
with the 5% derate on its delay arcs.

In the functional mode the scan outputs are constant, so you need not time
them. In ``scan_shift`` the scan pins have 30% of the 10 ns shift period
(3 ns) as their input and output delay, the resets 3 ns, and every
functional pin one shift period.

Resets
------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and are released
through a synchronizer in their own domain. Hold each low for at least
3 ``ring_clk`` periods (30 ns) and 16 ``core_clk`` cycles (14.5 ns) with both
clocks running. In the functional mode the 30 ns govern.

================ ========================================================================
Reset            What you see
================ ========================================================================
``core_rst_n``   ``tx_out_valid`` falls within 7 cycles, transmit and feedback samples are
                 dropped, and an update in progress ends. The first sample taken after the
                 release is the one at the third ``core_clk`` edge (the fourth if the release
                 falls inside an edge's setup window). The ring node keeps forwarding, and
                 answers every access to this copy with status 1 until the fourth
                 ``ring_clk`` edge after the release (one edge later where the release
                 falls inside an edge's setup window; interface description, Resets).
``ring_rst_n``   The ring node drops every byte and holds ``ring_out_valid`` low, and after
                 the release it takes a header only after an idle cycle. An access in
                 progress is lost without a response. The transmit path and an update keep
                 running.
================ ========================================================================

You can reset one domain of one copy alone. A core reset touches only that
copy, and the other copy and the ring keep running. A ring reset of either
copy breaks the ring for both, since its node stops forwarding, so reset the
ring nodes together, or hold the host's ring traffic until the reset has
ended.

Register ring
-------------

Nodes are addressed by position, so both copies are identical. Connect the
ring in this order, each ``ring_out_*`` to the next ``ring_in_*`` along the
north side:

=============== ================ ============================
From            To               Hop count of a request taken
=============== ================ ============================
host            ``u_dpd_0``      0
``u_dpd_0``     ``u_dpd_1``      1
``u_dpd_1``     host             none
=============== ================ ============================

A node takes a request whose hop count is 0 and forwards any other with the
count less one, one ``ring_clk`` cycle later. A request that the host sends
with a hop count of 2 or more comes back to it untaken.

``u_dpd_0``'s ``ring_out_*`` can drive ``u_dpd_1``'s ``ring_in_*`` directly,
about 180 um along the north edges in the placement above. The path needs
well under the 10 ns period. For hold, ``ring_clk`` must reach ``u_dpd_1``'s
pin no more than 76.8 ps after ``u_dpd_0``'s at FF (178.4 ps at SS), from the
earliest ``ring_out`` of 107.0 ps, the ``ring_in`` hold of 22.2 ps and the 8 ps
uncertainty.

Scan
----

Each copy has eight scan chains, stitched by placement, seven on
``core_clk`` and one on ``ring_clk``, so no chain crosses clocks. Every flop
but the eight of the reset synchronizers is on a chain. ASAP7's scan flop
gives only QN, so a chain inverts once for each flop and for each inverter on
it. Each chain ends in an AND gate with ``scan_mode``, which does not invert,
so ``scan_out[k]`` is 0 while ``scan_mode`` is low and carries the chain in
shift. The table gives each chain's net polarity from ``scan_in[k]`` to
``scan_out[k]``, as the chain trace of the final layout finds it
(``make check-scan``).

======= ========= ======= ===============
Chain   Clock     Flops   From in to out
======= ========= ======= ===============
0       core_clk  930     not inverting
1, 2    core_clk  931     inverting
3, 4    core_clk  932     not inverting
5       core_clk  947     inverting
6       core_clk  931     inverting
7       ring_clk  178     not inverting
======= ========= ======= ===============

For shift, hold ``scan_en`` and ``scan_mode`` at 1 and run both clocks at
100 MHz. ``scan_en`` selects every flop's scan input and opens every clock
gate, and ``scan_mode`` bypasses the reset synchronizers, so the reset pins
reach the registers directly. A full load takes 947 shift cycles (9.47 us),
set by chain 5. You can give each copy its own eight scan inputs and
outputs, or join chain k of one copy to chain k of the other for eight
chains of up to 1,894 flops.

What rests on estimates or went unchecked
------------------------------------------

* The SRAMs have typical views only. Their timing in every model, their
  power (3, 6 and 5 mW for each 64x28, 256x64 and 128x64 macro, 47 mW a
  copy) and so the drop and the power above are estimates.
* The V0.M1.AUX.3 marker that the first sign-off found is fixed. The DRC deck
  runs only on the windows that the sign-off's draws reach, so the rest of
  the die is unchecked. The run record ``drc-01`` covers the fix and lists
  the windows that no draw reached.
* The SRAM cells are empty in the GDS, because the kit ships no layout for
  them. Your GDS merge must accept these three empty cells, and no DRC or LVS
  sees inside them.
* The models cover the functional mode only. Shift is not modelled, and the
  model check compares the budgeted ports at SS and FF, not the scan and
  reset pins and not TT.
* The abstract check places the copies but does not route to them, so pin
  access from a routed parent is untried.
* The M7 straps end inside the outline, so a copy cannot join your M7 mesh
  by metal. Extending them to the outline would change the block's grid.
