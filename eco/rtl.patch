diff -ruN a/rtl/dmas_regs.sv b/rtl/dmas_regs.sv
--- a/rtl/dmas_regs.sv
+++ b/rtl/dmas_regs.sv
@@ -244,6 +244,9 @@
   logic read_wait;
   logic read_mapped;
   logic [31:0] read_value;
+  logic write_error;
+  logic read_error;
+  logic status_read;
 
   assign ar_take = s_axil_arvalid & s_axil_arready;
   assign r_take = s_axil_rvalid & s_axil_rready;
@@ -253,7 +256,7 @@
     read_value = 32'd0;
     case (s_axil_araddr[7:2])
       CONTROL_WORD: read_value = 32'd0;
-      STATUS_WORD: read_value = {31'd0, busy};
+      STATUS_WORD: read_value = {29'd0, read_error, write_error, busy};
       SIGNAL_COUNT_WORD: read_value = {19'd0, signal_count};
       SHIFT_WORD: read_value = {27'd0, shift};
       STRIP_TILES_WORD: read_value = {22'd0, strip_tiles};
@@ -267,6 +270,25 @@
     endcase
   end
 
+  // ACCESS ERROR FLAGS
+  // WRITE_ERROR is set at the edge at which BVALID rises with SLVERR, and READ_ERROR at the AR handshake of a read
+  // that returns SLVERR. A read of STATUS clears both at its AR handshake and returns their values from before that
+  // edge; a set on the same edge wins. They are kept through rst_n alone, and their clock is never gated, so that no
+  // refusal or clear is lost on an edge where a leaf gate is closed.
+  assign status_read = ar_take && s_axil_araddr[7:2] == STATUS_WORD;
+
+  always_ff @(posedge s_axil_aclk or negedge reset_n)
+    if (!reset_n)
+      write_error <= 1'b0;
+    else
+      write_error <= (write_now & write_refused) | (write_error & ~status_read);
+
+  always_ff @(posedge s_axil_aclk or negedge reset_n)
+    if (!reset_n)
+      read_error <= 1'b0;
+    else
+      read_error <= (ar_take & ~read_mapped) | (read_error & ~status_read);
+
   always_ff @(posedge s_axil_aclk or negedge reset_n)
     if (!reset_n) begin
       s_axil_rdata <= 32'd0;
