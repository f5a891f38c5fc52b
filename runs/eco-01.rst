eco-01: rerouting the nets under the DRC marker
===============================================

The whole sign-off ``signoff-01`` left one deck marker, V0.M1.AUX.3 at
(107.21, 68.45) um. It lies on pin A2 of the AOI21 ``_47887_`` (orientation
FS), whose M1 shapes overlap those of pin A1, so the nets of both pins
(``_11972_`` and ``_11985_``) were listed for the ECO stage to route again.
Two ways were tried on the routed database of the frozen RTL.

============================================ ================== ====================================
Attempt                                      Router's check     Deck
============================================ ================== ====================================
wires destroyed after the repair, in an      1 violation, an    not run
incremental session of their own             open, ``_11972_``
wires destroyed with the 83 nets of the      0 violations       V0.M1.AUX.3 still at (107.21, 68.45)
hold repair, in one incremental session
============================================ ================== ====================================

The router takes the same access to the pin on the second route, so the
M1 round the cell's V0 is widened again. Neither change was kept, and the
layout stays the one that ``signoff-01`` judged. A change that moves the
access, such as a different placement of the cell or a blockage over the
pin's other access points, is the next attempt. The marker stays in
``signoff/pending``.
