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

![Routed layout of release 1.1](doc/layout.png)

## Status

Release 1.1 is the 1.0 layout with the `CLIPPED` ECO: a read-only register
at address 0x0A that counts the output samples that the actuator clamped
since the last read (`doc/interface.rst`, Registers). The change was made as
a functional ECO on the released routed database. The 1.0 RTL, bench, model
and flow are unchanged and `make signoff` still rebuilds the 1.0 layout
exactly. The RTL, bench, model and test changes of 1.1 are one patch,
`eco/clipped.patch`, which make applies to a copy of the sources in
`build/eco1/src`. The ECO (`flow/eco1.tcl`, record `runs/eco1.rst`) adds 256
cells in free sites, moves no released cell, hooks the 18 new flip-flops on
existing clock leaves and stitches them into the scan chains.

Release 1.1 is **signed off**. The release run (`release-1.1`) built both
layouts from a clean clone of commit dddf1e2 with an empty
`build/`, ran `make -j3 signoff SIGNOFF_ARGS=--release` and then `make views
check-views`. Both sign-offs ended SIGNOFF PASS with the release bars
(`dpd`: 29 checks passed, `dpd_eco1`: 31), so only each design's own bench
counted and nothing was open. The own checks on both layouts and the checks
of the views passed, and `signoff/pending` is empty. The 1.0 layout was
rebuilt with the checksums of `release-1.0`. The commits after dddf1e2 add
records, documents, the picture target and the bad cases of the views'
check only. Release 1.0 stays buildable from this tree.

Each release is named by the commit that its release run cloned:

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 69b9c0a | the flow's layout | `runs/release-1.0.rst` |
| 1.1 | dddf1e2 | the 1.0 layout with the `CLIPPED` ECO | `runs/release-1.1.rst` |

| Target | Limit | 1.0 (`dpd`) | 1.1 (`dpd_eco1`) |
|---|---|---|---|
| setup, func, SS, 5% OCV | met | +43.8 ps | +43.8 ps |
| hold, both modes, FF | met | +10.2 ps | +11.6 ps |
| setup, scan_shift, SS | met | +2,370 ps | +2,370 ps |
| SLVT share of cells | at most 25% | 0.00% of 44,383 | 0.00% of 44,639 |
| idle standard-cell power | at most 15% of full load | 3.67% | 3.88% (0.467 of 12.04 mW, TT) |
| static IR drop per rail | at most 3% | 2.37% (estimate) | 2.37%, 16.6 mV (estimate) |
| grid share of M6 and M7 tracks | at most 30% | 10.7%, 10.4% | 10.7%, 10.4% |
| GDS shapes on M8, M9, V7, V8 | none | none | none |
| top routing and supply layer | M7 | M7 | M7 |
| DRC | no class beyond a stock block's | none (`runs/drc-01.rst`) | none, in fifteen draws (`runs/release-1.1.rst`) |
| LVS, equivalence, crossings | pass | pass | pass |
| transmit latency | at most 9 cycles | 9 | 9 |
| update time, 1 lane | at most 65,000 cycles | 60,206 | 60,206 |
| sample rate | at least 983.04 Msps | 983.138 | 983.138 |
| die area, frozen | 20,712 to 20,753 um² | 20,732.3 | 20,732.3 |
| synthesized cells | at most 100,000 | 40,802 | 41,014 |
| coverage, lines and branches | 90% | 98.8%, 97.6% | 98.8%, 97.6% |
| mutants caught by the design's bench, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| ECO: released cells moved | 0 | -- | 0 |
| ECO: cells added, removed, resized | 426, 0, 0 (1.5 times the estimate) | -- | 256, 0, 0 (fill left out) |
| ECO: nets rerouted | 930 (1.5 times the estimate) | -- | 442 |

All figures are from `release-1.1` (commit dddf1e2); the 1.0 column equals
`release-1.0`. With the probe bench as well, the default mutant draw is
caught 30 of 30 and 20 of 20 at both levels.

Figures that rest on the SRAMs' typical-only models, such as the drop, the
power and every path through a macro, are estimates. The block is flat, so
flat timing across a hierarchy is the sign-off's own timing of the whole
block. `runs/` has the run table and the record of each run:
`runs/release-1.1.rst` gives the release run's report lines, the worst paths
and what was not run, and `runs/eco1.rst` the ECO's estimate, cells, nets,
chains and timing.

What stays open or unchecked:

- Each DRC run checks 45 of the die's 221 windows. For 1.0 the release
  draws reached 165 windows (`runs/drc-01.rst`). For 1.1, fifteen draws reached
  157 windows, among them 15 of the 16 that hold new cells, with no marker
  beyond a stock block's; the window at x 39.9 to 49.9 um, y 37.6 to 47.0 um
  was reached by none. The cause of the one class found in 1.0 (V0.M1.AUX.3) is
  checked on the whole die of both layouts by `make check-m1-access`.
- The SRAM cells are empty in the GDS, since the kit ships no layout for
  them, so DRC and LVS see only their pins.
- The clock trunks (113 nets in both layouts) are routed at double spacing,
  but the DEF given to the sign-off leaves the rule out (the sign-off's
  reader of the nine-layer kit LEF refuses a rule that names only the seven
  layers), so the spacing is held by the router, not judged at sign-off.
- The sign-off cannot read the router's database (schema 0.139 against
  0.129), so the `[frozen]` start of 1.1 is the released `final.def`, which
  the finish stage writes from `final.odb`.
- `--release` and `--record` cannot be given together, so the 1.1 figures
  were recorded in a run of their own before the release run.
- The probe bench counts for mutants and coverage only outside a release.
  Further mutant draws (seeds 2 and 3) leave survivors, the same on 1.0 and
  1.1 and none in the new logic, which the 1.1 bench notes list (`tb/README.rst`
  as `eco/clipped.patch` leaves it); seed 3 is below the bar (22 of 30).
- The ECO's clip logic loads each `stage7_pair` register once more, which
  made stage 8's adder the second setup path (+45.4 ps, from above
  +54.7 ps). The count's 16 registers lengthened scan chain 5 to 947 flops
  (the others 930 to 932).

## Hand-off views

`make views` builds every view from the final routed database of release
1.1 into `build/views/`: the database and DEF, the GDS with its filler cells, the
LEF abstract, Liberty models of the functional mode at SS, TT and FF, the
netlist with and without the physical-only cells, SPEF at each corner, the
SDC of each mode and the seven-layer technology. The abstract and the
models are also committed under `views/`, and the sign-off holds them equal
to the ones just built in the 1.1 configuration (`make update-views` copies a
rebuild over them). The ECO moved no pin, so the abstract is that of 1.0.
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
| `flow/` | the layout flow, from the seven-layer technology to the GDS and the views, the 1.1 ECO (`eco1*.tcl`) and the floorplan check |
| `scripts/` | the project's own checks of the targets that the sign-off does not measure |
| `eco/` | release 1.1: the patch of the RTL, bench, model and tests (`clipped.patch`), and the netlist edit of the ECO (`clipped_logic.sv`) |
| `signoff/` | the sign-off configurations of 1.0 (`dpd.toml`) and 1.1 (`dpd_eco1.toml`), the specification's limits and the pending list |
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
    make views      # the hand-off views of 1.1 in build/views
    make checks     # the project's own checks on both layouts, and on the views
    make -j3 signoff  # both layouts and the views from a clean checkout, both sign-offs and the own checks

`make signoff` runs the sign-off of 1.0 (`signoff/dpd.toml`) and then that of
1.1 (`signoff/dpd_eco1.toml`), never both at once; with `-j3` the ECO and
the own checks run beside them. The ECO reads the sign-off's parasitics of
the 1.0 layout from a run of that check alone. `SIGNOFF_ARGS=--record`
writes the figures to `runs/signoff.csv` and `SIGNOFF_ARGS=--release`
applies the release bars. The sign-off refuses both in one run (a release
compares with the record), so the record is written first in a run of its
own. The flow is deterministic at its pinned thread counts:
a clean clone rebuilds the same routed DEF and the same committed views.
The test command is `make test`, which `.ci/run` calls. From a clean clone
with an empty HOME, `.ci/run` passed in 1,155 s at commit 676559a, with
the 1.1 design, bench and unit benches among its steps.
