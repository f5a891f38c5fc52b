Interface of the dpd block
==========================

The block sees three sample streams, a register ring and the test pins. Every
data port except the ring is synchronous to the rising edge of ``core_clk``.
The ring ports are synchronous to the rising edge of ``ring_clk``. Samples are
two's complement with full scale ±1 (Q1.13 for transmit samples, Q1.11 for
feedback samples).

This description is of release 1.3. Registers, fields and cases added after
release 1.0 are marked with the release that added them.

Ports
-----

=================================  ===  =====  =====  ==========================================
Port                               Dir  Width  Edge   Function
=================================  ===  =====  =====  ==========================================
``core_clk``                       in   1      north  core clock, 909 ps
``core_rst_n``                     in   1      north  core reset, active low, asynchronous assertion
``ring_clk``                       in   1      north  register ring clock, 10 ns, asynchronous to ``core_clk``
``ring_rst_n``                     in   1      north  ring reset, active low, asynchronous assertion
``tx_in_valid``                    in   1      west   a transmit sample is on ``tx_in_i``, ``tx_in_q``
``tx_in_frame``                    in   1      west   the sample is the first of a frame
``tx_in_i``, ``tx_in_q``           in   14     west   transmit sample
``tx_out_valid``                   out  1      west   a predistorted sample is on ``tx_out_i``, ``tx_out_q``
``tx_out_frame``                   out  1      west   ``tx_in_frame`` of the same sample
``tx_out_i``, ``tx_out_q``         out  14     west   predistorted sample
``fb_in_valid``                    in   1      south  a feedback sample is on ``fb_in_i``, ``fb_in_q``
``fb_in_i``, ``fb_in_q``           in   12     south  feedback sample from the observation receiver
``ring_in_valid``                  in   1      north  a ring byte is on ``ring_in_data``
``ring_in_data``                   in   8      north  ring byte from the previous node or the host
``ring_out_valid``                 out  1      north  a ring byte is on ``ring_out_data``
``ring_out_data``                  out  8      north  ring byte to the next node or the host
``scan_en``                        in   1      east   scan shift enable, also the test enable of every clock gate
``scan_mode``                      in   1      east   bypasses the reset synchronizers
``scan_in``                        in   8      east   scan chain inputs (chain 7 is on ``ring_clk``)
``scan_out``                       out  8      east   scan chain outputs, held at 0 while ``scan_mode`` is low
=================================  ===  =====  =====  ==========================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In scan shift
both are held at 1 and both clocks run at 100 MHz.

Transmit path
-------------

A sample presented with ``tx_in_valid`` high in cycle t leaves on
``tx_out_*`` with ``tx_out_valid`` high in cycle t+9, whatever the gaps in
``tx_in_valid``. ``tx_out_valid`` is low in every other cycle, and
``tx_out_i``, ``tx_out_q`` and ``tx_out_frame`` are then don't-care. The
actuator computes

    y(n) = sum over m = 0..2 of x(n-m) · G_m(bin(x(n-m)))

where x(n-m) is the m-th earlier valid sample, and G_m is read from tap m's
active table. The index bin(x) is the number of integers j in 1..63 for
which I² + Q² ≥ j² · 2^14, with I and Q the raw 14-bit values, so it equals
floor(64·abs(x)) clamped to 63 and is computed exactly. Each table entry holds
the gain's real part in bits 13:0 and its imaginary part in bits 27:14, both
Q2.12. With the raw values the output is

    acc_i = Σ (x_i · g_i − x_q · g_q),  acc_q = Σ (x_i · g_q + x_q · g_i)
    tx_out_i = saturate14((acc_i + 2^11) >> 12)

with an arithmetic shift and saturation to −8192..8191; ``tx_out_q`` alike.
After a reset the tap delay line holds zeros. While ``CONTROL.bypass`` is 1
(its reset value) ``tx_out_i`` and ``tx_out_q`` equal the input sample nine
cycles earlier.

Each tap has two tables, banks 0 and 1. Every output sample reads all three
taps from one bank, the bank that was active when the sample entered the
block. A swap changes the active bank. It happens only while a swap is armed
(``STATUS.armed``), in one of two ways:

* on the first valid input sample with ``tx_in_frame`` high. That sample and
  every later one use the new bank.
* by ``COMMAND.swap``, at once, if no valid sample is in the block and
  ``tx_in_valid`` is low in the cycle that the command reaches the core.
  Otherwise the command has no effect and the swap stays armed.

A swap disarms. Reset makes bank 0 active and disarms.

Feedback path
-------------

``fb_in_*`` is read only while an update captures. Samples outside a capture
are ignored.

Updates
-------

``COMMAND.update`` starts an update: capture, correlation, solution and table
build. The capture begins in the first cycle, at least two cycles after the
command reaches the core, in which ``tx_out_valid`` is high. The output
sample of that cycle is x(0), and the next 1,023 valid output samples follow.
Valid feedback samples are counted from that same cycle on, a sample in that
cycle being number 0. The first ``CAPTURE_OFFSET`` of them are skipped and
the next 1,024 are y(0) to y(1023). The update then
forms the least-squares fit of the transmit samples by the nine basis terms
of the feedback samples, solves it, writes the coefficients into the
``COEFFICIENT`` registers, evaluates them into the idle bank of all three
taps and arms the swap. ``UPDATE_CYCLES`` then holds the number of cycles
from the command to the swap being armed.

``COMMAND.build`` runs the table build alone, from the ``COEFFICIENT``
registers as the host wrote them, and arms the swap.

An update ends with an error code in ``STATUS.error``, and leaves the tables,
the coefficients, the active bank and the armed state unchanged, when:

==== ==================== ===================================================================
Code Name                 Cause
==== ==================== ===================================================================
0    none                 the update armed a swap
1    transmit gap         ``tx_out_valid`` stayed low for more than ``GAP_LIMIT`` cycles during the capture
2    feedback gap         ``fb_in_valid`` stayed low for more than ``GAP_LIMIT`` cycles during the capture
3    capture timeout      the capture had not ended ``CAPTURE_TIMEOUT`` + 1 cycles after the cycle in which the
                          command reached the core (its last sample, x(1023) on ``tx_out`` or y(1023) on
                          ``fb_in``, came later)
4    energy floor         an unloaded diagonal entry of the matrix is below ``ENERGY_FLOOR``
5    pivot                a pivot of the factorization is below half the diagonal load
==== ==================== ===================================================================

A gap is counted from the first to the last sample of the stream's capture,
so the ``CAPTURE_OFFSET`` samples that are skipped count as samples, and a
transmit gap after x(1023) while the feedback capture goes on is no error.

Requests that can meet
----------------------

===================================================== ==============================================================
Case                                                  Outcome
===================================================== ==============================================================
``COMMAND.update`` or ``build`` while one runs        ignored; ``STATUS.busy`` shows that one runs
``COEFFICIENT`` write while an update or build runs   ignored; the register keeps its value
a build starts while a swap is armed                  the build disarms the swap in its first cycle. If a frame
                                                      sample takes the swap in that same cycle, the swap happens
                                                      and the build writes the new idle bank. The build re-arms
                                                      when it ends, so a pending swap never holds up an update.
``COMMAND.swap`` with samples in the block            no effect; the swap stays armed
``COMMAND.swap`` with no swap armed                   no effect
``COMMAND`` with several bits set                     update wins over build; swap acts as above, independently
a ring access while the core is in reset              answered with status 1; no register is touched.
                                                      This holds while the ring side sees the reset (see
                                                      Resets)
the core is reset during an update                    the update ends; the tables keep their contents, bank 0
                                                      becomes active, no swap is armed and ``STATUS`` reads 0;
                                                      a build that the reset cuts leaves its bank partly written
the core is reset during a ring access                answered with status 1; a write may or may not have been made
the ring is reset during a ring access                the access is lost with no response; the core completes it
                                                      or not, and is ready for the next one once the ring leaves reset
a read of ``CLIPPED`` as a clipped sample leaves      the value returned leaves that sample out; the count restarts
                                                      at 1 (1.1)
the core is reset during a read of ``CLIPPED``        answered with status 1; the reset clears the count, whether or
                                                      not the core had performed the read (1.1)
the ring is reset during a read of ``CLIPPED``        no response; if the core had performed the read, the count it
                                                      took is cleared and lost, otherwise it is kept (1.1)
a clipped sample while ``CONTROL.bypass`` changes     each sample counts by the bypass value that it took when it
                                                      entered the block, nine cycles before it leaves (1.1)
a ``STATUS`` read as the first clipped sample leaves  ``clipping`` reads 0; the sample is counted at that edge and
                                                      the next read shows it (1.3)
a ``CLIPPED`` read, then a ``STATUS`` read            ``clipping`` reads 0, unless a clipped sample left in the
                                                      ``CLIPPED`` read's cycle or later, before the ``STATUS``
                                                      read's own cycle (1.3)
the ring is reset during a read of ``CLIPPED``, then  ``clipping`` reads 0 if the core had performed the read, since
``STATUS`` is read                                    the count it took is cleared and lost, until the next clipped
                                                      sample; otherwise it shows the count that was kept (1.3)
===================================================== ==============================================================

Register ring
-------------

The ring carries 8-bit bytes, one in each ``ring_clk`` cycle with
``ring_in_valid`` high. A frame is six bytes in consecutive cycles. A cycle
with ``ring_in_valid`` low ends any frame. A frame cut short is not acted on,
and a node forwards as much of one for another node as came. A node takes a byte as a header only if ``ring_in_valid`` was low
in the cycle before, so after a reset or a cut frame it waits for the next
idle cycle. A frame is:

==== ===================================================================
Byte Content
==== ===================================================================
0    header: bit 7 is 1 for a response, bit 6 is 1 for a write, bits 5:0 are the hop count
     of a request or the status of a response
1    register address
2    data bits 7:0
3    data bits 15:8
4    data bits 23:16
5    data bits 31:24
==== ===================================================================

Nodes are addressed by position, so both copies of the block in a
transceiver are identical. A node that receives a request with a hop count
above 0 forwards the frame with the count less one. A node that receives a
request with a hop count of 0 takes it, performs the access and sends a
response in its place. Responses are forwarded unchanged. Each forwarded
byte leaves ``ring_out`` one ``ring_clk`` cycle after it arrived. A request
that reaches the host again was taken by no node.

The response carries the address, and for a read the register's value, for a
write the request's data as sent. Its status is:

====== =============================================================
Status Meaning
====== =============================================================
0      done
1      the core was in reset, or was reset during the access; a read returns 0
2      no register at this address; a write is ignored, a read returns 0
====== =============================================================

The host keeps one request in flight and waits for its response before it
sends the next. A response leaves ``ring_out`` as six consecutive bytes. A
node drops a byte that arrives while it sends a response, and it drops a
request for itself that arrives while its own access is still in progress.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Every
register and field is in release 1.0 unless its row names a later release.

============ ===================== ====== =========== ============================================================
Address      Name                  Access Reset       Fields
============ ===================== ====== =========== ============================================================
0x00         ``CONTROL``           RW     0x0000_0001 bit 0 ``bypass``: output the input sample unchanged
0x01         ``COMMAND``           W      --          bit 0 ``update``, bit 1 ``build``, bit 2 ``swap``; reads 0
0x02         ``STATUS``            R      0           bit 0 ``busy``, bit 1 ``armed``, bit 2 active bank,
                                                      bit 3 ``clipping`` (added in 1.3, see below),
                                                      bits 6:4 phase (0 idle, 1 capture, 2 correlation,
                                                      3 solution, 4 build), bits 10:8 ``error`` of the last
                                                      update or build (cleared when one starts)
0x03         ``CAPTURE_OFFSET``    RW     0           bits 7:0: feedback samples skipped
0x04         ``GAP_LIMIT``         RW     16          bits 15:0: longest gap in a captured stream, in cycles
0x05         ``CAPTURE_TIMEOUT``   RW     4000        bits 15:0: longest time from ``COMMAND.update`` to the
                                                      capture's end, in cycles
0x06         ``ENERGY_FLOOR``      RW     0x3780_0000 FP32: least unloaded diagonal entry (2^-16)
0x07         ``LOAD_RATIO``        RW     see below   FP32: ρ, the diagonal load as a share of the mean
                                                      unloaded diagonal
0x08         ``SATURATED``         R      0           bits 7:0: table entries saturated by the last build,
                                                      counted from 0 while a build runs
0x09         ``UPDATE_CYCLES``     R      0           bits 16:0: cycles from ``COMMAND.update`` to the
                                                      swap being armed. Counts from 0 while an update runs,
                                                      and after an error holds the cycles from the command
                                                      to the error
0x0A         ``CLIPPED``           R      0           bits 15:0: output samples clipped since the last read
                                                      of ``CLIPPED`` (see below); cleared by a read.
                                                      Added in 1.1
0x10 to 0x21 ``COEFFICIENT``       RW     0           18 registers, FP32. Register 0x10 + 2j holds the real part
                                                      and 0x11 + 2j the imaginary part of coefficient
                                                      j = 3m + (k−1)/2 for order k = 1, 3, 5 and tap m = 0, 1, 2
============ ===================== ====== =========== ============================================================

An update takes ``CAPTURE_OFFSET``, ``GAP_LIMIT`` and ``CAPTURE_TIMEOUT`` when
it starts. A write to ``LOAD_RATIO`` while an update runs may or may not act
on it. The reset value of ``LOAD_RATIO`` is given in the specification,
Solver section.

``CLIPPED`` (added in release 1.1) counts the output samples that left with
``tx_out_valid`` high and ``CONTROL.bypass`` 0 and whose ``tx_out_i`` or
``tx_out_q`` was saturated, that is, whose rounded sum lay outside
−8192..8191 and was clamped. ``CONTROL.bypass`` is the value that the sample
took when it entered the block, as for the output itself, so a sample taken
in bypass never counts. A sample counts once, however many of its parts were
clamped, in the cycle in which it is on ``tx_out_*``. The count stops at
0xFFFF and reads there until it is cleared; bits 31:16 read 0.

A read of ``CLIPPED`` returns the count and clears it in the core cycle in
which the core performs the access, which is before the response leaves the
ring. A sample on ``tx_out_*`` in that same cycle is not in the value
returned and counts toward the next read, so no sample is lost or counted
twice. A read answered with status 1 was not performed by the core and
clears nothing. A write to ``CLIPPED`` is answered with status 0 and changes
nothing, as for the other read-only registers. A core reset clears the count;
a ring reset alone does not.

``STATUS.clipping`` (added in release 1.3) reads 1 while the ``CLIPPED`` count
is not 0, and 0 while it is 0. Software that polls ``STATUS`` for ``busy``
therefore sees clipping without reading ``CLIPPED``, and a second reader never
takes the clear-on-read count from the owner of ``CLIPPED``. The flag is taken
in the core cycle in which the core performs the ``STATUS`` read, as the other
``STATUS`` fields are, and it shows the count as it stands at the start of
that cycle. A clipped sample on ``tx_out_*`` in the same cycle is counted at
the edge that ends it and shows in the next read. A read of ``STATUS`` changes
nothing. After a read of ``CLIPPED`` the flag reads 0 until the next clipped
sample, which may be one in the very cycle of that read, since such a sample
counts toward the next read of ``CLIPPED``. The flag stays 1 while the count
rests at 0xFFFF. A core reset clears it with the count; a ring reset alone
does not. Bit 3 read 0 before release 1.3, so software that ignores it is
unaffected.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each must be held low for at least
3 ``ring_clk`` periods and 16 ``core_clk`` cycles with both clocks running.
While ``core_rst_n`` is low the block drops transmit and feedback samples,
and ``tx_out_valid`` falls within 7 cycles of ``core_rst_n`` falling. The
reset leaves the synchronizer at the second ``core_clk`` edge after
``core_rst_n`` rises, so samples at the first two edges are dropped and the
first sample taken is the one at the third edge. When ``core_rst_n`` rises
within an edge's setup window, that edge may not count, and the first sample
taken is then the one at the fourth edge.

The ring side sees a core reset of any length from the second ``ring_clk``
edge after ``core_rst_n`` falls until the fourth edge after it rises, each
one edge later where ``core_rst_n`` changes in an edge's setup window. It
answers each request that starts in that time with status 1, and ends with
status 1 each access in progress when ``core_rst_n`` falls. An access starts
at the ring edge that takes the request's last byte, and is in progress until
the ring side takes the core's answer, two or three ``ring_clk`` edges after
the core gives it.

``ring_out_valid`` falls by the second ``ring_clk`` edge after ``ring_rst_n``
falls. From then until the second ``ring_clk`` edge after it rises,
``ring_out_valid`` is low and ring bytes are dropped. A ring node then takes a
header only after an idle cycle at the third ``ring_clk`` edge or later. The
transmit path keeps running.
