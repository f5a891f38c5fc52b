Specification of the dpd block
==============================

The block predistorts one transmit chain. An actuator applies a memory
polynomial of orders 1, 3 and 5 over three taps to the transmit stream, and
an adaptation engine captures transmit and feedback samples, fits new
coefficients by indirect learning and rewrites the actuator's idle gain
tables. What is seen at the ports and registers is in the interface
description (``doc/interface.rst``). This document fixes the units, their
connections, number formats and cycle budgets, so that the reference model,
the RTL and the testbench follow one definition.

Clocks and resets inside the block
----------------------------------

``clk`` below is ``core_clk`` before any gate. Four root clock gates
(``dpd_clock_gate``) derive ``clk_act``, ``clk_cap``, ``clk_corr`` and
``clk_solve``. Each gate's enable comes from one flop on ``clk`` beside the
gate, whose input (``*_wake``) is computed by the units a cycle ahead: the
flop loaded at edge t opens edge t+1. Every wake term is also forced high by
the synchronized core reset, so registers behind a gate see their synchronous
reset. The gate's test enable is ``scan_en``.

============== ============================================================================
Gated clock    Wake term (OR of)
============== ============================================================================
``clk_act``    ``tx_in_valid`` at the pin, a valid sample in stages 1 to 8, ``table_busy``
               from the builder, reset
``clk_cap``    ``cap_wake`` from the update control, reset
``clk_corr``   ``corr_wake`` from the update control, reset
``clk_solve``  ``solve_wake`` from the update control, reset
============== ============================================================================

A one-cycle ``done`` or ``error`` pulse from a gated unit is seen by the
update control because the control keeps that unit's wake term high until the
cycle after it has seen the pulse.

``rst`` is the synchronized core reset, active high, on ``clk``; ``ring_rst``
the synchronized ring reset on ``ring_clk``. ``dpd_reset_sync`` asserts its
output asynchronously and releases it after two edges of its clock, and passes
the raw reset straight through when ``scan_mode`` is 1. Two more reset
synchronizers give each side the other's reset: ``core_rst_seen`` on
``ring_clk`` from ``core_rst_n`` and ``ring_rst_seen`` on ``clk`` from
``ring_rst_n``. Because they assert asynchronously, a reset pulse of any
length is seen by the other side.

Every register resets synchronously except the reset synchronizers' own flops.
Datapath registers carry no reset. SRAMs are not reset.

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
    Outputs: ``tx_out_*``, ``act_wake``, ``active_bank``, ``swap_armed``.

    The swap state (``active_bank``, ``swap_armed``) is on ``clk``. A swap is taken
    in the cycle where ``tx_in_valid`` and ``tx_in_frame`` are high at the pin and
    the swap is armed, or where ``swap_command`` is high, the swap is armed, and no
    valid sample is in stages 1 to 9 nor at the pin. ``swap_disarm`` clears
    ``swap_armed`` in the same edge; if a frame sample takes the swap in that
    cycle the bank still changes. ``swap_armed`` is set by the end marker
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
    sample; ``stream_last`` marks n = 1023. The four 256x64 memories hold the
    transmit samples (``u_mem_tx0``: 0 to 511, ``u_mem_tx1``: 512 to 1023) and the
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
    ``table_write_data``), ``table_busy`` (level: from the cycle of
    ``build_start`` until ``table_write_end`` has left stage W3, counted by the
    builder), ``saturated_count[7:0]`` (valid from ``build_start`` + 1 on, final
    when ``table_busy`` falls).

    ``build_start`` and the actuator's ``swap_disarm`` are the same pulse. The
    builder reads ``active_bank`` in the cycle after ``build_start`` and writes
    every entry to the other bank. Stages W1 and W2 are registers on ``clk`` in
    the top level; W3 is in the actuator. ``table_write_end`` travels alone in
    the cycle after the last write.

``dpd_update_ctrl`` (``u_seq``), clock ``clk``
    Inputs: ``rst``, ``update_command``, ``build_command`` (pulses), the unit
    done and error pulses and codes, ``swap_armed``.
    Outputs: ``capture_start``, ``stream_start``, ``stream_passes``,
    ``corr_start``, ``solve_start``, ``build_start`` (pulses), ``cap_wake``,
    ``corr_wake``, ``solve_wake``, ``solve_owns_memory`` (selects the solver's
    port of the correlation memory), ``busy``, ``phase[2:0]``, ``error[2:0]``,
    ``update_cycles[16:0]``, ``coefficients_locked`` (level: the register file
    ignores host writes to the coefficients).

    An update runs capture, then correlation (``stream_start`` with
    ``stream_passes`` = ceil(54 / ``CORR_LANES``) and ``corr_start`` in the same
    cycle), then solution, then build. The update ends when ``swap_armed``
    rises after the build. ``update_cycles`` counts from the cycle after
    ``update_command`` to that rise. Error pulses end it at once with their code.

``dpd_regs`` (``u_regs``), clock ``clk``
    Register file of the interface description. Inputs: ``rst``, the access
    port of the crossing (``access_valid`` pulse, ``access_write``,
    ``access_addr[7:0]``, ``access_wdata[31:0]``), status inputs, the
    solver's coefficient write port. Outputs: ``access_done`` (pulse, one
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
    flag and data held stable, the core side sees it through ``dpd_sync``, makes
    one access on the register file, holds the read data and status stable and
    raises ``acknowledge``, which the ring side sees through ``dpd_sync``. The
    ring side then takes the data, drops ``request`` and reports done; the core
    side drops ``acknowledge`` when it sees ``request`` low. After its own reset
    or the other side's (``ring_rst_seen``), the core side acts on no request
    until it has seen ``request`` low, so an access is never made twice. When
    ``core_rst_seen`` rises on the ring side during an access, or is high when
    an access starts, the ring side reports done with status 1 and drops
    ``request``; it starts no new access until it sees ``acknowledge`` low.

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
order k for sample n−m; with n = 0 and 1 the missing samples are zero, and
those rows are not accumulated (``basis_row`` low).

Correlation entries. Entry e = 0..44 is A[i][j] for i ≤ j in row order
(i = 0: j = 0..8, then i = 1: j = 1..8, and so on), entry e = 45..53 is r[e−45].
Over the rows n = 2..1023:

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
* ``entry = sat14((s + 2^21) >>> 22)`` for each part; an entry with either
  part clamped counts once in ``SATURATED`` (clamped to −8192..8191)

It writes the 192 entries tap by tap, bins in order, then the end marker.

Solver
------

The solver's order of operations is defined in ``model/solver.py`` and
described in the Solver section below, which the solver's author fills in.

Cycle budget
------------

================================================== ============ ============
Phase                                              1 lane       2 lanes
================================================== ============ ============
capture at 983.04 Msps, offset 255                 1,440        1,440
correlation, 54 or 27 passes of 1,024 samples      55,400       27,700
conversion, factorization and substitution         3,000        3,000
table build, 192 entries                           1,200        1,200
total, from the trigger to the swap being armed    61,040       33,340
================================================== ============ ============
