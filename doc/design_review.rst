Design review
=============

Before design work began, the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Rows R1 to R10 are those faults,
R11 and R12 come from a second reading of the plan, R13 from the
closure review of the frozen layout, R14 to R18 from a review of the
spare-cell plan of release 1.2 (specification, Floorplan, Spare cells) before
its first placement run, and R19 to R22 from a review of the 1.3 clip flag
(``STATUS.clipping``) and its plan to make it on the 1.2 spares, before the
change was made. R23 to R28 come from a review of the compact derivative's
floorplan plan (specification, Compact derivative) before its layout was
built, and the trial placement ``compact-01`` had run before that review to
measure the plan's density. R29 to R37 come from a review of the speed
grade's plan (specification, Speed grade at 1,228.8 MHz) before its first
layout run, when its trial synthesis had run and no floorplan or placement.
D1 to D4 come from a review of the two-lane derivative's plan
(specification, Two-lane derivative) before its first layout run, with its
first synthesis run before the review, and D5 was found when the 4.0
sources were measured against that plan. F1 to F3 are faults of the 1.0 RTL
that every release up to 4.0 carries, each shown by its failing case, and
mended in releases 1.4, 2.1, 3.1 and 4.1. The review of the spare-cell plan
worked three fixes through the plan on the 1.1 netlist and placement: the
reset value of ``u_regs.gap_limit[4]`` flipped (one NOR2, 32 um of wire), a
new address 0x0B read into ``access_rdata[0]`` (8 spares of one cluster,
about 140 um of wire) and an AND term on the enable of the
``u_solve.load_value`` clock gates (a NAND2 and an inverter, about 49 um).
All three fit, with the spares of each kind within the reach and with 48 to
92 ps of added delay on paths of 240 ps or more slack. Each fix below is now
in the specification or the interface description. The last column names the
test or run that covers the case, and says plainly where one is still
planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run
   * - R1
     - A root gate's enable flop is held at 0 in reset, so the registers behind
       the gate never see their synchronous reset. A stage-9 valid bit left from
       power-up or a scan load keeps ``tx_out_valid`` at 1 (or X) through reset,
       and the capture and pass counters keep stale state after a core reset in
       mid-update.
     - high
     - The synchronized reset forces every wake term high, so every root gate
       opens during reset. The minimum reset length covers the enable flop, the
       gate's latch and two gated edges.
     - Testbench run ``test=start`` from a random two-state start, with a core
       reset while only stage 9 holds a valid sample (``tx_out_valid`` low
       within the reset). Run ``test=workload`` resets the core in mid-capture,
       then triggers an update whose coefficients match the model. The start
       after a scan load and the four-state netlist run are planned.
   * - R2
     - With all-zero feedback the diagonal load turns the matrix into a scaled
       identity, so the pivot test passes, every coefficient is 0 and the swap
       mutes the transmitter.
     - high
     - Every unloaded diagonal entry is compared with ``ENERGY_FLOOR``, and one
       below it aborts the update with error 4.
     - Testbench run ``test=zero_feedback``: error 4, and the tables,
       coefficients, active bank and armed state are unchanged. The solver
       unit bench has the same case bit-exact against the model.
   * - R3
     - Six 14x14 Booth products a component give 49 rows in one stage, about
       1,165 ps with full adders or 1,022 ps with 4-2 compressors at SS in LVT,
       against 909 ps.
     - high
     - The index drives tap 0's address straight into the macros (two stages
       merged), x is Booth-encoded early, and the reduction is split over stages
       6 and 7. The latency stays 9 cycles.
     - Stand-alone synthesis of the actuator at SS with RVT and LVT: +233 ps
       into stage 6 and +366 ps into stage 7. ``tx_latency_cycles`` is 9 in run
       ``test=workload``. Placed setup slack +35.7 ps (``runs/place-01.rst``).
   * - R4
     - Narrow carriers (5 and 10 MHz) give condition numbers of 1e9 to 1e10.
       Without a load most modelled captures fail the pivot test, and an absolute
       load does not follow the signal power.
     - medium
     - The load is ``LOAD_RATIO`` times the mean unloaded diagonal, with a
       nonzero reset value chosen with the model, and the pivot test is relative
       to it. Entries outside Q2.12 saturate and are counted in ``SATURATED``.
     - ``model/load_study.py`` over 32 captures (5 to 100 MHz, four power
       levels): no abort and no saturated entry at the reset value 2^-20. Run
       ``test=workload`` takes a second update on a 5 MHz carrier with
       ``SATURATED`` 0 and coefficients equal to the model's.
   * - R5
     - A capture that spans a transmit stop pairs samples from different bursts
       in 41% of its rows and installs wrong coefficients. If the transmitter
       never resumes, the update never ends.
     - medium
     - A gap longer than ``GAP_LIMIT`` in either stream (error 1 or 2), or a
       capture longer than ``CAPTURE_TIMEOUT`` (error 3), aborts the update.
     - Testbench run ``test=capture_errors``: ``tx_in_valid`` stopped at
       capture sample 600 for 1,000 cycles and for good gives error 1 with the
       tables unchanged, well within 65,000 cycles. The capture unit bench
       checks errors 1 to 3 against the model.
   * - R6
     - The builder checks for an armed swap when it issues a write, so its last
       write can land after the swap in the bank now being read, or leave a stale
       bin 63.
     - medium
     - The swap is armed only when the end marker leaves stage W3. Each write
       carries its bank, and an assertion checks that it is never the bank being
       read.
     - Testbench run ``test=transmit``: a frame marker on every sample around
       the end of a build, and all 192 entries checked through the output after
       the swap. The write-bank assertion is on in every run and never fired.
   * - R7
     - An armed swap holds up the next update. With a frame period of 500,000
       cycles, a second update arms about 481,000 cycles after its trigger, and
       without frame markers it never arms.
     - medium
     - A build that starts while a swap is armed disarms it in the same cycle as
       the frame check, writes the idle bank and arms again.
     - Testbench run ``test=workload``: a second update started while the
       first one's swap is armed, with no frame marker in between, arms after
       60,208 cycles and the next frame swaps in its tables.
   * - R8
     - The solver cannot always interleave three sums. D₈ is one real sum of 8
       terms, and the last substitution steps have two, so the three-stage adder
       would read a partial sum 1 or 2 cycles old.
     - medium
     - A scoreboard holds issue until an operand has left the adder, and a lone
       sum is spread over three partial sums by index modulo 3. The model uses
       the same order.
     - Solver unit bench: 16 systems bit-exact against the model, with the
       issue assertion on. With the scoreboard disabled the assertion fires.
   * - R9
     - Two facing capture pairs need 90.9 um (95 um with halos) in a 90 um
       region, and a 160 x 115 um core gives 53.2% utilization, not 52%.
     - medium
     - The capture region runs from x 52 to 148 and the core is about 162.5 x
       116 um, recomputed from the scan netlist at RTL freeze.
     - Run ``place-01``: core 164.9 x 117.7 um at 52.03%, the capture pairs
       inside x 52 to 148. The floorplan check in CI passes and fails on its bad
       case.
   * - R10
     - The ``tx_out`` budget left out the launch clock. With insertion near 360 ps
       at SS, OCV on the launch path and the stage-9 flops' skew eat into the
       517 ps.
     - low
     - The budget takes 5% OCV on the launch insertion and holds the stage-9
       flops within 20 ps of the mean arrival.
     - Planned. Timing at SS after clock tree synthesis of ``tx_out_*`` and of
       the stage-9 flops' latency against the mean, and the sign-off port budget
       and clock checks.
   * - R11
     - A short core reset falls between two ``ring_clk`` edges (edges at 0 and
       10 ns, ``core_rst_n`` low from 2 to 8 ns) while an access waits in the
       core. The core forgets the access, and a plain synchronizer on the ring
       side never samples the reset. A toggle handshake then waits for ever, and
       a level handshake repeats a write already made, such as an update
       trigger.
     - high
     - The synchronizers that carry each reset to the other side assert
       asynchronously, so the ring side sees a pulse of any length and answers
       with status 1. Each reset lasts at least 3 ``ring_clk`` periods and 16
       ``core_clk`` cycles, so ``request`` is low before the core leaves reset.
       The core side acts on no request until it has seen ``request`` low after
       any reset.
     - Control unit bench ``ring``: 90 core reset pulses between two ring
       edges during a write, never a repeated write or a hang. Testbench run
       ``test=resets``: a core reset swept over 96 core cycles of a ring write,
       status 1 during the reset, and an access in the first cycle after it.
   * - R12
     - The transceiver has two identical blocks on one daisy-chained ring and no
       node-identity input. A fixed node address in both makes a write of
       ``bypass`` or an update trigger for one chain act on both, or the first
       node takes every request and the second is never reached. A testbench
       with one instance passes.
     - high
     - Position addressing. A request carries a 6-bit hop count, a node takes a
       request that arrives with count 0 and forwards any other with the count
       less one, and responses are forwarded unchanged. A request that returns to
       the host was taken by no node.
     - Control unit bench ``ring``: two nodes in series reached with hop
       counts 0 and 1, and a request with count 2 returned to the host untaken.
       Testbench run ``test=ring``: hop counts 1, 32 and 63 forwarded with the
       count less one. Two whole blocks in one bench are not simulated, since
       the testbench holds the design once.
   * - R13
     - Each scan chain ends on a datapath flop without reset, wired straight to
       its ``scan_out`` bit. In ``func`` the parent sees ``scan_out`` unknown
       after reset and toggling with the transmit data, so an integrator's
       four-state check of the block's outputs fails and the pins draw power.
     - low
     - The scan stitch stage ends each chain in an AND gate with
       ``scan_mode``, so ``scan_out`` is 0 while ``scan_mode`` is low. A change
       after RTL freeze, in the stitch stage only.
     - ``make check-xprop``: every ``scan_out`` bit is 0 in every sample after
       reset, counted as a control output. ``make check-scan``: each chain
       traces through its gate to ``scan_mode``, and shifts with
       ``scan_mode`` at 1.

   * - R14
     - The plan said that a fix at the reach of 25 um (near 80 ps) fits within
       the slack of every control path. ``u_act.stage8_clip`` has 72.7 ps at
       the 1.1 sign-off, and ``u_solve.floor_fail`` and ``pivot_fail`` near
       76 and 79 ps on estimated wires.
     - medium
     - The plan names these endpoints and requires a fix on an endpoint under
       about 100 ps to take the nearest cluster (9.0, 2.5 and 11.7 um away)
       and be timed before release.
     - None until a fix uses a spare. The spare check holds the reach
       (``make check-spares``).
   * - R15
     - A fix that uses a spare flop was to take the nearest leaf of its
       clock, which in 1.1 clocks only a clock gate, and to join the nearest
       chain in metal with no hold delay, where 1.1 needed 12 hold buffers for
       18 new scan links.
     - medium
     - The flop takes the nearest leaf that drives only register clock pins
       of the same clock, and either stays out of the chains with ``SE`` low
       or joins one through the cluster's buffer or two inverters, with hold
       checked in ``scan_shift`` at FF.
     - None until a fix uses a spare flop. The 1.1 ECO used the same leaf rule
       (``runs/eco1.rst``).
   * - R16
     - The 1.1 rows hold no empty site (24,880 um of cells and 30,520 um of
       fill and taps), so every spare replaces fill, which the plan's "free
       sites" and "no released cell moves" left unclear.
     - low
     - The plan says that spares take fill sites, that the fill under them is
       removed and the rows are refilled, and that the frozen check counts no
       fill.
     - Spare run ``eco2``: fill removed and added, 0 released cells moved
       (``runs/eco2.rst``); sign-off ``dpd_eco2`` goals ``cells_moved`` and
       ``cells_removed``.
   * - R17
     - The clusters were numbered from 00 with no order, so a query such as
       ``spare_c07_*`` could not be tied to a place.
     - low
     - Grid points are numbered row by row from the lower left (c00 to c39),
       then the dense clusters (c40 to c44) in the plan's order, and the run
       record lists each cluster's place.
     - Spare run ``eco2``, cluster table in ``runs/eco2.rst``.
   * - R18
     - The plan gave "no usable x1" as the reason for XOR2x2 and XNOR2x2, but
       1.1 uses XOR2x1 863 times and XNOR2x1 561 times.
     - low
     - The reason given is the real one: the x1 cells are wider (0.648
       against 0.594 um).
     - None needed (a text fix).
   * - R19
     - With bit 3 set while the count is not 0, five of the ten bench runs
       (transmit, commands, capture_errors, resets, solver) fail on a
       ``STATUS`` read that expects bit 3 at 0 after ordinary traffic that
       clips, for example ``STATUS 00000008`` after a swap by frame. The
       plan's "nothing else changes" did not hold for the bench, nor for its
       gate-level runs.
     - high
     - The bench models the flag from its ``CLIPPED`` reference and checks
       bit 3 on every ``STATUS`` read of every run, with a run of its own for
       the cases where reads meet samples, resets and saturation.
     - ``+test=clipping`` and every other run of ``dpd_eco3``'s bench, RTL and
       gate level; the unit bench ``regs``; nine hand mutants of the flag,
       each failed by at least one run (``tb/README.rst``).
   * - R20
     - The plan routed the change on M2 and M3 and kept every other layer,
       but 18 of the 26 nets that it tapped ran above M3 in 1.2, four of them
       to M5 (QN of count bits 2, 5 and 6, and of ``access_write``), and a
       tapped net is rerouted whole.
     - medium
     - Bits 2, 5 and 6 are taken after the 1.1 inverter on QN, the decode is
       taken from the released STATUS decode's four terms instead of the
       address, valid and write registers, and clusters whose tie net reaches
       above M4 are passed over. The ECO checks that no tapped net reaches
       above M4. M4 and V3 change only where released wires of touched nets
       are taken off.
     - ``make check-metal-only`` (``scripts/gds_diff.py``): only V1, M2, V2,
       M3, V3 and M4 differ from 1.2; the sign-off's ``[frozen]`` check holds
       V4, M5, V5, M6, V6 and M7 (``runs/eco3.rst``).
   * - R21
     - The plan timed one endpoint. The 1.1 count's own carry path
       (``clipped_count[1]`` QN to ``clipped_count[14]/D``) had 78.7 ps at the
       1.2 sign-off, under R14's 100 ps and not named there, and a tap on
       that QN takes it to about 52 ps.
     - medium
     - Count bits 0 and 1 are also taken after their inverters, so that the
       carry path's QN nets carry no new load, and every path through a
       tapped net is timed, besides those through the spares.
     - ``scripts/patch_timing.tcl`` on the sign-off's parasitics of 1.2 and
       1.3, both modes (``runs/eco3.rst``).
   * - R22
     - A ring reset during a read of ``CLIPPED`` that the core has
       performed clears the count with no response, so the flag falls to 0
       without a core reset. The plan's "a ring reset alone does not clear
       it" read as if that never happens.
     - low
     - The interface's table of requests that meet has a row for it.
     - ``+test=clipped`` reads ``STATUS`` after each ring reset during a read
       of ``CLIPPED`` and holds the flag to the count read after it.
   * - R23
     - The actuator strip is no longer the densest region. The free rows
       outside macros and halos are 13,065 um² for 6,923 um² of cells (53%);
       with 46% to 50% in the strip, the centre and north-east, which also
       carry the table and capture buses, rise to about 55%, against about
       46% in 1.x, and the plan's 65% for the densest squares rested on 1.0.
     - medium
     - The plan names the centre and north-east as the densest region and
       judges it on a trial placement and global route of the floorplan.
     - ``compact-01``: densest 10 um squares 63.8% after placement, 7
       overflowing gcell edges in the last global route (5 in 1.x); then the
       placement, global route and route records of ``compact-02``.
   * - R24
     - The targets keep "52% starting utilization", which 2.0 cannot meet:
       its cells, taps and macros (10,131 um²) would need a core of
       19,483 um², more than the 18,000 um² die.
     - medium
     - The 2.0 floorplan target is 58.2% (within 1 point), a setting of the
       level that the floorplan check reads, and the targets table says so.
     - ``make compact-check-floorplan`` and its bad case.
   * - R25
     - Only points on the capture macros were said to move. Points c02 and
       c10 fall in the transmit pair's halo, c17 in the table column's halo
       and c23 inside the correlation memory, so three clusters would stand
       in halos and one in a macro.
     - medium
     - Every point in a macro or halo takes the nearest free sites outside
       it, as in 1.2 (the placement takes only free row sites outside the
       halos).
     - The spare check on the 2.0 layout: no spare in a halo, reach at most
       25 um for every kind.
   * - R26
     - The 4.7 um gap between the table column and the transmit pair leaves
       2.6 um of rows (x 45.7 to 48.3) between the halos, with no M5 strap
       over them (straps at x 43.5 and 48.9), so those row segments get no
       supply via.
     - medium
     - The capture region ends at x 145.0, so the gap is 7.3 um and its free
       part (x 45.7 to 50.9) holds the strap at x 48.9.
     - The flow's power grid check at every stage, and the sign-off's grid
       and drop checks.
   * - R27
     - The drop estimate scaled by die area (2.73%) is optimistic: the cells
       outside the macros grow 1.19 times denser, which gives about 2.82%,
       and a fallback on M7 alone would come late.
     - low
     - The M7 straps go to 8.1 um from the start (13.9% of the M7 tracks).
     - Sign-off ``ir`` on the 2.0 layout, and the grid share check.
   * - R28
     - Pins were given partly in die and partly in core coordinates, no
       region kept the east scan pins away from the correlation memory,
       whose M1 to M4 obstruction and halo fill the margin from die y 53 to
       77, and the capture text spoke of one halo between the pairs.
     - low
     - Every pin region is given in die coordinates, the scan pins stand in
       y 80 to 110, and the text says two halos.
     - ``make compact-check-floorplan`` (pin sides and channel) and the
       sign-off's placement and routing checks.
   * - R29
     - Moving a 4-2 level from stage 6 into stage 7 cannot close the
       actuator: the two stages had 54.7 and 130.0 ps at 909 ps, 5.8 ps short
       together at 813.8 ps, and one level (about 93 ps in LVT) takes stage 7
       to about −55 ps. The fourth power's next stage misses by 2.6 ps too,
       so "one stage later" needs a new register stage.
     - medium
     - Both stages take SLVT, and the only RTL fallback named for the
       fourth power is a stage of its own with the basis terms and the
       transmit sample delayed to match.
     - ``fast-01`` and later runs: the worst paths into stages 6, 7 and 8
       and into ``fourth_*_q`` and ``mag4_q`` at placement and global route.
   * - R30
     - At 983.04 Msps in a 1,228.8 MHz clock, 4 of 5 cycles carry a sample,
       so the capture of 1,279 samples takes 1,599 cycles instead of 1,431
       and the update 168 cycles more. The bench's fixed pattern streams
       1,098 Msps at the new clock, so its figures are not measured at the
       product's rate, and the power scaling assumed activity that grows
       with the clock.
     - medium
     - The plan gives the update at the product's rate (61,208 cycles
       planned, about 60,374 from the bench's figure), says that the bench's
       figures are measured at 1,098 Msps, checks ``GAP_LIMIT`` and
       ``CAPTURE_TIMEOUT`` at 0.8 samples a cycle, and says which powers
       grow with the clock. The bench is the specification's and stays as
       it is.
     - Sign-off bench figures of ``dpd_fast`` (``update_cycles`` at most
       65,000) and ``release-3.0``.
   * - R31
     - The M7 straps are the block's supply pins. At 8.1 um they would meet
       the 1.x straps only every 32.4 um, so two in three 1.x supply pins
       would move, against a block meant for the 1.x slot. The 1.9% drop
       estimate cited no measured 2.0 drop.
     - medium
     - M7 goes to 5.4 um with the 1.x offset, which keeps every 1.x strap
       and adds one between each pair (about 20% of the M7 tracks), and the
       estimate cites ``release-2.0`` (2.01% measured).
     - Sign-off ``ir`` of ``dpd_fast``, the grid share check, and the
       integration notes' supply pin paragraph.
   * - R32
     - The endpoint table counted rows, not endpoints (15,138 rows for
       13,969 endpoints), said "four units" over six rows, summed the solver
       classes to 65 of 67, and left out the flow's 20 ps margin, with which
       559 endpoints in 40 banks need work.
     - low
     - ``scripts/period_budget.py`` keeps each endpoint's worst path and
       counts those short of the margin too. The table and text were
       regenerated from it.
     - ``scripts/period_budget.py --margin 0.020`` on the 1.3 sign-off's
       timing at SS.
   * - R33
     - Figures of the budgets were wrong, though every path passes: the
       inferred local gates keep 162.1 ps, not 194.9 ps, the stage 5
       register's worst path is the bank select (191.4 ps), "101 ps in hand"
       matched neither period (``tx_in`` keeps 39.7 ps), and the sign-off's
       port-skew bar is 5% of the period, 40.7 ps. A ``tx_in`` register 20 ps
       early leaves only the 20 ps margin.
     - low
     - The figures were corrected, and the ``tx_in`` registers are held
       within 20 ps of the mean arrival, with SLVT allowed on their input
       paths.
     - The tree stage's port skew report and the sign-off's ``clocks``
       check of ``dpd_fast``.
   * - R34
     - The FP32 section left out the multiplier's first stage, the worst
       solver class (50 endpoints, −44.6 ps), and called the paths short;
       they hold 18 and 19 cells with 715 and 701 ps of logic.
     - low
     - The section names the multiplier and the path lengths, with the
       saving of a full SLVT swap (197 and 143 ps against 65 and 62 ps).
     - Worst solver paths at placement and global route of the trial run.
   * - R35
     - SLVT on a launch flop takes hold from the scan link behind it, the
       shortest path: ``u_build.total_order[1]`` to ``u_build.total[33]/SI``
       would fall from 11.6 to about 6.6 ps at FF from LVT, and fail from
       RVT. The SLVT speed-up at FF over RVT is 29% to 32%, not 11% to 14%.
     - low
     - Flops, clock gates, hold buffers and the tree are barred from SLVT;
       only combinational cells of failing setup paths take it.
     - The flow's SLVT step (``admit_slvt`` in ``flow/setup.tcl``) and hold
       at FF in the sign-off of ``dpd_fast``.
   * - R36
     - The SLVT leakage was half the kit's value (NAND2x1 at TT 0.85 nW in
       LVT and 8.54 nW in SLVT), so 7,000 cells add 0.06 to 0.15 mW, and idle
       is about 4.9% of full load, not 4.2%.
     - low
     - The estimate was corrected.
     - The idle power check of the 3.0 layout.
   * - R37
     - The limits hold die area and aspect as goals, which a die of
       171.0 x 121.3 um meets without fitting the 1.x slot, and the plan left
       the floorplan utilization unbounded, so the floorplan check could not
       fail on it.
     - low
     - The floorplan check holds the 3.0 die to exactly 169.506 x 122.310 um
       (setting ``die_size``) and the utilization at the floorplan to 52%
       within one point.
     - ``make fast-check-floorplan`` and its bad case.
   * - D1
     - The update budget's sum was wrong: 1,440 + 27 × 1,024 + 100 + 3,000 +
       1,200 is 33,388, not 33,340, so the margin to 35,000 is 1,612 cycles
       (4.6%), not 5%. The specification's two-lane row (27,700 for
       correlation, 33,340 in all) allowed only about 50 cycles for the
       pipelines and writes.
     - low
     - The budget is 33,388 cycles and the row is corrected. About 32,560
       cycles are expected from 1.3's measured 60,206.
     - Bench figure ``update_cycles`` against the goal of 35,000: 32,560 on
       the 4.0 sources in the sign-off's bench check.
   * - D2
     - The centre's growth was taken as the whole one-lane ``u_corr``
       (830 um²), not the 6,172 cells between the two first syntheses, which
       give about 960 um² after growth, about 60% utilization and about
       52,300 placed instances. The plan used both 52,000 and 53,000.
     - low
     - The growth comes from the measured difference, and one placed
       estimate (52,500) serves the table and the cells ceiling (105,000).
     - First synthesis and placement of ``dpd_lanes2``: 46,632 cells, 56.47%
       by the project's own floorplan check, placed setup slack +30.9 ps at
       SS.
   * - D3
     - "Full load rises, so the idle share falls" does not follow as
       measured. The bench's workload window mixes streaming alone with
       adaptation, so it does not measure full load (the actuator streaming
       while adaptation runs), and the second lane's leakage raises idle.
     - low
     - Full load is measured over a window in which adaptation runs
       throughout, and the plan says that the idle share may rise slightly.
     - The project's idle power check on 4.0 with that window, and on 1.3 in
       the same window for comparison.
   * - D4
     - Tightening the grid pitch in the centre would move M7 straps, which
       are the block's supply pins, while the centre's cell area grows by
       about 44% (41% by the first synthesis).
     - low
     - Every 1.x M7 strap is kept. Straps are added on M6, or on M7 only
       midway between 1.x straps, so the 1.x supply pins stay a subset.
     - The floorplan check's slot and pin comparison with 1.x, supply pins
       included, the grid share of M6 and M7, and static IR drop.
   * - D5
     - Found by measurement against the plan. The plan and D3 expected the
       bench's workload window to shrink with the update to about 45,000
       cycles, 72% of them in the update. On the 4.0 sources it runs from
       14,729 to 76,009 ns, 67,415 cycles, of which the update's 32,560 are
       48% (1.3: 72,630 cycles, 83%), since the window ends a fixed stretch
       of samples after the first update's trigger, not at the update's end.
     - low
     - As for D3, full load is measured over the update's own window.
     - The window line of the idle power check.
   * - F1
     - An update commanded while the transmitter is off, with feedback valid
       throughout. The capture counted feedback, its skipped samples and its
       gaps from its opening, two cycles after the command, so y(0) came
       from about 325 cycles before x(0) and the fit paired samples from
       different times. A feedback pause longer than ``GAP_LIMIT`` before
       x(0) failed the update with code 2.
     - high
     - Feedback is counted only from x(0)'s cycle (``tx_started``), in the
       RTL and in the reference model. ``CAPTURE_TIMEOUT`` still counts from
       the command.
     - Corner bench ``idle_capture``, unit bench ``capture`` (late transmit,
       pauses before and after x(0)).
   * - F2
     - A ``STATUS`` read in the cycle after the edge that arms the swap at
       the end of a build read busy, phase 4 and armed together (0x43), and
       a command in that cycle was ignored, since the phase left the build
       one edge after ``swap_armed`` rose.
     - low
     - The phase ends at the edge that sets ``swap_armed`` (``swap_arming``
       from the actuator). ``UPDATE_CYCLES`` counts to that edge, one cycle
       fewer than before, and the solver's gate keeps its last edges.
     - Corner bench ``build_status``, unit bench ``update_ctrl``.
   * - F3
     - ``core_rst_seen`` was set asynchronously by ``core_rst_n`` and steered
       the ring node's and crossing's state machines with no synchronizer. A
       reset falling just before a ring edge could reach ``ring_state`` and
       ``request`` at different edges and leave ``request`` high for ever, or
       start the node's access with no start pulse, and the ring then
       answered no access until another reset.
     - high
     - A ``dpd_reset_sync`` catches the core reset on ``ring_clk`` and a
       ``dpd_sync`` resamples it, so ``core_rst_seen`` changes at ring edges
       alone and a pulse of any length is still seen. The crossing holds
       each answer for three ring edges before it reports it, so that an
       answer given just before a reset still ends with status 1. The
       crossing waiver of scheme ``other`` names only core registers.
     - Unit bench ``ring_reset`` (one flop forced to take the reset an edge
       late, for each of ten flops), ``ring``, and the sign-off's
       ``crossings``.

The review of 1.3 also worked these through and found that they hold: a
``STATUS`` read in the cycle of the first clipped sample reads 0, a
``CLIPPED`` read and the next ``STATUS`` read are at least about 130 core
cycles apart, the flag stays 1 at 0xFFFF, the read register loads only on a
performed access so the new term cannot change it otherwise, the polarity of
every tap, the decode of address 0x02, scan and X after reset.

The review of the compact plan also worked these through and found that
they hold: the outline (17,978.9 um², aspect 1.398, 2,896 sites by 412
rows), the budget's sums and its 6.1% growth, the macro coordinates against
the macros' sizes, pins per edge against the edge lengths and track
pitches, the grid's track shares, the port budgets, the spare reach of
20.9 um and the chain balance.

The review of the speed grade's plan also worked these through and found
that they hold: the 95.2 ps loss, the failing counts per unit (357) and each
unit's worst shortfall, the 34 banks, the actuator's nine stages with stages
3, 4, 5 and 7 keeping 148.8, 101.0, 191.4 and 34.8 ps, SLVT's gain at SS (17%
to 19%) and a full swap's saving of 119 to 213 ps on the five worst paths,
every port budget, hold on the ``D`` pins of the failing endpoints (25 ps or
more at FF), the SLVT count against the 20% stop and the 25% cap, the idle
arithmetic, the scaled macro powers and the outline against the goals.

The review of the two-lane plan also worked these through and found that
they hold: the four pass-end writes against a pass of 1,024 cycles, the last
pass's words 104 to 107 with 54 entries even, the entry map e = 2p + lane
against the 1.3 memory layout, the counter widths, bit-identical entries,
aborts before correlation, a core reset in mid-pass, the ``corr`` gate
closing after the last write, the 125 pins, seven core chains within one
flop of each other, latency, rate, SLVT and the M8 and M9 rule. It did not
check placed timing of the doubled basis fanout, the drop map or the spare
reach on a 4.0 placement. All three are now measured on the 4.0 layout: the
operand class keeps +92.8 ps at placement (specification, Two-lane
derivative, New paths), the static drop peaks at 2.55% beside a gain table,
and the spares reach at most 23.09 um (run record ``lanes2-02``).

The first review also worked these through and found that they hold: the 9-cycle count with valid
gaps, the capture packing, the accumulator width (46 bits needed, 48 given),
108 of 128 correlation words, the update cycle budget with one and two lanes,
the root gate enable paths, the input port budgets, static IR drop with M7
feeds, and the idle power estimate.
