# dpd: digital predistortion actuator and adaptation engine

`dpd` predistorts one transmit chain of a handset transceiver. An actuator
applies a memory polynomial of orders 1, 3 and 5 over three taps to the
28-bit I/Q transmit stream at up to 983.04 Msps, with its gain tables in six
ping-pong SRAMs. An adaptation engine captures transmit and feedback
samples, correlates the nine basis terms, solves the 9x9 system in FP32 and
rewrites the idle tables, which are swapped in at a frame boundary. The
block is hardened flat in ASAP7 with M1 to M7 only, at 1.1 GHz, with 11 SRAM
macros. The transceiver holds two identical copies on one register ring,
addressed by position.

![Routed layout of release 1.2](doc/layout.png)

## Status

Release 1.2 is the 1.1 layout with spare cells: 45 clusters of 17 spares
(inverters, a buffer, NAND, NOR, AOI, OAI, XOR, XNOR, an AO22 for a mux,
two scan flops and a tie-high cell) and one tie-low cell each, 810 cells in
free sites, so that a later fix can be made in the metal and via masks
alone (`doc/spec.rst`, Floorplan, Spare cells). Every spare input is tied
low within its cluster, every output is open, and the spare flops take no
clock and join no chain. The spares change no function, port or released
cell, so 1.2 has no RTL patch, and its equivalence reference is the 1.1
netlist. Release 1.1 is the 1.0 layout with the `CLIPPED` ECO: a read-only
register at address 0x0A that counts the output samples that the actuator
clamped since the last read (`doc/interface.rst`, Registers). The 1.0 RTL,
bench, model and flow and the 1.1 patch and ECO are unchanged, and `make
signoff` rebuilds both earlier layouts exactly. The spare ECO
(`flow/eco2.tcl`, record `runs/eco2.rst`) places the clusters on a grid of
8 x 5 points over the core and at five groups of control registers, with
every released cell locked, and routes the 45 tie nets from M2 up.

Release 1.2 is **signed off**. The release run (`release-1.2`) built the three
layouts from a clean clone of commit 4e87f92 with an empty `build/`, ran
`make -j4 signoff SIGNOFF_ARGS=--release` and then `make views check-views`.
The three sign-offs ended SIGNOFF PASS with the release bars (`dpd`: 29 checks
passed, `dpd_eco1`: 30, `dpd_eco2`: 31), so only each design's own bench
counted and nothing was open. The own checks on the three layouts, the spare
check of 1.2 and the checks of the views passed, and `signoff/pending` is
empty. The 1.0 and 1.1 layouts were rebuilt with the checksums of
`release-1.0` and `release-1.1`. The commits after 4e87f92 add records and
documents only. Releases 1.0 and 1.1 stay buildable from this tree.

Each release is named by the commit that its release run cloned:

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 69b9c0a | the flow's layout | `runs/release-1.0.rst` |
| 1.1 | dddf1e2 | the 1.0 layout with the `CLIPPED` ECO | `runs/release-1.1.rst` |
| 1.2 | 4e87f92 | the 1.1 layout with spare cells | `runs/release-1.2.rst` |

| Target | Limit | 1.0 (`dpd`) | 1.1 (`dpd_eco1`) | 1.2 (`dpd_eco2`) |
|---|---|---|---|---|
| setup, func, SS, 5% OCV | met | +43.8 ps | +43.8 ps | +43.8 ps |
| hold, both modes, FF | met | +10.2 ps | +11.6 ps | +11.6 ps |
| setup, scan_shift, SS | met | +2,370 ps | +2,370 ps | +2,370 ps |
| SLVT share of cells | at most 25% | 0.00% of 44,383 | 0.00% of 44,639 | 0.00% of 45,449 |
| idle standard-cell power | at most 15% of full load | 3.67% | 3.88% (0.467 of 12.04 mW, TT) | 3.88% (0.467 of 12.04 mW, TT) |
| static IR drop per rail | at most 3% | 2.37% (estimate) | 2.37%, 16.6 mV (estimate) | 2.37%, 16.6 mV (estimate) |
| grid share of M6 and M7 tracks | at most 30% | 10.7%, 10.4% | 10.7%, 10.4% | 10.7%, 10.4% |
| GDS shapes on M8, M9, V7, V8 | none | none | none | none |
| top routing and supply layer | M7 | M7 | M7 | M7 |
| DRC | no class beyond a stock block's | none (`runs/drc-01.rst`) | none, in fifteen draws (`runs/release-1.1.rst`) | none, in 29 draws (`runs/eco2.rst`) |
| LVS, equivalence, crossings | pass | pass | pass | pass |
| transmit latency | at most 9 cycles | 9 | 9 | 9 |
| update time, 1 lane | at most 65,000 cycles | 60,206 | 60,206 | 60,206 |
| sample rate | at least 983.04 Msps | 983.138 | 983.138 | 983.138 |
| die area, frozen | 20,712 to 20,753 um² | 20,732.3 | 20,732.3 | 20,732.3 |
| synthesized cells | at most 100,000 | 40,802 | 41,014 | 41,014 |
| coverage, lines and branches | 90% | 98.8%, 97.6% | 98.8%, 97.6% | 98.8%, 97.6% |
| mutants caught by the design's bench, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| spares: kinds and counts, ties, reach, halos (own check) | the plan; reach at most 25 um | -- | -- | 45 clusters as planned, reach 21.8 to 23.4 um |
| ECO: released cells moved | 0 | -- | 0 | 0 |
| ECO: cells added, removed, resized | 1.1: 426, 0, 0; 1.2: 1,215, 0, 0 (1.5 times the estimates) | -- | 256, 0, 0 (fill left out) | 765, 0, 0 (fill and tie-low cells left out) |
| ECO: nets rerouted | 1.1: 930; 1.2: 112 (1.5 times the estimates) | -- | 442 | 87 |

All figures are from `release-1.2` (commit 4e87f92); the 1.0 and 1.1
columns equal `release-1.0` and `release-1.1`, and the spare check's reach
is from `make eco2-checks` in that run. With the probe bench as well, the default mutant draw is
caught 30 of 30 and 20 of 20 at every level.

Figures that rest on the SRAMs' typical-only models, such as the drop, the
power and every path through a macro, are estimates. The block is flat, so
flat timing across a hierarchy is the sign-off's own timing of the whole
block. `runs/` has the run table and the record of each run:
`runs/release-1.2.rst` gives the release run's report lines and what was
not run, `runs/eco2.rst` the spare run's estimate, clusters, reach, ties,
routing, timing and DRC windows, and `runs/eco1.rst` the 1.1 ECO.

What stays open or unchecked:

- Each DRC run checks 45 of the die's 221 windows. For 1.0 the release
  draws reached 165 windows (`runs/drc-01.rst`). For 1.1, fifteen draws reached
  157 windows, among them 15 of the 16 that hold new cells, with no marker
  beyond a stock block's; the window at x 39.9 to 49.9 um, y 37.6 to 47.0 um
  was reached by none. For 1.2, 29
  draws reached 171 windows, among them 59 of the 66 that hold spares, with
  no marker beyond a stock block's; the seven windows of clusters in rows of
  fill alone (c02, c03, c07, c32 and parts of c10, c12, c15, listed in
  `runs/eco2.rst`) were reached by none. The cause of the one class found in 1.0
  (V0.M1.AUX.3) is checked on the whole die of every layout by `make
  check-m1-access`.
- The SRAM cells are empty in the GDS, since the kit ships no layout for
  them, so DRC and LVS see only their pins.
- The clock trunks (113 nets in every layout) are routed at double spacing,
  but the DEF given to the sign-off leaves the rule out (the sign-off's
  reader of the nine-layer kit LEF refuses a rule that names only the seven
  layers), so the spacing is held by the router, not judged at sign-off.
- The sign-off cannot read the router's database (schema 0.139 against
  0.129), so the `[frozen]` start of 1.1 and of 1.2 is the released
  `final.def` of the level before, which its finish stage writes from
  `final.odb`. A DEF carries no dont_touch mark, so the spare check cannot
  see the spares' mark; the spare run checks it in the database.
- The sign-off's `cells_added` of 1.2 counts the 765 spares and neither fill
  nor the 45 tie-low cells.
- A fix that uses a spare on an endpoint with less than about 100 ps of
  slack (`u_act.stage8_clip`, `u_solve.floor_fail`, `u_solve.pivot_fail`)
  must take the nearest cluster and be timed before release
  (`doc/design_review.rst`, R14). No fix has used a spare yet.
- `--release` and `--record` cannot be given together, so the figures of
  each new level were recorded in a run of their own before its release run.
- The probe bench counts for mutants and coverage only outside a release.
  Further mutant draws (seeds 2 and 3) leave survivors, the same on 1.0 and
  1.1 and none in the new logic, which the 1.1 bench notes list (`tb/README.rst`
  as `eco/clipped.patch` leaves it); seed 3 is below the bar (22 of 30).
- The 1.1 clip logic loads each `stage7_pair` register once more, which
  made stage 8's adder the second setup path (+45.4 ps, from above
  +54.7 ps). The count's 16 registers lengthened scan chain 5 to 947 flops
  (the others 930 to 932).

## Hand-off views

`make views` builds every view from the final routed database of release
1.2 into `build/views/`: the database and DEF, the GDS with its filler cells, the
LEF abstract, Liberty models of the functional mode at SS, TT and FF, the
netlist with and without the physical-only cells, SPEF at each corner, the
SDC of each mode and the seven-layer technology. The abstract and the
models are also committed under `views/`, and the sign-off holds them equal
to the ones just built in the 1.2 configuration (`make update-views` copies a
rebuild over them). Neither ECO moved a pin, so the abstract is that of 1.0,
and the spares of 1.2 add 103.7 um² of area to the models and move no arc
by more than 0.02 ps.
`make check-views` places two copies of the abstract in a parent and
compares each port's setup, hold and clock-to-output in the models with flat
timing of the routed block at SS and FF; `make check-views-fails` shows
both checks failing on their bad cases. `doc/integration.rst` tells the
integrator how to place, power, clock, reset and scan the two copies.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, and its probes for the second bench |
| `tests/` | unit benches (`tests/unit/`), netlist benches (`tests/netlist/`), test inputs written by the project (`tests/cases/`, with the unit benches' vectors in `tests/cases/unit/`) |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout flow, from the seven-layer technology to the GDS and the views, the 1.1 ECO (`eco1*.tcl`), the 1.2 spare cells (`eco2*.tcl`) and the floorplan check |
| `scripts/` | the project's own checks of the targets that the sign-off does not measure |
| `eco/` | release 1.1: the patch of the RTL, bench, model and tests (`clipped.patch`), and the netlist edit of the ECO (`clipped_logic.sv`) |
| `signoff/` | the sign-off configurations of 1.0 (`dpd.toml`), 1.1 (`dpd_eco1.toml`) and 1.2 (`dpd_eco2.toml`), the specification's limits and the pending list |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table, the records and the recorded sign-off figures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`; OpenROAD, Verilator and KLayout with its
Python module (`$PYTHON_EXE`); and the ASAP7 platform in `$FLOW_HOME`.
Every result goes to `build/`.

    make test       # the checks of every landing (the test command)
    make unit       # unit benches in both simulators
    make place      # synthesis, floorplan, scan and placement
    make finish     # clock trees, routing, repair, final database and GDS of 1.0
    make eco1       # the 1.1 sources, their synthesis, and the ECO on the 1.0 layout
    make unit-eco1  # the unit benches that 1.1 touches, on the 1.1 sources
    make eco2       # the 1.2 spare cells on the 1.1 layout
    make views      # the hand-off views of 1.2 in build/views
    make checks     # the project's own checks on the three layouts, and on the views
    make -j4 signoff  # the three layouts and the views from a clean checkout, their sign-offs and the own checks

`make signoff` runs the sign-off of 1.0 (`signoff/dpd.toml`) while the ECOs
build, and then those of 1.1 (`signoff/dpd_eco1.toml`) and 1.2
(`signoff/dpd_eco2.toml`) side by side; with `-j4` the own checks run beside
them. The 1.1 ECO reads the sign-off's parasitics of the 1.0 layout from a
run of that check alone. `SIGNOFF_ARGS=--record`
writes the figures to `runs/signoff.csv` and `SIGNOFF_ARGS=--release`
applies the release bars. The sign-off refuses both in one run (a release
compares with the record), so the record is written first in a run of its
own. The flow is deterministic at its pinned thread counts:
a clean clone rebuilds the same routed DEF and the same committed views.
The test command is `make test`, which `.ci/run` calls. Besides the 1.0
flow to placement, it builds the 1.1 and 1.2 layouts in the background and
runs the early sign-off check of every level on its own layout, and the
spare check with its bad case. From a clean clone with an empty HOME,
`.ci/run` passed in 1,174 s at commit 3735a89, on a machine that was also
running DRC draws.
