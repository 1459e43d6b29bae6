--- rtl/rev3/dpd_capture.sv
+++ dpd_capture.sv
@@ -3,6 +3,11 @@
 // skips `offset` samples before it records 1024; done pulses when both are full. Samples 0 to 511
 // of a stream go to its first SRAM and 512 to 1023 to its second. The SRAMs are read back by the
 // engine (both streams at one index) or the bus while the capture is idle.
+//
+// Design revision 4: a bus read returns its word when a capture has completed since the core
+// reset, or when the word's index is below the count that the last capture reached in the stream
+// read, rounded down to a multiple of 32; otherwise it returns 0. The counts hold after a stop
+// until the next start.
 module dpd_capture (
   input  logic        clk,
   input  logic        rst_n,
@@ -30,7 +35,9 @@
   input  logic        bus_stream,
   input  logic [9:0]  bus_index,
   output logic        bus_ack,
-  output logic [31:0] bus_data
+  output logic [31:0] bus_data,
+  output logic        bus_reached_next,
+  input  logic        bus_reached
 );
 
   // busy and done
@@ -38,7 +45,8 @@
   logic fb_full;
   logic captured;
 
-  // Bus reads return zero until one capture has completed, so words left over from before reset never reach the bus
+  // Set when a capture completes. Bus reads of words that no capture since reset has reached
+  // return zero, so words left over from before reset never reach the bus.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       captured <= 1'b0;
@@ -292,7 +300,21 @@
 
   assign engine_data_ref = read_half ? ref1_word : ref0_word;
   assign engine_data_fb = read_half ? fb1_word : fb0_word;
-  assign bus_data = !captured ? '0 : read_stream ? engine_data_fb : engine_data_ref;
+  // Bus read-back
+  // The read index is compared with the counts in the cycle before the acknowledge, and the result
+  // is held for it in a spare flop of the layout (bus_reached). Both address registers hold the
+  // read index in that cycle, since they load it in every cycle without a write and no capture runs
+  // while a read is served, so the reference stream's register serves both streams. Index bits 9
+  // to 5 are compared with count bits 10 to 5.
+  logic [4:0] read_block;
+  logic       ref_reached;
+  logic       fb_reached;
+
+  assign read_block = {read_half, ref_address[8:5]};
+  assign ref_reached = {1'b0, read_block} < ref_count[10:5];
+  assign fb_reached = {1'b0, read_block} < fb_count[10:5];
+  assign bus_reached_next = read_stream ? fb_reached : ref_reached;
+  assign bus_data = !(captured | bus_reached) ? '0 : read_stream ? engine_data_fb : engine_data_ref;
 
   // usage checks
   // verilator lint_off SYNCASYNCNET
--- rtl/rev3/dpd_spare_cells.sv
+++ dpd_spare_cells.sv
@@ -7,7 +7,9 @@
 // stitches into a chain like any other register. The flat names (group12_nand0) can be used
 // in a change script as they are, and the layout moves each group as one cluster.
 module dpd_spare_cells (
-  input logic clk
+  input  logic clk,
+  input  logic capture_reached_next,
+  output logic capture_reached
 );
 
   // One group of spare gates
@@ -85,7 +87,8 @@
   `DPD_SPARE_FLOP(12)
   `DPD_SPARE_FLOP(18)
   `DPD_SPARE_FLOP(24)
-  `DPD_SPARE_FLOP(30)
+  // Design revision 4 holds the capture's read-back comparison in group 30's flop.
+  (* keep *) sg13g2_dfrbpq_1 group30_flop0 (.CLK(clk), .D(capture_reached_next), .RESET_B(1'b1), .Q(capture_reached));
   `DPD_SPARE_FLOP(36)
   `DPD_SPARE_FLOP(42)
 
--- rtl/rev3/helenium_dpd.sv
+++ helenium_dpd.sv
@@ -133,6 +133,8 @@
   logic [9:0]  bus_capture_index;
   logic        bus_capture_ack;
   logic [31:0] bus_capture_data;
+  logic        capture_reached_next;
+  logic        capture_reached;
 
   // Adaptation
   logic        command_update;
@@ -360,7 +362,9 @@
     .bus_stream      (bus_capture_stream),
     .bus_index       (bus_capture_index),
     .bus_ack         (bus_capture_ack),
-    .bus_data        (bus_capture_data)
+    .bus_data        (bus_capture_data),
+    .bus_reached_next (capture_reached_next),
+    .bus_reached      (capture_reached)
   );
 
   dpd_adapt #(
@@ -466,7 +470,9 @@
   );
 
   dpd_spare_cells u_spare_cells (
-    .clk (core_clk)
+    .clk                  (core_clk),
+    .capture_reached_next (capture_reached_next),
+    .capture_reached      (capture_reached)
   );
 
   dpd_regs #(
