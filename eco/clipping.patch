diff --git a/design.json b/design.json
index 80a7498..bf543be 100644
--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+test=start +verilator+rand+reset+2 +verilator+seed+7",
       "+test=solver",
       "+test=capture_errors",
-      "+test=clipped"
+      "+test=clipped",
+      "+test=clipping"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/dpd_model.py b/model/dpd_model.py
index cb893e1..ef7fb66 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -27,7 +27,8 @@ class Dpd:
     build() and update() act at once, as the hardware does by the time
     STATUS shows that they have ended. read_clipped() is a read of CLIPPED;
     a sample that leaves in the read's own core cycle counts toward the next
-    read, so its transmit() comes after the read.
+    read, so its transmit() comes after the read. clipping is STATUS bit 3
+    at a read, which leaves such a sample out in the same way.
     """
 
     def __init__(self):
@@ -71,6 +72,11 @@ class Dpd:
             self.clipped = min(self.clipped + 1, CLIPPED_MAX)
         return sample["out"]
 
+    @property
+    def clipping(self):
+        """STATUS.clipping: the CLIPPED count is not 0."""
+        return int(self.clipped != 0)
+
     def read_clipped(self):
         """Read CLIPPED: the clipped output samples since the last read, which the read clears."""
         count = self.clipped
diff --git a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
index ecdbc56..82212d9 100644
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -138,8 +138,10 @@ module dpd_regs (
   // Assemble the read data
   logic [31:0] status_word;
   logic [31:0] read_word;
+  logic        clipping;
 
-  assign status_word = {21'd0, error, 1'b0, phase, 1'b0, active_bank, swap_armed, busy};
+  assign clipping = clipped_count != 16'd0;
+  assign status_word = {21'd0, error, 1'b0, phase, clipping, active_bank, swap_armed, busy};
 
   always_comb begin
     read_word = 32'd0;
diff --git a/tb/README.rst b/tb/README.rst
index 70f9492..68beaaa 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -140,7 +140,25 @@ Plusargs                                            Checks
                                                     a core reset alone (cleared), a ring reset alone with the stream
                                                     running (kept), both together, a read of ``CLIPPED`` in the
                                                     first cycle after each, core and ring resets during a read, and
-                                                    three taps at gains near 2 on full-scale samples.
+                                                    three taps at gains near 2 on full-scale samples. After each ring
+                                                    reset during a read, ``STATUS`` is read before ``CLIPPED``, so the
+                                                    flag tells whether the core took the lost read (0) or not (1), and
+                                                    the count read must agree with it.
+``+test=clipping``                                  ``STATUS.clipping`` against the reference (see Clip flag): after
+                                                    reset and a write of all ones (0), clipping samples in bypass (0),
+                                                    one and two clipped samples, and reads of ``STATUS`` that change
+                                                    nothing. Reads of ``STATUS`` swept across the first clipped sample
+                                                    after a clear, at least one pinned to that sample's cycle (0) and
+                                                    one to the cycle after it (1). Reads of ``CLIPPED`` as the stream
+                                                    ends, each followed at once by a read of ``STATUS``, at least one
+                                                    with a clipped sample in the ``CLIPPED`` read's own cycle (1) and
+                                                    one without (0). The count at 0x8000, at 0xFFFF with samples
+                                                    clipping and at rest (1), and after the read that returns 0xFFFF
+                                                    (0). A core reset alone in mid-traffic (cleared), a ring reset
+                                                    alone with samples that do not clip running through (kept), both
+                                                    together, a read of ``STATUS`` in the first cycle after each, and
+                                                    reads of both registers at random in mid-traffic. At least 40
+                                                    reads must be exact, 10 of them at 1 and 10 at 0.
 =================================================== ====================================================================
 
 Clipped count
@@ -162,6 +180,30 @@ a ring reset adds the range in which it may have cleared. Every read of
 ``tests/cases/bench_vectors.py`` runs the rail samples through the model's
 own counter first and stops unless the same four of them clip.
 
+Clip flag
+---------
+
+Bit 3 of every read of ``STATUS`` answered with status 0, in every run, is
+checked against the clipped count reference. The flag must be 1 when the count
+at the start of the read's core cycle lies above the last clear. The read's
+cycle is known only within the same window as for ``CLIPPED``, so the bench
+accepts 1 when some count of the window lies above some clear in the range,
+and 0 when some count of the window equals one. A read is exact when only one
+value is possible, and every run prints how many were. The value read narrows
+the range of the last clear, as a read of ``CLIPPED`` does. The other
+``STATUS`` fields are compared where each run expects them.
+
+An exact read cannot tell a flag taken at the start of the read's cycle from
+one taken a cycle early or late, so the ``clipping`` run pins reads to a
+cycle. The crossing makes every access alike (specification, Architecture,
+``dpd_ring_xing``), so the core takes a read a fixed number of core edges
+after the ring edge at which the node takes the request's last byte, as long
+as that ring edge lies at least 30 ps from a core edge. The run measures this
+delay with reads of ``CLIPPED`` while every output sample clips (26 edges in
+the RTL), and judges each later read of ``STATUS`` with a known clear in that
+one cycle. If two pinned reads of ``CLIPPED`` give different delays, no read
+of ``STATUS`` is pinned and the run fails for lack of pinned reads.
+
 Probes
 ------
 
@@ -169,6 +211,7 @@ The sign-off's bench must not reach inside the design, so the probes stand
 in a second bench of the same top, built with ``DPD_TB_PROBES`` and listed
 under ``[[extra_bench]]`` in ``signoff/dpd.toml``. It runs ``workload``,
 ``idle``, ``transmit``, ``commands``, ``solver`` and ``capture_errors``, and
+``clipping`` from release 1.3 on, and
 counts for coverage and mutants but not at a release and not in the gate
 simulation. Without the define, the probe checks and the solver schedule
 check are left out and the bench says so.
@@ -288,3 +331,23 @@ though no test shows it. The others are open: the solver and its
 floating-point units (0, 13, 16, 19, 29), the correlation gate's clock
 inverted (22), and a swap command taken while the only samples in the block
 are in stages 1 to 3 (95).
+
+Release 1.3 adds the clip flag. Hand mutants of its logic in ``dpd_regs``,
+each run through every run of the bench, are all caught. The flag taken a
+cycle late or early changes only reads in the cycles next to the first clipped
+sample after a clear, so only the pinned reads of the ``clipping`` run see it.
+
+================================================= =======================================================
+Mutant of ``STATUS.clipping``                     Runs that fail
+================================================= =======================================================
+stuck at 0                                        all but ``idle``, ``ring``, ``start``, ``workload``
+stuck at 1                                        all
+from bits 14:0 of the count                       ``clipping`` (the count at 0x8000)
+from bit 0 of the count                           all but ``idle``, ``ring``, ``start``, ``workload``
+in bit 2, with the active bank in bit 3           all but ``idle``, ``ring``, ``start``
+inverted                                          all
+from a register, one cycle late                   ``clipping`` (a pinned read)
+with the sample of the read's own cycle           ``clipping`` (a pinned read)
+0 while the count rests at 0xFFFF                 ``clipping``
+================================================= =======================================================
+
diff --git a/tb/dpd_tb.sv b/tb/dpd_tb.sv
index 307fecd..bb1e811 100644
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -19,6 +19,7 @@ module dpd_tb;
   localparam int SOURCE_EDGE = 5;
   localparam int SOURCE_CLIP = 6;
   localparam int SOURCE_CLIP_MIX = 7;
+  localparam int SOURCE_CLEAR = 8;
 
   localparam int FRAME_NONE = 0;
   localparam int FRAME_PERIOD = 1;
@@ -265,6 +266,24 @@ module dpd_tb;
   bit bypass_switched;
   longint bypass_switch_index;
 
+  // STATUS.clipping reference
+  // Each read of STATUS is judged against every count of its window, and is exact when they all agree on zero.
+  // In the clipping run, reads of CLIPPED pinned to one core cycle also give the delay from a request's last
+  // byte to the core cycle of its access, which pins the reads of STATUS that follow (see tb/README.rst).
+  localparam real PIN_MARGIN_NS = 0.03;
+  longint request_clip_cycle;
+  real request_clip_phase_ns;
+  int status_reads;
+  int status_exact;
+  int status_exact_set;
+  int status_pinned;
+  int status_pinned_first;
+  int status_pinned_after;
+  bit pin_reads;
+  int read_delay;
+  int read_delay_pins;
+  bit read_delay_split;
+
   // Feedback stimulus
   int feedback_mode;
   bit feedback_in_reset;
@@ -447,6 +466,9 @@ module dpd_tb;
       SOURCE_CLIP: begin
         return clipping_sample();
       end
+      SOURCE_CLEAR: begin
+        return {signed_part(0, 2000), signed_part(0, 2000)};
+      end
       SOURCE_CLIP_MIX: begin
         pick = int'($urandom_range(7));
         if (pick < 3) begin
@@ -805,6 +827,8 @@ module dpd_tb;
     if (ring_in_valid === 1'b1) begin
       request_clip_total = clip_total;
       request_core_resets = core_resets;
+      request_clip_cycle = cycle;
+      request_clip_phase_ns = $realtime - core_edge_ns;
     end
 
     // Watch the ring output
@@ -977,6 +1001,9 @@ module dpd_tb;
       if (!host_write && host_address == CLIPPED_ADDRESS) begin
         note_clipped_read(host_answered, host_status, host_read_data);
       end
+      if (!host_write && host_address == ADDR_STATUS) begin
+        note_status_read(host_answered, host_status, host_read_data);
+      end
       host_done_ns = $realtime;
       host_pending = 0;
     end
@@ -1304,15 +1331,15 @@ module dpd_tb;
 
   // Status fields
   function automatic string status_text(logic [31:0] word);
-    return $sformatf("busy %0d armed %0d bank %0d phase %0d error %0d",
-                     word[0], word[1], word[2], word[6:4], word[10:8]);
+    return $sformatf("busy %0d armed %0d bank %0d clipping %0d phase %0d error %0d",
+                     word[0], word[1], word[2], word[3], word[6:4], word[10:8]);
   endfunction
 
   task automatic expect_status(bit busy, bit armed, int bank, int error, string what);
     logic [31:0] word;
     reg_read(ADDR_STATUS, word);
     if (word[0] !== busy || word[1] !== armed || int'(word[2]) != bank || int'(word[10:8]) != error
-        || word[31:11] !== 0 || word[7] !== 0 || word[3] !== 0) begin
+        || word[31:11] !== 0 || word[7] !== 0) begin
       fail($sformatf("%s: STATUS %h (%s), expected busy %0d armed %0d bank %0d error %0d",
                      what, word, status_text(word), busy, armed, bank, error));
     end
@@ -2962,7 +2989,124 @@ module dpd_tb;
     if (kept.size() == 1 && kept[0].low == kept[0].high && kept[0].low > 0 && kept[0].low < clip_edges.size()
         && clip_edges[kept[0].low] == clip_edges[kept[0].low - 1] + 1) begin
       clip_hits++;
+      if (pin_reads && clear_of_core_edge(request_clip_phase_ns)) begin
+        note_read_delay(int'(clip_edges[kept[0].low] - request_clip_cycle));
+      end
+    end
+  endfunction
+
+  // Keep the delay from a request's last byte to the edge that ends the core cycle of its access
+  // The crossing makes every access alike, so one delay holds for reads of every register while the last
+  // byte's ring edge stays clear of a core edge. A second value leaves the delay unknown.
+  function automatic bit clear_of_core_edge(real phase_ns);
+    return phase_ns >= PIN_MARGIN_NS && phase_ns <= core_period_ns - PIN_MARGIN_NS;
+  endfunction
+
+  function automatic void note_read_delay(int delay);
+    if (read_delay_pins == 0) begin
+      read_delay = delay;
+      say($sformatf("reads taken %0d core edges after the request's last byte", delay));
+    end else if (delay != read_delay && !read_delay_split) begin
+      read_delay_split = 1;
+      say($sformatf("reads taken %0d and %0d core edges after the request's last byte, no STATUS read is pinned",
+                    read_delay, delay));
+    end
+    read_delay_pins++;
+  endfunction
+
+  // Clipped samples on tx_out before the given edge, since the core reset
+  function automatic longint clipped_before(longint edge_index);
+    longint count;
+    count = clip_edges.size();
+    while (count > 0 && clip_edges[count - 1] >= edge_index) begin
+      count--;
     end
+    return count;
+  endfunction
+
+  // Check STATUS.clipping of one read against the reference
+  // The flag is 1 when clip_total at the start of the read's cycle lies above the count's last clear, which
+  // may be any value of clip_spans. A read of 0 pins the clear into the read's window, a read of 1 below it.
+  function automatic void note_status_read(bit answered, int status, logic [31:0] data);
+    bit flag;
+    bit can_set;
+    bit can_clear;
+    bit expected;
+    longint lowest;
+    longint clear;
+    longint edge_index;
+    longint counted;
+    span_t kept [$];
+    span_t span;
+    if (!answered || status != 0 || core_resets != request_core_resets) begin
+      return;
+    end
+    status_reads++;
+    flag = data[3];
+    if ($isunknown(flag)) begin
+      fail($sformatf("STATUS %h: clipping is unknown", data));
+      return;
+    end
+    lowest = clip_spans[0].low;
+    can_clear = 0;
+    foreach (clip_spans[index]) begin
+      if (clip_spans[index].low < lowest) begin
+        lowest = clip_spans[index].low;
+      end
+      if (clip_spans[index].low <= response_clip_total && clip_spans[index].high >= request_clip_total) begin
+        can_clear = 1;
+      end
+    end
+    can_set = response_clip_total > lowest;
+    if (can_set != can_clear) begin
+      status_exact++;
+      status_exact_set += int'(can_set);
+    end
+    if ((flag && !can_set) || (!flag && !can_clear)) begin
+      fail($sformatf("STATUS clipping %0d, but the reference has %0d to %0d clipped samples since the core reset at the read and %s at the last clear of CLIPPED",
+                     flag, request_clip_total, response_clip_total, clip_span_text()));
+      return;
+    end
+
+    // Pin the read to one core cycle by the delay of the pinned reads of CLIPPED
+    if (pin_reads && read_delay_pins > 0 && !read_delay_split && clear_of_core_edge(request_clip_phase_ns)
+        && clip_spans.size() == 1 && clip_spans[0].low == clip_spans[0].high) begin
+      clear = clip_spans[0].low;
+      edge_index = request_clip_cycle + read_delay;
+      counted = clipped_before(edge_index);
+      expected = counted > clear;
+      status_pinned++;
+      if (counted < request_clip_total || counted > response_clip_total) begin
+        fail($sformatf("bench: STATUS read pinned to the core cycle that ends at edge %0d, outside its window", edge_index));
+      end else if (flag != expected) begin
+        fail($sformatf("STATUS read in the core cycle that ends at edge %0d: clipping %0d, expected %0d from %0d clipped samples since the last clear of CLIPPED at its start",
+                       edge_index, flag, expected, counted - clear));
+      end
+      if (counted == clear && clear < clip_edges.size() && clip_edges[clear] == edge_index) begin
+        status_pinned_first++;
+      end
+      if (counted == clear + 1 && clip_edges[clear] == edge_index - 1) begin
+        status_pinned_after++;
+      end
+    end
+
+    // Narrow the last clear by the value read
+    foreach (clip_spans[index]) begin
+      span = clip_spans[index];
+      if (!flag && span.low < request_clip_total) begin
+        span.low = request_clip_total;
+      end
+      if (!flag && span.high > response_clip_total) begin
+        span.high = response_clip_total;
+      end
+      if (flag && span.high >= response_clip_total) begin
+        span.high = response_clip_total - 1;
+      end
+      if (span.low <= span.high) begin
+        kept.push_back(span);
+      end
+    end
+    clip_spans = kept;
   endfunction
 
   // Take the outcome of one read of CLIPPED
@@ -3128,7 +3272,9 @@ module dpd_tb;
   // lost whether or not the core took it.
   task automatic ring_reset_in_clipped_read(int delay);
     logic [7:0] request [6];
+    logic [31:0] word;
     logic [31:0] data;
+    string clear_text;
     write_frame(request, 8'h00, CLIPPED_ADDRESS, 32'h0);
     queue_ring_frame(request);
     for (int position = 0; position < frame_bytes; position++) begin
@@ -3141,12 +3287,30 @@ module dpd_tb;
     ring_edge_resets(1'b1, 1'b1);
     note_clipped_read(0, -1, 32'h0);
     wait_ring_ready();
+
+    // Read the flag, then the count
+    // The reference keeps both clears that the lost read allows. With the stream drained the flag keeps one of
+    // them, and the read of CLIPPED must then fit that one.
+    reg_read(ADDR_STATUS, word);
+    clear_text = clip_span_text();
     reg_read(CLIPPED_ADDRESS, data);
-    say($sformatf("ring reset %0d ring cycles after the last byte of a read: the next read gives %0d", delay, data));
+    say($sformatf("ring reset %0d ring cycles after the last byte of a read: STATUS clipping %0d, last clear at %s of %0d clipped samples, then CLIPPED %0d",
+                  delay, word[3], clear_text, clip_total, data));
   endtask
 
-  task automatic test_clipped();
+  // Build the clip table set in both banks, so that bank 0 holds it after a core reset
+  task automatic install_clip_set();
     logic [32*18-1:0] set_clip;
+    set_clip = clip_coefficients();
+    source_mode = SOURCE_CLIP;
+    frame_mode = FRAME_NONE;
+    host_build(set_clip, "the clip set, bank 1");
+    command_swap("swap to bank 1");
+    host_build(set_clip, "the clip set, bank 0");
+    command_swap("swap to bank 0");
+  endtask
+
+  task automatic test_clipped();
     logic [32*18-1:0] set_large;
     logic [28*3-1:0] gains;
     logic [31:0] data;
@@ -3162,14 +3326,7 @@ module dpd_tb;
     reg_write(CLIPPED_ADDRESS, 32'hffff_ffff);
     expect_reg(CLIPPED_ADDRESS, 32'h0, "CLIPPED after a write");
 
-    // The clip table set in both banks, so that bank 0 holds it after a core reset
-    set_clip = clip_coefficients();
-    source_mode = SOURCE_CLIP;
-    frame_mode = FRAME_NONE;
-    host_build(set_clip, "the clip set, bank 1");
-    command_swap("swap to bank 1");
-    host_build(set_clip, "the clip set, bank 0");
-    command_swap("swap to bank 0");
+    install_clip_set();
     gains = {28'h0, 28'h0, table_entries[0][0][0]};
     for (int which = 0; which < 8; which++) begin
       void'(predistort({28'h0, 28'h0, rail_sample(which)}, gains, clipped));
@@ -3327,6 +3484,286 @@ module dpd_tb;
   endtask
 
 
+  // Clip flag in STATUS
+
+  // Read STATUS with the stream drained, where the reference knows the flag exactly
+  task automatic expect_clipping_settled(bit expected, string what);
+    logic [31:0] word;
+    int exact_before;
+    stream_stop_drained();
+    exact_before = status_exact;
+    reg_read(ADDR_STATUS, word);
+    say($sformatf("%s: STATUS %h, clipping %0d", what, word, word[3]));
+    if (status_exact == exact_before) begin
+      fail($sformatf("bench: %s: the reference does not know the flag (%0d clipped samples since the core reset, last clear at %s)",
+                     what, clip_total, clip_span_text()));
+    end else if (word[3] !== expected) begin
+      fail($sformatf("%s: clipping %0d, expected %0d", what, word[3], expected));
+    end
+  endtask
+
+  // Clipped samples since the last clear, when the reference knows it exactly
+  function automatic longint clipped_since_clear();
+    if (clip_spans.size() == 1 && clip_spans[0].low == clip_spans[0].high) begin
+      return clip_total - clip_spans[0].low;
+    end
+    return -1;
+  endfunction
+
+  // First read of STATUS after a reset; only a core reset allows status 1
+  task automatic status_after_reset(bit core_reset, bit expected, string what);
+    int status;
+    logic [31:0] data;
+    bit answered;
+    wait_ring_ready();
+    ring_access(0, ADDR_STATUS, 32'h0, status, data, answered);
+    if (!answered) begin
+      fail($sformatf("%s: no response", what));
+    end else if (status != 0 && !(core_reset && status == 1)) begin
+      fail($sformatf("%s: status %0d", what, status));
+    end else begin
+      say($sformatf("%s: status %0d, STATUS %h", what, status, data));
+      if (status == 0 && data[3] !== expected) begin
+        fail($sformatf("%s: clipping %0d, expected %0d", what, data[3], expected));
+      end
+    end
+  endtask
+
+  // Read one register while a few clipped samples leave at a chosen offset from the request's first byte
+  // The samples are driven from the core cycle after the offset, so that they leave ten cycles later.
+  task automatic read_with_samples_at(logic [7:0] address, int offset, longint count, output logic [31:0] data);
+    fork
+      reg_read(address, data);
+      begin
+        @(posedge ring_clk iff ring_in_valid === 1'b1);
+        repeat (offset) @(negedge core_clk);
+        stream(VALID_FULL, count);
+      end
+    join
+    stream_stop_drained();
+  endtask
+
+  // Read CLIPPED in a stream of clipped samples that stops at a chosen offset, then STATUS at once
+  task automatic clipped_then_status(int offset, output int with_sample, output int without_sample);
+    logic [31:0] data;
+    logic [31:0] word;
+    int hits_before;
+    longint since;
+    with_sample = 0;
+    without_sample = 0;
+    stream(VALID_FULL, -1);
+    repeat (30) @(posedge core_clk);
+    hits_before = clip_hits;
+    fork
+      reg_read(CLIPPED_ADDRESS, data);
+      begin
+        @(posedge ring_clk iff ring_in_valid === 1'b1);
+        repeat (offset) @(negedge core_clk);
+        valid_mode = VALID_OFF;
+      end
+    join
+    since = clipped_since_clear();
+    reg_read(ADDR_STATUS, word);
+    say($sformatf("stream stopped %0d core cycles after the first byte: CLIPPED %0d, then %0d clipped samples and clipping %0d",
+                  offset, data, since, word[3]));
+    if (since == 1 && clip_hits > hits_before) begin
+      with_sample = 1;
+    end else if (since == 0) begin
+      without_sample = 1;
+    end
+    stream_stop_drained();
+  endtask
+
+  task automatic test_clipping();
+    logic [31:0] data;
+    logic [31:0] word;
+    int exact_before;
+    int reads_before;
+    int center;
+    int with_sample;
+    int without_sample;
+    int with_total;
+    int without_total;
+    longint since;
+    start_up(0);
+    pin_reads = 1;
+
+    // Reset value, and a write that changes nothing
+    say("STATUS after reset and after a write");
+    expect_clipping_settled(0, "after reset");
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_clipping_settled(0, "after a write of all ones");
+
+    install_clip_set();
+
+    // Bypass never counts, so the flag stays 0
+    say("clipping samples in bypass");
+    stream_finish(VALID_FULL, 300);
+    expect_clipping_settled(0, "after 300 samples in bypass");
+
+    // Small counts, with reads of STATUS that change nothing
+    set_bypass(0);
+    say("one and two clipped samples");
+    stream_finish(VALID_FULL, 1);
+    expect_clipping_settled(1, "count 1");
+    expect_clipped_settled("clear", data);
+    expect_clipping_settled(0, "after the read of CLIPPED");
+    stream_finish(VALID_FULL, 2);
+    expect_clipping_settled(1, "count 2");
+    expect_clipping_settled(1, "count 2, read again");
+    source_mode = SOURCE_CLEAR;
+    stream_finish(VALID_FULL, 300);
+    expect_clipping_settled(1, "count 2 after 300 samples that do not clip");
+    expect_clipped_settled("clear", data);
+    if (data !== 32'h2) begin
+      fail($sformatf("CLIPPED %h after two clipped samples and reads of STATUS, expected 00000002", data));
+    end
+    stream_finish(VALID_FULL, 300);
+    expect_clipping_settled(0, "after 300 samples that do not clip");
+
+    // The delay of a read, from reads of CLIPPED while every output sample clips
+    say("reads of CLIPPED while every output sample clips");
+    source_mode = SOURCE_CLIP;
+    stream(VALID_FULL, -1);
+    repeat (100) @(posedge core_clk);
+    for (int read = 0; read < 6; read++) begin
+      reg_read(CLIPPED_ADDRESS, data);
+    end
+    expect_clipped_settled("after the reads in the stream", data);
+
+    // Reads of STATUS as the first clipped sample since the clear leaves
+    // A sample leaves about ten core cycles after the offset, so the offsets sweep the read's cycle. Each sweep
+    // runs twice, the second time at another phase of the ring clock.
+    say("reads of STATUS around the first clipped sample");
+    center = (read_delay_pins > 0) ? read_delay + 45 : 70;
+    for (int pass = 0; pass < 2; pass++) begin
+      repeat (pass * 3) @(posedge core_clk);
+      for (int offset = center - 5; offset <= center + 4; offset++) begin
+        read_with_samples_at(ADDR_STATUS, offset, 3, word);
+        say($sformatf("samples from %0d core cycles after the first byte: clipping %0d", offset, word[3]));
+        expect_clipped_settled("clear", data);
+      end
+    end
+
+    // A read of CLIPPED, then one of STATUS
+    say("reads of CLIPPED as the stream ends, each followed by a read of STATUS");
+    with_total = 0;
+    without_total = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      repeat (pass * 3) @(posedge core_clk);
+      for (int offset = center - 5; offset <= center + 4; offset++) begin
+        clipped_then_status(offset, with_sample, without_sample);
+        with_total += with_sample;
+        without_total += without_sample;
+        expect_clipped_settled("clear", data);
+      end
+    end
+    say($sformatf("%0d reads of STATUS after a read of CLIPPED with a clipped sample in its cycle, %0d without",
+                  with_total, without_total));
+    if (with_total < 1 || without_total < 1) begin
+      fail($sformatf("only %0d and %0d reads of STATUS after a read of CLIPPED with and without a clipped sample in its cycle",
+                     with_total, without_total));
+    end
+
+    // Count at 0x8000, then at the stop
+    say("32,768 clipped samples");
+    stream_finish(VALID_FULL, 32768);
+    since = clipped_since_clear();
+    if (since != 32768) begin
+      fail($sformatf("bench: %0d clipped samples since the clear, where 32,768 were meant", since));
+    end
+    expect_clipping_settled(1, "count 0x8000");
+    say("33,067 clipped samples more, with reads of STATUS past 0xFFFF");
+    stream(VALID_FULL, 33067);
+    while (clipped_since_clear() < CLIPPED_LIMIT + 30 && samples_left != 0) begin
+      @(posedge core_clk);
+    end
+    for (int read = 0; read < 3; read++) begin
+      exact_before = status_exact;
+      reg_read(ADDR_STATUS, word);
+      if (status_exact == exact_before || word[3] !== 1'b1) begin
+        fail($sformatf("read of STATUS with the count at 0xFFFF and samples clipping: clipping %0d", word[3]));
+      end
+    end
+    expect_clipping_settled(1, "count resting at 0xFFFF");
+    expect_clipped_settled("at the stop", data);
+    if (data !== 32'h0000_ffff) begin
+      fail($sformatf("CLIPPED %h after 65,835 clipped samples, expected 0000ffff", data));
+    end
+    expect_clipping_settled(0, "after the read of 0xFFFF");
+
+    // A core reset alone clears the flag
+    say("core reset alone in mid-traffic");
+    stream_finish(VALID_RATE, 300);
+    stream(VALID_RATE, -1);
+    core_edge_reset(1'b0);
+    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
+    core_edge_reset(1'b1);
+    status_after_reset(1, 0, "first read of STATUS after the core reset");
+    expect_clipping_settled(0, "after the core reset");
+    set_bypass(0);
+
+    // A ring reset alone keeps it, with samples that do not clip running through
+    say("ring reset alone in mid-traffic");
+    source_mode = SOURCE_CLIP;
+    stream_finish(VALID_RATE, 300);
+    source_mode = SOURCE_CLEAR;
+    stream(VALID_RATE, -1);
+    repeat (100) @(posedge core_clk);
+    ring_reset_pulse(1'b0, 3);
+    status_after_reset(0, 1, "first read of STATUS after the ring reset");
+    expect_clipping_settled(1, "after the ring reset");
+    expect_clipped_settled("clear", data);
+
+    // Both resets together
+    say("both resets together in mid-traffic");
+    source_mode = SOURCE_CLIP;
+    stream_finish(VALID_RATE, 300);
+    stream(VALID_RATE, -1);
+    ring_reset_pulse(1'b1, 3);
+    status_after_reset(1, 0, "first read of STATUS after both resets");
+    expect_clipping_settled(0, "after both resets");
+    set_bypass(0);
+
+    // Reads of both registers in mid-traffic, with dense and sparse clipping
+    say("reads of STATUS and CLIPPED in mid-traffic");
+    reads_before = status_reads;
+    source_mode = SOURCE_CLIP_MIX;
+    for (int turn = 0; turn < 3; turn++) begin
+      valid_percent = (turn == 0) ? 70 : (turn == 1) ? 5 : 1;
+      stream(VALID_RANDOM, -1);
+      for (int read = 0; read < 12; read++) begin
+        reg_read(($urandom_range(2) == 0) ? CLIPPED_ADDRESS : ADDR_STATUS, data);
+      end
+    end
+    source_mode = SOURCE_CLIP;
+    stream(VALID_FULL, -1);
+    for (int read = 0; read < 6; read++) begin
+      reg_read((read % 2 == 0) ? CLIPPED_ADDRESS : ADDR_STATUS, data);
+    end
+    expect_clipped_settled("after the reads in mid-traffic", data);
+    expect_clipping_settled(0, "after the reads in mid-traffic");
+    say($sformatf("%0d reads of STATUS in mid-traffic", status_reads - reads_before));
+
+    // Back to bypass
+    set_bypass(1);
+    stream_finish(VALID_RATE, 300);
+    expect_clipping_settled(0, "after 300 samples in bypass");
+
+    // Enough reads must have been exact, and pinned to the cycles around a first clipped sample
+    say($sformatf("%0d reads of STATUS, %0d exact (%0d of them 1), %0d pinned to a core cycle, %0d of them in the cycle of the first clipped sample since a clear and %0d in the cycle after it",
+                  status_reads, status_exact, status_exact_set, status_pinned, status_pinned_first,
+                  status_pinned_after));
+    if (status_exact < 40 || status_exact_set < 10 || status_exact - status_exact_set < 10) begin
+      fail($sformatf("only %0d exact reads of STATUS, %0d of them 1", status_exact, status_exact_set));
+    end
+    if (status_pinned_first < 1 || status_pinned_after < 1) begin
+      fail($sformatf("only %0d reads of STATUS pinned to the cycle of the first clipped sample and %0d to the cycle after it",
+                     status_pinned_first, status_pinned_after));
+    end
+  endtask
+
+
   // Tests, each in its own process
   event tests_go;
   bit test_done;
@@ -3411,10 +3848,18 @@ module dpd_tb;
     end
   end
 
+  initial begin : run_clipping
+    @(tests_go);
+    if (test_name == "clipping") begin
+      test_clipping();
+      test_done = 1;
+    end
+  end
+
   initial begin : run_unknown
     @(tests_go);
     if (!(test_name inside {"workload", "idle", "transmit", "ring", "commands", "resets", "start",
-                            "solver", "capture_errors", "clipped"})) begin
+                            "solver", "capture_errors", "clipped", "clipping"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1;
     end
@@ -3482,6 +3927,18 @@ module dpd_tb;
     request_clip_total = 0;
     request_core_resets = 0;
     response_clip_total = 0;
+    request_clip_cycle = 0;
+    request_clip_phase_ns = 0.0;
+    status_reads = 0;
+    status_exact = 0;
+    status_exact_set = 0;
+    status_pinned = 0;
+    status_pinned_first = 0;
+    status_pinned_after = 0;
+    pin_reads = 0;
+    read_delay = 0;
+    read_delay_pins = 0;
+    read_delay_split = 0;
     bypass_pending = 0;
     bypass_switched = 0;
     bypass_switch_index = 0;
@@ -3556,6 +4013,7 @@ module dpd_tb;
     say($sformatf("probes: %0d edges judged at the tables, gates judged at %0d, %0d, %0d and %0d edges, %0d ends of a correlation",
                   table_edges_checked, gate_edges_checked[0], gate_edges_checked[1], gate_edges_checked[2],
                   gate_edges_checked[3], corr_end_count));
+    say($sformatf("%0d reads of STATUS with clipping checked, %0d of them exact", status_reads, status_exact));
     say($sformatf("%0d outputs checked, %0d output errors, %0d errors in all", outputs_seen, output_errors,
                   error_count));
     if (error_count == 0) begin
diff --git a/tests/netlist/xprop_tb.sv b/tests/netlist/xprop_tb.sv
index 6c2cf35..3ea6925 100644
--- a/tests/netlist/xprop_tb.sv
+++ b/tests/netlist/xprop_tb.sv
@@ -9,6 +9,7 @@ module xprop_tb;
   localparam int RESET_CORE_CYCLES = 16;
   localparam int CHECK_CORE_CYCLES = 2000;
   localparam logic [7:0] CLIPPED_ADDRESS = 8'h0a;
+  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
   localparam int RESPONSE_TIMEOUT = 60;
 
   logic core_clk;
@@ -39,6 +40,9 @@ module xprop_tb;
   int clipped_reads;
   int unknown_clipped [32];
   int clipped_faults;
+  int status_reads;
+  int unknown_status [32];
+  int status_faults;
   int samples;
   int seed;
 
@@ -123,15 +127,16 @@ module xprop_tb;
     end
   end
 
-  // Read CLIPPED over the ring while checking
-  // Bypass keeps its reset value, so the count must read 0 with every bit known.
-  task automatic read_clipped();
+  // Read CLIPPED or STATUS over the ring while checking
+  // Bypass keeps its reset value, so the count must read 0 with every bit known, and so must the clip flag
+  // in STATUS bit 3.
+  task automatic read_register(input logic [7:0] address);
     logic [7:0] request [6];
     logic [7:0] response [6];
     logic [31:0] data;
     int received;
     int waited;
-    request = '{8'h00, CLIPPED_ADDRESS, 8'h00, 8'h00, 8'h00, 8'h00};
+    request = '{8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00};
     for (int position = 0; position < 6; position++) begin
       @(negedge ring_clk);
       ring_in_valid = 1'b1;
@@ -155,8 +160,22 @@ module xprop_tb;
     if (!checking && received < 6) begin
       return;
     end
-    clipped_reads++;
     data = {response[5], response[4], response[3], response[2]};
+    if (address == STATUS_ADDRESS) begin
+      status_reads++;
+      foreach (unknown_status[index]) begin
+        if ($isunknown(data[index])) unknown_status[index]++;
+      end
+      if (received != 6 || response[0] !== 8'h80 || response[1] !== STATUS_ADDRESS || data[3] !== 1'b0) begin
+        if (status_faults < 10) begin
+          $display("xprop: at %0.3f ns a read of STATUS gave %0d bytes, header %h, address %h, data %h", $realtime,
+                   received, response[0], response[1], data);
+        end
+        status_faults++;
+      end
+      return;
+    end
+    clipped_reads++;
     foreach (unknown_clipped[index]) begin
       if ($isunknown(data[index])) unknown_clipped[index]++;
     end
@@ -175,7 +194,9 @@ module xprop_tb;
     @(posedge checking);
     repeat (4) @(negedge ring_clk);
     while (checking) begin
-      read_clipped();
+      read_register(CLIPPED_ADDRESS);
+      repeat (2) @(negedge ring_clk);
+      read_register(STATUS_ADDRESS);
       repeat (2) @(negedge ring_clk);
     end
   end
@@ -196,6 +217,9 @@ module xprop_tb;
     clipped_reads = 0;
     foreach (unknown_clipped[index]) unknown_clipped[index] = 0;
     clipped_faults = 0;
+    status_reads = 0;
+    foreach (unknown_status[index]) unknown_status[index] = 0;
+    status_faults = 0;
     tx_in_valid = 1'b0;
     tx_in_frame = 1'b0;
     tx_in_i = '0;
@@ -235,12 +259,23 @@ module xprop_tb;
     if (clipped_reads == 0) begin
       $error("xprop: no read of CLIPPED was answered");
     end
-    if (unknown_count == 0 && scan_high == 0 && samples > 0 && clipped_reads > 0 && clipped_faults == 0) begin
+    foreach (unknown_status[index]) begin
+      if (unknown_status[index] > 0) begin
+        $display("xprop: unknown in %0d reads of STATUS bit %0d", unknown_status[index], index);
+      end
+    end
+    $display("xprop: %0d reads of STATUS, %0d of them without a response of clipping 0 with status 0", status_reads,
+             status_faults);
+    if (status_reads == 0) begin
+      $error("xprop: no read of STATUS was answered");
+    end
+    if (unknown_count == 0 && scan_high == 0 && samples > 0 && clipped_reads > 0 && clipped_faults == 0
+        && status_reads > 0 && status_faults == 0) begin
       $display("xprop: %0d samples of the control outputs, none unknown", samples);
       $display("XPROP PASS");
     end else begin
-      $error("xprop: %0d of %0d samples hold an unknown control output, %0d of %0d reads of CLIPPED are wrong",
-             unknown_count, samples, clipped_faults, clipped_reads);
+      $error("xprop: %0d of %0d samples hold an unknown control output, %0d of %0d reads of CLIPPED and %0d of %0d of STATUS are wrong",
+             unknown_count, samples, clipped_faults, clipped_reads, status_faults, status_reads);
       $display("XPROP FAIL");
     end
     $finish;
diff --git a/tests/unit/control/README.rst b/tests/unit/control/README.rst
index 41ef01b..a89ab9d 100644
--- a/tests/unit/control/README.rst
+++ b/tests/unit/control/README.rst
@@ -35,7 +35,13 @@ Bench              What it checks
                    unmapped addresses, and coefficient locking against the solver's
                    write port. ``CLIPPED`` against a cycle reference of the count,
                    with reads in cycles with and without a clipped sample, writes,
-                   0xFFFE and then the stop at 0xFFFF, and a reset
+                   0xFFFE and then the stop at 0xFFFF, and a reset. ``STATUS``
+                   bit 3 against the same count at the start of the read's
+                   cycle: random reads of both registers, a sample in the
+                   ``STATUS`` read's own cycle (0) and one to four cycles before
+                   it (1), ``CLIPPED`` then ``STATUS`` in consecutive cycles with
+                   and without a sample in the first, the count at 0x8000, at
+                   0xFFFF and after its read, and a reset
 ``ring``           Two copies in series addressed by hop count 0 and 1, pass-through
                    of a request for no node, a dropped request for a busy node, the
                    rest of a frame cut by a ring reset, frames with a gap, frames one
diff --git a/tests/unit/control/tb_regs.sv b/tests/unit/control/tb_regs.sv
index ca55e43..0b7a6f7 100644
--- a/tests/unit/control/tb_regs.sv
+++ b/tests/unit/control/tb_regs.sv
@@ -50,6 +50,8 @@ module tb_regs;
   int clip_count = 0;
   int clip_read_value = 0;
   int clip_reads_with_sample = 0;
+  int clip_flag_expected = 0;
+  int status_reads_with_sample = 0;
 
   always #0.5 clk = ~clk;
 
@@ -72,13 +74,59 @@ module tb_regs;
       clip_count = 0;
     end else if (access_valid && !access_write && access_addr == ADDR_CLIPPED_COUNT) begin
       clip_read_value = clip_count;
+      clip_flag_expected = int'(clip_count != 0);
       clip_count = int'(clip_sample);
       if (clip_sample) clip_reads_with_sample++;
-    end else if (clip_sample && clip_count != 16'hFFFF) begin
-      clip_count++;
+    end else begin
+      if (access_valid && !access_write && access_addr == ADDR_STATUS) begin
+        clip_flag_expected = int'(clip_count != 0);
+        if (clip_sample) status_reads_with_sample++;
+      end
+      if (clip_sample && clip_count != 16'hFFFF) begin
+        clip_count++;
+      end
     end
   end
 
+  // Read STATUS and compare its clipping bit with the reference count at the start of the read's cycle
+  task automatic expect_clipping(input string name);
+    logic [31:0] rdata;
+    logic unmapped;
+    access(1'b0, ADDR_STATUS, 32'd0, rdata, unmapped);
+    if (unmapped) fail({name, ": STATUS read as unmapped"});
+    if (rdata[3] !== 1'(clip_flag_expected)) begin
+      fail($sformatf("%s: STATUS %08h, clipping %b, expected %0d", name, rdata, rdata[3], clip_flag_expected));
+    end
+    if ((rdata & ~32'h8) !== {21'd0, error, 1'b0, phase, 1'b0, active_bank, swap_armed, busy}) begin
+      fail($sformatf("%s: STATUS %08h, other fields wrong", name, rdata));
+    end
+  endtask
+
+  // Make one read of CLIPPED and one of STATUS in consecutive cycles
+  // The sample mode is set at a rising edge, so that the falling edge after it drives the read's cycle.
+  task automatic clipped_then_status(input bit sample_in_read, input string name);
+    logic [31:0] rdata;
+    @(posedge clk);
+    clip_mode = sample_in_read ? CLIP_ALWAYS : CLIP_OFF;
+    @(negedge clk);
+    access_valid = 1'b1;
+    access_write = 1'b0;
+    access_addr = ADDR_CLIPPED_COUNT;
+    @(posedge clk);
+    clip_mode = CLIP_OFF;
+    @(negedge clk);
+    access_addr = ADDR_STATUS;
+    if (!access_done) fail({name, ": no access_done for CLIPPED"});
+    if (access_rdata !== 32'(clip_read_value)) fail($sformatf("%s: CLIPPED reads %08h, expected %08h", name, access_rdata, clip_read_value));
+    @(negedge clk);
+    access_valid = 1'b0;
+    rdata = access_rdata;
+    if (!access_done) fail({name, ": no access_done for STATUS"});
+    if (rdata[3] !== sample_in_read) fail($sformatf("%s: clipping %b after the read of CLIPPED, expected %b", name, rdata[3], sample_in_read));
+    if (rdata[3] !== 1'(clip_flag_expected)) fail($sformatf("%s: clipping %b, reference %0d", name, rdata[3], clip_flag_expected));
+    @(negedge clk);
+  endtask
+
   // Read CLIPPED and compare with the reference
   task automatic expect_clipped(input string name);
     logic [31:0] rdata;
@@ -262,6 +310,94 @@ module tb_regs;
     write(ADDR_CAPTURE_OFFSET, 32'hA5, 1'b0);
     $display("check clipped count");
 
+    // Clip flag in STATUS: random samples, reads with a sample in their cycle, the first sample after a clear
+    clip_mode = CLIP_OFF;
+    repeat (2) @(negedge clk);
+    expect_clipped("clear before the flag");
+    expect_clipping("after a clear");
+    if (clip_flag_expected != 0) fail("the reference flag is not 0 after a clear");
+    clip_mode = CLIP_RANDOM;
+    for (int read = 0; read < 300; read++) begin
+      repeat ($urandom_range(6)) @(negedge clk);
+      if ($urandom_range(2) == 0) begin
+        expect_clipped($sformatf("read %0d of CLIPPED among reads of STATUS", read));
+      end else begin
+        expect_clipping($sformatf("read %0d of STATUS with random samples", read));
+      end
+    end
+    clip_mode = CLIP_OFF;
+    repeat (2) @(negedge clk);
+    expect_clipped("clear");
+    for (int gap = 0; gap < 4; gap++) begin
+      @(posedge clk);
+      clip_mode = CLIP_ALWAYS;
+      @(posedge clk);
+      clip_mode = CLIP_OFF;
+      repeat (gap) @(negedge clk);
+      expect_clipping($sformatf("one sample %0d cycles before the read", gap));
+      if (clip_flag_expected != 1) fail("the reference flag is not 1 after a sample");
+      expect_clipped("clear");
+    end
+    for (int read = 0; read < 2; read++) begin
+      clipped_then_status(1'b1, "CLIPPED then STATUS with a sample in the CLIPPED read's cycle");
+      expect_clipped("clear");
+      clipped_then_status(1'b0, "CLIPPED then STATUS without a sample");
+    end
+
+    // A sample in the STATUS read's own cycle shows in the next read only
+    @(posedge clk);
+    clip_mode = CLIP_ALWAYS;
+    @(negedge clk);
+    access_valid = 1'b1;
+    access_write = 1'b0;
+    access_addr = ADDR_STATUS;
+    @(posedge clk);
+    clip_mode = CLIP_OFF;
+    @(negedge clk);
+    access_valid = 1'b0;
+    if (access_rdata[3] !== 1'b0 || clip_flag_expected != 0) begin
+      fail($sformatf("clipping %b in the cycle of the first sample, expected 0", access_rdata[3]));
+    end
+    repeat (2) @(negedge clk);
+    expect_clipping("the read after the first sample");
+    if (clip_flag_expected != 1) fail("the reference flag is not 1 after the first sample");
+    $display("check clip flag: %0d reads of STATUS in the cycle of a clipped sample", status_reads_with_sample);
+    if (status_reads_with_sample < 30) fail("too few reads of STATUS in the cycle of a clipped sample");
+
+    // Count at 0x8000 and at the stop
+    expect_clipped("clear");
+    clip_mode = CLIP_ALWAYS;
+    repeat (32768) @(negedge clk);
+    clip_mode = CLIP_OFF;
+    repeat (2) @(negedge clk);
+    if (clip_count != 32768) fail($sformatf("the reference count is %0d, not 32768", clip_count));
+    expect_clipping("count 0x8000");
+    clip_mode = CLIP_ALWAYS;
+    repeat (32800) @(negedge clk);
+    expect_clipping("count at 0xFFFF with samples");
+    clip_mode = CLIP_OFF;
+    repeat (2) @(negedge clk);
+    if (clip_count != 16'hFFFF) fail("the reference did not reach 0xFFFF");
+    expect_clipping("count resting at 0xFFFF");
+    if (clip_flag_expected != 1) fail("the reference flag is not 1 at 0xFFFF");
+    expect_clipped("the read at 0xFFFF");
+    expect_clipping("after the read at 0xFFFF");
+    if (clip_flag_expected != 0) fail("the reference flag is not 0 after the read at 0xFFFF");
+
+    // A reset clears the flag
+    clip_mode = CLIP_ALWAYS;
+    repeat (30) @(negedge clk);
+    expect_clipping("before a reset");
+    rst = 1'b1;
+    repeat (2) @(negedge clk);
+    rst = 1'b0;
+    clip_mode = CLIP_OFF;
+    expect_clipping("after a reset");
+    if (clip_flag_expected != 0) fail("the reference flag is not 0 after a reset");
+    write(ADDR_CONTROL, 32'h1, 1'b0);
+    write(ADDR_CAPTURE_OFFSET, 32'hA5, 1'b0);
+    $display("check clip flag");
+
     // Unmapped addresses
     for (int addr = 8'h0B; addr < 256; addr++) begin
       if (addr >= 8'h10 && addr <= 8'h21) continue;
