# Sign-off configuration of release 1.4, the 1.3 function laid out by the flow's own stages in the 1.x slot
include = "signoff/dpd.limits.toml"
# The 1.3 sources: those of 1.0 with the 1.1 and 1.3 patches
design = "build/eco3/design.json"

# The level's own flow synthesizes its sources
[files]
synth = "build/lanes1/synth/dpd.v"
def = "build/lanes1/flow/final.def"
gds = "build/lanes1/flow/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["constraints/dpd_scan_shift.sdc"]

# Gain tables
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Capture memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Correlation memory and solver store
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The testbench again, with its probes on the macro models and the clock-gate cell
# They judge each root gate's last edge and idle time, the gain tables' reads
# and writes, and the solver's memory schedule against the model.
[[extra_bench]]
top = "dpd_tb"
files = ["build/eco3/src/tb/dpd_tb_pkg.sv", "build/eco3/src/tb/dpd_tb_probes.sv", "build/eco3/src/tb/dpd_tb.sv"]
defines = ["DPD_TB_PROBES"]
plusargs = ["+test=workload", "+test=idle", "+test=transmit", "+test=commands", "+test=solver", "+test=capture_errors", "+test=clipping"]

# Corner cases: conversion at every magnitude, pivot sign, refused swap, scan-mode reset,
# an update commanded with the transmitter off, STATUS across a build's end,
# and every clock-gate cell clocked by core_clk through a probe on the cell
[[extra_bench]]
top = "dpd_corner_tb"
files = ["build/eco3/src/tb/dpd_tb_pkg.sv", "tests/bench/dpd_corner_probes.sv", "tests/bench/dpd_corner_tb.sv"]
defines = ["DPD_TB_CLIP_FLAG"]
plusargs = ["+test=conversion +from=0 +to=3", "+test=conversion +from=4 +to=7", "+test=pivot", "+test=swap", "+test=scan_reset",
            "+test=idle_capture", "+test=build_status"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_xing.request", "u_xing.acknowledge"]
reason = "four-phase handshake of the register ring; each level crosses through a two-flop dpd_sync"

# Request held by the ring side
[[crossing]]
scheme = "qualified"
from = ["u_xing.held_write", "u_xing.held_addr", "u_xing.held_wdata"]
reason = "held stable while request is high; the core side takes them only after its synchronized request"

# Result held by the core side
[[crossing]]
scheme = "qualified"
from = ["u_xing.result_rdata", "u_xing.result_unmapped"]
reason = "held stable while acknowledge is high; the ring side takes them only after its synchronized acknowledge"

# Reset inputs into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage_first", "u_core_rst_sync.stage_second", "u_core_rst_catch.stage_first", "u_core_rst_catch.stage_second"]
reason = "core reset into its own synchronizer and the ring side's catching flops, which assert asynchronously and release after two edges"

# Core reset into the ring side as data
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_seen.stage_first"]
reason = "the ring node and crossing steer their state machines on the core reset, so the catching flops' output is resampled by a two-flop dpd_sync and core_rst_seen changes only at ring_clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst_seen.stage_first", "u_ring_rst_seen.stage_second", "u_ring_rst_sync.stage_first", "u_ring_rst_sync.stage_second"]
reason = "ring reset into its own synchronizer and the core side's, which assert asynchronously and release after two edges"

# Asynchronous assertion of the synchronized core reset, into core_clk registers alone
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["act_enable", "cap_enable", "corr_enable", "solve_enable", "w1_*", "w2_*", "u_act.*", "u_basis.*", "u_build.*",
      "u_cap.*", "u_corr.*", "u_regs.*", "u_seq.*", "u_solve.*", "u_xing.access_valid", "u_xing.acknowledge", "u_xing.core_state"]
reason = "the synchronized core reset asserts asynchronously and every core register takes it synchronously; a register that misses the assertion edge takes the reset at the next edge, since a reset lasts at least 16 core_clk cycles, and the release is synchronized"

# Hand-off views of 1.4, rebuilt by make lanes1-views
[[rebuilt]]
committed = "views/dpd.lef"
built = "build/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_*.lib"
built = "build/views/dpd_*.lib"

# Outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
min = 169.50
max = 169.51

[[goal]]
figure = "die_height_um"
min = 122.30
max = 122.32
