--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -172,6 +172,7 @@
   logic [2:0]  solve_error_code;
   logic        active_bank;
   logic        swap_armed;
+  logic        clip_sample;
   logic [7:0]  saturated_count;
 
   // Table write path, stage W0 from the builder
@@ -247,7 +248,8 @@
     .swap_command      (swap_command),
     .act_wake          (act_wake),
     .active_bank       (active_bank),
-    .swap_armed        (swap_armed)
+    .swap_armed        (swap_armed),
+    .clip_sample       (clip_sample)
   );
 
   // Capture
@@ -466,6 +468,7 @@
     .coefficient_write   (coefficient_write),
     .coefficient_index   (coefficient_index),
     .coefficient_data    (coefficient_data),
+    .clip_sample         (clip_sample),
     .bypass              (bypass),
     .capture_offset      (capture_offset),
     .gap_limit           (gap_limit),
--- a/rtl/dpd_actuator.sv
+++ b/rtl/dpd_actuator.sv
@@ -27,7 +27,9 @@
 
   output logic act_wake,
   output logic active_bank,
-  output logic swap_armed
+  output logic swap_armed,
+
+  output logic clip_sample
 );
 
   localparam int TAPS = 3;
@@ -543,6 +545,21 @@
     stage8_q <= stage7_bypass ? stage7_q : result_q;
   end
 
+  // Clip flag: the saturation clamps either part of a sample taken with bypass 0
+  // It travels beside the sample and counts only with tx_out_valid, so it
+  // needs no reset.
+  logic clip_i;
+  logic clip_q;
+  logic stage8_clip;
+  logic tx_out_clip;
+
+  assign clip_i = !((acc_i[ACC_WIDTH-1:25] == '0) || (acc_i[ACC_WIDTH-1:25] == '1));
+  assign clip_q = !((acc_q[ACC_WIDTH-1:25] == '0) || (acc_q[ACC_WIDTH-1:25] == '1));
+
+  always_ff @(posedge clk_act) begin
+    stage8_clip <= !stage7_bypass && (clip_i || clip_q);
+  end
+
   // Stage 9: output registers
   always_ff @(posedge clk_act) begin
     if (rst) begin
@@ -556,8 +573,11 @@
     tx_out_frame <= stage8_frame;
     tx_out_i <= stage8_i;
     tx_out_q <= stage8_q;
+    tx_out_clip <= stage8_clip;
   end
 
+  assign clip_sample = tx_out_valid && tx_out_clip;
+
   // Check that a write never reaches a bank still to be read
   always @(posedge clk_act) begin
     if (!rst && write3_valid) begin
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] ADDR_LOAD_RATIO = 8'h07;
   localparam logic [7:0] ADDR_SATURATED = 8'h08;
   localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
+  localparam logic [7:0] ADDR_CLIPPED = 8'h0A;
   localparam logic [7:0] ADDR_COEFFICIENT = 8'h10;
   localparam int COEFFICIENT_WORDS = 18;
 
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -21,6 +21,7 @@
   input  logic             coefficient_write,
   input  logic [4:0]       coefficient_index,
   input  logic [31:0]      coefficient_data,
+  input  logic             clip_sample,
   output logic             bypass,
   output logic [7:0]       capture_offset,
   output logic [15:0]      gap_limit,
@@ -45,7 +46,7 @@
   assign coefficient_offset = access_addr - ADDR_COEFFICIENT;
   assign coefficient_address = access_addr >= ADDR_COEFFICIENT
                                && access_addr < ADDR_COEFFICIENT + 8'(COEFFICIENT_WORDS);
-  assign mapped = access_addr <= ADDR_UPDATE_CYCLES || coefficient_address;
+  assign mapped = access_addr <= ADDR_CLIPPED || coefficient_address;
 
   // Gate the stored registers
   // They change only on a write or in reset, so their clock runs only then,
@@ -116,6 +117,24 @@
     end
   end
 
+  // Count clipped output samples
+  // A read takes the count and clears it at the same edge; a sample clipped
+  // in the read's cycle goes to the next read.
+  logic        clipped_read;
+  logic [15:0] clipped_count;
+
+  assign clipped_read = access_valid && !access_write && access_addr == ADDR_CLIPPED;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clipped_count <= 16'd0;
+    end else if (clipped_read) begin
+      clipped_count <= {15'd0, clip_sample};
+    end else if (clip_sample && clipped_count != 16'hffff) begin
+      clipped_count <= clipped_count + 16'd1;
+    end
+  end
+
   // Assemble the read data
   logic [31:0] status_word;
   logic [31:0] read_word;
@@ -141,6 +160,7 @@
         ADDR_LOAD_RATIO: read_word = load_ratio;
         ADDR_SATURATED: read_word = {24'd0, saturated_count};
         ADDR_UPDATE_CYCLES: read_word = {15'd0, update_cycles};
+        ADDR_CLIPPED: read_word = {16'd0, clipped_count};
         default: read_word = 32'd0;
       endcase
     end
