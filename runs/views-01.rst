views-01: first hand-off views and their checks
===============================================

``make views`` built the hand-off views from the routed layout that
``signoff-01`` judged (47,685 instances without fill, 44,561 of them placed
cells), and ``make check-views`` and ``make check-views-fails`` checked them,
at commit 8bbb69a with 4 place-and-route threads. The abstract and the three
models were then committed, and ``signoff run signoff/dpd.toml --only
rebuilt`` found them equal to a clean rebuild (4 of 4 items).

The first build also reran the ECO stage, because its recorded inputs named
sign-off parasitics that this build folder does not hold. The ECO wrote the
same database again, so the final database and everything after it stayed
as they were.

========================== ======== =================================================================
Step                       Time     Result
========================== ======== =================================================================
layout views               1 s      database, DEF, both netlists, abstract
GDS of the views           8 s      no shape above M7, the three SRAM cells empty
SS, TT, FF timing views    9 s each model and SPEF; setup +36.9 ps at SS, hold +13.4 ps at FF
whole ``make views``       40 s     from an empty ``build/views``
abstract check             1 s      2,393 checks on two copies (R0 and MY), all pass
model check, SS            79 s     206 port figures, worst +0.87 ps (bound 2 ps), minimum periods
                                    within 0.22% (bound 1%)
model check, FF            81 s     206 port figures, worst +0.40 ps, minimum periods within 0.82%
``make check-views-fails`` 212 s    the three bad cases fail as they must
========================== ======== =================================================================

Lines from the checks::

    abstract: PASS: 2393 checks, 125 signal pins and 2 supply pins on each of 2 copies
    model: PASS: ss: 206 port figures within 2.0 ps of flat timing (worst 0.87 ps), 2 minimum periods within 1% (worst 0.22%)
    model: PASS: ff: 206 port figures within 2.0 ps of flat timing (worst 0.40 ps), 2 minimum periods within 1% (worst 0.82%)
    abstract: FAIL: u_dpd_0/tx_out_valid on M4 is on the east edge, frozen west
    model: FAIL: ss: 208 of 208 figures differ by more than 2.0 ps or 1% of the period
    model: FAIL: ff: core_clk period: model 872.10 ps, flat 466.92 ps (+405.18)

The traps that the hand-off notes warn of showed less with this layout
tool. A model written with ``set_driving_cell`` kept came out equal to the
one of the views. An FF model written with both corners loaded differed
only in the minimum periods, which took the SS values (872.1 ps for 470.7 ps
on ``core_clk``), while every arc was equal. The check was therefore given
the minimum periods to compare, and that model is one of its bad cases. The
other leaves the extracted parasitics unread, which takes the wires out of
every arc (``tx_in_valid`` hold 143.8 ps becomes 91.9 ps at SS).

The minimum period of ``core_clk`` at FF is 3.8 ps (0.82%) longer in the
model than in OpenSTA's flat timing. The layout tool's own
``report_clock_min_period`` in the view session gives the model's 470.73 ps,
so the two timers differ on the worst inner path, and the ports, which
agree within 0.4 ps at FF, are not concerned.

The models' delay arcs come without on-chip variation, while their setup and
hold arcs hold the block's 5% derate. The model check therefore applies the
constraints' global derates on the model's side, and the integration guide
tells the parent to do the same.

Not checked: the views of scan shift, which are not written, the scan and
reset pins in the model check, the TT model against flat timing, and pin
access from a routed parent.
