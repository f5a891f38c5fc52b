mend-01: three RTL faults mended, and the first layouts of 1.4, 2.1, 3.1 and 4.1
===============================================================================

Three faults of the 1.0 RTL, carried by every release up to 4.0, were mended
in one change of the RTL and the crossing entries (design review, F1 to F3),
and the four levels that the flow's own stages build were laid out again.
This record covers the runs from the first mended layout to the sign-offs
with ``--record``.

Faults and tests
----------------

Each test below was run on the RTL of commit c0bbff2 and on the mended RTL
(commit a924419), in Verilator and, for the unit benches, in the simulator
of ``tools/unit.sh`` too.

============================ ================================================= ==========
Test                         On c0bbff2                                        Mended
============================ ================================================= ==========
corner ``idle_capture``      ``COEFFICIENT 0 reads 3dba58f0, expected          PASS
                             36364000`` (18 of 18 wrong), and the gap update
                             ends with ``STATUS 00000200`` (error 2)
corner ``build_status``      ``STATUS read 900 cycles on: STATUS 00000043,     PASS
                             expected 00000002`` (bank 1: 0x47)
unit ``capture``             7,773 errors, first ``late transmit: pulse 1351    PASS
                             ... expected 1361``
unit ``update_ctrl``         47 errors, ``busy 1, phase 4, armed 1 after the    PASS
                             edge that armed the swap``, ``update_cycles 136,
                             expected 135``
unit ``ring_reset``          7 of 20 cases fail, 3 hang: ``STATUS read 1 after  PASS, 0 of
                             the reset: no response within 400 ring cycles,     20 forces
                             the ring hangs`` (forced ``u_xing.request``)       change a value
============================ ================================================= ==========

The boundary of code 3 and the start of the capture were measured in a
scratch bench of the whole 1.3 block, not committed, which writes the
registers through the ring and stamps each sample with its cycle. With S the
cycle of ``u_regs.update_command`` and T = ``CAPTURE_TIMEOUT`` (1,100, 1,600
and 3,000, offset 0), the last sample, x(1023) or y(1023), may come in
S + T + 1, and one cycle later gives code 3, with ``UPDATE_CYCLES`` T + 3.
x(0) is the output in S + 2, or the first valid one after it. 45 runs of the
sweep and 6 of the start matched, and four runs of the bench with its rule
moved by one cycle failed.

Two commands of ``build_status`` pass on c0bbff2 too: a build written in
the cycle of the 0x43 read acts one cycle later, when the old RTL has already
left the build, so fault 2 shows in the ``STATUS`` sweep alone.

First layout and sign-off of 4.1
--------------------------------

The first mend took the core reset into the ring side through a plain
two-flop ``dpd_sync`` of ``core_rst_n``. The flow stopped at the floorplan,
since its constraint check counts the first stage's data pin, bounded by the
reset ports' maximum delay, as unconstrained. After a check for such pins
the 4.1 layout was built and signed off::

    SIGNOFF FAIL dpd_lanes2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
        fail run/test=clipped: BENCH FAIL, after: ERROR [86978.700 ns, core cycle 95686] read of CLIPPED
        across a core reset answered with status 0

The ring side now saw a core reset two or three ring edges after it fell,
while an answer that the core gave just before the reset reached the crossing
through ``acknowledge``'s synchronizer up to two edges sooner, so the access
was answered as done where the locked bench requires status 1. The plain
synchronizer also missed the short core reset pulses of the ``ring`` unit
bench (0.6 ns between two ring edges), after which the crossing waited for
``acknowledge`` for ever. Both were mended in the RTL, not in the benches:

* ``u_core_rst_catch``, a ``dpd_reset_sync`` on ``ring_clk``, catches a reset
  of any length, and ``u_core_rst_seen``, a ``dpd_sync``, resamples it. The
  constraint check's exception was taken out again, since the first stage's
  data now comes from a clocked flop.
* The crossing holds each answer for three ring edges (``RING_CONFIRM``) and
  ends the access with status 1 if ``core_rst_seen`` rises meanwhile.

The locked bench then passed all 15 runs in 69 s (``--only bench`` on the
4.1 sources). ``bench_update_cycles`` rose from 32,560 to 32,624: the update
itself ends one cycle sooner, and the bench's stream starts about 65 cycles
later, after ``STATUS.busy`` reads 1 through a ring access that now takes
three ring cycles more.

Crossings
---------

With the plain synchronizer the crossing check failed on the reset entry
(``u_core_rst_seen.stage_second: matches no crossing``). With the catching
flops it found two crossings of ``core_rst_n`` with no entry, into
``u_core_rst_catch``. The entries now send ``core_rst_n`` into
``u_core_rst_sync`` and ``u_core_rst_catch`` by scheme ``reset`` and into
``u_core_rst_seen.stage_first`` by scheme ``synchroniser``, and restrict
scheme ``other`` to the core clock's registers. On the 1.4 layout the check
passed 9 of 9 items and lists 1,138 core registers under ``other`` and no
ring-side register.

Layouts
-------

Three findings on the way changed the flow rather than a setting:

* The compact derivative's pins moved with the new netlist (107 of 125
  signal pins in ``views_compact/dpd.lef``), so 2.1 takes the released 2.0
  abstract as its pin frame, as 3.x and 4.x take that of 1.x. The 2.1
  abstract is then byte for byte that of 2.0.
* The spare check failed on 1.4 (oai22 at 25.46 um from ``rebuffer2``) and
  4.1 (oai21 at 26.00 um). The grid points over the capture memories had
  scattered their clusters around the macros' edges and gaps by up to 11 um.
  Placing the spares before placement repair left the same miss, since the
  free sites were those of the first legal placement. Grid points on a macro
  now move to its nearest edge, one row into the free area, and the worst
  reach is 22.98, 23.30, 22.11 and 23.06 um on 1.4, 4.1, 2.1 and 3.1.
* The ECO stage read sign-off parasitics whenever a sign-off had left them
  and they held as many nets as the routed database, which is the case
  exactly when the stage had repaired nothing. With route hold at FF near
  its 10 ps margin (2.1: 10.26 ps, 1.4: 10.46 ps by the flow's extraction),
  a second make after a sign-off could then repair and change the layout
  that was signed off. Raising the global-route hold targets did not make
  route hold predictable (on 4.1 detailed routing took 10 ps of hold with
  a target of 18 ps), so the stage now reads sign-off parasitics only when
  ``ECO_PARASITICS`` names them, and each level builds one layout whatever
  sign-off runs have left. The hold targets stay as released.

The last global route of each level left 2 to 4 tracks over, which
detailed routing cleared with no violation. The ECO stage then repaired
463 cells on 2.1 (route hold +7.9 ps by the flow's extraction) and nothing
on 1.4, 3.1 and 4.1 (+10.5, +11.2 and +11.7 ps).

The timing models of 4.1 failed the own model check at first: the setup of
``tx_in_frame`` read 89.69 ps in the model against 85.16 ps flat at SS, over
an ``AO332x1`` whose inputs carry one signal. Barring the cells that 3.1 bars
moved the miss to ``ring_in_data[6]`` and ``tx_in_valid`` (+4.79 and
+4.26 ps), so the bar was taken out again and the timing views are now
written with the router's joint inputs off, as the timer census had shown
(``tools/timing_views.tcl``). The models then match flat timing within
0.42 ps at SS and 0.27 ps at FF on every level.

Sign-off
--------

``signoff run signoff/NAME.toml -j 10 --record`` at commit f470871, one
level at a time, 12 to 14 minutes each, all ending SIGNOFF PASS with 29
checks passed:

======================================= ============ ============ ============ ============
Figure                                  1.4          2.1          3.1          4.1
======================================= ============ ============ ============ ============
setup, func, SS                         +41.3 ps     +40.7 ps     +40.5 ps     +42.0 ps
hold, FF                                +9.9 ps      +12.4 ps     +10.8 ps     +11.9 ps
setup, scan_shift, SS                   +2,382 ps    +2,347 ps    +2,436 ps    +2,338 ps
update, trigger to armed swap           60,270       60,270       60,323       32,624
synthesized cells                       40,926       40,926       42,548       46,640
placed standard cells                   45,529       46,289       47,183       52,012
utilization                             54.7%        61.6%        55.7%        59.6%
static drop (estimate)                  2.36%        1.99%        2.04%        2.53%
coverage, lines and branches            98.6, 97.3%  98.6, 97.3%  98.6, 97.5%  98.6, 97.5%
mutants, all and control                28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 17/20
======================================= ============ ============ ============ ============

Against the released layouts (1.3, 2.0, 3.0.1, 4.0) setup moves by -2.5,
-6.7, +7.0 and +3.2 ps and hold by -1.7, +1.6, -0.3 and +0.3 ps. The ring
chain holds 183 flops, 5 more than before (the resampling flops, the
crossing's hold count and its held status).

Every flow run is deterministic at its pinned threads: a rebuild after a
comment change in ``flow/pins.tcl`` gave the same final DEF on 1.4, 4.1 and
3.1.

Not run in this record: DRC draws beyond each sign-off's own 45 windows.
