--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -2,7 +2,8 @@
 // receive beats from k0 + ALIGN, one beat per buffer address. k0 is the second
 // transmit beat seen after the start pulse, so it is known one beat ahead. A
 // receive count already past k0 + ALIGN at that point means the window was
-// missed, and the capture aborts instead of filling the buffer in part. Writes
+// missed, and the capture aborts instead of filling the buffer in part. A stop
+// pulse from software ends a busy capture with the same abort. Writes
 // go through one register stage to the buffers, which run on the free clock and
 // serve the lanes' read port once the capture is done.
 module capture (
@@ -11,6 +12,7 @@
   input  logic        rst,
 
   input  logic        start,
+  input  logic        stop,
   input  logic [4:0]  align,
   output logic        done,
   output logic        abort,
@@ -95,6 +97,13 @@
           busy <= 1'b0;
           done <= 1'b1;
         end
+        // A stop ends the capture without its done pulse, even at its last edge. It acts only
+        // while busy: an abort pulse at an idle edge would be held by the stopped clock.
+        if (stop) begin
+          busy <= 1'b0;
+          done <= 1'b0;
+          abort <= 1'b1;
+        end
       end
     end
   end
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -18,6 +18,7 @@
   // control and configuration
   output logic         enable,
   output logic         start,
+  output logic         stop,
   output logic [4:0]   align,
   output logic [31:0]  lambda,
   output logic [31:0]  floor,
@@ -156,6 +157,7 @@
       ack <= 1'b0;
       rb_req <= 1'b0;
       start <= 1'b0;
+      stop <= 1'b0;
       enable <= 1'b0;
       align <= '0;
       lambda <= '0;
@@ -165,6 +167,7 @@
       thr <= {7{16'hFFFF}};
     end else begin
       start <= 1'b0;
+      stop <= 1'b0;
 
       if (ack && !req_sync) begin
         ack <= 1'b0;
@@ -192,6 +195,7 @@
                 3'd0: begin
                   enable <= wdata[0];
                   start <= wdata[1];
+                  stop <= wdata[2];
                 end
                 3'd2: begin
                   if (!enable) begin
--- a/rtl/thornback.sv
+++ b/rtl/thornback.sv
@@ -101,6 +101,7 @@
   // Registers
   logic         enable;
   logic         update_start;
+  logic         update_stop;
   logic [4:0]   align;
   logic [31:0]  lambda;
   logic [31:0]  floor;
@@ -135,6 +136,7 @@
     .ack_error(ack_error),
     .enable(enable),
     .start(update_start),
+    .stop(update_stop),
     .align(align),
     .lambda(lambda),
     .floor(floor),
@@ -273,6 +275,7 @@
     .clk_free(clk),
     .rst(rst),
     .start(capture_start),
+    .stop(update_stop),
     .align(align),
     .done(capture_done),
     .abort(capture_abort),
--- a/rtl/update_ctrl.sv
+++ b/rtl/update_ctrl.sv
@@ -4,7 +4,8 @@
 // written its last sum, and takes path 1 once every lane is done, so with one lane it solves
 // path 0 while path 1 accumulates. The swap toggles the set, and the sequencer stays busy for
 // 16 cycles after it so that beats already in the canceller keep their bank and thresholds. A
-// capture that missed its receive window aborts the update and sets the sticky aborted flag.
+// capture that missed its receive window, or that software stopped, aborts the update and sets
+// the sticky aborted flag.
 // Each gated unit gets its clock while it runs.
 module update_ctrl #(
   parameter int ACC_LANES = 2
