Design review
=============

Before design work began, the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Rows R1 to R10 are those faults,
and R11 and R12 come from a second reading of the plan. Each fix below is now
in the specification or the interface description. None of the covering tests
and runs has been run yet, so each is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run
   * - R1
     - A root gate's enable flop is held at 0 in reset, so the registers behind
       the gate never see their synchronous reset. A stage-9 valid bit left from
       power-up or a scan load keeps ``tx_out_valid`` at 1 (or X) through reset,
       and the capture and pass counters keep stale state after a core reset in
       mid-update.
     - high
     - The synchronized reset forces every wake term high, so every root gate
       opens during reset. The minimum reset length covers the enable flop, the
       gate's latch and two gated edges.
     - Planned. Testbench run ``test=resets`` from a random two-state start and
       after a scan load with only stage 9 valid (``tx_out_valid`` low within 7
       cycles), and a core reset in mid-capture followed by a trigger (capture
       starts at address 0). Four-state run from all X with no control output
       unknown after reset.
   * - R2
     - With all-zero feedback the diagonal load turns the matrix into a scaled
       identity, so the pivot test passes, every coefficient is 0 and the swap
       mutes the transmitter.
     - high
     - Every unloaded diagonal entry is compared with ``ENERGY_FLOOR``, and one
       below it aborts the update with error 4.
     - Planned. Testbench update with ``fb_in`` all zero and a nonzero load,
       expecting error 4 and the tables and armed state unchanged.
   * - R3
     - Six 14x14 Booth products a component give 49 rows in one stage, about
       1,165 ps with full adders or 1,022 ps with 4-2 compressors at SS in LVT,
       against 909 ps.
     - high
     - The index drives tap 0's address straight into the macros (two stages
       merged), x is Booth-encoded early, and the reduction is split over stages
       6 and 7. The latency stays 9 cycles.
     - Planned. Synthesis of the actuator at SS with RVT and LVT only, worst path
       into each reduction register. Bench figure ``tx_latency_cycles`` of 9 in
       the workload run. Placed timing at SS.
   * - R4
     - Narrow carriers (5 and 10 MHz) give condition numbers of 1e9 to 1e10.
       Without a load most modelled captures fail the pivot test, and an absolute
       load does not follow the signal power.
     - medium
     - The load is ``LOAD_RATIO`` times the mean unloaded diagonal, with a
       nonzero reset value chosen with the model, and the pivot test is relative
       to it. Entries outside Q2.12 saturate and are counted in ``SATURATED``.
     - Planned. Model run over 5, 10, 20 and 100 MHz captures at several power
       levels, with no abort and every entry within Q2.12. One such case in the
       testbench.
   * - R5
     - A capture that spans a transmit stop pairs samples from different bursts
       in 41% of its rows and installs wrong coefficients. If the transmitter
       never resumes, the update never ends.
     - medium
     - A gap longer than ``GAP_LIMIT`` in either stream (error 1 or 2), or a
       capture longer than ``CAPTURE_TIMEOUT`` (error 3), aborts the update.
     - Planned. ``tx_in_valid`` stopped at capture sample 600, once for 1,000
       cycles and once for good. Error status, tables unchanged, and the update
       ends within 65,000 cycles.
   * - R6
     - The builder checks for an armed swap when it issues a write, so its last
       write can land after the swap in the bank now being read, or leave a stale
       bin 63.
     - medium
     - The swap is armed only when the end marker leaves stage W3. Each write
       carries its bank, and an assertion checks that it is never the bank being
       read.
     - Planned. Frame marker on every sample around the end of a build, with all
       192 entries compared after the swap. The assertion is on in every run.
   * - R7
     - An armed swap holds up the next update. With a frame period of 500,000
       cycles, a second update arms about 481,000 cycles after its trigger, and
       without frame markers it never arms.
     - medium
     - A build that starts while a swap is armed disarms it in the same cycle as
       the frame check, writes the idle bank and arms again.
     - Planned. Two updates back to back, with a long frame period and with no
       frame marker. The second ``UPDATE_CYCLES`` is at most 65,000 and the next
       frame swaps in its tables.
   * - R8
     - The solver cannot always interleave three sums. D₈ is one real sum of 8
       terms, and the last substitution steps have two, so the three-stage adder
       would read a partial sum 1 or 2 cycles old.
     - medium
     - A scoreboard holds issue until an operand has left the adder, and a lone
       sum is spread over three partial sums by index modulo 3. The model uses
       the same order.
     - Planned. Solver unit test against the bit-exact model, with an assertion
       that no add issues before its operand has left the adder.
   * - R9
     - Two facing capture pairs need 90.9 um (95 um with halos) in a 90 um
       region, and a 160 x 115 um core gives 53.2% utilization, not 52%.
     - medium
     - The capture region runs from x 52 to 148 and the core is about 162.5 x
       116 um, recomputed from the scan netlist at RTL freeze.
     - Planned. Floorplan check in CI (macro legality, keep-outs, utilization).
   * - R10
     - The ``tx_out`` budget left out the launch clock. With insertion near 360 ps
       at SS, OCV on the launch path and the stage-9 flops' skew eat into the
       517 ps.
     - low
     - The budget takes 5% OCV on the launch insertion and holds the stage-9
       flops within 20 ps of the mean arrival.
     - Planned. Timing at SS after clock tree synthesis of ``tx_out_*`` and of
       the stage-9 flops' latency against the mean, and the sign-off port budget
       and clock checks.
   * - R11
     - A short core reset falls between two ``ring_clk`` edges (edges at 0 and
       10 ns, ``core_rst_n`` low from 2 to 8 ns) while an access waits in the
       core. The core forgets the access, and a plain synchronizer on the ring
       side never samples the reset. A toggle handshake then waits for ever, and
       a level handshake repeats a write already made, such as an update
       trigger.
     - high
     - The synchronizers that carry each reset to the other side assert
       asynchronously, so the ring side sees a pulse of any length and answers
       with status 1. Each reset lasts at least 3 ``ring_clk`` periods and 16
       ``core_clk`` cycles, so ``request`` is low before the core leaves reset.
       The core side acts on no request until it has seen ``request`` low after
       any reset.
     - Planned. Testbench run ``test=resets`` with a core reset of the minimum
       length started in each ``core_clk`` cycle of a ring access, alone and
       together with a ring reset. The response has status 1, no register is written
       twice, and an access started in the first ``ring_clk`` cycle after the
       reset ends gets a response.
   * - R12
     - The transceiver has two identical blocks on one daisy-chained ring and no
       node-identity input. A fixed node address in both makes a write of
       ``bypass`` or an update trigger for one chain act on both, or the first
       node takes every request and the second is never reached. A testbench
       with one instance passes.
     - high
     - Position addressing. A request carries a 6-bit hop count, a node takes a
       request that arrives with count 0 and forwards any other with the count
       less one, and responses are forwarded unchanged. A request that returns to
       the host was taken by no node.
     - Planned. Testbench run with two instances in series. Reads and writes with
       hop counts 0 and 1 reach only their block, one with count 2 returns to the
       host untaken, and an update in one block leaves the other's tables
       unchanged.

The first review also worked these through and found that they hold: the 9-cycle count with valid
gaps, the capture packing, the accumulator width (46 bits needed, 48 given),
108 of 128 correlation words, the update cycle budget with one and two lanes,
the root gate enable paths, the input port budgets, static IR drop with M7
feeds, and the idle power estimate.
