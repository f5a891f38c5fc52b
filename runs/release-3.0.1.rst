release-3.0.1: the 3.0 layout signed off at 1,228.8 MHz
=======================================================

Release 3.0.1 is the unchanged 3.0 layout (``build/fast/flow/final.def``
afe91e72) with the testbench's ``clipping`` run made to follow the ratio of
the core and ring clocks. In release 3.0 that run, which
``eco/clipping.patch`` adds, failed at 813.8 ps, and with it the bench,
coverage, mutants and gate-level checks of ``dpd_fast``. The RTL, the
model, every layout and every view are unchanged.

The clipping run
----------------

The run reads ``STATUS`` while the first clipped sample after a clear leaves
``tx_out``, sweeping the offset of the samples from the request's first byte
over ten core cycles, twice. It centred the sweep at the measured read delay
plus 45 core cycles (70 before a delay was measured), which holds for 11 core
cycles a ring cycle. At 813.8 ps a ring cycle is 12.29 core cycles, so the
sweep (69 to 78) ended before the read's cycle. Two more faults of the same
kind showed once the centre was mended:

- The run pinned each read to one core cycle by a delay counted in core edges
  from the ring edge of the request's last byte. The crossing's ring side
  takes whole ring cycles and its core side whole core cycles, so that count
  is fixed only where two ring cycles are close to a whole number of core
  cycles, as at 909 ps (22.002). At 813.8 ps the reads gave 28 and 29 edges,
  and no read of ``STATUS`` was pinned.
- A fine sweep from 814 to 909 ps in 1 ps steps then failed at 19 of 96
  periods. At some ratios the six measuring reads of ``CLIPPED`` met too few
  phases of the ring clock to tell the ring edges apart, and at others both
  passes of a sweep stepped past the read's cycle, which moves by one core
  cycle with the ring clock's phase.

The bench hunk of ``eco/clipping.patch`` now does the following
(``tb/README.rst`` of the 1.3 sources, Clip flag, describes it):

- The sweep's centre is the read's delay plus the core cycles in the
  request's five ring cycles at the clocks' ratio, less the samples'
  ``LATENCY + 1`` cycles. Before a delay is measured, the access is taken to
  come three core edges after the second ring edge that follows the last
  byte. At 909 ps both give the offsets of before (66 to 75, and 70).
- The delay is kept from the last byte's ring edge and from each of the next
  three. A ring edge is ruled out once its delay takes a second value or is
  not above 0, and a read of ``STATUS`` is pinned only where every ring edge
  left gives the same cycle.
- While ring edges are left that give different cycles at the ratio, the run
  reads ``CLIPPED`` again, up to 60 times, each read one ring cycle later than
  the last.
- Where the two passes of a sweep miss the first clipped sample's cycle or
  the cycle after it, or a read of ``CLIPPED`` with or without a clipped
  sample in its cycle, up to three more passes set each offset from the
  read's own cycle, found from the phase of its first byte.

Every assertion, count, pass and ring phase of the run stays. The other
hunks of the patch are unchanged, and the README hunk changed only in the
paragraphs on pinning and on the sweep's centre. Each run prints the read's
cycle and the sweep::

    909 ps:    11.001 core cycles a ring cycle: reads taken about 81 core cycles after the request's first byte, samples from 66 to 75 core cycles after it
    813.8 ps:  12.288 core cycles a ring cycle: reads taken about 90 core cycles after the request's first byte, samples from 75 to 84 core cycles after it
    1,000 ps:  10.000 core cycles a ring cycle: reads taken about 74 core cycles after the request's first byte, samples from 59 to 68 core cycles after it

At 813.8 ps the flag read 1 from offset 75 to 78 and 0 from 79 to 84 in the
first pass (1 up to 79 and 0 from 80 in the second), and the reads of
``CLIPPED`` as the stream ends found no clipped sample after them up to
offset 79 and one at offsets 80 and 81, so the sweep holds the read's cycle
with offsets on both sides.
The delay was 4 core edges after the second ring edge, where the last byte's
ring edge gave 28 and 29 and the first ring edge 16 and 17.

The runs below are scratch runs of the ``clipping`` run alone in the
simulator, on a copy of the 1.3 sources, with ``+period_ns`` set:

======================== ======= ================ =====================
Period                   Result  Reads pinned     Pinned in the cycle
                                                  of the first sample
                                                  and the cycle after
======================== ======= ================ =====================
909 ps, previous patch   pass    79 of 99         2 and 2
909 ps                   pass    78 of 99         2 and 2
813.8 ps, previous patch fail    0 of 101         0 and 0
813.8 ps                 pass    72 of 96         2 and 2
1,000 ps                 pass    79 of 96         2 and 2
814 to 909 ps, 1 ps step pass    at all 96        at all, 18 of them
                                 periods          with extra passes
======================== ======= ================ =====================

At 909 ps the log differs from that of the previous patch in two lines (the
``$finish`` location and run time aside). The sweep's offsets and every value
read are the same, and one read fewer is pinned, where the second ring edge
after its last byte lay within 30 ps of a core edge::

    > [17878.7 ns] clipping: 11.001 core cycles a ring cycle: reads taken about 81 core cycles after the request's first byte, samples from 66 to 75 core cycles after it
    < [115098.7 ns] clipping: 99 reads of STATUS, 79 exact (47 of them 1), 79 pinned to a core cycle, 2 of them in the cycle of the first clipped sample since a clear and 2 in the cycle after it
    > [115098.7 ns] clipping: 99 reads of STATUS, 79 exact (47 of them 1), 78 pinned to a core cycle, 2 of them in the cycle of the first clipped sample since a clear and 2 in the cycle after it

Bad cases
---------

Two scratch copies of the 1.3 RTL, not committed, take the flag a cycle late
and a cycle early::

    --- rtl/dpd_regs.sv
    +++ rtl/dpd_regs.sv (late)
    -  assign clipping = clipped_count != 16'd0;
    +  always_ff @(posedge clk) begin
    +    if (rst) begin
    +      clipping <= 1'b0;
    +    end else begin
    +      clipping <= clipped_count != 16'd0;
    +    end
    +  end

    --- rtl/dpd_regs.sv
    +++ rtl/dpd_regs.sv (early)
    -  assign clipping = clipped_count != 16'd0;
    +  assign clipping = clipped_count != 16'd0 || clip_sample;

The late copy misses the first clipped sample. Both fail the run at 909,
850, 880, 813.8 and 1,000 ps, on the pinned reads of the sweep and nowhere
else::

    late, 909 ps:    ERROR [19858.700 ns, core cycle 21847] STATUS read in the core cycle that ends at edge 21708: clipping 0, expected 1 from 1 clipped samples since the last clear of CLIPPED at its start
    late, 813.8 ps:  ERROR [23558.700 ns, core cycle 28942] STATUS read in the core cycle that ends at edge 28786: clipping 0, expected 1 from 1 clipped samples since the last clear of CLIPPED at its start
    early, 909 ps:   ERROR [20298.700 ns, core cycle 22331] STATUS read in the core cycle that ends at edge 22192: clipping 1, expected 0 from 0 clipped samples since the last clear of CLIPPED at its start
    early, 813.8 ps: ERROR [19598.700 ns, core cycle 24077] STATUS read in the core cycle that ends at edge 23921: clipping 1, expected 0 from 0 clipped samples since the last clear of CLIPPED at its start

Ring time counted in core cycles
--------------------------------

Every place in the bench, both patches and the corner bench that counts
ring time in core cycles was read, and the doubtful ones were run at 813.8,
909 and 1,000 ps and at periods between. Line numbers are those of
``tb/dpd_tb.sv`` for the locked bench, and of the 1.3 bench before this
change (``build/eco3/src/tb/dpd_tb.sv``) for the patch.

=============================================== ============== ==================================================
Place                                           Follows the    At 813.8 to 909 ps
                                                period
=============================================== ============== ==================================================
clipping run: sweep centre ``read_delay + 45``  now yes        failed at 813.8 ps; mended here
and 70 (``eco/clipping.patch``, 3638)
clipping run: read delay in core edges from     now yes        failed at 813.8 ps; mended here
the last byte (``eco/clipping.patch``,
2993 to 3090)
clipping run: second pass after 3 core cycles,  no             changes the ring phase only by the clocks' drift;
"another phase of the ring clock"                              the extra passes above cover the ratios where
(``eco/clipping.patch``, 3640, 3653)                           both passes missed
``RESET_CORE_CYCLES = 34`` for a core reset     no             core resets last 27.7 ns at 813.8 ps, below the
(locked bench, 38; both patches)                               interface's 3 ring cycles for any period under
                                                               882 ps; the design needs about 21.6 ns, no run
                                                               checks the length, and none fails
core reset swept over a ring write for 96 core  no             at 813.8 ps the sweep ends 78 ns after the last
cycles (locked bench, 2463, 2567 to 2612)                      byte, before the last ring cycle of the 80 ns
                                                               handshake; every core-side event is still swept,
                                                               and the run passes
``wait_not_busy`` limits in core cycles         no             watchdogs with wide margins (workload ends at
(locked bench, 1227 and callers)                               61,179 of 70,000 cycles at 813.8 ps); pass
ring-side core reset release against the core   yes            the simulator rounds 0.8138 ns to a 0.814 ns
edges (locked bench, 139 to 151)                               clock while the bench computes with 0.8138, so
                                                               the margin it computes drifts by up to 0.33 ns;
                                                               no release was misjudged
ring timeouts, forwarding, ring resets, waits   yes (ring      pass
for the ring, ``CLIPPED`` and ``STATUS``        cycles or
windows (locked bench and both patches)         measured)
corner bench ``swap``: each command a whole     no             the 24 commands meet 6 of 10 sample positions at
number of ring cycles after the last                           813.8 ps and 4 at 838.8 ps (all 10 at 909 and
(``tests/bench/dpd_corner_tb.sv``, 644 to 650)                 1,000 ps); the run passes
corner bench watchdogs and resets               yes            pass
=============================================== ============== ==================================================

Only the first two failed. With the previous patch the run failed at 17 of
20 periods from 813.8 to 909 ps in 5 ps steps, from these two places, and
both are mended. The places in the locked bench do not fail at any period
run, so none stands in ``signoff/pending``.
The reset length below the interface's minimum is a weakness of the locked
bench's stimulus at the speed grade's clock, and is listed in the README.

Sign-off of 3.0 in the development tree
---------------------------------------

With the five rows of ``dpd_fast`` taken off ``signoff/pending`` and the
corner bench listed as an extra bench, the whole sign-off ran on the
development tree's 3.0 layout (afe91e72)::

    signoff run signoff/dpd_fast.toml -j 12 --record --out build/signoff/fast-05

It ran at commit 2d7af04 in 614 s with a memory peak of 7.8 GB and ended::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed, 382 s
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 97.6% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS dpd_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Coverage and mutants are now measured at 813.8 ps: 98.8% of lines and
97.6% of branches, and 28 of 30 and 18 of 20 mutants by the design's own
bench (30 of 30 and 20 of 20 with the probe and corner benches; three of
the draw and one of the control draw were proved equivalent). The corner
bench's five runs passed at 813.8 ps. ``--record`` wrote the same 21
figures to ``runs/signoff.csv`` as before, so the file did not change. An
earlier run of the same sign-off on the first form of the change (fast-04,
commit 9af9279, which mended only the centre and the read delay) also
ended SIGNOFF PASS, with the same coverage and mutants.

Own checks after a failed sign-off
----------------------------------

Each sign-off now runs as ``signoff-run-LEVEL``, which keeps the command's
exit status in ``build/signoff-status`` and goes on, so that the level's own
checks, which wait for it, run whatever its verdict. ``make signoff`` ends
non-zero when any status is not 0 or is missing. To see it fail, the
development tree, with every layout built, ran it with ``false`` in place of
the command, so that every sign-off failed at once::

    make -j4 signoff SIGNOFF=false

All six sign-offs failed, the own checks of every level ran and passed
(those of 3.0.1 among them, after its failed sign-off), and the make ended
with exit 2 after 1,030 s::

    signoff: 3.0 exit status 1
    make: *** [Makefile:109: signoff] Error 1

Release run
-----------

The release run cloned commit 436d06c into a new folder, linked ``build/``
to an empty folder and ran the command below. The commits after it change
run records, the README and the runs table alone::

    make -j4 signoff SIGNOFF_ARGS=--release

``make signoff`` built the 1.0 layout, the 1.1, 1.2 and 1.3 ECOs each on the
database before, the 2.0 and 3.0 layouts from the 1.3 sources, and the views
of 1.3, 2.0 and 3.0, and ran the six sign-offs two at a time at 6 cores
each, all with ``--release``. The own checks of all six layouts and of the
three view sets ran beside them, those of 3.0 inside the make this time,
after its sign-off. The make ended with exit 0 after 4,153 s (1 h 9 min).
Memory in use, sampled every 10 s, peaked at 25.4 GB of the machine's
47 GB::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 3.0 exit status 0

In ``dpd_fast`` the bench's eleven runs passed at 813.8 ps (the runs
applied 0.814 ns, the simulator's step), ``+test=clipping`` among them, and
the gate-level runs passed on the synthesized and the routed netlist from
four start states each. The release bars count only the design's own bench,
which caught 28 of 30 mutants and 18 of 20 of the control draw. Survivors 3
and 21, and 99 and 103 of the control draw, are those that the probe bench
catches in the development run ``fast-05`` (its ``idle`` and ``workload`` runs).

Layouts
-------

After the sign-offs the layouts had these checksums (sha256), each equal to
that of ``release-3.0``:

==================================== ===========
Layout                               sha256
==================================== ===========
1.0 ``build/flow/final.def``         2d64cbda
1.0 ``build/flow/final.odb``         b635ad95
1.1 ``build/eco1/flow/final.def``    8e49bb82
1.2 ``build/eco2/flow/final.def``    7a2b52de
1.3 ``build/eco3/flow/final.def``    0771257b
2.0 ``build/compact/flow/final.def`` bb08e660
3.0.1 ``build/fast/flow/final.def``  afe91e72
==================================== ===========

Figures
-------

Every figure recorded in ``runs/signoff.csv`` came out equal to the record,
but for rounding in the last digit. Coverage and mutants of 3.0.1 are
measured for the first time.

================================== ============ ============ ============ ============ ============= =============
Figure                             1.0          1.1          1.2          1.3          2.0           3.0.1
================================== ============ ============ ============ ============ ============= =============
core_clk period                    909 ps       909 ps       909 ps       909 ps       909 ps        813.8 ps
die area                           20,732 um²   20,732 um²   20,732 um²   20,732 um²   17,979 um²    20,732 um²
setup, func, SS                    +43.8 ps     +43.8 ps     +43.8 ps     +43.8 ps     +47.4 ps      +33.5 ps
hold, both modes, FF               +10.2 ps     +11.6 ps     +11.6 ps     +11.6 ps     +10.8 ps      +11.1 ps
setup, scan_shift, SS              +2,371 ps    +2,370 ps    +2,370 ps    +2,370 ps    +2,337 ps     +2,417 ps
clock skew, pin slew               14.2,        14.9,        14.9,        15.2,        19.4,         23.6,
                                   26.5 ps      32.7 ps      32.7 ps      32.9 ps      31.3 ps       31.1 ps
port register skew                 5.3 ps       5.4 ps       5.4 ps       5.4 ps       6.5 ps        3.8 ps
static drop (estimate)             2.37%        2.37%        2.37%        2.37%        2.01%         2.06%
power, workload (estimate)         77.01 mW     77.06 mW     77.06 mW     77.06 mW     77.30 mW      85.41 mW
placed cells                       44,383       44,639       45,449       45,449       45,240        46,493
wire                               202,109 um   203,480 um   204,015 um   204,369 um   217,366 um    207,189 um
vias, router violations            397,305, 0   400,225, 0   403,454, 0   403,777, 0   413,581, 0    399,382, 0
synthesized cells                  40,802       41,014       41,014       40,615       40,615        42,088
coverage, lines and branches       98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6% 98.8%, 97.6%  98.8%, 97.6%
mutants caught, all and control    28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 18/20 28/30, 18/20  28/30, 18/20
update, latency, sample rate       60,206, 9,   60,206, 9,   60,206, 9,   60,206, 9,   60,206, 9,    60,249, 9,
                                   983.138      983.138      983.138      983.138      983.138       1,097.9
DRC markers beyond a stock block's 0            0            0            0            0             0
================================== ============ ============ ============ ============ ============= =============

The drop and the power rest on the SRAMs' typical-only views and the stated
macro powers (scaled to 1,228.8 MHz for 3.0.1), so they are estimates.

Own checks
----------

The own checks of 1.0 to 1.3 and 2.0, and of the 1.3 and 2.0 views, passed
as in ``release-3.0``. Those of 3.0.1 passed inside the make with the
figures of ``release-3.0``: scan shift (8 chains, 6,712 flops, 178, 933 and
934 long), the four-state run (2,183 samples, none unknown), SLVT share
(0.00% of 46,493), idle power (4.61%, 0.6191 of 13.4399 mW at TT), grid
share (M6 10.7%, M7 20.3%), no shape on M8, M9, V7 or V8, M1 access, spares
(45 clusters, none used, reach 23.17 um), the abstract (2,573 checks on two
copies), the timing models (SS worst 0.67 ps, FF worst 0.32 ps), and the
bad cases of the spares, the SLVT share and the floorplan, each of which
failed as it must.

What was not run
----------------

- DRC runs 45 of 221 windows a draw. The release run drew the default
  windows of each level. The windows of 3.0 that other draws reached are in
  ``fast-03``, and 3.0.1 changes no shape.
- Mutant 95, which the corner bench's ``swap`` run answers, is not in the
  default draw and was not run at 813.8 ps. The seed-3 draw was not run on
  3.0.1.
- The clipping run's scratch runs between 814 and 909 ps ran the run alone,
  in the simulator, on the RTL. The gate-level and probe-bench forms of it
  ran at 813.8 ps only, in the sign-off.
