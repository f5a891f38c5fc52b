# dpd: digital predistortion actuator and adaptation engine

`dpd` predistorts one transmit chain of a handset transceiver. An actuator
applies a memory polynomial of orders 1, 3 and 5 over three taps to the
28-bit I/Q transmit stream at up to 983.04 Msps, with its gain tables in six
ping-pong SRAMs. An adaptation engine captures transmit and feedback
samples, correlates the nine basis terms, solves the 9x9 system in FP32 and
rewrites the idle tables, which are swapped in at a frame boundary. The
block is hardened flat in ASAP7 with M1 to M7 only, at 1.1 GHz, with 11 SRAM
macros. The transceiver holds two identical copies on one register ring.

![Routed layout of release 2.0](doc/layout.png)

## Status

Release 2.0 is the compact derivative of the 1.3 function: the same
registers, ports and cycle behaviour, built anew by the flow's own stages
from the 1.3 sources in a die of 158.544 x 113.400 um (17,978.9 um², aspect
1.398), 13% under the 20,732 um² of the 1.x outline, with the 1.2 plan's
spare cells placed before the clock tree (`doc/spec.rst`, Compact
derivative). Release 2.0 is **signed off**: the release run `release-2.0`
built all five layouts from a clean clone of commit 7264224 with an empty
`build/` and ended SIGNOFF PASS with the release bars on `dpd` (1.0),
`dpd_eco1` (1.1), `dpd_eco2` (1.2), `dpd_eco3` (1.3) and `dpd_compact`
(2.0), with the project's own checks passing on the five layouts and on
the views of 1.3 and 2.0, and nothing in `signoff/pending`
(`runs/release-2.0.rst`). The four 1.x layouts were rebuilt with their
released checksums, so 1.0 to 1.3 stay released as they were. Release 1.3
is the 1.2 layout with `STATUS.clipping` made in metal (`runs/eco3.rst`).

## Targets of release 2.0

Figures of `dpd_compact` in `release-2.0` (commit 7264224), and of the own
checks in the same run; 1.3 from `release-1.3` (commit 9034849). Figures
through the SRAMs' typical-only models are estimates.

| Target | Limit | 1.3 | 2.0 |
|---|---|---|---|
| die area | 2.0: at most 18,000 um² | 20,732.3 um² | 17,978.9 um² |
| die aspect, width over height | 2.0: 1.38 to 1.42 | 1.386 | 1.398 |
| utilization (cells and macros over the core) | planned 52% (2.0: 58.2%) at the floorplan | 54.7% | 61.2% |
| setup, func, SS, 5% OCV | met | +43.8 ps | +47.4 ps |
| hold, both modes, FF | met | +11.6 ps | +10.8 ps |
| setup, scan_shift, SS | met | +2,370 ps | +2,337 ps |
| SLVT share of cells | at most 25% | 0.00% of 45,449 | 0.00% of 45,240 |
| idle standard-cell power | at most 15% of full load | 3.88% | 5.11% (0.623 of 12.20 mW, TT) |
| static IR drop per rail | at most 3% | 2.37%, 16.6 mV (estimate) | 2.01%, 14.1 mV (estimate) |
| grid share of M6 and M7 tracks | at most 30% | 10.7%, 10.4% | 10.7%, 13.6% |
| GDS shapes on M8, M9, V7, V8 | none | none | none |
| top routing and supply layer | M7 | M7 | M7 |
| DRC | no class beyond a stock block's | none in the drawn windows | none in the drawn windows (see Open) |
| LVS, equivalence, crossings | pass | pass | pass |
| transmit latency | at most 9 cycles | 9 | 9 |
| update time, 1 lane | at most 65,000 cycles | 60,206 | 60,206 |
| sample rate | at least 983.04 Msps | 983.138 | 983.138 |
| synthesized cells | at most 100,000 | 40,615 | 40,615 |
| coverage, lines and branches | 90% | 98.8%, 97.6% | 98.8%, 97.6% |
| mutants caught by the design's bench, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| spares (own check) | the 1.2 plan; reach at most 25 um | 21 used, reach 23.38 um | 45 clusters, none used, reach 22.92 um |
| core scan chains (own check) | within one flop of each other | 933 to 947 | 933 to 934 |

`runs/release-2.0.rst` gives the figures of all five levels side by side,
and `runs/compact-01.rst` and `runs/compact-02.rst` the runs that made the
2.0 layout.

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

The RTL, bench and model of 1.0 are the files in `rtl/`, `tb/` and `model/`.
Later releases apply `eco/clipped.patch` (1.1) and then `eco/clipping.patch`
(1.3) to a copy under `build/`. The specification and interface description
in `doc/` describe the latest function, that of 1.3, and give the release in
which each register field appeared. Release 2.0 runs the flow's stages on the 1.3 sources with
the settings in `flow/compact.tcl` (outline, macro places, scan pin span,
grid pitch, spare grid), under `build/compact`. `doc/integration.rst` tells
the integrator what each release changed.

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
    make views compact-views   # the hand-off views of 1.3 and 2.0 (build/views, build/views_compact)
    make checks compact-checks # the project's own checks on the 1.x layouts and views, and on 2.0
    make -j4 signoff  # the five layouts from a clean checkout, their sign-offs and the own checks

`make test` builds the 1.0 flow to placement and checks its equivalence,
runs the bench and early sign-off checks of every level, builds the 1.1 to
1.3 layouts and the 2.0 flow to placement in the background for their early
checks, runs the 2.0 floorplan check with its bad case and the 2.0
equivalence proof, and runs the spare check with its bad cases. From a clean clone with an empty HOME, `.ci/run`
passed in 658 s at commit 1ea4043, which runs the early checks of 1.1, 1.2,
1.3 and 2.0 side by side (at 0308451, with them one after another, it took
1,566 s).
`SIGNOFF_ARGS=--record` writes a level's figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars against them. The flow is
deterministic at its pinned thread counts. `runs/runs.rst` is the table of
runs with a record of each.

## Open

- DRC of 2.0: twelve draws (the sign-off's default and seeds 301 to 311)
  reached 134 of the die's 192 windows with no marker beyond a stock block's,
  72 of the 89 windows with spares among them. The 58 windows never reached,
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
- The mutant draws with seeds 2 and 3, run on 1.1, leave survivors outside
  the 1.1 logic, seed 3 below the bar (`tb/README.rst` of the patched copy);
  on 1.3 only the default draw was run, with the flag's own hand mutants.
- Carried over: a ring reset during a performed `CLIPPED` read loses that
  count (now stated for the flag too), stage 8 is the second setup path, and
  chain 5 of the 1.1 to 1.3 layouts holds 947 flops (2.0: 933 to 934).
