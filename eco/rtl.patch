diff -ruN a/rtl/daisy_dmas.sv b/rtl/daisy_dmas.sv
--- a/rtl/daisy_dmas.sv
+++ b/rtl/daisy_dmas.sv
@@ -55,6 +55,7 @@
   logic [127:0] coefficients;
   logic         frame_toggle;
   logic         done_toggle;
+  logic [16:0]  saturated;
   logic         core_reset_n;
 
   dmas_regs u_regs (
@@ -86,6 +87,7 @@
     .coefficients  (coefficients),
     .frame_toggle  (frame_toggle),
     .done_toggle   (done_toggle),
+    .saturated     (saturated),
     .core_reset_n  (core_reset_n)
   );
 
@@ -143,6 +145,7 @@
   // SEQUENCER
 
   logic                 frame_start;
+  logic                 clamp;
   logic [1:0]           half_full;
   logic                 release_valid;
   logic                 release_half;
@@ -170,6 +173,8 @@
     .frame_toggle       (frame_toggle),
     .done_toggle        (done_toggle),
     .frame_start        (frame_start),
+    .clamp              (clamp),
+    .saturated          (saturated),
     .half_full          (half_full),
     .release_valid      (release_valid),
     .release_half       (release_half),
@@ -329,6 +334,7 @@
     .out_ready       (value_ready),
     .out_value       (value),
     .out_tag         (value_tag),
+    .clamp           (clamp),
     .busy            (finalize_busy)
   );
 
@@ -363,4 +369,10 @@
     assert property (@(posedge clk) disable iff (!lanes_flushed) (sum_valid || (roots[13*l +: 13] == 13'd0 && magnitudes[16*l +: 16] == 16'd0)));
   end
 
+  // CLAMP STROBE
+
+  // The count takes finalize's strobe on every clk edge, so the strobe must
+  // never be left high while finalize's clock gate is off.
+  assert property (@(posedge clk) disable iff (!core_rst_n) (!clamp || out_enable));
+
 endmodule
diff -ruN a/rtl/dmas_finalize.sv b/rtl/dmas_finalize.sv
--- a/rtl/dmas_finalize.sv
+++ b/rtl/dmas_finalize.sv
@@ -13,6 +13,7 @@
   input  logic               out_ready,
   output logic signed [15:0] out_value,
   output logic [16:0]        out_tag,
+  output logic               clamp,
   output logic               busy
 );
 
@@ -240,12 +241,22 @@
   assign round_bit = shifted[0];
   assign sticky = |(difference_4[30:0] & below_round);
 
+  // The bits above the truncated quotient are all ones exactly when those of the difference are from bit
+  // 17 + SHIFT up, which needs no second shifter.
+  logic [49:17] ones_from;
+  logic         upper_ones_5;
+
+  for (genvar k = 17; k <= 49; k++) begin : g_ones_from
+    assign ones_from[k] = &difference_4[49:k];
+  end
+
   always_ff @(posedge clk) begin
     if (valid_4) begin
       in_range_5 <= &shifted[49:16] || ~|shifted[49:16];
       negative_5 <= difference_4[49];
       increment_5 <= round_bit && (sticky || shifted[1]);
       quotient_5 <= shifted[16:1];
+      upper_ones_5 <= ones_from[6'd17 + {1'b0, shift}];
     end
   end
 
@@ -263,6 +274,28 @@
     end
   end
 
+  // CLAMP STROBE
+
+  // A pixel is counted when its rounded quotient lies outside 16 bits. That is so outside the truncated range,
+  // except for a truncated -32,769 that rounds up to exactly -32,768, and inside it for a truncated 32,767 that
+  // rounds up. The saturation above takes the first exception too, with no change of value.
+  logic top_quotient_5;
+  logic rounds_to_minimum_5;
+  logic clamp_6;
+
+  assign top_quotient_5 = quotient_5 == 16'h7fff;
+  assign rounds_to_minimum_5 = negative_5 && upper_ones_5 && top_quotient_5 && increment_5;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_6 <= 1'b0;
+    end else begin
+      clamp_6 <= valid_5 && (in_range_5 ? top_quotient_5 && increment_5 : !rounds_to_minimum_5);
+    end
+  end
+
+  assign clamp = clamp_6;
+
   // OUTPUT AND HOLD REGISTERS
 
   // The hold register takes a pixel only while the output register is stalled. With two pixels in flight at most,
diff -ruN a/rtl/dmas_regs.sv b/rtl/dmas_regs.sv
--- a/rtl/dmas_regs.sv
+++ b/rtl/dmas_regs.sv
@@ -33,6 +33,7 @@
   output logic [127:0] coefficients,
   output logic         frame_toggle,
   input  logic         done_toggle,
+  input  logic [16:0]  saturated,
   output logic         core_reset_n
 );
 
@@ -43,6 +44,7 @@
   localparam logic [5:0] SHIFT_WORD = 6'h03;
   localparam logic [5:0] STRIP_TILES_WORD = 6'h04;
   localparam logic [5:0] FRAME_TILES_WORD = 6'h05;
+  localparam logic [5:0] SATURATED_WORD = 6'h06;
   localparam logic [2:0] COEFFICIENT_BLOCK = 3'b001;  // words 0x08 to 0x0F
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -146,7 +148,7 @@
       SHIFT_WORD: write_in_range = write_data <= 32'd31;
       STRIP_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;
       FRAME_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;
-      default: write_mapped = write_word[5:3] == COEFFICIENT_BLOCK;  // STATUS is refused here too
+      default: write_mapped = write_word[5:3] == COEFFICIENT_BLOCK;  // STATUS and SATURATED are refused here too
     endcase
   end
 
@@ -256,6 +258,7 @@
       SHIFT_WORD: read_value = {27'd0, shift};
       STRIP_TILES_WORD: read_value = {22'd0, strip_tiles};
       FRAME_TILES_WORD: read_value = {22'd0, frame_tiles};
+      SATURATED_WORD: read_value = {15'd0, saturated};  // core clock register, sampled as done_toggle is
       default: begin
         read_mapped = s_axil_araddr[7:5] == COEFFICIENT_BLOCK;
         if (read_mapped)
diff -ruN a/rtl/dmas_sequencer.sv b/rtl/dmas_sequencer.sv
--- a/rtl/dmas_sequencer.sv
+++ b/rtl/dmas_sequencer.sv
@@ -12,6 +12,8 @@
   input  logic                 frame_toggle,
   output logic                 done_toggle,
   output logic                 frame_start,
+  input  logic                 clamp,
+  output logic [16:0]          saturated,
 
   input  logic [1:0]           half_full,
   output logic                 release_valid,
@@ -83,6 +85,18 @@
     if (frame_start)
       last_tile <= 9'(frame_tiles - 10'd1);
 
+  // CLAMPED PIXELS
+
+  // The count sits on the ungated clock, because finalize's clock is stopped from a frame's last pixel until the
+  // next frame's first drain, and the clear at the frame start falls in between.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      saturated <= 17'd0;
+    else if (frame_start)
+      saturated <= 17'd0;
+    else if (clamp)
+      saturated <= saturated + 17'd1;
+
   // WORD POSITION
 
   logic        running;
