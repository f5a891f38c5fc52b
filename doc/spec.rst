Specification of the dpd block
==============================

The dpd block predistorts one transmit chain of a handset transceiver. The
transceiver contains two of these blocks, one for each chain, and nothing in
the block depends on which chain it serves. An actuator applies a memory
polynomial of orders 1, 3 and 5 over three taps to the transmit stream, with
each tap's gain read from a table indexed by the sample's magnitude. It takes
one 28-bit I/Q sample a cycle at up to 983.04 Msps and delivers the
predistorted sample nine cycles later. An adaptation engine fits new
coefficients by indirect learning. It captures 1,024 transmit and 1,024
feedback samples, correlates their basis terms into a 9x9 Hermitian system,
solves it in FP32 and writes the result into the idle copy of every table,
which the actuator swaps in at a frame boundary. The block is hardened flat in
ASAP7 with M1 to M7 only, and ``core_clk`` runs at 1.1 GHz (909 ps).

What you see at the ports and registers is defined in the interface
description (*Interface of the dpd block*). This specification defines what
lies behind it, so that the reference model, the RTL and the testbench follow
one definition. Both documents describe release 1.3, and what a release after
1.0 added is marked with that release.

Actuator
--------

The actuator computes y(n) = Σ x(n−m) · G_m(\|x(n−m)\|) over the taps
m = 0, 1, 2, where G_m(r) = a1m + a3m r² + a5m r⁴ is read from tap m's table.
Each table has 64 bins, and bin k holds the gain at its centre,
r = (k + 0.5)/64, as 14-bit I and Q in Q2.12 (range −2 to +2). The interface
description gives the exact index and arithmetic. The tap delay line advances
only on valid samples, so gaps in ``tx_in_valid`` never change which samples
are combined.

===== ==========================================================================
Stage Register at the end of the stage
===== ==========================================================================
1     input registers at the west pins
2     I² and Q² in carry-save form
3     \|x\|², carry-propagated
4     tap 0 has no register here. The 63 constant compares give the index, which
      drives tap 0's address straight into the macros, and the macros latch it
      with the chip enable. Taps 1 and 2 take their addresses from the delay
      line, which also registers the new index. x(n−m) is Booth-encoded.
5     each tap's 28-bit gain, selected by bank and registered beside the macros
6     Booth partial products of the twelve 14x14 products and the first three
      4-2 levels of their joint reduction, to 7 rows a component
7     the last two 4-2 levels, to one carry-save pair a component
8     carry-propagate add, rounding to 14 bits, saturation, bypass select, and
      since 1.1 the clip flag (``stage8_clip``)
9     output registers at the west pins, and since 1.1 ``tx_out_clip``
===== ==========================================================================

A sample on ``tx_in_*`` in cycle t is on ``tx_out_*`` in cycle t+9, which
meets the 9-cycle bound with no stage to spare. The loop's delay alignment
assumes this bound, so a stage can never be added.

The three complex products need twelve real 14x14 products, six for each
output component, and each component is one reduction tree over its six
products and the tap sum. Radix-4 Booth encoding gives 7 partial products
for each multiplier, so a component sums 6 × 7 = 42 rows, 49 with the rows
that carry the negation bits and sign-extension constants. Each level of exact
4-2 compressors halves the rows. Stage 6 takes 49 rows to 25, 13 and 7, and
stage 7 takes 7 to 4 and then to one carry-save pair. A single stage of 49
rows would need about 1,020 ps at SS in LVT, against the 909 ps period, which
is why the tree is split. The multipliers are exact (Dadda reduction of
radix-4 Booth partial products with exact 4-2 compressors and full adders).
No approximate compressor is used anywhere, because actuator error lands
directly in the transmit spectrum.

A gain table macro is enabled only for a write, or for the read of a valid
sample of its bank at the edge at which that sample enters stage 4. Every
valid sample thus enables the three macros of its bank once, and an edge with
no valid sample in stage 3 reads none.

When ``bypass`` is set (its reset value), stage 8 selects x(n) instead of the
sum, so the latency does not change. All three taps read the bank that the
sample latched at stage 1, so one output never mixes old and new
coefficients. The swap rules are given under ``dpd_actuator`` and
``dpd_table_builder`` in `Units and their connections`_.

Clipped output count (added in 1.1)
-----------------------------------

Release 1.1 adds the read-only register ``CLIPPED`` (interface description,
Registers). Stage 8 sets ``stage8_clip`` for a sample taken with bypass 0
whose sum ``acc_i`` or ``acc_q`` does not fit, that is, whose bits 29:25 are
neither all zeros nor all ones, which is exactly when the saturation clamps
the output. ``tx_out_clip`` carries the flag beside ``tx_out_i`` and
``tx_out_q`` in stage 9. Neither has a reset: they count only together with
``tx_out_valid``, which has one. The actuator's output ``clip_sample`` is
``tx_out_valid`` and ``tx_out_clip``.

The register file holds the count ``clipped_count[15:0]`` on ``clk``. At each
edge, in order of priority: the synchronized core reset clears it; a read of
``CLIPPED`` (``access_valid`` high, ``access_write`` low, address 0x0A) loads
it with ``clip_sample``; otherwise ``clip_sample`` adds 1 unless the count is
0xFFFF. The read data register takes the count at the same edge, so the
sample in the read's cycle goes to the next read. Address 0x0A is mapped, so
a write there is answered with status 0 and ignored.

The change was made as a functional ECO on the routed database of release
1.0, which stays as it was. The layout's new cells sit in free sites near
their loads, and the new flip-flops are on existing clock leaves and in the
scan chains (the project's run record ``eco1``).

Clip flag in STATUS (added in 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.clipping`` is bit 3 of ``STATUS`` (interface description,
Registers). It is ``clipped_count`` not 0, and the read data register takes
it on a read of address 0x02 with the other ``STATUS`` fields. It reads the
count's register, so a sample clipped in the read's own cycle shows in the
next read, as for ``CLIPPED``. The flag adds no register and no reset of its
own.

The flag was made in the metal and via masks of the release 1.2 layout, on 21
of its spare cells, so no cell was added, removed, resized or moved (the
project's run record ``eco3``).

Adaptation
----------

``COMMAND.update`` starts an update, which runs four phases in turn
(``STATUS.phase`` 1 to 4). Any error ends it at once with its code, and the
tables, the coefficients and the armed state stay as they were.

Capture
    ``u_cap`` stores 1,024 consecutive actuator output samples (the PA input)
    and 1,024 feedback samples, counted from the first output sample's cycle
    and starting ``CAPTURE_OFFSET`` valid feedback samples later, two samples
    to a 64-bit word. A gap in either valid stream longer than ``GAP_LIMIT``,
    or a capture still running ``CAPTURE_TIMEOUT`` cycles after the command,
    aborts the update. Rows taken across a transmit stop would pair samples
    from different bursts.

Correlation
    ``u_basis`` rebuilds the nine basis terms b(k,m)(n) = y(n−m) ·
    \|y(n−m)\|^(k−1) for k = 1, 3, 5 and m = 0, 1, 2 on every pass, and each of
    the ``CORR_LANES`` lanes forms one correlation entry a pass in two 48-bit
    accumulators. A pass streams the 1,024 captured samples at one a cycle, and
    the 1,022 rows n = 2 to 1023 are accumulated, because tap 2 needs two
    earlier samples. The 54 entries (45 of the upper triangle, 9 of the cross
    vector) take ceil(54 / ``CORR_LANES``) passes, 54 with one lane and 27 with
    two, and fill 108 of the correlation memory's 128 words.

Solution
    ``u_solve`` converts the entries to FP32 in place, and an unloaded diagonal
    entry below ``ENERGY_FLOOR`` aborts the update. The solver then adds a diagonal load of
    ``LOAD_RATIO`` times the mean unloaded diagonal, because narrow carriers give
    condition numbers near 10¹⁰, factors A = L D Lᴴ, and solves by forward
    substitution, diagonal scaling and back substitution. A pivot below half the
    load aborts the update. The FP32 adder and multiplier have three stages
    each. The solver interleaves independent sums, a scoreboard holds issue
    until an operand has left the adder, and a lone sum is spread over three
    partial sums by index modulo 3, so the accumulate loop spans three cycles.
    The exact order of operations is in `Solver`_.

Build
    ``u_build`` evaluates the nine coefficients into the 192 entries (3 taps × 64
    bins) of the idle bank, saturates entries outside Q2.12 and counts them in
    ``SATURATED``. ``COMMAND.build`` runs this phase alone on coefficients that
    the host wrote.

The accumulator width follows from the basis format. An 18x18 product of two
Q2.16 terms is at most 2^34 in magnitude, an entry's real or imaginary part
adds two products (2^35), and 1,022 rows (below 2^10) keep the sum below
2^45, which needs 46 bits with sign. The 48-bit accumulators leave 2 bits spare.

Cycle budget
~~~~~~~~~~~~

================================================== ============ ============
Phase                                              1 lane       2 lanes
================================================== ============ ============
capture at 983.04 Msps, offset 255                 1,440        1,440
correlation, 54 or 27 passes of 1,024 samples      55,400       27,748
conversion, factorization and substitution         3,000        3,000
table build, 192 entries                           1,200        1,200
total, from the trigger to the swap being armed    61,040       33,388
================================================== ============ ============

The feedback capture is the longer of the two, 255 + 1,024 = 1,279 valid
samples. At 983.04 Msps a valid sample comes in 983.04/1100 of the cycles, so
it takes 1,279 × 1100 / 983.04 = 1,431 cycles, and about 9 more are allowed
for starting and ending the capture. A correlation pass streams 1,024 samples
back to back, so 54 passes take 54 × 1,024 = 55,296 cycles and 27 take
27,648. The budget allows 100 cycles for the basis and lane pipelines and
the last pass's writes, which gives 27,748 with two lanes, and 55,396 with
one, rounded up to 55,400. The solution and build figures are allowances
that the solver and the builder must meet. One lane ends 3,960 cycles (6%)
inside the 65,000-cycle bound, and two lanes end 1,612 cycles (4.6%) inside
the 35,000-cycle bound of release 4.0.

``CORR_LANES`` moves the size most. The units are estimated at 42,000
synthesized cells with one lane (5,000 cells a lane), or about 50,000 placed
instances after buffering, the clock trees and hold repair. Two lanes would
give 47,000 cells, about 56,000 placed, so one lane is planned. The parameter
is set after the first synthesis to come nearest 50,000 placed instances.
Release 4.0 takes two lanes for the shorter update, and its measured sizes
are given in `Two-lane derivative (release 4.0)`_.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 38 18 14 30

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_act.g_tap[t].g_bank[b].u_table`` (t = 0, 1, 2; b = 0, 1)
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - gain table of tap t, bank b
   * - ``u_cap.u_mem_tx{0,1}``, ``u_cap.u_mem_fb{0,1}``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - captured transmit and feedback samples
   * - ``u_corr_mem`` (in ``dpd``)
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - correlation results, solver working store

The eleven macros take 6 × 87.8 + 4 × 702.2 + 361.2 = 3,697 um². All are
single-port, behind the wrappers ``dpd_sram_64x28``, ``dpd_sram_256x64`` and
``dpd_sram_128x64``, with their pins on the west edge in M4 when placed in R0.
The kit gives them typical Liberty only (0.7 V, 25 C), with a read access of
218 ps and an address and write-enable setup of 50 ps. Every figure that rests
on these models (macro timing, macro power, IR drop) is an estimate and
carries a 10% derate, so 218 ps is taken as 240 ps. The kit ships no
behavioural model of the two ``fakeram7`` macros, so the project writes its
own.

Clocks and resets inside the block
----------------------------------

``core_clk`` enters at the centre of the north edge. ``clk`` below is ``core_clk`` before any gate. Four root clock gates
(``dpd_clock_gate``) derive ``clk_act``, ``clk_cap``, ``clk_corr`` and
``clk_solve``, each at the root of its units' subtree. Each gate's enable
comes from one flop on ``clk`` beside the gate, whose input (``*_wake``) the
units compute a cycle ahead, so the flop loaded at edge t opens edge t+1.
Every wake term is also forced high by the synchronized core reset, so
registers behind a gate see their synchronous reset. The gate's test enable is
``scan_en``.

============== ============ ============================================================================
Gated clock    Units        Wake term (OR of)
============== ============ ============================================================================
``clk_act``    ``u_act``    ``tx_in_valid`` at the pin, a valid sample in stages 1 to 8, ``table_busy``
                            from the builder, reset
``clk_cap``    ``u_cap``    ``cap_wake`` from the update control, reset
``clk_corr``   ``u_basis``, ``corr_wake`` from the update control, reset
               ``u_corr``
``clk_solve``  ``u_solve``, ``solve_wake`` from the update control, reset
               ``u_build``
============== ============ ============================================================================

A one-cycle ``done`` or ``error`` pulse from a gated unit is seen by the
update control because the control keeps that unit's wake term high until the
cycle after it has seen the pulse.

Each gate therefore shuts a fixed number of edges after its unit's work
ends. Counted in ``clk`` edges, the last edge that a gate lets through is:

============== ==========================================================================
Gated clock    Last edge let through
============== ==========================================================================
``clk_act``    the ninth edge after the one that took the last sample at the pin, which
               clears ``tx_out_valid``, and the second edge after a build's last table
               write, at which the end marker leaves stage W3
``clk_cap``    the third edge after the one that raises ``corr_done`` or
               ``capture_error``
``clk_corr``   the third edge after the one that raises ``corr_done``
``clk_solve``  the third edge after the one that raises ``swap_armed`` at the end of a
               build, or ``solve_error``
============== ==========================================================================

``corr_done`` rises at the edge of the correlation memory's last write (word
107), and ``swap_armed`` one edge after a build's last table write. A gate
then lets no edge through until its unit is started again: ``clk_cap`` until
``COMMAND.update`` is taken, ``clk_corr`` until ``capture_done``,
``clk_solve`` until ``corr_done`` or ``COMMAND.build``, and ``clk_act`` while
no sample is at the pin or in stages 1 to 8 and no build runs. After a core
reset every gate lets edges through up to the one after ``rst`` falls.

Stage 1 and the swap state of the actuator, the table write stages W1 and W2,
the update control, the register file, the core side of the crossing and the
four enable flops run on the free ``clk``. Synthesis may add local gates on
wide register banks, such as the configuration and coefficient registers,
which load only on a write. With the transmitter off and no update running,
every root gate is shut, so only the ``core_clk`` trunk, those free registers
and the ``ring_clk`` domain toggle. This is the idle state of the power target.

``rst`` is the synchronized core reset, active high, on ``clk``, and
``ring_rst`` the synchronized ring reset on ``ring_clk``. ``dpd_reset_sync``
asserts its output asynchronously and releases it after two edges of its
clock, and passes the raw reset straight through when ``scan_mode`` is 1.
``ring_rst_seen`` on ``clk`` gives the core side the ring reset the same way,
and the crossing's core side takes it only as a reset. The ring node and the
crossing's ring side steer their state machines on ``core_rst_seen``, so it
changes only at ``ring_clk`` edges. A ``dpd_reset_sync`` on ``ring_clk``
(``u_core_rst_catch``) catches a core reset of any length, and a ``dpd_sync``
(``u_core_rst_seen``) resamples its output. Every ring-side register then
takes the core reset at the same edge.

Every register resets synchronously except the reset synchronizers' own flops,
so every flop has an SDFH scan twin. Datapath registers carry no reset. SRAMs
are not reset.

Units and their connections
---------------------------

All signals are active high. ``_i`` and ``_q`` are the real and imaginary
parts. Unless stated, a pulse lasts one cycle of the unit's clock.

``dpd_actuator`` (``u_act``), clocks ``clk`` (stage 1, swap state) and ``clk_act``
    Inputs: ``rst``, ``tx_in_*``, ``bypass``, the table write port ``table_write``,
    ``table_write_end``, ``table_write_tap[1:0]``, ``table_write_bank``,
    ``table_write_addr[5:0]``, ``table_write_data[27:0]`` (registered stage W3 of the
    write path is inside the actuator), ``swap_disarm`` (pulse, from the update control
    when a build starts), ``swap_command`` (pulse, from the register file).
    Outputs: ``tx_out_*``, ``act_wake``, ``active_bank``, ``swap_armed``,
    ``swap_arming`` (high in the cycle whose edge sets ``swap_armed``), and since
    1.1 ``clip_sample`` (an output sample that was clamped, with bypass 0).

    The swap state (``active_bank``, ``swap_armed``) is on ``clk``. A swap is taken
    in the cycle where ``tx_in_valid`` and ``tx_in_frame`` are high at the pin and
    the swap is armed, or where ``swap_command`` is high, the swap is armed, and no
    valid sample is in stages 1 to 9 nor at the pin. ``swap_disarm`` clears
    ``swap_armed`` at the same edge. If a frame sample takes the swap in that
    cycle, the bank still changes. ``swap_armed`` is set by the end marker
    (``table_write_end``) when it leaves stage W3, that is, one cycle after the
    last write was presented to the SRAM. Each sample latches the active bank
    at stage 1 and carries it to the gain select of stage 5.

``dpd_capture`` (``u_cap``), clock ``clk_cap``
    Inputs: ``rst``, ``capture_start`` (pulse), ``capture_offset[7:0]``,
    ``gap_limit[15:0]``, ``capture_timeout[15:0]``, ``tx_out_*`` of the actuator,
    ``fb_in_*`` at the pins (the first feedback register is inside this unit),
    ``stream_start`` (pulse), ``stream_passes[5:0]``.
    Outputs: ``capture_done`` (pulse), ``capture_error`` (pulse),
    ``capture_error_code[2:0]``, and the stream ``stream_valid``,
    ``stream_last``, ``stream_x_i[13:0]``, ``stream_x_q``, ``stream_y_i[11:0]``,
    ``stream_y_q``, ``stream_done`` (pulse after the last sample of the last pass).

    A stream repeats ``stream_passes`` passes back to back with no idle cycle
    between them. Each pass gives samples n = 0 to 1023 in order, one per cycle,
    x(n) the n-th captured transmit sample and y(n) the n-th captured feedback
    sample, and ``stream_last`` marks n = 1023. The four 256x64 memories hold the
    transmit samples (``u_mem_tx0`` 0 to 511, ``u_mem_tx1`` 512 to 1023) and the
    feedback samples (``u_mem_fb0``, ``u_mem_fb1``), two samples a word, sample 2w in
    bits 31:0 and 2w+1 in bits 63:32, as {q, i}.

``dpd_basis`` (``u_basis``), clock ``clk_corr``
    Inputs: ``rst`` and the capture stream.
    Outputs: ``basis_valid``, ``basis_row`` (the sample is a row, n ≥ 2),
    ``basis_last`` (n = 1023), ``basis_i[9][17:0]``, ``basis_q[9][17:0]``,
    ``target_i[17:0]``, ``target_q[17:0]``, aligned with each other.

``dpd_corr`` (``u_corr``) with ``CORR_LANES`` instances of ``dpd_corr_lane``, clock ``clk_corr``
    Inputs: ``rst``, ``corr_start`` (pulse, resets the pass count), the basis stream.
    Outputs: the write port of the correlation memory (``corr_mem_write``,
    ``corr_mem_addr[6:0]``, ``corr_mem_data[63:0]``) and ``corr_done`` (pulse after
    the last entry's words are written).

``dpd_solver`` (``u_solve``), clock ``clk_solve``
    Inputs: ``rst``, ``solve_start`` (pulse), ``energy_floor[31:0]``,
    ``load_ratio[31:0]``, ``corr_mem_rdata[63:0]``.
    Outputs: the correlation memory port (``solve_mem_enable``, ``solve_mem_write``,
    ``solve_mem_addr[6:0]``, ``solve_mem_data[63:0]``), ``solve_done`` (pulse),
    ``solve_error`` (pulse), ``solve_error_code[2:0]``, and the coefficient write
    port ``coefficient_write``, ``coefficient_index[4:0]`` (register 0x10 +
    index), ``coefficient_data[31:0]``. All 18 coefficient words are written
    after the last check has passed and before ``solve_done``.

``dpd_table_builder`` (``u_build``), clock ``clk_solve``
    Inputs: ``rst``, ``build_start`` (pulse), ``coefficients[18][31:0]``,
    ``active_bank``.
    Outputs: stage W0 of the table write path (``table_write``, ``table_write_end``,
    ``table_write_tap``, ``table_write_bank``, ``table_write_addr``,
    ``table_write_data``), ``table_busy`` (level, from the cycle of
    ``build_start`` until ``table_write_end`` has left stage W3, counted by the
    builder), ``saturated_count[7:0]`` (valid from ``build_start`` + 1 on, final
    when ``table_busy`` falls).

    ``build_start`` and the actuator's ``swap_disarm`` are the same pulse. The
    builder reads ``active_bank`` in the cycle after ``build_start`` and writes
    every entry to the other bank. Stages W1 and W2 are registers on ``clk`` in
    the top level, and W3 is in the actuator. ``table_write_end`` travels alone in
    the cycle after the last write.

``dpd_update_ctrl`` (``u_seq``), clock ``clk``
    Inputs: ``rst``, ``update_command``, ``build_command`` (pulses), the unit
    done and error pulses and codes, ``swap_arming``.
    Outputs: ``capture_start``, ``stream_start``, ``stream_passes``,
    ``corr_start``, ``solve_start``, ``build_start`` (pulses), ``cap_wake``,
    ``corr_wake``, ``solve_wake``, ``solve_owns_memory`` (selects the solver's
    port of the correlation memory), ``busy``, ``phase[2:0]``, ``error[2:0]``,
    ``update_cycles[16:0]``, ``coefficients_locked`` (level, the register file
    ignores host writes to the coefficients).

    An update runs capture, then correlation (``stream_start`` with
    ``stream_passes`` = ceil(54 / ``CORR_LANES``) and ``corr_start`` in the same
    cycle), then solution, then build. The update ends when ``swap_armed``
    rises after the build: the phase returns to idle at the edge that sets it.
    ``update_cycles`` counts from the cycle after ``update_command`` to that
    rise. Error pulses end it at once with their code.

``dpd_regs`` (``u_regs``), clock ``clk``
    Register file of the interface description. Inputs: ``rst``, the access
    port of the crossing (``access_valid`` pulse, ``access_write``,
    ``access_addr[7:0]``, ``access_wdata[31:0]``), status inputs, the
    solver's coefficient write port, and since 1.1 ``clip_sample`` of the
    actuator. Outputs: ``access_done`` (pulse, one
    cycle after ``access_valid``), ``access_rdata[31:0]``,
    ``access_unmapped``, the configuration fields, ``coefficients[18][31:0]``,
    and command pulses ``update_command``, ``build_command``, ``swap_command``.

``dpd_ring_node`` (``u_ring``), clock ``ring_clk``
    Inputs: ``ring_rst``, ``core_rst_seen``, ``ring_in_*``, the crossing's ring
    side (``ring_access_done`` pulse, ``ring_access_status[1:0]``,
    ``ring_access_rdata[31:0]``, ``ring_access_ready``). Outputs: ``ring_out_*``,
    ``ring_access_start`` (pulse), ``ring_access_write``, ``ring_access_addr``,
    ``ring_access_wdata``.

``dpd_ring_xing`` (``u_xing``), clocks ``ring_clk`` and ``clk``
    A four-phase handshake. The ring side raises ``request`` with address, write
    flag and data held stable. The core side sees it through ``dpd_sync``, makes
    one access on the register file, holds the read data and status stable and
    raises ``acknowledge``, which the ring side sees through ``dpd_sync``. The
    ring side then takes the data and drops ``request``, and the core side drops
    ``acknowledge`` when it sees ``request`` low. The ring side holds the answer
    for three edges (``RING_CONFIRM``) and reports done unless
    ``core_rst_seen`` rises meanwhile, since an answer given just before a core
    reset can arrive up to two edges ahead of ``core_rst_seen``. After its own
    reset or the other side's (``ring_rst_seen``), the core side acts on no
    request until it has seen ``request`` low, so an access is never made twice.
    The ring side never raises ``request`` while ``core_rst_seen`` is high. An
    access that starts then is answered at once with status 1. When
    ``core_rst_seen`` rises during an access, the ring side drops ``request``
    at its next edge and reports done with status 1. It then starts no new
    access until it sees ``acknowledge`` low.

Number formats
--------------

============================ ============ =========================================================
Quantity                     Format       Definition
============================ ============ =========================================================
transmit sample x            Q1.13        14-bit raw value
feedback sample y            Q1.11        12-bit raw value
table entry                  Q2.12        {q[13:0], i[13:0]}
basis term b                 Q2.16        18 bits, see below
correlation target           Q2.16        x · 2^3
accumulator                  48-bit       sum of 18x18 products, Q4.32, wrapping two's complement
coefficient                  FP32         IEEE 754 single, as computed by the solver
============================ ============ =========================================================

Basis terms, for each feedback sample y = (yi, yq):

* ``mag2 = yi² + yq²`` (Q2.22, unsigned)
* ``mag4 = (mag2 · mag2 + 2^21) >> 22`` (Q4.22, unsigned)
* ``b1 = y · 2^5``
* ``b3 = sat18((y · mag2 + 2^16) >>> 17)`` for each part
* ``b5 = sat18((y · mag4 + 2^16) >>> 17)`` for each part

``sat18`` clamps to −131072..131071. Term j = 3m + (k−1)/2 is the term of
order k for sample n−m. With n = 0 and 1 the missing samples are zero, and
those rows are not accumulated (``basis_row`` low).

Correlation entries. Entry e = 0..44 is A[i][j] for i ≤ j in row order
(i = 0 with j = 0..8, then i = 1 with j = 1..8, and so on), and entry
e = 45..53 is r[e−45]. Over the rows n = 2..1023:

* A[i][j] = Σ conj(b_i) · b_j, that is re = Σ (b_i.i · b_j.i + b_i.q · b_j.q),
  im = Σ (b_i.i · b_j.q − b_i.q · b_j.i)
* r[i] = Σ conj(b_i) · t, with t the correlation target, alike

Pass p gives entries e = p · CORR_LANES + lane for lane = 0..CORR_LANES−1
(an entry above 53 is not written). The entry's real accumulator is written,
sign-extended to 64 bits, to word 2e and its imaginary accumulator to word 2e+1
of the correlation memory. Words 108 to 127 are the solver's.

The table builder evaluates, for tap m and bin b = 0..63, with c_j the
coefficients converted to Q6.18 (24-bit, ``round(c · 2^18)`` with ties away
from zero, saturated to the 24-bit range, NaN read as 0):

* ``r2[b] = round(((b + 0.5) / 64)^2 · 2^16)``, ``r4[b] = round(((b + 0.5) / 64)^4 · 2^16)``
  (constants, ties away from zero)
* ``s = c_3m · 2^16 + c_3m+1 · r2[b] + c_3m+2 · r4[b]`` for each part
* ``entry = sat14((s + 2^21) >>> 22)`` for each part. An entry with either
  part clamped (to −8192..8191) counts once in ``SATURATED``.

It writes the 192 entries tap by tap, bins in order, then the end marker.

Solver
------

The reference model's solver (``model/solver.py``) defines the solver's order
of operations. The solver's author describes it in this section, together
with the reset value of ``LOAD_RATIO``.

Reset of one domain
-------------------

Each domain can be reset while the other runs. The interface description gives
what you see at the ports and the minimum length of each reset. No port
accepts a transfer while the logic behind it is in reset.

================ ========================================================================
Reset            Effect
================ ========================================================================
``core_rst_n``   Every core register, the gated ones included, takes its reset value.
                 Samples on ``tx_in_*`` and ``fb_in_*`` are dropped and ``tx_out_valid``
                 is low. An update in progress ends, and ``STATUS`` reads 0. The tables keep their
                 contents, but bank 0 becomes active and no swap is armed. ``core_rst_seen``
                 rises at the second ``ring_clk`` edge, or the third, and the ring side then
                 answers every access with status 1 and ends an access in progress with
                 status 1.
``ring_rst_n``   The ring node and the ring side of the crossing take their reset values,
                 ring bytes are dropped and ``ring_out_valid`` is low. An access in
                 progress is lost with no response. The core side sees ``ring_rst_seen``,
                 finishes or drops the access and waits for ``request`` low before it
                 takes another one. The transmit path and an update keep running.
================ ========================================================================

``core_rst_seen`` is released four ``ring_clk`` edges after ``core_rst_n``
rises, two in ``u_core_rst_catch`` and two in ``u_core_rst_seen``, and the
core's own ``rst`` two ``core_clk`` edges after. An access that starts on the
ring side before that fourth ring edge is therefore answered with status 1,
even though the core may already run.

The minimum length covers every clock edge, pipeline and handshake that the
reset must clear. In the core, counted in ``core_clk`` edges after
``core_rst_n`` falls:

==== ===========================================================================
Edge What happens
==== ===========================================================================
1    ``rst`` is already high, since its synchronizer asserts asynchronously, but
     an enable flop may miss it when it rose inside the flop's setup window
2    every enable flop holds 1, and each gate's latch passes it in the low phase
     that follows
3    first gated edge, every register behind a gate takes its synchronous reset
4    second gated edge, the first at which every register's inputs, a memory's
     enables included, come from reset state
==== ===========================================================================

So the core's own logic needs four edges, and the interface's 16 ``core_clk``
cycles leave a wide margin.

The crossing needs the ring side to see every core reset.
``u_core_rst_catch`` sets at once, so a reset of any length is caught.
``core_rst_seen`` rises at the second ``ring_clk`` edge after ``core_rst_n``
falls, or the third where the fall lies in the first edge's setup window,
and the ring side drops ``request`` at the next edge, at most 40 ns after
the fall. The core side may leave its
reset before that, since it then waits in ``CORE_BLOCKED`` until it sees
``request`` low, so a request that the ring side ends with status 1 is never
performed. The ring side raises no new ``request`` while ``core_rst_seen`` is
high, which lasts until the fourth ``ring_clk`` edge after ``core_rst_n``
rises. A ring reset needs the ring side's ``request`` low before the core
side acts again. The ring registers, ``request``
among them, clear by the second ``ring_clk`` edge, and the core side sees
``request`` low two ``core_clk`` edges later, well before the ring side leaves
reset.

In ``func`` the 3 ``ring_clk`` periods are 33 ``core_clk`` cycles, so they
govern. The 16-cycle figure governs only when ``ring_clk`` runs faster than
3/16 of the ``core_clk`` rate (206 MHz against 1.1 GHz).

Test
----

The design has full scan with eight chains, seven on ``core_clk`` and one
(chain 7) on ``ring_clk``, so no chain crosses clocks. Every flop except the
reset synchronizers' own is on a chain. The flops are swapped to SDFH after
the floorplan, and the chains are stitched by placement after the first global
placement.

=============== ============= ============== ==================================================
Mode            ``scan_en``   ``scan_mode``  Clocks
=============== ============= ============== ==================================================
``func``        0             0              ``core_clk`` 909 ps, ``ring_clk`` 10 ns
``scan_shift``  1             1              both 10 ns
=============== ============= ============== ==================================================

``scan_en`` selects the scan input of every flop and drives every clock gate's
test enable, so all four gated clocks run during shift. ``scan_mode`` bypasses
the reset synchronizers, so the reset pins reach the registers directly. The
scan ports are on the east edge, with 30% of the shift period (3 ns) as their
input and output delay. Until the chains are stitched, ``scan_out`` is driven
low.

Each chain ends on datapath flops, which have no reset. So that the parent
sees neither an unknown nor a toggling value on these pins in ``func``, the
scan stitch stage puts an AND gate between each chain's last flop and its
``scan_out`` bit, with ``scan_mode`` as the other input. ``scan_out`` is
therefore 0 whenever ``scan_mode`` is low, and carries the chain in
``scan_shift``. This gate was added after RTL freeze, following the closure
review of the frozen layout. It is a change of the stitch stage alone: the RTL
and the outline are unchanged, and the RTL still drives ``scan_out`` low.

Floorplan
---------

The outline is a rectangle of 1.4:1, wider east-west, at 52% starting
utilization. The first estimate gives 6,000 um² of standard cells, 100 um² of
tap cells and 3,697 um² of macros, 9,797 um² in all. At 52% that needs
18,840 um², and a 1.4:1 rectangle of that area is 162.4 x 116.0 um. The core
is therefore about 162.5 x 116 um, which gives 51.97%. The outline is
recomputed in the same way from the scan netlist's area and frozen at RTL
freeze. Coordinates below are from the core's lower left corner, in um.

============================================ ======================================================
Region                                       Place
============================================ ======================================================
actuator logic                               west strip, x 0 to 30, centred on the ``tx_*`` pins
six table macros                             one column at x 30 to 45, R0 (pins facing west into the
                                             actuator), the two banks of a tap adjacent
capture macros                               along the south edge, x 52 to 148, as two facing pairs
                                             (MY then R0) with 12 um pin channels. The feedback
                                             pair's channel holds the ``fb_in_*`` pins and their
                                             registers.
basis generator and lanes                    centre, above the capture macros
``fakeram7_128x64``                          east edge, y 55 to 77, R0 (pins facing west into the
                                             solver)
solver and table builder                     north-east
ring node, crossing, register file           north centre, beside the ``ring_*`` pins
============================================ ======================================================

A capture pair is one macro in MY with its pins facing east, a 12 um channel,
and one in R0 with its pins facing west, 16.72 + 12 + 16.72 = 45.44 um wide.
The two pairs take 90.88 um, and about 95 um with a halo of about 1 um on each
pair's outer edges, inside the 96 um from x 52 to 148. The macros are 42 um
tall, so the basis generator and lanes start above y 43. The six table macros
stack to 6 × 6.0 = 36 um in their 15 um wide column. The correlation memory
(16.72 x 21.6 um) stands east of x 145.8 between y 55 and 77, clear of the
capture strip. The actuator holds about a third of the cell area (14,000 of
42,000 cells, about 2,000 um²), which fills about 57% of its 30 x 116 um
strip, so it is the densest region.

The table builder's writes reach the tables across the centre through the
registered stages W1 and W2, since they are neither frequent nor urgent.

===== ================================================================================
Edge  Pins
===== ================================================================================
west  ``tx_in_*``, ``tx_out_*`` (60 pins), centred on the actuator
south ``fb_in_*`` (25 pins), in the feedback pair's channel
north ``core_clk`` at the centre, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
      ``ring_in_*``, ``ring_out_*``, beside the ring node
east  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
===== ================================================================================

The 25 feedback pins need 2.4 um of the 12 um channel at two M5 tracks
(0.096 um) apiece.

Spare cells (added in 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 places spare cells in free sites of the 1.1 layout, so that a
change found after the base masks are made can be wired in the metal and via
masks alone. The spares change no function, no port and no released cell.

The mix follows the changes that a block like this takes after tape-out. A
register bit whose reset value or polarity flips needs an inverter or a
two-input gate in front of the flop. A term added to a decode or to one bit of
the read mux needs NAND, NOR and AND-OR gates. A gate on an enable or a valid
needs a NAND or NOR with an inverter. A flag taken from an existing counter or
comparator needs XOR or XNOR and a few gates to combine bits. A control bit
held or delayed by one cycle needs a flip-flop. The library has no two-input
mux, so a mux is an AO22 with one spare inverter on its select. Each cluster
therefore holds these 18 cells:

=========================== ======= ===================== =================================
Kind (name part)            Count   Cell                  Use
=========================== ======= ===================== =================================
inverter (``inv``)          2       INVx1_ASAP7_75t_R     polarity, mux select, NAND to AND
buffer (``buf``)            1       BUFx2_ASAP7_75t_R     delay or fanout split
NAND (``nand2``)            2       NAND2x1_ASAP7_75t_R   decode terms, enables
NOR (``nor2``)              2       NOR2x1_ASAP7_75t_R    decode terms, enables
AOI (``aoi21``)             1       AOI21x1_ASAP7_75t_R   a term added to an existing bit
OAI (``oai21``)             1       OAI21x1_ASAP7_75t_R   a term added to an existing bit
AOI (``aoi22``)             1       AOI22x1_ASAP7_75t_R   two decoded terms
OAI (``oai22``)             1       OAI22x1_ASAP7_75t_R   two decoded terms
XOR (``xor2``)              1       XOR2x2_ASAP7_75t_R    compare, polarity by a control bit
XNOR (``xnor2``)            1       XNOR2x2_ASAP7_75t_R   compare, equality
mux (``ao22``)              1       AO22x1_ASAP7_75t_R    two-input mux with an ``inv``
flip-flop (``sdf``)         2       SDFHx1_ASAP7_75t_R    a bit held or delayed one cycle
tie-high (``tiehi``)        1       TIEHIx1_ASAP7_75t_R   a constant 1 for a fix
tie-low (``tielo``)         1       TIELOx1_ASAP7_75t_R   the cluster's tie-off
=========================== ======= ===================== =================================

All are RVT. The control logic that the fixes land in is mostly RVT, its
paths are far from critical, and RVT leaks least among the flavours that the
flow uses, which matters because the spares are idle in every mode. The drive
strengths are the smallest that the flow's repair may use (it bars the xp
cells). The buffer is x2 because the library has no x1, and XOR and XNOR are
x2 because their x1 cells are wider (0.648 against 0.594 um). The flip-flop is
the block's own scan flop (``SDFHx1``), so a spare flop can also join a scan
chain in metal.

Clusters stand on a regular grid over the core, and five more stand where
control logic sits. The reach is the largest Manhattan distance from the
centre of any standard cell to the nearest spare of each kind, and its bound
is 25 um. A fix at that distance needs about 50 um of wire (to the spare and
back), which adds near 80 ps at SS with the flow's wire RC (32 ohm and
0.173 fF per um) and an x1 driver. Most control paths have far more slack
than that, but not all. A fix on an endpoint with less than about 100 ps of
setup slack must take the nearest cluster and be timed before it is
released. On the 1.1 layout these include ``u_act.stage8_clip`` (72.7 ps at
sign-off), ``u_solve.floor_fail`` and ``u_solve.pivot_fail`` (near 76 and
79 ps on estimated wires), whose nearest clusters are 9.0, 2.5 and 11.7 um
away.
On a grid of pitch p the reach is p (p/2 in each direction), so the core of
165.186 x 117.990 um needs ceil(165.186 / 25) = 7 columns and
ceil(117.990 / 25) = 5 rows. Points that fall inside a macro or its halo
(1.08 um) move to the macro's nearest edge, one row into the free area, and
the cluster's cells take the nearest free sites around the moved point, so a
cluster is never split around a macro. On the 1.1 placement that leaves a
reach of 23.9 um from the planned points, too close to the bound for
clusters that spread over a few um. The grid therefore has 8 columns and
5 rows, a pitch of 20.65 um in x and 23.6 um in y, 40 points at
(10.32 + 20.65 i, 11.8 + 23.6 j) from the core's lower left corner, and a reach
of 22.1 um from the planned points. Five dense clusters stand at the centroids
of the registers of the register file and ring node (two clusters, one for
each half east and west of their median x), the update sequencer (``u_seq``),
the capture control (``u_cap``'s counters, offsets, gaps and error code) and
the actuator's bank, swap and bypass control (``u_act``'s ``write3_*``,
``swap_armed``, valid and bypass registers).

Clusters are numbered row by row from the lower left, the grid points as
c00 to c39 and the dense clusters as c40 to c44 in the order above. The
record of the spare run lists each cluster's place.

That gives 45 clusters and 810 cells (765 spares and 45 tie-off cells), 1.8%
of the 44,639 placed standard cells of 1.1, 384 um of row and 104 um² of cell
area. The 1.1 rows hold no empty site, since fill takes every site that no
cell uses. A cluster's cells therefore take the sites of fill cells nearest its
point, widest cell first, and the fill under them is removed and the rows are
filled again around them. No logic cell, tap or macro moves, and no spare
stands in a macro halo. The sign-off's frozen check counts no fill cell.

Every input of a cluster's spares is on that cluster's ``tielo`` cell, and
every output is open. The flip-flops' clock pins are on the same tie-off, so
they take no clock leaf, and the released clock tree, its skew and its sinks
stay as they are. A flop with its clock held low holds no state and shifts
nothing, so the spare flops stay out of the scan chains, which also keeps the
released scan nets unchanged. A fix that uses a spare flop connects its clock
pin to the nearest leaf net that drives only register clock pins of the same
clock, gated or not, because some leaves feed clock gates and a flop there
would shift a whole gated tree. The flop may then stay out of the chains (one
flop of 6,720 unscanned), with ``SE`` tied low. If it joins a chain, its
``SE`` goes to the nearest ``scan_en`` net and the new link takes the
cluster's buffer, or its two inverters, as a hold delay, and hold is checked in
``scan_shift`` at FF, since release 1.1 needed 12 hold buffers for 18 new
scan links.

Spare cells are named ``spare_c<cluster>_<kind>_<index>`` and the tie-off
``spare_c<cluster>_tielo``, with the cluster numbered from 00, so that a
query such as ``spare_c07_*`` or ``spare_*_nand2_*`` finds them. Their tie
nets are named ``spare_c<cluster>_low``. The database marks every spare, tie
cell and tie net dont_touch, so that a later repair stage leaves them alone.
A clock tree built again from scratch would have to free the spare flops
first, which no ECO stage does.

Power grid
~~~~~~~~~~

The grid has M1 and M2 follow-pin rails, M5 vertical straps (also over the
macros, to reach their M4 supply pins), M6 horizontal straps and M7 vertical
straps. The M7 straps are the block's supply pins, where the package feeds the
grid. M6 and M7 also carry signals, so their straps each take at most 30% of
that layer's tracks, and the rest is left for the table buses and the runs
from the capture macros to the lanes. Both layers have a 0.064 um track pitch.
A VDD and VSS strap pair that blocks N tracks therefore needs a pitch of at
least N × 0.064 / 0.3 um. The static IR drop is at most 3% of the supply on
each rail, with the macros at 3 mW for each 64x28, 6 mW for each 256x64 and
5 mW for the 128x64 (47 mW in all, estimates).

Seven-layer stack
~~~~~~~~~~~~~~~~~

A build-time script derives the seven-layer technology LEF, the RC settings
and the routing layer set from the installed kit. It only removes M8, M9, V7
and V8, so the kit's DRC and LVS decks apply unchanged. The GDS must hold no
shape on those four layers.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 implements the 1.3 function again in a smaller die, for a
transceiver that holds two copies of the block. The function, clocks,
modes, port budgets, targets and the 11 macros are those of 1.3, with one
correlation lane. The die is at most 18,000 um² with a width-to-height ratio
from 1.38 to 1.42, against the 20,732 um² of the 1.x outline. The
derivative runs the flow's own stages on the 1.3 sources, and the values
below are its settings (``flow/compact.tcl``).

Area budget
~~~~~~~~~~~

The budget starts from the 1.3 synthesis, with each flop counted at the
size of its scan twin. The netlist is flat and keeps unit names on
registers alone, so each gate is counted in the unit of the first register
whose input cone holds it. Between the synthesized netlist and the routed
layout, 1.0 grew from 6,301.8 to 6,687.2 um² (6.1%) in clock buffers, repair
buffers, port buffers, scan-out gates and resizing, and the same rate is
assumed here.

=============================================== ============ ==========
Item                                            Cells        Area (um²)
=============================================== ============ ==========
actuator (``u_act``)                            11,145       1,685.8
solver (``u_solve``)                            7,772        1,268.4
basis generator (``u_basis``)                   8,083        1,233.3
correlation, one lane (``u_corr``)              5,665        830.2
register file (``u_regs``)                      2,788        479.8
table builder (``u_build``)                     2,810        411.5
capture (``u_cap``)                             1,338        230.6
handshake, ring node (``u_xing``, ``u_ring``)   809          139.6
update control (``u_seq``)                      160          23.0
root gates, synchronizers, top                  45           6.0
standard cells of the 1.3 synthesis                          6,308.2
tree, repair and port buffers at 6.1%                        385
tap cells, counted at the floorplan                          126.1
spare cells, 45 clusters of 18                  810          103.7
macros                                          11           3,696.8
total                                                        10,620
=============================================== ============ ==========

Outline
~~~~~~~

The 1.x core stands 2.16 um inside the die. No ring, pad or keep-out uses
that margin, since the supply enters on the M7 straps and the pins sit on
the die edge, so the derivative keeps 1.08 um (four rows). In the same die
that gives 573 um² more core than the 1.x margin. The outline is:

========================== ===================================================
Item                       Value
========================== ===================================================
die                        158.544 x 113.400 um, 17,978.9 um², aspect 1.398
core                       156.384 x 111.240 um (2,896 sites, 412 rows),
                           17,396.2 um²
utilization at floorplan   58.2% (synthesized cells with scan twins, taps and
                           macros)
utilization, expected      61.0% (the budget's 10,620 um²), against 54.0% in 1.x
========================== ===================================================

Macro places
~~~~~~~~~~~~

The macros keep the data flow and orientations of 1.x. Coordinates are from
the core's lower left corner, in um.

====================================== ======================================================
Macros                                 Place
====================================== ======================================================
six table macros                       one column at x 30.0 to 44.6, R0, stacked about the
                                       core's mid-height, the banks of a tap adjacent
transmit capture pair                  south edge, x 52.0 to 97.4, MY then R0, 12 um channel
feedback capture pair                  south edge, x 99.6 to 145.0, MY then R0, 12 um channel
                                       (x 116.3 to 128.3) holding the ``fb_in_*`` pins
``fakeram7_128x64``                    east edge, x 139.7 to 156.4, y 53.0 to 74.6, R0
====================================== ======================================================

The actuator strip west of the tables stays 30 um wide. The capture region
shrinks from 96 to 93.5 um, which holds the two pairs (90.9 um) and the two
halos between them (2.16 um). The gap between the table column and the
transmit pair narrows from 12 to 7.3 um. Its free part (x 45.7 to 50.9)
still holds the M5 strap at x 48.9, so its row segments get their supply
vias. No pin faces the gap, since the tables face west and that capture
macro faces east. East of the feedback pair a strip of 10.3 um stays free
under the correlation memory, which clears the capture pairs' tops (42 um)
by 11 um.

Pins keep their sides, order and regions. In die coordinates (the core's
corner is at 1.08, 1.08) these are:

====== ==================================================================
Edge   Pins
====== ==================================================================
west   60 ``tx_*`` pins in y 41.7 to 71.7, within 15 um of the middle
south  25 ``fb_in_*`` pins in the feedback channel, x 117.4 to 129.4
north  ``core_clk`` within 1 um of x 79.3, the other clocks, resets and
       the ring pins within 20 um of it
east   18 scan pins in y 80 to 110, above the correlation memory, whose
       M1 to M4 obstruction and halo fill the margin from y 53 to 77
====== ==================================================================

Densest region
~~~~~~~~~~~~~~

Outside the macros and their halos the core has 13,065 um² of free rows,
and the budget puts 6,923 um² of standard cells (taps and spares included)
into them, 53% on average. On the 1.0 layout, cells whose centre lies in the
actuator strip filled 43.4% of the strip at 54.0% overall, and the densest
10 x 10 um square held 66.5% of its area in cells. In the derivative the
strip is 30 x 111.2 um (3,337 um², 6% less) and holds about 46% to 50%. The
rest of the free area, mostly the centre and north-east with the basis
generator, lane, solver, builder and register file, rises from about 46% in
1.x to 55%, so that region, not the strip, becomes the densest. It stays
below the placement's density target of 0.6. A trial placement and global
route of this floorplan (run record ``compact-01``) gave densest squares of
63.8% after placement and 7 overflowing gcell edges in the last global route,
against 5 in 1.x, all cleared by detailed routing.

The ``fb_in`` registers stand in the same 12 um channel as in 1.x, and the
``tx_*`` registers at the same distance from the west pins, so the port
budgets keep their margins.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The same power flows in 13% less die area, and 19% less free area outside
the macros. With the 1.x pitches, the drop scales with the current density
from 2.37% to about 2.73% by die area or 2.82% by free area (estimates),
close to the 3% limit. The grid therefore keeps the M5 and M6 straps at
5.4 um (10.7% of the M6 tracks) and puts the M7 straps at 8.1 um instead of
10.8 um, 13.9% of the M7 tracks, well under the 30% limit.

Spares and scan
~~~~~~~~~~~~~~~

The derivative carries the 1.2 plan's spares (mix, names, ties, dont_touch,
no clock, off the chains) from its own flow. The 45 clusters are placed
after placement repair and locked before the clock tree is built. The grid
of 8 columns and 5 rows has a pitch of 19.5 x 22.2 um, so the reach from the
planned points is 20.9 um, within the 25 um bound. Points that fall in a
macro or its halo (c02, c10, c17, c23 and the points on the capture macros)
move to the macro's nearest edge, as in 1.2. Scan keeps the seven core chains
and the ring chain, and the core flops are split into seven bands of equal
count, so the core chains differ by one flop at most.

Speed grade at 1,228.8 MHz (release 3.0)
----------------------------------------

Release 3.0 implements the 1.3 function again for a transceiver whose
digital front end runs at 1,228.8 MHz, ten times 122.88 MHz, so that the
block takes that clock instead of a separate 1.1 GHz one. ``core_clk`` has
a period of 813.8 ps. The sample rate stays 983.04 Msps, and the outline,
signal pins, macros, registers and port behaviour are those of 1.3, so the
block drops into the 1.x slot. Uncertainty, OCV, corners, the port budgets
in absolute time, scan shift at 100 MHz and every other target stay as in
1.x. The speed grade runs the flow's own stages on the 1.3 sources, and the
values below are its settings (``flow/fast.tcl``). The constraints read the
period from the level (``DPD_CORE_PERIOD``), so no constraint file is
copied.

Endpoints short of the new period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period shrinks by 95.2 ps. Port delays are absolute, so every setup
path, port paths included, loses the same 95.2 ps. On the 1.3 sign-off at SS,
taking the worst path of each endpoint, 357 of 13,969 setup endpoints have
less than 95.2 ps of slack and would fail at 813.8 ps as laid out, and 559
would keep less than the flow's 20 ps margin. They fall into 34 register
banks of six units, all register to register. No port, macro, crossing or
clock-gate path fails: the least of these at the new period is ``tx_in``,
with 39.7 ps. The table comes from ``scripts/period_budget.py --margin 0.020``
on that run's timing at SS.

=========== ========= ======= ========= ========== ==============================================
Unit        Endpoints Failing Short of  Worst at   Classes that fail, worst at 813.8 ps
                              margin    813.8 ps
=========== ========= ======= ========= ========== ==============================================
``u_act``   2,537     143     184       −49.8 ps   stage 8 carry-propagate add (26, −49.8), stage
                                                   6 Booth rows and first 4-2 levels (85, −40.5),
                                                   stage 2 squares (32, −34.7)
``u_basis`` 2,358     61      117       −51.4 ps   fourth power, ``mag2_pipe`` to ``fourth_*_q``
                                                   (50, −51.4)
``u_solve`` 3,391     67      96        −44.6 ps   FP32 multiplier first stage (50, −44.6), adder
                                                   alignment and leading zeros (14, −34.0),
                                                   reciprocal, floor and pivot tests (3, −41.9)
``u_corr``  1,169     79      133       −38.9 ps   lane product reduction (72, −38.9), accumulator
                                                   high word (7, −32.7)
``u_build`` 607       5       25        −8.4 ps    evaluation adder
``u_regs``  1,468     2       4         −18.3 ps   clipped count increment
=========== ========= ======= ========= ========== ==============================================

The 1.3 layout was repaired only until it met 909 ps, with RVT and LVT
cells, so its slacks bunch just above zero and the count above is the
number of endpoints that need work, not a measure of logic depth. The worst
paths hold 18 to 19 cells with about 700 ps of logic, and they need 62 to
71 ps with the margin. At SS an SLVT cell is 15% to 19% faster than its LVT
twin (NAND2x1 27.9 to 23.7 ps, full adder 47.4 to 38.3 ps, XOR2x2 39.8 to
32.3 ps in the kit's tables), so swapping every cell of such a path saves
119 to 213 ps, and about 60% of them closes it without a change of
structure. Each class is closed in this order: SLVT on the path's cells,
sizing and buffering, placement with timing weights, and last a useful-skew
offset at a non-port register. An RTL change is made only for a class that
these leave failing after placement and global route, with the report that
shows it, as a further patch after ``eco/clipping.patch`` for 3.0 alone.
It must keep 9 cycles of transmit latency, the function of every register
and port and the update within 65,000 cycles.

No stage has logic to spare for a neighbour. Stages 6 and 7 of the actuator
had 54.7 and 130.0 ps at 909 ps, 5.8 ps short together at 813.8 ps, so
moving a 4-2 level from one into the other only moves the failure. Both
stages take SLVT instead. The fourth power's next stage (``fourth_sum_q`` to
``mag4_q``) misses by 2.6 ps as well, so its only RTL fallback is a register
stage of its own, with the nine basis terms and the transmit sample delayed
to match. That adds one cycle to each of the 54 passes, about 54 cycles of
the update.

FP32 accumulate loop
~~~~~~~~~~~~~~~~~~~~

The solver's adder and multiplier are pipelined in three stages, and the
accumulate loop spans three cycles, so no single-cycle FP32 add is needed
at any clock. At 813.8 ps each stage must fit one period. On the 1.3 layout
the multiplier's first stage (Booth rows and reduction of the 24-bit
significands) misses by 44.6 ps, the adder's first stage (exponent compare
and alignment) and second stage (leading-zero count) by 34.0 ps, and the
reciprocal's infinity test behind the leading-zero count by 41.9 ps. These
paths hold 18 and 19 cells with 715 and 701 ps of logic, and a full SLVT swap
of them saves about 197 and 143 ps against 65 and 62 ps needed. The loop's
schedule, the scoreboard and the solver's cycle count do not change with
the period.

Actuator stages
~~~~~~~~~~~~~~~

The actuator keeps its nine stages. Stages 2, 6 and 8 miss at 813.8 ps as
laid out in 1.3, by 34.7, 40.5 and 49.8 ps, and stage 8's paths are all LVT
already, so they need about 60% of their cells in SLVT. Stages 3, 4, 5 and
7 keep 148.8, 101.0, 191.4 and 34.8 ps. The stage 5 register's worst path is
the bank select, not the macro read, which keeps 396 ps.

Port budgets
~~~~~~~~~~~~

=========================== ================================================ ================== ==================
Path                        Arithmetic at SS                                 1.3 slack, 909 ps  Slack at 813.8 ps
=========================== ================================================ ================== ==================
``tx_in`` to stage 1        813.8 − 410 − 27 = 376.8 ps, about 335 ps after  134.9 ps           39.7 ps
                            setup and OCV
stage 9 to ``tx_out``       813.8 − 365 − 27 = 421.8 ps, less 18 ps of OCV   248.8 ps           153.6 ps
                            on the launch insertion and 20 ps of skew
``fb_in`` to first register 813.8 − 455 − 27 = 331.8 ps                      210.2 ps           115.0 ps
register to macro           address and data into the SRAMs                  196.2 ps           101.0 ps
macro to stage 5 register   813.8 − 27 − 240 = 546.8 ps                      491.2 ps           396.0 ps
root gate enables           813.8 − 27 − 360 = 426.8 ps                      509.3 ps           414.1 ps
inferred local gates        ``tx_in_valid`` to ``clockgate$_13``             257.3 ps           162.1 ps
``ring_in``, ``ring_out``   10,000 − 4,000 − 27 = 5,973 ps                   unchanged          unchanged
scan pins in shift          30% of 10 ns                                     unchanged          unchanged
=========================== ================================================ ================== ==================

The ``tx_in`` budget is the tightest, with 39.7 ps. A port register that
stands the full 20 ps early that the flow allows leaves 20.7 ps, just the
flow's margin, so these registers are held within 20 ps of the mean arrival,
and the SLVT step may take the input buffer and the stage-1 flop's input
cells if placement falls short. The sign-off holds the port registers within
5% of the period, 40.7 ps. The root gates' enables come from one flop beside
the gate on the ungated clock with no logic, and the 414 ps in hand cover a
gate that sees its clock up to one full insertion (360 ps at SS) before the
enable flop.

Hold at FF
~~~~~~~~~~

Hold does not depend on the period. The 1.3 sign-off's worst hold at FF is
11.6 ps, on scan links (``SI`` pins) that the flow pads with its 10 ps
margin. The launch flops of the failing setup paths drive such links too,
and the worst of them (``u_build.total_order[1]`` to ``u_build.total[33]``)
would drop to about 6.6 ps if its flop went from LVT to SLVT, and fail
outright from RVT, whose clock-to-output falls by 13 ps. So SLVT goes on
combinational cells alone, and flops, clock gates, hold buffers and the
clock tree stay in RVT and LVT. At FF an SLVT gate is 11% to 14% faster than
its LVT twin and 29% to 32% faster than its RVT twin, but the setup-critical
paths that take SLVT keep 25 ps or more of hold at their ``D`` pins. Hold is
repaired after each SLVT step with the same 10 ps margin at FF.

SLVT share
~~~~~~~~~~

The share counts SLVT cells over all placed standard cells, taps and spares
included, about 47,000. The 25% limit is 11,750 cells. The flow admits SLVT
only in a repair step of its own that swaps the combinational cells of
failing setup paths, with every other step barred from SLVT, and stops the
run above 20%, which keeps 5 points of the limit for the sign-off's own
parasitics. The 40 register banks short of the margin have worst paths of
about 18 cells, and about 60% of a path's cells take SLVT. With shared cones
the expected count is 4,000 to 7,000 cells, 9% to 15%, most of them in
``u_act``, ``u_basis``, ``u_solve`` and ``u_corr``. The final share and
where it went, by unit, are measured on the routed layout. In ``fast-01``
and ``fast-02`` the repair met the margin with RVT to LVT swaps alone, and
no cell took SLVT.

Update time and bench rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 983.04 Msps in a 1,228.8 MHz clock exactly 4 of 5 cycles carry a sample,
against 0.894 of them at 1.1 GHz. The feedback capture of 1,279 samples then
takes 1,599 cycles instead of 1,431, and the planned update 61,208 cycles,
within 65,000. The other phases count cycles, not samples, and do not
change. ``GAP_LIMIT`` (reset value 16 cycles) and ``CAPTURE_TIMEOUT`` (4,000
cycles) keep their margins at that rate.

The testbench streams its fixed pattern of 98,304 samples in 110,000 cycles
at either clock, so at 813.8 ps it streams about 1,098 Msps, above
983.04 Msps. Its figures ``tx_msps`` and ``update_cycles`` are therefore
measured at the bench's rate, at which the update takes about 60,200
cycles. At the product's rate the capture adds about 168 cycles, about
60,374, still within 65,000.

Power and drop
~~~~~~~~~~~~~~

The bench's activity per cycle is the same at both clocks, so the powers that
the own check measures grow with the clock, by 909/813.8, 11.7%. 1.3
measured 0.4668 mW idle and 12.043 mW at full load (standard cells, TT),
3.88%. At 1,228.8 MHz that is 0.521 and 13.45 mW. SLVT leaks about ten
times as much as LVT at TT (8.54 nW for NAND2x1 against 0.85 nW), so 7,000
SLVT cells add about 0.06 to 0.15 mW to both. Idle is then about 4.9% of
full load (estimate), well inside 15%. At the product's 983.04 Msps the
actuator switches in 0.8 instead of 0.894 of the cycles, which lowers full
load a little and raises idle's share by a fraction of a point.

The macro powers for the drop are the 1.1 GHz estimates scaled to
1,228.8 MHz (3.36, 6.71 and 5.59 mW). Macros carry most of the block's
power, so the drop scales almost with the clock: 2.37% in 1.3 becomes about
2.65% with the 1.x grid (estimate), 0.35 points from the limit. The M7
straps are the block's supply pins, so the speed grade keeps every 1.x M7
strap where it is (pitch 10.8 um, offset 2.0 um) and adds one between each
pair, a pitch of 5.4 um. The 1.x supply pins are then a subset of the new
ones, and a parent that feeds the 1.x straps feeds this block too. The
straps take about 20% of the M7 tracks, under the 30% limit, and M6 stays at
5.4 um (10.7%). In 2.0, M7 at 8.1 um took the measured drop to 2.01% in
``release-2.0`` against a scaled estimate of 2.73% to 2.82%, so with twice
the 1.x straps about 2% or less is expected here (estimate).

Clock tree
~~~~~~~~~~

The tree is built as in 1.x: LVT buffers priced on M5, the SRAM clock pins
hung on the register tree, the trunk at double spacing and a skew bound of
15 ps. The part of the tree ahead of the root gates runs in idle: it had 27
buffers in 1.3 and 59 in 2.0, where denser rows put the ungated registers on
11 leaves instead of 5 (``runs/compact-02.rst``). The speed grade has the
1.x floorplan and density, so about 27 buffers were expected there. The
released layout (``fast-03``) has 54 and idle is 4.61% of full load. Its
placement, not the period, leads the tree builder to hang the solver's gate
on the root buffer and to pad every other branch on its own
(``runs/fast-03.rst``). Useful skew is taken only at registers off the ports
and only where a report shows a path within 20 ps of closing that the logic
steps leave failing.

Spares, scan and outline
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade carries the 1.2 plan's spares from its own flow: 45
clusters on a grid of 8 columns and 5 rows with a pitch of 20.6 x 23.6 um,
the grid of 1.2, whose reach measured 23.38 um against the 25 um bound. They
are placed after placement repair and locked before the tree. Scan keeps
seven core chains within one flop of each other and the ring chain. The die
is that of 1.x, 169.506 x 122.310 um (20,732.3 um², aspect 1.386), with the
1.x core, macro places and signal pin places. The limits hold the die area
and aspect as goals, which a die of another shape could meet, so the
floorplan check holds the die to exactly 169.506 x 122.310 um, and the
utilization at the floorplan to 53% within one point: the 1.x target of
52%, raised by the 460 cells that the mended RTL of 3.1 adds at 813.8 ps
(53.10% measured).

Two-lane derivative (release 4.0)
---------------------------------

Release 4.0 implements the 1.3 function again with two correlation lanes
(``CORR_LANES`` = 2), so that an update ends within 35,000 cycles of its
trigger instead of 65,000. Clocks, modes, port budgets, registers and port
behaviour are those of 1.3, with ``core_clk`` at 909 ps. The die
(169.506 x 122.310 um), the 125 signal pins, the 11 macros with their places
and orientations, and every 1.x M7 supply strap at its place and width stay
as in 1.x, so the block drops into the 1.x slot, and the host can tell it
from 1.3 only by the update time. ``make lanes2-sources`` sets the lane
count on a copy of the 1.3 sources, and the RTL needed no other change. The
derivative runs the flow's own stages on that copy, and the values below are
its settings (``flow/lanes2.tcl``).

Area and instance count
~~~~~~~~~~~~~~~~~~~~~~~

The budget starts from the first synthesis of the 4.0 sources, counted as
the 2.0 budget counts 1.3: each flop at the size of its scan twin, and each
gate in the unit of the first register whose input cone holds it. The count
comes from ``scripts/unit_area.py``, which walks back from every register at
once and gives the units of the 1.3 synthesis within 8 cells of the 2.0
budget. The synthesis has 46,632 cells, 7,338 of them registers, and
10,185.3 um² with the SRAMs' 3,696.8 um². The 1.3 synthesis has 40,626
cells, 6,720 registers and 9,366.3 um², so 4.0 has 6,006 cells, 618
registers and 864.1 um² (with scan twins) more. The plan took 6,172 cells from the first two
syntheses of the 1.0 RTL, with one lane and with two (40,281 and 46,453
cells).

=============================================== ============ ==========
Item                                            Cells        Area (um²)
=============================================== ============ ==========
actuator (``u_act``)                            11,297       1,703.0
solver (``u_solve``)                            7,845        1,278.5
basis generator (``u_basis``)                   8,276        1,256.6
correlation lane 1 (``u_corr.g_lane[1]``)       5,563        814.7
correlation lane 0 (``u_corr.g_lane[0]``)       5,345        773.2
pass count, write select, memory port           324          56.2
register file (``u_regs``)                      2,802        481.3
table builder (``u_build``)                     2,811        408.8
capture (``u_cap``)                             1,345        231.5
handshake, ring node (``u_xing``, ``u_ring``)   812          139.9
update control (``u_seq``)                      147          21.5
root gates, synchronizers, top                  54           6.9
standard cells of the 4.0 synthesis             46,621       7,172.3
tree, repair and port buffers at 6.1%                        438
tap cells, counted at the floorplan                          136.2
spare cells, 45 clusters of 18                  810          103.7
macros                                          11           3,696.8
total                                                        11,547
=============================================== ============ ==========

Lane 0 matches the 1.3 lane (5,355 cells there), and lane 1 is 218 cells
larger by the registers that hold its entry until it is written. The
correlation unit as a whole grows from 5,665 to 11,232 cells. The other
units differ from 1.3 by at most 193 cells (the basis generator, 2.4%),
because the synthesis maps their unchanged logic to a slightly different mix
of cells. Growth from synthesis to layout is taken at 1.0's 6.1%, as in the
2.0 budget.

The plan estimated about 52,500 placed instances. After the clock tree the
layout holds 54,888 instances without fill, of which 3,113 are taps, 810
spares and 11 macros. Its 50,954 logic cells are 4,333 (9.3%) more than
synthesized, in repair, port, tie, hold, clock-tree and scan-enable buffers,
so the count grows faster than the area and ends 4.5% above the plan. The
cells, taps, spares and macros then take 11,564 um², against the budget's
11,547 um² for the routed layout. The synthesized 46,632 cells stay far
inside the specification's ceiling of 105,000, twice the planned count.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline, core and macro places are those of 1.x, with the core 2.16 um
inside the die.

========================== ===================================================
Item                       Value
========================== ===================================================
die                        169.506 x 122.310 um, 20,732.3 um², aspect 1.386
core                       165.186 x 117.990 um (3,059 sites, 437 rows),
                           19,490.3 um²
utilization at floorplan   56.47% (cells with scan twins 7,172.3 um², taps
                           136.2 um², macros 3,696.8 um²), against 52% in 1.x
utilization, placed        59% (placement's report after repair)
utilization, expected      59.2% (the budget's 11,547 um²)
========================== ===================================================

The utilization at the floorplan is the project's own floorplan check, and
the level's target of 56.5% holds it within one point, as 52% does for 1.x.

Regions of the lanes
~~~~~~~~~~~~~~~~~~~~

Correlation data flows from the capture macros through the basis generator
and the lanes to the correlation memory ``u_corr_mem`` on the east edge. The
plan puts both lanes side by side in the centre above the capture macros,
with ``u_basis`` between the capture channels and the lanes so that the
basis buses are short to both, and each lane's accumulators next to its
product reduction, towards the memory. The actuator strip, table column,
capture strip, ring corner and solver corner keep their 1.x places. Both
lanes are behind the existing ``corr`` root gate, and no gate is added.

Pass p gives entries e = 2p + lane, so its four result words 4p to 4p + 3
are those of the 1.3 memory layout. The single-port 128x64 memory takes them
in four consecutive cycles while the next pass streams, and a pass lasts
1,024 cycles, so the writes of two passes never overlap. Lane 0's
accumulators keep its entry for the two cycles of its words, since the lane
clears them only after that, and lane 1's result registers hold its entry
until its words follow in the third and fourth cycles. The 54 entries fill
all 27 passes, the last pass writes words 104 to 107, and ``corr_done``
rises with word 107 as in 1.3.

The placer is not fenced. The first placement gives these places, as area
centroids of each unit's cells counted as in the budget above, with the
middle half of the cells in each direction, in um from the core's lower left
corner:

======================== ============= ================================================
Unit                     Centroid      Middle half, and where it stands
======================== ============= ================================================
basis generator          68.8, 39.8    x 51 to 76, y 18 to 60. Over the transmit pair,
                                       with a fifth of its area in the gap between the
                                       table column and that pair and about a tenth in
                                       each pin channel
lane 1                   102.9, 70.8   x 91 to 112, y 64 to 78. Centre, above the
                                       junction of the two pairs
lane 0                   139.3, 45.7   x 127 to 156, y 39 to 54. Over the feedback pair
                                       and in the strip east of it, under the memory
pass count, write select 140.4, 69.0   x 140 to 146, y 64 to 74. Beside the memory's
                                       west pins
======================== ============= ================================================

The lanes stand side by side above the capture macros as planned, lane 0
nearest the memory, and each runs from its operand registers in the west to
its accumulators in the east. The basis generator stands over the transmit
pair, west of both lanes, so its buses run about 65 um to lane 1 and 76 um
to lane 0, centroid to centroid, rather than being short to both. The
timing below shows that they still close with margin.

New paths
~~~~~~~~~

Each lane repeats the 1.3 lane, so its product reduction and accumulators
keep their 1.3 paths. The new paths are the basis registers' doubled fanout
to both lanes' term selectors, and the wider result select into the
memory's write data. The plan fixes them in the RTL, with a register per
lane at the basis outputs or a registered write select, only if placed
timing at SS misses by more than 5% of the period (45 ps). Placed timing at
SS with scan flops, clock gates, 5% OCV and 27 ps of uncertainty
(``scripts/class_slack.tcl`` on the placement) gives:

==================================== ========= ==================
Class                                Endpoints Worst setup slack
==================================== ========= ==================
lane operands from the basis         222       +92.8 ps
correlation write data               55        +290.5 ps
lane product reduction               448       +33.8 ps
lane accumulator high word           96        +92.8 ps
whole block                                    +30.9 ps
==================================== ========= ==================

The worst operand path starts not at the basis bus but at a lane's
registered term select (``select_b``), which reaches ``b_sum`` through a
fanout of 31. So no RTL change was made. After the clock tree the block has
+27.6 ps of setup slack and +10.1 ps of hold slack.

Update time
~~~~~~~~~~~

The corrected budget (`Cycle budget`_) gives 33,388 cycles, 1,612 (4.6%)
inside 35,000. 1.3 measured 60,206 cycles, and 27 fewer passes of 1,024
cycles leave 60,206 − 27 × 1,024 = 32,558. The last pass writes two more
words than in 1.3, so about 32,560 are expected. The locked bench measured
``update_cycles`` 32,560 on the 4.0 sources and measures 32,624 on the 4.1
sources (the sign-off's bench check), 2,376 cycles (6.8%) inside the bound.
The update of 4.1 ends one cycle sooner, since the build ends at the edge
that arms the swap, but the bench starts its stream about 65 cycles later,
after ``STATUS.busy`` reads 1 through a ring access that takes three ring
cycles more.

Grid and drop
~~~~~~~~~~~~~

The M7 straps are the block's supply pins, so every 1.x M7 strap stays at
its place and width (pitch 10.8 um, offset 2.0 um, 0.544 um wide). The grid
is that of 1.x, with M5 and M6 straps at 5.4 um and M7 straps at 10.8 um,
10.7% of the M6 and 10.4% of the M7 tracks. If the drop needs more, straps
are added on M6, or on M7 midway between 1.x straps only, so that the 1.x
supply pins stay a subset of the new ones.

The macros carry 47 mW. In 1.3 the cells drew 12.0 mW at full load, and
14% more cell area adds about 1.7 mW, so the whole-block drop scales only
from 2.37% to about 2.4% (estimate). The centre's cell area (basis generator
and correlation) grows by about 41%, from 2,064 to 2,901 um², and its cell
current with it, so the drop rises most there. The measured drop and its
map are left to the run record of the 4.0 layout.

Idle power
~~~~~~~~~~

In idle every root gate is shut, so the second lane adds only its leakage,
which raises idle. Full load is the actuator streaming while an update runs,
so for 4.0 it is measured over a window in which adaptation runs
throughout, from the first update's trigger to its end in the bench's
workload run, and 1.3 is measured in the same window for comparison. The
bench's workload window does not serve, because it closes only after the
bench's rate measurement, a fixed stretch of samples after the trigger, has
ended too. With two lanes that is long after the update: the window runs
from 14,729 to 76,009 ns, 67,415 cycles, of which the update's 32,560 are
48%, against 72,630 cycles and 83% in 1.3. The idle share may then rise
slightly against 1.3's in the same window, and stays far inside the 15%
limit (estimate). Over its workload window 1.3 measured 3.88%.

Spares and chains
~~~~~~~~~~~~~~~~~

The derivative carries the 1.2 plan's spares from its own flow: 45
clusters, 40 on the grid of 8 columns and 5 rows with a pitch of
20.65 x 23.6 um, the grid of 1.2, and five at the control registers. They
are placed after placement repair and locked before the tree. Scan keeps
seven core chains within one flop of each other and the ring chain. After
the tree the chains hold 7,330 flops, 7,152 on the core chains (1,021 or
1,022 each) and 178 on the ring chain, with the 90 spare flops outside
them.

Verification
~~~~~~~~~~~~

The locked 1.3 bench runs unchanged on the 4.0 sources, and its eleven runs
pass there (the sign-off's bench check). The correlation accumulators are
exact integers, and the solver's order of operations does not depend on the
lane count, so every correlation entry, coefficient and table word is
bit-identical to 1.3's. A unit bench runs ``dpd_corr`` with two lanes
against the model's entries word by word. Equivalence, coverage and mutants
are measured at ``CORR_LANES`` = 2.

Timing budgets and margins
--------------------------

Setup is checked at SS (0.63 V, 100 C) with 27 ps of uncertainty and 5% OCV,
and hold also at FF with 8 ps. Port budgets are counted from the mean clock
arrival at the port registers, so of the clock insertion (near 360 ps at SS)
only the registers' skew and the OCV on it remain.

=========================== =================================================== ==========================================
Path                        Arithmetic at SS                                    What the remainder must hold
=========================== =================================================== ==========================================
``tx_in`` to stage 1        909 − 410 − 27 = 472 ps, about 430 ps after setup   one buffer and the flop at the pin
                            and OCV
stage 9 to ``tx_out``       909 − 365 − 27 = 517 ps, less 5% of the launch      clock-to-output and the pin's buffer
                            insertion (18 ps) and the stage-9 flops' skew from
                            the mean arrival (held within 20 ps)
``fb_in`` to first register 909 − 455 − 27 = 427 ps, about 380 ps after setup   the register in the feedback channel at
                            and OCV                                             the south pins
macro to stage 5 register   909 − 27 − 240 (218 ps access and 10% derate)       the bank select and the register beside
                            = 642 ps                                            the macro, which feeds stage 6
root gate enables           909 − 27 − 360 = 522 ps, since the gate sits near   one flop beside the gate, no logic
                            the root and sees the clock up to one insertion
                            before the enable flop
``ring_in``, ``ring_out``   10,000 − 4,000 − 27 = 5,973 ps                      not critical
=========================== =================================================== ==========================================

The flow closes with 20 ps of setup margin at SS and 10 ps of hold margin at FF
over the sign-off figures. The first synthesis uses RVT and LVT only. SLVT is
admitted path by path while its share stays at or below 25% of cells.

Targets and their measurement
-----------------------------

================================================ ========================================================
Target                                           Measured by
================================================ ========================================================
setup and hold in ``func`` and ``scan_shift``,   sign-off
SS with 5% OCV, hold also at FF
latency at most 9 cycles                         bench figure ``tx_latency_cycles`` (workload run)
sample rate at least 983.04 Msps                 bench figure ``tx_msps``, output samples per microsecond
                                                 of simulated time while streaming at 983.04 Msps
update at most 65,000 cycles with one lane,      bench figure ``update_cycles``
35,000 with two (4.0)
static IR drop at most 3% per rail               sign-off, with the macro powers above
M7 top layer, nothing above it                   sign-off routing, and an own check of the GDS layers
SLVT at most 25% of cells                        own script on the final netlist
idle standard-cell power at most 15% of full     own script, the bench's idle run against its workload
load                                             run on the final netlist, in 4.0 over the first update
grid at most 30% of M6 and M7 tracks             own script on the routed database
52% starting utilization (58.2% in 2.0, 56.5%    own floorplan check in CI, with the level's settings
in 4.0), pin sides, macro orientation, chains,
routing layers
spare cells of 1.2: the planned mix in each of    own spare check on the 1.2, 1.3, 2.0, 3.0 and 4.0 layouts
45 clusters, every input tied, every output
open, reach at most 25 um, none in a halo
================================================ ========================================================

Full load is the actuator streaming while an update runs. The bench prints
each figure as ``FIGURE name value`` from its workload run, and the limits of
the sign-off configuration hold the same bounds as goals.
