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

![Routed layout](doc/layout.png)

## Status

Release 1.0 is **signed off**. The release run (`release-1.0`) built the
block from a clean clone of commit 69b9c0a with an empty `build/`, ran
`make signoff` and then `make views check-views`, and the sign-off ended
SIGNOFF PASS with 29 checks passed and 4 not applicable. The project's own
checks and the checks of the views passed in the same run, and
`signoff/pending` is empty. The RTL is frozen at commit cb03b63. The outline
is frozen with it: die 169.506 x 122.310 um (20,732.3 um²), core 165.186 x
117.990 um at 52.00% starting utilization. The commits after 69b9c0a add
records and documents only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, func, SS, 5% OCV | met | +43.8 ps | release-1.0 |
| hold, both modes, FF | met | +10.2 ps | release-1.0 |
| setup, scan_shift, SS | met | +2,370 ps | release-1.0 |
| SLVT share of cells | at most 25% | 0.00% of 44,383 | release-1.0, `make check-slvt` |
| idle standard-cell power | at most 15% of full load | 3.67% (0.440 of 11.99 mW, TT) | release-1.0, `make check-idle-power` |
| static IR drop per rail | at most 3% | 2.37%, 16.6 mV (estimate) | release-1.0 |
| grid share of M6 and M7 tracks | at most 30% | 10.7% and 10.4% | release-1.0, `make check-grid-tracks` |
| GDS shapes on M8, M9, V7, V8 | none | none | release-1.0, `make check-gds-layers` |
| top routing and supply layer | M7 | M7 | release-1.0 |
| DRC | no class beyond a stock block's | none, in every draw (`runs/drc-01.rst`) | release-1.0 |
| LVS, equivalence, crossings | pass | pass | release-1.0 |
| transmit latency | at most 9 cycles | 9 | release-1.0 (bench) |
| update time, 1 lane | at most 65,000 cycles | 60,206 | release-1.0 (bench) |
| sample rate | at least 983.04 Msps | 983.138 | release-1.0 (bench) |
| die area, frozen | 20,712 to 20,753 um² | 20,732.3 | release-1.0 |
| synthesized cells | at most 100,000 | 40,802 | release-1.0 |
| starting utilization | 52% | 52.00% | `make check-floorplan` |
| coverage, lines and branches | 90% | 98.8%, 97.6% | release-1.0 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (28 and 18 by the bench of `design.json` alone) | release-1.0 |

Figures that rest on the SRAMs' typical-only models, such as the drop, the
power and every path through a macro, are estimates. The block is flat, so
flat timing across a hierarchy is the sign-off's own timing of the whole
block. `runs/` has the run table and the record of each run, and
`runs/release-1.0.rst` gives the release run's report lines, the five worst
setup and hold paths and what was not run.

What stays open or unchecked:

- Each DRC run checks 45 of the die's 221 windows. The release run's draw
  and sixteen further draws reached 165 of them together, with no marker
  beyond a stock block's; the windows that no draw reached are listed in
  `runs/drc-01.rst`. The cause of the one class found before
  (V0.M1.AUX.3) is also checked on the whole die by `make check-m1-access`.
- The SRAM cells are empty in the GDS, since the kit ships no layout for
  them, so DRC and LVS see only their pins.
- The clock trunks are routed at double spacing, but the DEF given to the
  sign-off leaves the rule out (the sign-off's reader of the nine-layer kit
  LEF refuses a rule that names only the seven layers), so the spacing is
  held by the router, not judged at sign-off (`runs/ndr-01.rst`).

## Hand-off views

`make views` builds every view from the final routed database into
`build/views/`: the database and DEF, the GDS with its filler cells, the
LEF abstract, Liberty models of the functional mode at SS, TT and FF, the
netlist with and without the physical-only cells, SPEF at each corner, the
SDC of each mode and the seven-layer technology. The abstract and the
models are also committed under `views/`, and the sign-off holds them equal
to the ones just built (`make update-views` copies a rebuild over them).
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
| `flow/` | the layout flow, from the seven-layer technology to the GDS and the views, and its floorplan check |
| `scripts/` | the project's own checks of the targets that the sign-off does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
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
    make finish     # clock trees, routing, ECO, final database and GDS
    make views      # the hand-off views in build/views
    make checks     # the project's own checks on the final layout and its views
    make signoff    # the layout and views from a clean checkout, the whole sign-off, then make checks

`make signoff SIGNOFF_ARGS=--record` also writes the run's figures to
`runs/signoff.csv`. The flow is deterministic at its pinned thread counts:
a clean clone rebuilds the same routed DEF and the same committed views.
The test command is `make test`, which `.ci/run` calls. From a clean clone
with an empty HOME, `.ci/run` passed in 953 s at commit 404c8ed.
