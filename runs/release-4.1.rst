release-4.1: releases 1.4, 2.1, 3.1 and 4.1 signed off
======================================================

Releases 1.4, 2.1, 3.1 and 4.1 carry the mended RTL of ``mend-01``: 1.4 is
the 1.3 function laid out by the flow's own stages in the 1.x slot, and 2.1,
3.1 and 4.1 follow 2.0, 3.0.1 and 4.0. The release run rebuilt the four
layouts from a clean clone and signed each off with the release bars.

Release run
-----------

The release run cloned commit f939f49 into a new folder, linked ``build/``
to an empty folder and ran the command below. The commits after it change
run records, the README and the runs table alone::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` built the 1.3 sources from the 1.0 sources and the two
patches, the four layouts and their views, and ran the four sign-offs one
at a time at 10 cores (1.4, 4.1, 2.1, 3.1), with each level's own checks
beside the next sign-off. The make ended with exit 0 after 3,761 s (1 h
3 min). Memory in use, sampled every 10 s, peaked at 18.9 GB of the
machine's 47 GB::

    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_lanes2: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 1.4 exit status 0
    signoff: 4.1 exit status 0
    signoff: 2.1 exit status 0
    signoff: 3.1 exit status 0

The locked bench's runs, the corner bench's seven runs (``idle_capture``
and ``build_status`` among them) and the gate-level runs from four start
states passed at every level. The release bars count only the design's own
bench, which caught 28 of 30 mutants at every level, and 18 of 20 of the
control draw (4.1: 17 of 20).

Layouts
-------

The final DEFs have the checksums (sha256) of the development runs of
``mend-01``, so every flow stage repeated exactly:

==================================== ===========
Layout                               sha256
==================================== ===========
1.4 ``build/lanes1/flow/final.def``  81aa35ea
2.1 ``build/compact/flow/final.def`` e5953467
3.1 ``build/fast/flow/final.def``    461febc1
4.1 ``build/lanes2/flow/final.def``  9972ae13
==================================== ===========

Figures
-------

Every figure recorded in ``runs/signoff.csv`` came out within the release
bars of the record, and equal to it.

================================== ============= ============= ============= ============= =============
Figure                             1.4           2.1           3.1           4.1           limit
================================== ============= ============= ============= ============= =============
core_clk period                    909 ps        909 ps        813.8 ps      909 ps
setup, func, SS                    +41.3 ps      +40.7 ps      +40.5 ps      +42.0 ps      met
hold, both modes, FF               +9.9 ps       +12.4 ps      +10.8 ps      +11.9 ps      met
setup, scan_shift, SS              +2,382 ps     +2,347 ps     +2,436 ps     +2,338 ps     met
static drop (estimate)             2.36%         1.99%         2.04%         2.53%         3%
power, workload (estimate)         76.42 mW      76.70 mW      84.71 mW      75.33 mW
placed cells                       45,529        46,289        47,183        52,012
utilization                        54.7%         61.6%         55.7%         59.6%
wire                               209,925 um    220,039 um    215,446 um    244,095 um
synthesized cells                  40,926        40,926        42,548        46,640
coverage, lines and branches       98.6%, 97.3%  98.6%, 97.3%  98.6%, 97.5%  98.6%, 97.5%  90%
mutants caught, all and control    28/30, 18/20  28/30, 18/20  28/30, 18/20  28/30, 17/20  26/30, 14/20
update, cycles                     60,270        60,270        60,323        32,624        65,000 (4.1: 35,000)
latency, sample rate               9, 983.138    9, 983.138    9, 1,097.9    9, 983.138    9, 983.04
DRC markers beyond a stock block's 0             0             0             0             none
================================== ============= ============= ============= ============= =============

The drop and the power rest on the SRAMs' typical-only views and the stated
macro powers, so they are estimates. DRC covers each sign-off's own draw of
45 windows.

Own checks
----------

The own checks of the four layouts and their views passed inside the make,
with every bad case failing as it must (22 bad cases): scan shift (933 and
934 flops on the core chains of 1.4, 2.1 and 3.1, 1,022 on 4.1, 183 on the
ring chain), the four-state run (2,183 samples, none unknown), SLVT share
(0.00%), idle power (1.4: 3.52%, 0.417 of 11.84 mW; 2.1: 4.08%; 3.1: 4.30%,
each over the workload window; 4.1: 4.30%, 0.689 of 16.04 mW over its first
update, with 1.4 at 2.95% over the same window), grid share (M7 10.4%,
13.6%, 20.3% and 10.4%), no shape on M8, M9, V7 or V8, M1 access, spares
(45 clusters, reach at most 22.98, 22.11, 23.06 and 23.30 um), the floorplan
of the final layouts, the abstract in a two-copy parent and the timing
models against flat timing (worst 0.54 ps at SS and 0.27 ps at FF).
