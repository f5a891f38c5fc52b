diff --git a/doc/interface.rst b/doc/interface.rst
index f07b08f..71a58ba 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -150,6 +150,11 @@ the ring is reset during a read of ``CLIPPED``        no response; if the core h
                                                       took is cleared and lost, otherwise it is kept (1.1)
 a clipped sample while ``CONTROL.bypass`` changes     each sample counts by the bypass value that it took when it
                                                       entered the block, nine cycles before it leaves (1.1)
+a ``STATUS`` read as the first clipped sample leaves  ``clipping`` reads 0; the sample is counted at that edge and
+                                                      the next read shows it (1.3)
+a ``CLIPPED`` read, then a ``STATUS`` read            ``clipping`` reads 0, unless a clipped sample left in the
+                                                      ``CLIPPED`` read's cycle or later, before the ``STATUS``
+                                                      read's own cycle (1.3)
 ===================================================== ==============================================================
 
 Register ring
@@ -209,6 +214,7 @@ Address      Name                  Access Reset       Fields
 0x00         ``CONTROL``           RW     0x0000_0001 bit 0 ``bypass``: output the input sample unchanged
 0x01         ``COMMAND``           W      --          bit 0 ``update``, bit 1 ``build``, bit 2 ``swap``; reads 0
 0x02         ``STATUS``            R      0           bit 0 ``busy``, bit 1 ``armed``, bit 2 active bank,
+                                                      bit 3 ``clipping`` (added in 1.3, see below),
                                                       bits 6:4 phase (0 idle, 1 capture, 2 correlation,
                                                       3 solution, 4 build), bits 10:8 ``error`` of the last
                                                       update or build (cleared when one starts)
@@ -250,6 +256,21 @@ clears nothing. A write to ``CLIPPED`` is answered with status 0 and changes
 nothing, as for the other read-only registers. A core reset clears the count;
 a ring reset alone does not.
 
+``STATUS.clipping`` (added in release 1.3) reads 1 while the ``CLIPPED``
+count is not 0, and 0 while it is 0. Software that polls ``STATUS`` for
+``busy`` can so see clipping without reading ``CLIPPED``, and a second reader
+never takes the clear-on-read count from the owner of ``CLIPPED``. The flag is
+taken in the core cycle in which the core performs the ``STATUS`` read, as the
+other ``STATUS`` fields are, and it shows the count as it stands at the start
+of that cycle: a clipped sample on ``tx_out_*`` in the same cycle is counted at
+the edge that ends it and shows in the next read. A read of ``STATUS`` changes
+nothing. After a read of ``CLIPPED`` the flag reads 0 until the next clipped
+sample, which may be one in the very cycle of that read, since such a sample
+counts toward the next read of ``CLIPPED``. The flag stays 1 while the count
+rests at 0xFFFF. A core reset clears it with the count; a ring reset alone
+does not. Bit 3 read 0 before release 1.3, so software that ignores it is
+unaffected.
+
 Resets
 ------
 
diff --git a/doc/spec.rst b/doc/spec.rst
index e334bbf..e14d4e9 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -97,6 +97,13 @@ it with ``clip_sample``; otherwise ``clip_sample`` adds 1 unless the count is
 sample in the read's cycle goes to the next read. Address 0x0A is mapped, so
 a write there is answered with status 0 and ignored.
 
+Release 1.3 adds ``STATUS.clipping`` in bit 3 (interface description,
+Registers): ``clipping`` is ``clipped_count`` not 0, and the read data
+register takes it on a read of address 0x02 with the other ``STATUS``
+fields. It reads the count's register, so a sample clipped in the read's own
+cycle shows in the next read, as for ``CLIPPED``. The flag adds no register
+and no reset of its own.
+
 The change was made as a functional ECO on the routed database of release
 1.0, which stays as it was. The layout's new cells sit in free sites near
 their loads, and the new flip-flops are on existing clock leaves and in the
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
