drc-01: the V0.M1.AUX.3 class, and the DRC windows of further draws
===================================================================

The whole sign-off ``signoff-01`` passed every check but DRC, where the
flow's KLayout deck found one marker of rule V0.M1.AUX.3 ("V0 must exactly be
the same width as M1 along the direction perpendicular to the M1 length")
at (107.21, 68.45) um. Rerouting the two nets of that pin in the ECO stage
put it back (``eco-01``). This record gives the cause, the fix in the routing
stages, and the DRC runs on further draws of the die's windows.

Cause
-----

The marker lies on pin A2 of an AOI21x1 placed FS. The pin is an L of M1: a
vertical bar 37 nm wide and a horizontal tab 18 nm tall, and the cell's V0
sits in the tab, flush with its upper and lower edges. In the routed GDS the
router had added M1 of its own there::

    M1  cell A2      (107.164, 68.409) to (107.201, 68.481) and tab to x 107.230, y 68.437 to 68.455
    M1  router wire  x 107.208 to 107.226, y 68.416 to 68.474 (a wire from y 68.427 to 68.463 and two VIA12 enclosures)
    M1  router patch x 107.201 to 107.208, y 68.416 to 68.437 and y 68.455 to 68.474
    V0  cell         x 107.205 to 107.223, y 68.437 to 68.455

The wire joined two VIA12 access points of the same net across the tab, and
the patches filled the gap to the bar. The merged M1 round the V0 is then
58 nm tall instead of 18 nm, so the V0 no longer has the M1's width. The
cause was the routing stages, which gave the detailed router M1 as a routing
layer (``-bottom_routing_layer M1``). Rerouting the nets let the router make
the same choice again. The routed DEF held 9,492 M1 wire segments and
patches, 779 of them patches.

Fix
---

Detailed routing and the ECO stage's reroute now start at M2
(``flow/route.tcl``, ``flow/eco.tcl``), so M1 is left to the cells and every
pin is reached by a VIA12 alone. This holds for every cell and every net,
not for the one instance. The routed DEF now holds no M1 wire or patch, and
the router ends with 0 violations. At the route stage (flow extraction) the
layout routed from M2 gave +43.3 ps of setup and +10.5 ps of hold, and with
the clock trunk rule of ``ndr-01`` added +36.9 and +10.5 ps. At sign-off:

====================================== ================= =================
Figure                                 ``signoff-01``    ``release-1.0``
====================================== ================= =================
setup, func, SS                        +43.0 ps          +43.8 ps
hold, FF                               +13.4 ps          +10.2 ps
wire on M1                             417 um            0 um
wire in all                            202,615 um        202,109 um
DRC classes beyond stock               1 (V0.M1.AUX.3)   none
====================================== ================= =================

Because the deck samples windows, the cause is also checked on the whole
die by ``make check-m1-access`` (``scripts/m1_access.py``). It finds every
router M1 shape that lies over a cell's V0 and reaches beyond that cell's own
M1. On the layout of ``signoff-01`` the same search gave 8,724 such shapes.
On the layout routed from M2 it passes::

    m1: 2199845 V0 cuts, 154074 router M1 shapes besides the rails
    m1: 44491 router M1 shapes lie over a V0, 0 of them reach beyond the cell's M1
    m1: PASS: every router M1 shape over a V0 lies within the cell's own M1

Its bad case adds one 50 x 50 nm M1 patch over a cell's V0, and the check
then fails on it.

DRC draws
---------

Each DRC run checks 45 of the die's 221 windows of 10 um, drawn with a bias
towards windows that hold more wires, and ``--seed`` draws others. Each run
below is ``signoff run signoff/dpd.toml --only drc --seed N -j 1 --out
build/signoff/...``, run five at a time, about 23 minutes each.

=============== ============== ==================== ========================== =========
Layout          Seed           Classes beyond stock Markers of such classes    Result
=============== ============== ==================== ========================== =========
signoff-01      11             none                 0                          pass
signoff-01      12             none                 0                          pass
signoff-01      13             V0.M1.AUX.3          1, at (107.21, 68.45) um   fail
M2, no trunks   default        none                 0                          pass
release         default        none                 0                          pass
release         1 to 10        none                 0                          pass
release         14 to 19       none                 0                          pass
=============== ============== ==================== ========================== =========

Only the class that ``signoff-01`` showed was found, and on that layout
alone. "M2, no trunks" is the layout routed from M2 before the trunk rule.
"release" is the geometry of the release layout: seeds 1 to 5 ran on a build
whose DEF differed from it only in the names of eight nets, and the others
on the release layout itself. Markers of further rules (GCUT.AUX.1,
V1.M2.EN.2, M3.W.1, M4.W.5, M5.W.5 and others) appear in the margins that
each window file carries round its window, where shapes are cut off; the
sign-off counts only markers that touch the window, and none did.

Windows that no draw reached
----------------------------

``scripts/drc_windows.py`` maps the window files of each run onto the die's
17 x 13 windows of 9.97 x 9.41 um. The release run's draw and the 16 further
draws on the release geometry (seeds 1 to 10 and 14 to 19) reached 165 of
the 221 windows together::

    $PYTHON_EXE scripts/drc_windows.py build/flow/final.gds <17 run folders>
    windows: 165 of 221 windows drawn by 17 runs, 56 never

The draw favours windows that hold more wires, so the 56 left are mostly
those over the capture SRAMs along the south edge, the gain-table column,
the correlation memory on the east edge
and the sparse north-west corner. No DRC run checked them:

=============== ==================================================================================
y (um)          x spans of the windows (um)
=============== ==================================================================================
0.0 to 9.4      0.0-10.0, 39.9-49.9, 49.9-59.8, 59.8-69.8, 69.8-79.8, 79.8-89.7, 89.7-99.7,
                99.7-109.7, 109.7-119.7, 139.6-149.6, 149.6-159.5, 159.5-169.5
9.4 to 18.8     59.8-69.8, 89.7-99.7, 99.7-109.7, 109.7-119.7, 139.6-149.6, 149.6-159.5,
                159.5-169.5
18.8 to 28.2    49.9-59.8, 59.8-69.8, 89.7-99.7, 99.7-109.7, 109.7-119.7, 139.6-149.6,
                149.6-159.5, 159.5-169.5
28.2 to 37.6    49.9-59.8, 89.7-99.7, 99.7-109.7, 139.6-149.6, 159.5-169.5
37.6 to 47.0    119.7-129.6
56.5 to 65.9    29.9-39.9, 39.9-49.9, 149.6-159.5, 159.5-169.5
65.9 to 75.3    149.6-159.5, 159.5-169.5
75.3 to 84.7    29.9-39.9, 39.9-49.9, 119.7-129.6
94.1 to 103.5   0.0-10.0, 10.0-19.9, 19.9-29.9
103.5 to 112.9  0.0-10.0, 10.0-19.9, 29.9-39.9, 39.9-49.9
112.9 to 122.3  0.0-10.0, 10.0-19.9, 19.9-29.9, 29.9-39.9, 39.9-49.9, 49.9-59.8, 79.8-89.7
=============== ==================================================================================

What was not checked
--------------------

The SRAM cells are empty in the GDS, so the deck sees only their pins there.
A window that no draw reached was checked by no DRC run, only by the whole-die
M1 check above, which covers this one class.
