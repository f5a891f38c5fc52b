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

The block is **not signed off**. The whole sign-off (run `signoff-01`,
commit 8316a24) passes every check but DRC, where one marker stands in
`signoff/pending`. With that row the verdict is SIGNOFF OPEN. The RTL is
frozen at commit cb03b63, and the outline is frozen with it: die 169.506 x
122.310 um (`die_area_um2` 20,732.3), core 165.186 x 117.990 um at 52.00%
starting utilization.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, func, SS, 5% OCV | met | +43.0 ps | signoff-01 |
| hold, both modes, FF | met | +13.4 ps | signoff-01 |
| setup, scan_shift, SS | met | +2,336 ps | signoff-01 |
| SLVT share of cells | at most 25% | 0.00% of 44,561 | signoff-01, `make check-slvt` |
| idle standard-cell power | at most 15% of full load | 3.07% (0.366 of 11.90 mW, TT) | signoff-01, `make check-idle-power` |
| static IR drop per rail | at most 3% | 2.37% (estimate) | signoff-01 |
| grid share of M6 and M7 tracks | at most 30% | 10.7% and 10.4% | signoff-01, `make check-grid-tracks` |
| GDS shapes on M8, M9, V7, V8 | none | none | signoff-01, `make check-gds-layers` |
| top routing and supply layer | M7 | M7 | signoff-01 |
| DRC | no class beyond a stock block's | 1 marker (V0.M1.AUX.3), pending | signoff-01 |
| LVS, equivalence, crossings | pass | pass | signoff-01 |
| transmit latency | at most 9 cycles | 9 | signoff-01 (bench) |
| update time, 1 lane | at most 65,000 cycles | 60,206 | signoff-01 (bench) |
| sample rate | at least 983.04 Msps | 983.138 | signoff-01 (bench) |
| synthesized cells | at most 100,000 | 40,802 | signoff-01 |
| starting utilization | 52% | 52.00% | place at a4659be |
| coverage, lines and branches | 90% | 98.8%, 97.6% | signoff-01 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff-01 |

Figures that rest on the SRAMs' typical-only models, such as the drop and
power, are estimates. The DRC deck of the sign-off ran on 45 of the die's
221 windows. The block is flat, so flat timing across a hierarchy is the
sign-off's own timing of the whole block. `runs/` has the run table and the
record of each run.

What is open:

- DRC rule V0.M1.AUX.3, one marker at (107.21, 68.45) um. Rerouting the
  two nets of that pin put it back (`runs/eco-01.rst`), so the next attempt
  moves the pin's access.
- The hand-off views beyond the routed database, GDS and netlist (LEF
  abstract, timing model, SPEF and SDC targets in the Makefile) are not
  built yet.
- The SRAM cells are empty in the GDS, since the kit ships no GDS for them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `tests/` | unit benches (`tests/unit/`), netlist benches (`tests/netlist/`), test inputs written by the project (`tests/cases/`) |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout flow, from the seven-layer technology to the GDS, and its floorplan check |
| `scripts/` | the project's own checks of the targets that the sign-off does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the run table, the records and the recorded sign-off figures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`; OpenROAD, Verilator and KLayout; and the ASAP7
platform in `$FLOW_HOME`. Every result goes to `build/`.

    make test       # the checks of every landing (the test command)
    make unit       # unit benches in both simulators
    make place      # synthesis, floorplan, scan and placement
    make finish     # clock trees, routing, ECO, final database and GDS
    make checks     # the project's own checks on the final layout
    make signoff    # the whole sign-off

The test command is `make test`, which `.ci/run` calls. From a clean
clone with an empty HOME, `.ci/run` passed in 21 minutes at commit 9bc5742.
