# dpd: digital predistortion actuator and adaptation engine

`dpd` predistorts one transmit chain of a handset transceiver. An actuator
applies a memory polynomial of orders 1, 3 and 5 over three taps to the
28-bit I/Q transmit stream at up to 983.04 Msps, with its gain tables in six
ping-pong SRAMs. An adaptation engine captures transmit and feedback
samples, correlates the nine basis terms, solves the 9x9 system in FP32 and
rewrites the idle tables, which are swapped in at a frame boundary. The
block is hardened flat in ASAP7 with M1 to M7 only, at 1.1 GHz (1,228.8 MHz
in the 3.x releases), with 11 SRAM macros. The 4.x releases correlate with
two lanes and end an update in about half the time. The transceiver holds
two identical copies on one register ring.

![Routed layout of release 4.1](runs/lanes2.png)

## Status

Releases 1.4, 2.1, 3.1 and 4.1 mend three faults of the RTL that every
release up to 4.0 carries (`doc/design_review.rst`, F1 to F3):

- An update commanded while the transmitter was off paired x(0) with
  feedback counted from the command, about 325 cycles too early in the
  failing case, so the wrong tables went live. Feedback is now counted from
  x(0)'s cycle, in the RTL and in the reference model.
- `STATUS` read busy, phase 4 and armed together in the cycle after a build
  armed the swap, and a command in that cycle was ignored. The build now
  ends at the edge that arms the swap, and `UPDATE_CYCLES` counts to it.
- The core reset's asynchronous assertion steered the ring node's and
  crossing's state machines, which could take it at different edges and
  hang the ring until another reset. A catching flop and a synchronizer now
  bring it into `ring_clk`, and the crossing holds each answer for three
  ring edges, so a cut access still ends with status 1. A ring access takes
  three ring cycles more.

Each test of a fault fails on the RTL of commit c0bbff2 and passes now
(`runs/mend-01.rst`). The interface description also gains the changes of
the capture timeout, the ring reset's first edges and ten open points.

The four releases are new layouts from the flow's own stages: 1.4 is the
function of 1.3 in the 1.x slot at 1.1 GHz, and 2.1, 3.1 and 4.1 follow 2.0,
3.0.1 and 4.0. Each keeps its predecessor's outline, signal pins and M7
supply straps, and its abstract is byte for byte the released one, so a
copy drops into the slot of the release it replaces (`doc/integration.rst`).
The release run `release-4.1` built the four layouts from a clean clone of
commit f939f49 with an empty `build/` and ran their sign-offs with the
release bars: `dpd` (1.4), `dpd_compact` (2.1), `dpd_fast` (3.1) and
`dpd_lanes2` (4.1) all ended SIGNOFF PASS, their own checks passed, and the
make ended with exit 0 after 3,761 s (`runs/release-4.1.rst`). The layouts
and figures equal those of the development runs. `signoff/pending` is
empty.

Releases 1.0 to 4.0 keep the faults. Their layouts are rebuilt from their
own commits: `make signoff` at commit cf48dda rebuilt all seven with their
released checksums (`runs/release-4.0.rst`), and the commits after it up to
c0bbff2 changed documents alone. The ECO stages of 1.1 to
1.3, which start from the 1.0 layout of the unmended RTL, are no longer part
of the build or CI.

## Targets of releases 1.4, 2.1, 3.1 and 4.1

Figures of `release-4.1` (commit f939f49), equal to those recorded at
commit f470871, and of the own checks of the same clone. 3.1 runs at 813.8 ps. Figures through the
SRAMs' typical-only models are estimates.

| Target | Limit | 1.4 | 2.1 | 3.1 | 4.1 |
|---|---|---|---|---|---|
| core_clk period | 909 ps (3.x: 813.8 ps) | 909 ps | 909 ps | 813.8 ps | 909 ps |
| correlation lanes | 1 or 2 | 1 | 1 | 1 | 2 |
| die area | 1.x, 3.x and 4.x: 20,712 to 20,753 um²; 2.x: at most 18,000 um² | 20,732.3 um² | 17,978.9 um² | 20,732.3 um² | 20,732.3 um² |
| signal pins and M7 supply straps | those of the release followed | those of 1.x | those of 2.0 | those of 1.x, and 32 more straps | those of 1.x |
| utilization (cells and macros over the core) | planned 52% (2.x: 58.2%, 3.1: 53%, 4.x: 56.5%) at the floorplan | 54.7% | 61.6% | 55.7% | 59.6% |
| setup, func, SS, 5% OCV | met | +41.3 ps | +40.7 ps | +40.5 ps | +42.0 ps |
| hold, both modes, FF | met | +9.9 ps | +12.4 ps | +10.8 ps | +11.9 ps |
| setup, scan_shift, SS | met | +2,382 ps | +2,347 ps | +2,436 ps | +2,338 ps |
| SLVT share of cells | at most 25% | 0.00% of 45,529 | 0.00% of 46,289 | 0.00% of 47,183 | 0.00% of 52,012 |
| idle standard-cell power | at most 15% of full load | 3.52% (0.417 of 11.84 mW, workload window) | 4.08% (0.492 of 12.05 mW, workload window) | 4.30% (0.572 of 13.31 mW, workload window) | 4.30% (0.689 of 16.04 mW, over the first update) |
| static IR drop per rail | at most 3% | 2.36%, 16.5 mV (estimate) | 1.99%, 14.0 mV (estimate) | 2.04%, 14.3 mV (estimate) | 2.53%, 17.7 mV (estimate) |
| grid share of M6 and M7 tracks | at most 30% | 10.7%, 10.4% | 10.7%, 13.6% | 10.7%, 20.3% | 10.7%, 10.4% |
| GDS shapes on M8, M9, V7, V8 | none | none | none | none | none |
| DRC | no class beyond a stock block's | none in the drawn windows | none in the drawn windows | none in the drawn windows | none in the drawn windows |
| LVS, equivalence, crossings | pass | pass | pass | pass | pass |
| transmit latency | at most 9 cycles | 9 | 9 | 9 | 9 |
| update time, trigger to armed swap | 1 lane: at most 65,000 cycles; 2 lanes: at most 35,000 | 60,270 | 60,270 | 60,323 (bench rate) | 32,624 |
| sample rate | at least 983.04 Msps | 983.138 | 983.138 | 1,097.9 (bench rate) | 983.138 |
| synthesized cells | at most 100,000 (4.x: 105,000) | 40,926 | 40,926 | 42,548 | 46,640 |
| coverage, lines and branches | 90% | 98.6%, 97.3% | 98.6%, 97.3% | 98.6%, 97.5% | 98.6%, 97.5% |
| mutants caught by the design's bench, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 |
| spares (own check) | the 1.2 plan; reach at most 25 um | 45 clusters, reach 22.98 um | 45 clusters, reach 22.11 um | 45 clusters, reach 23.06 um | 45 clusters, reach 23.30 um |
| core scan chains (own check) | within one flop of each other | 933 to 934 | 933 to 934 | 933 to 934 | 1,022 |

The update figures include the bench's wait for `STATUS.busy`, which now
comes through a ring access three ring cycles longer, so they are about 65
cycles above those of 1.3 and 4.0 although the update itself ends one cycle
sooner. The bench streams its fixed pattern at either clock, so at 813.8 ps
its update and rate figures are those of 1,098 Msps (specification, Update
time and bench rate). Idle power of 1.4, 2.1 and 3.1 is taken against full
load over the bench's workload window, and that of 4.1 over its first
update, since with two lanes the workload window holds the update in less
than half its length. DRC covers the sign-off's own draw of windows alone
(see Open).

## Releases

Each release is named by the commit that its release run cloned.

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
| 1.4, 2.1, 3.1, 4.1 | f939f49 | the mended RTL, laid out anew in the slots of 1.3, 2.0, 3.0.1 and 4.0 | `runs/release-4.1.rst`, `runs/mend-01.rst` |

The RTL, bench and model of the 1.0 function are the files in `rtl/`, `tb/`
and `model/`, mended since release 1.4. The 1.3 function applies
`eco/clipped.patch` and then `eco/clipping.patch` to a copy under `build/`,
and 4.x sets `CORR_LANES` to 2 on a further copy. The specification and
interface description in `doc/` describe the latest function, that of 1.3
as mended, and give the release in which each register field appeared.
Release 1.4 runs the flow's stages on the 1.3 sources with the settings in
`flow/lanes1.tcl` (the 1.x slot, pins and grid, spare grid), under
`build/lanes1`, and is signed off by `signoff/dpd.toml`. Releases 2.1, 3.1
and 4.1 run them with `flow/compact.tcl`, `flow/fast.tcl` and
`flow/lanes2.tcl`, under `build/compact`, `build/fast` and `build/lanes2`.
The ECO stages of 1.1 to 1.3 (`flow/eco1.mk` to `flow/eco3.mk` with their
scripts, `scripts/eco_checks.mk`, `signoff/dpd_eco1.toml` to
`signoff/dpd_eco3.toml`) stay in the tree and run at commit c0bbff2.
`doc/integration.rst` tells the integrator what each release changed.

## Building and testing

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`; OpenROAD, Verilator and KLayout with its
Python module (`$PYTHON_EXE`); and the ASAP7 platform in `$FLOW_HOME`.
Every result goes to `build/`.

    make test         # the checks of every landing (the test command, run by .ci/run)
    make unit         # unit benches (unit-eco1, unit-eco3: those that the 1.1 and 1.3 patches touch)
    make lanes1       # the 1.4 layout: the flow's stages on the 1.3 sources in the 1.x slot, in build/lanes1
    make compact      # the 2.1 layout: the same stages in the compact outline, in build/compact
    make fast         # the 3.1 layout: the same stages at 813.8 ps, in build/fast
    make lanes2       # the 4.1 layout: the same stages with two lanes, in build/lanes2
    make lanes1-views compact-views fast-views lanes2-views   # the hand-off views of 1.4, 2.1, 3.1 and 4.1
    make lanes1-checks compact-checks fast-checks lanes2-checks   # the own checks on each layout and its views
    make -j4 signoff  # the four layouts from a clean checkout, their sign-offs and the own checks

`make test` runs the bench, mutants and early sign-off checks of the 1.4
level and the bench of 3.1 at 813.8 ps and of 4.1 with two lanes, builds the
1.4 flow to placement and checks its equivalence, builds the 2.1, 3.1 and
4.1 flows to placement in the background for their early checks and
equivalence proofs, runs the unit benches, and runs the floorplan checks of
every level with their bad cases (for 1.4 and 4.1 also one with moved 1.x
supply straps). From a clean clone with an empty HOME, `.ci/run` passed in
1,068 s at commit 53c59a0 and left 4.3 GB under `build/`. CI stops at once where less than 20 GB is free
under `build/` (`CI_DISK_GB`), since a full disk would fail every later step
with a write error. `SIGNOFF_ARGS=--record` writes a level's figures to
`runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars
against them. The flow is deterministic at its pinned thread counts.
`runs/runs.rst` is the table of runs with a record of each.

## Open

- DRC of 1.4, 2.1, 3.1 and 4.1: each sign-off drew its own 45 windows (of
  221, or 192 for 2.1) with no marker beyond a stock block's. The extra
  draws that reached most windows of 2.0, 3.0 and 4.0 were not repeated on
  the new layouts.
- Idle power of 4.1 is 4.30% of full load against 3.09% for 4.0. In idle
  its clock network takes 0.46 mW against 0.21 mW in 1.4, so the part of
  the tree ahead of the root gates has grown, as 3.0's did; this was not
  traced.
- The corner bench's `build_status` run also commands a build in the
  first armed cycle, which the unmended RTL accepts too, since the command
  acts a cycle later; fault 2 shows in its `STATUS` sweep alone. The run
  locks the two clocks to one phase.
- The `ring_reset` unit bench forces one ring-side flop, one edge late, at
  one edge in each of two situations. On the mended RTL no force changes a
  value, so there it checks a core reset in a setup window in mid-access,
  not the synchronizer's own metastable flop. It reads the node's and
  crossing's registers by name to confirm each case's state. Its ring host
  repeats that of the `ring` unit bench (twelve runs of lines), and its two
  tops repeat one port list.
- The interface asks a core reset to last 3 ring cycles, which the ring
  side no longer needs, since it catches a pulse of any length; the figure
  is kept.
- Where the capture begins, two cycles after the command reaches the core,
  and the `CAPTURE_TIMEOUT` + 1 boundary of code 3 were measured in a
  scratch simulation of the whole 1.3 block through the ring (58 runs,
  `runs/mend-01.rst`), which is not a committed test.
- The 4.x placement is not fenced, and the basis generator lands west of
  both lanes instead of between the capture channels and the lanes as the
  region plan has it (measured on 4.0, not again on 4.1).
- Mutant 110 of 4.x's control draw (lane 1's `finished` flag reset to 1)
  survived on 4.0 and is argued unobservable, not proved. 4.1's design
  bench catches 17 of 20 control mutants.
- The idle check's update window ends at the bench's trigger line plus the
  update's cycles, up to one ring write before the update's true end, and
  the reference run of 1.4 over 4.1's window starts where 1.4's stream
  starts, so a later stream there fails the check rather than moving it.
- The two-lane unit bench models the `corr` gate in the bench instead of
  using `dpd_clock_gate`, accepts the four words of a pass in any order, and
  allows one write into the memory at the first edge of a core reset.
- The router's timer times a gate slower than the sign-off timer where two
  or more of its inputs carry one signal (run census-01). The timing views
  are now written with that term off, and match flat timing within 0.42 ps;
  the flow's other stages keep it on, and 3.1 still bars the worst kinds
  of cell.
- The part of the 3.x clock tree ahead of the root gates, which runs in
  idle, had 54 buffers against 27 in 1.3 on 3.0, and why the placement
  leads the builder there was not traced (`runs/fast-03.rst`).
- At 813.8 ps the locked bench's stimulus is weaker in places that count
  ring time in core cycles, though no run fails (`runs/release-3.0.1.rst`).
  The locked bench is not changed for these.
- The corner bench's `swap` run meets 6 of the 10 sample positions at
  813.8 ps (all 10 at 909 ps).
- The flow's SLVT step has swapped cells only in a trial by hand on the 3.0
  placement (`runs/fast-03.rst`), and it counts SLVT by unit from instance
  names, which the flat netlist keeps on registers alone.
- The SRAM cells are empty in the GDS, since the kit ships no layout for
  them, so DRC and LVS see only their pins, and the drop and power through
  them are estimates.
- The clock trunks are routed at double spacing, but the sign-off DEF leaves
  the rule out (its reader of the nine-layer LEF refuses a rule that names
  only seven layers), so that spacing is held by the router alone.
- The mutant draws with seeds 2 and 3 left survivors outside the 1.1 logic
  on 1.0 to 1.3; survivors 0, 14, 16 and 29 of seed 3 stay open with their
  reasons in `tests/bench/README.rst`. An extra bench does not count at a
  release.
- The corner bench repeats the locked bench's port list, instance, clocks
  and ring host, since the locked bench cannot share a file. The control
  mutant count can move with the machine's load, where an equivalence proof
  runs out of time.
- Carried over from the ECO releases, whose stages are now outside the
  build: a metal ECO that kept a tapped net's wire is untried, the
  sign-off's `[frozen]` check counts a VIA12 as M1, and seven windows of 1.2
  spares in fill-only rows were never reached by DRC draws.
