# dpd: digital predistortion actuator and adaptation engine

`dpd` predistorts one transmit chain of a handset transceiver. An actuator
applies a memory polynomial of orders 1, 3 and 5 over three taps to the
28-bit I/Q transmit stream at up to 983.04 Msps, with its gain tables in six
ping-pong SRAMs. An adaptation engine captures transmit and feedback
samples, correlates the nine basis terms, solves the 9x9 system in FP32 and
rewrites the idle tables, which are swapped in at a frame boundary. The
block is hardened flat in ASAP7 with M1 to M7 only, at 1.1 GHz (1,228.8 MHz
in releases 3.0 and 3.0.1), with 11 SRAM macros. Release 4.0 correlates with
two lanes and ends an update in about half the time. The transceiver holds
two identical copies on one register ring.

![Routed layout of release 4.0](runs/lanes2.png)

## Status

Release 4.0 is the two-lane derivative, signed off: the 1.3 function with
`CORR_LANES` = 2, laid out by the flow's own stages in the 1.x slot at
1.1 GHz, with the 1.x outline, signal pins, M7 supply straps, registers and
port behaviour (`doc/spec.rst`, Two-lane derivative). An update ends
32,560 cycles after its trigger, against 60,206 in 1.3 and the
specification's bound of 35,000. The RTL needed no change beyond the
parameter, since both new path kinds met with margin at placement. Its
layout (`build/lanes2/flow/final.def` 4229d48a, `runs/lanes2-02.rst`) has
+38.8 ps of setup and +11.6 ps of hold, and its abstract is byte for byte
that of 1.3.

The release run `release-4.0` built all seven layouts from a clean clone of
commit cf48dda with an empty `build/` and ran the seven sign-offs with the
release bars: `dpd` (1.0), `dpd_eco1` (1.1), `dpd_eco2` (1.2), `dpd_eco3`
(1.3), `dpd_compact` (2.0), `dpd_fast` (3.0.1) and `dpd_lanes2` (4.0) all
ended SIGNOFF PASS, and the make ended with exit 0 after 5,839 s
(`runs/release-4.0.rst`). The own checks passed on all seven layouts and on
the views of 1.3, 2.0, 3.0 and 4.0. The seven
layouts were rebuilt with their released checksums, and `signoff/pending`
is empty.

Release 3.0.1 is the 3.0 layout signed off at 1,228.8 MHz, release 2.0 the
compact derivative of the 1.3 function in a die of 17,978.9 um², and
release 1.3 the 1.2 layout with `STATUS.clipping` made in metal.

## Targets of releases 2.0, 3.0.1 and 4.0

Figures of `dpd_lanes2`, `dpd_fast` and `dpd_compact` in `release-4.0`
(commit cf48dda), and of the own checks of the same clone; 1.3 from
`release-1.3` (commit 9034849), and its idle share over 4.0's window from
the same 4.0 check. 3.0.1 is the 3.0 layout. Figures through the SRAMs'
typical-only models are estimates.

| Target | Limit | 1.3 | 2.0 | 3.0.1 | 4.0 |
|---|---|---|---|---|---|
| core_clk period | 909 ps (3.0 and 3.0.1: 813.8 ps) | 909 ps | 909 ps | 813.8 ps | 909 ps |
| correlation lanes | 1 or 2 | 1 | 1 | 1 | 2 |
| die area | 2.0: at most 18,000 um²; 3.0 and 4.0: 20,712 to 20,753 um² | 20,732.3 um² | 17,978.9 um² | 20,732.3 um² | 20,732.3 um² |
| die aspect, width over height | 2.0, 3.0 and 4.0: 1.38 to 1.42 | 1.386 | 1.398 | 1.386 | 1.386 |
| signal pins and M7 supply straps | 3.0 and 4.0: those of 1.x | -- | -- | the 125 pins and 32 straps of 1.x, and 32 more straps | the 125 pins and 32 straps of 1.x |
| utilization (cells and macros over the core) | planned 52% (2.0: 58.2%, 4.0: 56.5%) at the floorplan | 54.7% | 61.2% | 55.5% | 59.5% (56.47% at the floorplan) |
| setup, func, SS, 5% OCV | met | +43.8 ps | +47.4 ps | +33.5 ps | +38.8 ps |
| hold, both modes, FF | met | +11.6 ps | +10.8 ps | +11.1 ps | +11.6 ps |
| setup, scan_shift, SS | met | +2,370 ps | +2,337 ps | +2,417 ps | +2,328 ps |
| SLVT share of cells | at most 25% | 0.00% of 45,449 | 0.00% of 45,240 | 0.00% of 46,493 | 0.00% of 52,208 |
| idle standard-cell power | at most 15% of full load | 3.88% (workload window); 3.31% over 4.0's update | 5.11% (0.623 of 12.20 mW, TT, workload window) | 4.61% (0.619 of 13.44 mW, TT, workload window) | 3.09% (0.492 of 15.96 mW, TT, over the first update) |
| static IR drop per rail | at most 3% | 2.37%, 16.6 mV (estimate) | 2.01%, 14.1 mV (estimate) | 2.06%, 14.4 mV (estimate) | 2.55%, 17.9 mV (estimate) |
| grid share of M6 and M7 tracks | at most 30% | 10.7%, 10.4% | 10.7%, 13.6% | 10.7%, 20.3% | 10.7%, 10.4% |
| GDS shapes on M8, M9, V7, V8 | none | none | none | none | none |
| top routing and supply layer | M7 | M7 | M7 | M7 | M7 |
| DRC | no class beyond a stock block's | none in the drawn windows | none in the drawn windows (see Open) | none in the drawn windows (see Open) | none in the drawn windows (see Open) |
| LVS, equivalence, crossings | pass | pass | pass | pass | pass |
| transmit latency | at most 9 cycles | 9 | 9 | 9 | 9 |
| update time, trigger to armed swap | 1 lane: at most 65,000 cycles; 2 lanes (4.0): at most 35,000 | 60,206 | 60,206 | 60,249 (bench rate) | 32,560 |
| sample rate | at least 983.04 Msps | 983.138 | 983.138 | 1,097.9 (bench rate) | 983.138 |
| synthesized cells | at most 100,000 (4.0: 105,000) | 40,615 | 40,615 | 42,088 | 46,621 |
| coverage, lines and branches | 90% | 98.8%, 97.6% | 98.8%, 97.6% | 98.8%, 97.6% | 98.8%, 97.8% |
| mutants caught by the design's bench, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 |
| spares (own check) | the 1.2 plan; reach at most 25 um | 21 used, reach 23.38 um | 45 clusters, none used, reach 22.92 um | 45 clusters, none used, reach 23.17 um | 45 clusters, none used, reach 23.09 um |
| core scan chains (own check) | within one flop of each other | 933 to 947 | 933 to 934 | 933 to 934 | 1,021 to 1,022 |

The bench streams its fixed pattern at either clock, so at 813.8 ps its
update and rate figures are those of 1,098 Msps; at the product's
983.04 Msps the capture takes about 168 cycles more, about 60,374
(specification, Update time and bench rate). Idle power of 1.0 to 3.0.1 is
taken against full load over the bench's workload window, and that of 4.0
over its first update, from 17,659 to 46,805 ns, since with two lanes the
workload window holds the update in only 48% of its length
(`runs/lanes2-02.rst`, Idle power). `runs/release-2.0.rst`,
`runs/release-3.0.1.rst` and `runs/release-4.0.rst` give the figures of
every level side by side, `runs/fast-01.rst` to `runs/fast-03.rst` the runs
that made the 3.0 layout, and `runs/lanes2-01.rst` and `runs/lanes2-02.rst`
those that made the 4.0 layout.

## Releases

Each release is named by the commit that its release run cloned. Every
earlier release stays buildable from this tree, and `make signoff` rebuilds
its layout with the released checksums.

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 69b9c0a | the flow's layout | `runs/release-1.0.rst` |
| 1.1 | dddf1e2 | the 1.0 layout with the `CLIPPED` register as a functional ECO | `runs/release-1.1.rst`, `runs/eco1.rst` |
| 1.2 | 4e87f92 | the 1.1 layout with 45 clusters of spare cells | `runs/release-1.2.rst`, `runs/eco2.rst` |
| 1.3 | 9034849 | the 1.2 layout with `STATUS.clipping` made in metal on 21 spares | `runs/release-1.3.rst`, `runs/eco3.rst` |
| 2.0 | 7264224 | the 1.3 function in a compact die of 17,978.9 um², from the flow's own stages | `runs/release-2.0.rst`, `runs/compact-02.rst` |
| 3.0 (not signed off) | f14524e | the 1.3 function at 1,228.8 MHz in the 1.x outline and pins, from the flow's own stages | `runs/release-3.0.rst`, `runs/fast-03.rst` |
| 3.0.1 | 436d06c | the 3.0 layout, signed off, with the bench's clipping run following the clock ratio | `runs/release-3.0.1.rst` |
| 4.0 | cf48dda | the 1.3 function with two correlation lanes in the 1.x slot, from the flow's own stages | `runs/release-4.0.rst`, `runs/lanes2-02.rst` |

The RTL, bench and model of 1.0 are the files in `rtl/`, `tb/` and `model/`.
Later releases apply `eco/clipped.patch` (1.1) and then `eco/clipping.patch`
(1.3) to a copy under `build/`. The specification and interface description
in `doc/` describe the latest function, that of 1.3, and give the release in
which each register field appeared. Release 2.0 runs the flow's stages on the 1.3 sources with
the settings in `flow/compact.tcl` (outline, macro places, scan pin span,
grid pitch, spare grid), under `build/compact`. Release 3.0 runs them with
the settings in `flow/fast.tcl` (period, SLVT cap, the 1.x slot and pins,
grid pitch, barred cells, spare grid), under `build/fast`. Release 4.0
sets `CORR_LANES` to 2 on a copy of the 1.3 sources and runs the stages
with the settings in `flow/lanes2.tcl` (the 1.x slot, pins and grid, the
utilization target, the hold target on global routes, spare grid), under
`build/lanes2`. `doc/integration.rst` tells the integrator what each release
changed.

## Building and testing

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`; OpenROAD, Verilator and KLayout with its
Python module (`$PYTHON_EXE`); and the ASAP7 platform in `$FLOW_HOME`.
Every result goes to `build/`.

    make test         # the checks of every landing (the test command, run by .ci/run)
    make unit         # unit benches (unit-eco1, unit-eco3: those that 1.1 and 1.3 touch)
    make finish       # the 1.0 flow to the final database and GDS
    make eco1 eco2 eco3   # the 1.1, 1.2 and 1.3 layouts, each on the one before
    make compact      # the 2.0 layout: the flow's stages on the 1.3 sources, in build/compact
    make fast         # the 3.0 layout: the same stages at 813.8 ps, in build/fast
    make lanes2       # the 4.0 layout: the same stages with two lanes, in build/lanes2
    make views compact-views fast-views lanes2-views   # the hand-off views of 1.3, 2.0, 3.0 and 4.0
    make checks compact-checks fast-checks lanes2-checks # the own checks on the 1.x layouts and views, on 2.0, 3.0 and 4.0
    make -j4 signoff  # the seven layouts from a clean checkout, their sign-offs and the own checks

`make test` builds the 1.0 flow to placement and checks its equivalence,
runs the bench and early sign-off checks of every level (the 3.0 bench at
813.8 ps and the 4.0 bench with two lanes among them), builds the 1.1 to
1.3 layouts and the 2.0, 3.0 and 4.0 flows to placement in the background
for their early checks, runs the 2.0, 3.0 and 4.0 floorplan checks with
their bad cases (for 4.0 also one with moved 1.x supply straps) and their
equivalence proofs, and runs the spare check with its bad cases. From a clean clone with an empty HOME, `.ci/run` passed in 1,212 s
at commit 55858cc on an idle machine, with the 4.0 steps among them, and
left 9.0 GB under `build/` (801 s and 8.3 GB before 4.0, at 97781ed). CI stops at
once where less than 20 GB is free there (`CI_DISK_GB`), since a full disk
would fail every later step with a write error.
`SIGNOFF_ARGS=--record` writes a level's figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars against them. The flow is
deterministic at its pinned thread counts. `runs/runs.rst` is the table of
runs with a record of each.

## Open

- DRC of 4.0: 30 draws (the sign-off's and seeds 601 to 628 and 632)
  reached 189 of the 221 windows, and 184 of the 200 windows that hold an
  instance, with no marker beyond a stock block's. The last nine draws added
  six windows. The 16 windows with instances that no draw reached, ten of
  them with logic cells (243 in all), are listed in `runs/lanes2-02.rst`.
- The 4.0 placement is not fenced, and the basis generator lands over the
  transmit capture pair, west of both lanes, instead of between the capture
  channels and the lanes as the specification's region plan has it. Its
  buses run about 65 and 76 um to the two lanes, and the operand paths keep
  +53.7 ps at global route, so no fence was tried.
- Mutant 110 of 4.0's control draw (lane 1's `finished` flag reset to 1)
  survives every bench. By reasoning no output shows it, since every update
  clears the accumulators at its start and lane 1's held entry is loaded at
  each pass's end before it is written, but this is not proved
  (`runs/release-4.0.rst`).
- The idle check's update window ends at the bench's trigger line plus the
  update's cycles, up to one ring write before the update's true end, and
  the 1.3 run over 4.0's window starts exactly where 1.3's stream starts, so
  a later stream there fails the check rather than moving the window.
- The two-lane unit bench models the `corr` gate in the bench instead of
  using `dpd_clock_gate`, accepts the four words of a pass in any order, and
  allows one write into the memory at the first edge of a core reset (a
  correct word, which the reset's edge table allows).
- DRC of 3.0: 33 draws (the sign-off's and seeds 401 to 432) reached 179
  of the 221 windows, 63 of the 67 with spares, with no marker beyond a
  stock block's. The 42 windows never reached, most of them over the
  capture SRAMs, are listed in `runs/fast-03.rst`.
- The router's timer times a gate slower than the sign-off timer where two
  or more of its inputs carry one signal, since it times them as switching
  together. The timer census of every combinational cell (run census-01)
  found both timers alike on independent inputs and every multi-input cell
  parting with joined ones, by 2.1 to 7.4 ps for two inputs and up to 35 ps
  for all. 3.0 bars the worst kinds (`OA33x`, `AO33x`, `OA331`, `OA332`,
  `AO331`, `AO332`) so that its timing models match flat timing, yet 4,760
  of its instances, mostly `AO32x1`, still have joined inputs and part by
  up to 15.7 ps off the critical paths. Turning the router's joint inputs
  off matched the sign-off timer in the census, and is untried in the flow.
- The part of the 3.0 clock tree ahead of the root gates, which runs in
  idle, has 54 buffers against 27 in 1.3 (59 in 2.0). The 40 given before
  were those of the `fast-02` layout. Idle is 4.61% of full load against
  the 15% limit. The tree builder hangs the solver's gate on the root buffer
  and pads every other gate and ungated leaf on a branch of its own, where
  1.3 shares one trunk. Rerunning the tree stage showed that the placement
  sets this, not the period, the places of the gates and ungated registers
  or the SRAM pins. Why the 3.0 placement leads the builder there was not
  traced. The link to the solver's deeper subtree is inferred, and the
  netlist, the early spares and the barred cells were not isolated. A skew
  bound of 30 ps instead of 15 ps gave 35 buffers at the tree stage, but it
  was not taken further and the flow is unchanged (`runs/fast-03.rst`).
- At 813.8 ps the locked bench's stimulus is weaker in places that count
  ring time in core cycles, though no run fails (`runs/release-3.0.1.rst`).
  Its core resets of 34 core cycles last 27.7 ns, below the 3 ring cycles
  (30 ns) that the interface asks for, where the design needs about
  21.6 ns. Its sweep of a core reset over a ring write ends before the last
  ring cycle of the handshake. It computes the margin of a ring-side reset
  release with 0.8138 ns while the simulator runs a 0.814 ns clock. The
  locked bench is not changed for these, and the clipping run's second pass
  changes the ring clock's phase only by the clocks' drift.
- The corner bench's `swap` run meets 6 of the 10 sample positions at
  813.8 ps (all 10 at 909 ps). Mutant 95, which it answers, was not run at
  813.8 ps.
- The plan expected 4,000 to 7,000 SLVT cells, and none were needed. The
  flow's SLVT step has swapped cells only in a trial by hand on the 3.0
  placement (`runs/fast-03.rst`), and it counts SLVT by unit from instance
  names, which the flat netlist keeps on registers alone.
- DRC of 2.0: 22 draws (the sign-off's default and seeds 301 to 321)
  reached 150 of the die's 192 windows with no marker beyond a stock block's,
  81 of the 89 windows with spares among them. The 42 windows never reached,
  mostly over the capture SRAMs, are listed in `runs/compact-02.rst`.
- A later metal ECO that kept a tapped net's released wire and routed only
  the new branch would change V1 to M3 alone. The 1.3 ECO took the wire off
  each of its 17 tapped nets and routed the whole net again, which changed
  V3 and M4 where those wires ran (`runs/eco3.rst`). Keeping a wire means
  routing the new branch as a piece of its own and joining it to the held
  wire. The 1.3 stages do not do this, it is untried, and 1.3 is not rebuilt
  for it.
- DRC: each run checks 45 of the die's 221 windows. On 1.3, nine draws
  reached all 11 windows that hold a changed wire or used spare, with no
  marker beyond a stock block's (`runs/eco3.rst`); seven windows of 1.2
  spares in fill-only rows were reached by none of 29 draws on 1.2
  (`runs/eco2.rst`), and 1.3 changes nothing there.
- The SRAM cells are empty in the GDS, since the kit ships no layout for
  them, so DRC and LVS see only their pins, and the drop and power through
  them are estimates.
- The clock trunks (113 nets) are routed at double spacing, but the sign-off
  DEF leaves the rule out (its reader of the nine-layer LEF refuses a rule
  that names only seven layers), so that spacing is held by the router alone.
- The sign-off reads no database of the router, so each ECO's `[frozen]`
  start is the `final.def` of the release before, and a DEF carries no
  dont_touch mark (the ECO stages check it in the database).
- The sign-off's `[frozen]` layer check counts a VIA12 as an M1 shape, so M1
  is not held there; `make check-metal-only` shows its mask unchanged.
- The mutant draws with seeds 2 and 3 leave survivors outside the 1.1
  logic. On 1.0, the corner bench (`tests/bench/dpd_corner_tb.sv`, an extra
  bench of `dpd` and `dpd_eco3`) takes the seed-3 draw from 22 to 26 of 30
  and from 19 to 20 of 20, and on 1.3 the same draw with it catches 26 of 30
  and 20 of 20. Survivors 0, 14, 16 and 29 stay open with their reasons in
  `tests/bench/README.rst`. An extra bench does not count at a release, and
  the corner bench is not listed for 1.1, 1.2 or 2.0. Seed 2, not run
  again with it, left 9, 15 and 101 on 1.1.
- The corner bench repeats the locked bench's port list, instance, clocks
  and ring host, since the locked bench cannot share a file. A control
  mutant (100) was once counted as a survivor when its equivalence proof
  ran out of time on a loaded machine, and was proved in unloaded runs, so
  the control count can move with the machine's load.
- Carried over: a ring reset during a performed `CLIPPED` read loses that
  count (now stated for the flag too), stage 8 is the second setup path, and
  chain 5 of the 1.1 to 1.3 layouts holds 947 flops (2.0: 933 to 934).
